# Hold buffers of a checkpoint, counted by the class of their worst hold path
#
#   LEVEL=lde_top OUT=build/lde_top CHECKPOINT=5_4_fix THREADS=1 \
#     openroad -no_splash -exit scripts/hold_buffers.tcl
#
# Optional: HOLD_SDC (default the level's func.sdc), HOLD_EARLIER (the list
# that an earlier checkpoint's run wrote, whose buffers are then counted
# apart). The list of this checkpoint goes to
# $OUT/reports/hold_buffers_$CHECKPOINT.tsv.

source flow/open.tcl
set ::clock_tree_built 1
set checkpoint $::env(CHECKPOINT)
read_db $out/$checkpoint.odb
read_views
source $platform_dir/setRC.tcl
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/$level/func.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The repair names its delay cells hold<N>
proc path_class {end} {
  set start [sta::get_property $end startpoint]
  set launch [get_name [sta::get_property $end startpoint_clock]]
  set capture [get_name [$end target_clk]]
  if {[$start is_top_level_port]} {
    if {[string match axil_* [get_full_name $start]]} {
      return "AXI inputs"
    }
    return other
  }
  switch -- "$launch $capture" {
    "aclk clk" {return "aclk->clk"}
    "clk aclk" {return "clk->aclk"}
    "clk clk" {return "internal clk"}
  }
  return other
}

set earlier {}
if {[info exists ::env(HOLD_EARLIER)]} {
  set source [open $::env(HOLD_EARLIER)]
  while {[gets $source line] >= 0} {
    dict set earlier [lindex [split $line \t] 0] 1
  }
  close $source
}

set classes {"AXI inputs" "aclk->clk" "clk->aclk" "internal clk" other}
foreach class $classes {
  dict set count $class earlier 0
  dict set count $class new 0
}
file mkdir $out/reports
set listing [open $out/reports/hold_buffers_$checkpoint.tsv w]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set ends [find_timing_paths -through [get_pins $name/X] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set class other
  set endpoint -
  set best ""
  foreach end $ends {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  if {$best ne ""} {
    set class [path_class $best]
    set endpoint [get_full_name [$best pin]]
  }
  set age [expr {[dict exists $earlier $name] ? "earlier" : "new"}]
  dict set count $class $age [expr {[dict get $count $class $age] + 1}]
  incr total
  puts $listing "$name\t$class\t$endpoint"
}
close $listing

puts [format "%-14s %8s %8s %8s" class earlier new all]
foreach class $classes {
  set before [dict get $count $class earlier]
  set after [dict get $count $class new]
  puts [format "%-14s %8d %8d %8d" $class $before $after [expr {$before + $after}]]
}
puts "$total hold buffers in $checkpoint"
