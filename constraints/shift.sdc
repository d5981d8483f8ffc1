# Scan shift mode (ps, fF)

# Clocks
# The tester drives both clocks at 100 MHz.
set core_period 10000
set cfg_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test logic
# Shift mode holds test_mode high, which bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Functional ports of core_clk, west and east
set core_inputs [get_ports {issue_valid issue_warp* issue_type* issue_src_a* issue_src_b* issue_dst* issue_rd_a issue_rd_b issue_wr ld_* wb_* test_mode}]
set core_outputs [get_ports {issue_ready* opnd_*}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port, on cfg_clk
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$cfg_outside -max 3000 $csr_inputs
set_input_delay {*}$cfg_outside -min 0 $csr_inputs
set_output_delay {*}$cfg_outside -max 3000 $csr_outputs
set_output_delay {*}$cfg_outside -min 0 $csr_outputs

source constraints/scan.sdc
source constraints/asynchronous.sdc
