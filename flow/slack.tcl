# Slack of a saved checkpoint in one of sign-off's modes, added to a stage's
# slack report

source flow/open.tcl
set mode $::env(SLACK_MODE)
set flow_sdc constraints/$level/$mode.sdc
set ::clock_tree_built $::env(SLACK_TREE)
open_checkpoint $::env(SLACK_CHECKPOINT)

set parasitics $::env(SLACK_PARASITICS)
switch $parasitics {
  placement -
  global_routing {
    estimate_parasitics -$parasitics
  }
  default {
    read_spef -corner slow ${parasitics}_slow.spef
    read_spef -corner fast ${parasitics}_fast.spef
  }
}

set file [open $::env(SLACK_REPORT) a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  puts $file [format "%-6s %-5s %10.3f %10.3f %10.3f %10.3f" $mode $corner {*}$figures]
}

# Worst setup path at the slow corner
set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
if {$path ne ""} {
  puts $file [format "%-6s worst   %s to %s, %.3f ns" $mode [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file
