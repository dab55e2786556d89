# what an SDF may leave unapplied in poppy, and the faults of an annotation summary against that
# Wires into the block's output ports end at the port, where poppy keeps no delay. The reset arcs have no rising
# delay. Each SRAM keeps the model's default on its BIST clock path, whose clock is tied off.
declare -A port_wires empty_rows negative_delays
srams=0

# counts of one corner's SDF, with its negative delays printed under the check's name
sdf_allowances() {
  local name=$1 netlist=$2 sdf=$3 corner=$4
  srams=$(grep -cE '^ RM_IHPSG13_1P_' "$netlist")
  port_wires[$corner]=$(awk '$1 == "(INTERCONNECT" && $3 !~ /[.]/' "$sdf" | wc -l)
  empty_rows[$corner]=$(grep -cE '\(IOPATH [^ ]+ [^ ]+ \(\) ' "$sdf")
  # a cell's table can give a small negative delay for a slow input edge; poppy takes it as 0, and only those
  # may be clamped. It counts each rise or fall value whose selected part is negative, the maximum at the slow
  # corner and the minimum at the fast one, as the runs select them
  local part=3
  [ "$corner" = fast ] && part=1
  negative_delays[$corner]=$(awk -v part=$part '
    /\((IOPATH|INTERCONNECT|PORT) / {
      line = $0
      while (match(line, /\([^()]*:[^()]*\)/)) {
        split(substr(line, RSTART + 1, RLENGTH - 2), value, ":")
        if (value[part] != "" && value[part] + 0 < 0) count++
        line = substr(line, RSTART + RLENGTH)
      }
    }
    END { print count + 0 }' "$sdf")
  if (( negative_delays[$corner] > 0 )); then
    echo "$name: the $corner SDF holds ${negative_delays[$corner]} negative delays, taken as 0:" \
      "$(awk '$1 == "(INSTANCE" {instance = $2} /\((IOPATH|INTERCONNECT|PORT) / && /\(-[0-9.]+:|:-[0-9.]+\)/ {print instance, $0}' \
          "$sdf" | tr -s ' ' | tr -d ')' | head -5 | paste -sd ';')"
  fi
}

annotation_faults() {
  local line=$1 corner=$2
  [ -n "$line" ] || { echo "no annotation summary"; return; }
  local -a facts=(
    'cells ([0-9]+)/([0-9]+) matched' '\1 == \2'
    '\(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\)' '\1 + \2 == 0'
    'IOPATH ([0-9]+) \(([0-9]+) applied\)' '\1 == \2'
    'INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\)' "\\1 - \\2 == ${port_wires[$corner]} \\&\\& \\3 == 0"
    'TIMINGCHECK ([0-9]+) \(([0-9]+) applied\)' '\1 == \2'
    'empty selected delval components ([0-9]+)' "\\1 == ${empty_rows[$corner]}"
    'negative delays clamped ([0-9]+)' "\\1 == ${negative_delays[$corner]}"
    'skipped constructs ([0-9]+)' '\1 == 0'
    'parse errors ([0-9]+)' '\1 == 0'
    '([0-9]+) infeasible' "\\1 <= $srams"
    '\(([0-9]+) partial, ([0-9]+) not, ([0-9]+) path rows at default\)' "\\1 <= $srams \\&\\& \\2 == 0 \\&\\& \\3 <= $srams"
  )
  local index pattern rule
  for ((index = 0; index < ${#facts[@]}; index += 2)); do
    pattern=${facts[index]}
    rule=$(sed -nE "s#.*${pattern}.*#${facts[index + 1]}#p" <<< "$line")
    if [ -z "$rule" ]; then
      echo "summary without '$pattern'"
    elif (( ! ($rule) )); then
      echo "'$(grep -oE "$pattern" <<< "$line")' breaks $rule"
    fi
  done
}
