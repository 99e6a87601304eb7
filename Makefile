# Bureya-DPD build

TOP = bureya_dpd
CONFIG = signoff/$(TOP).toml
SYNTH_DIR = build/synth
PNR_DIR = build/pnr
SIGNOFF_DIR = build/signoff

export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
-include flow/stages.mk

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Sign-off checks on the RTL in CI
CI_CHECKS = lock,design,bench,mutants
SIGNOFF = signoff run $(CONFIG) -j 4

.PHONY: synth eqcheck bench early ci ci-rtl ci-layout ci-early ci-floorplan ci-eqcheck signoff

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: design.json $(RTL) constraints/func.sdc constraints/interfaces.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(TOP) $(SYNTH_DIR) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# Equivalence of the last layout netlist with the RTL
eqcheck: $(SYNTH_DIR)/$(TOP).v
	@last=$$(ls $(PNR_DIR)/[1-6]_*.def 2>/dev/null | tail -1); \
	if [ -z "$$last" ]; then echo "eqcheck: no layout DEF in $(PNR_DIR)"; exit 1; fi; \
	echo "eqcheck: $$last"; \
	mkdir -p build/eqcheck; \
	DEF=$$last NETLIST=build/eqcheck/layout.v $(DEF_NETLIST) > build/eqcheck/netlist.log 2>&1 || { tail -20 build/eqcheck/netlist.log; exit 1; }; \
	$(EQUIV) build/eqcheck/layout.v $(SYNTH_DIR)/stages build/eqcheck/run $(TOP) $(RTL)

# Testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

# Constraints and taps on the placed layout, else on the synthesized netlist
early: $(SYNTH_DIR)/$(TOP).v
	@placed=$(PNR_DIR)/3_place.def; \
	if [ ! -f $$placed ]; then placed=$(SYNTH_DIR)/$(TOP).v; echo "early: no placed layout, judging $$placed"; fi; \
	$(SIGNOFF) --early $$placed --out $(SIGNOFF_DIR)/early

# Continuous integration: the testbench and its mutants, and apart from them the flow as far as it
# goes, then the early check, the floorplan check and the equivalence of the last layout. A failure
# stops only the steps that need its result.
ci:
	@test -f flow/stages.mk || { echo "ci: flow/stages.mk is missing, so the layout flow can't run"; exit 1; }
	$(MAKE) -k ci-rtl ci-early ci-floorplan ci-eqcheck

ci-rtl:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(SIGNOFF_DIR)/ci

ci-layout:
	$(MAKE) synth
	$(MAKE) layout

ci-early: ci-layout
	$(MAKE) early

ci-floorplan: ci-layout
	$(MAKE) check-floorplan

ci-eqcheck: ci-layout
	$(MAKE) eqcheck

# Full sign-off from a clean build
signoff:
	$(MAKE) synth
	$(MAKE) layout
	$(SIGNOFF)
