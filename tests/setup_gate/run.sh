#!/usr/bin/env bash
# The setup gate must fail on a layout whose worst path was weakened.
# Usage: tests/setup_gate/run.sh LEVEL CHECKPOINT_FOLDER WORK_FOLDER
# WORK_FOLDER sits beside the level's build folder (BUILD/NAME), since the
# flow reads a hardened block's views from BUILD/BLOCK/abstract.
# Copies CHECKPOINT_FOLDER/5_4_fix.odb and its slow SPEF to WORK_FOLDER,
# checks that the gate passes the copy, writes bad.odb with the worst path's
# drivers at their weakest size (weaken_path.tcl), and checks that the gate
# fails on it with its own error. Prints PASS or FAIL last.
set -uo pipefail
level=$1 from=$2 work=$3
rm -rf "$work" && mkdir -p "$work/reports"
cp "$from/5_4_fix.odb" "$from/5_4_fix_slow.spef" "$work/" || { echo "FAIL: no 5_4_fix in $from"; exit 1; }
cp "$work/5_4_fix_slow.spef" "$work/bad_slow.spef"
export LEVEL=$level OUT=$work THREADS=${THREADS:-2} MODE=func
CHECKPOINT=5_4_fix openroad -no_splash -exit flow/setup_gate.tcl > "$work/gate_good.log" 2>&1
good=$?
openroad -no_splash -exit tests/setup_gate/weaken_path.tcl > "$work/weaken.log" 2>&1 || { echo "FAIL: weaken_path.tcl stopped"; exit 1; }
grep -q "^bad input: " "$work/weaken.log" || { echo "FAIL: weaken_path.tcl changed no cell"; exit 1; }
CHECKPOINT=bad openroad -no_splash -exit flow/setup_gate.tcl > "$work/gate_bad.log" 2>&1
bad=$?
grep "^Setup gate" "$work/gate_good.log" "$work/gate_bad.log"
if [[ $good == 0 && $bad != 0 ]] && grep -q "below 0.0 ns" "$work/gate_bad.log"; then
  echo "PASS: the gate passed 5_4_fix and failed the copy with $(grep -c '^bad input: ' "$work/weaken.log") weakened drivers"
else
  echo "FAIL: gate status $good on 5_4_fix and $bad on the weakened copy"
  exit 1
fi
