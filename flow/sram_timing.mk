# SRAM paths of the routed layout, with the macros' typical timing scaled to ss and to ff

SRAM_STAGE ?= 5_route
SRAM_DB ?= $(PNR_DIR)/$(SRAM_STAGE).odb
SRAM_TIMING_DIR ?= build/sram
SRAM_SCALE ?= scripts/sram_scale.tcl
SRAM_CHECK = $(PNR) scripts/check_sram_timing.tcl
SRAM_CHECK_ENV = SDC_FILE=constraints/func.sdc PENDING=signoff/pending
SRAM_SPEF_STEM ?= $(PNR_DIR)/$(SRAM_STAGE)
SRAM_SLOW_ENV = CORNER=ss_100C_1v60 CORNER_LIBS='$(LIB_FILES)' CORNER_SPEF=$(SRAM_SPEF_STEM).ss_100C_1v60.spef
SRAM_FAST_ENV = CORNER=ff_n40C_1v95 CORNER_LIBS='$(FAST_LIB_FILES)' CORNER_SPEF=$(SRAM_SPEF_STEM).ff_n40C_1v95.spef
SRAM_LINES = grep -E '^(setup|hold|check-sram-timing)'

.PHONY: sram-scale check-sram-timing check-sram-timing-fails

# Ratios of the kit's cells between corners (generated, committed as scripts/sram_scale.tcl)
sram-scale:
	python3 scripts/sram_scale.py > $(SRAM_SCALE)

# Both corners run even when the first fails, so that one call reports every group.
check-sram-timing:
	@mkdir -p $(SRAM_TIMING_DIR)
	@python3 scripts/sram_scale.py | diff $(SRAM_SCALE) - > $(SRAM_TIMING_DIR)/scale.diff \
	  || { echo "check-sram-timing: FAIL: $(SRAM_SCALE) differs from the kit's Liberty, see $(SRAM_TIMING_DIR)/scale.diff"; exit 1; }
	@status=0; \
	$(SRAM_CHECK_ENV) TIMING_DB=$(SRAM_DB) SCALE_FILE=$(SRAM_SCALE) $(SRAM_SLOW_ENV) $(SRAM_CHECK) \
	  > $(SRAM_TIMING_DIR)/check.ss.log 2>&1 || status=1; \
	$(SRAM_LINES) $(SRAM_TIMING_DIR)/check.ss.log; \
	$(SRAM_CHECK_ENV) TIMING_DB=$(SRAM_DB) SCALE_FILE=$(SRAM_SCALE) $(SRAM_FAST_ENV) $(SRAM_CHECK) \
	  > $(SRAM_TIMING_DIR)/check.ff.log 2>&1 || status=1; \
	$(SRAM_LINES) $(SRAM_TIMING_DIR)/check.ff.log; \
	exit $$status

# The check must fail at ff on the routed layout with a delay cell in place of the clock driver of the
# lane 1 table's port 0, which leaves one to four of that macro's address, data, chip select and
# write enable groups short of hold, as the layout falls, and pass there with those pending. It must
# fail at ss on a scale file that makes the SRAMs ten times slower than typical, and refuse a scale
# file without hold ratios, a missing SPEF and one cut after half its nets. A moved cell would not do
# as a fault, because the SPEF keeps the routed wires whatever the placement says.
SRAM_FAULTS = $(SRAM_TIMING_DIR)/tests
SRAM_CASES = tests/cases/sram_timing
SRAM_MACRO = g_lane\[1\]\.u_lane\.u_table\.u_sram\.u_macro

check-sram-timing-fails:
	@mkdir -p $(SRAM_FAULTS)
	CLOCK_DB=$(SRAM_DB) FAULT_DB=$(SRAM_FAULTS)/slow_macro_clock.odb $(PNR) scripts/clock_faults.tcl \
	  > $(SRAM_FAULTS)/slow_macro_clock.odb.log 2>&1 || { tail -5 $(SRAM_FAULTS)/slow_macro_clock.odb.log; exit 1; }
	! $(SRAM_CHECK_ENV) TIMING_DB=$(SRAM_FAULTS)/slow_macro_clock.odb SCALE_FILE=$(SRAM_SCALE) $(SRAM_FAST_ENV) \
	  $(SRAM_CHECK) > $(SRAM_FAULTS)/slow_macro_clock.log 2>&1
	grep '^hold  $(SRAM_MACRO)  *din0 .*FAIL$$' $(SRAM_FAULTS)/slow_macro_clock.log
	grep '^check-sram-timing: FAIL: .* miss hold at ff_n40C_1v95' $(SRAM_FAULTS)/slow_macro_clock.log
	SDC_FILE=constraints/func.sdc PENDING=$(SRAM_CASES)/pending TIMING_DB=$(SRAM_FAULTS)/slow_macro_clock.odb \
	  SCALE_FILE=$(SRAM_SCALE) $(SRAM_FAST_ENV) $(SRAM_CHECK) > $(SRAM_FAULTS)/slow_macro_clock_pending.log 2>&1
	grep '^hold  $(SRAM_MACRO)  *din0 .*MISS, pending as sram_scaled_timing/' $(SRAM_FAULTS)/slow_macro_clock_pending.log
	grep -E '^check-sram-timing: PASS at ff_n40C_1v95 \([1-4] pending\)' $(SRAM_FAULTS)/slow_macro_clock_pending.log
	! $(SRAM_CHECK_ENV) TIMING_DB=$(SRAM_DB) SCALE_FILE=$(SRAM_CASES)/slow_access.tcl $(SRAM_SLOW_ENV) \
	  $(SRAM_CHECK) > $(SRAM_FAULTS)/slow_access.log 2>&1
	grep '^setup u_err_queue\.u_sram\.u_macro  *dout1 .*FAIL$$' $(SRAM_FAULTS)/slow_access.log
	grep '^setup u_err_queue\.u_sram\.u_macro  *addr1 .*PASS$$' $(SRAM_FAULTS)/slow_access.log
	! $(SRAM_CHECK_ENV) TIMING_DB=$(SRAM_DB) SCALE_FILE=$(SRAM_CASES)/no_hold.tcl $(SRAM_FAST_ENV) \
	  $(SRAM_CHECK) > $(SRAM_FAULTS)/no_hold.log 2>&1
	grep '^check-sram-timing: FAIL: .* gives no hold min ratio at ff_n40C_1v95' $(SRAM_FAULTS)/no_hold.log
	! $(SRAM_CHECK_ENV) TIMING_DB=$(SRAM_DB) SCALE_FILE=$(SRAM_SCALE) $(SRAM_FAST_ENV) \
	  CORNER_SPEF=$(SRAM_FAULTS)/missing.spef $(SRAM_CHECK) > $(SRAM_FAULTS)/no_spef.log 2>&1
	grep '^check-sram-timing: FAIL: no file for CORNER_SPEF' $(SRAM_FAULTS)/no_spef.log
	awk -v half=$$(( $$(wc -l < $(PNR_DIR)/$(SRAM_STAGE).ff_n40C_1v95.spef) / 2 )) '{ print } NR > half && $$1 == "*END" { exit }' \
	  $(PNR_DIR)/$(SRAM_STAGE).ff_n40C_1v95.spef > $(SRAM_FAULTS)/half.spef
	! $(SRAM_CHECK_ENV) TIMING_DB=$(SRAM_DB) SCALE_FILE=$(SRAM_SCALE) $(SRAM_FAST_ENV) \
	  CORNER_SPEF=$(SRAM_FAULTS)/half.spef $(SRAM_CHECK) > $(SRAM_FAULTS)/half_spef.log 2>&1
	grep '^check-sram-timing: FAIL: .*no parasitics' $(SRAM_FAULTS)/half_spef.log
	rm $(SRAM_FAULTS)/half.spef
