# ECO on the routed database
# The route settings are read first: the ECO times at their corners and routes with their layer
# adjustment and iterations.

# Slack (ps) below which the ECO repairs, and which its repairs keep in hand. Setup is the route
# stage's own. Hold is the block's target at FF: the route stage aims 5 ps above it, and a miss of
# that aim by a few ps on extracted wires is not worth a round of hold buffers over the whole block.
set eco_setup_margin $setup_margin
set eco_hold_margin 10

# Most calls of the repairs; a call can stop short of closing, and the next goes on from there
set eco_repair_rounds 3

# Checkpoints
set eco_source 5_route
set eco_result 6_eco
