# Where each named gate's driver joins its net, for the antenna ECO's
# targets: for each pin, the layer at which the stricter antenna deck would
# first credit the driver's diffusion (the J of the level's antenna ECO
# settings), the metal charging the gate below it, and the net's layers.
#
# Usage: LEVEL=level OUT=folder CHECKPOINT=name PINS="{inst} pin {inst} pin ..." \
#          THREADS=n openroad -no_splash -exit scripts/antenna_join_probe.tcl
# Writes nothing; fails on an unknown instance or pin, or a net whose driver
# never joins below TopMetal2.
source flow/open.tcl
set ::clock_tree_built 1
open_checkpoint $::env(CHECKPOINT)
source flow/antenna_nets.tcl
set block [ord::get_db_block]
set failures 0
foreach {inst_name pin_name} $::env(PINS) {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name has no connected pin $pin_name"
  }
  set net [$iterm getNet]
  set driver none
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver "[[$other getInst] getName]/[[$other getMTerm] getName] ([[[$other getInst] getMaster] getName])"
    }
  }
  set shapes [net_shapes $net]
  lassign [charge_area $shapes $iterm TopMetal2] charge joined_at
  set gates 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr gates
    }
  }
  puts [format "probe: %s/%s net %s driver %s joins at %s, %.2f um2 charging the gate below it; net um by layer: %s; gates: %d" \
    $inst_name $pin_name [$net getName] $driver $joined_at $charge [layer_lengths $shapes] $gates]
  if {$joined_at eq "none"} {
    incr failures
  }
}
if {$failures} {
  error "$failures nets whose driver joins on no layer below TopMetal2"
}
