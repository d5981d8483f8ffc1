Flow baseline for the shader blocks
===================================

Breithorn-RFC is the first shader block built with the team's flow on ASAP7,
and the other shader blocks start from its set-up. Four things carry over: the
technology set-up that a script generates from the installed kit, the per-layer
R and C that the flow uses before routing, the setup margin of each layout
stage, and the layout settings. Some of the settings were derived for this
block's data flow and have to be derived again, and the rest should be taken as
they are.

Technology set-up
-----------------

``make tech`` runs ``tclsh flow/tech_setup.tcl build/tech``, which reads the
kit from ``$FLOW_HOME/platforms/asap7`` and writes the cell lists, the Liberty
lists, the layer RC file and ``settings.tcl``, which every layout script
sources. It reruns whenever the script changes. The set-up only restricts the
kit. It picks and bars cells and copies the Liberty files into the build
folder, and never edits a kit file, so the kit's own decks and extraction rules
apply unchanged. Where the kit does not look as expected (two files for one
pattern, a second row site, a chosen cell missing or barred), the script stops
with a message rather than guess.

.. list-table:: Files that the set-up writes
   :header-rows: 1

   * - file
     - contents
   * - ``dont_use.txt``
     - cell patterns that no step may use, each with its reason
   * - ``cts_cells.txt``
     - root, leaf and branch buffers and the clock gate
   * - ``hold_cells.txt``
     - cells for hold repair
   * - ``tie_cells.txt``
     - tie-high and tie-low cells with their pins
   * - ``fill_cells.txt``, ``tap_cells.txt``
     - fillers, decaps, the tap and end cap, and the tap distance
   * - ``libs_slow.txt``, ``libs_typical.txt``, ``libs_fast.txt``
     - Liberty of LVT, RVT and SLVT cells and the SRAM for each corner,
       standard cells first because the first library sets the units
   * - ``libs_synthesis.txt``
     - slow LVT and RVT Liberty and the SRAM
   * - ``layer_rc.tcl``
     - per-layer R and C and via resistance for estimation (next section)
   * - ``settings.tcl``
     - every path, list and name above as Tcl variables, and the SLVT cap
   * - ``lib/``
     - the Liberty files, unpacked from the kit

Don't-use list
~~~~~~~~~~~~~~

Each entry is a pattern that covers every threshold flavour of a cell. On the
kit as installed the script writes 15 patterns, in the groups below.

.. list-table::
   :header-rows: 1

   * - cells
     - reason
   * - ``DFFHQx4``, ``DFFLQx4``
     - no scan flop of the same edge, outputs and drive, so the scan swap
       could not replace them
   * - ``DFFLQNx1`` to ``DFFLQNx3``
     - falling-edge flops. Every register takes the rising edge, and the scan
       swap handles rising flops only.
   * - ``DHLx1`` to ``DHLx3``, ``DLLx1`` to ``DLLx3``
     - latches with no scan twin, and the design holds no latch
   * - ``*xp33``, ``*xp25``, ``*xp2``
     - drives too weak for SS. ``INVxp33`` gives about 43 ps of output slew
       per fF there, so two loads and 20 um of wire take about 250 ps, a
       quarter of the period.
   * - ``*_ASAP7_75t_SRAM``
     - a fourth threshold flavour that no corner list, LEF or GDS of the flow
       loads
   * - any cell missing a Liberty view at some corner or a LEF macro
     - it could not be signed off (none on the installed kit)

``DFFASRHQNx1`` stays usable although it has no scan twin, because only the
two reset synchronizers take it and they are not scanned. The plain flops
``DFFHQNx1`` to ``DFFHQNx3`` map to ``SDFHx1`` to ``SDFHx3`` in the scan swap,
and the pairs are written to ``settings.tcl``. Synthesis bars two more groups
on top of the list. Scan flops (``SDF*``) come only from the scan swap, and the
delay cells (``HB*``) are kept for hold repair.

Clock-tree cells
~~~~~~~~~~~~~~~~

The tree is built from LVT buffers alone, because insertion delay is capped
at 350 ps and the sibling slices must match it. The root is ``BUFx24``, the
branch buffers are ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f`` with
``BUFx4`` at the leaves, and the clock gate is ``ICGx1``. Synthesis infers
its gates with the x2 size of that cell, since the x1 drives only about six
flops and would double the gates that run free in idle, and puts at most 20
register bits behind one gate. The SRAM clock pins are taken off the tree while
it is built and hung on the register tree afterwards, each behind a ``BUFx12``
of its own (``flow/cts.tcl``). The macros are then clocked with the
registers around them, and their inputs need fewer hold buffers.

Hold, tie and fill cells
~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair uses the RVT delay cells ``HB1xp67`` to ``HB4xp67`` and
``BUFx2``, which give the most delay for their area. Every hold repair of the
layout stages bars all other buffers and delay cells while it runs
(``flow/hold_cells.tcl``). Setup repair also pads hold on its own, and it
resizes hold cells and swaps their threshold voltage like any other cell, so
each stage's repairs end by putting every cell that hold repair inserted back
on the listed cell of its footprint. ``make hold-cells`` lists the hold cells
of the final layout by master. In release 3.1 all 5,923 are on the list
(4,530 ``HB1xp67``, 901 ``HB2xp67``, 153 ``HB3xp67``, 336 ``HB4xp67`` and 3
``BUFx2``), 10.3% of the standard cells, and they leak 0.29 uW at TT.

Ties are ``TIEHIx1`` and ``TIELOx1`` in RVT, one per load. The lists name the
RVT fill cells (``FILLER``, ``FILLERxp5``), decaps (``DECAPx1`` to
``DECAPx10``) and the tap, which also serves as end cap (``TAPCELL``). The
routing stage offers each filler in all three flavours, so that a gap takes the
implant of the cells beside it. Taps stand every 25 um, which leaves margin
under the 30 um allowed from any cell to a tap.

SLVT cap
~~~~~~~~

At most 28% of the standard cells may be SLVT (``SLVT_CAP_PCT`` in
``settings.tcl``). Synthesis maps to LVT and RVT only, so SLVT cells enter
only through timing repair. After the repairs of the clock-tree stage, of
the global-route stage and of the ECO stage, ``flow/slvt_cap.tcl`` counts the
share and, while it is over the cap, swaps SLVT cells for their LVT twins
(same footprint and pins) in batches of 500, those with the most setup slack
first, and times the design again between batches. ``checks/slvt_share.py``
(``make slvt-share-check``) counts the share in the final DEF, taps, fillers
and decaps aside, and fails above the cap.

.. list-table:: SLVT share
   :header-rows: 1

   * - stage
     - share
     - run
   * - placement
     - 5.79% (2,930 of 50,562 cells)
     - *First placement of the full RTL*, root gates at the clock entry
   * - final DEF
     - 2.9% (1,610 of 55,246 cells)
     - *Full sign-off from a clean checkout*

The share stayed far below the cap in every recorded run of this block. A
block with a tighter clock may reach the cap, and the swap then costs setup
slack on the cells that had the most.

Layer R and C before routing
----------------------------

Before routing, the flow estimates wires with one R and one C per layer from
``layer_rc.tcl``, and with the mean of M2 to M4 for unrouted signal nets and of
M5 and M6 for clock nets. The requirement is that these fall within 5% of
extraction on this block's routed nets, layer by layer.

Resistance is the extraction rules' own figure for each layer, so it matches
extraction to within 0.01% on every layer. Capacitance is built from the
rules' tables for a minimum-width wire. Each of its two sides has a neighbour
at minimum spacing with the probability of the layer's track occupancy, and
the wire lies over the layer below and under the layer above with that same
probability. The occupancy of each signal layer is the one free value, and it
was fitted to the mean extracted capacitance of the first three routings of
this block (run record *First routing and the first full sign-off run*). Via
resistance comes from the platform's own RC settings, since the rules have
none.

.. list-table:: Layer RC estimate against extraction, full sign-off run (run record *Full sign-off from a clean checkout*)
   :header-rows: 1

   * - layer
     - occupancy
     - share of signal wire
     - R (ohm/um)
     - C estimate (fF/um)
     - C extracted (fF/um)
     - C difference
   * - M1
     - 0.400
     - no routed signal
     - 31.29
     - 0.1566
     - not judged
     -
   * - M2
     - 0.424
     - 14.6%
     - 29.71
     - 0.1576
     - 0.1566
     - +0.7%
   * - M3
     - 0.380
     - 23.4%
     - 31.29
     - 0.1452
     - 0.1456
     - -0.3%
   * - M4
     - 0.384
     - 19.4%
     - 18.04
     - 0.1639
     - 0.1618
     - +1.3%
   * - M5
     - 0.349
     - 17.7%
     - 18.99
     - 0.1564
     - 0.1610
     - -2.9%
   * - M6
     - 0.329
     - 15.7%
     - 11.88
     - 0.1775
     - 0.1748
     - +1.5%
   * - M7
     - 0.325
     - 9.1%
     - 12.51
     - 0.1743
     - 0.1825
     - -4.5%
   * - M8, M9
     - 0.400
     - power only
     - 8.45, 8.89
     - 0.1640, 0.1457
     - not judged
     -

``checks/layer_rc_table.tcl`` (``make layer-rc-check``) extracts the routed
DEF with the kit's rules, sums length, R and C over the signal wires of each
layer, and fails when R or C of a layer that carries at least 1% of the wire
is more than 5% from the estimate. M7 is the closest call. The routing that
sign-off measured had the M8 and M9 mesh at half its earlier pitch, and the
denser M8 above M7 adds coupling that the fitted routings did not have.

The fit took three tries, each checked on a routing that it was not fitted
to:

.. list-table::
   :header-rows: 1

   * - estimate
     - result
     - run
   * - occupancy 0.4 on every layer
     - M5, M6 and M7 high by 5.6, 6.4 and 9.1%
     - trial route (run record *First routing and the first full sign-off
       run*)
   * - occupancy fitted to the trial route
     - every layer within 3.1%
     - run 3 (same record)
   * - same
     - M6 high by 5.8%
     - first clean sign-off (same record)
   * - occupancy fitted to the mean of three routings
     - every layer within 4.5%
     - full sign-off (run record *Full sign-off from a clean checkout*)

M6 moved by 5% from one routing to the next, so a fit to one routing is not
enough. A new block should start from these occupancies, run the table on its
first routings, and refit the occupancies in ``flow/tech_setup.tcl`` to the
mean of three of them if a layer comes near the 5% limit.

Clock gating
~~~~~~~~~~~~

Release 2.0 has three levels of clock gates. Seven root gates (four banks, the
swap engine, the write-around queue and the cache) and three branch gates
(the scheduler's state, the register block's masks and read word, and the
writeback's second stage) stand in one column at the ``core_clk`` pin. Their
enables start at flops only, so no input port reaches a gate near the clock
root. Synthesis infers the leaf gates below them from register enables. Only
registers that load from an input port in the same cycle keep leaf gates
straight on the free clock (55 of 716 leaf gates). In idle the free tree
then feeds ten gates, 55 leaf gates and 360 registers behind no gate, and the
block draws 8.59% of its full-load power (run record *Branch gates for idle
power*). A branch gate adds one gate level ahead of its leaf gates, and the
routed block measured 284.6 to 327.3 ps of insertion and 42.7 ps of skew at
SS, against 283.9 to 320.2 ps and 36.3 ps with the seven root gates alone. A
new block that gates its registers the same way should keep its port-loaded
registers on their own leaf gates and budget about 10 ps of insertion for the
extra level. Its registers behind two gate levels launch about 45 ps after
the free-running ones, which the setup aims of the repairs must cover.

Stage margins
-------------

Each layout stage reports its setup WNS at SS, and the stage's WNS minus the
signed-off WNS must lie within its margin: 50 ps at placement, 40 ps after the
clock tree and 30 ps on the repaired global routes at 1.0 GHz (56, 44 and 33 ps
at 900 MHz). The margins are 5, 4 and 3% of the period, as derived in
*Breithorn-RFC specification*, section Budgets. A new block takes the same
percentages of its own period. ``make stage-margins``
runs ``checks/stage_margins.py`` on the stage reports and the sign-off report.

.. list-table:: Stage WNS against the signed-off WNS, setup at SS
   :header-rows: 1

   * - stage
     - margin
     - full sign-off run, WNS
     - full sign-off run, minus final
     - first clean sign-off, minus final
   * - placement (ideal clocks)
     - 56 ps
     - +68.7 ps
     - +2.2 ps
     - +10.6 ps
   * - clock tree
     - 44 ps
     - +39.2 ps
     - -27.4 ps
     - -11.2 ps
   * - global route, repaired
     - 33 ps
     - +43.2 ps
     - -23.4 ps
     - -27.1 ps
   * - signed off, extracted
     -
     - +66.6 ps
     -
     - final +56.6 ps

The full sign-off run is recorded as *Full sign-off from a clean checkout*,
the first clean sign-off in *First routing and the first full sign-off run*.
The release run (run record *Release 1.0*) signed off the same layout, byte for
byte, and gave the same stage margins, layer RC table and SLVT share, so the
figures of the full sign-off above are also those of release 1.0.
In both runs the clock-tree and global-route stages read 11 to 27 ps worse
than sign-off, and placement read 2 to 11 ps better. The repaired global route
comes closest to its margin, within 9.6 ps of it in the full sign-off run and
5.9 ps in the first clean sign-off.

At 1.0 GHz (release 3.1, run record *Release 3.1*) the stages read +42.3,
+46.7 and +67.7 ps against a signed-off +77.6 ps, that is -35.3, -30.9 and
-9.9 ps, all within 50, 40 and 30 ps (release 3.0: -19.8, -15.4 and -2.8 ps).
Every stage reads below sign-off, because the worst signed-off path is an
input port (``ld_drained``; an issue input in release 3.0), on which the
flow's timing and the sign-off's nearly agree, while the stages' worst paths
are register paths, which the sign-off reads 8 to 17 ps better. The layer RC
table of that layout is within 4.0% on M2 to M7 (M7's capacitance the
furthest).

Layout settings
---------------

The layout scripts read their values from ``flow/settings/``, one file per
stage. The table says for each group whether a new block should take it as it
is or derive its own. Values taken as they are come from the kit, the
``fakeram7_128x64`` macro or a fault that this block met, and apply to any
ASAP7 shader block with those macros.

.. list-table::
   :header-rows: 1

   * - setting
     - file
     - here
     - for a new block
   * - outline, utilization, aspect
     - ``floorplan.tcl``
     - core 118.80 x 218.16 um, 48%, 1.8:1, fixed at the RTL freeze
     - derive from its own targets and netlist
   * - strips
     - ``floorplan.tcl``
     - west strip 20 um, channel 26 um between the macro columns
     - derive from its data flow
   * - macro placement
     - ``floorplan.tcl``
     - two columns facing the channel, grouped by lane pair
     - derive from its data flow
   * - macro grid, core margin
     - ``floorplan.tcl``
     - 2.16 x 0.432 um, 2.16 um margin
     - take. 2.16 um is a multiple of the row and the M4 track, 0.432 um of
       the site and the M5 track, so SRAM pins stay on track
   * - gap between stacked macros, halos
     - ``floorplan.tcl``
     - 2.16 um, halos 2.16 x 1.08 um
     - take. Abutted macros put a wire to the lower macro's top pin within
       M4 spacing of the upper macro's supply pin
   * - channel blockage
     - ``floorplan.tcl``
     - 85% partial blockage, so the channel is near 45% full at placement
     - derive, where a channel must keep room for hold buffers
   * - pin placement
     - ``floorplan.tcl``
     - sides, lane order and clock pins at mid-height
     - derive from the parent's floorplan
   * - pin shape and pitch
     - ``floorplan.tcl``
     - M4, 0.24 x 0.024 um, every fourth track
     - take
   * - rails, M5 to M7 straps, SRAM grid
     - ``pdn.tcl``
     - 10.8 um pitch, SRAM straps on M5
     - take
   * - via cut pitches on V6 to V8
     - ``pdn.tcl``
     - 0.078, 0.078 and 0.114 um
     - take. The default via arrays break the kit's cut spacing
   * - M8 and M9 strap pitch
     - ``pdn.tcl``
     - 5.4 um, set by this block's IR drop
     - derive from its own power and bumps
   * - bump sites
     - ``pdn.tcl``
     - 40 um array from (20, 20) um, 16 um pads
     - take the parent's real sites
   * - root and branch clock gates
     - ``place.tcl``
     - ten gates fixed beside the ``core_clk`` pin
     - derive. Fixed at the clock entry, they keep the tree's delay behind
       them
   * - spare cells
     - ``place.tcl``
     - 34 groups of 18 cells (inverters, buffers, NAND2, NOR2, an AO22 as
       the multiplexer, a flop, tie cells), about 1% of the block, in the
       west strip, the bank channel, the cache strip and by the root gates
     - derive the regions from where the block's fixes are likely
   * - port buffers
     - ``place.tcl``
     - ``BUFx2`` at every port but the clocks, ``dont_touch``
     - take. Without ``dont_touch`` the last sizing pass removed them
   * - placement density, chain length
     - ``place.tcl``
     - 0.60, 600 flops
     - take
   * - tree skew bound
     - ``cts.tcl``
     - 50 ps, the rest of 80 ps left to the SRAM clock pins and routing
     - derive from its own skew target
   * - repair margins, corners
     - ``cts.tcl``, ``route.tcl``
     - setup 30 ps behind the tree and 45 ps on global routes, hold 15 ps,
       slow and fast
     - derive from the block's targets at sign-off (here +50 ps of setup and
       +10 ps of hold). The flow's timing read 12 to 22 ps below sign-off's,
       and hold inside a block reads 4 to 6 ps worse in the parent's flat
       timing
   * - layer adjustment
     - ``route.tcl``
     - 0.25 on M2 to M7
     - start here, and lower it on a layer whose global route overflows
   * - ECO trigger and repair rounds
     - ``eco.tcl``
     - the route stage's setup margin and corners, hold below the block's
       +10 ps target, at most three rounds
     - take. Where nothing misses, the stage passes the routed database on
       unchanged. A damaged copy of this block's routed database needed two
       rounds (run record *ECO stage on the routed database*)
   * - per-layer occupancy
     - ``flow/tech_setup.tcl``
     - fitted to this block's routings
     - start here, and refit to its own routings
   * - layers
     - ``common.tcl``
     - signals M2 to M7, clock M5 to M7, pins M4, M8 and M9 power only
     - take while the sub-core keeps the same layer rule

Metal-only ECO
--------------

A change after the base masks are made is mapped onto the spare cells and wired
on the lower metals, so that every cell, fill included, keeps its master and
place and the upper masks are reused. Release 2.1 of this block was made this
way (run record *Release 2.1 STATUS ECO*). What was general in its scripts
stays in the flow for the next such change.

An ECO is a script of its own on the routed database of the release. It sources
``flow/settings/common.tcl``, ``flow/settings/metal_eco.tcl`` and the procs of
``flow/metal_eco.tcl``, finds the nets it needs by query, and does its edit
with these procs of the namespace ``metal_eco``:

.. list-table::
   :header-rows: 1

   * - proc
     - what it does
   * - ``net_of``, ``driver_of``, ``input_pins``, ``center_of``
     - the net on a pin, the driving pin of a net, the inputs of a cell and
       its centre
   * - ``read_spares``
     - reads the spare list that placement writes (``spare_cells.txt``); a
       spare is free while its output drives nothing
   * - ``take_spare``
     - the nearest free spare whose master matches a pattern
   * - ``reconnect``, ``new_net``
     - moves a pin onto a net (a spare input leaves its tie net this way) and
       makes a new signal net; every net whose pins change is noted
   * - ``add_branch``
     - marks a net that keeps its wiring and gains only a branch from one of
       its pins to the new load
   * - ``record_use``
     - notes what a spare does and its nets, for the records and the spare list
   * - ``clear_wires``
     - removes the old wires of the nets to route again, and stops if one of
       them has wiring above the ECO's top metal
   * - ``write_edited``
     - writes the cell and net records and the edited database and DEF, with
       the routed nets still open
   * - ``hold_other_nets``
     - turns the database into the scratch copy described below
   * - ``route_changed``
     - global and detailed routing between two metal levels

The ECO's wiring uses M2 to M4 (``flow/settings/metal_eco.tcl``), so the masks
from V4 up stay the release's. Every net whose pins change is routed again,
unless it is marked as a branch. A branch suits a net that has wiring on the
upper metals and only gains a load, such as a clock gate's enable in release
2.1.

The router's incremental mode reroutes neighbouring nets and clock trunks,
which would change the upper masks. We therefore route in a scratch copy in
which every other net is held as special wiring, which the router leaves
alone. A branched net keeps its old wiring as special boxes and only the two
pins of its branch. Its boxes over the cell it branches from are left out,
because with them in place the router found no access point to that pin. The
router's own report on the scratch copy lists what is left on the held boxes of
a branched net (minimum area, and shorts with the pins taken off the net).
Those exist only in the scratch copy and are not a check.

``flow/metal_eco_splice.py`` copies the new wires from the scratch DEF into
the edited DEF. The sign-off's extraction joins wires only where their ends and
vias meet, so a release wire that a branch meets part way along is split
there. A via or wire that a branch draws where the net already has one is left
out, since two cuts on one spot are a cut short. Given the release's DEF with
``--start``, the splice also stops if a cell, pin, supply or any net outside
the ECO's list differs from it.

``flow/metal_eco_finish.tcl`` reads the spliced DEF and stops on a rule
violation within 2 um of the ECO's wires or on an antenna violation. It then
checks the placement, times both corners on extracted wires, reports the paths
through the outputs of each used spare, writes the spare list with the used
cells marked, and saves the ECO checkpoint. ``checks/extract_spef.tcl``
extracts that DEF as the sign-off does, and ``checks/spef_nets.py`` fails
unless each changed net joins all of its pins. The flow's final stage then
writes the views.

A future ECO adds its own make rules in the way release 2.1 did (``eco/eco2.mk``
in the commit tagged ``v2.1``): a copy of the released database in a folder of
its own (``PNR_DIR``), the edit script, the splice, the finish, the extraction
check and the final stage. It also gets its own sign-off configuration, with a
``[frozen]`` table against the released DEF that keeps ports, clock tree, base
layers, placement, pins, pin order and outline, and lists the layers that must
not change (V4 to M9 here).

Choose the spares' regions so that each likely fix has one of each kind within
about 20 um, and keep a buffer near every clock gate. An enable that gains a
load there gets a buffer beside the gate, which drives the long wire behind it.

Self-test
~~~~~~~~~

``make metal-eco-selftest`` runs the whole chain with a change that alters no
function, so that the scripts are exercised between ECOs. It reads the routed
database, its DEF and the spare list given as ``METAL_ECO_SELFTEST_ODB``,
``METAL_ECO_SELFTEST_DEF`` and ``METAL_ECO_SELFTEST_SPARES`` (the flow's ECO
checkpoint and spare list in ``build/pnr`` unless set) and writes to
``build/metal_eco_selftest``. ``checks/metal_eco_selftest.tcl`` takes the free
spare buffer nearest the middle of the core and the one nearest to it, and
joins the output of the first to the input of the second on a new net. The
input of the first moves from its low tie net to the high tie net of its
group, as a branch from the tie cell. The second buffer's output stays open.
The target fails if any step fails.

On a copy of release 2.0's routed database from a clean run, the self-test
took two buffers of the spare group ``spare_channel_4`` and gave two routed
nets and one branch, no rule or antenna violation, and all three nets joined
in extraction, in three to four minutes with four threads. Two bad inputs were
seen to fail:

* With the branch's M2 wire deleted from the finished DEF, the extraction check
  reported ``spare_channel_4_high: ... spare_channel_4_tiehigh/H not joined to
  spare_channel_4_buf2/A`` and ``FAIL, 1 of 3 nets``.
* With one M3 wire of an unrelated net deleted from the release's DEF, the
  splice stopped with ``1 changes outside the listed nets, first: ['net
  _000007_']``.

Hand-off folder
---------------

``make handoff`` puts the block's views (GDS, LEF abstract, netlist, SPEF,
Liberty for each corner, SDC for each mode and a manifest, described in
*Integration notes*, section Views) in one folder, and beside them the
baseline of this page:

* the lists and the layer RC file that the technology set-up generated for
  this build,
* within those, the per-layer R and C that the flow uses before routing
  (``layer_rc.tcl``). The table against extraction is the layer RC check's
  output on the routed block, which ``make signoff`` logs and the run records
  quote,
* the stage-margin report against the signed-off WNS.

Each Liberty view is written in a router session of its own corner
(``flow/timing_view.tcl``), on the final database and the hand-off SPEF, in the
functional mode, from the constraints without their driving cells. Before the
view is written, the session sources the tool layer's view hook
(``VIEW_TIMING_HOOK``, *Tools*, section Timing views), which has the router
time every gate input alone, as the sign-off's timer does; by default it times
inputs of one signal together, and a view can then take an arc faster than
sign-off. ``make view-readback`` reads the views back in a parent and holds
every port within 1.0 ps of flat timing at SS, TT and FF.

Nothing that is generated from the kit is committed. The lists, the Liberty
copies and ``layer_rc.tcl`` are written into ``build/tech`` by every build, so
a new block generates its own from the kit as installed on its machine. The
copies in the hand-off folder record what this block was built and measured
with, and a new block can compare its own set-up against them.
