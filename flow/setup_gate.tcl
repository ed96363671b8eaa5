# Setup of a routed, extracted checkpoint in one of sign-off's modes at the
# slow corner, with that corner alone loaded
#
# With one corner loaded the constraints pick the port budgets' reference
# register as sign-off does at that corner. The fix stage's own session
# loads both corners and times the ports from the fast corner's pick, which
# read the top's line_ready path 0.068 ns better than sign-off (run T22).
# The session writes the mode's worst paths and one line of figures to
# reports/gate_<checkpoint>_<mode>.txt and exits with an error when the
# worst slack lies below the floor (GATE_FLOOR, 0 unless given).

source flow/open.tcl
set checkpoint $::env(CHECKPOINT)
set mode $::env(MODE)
set floor [expr {[info exists ::env(GATE_FLOOR)] ? $::env(GATE_FLOOR) : 0.0}]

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

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set report $out/reports/gate_${checkpoint}_$mode.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  incr endpoints
}
set line [format "Setup gate %s %s slow: WNS %.3f ns, TNS %.3f ns, %d endpoints below 0, floor %.3f ns" \
  $checkpoint $mode $worst $total $endpoints $floor]

# The worst path of each kind that the top's fix stage must mend: from an
# input port, to an output port, and to a clock gate's enable
proc worst_of {args} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.3f ns (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set gate_pins {}
foreach cell [get_cells *] {
  if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
    lappend gate_pins [get_pins [get_full_name $cell]/GATE]
  }
}
set kinds [list "from input ports" [worst_of -from [all_inputs]] "to output ports" [worst_of -to [all_outputs]] \
  "to [llength $gate_pins] clock-gate enables" [expr {[llength $gate_pins] ? [worst_of -to $gate_pins] : "none"}]]

set file [open $report a]
foreach {kind figure} $kinds {
  puts $file "  worst $kind: $figure"
  puts "  worst $kind: $figure"
}
puts $file $line
close $file
puts $line
if {$worst < $floor} {
  error "setup in $mode at the slow corner is $worst ns, below $floor ns"
}
