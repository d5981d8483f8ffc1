# Liberty view of the routed block at one corner, in a session of its own

source flow/settings/common.tcl

set corner [env_or VIEW_CORNER slow]
set view_dir $result_dir/views
read_libraries [list $corner]
read_db $result_dir/6_final.odb
read_spef $view_dir/$design.spef

# The view is of the functional mode, so test_mode and scan_en are held low as sign-off holds them.
unset free_test_pins

# The parent gives its own drivers. A driving cell on the clock port would be counted into every arc
# of the view, so the SDC's driving cells are left out in this session.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Settings of the tool set that make the router's delays those of the sign-off's timer, if it names any
set hook [env_or VIEW_TIMING_HOOK ""]
if {$hook ne ""} {
  source $hook
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
