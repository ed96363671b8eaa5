# Flat timing of lde_top with its four lde_vote netlists, one mode and corner a session

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
if {$mode ni {func mbist shift} || $corner ni {slow fast}} {
  puts "FAIL: FLAT_MODE is func, mbist or shift and FLAT_CORNER is slow or fast, not $mode and $corner"
  exit 1
}
set out [setting FLAT_OUT build/own/flat]/$mode/$corner
set path_count [setting FLAT_PATHS 5]
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
file delete -force $out
file mkdir $out

set failures {}
set counts [dict create]

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc figure {name value} {
  dict set ::counts $name $value
}

# Summary row, verdict line and exit status
proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set columns {setup_wns setup_tns setup_count hold_wns hold_tns hold_count
    port_setup port_hold clock_checks limits unannotated unconstrained stopped warnings}
  set row [list $::mode $::corner]
  foreach column $columns {
    lappend row [expr {[dict exists $::counts $column] ? [dict get $::counts $column] : "-"}]
  }
  lappend row $verdict
  set file [open $::out/summary.tsv w]
  puts $file [join [concat mode corner $columns verdict] \t]
  puts $file [join $row \t]
  close $file
  set file [open $::out/failures.txt w]
  puts -nonewline $file [join [concat $::failures {{}}] \n]
  close $file
  puts "FLAT TIMING $verdict $::mode $::corner"
  exit [expr {$verdict ne "PASS"}]
}

# Run a step with its report output captured and echoed. Any warning or error
# from the tools fails the run, because a name that the SDC or the SPEF cannot
# find leaves part of the design untimed.
proc watched {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$warnings} {
    regexp -line {^(?:Warning|Error).*$} $text first
    fail "$step: $warnings warnings or errors, the first: $first"
  }
  dict incr ::counts warnings $warnings
  if {$code} {
    fail "$step: $message"
    finish
  }
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

proc write_text {name text} {
  set file [open $::out/$name w]
  puts -nonewline $file $text
  close $file
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc slack_text {value} {
  if {![finite $value]} {
    return INF
  }
  return [format %.3f $value]
}

proc file_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# Inputs
set library_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

# Cell views
# The flow's platform file names the views, so that we time with the same
# cell Liberty as the flow and sign-off. The kit's own copy under
# libs.ref is a later revision with capacitance ranges and other tables, and
# it moved the top's worst setup path by 0.37 ns (run T7).
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the flow's cell views cannot be found"
  finish
}
source flow/platform.tcl
set libraries [concat $cell_lib($corner) \
  [sram_views {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} $corner]]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/lde_top/layout/final.v]
set vote_netlist [setting FLAT_VOTE_NETLIST build/signoff/lde_vote/layout/final.v]
set top_spef [setting FLAT_TOP_PARASITICS build/signoff/lde_top/parasitics]/$library_corner.spef
set vote_spef [setting FLAT_VOTE_PARASITICS build/signoff/lde_vote/parasitics]/$library_corner.spef
set top_sdc constraints/lde_top/$mode.sdc
set vote_sdc constraints/lde_vote/$mode.sdc
set vote_clocks constraints/lde_vote/clocks.sdc

set inputs [concat $libraries $top_netlist $vote_netlist $top_sdc $vote_sdc $vote_clocks]
if {!$no_spef} {
  lappend inputs $top_spef $vote_spef
}
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}
if {[llength $failures]} {
  finish
}
puts "Flat timing, mode $mode, corner $library_corner"
puts "  top netlist       $top_netlist"
puts "  partition netlist $vote_netlist"
if {$no_spef} {
  puts ""
  puts "******************************************************************"
  puts "* FLAT_NO_SPEF=1: no parasitics. Development only, NOT SIGN-OFF. *"
  puts "******************************************************************"
  puts ""
  fail "no parasitics were read (FLAT_NO_SPEF=1)"
} else {
  puts "  top SPEF          $top_spef"
  puts "  partition SPEF    $vote_spef"
}

# Libraries and netlists
watched liberty {
  foreach library $libraries {
    read_liberty $library
  }
}
watched netlist {
  read_verilog $vote_netlist
  read_verilog $top_netlist
  link_design lde_top
}

set partitions {}
foreach cell [get_cells -quiet -filter "ref_name == lde_vote" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
puts "Partitions: $partitions"
if {[llength $partitions] != 4} {
  fail "expected four lde_vote instances in the top netlist, found [llength $partitions]"
  finish
}

# Parasitics
# The top goes first. Each partition's port nets are joined to the top's
# networks at the boundary pins, and a later read of the top would replace
# those networks.
if {!$no_spef} {
  watched parasitics {
    read_spef $top_spef
    foreach partition $partitions {
      read_spef -path $partition $vote_spef
    }
  }
}

# Constraints
# at_mean_arrival puts the port budgets on the built tree only when it is
# told that the tree exists.
set ::clock_tree_built 1

# Port delays that count from a reference pin
# Only these move with the reference, so we note them as the SDC sets them.
set referenced {}
foreach command {set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command ::sta::flat_$command
  proc ::sta::$command {pin args} [format {
    if {[lindex $args 3] ne "NULL"} {
      dict set ::referenced $pin 1
    }
    ::sta::flat_%s $pin {*}$args
  } $command]
}

watched constraints {
  source $top_sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Clock gates held open by their test enable
# OpenSTA finds a gate's output from its clock and enable pins alone and
# ignores SCE. Where SCE is held at 1 the cell passes the clock whatever GATE
# is, so we hold GATE at 1 as well. In shift this reopens the east skid gate
# of g_part[3], which the tie on its vout_ready would otherwise stop, and its
# 20 scan flops are timed.
set opened {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_*" *] {
  set name [get_full_name $cell]
  if {[sta::pin_sim_logic_value [get_pins $name/SCE]] eq "1" &&
      [sta::pin_sim_logic_value [get_pins $name/GCLK]] in {0 1}} {
    lappend opened $name
  }
}
# Each override draws warning 1521 for the propagated value that it
# replaces, here and again in check_setup.
proc override_warning {line} {
  return [expr {[regexp {^Warning 1521: propagated logic value 0 differs from constraint value of 1 on pin (\S+)/GATE\.$} $line -> name] &&
    $name in $::opened}]
}
if {[llength $opened]} {
  set text [captured {
    foreach name $opened {
      set_case_analysis 1 [get_pins $name/GATE]
    }
  }]
  foreach line [split [string trim $text] \n] {
    if {$line ne "" && ![override_warning $line]} {
      fail "opening the clock gates: $line"
    }
  }
  puts "Clock gates opened by SCE: [join $opened {, }]"
}

# Annotation
# Only loaded nets count. An unused input bit (axil_araddr[0], say) has no
# wire, so the extractor writes no net for it.
proc loaded {name} {
  set port [get_ports -quiet $name]
  set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins -quiet $name]}]
  if {$pin eq ""} {
    puts "note: driver $name from the annotation report was not found, so it counts as loaded"
    return 1
  }
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ![$other is_hierarchical] && [$other is_load]} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

if {!$no_spef} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  write_text annotation.rpt $text
  set section ""
  set totals [dict create]
  set listed [dict create unannotated 0 partial 0 unloaded 0]
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set totals $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set totals $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      if {$section eq "unannotated" && ![loaded $name]} {
        dict incr listed unloaded
      } else {
        dict incr listed $section
      }
    }
  }
  if {![dict exists $totals unannotated] || ![dict exists $totals partial] ||
      [dict get $totals unannotated] != [dict get $listed unannotated] + [dict get $listed unloaded] ||
      [dict get $totals partial] != [dict get $listed partial]} {
    fail "report_parasitic_annotation was not understood; see $out/annotation.rpt"
  }
  set missing [expr {[dict get $listed unannotated] + [dict get $listed partial]}]
  figure unannotated $missing
  puts "Annotation: [dict get $listed unannotated] loaded drivers without parasitics,\
    [dict get $listed partial] partly annotated, [dict get $listed unloaded] without loads"
  if {$missing} {
    fail "[dict get $listed unannotated] unannotated and [dict get $listed partial] partially annotated loaded drivers; see $out/annotation.rpt"
  }
}

# Constraint coverage
# An unconstrained endpoint passes only when every startpoint in its fan-in
# is a constant or a register behind a clock gate whose enable the constants
# hold low, because its data then never changes. In func and mbist the tie on
# vout_ready of g_part[3] stops the east skid gate, and the scan inputs
# behind those 20 flops are such endpoints. A clock stopped in any other way,
# at its port for example, still fails.
proc leaf_driver {pin} {
  set found ""
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_hierarchical] && ![$other is_top_level_port] && [$other is_driver]} {
      set found $other
    }
  }
  $iterator finish
  return $found
}

# The clock gate that drives a clock pin through buffers and inverters
proc gate_behind {pin} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [leaf_driver $pin]
    if {$driver eq ""} {
      return ""
    }
    set instance [$driver instance]
    if {[string match sg13g2_slgcp_* [get_name [$instance cell]]]} {
      return [get_full_name $instance]
    }
    set inputs {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load]} {
        lappend inputs $other
      }
    }
    $pins finish
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

proc stopped_register {pin} {
  set clock_pin ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set clock_pin [$edge from_pin]
    }
  }
  $edges finish
  if {$clock_pin eq "" || [sta::pin_sim_logic_value $clock_pin] ni {0 1}} {
    return 0
  }
  set gate [gate_behind $clock_pin]
  return [expr {$gate ne "" && [sta::pin_sim_logic_value [get_pins $gate/GATE]] eq "0"}]
}

proc stopped_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set starts [get_fanin -to $pin -flat -startpoints_only]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[sta::pin_sim_logic_value $start] ni {0 1} && ![stopped_register $start]} {
      return 0
    }
  }
  return 1
}

set text [captured {check_setup -verbose}]
write_text check_setup.rpt $text
set unconstrained 0
set unconstrained_pins {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoint} $line -> unconstrained]} {
    set section unconstrained
  } elseif {[override_warning $line]} {
    set section ""
  } elseif {[regexp {^Warning} $line]} {
    set section other
    fail "check_setup: $line"
  } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained_pins $name
  }
}
if {[llength $unconstrained_pins] != $unconstrained} {
  fail "check_setup gave $unconstrained unconstrained endpoints and listed [llength $unconstrained_pins]; see $out/check_setup.rpt"
}
set stopped {}
set open {}
foreach name $unconstrained_pins {
  if {[stopped_endpoint $name]} {
    lappend stopped $name
  } else {
    lappend open $name
  }
}
write_text stopped.txt [join [concat $stopped {{}}] \n]
figure unconstrained [llength $open]
figure stopped [llength $stopped]
if {[llength $stopped]} {
  puts "note: [llength $stopped] unconstrained endpoints are fed only by registers behind a clock gate held off; see $out/stopped.txt"
}
if {[llength $open]} {
  fail "check_setup: [llength $open] unconstrained endpoints, the first [lindex $open 0]; see $out/check_setup.rpt"
}
if {[string trim $text] ne "" && ![regexp {^Warning} [string trim $text]]} {
  fail "check_setup printed lines that were not understood; see $out/check_setup.rpt"
}

# Shorted nets
# A driver that the netlist writer left on a dangling net named like a port
# is joined to that port's net when the Verilog is read back.
proc leaf_drivers {pin} {
  set drivers {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_hierarchical] && [$other is_driver]} {
      lappend drivers [get_full_name $other]
    }
  }
  $iterator finish
  return $drivers
}
set boundary_pins {}
foreach port [get_ports *] {
  lappend boundary_pins [sta::get_port_pin $port]
}
foreach partition $partitions {
  lappend boundary_pins {*}[get_pins $partition/*]
}
foreach pin $boundary_pins {
  set drivers [leaf_drivers $pin]
  if {[llength $drivers] > 1} {
    fail "[get_full_name $pin] is on a net with [llength $drivers] drivers: [join $drivers {, }]"
  }
}

# Slack
figure setup_wns [slack_text [worst_slack -max]]
figure setup_tns [format %.3f [total_negative_slack -max]]
figure setup_count [sta::endpoint_violation_count max]
figure hold_wns [slack_text [worst_slack -min]]
figure hold_tns [format %.3f [total_negative_slack -min]]
figure hold_count [sta::endpoint_violation_count min]
if {[dict get $counts setup_count] || [worst_slack -max] < 0} {
  fail "setup: worst slack [dict get $counts setup_wns] ns, [dict get $counts setup_count] endpoints"
}
if {[dict get $counts hold_count] || [worst_slack -min] < 0} {
  fail "hold: worst slack [dict get $counts hold_wns] ns, [dict get $counts hold_count] endpoints"
}

set text [captured {report_check_types -min_pulse_width -min_period -violators}]
write_text clock_checks.rpt $text
figure clock_checks [regexp -all {VIOLATED} $text]
if {[dict get $counts clock_checks]} {
  fail "[dict get $counts clock_checks] pulse width or period violations; see $out/clock_checks.rpt"
}

# Electrical limits
# Antenna diodes count as capacitance and not as fanout, as in sign-off, so
# each fanout violation is counted again without loads on cells whose view
# has no output. The timer counts a diode as a load, and the top's diodes put
# 52 of them on one net of run T7.
proc has_output {instance} {
  if {[$instance liberty_cell] eq "NULL"} {
    return 1
  }
  set found 0
  set ports [[$instance cell] port_iterator]
  while {[$ports has_next]} {
    set view [[$ports next] liberty_port]
    if {$view ne "NULL" && [sta::liberty_port_direction $view] in {output tristate bidirect}} {
      set found 1
    }
  }
  $ports finish
  return $found
}

proc fanout_without_diodes {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ![$other is_hierarchical] && [$other is_load] &&
        ([$other is_top_level_port] || [has_output [$other instance]])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

set text [captured {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
write_text limits.rpt $text
set section ""
set limit_count 0
set file [open $out/fanout.tsv w]
puts $file [join {pin limit fanout fanout_without_diodes} \t]
foreach line [split $text \n] {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
    continue
  }
  if {![regexp {VIOLATED} $line]} {
    continue
  }
  if {$section ne "fanout"} {
    incr limit_count
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name limit fanout]} {
    fail "fanout line not understood: $line"
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    fail "fanout violation on $name, which was not found"
    continue
  }
  set loads [fanout_without_diodes $pin]
  puts $file [join [list $name $limit $fanout $loads] \t]
  incr limit_count [expr {$loads > $limit}]
}
close $file
figure limits $limit_count
if {$limit_count} {
  fail "$limit_count slew, capacitance or fanout violations; see $out/limits.rpt and $out/fanout.tsv"
}

# Worst paths
set fields {slew capacitance fanout input_pin}
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -fields $fields -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -fields $fields -digits 3 > $out/hold.rpt

# Clock arrival by level
# The mean of at_mean_arrival in the SDC takes every register that the timer sees. Flat,
# that is the partitions' flops and the SRAMs as well, while the top's own
# sign-off reads the partitions and SRAMs as macros and takes the top's flops
# alone. We measure both and move each port path by the difference below.
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

set latencies [::clock_arrival::latencies]
set groups [dict create]
set means [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set cell [[[$pin instance] cell] name]
    set kind [expr {[string match RM_IHPSG13_* $cell] ? "SRAM" : "flops"}]
    dict lappend groups [list $clock [level_of $pin] $kind] [lindex [dict values $corners] 0]
  }
}

set file [open $out/clock_arrival.tsv w]
puts $file [join {clock level kind clock_pins mean_ns earliest_ns latest_ns} \t]
foreach key [lsort [dict keys $groups]] {
  set times [dict get $groups $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [join [list {*}$key [llength $times] [ns $mean] \
    [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]]] \t]
  dict set means {*}$key $mean
}
close $file

set offsets [dict create]
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  if {![dict exists $means $clock top flops]} {
    fail "clock $clock reaches no flop of the top, so its ports have no reference"
    continue
  }
  set reference [lindex [dict values [dict get $latencies $clock $pin]] 0]
  set offset [expr {$reference - [dict get $means $clock top flops]}]
  dict set offsets $clock $offset
  puts "Port reference for $clock: [get_full_name $pin] at [ns $reference] ns,\
    [ns $offset] ns from the mean of the top's flops"
}

# Port paths against the top's reference
# An input delay counts from the reference pin's arrival, so a reference that
# is later than the top's mean makes the input later by the offset: setup
# slack grows by it and hold slack shrinks. Output delays go the other way.

# Clock of a port's delay, launching at an input and capturing at an output
proc port_clock {port direction} {
  if {$direction eq "output"} {
    foreach path_end [find_timing_paths -to $port -path_delay max] {
      return [get_name [$path_end target_clk]]
    }
    return ""
  }
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set path [sta::vertex_worst_slack_path $vertex max]
  if {$path ne "NULL" && [regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock]} {
    return $clock
  }
  return ""
}

set file [open $out/ports.tsv w]
puts $file [join {port direction clock offset_ns setup_ns hold_ns setup_at_top_ns hold_at_top_ns note} \t]
set port_setup 1e30
set port_hold 1e30
foreach {direction ports sign} [list input [all_inputs] 1 output [all_outputs] -1] {
  foreach port $ports {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]

    # Ports without a budget
    # A clock port's slack is that of every path that it clocks, which the
    # slack check already holds. A port held at a constant starts or ends no
    # path, yet the timer still gives an input a slack from its delay
    # (scan_en read -10.752 ns in func on run T7), so both are listed and
    # skipped.
    if {[sta::is_clock $pin]} {
      puts $file [join [list $name $direction - - - - - - "clock port"] \t]
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      puts $file [join [list $name $direction - - - - - - "held at $value"] \t]
      continue
    }

    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![finite $setup] && ![finite $hold]} {
      continue
    }
    set clock [port_clock $port $direction]
    set offset 0.0
    if {[dict exists $referenced $pin] && [dict exists $offsets $clock]} {
      set offset [sta::time_sta_ui [dict get $offsets $clock]]
    }
    set row [list $name $direction $clock [format %.3f $offset] [slack_text $setup] [slack_text $hold]]
    if {[finite $setup]} {
      set setup [expr {$setup + $sign * $offset}]
      set port_setup [expr {min($port_setup, $setup)}]
    }
    if {[finite $hold]} {
      set hold [expr {$hold - $sign * $offset}]
      set port_hold [expr {min($port_hold, $hold)}]
    }
    lappend row [slack_text $setup] [slack_text $hold] -
    puts $file [join $row \t]
  }
}
close $file
figure port_setup [slack_text $port_setup]
figure port_hold [slack_text $port_hold]
if {$port_setup < 0 || $port_hold < 0} {
  fail "port paths against the top's reference: setup [slack_text $port_setup] ns, hold [slack_text $port_hold] ns; see $out/ports.tsv"
}

# Partition budgets
# Each partition was signed off with its ports at fixed times after the mean
# clock arrival at its own flops. Here we read the real times at every
# boundary pin against that mean. The wire that crosses the boundary counts
# to the outside, so an input is read at its first cell inside the partition
# and an output at its last.
set text [file_text $vote_sdc]
if {![regexp {array set budget \{([^\}]*)\}} $text -> vote_budgets] ||
    ![regexp {array set period \{clk ([0-9.]+)\}} $text -> vote_period]} {
  fail "no budget or period found in $vote_sdc"
  finish
}
set vote_budget [lindex $vote_budgets 1]
foreach {group value} $vote_budgets {
  if {$value != $vote_budget} {
    fail "the partition's budgets differ by port group ($vote_budgets), which this table does not follow"
    finish
  }
}
set text [file_text $vote_clocks]
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> setup_uncertainty] ||
    ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> hold_uncertainty]} {
  fail "no clock uncertainty found in $vote_clocks"
  finish
}
set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $vote_period) > 1e-3} {
  fail "clk is $clock_period ns at the top and $vote_period ns in the partition's $mode constraints"
}

proc boundary_cells {pin partition direction} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || [string first $partition/ [get_full_name $other]] != 0} {
      continue
    }
    if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

# Latest or earliest data arrival at a pin: {clock seconds-after-its-edge}
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge]} {
    return {}
  }
  set clock_object [sta::find_clock $clock]
  if {$clock_object eq "NULL"} {
    return {}
  }
  set edge_time [$clock_object time [expr {$edge eq "^" ? "rise" : "fall"}]]
  return [list $clock [expr {[$path arrival] - $edge_time}]]
}

set limits [dict create \
  input [list $vote_budget 0.0] \
  output [list [expr {$clock_period - $vote_budget - $setup_uncertainty}] $hold_uncertainty]]
set file [open $out/boundary.tsv w]
puts $file [join {partition pin direction clock late_ns late_limit_ns early_ns early_limit_ns setup_slack_ns hold_slack_ns} \t]
set over 0
foreach partition $partitions {
  if {![dict exists $means clk $partition flops]} {
    fail "clk reaches no flop in $partition"
    continue
  }
  set mean [dict get $means clk $partition flops]
  foreach pin [get_pins $partition/*] {
    set direction [get_property $pin direction]
    set cells [boundary_cells $pin $partition $direction]
    if {[llength $cells] == 0 || [sta::is_clock [lindex $cells 0]]} {
      continue
    }
    set late {}
    set early {}
    set launch {}
    set setup 1e30
    set hold 1e30
    foreach cell $cells {
      lassign [arrival $cell max] clock time
      if {$clock ne "" && ($late eq "" || $time > $late)} {
        set late $time
        set launch $clock
      }
      lassign [arrival $cell min] clock time
      if {$clock ne "" && ($early eq "" || $time < $early)} {
        set early $time
      }
      set value [get_property $cell slack_max]
      if {[finite $value]} {
        set setup [expr {min($setup, $value)}]
      }
      set value [get_property $cell slack_min]
      if {[finite $value]} {
        set hold [expr {min($hold, $value)}]
      }
    }
    if {$late eq "" && $early eq ""} {
      continue
    }
    lassign [dict get $limits $direction] late_limit early_limit
    set row [list $partition [$pin port_name] $direction $launch]
    if {$late ne ""} {
      set late [sta::time_sta_ui [expr {$late - $mean}]]
      incr over [expr {$late > $late_limit}]
      lappend row [format %.3f $late]
    } else {
      lappend row -
    }
    lappend row [format %.3f $late_limit]
    if {$early ne ""} {
      set early [sta::time_sta_ui [expr {$early - $mean}]]
      incr over [expr {$early < $early_limit}]
      lappend row [format %.3f $early]
    } else {
      lappend row -
    }
    lappend row [format %.3f $early_limit] [slack_text $setup] [slack_text $hold]
    puts $file [join $row \t]
  }
}
close $file
if {$over} {
  puts "note: $over boundary times fall outside the partition's own budget; see $out/boundary.tsv"
}

# Paths across the boundaries
foreach partition $partitions {
  set inward {}
  set outward {}
  foreach pin [get_pins $partition/*] {
    set direction [get_property $pin direction]
    set cells [boundary_cells $pin $partition $direction]
    if {[llength $cells] == 0 || [sta::is_clock [lindex $cells 0]]} {
      continue
    }
    if {$direction eq "input"} {
      lappend inward $pin
    } else {
      lappend outward $pin
    }
  }
  foreach {name through} [list into $inward out_of $outward] {
    foreach {side delay} {setup max hold min} {
      set file [open $out/boundary_$side.rpt a]
      puts $file "\n=== $name $partition"
      close $file
      report_checks -through $through -path_delay $delay -group_path_count $path_count \
        -endpoint_path_count 1 -fields $fields -digits 3 >> $out/boundary_$side.rpt
    }
  }
}

finish
