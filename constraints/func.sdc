# Functional mode (ps, fF)

# Clocks
set core_period 1000
set cfg_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test logic
# The layout flow sets free_test_pins before reading this file, so that one session also times the
# shift paths: OpenSTA passes no clock edge through an ICG whose SE pin is held at 1.
if {![info exists free_test_pins]} {
    # Functional mode holds test_mode low, which keeps the reset synchronizers and clock gates in use.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode holds scan_en low, so every flop loads its functional data.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/boundary.sdc

# The lanes abut the east edge, so in functional mode the operand outputs see 2 fF.
set_load 2 [get_ports opnd_*]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Issue, west
set issue_inputs [get_ports {issue_valid issue_warp* issue_type* issue_src_a* issue_src_b* issue_dst* issue_rd_a issue_rd_b issue_wr}]
set_input_delay {*}$core_outside -max 450 $issue_inputs
set_input_delay {*}$core_outside -min 0 $issue_inputs
set_output_delay {*}$core_outside -max 450 [get_ports issue_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports issue_ready*]

# Load stall and wake, west
set_input_delay {*}$core_outside -max 610 [get_ports ld_*]
set_input_delay {*}$core_outside -min 0 [get_ports ld_*]

# Writeback, east
set_input_delay {*}$core_outside -max 500 [get_ports wb_*]
set_input_delay {*}$core_outside -min 0 [get_ports wb_*]

# Operands, east
set_output_delay {*}$core_outside -max 390 [get_ports opnd_*]
set_output_delay {*}$core_outside -min 0 [get_ports opnd_*]

# Register port, west, on cfg_clk
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$cfg_outside -max 5000 $csr_inputs
set_input_delay {*}$cfg_outside -min 0 $csr_inputs
set_output_delay {*}$cfg_outside -max 5000 $csr_outputs
set_output_delay {*}$cfg_outside -min 0 $csr_outputs

source constraints/scan.sdc
source constraints/asynchronous.sdc
