# Clock tree

set cts_corners {slow fast}

# Skew bound of the tree itself (ps); the SRAM clock pins, hung on the tree afterwards, and routing
# take up the rest of the 80 ps target
set cts_max_skew 50

# Slack (ps) that the repairs behind the tree keep in hand. The block's targets at sign-off are +20 ps
# of setup at SS (+50 ps at 900 MHz), where the flow's own timing reads register paths 8 to 17 ps
# below sign-off's and input ports about as sign-off does, and +10 ps of hold at FF, since hold inside
# the block reads 4 to 6 ps worse in flat timing at the parent.
set setup_margin 30
set hold_margin 15

# Buffer of each SRAM's own clock pin, one of the tree's cells
set sram_clock_buffer BUFx12_ASAP7_75t_L
