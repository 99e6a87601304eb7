# Bureya-DPD build

TOP = bureya_dpd
CONFIG = signoff/$(TOP).toml
SYNTH_DIR = build/synth
PNR_DIR = build/pnr
SIGNOFF_DIR = build/signoff

export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
-include flow/stages.mk
-include flow/sram_timing.mk
-include flow/kit_update.mk
-include flow/clocks.mk
-include flow/handoff.mk
-include flow/clones.mk
-include eco/eco.mk
include tests/gating.mk

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Sign-off checks on the RTL in CI
CI_CHECKS = lock,design,bench,coverage,mutants
SIGNOFF = signoff run $(CONFIG) -j 4

.PHONY: synth equiv bench early ci ci-rtl ci-model ci-xreset ci-gating ci-scan ci-layout ci-early ci-floorplan ci-routed ci-route \
  ci-clocks ci-clones ci-sram ci-kit ci-freeze ci-equiv ci-own signoff signoff-checks signoff-checks-fails \
  scan-netlist check-scan check-scan-fails check-xreset check-xreset-fails check-rtl-freeze check-rtl-freeze-fails \
  check-rtl-1-1 check-rtl-1-1-fails

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: design.json $(RTL) constraints/func.sdc constraints/interfaces.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(TOP) $(SYNTH_DIR) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# Equivalence of the last layout netlist, or of LAYOUT_DEF, with the RTL. The layout's clock gate
# copies are folded into their originals first, which the clone check justifies.
EQUIV_DIR = build/equiv

equiv: $(SYNTH_DIR)/$(TOP).v
	@last=$${LAYOUT_DEF:-$$(ls $(PNR_DIR)/[1-6]_*.def 2>/dev/null | tail -1)}; \
	if [ -z "$$last" ]; then echo "equiv: no layout DEF in $(PNR_DIR)"; exit 1; fi; \
	echo "equiv: $$last"; \
	mkdir -p $(EQUIV_DIR); \
	DEF=$$last NETLIST=$(EQUIV_DIR)/layout.v $(DEF_NETLIST) > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }; \
	netlist=$(EQUIV_DIR)/layout.v; \
	if [ -f $(PNR_DIR)/clock_clones.txt ]; then \
	  python3 scripts/merge_clones.py $$netlist $(PNR_DIR)/clock_clones.txt $(EQUIV_DIR)/layout_merged.v || exit 1; \
	  netlist=$(EQUIV_DIR)/layout_merged.v; \
	fi; \
	$(EQUIV) $$netlist $(SYNTH_DIR)/stages $(EQUIV_DIR)/run $(TOP) $(RTL)

# Testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

# Constraints and taps on the placed layout, else on the synthesized netlist
early: $(SYNTH_DIR)/$(TOP).v
	@placed=$(PNR_DIR)/3_place.def; \
	if [ ! -f $$placed ]; then placed=$(SYNTH_DIR)/$(TOP).v; echo "early: no placed layout, judging $$placed"; fi; \
	$(SIGNOFF) --early $$placed --out $(SIGNOFF_DIR)/early

# Own simulations: scan shift through every chain of the newest stitched layout, and the RTL's
# outputs from an all-X start through the resets. Both run on the kit's cell and SRAM models.
SIM_DIR = build/s
KIT_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(macro).v)
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SCAN_CHECK = python3 scripts/check_scan.py --simulator '$(SIM)' --models $(KIT_MODELS)
XRESET_CHECK = python3 scripts/check_xreset.py --simulator '$(SIM)' --models $(KIT_MODELS)

scan-netlist:
	@last=$${LAYOUT_DEF:-$$(ls $(PNR_DIR)/[3-9]_*.def 2>/dev/null | tail -1)}; \
	if [ -z "$$last" ]; then echo "check-scan: no stitched layout DEF in $(PNR_DIR)"; exit 1; fi; \
	echo "check-scan: $$last"; \
	mkdir -p $(SIM_DIR)/scan; \
	DEF=$$last NETLIST=$(SIM_DIR)/scan/layout.v $(DEF_NETLIST) > $(SIM_DIR)/scan/netlist.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/scan/netlist.log; exit 1; }

check-scan: scan-netlist
	$(SCAN_CHECK) --netlist $(SIM_DIR)/scan/layout.v --chains $(PNR_DIR)/scan_chains.txt --work $(SIM_DIR)/scan

# The check must fail on a netlist with the scan inputs of two flops of chain 2 exchanged, which
# shortens that chain, on a chain list that moves the last flop of chain 6 to the end of chain 7 and
# lists two neighbours of chain 4 in each other's place, on one that leaves that flop out, and on a
# netlist whose APB holding-register clock gate has its scan enable tied low.
SCAN_FAULTS = $(SIM_DIR)/scan/faults

check-scan-fails: scan-netlist
	python3 scripts/scan_faults.py $(SIM_DIR)/scan/layout.v $(PNR_DIR)/scan_chains.txt $(SCAN_FAULTS)
	! $(SCAN_CHECK) --netlist $(SCAN_FAULTS)/layout.v --chains $(SCAN_FAULTS)/scan_chains.txt \
	  --work $(SCAN_FAULTS) > $(SCAN_FAULTS)/check.log 2>&1
	grep '^scan chain 2: cycle .* before the chain length' $(SCAN_FAULTS)/check.log
	grep '^scan chain 6: cycle .* after the chain length' $(SCAN_FAULTS)/check.log
	grep '^scan chain 7: cycle .* before the chain length' $(SCAN_FAULTS)/check.log
	grep '^scan chain 4: cycle .* flop at position' $(SCAN_FAULTS)/check.log
	grep '^check-scan: FAIL: 4 of 8 chains failed' $(SCAN_FAULTS)/check.log
	! $(SCAN_CHECK) --netlist $(SIM_DIR)/scan/layout.v --chains $(SCAN_FAULTS)/scan_chains_short.txt \
	  --work $(SCAN_FAULTS) > $(SCAN_FAULTS)/short.log 2>&1
	grep '^check-scan: FAIL: 1 scan flops .* are on no listed chain' $(SCAN_FAULTS)/short.log
	! $(SCAN_CHECK) --netlist $(SCAN_FAULTS)/layout_gate.v --chains $(PNR_DIR)/scan_chains.txt \
	  --work $(SCAN_FAULTS)/gate > $(SCAN_FAULTS)/gate.log 2>&1
	grep '^check-scan: FAIL: 1 of 8 chains failed' $(SCAN_FAULTS)/gate.log

check-xreset:
	$(XRESET_CHECK) --rtl $(RTL) --work $(SIM_DIR)/xreset

# The check must fail on a copy of the RTL whose OUT_EN register has lost its reset.
XRESET_FAULT = $(SIM_DIR)/xreset/faults/csr_block.sv

check-xreset-fails:
	mkdir -p $(dir $(XRESET_FAULT))
	sed "/^ *out_en *<= 1'b0;$$/d" rtl/csr_block.sv > $(XRESET_FAULT)
	! cmp -s rtl/csr_block.sv $(XRESET_FAULT)
	! $(XRESET_CHECK) --rtl $(patsubst rtl/csr_block.sv,$(XRESET_FAULT),$(RTL)) --work $(dir $(XRESET_FAULT)) \
	  > $(SIM_DIR)/xreset/faults/check.log 2>&1
	grep '^check-xreset: FAIL: functional: dac_valid unknown' $(SIM_DIR)/xreset/faults/check.log

# Proof that every RTL module changed since release 1.0 equals its 1.0 version, with each clock gate
# read as its registers' load enable. Modules whose registers or ports changed are listed in
# RTL_CHANGES.
RTL_REFERENCE = 6298893
RTL_CHANGES = scripts/rtl_changes_1_1.txt
FREEZE_DIR = build/freeze
KIT_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
FREEZE_CHECK = python3 scripts/check_rtl_freeze.py --reference $(RTL_REFERENCE) --table $(RTL_CHANGES) \
  --liberty $(KIT_LIBERTY) --jobs 4

check-rtl-freeze:
	$(FREEZE_CHECK) --rtl $(RTL) --work $(FREEZE_DIR)

# The proof must fail on a copy of the RTL with three faults: the filter start read one bit too far
# down the wrap delay line, the filter's delay line gate opened on odd starts too, and the APB
# holding registers' gate fed from clk_core.
FREEZE_FAULTS = $(FREEZE_DIR)/faults
FREEZE_FAULTED = resample_ctrl.sv rrc_filter.sv apb_bridge.sv

check-rtl-freeze-fails:
	mkdir -p $(FREEZE_FAULTS)
	sed 's/wrap_delay\[START_DELAY-1\]/wrap_delay[START_DELAY]/' rtl/resample_ctrl.sv > $(FREEZE_FAULTS)/resample_ctrl.sv
	sed 's/(clear | (start & !odd))/(clear | start)/' rtl/rrc_filter.sv > $(FREEZE_FAULTS)/rrc_filter.sv
	sed '/u_gate_hold (/,/);/s/(clk_apb)/(clk_core)/' rtl/apb_bridge.sv > $(FREEZE_FAULTS)/apb_bridge.sv
	for file in $(FREEZE_FAULTED); do ! cmp -s rtl/$$file $(FREEZE_FAULTS)/$$file || exit 1; done
	! $(FREEZE_CHECK) --work $(FREEZE_FAULTS) \
	  --rtl $(foreach file,$(RTL),$(if $(filter $(notdir $(file)),$(FREEZE_FAULTED)),$(FREEZE_FAULTS)/$(notdir $(file)),$(file))) \
	  > $(FREEZE_FAULTS)/check.log 2>&1
	grep '^check-rtl-freeze: FAIL: .*resample_ctrl: [1-9][0-9]* of [0-9]* points unproven' $(FREEZE_FAULTS)/check.log
	grep '^check-rtl-freeze: FAIL: .*rrc_filter: [1-9][0-9]* of [0-9]* points unproven' $(FREEZE_FAULTS)/check.log
	grep '^check-rtl-freeze: FAIL: .*apb_bridge: registers on another clock: hold_.* clk_apb -> clk_core' $(FREEZE_FAULTS)/check.log

# Proof that every RTL module changed since release 1.1 equals its 1.1 version, with the gates read as
# enables as above. scan_en stays free, because both releases open every gate in shift. The lane
# modules gained ports, so they are proven inside the lane, which takes some 9 minutes.
RTL_RELEASE = bfa0903
RELEASE_CHANGES = scripts/rtl_changes_1_2.txt
RELEASE_DIR = build/rtl_1_1
RELEASE_CHECK = python3 scripts/check_rtl_freeze.py --name check-rtl-1-1 --reference $(RTL_RELEASE) \
  --table $(RELEASE_CHANGES) --with-scan --liberty $(KIT_LIBERTY) --timeout 2400

check-rtl-1-1:
	$(RELEASE_CHECK) --jobs 4 --rtl $(RTL) --work $(RELEASE_DIR)

# The proof must fail on four copies of the RTL, one fault each: the interpolator's window gate
# without the lane gate's enable, the filter's gates on lane_en alone, the filter output gate's test
# enable tied low, and the table macro's read clock taken from clk_core. The four run side by side.
RELEASE_FAULTS = $(RELEASE_DIR)/faults
RELEASE_FAULTED = lane_term/farrow_interp lane_en/carrier_lane scan/rrc_filter macro_clock/pd_table
release_rtl = $(foreach file,$(RTL),$(if $(filter $(notdir $(file)),$(notdir $(1)).sv),$(RELEASE_FAULTS)/$(1).sv,$(file)))

check-rtl-1-1-fails:
	rm -rf $(RELEASE_FAULTS)
	mkdir -p $(addprefix $(RELEASE_FAULTS)/,$(dir $(RELEASE_FAULTED)))
	sed 's/(lane_clock_en & (clear | shift))/(clear | shift)/' rtl/farrow_interp.sv > $(RELEASE_FAULTS)/lane_term/farrow_interp.sv
	sed '/rrc_filter u_filter (/,/);/s/(lane_clock_en)/(lane_en)/' rtl/carrier_lane.sv > $(RELEASE_FAULTS)/lane_en/carrier_lane.sv
	sed "/u_gate_output (/,/);/s/(scan_en)/(1'b0)/" rtl/rrc_filter.sv > $(RELEASE_FAULTS)/scan/rrc_filter.sv
	sed 's/[.]clk1     (clk_lane)/.clk1     (clk_core)/' rtl/pd_table.sv > $(RELEASE_FAULTS)/macro_clock/pd_table.sv
	for fault in $(RELEASE_FAULTED); do \
	  test $$(diff rtl/$$(basename $$fault).sv $(RELEASE_FAULTS)/$$fault.sv | grep -c '^>') = 1 || exit 1; \
	done
	$(foreach fault,$(RELEASE_FAULTED),echo $(call release_rtl,$(fault)) > $(RELEASE_FAULTS)/$(dir $(fault))rtl.txt;)
	printf '%s\n' $(dir $(RELEASE_FAULTED)) | xargs -P 4 -I{} sh -c '! $(RELEASE_CHECK) --jobs 1 \
	  --rtl $$(cat $(RELEASE_FAULTS)/{}rtl.txt) --work $(RELEASE_FAULTS)/{} > $(RELEASE_FAULTS)/{}check.log 2>&1'
	grep '^check-rtl-1-1: FAIL: .*carrier_lane: [1-9][0-9]* of [0-9]* points unproven .*u_farrow[.]' $(RELEASE_FAULTS)/lane_term/check.log
	grep '^check-rtl-1-1: FAIL: .*carrier_lane: [1-9][0-9]* of [0-9]* points unproven .*u_filter[.]' $(RELEASE_FAULTS)/lane_en/check.log
	grep '^check-rtl-1-1: FAIL: .*carrier_lane: [1-9][0-9]* of [0-9]* points unproven .*among them.* y_q' $(RELEASE_FAULTS)/scan/check.log
	grep '^check-rtl-1-1: FAIL: .*carrier_lane: box clock pins differ: .*u_table[.]u_sram[.]u_macro[.]clk1[.]enable' \
	  $(RELEASE_FAULTS)/macro_clock/check.log

# Continuous integration: the testbench, its coverage and mutants, the clock gate edge count and the
# last-lane output check, and beside them the flow through detailed routing with its own checks on
# each stage, the equivalence of the routed layout, the kit-update ECO with its banned-cell count,
# routing gate and equivalence, and the own-check stage of make signoff on its bad input.
# Three jobs run at once, each with four threads, since the mutants hold one for some 18 minutes and
# the checks of the routed layout queue behind each other. A failure stops only the steps that need
# its result.
ci:
	@test -f flow/stages.mk || { echo "ci: flow/stages.mk is missing, so the layout flow can't run"; exit 1; }
	$(MAKE) -k -j 3 --output-sync=target ci-rtl ci-model ci-xreset ci-gating ci-early ci-floorplan ci-route ci-clocks \
	  ci-clones ci-sram ci-kit ci-scan ci-equiv ci-freeze ci-eco ci-own

ci-rtl:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(SIGNOFF_DIR)/ci

ci-model:
	python3 model/test_model.py

ci-xreset:
	$(MAKE) check-xreset
	$(MAKE) check-xreset-fails

ci-gating:
	$(MAKE) check-gating
	$(MAKE) check-gating-last-lane
	$(MAKE) check-gating-fails

ci-layout:
	$(MAKE) synth
	$(MAKE) layout

ci-early: ci-layout
	$(MAKE) early

ci-floorplan: ci-layout
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails

ci-routed: ci-layout
	$(MAKE) cts route

ci-route: ci-routed
	$(MAKE) check-route
	$(MAKE) check-route-fails

ci-clocks: ci-routed
	$(MAKE) check-clocks
	$(MAKE) check-clocks-fails

ci-clones: ci-routed
	$(MAKE) check-clones
	$(MAKE) check-clones-fails

ci-freeze:
	$(MAKE) check-rtl-freeze
	$(MAKE) check-rtl-freeze-fails
	$(MAKE) check-rtl-1-1
	$(MAKE) check-rtl-1-1-fails

ci-sram: ci-routed
	$(MAKE) check-sram-timing
	$(MAKE) check-sram-timing-fails

ci-kit: ci-routed
	$(MAKE) check-kit-update
	$(MAKE) check-kit-update-fails

# The routed DEF is named, since the ECO job writes the final one beside these.
ci-scan: ci-routed
	$(MAKE) check-scan LAYOUT_DEF=$(PNR_DIR)/5_route.def
	$(MAKE) check-scan-fails LAYOUT_DEF=$(PNR_DIR)/5_route.def

ci-equiv: ci-routed
	$(MAKE) equiv LAYOUT_DEF=$(PNR_DIR)/5_route.def

ci-own: ci-eco
	$(MAKE) signoff-checks-fails

# Full sign-off from a clean build, on the installed kit and then of the kit-update ECO, one at a
# time since each takes some 30 GB, then the own checks of both final layouts. Only SIGNOFF PASS
# counts, so an open or partial verdict, which exits 0, fails here too.
ECO_CONFIG = signoff/$(TOP)_eco.toml
OWN_DIR = build/own

signoff:
	$(MAKE) synth
	$(MAKE) layout cts route finish gds
	$(MAKE) eco-rules eco eco-gds
	@mkdir -p $(OWN_DIR); status=0; \
	for config in $(CONFIG) $(ECO_CONFIG); do \
	  log=$(OWN_DIR)/$$(basename $$config .toml).log; \
	  signoff run $$config -j 8 2>&1 | tee $$log; \
	  grep -q '^SIGNOFF PASS' $$log || status=1; \
	done; \
	$(MAKE) signoff-checks || status=1; \
	for config in $(CONFIG) $(ECO_CONFIG); do \
	  echo "signoff: $$(basename $$config .toml): $$(grep '^SIGNOFF ' $(OWN_DIR)/$$(basename $$config .toml).log | tail -1)"; \
	done; \
	tail -1 $(OWN_DIR)/summary.txt; \
	if [ $$status = 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL"; fi; \
	exit $$status

# Own checks of the final layouts: NAME=GOAL[,VARIABLE=VALUE...]. The RTL's first, then the installed
# kit's 6_final and the ECO's 7_eco, each with the checks that the README's targets rest on.
FINAL = $(PNR_DIR)/6_final
ECO_FINAL = $(ECO_DIR)/7_eco
OWN_CHECKS = rtl.xreset=check-xreset rtl.gating=check-gating rtl.last-lane=check-gating-last-lane \
  installed.floorplan=check-floorplan installed.route=check-route \
  installed.scan=check-scan,LAYOUT_DEF=$(FINAL).def,SIM_DIR=build/s/final \
  installed.clocks=check-clocks,CLOCK_STAGE=6_final \
  installed.sram=check-sram-timing,SRAM_STAGE=6_final,SRAM_TIMING_DIR=build/sram/final \
  installed.kit-update=check-kit-update,KIT_DB=$(FINAL).odb,KIT_WORK=$(PNR_DIR)/kit_update/final \
  installed.clones=check-clones,CLONE_DB=$(FINAL).odb \
  installed.equiv=equiv,LAYOUT_DEF=$(FINAL).def,EQUIV_DIR=build/equiv/final \
  installed.handoff=handoff-installed,check-handoff-installed \
  eco.route=check-eco-route eco.banned=check-banned eco.scan=check-eco-scan eco.clocks=check-eco-clocks \
  eco.sram=check-eco-sram \
  eco.kit-update=check-kit-update,KIT_DB=$(ECO_FINAL).odb,KIT_WORK=$(ECO_DIR)/kit_update \
  eco.clones=check-clones,CLONE_DB=$(ECO_FINAL).odb eco.equiv=check-eco-equiv \
  eco.handoff=handoff-eco,check-handoff-eco
OWN_ONLY ?= $(foreach check,$(OWN_CHECKS),$(firstword $(subst =, ,$(check))))

# Every check runs, one after the other, each to its own log; the summary gives each verdict and the
# pending rows that the logs print. A listed miss passes its check but leaves the design open.
signoff-checks:
	@test -s $(FINAL).odb -a -s $(ECO_FINAL).odb || { echo "signoff-checks: FAIL: no final layouts, run make signoff"; exit 1; }
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/*.check.log; \
	for check in $(filter $(addsuffix =%,$(OWN_ONLY)),$(OWN_CHECKS)); do \
	  name=$${check%%=*}; goal=$$(echo $${check#*=} | tr , ' '); log=$(OWN_DIR)/$$name.check.log; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$goal > $$log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  printf '%-22s %-5s %4d s  %s\n' $$name $$verdict $$(( $$(date +%s) - start )) "$$goal"; \
	done | tee $(OWN_DIR)/summary.txt; \
	failed=$$(grep -c '^[^ ]*  *FAIL ' $(OWN_DIR)/summary.txt); count=$$(wc -l < $(OWN_DIR)/summary.txt); \
	test $$count = $(words $(OWN_ONLY)) || { echo "own checks: FAIL: $$count of $(words $(OWN_ONLY)) ran"; exit 1; }; \
	echo "pending rows printed:"; \
	cat $(OWN_DIR)/*.check.log | grep -o 'pending as [^ )]*\|(pending: [^)]*)' | sed 's/^(pending: \(.*\))$$/\1/; s/^pending as //' \
	  | sort | uniq -c | tee -a $(OWN_DIR)/summary.txt; \
	if [ $$failed = 0 ]; then line="own checks: PASS, $$count of $$count"; \
	else line="own checks: FAIL, $$failed of $$count failed: $$(grep '^[^ ]*  *FAIL ' $(OWN_DIR)/summary.txt | cut -d' ' -f1 | tr '\n' ' ')"; fi; \
	echo "$$line" | tee -a $(OWN_DIR)/summary.txt; \
	test $$failed = 0

# The stage must fail when one check fails: here the clone check of the final layout, on a clone list
# of four fields a line, beside the banned-cell count, which passes.
signoff-checks-fails:
	@mkdir -p $(OWN_DIR)
	! $(MAKE) --no-print-directory signoff-checks OWN_ONLY='installed.clones eco.banned' OWN_DIR=$(OWN_DIR)/tests \
	  CLONE_LIST=tests/cases/clones/four_fields.txt > $(OWN_DIR)/tests.log 2>&1
	grep '^eco\.banned  *pass ' $(OWN_DIR)/tests/summary.txt
	grep '^installed\.clones  *FAIL ' $(OWN_DIR)/tests/summary.txt
	grep '^own checks: FAIL, 1 of 2 failed: installed\.clones $$' $(OWN_DIR)/tests/summary.txt
