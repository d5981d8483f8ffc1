# Metal-only ECO on a routed database

# Start database and spare list, which make points at the release that the ECO changes
set metal_eco_start [env_or METAL_ECO_START build/pnr/6_final.odb]
set metal_eco_spares [env_or METAL_ECO_SPARES build/pnr/spare_cells.txt]
# Name of the ECO in the spare list that the finish writes
set metal_eco_release [env_or METAL_ECO_RELEASE "the metal-only ECO"]

# Metal levels of the ECO's wiring; the masks above the top level stay the release's
set metal_eco_bottom_level 2
set metal_eco_top_level 4
set metal_eco_route_iterations 64

# Margin (um) around the ECO's wires for the rule check
set metal_eco_check_margin 2.0
