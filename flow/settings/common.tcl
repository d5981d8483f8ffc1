# Shared by every layout stage

set design breithorn_rfc

# Inputs that make can point elsewhere
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set result_dir [env_or PNR_DIR build/pnr]
set report_dir $result_dir/reports
set tech_dir [env_or TECH_DIR build/tech]
set netlist [env_or NETLIST build/synth/$design.v]
set sdc_file [env_or SDC constraints/func.sdc]
# The SDC leaves scan_en and test_mode free when this is set, so one session times shift paths too
set free_test_pins 1
set_thread_count [env_or THREADS 4]

# Kit views, cell lists and layer values from the technology set-up
source $tech_dir/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_master $MACRO_CELLS
set tap_master $TAP_CELL

# Layers
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layer M4
set supply_only_layers {M8 M9}

set flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_flop_pattern {^SDFHx[0-9]_ASAP7_75t_(R|L|SL)$}

# Views and wire values; timing at the slow corner, or at the named corners (slow, typical, fast)
proc read_libraries {{corners {}}} {
  read_lef $::TECH_LEF
  foreach lef [concat $::SC_LEFS $::MACRO_LEFS] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib $::LIBS_SLOW {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::LIBS_[string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_flow_rc {} {
  source $::LAYER_RC_TCL
  set_dont_use $::DONT_USE_CELLS
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

source flow/stage_checks.tcl

# Behind the tree the port budgets count from the registers' mean clock arrival, so the wires are
# estimated before the constraints are read.
proc load_checkpoint {name {corners {}}} {
  read_libraries $corners
  read_db $::result_dir/$name.odb
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_flow_rc
    estimate_parasitics -placement
    read_constraints $::sdc_file
    return
  }
  read_constraints $::sdc_file
  set_flow_rc
}

proc save_checkpoint {name} {
  write_db $::result_dir/$name.odb
  write_def $::result_dir/$name.def
}

# Worst slack and total negative slack of setup and hold at each corner, in ps
proc report_corners {file} {
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set row [list $name]
    foreach side {max min} {
      lappend row [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      lappend row [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    lappend lines [format "%-8s setup slack %8s TNS %10s   hold slack %8s TNS %10s" {*}$row]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
