# Kit-update ECO on the signed-off database

ifndef RCX_DIR
include flow/stages.mk
endif

ECO_DIR = build/eco
ECO_START = $(PNR_DIR)/6_final.odb
ECO_CAP_SCALE = 1.12
BANNED_LIST = eco/banned_cells.txt

.PHONY: eco eco-rules eco-gds check-banned check-banned-start check-eco-route check-eco-clocks \
  check-eco-sram check-eco-scan check-eco-equiv ci-eco

# Extraction rules of the update, made from the kit's own at build time. The rules count li1 as
# metal 1, so met1 to met3 are metals 2 to 4.
$(ECO_DIR)/rules/%.x$(ECO_CAP_SCALE).calibre: $(RCX_DIR)/rules.openrcx.sky130A.%.calibre scripts/scale_rcx_rules.tcl
	tclsh scripts/scale_rcx_rules.tcl $< $@ $(ECO_CAP_SCALE) 2 3 4

ECO_RULES = $(foreach rc,max nom min,$(ECO_DIR)/rules/$(rc).x$(ECO_CAP_SCALE).calibre)
eco-rules: $(ECO_RULES)

# Eight threads for the router, the other stages keep their four
ECO_THREADS = 8
ECO_ENV = $(LATE_ENV) THREADS=$(ECO_THREADS) RESULTS_DIR=$(ECO_DIR) START_DB=$(ECO_START) FLOW_DIR=flow \
  BANNED_LIST=$(BANNED_LIST) CAP_SCALE=$(ECO_CAP_SCALE) \
  RCX_MAX_RULES=$(ECO_DIR)/rules/max.x$(ECO_CAP_SCALE).calibre \
  RCX_MIN_RULES=$(ECO_DIR)/rules/min.x$(ECO_CAP_SCALE).calibre \
  INSTALLED_MAX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
  INSTALLED_MIN_RULES=$(RCX_DIR)/rules.openrcx.sky130A.min.calibre

$(ECO_DIR)/7_eco.sum: eco/kit_update.tcl $(BANNED_LIST) $(LATE_INPUTS) $(SDC_INPUTS) $(ECO_START) $(ECO_RULES) FORCE
	$(call stage_sum,$(ECO_ENV))

$(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco.def &: $(ECO_DIR)/7_eco.sum
	$(ECO_ENV) $(PNR) eco/kit_update.tcl > $(ECO_DIR)/7_eco.log 2>&1 || { tail -30 $(ECO_DIR)/7_eco.log; exit 1; }

ECO_GDS_ENV = $(GDS_ENV) FINAL_DEF=$(ECO_DIR)/7_eco.def GDS_FILE=$(ECO_DIR)/7_eco.gds

$(ECO_DIR)/7_eco_gds.sum: flow/gds.py $(ECO_DIR)/7_eco.def $(MACRO_LEFS) FORCE
	$(call stage_sum,$(ECO_GDS_ENV))

$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco_gds.sum
	$(ECO_GDS_ENV) $(KLAYOUT_PYTHON) flow/gds.py > $(ECO_DIR)/7_eco_gds.log 2>&1 || { tail -30 $(ECO_DIR)/7_eco_gds.log; exit 1; }

eco: $(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco.def
eco-gds: $(ECO_DIR)/7_eco.gds

# Banned cells: none may be left in the ECO layout. The signed-off layout still holds them, so the
# count must fail there.
check-banned: $(ECO_DIR)/7_eco.def
	python3 scripts/count_banned.py $(BANNED_LIST) $<

check-banned-start: $(PNR_DIR)/6_final.def
	@mkdir -p $(ECO_DIR)/tests
	! python3 scripts/count_banned.py $(BANNED_LIST) $< > $(ECO_DIR)/tests/banned_start.log 2>&1
	cat $(ECO_DIR)/tests/banned_start.log
	grep '^count-banned: FAIL: [1-9][0-9]* banned instances$$' $(ECO_DIR)/tests/banned_start.log

# Router violations, antennas, unrouted nets and slack on the scaled extraction
check-eco-route: $(ECO_DIR)/7_eco.odb
	python3 scripts/check_route.py $(ECO_DIR)/7_eco.rpt --pending signoff/pending --design bureya_dpd_eco

# Clock check at ss and ff on the scaled extraction
ECO_SLOW_ENV = EXTRACTION=update CORNER=ss_100C_1v60 CORNER_LIBS='$(LIB_FILES)' CORNER_SPEF=$(ECO_DIR)/7_eco.ss_100C_1v60.spef
ECO_FAST_ENV = EXTRACTION=update CORNER=ff_n40C_1v95 CORNER_LIBS='$(FAST_LIB_FILES)' CORNER_SPEF=$(ECO_DIR)/7_eco.ff_n40C_1v95.spef

check-eco-clocks: $(ECO_DIR)/7_eco.odb
	@$(CLOCK_ENV) CLOCK_DB=$< $(ECO_SLOW_ENV) $(PNR) scripts/check_clocks.tcl > $(ECO_DIR)/check_clocks.ss.log 2>&1; \
	  status=$$?; grep '^[a-z]' $(ECO_DIR)/check_clocks.ss.log; exit $$status
	@$(CLOCK_ENV) CLOCK_DB=$< $(ECO_FAST_ENV) $(PNR) scripts/check_clocks.tcl > $(ECO_DIR)/check_clocks.ff.log 2>&1; \
	  status=$$?; grep '^[a-z]' $(ECO_DIR)/check_clocks.ff.log; exit $$status

# SRAM paths at scaled corners on the scaled extraction
check-eco-sram: $(ECO_DIR)/7_eco.odb
	$(MAKE) check-sram-timing SRAM_DB=$< SRAM_SPEF_STEM=$(ECO_DIR)/7_eco SRAM_TIMING_DIR=$(ECO_DIR)/sram

# Scan shift through every chain, and equivalence with the RTL, of the ECO netlist
check-eco-scan: $(ECO_DIR)/7_eco.def
	$(MAKE) check-scan LAYOUT_DEF=$< SIM_DIR=build/s/eco

check-eco-equiv: $(ECO_DIR)/7_eco.def
	$(MAKE) equiv LAYOUT_DEF=$< EQUIV_DIR=build/equiv/eco

ci-eco: ci-routed
	$(MAKE) finish eco
	$(MAKE) check-banned-start
	$(MAKE) check-banned
	$(MAKE) check-eco-route
	$(MAKE) check-eco-equiv
