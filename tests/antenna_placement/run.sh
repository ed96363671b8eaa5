#!/usr/bin/env bash
# The antenna ECO's placement check on made-up signatures (check.tcl),
# with OpenROAD's Tcl as the interpreter
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$(openroad -no_splash -exit tests/antenna_placement/check.tcl 2>&1) || { echo "$out"; exit 1; }
echo "$out" | grep -E '^(ok|BAD|PASS|FAIL) '
echo "$out" | grep -q '^PASS ' || exit 1
# The same check with diodes' master test taken out must fail.
if mutant=$(MUTATE=1 openroad -no_splash -exit tests/antenna_placement/check.tcl 2>&1); then
  echo "FAIL the mutated check passed"; exit 1
fi
echo "$mutant" | grep -E '^(BAD|FAIL) '
echo "$mutant" | grep -q '^FAIL .*did not come out' || { echo "FAIL the mutated check stopped for another reason"; exit 1; }
echo "caught: the mutated check fails"
