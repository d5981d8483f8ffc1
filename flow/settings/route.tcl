# Routing

set route_corners {slow fast}

# Global routing capacity kept back on the signal layers for the detailed router's pin access
set layer_adjustment 0.25
set congestion_iterations 100

# Slack (ps) that the repairs on global routes keep in hand
set setup_margin 0
set hold_margin 5

set detailed_route_iterations 64
