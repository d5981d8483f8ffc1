# Spare cells for metal-only ECOs, in groups near the logic that fixes are likely to touch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro columns
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xCenter] < $core_middle} {
    lappend west_edges [$box xMin] [$box xMax]
  } else {
    lappend east_edges [$box xMin] [$box xMax]
  }
}
if {$west_edges eq "" || $east_edges eq ""} {
  error "spare cells: no macro columns"
}
set west_column [list [tcl::mathfunc::min {*}$west_edges] [tcl::mathfunc::max {*}$west_edges]]
set east_column [list [tcl::mathfunc::min {*}$east_edges] [tcl::mathfunc::max {*}$east_edges]]

# Regions: x range and the instances that the groups follow
set regions [dict create \
  west [list [$core xMin] [lindex $west_column 0] {u_sched.* u_csr.*}] \
  channel [list [lindex $west_column 1] [lindex $east_column 0] {u_bank[0-3].* u_xbar.* u_swap.*}] \
  cache [list [lindex $east_column 1] [$core xMax] {u_cache.*}] \
  gates [list [$core xMin] [$core xMax] {u_gate_*.u_icg}]]
set anchors [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  dict for {region range} $regions {
    lassign $range x0 x1 patterns
    if {[$box xCenter] < $x0 || [$box xCenter] > $x1} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend anchors $region [list [$box xCenter] [$box yCenter]]
        break
      }
    }
  }
}

# Groups
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width [expr {round($spare_group_width * $dbu)}]
set spare_insts {}
set dont_touch_insts {}
set tie_nets {}
foreach {region count} $spare_regions {
  if {![dict exists $anchors $region] || [llength [dict get $anchors $region]] < $count} {
    error "spare cells: too few instances to place $count groups in the $region region"
  }

  # One group at the centroid of each band of the region's instances, from south to north
  set points [lsort -real -index 1 [dict get $anchors $region]]
  for {set group 0} {$group < $count} {incr group} {
    set band [lrange $points [expr {$group * [llength $points] / $count}] \
      [expr {($group + 1) * [llength $points] / $count - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $band {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set center_x [expr {round($sum_x / [llength $band])}]
    set center_y [expr {round($sum_y / [llength $band])}]
    set prefix spare_${region}_$group

    # Tie cells, then every input of the group tied
    set insts {}
    set nets [dict create]
    foreach {level tie} [list low $TIE_LOW high $TIE_HIGH] {
      lassign $tie cell pin
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_tie$level]
      set net [odb::dbNet_create $block ${prefix}_$level]
      [$inst findITerm $pin] connect $net
      dict set nets $level $net
      lappend insts $inst
      lappend dont_touch_insts $inst
      lappend tie_nets [$net getName]
    }
    set kinds [dict create]
    foreach {kind master number level} $spare_group {
      for {set index 0} {$index < $number} {incr index} {
        set name [expr {$number > 1 ? "${prefix}_$kind$index" : "${prefix}_$kind"}]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $nets $level]
          }
        }
        dict set kinds $kind $inst
        lappend insts $inst
        if {$kind ne "flop"} {
          lappend dont_touch_insts $inst
        }
      }
    }

    # The flop's clock is tied off with its inputs, so it is no sink of the clock tree
    set clock_pin [[dict get $kinds flop] findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
      $clock_pin connect [dict get $nets low]
    }

    # First placement in rows around the centroid; legalization moves them onto sites
    set x0 [expr {$center_x - $group_width / 2}]
    set x $x0
    set y [expr {$center_y - $row_height}]
    foreach inst $insts {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x0 + $group_width} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $width
    }
    set spare_insts [concat $spare_insts $insts]
  }
}
global_connect

# Repair leaves the spares and their tie nets as they are. A dont_touch flop would stop the tree
# builder, so the flops are left free.
set_dont_touch [get_cells [lmap inst $dont_touch_insts { $inst getName }]]
set_dont_touch [get_nets $tie_nets]
puts "spare cells: [expr {[llength $spare_insts] - [llength $tie_nets]}] and [llength $tie_nets] tie cells in [expr {[llength $tie_nets] / 2}] groups"
