#!/usr/bin/env bash
# Sign-off of every level, then the project's own checks on the final views.
# Every step runs even when an earlier one fails; the summary lists each
# verdict and the script fails unless all of them pass. With PART=vote,
# vote_ir, top or top_ir (the _ir parts judge the hot-spot ECO's layouts) it
# runs one level's sign-off alone (antenna_vote and antenna_top the checks
# of the antenna ECO) and keeps its lines for the last part,
# PART=own, which runs the own checks and the summary, so that the
# partition's sign-off can run while the top is built. RELEASE=1 runs each
# whole sign-off with the release bars (--release) in place of --record, on
# figures that earlier whole runs recorded in runs/signoff.csv.
set -uo pipefail

PART=${PART:-all}
if [[ ${RELEASE:-0} == 1 ]]; then
  whole=--release
else
  whole=--record
fi

THREADS=${THREADS:-8}
BUILD=${BUILD:-build}
VOTE_FINAL=${VOTE_FINAL:-6_final}
TOP_FINAL=${TOP_FINAL:-6_final}
summary=()
failed=0

record() {
  local name=$1 status=$2
  summary+=("$(printf '%-28s %s' "$name" "$status")")
  if [[ $status != PASS && $status != "SIGNOFF PASS "* ]]; then
    failed=1
  fi
}

# Sign-off runs
# The verdict is the last line of each run's output. Whole runs record their
# figures in runs/signoff.csv (--record), so that the release run leaves the
# figures that its own record check and a later --release run compare with;
# commit the file after the run.
signoff_step() {
  local name=$1
  shift
  local log=$BUILD/signoff/$name.log
  mkdir -p "$BUILD/signoff"
  signoff run "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  [[ -n $verdict ]] || verdict="no verdict (see $log)"
  record "$name" "$verdict"
}

# A run of some checks (--only) ends SIGNOFF PARTIAL at best: it passes when
# every check that ran passed.
signoff_part_step() {
  local name=$1
  shift
  local log=$BUILD/signoff/$name.log
  mkdir -p "$BUILD/signoff"
  signoff run "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  [[ -n $verdict ]] || verdict="no verdict (see $log)"
  if [[ $verdict =~ ^SIGNOFF\ PARTIAL\ .*\ [0-9]+\ passed\; && ! $verdict =~ failed: ]]; then
    record "$name" PASS
  else
    record "$name" "$verdict"
  fi
}

# Own checks
own_step() {
  local name=$1
  shift
  local log=$BUILD/own/$name.log
  mkdir -p "$BUILD/own"
  if "$@" > "$log" 2>&1; then
    record "$name" PASS
  else
    record "$name" "FAIL (see $log)"
  fi
}

# A check run on a bad input: passes when the check fails with a verdict
# line of its own (any FAIL line) and never prints its pass line
expect_fail() {
  local pass_line=$1
  shift
  local output
  output=$("$@" 2>&1)
  local status=$?
  printf '%s\n' "$output"
  if [[ $status == 0 ]] || grep -q "^$pass_line" <<< "$output" || ! grep -q '^FAIL' <<< "$output"; then
    echo "EXPECTED FAIL MISSING: the check did not fail on the bad input"
    return 1
  fi
  echo "CAUGHT: the check failed on the bad input, as it must"
}

# A step's own result line, under its verdict
result_line() {
  local name=$1 pattern=$2 suffix=$3
  local line
  line=$(grep -E "$pattern" "$BUILD/own/$name.log" | tail -1)
  summary+=("$(printf '%-28s %s' '' "${line:-no result line in $BUILD/own/$name.log} $suffix")")
}

# One level's lines, kept for the summary
keep_part() {
  mkdir -p "$BUILD/signoff"
  printf '%s\n' "${summary[@]}" > "$BUILD/signoff/summary_$1.txt"
  exit 0
}

# Partition, then top
if [[ $PART == all || $PART == vote ]]; then
  signoff_step lde_vote signoff/lde_vote.toml "$whole" -j "$THREADS"
  signoff_part_step lde_vote_mbist_power signoff/lde_vote.toml --only power,ir -j "$THREADS" \
    -D workload=test=mbist --out "$BUILD/signoff/lde_vote_mbist"
  [[ $PART == vote ]] && keep_part vote
fi
# The hot-spot ECO's layout (make vote-ir), which the release hands off
if [[ $PART == all || $PART == vote_ir ]]; then
  signoff_step lde_vote_ir signoff/lde_vote_ir.toml "$whole" -j "$THREADS" --out "$BUILD/signoff/lde_vote_ir"
  signoff_part_step lde_vote_ir_mbist_power signoff/lde_vote_ir.toml --only power,ir -j "$THREADS" \
    -D workload=test=mbist --out "$BUILD/signoff/lde_vote_ir_mbist"
  [[ $PART == vote_ir ]] && keep_part vote_ir
fi
if [[ $PART == all || $PART == top ]]; then
  signoff_step lde_top signoff/lde_top.toml "$whole" -j "$THREADS"
  signoff_part_step lde_top_mbist_power signoff/lde_top.toml --only power,ir -j "$THREADS" \
    -D workload=test=mbist -D workload_start=mbist_start_ns -D workload_end=mbist_end_ns \
    --out "$BUILD/signoff/lde_top_mbist"
  [[ $PART == top ]] && keep_part top
fi
# The top with the partition's hot-spot ECO (make top-ir), whose
# configuration reads the partition's ECO run, so it follows the vote part
if [[ $PART == all || $PART == top_ir ]]; then
  signoff_step lde_top_ir signoff/lde_top_ir.toml "$whole" -j "$THREADS" --out "$BUILD/signoff/lde_top_ir"
  signoff_part_step lde_top_ir_mbist_power signoff/lde_top_ir.toml --only power,ir -j "$THREADS" \
    -D workload=test=mbist -D workload_start=mbist_start_ns -D workload_end=mbist_end_ns \
    --out "$BUILD/signoff/lde_top_ir_mbist"
  [[ $PART == top_ir ]] && keep_part top_ir
fi

# Checks of the antenna ECO on the partition (make vote-ir), beside the
# sign-off runs
if [[ $PART == all || $PART == antenna_vote ]]; then
  # The antenna ECO (8_ant) is metal only: its base layers and placed
  # instances equal those of its input, the hot-spot ECO's layout (7_ir)
  # of this build. The check must catch a cell moved by one site and an
  # added diode.
  own_step base_layers_source "$PYTHON_EXE" scripts/base_layers.py write "$BUILD/lde_vote/7_ir.gds" \
    "$BUILD/lde_vote/7_ir.def" lde_vote "$BUILD/own/base_layers_7_ir.json" --source "this build's 7_ir"
  own_step base_layers "$PYTHON_EXE" scripts/base_layers.py check "$BUILD/lde_vote/8_ant.gds" \
    "$BUILD/lde_vote/8_ant.def" lde_vote "$BUILD/own/base_layers_7_ir.json"
  own_step base_layers_catches tests/base_layers/run.sh "$BUILD/lde_vote/8_ant.gds" "$BUILD/lde_vote/8_ant.def" \
    lde_vote "$BUILD/own/base_layers_7_ir.json" "$BUILD/own/base_layers_test"
  # The stricter antenna probe passes the partition's layout that lde_vote
  # signs off (6_final) and the released one (8_ant), and marks a copy of
  # 6_final whose antenna diodes have lost their diffusion.
  own_step antenna_strict_vote scripts/antenna_strict.sh "$BUILD/lde_vote/6_final.gds" lde_vote \
    "$BUILD/own/antenna_strict_vote" "$THREADS"
  own_step antenna_strict_vote_ir scripts/antenna_strict.sh "$BUILD/lde_vote/8_ant.gds" lde_vote \
    "$BUILD/own/antenna_strict_vote_ir" "$THREADS"
  own_step antenna_strict_no_diodes "$PYTHON_EXE" scripts/strip_diodes.py "$BUILD/lde_vote/6_final.gds" \
    "$BUILD/own/no_diodes.gds"
  own_step antenna_strict_catches_no_diodes expect_fail "ANTENNA STRICT PASS" scripts/antenna_strict.sh \
    "$BUILD/own/no_diodes.gds" lde_vote "$BUILD/own/antenna_strict_no_diodes" "$THREADS"
  [[ $PART == antenna_vote ]] && keep_part antenna_vote
fi

# The stricter antenna probe on the top's GDS with the released partition
# (make top-ir), beside the top's sign-off
if [[ $PART == all || $PART == antenna_top ]]; then
  own_step antenna_strict_top_ir scripts/antenna_strict.sh "$BUILD/lde_top/7_ir.gds" lde_top \
    "$BUILD/own/antenna_strict_top_ir" "$THREADS"
  [[ $PART == antenna_top ]] && keep_part antenna_top
fi

# Lines of the levels' parts; indented lines are results under a verdict
if [[ $PART == own ]]; then
  for level in vote vote_ir antenna_vote top top_ir antenna_top; do
    file=$BUILD/signoff/summary_$level.txt
    if [[ -f $file ]]; then
      while IFS= read -r line; do
        summary+=("$line")
        [[ $line =~ ^[[:space:]] ]] && continue
        [[ $line =~ ^[^[:space:]]+[[:space:]]+(PASS|SIGNOFF\ PASS\ .*)$ ]] || failed=1
      done < "$file"
    else
      record "signoff_$level" "FAIL (no $file)"
    fi
  done
fi

# Own checks on the final views
# The released design is the top's frozen layout with the partition's
# hot-spot ECO, so flat timing reads the ECO's netlist and parasitics.
VOTE_RUN=$BUILD/signoff/lde_vote
VOTE_IR_RUN=$BUILD/signoff/lde_vote_ir
TOP_RUN=$BUILD/signoff/lde_top
own_step flat_timing env FLAT_VOTE_NETLIST="$VOTE_IR_RUN/layout/final.v" \
  FLAT_VOTE_PARASITICS="$VOTE_IR_RUN/parasitics" FLAT_TOP_NETLIST="$TOP_RUN/layout/final.v" \
  FLAT_TOP_PARASITICS="$TOP_RUN/parasitics" scripts/flat_timing.sh
own_step scan_shift tests/scan_shift/run.sh
own_step netlist_mbist env VOTE_NETLIST="$BUILD/lde_vote/$VOTE_FINAL.v" TOP_NETLIST="$BUILD/lde_top/$TOP_FINAL.v" \
  NETLIST_MBIST_OUT="$BUILD/own/gatesim/netlist_mbist" tests/netlist_mbist/run.sh
result_line netlist_mbist '^(netlist MBIST PASS|FAIL)' "(lde_top/$TOP_FINAL.v, lde_vote/$VOTE_FINAL.v)"
own_step xprop tests/xprop/run.sh
own_step mbist_fault tests/mbist_fault/run.sh
own_step tm2_spacing_top "$PYTHON_EXE" scripts/tm2_spacing.py "$BUILD/lde_top/6_final.gds"
own_step tm2_spacing_vote "$PYTHON_EXE" scripts/tm2_spacing.py --expect-empty "$BUILD/lde_vote/6_final.gds"
own_step tm2_spacing_top_ir "$PYTHON_EXE" scripts/tm2_spacing.py "$BUILD/lde_top/7_ir.gds"
own_step tm2_spacing_vote_ir "$PYTHON_EXE" scripts/tm2_spacing.py --expect-empty "$BUILD/lde_vote/8_ant.gds"
own_step measures_vote env LEVEL=lde_vote \
  SPEF_SLOW="$VOTE_RUN/parasitics/slow_1p08V_125C.spef" SPEF_FAST="$VOTE_RUN/parasitics/fast_1p32V_m40C.spef" \
  openroad -no_splash -exit scripts/level_measures.tcl
own_step measures_top env LEVEL=lde_top \
  SPEF_SLOW="$TOP_RUN/parasitics/slow_1p08V_125C.spef" SPEF_FAST="$TOP_RUN/parasitics/fast_1p32V_m40C.spef" \
  openroad -no_splash -exit scripts/level_measures.tcl

# The top fix stage's setup gate fails on a copy of the stage's database
# whose worst path has its drivers at their weakest size
own_step setup_gate_catches tests/setup_gate/run.sh lde_top "$BUILD/lde_top" "$BUILD/setup_gate_catch"
result_line setup_gate_catches '^(PASS|FAIL)' "(lde_top/5_4_fix.odb)"
# and its electrical gate on a copy whose longest buffered nets have their
# drivers at size 1
own_step electrical_gate_catches tests/electrical_gate/run.sh lde_top "$BUILD/lde_top" "$BUILD/electrical_gate_catch"
result_line electrical_gate_catches '^(PASS|FAIL)' "(lde_top/5_4_fix.odb)"

# Non-leaf clock nets on the specification's layers
own_step clock_layers_vote env ODB="$BUILD/lde_vote/$VOTE_FINAL.odb" LEVEL=lde_vote \
  openroad -no_splash -exit scripts/clock_layers.tcl
result_line clock_layers_vote '^(CLOCK LAYERS PASS|FAIL)' "(lde_vote/$VOTE_FINAL.odb)"
own_step clock_layers_top env ODB="$BUILD/lde_top/$TOP_FINAL.odb" LEVEL=lde_top \
  openroad -no_splash -exit scripts/clock_layers.tcl
result_line clock_layers_top '^(CLOCK LAYERS PASS|FAIL)' "(lde_top/$TOP_FINAL.odb)"

# Drop maps of both workloads, before and after the hot-spot ECO. Each
# level's maps share one colour scale, so that before and after compare.
for run in lde_vote lde_vote_mbist lde_vote_ir lde_vote_ir_mbist lde_top lde_top_mbist lde_top_ir lde_top_ir_mbist; do
  base=${run%_mbist}
  level=${base%_ir}
  if [[ $level == lde_vote ]]; then scale=1.0; else scale=8.0; fi
  odb=$BUILD/$level/6_final.odb
  [[ $base == lde_vote_ir ]] && odb=$BUILD/lde_vote/8_ant.odb
  own_step "ir_map_$run" "$PYTHON_EXE" scripts/ir_map.py --level "$level" --config "signoff/$base.toml" \
    --scale-mv "$scale" --ir "$BUILD/signoff/$run/ir" --odb "$odb" --out "$BUILD/ir_maps/$run"
done

echo
{
  echo "Sign-off summary"
  printf '%s\n' "${summary[@]}"
} | tee "$BUILD/signoff/summary.txt"
exit $failed
