# Floorplan and scan targets on the placed design and the flow's settings

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

set floorplan_def [env_or FLOORPLAN_DEF $result_dir/1_floorplan.def]
set placed_def [env_or PLACED_DEF $result_dir/3_place.def]
set chain_file [env_or SCAN_CHAINS $result_dir/scan_chains.txt]

set failures 0
proc judge {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
proc load_def {path} {
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_def $path
  return [ord::get_db_block]
}
proc area_of {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# Flow settings
judge utilization_setting [expr {$utilization == 0.48}] "utilization $utilization"
judge aspect_setting [expr {$aspect_ratio == 1.8}] "aspect $aspect_ratio"
judge chain_setting [expr {$max_chain_length <= 600}] "chains of at most $max_chain_length flops"
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $range -] end]
  judge ${kind}_layers [expr {[lsearch $layer_order $top] <= [lsearch $layer_order M7]}] "$kind nets on $range"
}
judge supply_layers [expr {$supply_only_layers eq {M8 M9}}] "power only on $supply_only_layers"

# Utilization at the floorplan, from cell area
set block [load_def $floorplan_def]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $tap_master} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [area_of [$block getCoreArea]]
set floorplan_utilization [expr {$cell_area / $core_area}]
judge utilization [expr {abs($floorplan_utilization - 0.48) <= 0.01}] \
  [format "%.1f%% of the core (cells and macros %.0f um2, core %.0f um2)" [expr {100 * $floorplan_utilization}] $cell_area $core_area]

# Outline
set block [load_def $placed_def]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
judge aspect [expr {abs($die_height / $die_width - 1.8) <= 0.018}] \
  [format "die %.3f x %.3f um, %.3f:1, east edge long" $die_width $die_height [expr {$die_height / $die_width}]]
judge outline [expr {abs($die_width - $core_width - 2.0 * $core_margin) < 0.001 && abs($die_height - $core_height - 2.0 * $core_margin) < 0.001}] \
  [format "die %.3f x %.3f um against the fixed core %.3f x %.3f um and %.2f um margins" $die_width $die_height $core_width $core_height $core_margin]

# Macros: columns, orientation, lane-pair levels, grid
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
set problems {}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_bank([0-3]).u_sram([0-3])} $name -> bank macro]} {
    lappend problems "$name unnamed"
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] + [$box xMax] < 2 * $die_middle}]
  set wanted [expr {$west ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    lappend problems "$name is [$inst getOrient], not $wanted"
  }
  if {$west != ($bank < 2)} {
    lappend problems "$name is in the wrong column"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height
      || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the placement grid"
  }
  if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
    lappend problems "$name is not fixed"
  }
  lappend macros [list $inst $macro [$box yMin] [$box yMax]]
}
for {set level 0} {$level < 3} {incr level} {
  set top 0
  set bottom [$die yMax]
  foreach entry $macros {
    lassign $entry inst macro y0 y1
    if {$macro == $level} { set top [expr {max($top, $y1)}] }
    if {$macro == $level + 1} { set bottom [expr {min($bottom, $y0)}] }
  }
  if {$top > $bottom} {
    lappend problems "lane pair $level is not south of lane pair [expr {$level + 1}]"
  }
}
judge macros [expr {[llength $macros] == 16 && $problems eq ""}] \
  "[llength $macros] macros, west column MY, east column R0, lane pairs south to north[expr {$problems eq "" ? "" : ": [join $problems {; }]"}]"

# Keep-out around the macros
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      lappend intruders "row [$row getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $macros {
    set macro_box [[lindex $entry 0] getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_x && [$box xMax] > [$macro_box xMin] - $halo_x
        && [$box yMin] < [$macro_box yMax] + $halo_y && [$box yMax] > [$macro_box yMin] - $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
judge keep_out [expr {$intruders eq ""}] \
  "halo $macro_halo_x x $macro_halo_y um[expr {$intruders eq "" ? "" : ", [llength $intruders] intrude, such as [lindex $intruders 0]"}]"

# Pins: side, layer, lane order, clocks at the middle of the west edge
set misplaced {}
set lanes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set pin_layer_name ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set pin_layer_name [[$pin_box getTechLayer] getName]
    }
  }
  if {[lsearch $layer_order $pin_layer_name] < 0 || [lsearch $layer_order $pin_layer_name] > [lsearch $layer_order M7]} {
    lappend misplaced "$name on layer '$pin_layer_name'"
  }
  if {[regexp {^(opnd|wb)_} $name]} {
    set side east
    set edge_ok [expr {[$box xMax] == [$die xMax]}]
  } elseif {[regexp {^(issue_|ld_|csr_|scan_|test_mode$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)} $name]} {
    set side west
    set edge_ok [expr {[$box xMin] == [$die xMin]}]
  } else {
    lappend misplaced "$name has no side"
    continue
  }
  if {!$edge_ok} {
    lappend misplaced "$name is not on the $side edge"
  }
  if {[regexp {^(opnd_a|opnd_b|wb_data)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend lanes [expr {$bit / 32}] [$box yCenter]
  } elseif {[regexp {^wb_mask\[([0-9]+)\]$} $name -> bit]} {
    dict lappend lanes $bit [$box yCenter]
  }
  if {$name in {core_clk cfg_clk}} {
    set offset [expr {abs([$box yCenter] - [$die yCenter]) / double([$die dy])}]
    if {$offset > 0.05} {
      lappend misplaced [format "$name is %.0f%% of the height from the middle" [expr {100 * $offset}]]
    }
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $lanes $lane] || [llength [dict get $lanes $lane]] != 97} {
    lappend misplaced "lane $lane lacks pins"
    continue
  }
  if {$lane > 0 && [tcl::mathfunc::max {*}[dict get $lanes [expr {$lane - 1}]]] > [tcl::mathfunc::min {*}[dict get $lanes $lane]]} {
    lappend misplaced "lane [expr {$lane - 1}] is not south of lane $lane"
  }
}
judge pins [expr {$misplaced eq ""}] \
  "lanes east in order from the south, the rest west, clocks at the middle[expr {$misplaced eq "" ? "" : ": [join [lrange $misplaced 0 4] {; }]"}]"

# Power only on M8 and M9
set upper_signal {}
foreach net [$block getNets] {
  set upper 0
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {![$wire_box isVia] && [[$wire_box getTechLayer] getName] in $supply_only_layers} {
        set upper 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] in $supply_only_layers} {
        set upper 1
      }
    }
  }
  if {$upper && [$net getSigType] ni {POWER GROUND}} {
    lappend upper_signal [$net getName]
  }
}
judge routing_layers [expr {$upper_signal eq ""}] \
  "nothing but supplies on $supply_only_layers[expr {$upper_signal eq "" ? "" : ": [lrange $upper_signal 0 4]"}]"

# Scan chains traced from the ports
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer [$inst getMaster]]} {
      set net NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set net [$candidate getNet]
        }
      }
    } else {
      return "logic"
    }
  }
  return "none"
}
# Next scan flop or scan output after a net, through buffers
proc next_on_chain {net} {
  set nets [list $net]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      # The layout ends each chain on an AND with test_mode, which passes pin A in test mode
      set port_gate [expr {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {[$iterm isInputSignal] && ([is_buffer [$inst getMaster]] || $port_gate)} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list none {}]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] 0
  }
}
set chain_problems {}
set traced {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set order {}
  set clocks {}
  set net [$bterm getNet]
  set step [expr {$net eq "NULL" ? [list none {}] : [next_on_chain $net]}]
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    set name [string map {\\ {}} [$inst getName]]
    if {[llength $order] > [dict size $scan_flops]} {
      lappend chain_problems "chain $index loops"
      break
    }
    lappend order $name
    dict incr scan_flops $name
    set clocks [lsort -unique [concat $clocks [clock_root [$inst findITerm CLK]]]]
    set step [next_on_chain [[$inst findITerm QN] getNet]]
  }
  if {[lindex $step 1] ne "scan_out\[$index\]"} {
    lappend chain_problems "chain from scan_in\[$index\] ends at '[lindex $step 1]'"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {core_clk cfg_clk}} {
    lappend chain_problems "chain $index is clocked by '$clocks'"
  }
  if {[llength $order] > 600} {
    lappend chain_problems "chain $index has [llength $order] flops"
  }
  lappend traced [list $index [llength $order] $clocks $order]
}
set lengths {}
foreach chain $traced {
  lappend lengths [lindex $chain 1]
}
dict for {name count} $scan_flops {
  if {$count != 1} {
    lappend chain_problems "$name is on $count chains"
  }
}

# The chain list for the shift simulation must match the traced chains
set listed [dict create]
if {[file exists $chain_file]} {
  set channel [open $chain_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain [0-9]+ (\S+) } $line -> current]} {
      dict set listed $current {}
    } elseif {[regexp {^flop (.+)$} $line -> name]} {
      dict lappend listed $current $name
    }
  }
  close $channel
} else {
  lappend chain_problems "no $chain_file"
}
set mismatched 0
foreach chain $traced {
  lassign $chain index length clocks order
  set port "scan_in\[$index\]"
  if {![dict exists $listed $port] || [dict get $listed $port] ne $order} {
    incr mismatched
  }
}
if {$mismatched} {
  lappend chain_problems "$mismatched chains differ from $chain_file"
}
judge scan_chains [expr {$chain_problems eq "" && [dict size $scan_flops] > 0}] \
  "[llength $traced] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [dict size $scan_flops] scan flops[expr {$chain_problems eq "" ? "" : ": [join [lrange $chain_problems 0 4] {; }]"}]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
