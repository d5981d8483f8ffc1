# Floorplan: outline, macro columns, pins, rows and taps

source flow/settings/common.tcl
source flow/settings/floorplan.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap_down {value grid} { return [expr {int($value / $grid + 1e-9) * $grid}] }

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isBlock]} {
    error "unexpected block [$inst getName] of [$master getName]"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 16} {
  error "expected 16 $sram_master, found [llength $macros]"
}

# Fixed outline, with the utilization and aspect that it gives this netlist
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), utilization %.3f, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]

set core_x0 $core_margin
set core_y0 $core_margin
initialize_floorplan -site $SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_flow_rc

# Macro columns
# Banks 0 and 1 form the west column, mirrored so their pins face the channel; banks 2 and 3
# the east column in R0. Macro m of every bank holds lanes 2m and 2m+1, so the four macros of
# one lane pair share a level, lane pair 0 at the south.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set macro_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set west_column_x [expr {$core_x0 + round($west_strip / $macro_grid_x) * $macro_grid_x}]
set east_column_x [expr {$core_x0 + round(($west_strip + $macro_width + $channel_width) / $macro_grid_x) * $macro_grid_x}]

set free_height [expr {$core_height - 8 * $macro_height - 4 * $pair_gap}]
set level_gap [snap_down [expr {$free_height / 5.0}] $macro_grid_y]
set south_gap [snap_down [expr {($free_height - 3 * $level_gap) / 2.0}] $macro_grid_y]

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank([0-3]).u_sram([0-3])} $name -> bank macro]} {
    error "macro $name does not match u_bankB.u_sramM"
  }
  set y [expr {$core_y0 + $south_gap + $macro * (2 * $macro_height + $pair_gap + $level_gap) + ($bank % 2) * ($macro_height + $pair_gap)}]
  if {$bank < 2} {
    place_macro -macro_name $name -location [list $west_column_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_column_x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}
set channel_x0 [expr {$west_column_x + $macro_width}]
set channel_x1 $east_column_x
puts [format "strips: west %.2f um, channel %.2f um, east %.2f um, level gap %.2f um" \
  [expr {$west_column_x - $core_x0}] [expr {$channel_x1 - $channel_x0}] \
  [expr {$core_x0 + $core_width - $east_column_x - $macro_width}] $level_gap]

# Channel kept part free
# The channel takes the bank registers, the crossbar and later the hold buffers of the SRAM
# inputs, so a partial blockage holds the global placer back there. The placement stage removes
# it before legalizing.
create_blockage -region [list [expr {$channel_x0 + $macro_halo_x}] $core_y0 \
  [expr {$channel_x1 - $macro_halo_x}] [expr {$core_y0 + $core_height}]] -max_density $channel_blockage

# Rows cut around the macros, taps and end caps
tapcell -distance $TAP_DISTANCE_UM -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins
set pin_track [[[$block getTech] findLayer $pin_layer] getPitch]
set pin_track [expr {double($pin_track) / $dbu}]
set pin_offset [expr {[lindex [[$block findTrackGrid [[$block getTech] findLayer $pin_layer]] getGridY] 0] / double($dbu)}]
set pin_step [expr {$pin_tracks * $pin_track}]
set used_tracks [dict create]

proc track_of {y} {
  return [expr {round(($y - $::pin_offset) / $::pin_track)}]
}

proc put_pin {edge name track} {
  if {[$::block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  dict set ::used_tracks $edge,$track $name
  set y [expr {$::pin_offset + $track * $::pin_track}]
  if {$edge eq "west"} {
    set x [expr {$::pin_length / 2.0}]
  } else {
    set x [expr {$::die_width - $::pin_length / 2.0}]
  }
  place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -pin_size [list $::pin_length $::pin_width]
}

# Pins at a fixed step from the first track, south to north; returns the next free track
proc place_run {edge names first_track} {
  set track $first_track
  foreach name $names {
    while {[dict exists $::used_tracks $edge,$track]} {
      incr track
    }
    put_pin $edge $name $track
    incr track $::pin_tracks
  }
  return $track
}

proc place_run_centred {edge names centre} {
  set span [expr {([llength $names] - 1) * $::pin_step}]
  return [place_run $edge $names [track_of [expr {$centre - $span / 2.0}]]]
}

proc place_run_below {edge names top_track} {
  set first [expr {$top_track - [llength $names] * $::pin_tracks}]
  return [place_run $edge $names $first]
}

proc bits {bus} {
  set names {}
  for {set bit 0} {[$::block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  if {$names eq ""} {
    return [list $bus]
  }
  return $names
}

proc ports {args} {
  set names {}
  foreach bus $args {
    lappend names {*}[bits $bus]
  }
  return $names
}

set core_y1 [expr {$core_y0 + $core_height}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]

# East edge: lane slices south to north, each lane's bits interleaved
set lane_height [expr {$core_height / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "wb_data\[$bit\]" "opnd_a\[$bit\]" "opnd_b\[$bit\]"
  }
  lappend names "wb_mask\[$lane\]"
  place_run_centred east $names [expr {$core_y0 + ($lane + 0.5) * $lane_height}]
}
place_run_centred east [ports opnd_valid opnd_warp opnd_type opnd_dst opnd_wr wb_valid wb_warp wb_reg] $middle

# West edge: clocks at the middle, core_clk ports below them, register port above
set core_clock_track [track_of [expr {$middle - $clock_pin_gap / 2.0}]]
set cfg_clock_track [track_of [expr {$middle + $clock_pin_gap / 2.0}]]
put_pin west core_clk $core_clock_track
put_pin west cfg_clk $cfg_clock_track
set gap_tracks [expr {round($clock_pin_gap / $pin_track)}]
place_run_below west [ports ld_stall_valid ld_stall_warp ld_wake_valid ld_wake_warp ld_drained \
  issue_valid issue_warp issue_type issue_src_a issue_src_b issue_dst issue_rd_a issue_rd_b issue_wr \
  issue_ready core_rst_n test_mode scan_en] [expr {$core_clock_track - $gap_tracks}]
place_run west [ports cfg_rst_n csr_req csr_we csr_addr csr_wdata csr_ack csr_rdata] \
  [expr {$cfg_clock_track + $gap_tracks}]

# Scan ports spread along the west edge, one pair for each horizontal band of flops
set scan_ins [bits scan_in]
set scan_outs [bits scan_out]
set chains [llength $scan_ins]
for {set chain 0} {$chain < $chains} {incr chain} {
  set track [track_of [expr {$core_y0 + ($chain + 0.5) * $core_height / $chains}]]
  place_run west [list [lindex $scan_ins $chain] [lindex $scan_outs $chain]] $track
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

save_checkpoint 1_floorplan
report_design_area
