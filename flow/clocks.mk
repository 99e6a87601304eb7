# Clock check of the routed layout at ss and ff, on the installed extraction and on the kit update's

ifndef KIT_CAP_SCALE
include flow/kit_update.mk
endif

CLOCK_STAGE ?= 5_route
CLOCK_DB ?= $(PNR_DIR)/$(CLOCK_STAGE).odb
CLOCK_ENV = SDC_FILE=constraints/func.sdc PENDING=signoff/pending
CLOCK_LINES = '^(check-clocks:|(insertion|skew|divergent|swing|balance) )'

# The update's sessions extract the layout themselves, with the scaled rules of the kit-update check.
SLOW_CORNER_ENV = EXTRACTION=installed CORNER=ss_100C_1v60 CORNER_LIBS='$(LIB_FILES)' \
  CORNER_SPEF=$(PNR_DIR)/$(CLOCK_STAGE).ss_100C_1v60.spef
FAST_CORNER_ENV = EXTRACTION=installed CORNER=ff_n40C_1v95 CORNER_LIBS='$(FAST_LIB_FILES)' \
  CORNER_SPEF=$(PNR_DIR)/$(CLOCK_STAGE).ff_n40C_1v95.spef
UPDATE_SLOW_ENV = EXTRACTION=update CORNER=ss_100C_1v60 CORNER_LIBS='$(LIB_FILES)' CORNER_RULES=$(word 1,$(KIT_RULES))
UPDATE_FAST_ENV = EXTRACTION=update CORNER=ff_n40C_1v95 CORNER_LIBS='$(FAST_LIB_FILES)' CORNER_RULES=$(word 2,$(KIT_RULES))

# One session: $(call clock_session,DATABASE,CORNER_ENV,INSERTION_FILE,LOG)
clock_session = $(CLOCK_ENV) CLOCK_DB=$(1) $(2) INSERTION_FILE=$(3) $(PNR) scripts/check_clocks.tcl > $(4) 2>&1

# Session, then its lines, then its verdict: $(call clock_run,CORNER_ENV,NAME,INSERTION_FILE)
clock_run = $(call clock_session,$(CLOCK_DB),$(1),$(3),$(PNR_DIR)/check_clocks.$(2).log) || status=1; \
  grep -E $(CLOCK_LINES) $(PNR_DIR)/check_clocks.$(2).log; \
  grep -q '^check-clocks: PASS' $(PNR_DIR)/check_clocks.$(2).log || status=1

.PHONY: check-clocks check-clocks-fails

# Four sessions, ss ahead of ff on each extraction, since ff reads the ss insertion for the swing. A
# session that ends without its verdict line fails, whatever its exit code.
check-clocks: $(CLOCK_DB) $(KIT_RULES)
	@rm -f $(PNR_DIR)/check_clocks.installed.insertion $(PNR_DIR)/check_clocks.update.insertion; status=0; \
	$(call clock_run,$(SLOW_CORNER_ENV),installed.ss,$(PNR_DIR)/check_clocks.installed.insertion); \
	$(call clock_run,$(FAST_CORNER_ENV),installed.ff,$(PNR_DIR)/check_clocks.installed.insertion); \
	$(call clock_run,$(UPDATE_SLOW_ENV),update.ss,$(PNR_DIR)/check_clocks.update.insertion); \
	$(call clock_run,$(UPDATE_FAST_ENV),update.ff,$(PNR_DIR)/check_clocks.update.insertion); \
	exit $$status

# The check must fail on the routed layout with a delay cell in place of the clock driver of the
# lane 1 table, which puts that SRAM's clock late against its capture registers.
$(PNR_DIR)/tests/slow_macro_clock.odb: $(CLOCK_DB) scripts/clock_faults.tcl
	@mkdir -p $(@D)
	CLOCK_DB=$< FAULT_DB=$@ $(PNR) scripts/clock_faults.tcl

# It must also fail on skew over 0.27 ns. The release layout of 1.3 reads 0.42 ns, which its pending
# row lists, so the check reads it once more without that row, as it reads the faulted layout.
$(PNR_DIR)/tests/pending_without_skew: signoff/pending
	@mkdir -p $(@D)
	grep -v '^check_clocks:skew:clk_core ' $< > $@

# And on a session without its inputs: the scaled rules, or the ss insertion for the swing.
check-clocks-fails: $(PNR_DIR)/tests/slow_macro_clock.odb $(PNR_DIR)/tests/pending_without_skew
	! $(call clock_session,$<,$(SLOW_CORNER_ENV) PENDING=$(word 2,$^),,$(PNR_DIR)/tests/slow_macro_clock.log)
	grep '^skew .*clk_core .*FAIL$$' $(PNR_DIR)/tests/slow_macro_clock.log
	grep '^balance .*g_lane\[1\]\.u_lane\.u_table\.u_sram\.u_macro/clk0 .*FAIL$$' $(PNR_DIR)/tests/slow_macro_clock.log
	! $(call clock_session,$(CLOCK_DB),$(SLOW_CORNER_ENV) PENDING=$(word 2,$^),,$(PNR_DIR)/tests/skew_unlisted.log)
	grep -E '^skew +clk_core +0\.(2[7-9][0-9]|[3-9][0-9]*) \(limit 0\.27\): FAIL$$' $(PNR_DIR)/tests/skew_unlisted.log
	grep -E '^check-clocks: FAIL: .*skew:clk_core' $(PNR_DIR)/tests/skew_unlisted.log
	! $(call clock_session,$(CLOCK_DB),$(UPDATE_SLOW_ENV:$(word 1,$(KIT_RULES))=$(PNR_DIR)/tests/missing.calibre),,$(PNR_DIR)/tests/missing_rules.log)
	grep '^check-clocks: FAIL: no file .*missing\.calibre (CORNER_RULES)$$' $(PNR_DIR)/tests/missing_rules.log
	rm -f $(PNR_DIR)/tests/missing.insertion
	! $(call clock_session,$(CLOCK_DB),$(FAST_CORNER_ENV),$(PNR_DIR)/tests/missing.insertion,$(PNR_DIR)/tests/missing_insertion.log)
	grep '^check-clocks: FAIL: no slow-corner insertion in .*missing\.insertion' $(PNR_DIR)/tests/missing_insertion.log
