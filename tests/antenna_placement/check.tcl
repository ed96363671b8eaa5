# The antenna ECO's check of placed instances, as flow/eco_antenna.tcl
# writes it, on made-up signatures
#
# The block from the comment "Every instance placed before keeps its
# master" to the line that notes the new diodes is read from the stage and
# run here with placement_signature returning a given list. Each case names
# what the check must say; the test fails when a case's failures differ,
# and when the block can't be found.
set source [open flow/eco_antenna.tcl]
set text [read $source]
close $source
set start [string first "# Every instance placed before keeps its master" $text]
set end [string first {note "  $new_diodes new diodes"} $text]
if {$start < 0 || $end < 0} {
  puts "FAIL the placement check is not in flow/eco_antenna.tcl"
  exit 1
}
set block [string range $text $start [expr {$end + [string length {note "  $new_diodes new diodes"}] - 1}]]
# MUTATE=1 lets any new instance of a diode round through, so that the
# test is seen to fail on a broken check.
if {[info exists ::env(MUTATE)] && $::env(MUTATE) eq "1"} {
  set count [regsub {\[lindex \$line 1\] eq \$antenna_diode} $block 1 block]
  if {$count != 1} {
    puts "FAIL the mutation found nothing to change"
    exit 1
  }
}

proc note {text} {}
set antenna_diode sg13g2_antennanp
set placed_before [lsort {
  {a sg13g2_buf_2 {100 200} R0 PLACED}
  {b sg13g2_inv_1 {300 200} MX PLACED}
  {c sg13g2_sdfrbpq_1 {500 200} R0 PLACED}
}]

# name, diode rounds, signature after, what the failures must match (a
# regular expression; "none" for no failure)
set cases {
  {unchanged 0 {} none}
  {moved 0 {{b sg13g2_inv_1 {300.48 200} MX PLACED}} {^instance b changed}}
  {resized 0 {{a sg13g2_buf_4 {100 200} R0 PLACED}} {^instance a changed}}
  {removed 0 {{c}} {^1 instances removed$}}
  {new_cell 1 {{+ {x sg13g2_buf_1 {700 200} R0 PLACED}}} {^new instance x}}
  {diode_without_rounds 0 {{+ {d sg13g2_antennanp {700 200} R0 PLACED}}} {^new instance d}}
  {diode_of_a_round 1 {{+ {d sg13g2_antennanp {700 200} R0 PLACED}}} none}
}
set bad 0
foreach case $cases {
  lassign $case case_name diode_round edits expected
  # The signature after the edits: a replacement, a removal ({name}) or an
  # addition ({+ line})
  set after {}
  foreach line $placed_before {
    set keep $line
    foreach edit $edits {
      if {[lindex $edit 0] eq [lindex $line 0]} {
        set keep [expr {[llength $edit] == 1 ? "" : $edit}]
      }
    }
    if {$keep ne ""} {
      lappend after $keep
    }
  }
  foreach edit $edits {
    if {[lindex $edit 0] eq "+"} {
      lappend after [lindex $edit 1]
    }
  }
  proc placement_signature {} [list return [lsort $after]]
  set failures {}
  eval $block
  if {$expected eq "none"} {
    set ok [expr {[llength $failures] == 0}]
  } else {
    set ok [expr {[llength $failures] == 1 && [regexp $expected [lindex $failures 0]]}]
  }
  puts [format "%-4s %-22s failures: %s" [expr {$ok ? "ok" : "BAD"}] $case_name [expr {[llength $failures] ? [join $failures {; }] : "none"}]]
  if {!$ok} {
    incr bad
  }
}
if {$bad} {
  puts "FAIL $bad cases of the placement check did not come out as expected"
  exit 1
}
puts "PASS the antenna ECO's placement check catches a moved, resized and removed instance, a new cell and a diode outside a diode round, and passes a diode of a round"
