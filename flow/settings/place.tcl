# Placement

set place_density 0.60
set max_chain_length 600

# Setup slack (ps) that repair at placement keeps in hand
set setup_margin 0

# Root clock gates, fixed in a column beside the core_clk pin; inset from the core's west edge (um)
set root_gates {u_gate_bank0 u_gate_bank1 u_gate_bank2 u_gate_bank3 u_gate_swap u_gate_cache u_gate_queue}
set root_gate_inset 0.54

# Port buffers
set clock_ports {core_clk cfg_clk}
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffer_pattern BUF*
