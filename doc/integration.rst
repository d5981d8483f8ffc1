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

The routed slice measured the insertion delays below on ``core_clk``, from
the clock pin to its 12,403 sinks (registers and the 16 SRAM clock pins,
clock gates left out), with extracted wires and the BUFx2 that the block's
constraints put on the pin. Each sink counts the mean of its early and late
arrival. The BUFx2 accounts for about 23 ps at SS, 15 at TT and 11 at FF, and
the sub-core's own driver takes its place.

.. list-table::
   :header-rows: 1

   * - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - SRAM clock pins (ps)
   * - SS
     - 283.9
     - 297.9
     - 320.2
     - 306.7 to 320.2
   * - TT
     - 207.0
     - 217.6
     - 234.1
     - 222.5 to 234.1
   * - FF
     - 164.0
     - 173.2
     - 185.9
     - 174.3 to 185.9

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

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` with a manifest of
their commits. The GDS holds the 16 SRAMs as empty cells named
``fakeram7_128x64``, and the chip's GDS merge must put the memory's layout in
their place. The ASAP7 platform has only the memory's abstract and timing
view, so that layout comes with the memory and must match the abstract.

Each corner's Liberty view is of the functional mode and was written without
driving cells, so the sub-core's own drivers count once. Its setup and hold
arcs already carry the slice's 5% OCV, but its clock-to-output arcs are
nominal as OpenSTA reads them. The sub-core must therefore apply the
same derates as the slice's constraints (0.95 early and 1.05 late on cell and
net delays), which leave the check arcs alone. Read that way, a parent gave the
slice's flat input slacks within 0.5 ps at every corner.

Each port budget counts from the clock arrival at one register near the mean,
which the SDC of each mode names as its reference pin. The timer takes that
arrival on the path's own side, late for setup and early for hold. A parent
that clocks the lanes' and the issue unit's registers with the reference
register's early and late arrival reads the outputs tighter than the slice's
sign-off by the spread between the two (55 ps at SS, 38 at TT and 30 at FF).

The reset inputs have setup arcs against their clocks in the views, with the
slice's clock latency inside them, so a parent's bound on them without clock
latency reads looser than the slice's own. The slice's sign-off holds that
bound.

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
