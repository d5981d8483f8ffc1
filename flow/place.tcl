# Placement: scan swap, global placement, scan stitch, repair, detailed placement

source flow/settings/common.tcl
source flow/settings/place.tcl

load_checkpoint 2_pdn
source flow/scan_swap.tcl

# A first placement gives the chains their order
global_placement -density $place_density
source flow/scan_stitch.tcl

# The scan ports take the clock of their chain from the constraints
read_sdc $sdc_file

global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement

# Tie cells one per load, and buffer trees for scan_en and other wide nets
foreach tie [list $TIE_HIGH $TIE_LOW] {
  lassign $tie cell pin
  repair_tie_fanout -separation 1.0 [get_lib_pins */$cell/$pin]
}
repair_design
# Logic and pin order stay as synthesized, so that the equivalence check of this netlist stays short
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# The channel's partial blockage is for global placement only: the placement check takes it as
# hard over the taps inside it.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_checkpoint 3_place
write_verilog -remove_cells [list $tap_master] $result_dir/3_place.v

# Reports at the slow corner
file mkdir $report_dir
file delete $report_dir/3_place.txt
foreach command {
  {report_worst_slack -max}
  report_wns
  report_tns
  report_design_area
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -append -file $report_dir/3_place.txt $command
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/3_place_paths.txt

source flow/density_report.tcl
