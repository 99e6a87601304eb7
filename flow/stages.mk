# Layout stages from the synthesized netlist to the placed design

ifndef PNR
include tools/tools.mk
endif

DESIGN ?= bureya_dpd
PNR_DIR ?= build/pnr
SYNTH_NETLIST ?= build/synth/$(DESIGN).v
FLOW_SDC ?= constraints/layout.sdc
SDC_INPUTS = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF = $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEFS = $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS = $(foreach sram,$(SRAMS),$(PNR_DIR)/views/$(sram).lef)
LIB_FILES = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
RC_FILE = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Placement settings
PLACE_DENSITY ?= 0.55
THREADS ?= 4

STAGE_ENV = DESIGN=$(DESIGN) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' LIB_FILES='$(LIB_FILES)' \
  NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) RC_FILE=$(RC_FILE) RESULTS_DIR=$(PNR_DIR) \
  PLACE_DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS)

# A stage runs again when the content of its inputs or settings changes, whatever their dates.
# Each stage's sum file is rewritten only then, and the stage depends on it. The scratch copy has
# the shell's process number in its name, because checks that run side by side sum the same stages.
define content_sum
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(STAGE_ENV)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE floorplan place layout check-floorplan check-floorplan-fails layout-picture
FORCE:

# Run-time copies of the SRAM views: each input pin gets a gate area, which the kit's LEFs
# lack, so that antenna repair sees the nets into the macros.
$(PNR_DIR)/views/%.lef: $(KIT_DIR)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

COMMON_INPUTS = flow/read_views.tcl flow/scan_cells.tcl flow/dont_use.tcl $(MACRO_LEFS)

$(PNR_DIR)/1_floorplan.sum: flow/floorplan.tcl $(COMMON_INPUTS) $(SYNTH_NETLIST) $(SDC_INPUTS) FORCE
	$(content_sum)

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.sum
	$(STAGE_ENV) $(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 || { tail -30 $(PNR_DIR)/1_floorplan.log; exit 1; }

$(PNR_DIR)/2_scan_swap.sum: flow/scan_swap.tcl $(COMMON_INPUTS) $(PNR_DIR)/1_floorplan.odb FORCE
	$(content_sum)

$(PNR_DIR)/2_scan_swap.odb $(PNR_DIR)/2_scan_swap.def &: $(PNR_DIR)/2_scan_swap.sum
	$(STAGE_ENV) $(PNR) flow/scan_swap.tcl > $(PNR_DIR)/2_scan_swap.log 2>&1 || { tail -30 $(PNR_DIR)/2_scan_swap.log; exit 1; }

$(PNR_DIR)/3_place.sum: flow/place.tcl flow/scan_stitch.tcl $(COMMON_INPUTS) $(SDC_INPUTS) $(PNR_DIR)/2_scan_swap.odb FORCE
	$(content_sum)

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/3_place.sum
	$(STAGE_ENV) $(PNR) flow/place.tcl > $(PNR_DIR)/3_place.log 2>&1 || { tail -30 $(PNR_DIR)/3_place.log; exit 1; }

floorplan: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def
layout: place

# Floorplan and scan targets of the placed design
CHECK_ENV = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
  START_DEF=$(PNR_DIR)/2_scan_swap.def CHAIN_LIST=$(PNR_DIR)/scan_chains.txt FLOW_DIR=flow

check-floorplan: $(PNR_DIR)/3_place.def $(PNR_DIR)/2_scan_swap.def
	$(CHECK_ENV) PLACED_DEF=$(PNR_DIR)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a layout whose lane 1 table has moved 40 um toward its neighbour, and on
# one whose buffer ahead of an address pin has moved 40 um along the channel.
$(PNR_DIR)/tests/moved_macro.def: $(PNR_DIR)/3_place.def
	@mkdir -p $(@D)
	awk '/^ *- g_lane\\\[1\\\]\.u_lane\.u_table\.u_sram\.u_macro / { $$7 -= 40000 } { print }' $< > $@
	grep -q 'g_lane\\\[1\\\]\.u_lane\.u_table\.u_sram\.u_macro' $@

$(PNR_DIR)/tests/moved_address_buffer.def: $(PNR_DIR)/3_place.def
	@mkdir -p $(@D)
	awk '/^ *- g_lane\\\[1\\\]\.u_lane\.u_table\.u_sram\.u_addr1_buf\\\[2\\\] / { $$8 += 40000 } { print }' $< > $@
	grep -q 'g_lane\\\[1\\\]\.u_lane\.u_table\.u_sram\.u_addr1_buf\\\[2\\\]' $@

check-floorplan-fails: $(PNR_DIR)/tests/moved_macro.def $(PNR_DIR)/tests/moved_address_buffer.def $(PNR_DIR)/2_scan_swap.def
	! $(CHECK_ENV) PLACED_DEF=$(PNR_DIR)/tests/moved_macro.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/tests/moved_macro.log 2>&1
	grep '^FAIL.*macro gaps' $(PNR_DIR)/tests/moved_macro.log
	! $(CHECK_ENV) PLACED_DEF=$(PNR_DIR)/tests/moved_address_buffer.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/tests/moved_address_buffer.log 2>&1
	grep '^FAIL.*buf_16' $(PNR_DIR)/tests/moved_address_buffer.log

# Picture of the placed design for the documents (generated, committed as doc/layout_placed.png)
layout-picture: $(PNR_DIR)/3_place.def
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	  PICTURE_DEF=$(PNR_DIR)/3_place.def PICTURE_PNG=doc/layout_placed.png PICTURE_WIDTH=800 \
	  $(OPENROAD) scripts/layout_picture.tcl

# Stages from the clock tree on, timed at the slow and the fast corner
FAST_LIB_FILES = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
LATE_ENV = $(STAGE_ENV) SLOW_LIB_FILES='$(LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' \
  RCX_MAX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre RCX_MIN_RULES=$(RCX_DIR)/rules.openrcx.sky130A.min.calibre
LATE_INPUTS = flow/read_corners.tcl flow/timing_report.tcl flow/dont_use.tcl $(MACRO_LEFS)

# Sum of a stage's inputs and of the settings given as the argument
define stage_sum
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: cts route finish gds layout-picture-routed clock-tree-picture

$(PNR_DIR)/4_cts.sum: flow/cts.tcl flow/clock_tree.tcl flow/clock_local.tcl flow/clock_trim.tcl flow/clock_heads.tcl $(LATE_INPUTS) $(SDC_INPUTS) $(PNR_DIR)/3_place.odb FORCE
	$(call stage_sum,$(LATE_ENV))

$(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def &: $(PNR_DIR)/4_cts.sum
	$(LATE_ENV) $(PNR) flow/cts.tcl > $(PNR_DIR)/4_cts.log 2>&1 || { tail -30 $(PNR_DIR)/4_cts.log; exit 1; }

# The clock balance also reads the kit update's extraction, with the scaled rules of its check
KIT_CAP_SCALE ?= 1.12
UPDATE_RULES = $(PNR_DIR)/kit_update/rules/max.x$(KIT_CAP_SCALE).calibre

$(PNR_DIR)/5_route.sum: flow/route.tcl flow/clock_route.tcl flow/clock_route_report.tcl flow/clock_balance.tcl flow/clock_heads.tcl $(LATE_INPUTS) $(SDC_INPUTS) $(PNR_DIR)/4_cts.odb $(UPDATE_RULES) FORCE
	$(call stage_sum,$(LATE_ENV))

$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def &: $(PNR_DIR)/5_route.sum
	$(LATE_ENV) RCX_UPDATE_RULES=$(UPDATE_RULES) $(PNR) flow/route.tcl > $(PNR_DIR)/5_route.log 2>&1 || { tail -30 $(PNR_DIR)/5_route.log; exit 1; }

$(PNR_DIR)/6_final.sum: flow/finish.tcl $(LATE_INPUTS) $(SDC_INPUTS) $(PNR_DIR)/5_route.odb FORCE
	$(call stage_sum,$(LATE_ENV))

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def &: $(PNR_DIR)/6_final.sum
	$(LATE_ENV) $(PNR) flow/finish.tcl > $(PNR_DIR)/6_final.log 2>&1 || { tail -30 $(PNR_DIR)/6_final.log; exit 1; }

cts: $(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def
route: $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def
finish: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def

# GDS of the final DEF, with the kit's layer map and the cell and SRAM layouts read in place
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_ENV = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
  LAYER_MAP=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
  CELL_GDS=$(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  MACRO_GDS='$(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/gds/$(sram).gds)' \
  FINAL_DEF=$(PNR_DIR)/6_final.def GDS_FILE=$(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final_gds.sum: flow/gds.py $(PNR_DIR)/6_final.def $(MACRO_LEFS) FORCE
	$(call stage_sum,$(GDS_ENV))

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final_gds.sum
	$(GDS_ENV) $(KLAYOUT_PYTHON) flow/gds.py > $(PNR_DIR)/6_final_gds.log 2>&1 || { tail -30 $(PNR_DIR)/6_final_gds.log; exit 1; }

gds: $(PNR_DIR)/6_final.gds

# Picture of the routed design for the documents (generated, committed as doc/layout_routed.png)
layout-picture-routed: $(PNR_DIR)/6_final.def
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	  PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=doc/layout_routed.png PICTURE_WIDTH=700 \
	  $(OPENROAD) scripts/routed_picture.tcl

# Picture of the clk_core tree, its taps, gates and free heads over the macros (generated, committed as doc/clock_tree.png)
clock-tree-picture: $(PNR_DIR)/6_final.def $(MACRO_LEFS)
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	  PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=doc/clock_tree.png PICTURE_WIDTH=800 \
	  $(KLAYOUT_PYTHON) scripts/clock_tree_picture.py

.PHONY: check-route check-route-fails

# Router violations, antennas, unrouted nets and slack of the routing stage, against signoff/pending
check-route: $(PNR_DIR)/5_route.odb
	python3 scripts/check_route.py $(PNR_DIR)/5_route.rpt --pending signoff/pending

# The check must fail on a report with violations, unrouted nets and an unlisted setup miss, and on
# one that ends before the extracted timing.
check-route-fails:
	@mkdir -p $(PNR_DIR)/tests
	! python3 scripts/check_route.py tests/cases/route_gate/violations.rpt --pending tests/cases/route_gate/pending \
	  > $(PNR_DIR)/tests/route_violations.log 2>&1
	grep '^check-route: FAIL: 3 router violations, 2 unrouted nets, setup slack -0.120 ns at ss_100C_1v60$$' \
	  $(PNR_DIR)/tests/route_violations.log
	! python3 scripts/check_route.py tests/cases/route_gate/truncated.rpt --pending tests/cases/route_gate/pending \
	  > $(PNR_DIR)/tests/route_truncated.log 2>&1
	grep "^check-route: FAIL: .* has no section 'detailed routes, extracted'" $(PNR_DIR)/tests/route_truncated.log
