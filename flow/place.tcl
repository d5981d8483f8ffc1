# Placement: scan swap, global placement, scan stitch, repair, spare cells, detailed placement

source flow/settings/common.tcl
source flow/settings/place.tcl

load_checkpoint 2_pdn
source flow/scan_swap.tcl

# Root clock gates at the clock entry
# The bank, swap, cache and queue gates sit in the rows nearest the core_clk pin before global placement,
# so that the tree spends its insertion delay behind them and not on the way to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_y [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2}]
set gate_x [expr {[[$block getCoreArea] xMin] + round($root_gate_inset * $dbu)}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  if {[[$row getBBox] xMin] > $gate_x || [[$row getBBox] xMax] < $gate_x + 2 * $dbu} {
    continue
  }
  list [expr {abs([[$row getBBox] yMin] - $clock_y)}] $row
}]]
foreach gate $root_gates entry [lrange $rows 0 [expr {[llength $root_gates] - 1}]] {
  set inst [$block findInst $gate.u_icg]
  if {$inst eq "NULL"} {
    error "no clock gate $gate.u_icg"
  }
  set row [lindex $entry 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $gate_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# A first placement gives the chains their order
global_placement -density $place_density
source flow/scan_stitch.tcl

# The scan ports take the clock of their chain from the constraints
read_constraints $sdc_file

global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out clock inputs and inputs that are constant under case analysis, so the
# rest get a buffer here. Each port then drives or is driven by one buffer, which later sizing
# must keep, so the buffers are marked dont_touch.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  set master [[lindex $cells 0] getMaster]
  if {[llength $cells] != 1 || ![string match $port_buffer_pattern [$master getName]]} {
    if {[$bterm getIoType] ne "INPUT"} {
      error "output [$bterm getName] has no port buffer"
    }
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  }
  lappend port_buffers [[lindex $cells 0] getName]
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"

# Tie cells one per load, and buffer trees for scan_en and other wide nets
foreach tie [list $TIE_HIGH $TIE_LOW] {
  lassign $tie cell pin
  repair_tie_fanout -separation 1.0 [get_lib_pins */$cell/$pin]
}
repair_design
# Logic and pin order stay as synthesized, so that the equivalence check of this netlist stays short
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Spare cells, after the repairs so that tie repair and buffering leave their tie nets as built
source flow/spare_cells.tcl

# The channel's partial blockage is for global placement only: the placement check takes it as
# hard over the taps inside it.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Spare cells stay where legalization put them, and are listed for the hand-off
set spare_list [open $result_dir/spare_cells.txt w]
puts $spare_list "# cell, master, origin x and y (um), orientation"
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts $spare_list [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $spare_list

# Stop on an illegal macro, an open supply pin or an unconstrained endpoint
check_macros
check_supplies
check_constrained $sdc_file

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
