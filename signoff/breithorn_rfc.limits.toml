# Breithorn-RFC: the specification's limits for the one flat level.
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw.fakeram7_128x64 = 2.2     # the IR-drop assumption for each macro at 1.0 GHz (2.0 at 900 MHz)

# Clocks: 1.0 GHz core (the speed grade of release 3.0; 900 MHz up to release 2.1),
# 100 MHz register port, 100 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface, functional mode: the parent's delays, in ns, whatever the core clock
[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "opnd_*"
modes = ["func"]
output_ns = [0.0, 0.390]
load_ff = 2.0

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in every mode, and every other port in scan shift: 30% of the period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_hit_ipc"           # operations per cycle in the workload run, sources and destination cached
min = 1.0

[[goal]]
figure = "bench_max_swap_cycles"   # longest swap of four dirty and four live registers, over all runs
max = 12

[[goal]]
figure = "bench_max_miss_cycles"   # longest miss, registered request to operand register, over all runs
max = 5

# Outline, fixed at RTL freeze: the 1.8:1 rectangle at 48% utilization of the frozen netlist
# (27,391.7 um2 in the full sign-off of the frozen RTL)
[[goal]]
figure = "die_area_um2"
max = 27400

# Longest wait of a due demotion over all bench runs, at the bound of 51 cycles (function since release 1.1)
[[goal]]
figure = "bench_max_demotion_wait"
max = 51
