# Placement density: share of the row area taken by cells, in bins and by strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(10.8 * $dbu)}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
set free [dict create]
set used [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    set column [expr {($x - [$core xMin]) / $bin}]
    set next [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    set key [list $column [expr {([$box yMin] - [$core yMin]) / $bin}]]
    dict incr free $key [expr {($next - $x) * [$box dy]}]
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [$inst getBBox]
    continue
  }
  if {[$master getName] eq $tap_master} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
  dict incr used [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

set map [open $report_dir/3_place_density.txt w]
puts $map "# percent of row area taken by cells in [expr {$bin / double($dbu)}] um bins, north at the top"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    set key [list $column $row]
    if {![dict exists $free $key] || [dict get $free $key] == 0} {
      append line "   ."
    } else {
      set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
      append line [format " %3.0f" [expr {100.0 * $taken / [dict get $free $key]}]]
    }
  }
  puts $map $line
}

# Strips west of, between and east of the macro columns
set columns_west [$core xMax]
set columns_east [$core xMin]
foreach box $macro_boxes {
  set columns_west [expr {min($columns_west, [$box xMin])}]
  set columns_east [expr {max($columns_east, [$box xMax])}]
}
set channel_west [$core xMax]
set channel_east [$core xMin]
foreach box $macro_boxes {
  if {[$box xMin] + [$box xMax] < $columns_west + $columns_east} {
    set channel_west [expr {min($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {max($channel_east, [$box xMin])}]
  }
}
set strips [list west [$core xMin] $columns_west channel $channel_west $channel_east east $columns_east [$core xMax]]
puts $map "# strip: cell area um2, row area um2, percent"
foreach {strip x0 x1} $strips {
  set strip_free 0
  set strip_used 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    if {$overlap > 0} {
      incr strip_free [expr {$overlap * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $x0 && $x < $x1} {
      incr strip_used [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
  }
  set area [expr {double($dbu) * $dbu}]
  puts $map [format "%s: %.0f %.0f %.1f" $strip [expr {$strip_used / $area}] [expr {$strip_free / $area}] \
    [expr {100.0 * $strip_used / max($strip_free, 1)}]]
}
close $map

set map [open $report_dir/3_place_density.txt]
puts [read $map]
close $map
