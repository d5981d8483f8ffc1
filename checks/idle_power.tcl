# Standard-cell power of one activity window at the typical corner, and the idle share of full load

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "idle power: FAIL, $message"
  exit 1
}

set tech_dir [env_or TECH_DIR build/tech]
set window [env_or POWER_WINDOW load]
set activity_file [env_or POWER_VCD build/power/$window.vcd]
set scope [env_or POWER_SCOPE breithorn_rfc_tb/dut]
set netlist [env_or POWER_NETLIST build/pnr/views/breithorn_rfc.v]
set spef_file [env_or POWER_SPEF build/pnr/views/breithorn_rfc.spef]
set sdc_file [env_or POWER_SDC build/pnr/views/breithorn_rfc.sdc]
set result_file [env_or POWER_RESULT build/power/$window.power]
set reference_file [env_or POWER_REFERENCE ""]
set max_idle_pct [env_or MAX_IDLE_PCT 15]
set min_annotated_pct [env_or MIN_ANNOTATED_PCT 95]
set_thread_count [env_or THREADS 4]

foreach input [list $netlist $spef_file $sdc_file $activity_file] {
  if {![file exists $input] || [file size $input] == 0} {
    fail "no input $input"
  }
}
file delete -force $result_file [file rootname $result_file].rpt

# Typical corner
source $tech_dir/settings.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $LIBS_TYPICAL {
  read_liberty $lib
}

# Routed block
read_verilog $netlist
link_design breithorn_rfc
read_sdc $sdc_file
read_spef $spef_file

# Activity of the window
# A dump whose names match nothing annotates no pin, and the power would then rest on defaults.
if {[catch {read_vcd -scope $scope $activity_file} message]} {
  fail "$activity_file not read: $message"
}
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(vcd|saif)\s+([0-9]+)} $line -> origin count]} {
    incr annotated $count
  } elseif {[regexp {^\s*unannotated\s+([0-9]+)} $line -> count]} {
    set unannotated $count
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  fail "no pin in the design"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]

puts "idle power: $window window of $activity_file (scope $scope)"
puts "  corner TT: [llength $LIBS_TYPICAL] typical Liberty files of $tech_dir, such as [file tail [lindex $LIBS_TYPICAL 0]]"
puts "  netlist $netlist"
puts "  SPEF $spef_file"
puts "  SDC $sdc_file, clocks [join [lmap clock [all_clocks] {format {%s %.1f ps} [get_name $clock] [get_property $clock period]}] {, }]"
puts [format "  annotated pins: %d of %d (%.2f%%)" $annotated $pins $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  fail [format "only %.2f%% of the pins have activity from the %s window, against %s%%" $annotated_pct $window \
          $min_annotated_pct]
}

# Power by group; the macros are the SRAMs, left out of the standard cells
with_output_to_variable power_report { report_power -digits 6 }
set channel [open [file rootname $result_file].rpt w]
puts $channel $power_report
close $channel
foreach line [split $power_report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> \
         group internal switching leakage total]} {
    set power($group) [list $internal $switching $leakage $total]
  }
}
foreach group {Total Macro Pad} {
  if {![info exists power($group)]} {
    fail "report_power gave no $group row"
  }
}
set cells {}
foreach column {0 1 2 3} {
  lappend cells [expr {1e3 * ([lindex $power(Total) $column] - [lindex $power(Macro) $column] \
                               - [lindex $power(Pad) $column])}]
}
lassign $cells internal_mw switching_mw leakage_mw cell_mw
set macro_mw [expr {1e3 * [lindex $power(Macro) 3]}]
puts [format "  standard cells: %.4f mW (internal %.4f, switching %.4f, leakage %.4f); macros %.4f mW" \
        $cell_mw $internal_mw $switching_mw $leakage_mw $macro_mw]

if {$switching_mw <= 0.0} {
  fail "the $window window shows no switching"
}

set channel [open $result_file w]
puts $channel [list window $window activity $activity_file netlist $netlist spef $spef_file \
                 cell_mw $cell_mw internal_mw $internal_mw switching_mw $switching_mw leakage_mw $leakage_mw \
                 macro_mw $macro_mw annotated_pct $annotated_pct]
close $channel

# Idle against full load
if {$reference_file eq ""} {
  exit 0
}
if {![file exists $reference_file]} {
  fail "no full-load result $reference_file"
}
set channel [open $reference_file]
set load [read $channel]
close $channel
if {[dict get $load netlist] ne $netlist || [dict get $load spef] ne $spef_file} {
  fail "the full-load result $reference_file comes from another netlist or SPEF"
}
set load_mw [dict get $load cell_mw]
if {$load_mw <= 0.0} {
  fail "the full-load window gives no power"
}
set ratio_pct [expr {100.0 * $cell_mw / $load_mw}]
puts ""
puts [format "  %-10s %10s %10s %10s %10s %10s" window total internal switching leakage annotated]
foreach result [list $load [list window $window cell_mw $cell_mw internal_mw $internal_mw switching_mw $switching_mw \
                              leakage_mw $leakage_mw annotated_pct $annotated_pct]] {
  puts [format "  %-10s %10.4f %10.4f %10.4f %10.4f %9.2f%%" [dict get $result window] [dict get $result cell_mw] \
          [dict get $result internal_mw] [dict get $result switching_mw] [dict get $result leakage_mw] \
          [dict get $result annotated_pct]]
}
set verdict [expr {$ratio_pct <= $max_idle_pct ? "PASS" : "FAIL"}]
puts [format "idle power: %s, standard cells idle %.4f mW against full load %.4f mW (%.2f%%), limit %s%%" \
        $verdict $cell_mw $load_mw $ratio_pct $max_idle_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
