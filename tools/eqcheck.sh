#!/bin/bash
# eqcheck of a netlist against the RTL: tools/eqcheck.sh NETLIST STAGES WORK TOP RTL_FILES..
set -euo pipefail

netlist=$1
stages=$2
work=$3
top=$4
shift 4

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

kit=$PDK_ROOT/sky130A/libs.ref
libs=(
    "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
)

# Reference without the scan outputs, which only the stitched netlist drives
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" 2>&1 | tee "$work/ref.log"

# Netlist copy with scan_out turned into a wire
python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not head:
    sys.exit(f'eqcheck: module {top} not found in {source}')
ports = [p.strip() for p in head.group(1).split(',') if p.strip() not in ('scan_out', '')]
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
if count != 1:
    sys.exit(f'eqcheck: expected one scan_out output in {source}, found {count}')
open(target, 'w').write(text)
EOF

cp -r "$stages" "$work/in/stages"

# An x of the RTL (a read past a table's end, an undriven pin) may take any value in the netlist
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# Job
# With several clocks the control rule is off, so glitches and crossings are left to sign-off and the testbench.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_apb', 'clk_err']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_apb_n: 0, rst_err_n: 0}
reset_cycles: ${EQCHECK_RESET_CYCLES:-20}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: ${EQCHECK_WALL_S:-3600}
EOF

cd "$work"
eqcheck --config job.yaml
