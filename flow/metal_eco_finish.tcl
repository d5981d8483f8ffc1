# Metal-only ECO: the spliced layout as the flow's ECO database, with its rule check and timing

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/metal_eco.tcl

set ::clock_tree_built 1
read_libraries $route_corners
read_def $result_dir/metal_eco_patched.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

# The ECO's cells and nets
proc read_rows {file} {
  set rows {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line ne "" && ![string match #* $line]} {
      lappend rows $line
    }
  }
  close $channel
  return $rows
}
set eco_cells [lmap row [read_rows $result_dir/metal_eco_cells.txt] {lindex $row 0}]
set eco_nets [lmap row [read_rows $result_dir/metal_eco_nets.txt] {lindex $row 0}]
foreach name $eco_cells {
  [$block findInst $name] setDoNotTouch 1
}

# Rule check over the area that the ECO's wires cover
set x_min {}
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "metal eco: $name has no wiring"
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$x_min eq ""} {
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$shape xMin])}]
    set y_min [expr {min($y_min, [$shape yMin])}]
    set x_max [expr {max($x_max, [$shape xMax])}]
    set y_max [expr {max($y_max, [$shape yMax])}]
  }
}
set margin [expr {round($metal_eco_check_margin * $dbu)}]
set die [$block getDieArea]
set check_box [list [expr {max([$die xMin], $x_min - $margin)}] [expr {max([$die yMin], $y_min - $margin)}] \
  [expr {min([$die xMax], $x_max + $margin)}] [expr {min([$die yMax], $y_max + $margin)}]]
drt::check_drc -output_file $report_dir/metal_eco_drc.rpt -box $check_box
set channel [open $report_dir/metal_eco_drc.rpt]
set violations [regexp -all -nocase -line {^\s*violation type} [read $channel]]
close $channel
puts "metal eco: $violations rule violations in [lmap value $check_box {format %.2f [expr {double($value) / $dbu}]}] um"
if {$violations > 0} {
  error "metal eco: the ECO's wiring breaks $violations rules, see $report_dir/metal_eco_drc.rpt"
}
set antenna_violations [check_antennas -report_file $report_dir/metal_eco_antennas.txt]
if {$antenna_violations > 0} {
  error "metal eco: $antenna_violations antenna violations, see $report_dir/metal_eco_antennas.txt"
}
check_placement -verbose

# Timing on extracted wires, at the slow and fast corners
set_flow_rc
estimate_parasitics -placement
read_constraints $sdc_file
extract_parasitics -ext_model_file $RCX_RULES
write_spef $result_dir/6_eco.spef
foreach corner $route_corners {
  read_spef -corner $corner $result_dir/6_eco.spef
}
report_corners $report_dir/metal_eco_timing.txt

# Paths through the outputs of the ECO's cells
set paths_file $report_dir/metal_eco_paths.txt
file delete $paths_file
foreach name $eco_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    foreach scene [sta::scenes] {
      foreach side {max min} {
        set channel [open $paths_file a]
        puts $channel "== $pin, [$scene name], [expr {$side eq "max" ? "setup" : "hold"}]"
        close $channel
        report_checks -through [get_pins $pin] -path_delay $side -corner [$scene name] -fields {slew cap} \
          -digits 1 >> $paths_file
      }
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Spare list of the hand-off, with the cells that the ECO used
set uses [dict create]
foreach row [read_rows $result_dir/metal_eco_cells.txt] {
  dict set uses [lindex $row 0] [lindex $row 4]
}
set source [open $metal_eco_spares]
set target [open $result_dir/spare_cells.txt w]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[string match #* $line]} {
    puts $target "$line, use in $metal_eco_release"
  } elseif {[dict exists $uses [lindex $line 0]]} {
    puts $target "$line used: [dict get $uses [lindex $line 0]]"
  } else {
    puts $target $line
  }
}
close $source
close $target

save_checkpoint 6_eco
