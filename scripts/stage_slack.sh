#!/usr/bin/env bash
# Slack of each saved stage of a level under sign-off's functional and
# shift constraints, beside the flow's own figures in reports/STAGE_slack.txt.
#
# The partition's stages write these lines themselves (slack_modes in its
# settings). The top's settings name no such modes, and adding them there
# would change every stage's inputs, so this script times the top's saved
# checkpoints afterwards, one single-threaded session per mode and stage,
# with flow/slack.tcl and the same kind of parasitics that the stage had.
# It fails when a checkpoint or its parasitics are missing or a session
# writes no line.
#
# Usage: scripts/stage_slack.sh LEVEL [MODES]; SLACK_STAGES limits the
# stages (default: every saved one).
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: $0 LEVEL [MODES]}
modes=${2:-"func shift"}
out=${BUILD:-build}/$level
jobs=${SLACK_JOBS:-4}
only=${SLACK_STAGES:-}

# stage checkpoint parasitics clock_tree_built
stages="place 4_place placement 0
cts 5_cts placement 1
grt 5_1_grt global_routing 1
route 5_2_route SPEF 1
eco 5_3_eco SPEF 1
fix 5_4_fix SPEF 1"

status=0
reports=()
while read -r stage checkpoint parasitics tree; do
  [[ -z $only || " $only " == *" $stage "* ]] || continue
  [[ -f $out/$checkpoint.odb ]] || continue
  if [[ $parasitics == SPEF ]]; then
    parasitics=$out/$checkpoint
    if [[ ! -f ${parasitics}_slow.spef || ! -f ${parasitics}_fast.spef ]]; then
      echo "FAIL $stage: no extracted parasitics beside $out/$checkpoint.odb"
      status=1
      continue
    fi
  fi
  report=$out/reports/${stage}_modes_slack.txt
  mkdir -p "$out/reports"
  printf '%s, checkpoint %s, %s parasitics, sign-off modes\n' "$stage" "$checkpoint" "$parasitics" > "$report"
  printf '%-6s %-5s %10s %10s %10s %10s\n' Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" >> "$report"
  reports+=("$report")
  for mode in $modes; do
    while (( $(jobs -rp | wc -l) >= jobs )); do
      wait -n
    done
    part=$report.$mode
    rm -f "$part"
    LEVEL=$level OUT=$out THREADS=1 SLACK_MODE=$mode SLACK_TREE=$tree SLACK_CHECKPOINT=$checkpoint \
      SLACK_PARASITICS=$parasitics SLACK_REPORT=$part \
      openroad -no_splash -exit flow/slack.tcl > "$part.log" 2>&1 &
  done
done <<< "$stages"
wait

for report in "${reports[@]}"; do
  for mode in $modes; do
    part=$report.$mode
    if [[ $(grep -c "^$mode " "$part" 2>/dev/null) -ne 3 ]]; then
      echo "FAIL $report: no $mode lines (see $part.log)"
      status=1
      continue
    fi
    cat "$part" >> "$report"
    rm -f "$part" "$part.log"
  done
  cat "$report"
done
if (( ${#reports[@]} == 0 )); then
  echo "FAIL no checkpoint of $level under $out"
  status=1
fi
exit $status
