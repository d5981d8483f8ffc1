# Floorplan targets and margins (um)

set utilization 0.48
set aspect_ratio 1.8
set core_margin 2.16

# Outline, fixed at the RTL freeze
# The 1.8:1 rectangle at 48% of the frozen netlist's cell and macro area, on the macro grid. The
# parent places this outline, so a later netlist must fit it rather than move it.
set core_width 118.800
set core_height 218.160

# Macro grid: 2.16 is a multiple of the row (0.27) and the M4 track (0.048), so the SRAM pins
# stay on track; 0.432 is one of the site (0.054) and the M5 track (0.048)
set macro_grid_y 2.16
set macro_grid_x 0.432

# Gap between the two macros of one level
# Abutted, a signal wire to the top pin of the lower macro ran within M4 spacing of the upper
# macro's supply pin. One macro grid step leaves the halos to fill it, so no row is cut there.
set pair_gap 2.16

# Strips west to east
set west_strip 20.0
set channel_width 26.0

# Partial blockage over the channel, as the DEF's PARTIAL percent; global placement then leaves
# the channel near 45% full, with room for the SRAM hold buffers that come with the clock tree
set channel_blockage 85

# Row cut and keep-out around each macro
set macro_halo_x 2.16
set macro_halo_y 1.08

# Pins: pitch along the edges in M4 tracks, shape, and the gap around the two clock pins
set pin_tracks 4
set pin_length 0.24
set pin_width 0.024
set clock_pin_gap 2.0
