#!/bin/bash
# eqcheck of a flow netlist against the RTL: tools/equivalence.sh NETLIST
set -euo pipefail

netlist=$1
flow=${FLOW_DIR:-build/flow}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# eqcheck refuses paths through links, and wants its inputs one folder below where it runs
work=$(realpath -m "$flow")
mkdir -p "$work/eqcheck"
rm -f "$work/eqcheck/"*

# the scan outputs are chain ends in the netlist and constants in the RTL
gatesyn ref --top sirtaki_duc $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/eqcheck/findings.txt" -o "$work/eqcheck/reference.v" $rtl
python3 - "$netlist" "$work/eqcheck/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body = re.sub(r"^\s*output\s*\[7:0\]\s*scan_out\s*;\n", "", body, flags=re.M)
body = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\n", "", body, flags=re.M)
body = re.sub(r"\(\s*scan_out\[\d+\]\s*\)", "()", body)
open(sys.argv[2], "w").write(header + ";" + body)
PY

liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/eqcheck/job.yaml" <<YAML
input_paths:
  - ['eqcheck/reference.v', 'eqcheck/reference.v.boxes']
  - ['eqcheck/netlist.v', 'eqcheck/reference.v.boxes']
verilog_design1_top: 'sirtaki_duc'
verilog_design2_top: 'sirtaki_duc'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_dsp', 'clk_fab', 'clk_ref']
control_rule: off
constants: {scan_en: 0}
hints: ['synth/stages']
threads: 8
budget_wall_s: 1800
report_json: 'eqcheck/report.json'
log_file: 'eqcheck/eqcheck.log'
YAML

cd "$work"
eqcheck --config eqcheck/job.yaml
