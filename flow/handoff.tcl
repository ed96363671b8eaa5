# Hand-off views of one level, one step a session

set level $::env(LEVEL)
set out $::env(OUT)
set checkpoint $::env(CHECKPOINT)
set handoff $::env(HANDOFF)
set step $::env(STEP)
source flow/platform.tcl
source flow/$level/config.tcl
set_thread_count $::env(THREADS)

read_db $out/$checkpoint.odb

# One corner's cells, SRAMs, partition views and parasitics
# A partition is timed by the view from its own hand-off, not by the flow's
# abstract, so that both levels' views come from the handed-off databases.
proc read_corner {corner} {
  global level handoff cell_lib sram_masters hard_blocks
  read_liberty $cell_lib($corner)
  foreach lib [sram_views $sram_masters $corner] {
    read_liberty $lib
  }
  foreach block $hard_blocks {
    read_liberty [file dirname $handoff]/$block/${block}_$corner.lib
  }
  read_spef $handoff/${level}_$corner.spef
}

switch $step {
  layout {
    write_verilog $handoff/$level.v
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

    # Parasitics
    # The kit gives one set of extraction rules, so the slow and fast corners
    # take its capacitance 12% high and low, as the partition's abstract
    # does. Each adjust_rc scales the extracted values, not the last call's.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff/${level}_typ.spef
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $handoff/${level}_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $handoff/${level}_fast.spef
  }

  view {
    set corner $::env(CORNER)
    read_corner $corner
    read_sdc constraints/$level/abstract.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib
  }

  constraints {
    set corner $::env(CORNER)
    set mode $::env(MODE)
    read_corner $corner

    # Port references are taken on the built tree at this corner alone, as
    # sign-off takes them.
    set ::clock_tree_built 1
    read_sdc constraints/$level/$mode.sdc
    write_sdc -no_timestamp $handoff/${level}_${mode}_$corner.sdc

    foreach clock [all_clocks] {
      set name [get_name $clock]
      puts [format "clock_arrival %s %s %s %.3f" $mode $corner $name [mean_clock_arrival $name]]
    }
  }

  default {
    error "unknown STEP $step"
  }
}
