# Shared by every layout stage

set design breithorn_rfc
set result_dir build/pnr
set report_dir build/pnr/reports

# Inputs that make can point elsewhere
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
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

# Views and wire values; timing at the slow corner
proc read_libraries {} {
  read_lef $::TECH_LEF
  foreach lef [concat $::SC_LEFS $::MACRO_LEFS] {
    read_lef $lef
  }
  foreach lib $::LIBS_SLOW {
    read_liberty $lib
  }
}

proc set_flow_rc {} {
  source $::LAYER_RC_TCL
  set_dont_use $::DONT_USE_CELLS
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_checkpoint {name} {
  read_libraries
  read_db $::result_dir/$name.odb
  read_sdc $::sdc_file
  set_flow_rc
}

proc save_checkpoint {name} {
  write_db $::result_dir/$name.odb
  write_def $::result_dir/$name.def
}
