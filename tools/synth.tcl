# gatesyn tools/synth.tcl OUTPUT_FOLDER TECH_FOLDER SDC TOP {RESETS} RTL_FILES...

lassign $argv out tech sdc top resets
set rtl_files [lrange $argv 5 end]
source $tech/settings.tcl
file mkdir $out
set_thread_count 4

# Libraries, standard cells first since the first sets the units
read_liberty $LIBS_SYNTHESIS
set_dont_use -quiet [concat $DONT_USE_CELLS $SYNTHESIS_DONT_USE]
read_lef $TECH_LEF
read_lef [lsearch -all -inline -not $SC_LEFS *_SL_*]
read_lef $MACRO_LEFS
flow_source $LAYER_RC_TCL

# Design
read_rtl -top $top {*}$rtl_files
set_reset_inputs $resets

# Registers
# Registers keep their names and values, and none is joined to an equal or constant one, so that
# sign-off's register-by-register comparison with the RTL can follow the netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gating
# Inferred gates tie their SE pin low, and the scan step joins every SE pin to test_mode.
# They use the x2 cell of the technology's gate, which drives about twice the flops of the x1,
# and take up to 20 bits, one instruction buffer entry, so that fewer gates sit on the
# free-running clock in idle.
set_clock_gating -cells [string map {ICGx1_ ICGx2_} $CLOCK_GATE_CELL] -max_bits 20

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# The stages and hints guide the equivalence checker.
synthesize -stages $out/stages
write_hints $out/stages

write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
