# Power grid: rails, sparse straps on M5 to M7, M8 and M9 mesh, SRAM grids

source flow/settings/common.tcl
source flow/settings/pdn.tcl

load_checkpoint 1_floorplan
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $straps($layer) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6,M7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch(M7,M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8,M9)

# SRAM grid
lassign $sram_strap width spacing pitch offset
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Bump sites and their feed points on the M9 straps
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_sites {}
set feed_points [dict create VDD {} VSS {}]
set row 0
for {set y $bump_offset} {$y + $bump_pad / 2.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
  set column 0
  for {set x $bump_offset} {$x + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bump_sites [list $net $x $y]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($centre - $x) > $bump_pad / 2.0} {
          continue
        }
        # A pad joins each strap under it along its whole width, not at one point.
        for {set step [expr {-$bump_pad / 2.0}]} {$step <= $bump_pad / 2.0} {set step [expr {$step + $feed_step}]} {
          dict lappend feed_points $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $step}]]
        }
      }
    }
    incr column
  }
  incr row
}
set channel [open $result_dir/bump_sites.txt w]
puts $channel "# Assumed bumps (net, x and y in um), pitch $bump_pitch um, pads $bump_pad um"
foreach site $bump_sites {
  puts $channel "# $site"
}
puts $channel "# Feed points on the M9 straps under each pad, for the power sources of sign-off"
dict for {net points} $feed_points {
  puts $channel "sources.$net = \[[join $points {, }]\]"
}
close $channel
puts "[llength $bump_sites] bump sites, feed points: VDD [llength [dict get $feed_points VDD]], VSS [llength [dict get $feed_points VSS]]"

save_checkpoint 2_pdn
