# Bad input for the setup gate (flow/setup_gate.tcl): every cell that drives a
# pin on the worst path of group clk in func at the slow corner is swapped to
# its weakest drive (size _1), and the copy is written as bad.odb in OUT.
# Run by tests/setup_gate/run.sh.

source flow/open.tcl
read_liberty $cell_lib(slow)
foreach lib [sram_views $sram_masters slow] { read_liberty $lib }
foreach block $hard_blocks { read_liberty [block_view $block lib slow] }
read_db $out/5_4_fix.odb
read_spef $out/5_4_fix_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -path_group clk] 0]
puts "worst clk path slack [get_property $path slack] to [get_full_name [get_property $path endpoint]]"
set swapped 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size] && $size > 1} {
    set weak [[ord::get_db] findMaster ${base}_1]
    if {$weak ne "NULL"} {
      puts "bad input: [$inst getName] $master -> ${base}_1"
      $inst swapMaster $weak
      incr swapped
    }
  }
}
puts "swapped $swapped"
write_db $out/bad.odb
