#!/usr/bin/env bash
# capture, the testbench's sources and func repaired in turn, each in a session of its own, until capture and
# sources meet hold after their repair and func then finds nothing to repair
#   repair_modes.sh STAGE_DIR FIRST_DB OUT_DB [ROUNDS]
set -euo pipefail
stage=$1
db=$2
out=$3
rounds=${4:-4}
: "${LAYOUT:?the layout command is not set}"

met() {
  local status
  read -r -a status < "$1"
  [ "${#status[@]}" -eq 5 ] || { echo "repair: unreadable status in $1" >&2; return 2; }
  for slack in "${status[@]:1}"; do
    awk -v slack="$slack" 'BEGIN { exit !(slack + 0 == slack && slack >= 0) }' || return 1
  done
}

for round in $(seq 1 "$rounds"); do
  for mode in capture sources func; do
    next=$stage/${mode}_$round.odb
    REPAIR_IN=$db REPAIR_OUT=$next REPAIR_MODE=$mode REPAIR_STATUS=$stage/${mode}_$round.status \
      $LAYOUT -log "$stage/${mode}_$round.log" flow/mode_repair.tcl
    echo "repair: round $round $mode $(cat "$stage/${mode}_$round.status")"
    db=$next
  done
  if met "$stage/capture_$round.status" && met "$stage/sources_$round.status" \
     && [ "$(cut -d' ' -f1 "$stage/func_$round.status")" = clean ]; then
    cp "$db" "$out"
    echo "repair: every mode met after round $round"
    exit 0
  fi
done
echo "repair: FAIL capture, sources and func not all met after $rounds rounds" >&2
exit 1
