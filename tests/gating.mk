# Clock gate edge counts and the output after the last lane is disabled
#
# check-gating builds the locked testbench with the gating check bound in, in Verilator with the
# sign-off bench's options, and runs every bench run on it: the workload run counts the edges of
# every clock gate, and every run checks dac_data after the last lane is disabled.
# check-gating-last-lane runs the last-lane bench through sign-off from a copy of design.json that
# names it as the bench. check-gating-fails plants a gate enable tied high and sum registers that
# hold with every lane off, each in a copy of the RTL, and wants each check's own failure line.

GATING_DIR = build/gb
GATING_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
GATING_RTL = $(shell $(GATING_JSON) '" ".join(d["files"])')
GATING_MACROS = $(shell $(GATING_JSON) '" ".join(d["macros"])')
GATING_PERIOD = $(shell $(GATING_JSON) 'd["clocks"][0]["period_ns"]')
GATING_RUNS = $(shell $(GATING_JSON) '";".join(d["bench"]["plusargs"])')
GATING_BENCH = $(shell $(GATING_JSON) '" ".join(d["bench"]["files"])') \
  tb/bureya_dpd_tb_gating.sv tb/bureya_dpd_tb_gating_bind.sv
GATING_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATING_MODELS = $(GATING_CELLS)/primitives.v $(GATING_CELLS)/sky130_fd_sc_hd.v \
  $(foreach macro,$(GATING_MACROS),$(GATING_DIR)/models/$(macro).v)
GATING_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --build-jobs 4 -Itb -Irtl

.PHONY: check-gating check-gating-last-lane check-gating-fails gating-models gating-window gating-window-fails

# The kit's SRAM models print every access while VERBOSE is 1, so the runs read a copy with it off.
gating-models: $(foreach macro,$(GATING_MACROS),$(GATING_DIR)/models/$(macro).v)

$(GATING_DIR)/models/%.v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/%.v
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# $(call gating_bench,WORK,RTL FILES,RUNS): build and run, one log a run, four at a time
define gating_bench
	rm -rf $(1)/obj $(1)/run.*.log
	mkdir -p $(1)
	$(GATING_VERILATOR) --Mdir $(1)/obj --top-module bureya_dpd_tb -o bench $(GATING_MODELS) $(2) $(GATING_BENCH) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	printf '%s' '$(3)' | xargs -d ';' -P 4 -I{} sh -c 'log=$(1)/run.$$(echo "{}" | tr -d + | tr " " ,).log; \
	  timeout 300 $(1)/obj/bench +verilator+seed+1 {} +period_ns=$(GATING_PERIOD) > $$log 2>&1; true'
endef

# A run passes when its last line before the simulator's report is BENCH PASS and no line says BENCH FAIL.
GATING_VERDICT = sh -c 'grep -qx "BENCH FAIL" "$$0" && exit 1; test "$$(grep -v "^- " "$$0" | tail -1)" = "BENCH PASS"'

check-gating: gating-models
	$(call gating_bench,$(GATING_DIR)/rtl,$(GATING_RTL),$(GATING_RUNS))
	@status=0; \
	for log in $(GATING_DIR)/rtl/run.*.log; do \
	  if $(GATING_VERDICT) $$log; then echo "pass $$log"; else echo "FAIL $$log"; status=1; fi; \
	done; \
	grep -h '^gating: \|^GATE FAIL\|^LAST LANE FAIL' $(GATING_DIR)/rtl/run.*.log; \
	grep -q '^gating: .* 0 failed' $(GATING_DIR)/rtl/run.test=workload.log || { echo "check-gating: the edge count did not pass"; status=1; }; \
	echo "check-gating: $$(grep -c '^last lane off' $(GATING_DIR)/rtl/run.*.log | awk -F: '{n += $$2} END {print n}') last-lane windows checked"; \
	if [ $$status = 0 ]; then echo "check-gating: PASS"; else echo "check-gating: FAIL"; fi; \
	exit $$status

# $(call gating_tree,TREE,RTL FOLDER): a project root for sign-off whose design.json names the
# last-lane bench, with every other folder linked to the checkout
define gating_tree
	rm -rf $(1)
	mkdir -p $(1)
	for folder in tb tests doc model signoff constraints flow; do ln -s $(CURDIR)/$$folder $(1)/$$folder; done
	ln -s $(abspath $(2)) $(1)/rtl
	$(GATING_JSON) 'json.dumps(dict(d, bench=dict(d["bench"], top="bureya_dpd_tb_last_lane", \
	  files=["tb/bureya_dpd_tb_pkg.sv", "tb/bureya_dpd_tb_gating.sv", "tb/bureya_dpd_tb_last_lane.sv"], \
	  plusargs=["+test=last_lane"])), indent=2)' > $(1)/design.json
endef

check-gating-last-lane:
	$(call gating_tree,$(GATING_DIR)/last_lane/tree,rtl)
	cd $(GATING_DIR)/last_lane/tree && signoff run signoff/bureya_dpd.toml --only design,bench \
	  --out $(CURDIR)/$(GATING_DIR)/last_lane/out -j 4

# Faults: the filter delay line's gate enable tied high, and the sum registers held while every lane
# is off, as a gate that shuts with the last lane would hold them
GATING_FAULT = $(GATING_DIR)/fault

check-gating-fails: gating-models
	rm -rf $(GATING_FAULT)
	mkdir -p $(GATING_FAULT)/gate/rtl $(GATING_FAULT)/sum/rtl
	cp $(GATING_RTL) $(GATING_FAULT)/gate/rtl/
	sed "/clock_gate u_gate_line (/,/);/ s/\(\.enable *\)(.*),/\1(1'b1),/" rtl/rrc_filter.sv > $(GATING_FAULT)/gate/rtl/rrc_filter.sv
	! cmp -s rtl/rrc_filter.sv $(GATING_FAULT)/gate/rtl/rrc_filter.sv
	$(call gating_bench,$(GATING_FAULT)/gate,$(addprefix $(GATING_FAULT)/gate/,$(GATING_RTL)),+test=workload)
	! $(GATING_VERDICT) $(GATING_FAULT)/gate/run.test=workload.log
	grep '^GATE FAIL g_lane\[0\]\.u_lane\.u_filter\.u_gate_line ' $(GATING_FAULT)/gate/run.test=workload.log
	cp $(GATING_RTL) $(GATING_FAULT)/sum/rtl/
	sed 's/^\( *\)sum_\([iq]\) *<= *sum_\([iq]\)_comb;/\1if (lane_en != 0) sum_\2 <= sum_\3_comb;/' rtl/combiner_sum.sv \
	  > $(GATING_FAULT)/sum/rtl/combiner_sum.sv
	test $$(diff rtl/combiner_sum.sv $(GATING_FAULT)/sum/rtl/combiner_sum.sv | grep -c '^>') = 2
	$(call gating_bench,$(GATING_FAULT)/sum,$(addprefix $(GATING_FAULT)/sum/,$(GATING_RTL)),+test=reenable)
	! $(GATING_VERDICT) $(GATING_FAULT)/sum/run.test=reenable.log
	grep -m 2 '^LAST LANE FAIL' $(GATING_FAULT)/sum/run.test=reenable.log
	$(call gating_tree,$(GATING_FAULT)/sum/tree,$(GATING_FAULT)/sum/rtl)
	! (cd $(GATING_FAULT)/sum/tree && signoff run signoff/bureya_dpd.toml --only design,bench \
	  --out $(CURDIR)/$(GATING_FAULT)/sum/out -j 4) > $(GATING_FAULT)/sum/signoff.log 2>&1
	grep -m 2 '^LAST LANE FAIL' $(GATING_FAULT)/sum/out/bench/run.test=last_lane.log
	@echo "check-gating-fails: PASS: the edge count fails on the tied gate and the last-lane check on the held sums"

# Gate edge rates over the workload and over the window in which every lane runs
# gating-window runs the workload with a second counter bound in, prints each gate's rates and
# writes the window (from_ns to_ns cycles) for the power run over it. gating-window-fails wants the
# report to stop on a log whose window line is gone.
GATING_WINDOW = $(GATING_DIR)/window

gating-window: GATING_BENCH += tests/gating_window.sv
gating-window: gating-models
	$(call gating_bench,$(GATING_WINDOW),$(GATING_RTL),+test=workload)
	grep -qx 'BENCH PASS' $(GATING_WINDOW)/run.test=workload.log
	! grep -qx 'BENCH FAIL' $(GATING_WINDOW)/run.test=workload.log
	python3 scripts/gating_report.py --bench-log $(GATING_WINDOW)/run.test=workload.log \
	  --window-file $(GATING_WINDOW)/window.txt --json $(GATING_WINDOW)/rates.json > $(GATING_WINDOW)/rates.md
	cat $(GATING_WINDOW)/window.txt
	head -12 $(GATING_WINDOW)/rates.md

gating-window-fails:
	test -s $(GATING_WINDOW)/run.test=workload.log
	grep -v '^gating window: from' $(GATING_WINDOW)/run.test=workload.log > $(GATING_WINDOW)/no_window.log
	! python3 scripts/gating_report.py --bench-log $(GATING_WINDOW)/no_window.log > $(GATING_WINDOW)/no_window.md 2>&1
	grep 'no window' $(GATING_WINDOW)/no_window.md
	@echo "gating-window-fails: PASS: the report stops on a log without the window"
