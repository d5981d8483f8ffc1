# Metal-only ECO on a routed database: queries, spare cells, rewiring and routing of the changed nets

namespace eval metal_eco {
  variable spares {}
  variable touched {}
  variable branches {}
  variable used {}
}

# Queries
proc metal_eco::net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal eco: $inst_name/$pin is on no net"
  }
  return $net
}

proc metal_eco::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal eco: [$net getName] has no driving cell"
}

proc metal_eco::center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_eco::input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Spare cells
# A listed spare is free while its output drives nothing.
proc metal_eco::read_spares {file} {
  variable spares
  set block [ord::get_db_block]
  set spares {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      error "metal eco: spare [lindex $line 0] of $file is not in the database"
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      continue
    }
    lappend spares $inst
  }
  close $channel
  puts "metal eco: [llength $spares] free spare cells in $file"
}

proc metal_eco::take_spare {master_pattern near} {
  variable spares
  lassign $near x y
  set best {}
  set best_distance {}
  foreach inst $spares {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [center_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare $master_pattern left"
  }
  set spares [lsearch -all -inline -not -exact $spares $best]
  return $best
}

# Rewiring
# Every net whose pins change is routed again, unless it is named as a branch: such a net keeps its
# wiring and gains only a branch from one of its pins to the new load.
# Spare cells and their tie nets are dont_touch, which they keep once changed.
proc metal_eco::reconnect {iterm net} {
  variable touched
  set objects [list [$iterm getInst] $net]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

proc metal_eco::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc metal_eco::add_branch {net from_pin to_pin} {
  variable branches
  lappend branches [list $net $from_pin $to_pin]
}

# One row of the cell record: the spare, what it does, and the names of its input and output nets
proc metal_eco::record_use {inst use inputs output} {
  variable used
  lappend used [list [$inst getName] $use $inputs $output]
}

proc metal_eco::routed_nets {} {
  variable touched
  variable branches
  set branch_nets [lmap branch $branches {lindex $branch 0}]
  set routed {}
  foreach net [lsort -unique $touched] {
    if {[lsearch -exact $branch_nets $net] < 0} {
      lappend routed $net
    }
  }
  return $routed
}

# The old wires of the nets to route go; none may lie above the ECO's top layer, whose masks stay
proc metal_eco::clear_wires {nets top_level} {
  set kept_layers {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      if {[scan $layer M%d level] == 1 && $level > $top_level} {
        lappend kept_layers "[$net getName] on $layer"
      }
    }
    odb::dbWire_destroy $wire
  }
  if {[llength $kept_layers] > 0} {
    error "metal eco: nets to route again have wires above M$top_level: $kept_layers"
  }
}

# Records and the edited database, with the routed nets still open
proc metal_eco::write_edited {result_dir} {
  variable used
  variable branches
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $result_dir/metal_eco_cells.txt w]
  puts $channel "# spare cell, master, origin x and y (um), use, input nets, output net"
  foreach row $used {
    lassign $row name use inputs output
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s %.3f %.3f {%s} {%s} {%s}" $name [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $use $inputs $output]
  }
  close $channel

  set channel [open $result_dir/metal_eco_nets.txt w]
  puts $channel "# net, how the ECO routes it"
  foreach net [routed_nets] {
    puts $channel "[$net getName] routed"
  }
  foreach branch $branches {
    puts $channel "[[lindex $branch 0] getName] branch"
  }
  close $channel

  write_db $result_dir/metal_eco_connected.odb
  write_def $result_dir/metal_eco_connected.def
}

# Scratch copy
# The router's incremental mode would move neighbouring nets and clock trunks on the upper layers, so
# in a scratch copy every other net is held as special wiring, which the router leaves alone. A
# branched net keeps its old wiring as special boxes of its own, with only its branch pins left on
# it, so that the router draws just the branch. Its shapes over the cell of the pin it branches from
# are left out, because the router found no access point to that pin through them.
proc metal_eco::hold_as_special {net {open_box {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$open_box ne "" && [$shape xMax] >= [$open_box xMin] && [$shape xMin] <= [$open_box xMax]
        && [$shape yMax] >= [$open_box yMin] && [$shape yMin] <= [$open_box yMax]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

proc metal_eco::hold_other_nets {} {
  variable branches
  set routed [routed_nets]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed $net] >= 0} {
      continue
    }
    set branch [lsearch -inline -index 0 $branches $net]
    if {$branch ne ""} {
      hold_as_special $net [[[lindex $branch 1] getInst] getBBox]
    } else {
      hold_as_special $net
      $net setSpecial
    }
  }
  foreach branch $branches {
    lassign $branch net from_pin to_pin
    foreach iterm [$net getITerms] {
      if {$iterm ne $from_pin && $iterm ne $to_pin} {
        [$iterm getInst] setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
      }
    }
  }
}

# Routing of the changed nets between two metal levels
proc metal_eco::route_changed {bottom_level top_level iterations drc_report} {
  set_routing_layers -signal M$bottom_level-M$top_level
  global_route -verbose
  detailed_route -bottom_routing_layer M$bottom_level -top_routing_layer M$top_level \
    -droute_end_iter $iterations -output_drc $drc_report -verbose 1
}
