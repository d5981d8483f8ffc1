Release 2.0
===========

Release 2.0 was signed off with ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean checkout of commit 287c374, with an empty
build folder and an empty home folder. The run builds synthesis, every layout
stage, the ECO stage, the GDS and the hand-off views, signs the block off with
the release bars, runs the project's own checks and completes the hand-off
folder. It started at 02:40 and ended at 03:45: synthesis through the GDS
took 8 minutes, the hand-off views until 02:57, sign-off 37 minutes, and the
own checks and hand-off 11.

The layout is the one of the recorded sign-off (run record *Branch gates for
idle power*, layout C): synthesis gave the same netlist and the flow the same
final DEF, byte for byte. The GDS differs only in its header's date.

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS breithorn_rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-sources-check        PASS
   pin-table-check            PASS
   clock-tree-check           PASS
   layer-rc-check             PASS
   slvt-share-check           PASS
   stage-margins              PASS
   gated-flops-check          PASS
   idle-power-check           PASS
   scan-shift-check           PASS
   reset-x-check              PASS
   handoff                    PASS

Every figure of the run equalled the record (``record``, 29 of 29), and the
own checks gave the same figures as the recorded run: idle 0.9244 of
10.7661 mW (8.59%), insertion 284.6 to 327.3 ps with 42.7 ps of skew, stage
margins -19.3, -5.1 and -16.3 ps, SLVT 2.12%, every layer within 5%, 613 lines
in the hand-off's spare-cell list (a header and 612 cells).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 2.0
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS
     - +66.6 ps
     - +7.1 ps
     - +78.1 ps
   * - hold at SS, TT, FF
     - +23.0, +14.0, +7.8 ps
     - +7.8 ps at FF
     - +37.2, +24.0, +12.3 ps
   * - idle against full load, TT
     - 14.21% (1.62 of 11.41 mW)
     - 14.34% (1.64 of 11.46 mW)
     - 8.59% (0.924 of 10.766 mW)
   * - power in the full-load window at TT, SRAMs included
     - 45.29 mW
     - 45.34 mW
     - 44.66 mW
   * - core_clk insertion, skew at SS
     - 283.9 to 320.2 ps, 36.3 ps
     - 284.0 to 320.4 ps, 36.4 ps
     - 284.6 to 327.3 ps, 42.7 ps
   * - gated flops
     - 97.1%
     - 97.1%
     - 97.1% (12,107 of 12,467)
   * - leaf gates on the free clocks
     - 323
     - 323
     - 55
   * - SLVT share
     - 2.9%
     - 4.3%
     - 2.1%
   * - static IR drop
     - 1.67%
     - 1.67%
     - 1.14% VDD, 1.41% VSS
   * - layer RC against extraction
     - within 4.5%
     - release 1.0's
     - within 2.2% (M5 C +2.2%)
   * - stage margins (place, tree, global route)
     - +2.2, -27.4, -23.4 ps
     - release 1.0's
     - -19.3, -5.1, -16.3 ps
   * - cells after synthesis, standard cells routed
     - 46,076, 55,246
     - 46,054, 56,653
     - 47,138, 58,755 (612 spares)
   * - longest demotion wait
     - 183 cycles
     - 34 cycles
     - 34 cycles

Worst paths
-----------

Setup at SS is limited at +78.1 ps by the scheduler's demotion decision. The
five worst endpoints start at the far-load counts (``u_sched.far_count_q``)
and at a slot head (``u_sched.head_q``), run through the due flags, the
round-robin choice and the decided slot's first step, and end at the swap
engine's step row (``u_swap.step_row_q``), at the bank idle detectors'
counters (``u_idle_bank2``, ``u_idle_bank3``) and at the operation credits.
The worst has 0.82 ns of logic in 29 cells after the register's 111 ps
clock-to-output. Its launch register sits behind the scheduler's branch gate
and a leaf gate, clocked at 313 ps, and the step row behind the swap engine's
root gate and a leaf gate, at 269 ps (both at SS, late and early). The next paths, from the register port's held address to the
read word, have +170 ps.

.. code-block:: text

   +0.0781  u_sched.far_count_q[15]   -> u_swap.step_row_q[2]
   +0.0781  u_sched.head_q[57]        -> u_sched.op_credit_q[2]
   +0.0782  u_sched.far_count_q[15]   -> u_idle_bank2.idle_count_q[0]
   +0.0784  u_sched.far_count_q[42]   -> u_idle_bank3.idle_count_q[0]
   +0.0790  u_sched.far_count_q[15]   -> u_swap.step_row_q[0]
   +0.1703  u_csr.req_address_q[2]    -> u_csr.read_word_q[20]

Hold at FF is limited at +12.3 ps by scan hops, which the functional mode
times too because ``scan_en`` is free there: one register's output straight
into the next one's scan input, in the cache's data words and the queue's
entries, with the launch and capture clocks under different leaf gates of
one branch. Then come register-port inputs at +17.7 ps.

.. code-block:: text

   +0.0123  u_cache.data_q[742]   -> u_cache.data_q[1007] (scan input)
   +0.0124  u_cache.wb_data_q[255] -> u_cache.wb_data_q[228] (scan input)
   +0.0125  u_wbq.data_q[370]     -> u_wbq.data_q[111] (scan input)
   +0.0125  u_wbq.reg_q[19]       -> u_wbq.done_warp_q[2] (scan input)
   +0.0177  scan_in[15]           -> u_csr.req_wdata_q[4]

Spare cells
-----------

Placement added 34 groups of spare cells after its repairs (``flow/spare_cells.tcl``):
nine in the west strip, ten in the bank channel, thirteen in the cache strip
and two by the clock-gate column, each group at the centroid of one band of
its region's cells, found from the instances of ``u_sched`` and ``u_csr``,
``u_bank*``, ``u_xbar`` and ``u_swap``, ``u_cache``, and the ``u_gate_*``
column. A group is four ``INVx2``, four ``BUFx2``, three ``NAND2x1``, three
``NOR2x1``, an ``AO22x1`` that makes a multiplexer with one of the inverters,
a ``DFFHQNx1``, and a ``TIELOx1`` and ``TIEHIx1``: 544 spare cells and 68 tie
cells, 612 in all. Inputs are tied (NAND and AO22 inputs high, the rest low),
outputs open, the flop's D and clock low, and no spare is in a scan chain. The
combinational spares, the ties and their nets are ``dont_touch``. The flops are
left free, since a ``dont_touch`` flop was seen to stop the tree builder.

Each check that sees them accepted them. On the placed database: sign-off's
early checks (placement, exceptions, constraints, SDC), the floorplan and scan
check (24 chains, no spare in one), the pin table check and the equivalence
of the placed netlist with the RTL. In the release run: size, structure (no
unlisted constant output, unread input or undriven net), equivalence and the
register check. The final stage checks that all 612 are still where
placement put them, with their masters. Our own gated-flop check first failed
on a tied flop clock, which it could not trace. A spare flop on a gate's
output instead failed our clock-tree check, with no clock arrival. Neither
reading is wrong about a functional register, so the gated-flop check now
leaves out, and counts, flops named ``spare_*`` whose clock is tied (34), and
fails as before on any other tied clock.

The hand-off folder lists every spare cell with its master, origin and
orientation (``spare_cells.txt``). In a trial on release 1.1's RTL with and
without them, they added 44 um2 (0.3%) to the routed standard-cell area.
Their leakage is in the idle figure.

What was not run
----------------

The read-back of the hand-off views in a parent, and insertion delay at TT
and FF, were not run again for release 2.0. The equivalence of the release
netlist with release 1.1's RTL gave no answer within an hour (placed netlist,
exit 2). The second mutant draw (``--seed 2``) was not run on the release 2.0
RTL.
