#!/usr/bin/env bash
# capture, the testbench's sources and func judged and repaired on the routed database in turn, each in a session
# of its own, until a round in which none changes anything
#   eco_modes.sh STAGE_DIR ROUTED_DB OUT_DB [ROUNDS]; STAGE_DIR/eco_changes.rpt gathers the sessions' reports
set -euo pipefail
stage=$1
db=$2
out=$3
rounds=${4:-3}
: "${LAYOUT:?the layout command is not set}"
: > "$stage/eco_changes.rpt"

for round in $(seq 1 "$rounds"); do
  changed=0
  for mode in capture sources func; do
    next=$stage/${mode}_$round.odb
    ECO_IN=$db ECO_OUT=$next ECO_MODE=$mode ECO_REPORT=$stage/eco_${mode}_$round.rpt \
      ECO_STATUS=$stage/${mode}_$round.status $LAYOUT -log "$stage/eco_${mode}_$round.log" flow/eco.tcl
    cat "$stage/eco_${mode}_$round.rpt" >> "$stage/eco_changes.rpt"
    status=$(cat "$stage/${mode}_$round.status")
    case $status in
      changed) changed=1 ;;
      unchanged) ;;
      *) echo "eco: FAIL unreadable status '$status' of $mode in round $round" >&2; exit 1 ;;
    esac
    echo "eco: round $round $mode $status"
    db=$next
  done
  if [ $changed -eq 0 ]; then
    cp "$db" "$out"
    echo "eco: nothing left to repair in any mode after round $round"
    exit 0
  fi
done
echo "eco: FAIL the modes still change after $rounds rounds" >&2
exit 1
