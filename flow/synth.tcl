# Synthesis to IHP cells at the slow corner

yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/platform.tcl
source flow/$level/config.tcl
if {[info exists ::env(FILE_LIST)] && $::env(FILE_LIST) ne ""} {
  set file_list $::env(FILE_LIST)
}
file mkdir $out/reports

# Sources
set sources {}
foreach list_file $file_list {
  set list_dir [file dirname $list_file]
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq "" || [string match "+*" $line] || [string match "-*" $line]} continue
    if {![file exists $line]} {
      if {![file exists $list_dir/$line]} {
        error "$list_file names $line, which is not there"
      }
      set line $list_dir/$line
    }
    if {$line ni $sources} {
      lappend sources $line
    }
  }
  close $handle
}

# Kit cells and SRAMs as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib [sram_views [concat $sram_masters $block_masters] slow] {
  read_liberty -lib $lib
}

set slang_args [list --top $design --ignore-assertions]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# slang hands generate variables of a black box to its instances as
# parameters, which the netlist readers downstream refuse.
foreach module $blackbox_modules {
  set cells [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells]] {
    if {![string match "*parameter*" $name]} {
      setparam -unset $name t:$module
    }
  }
}
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module
}

# Registers that must stay apart even where they hold the same value, such
# as the pipeline stage above each partition
yosys proc
foreach pattern $keep_registers {
  select -set kept w:$pattern %ci1 t:\$*dff* %i
  setattr -set keep 1 @kept
  select -clear
}

# Generic synthesis
# Booth multipliers and Kogge-Stone carry trees, since the ripple carries
# that the default map gives are too slow for the wide counters and the
# rho multiply at the slow corner.
set fast_carry $platform_dir/../common/lcu_kogge_stone.v
synth -top $design -flatten -booth -extra-map $fast_carry -run :fine
synth -top $design -flatten -booth -extra-map $fast_carry -run fine:check
chformal -remove
opt -purge

# Registers keep the names that equivalence and scan reports use
yosys rename -wire t:*DFF*

# Mapping
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# ABC maps with the area script minus its buffering step, which is what
# ORFS gets by removing ABC's buffers afterwards. Repair buffers come from
# OpenROAD once the cells are placed.
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -script flow/abc.script -liberty $cell_lib(slow) {*}$dont_use_args \
  -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $out/reports/synth_check.txt check
set stat_args [list -liberty $cell_lib(slow)]
foreach lib [sram_views $sram_masters slow] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
