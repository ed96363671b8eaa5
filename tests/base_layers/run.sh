#!/usr/bin/env bash
# The base-layer check must fail on each bad input and pass on the good one.
# Usage: tests/base_layers/run.sh GDS DEF TOPCELL REFERENCE.json OUT
set -uo pipefail
gds=$1 def=$2 topcell=$3 reference=$4 out=$5
py=${PYTHON_EXE:-python3}
mkdir -p "$out"
"$py" tests/base_layers/bad_inputs.py "$gds" "$def" "$topcell" "$out" || { echo "FAIL the bad inputs could not be written"; exit 1; }
status=0
for bad in moved diode; do
  if "$py" scripts/base_layers.py check "$out/$bad/bad.gds" "$out/$bad/bad.def" "$topcell" "$reference" > "$out/$bad.log" 2>&1; then
    echo "FAIL the check passed on the $bad input"
    status=1
  elif grep -q "^FAIL .* differ from the reference" "$out/$bad.log"; then
    echo "caught $bad: $(grep '^FAIL' "$out/$bad.log")"
  else
    echo "FAIL the check stopped on the $bad input without comparing: $(tail -1 "$out/$bad.log")"
    status=1
  fi
done
if "$py" scripts/base_layers.py check "$gds" "$def" "$topcell" "$reference" > "$out/good.log" 2>&1; then
  echo "good input: $(tail -1 "$out/good.log")"
else
  echo "FAIL the check failed on the good input: $(tail -1 "$out/good.log")"
  status=1
fi
[[ $status == 0 ]] && echo "BASE LAYER TEST PASS the check caught both bad inputs and passed the good one"
exit $status
