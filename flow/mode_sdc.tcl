# Constraints of one mode as they apply to the routed block, written out so that they source nothing

source flow/settings/common.tcl

set mode [env_or VIEW_MODE func]
set view_dir $result_dir/views
set corners {slow typical fast}
read_libraries $corners
read_db $result_dir/6_final.odb
read_spef $view_dir/$design.spef

# The mode's own case analysis holds the test pins.
unset free_test_pins

# Each port budget is fixed to the register whose clock arrival lies nearest the mean at all three
# corners, so the written file needs no helper to find it.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set sdc_out $view_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc_out

# The writer names the slow library in every driving cell, which a session at another corner can't
# find, so the cell is named alone, as the source constraints name it.
set channel [open $sdc_out]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $sdc_out w]
puts -nonewline $channel $text
close $channel
