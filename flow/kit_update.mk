# Routed layout against the kit update: met1 to met3 capacitance raised 12% and four cell kinds banned

ifndef RCX_DIR
include flow/stages.mk
endif

KIT_CAP_SCALE ?= 1.12
KIT_DB ?= $(PNR_DIR)/5_route.odb
KIT_WORK = $(PNR_DIR)/kit_update
KIT_RULES_DIR = $(KIT_WORK)/rules
KIT_TIME_LIMIT = 1200

.PHONY: check-kit-update check-kit-update-fails

# Run-time copies of the kit's extraction rules, scaled on met1 to met3, which the rules count as
# metals 2 to 4 because li1 is their first routing layer
$(KIT_RULES_DIR)/%.x$(KIT_CAP_SCALE).calibre: $(RCX_DIR)/rules.openrcx.sky130A.%.calibre scripts/scale_rcx_rules.tcl
	tclsh scripts/scale_rcx_rules.tcl $< $@ $(KIT_CAP_SCALE) 2 3 4

KIT_RULES = $(KIT_RULES_DIR)/max.x$(KIT_CAP_SCALE).calibre $(KIT_RULES_DIR)/min.x$(KIT_CAP_SCALE).calibre
KIT_ENV = SYNTH_NETLIST=$(SYNTH_NETLIST) SLOW_LIB_FILES='$(LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' RC_FILE=$(RC_FILE) \
  RCX_MAX_RULES=$(word 1,$(KIT_RULES)) RCX_MIN_RULES=$(word 2,$(KIT_RULES)) CAP_SCALE=$(KIT_CAP_SCALE) \
  PENDING=signoff/pending WORK_DIR=$(KIT_WORK)

# One session: $(call kit_session,DATABASE,MODE,CORNER,METHOD,LOG). A time-out ends it as a failure.
kit_session = KIT_DB=$(1) MODE=$(2) MODE_SDC=constraints/$(2).sdc CORNER=$(3) METHOD=$(4) $(KIT_ENV) \
  timeout $(KIT_TIME_LIMIT) $(PNR) scripts/check_kit_update.tcl > $(5) 2>&1
KIT_LINES = '^(check-kit-update:|(setup|hold|input_setup|input_hold|output_setup|output_hold|address_slew|slew|capacitance|stale|banned|counted) )'

# Both modes at ss and ff, each by estimate and by extraction. A session that ends without its verdict
# line fails, whatever its exit code.
check-kit-update: $(KIT_DB) $(KIT_RULES)
	@mkdir -p $(KIT_WORK); status=0; \
	for mode in func shift; do \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    for method in estimate extract; do \
	      log=$(KIT_WORK)/$$mode.$$corner.$$method.log; \
	      $(call kit_session,$<,$$mode,$$corner,$$method,$$log) || status=1; \
	      grep -E $(KIT_LINES) $$log; \
	      grep -q '^check-kit-update: PASS' $$log || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# The check must fail on the routed layout with the driver of the lane 2 table's addr0[4] moved 60 um
# out from its pin and a buffer swapped for dlygate4sd1_1, and on a database that is not there.
KIT_FAULTS = $(KIT_WORK)/tests

$(KIT_FAULTS)/moved_driver.odb: $(KIT_DB) scripts/kit_update_faults.tcl
	@mkdir -p $(@D)
	KIT_DB=$< FAULT_DB=$@ FAULT_PIN='g_lane[2].u_lane.u_table.u_sram.u_macro/addr0[4]' \
	  $(PNR) scripts/kit_update_faults.tcl > $(KIT_FAULTS)/moved_driver.log 2>&1 \
	  || { tail -20 $(KIT_FAULTS)/moved_driver.log; exit 1; }

check-kit-update-fails: $(KIT_FAULTS)/moved_driver.odb $(KIT_RULES)
	! $(call kit_session,$<,func,ss_100C_1v60,extract,$(KIT_FAULTS)/extract.log)
	grep -E '^address_slew .* worst g_lane\[2\]\.u_lane\.u_table\.u_sram\.u_macro/addr0\[4\] .*FAIL$$' $(KIT_FAULTS)/extract.log
	grep -E '^banned .*sky130_fd_sc_hd__dlygate4sd1_1 1\b.*FAIL$$' $(KIT_FAULTS)/extract.log
	! $(call kit_session,$<,func,ss_100C_1v60,estimate,$(KIT_FAULTS)/estimate.log)
	grep -E '^address_slew .* worst g_lane\[2\]\.u_lane\.u_table\.u_sram\.u_macro/addr0\[4\] .*FAIL$$' $(KIT_FAULTS)/estimate.log
	! $(call kit_session,$(KIT_FAULTS)/missing.odb,func,ss_100C_1v60,extract,$(KIT_FAULTS)/missing.log)
	grep '^check-kit-update: FAIL: no file .*missing.odb' $(KIT_FAULTS)/missing.log
