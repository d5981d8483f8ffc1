# Power grid: strap widths, pitches and offsets (um)

# Followpins on the rows
set rail_width 0.018
set rail_pitch 0.54

# Straps as {width spacing pitch offset}; one VDD and one VSS strap in each pitch
set straps(M5) {0.12 5.28 10.8 2.7}
set straps(M6) {0.288 5.112 10.8 2.7}
set straps(M7) {0.544 4.856 10.8 5.4}
# M8 and M9 at half the pitch of the straps below: M9 is thin, and at 10.8 um the west strip
# dropped 2.6% of VDD between its bumps with every pad feeding its straps along their width.
set straps(M8) {1.6 1.1 5.4 1.0}
set straps(M9) {1.6 1.1 5.4 1.0}

# Macro grid joining the SRAM supply pins on M4 to M5
set sram_strap {0.12 0.96 2.16 0.9}
set sram_grid_halo 1.0

# Default via arrays break the cut spacing of V6, V7 and V8, so these pitches are forced
set cut_pitch(M6,M7) 0.078
set cut_pitch(M7,M8) 0.078
set cut_pitch(M8,M9) 0.114

# Assumed parent bumps: a square array of 40 um pitch from (20, 20) um, VDD and VSS alternating
# like a checkerboard, VDD at the south-west site. On the 122.7 x 220.3 um die these are x = 20,
# 60, 100 and y = 20, 60, 100, 140, 180. Each pad is 16 um wide and feeds the M9 straps under it.
set bump_pitch 40.0
set bump_offset 20.0
set bump_pad 16.0
# Spacing of the feed points along a strap under a pad
set feed_step 2.0
