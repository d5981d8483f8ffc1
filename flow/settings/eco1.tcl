# Functional ECO of release 1.1 on the routed release 1.0 database
# The route settings are read first: the patch is timed at their corners and routed with their
# layer adjustment and iterations.

# Checkpoints: the release database, copied into this ECO's folder, and the patched and rerouted
# result, which the flow's ECO stage then takes as its routed database
set eco1_start release_1_0
set eco1_result 5_route

# The netlist of the patched RTL, and the step that brings its logic into the database
set eco1_netlist [env_or ECO_NETLIST build/eco1/patched_netlist.v]
set eco1_update_hook [env_or NETLIST_UPDATE_HOOK ""]

# Cells that a patch may add, legalized with every other cell locked, at most this far (um) from
# where the update put them
set eco1_max_displacement 20

# Setup slack (ps) that the repair on placement estimates keeps in hand, for the change from
# estimated to extracted wires
set eco1_setup_margin 30
