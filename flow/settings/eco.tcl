# ECO on the routed database
# The route settings are read first: the ECO times at their corners and routes with their layer
# adjustment and iterations.

# Slack (ps) below which the ECO repairs, and which its repairs keep in hand; the route stage's own,
# so that an ECO aims where the repair on global routes aimed
set eco_setup_margin $setup_margin
set eco_hold_margin $hold_margin

# Most calls of the repairs; a call can stop short of closing, and the next goes on from there
set eco_repair_rounds 3

# Checkpoints
set eco_source 5_route
set eco_result 6_eco
