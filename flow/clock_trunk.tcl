# Own clock trunk for a row of hardened partitions

# The tree builder clusters the partitions' clock pins, the clock gates and
# the registers of a 7.7 mm row into one tree and pads every register to
# the slowest branch, which put the top's registers 5 to 8 ns behind the
# port. Here the sinks are split into groups by zone and kind, a buffered
# trunk runs from the port along the north strip, west and east, to each
# partition's clock pin and to the west zone, each group gets a tap buffer
# of its own, and the tree builder only builds the trees below the taps.
# The groups are then brought to one mean arrival by buffers ahead of their
# taps.

namespace eval trunk {
  variable groups [dict create]
  variable members [dict create]
  variable taps [dict create]
  variable points [dict create]
  variable parents [dict create]
}

proc trunk::create_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

proc trunk::location {iterm} {
  if {[string match *dbBTerm* $iterm]} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Group of each sink of the root net: the partition's pin, or the zone
# (west, or the span of a partition) with the kind of sink
proc trunk::classify {root partitions} {
  variable groups
  variable members
  variable points
  variable parents
  global hard_blocks
  set spans {}
  set west_end [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMin]]
  foreach partition $partitions {
    lappend spans [ord::dbu_to_microns [[$partition getBBox] xMax]]
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $hard_blocks} {
      set group part[lsearch $partitions $inst]
    } else {
      lassign [location $iterm] x y
      set zone west
      if {$x >= $west_end} {
        set zone [llength $spans]
        foreach end $spans {
          if {$x < $end} {
            set zone [lsearch $spans $end]
            break
          }
        }
        set zone [expr {min($zone, [llength $spans] - 1)}]
        set zone zone$zone
      }
      if {[$master isBlock]} {
        set kind macro
      } elseif {[string match *lgcp* [$master getName]]} {
        set kind gated
      } else {
        set kind plain
      }
      set group ${zone}_$kind
    }
    dict lappend groups $group $iterm

    # Balancing points: each clock gate with the registers behind it, and
    # the tap of every other group
    if {[string match *_gated $group]} {
      set point gate:[$inst getName]
      dict set points $point [list [$inst getName] CLK]
      dict set parents $point $group
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          dict set members [sta_name [$load getInst]] $point
        }
      }
    } elseif {![string match part* $group] && ![string match *_macro $group]} {
      dict set members [sta_name $inst] $group
    }
  }
}

# The timer's name of an instance, without the database's escapes
proc trunk::sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc trunk::centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A tap buffer for a group, driven from the trunk net at that point
proc trunk::tap {group net master} {
  variable groups
  variable taps
  variable points
  set iterms [dict get $groups $group]
  lassign [centre $iterms] x y
  set tap_net [create_buffer clk_tap_$group $master $x $y $net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set taps $group clk_tap_$group
  if {![string match *_gated $group]} {
    dict set points $group [list clk_tap_$group A]
  }
  return $tap_net
}

proc trunk::build {clock} {
  variable groups
  global hard_blocks trunk_y trunk_spacing trunk_buffer trunk_tap_buffer
  set block [ord::get_db_block]
  set root [$block findNet $clock]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  classify $root $partitions

  # Trunk nodes: one above each partition's pin, and one for the west zone
  # at its taps' mean x. A port over the west zone feeds those taps from
  # the root instead.
  lassign [location [lindex [$root getBTerms] 0]] port_x port_y
  set west_end [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMin]]
  set west_groups [dict keys $groups west_*]
  set nodes {}
  foreach partition $partitions {
    set part part[lsearch $partitions $partition]
    set node_x [lindex [location [lindex [dict get $groups $part] 0]] 0]
    lappend nodes [list $node_x [concat $part [dict keys $groups zone[lsearch $partitions $partition]_*]]]
  }
  set root_groups {}
  if {$port_x < $west_end} {
    set root_groups $west_groups
  } elseif {[llength $west_groups]} {
    set xs [lmap group $west_groups {lindex [centre [dict get $groups $group]] 0}]
    lappend nodes [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $west_groups]
  }

  set root_net [create_buffer clk_trunk_root $trunk_buffer $port_x $trunk_y $root]
  foreach group $root_groups {
    tap $group $root_net $trunk_tap_buffer
  }

  # Trunk from the root out to each side along the north strip
  set index 0
  foreach side {west east} {
    set side_nodes {}
    foreach node $nodes {
      set distance [expr {[lindex $node 0] - $port_x}]
      if {($side eq "east") == ($distance >= 0)} {
        lappend side_nodes [list [expr {abs($distance)}] {*}$node]
      }
    }
    set x $port_x
    set net $root_net
    foreach node [lsort -real -index 0 $side_nodes] {
      lassign $node distance node_x node_groups
      set repeaters [expr {max(int(ceil(abs($node_x - $x) / $trunk_spacing)) - 1, 0)}]
      set step [expr {($node_x - $x) / ($repeaters + 1)}]
      for {set count 1} {$count <= $repeaters} {incr count} {
        set net [create_buffer clk_trunk_[incr index] $trunk_buffer [expr {$x + $count * $step}] $trunk_y $net]
      }
      set net [create_buffer clk_trunk_[incr index] $trunk_buffer $node_x $trunk_y $net]
      set x $node_x
      foreach group $node_groups {
        tap $group $net $trunk_tap_buffer
      }
    }
  }
  global_connect
  puts "Clock trunk: [expr {$index + 1}] trunk buffers, [dict size $groups] taps"
  foreach group [lsort [dict keys $groups]] {
    puts [format "  %-14s %5d sinks" $group [llength [dict get $groups $group]]]
  }
}

# Nets below the taps that the tree builder is to build
proc trunk::tree_nets {} {
  variable taps
  set nets {}
  dict for {group inst} $taps {
    if {![string match part* $group]} {
      lappend nets [[[[ord::get_db_block] findInst $inst] findITerm X] getNet]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return [lmap net [lsort -unique $nets] {$net getName}]
}

# Clock tree delay inside a hardened block, from its timing view
proc trunk::block_latency {block corner} {
  set text [read [set handle [open [block_view $block lib $corner]]]]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "no $type in the $corner view of $block"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-9}]
}

# Mean arrival of each group at each corner, in seconds: the registers'
# active edges, or a partition's pin plus its own tree
proc trunk::arrivals {clock} {
  variable members
  variable groups
  global hard_blocks
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $members $name]} continue
    set group [dict get $members $name]
    dict for {corner time} $corners {
      dict set sums $group $corner [expr {[dict exists $sums $group $corner] ? [dict get $sums $group $corner] + $time : $time}]
    }
    dict incr sums $group,count
  }
  set means [dict create]
  dict for {group value} $sums {
    if {[string match *,count $group]} continue
    dict for {corner total} $value {
      dict set means $group $corner [expr {$total / [dict get $sums $group,count]}]
    }
  }
  foreach group [concat [dict keys $groups part*] [dict keys $groups *_macro]] {
    set pins [dict get $groups $group]
    set totals [dict create]
    foreach iterm $pins {
      set inst [$iterm getInst]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
        if {[string match part* $group]} {
          set time [expr {$time + [block_latency [[$inst getMaster] getName] $corner]}]
        }
        dict set totals $corner [expr {[dict exists $totals $corner] ? [dict get $totals $corner] + $time : $time}]
      }
    }
    dict for {corner total} $totals {
      dict set means $group $corner [expr {$total / [llength $pins]}]
    }
  }
  return $means
}

proc trunk::report {means} {
  set gates {}
  dict for {group corners} $means {
    if {[string match gate:* $group]} {
      lappend gates $corners
      continue
    }
    set line [format "  %-14s" $group]
    dict for {corner time} $corners {
      append line [format "  %s %6.3f ns" $corner [expr {$time * 1e9}]]
    }
    puts $line
  }
  set line [format "  %-14s" "[llength $gates] gates"]
  foreach corner [dict keys [lindex $gates 0]] {
    set times [lmap corners $gates {expr {[dict get $corners $corner] * 1e9}}]
    append line [format "  %s %6.3f to %6.3f ns" $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts $line
}

# Buffers ahead of each tap or clock gate until its offset from the latest
# one, summed over the corners, is under half a buffer. The delay that all
# clock gates of a group lack goes ahead of the group's tap, and only the
# rest ahead of each gate. The first round stays short of the target and
# measures what one buffer adds.
proc trunk::pad {inst pin count master} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set location [location $iterm]
  for {set index 0} {$index < $count} {incr index} {
    set name clk_delay_[incr ::trunk::delay_index]
    insert_buffer -buffer_cell $master -load_pins [get_pins $inst/$pin] -location $location \
      -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
  }
}

proc trunk::balance {clock master rounds parasitics {early {}}} {
  variable points
  variable parents
  variable taps
  set means [arrivals $clock]
  puts "Arrivals before balancing"
  report $means
  set step 0.25e-9
  for {set round 0} {$round < $rounds} {incr round} {
    set totals [dict map {point corners} $means {tcl::mathop::+ {*}[dict values $corners]}]
    dict for {point offset} $early {
      if {[dict exists $totals $point]} {
        dict set totals $point [expr {[dict get $totals $point] + $offset * 1e-9}]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $totals]]
    set rounding [expr {$round ? 0.5 : 0.0}]
    set shared [dict create]
    dict for {point parent} $parents {
      if {![dict exists $totals $point]} continue
      set count [expr {int(($latest - [dict get $totals $point]) / $step)}]
      if {![dict exists $shared $parent] || $count < [dict get $shared $parent]} {
        dict set shared $parent $count
      }
    }
    set added 0
    dict for {parent count} $shared {
      pad [dict get $taps $parent] A $count $master
      incr added $count
    }
    dict for {point total} $totals {
      set count [expr {int(($latest - $total) / $step + $rounding)}]
      if {[dict exists $parents $point]} {
        set count [expr {$count - [dict get $shared [dict get $parents $point]]}]
      }
      if {$count <= 0} continue
      pad {*}[dict get $points $point] $count $master
      incr added $count
    }
    if {!$added} break
    estimate_parasitics -$parasitics
    set previous $totals
    set means [arrivals $clock]
    dict for {point offset} $early {
      if {[dict exists $previous $point]} {
        dict set previous $point [expr {[dict get $previous $point] - $offset * 1e-9}]
      }
    }
    puts "Arrivals after round [expr {$round + 1}] ($added buffers)"
    report $means
    if {$round == 0} {
      set gains {}
      dict for {point corners} $means {
        set count [expr {int(([dict get $previous $point] < $latest) * ($latest - [dict get $previous $point]) / $step)}]
        if {$count > 0} {
          lappend gains [expr {([tcl::mathop::+ {*}[dict values $corners]] - [dict get $previous $point]) / $count}]
        }
      }
      set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
      puts [format "  one buffer adds %.3f ns over both corners" [expr {$step * 1e9}]]
    }
  }
}
set ::trunk::delay_index 0

# Groups, balancing points and their registers, read back from a database
# whose trunk was built in an earlier stage
proc trunk::recover {} {
  variable groups
  variable members
  variable taps
  variable points
  variable parents
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_delay_([0-9]+)$} [$inst getName] -> index]} {
      set ::trunk::delay_index [expr {max($::trunk::delay_index, $index)}]
    }
    if {![regexp {^clk_tap_(.+)$} [$inst getName] -> group]} continue
    dict set taps $group [$inst getName]
    if {![string match *_gated $group]} {
      dict set points $group [list [$inst getName] A]
    }
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          dict lappend groups $group $iterm
        } elseif {[string match *lgcp* [$master getName]]} {
          set point gate:[$load getName]
          dict set points $point [list [$load getName] CLK]
          dict set parents $point $group
          dict lappend groups $group $iterm
          recover_gate $point [[$load findITerm GCLK] getNet]
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
          lappend nets [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        } else {
          dict lappend groups $group $iterm
          dict set members [sta_name $load] $group
        }
      }
    }
  }
}

proc trunk::recover_gate {point net} {
  variable members
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        lappend nets [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      } else {
        dict set members [sta_name $load] $point
      }
    }
  }
}
