#!/usr/bin/env bash
# Four-state reset check of lde_top in Icarus, on the RTL and on the synthesized netlists
set -u
cd "$(dirname "$0")/../.."

out=build/own_checks/xprop
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
bench=tests/xprop/xprop_tb.sv
mkdir -p "$out"

passed=0
failed=0

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; echo "0 passed, 1 failed"; exit 1; }
done

# Each case compiles the bench with its own design files and runs once. A
# missing netlist fails its case, because an unrun check is never a pass.
run_case() {
  local name=$1
  shift
  local log="$out/$name.log"

  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $name: $file is missing"
      failed=$((failed + 1))
      return
    fi
  done

  if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/$name.vvp" -s xprop_tb \
         $bench "$@" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: the build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi

  timeout 600 vvp -n "$out/$name.vvp" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -m1 'unknown or wrong' "$log")
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -E 'BENCH FAIL|^ERROR' "$log"; then
    echo "FAIL $name: ${summary:-no result}, see $log"
    grep -m5 '^ERROR' "$log"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m1 'pix_ready high' "$log"), $summary"
    passed=$((passed + 1))
  fi
}

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

run_case rtl $rtl $models $cells
run_case netlist build/lde_top/1_synth.v build/lde_vote/1_synth.v $models $cells

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
