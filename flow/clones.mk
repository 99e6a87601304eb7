# Clock gate clones of the routed layout against the clone list that the layout writes

ifndef PNR
include tools/tools.mk
endif

PNR_DIR ?= build/pnr
CLONE_DB ?= $(PNR_DIR)/5_route.odb
CLONE_START_DB ?= $(PNR_DIR)/2_scan_swap.odb
CLONE_LIST ?= $(PNR_DIR)/clock_clones.txt
CLONE_TESTS ?= $(dir $(CLONE_DB))tests/clones
CLONE_LOG = $(CLONE_TESTS)/$(notdir $(basename $(CLONE_DB))).log
CLONE_CHECK = START_DB=$(CLONE_START_DB) $(PNR) scripts/check_clones.tcl

.PHONY: check-clones check-clones-fails clone-trial check-clones-trial

# The result is the check's own closing line, so a crash that exits 0 still fails.
check-clones:
	@mkdir -p $(CLONE_TESTS)
	@CLONE_DB=$(CLONE_DB) CLONE_LIST=$(CLONE_LIST) $(CLONE_CHECK) > $(CLONE_LOG) 2>&1; \
	  status=$$?; grep '^clones \|^check-clones' $(CLONE_LOG); \
	  test $$status -eq 0 && grep -q '^check-clones: PASS' $(CLONE_LOG)

# The check must fail on the routed layout with a lane gate clone enabled by its lane's lane_en
# alone, on one with a flop of a lane gate clone moved onto another lane's gate, and on a missing
# list, a list without lines and a list with a line of four fields.
check-clones-fails:
	@mkdir -p $(CLONE_TESTS)
	FAULT=enable CLONE_DB=$(CLONE_DB) CLONE_LIST=$(CLONE_LIST) FAULT_DB=$(CLONE_TESTS)/enable.odb \
	  $(PNR) scripts/clone_faults.tcl
	! CLONE_DB=$(CLONE_TESTS)/enable.odb CLONE_LIST=$(CLONE_LIST) $(CLONE_CHECK) > $(CLONE_TESTS)/enable.log 2>&1
	grep '^clones g_lane\[[0-9]*\]\.u_lane\.u_clock_gate\.u_cell [0-9]* registers [0-9]* FAIL .*GATE on u_csr_block\.lane_en\[[0-9]*\], not ' \
	  $(CLONE_TESTS)/enable.log
	FAULT=register CLONE_DB=$(CLONE_DB) CLONE_LIST=$(CLONE_LIST) FAULT_DB=$(CLONE_TESTS)/register.odb \
	  $(PNR) scripts/clone_faults.tcl
	! CLONE_DB=$(CLONE_TESTS)/register.odb CLONE_LIST=$(CLONE_LIST) $(CLONE_CHECK) > $(CLONE_TESTS)/register.log 2>&1
	grep '^clones g_lane\[[0-9]*\]\.u_lane\.u_clock_gate\.u_cell .* FAIL .*1 register of another group' \
	  $(CLONE_TESTS)/register.log
	grep '^clones g_lane\[[0-9]*\]\.u_lane\.u_clock_gate\.u_cell .* FAIL .*1 of [0-9]* registers on no clone' \
	  $(CLONE_TESTS)/register.log
	rm -f $(CLONE_TESTS)/missing.txt
	! CLONE_DB=$(CLONE_DB) CLONE_LIST=$(CLONE_TESTS)/missing.txt $(CLONE_CHECK) > $(CLONE_TESTS)/missing.log 2>&1
	grep '^check-clones: FAIL: no readable file for CLONE_LIST' $(CLONE_TESTS)/missing.log
	! CLONE_DB=$(CLONE_DB) CLONE_LIST=tests/cases/clones/empty.txt $(CLONE_CHECK) > $(CLONE_TESTS)/empty.log 2>&1
	grep '^check-clones: FAIL: .* lists no gate' $(CLONE_TESTS)/empty.log
	! CLONE_DB=$(CLONE_DB) CLONE_LIST=tests/cases/clones/four_fields.txt $(CLONE_CHECK) > $(CLONE_TESTS)/four_fields.log 2>&1
	grep '^check-clones: FAIL: .* line 3 has 4 fields' $(CLONE_TESTS)/four_fields.log

# Trial layout with lane gate clones, from the scan-swapped and the placed netlist, for use while
# the layout writes no clones: group gates move onto the free clock in both, and the placed one
# gets clones of the three lane gates and a clone list.
CLONE_TRIAL ?= $(PNR_DIR)/clone_trial

clone-trial:
	@mkdir -p $(CLONE_TRIAL)
	TRIAL_FROM=$(PNR_DIR)/2_scan_swap.odb TRIAL_DB=$(CLONE_TRIAL)/2_scan_swap.odb $(PNR) scripts/clone_trial.tcl \
	  > $(CLONE_TRIAL)/start.log 2>&1 || { tail -20 $(CLONE_TRIAL)/start.log; exit 1; }
	TRIAL_FROM=$(PNR_DIR)/3_place.odb TRIAL_DB=$(CLONE_TRIAL)/3_place.odb TRIAL_LIST=$(CLONE_TRIAL)/clock_clones.txt \
	  $(PNR) scripts/clone_trial.tcl > $(CLONE_TRIAL)/place.log 2>&1 || { tail -20 $(CLONE_TRIAL)/place.log; exit 1; }
	grep '^clone-trial:' $(CLONE_TRIAL)/place.log

TRIAL_VARIABLES = CLONE_START_DB=$(CLONE_TRIAL)/2_scan_swap.odb CLONE_DB=$(CLONE_TRIAL)/3_place.odb \
  CLONE_LIST=$(CLONE_TRIAL)/clock_clones.txt

check-clones-trial: clone-trial
	$(MAKE) check-clones $(TRIAL_VARIABLES)
	$(MAKE) check-clones-fails $(TRIAL_VARIABLES)
