# Capacitance and slew of a routed, extracted checkpoint in one of
# sign-off's modes at the slow corner, with that corner alone loaded
#
# Sign-off's electrical check holds every pin to Liberty's maximum
# capacitance and maximum transition in each of its modes at every corner;
# the slow corner has the most wire capacitance and the slowest edges. The
# session fails when any pin comes within the margin (GATE_MARGIN, a percent
# of the limit, 0 unless given) of its limit, since the flow's extraction
# read up to 1.5% below sign-off's on the top's long nets (run T24: 562
# against 570.6 fF). It writes every pin over the limit, the worst pin of
# each kind, and one line of figures to
# reports/electrical_gate_<checkpoint>_<mode>.txt.

source flow/open.tcl
set checkpoint $::env(CHECKPOINT)
set mode $::env(MODE)
set margin [expr {[info exists ::env(GATE_MARGIN)] ? $::env(GATE_MARGIN) : 0.0}]

read_liberty $cell_lib(slow)
foreach lib [sram_views $sram_masters slow] {
  read_liberty $lib
}
foreach block $hard_blocks {
  read_liberty [block_view $block lib slow]
}
read_db $out/$checkpoint.odb
read_spef $out/${checkpoint}_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

set report $out/reports/electrical_gate_${checkpoint}_$mode.txt
report_check_types -max_slew -max_capacitance -violators > $report
set file [open $report a]
puts $file "\nWorst pin of each kind:"
close $file
report_check_types -max_slew -max_capacitance >> $report

# Counts over the limit, and the worst ratio of slack to limit of each kind
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
set slew_ratio [sta::max_slew_check_slack_limit]
set cap_ratio [sta::max_capacitance_check_slack_limit]
foreach value [list $slew_count $cap_count $slew_ratio $cap_ratio] {
  if {![string is double -strict $value]} {
    error "electrical gate: the timer gave no figure ($value)"
  }
}
set line [format "Electrical gate %s %s slow: %d pins over the slew limit, %d over the capacitance limit, least slew slack %.1f%%, least capacitance slack %.1f%% of the limit, margin %.1f%%" \
  $checkpoint $mode $slew_count $cap_count [expr {100.0 * $slew_ratio}] [expr {100.0 * $cap_ratio}] $margin]
set file [open $report a]
puts $file $line
close $file
puts $line
set floor [expr {$margin / 100.0}]
if {$slew_count > 0 || $cap_count > 0 || $slew_ratio < $floor || $cap_ratio < $floor} {
  error "electrical limits in $mode at the slow corner: a pin lies within $margin% of its limit or over it"
}
