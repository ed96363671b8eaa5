# Detailed route, from the global-route checkpoint

source flow/open.tcl
set ::clock_tree_built 1
open_checkpoint 5_1_grt
file mkdir $out/reports

proc report_corners {title} {
  puts "$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "  %-4s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check $worst $total]
    }
  }
}

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer

# Detailed route
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/reports/route_antenna.rpt
save_checkpoint 5_2_route

# Reports
# Extraction drops the router's patches, and the timer sees its parasitics
# only once they are read back from SPEF, so they come from a session of
# their own after the checkpoint, as for the ECO.
set ::env(CHECKPOINT) 5_2_route
exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $out/5_2_route_slow.spef
read_spef -corner fast $out/5_2_route_fast.spef
report_corners "After detailed route, extracted"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $out/reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_electrical.txt
report_stage_slack route 5_2_route $out/5_2_route
