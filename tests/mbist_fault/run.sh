#!/usr/bin/env bash
# MBIST fault injection on lde_top: one line per case, non-zero exit on any miss
set -u
cd "$(dirname "$0")/../.."

out=build/own_checks/mbist_fault
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
here=tests/mbist_fault
mkdir -p "$out"

for tool in verilator iverilog python3; do
  command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; echo "0 passed, 1 failed"; exit 1; }
done
for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
            $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $cells; do
  [ -f "$file" ] || { echo "FAIL $file is missing"; echo "0 passed, 1 failed"; exit 1; }
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# Builds
# The kit build uses the kit's behavioural macros. The own build swaps in our
# models of the same names, which carry the fault selected by plusargs.
kit_models="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
own_models="$here/lde_fault_sram.sv $here/RM_IHPSG13_2P_512x16_c2_bm_bist.sv $here/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"

build() {
  local name=$1
  shift
  rm -rf "$out/$name"
  verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module mbist_fault_tb -Mdir "$out/$name" $here/mbist_fault_tb.sv $rtl "$@" $cells \
    > "$out/$name.build.log" 2>&1
}

build kit $kit_models &
kit_job=$!
build own $own_models &
own_job=$!
iverilog -g2012 -o "$out/unit.vvp" -s coupling_unit_tb $here/coupling_unit_tb.sv $own_models \
  > "$out/unit.build.log" 2>&1
unit_status=$?
wait $kit_job
kit_status=$?
wait $own_job
own_status=$?

# Cases
passed=0
failed=0

run_case() {
  local name=$1 image=$2 expect=$3
  shift 3
  local log="$out/$name.log"
  local status

  case $image in
    kit) status=$kit_status ;;
    own) status=$own_status ;;
    unit) status=$unit_status ;;
  esac
  if [ "$status" -ne 0 ]; then
    echo "FAIL $name: the $image build failed, see $out/$image.build.log"
    failed=$((failed + 1))
    return
  fi

  if [ "$image" = unit ]; then
    timeout 60 vvp -n "$out/unit.vvp" "$@" > "$log" 2>&1
  else
    timeout 60 "$out/$image/Vmbist_fault_tb" +expect=$expect "$@" > "$log" 2>&1
  fi
  status=$?

  local placed
  placed=$(grep -c '^FAULT ' "$log")
  local summary
  summary=$(grep -m1 -E '^(MBIST done|mismatches)' "$log")
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -E 'BENCH FAIL|^ERROR|%Error|Assertion' "$log"; then
    echo "FAIL $name: ${summary:-no result}, see $log"
    failed=$((failed + 1))
  elif [ "$*" != "" ] && [ "$placed" -ne 1 ]; then
    echo "FAIL $name: the fault was placed in $placed macros, see $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: $summary"
    passed=$((passed + 1))
  fi
}

bank() {
  echo "+fault_at=dut.g_part[$1].u_vote.g_bank[$2].u_bank.u_sram.u_macro"
}

run_case clean_kit_model kit 00000
run_case clean_own_model own 00000
run_case line_buffer_stuck_at_1 own 00001 \
  +fault_at=dut.u_line_buf.u_sram.u_macro +fault_kind=stuck1 +fault_addr=195 +fault_bit=17
run_case vote_3_bank_3_stuck_at_0 own 10000 \
  "$(bank 3 3)" +fault_kind=stuck0 +fault_addr=511 +fault_bit=9
# Seen only by the run's last read (port B, inverse checkerboard, address 511),
# so done must wait for the farthest fail bit.
run_case vote_3_bank_3_last_read own 10000 \
  "$(bank 3 3)" +fault_kind=isolated_b +fault_addr=511 +fault_bit=2
run_case vote_1_bank_2_coupling own 00080 \
  "$(bank 1 2)" +fault_kind=coupling +fault_addr=196 +fault_aggressor=198 +fault_bit=11
run_case coupling_escapes_plain_test unit - \
  +fault_at=coupling_unit_tb.u_macro +fault_kind=coupling +fault_addr=196 +fault_aggressor=198 +fault_bit=11

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
