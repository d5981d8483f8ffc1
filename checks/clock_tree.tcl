# Insertion delay and skew of each clock tree at one corner, the slow one unless named, macros included
# Usage: CLOCK_TREE_DEF=routed.def [CLOCK_TREE_SPEF=routed.spef] [CLOCK_TREE_CORNER=slow|typical|fast] \
#   [CLOCK_TREE_TABLE=rows.txt] [MAX_INSERTION_PS=350] [MAX_SKEW_PS=80] openroad -exit checks/clock_tree.tcl

source flow/settings/common.tcl

proc fail {message} {
  puts "clock tree: FAIL, $message"
  exit 1
}

set def_file [env_or CLOCK_TREE_DEF $result_dir/final.def]
set spef_file [env_or CLOCK_TREE_SPEF ""]
set max_insertion [env_or MAX_INSERTION_PS 350]
set max_skew [env_or MAX_SKEW_PS 80]
set corner [env_or CLOCK_TREE_CORNER slow]
set table_file [env_or CLOCK_TREE_TABLE ""]
if {![file exists $def_file]} {
  fail "no DEF $def_file"
}
if {$corner ni {slow typical fast}} {
  fail "unknown corner $corner"
}

if {$corner eq "slow"} {
  read_libraries
} else {
  read_libraries [list $corner]
}
read_def $def_file
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  set_flow_rc
  estimate_parasitics -placement
}
# The port budgets play no part in the latencies, so the SDC is read as before the tree, which spares
# the search for the mean arrival, and the clocks are propagated here.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A sink's latency is the mean of its early and late arrival, so the derates of the SDC cancel and the
# figures are those of the corner itself. Clock gates are no sinks; the macros' clock pins are.
set failed 0
foreach clock {core_clk cfg_clk} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
      fail "[get_full_name $pin] of $clock has no clock arrival"
    }
    lappend sinks [list [expr {($late + $early) / 2.0}] [get_full_name $pin] [get_property $cell is_memory]]
  }
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register"
  }
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks 0] first first_pin
  lassign [lindex $sinks end] last last_pin
  set skew [expr {$last - $first}]
  set macros [lsearch -all -inline -index 2 $sinks 1]
  puts [format "%s: %d sinks (%d macros), latency %.1f to %.1f ps, skew %.1f ps" $clock [llength $sinks] \
    [llength $macros] $first $last $skew]
  puts [format "  earliest %s, latest %s" $first_pin $last_pin]
  if {[llength $macros] > 0} {
    puts [format "  macros %.1f to %.1f ps" [lindex $macros 0 0] [lindex $macros end 0]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  puts [format "  mean %.1f ps at the %s corner" $mean $corner]
  if {$table_file ne ""} {
    set macro_range -
    if {[llength $macros] > 0} {
      set macro_range [format "%.1f-%.1f" [lindex $macros 0 0] [lindex $macros end 0]]
    }
    set channel [open $table_file a]
    puts $channel [format "%-9s %-8s %6d %8.1f %8.1f %8.1f %13s %8.1f" $clock $corner [llength $sinks] $first $mean \
      $last $macro_range $skew]
    close $channel
  }
  if {$last > $max_insertion} {
    puts [format "  insertion %.1f ps over the limit of %s ps" $last $max_insertion]
    set failed 1
  }
  if {$skew > $max_skew} {
    puts [format "  skew %.1f ps over the limit of %s ps" $skew $max_skew]
    set failed 1
  }
}
if {$failed} {
  fail "limits insertion $max_insertion ps, skew $max_skew ps, at $corner in $def_file"
}
puts "clock tree: PASS, insertion at most $max_insertion ps and skew at most $max_skew ps at $corner in $def_file"
