# Final: sign-off DEF, netlist, parasitics, constraints and abstract of the routed block

source flow/settings/common.tcl

set ::clock_tree_built 1
load_checkpoint 6_eco
check_spares $result_dir/spare_cells.txt
set view_dir $result_dir/views
file mkdir $view_dir $report_dir

write_def $result_dir/final.def
# The timing views and mode constraints read this copy, so they follow whichever checkpoint is loaded above.
write_db $result_dir/6_final.odb
write_verilog -remove_cells [list $tap_master FILLER*] $view_dir/$design.v
write_abstract_lef $view_dir/$design.lef

# Parasitics from the platform's extraction rules
# Shorts that the router leaves are in its DRC report and fail sign-off; the views are written even so.
extract_parasitics -ext_model_file $RCX_RULES
write_spef $view_dir/$design.spef
read_spef $view_dir/$design.spef
write_sdc $view_dir/$design.sdc

report_corners $report_dir/6_final.txt
