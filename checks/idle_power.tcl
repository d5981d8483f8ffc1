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

# Table of causes, one pair of columns for each window, in mW and percent of full load
proc report_causes {results full_mw} {
  set labels {
    root {free clock to the root and branch gates}
    inferred {free clock to the inferred gates}
    register {ungated registers and their clock}
    leakage {leakage, all standard cells}
    other {other}
    branches {  gated clock branches}
    gated_registers {  gated registers}
    logic {  logic and the rest}
  }
  set header [format "  %-40s" "cause"]
  foreach result $results {
    append header [format " %10s %7s" "[dict get $result window] mW" "share"]
  }
  puts ""
  puts $header
  foreach {cause label} $labels {
    set line [format "  %-40s" $label]
    foreach result $results {
      set causes [dict get $result causes]
      if {$cause eq "other"} {
        set value [expr {[dict get $causes branches] + [dict get $causes gated_registers] + [dict get $causes logic]}]
      } else {
        set value [dict get $causes $cause]
      }
      append line [format " %10.4f %6.2f%%" $value [expr {100.0 * $value / $full_mw}]]
    }
    puts $line
  }
  foreach {label key} {{total of the standard cells} cell_mw {residual, total less the causes} residual_mw} {
    set line [format "  %-40s" $label]
    foreach result $results {
      set value [dict get $result $key]
      append line [format " %10.4f %6.2f%%" $value [expr {100.0 * $value / $full_mw}]]
    }
    puts $line
  }
  set result [lindex $results end]
  set counts [dict get $result free_cells]
  puts [format "  free clock of the %s window: %d buffers (%.4f mW), %d root and branch gates, %d inferred gates," \
          [dict get $result window] [dict get $counts buffer] [dict get $result free_buffer_mw] [dict get $counts root] \
          [dict get $counts inferred]]
  puts [format "  %d ungated registers and %d other cells" [dict get $counts register] [dict get $counts logic]]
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
set max_load_mw [env_or MAX_LOAD_MW ""]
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

# Clock network by role
# Each clock is walked from its port through buffers and inverters, and on through every gate, so
# that the free clock, the gated branches and the logic can be told apart. Every sink of the free
# clock is one of three kinds: a root or branch gate (named in the RTL), an inferred gate, or a
# register that no gate covers.
set scene [sta::cmd_scene]
set gate_name {^u_gate_\w+[./]u_icg$}
array set role {}
array set parent {}
array set below {}
set free_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      fail "no net at the source [get_full_name $source] of clock [get_name $clock]"
    }
    set queue [list [list $net free ""]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry net side driver
      foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set cell [get_lib_cells -quiet -of_objects $inst]
        if {$cell eq "" || [info exists role($name)]} {
          continue
        }
        set output [get_pins -quiet -of_objects $inst -filter direction==output]
        if {[get_property $inst is_clock_gate]} {
          set kind [expr {[regexp $gate_name $name] ? "root" : "inferred"}]
          lappend queue [list [get_nets -of_objects $output] gated ""]
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set kind buffer
          lappend queue [list [get_nets -of_objects $output] $side $name]
        } elseif {[get_property $pin is_register_clock]} {
          set kind register
        } else {
          set kind logic
        }
        set role($name) [list $side $kind]
        if {$side ne "free"} {
          continue
        }
        if {$kind eq "buffer"} {
          lappend free_buffers $name
          set parent($name) $driver
          set below($name) {root 0.0 inferred 0.0 register 0.0}
        } elseif {$driver ne ""} {
          set sink [expr {$kind eq "logic" ? "root" : $kind}]
          dict set below($driver) $sink \
            [expr {[dict get $below($driver) $sink] + [[$pin liberty_port] capacitance $scene max]}]
        }
      }
    }
  }
}

# A free buffer that clocks more than one kind of sink is shared out by the clock pin capacitance
# below it.
foreach name [lreverse $free_buffers] {
  if {$parent($name) eq ""} {
    continue
  }
  foreach sink {root inferred register} {
    dict set below($parent($name)) $sink \
      [expr {[dict get $below($parent($name)) $sink] + [dict get $below($name) $sink]}]
  }
}

# Power by cause
# A cell's switching power is that of the net it drives, so a buffer carries its output net. A gate
# on the free clock counts its internal power with its kind, and its gated output net as a branch.
set causes {root inferred register leakage branches gated_registers logic}
foreach cause $causes {
  set cause_mw($cause) 0.0
}
set free_cells {buffer 0 root 0 inferred 0 register 0 logic 0}
set free_buffer_mw 0.0
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""
      || [get_property $inst is_macro] || [get_property $inst is_memory]} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set internal [expr {1e3 * $internal}]
  set switching [expr {1e3 * $switching}]
  set cause_mw(leakage) [expr {$cause_mw(leakage) + 1e3 * $leakage}]
  set name [get_full_name $inst]
  lassign [expr {[info exists role($name)] ? $role($name) : {data logic}}] side kind
  set split [list logic [expr {$internal + $switching}]]
  if {$side eq "free" && $kind eq "buffer"} {
    set free_buffer_mw [expr {$free_buffer_mw + $internal + $switching}]
    set shares $below($name)
    set capacitance [expr {[dict get $shares root] + [dict get $shares inferred] + [dict get $shares register]}]
    set split {}
    foreach sink {root inferred register} {
      set share [expr {$capacitance > 0.0 ? [dict get $shares $sink] / $capacitance : $sink eq "root"}]
      lappend split $sink [expr {$share * ($internal + $switching)}]
    }
  } elseif {$side eq "free" && $kind in {root inferred}} {
    set split [list $kind $internal branches $switching]
  } elseif {$side eq "free"} {
    set split [list [expr {$kind eq "register" ? "register" : "root"}] [expr {$internal + $switching}]]
  } elseif {$side eq "gated" && $kind eq "register"} {
    set split [list gated_registers [expr {$internal + $switching}]]
  } elseif {$side eq "gated"} {
    set split [list branches [expr {$internal + $switching}]]
  }
  foreach {cause value} $split {
    set cause_mw($cause) [expr {$cause_mw($cause) + $value}]
  }
  if {$side eq "free"} {
    dict incr free_cells $kind
  }
}
set cause_sum 0.0
foreach cause $causes {
  set cause_sum [expr {$cause_sum + $cause_mw($cause)}]
}
# The report sums its Total row in single precision with the SRAMs' 2 mW in it, so a residual of
# under 1 uW against the instances' own sum is rounding.
set residual_mw [expr {$cell_mw - $cause_sum}]

set this [list window $window cell_mw $cell_mw internal_mw $internal_mw switching_mw $switching_mw \
            leakage_mw $leakage_mw annotated_pct $annotated_pct causes [array get cause_mw] \
            free_cells $free_cells free_buffer_mw $free_buffer_mw residual_mw $residual_mw]
set channel [open $result_file w]
puts $channel [list activity $activity_file netlist $netlist spef $spef_file macro_mw $macro_mw {*}$this]
close $channel

# Idle against full load
if {$reference_file eq ""} {
  report_causes [list $this] $cell_mw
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
foreach result [list $load $this] {
  puts [format "  %-10s %10.4f %10.4f %10.4f %10.4f %9.2f%%" [dict get $result window] [dict get $result cell_mw] \
          [dict get $result internal_mw] [dict get $result switching_mw] [dict get $result leakage_mw] \
          [dict get $result annotated_pct]]
}
if {[dict exists $load causes]} {
  report_causes [list $load $this] $load_mw
}
set verdict [expr {$ratio_pct <= $max_idle_pct ? "PASS" : "FAIL"}]
set load_limit ""
if {$max_load_mw ne ""} {
  if {$load_mw > $max_load_mw} {
    set verdict FAIL
  }
  set load_limit [format ", full load at most %s mW" $max_load_mw]
}
puts [format "idle power: %s, standard cells idle %.4f mW against full load %.4f mW (%.2f%%), limit %s%%%s" \
        $verdict $cell_mw $load_mw $ratio_pct $max_idle_pct $load_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
