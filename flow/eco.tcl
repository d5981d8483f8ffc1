# ECO: repair on the routed database what extraction shows it still misses

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/slvt_cap.tcl
source flow/hold_cells.tcl

set start [clock seconds]
set ::clock_tree_built 1
load_checkpoint $eco_source $route_corners
set block [ord::get_db_block]
file mkdir $report_dir

# The timer takes an extraction only from a SPEF, and each corner needs its own read.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::RCX_RULES
  write_spef $spef
  foreach corner $::route_corners {
    read_spef -corner $corner $spef
  }
}

# Slack in ps at each corner, and limit violations over both
proc eco_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {kind side} {setup max hold min} {
      dict set figures "$kind WNS $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      dict set figures "$kind TNS $corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
  }
  dict set figures "max slew violations" [sta::max_slew_violation_count]
  dict set figures "max capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "max fanout violations" [sta::max_fanout_violation_count]
  return $figures
}

proc drc_count {file} {
  if {![file exists $file]} {
    return "no report"
  }
  set channel [open $file]
  set count [regexp -all -nocase -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

proc write_eco_report {file summary before after} {
  set lines $summary
  lappend lines "" [format "%-30s %12s %12s" figure before after]
  dict for {figure value} [dict merge $before $after] {
    set row [list $figure]
    foreach column [list $before $after] {
      set value ""
      if {[dict exists $column $figure]} {
        set value [dict get $column $figure]
      }
      if {[string is double -strict $value] && ![string is integer $value]} {
        set value [format %+.1f $value]
      }
      lappend row $value
    }
    lappend lines [format "%-30s %12s %12s" {*}$row]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# What misses the margins or a limit
proc eco_misses {figures} {
  set misses {}
  foreach corner $::route_corners {
    if {[dict get $figures "setup WNS $corner"] < $::eco_setup_margin} {
      lappend misses "setup at $corner"
    }
    if {[dict get $figures "hold WNS $corner"] < $::eco_hold_margin} {
      lappend misses "hold at $corner"
    }
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $figures "max $limit violations"] > 0} {
      lappend misses "max $limit"
    }
  }
  return $misses
}

# Violations on extracted wires
read_extraction $result_dir/${eco_result}_before.spef
set before [eco_figures]
dict set before "router DRC" [drc_count $report_dir/${eco_source}_drc.rpt]
set misses [eco_misses $before]
set summary [list "ECO on $eco_source at $route_corners, setup margin $eco_setup_margin ps, hold margin $eco_hold_margin ps, slack in ps"]

# Nothing to repair
# The result is a copy of the routed database, so that the final views come out exactly as they
# would from routing alone. The copy keeps the source's date, which would leave make running this
# stage again, so it is dated now.
if {[llength $misses] == 0} {
  foreach extension {odb def} {
    file copy -force $result_dir/$eco_source.$extension $result_dir/$eco_result.$extension
    file mtime $result_dir/$eco_result.$extension [clock seconds]
  }
  lappend summary "nothing to repair: $eco_result is a copy of $eco_source" \
    "runtime [expr {[clock seconds] - $start}] s"
  write_eco_report $report_dir/$eco_result.txt $summary $before {}
  exit
}
lappend summary "to repair: [join $misses {, }]"

# Cells and their pins before the repairs
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair, in rounds
# Setup repair can stop short when its last steps look dear for their gain, and a second call goes
# on from there, so the repairs are repeated while something still misses.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_hold $eco_hold_margin
  if {[llength [eco_misses [eco_figures]]] == 0} {
    break
  }
}
hold_cells_on_list
hold_slvt_share $SLVT_CAP_PCT

# Changed cells
# A Vt swap keeps the footprint and the pins, so its wires stay.
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}
set changes [dict create "repair rounds" [expr {min($round, $eco_repair_rounds)}] "cells added" 0 "cells removed" 0 "cells resized" 0 "cells moved" 0 "Vt swaps" 0]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr changes "cells added"
    dict set changed_cells $name added
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  set master_now [[$inst getMaster] getName]
  if {[footprint $master_now] ne [footprint $master]} {
    dict incr changes "cells resized"
    dict set changed_cells $name resized
  } elseif {$master_now ne $master} {
    dict incr changes "Vt swaps"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict incr changes "cells moved"
    dict set changed_cells $name moved
  }
}
dict set changes "cells removed" [expr {[dict size $cells_before] + [dict get $changes "cells added"] - [llength [$block getInsts]]}]

# ECO placement
# Every cell that the repairs left as it was is locked, so that legalizing moves only new and
# resized cells, and their neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed_cells $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[$inst getLocation] ne $location} {
    dict incr changes "cells moved"
    dict set changed_cells $name moved
  }
}

# Wires of touched nets
# A net is rerouted when it is new, its pins changed, or one of its cells was added, resized or moved.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} {
      break
    }
    set touched [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$touched} {
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
dict set changes "nets rerouted" $rerouted

# Incremental routing
global_route -end_incremental -congestion_report_file $report_dir/${eco_result}_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $detailed_route_iterations -output_drc $report_dir/${eco_result}_drc.rpt -verbose 1

# Fill and supplies, every fill cell in every Vt flavour as in routing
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

save_checkpoint $eco_result

# Timing on extracted wires
read_extraction $result_dir/$eco_result.spef
set after [dict merge $changes [eco_figures]]
dict set after "router DRC" [drc_count $report_dir/${eco_result}_drc.rpt]
lappend summary "runtime [expr {[clock seconds] - $start}] s"
write_eco_report $report_dir/$eco_result.txt $summary $before $after
foreach command {
  report_design_area
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -append -file $report_dir/$eco_result.txt $command
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/${eco_result}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_dir/${eco_result}_paths.txt
