# Clock tree

set cts_corners {slow fast}

# Skew bound of the tree itself (ps); the SRAM clock pins, hung on the tree afterwards, and routing
# take up the rest of the 80 ps target
set cts_max_skew 50

# Slack (ps) that the repairs behind the tree keep in hand. Hold inside the block reads a few ps worse
# in flat timing at the parent than in the block alone.
set setup_margin 0
set hold_margin 5

# Buffer of each SRAM's own clock pin, one of the tree's cells
set sram_clock_buffer BUFx12_ASAP7_75t_L
