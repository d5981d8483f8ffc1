# Placement

set place_density 0.60
set max_chain_length 600

# Setup slack (ps) that repair at placement keeps in hand
set setup_margin 0
