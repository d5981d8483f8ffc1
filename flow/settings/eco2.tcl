# Release 2.1 STATUS ECO

# STATUS bit and the gate whose enable it reports
set status_gates {26 u_gate_queue 27 u_gate_cache 28 u_gate_sched 29 u_gate_wb}

# Highest metal that the ECO's wiring may use; M5 and above keep the release's masks
set top_eco_level 4

set detailed_route_iterations 64
