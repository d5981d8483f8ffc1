# Checks that stop a layout stage

# A constraint that matches nothing is a typing error in the SDC, never a harmless warning.
proc read_constraints {sdc} {
  sta::with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  set unmatched [lsearch -all -inline [split $messages "\n"] {*not found*}]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraints of $sdc match nothing, first: [lindex $unmatched 0]"
  }
}

# Every endpoint must be timed in the functional mode, with the test pins held by case analysis.
proc check_constrained {sdc} {
  global free_test_pins
  set saved [info exists free_test_pins]
  unset -nocomplain free_test_pins
  read_constraints $sdc
  sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints
  }
  if {$saved} {
    set free_test_pins 1
  }
  set lines [lsearch -all -inline -not [split [string trim $report] "\n"] {}]
  if {[llength $lines] > 0} {
    puts $report
    error "unconstrained endpoints in the functional mode"
  }
  puts "check_constrained: every endpoint is constrained"
}

# Every macro sits inside the core, on the manufacturing grid, placed for good and apart from the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "check_macros: [llength $boxes] macros legal"
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not on a supply net, first: [lindex $open 0]"
  }
  puts "check_supplies: every supply pin is connected"
}

# Every spare cell that placement listed is still there, with its master and its place, so that a
# metal-only ECO can use the list.
proc check_spares {list_file} {
  if {![file exists $list_file]} {
    error "check_spares: no $list_file"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $list_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  set problems {}
  foreach line $lines {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign $line name master x y
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is gone"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is now [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
      lappend problems "$name has moved"
    }
  }
  if {$count == 0} {
    error "check_spares: $list_file lists no cell"
  }
  if {[llength $problems] > 0} {
    error "check_spares: [llength $problems] of $count spare cells changed, first: [lindex $problems 0]"
  }
  puts "check_spares: $count spare cells as placed"
}
