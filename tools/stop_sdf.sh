#!/usr/bin/env bash
# clock stop runs of the bench on the routed netlist, with the routed layout's delays, in poppy
set -u -o pipefail

netlist=
sdf_dir=
design=sirtaki_duc
work=build/stop_sdf
tests="stop_carrier stop_dsp stop_ref"
corners="slow fast"
timeout=3600
jobs=2
plusargs=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2 ;;
    --sdf-dir) sdf_dir=$2 ;;
    --design) design=$2 ;;
    --work) work=$2 ;;
    --tests) tests=$2 ;;
    --corners) corners=$2 ;;
    --timeout) timeout=$2 ;;
    --jobs) jobs=$2 ;;
    --plusargs) plusargs=$2 ;;
    *) echo "stop-sdf: FAIL unknown option $1"; exit 2 ;;
  esac
  shift 2
done

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(cd "$work" && pwd)
for path in "$netlist" $(for corner in $corners; do echo "$sdf_dir/${design}_$corner.sdf"; done); do
  [ -f "$path" ] || { echo "stop-sdf: FAIL missing file '$path'"; exit 1; }
done
sdf_dir=$(cd "$sdf_dir" && pwd)
command -v poppy > /dev/null || { echo "stop-sdf: FAIL poppy is not on PATH"; exit 1; }
echo "stop-sdf: simulator $(poppy sim --version), SDF annotation on the netlist $netlist"

# sources
# FUNCTIONAL stays undefined, because the SRAM models carry their specify block only without it. The kit's clock
# gate takes the place of the bench's stand-in in tb/models, which has no delays to annotate.
files=$work/files.f
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  realpath "$netlist"
  echo "$root/tb/axis_source.sv"
  echo "$root/tb/ahb_master.sv"
  echo "$root/tb/sirtaki_duc_tb.sv"
} > "$files"

# what each SDF may leave unapplied
source "$root/tools/sdf_annotation.sh"
for corner in $corners; do
  sdf_allowances stop-sdf "$netlist" "$sdf_dir/${design}_$corner.sdf" "$corner"
done

# timing checks
# Poppy reports violations and leaves the flops' values alone, so the bench alone judges the run. The report is
# sorted into the bench's first 500 ns, while it holds all three resets, the synchronizers' first stages and
# reset releases at synchronizer stages, which meet another clock by design, and the rest, which is listed.
check_classes() {
  awk -F '\t' 'NR > 1 {
      instance = $2
      sub(/^sirtaki_duc_tb[.]dut[.]/, "", instance)
      if ($1 < 500000) reset++
      else if (instance ~ /(^|[.])stage1([$].*)?$/) synchronizer++
      else if (instance ~ /(^|[.])stage[0-9]+([$].*)?$/ && $4 ~ /recovery|removal/) synchronizer++
      else {
        other++
        if (other <= 5) printf "%s %s at %.3f ns, short by %d ps\n", $4, instance, $1 / 1000, $8
      }
    }
    END { printf "counts %d %d %d\n", reset, synchronizer, other }' "$1"
}

run() {
  local test=$1 corner=$2
  local mtm=max
  [ "$corner" = fast ] && mtm=min
  local dir=$work/${test}_$corner
  local -a extra
  read -ra extra <<< "$plusargs"
  mkdir -p "$dir"
  rm -f "$dir"/{run.log,tchk.txt,result}
  local start=$SECONDS status=0
  (cd "$dir" && timeout --kill-after=30 "$timeout" poppy sim --threads 2 --build-threads 2 --top sirtaki_duc_tb \
     -f "$files" -sdf "$mtm:sirtaki_duc_tb.dut=$sdf_dir/${design}_$corner.sdf" -tchk_report tchk.txt \
     +test="$test" +cases="$root/tests/cases" "${extra[@]}") > "$dir/run.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))

  local -a faults=()
  local summary fault
  summary=$(grep -m1 '^\[sdf\]' "$dir/run.log")
  local found
  found=$(annotation_faults "$summary" "$corner") || faults+=("the annotation check did not run")
  while read -r fault; do
    [ -n "$fault" ] && faults+=("annotation: $fault")
  done <<< "$found"
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    faults+=("ran past $timeout s")
  elif [ "$status" != 0 ] || ! grep -qx 'BENCH PASS' "$dir/run.log"; then
    faults+=("bench: exit $status, $(grep -m1 '^ERROR' "$dir/run.log" || echo 'no BENCH PASS')")
  fi
  local counts="- - -"
  local -a notes=()
  if [ -f "$dir/tchk.txt" ]; then
    while read -r fault; do
      case $fault in
        counts*) counts=${fault#counts } ;;
        *) notes+=("$fault") ;;
      esac
    done < <(check_classes "$dir/tchk.txt")
  else
    faults+=("no timing check report")
  fi

  {
    printf 'row %s %s %s %s %s\n' "$test" "$corner" "$([ ${#faults[@]} = 0 ] && echo PASS || echo FAIL)" "$seconds" "$counts"
    printf 'summary %s\n' "$summary"
    for fault in "${faults[@]}"; do printf 'fault %s\n' "$fault"; done
    for fault in "${notes[@]}"; do printf 'note %s\n' "$fault"; done
  } > "$dir/result"
}

# runs, two at a time at two threads each
for test in $tests; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    echo "stop-sdf: $test at the $corner corner started"
    run "$test" "$corner" &
  done
done
wait

# report
for corner in $corners; do
  dir=$work/$(set -- $tests; echo "$1")_$corner
  echo "stop-sdf: annotation at the $corner corner: $(sed -n 's/^summary //p' "$dir/result" 2>/dev/null)"
done
printf '%-13s %-6s %-6s %9s %8s %13s %7s\n' scenario corner result seconds "in reset" synchronizers other
passed=0
total=0
for test in $tests; do
  for corner in $corners; do
    result=$work/${test}_$corner/result
    total=$((total + 1))
    if [ ! -f "$result" ]; then
      printf '%-13s %-6s %-6s\n' "$test" "$corner" FAIL
      echo "  no result"
      continue
    fi
    read -r _ _ _ verdict seconds in_reset synchronizer other < <(grep '^row' "$result")
    printf '%-13s %-6s %-6s %9s %8s %13s %7s\n' "$test" "$corner" "$verdict" "$seconds" "$in_reset" "$synchronizer" "$other"
    sed -n 's/^fault /  FAIL /p; s/^note /  timing check: /p' "$result"
    [ "$verdict" = PASS ] && passed=$((passed + 1))
  done
done
echo "stop-sdf: timing check violations are listed by kind, not judged; the bench and the annotation decide"
echo "stop-sdf: $passed of $total runs passed (logs in $work)"
[ "$passed" = "$total" ]
