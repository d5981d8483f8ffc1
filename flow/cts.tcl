# Clock tree: SRAM clock pins off, tree, SRAM clock pins on the register tree, repair at both corners

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/slvt_cap.tcl
source flow/hold_cells.tcl

load_checkpoint 3_place $cts_corners
set block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on their gates' nets, the macros would get a tree of their own and be clocked well ahead of
# the registers around them, which costs hold buffers on every SRAM input. Their clock pins come
# off here and go back on the register tree once it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set sram_gates $inst [[$pin getNet] getFirstOutput]
  $pin disconnect
}

# Tree
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -sink_clustering_buffer $CTS_LEAF_BUFFER \
  -max_skew $cts_max_skew

# SRAM clock pins on the register tree
# Each macro joins the nearest net of its own gate's tree that clocks leaf gates, or registers where
# there is no such net. Buffers and inverters are followed down from the gate, never another gate, so
# the macro keeps its gated clock. A leaf gate is clocked one gate delay ahead of its registers, and
# a buffer of the macro's own, at its clock pin, takes up that delay and the pin's 25 fF.
proc clock_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set kind ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set signals [lmap term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        $term getIoType
      }]
      if {$signals eq {INPUT OUTPUT}} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[get_property [get_cells [$inst getName]] is_clock_gate]} {
        set kind gates
      } elseif {![[$inst getMaster] isBlock] && $kind eq ""} {
        set kind registers
      }
    }
    if {$kind ne ""} {
      dict lappend leaves $kind $net
    }
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
dict for {inst gate_pin} $sram_gates {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] -> x y
  set leaves [clock_leaf_nets [$gate_pin getNet]]
  set candidates [expr {[dict exists $leaves gates] ? [dict get $leaves gates] : [dict get $leaves registers]}]
  set best ""
  foreach net $candidates {
    lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock -net_name sram_clock
  puts [format "%s clk on %s, driver %.1f um away" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
file mkdir $report_dir
report_corners $report_dir/4_cts_tree.txt
report_clock_latency -clock core_clk

# Repair at the slow and fast corners
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin
# The slowest hold cells break the slew limit on long nets, and their repair can take back hold
repair_design
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
hold_cells_on_list
hold_slvt_share $SLVT_CAP_PCT

check_supplies
save_checkpoint 4_cts

# Reports
report_corners $report_dir/4_cts.txt
foreach command {
  report_design_area
  {report_clock_latency -clock core_clk}
  {report_clock_skew -clock core_clk}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -append -file $report_dir/4_cts.txt $command
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_dir/4_cts_paths.txt
