Integration notes
=================

Breithorn-RFC is placed four times in each sub-core, next to the lanes, and the
notes below are what the sub-core needs to know to place, connect, time and
power it. Release 3.0 is the 1.0 GHz speed grade, a new layout with release
2.1's function, pins and outline, and release 3.1 is release 3.0 laid out
again with its hold cells from the technology set-up's hold list. Their
sections come first. The sections on releases 2.1 and 2.0 follow, and the sections after them were written for
release 1.0 and still hold where a later release's section does not say
otherwise.
Their figures come from the release run of commit af820bc (run record
*Release 1.0*) unless they name another run. That run signed off the same
layout, byte for byte, as the full sign-off of commit 7a7aee8 (run record
*Full sign-off from a clean checkout*), and gave the same figures. Figures
that go through the SRAMs rest on their placeholder views (see SRAM views
below) and are estimates.

Release 3.1
-----------

Release 3.1 has release 3.0's RTL, synthesized netlist, constraints, ports,
pin positions, pin order, outline and spare cells, and its clock tree as the
tree stage built it (run records *Hold cells from the hold list*, *Release
3.1* and *Liberty views timed with each gate input alone*). Its hold repairs
keep to the
technology set-up's hold list, and from the route stage on its cells and wires
differ from release 3.0's, so the sub-core takes every view again: GDS, LEF
obstructions, netlist, SPEF, the three Liberty views and the mode
constraints. The notes on release 3.0 below hold for release 3.1 with the
figures of this table.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - setup at SS, functional mode
     - +62.1 ps
     - +77.6 ps
   * - hold at SS, TT, FF
     - +36.5, +23.2, +13.2 ps
     - +29.7, +22.2, +13.2 ps
   * - ``core_clk`` insertion delay at SS, skew
     - 285.8 to 342.9 ps, 57.1 ps
     - 284.8 to 342.3 ps, 57.4 ps
   * - ``core_clk`` insertion delay at TT and FF, maximum
     - 248.9 and 195.8 ps
     - 248.2 and 195.0 ps
   * - ``cfg_clk`` insertion delay at SS
     - 180.4 to 182.4 ps
     - 177.3 to 179.2 ps
   * - mean ``core_clk`` arrival at the registers, SS
     - 300.0 ps
     - 300.4 ps
   * - power in the full-load window at TT, SRAMs included
     - 49.29 mW (2.2 mW a macro)
     - 49.36 mW (2.2 mW a macro)
   * - standard-cell power at full load, idle share
     - 12.21 mW, 9.41%
     - 12.29 mW, 9.59%
   * - static IR drop, VDD and VSS
     - 1.45% and 1.55%
     - 1.52% and 1.60%
   * - hold cells, SLVT share
     - 5,917 (3 off the hold list), 4.8%
     - 5,923 (all on the hold list), 8.3%
   * - views read back in a parent against flat timing
     - within 0.6 ps
     - within 0.7 ps
   * - at 1.111 ns, flow's timing: issue inputs, stall and wake, operand outputs
     - +175.0, +190.4, +360.3 ps
     - +189.9, +189.9, +395.0 ps

The latest sinks, the SRAM clock pins, are 7.7 ps inside the 350 ps cap.
The release 3.1 views read back within 0.7 ps of flat timing on every port at
SS, TT and FF (run record *Liberty views timed with each gate input alone*),
so a sub-core that times hold through them keeps 1.0 ps in hand, the
read-back's bar, in place of the 1.5 ps below. At 1.111 ns the worst setup
endpoint of release 3.1 is a ``scan_en`` input at +90.6 ps, from the flow's
timing (``make period-timing`` with ``core_period`` 1111), not a sign-off run.

Release 3.0
-----------

Release 3.0 runs ``core_clk`` at 1.000 ns at the SS corner (run records
*Release 3.0 speed grade* and *Release 3.0*). Its function, including the
``STATUS`` gate bits of release 2.1, its ports, pin positions, pin order and
outline are those of release 2.1 (``make pin-table-check`` against release
1.0's table), so it drops in where release 2.1 stood. The layout, netlist,
spare cells and clock tree are new, so the sub-core takes every view again:
GDS, LEF (pins unchanged, obstructions new), netlist, SPEF, the three Liberty
views, the mode constraints and the spare-cell list.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - ``core_clk``
     - 1.111 ns
     - 1.000 ns
   * - setup at SS, functional mode
     - +78.1 ps
     - +62.1 ps
   * - hold at SS, TT, FF
     - +37.3, +24.0, +12.3 ps
     - +36.5, +23.2, +13.2 ps
   * - ``core_clk`` insertion delay at SS, skew
     - 284.7 to 327.8 ps, 43.1 ps
     - 285.8 to 342.9 ps, 57.1 ps
   * - ``core_clk`` insertion delay at TT and FF, maximum
     - 237.7 and 187.7 ps
     - 248.9 and 195.8 ps
   * - ``cfg_clk`` insertion delay at SS
     - 100.7 to 105.5 ps
     - 180.4 to 182.4 ps
   * - power in the full-load window at TT, SRAMs included
     - 44.66 mW (2 mW a macro)
     - 49.29 mW (2.2 mW a macro)
   * - standard-cell power at full load, idle share
     - 10.77 mW, 8.59%
     - 12.21 mW, 9.41%
   * - static IR drop, VDD and VSS
     - 1.14% and 1.41%
     - 1.45% and 1.55%

What the sub-core times again at 1.0 GHz:

* Every port budget is the same in nanoseconds (issue 450 ps, writeback
  500 ps, stall and wake 610 ps, operands 390 ps, register port 5 ns on
  ``cfg_clk``), so the sub-core's side of each port keeps its time, and the
  slice's side has 111 ps less. The budgets count from the mean ``core_clk``
  arrival at the slice's registers, 300.0 ps at SS (298.0 ps in release 2.1),
  which the mode constraints name as the reference register.
* The clock tree of the sub-core must deliver ``core_clk`` to the four slices
  with the insertion above. The latest sinks, the SRAM clock pins, are 7 ps
  inside the 350 ps cap, and skew is 57.1 ps against 80.
* Hold inside the slice has 13.2 ps at FF, about 7 to 9 ps after the 4 to
  6 ps that a flat parent was seen to lose.
* The read-back of the release 3.0 views in a parent (``make
  view-readback``) gives every port within 0.6 ps of flat timing at SS, TT and
  FF, and the check now fails any port above 1 ps. Release 2.1's views read
  hold on six issue inputs up to 5.4 ps low, because the timer that writes
  the views took one cell arc faster than the sign-off's timer, and one pin
  with a long wire 1.3 ps high, because a Liberty pin holds its wire as a
  lumped load (run record *Hold through the Liberty views against flat
  timing*). A sub-core that times hold through the views should keep about
  1.5 ps in hand on the inputs; one that times the slice flat, as Hold at the
  parent advises, sees neither effect.
* The IR-drop figure assumes 2.2 mW for each macro at 1.0 GHz.

The slice also serves the 900 MHz grade. Timed at 1.111 ns with the flow's
timing, the same layout gains about 111 ps on every ``core_clk`` interface
(issue inputs +175.0 ps, stall and wake +190.4 ps, operand outputs
+360.3 ps), and hold does not depend on the period. No sign-off run at
1.111 ns was made, so that grade rests on the flow's timing.

The hand-off lists 612 spare cells again, in the same 34 groups and regions
as release 2.0 (the west strip, where the scheduler, swap and detector paths
that lead setup at 1.0 GHz lie, the bank channel, the cache strip and the
clock-gate column). None is used.

Release 2.1
-----------

Release 2.1 adds the gate bits 29:26 of ``STATUS`` (*Breithorn-RFC
interface*, section Register port) as a metal-only ECO of release 2.0. The
change is mapped onto spare cells and wired on M1 to M4, so ports, pins, outline,
cells and the clock tree's buffers are release 2.0's. Its views are built again
from the ECO's layout (``make eco2-handoff``), and the sub-core takes all of
them, since release 2.0's Liberty view reads the register port's outputs 2.5 ps
off against the new layout.

Software sees bits 29:26 of ``STATUS`` set while the queue's, the cache's, the
scheduler's or the writeback's gate is open. The value at the end of a core
reset is still 0x03F0_0000, and a read that meets a core reset returns bit 26
set (design review R41). For the sub-core, ports, pin shapes, pin order and
outline are release 2.0's (``make eco2-pin-table-check``), and so are every
cell, the base layers, the power grid and the bump sites, so the floorplan and
the power connection stay. It reads again:

* the GDS, in which M1 to M4 and V1 to V3 changed and V4 to M9 did not,
* the netlist, with nine spare cells connected, and the SPEF,
* the three Liberty views,
* the mode constraints, whose reference registers for the port budgets moved
  with the new latencies while the budgets stay,
* the LEF, if it routes over the slice on M3 or M4. Its pins are release 2.0's,
  and only its obstructions on M3 and M4 follow the new wires.

``spare_cells.txt`` in the hand-off marks the nine spare cells that release 2.1
used, which later ECOs must leave out.

The ECO's wires pass next to the output of bank 1's branch gate in the
clock-entry column, so bank 1's four SRAMs and 524 registers see ``core_clk``
1.0 ps later at SS than in release 2.0. No other sink moved by more than 0.4 ps.
``make eco2-insertion`` measures the insertion delay at the three corners in the
same way as the table in Clocks and resets (run record *Release 2.1 hand-off
views and their read-back*).

.. list-table:: core_clk insertion delay from the clock pin, release 2.1 (ps)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - SRAM clock pins
     - skew
   * - SS
     - 284.7
     - 298.6
     - 327.8
     - 306.2 to 327.8
     - 43.1
   * - TT
     - 207.9
     - 218.4
     - 237.7
     - 221.9 to 237.7
     - 29.7
   * - FF
     - 164.5
     - 174.0
     - 187.7
     - 172.6 to 187.7
     - 23.2

Release 2.0 measured 327.3, 237.6 and 187.7 ps of maximum insertion and 42.7,
29.7 and 23.2 ps of skew. ``cfg_clk`` reaches its 80 registers in 100.7 to
105.5 ps at SS, 70.8 to 74.4 at TT and 54.0 to 57.0 at FF.

``make eco2-view-readback`` reads the views back in a parent that holds one
slice and passes every port through, one corner at a time, and compares every
port's setup and hold slack with flat timing of the routed slice. The parent's
constraints are the written ``func`` constraints with each reference register
replaced by a virtual clock at that register's flat arrival. Every interface's
worst slack agreed with flat timing within 0.7 ps at SS, TT and FF, once the
parent's own reference is allowed for (outputs read tighter by 49.0, 37.5 and
28.8 ps, as Hand-off views below explains). Every single port agreed within
1.0 ps, except hold on six issue inputs, where the view reads up to 5.4 ps lower
(``issue_warp[1]`` at SS) and in one case 1.3 ps higher (``issue_src_b[0]`` at
TT). A sub-core that times the slice flat, as Hold at the parent advises, does
not see this difference.

Release 2.0
-----------

Release 2.0 is a new implementation from the RTL, with release 1.1's function
and cycle timing, three more branch gates for idle power and 612 spare cells
(run records *Branch gates for idle power* and *Release 2.0*). Its ports, pin
positions, pin order and outline are release 1.0's, checked against a table
generated from release 1.0's LEF (``make pin-table-check``), so it drops in
where release 1.0 or 1.1 stood. The layout is new, so the sub-core takes all
of its views again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 2.0
   * - setup at SS, functional mode
     - +66.6 ps
     - +78.1 ps
   * - hold at SS, TT, FF
     - +23.0, +14.0, +7.8 ps
     - +37.2, +24.0, +12.3 ps
   * - ``core_clk`` insertion delay at SS, skew
     - 283.9 to 320.2 ps, 36.3 ps
     - 284.6 to 327.3 ps, 42.7 ps
   * - power in the full-load window at TT, SRAMs included
     - 45.29 mW
     - 44.66 mW
   * - idle against full-load standard-cell power
     - 14.21%
     - 8.59%
   * - static IR drop, VDD and VSS
     - 1.67%
     - 1.14% and 1.41%

The clock now passes up to three gate levels inside the slice: ten root and
branch gates in a column at the ``core_clk`` pin, leaf gates that synthesis
infers, and the registers. The three branch gates hold the scheduler's state,
the register block's masks and read word, and the writeback's second stage.
Their enables start at flops inside the slice, so no port reaches a gate near
the clock pin and the port budgets are unchanged. The sub-core sees the slice's
clock pin as before, and the insertion figures above are measured the same way,
from the pin to every register and SRAM clock pin. Release 2.0 was measured at
SS by ``make clock-tree-check``, and at TT and FF with the same script for
release 2.1 (see Release 2.1). The table in Clocks and resets below gives
release 1.0's figures.

Hold at FF is +12.3 ps at the block level, so about 6 to 8 ps would remain
after the 4 to 6 ps that flat timing at a parent was seen to lose. The flow
now aims its hold repairs at 15 ps, and its ECO stage repairs below 10 ps.

The hand-off folder also lists the spare cells (``spare_cells.txt``: name,
master, origin in um, orientation). They are 34 groups of four inverters, four
buffers, three NAND2, three NOR2, an AO22 and a flop, each group with a
tie-low and a tie-high cell, in the west strip, the bank channel, the cache
strip and by the clock gates. Their inputs and the flop's clock are tied,
their outputs are open, and the final stage checks that every one is still
where placement put it. A metal-only fix disconnects a spare's inputs from its
tie net and wires it in.

Release 1.1
-----------

Release 1.1 is the same block with one functional ECO, the round-robin demotion of the
specification's scheduler section (run record *ECO of release 1.1 on the routed release 1.0
database*). Its ports, pins, pin order, outline and clock tree are release 1.0's, and the ECO
moved 51 cells and removed 155 of 55,246, so every note on placement, pins, power, scan and
routing below holds for both releases. Its hand-off views are built by ``make handoff`` in a
checkout of the ``v1.1`` tag (in ``build/eco1/handoff`` there). The figures that differ:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, functional mode
     - +66.6 ps
     - +7.1 ps
   * - hold at SS, TT, FF
     - +23.0, +14.0, +7.8 ps
     - the same
   * - ``core_clk`` insertion delay at SS
     - 283.9 to 320.2 ps
     - 284.0 to 320.4 ps
   * - power in the full-load window at TT
     - 45.29 mW
     - 45.34 mW
   * - static IR drop
     - 1.67%
     - 1.67%

Views
-----

``make handoff`` builds the views from the routed block and collects them in
the hand-off folder, with a manifest of the files.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - corners and modes
   * - GDS
     - the routed block with the kit's cell layouts, the 16 SRAMs as empty
       cells
     -
   * - LEF
     - abstract of the block, with its outline, pins and blockages
     -
   * - netlist
     - Verilog of the routed block, taps and fillers left out
     -
   * - SPEF
     - extraction of the routed block with the kit's rules
     - one for every corner, since the kit has one set of rules
   * - Liberty
     - timing model of the slice, written in a session of its own corner,
       without the SDC's driving cells and with every gate input timed alone,
       as the sign-off's timer times it (section Hold at the parent)
     - slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C), fast (FF,
       0.77 V, 0 C)
   * - SDC
     - the slice's clocks, port budgets and exceptions
     - functional (``func``) and scan shift (``shift``)
   * - manifest
     - the list of the files above
     -

The flow baseline that goes with the views (cell lists, layer RC table, stage
margins) is described in *Flow baseline for the shader blocks*.

Edges and pins
--------------

The lane interface (``opnd_*`` and ``wb_*``) is on the long east edge, ordered
by lane with lane 0 at the south. Each lane's 96 data pins sit together, so the
lanes can abut the slice with straight wires. The issue port, the load events,
the register port, the resets, the test ports and both clocks are on the west
edge, with the clocks at mid-height. The output budget of the operands (390 ps
of the 1,000 ps period, 1,111 ps up to release 2.1) assumes that the lanes abut and capture the operands in
their first flop.

Every pin is on M4, 0.24 by 0.024 um, on every fourth M4 track. The LEF gives
the exact places. ``flow/floorplan.tcl`` places the pins and
``constraints/func.sdc`` holds the budgets. What each port does is specified
in *Breithorn-RFC interface*, section Ports.

.. list-table:: Pins by edge, south to north
   :header-rows: 1

   * - edge
     - pins
     - place
     - budget
   * - east
     - for lane ``l``: bits ``32l`` to ``32l+31`` of ``wb_data``, ``opnd_a``
       and ``opnd_b``, interleaved bit by bit, then ``wb_mask[l]``
     - centred on the lane's eighth of the core height, lane 0 at about
       15.8 um from the die's south edge and each next lane 27.27 um higher
     - ``opnd_*`` out 390 ps with 2 fF, ``wb_*`` in 500 ps
   * - east
     - ``opnd_valid``, ``opnd_warp``, ``opnd_type``, ``opnd_dst``,
       ``opnd_wr``, ``wb_valid``, ``wb_warp``, ``wb_reg``
     - centred at mid-height, between lanes 3 and 4
     - as above
   * - west
     - ``ld_stall_*``, ``ld_wake_*``, ``ld_drained``, ``issue_*`` inputs,
       ``issue_ready``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - in that order, ending about 2 um below ``core_clk``
     - ``ld_*`` in 610 ps, ``issue_*`` in 450 ps, ``issue_ready`` out
       450 ps, reset asynchronous, test pins static
   * - west
     - ``core_clk``, ``cfg_clk``
     - 1 um below and 1 um above mid-height
     -
   * - west
     - ``cfg_rst_n``, ``csr_req``, ``csr_we``, ``csr_addr``,
       ``csr_wdata``, ``csr_ack``, ``csr_rdata``
     - in that order, starting about 2 um above ``cfg_clk``
     - ``csr_*`` 5 ns each way on ``cfg_clk``, reset asynchronous
   * - west
     - ``scan_in[i]`` and ``scan_out[i]``
     - one pair in each 24th of the core height, chain 0 at the south
     - 30% of the period of the chain's clock

A budget is the part of the period that belongs to the sub-core. For an input
it is the latest arrival at the pin, and for an output the time that the
sub-core needs after the pin before the next edge. Both count from the mean
clock arrival at the slice's registers, not from the clock pin. Inputs may
change right at that arrival, and outputs are timed for a hold time of 0
outside the slice. The slice was timed with a ``BUFx2_ASAP7_75t_R`` driving
each input and 4 fF on each pin (2 fF on ``opnd_*``), so a weaker driver or a
larger load takes time from the budget. In the shift mode every clocked port
has 3 ns of the 10 ns period outside the slice.

Clocks and resets
-----------------

``core_clk`` must arrive at the slice's clock pin with the insertion delay of
the sibling slices. The slice's own tree is held to 350 ps of insertion and
80 ps of skew, measured to every register and macro clock pin, so that four
slices balance at the sub-core's clock tree. Because the port budgets count
from the mean arrival at the slice's registers, the sub-core's registers on
the other side of a port should see ``core_clk`` at that same time. Every
picosecond by which they lead or lag it comes out of one side's budget.

The routed slice measured the insertion delays below on ``core_clk``, from
the clock pin to its 12,403 sinks (registers and the 16 SRAM clock pins,
clock gates left out), with extracted wires and the BUFx2 that the block's
constraints put on the pin (run record *Hand-off views and their read-back*).
Each sink counts the mean of its early and late arrival. The BUFx2 accounts
for about 23 ps at SS, 15 at TT and 11 at FF, and the sub-core's own driver
takes its place.

.. list-table:: core_clk insertion delay from the clock pin, macros included
   :header-rows: 1

   * - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - SRAM clock pins (ps)
     - skew (ps)
   * - SS
     - 283.9
     - 297.9
     - 320.2
     - 306.7 to 320.2
     - 36.3
   * - TT
     - 207.0
     - 217.6
     - 234.1
     - 222.5 to 234.1
     - 27.1
   * - FF
     - 164.0
     - 173.2
     - 185.9
     - 174.3 to 185.9
     - 21.9

``make clock-tree-check`` measures the slow corner on every routed run and
gives the same SS figures. Sign-off's own latency figure, over the registers
alone, is 297 ps with 29.6 ps of skew.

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
as before. Leaving it low keeps the slice from issuing at all. The cycle rules
are in *Breithorn-RFC interface*, sections Load events and Resets, and the
reasons in *Breithorn-RFC specification*, section Clocks and resets. A
register-port request made during a core reset waits and is performed after
it, and a ``cfg_rst_n`` alone leaves the core logic running.

Hold at the parent
------------------

The slice meets hold at the fast corner with +7.8 ps to spare (functional
mode, extracted, 5% OCV and 8 ps of hold uncertainty). Flat timing of a block
inside its parent has been seen to read hold inside the block 4 to 6 ps worse
than the block alone, which would leave only about 2 to 4 ps here. The flow
keeps 5 ps of hold margin in its repairs for that reason, and the rest of the
risk is the sub-core's. The sub-core should time the slice flat at the fast
corner, with the slice's netlist and SPEF, rather than rely on its Liberty
view, which leaves out the paths inside the slice.

The Liberty views were each written in a session with only their own corner
loaded, without the SDC's driving cells, and with every gate input timed
alone, as the sign-off's timer times it. A driving cell on the clock port is
counted into every arc of the view and makes hold at the sub-core look better
than flat timing does, a view written with several corners loaded takes the
slow clock-to-output at the fast corner, and a timer that takes a gate's
inputs of one signal as switching together gives some arcs faster than the
sign-off's timer does. A view that the sub-core writes again from the slice's
netlist must follow the same three rules.

Hand-off views
--------------

``make handoff`` writes the views of the layout that main builds into
``build/handoff``, with a manifest of their commits. The views of releases 1.0
and 1.1 are built the same way from a checkout of their tags. Release 1.1's
manifest names the ECO, and its stage margins file says that the ECO went
through no placement, tree or global-route stage of its own. The GDS holds the 16 SRAMs as empty cells named
``fakeram7_128x64``, and the chip's GDS merge must put the memory's layout in
their place. The ASAP7 platform has only the memory's abstract and timing
view, so that layout comes with the memory and must match the abstract.

Each corner's Liberty view is of the functional mode and was written by the
three rules of section Hold at the parent: in a session of its own corner,
without driving cells, so the sub-core's own drivers count once, and with every
gate input timed alone. Its setup and hold arcs already carry the slice's 5%
OCV, but its clock-to-output arcs are nominal as OpenSTA reads them. The
sub-core must therefore apply the same derates as the slice's constraints
(0.95 early and 1.05 late on cell and net delays), which leave the check arcs
alone. Read that way, a parent gave the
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

The slice's supply pins are its M9 straps, 1.6 um wide and running north to
south, with a VDD and a VSS strap in every 5.4 um. ``flow/pdn.tcl`` assumes a
square array of bumps at 40 um pitch from (20, 20) um, VDD and VSS alternating
like a checkerboard with VDD at the south-west site, and pads 16 um wide. It
writes the sites and the feed points under each pad to ``bump_sites.txt``, and
the sources of the sign-off configuration (``signoff/breithorn_rfc.toml``) are
those feed points, which ``make power-sources-check`` compares.

.. list-table:: Assumed bump sites (um from the die's south-west corner)
   :header-rows: 1

   * - y
     - x = 20
     - x = 60
     - x = 100
   * - 180
     - VDD
     - VSS
     - VDD
   * - 140
     - VSS
     - VDD
     - VSS
   * - 100
     - VDD
     - VSS
     - VDD
   * - 60
     - VSS
     - VDD
     - VSS
   * - 20
     - VDD
     - VSS
     - VDD

.. list-table:: Power and IR drop
   :header-rows: 1

   * - figure
     - value
     - limit
   * - static IR drop at TT over the workload's full-load window
     - 1.67% (11.7 mV), estimate
     - 2.5%
   * - power at TT over the same window
     - 45.3 mW, of which 34.1 mW the SRAMs' assumed 2 mW each, estimate
     -

The drops of the levels add. If the sub-core keeps 2.5% for the whole path
from its bumps to a cell of the slice, its own grid, bumps and package may
take 0.83 points of it. The drop was measured only with the sites above. A
sub-core whose bumps fall elsewhere over a slice, for example because the
slices are not placed on the 40 um bump grid or one is mirrored, must have
the sites in ``flow/settings/pdn.tcl`` and the sign-off sources rewritten and
the drop measured again.

Routing
-------

Signals of the slice use M1 to M7, and its pins are on M4 at the east and west
edges. M8 and M9 hold the slice's power mesh over the whole core, with a VDD and
a VSS strap of 1.6 um in every 5.4 um and 1.1 um free between strap pairs. The
sub-core should therefore route no signal over the slice, and reach its pins at
the edges.

Scan
----

In scan shift, ``test_mode`` and ``scan_en`` are high, both clocks run at
100 MHz, and the 24 chains go from ``scan_in[i]`` to ``scan_out[i]``. Every chain
stays inside one clock domain and inverts at each stage. There are 23 chains on
``core_clk`` and one on ``cfg_clk``, of 78 to 539 flops, and the placement
stage writes the order of the flops in each (``scan_chains.txt`` in the layout
folder). ``test_mode`` also
opens every clock gate and takes each reset pin past its synchronizer to the
registers, so the tester drives the resets directly and holds them high while
shifting. ``scan_out[i]`` is the chain's last flop through an AND with
``test_mode``, so it is 0 in functional mode, where the sub-core holds
``test_mode`` and ``scan_en`` low.

``constraints/shift.sdc`` times the shift mode at 10 ns on both clocks, and
``tb/scan_shift_tb.sv`` shifts streams through every chain of the netlist and
compares each output bit, both as part of ``make signoff``. Capture cycles
(``scan_en`` low with ``test_mode`` high) and the fall of ``scan_en`` are not
timed in sign-off, since the slice's modes are functional and scan shift only
(design review R52). A trial with ``scan_en`` free found every capture path
and every ``core_clk`` scan enable met at 100 MHz; the ``cfg_clk`` chain's
scan enables need ``scan_en`` to settle within a shift cycle of the tester's
``cfg_clk``, which the shift-mode constraints do not yet bound.

SRAM views
----------

The sixteen ``fakeram7_128x64`` macros are the kit's placeholders, and the
slice was built and signed off with these views of them:

.. list-table::
   :header-rows: 1

   * - view
     - what the slice uses
   * - LEF
     - the kit's abstract, 16.72 by 21.6 um, with every signal pin on its west
       edge on M4 (the west column is mirrored, so its pins face the channel)
   * - Liberty
     - the kit's, at TT (0.7 V, 25 C) only. Every corner uses it with 10% of
       early and late derate on the macro's own delays
       (``constraints/boundary.sdc``).
   * - power
     - an assumed 2 mW per macro for the power and IR-drop figures
   * - GDS
     - empty cells, since the kit has no layout of the macro, so DRC and LVS
       do not see inside the macros
   * - simulation
     - the project's own model (``model/fakeram7_128x64.sv``), since the kit
       ships an empty stub

Setup and hold through a macro, the slice's Liberty views, the power and the
IR drop are therefore estimates. When the real macros arrive:

* their LEF, Liberty at each corner and GDS take the place of the kit's in
  ``flow/tech_setup.tcl``, and their model replaces the project's in the
  sign-off configuration and the testbench,
* the 10% derate comes out of ``constraints/boundary.sdc``, and the slice is
  timed and repaired again at every corner, including the hold buffers on the
  SRAM inputs,
* a different size or pin side moves the macro columns, the channel and the
  level gaps in ``flow/floorplan.tcl``, and a macro that no longer fits the
  fixed outline changes the sub-core's floorplan too,
* power and IR drop are measured again with the macros' own power in place of
  2 mW each,
* the GDS merge draws the macros' layouts, and DRC and LVS then cover them.

The views of the slice are then written again by the three rules of section
Hold at the parent (a session of each view's own corner, no driving cells, every gate
input timed alone), and the figures on this page are refreshed from that run.
