# Timing of a routed database at the constraints' period, on the flow's own extraction
#
# Reads PERIOD_DB (a checkpoint name under PNR_DIR, 6_eco by default) at the slow corner, extracts
# its wires with the kit's rules, reads the committed SDC and writes every setup endpoint below
# PERIOD_SLACK_PS with its worst path, in the timer's JSON form. checks/period_classes.py sorts
# them into the classes of the speed plan.

source flow/settings/common.tcl
set ::clock_tree_built 1
set db_name [env_or PERIOD_DB 6_eco]
set slack_ps [env_or PERIOD_SLACK_PS 20]
set out [env_or PERIOD_OUT $result_dir/reports/period_paths.json]
set corners [env_or PERIOD_CORNERS slow]

load_checkpoint $db_name $corners
extract_parasitics -ext_model_file $::RCX_RULES
set spef [file rootname $out].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

set period [get_property [get_clocks core_clk] period]
puts "period_timing: $db_name at [join $corners ,], core_clk period $period ps, endpoints below $slack_ps ps"

# Each endpoint's worst path, in the timer's JSON form, which gives the launch and capture clock
# paths beside the data path
sta::with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $slack_ps -format json
}
set channel [open $out w]
puts $channel $paths
close $channel
puts "period_timing: paths written to $out"

# Worst setup slack of each interface, for the classes that may not reach the list
proc worst_of {args} {
  set ends [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
set interfaces [list \
  "issue inputs" [list -from [get_ports {issue_valid issue_warp* issue_type* issue_src_* issue_dst* issue_rd_* issue_wr}]] \
  "writeback inputs" [list -from [get_ports {wb_*}]] \
  "stall and wake inputs" [list -from [get_ports {ld_*}]] \
  "operand outputs" [list -to [get_ports {opnd_*}]] \
  "issue_ready outputs" [list -to [get_ports {issue_ready*}]] \
  "register port, cfg_clk" [list -to [get_clocks cfg_clk]] \
  "register port, into core_clk" [list -from [get_clocks cfg_clk] -to [get_clocks core_clk]] \
  "scan inputs" [list -from [get_ports {scan_in* scan_en}]] \
  "scan outputs" [list -to [get_ports {scan_out*}]] \
  "shift paths (scan data pins)" [list -to [get_pins -hierarchical */SI]]]
set lines {}
foreach {name selection} $interfaces {
  lappend lines [format "%-32s %s" $name [worst_of {*}$selection]]
}
set channel [open [file rootname $out]_interfaces.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
report_worst_slack -max -digits 1
