#!/usr/bin/env bash
# MBIST on the lde_top and lde_vote netlists with the kit's SRAM models
set -u
cd "$(dirname "$0")/../.."

here=tests/netlist_mbist
out=${NETLIST_MBIST_OUT:-build/own/gatesim/netlist_mbist}
top_netlist=${TOP_NETLIST:-build/lde_top/6_final.v}
vote_netlist=${VOTE_NETLIST:-build/lde_vote/6_final.v}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
core_model=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
macro_models="$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

stuck=0
case "${1:-}" in
  "") ;;
  --stuck) stuck=1 ;;
  *) echo "usage: $0 [--stuck]"; exit 2 ;;
esac

stop() {
  echo "FAIL $*"
  exit 1
}

for tool in verilator yosys awk sed timeout; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
for file in "$top_netlist" "$vote_netlist" "$liberty" "$core_model" $macro_models; do
  [ -f "$file" ] || stop "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"

# Faulty copy of the SRAM core model
# The bad-input run plants a stuck-at-1 read data bit in bank 1 of the
# third partition, which MBIST_STATUS reports as fail bit 10.
run_options=
if [ $stuck -eq 1 ]; then
  sed -E \
    -e 's/^assign[[:space:]]+A_DOUT[[:space:]]*=[[:space:]]*dr_a_r[[:space:]]*;/`include "stuck_bit.svh"\nassign A_DOUT = dr_a_r | stuck_mask;/' \
    -e 's/^assign[[:space:]]+B_DOUT[[:space:]]*=[[:space:]]*dr_b_r[[:space:]]*;/assign B_DOUT = dr_b_r | stuck_mask;/' \
    "$core_model" > "$out/sram_core_stuck.v"
  [ "$(grep -c 'stuck_mask;' "$out/sram_core_stuck.v")" -eq 2 ] || stop "the stuck bit could not be planted in a copy of $core_model"
  core_model=$out/sram_core_stuck.v
  run_options="+stuck_macro=g_part[2].u_vote.g_bank[1] +stuck_bit=5"
fi

# Cell models
# The clock gates have no Liberty function that Yosys reads, so their
# models come from the scan shift folder.
yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/sg13g2_cells.v" \
  || stop "the cell models could not be written, see $out/cells.log"

# Build and run
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -I$here \
  --x-assign unique --x-initial unique --top-module netlist_mbist_tb -Mdir "$out/obj" \
  $here/macro_bist_monitor.sv $here/netlist_mbist_tb.sv "$top_netlist" "$vote_netlist" \
  tests/scan_shift/sg13g2_clock_gates.sv "$out/sg13g2_cells.v" "$core_model" $macro_models \
  > "$out/build.log" 2>&1 || stop "the build failed, see $out/build.log"

log=$out/run.log
timeout 900 "$out/obj/Vnetlist_mbist_tb" +verilator+seed+11 +verilator+rand+reset+2 $run_options > "$log" 2>&1
status=$?

failed=0
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -E '^ERROR|%Error' "$log"; then
  echo "FAIL the testbench did not pass (status $status), see $log"
  grep -E '^ERROR|%Error' "$log" | head -5 | sed 's/^/  /'
  failed=$((failed + 1))
fi
grep -E '^(pix_ready|MBIST done|MBIST_STATUS)' "$log" | sed 's/^/  /'
if [ $stuck -eq 1 ]; then
  planted=$(grep -c '^FAULT ' "$log")
  grep '^FAULT ' "$log" | sed 's/^/  /'
  [ "$planted" -eq 1 ] || { echo "FAIL the stuck bit was planted in $planted macros"; failed=$((failed + 1)); }
fi

# Per-macro table
# Each port takes March C- (5 writes and 5 reads per address) and the
# checkerboard (2 and 2), which is 3584 writes and 3584 reads on 512
# addresses. Fail bit 0 is the line buffer, bit 1 + 4p + k bank k of
# partition p.
fail_bits=$(awk '/^FAIL_BITS / { print $2 }' "$log")
[ -n "$fail_bits" ] || fail_bits=missing
awk -v fail_bits="$fail_bits" -v writes=3584 -v reads=3584 -v addresses=512 '
  function bit_of(path,    parts) {
    if (path ~ /\.u_line_buf\./)
      return 0
    if (match(path, /g_part\[[0-3]\]\.u_vote\.g_bank\[[0-3]\]/)) {
      split(substr(path, RSTART, RLENGTH), parts, /[^0-9]+/)
      return 1 + 4 * parts[2] + parts[3]
    }
    return -1
  }
  function hex_bit(text, index_,    digit) {
    digit = index("0123456789abcdef", tolower(substr(text, length(text) - int(index_ / 4), 1))) - 1
    return int(digit / 2 ^ (index_ % 4)) % 2
  }
  /^MACRO / {
    bit = bit_of($2)
    if (bit < 0) {
      print "FAIL macro " $2 " has no fail bit"
      bad++
      next
    }
    if (bit in name) {
      print "FAIL two macros map to fail bit " bit
      bad++
    }
    name[bit] = $2
    sub(/^[^.]*\.dut\./, "", name[bit])
    sub(/(\.u_bank)?\.u_sram\.u_macro\.u_bist_monitor$/, "", name[bit])
    port_a[bit] = $4 "/" $5 "/" $6
    port_b[bit] = $9 "/" $10 "/" $11
    pin_errors[bit] = $7 + $12
    runs[bit] = $14
    good[bit] = ($4 == writes && $5 == reads && $6 == addresses && $9 == writes && $10 == reads && $11 == addresses && $7 == 0 && $12 == 0 && $14 == 1)
  }
  END {
    if (fail_bits !~ /^[0-9a-fA-F]+$/) {
      print "FAIL no MBIST_STATUS fail bits in the log"
      bad++
    }
    printf "%-3s  %-28s  %-14s  %-14s  %-10s  %-4s  %-4s  %s\n", "Bit", "Macro", "Port A w/r/a", "Port B w/r/a", "Pin errors", "Runs", "Fail", "Result"
    for (bit = 0; bit < 17; bit++) {
      if (!(bit in name)) {
        printf "%-3d  %-28s  %-14s  %-14s  %-10s  %-4s  %-4s  %s\n", bit, "no macro seen", "-", "-", "-", "-", "-", "FAIL"
        bad++
        continue
      }
      fail = (fail_bits ~ /^[0-9a-fA-F]+$/) ? hex_bit(fail_bits, bit) : "?"
      result = (good[bit] && fail == 0) ? "PASS" : "FAIL"
      if (result == "FAIL")
        failing = failing " " name[bit]
      printf "%-3d  %-28s  %-14s  %-14s  %-10d  %-4d  %-4s  %s\n", bit, name[bit], port_a[bit], port_b[bit], pin_errors[bit], runs[bit], fail, result
    }
    if (failing != "") {
      print "FAIL macros:" failing
      bad++
    }
    exit (bad > 0)
  }' "$log"
[ $? -eq 0 ] || failed=$((failed + 1))

if [ $failed -eq 0 ]; then
  echo "netlist MBIST PASS: all 17 macros tested through both ports without a fail"
else
  echo "netlist MBIST FAIL, see $log"
fi
[ $failed -eq 0 ]
