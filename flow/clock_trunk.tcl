# Own clock trunk for a row of hardened partitions

# The tree builder clusters the partitions' clock pins, the clock gates and
# the registers of a 7.7 mm row into one tree and pads every register to
# the slowest branch. Here the sinks are split into groups by zone and kind,
# a repeated trunk on wide Metal5 runs from the port west and east along the
# north strip, each group gets a tap buffer hanging from the segment above
# it, and the tree builder only builds the trees below the taps. Delay cells
# ahead of the taps and gates then bring the groups to the latest one, which
# is a partition: its pin sees the edge early and its own tree does the
# rest.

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
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $hard_blocks} {
      set group part[lsearch $partitions $inst]
    } else {
      lassign [location $iterm] x y
      set zone [zone $x $y $partitions]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[string match *lgcp* [$master getName]]} {
        # Gates are grouped by the depth of the tree that their registers
        # will need, so that the delay a deep tree adds is made up once,
        # ahead of the tap of the shallower gates
        set registers 0
        set xs {}
        set ys {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          incr registers
          lassign [location $load] load_x load_y
          lappend xs $load_x
          lappend ys $load_y
        }
        set depth [expr {max(1, int(ceil(log(max($registers, 1)) / log($::cts_cluster_size))))}]
        # Registers spread wider than the level's trunk_wide_span take one
        # level more, since the tree builder buffers their long branches
        if {[info exists ::trunk_wide_span] && $registers
            && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $::trunk_wide_span} {
          incr depth
        }
        set kind gated$depth
      } else {
        set kind plain
      }
      set group ${zone}_$kind
    }
    dict lappend groups $group $iterm

    # Balancing points: each clock gate with the registers behind it, and
    # the tap of every other group
    if {[string match *_gated* $group]} {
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

# Zone of a sink: west of the row of partitions, or the span of one. A
# block without partitions is cut into columns and rows at the level's
# trunk_zone_columns and trunk_zone_rows.
proc trunk::zone {x y partitions} {
  global trunk_zone_columns trunk_zone_rows
  if {![llength $partitions]} {
    set column 0
    foreach edge $trunk_zone_columns {
      incr column [expr {$x >= $edge}]
    }
    set row 0
    foreach edge $trunk_zone_rows {
      incr row [expr {$y >= $edge}]
    }
    return zone${column}_$row
  }
  if {$x < [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMin]]} {
    return west
  }
  set zone [expr {[llength $partitions] - 1}]
  foreach partition $partitions {
    if {$x < [ord::dbu_to_microns [[$partition getBBox] xMax]]} {
      set zone [lsearch $partitions $partition]
      break
    }
  }
  return zone$zone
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
  if {![string match *_gated* $group]} {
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

  # Arms west and east of the port, each as long as its farthest tap and cut
  # into equal segments no longer than the spacing. Each segment's net
  # starts at a repeater, and every tap takes its input from the segment
  # that passes above it, so that no tap waits for a node buffer of its own.
  lassign [location [lindex [$root getBTerms] 0]] port_x port_y
  set arms [dict create west {} east {}]
  dict for {group iterms} $groups {
    set x [lindex [centre $iterms] 0]
    dict lappend arms [expr {$x < $port_x ? "west" : "east"}] [list [expr {abs($x - $port_x)}] $group]
  }
  set root_net [create_buffer clk_trunk_root $trunk_buffer $port_x $trunk_y $root]
  set trunk_nets [list $root_net]
  set index 0
  dict for {side taps} $arms {
    if {![llength $taps]} continue
    set reach [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 0}]]
    set segments [expr {max(1, int(ceil($reach / $trunk_spacing)))}]
    set length [expr {$reach / $segments}]
    set direction [expr {$side eq "east" ? 1 : -1}]
    set nets [list $root_net]
    for {set segment 1} {$segment < $segments} {incr segment} {
      set x [expr {$port_x + $direction * $segment * $length}]
      lappend nets [create_buffer clk_trunk_[incr index] $trunk_buffer $x $trunk_y [lindex $nets end]]
      lappend trunk_nets [lindex $nets end]
    }
    foreach tap [lsort -real -index 0 $taps] {
      lassign $tap distance group
      set segment [expr {min(int($distance / $length), $segments - 1)}]
      tap $group [lindex $nets $segment] $trunk_tap_buffer
    }
    puts [format "Clock trunk %s: %.0f um in %d segments of %.0f um" $side $reach $segments $length]
  }
  trunk::wire_rule $trunk_nets
  global_connect
  puts "Clock trunk: [expr {$index + 1}] trunk buffers, [dict size $groups] taps"
  foreach group [lsort [dict keys $groups]] {
    puts [format "  %-14s %5d sinks" $group [llength [dict get $groups $group]]]
  }
}

# Hub and zones from the floorplan
# The hub goes below the clock pin, midway between the banks along the
# north and south edges. The columns are the bank columns' inner edges and
# the middle of the die, the rows split at the hub.
proc trunk::floorplan_zones {port_x} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set middle_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set north [ord::dbu_to_microns [$die yMax]]
  set south [ord::dbu_to_microns [$die yMin]]
  set west [ord::dbu_to_microns [$die xMin]]
  set east [ord::dbu_to_microns [$die xMax]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$y0 > $middle_y} {
      set north [expr {min($north, $y0)}]
    } else {
      set south [expr {max($south, $y1)}]
    }
    if {$x1 < $middle_x} {
      set west [expr {max($west, $x1)}]
    } else {
      set east [expr {min($east, $x0)}]
    }
  }
  set ::trunk_hub [list $port_x [expr {($north + $south) / 2}]]
  set ::trunk_zone_columns [list $west $middle_x $east]
  set ::trunk_zone_rows [list [expr {($north + $south) / 2}]]
  puts [format "Clock trunk: hub at (%.1f, %.1f), zone columns at %.1f, %.1f and %.1f um" \
    {*}$::trunk_hub {*}$::trunk_zone_columns]
}

# Spine, hub and branches of a block fed at one edge
# A root buffer beside the pin drives the spine to the hub, which drives one
# branch buffer at the centre of each zone's sinks. Every group hangs from
# its zone's branch through its own tap, so that the hub and each branch
# stay within the kit's fanout limit of eight and each zone's taps start
# from one point.
proc trunk::build_branches {clock} {
  variable groups
  global trunk_root_inset trunk_buffer trunk_branch_buffer trunk_tap_buffer trunk_spine_groups
  set block [ord::get_db_block]
  set root [$block findNet $clock]
  lassign [location [lindex [$root getBTerms] 0]] port_x port_y
  set die [$block getDieArea]
  floorplan_zones $port_x
  classify $root {}

  set root_y [expr {min($port_y, [ord::dbu_to_microns [$die yMax]] - $trunk_root_inset)}]
  set root_net [create_buffer clk_trunk_root $trunk_buffer $port_x $root_y $root]
  set hub_net [create_buffer clk_trunk_hub $trunk_buffer {*}$::trunk_hub $root_net]
  set trunk_nets [list $root_net $hub_net]

  # The groups behind the deepest gates tap the spine itself, two stages
  # ahead of the others, since their own trees set the latest arrival
  set zones [dict create]
  set spine_taps 0
  dict for {group iterms} $groups {
    set on_spine 0
    foreach pattern $trunk_spine_groups {
      set on_spine [expr {$on_spine || [string match $pattern $group]}]
    }
    if {$on_spine} {
      tap $group $root_net $trunk_tap_buffer
      incr spine_taps
      continue
    }
    regexp {^(zone[0-9]+_[0-9]+)_} $group -> zone
    dict lappend zones $zone $group
  }
  dict for {zone members} $zones {
    set iterms {}
    foreach group $members {
      lappend iterms {*}[dict get $groups $group]
    }
    set branch_net [create_buffer clk_branch_$zone $trunk_branch_buffer {*}[centre $iterms] $hub_net]
    lappend trunk_nets $branch_net
    foreach group $members {
      tap $group $branch_net $trunk_tap_buffer
    }
  }
  foreach net [list $root_net $hub_net] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $::cts_cluster_size} {
      error "[$net getName] drives $loads loads, over the fanout limit of $::cts_cluster_size"
    }
  }
  wire_rule $trunk_nets
  global_connect
  puts "Clock trunk: root, hub and [dict size $zones] branches, [dict size $groups] taps ($spine_taps on the spine)"
  foreach group [lsort [dict keys $groups]] {
    puts [format "  %-16s %5d sinks" $group [llength [dict get $groups $group]]]
  }
}

# The tree builder starts each tree below a tap with a root buffer of its
# own, which the tap alone drives. Each such root's loads move onto the
# tap's net and the root goes, one stage less on every path.
proc trunk::merge_roots {} {
  variable taps
  set block [ord::get_db_block]
  set merged 0
  dict for {group name} $taps {
    set net [[[$block findInst $name] findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} continue
    set output [[$root findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $root} continue
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $output
    incr merged
  }
  puts "Clock trunk: $merged tree roots merged into their taps"
}

# The tree builder can leave a branch buffer that drives more loads than
# the fanout limit (16 in trial C6, where sign-off's fanout check failed).
# Its loads are split by position among copies of it on the same input net.
proc trunk::split_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list [lindex [location $iterm] 0] $iterm]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -real -index 0 $loads]
    set parts [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    set input [[$inst findITerm A] getNet]
    for {set part 1} {$part < $parts} {incr part} {
      set group [lmap entry [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $entry 1}]
      lassign [centre $group] x y
      set net [create_buffer [$inst getName]_split_$part [[$inst getMaster] getName] $x $y $input]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr split
    }
  }
  puts "Clock trunk: $split buffers added where a tree buffer drove more than $limit loads"
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $limit && [$net getFirstOutput] ne "NULL"} {
      error "clock net [$net getName] drives $loads loads, over the fanout limit of $limit"
    }
  }
}

# Wide, spaced wire on the trunk's layers, so that a segment's delay stays
# small beside its repeater's
proc trunk::wire_rule {nets} {
  global trunk_wire_layers trunk_wire_width trunk_wire_spacing
  if {![info exists trunk_wire_layers]} {
    return
  }
  set layers "[lindex $trunk_wire_layers 0]:[lindex $trunk_wire_layers end]"
  create_ndr -name clock_trunk -width [list $layers $trunk_wire_width] -spacing [list $layers $trunk_wire_spacing]
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "Clock trunk: [llength $nets] nets on rule clock_trunk, $trunk_wire_width um wide, $trunk_wire_spacing um apart on $layers"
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
  set latest {}
  dict for {group corners} [dict filter $means key gate:*] {
    lappend latest [list $group [lindex [dict values $corners] 0]]
  }
  set latest [lrange [lsort -real -decreasing -index 1 $latest] 0 2]
  set line [format "  %-14s" "[llength $gates] gates"]
  foreach corner [dict keys [lindex $gates 0]] {
    set times [lmap corners $gates {expr {[dict get $corners $corner] * 1e9}}]
    append line [format "  %s %6.3f to %6.3f ns" $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts $line
  foreach entry $latest {
    puts [format "    latest %s %6.3f ns" {*}[lreplace $entry 1 1 [expr {[lindex $entry 1] * 1e9}]]]
  }
}

# Buffers ahead of each tap or clock gate until its offset from the target,
# summed over the corners, is under half a buffer. Their short nets stay
# signal nets, so that the router may take them on the lower layers beside
# their cells rather than up to the clock's layers. The target is the latest
# point before any buffer goes in, and stays fixed. The delay that all clock
# gates of a group lack goes ahead of the group's tap, and only the rest
# ahead of each gate. The first round stays short of the target and
# measures what one buffer adds.
proc trunk::pad {inst pin count master} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set location [location $iterm]
  for {set index 0} {$index < $count} {incr index} {
    set name clk_delay_[incr ::trunk::delay_index]
    insert_buffer -buffer_cell $master -load_pins [get_pins $inst/$pin] -location $location \
      -buffer_name $name -net_name ${name}_net
    # The new net takes the trunk's wide rule, on which the incremental
    # router's maze stage failed (GRT-0183)
    [$iterm getNet] setNonDefaultRule NULL
  }
}

# Delay cells that feed a point alone, nearest first
proc trunk::own_pads {point} {
  variable points
  return [chain {*}[dict get $points $point]]
}

proc trunk::chain {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set cells {}
  while {[$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
    set cell [$driver getInst]
    if {![string match clk_delay_* [$cell getName]]} break
    lappend cells [$cell getName]
    set iterm [$cell findITerm A]
  }
  return $cells
}

# Delay of one cell summed over the corners
proc trunk::pad_delay {cell clock} {
  set total 0.0
  foreach {pin sign} {X 1 A -1} {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $cell/$pin] vertices] 0] rise 1]
    foreach time [dict values [dict get $times $clock]] {
      set total [expr {$total + $sign * $time}]
    }
  }
  return $total
}

# Sum over the corners of each point's arrival, an early point counted later
# by its offset
proc trunk::totals {means early} {
  set totals [dict map {point corners} $means {tcl::mathop::+ {*}[dict values $corners]}]
  dict for {point offset} $early {
    if {[dict exists $totals $point]} {
      dict set totals $point [expr {[dict get $totals $point] + $offset * 1e-9}]
    }
  }
  return $totals
}

# The target of the balance: the latest point less the delay cells that
# could come out of its path, those of its own chain and, behind a clock
# gate, those ahead of its group's tap. Also the mean delay of one such
# cell, and each cell's delay, summed over the corners.
proc trunk::target {clock totals} {
  variable parents
  variable taps
  set delays [dict create]
  set removable [dict create]
  dict for {point total} $totals {
    set cells [own_pads $point]
    if {[dict exists $parents $point]} {
      lappend cells {*}[chain [dict get $taps [dict get $parents $point]] A]
    }
    set own 0.0
    foreach cell $cells {
      if {![dict exists $delays $cell]} {
        dict set delays $cell [pad_delay $cell $clock]
      }
      set own [expr {$own + [dict get $delays $cell]}]
    }
    dict set removable $point $own
  }
  set target [tcl::mathfunc::max {*}[dict values [dict map {point total} $totals {
    expr {$total - [dict get $removable $point]}
  }]]]
  set step 0.25e-9
  if {[dict size $delays]} {
    set step [expr {[tcl::mathop::+ {*}[dict values $delays]] / [dict size $delays]}]
  }
  puts [format "  target %.3f ns over both corners" [expr {$target * 1e9}]]
  return [list $target $step $delays]
}

# Delay cells from an earlier stage come out of points later than the
# target by more than half a cell. Those ahead of a gated tap come out only
# as far as every gate behind it is late. Returns the number removed.
proc trunk::trim {clock early} {
  variable parents
  variable taps
  global trunk_free
  set means [dict remove [arrivals $clock] {*}$trunk_free]
  set totals [totals $means $early]
  lassign [target $clock $totals] target step delays
  set names {}
  set excess [dict map {point total} $totals {expr {$total - $target}}]
  dict for {group tap} $taps {
    set gates [dict keys [dict filter $parents value $group]]
    if {![llength $gates]} continue
    set least [tcl::mathfunc::min {*}[lmap gate $gates {dict get $excess $gate}]]
    foreach cell [chain $tap A] {
      set delay [dict get $delays $cell]
      if {$least < $delay / 2} break
      lappend names $cell
      set least [expr {$least - $delay}]
      foreach gate $gates {
        dict set excess $gate [expr {[dict get $excess $gate] - $delay}]
      }
    }
  }
  dict for {point total} $totals {
    set late [dict get $excess $point]
    foreach cell [own_pads $point] {
      set delay [dict get $delays $cell]
      if {$late < $delay / 2} break
      lappend names $cell
      set late [expr {$late - $delay}]
    }
  }
  foreach name $names {
    unpad $name
  }
  puts "Clock trunk: [llength $names] delay cells removed"
  return [llength $names]
}

# The cell's load goes back onto its input net, which keeps its routing
# rule. remove_buffers may keep the output net instead, and crashed the
# incremental global router.
proc trunk::unpad {name} {
  set cell [[ord::get_db_block] findInst $name]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

proc trunk::balance {clock master rounds parasitics {early {}}} {
  variable points
  variable parents
  variable taps
  global trunk_free
  set means [arrivals $clock]
  puts "Arrivals before balancing"
  report $means
  set means [dict remove $means {*}$trunk_free]

  lassign [target $clock [totals $means $early]] target first_step delays

  # What one buffer adds differs from point to point, with the load that the
  # chain drives, so each point keeps its own measure. Rounds short of the
  # last stop below the target, and only the last one rounds.
  set steps [dict map {point corners} $means {set first_step}]
  for {set round 0} {$round < $rounds} {incr round} {
    set totals [totals $means $early]
    set rounding [expr {$round == $rounds - 1 ? 0.5 : 0.0}]
    set counts [dict map {point total} $totals {
      expr {max(0, int(($target - $total) / [dict get $steps $point] + $rounding))}
    }]
    set shared [dict create]
    dict for {point parent} $parents {
      if {![dict exists $counts $point]} continue
      set count [dict get $counts $point]
      if {![dict exists $shared $parent] || $count < [dict get $shared $parent]} {
        dict set shared $parent $count
      }
    }
    # In the global-route stage the balance runs inside the router's
    # incremental round, where inserting a cell while the parasitics come
    # from global routes stops with EST-0104 (inconsistent parasitics
    # state). The cells go in on placement estimates; the round is then
    # closed, so that their nets are routed before the estimate from global
    # routes, and opened again for the next round.
    if {$parasitics eq "global_routing"} {
      estimate_parasitics -placement
    }
    set at_taps 0
    dict for {parent count} $shared {
      pad [dict get $taps $parent] A $count $master
      incr at_taps $count
    }
    set at_points 0
    dict for {point count} $counts {
      if {[dict exists $parents $point]} {
        set count [expr {$count - [dict get $shared [dict get $parents $point]]}]
      }
      if {$count <= 0} continue
      pad {*}[dict get $points $point] $count $master
      incr at_points $count
    }
    if {!($at_taps + $at_points)} continue
    if {$parasitics eq "global_routing"} {
      global out
      global_route -end_incremental -congestion_report_file $out/reports/congestion_trunk.rpt
      estimate_parasitics -global_routing
      global_route -start_incremental -congestion_report_file $out/reports/congestion_trunk.rpt
    } else {
      estimate_parasitics -$parasitics
    }
    set before [dict map {point corners} $means {tcl::mathop::+ {*}[dict values $corners]}]
    set means [dict remove [arrivals $clock] {*}$trunk_free]
    puts "Arrivals after round [expr {$round + 1}] ($at_taps buffers ahead of gated taps, $at_points ahead of points)"
    report $means
    dict for {point count} $counts {
      if {$count > 0 && [dict exists $means $point]} {
        set gain [expr {([tcl::mathop::+ {*}[dict values [dict get $means $point]]] - [dict get $before $point]) / $count}]
        if {$gain < 0.08e-9 || $gain > 0.4e-9} {
          puts [format "  %s: %d buffers added %.3f ns, kept at %.3f ns a buffer" $point $count \
            [expr {$gain * $count * 1e9}] [expr {[dict get $steps $point] * 1e9}]]
          continue
        }
        dict set steps $point $gain
      }
    }
    set gains [dict values $steps]
    puts [format "  one buffer adds %.3f to %.3f ns over both corners" \
      [expr {[tcl::mathfunc::min {*}$gains] * 1e9}] [expr {[tcl::mathfunc::max {*}$gains] * 1e9}]]
  }
}
set ::trunk::delay_index 0
if {![info exists ::trunk_free]} {
  set ::trunk_free {}
}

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
    if {![string match *_gated* $group]} {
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
