#!/bin/bash
# eqcheck of the gated RTL against the ungated one: tools/gate_equivalence.sh [COMMIT | FOLDER]
set -euo pipefail

reference=${1:-2ec4a1d}
work=$(realpath -m "${GATE_EQUIVALENCE_DIR:-build/gate_equivalence}")
threads=${THREADS:-4}
budget=${GATE_EQUIVALENCE_BUDGET:-1800}
top=sirtaki_duc
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
)
sdc=$(realpath constraints/func.sdc)

sources() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$1/design.json" "$1"
}

synthesize() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  cat > "$work/$name/synth.tcl" <<TCL
foreach lib {${libs[*]}} { read_liberty \$lib }
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp* sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*
              sg13g2_ebufn* sg13g2_einvn*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads
read_rtl -top $top $*
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $work/$name/stages
report_results
write_netlist $work/eqcheck/$name.v
TCL
  gatesyn "$work/$name/synth.tcl" > "$work/$name/synth.log" 2>&1
  gatesyn ref --top $top $(printf -- '--lib %s ' "${libs[@]}") \
    --findings "$work/eqcheck/${name}_findings.txt" -o "$work/eqcheck/${name}_reference.v" "$@" \
    > "$work/$name/reference.log" 2>&1
}

# golden, candidate, job name, then lines of the claim
job() {
  local golden=$1 candidate=$2 name=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    printf '%s\n' "$@"
    echo "clock: ['clk_dsp', 'clk_fab', 'clk_ref']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'eqcheck/$name.json'"
    echo "log_file: 'eqcheck/$name.log'"
  } > "$work/eqcheck/$name.yaml"
}

rm -rf "$work"
mkdir -p "$work/eqcheck" "$work/ungated_rtl"

# ungated sources
if [ -d "$reference" ]; then
  cp -r "$reference/rtl" "$reference/design.json" "$work/ungated_rtl/"
else
  git archive "$reference" rtl design.json | tar -x -C "$work/ungated_rtl"
fi

# both syntheses keep the registers by name
synthesize ungated $(sources "$work/ungated_rtl")
synthesize gated $(sources "$PWD")

# flip-flops pair by their register names alone, so the cell suffix goes, and the arrays that the gated RTL
# splits into generate blocks take back their flat bit names
python3 - "$work/eqcheck" <<'PY'
import re, sys

moves = [
    (r"u_ahb_regs\.g_carrier\[(\d+)\]\.stream_value\[(\d+)\]", "u_ahb_regs.stream_id", (32, 1)),
    (r"u_ahb_regs\.g_carrier\[(\d+)\]\.accepted_value\[(\d+)\]", "u_ahb_regs.accepted_count", (16, 1)),
    (r"u_ahb_regs\.g_carrier\[(\d+)\]\.g_cause\[(\d+)\]\.drop_value\[(\d+)\]", "u_ahb_regs.drop_count", (112, 16, 1)),
    (r"u_parser\.g_expected\[(\d+)\]\.seconds\[(\d+)\]", "u_parser.expected_seconds", (32, 1)),
    (r"u_parser\.g_expected\[(\d+)\]\.ps\[(\d+)\]", "u_parser.expected_ps", (40, 1)),
]

def register(name):
    name = re.sub(r"\$_DFFE?_[A-Z0-9]+_$", "", name)
    for pattern, array, strides in moves:
        match = re.fullmatch(pattern, name)
        if match:
            return "%s[%d]" % (array, sum(int(i) * k for i, k in zip(match.groups(), strides)))
    return name

folder = sys.argv[1]
registers = {}
for design in ("ungated", "gated"):
    text = open(f"{folder}/{design}.v").read()
    names = []

    def rename(match):
        names.append(register(match.group(2)))
        return f"{match.group(1)}\\{names[-1]} ("

    text = re.sub(r"^(\s*sg13g2_df\w+\s+)\\?(\S+)\s*\(", rename, text, flags=re.M)
    if len(set(names)) != len(names):
        sys.exit(f"{design}: two flip-flops take one register name")
    registers[design] = set(names)
    open(f"{folder}/{design}_named.v", "w").write(text)

with open(f"{folder}/unpaired.txt", "w") as out:
    for design, other in (("ungated", "gated"), ("gated", "ungated")):
        for name in sorted(registers[design] - registers[other]):
            out.write(f"{design}\t{name}\n")
print(f"registers: {len(registers['ungated'])} ungated, {len(registers['gated'])} gated, "
      f"{len(registers['ungated'] ^ registers['gated'])} without a namesake (eqcheck/unpaired.txt)")
PY

# the two netlists are compared register by register, with the clock gates read as enables, and each netlist
# against its own RTL. The ungated reference can't be the golden of the first job: it keeps 22 bits of the time
# snapshot that both syntheses drop as unread, and a paired job finds no partner for them.
# eqcheck wants its inputs one folder below where it runs
job "['eqcheck/ungated_reference.v', 'eqcheck/ungated_reference.v.boxes']" "['eqcheck/ungated.v', 'eqcheck/ungated_reference.v.boxes']" \
  ungated_synthesis "mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['ungated/stages']"
job "['eqcheck/gated_reference.v', 'eqcheck/gated_reference.v.boxes']" "['eqcheck/gated.v', 'eqcheck/gated_reference.v.boxes']" \
  gated_synthesis "mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['gated/stages']"
job "eqcheck/ungated_named.v" "eqcheck/gated_named.v" gates "mode: strict" "registers: paired" "no_guess: true" \
  "clock_gates: as_enables"

cd "$work"
status=0
for name in gates ungated_synthesis gated_synthesis; do
  result=0
  eqcheck --config eqcheck/$name.yaml > eqcheck/$name.out 2>&1 || result=$?
  echo "$name: exit $result"
  grep "Verdict" eqcheck/$name.out || tail -3 eqcheck/$name.out
  [ $result -eq 0 ] || status=1
done
exit $status
