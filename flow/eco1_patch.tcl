# Functional ECO: the patched RTL's logic in a copy of the routed release database

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/eco1.tcl
source flow/slvt_cap.tcl

set start [clock seconds]
set ::clock_tree_built 1
load_checkpoint $eco1_start $route_corners
set block [ord::get_db_block]
file mkdir $report_dir

# Cells and their pins before the patch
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

# Netlist update
# The update step rewires registers, macros and ports to the new netlist's logic, keeps every cell
# that still serves, removes the rest and leaves new cells near their loads. Synthesis names the
# registers as in the release, so they pair by name.
if {$eco1_update_hook eq "" || ![file exists $eco1_update_hook]} {
  error "no netlist update step: set NETLIST_UPDATE_HOOK"
}
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
source $eco1_update_hook

# Repair of the patch on placement estimates
# New cells come as synthesis sized them, for a netlist without wires, and the update may hang
# them on long nets, so they are sized and buffered before any routing. Only setup and limits
# are repaired here; hold waits for extracted wires in the ECO stage.
# The release's cells are held as they are, so that the repair sizes and buffers the patch alone.
estimate_parasitics -placement
report_corners $report_dir/eco1_update.txt
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
repair_timing -setup -setup_margin $eco1_setup_margin -skip_pin_swap
foreach inst $held {
  $inst setDoNotTouch 0
}
hold_slvt_share $SLVT_CAP_PCT
estimate_parasitics -placement
report_corners $report_dir/eco1_repaired.txt

# Changed cells
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}
set changes [dict create "cells added" 0 "cells removed" 0 "cells resized" 0 "cells moved" 0]
set changed_cells {}
set names_now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names_now $name 1
  if {![dict exists $cells_before $name]} {
    dict incr changes "cells added"
    dict set changed_cells $name added
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[footprint [[$inst getMaster] getName]] ne [footprint $master]} {
    dict incr changes "cells resized"
    dict set changed_cells $name resized
  }
}
set removed_cells [lsort [lmap name [dict keys $cells_before] {
  if {[dict exists $names_now $name]} continue
  set name
}]]
dict set changes "cells removed" [llength $removed_cells]

# ECO placement
# Every cell that the update left as it was is locked, so that legalizing moves only new and resized
# cells, and their neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco1_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed_cells $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict incr changes "cells moved"
    dict set changed_cells $name moved
  }
}

# Wires of touched nets
# A net is rerouted when it is new, its pins changed, or one of its cells was added, resized or moved.
set rerouted {}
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
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
dict set changes "nets rerouted" [llength $rerouted]

# Incremental routing
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $detailed_route_iterations -output_drc $report_dir/eco1_drc.rpt -verbose 1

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

save_checkpoint $eco1_result

# Record of the patch: counts, then every changed cell and rerouted net
set lines [list "ECO 1 on $eco1_start with $eco1_netlist, runtime [expr {[clock seconds] - $start}] s"]
dict for {figure value} $changes {
  lappend lines [format "%-16s %6d" $figure $value]
}
lappend lines "" "changed cells"
dict for {name change} $changed_cells {
  lappend lines "$change $name"
}
foreach name $removed_cells {
  lappend lines "removed $name"
}
lappend lines "" "rerouted nets" {*}$rerouted
set channel [open $report_dir/eco1_patch.txt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 [dict size $changes]] \n]
