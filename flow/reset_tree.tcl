# Buffer tree under each net that drives the asynchronous clears

# Left to repair_design, the clear net of a few thousand flops becomes
# strings of the smallest buffers, nine deep on the partition's test bypass.
# Here the clears are split by location into groups of at most the kit's
# fanout, each group gets a buffer at its centre, and the buffers are
# grouped the same way, level by level, up to one root on the original net.
# Every clear then sits the same number of stages from the root.

namespace eval reset_tree {}

proc reset_tree::location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Halves at the median of the wider side, down to 2^depth groups, in an
# order where every run of 2^k groups covers one region
proc reset_tree::halves {points depth} {
  if {$depth == 0 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [halves [lrange $sorted $half end] [expr {$depth - 1}]]]
}

proc reset_tree::centre {points} {
  set count [llength $points]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A buffer centred on its loads, which move to its output
proc reset_tree::buffer {name master loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  lassign [centre $loads] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  set input [$inst findITerm A]
  return [list {*}[location $input] $input]
}

# Nets with more than min_sinks clear pins
proc reset_tree::nets {pins min_sinks} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in $pins} {
        incr count
      }
    }
    if {$count > $min_sinks} {
      lappend found $net
    }
  }
  return $found
}

# cells names the buffer of each level from the leaves up, and the last one
# serves every level above. Runs of fanout groups in the order that halves
# gives share a corner, so each run gets the next level's buffer.
proc reset_tree::build {net prefix fanout cells} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[location $iterm] $iterm]
    }
  }
  set sinks [llength $loads]
  set depth [expr {max(0, int(ceil(log(double($sinks) / $fanout) / log(2))))}]
  set groups [halves $loads $depth]

  set level 0
  set counts {}
  while {1} {
    set master [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set inputs {}
    foreach group $groups {
      lappend inputs [buffer ${prefix}_${level}_[llength $inputs] $master $group]
    }
    lappend counts [llength $inputs]
    if {[llength $inputs] == 1} break
    incr level
    set groups {}
    for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
      lappend groups [lrange $inputs $first [expr {$first + $fanout - 1}]]
    }
  }
  [lindex $inputs 0 2] connect $net
  puts "Reset tree on [$net getName]: $sinks loads, [tcl::mathop::+ {*}$counts] buffers, [join $counts { + }] from the leaves up"
}
