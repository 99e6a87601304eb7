# Hand-off views of the routed block, for the installed kit and for the kit update's ECO

ifndef RCX_DIR
include flow/stages.mk
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift

# The hand-off SDC holds the clock arrivals and SRAM derates of sign-off's setup corner, where the SRAM
# scaling binds.
HANDOFF_SDC_CORNER = ss_100C_1v60

# Routed database, GDS and extraction rules of each kit
installed_DB = $(PNR_DIR)/6_final.odb
installed_GDS = $(PNR_DIR)/6_final.gds
installed_RULES = $(RCX_DIR)/rules.openrcx.sky130A.$(1).calibre
ECO_DIR = build/eco
eco_DB = $(ECO_DIR)/7_eco.odb
eco_GDS = $(ECO_DIR)/7_eco.gds
eco_RULES = $(ECO_DIR)/rules/$(1).x1.12.calibre

# Rules and Liberty of each corner
RC_SIDE_ss_100C_1v60 = max
RC_SIDE_tt_025C_1v80 = nom
RC_SIDE_ff_n40C_1v95 = min
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
HANDOFF_LIBS_ss_100C_1v60 = $(LIB_FILES)
HANDOFF_LIBS_tt_025C_1v80 = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
HANDOFF_LIBS_ff_n40C_1v95 = $(FAST_LIB_FILES)
handoff_rules = $(call $(1)_RULES,$(RC_SIDE_$(2)))

# Files of one kit's hand-off
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN),.odb .gds .lef .v .pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),.$(corner).spef .$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

# Sum of a stage's inputs, as stage_sum, with the routed inputs named apart: make must not chase them
# into build/pnr or build/eco, which their own flows rebuild. $(call handoff_sum,SETTINGS,ROUTED INPUTS)
define handoff_sum
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) $(2) > $$new || { rm -f $$new; exit 1; }; echo '$(1)' >> $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# One layout tool session: $(call handoff_session,SCRIPT,LOG,SETTINGS)
handoff_session = $(3) THREADS=$(THREADS) DESIGN=$(DESIGN) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Copies, abstract and netlists of a kit
define handoff_kit
$(HANDOFF_DIR)/$(1)/work/copy.sum: FORCE
	$$(call handoff_sum,copy,$($(1)_DB) $($(1)_GDS))

$(HANDOFF_DIR)/$(1)/$(DESIGN).odb $(HANDOFF_DIR)/$(1)/$(DESIGN).gds &: $(HANDOFF_DIR)/$(1)/work/copy.sum
	cp $($(1)_DB) $(HANDOFF_DIR)/$(1)/$(DESIGN).odb
	cp $($(1)_GDS) $(HANDOFF_DIR)/$(1)/$(DESIGN).gds

$(HANDOFF_DIR)/$(1)/work/views.sum: flow/handoff_views.tcl FORCE
	$$(call handoff_sum,$(THREADS),$($(1)_DB))

$(HANDOFF_DIR)/$(1)/$(DESIGN).lef $(HANDOFF_DIR)/$(1)/$(DESIGN).v $(HANDOFF_DIR)/$(1)/$(DESIGN).pg.v &: $(HANDOFF_DIR)/$(1)/work/views.sum
	$$(call handoff_session,flow/handoff_views.tcl,$(HANDOFF_DIR)/$(1)/views.log,HANDOFF_DB=$($(1)_DB) \
	  LEF_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN).lef NETLIST_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN).v \
	  SUPPLY_NETLIST_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN).pg.v)
endef

# Parasitics and Liberty model of a kit at a corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/work/spef.$(2).sum: flow/handoff_spef.tcl FORCE
	$$(call handoff_sum,$(THREADS),$($(1)_DB) $(call handoff_rules,$(1),$(2)))

$(HANDOFF_DIR)/$(1)/$(DESIGN).$(2).spef: $(HANDOFF_DIR)/$(1)/work/spef.$(2).sum
	$$(call handoff_session,flow/handoff_spef.tcl,$(HANDOFF_DIR)/$(1)/spef.$(2).log,HANDOFF_DB=$($(1)_DB) \
	  RULES=$(call handoff_rules,$(1),$(2)) SPEF_FILE=$$@)

$(HANDOFF_DIR)/$(1)/work/model.$(2).sum: flow/handoff_model.tcl flow/handoff_liberty.tcl $(HANDOFF_LIBS_$(2)) \
  $(HANDOFF_DIR)/$(1)/$(DESIGN).$(2).spef $(HANDOFF_DIR)/$(1)/work/func.$(2).sdc FORCE
	$$(call handoff_sum,$(THREADS),$($(1)_DB))

# The model as the writer tabulated it stays in work/, as a bad input of the read-back
$(HANDOFF_DIR)/$(1)/$(DESIGN).$(2).lib $(HANDOFF_DIR)/$(1)/work/$(DESIGN).$(2).written.lib \
  $(HANDOFF_DIR)/$(1)/work/func.$(2).model.sdc &: $(HANDOFF_DIR)/$(1)/work/model.$(2).sum
	$$(call handoff_session,flow/handoff_model.tcl,$(HANDOFF_DIR)/$(1)/model.$(2).log,HANDOFF_DB=$($(1)_DB) \
	  CORNER=$(2) CORNER_LIBS='$(HANDOFF_LIBS_$(2))' SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN).$(2).spef \
	  MODEL_SDC=$(HANDOFF_DIR)/$(1)/work/func.$(2).sdc CLOCK_SDC=$(HANDOFF_DIR)/$(1)/work/func.$(2).model.sdc \
	  WRITTEN_FILE=$(HANDOFF_DIR)/$(1)/work/$(DESIGN).$(2).written.lib LIB_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN).$(2).lib)
endef

# Constraints of a kit in a mode, resolved at a corner
define handoff_sdc
$(HANDOFF_DIR)/$(1)/work/$(2).$(3).sum: flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl $(SDC_INPUTS) scripts/sram_scale.tcl \
  /opt/signoff/sdc.tcl $(HANDOFF_LIBS_$(3)) $(HANDOFF_DIR)/$(1)/$(DESIGN).$(3).spef FORCE
	$$(call handoff_sum,$(THREADS),$($(1)_DB))

$(HANDOFF_DIR)/$(1)/work/$(2).$(3).sdc $(HANDOFF_DIR)/$(1)/work/$(2).$(3).pin.sdc &: $(HANDOFF_DIR)/$(1)/work/$(2).$(3).sum
	$$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/sdc.$(2).$(3).log,HANDOFF_DB=$($(1)_DB) \
	  MODE=$(2) MODE_SDC=constraints/$(2).sdc CORNER=$(3) CORNER_LIBS='$(HANDOFF_LIBS_$(3))' \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN).$(3).spef SDC_FILE=$(HANDOFF_DIR)/$(1)/work/$(2).$(3).sdc \
	  PIN_SDC_FILE=$(HANDOFF_DIR)/$(1)/work/$(2).$(3).pin.sdc)
endef

define handoff_mode
$(HANDOFF_DIR)/$(1)/$(DESIGN).$(2).sdc: $(HANDOFF_DIR)/$(1)/work/$(2).$(HANDOFF_SDC_CORNER).sdc
	cp $$< $$@
endef

$(foreach kit,installed eco,$(eval $(call handoff_kit,$(kit))))
$(foreach kit,installed eco,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(kit),$(corner)))))
$(foreach kit,installed eco,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(kit),func,$(corner)))))
$(foreach kit,installed eco,$(eval $(call handoff_sdc,$(kit),shift,$(HANDOFF_SDC_CORNER))))
$(foreach kit,installed eco,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(kit),$(mode)))))

.PHONY: handoff handoff-installed handoff-eco handoff-files-installed handoff-files-eco

# Both layouts first, which their content sums leave alone when they are current
handoff:
	$(MAKE) synth
	$(MAKE) layout cts route finish gds eco-rules eco eco-gds
	$(MAKE) handoff-installed
	$(MAKE) handoff-eco

# Two sessions at a time, four threads each
handoff-installed handoff-eco: handoff-%:
	@for input in $($*_DB) $($*_GDS) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_rules,$*,$(corner))); do \
	  test -s $$input || { echo "handoff-$*: no file $$input"; exit 1; }; \
	done
	$(MAKE) -j 2 --output-sync=target handoff-files-$*

handoff-files-installed: $(call handoff_files,installed)
handoff-files-eco: $(call handoff_files,eco)

# Read-back of a kit's views
# 1. The abstract and each corner's model in a stand-in top (OpenROAD), placed and timed, against the
#    flat block at that corner under the model's constraints.
#    The abstract's antenna areas against the routed nets, and the netlist with supplies (OpenROAD, on
#    the kit's LEF) against the routed database's instances and supply connections.
# 2. The netlist, the SDC of each mode and the SPEF of the SDC's corner in the layout tool's timer and
#    in OpenSTA (OpenROAD), each against the project's constraints on the routed database with its own
#    extraction, read by the layout tool.
HANDOFF_CASES = tests/cases/handoff
MODEL_TOLERANCE = 0.005
SDC_TOLERANCE = 0.003

# Widest step of a model's load index round an output's load in the top, in pF
MODEL_LOAD_STEP = 0.010

# $(call handoff_top,KIT DIR,CELL LIBERTY,BLOCK LIBERTY,FIGURES,LOG)
handoff_top = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' BLOCK_LEF=$(1)/$(DESIGN).lef \
  CORNER_LIBS="$(2)" BLOCK_LIB=$(3) TOP_NETLIST=$(HANDOFF_CASES)/handoff_top.v \
  TOP_SDC=$(HANDOFF_CASES)/clocks.sdc PORT_SDC=$(HANDOFF_CASES)/ports.sdc LOAD_STEP=$(MODEL_LOAD_STEP) \
  FIGURES_FILE=$(4) ANTENNA_FILE=$(basename $(4)).antenna.txt $(OPENROAD) flow/handoff_top.tcl > $(5) 2>&1

# $(call handoff_readback,KIT DIR,SDC,FIGURES,LOG,TIMER)
handoff_readback = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  SRAM_LEFS='$(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/lef/$(sram).lef)' \
  CORNER_LIBS='$(HANDOFF_LIBS_$(HANDOFF_SDC_CORNER))' NETLIST_FILE=$(1)/$(DESIGN).v DESIGN=$(DESIGN) \
  SPEF_FILE=$(1)/$(DESIGN).$(HANDOFF_SDC_CORNER).spef SDC_FILE=$(2) FIGURES_FILE=$(3) THREADS=$(THREADS) \
  $(5) flow/handoff_readback.tcl > $(4) 2>&1

# $(call handoff_supplies,NETLIST,FIGURES,LOG)
handoff_supplies = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  SRAM_LEFS='$(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/lef/$(sram).lef)' DESIGN=$(DESIGN) \
  SUPPLY_NETLIST_FILE=$(1) FIGURES_FILE=$(2) $(OPENROAD) flow/handoff_supplies.tcl > $(3) 2>&1

define handoff_check
.PHONY: check-handoff-$(1) check-handoff-$(1)-files

check-handoff-$(1)-files:
	@missing=0; \
	for file in $(call handoff_files,$(1)); do \
	  test -s $$$$file || { echo "check-handoff: FAIL: $$$$file is missing or empty"; missing=1; }; \
	done; \
	exit $$$$missing

check-handoff-$(1): check-handoff-$(1)-files
	@mkdir -p $(HANDOFF_DIR)/$(1)/check; rm -f $(HANDOFF_DIR)/$(1)/check/*.txt
	@status=0; dir=$(HANDOFF_DIR)/$(1); check=$$$$dir/check; \
	for corner in $(HANDOFF_CORNERS); do \
	  case $$$$corner in \
	    ss_*) libs='$(HANDOFF_LIBS_ss_100C_1v60)'; cells=$(firstword $(HANDOFF_LIBS_ss_100C_1v60));; \
	    tt_*) libs='$(HANDOFF_LIBS_tt_025C_1v80)'; cells=$(firstword $(HANDOFF_LIBS_tt_025C_1v80));; \
	    *) libs='$(HANDOFF_LIBS_ff_n40C_1v95)'; cells=$(firstword $(HANDOFF_LIBS_ff_n40C_1v95));; \
	  esac; \
	  HANDOFF_DB=$($(1)_DB) CORNER_LIBS="$$$$libs" SPEF_FILE=$$$$dir/$(DESIGN).$$$$corner.spef \
	    CLOCK_SDC=$$$$dir/work/func.$$$$corner.model.sdc PORT_SDC=$(HANDOFF_CASES)/ports.sdc \
	    FIGURES_FILE=$$$$check/flat.$$$$corner.txt ANTENNA_FILE=$$$$check/flat.$$$$corner.antenna.txt \
	    SUPPLY_FILE=$$$$check/flat.$$$$corner.supplies.txt \
	    THREADS=$(THREADS) $(PNR) flow/handoff_flat.tcl \
	    > $$$$check/flat.$$$$corner.log 2>&1 || status=1; \
	  $(call handoff_top,$$$$dir,$$$$cells,$$$$dir/$(DESIGN).$$$$corner.lib,$$$$check/top.$$$$corner.txt,$$$$check/top.$$$$corner.log) \
	    || status=1; \
	  grep '^check-handoff' $$$$check/top.$$$$corner.log; \
	  python3 scripts/handoff_compare.py --label "model $$$$corner" --tolerance $(MODEL_TOLERANCE) \
	    $$$$check/flat.$$$$corner.txt $$$$check/top.$$$$corner.txt || status=1; \
	done; \
	python3 scripts/handoff_compare.py --label "abstract antenna areas" --tolerance 0.0005 --unit um2 --failures-only \
	  $$$$check/flat.$(HANDOFF_SDC_CORNER).antenna.txt $$$$check/top.$(HANDOFF_SDC_CORNER).antenna.txt || status=1; \
	$(call handoff_supplies,$$$$dir/$(DESIGN).pg.v,$$$$check/supplies.txt,$$$$check/supplies.log) || status=1; \
	python3 scripts/handoff_compare.py --label "netlist with supplies" --tolerance 0.5 --unit count \
	  $$$$check/flat.$(HANDOFF_SDC_CORNER).supplies.txt $$$$check/supplies.txt || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DB=$($(1)_DB) CORNER=$(HANDOFF_SDC_CORNER) CORNER_LIBS='$(HANDOFF_LIBS_$(HANDOFF_SDC_CORNER))' \
	    RULES=$(call handoff_rules,$(1),$(HANDOFF_SDC_CORNER)) MODE=$$$$mode MODE_SDC=constraints/$$$$mode.sdc \
	    FIGURES_FILE=$$$$check/reference.$$$$mode.txt THREADS=$(THREADS) $(PNR) flow/handoff_reference.tcl \
	    > $$$$check/reference.$$$$mode.log 2>&1 || status=1; \
	  $(call handoff_readback,$$$$dir,$$$$dir/$(DESIGN).$$$$mode.sdc,$$$$check/readback.$$$$mode.txt,$$$$check/readback.$$$$mode.log,$(PNR)) \
	    || status=1; \
	  grep '^check-handoff' $$$$check/readback.$$$$mode.log; \
	  python3 scripts/handoff_compare.py --label "$$$$mode, layout tool" --tolerance $(SDC_TOLERANCE) \
	    $$$$check/reference.$$$$mode.txt $$$$check/readback.$$$$mode.txt || status=1; \
	  $(call handoff_readback,$$$$dir,$$$$dir/$(DESIGN).$$$$mode.sdc,$$$$check/opensta.$$$$mode.txt,$$$$check/opensta.$$$$mode.log,$(OPENROAD)) \
	    || status=1; \
	  grep '^check-handoff' $$$$check/opensta.$$$$mode.log; \
	  python3 scripts/handoff_compare.py --label "$$$$mode, OpenSTA" --tolerance $(SDC_TOLERANCE) \
	    $$$$check/reference.$$$$mode.txt $$$$check/opensta.$$$$mode.txt || status=1; \
	done; \
	if [ $$$$status = 0 ]; then echo "check-handoff: PASS: $(1)"; else echo "check-handoff: FAIL: $(1)"; fi; \
	exit $$$$status
endef

$(foreach kit,installed eco,$(eval $(call handoff_check,$(kit))))

.PHONY: check-handoff check-handoff-fails

check-handoff:
	$(MAKE) check-handoff-installed
	$(MAKE) check-handoff-eco

# The read-back must fail on a model without the dac_valid pin, on the slow model as the writer
# tabulated it, whose first load step spans the DAC outputs' loads in the top, on a model of the fast
# corner set against the slow corner's flat figures, on an abstract whose clk_core pin claims 1 um2
# more gate area, on a functional SDC whose clk_core period is 9.5 ns, on one that sources the sign-off
# helper again, on a netlist with supplies whose first cell has VPWR on VSS, and on a hand-off that
# lacks the typical model. OpenSTA must fail on the functional SDC with its port budgets against the
# register clock pins again, which the layout tool still reads within tolerance, and on one whose DAC
# output delays have lost the clock arrival.
HANDOFF_FAULTS = $(HANDOFF_DIR)/installed/tests
HANDOFF_FAULT_TOP = $(call handoff_top,$(HANDOFF_DIR)/installed,$(firstword $(LIB_FILES)),$(1),$(HANDOFF_FAULTS)/$(2).txt,$(HANDOFF_FAULTS)/$(2).log)

check-handoff-fails: check-handoff-installed-files
	@for file in flat.ss_100C_1v60.txt flat.ss_100C_1v60.antenna.txt flat.ss_100C_1v60.supplies.txt reference.func.txt; do \
	  test -s $(HANDOFF_DIR)/installed/check/$$file || { echo "check-handoff-fails: no $$file, run make check-handoff-installed first"; exit 1; }; \
	done
	@for file in func.$(HANDOFF_SDC_CORNER).pin.sdc $(DESIGN).ss_100C_1v60.written.lib; do \
	  test -s $(HANDOFF_DIR)/installed/work/$$file || { echo "check-handoff-fails: no $$file, run make handoff-installed first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_FAULTS)
	awk '/^    pin\("dac_valid"\) \{/ { skip = 1 } !skip { print } skip && /^    \}$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/installed/$(DESIGN).ss_100C_1v60.lib > $(HANDOFF_FAULTS)/no_pin.lib
	! grep -q 'pin("dac_valid")' $(HANDOFF_FAULTS)/no_pin.lib
	! $(call HANDOFF_FAULT_TOP,$(HANDOFF_FAULTS)/no_pin.lib,no_pin)
	grep '^check-handoff: FAIL: 1 of 230 abstract pins are not in .*no_pin.lib: dac_valid$$' $(HANDOFF_FAULTS)/no_pin.log
	! $(call HANDOFF_FAULT_TOP,$(HANDOFF_DIR)/installed/work/$(DESIGN).ss_100C_1v60.written.lib,written)
	grep '^check-handoff: FAIL: [0-9]* of [0-9]* output tables of .*written.lib have no index points within 10.0 fF round the top.s load' \
	  $(HANDOFF_FAULTS)/written.log
	$(call HANDOFF_FAULT_TOP,$(HANDOFF_DIR)/installed/$(DESIGN).ff_n40C_1v95.lib,fast_model)
	! python3 scripts/handoff_compare.py --label "fast model" --tolerance $(MODEL_TOLERANCE) \
	  $(HANDOFF_DIR)/installed/check/flat.ss_100C_1v60.txt $(HANDOFF_FAULTS)/fast_model.txt > $(HANDOFF_FAULTS)/fast_model.cmp
	grep '^fast model  *dac_late_arrival .*FAIL$$' $(HANDOFF_FAULTS)/fast_model.cmp
	mkdir -p $(HANDOFF_FAULTS)/antenna
	awk '/^  PIN clk_core$$/ { pin = 1 } pin && /ANTENNAGATEAREA/ { $$2 += 1; pin = 0 } { print }' \
	  $(HANDOFF_DIR)/installed/$(DESIGN).lef > $(HANDOFF_FAULTS)/antenna/$(DESIGN).lef
	! cmp -s $(HANDOFF_DIR)/installed/$(DESIGN).lef $(HANDOFF_FAULTS)/antenna/$(DESIGN).lef
	$(call handoff_top,$(HANDOFF_FAULTS)/antenna,$(firstword $(LIB_FILES)),$(HANDOFF_DIR)/installed/$(DESIGN).ss_100C_1v60.lib,$(HANDOFF_FAULTS)/antenna.txt,$(HANDOFF_FAULTS)/antenna.log)
	! python3 scripts/handoff_compare.py --label "abstract antenna areas" --tolerance 0.0005 --unit um2 --failures-only \
	  $(HANDOFF_DIR)/installed/check/flat.ss_100C_1v60.antenna.txt $(HANDOFF_FAULTS)/antenna.antenna.txt > $(HANDOFF_FAULTS)/antenna.cmp
	grep '^abstract antenna areas  *gate\.clk_core  *[0-9.]*  *[0-9.]*  *+1\.0000 um2  FAIL$$' $(HANDOFF_FAULTS)/antenna.cmp
	sed 's/^create_clock -name clk_core -period 9\.090900 /create_clock -name clk_core -period 9.500000 /' \
	  $(HANDOFF_DIR)/installed/$(DESIGN).func.sdc > $(HANDOFF_FAULTS)/period.sdc
	! cmp -s $(HANDOFF_DIR)/installed/$(DESIGN).func.sdc $(HANDOFF_FAULTS)/period.sdc
	$(call handoff_readback,$(HANDOFF_DIR)/installed,$(HANDOFF_FAULTS)/period.sdc,$(HANDOFF_FAULTS)/period.txt,$(HANDOFF_FAULTS)/period.log,$(PNR))
	! python3 scripts/handoff_compare.py --label "func, 9.5 ns" --tolerance $(SDC_TOLERANCE) \
	  $(HANDOFF_DIR)/installed/check/reference.func.txt $(HANDOFF_FAULTS)/period.txt > $(HANDOFF_FAULTS)/period.cmp
	grep '^func, 9.5 ns  *setup\.clk_core .*FAIL$$' $(HANDOFF_FAULTS)/period.cmp
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/installed/$(DESIGN).func.sdc; } > $(HANDOFF_FAULTS)/helper.sdc
	! $(call handoff_readback,$(HANDOFF_DIR)/installed,$(HANDOFF_FAULTS)/helper.sdc,$(HANDOFF_FAULTS)/helper.txt,$(HANDOFF_FAULTS)/helper.log,$(PNR))
	grep '^check-handoff: FAIL: .*helper.sdc holds commands that are no constraints: {1 source}' $(HANDOFF_FAULTS)/helper.log
	$(call handoff_readback,$(HANDOFF_DIR)/installed,$(HANDOFF_DIR)/installed/work/func.$(HANDOFF_SDC_CORNER).pin.sdc,$(HANDOFF_FAULTS)/pin.txt,$(HANDOFF_FAULTS)/pin.log,$(PNR))
	python3 scripts/handoff_compare.py --label "func, pins, layout tool" --tolerance $(SDC_TOLERANCE) \
	  $(HANDOFF_DIR)/installed/check/reference.func.txt $(HANDOFF_FAULTS)/pin.txt > $(HANDOFF_FAULTS)/pin.cmp
	$(call handoff_readback,$(HANDOFF_DIR)/installed,$(HANDOFF_DIR)/installed/work/func.$(HANDOFF_SDC_CORNER).pin.sdc,$(HANDOFF_FAULTS)/pin.opensta.txt,$(HANDOFF_FAULTS)/pin.opensta.log,$(OPENROAD))
	! python3 scripts/handoff_compare.py --label "func, pins, OpenSTA" --tolerance $(SDC_TOLERANCE) \
	  $(HANDOFF_DIR)/installed/check/reference.func.txt $(HANDOFF_FAULTS)/pin.opensta.txt > $(HANDOFF_FAULTS)/pin.opensta.cmp
	grep '^func, pins, OpenSTA  *setup\.out\.clk_core .*FAIL$$' $(HANDOFF_FAULTS)/pin.opensta.cmp
	awk '/^set_output_delay .* -max -add_delay \[get_ports \{dac_/ { $$2 = "4.500000" } { print }' \
	  $(HANDOFF_DIR)/installed/$(DESIGN).func.sdc > $(HANDOFF_FAULTS)/latency.sdc
	! cmp -s $(HANDOFF_DIR)/installed/$(DESIGN).func.sdc $(HANDOFF_FAULTS)/latency.sdc
	$(call handoff_readback,$(HANDOFF_DIR)/installed,$(HANDOFF_FAULTS)/latency.sdc,$(HANDOFF_FAULTS)/latency.txt,$(HANDOFF_FAULTS)/latency.log,$(OPENROAD))
	! python3 scripts/handoff_compare.py --label "func, DAC at 4.5, OpenSTA" --tolerance $(SDC_TOLERANCE) \
	  $(HANDOFF_DIR)/installed/check/reference.func.txt $(HANDOFF_FAULTS)/latency.txt > $(HANDOFF_FAULTS)/latency.cmp
	grep '^func, DAC at 4.5, OpenSTA  *setup\.out\.clk_core .*FAIL$$' $(HANDOFF_FAULTS)/latency.cmp
	awk '!done && /\.VPWR\(VDD\)/ { sub(/\.VPWR\(VDD\)/, ".VPWR(VSS)"); done = 1 } { print }' \
	  $(HANDOFF_DIR)/installed/$(DESIGN).pg.v > $(HANDOFF_FAULTS)/swapped.pg.v
	$(call handoff_supplies,$(HANDOFF_FAULTS)/swapped.pg.v,$(HANDOFF_FAULTS)/swapped.txt,$(HANDOFF_FAULTS)/swapped.log)
	! python3 scripts/handoff_compare.py --label "netlist with supplies" --tolerance 0.5 --unit count \
	  $(HANDOFF_DIR)/installed/check/flat.ss_100C_1v60.supplies.txt $(HANDOFF_FAULTS)/swapped.txt > $(HANDOFF_FAULTS)/swapped.cmp
	grep '^netlist with supplies  *supply_pins_open_or_swapped  *0\.0000  *1\.0000 .*FAIL$$' $(HANDOFF_FAULTS)/swapped.cmp
	rm -rf $(HANDOFF_FAULTS)/missing; mkdir -p $(HANDOFF_FAULTS)/missing/installed
	for file in $(call handoff_files,installed); do ln -s $(CURDIR)/$$file $(HANDOFF_FAULTS)/missing/installed/; done
	rm $(HANDOFF_FAULTS)/missing/installed/$(DESIGN).tt_025C_1v80.lib
	! $(MAKE) -s check-handoff-installed-files HANDOFF_DIR=$(HANDOFF_FAULTS)/missing > $(HANDOFF_FAULTS)/missing.log 2>&1
	grep '^check-handoff: FAIL: .*missing/installed/$(DESIGN)\.tt_025C_1v80\.lib is missing or empty$$' $(HANDOFF_FAULTS)/missing.log
