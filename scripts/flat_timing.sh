#!/usr/bin/env bash
# Flat timing of the whole design in every mode at both corners
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/own/flat}
modes=${FLAT_MODES:-"func mbist shift"}
corners=${FLAT_CORNERS:-"slow fast"}
parallel=${FLAT_JOBS:-4}
cpus=${FLAT_CPUS:-0-3}
export FLAT_OUT=$out

# Sessions
# One corner is loaded per session, as in sign-off, so that the port
# references follow that corner's own tree. Each session is single-threaded.
for mode in $modes; do
  mkdir -p "$out/$mode"
  for corner in $corners; do
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n
    done
    echo "started $mode $corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner taskset -c "$cpus" \
      sta -no_splash -exit scripts/flat_timing.tcl > "$out/$mode/$corner.log" 2>&1 &
  done
done
wait

# Table
# A session counts as passed only when its log ends with the pass line, so a
# crash or a time-out is a failure.
status=0
rows=$out/summary.tsv
printf 'mode\tcorner\tsetup_wns\tsetup_tns\tsetup_count\thold_wns\thold_tns\thold_count\t' > "$rows"
printf 'port_setup\tport_hold\tclock_checks\tlimits\tunannotated\tunconstrained\tstopped\twarnings\tverdict\n' >> "$rows"
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode/$corner.log
    row=$(sed -n 2p "$out/$mode/$corner/summary.tsv" 2>/dev/null)
    if [[ -z $row ]]; then
      printf '%s\t%s\tno result, see %s\n' "$mode" "$corner" "$log" >> "$rows"
      status=1
      continue
    fi
    printf '%s\n' "$row" >> "$rows"
    if ! tail -1 "$log" | grep -q '^FLAT TIMING PASS'; then
      status=1
    fi
  done
done
table=$out/summary.txt
column -t -s $'\t' "$rows" > "$table"
cat "$table"

if (( status )); then
  echo "FLAT TIMING FAIL (failures in $out/*/*/failures.txt)"
else
  echo "FLAT TIMING PASS"
fi
exit $status
