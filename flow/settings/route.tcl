# Routing

set route_corners {slow fast}

# Global routing capacity kept back on the signal layers for the detailed router's pin access
set layer_adjustment 0.25
set congestion_iterations 100

# Slack (ps) that the repairs on global routes keep in hand, against the block's targets of +20 ps of
# setup at SS and +10 ps of hold at FF at sign-off (see the clock tree settings)
set setup_margin 45
set hold_margin 15

set detailed_route_iterations 64
