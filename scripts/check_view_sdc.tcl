# Reads one hand-off SDC in OpenSTA on the hand-off netlist and parasitics

set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set mode $::env(MODE)
source flow/platform.tcl
source flow/$level/config.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Views of this corner only
read_liberty $cell_lib($corner)
foreach lib [sram_views $sram_masters $corner] {
  read_liberty $lib
}
foreach block $hard_blocks {
  read_liberty [file dirname $handoff]/$block/${block}_$corner.lib
}
read_verilog $handoff/$level.v
link_design $level
read_spef $handoff/${level}_$corner.spef

# The SDC must stand alone: it sources nothing, and any warning, such as a
# name that the netlist lacks, fails the check.
set sdc $handoff/${level}_${mode}_$corner.sdc
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text] || [regexp {mean_clock_arrival|at_mean_arrival} $text]} {
  stop "$sdc sources other files"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed || [regexp -nocase {warning|error} $log]} {
  stop "$sdc does not read cleanly: $message"
}

# Slack as a reader of the views sees it
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "SDC CHECK PASS $sdc"
