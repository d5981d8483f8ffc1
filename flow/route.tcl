# Routing: global route, repair on its wires, antennas, detailed route, fill

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/slvt_cap.tcl
source flow/hold_cells.tcl

set ::clock_tree_built 1
load_checkpoint 4_cts $route_corners
file mkdir $report_dir

# Global route
# Without -allow_congestion the router stops with an error when overflow remains, so a route that does
# not converge ends the stage here.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $report_dir/5_global_route.txt

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin
hold_cells_on_list
detailed_placement
hold_slvt_share $SLVT_CAP_PCT
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $report_dir/5_global_route_repaired.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/5_global_route_paths.txt

# Antennas, where the technology has rules
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas
  check_antennas -report_file $report_dir/5_antennas.txt
} else {
  puts "no antenna rules in the technology LEF"
}

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $detailed_route_iterations -output_drc $report_dir/5_route_drc.rpt -verbose 1

# Fill and supplies
# A row gap takes a filler of the implant of the cells beside it, so each fill cell is offered in every
# Vt flavour.
set fillers {}
foreach cell $FILL_CELLS {
  foreach {flavour suffix} [array get VT_SUFFIX] {
    lappend fillers [regsub {_ASAP7_75t_[A-Z]+$} $cell $suffix]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

save_checkpoint 5_route

# Timing on extracted wires
# Shorts that the router leaves are in its DRC report and fail sign-off; the timing is read even so.
# The timer takes an extraction only from a SPEF, and with two corners loaded each needs its own
# read, or the fast corner keeps the slow one's values.
extract_parasitics -ext_model_file $RCX_RULES
write_spef $result_dir/5_route.spef
foreach corner $route_corners {
  read_spef -corner $corner $result_dir/5_route.spef
}
report_corners $report_dir/5_route.txt
foreach command {
  report_design_area
  {report_clock_latency -clock core_clk}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -append -file $report_dir/5_route.txt $command
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/5_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_dir/5_route_paths.txt
