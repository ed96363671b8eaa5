# lde_top: buffers placed after global placement, ahead of repair

# Tie cells beside their loads
# Synthesis drives every constant from one tie cell of each kind, which
# global placement puts among its loads. Once the port buffers stand beside
# their pins (move_port_buffers), a constant output's buffer can lie across
# the die from its tie: in run T24 the buffers of line_data[14] and [15] at
# the east pins were fed from tie cells 7 mm west (1.43 and 1.25 pF, 6.6 ns
# of slew at sign-off), and no repair buffers a tie cell's net. Every load
# of a tie cell gets a tie of its own beside it.
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# Partition outputs that run far
# The partition's view drives its outputs from the pin, but flat timing
# found its real drivers over the slew limit on the read-back nets of
# g_part[3], which run 2.4 mm to their strip registers (2.66 ns against
# 2.51, runs T9 and T10). A buffer beside the pin takes every net longer
# than the reach, so the partition only drives the pin's short stub.
set block [ord::get_db_block]
set far_outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set reach 0
    foreach sink [$net getITerms] {
      lassign [$sink getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$reach <= $partition_output_reach * 1000} continue
    incr far_outputs
    set loads {}
    foreach load [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    set target [expr {[llength $loads] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
    insert_buffer -buffer_cell $partition_output_buffer {*}$target -load_pins $loads \
      -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
      -buffer_name partition_out_$far_outputs -net_name partition_out_net_$far_outputs
  }
}
puts "Partition outputs longer than $partition_output_reach um: $far_outputs buffered at the pin"

# Reset trees
# In scan shift, test_mode passes rst_n and aresetn straight to every clear,
# within one core period from the port. Repair alone built that fanout from
# buf_2 stages with up to 13 loads, which took 6 ns to the partitions' pins
# (run T7). Each reset net here gets a tree: the loads are split in halves
# across the longer side until a group holds the fanout limit, a buffer at
# each group's centre drives it, and the buffers are grouped the same way
# up to one root beside the driver.
proc split_groups {nodes size} {
  if {[llength $nodes] <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $nodes]
  set groups [expr {int(ceil([llength $nodes] / double($size)))}]
  set left [expr {int(ceil($groups / 2.0)) * [llength $nodes] / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $size] \
    [split_groups [lrange $sorted $left end] $size]]
}

proc build_reset_tree {name} {
  global reset_tree_fanout reset_tree_buffers
  set level 0
  set count 0
  while 1 {
    set nodes {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] ne "input"} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend nodes [list $pin [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    set groups [split_groups $nodes $reset_tree_fanout]
    set cell [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 2)}]]
    if {[llength $groups] == 1} {
      set cell [lindex $reset_tree_buffers end]
    }
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
      if {[llength $groups] == 1} {
        lassign [[[sta::sta_to_db_net [get_nets $name]] getFirstOutput] getAvgXY] found x y
        set x [expr {$x / 1000.0}]
        set y [expr {$y / 1000.0}]
      }
      set buffer ${name}_tree_${level}_$index
      set target [expr {[llength $group] > 1 ? [list -net [get_nets $name]] : {}}]
      insert_buffer -buffer_cell $cell {*}$target -load_pins [lmap node $group {lindex $node 0}] \
        -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
      incr index
      incr count
    }
    if {[llength $groups] == 1} break
    incr level
  }
  puts "Reset tree on $name: $count buffers in [expr {$level + 1}] levels"
}

# The reset port's own buffer goes beside the port. Global placement drew it
# towards the loads, and the port's net then ran 1.4 mm behind the port's
# driver model, a buf_2 (0.8 ns).
foreach {name port} $reset_nets {
  set port [$block findBTerm $port]
  set box [$port getBBox]
  foreach pin [[$port getNet] getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setLocation [$box xMin] [$box yMin]
    }
  }
  build_reset_tree $name
}

# Nets across the partition row
# The row of partitions leaves 24 um channels between them, so a net with
# loads on both sides of the row runs about 1 mm through a channel, and
# the placement estimate, a straight line, reads it at under half of its
# routed load. In run T24 the scan hop from g_part[1].bist_addr[8], north
# of the row, to u_line_buf.u_mbist_if.port_data's SCD, south of it, was
# never repaired and drove 570.6 fF at sign-off against its flop's 300.
# Each such net whose driver is weaker than the crossing buffer gets one
# beside its driver, which takes every load on the far side of the row.
# Clock nets get their tree later, and port nets keep their port buffer.
# Global placement leaves cells over the partitions, which legalization
# moves out to the nearer edge, so a pin within the row's span counts on
# the side of the row's middle that it lies on (in T24's global placement
# the SCD above sat 165 um inside partition 1).
foreach name {row_xmin row_xmax row_ymin row_ymax} {
  set $name {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  set box [$inst getBBox]
  foreach {name value} [list row_xmin [$box xMin] row_xmax [$box xMax] row_ymin [$box yMin] row_ymax [$box yMax]] {
    if {[set $name] eq ""} {
      set $name $value
    } elseif {[string match *min $name]} {
      set $name [expr {min([set $name], $value)}]
    } else {
      set $name [expr {max([set $name], $value)}]
    }
  }
}
proc row_side {pin} {
  global row_xmin row_xmax row_ymin row_ymax
  lassign [$pin getAvgXY] found x y
  if {$x < $row_xmin || $x > $row_xmax} {
    return ""
  }
  return [expr {$y > ($row_ymin + $row_ymax) / 2 ? "north" : "south"}]
}
if {![regexp {_(\d+)$} $row_crossing_buffer -> crossing_size]} {
  error "row_crossing_buffer $row_crossing_buffer has no drive size"
}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {$master in $hard_blocks} continue
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size >= $crossing_size} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set near [row_side $driver]
  if {$near eq ""} continue
  set far [expr {$near eq "north" ? "south" : "north"}]
  set far_pins {}
  foreach pin [$net getITerms] {
    if {$pin eq $driver || [[[$pin getInst] getMaster] getName] in $hard_blocks} continue
    lassign [$pin getAvgXY] found x y
    if {[row_side $pin] eq $far && abs($y - $driver_y) > ($row_ymax - $row_ymin) / 2} {
      lappend far_pins $pin
    }
  }
  if {![llength $far_pins]} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[sta::sta_to_db_pin $pin] in $far_pins} {
      lappend loads $pin
    }
  }
  incr crossings
  set target [expr {[llength $loads] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
  insert_buffer -buffer_cell $row_crossing_buffer {*}$target -load_pins $loads \
    -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
    -buffer_name row_crossing_$crossings -net_name row_crossing_net_$crossings
  puts "Net [$net getName] ($master) crosses the partition row: [llength $loads] loads to the $far behind a buffer"
}
puts "Nets across the partition row: $crossings buffered beside their drivers"
