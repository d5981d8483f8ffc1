# Placement

set place_density 0.60
set max_chain_length 600

# Setup slack (ps) that repair at placement keeps in hand
set setup_margin 0

# Root and branch clock gates, fixed in a column beside the core_clk pin; inset from the core's west edge (um)
set root_gates {u_gate_bank0 u_gate_bank1 u_gate_bank2 u_gate_bank3 u_gate_swap u_gate_cache u_gate_queue
  u_gate_sched u_gate_wset u_gate_wb}
set root_gate_inset 0.54

# Port buffers
set clock_ports {core_clk cfg_clk}
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffer_pattern BUF*

# Spare cells for metal-only ECOs
# One group: kind, master, count and the tie level of its inputs. The kit has no 2:1 mux, so an
# AO22 with one of the group's inverters on the select stands in for one. The flop's D and clock
# are tied low.
set spare_group {
  inv  INVx2_ASAP7_75t_R    4 low
  buf  BUFx2_ASAP7_75t_R    4 low
  nand NAND2x1_ASAP7_75t_R  3 high
  nor  NOR2x1_ASAP7_75t_R   3 low
  mux  AO22x1_ASAP7_75t_R   1 high
  flop DFFHQNx1_ASAP7_75t_R 1 low
}
# Groups in each region
set spare_regions {west 9 channel 10 cache 13 gates 2}
# Width of a group's first placement (um), before legalization
set spare_group_width 2.0
