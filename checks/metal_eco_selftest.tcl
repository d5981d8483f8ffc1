# Metal-only ECO scripts on a routed database, with a change that alters no function

source flow/settings/common.tcl
source flow/settings/metal_eco.tcl
source flow/metal_eco.tcl

read_libraries
read_db $metal_eco_start
set block [ord::get_db_block]
file mkdir $report_dir
metal_eco::read_spares $metal_eco_spares

# Two spare buffers near the middle of the core
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set driver [metal_eco::take_spare BUF* $middle]
set load [metal_eco::take_spare BUF* [metal_eco::center_of $driver]]

# The driver feeds the load, whose output stays open. The driver's input moves from its low tie net
# to the high tie net of the spares beside it, found at a spare NAND, and that net gains only a
# branch from its tie cell. No function of the design changes.
set chain [metal_eco::new_net metal_eco_selftest]
metal_eco::reconnect [$driver findITerm Y] $chain
metal_eco::reconnect [$load findITerm A] $chain

set nand [metal_eco::take_spare NAND2* [metal_eco::center_of $driver]]
set high [[$nand findITerm A] getNet]
if {$high eq [[$driver findITerm A] getNet]} {
  error "metal eco self-test: the spare NAND's inputs share the buffer's tie net [$high getName]"
}
set tie_pin [metal_eco::driver_of $high]
metal_eco::reconnect [$driver findITerm A] $high
metal_eco::add_branch $high $tie_pin [$driver findITerm A]

metal_eco::record_use $driver "self-test driver" [$high getName] [$chain getName]
metal_eco::record_use $load "self-test load" [$chain getName] {}

# Edited database, scratch copy and routing
metal_eco::clear_wires [metal_eco::routed_nets] $metal_eco_top_level
metal_eco::write_edited $result_dir
metal_eco::hold_other_nets
metal_eco::route_changed $metal_eco_bottom_level $metal_eco_top_level $metal_eco_route_iterations \
  $report_dir/metal_eco_route_drc.rpt
write_def $result_dir/metal_eco_scratch.def
