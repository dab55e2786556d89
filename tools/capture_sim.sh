#!/usr/bin/env bash
# one scan capture run on the routed netlist with one corner's delays, in poppy
set -u -o pipefail

corner=
sdf=
netlist=
files=
top=capture_tb
work=
timeout=3600
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corner=$2 ;;
    --sdf) sdf=$2 ;;
    --netlist) netlist=$2 ;;
    --files) files=$2 ;;
    --top) top=$2 ;;
    --work) work=$2 ;;
    --timeout) timeout=$2 ;;
    *) echo "capture-sim: FAIL unknown option $1"; exit 2 ;;
  esac
  shift 2
done

root=$(cd "$(dirname "$0")/.." && pwd)
[ -n "$work" ] || { echo "capture-sim: FAIL no work folder"; exit 2; }
mkdir -p "$work"
work=$(cd "$work" && pwd)
result=$work/result
rm -f "$result" "$work"/{run.log,tchk.txt,checks.tsv,allowances.txt}

fail() {
  printf 'fault %s\n' "$1" >> "$result"
  exit 1
}

printf 'simulator %s\n' "$(poppy sim --version 2>&1 || echo 'poppy is not on PATH')" > "$result"
command -v poppy > /dev/null || fail "poppy is not on PATH"
for path in "$netlist" "$sdf" "$files"; do
  [ -f "$path" ] || fail "missing file '$path'"
done
sdf=$(realpath "$sdf")
files=$(realpath "$files")

# the counts are kept in this shell for the annotation check below, so they are not taken in a subshell
source "$root/tools/sdf_annotation.sh"
sdf_allowances capture-sim "$netlist" "$sdf" "$corner" > "$work/allowances.txt" || fail "the SDF could not be counted"
while read -r line; do
  [ -n "$line" ] && printf 'note %s\n' "${line#capture-sim: }" >> "$result"
done < "$work/allowances.txt"

# maximum delays at the slow corner and minimum at the fast one, as for the clock stop runs
mtm=max
[ "$corner" = fast ] && mtm=min
start=$SECONDS
status=0
(cd "$work" && timeout --kill-after=30 "$timeout" poppy sim --threads 2 --build-threads 2 --top "$top" -f "$files" \
   -sdf "$mtm:$top.dut=$sdf" -tchk_report tchk.txt) > "$work/run.log" 2>&1 || status=$?
printf 'seconds %d\n' $((SECONDS - start)) >> "$result"

summary=$(grep -m1 '^\[sdf\]' "$work/run.log")
printf 'summary %s\n' "${summary:-none}" >> "$result"
faults=$(annotation_faults "$summary" "$corner") || printf 'fault the annotation check did not run\n' >> "$result"
while read -r fault; do
  [ -n "$fault" ] && printf 'fault annotation: %s\n' "$fault" >> "$result"
done <<< "$faults"
if [ "$status" = 124 ] || [ "$status" = 137 ]; then
  printf 'fault ran past %s s\n' "$timeout" >> "$result"
elif [ "$status" != 0 ]; then
  printf 'fault exit %s: %s\n' "$status" "$(grep -m1 -iE 'error|fatal' "$work/run.log" || tail -1 "$work/run.log")" >> "$result"
fi

# timing checks as time in ns, instance, check and shortfall in ps
# Poppy reports violations and leaves the flops' values alone, so the capture records decide.
if [ -f "$work/tchk.txt" ]; then
  awk -F '\t' -v scope="$top.dut." 'NR > 1 {
      instance = $2
      if (index(instance, scope) == 1) instance = substr(instance, length(scope) + 1)
      printf "%.3f\t%s\t%s\t%d\n", $1 / 1000, instance, $4, $8
    }' "$work/tchk.txt" > "$work/checks.tsv"
  printf 'checks %d\n' "$(wc -l < "$work/checks.tsv")" >> "$result"
else
  printf 'fault no timing check report\n' >> "$result"
fi
! grep -q '^fault' "$result"
