Integration notes
=================

Breithorn-RFC is placed four times in each sub-core, next to the lanes, and the
notes below are what the sub-core needs to know to place and connect it.

Edges and pins
--------------

The lane interface (``opnd_*`` and ``wb_*``) is on the long east edge, ordered
by lane with lane 0 at the south. Each lane's 96 data pins sit together, so the
lanes can abut the slice with straight wires. The issue port, the load events,
the register port, the resets, the test ports and both clocks are on the west
edge, with the clocks at mid-height. The output budget of the operands (390 ps
of the 1,111 ps period) assumes that the lanes abut and capture the operands in
their first flop.

Clocks and resets
-----------------

``core_clk`` must arrive at the slice's clock pin with the insertion delay of
the sibling slices. The slice's own tree is held to 350 ps of insertion and
80 ps of skew, measured to every register and macro clock pin, so that four
slices balance at the sub-core's clock tree.

``cfg_clk`` is asynchronous to ``core_clk``. Only the register port uses it, and
its handshake carries every crossing inside the slice. Both resets are
asynchronous and active low, each synchronized inside the slice. Either domain
may be reset alone, and the interface notes say what each reset does to the
other side.

A core reset of the slice does not reset the lanes or the load unit, which may
still hold results, stalls and wakes of operations issued before it. They
report on ``ld_drained`` (west edge, with the other load-event inputs and their
610 ps budget) when none is still to come, and the slice takes no writeback,
load event or operation until it has seen ``ld_drained`` high. A sub-core that
resets the lanes and the load unit together with the slice ties ``ld_drained``
high, and the slice then takes an operation in the first cycle after its reset
as before. Leaving it low keeps the slice from issuing at all.

In scan shift, ``test_mode`` and ``scan_en`` are high, both clocks run at
100 MHz, and the 24 chains go from ``scan_in[i]`` to ``scan_out[i]``. Every chain
stays inside one clock domain and inverts at each stage.

Power
-----

The block is fed on M9 at the parent's bump sites, which the power-grid script
lists. M8 and M9 carry only power. Static IR drop inside the slice is held to
2.5% of the supply with 2 mW for each macro. The parent's grid and bumps add
their own drop, so the sub-core must budget its own share on top of the
slice's.

Routing
-------

Signals of the slice use M1 to M7. The parent may route over the slice on M8 and
M9 only where its power mesh leaves room.
