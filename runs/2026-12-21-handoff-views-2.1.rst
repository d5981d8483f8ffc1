Release 2.1 hand-off views and their read-back
==============================================

Release 2.1 is release 2.0 with the ``STATUS`` gate-bits ECO, wired on M1 to
M4 onto spare cells (run record *Release 2.1 STATUS ECO*). We measured its clock
insertion delay at the three corners and read its Liberty views back in a
parent, as release 1.0's views were (run record *Hand-off views and their
read-back*). This time every step is a committed script that make runs:

.. list-table::
   :header-rows: 1

   * - step
     - script
     - make target
   * - insertion delay and skew at one corner (``CLOCK_TREE_CORNER``)
     - ``checks/clock_tree.tcl``
     - ``eco2-insertion``, all three corners, table in
       ``build/eco2/pnr/reports/insertion.txt``
   * - flat timing of the final DEF, SPEF and ``constraints/func.sdc``, or
       the parent with its written constraints, one corner a session
     - ``checks/view_readback.tcl``
     - ``eco2-view-readback``, report in
       ``build/eco2/pnr/reports/view_readback.txt``
   * - comparison per interface and per port
     - ``checks/view_readback_compare.py``
     - the same

The layout and views are those that make builds in ``build/eco2`` at commit
922b0b7 (final DEF sha256 ``6d1d6c6bd298283f...``, slow view
``be0e3e270014dced...``). ``make eco2-insertion THREADS=1`` took 2 minutes and
``make -j3 eco2-view-readback THREADS=1`` 7.5. Almost all of that second figure
is the three flat sessions side by side, where the constraints find their
reference register with sign-off's helper. Release 2.0's layout in ``build/pnr`` went through the
same two scripts, called directly with its DEF, SPEF and views, so that the
ECO's effect can be seen.

Clock insertion delay
---------------------

``core_clk`` from the clock pin to its 12,403 sinks (registers and the 16 SRAM
clock pins, clock gates left out). Each sink counts the mean of its early and
late arrival, with extracted wires and the constraints' BUFx2 on the pin. The
limits of 350 ps and 80 ps hold at every corner.

.. list-table:: core_clk insertion delay (ps)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - SRAM clock pins
     - skew
     - release 2.0 max, skew
   * - SS
     - 284.7
     - 298.6
     - 327.8
     - 306.2 to 327.8
     - 43.1
     - 327.3, 42.7
   * - TT
     - 207.9
     - 218.4
     - 237.7
     - 221.9 to 237.7
     - 29.7
     - 237.6, 29.7
   * - FF
     - 164.5
     - 174.0
     - 187.7
     - 172.6 to 187.7
     - 23.2
     - 187.7, 23.2

``cfg_clk`` reaches 80 registers in 100.7 to 105.5 ps at SS, 70.8 to 74.4 at
TT and 54.0 to 57.0 at FF, as in release 2.0 to within 0.1 ps. The SS row of
release 2.0 equals the one in its release record, so the corner option leaves
the slow corner's figures as they were.

The ECO moved only bank 1's branch by more than 0.4 ps. We listed every sink's
arrival in both layouts at SS in a separate session for this. Bank 1's four
SRAMs and 524 registers arrive 1.0 ps later, and the other sinks moved by -0.1
to +0.4 ps. The cause is the output net of bank 1's branch gate
(``u_gate_bank1.u_icg``) in the clock-entry column. It runs to its first buffer
past the two spare buffers that the ECO used for bits 27 and 29. With their new
wires beside it, its extracted capacitance rose from 0.25 to 0.34 fF, so the
gate's clock-to-output delay grew by 0.7 ps, and the buffers after it added the
rest. Bank 1's SRAM clock pins are now the
latest sinks at SS:

.. code-block:: text

   core_clk: 12403 sinks (16 macros), latency 284.7 to 327.8 ps, skew 43.1 ps
     earliest u_cache.data_q[2604]$_DFFE_PP_/CLK, latest u_bank1.u_sram0.u_macro/clk
     macros 306.2 to 327.8 ps
     mean 298.6 ps at the slow corner
   clock tree: PASS, insertion at most 350 ps and skew at most 80 ps at slow in build/eco2/pnr/final.def

Read-back in a parent
---------------------

The parent (``rfc_parent``) holds one ``breithorn_rfc`` and passes every port
through. The script writes it from the port declarations of the hand-off
netlist and links it from the technology LEF, the block's LEF and one corner's
Liberty view. The kit's cells of that corner are read too, for the drivers that
the constraints name. Its constraints are the written ``func`` constraints with
each reference pin replaced by a virtual clock, whose early and late latency
are that register's arrival in the flat run at the same corner. The
exceptions between the two clocks name the virtual clocks too. Drivers, loads,
uncertainty and derates are the block's own. The flat side is OpenROAD on
``final.def`` with the hand-off SPEF and ``constraints/func.sdc``, one session a
corner, as sign-off reads them. Each figure is the worst slack from the inputs
or to the outputs of one interface, in ps.

.. list-table::
   :header-rows: 1

   * - ports, check
     - SS flat
     - SS parent
     - TT flat
     - TT parent
     - FF flat
     - FF parent
   * - issue, setup
     - 77.6
     - 78.0
     - 237.6
     - 240.8
     - 331.2
     - 333.5
   * - issue, hold
     - 54.5
     - 55.2
     - 31.9
     - 35.6
     - 18.4
     - 21.2
   * - load events, setup
     - 206.6
     - 206.9
     - 291.9
     - 294.9
     - 339.8
     - 342.1
   * - load events, hold
     - 60.1
     - 59.9
     - 34.6
     - 37.7
     - 22.2
     - 24.4
   * - writeback, setup
     - 217.0
     - 217.3
     - 330.6
     - 333.5
     - 393.3
     - 395.5
   * - writeback, hold
     - 77.5
     - 77.5
     - 42.3
     - 45.4
     - 24.1
     - 26.3
   * - register port in, setup
     - 4703.9
     - 4704.2
     - 4794.1
     - 4794.3
     - 4841.8
     - 4841.9
   * - register port in, hold
     - 57.2
     - 55.5
     - 33.2
     - 32.0
     - 19.5
     - 19.3
   * - ``issue_ready``, setup
     - 276.3
     - 227.3
     - 408.3
     - 370.8
     - 479.5
     - 450.5
   * - ``issue_ready``, hold
     - 188.4
     - 139.4
     - 123.0
     - 85.0
     - 83.0
     - 53.9
   * - operands, setup
     - 385.9
     - 336.6
     - 495.9
     - 458.1
     - 554.1
     - 525.1
   * - operands, hold
     - 105.9
     - 56.8
     - 71.2
     - 33.4
     - 47.8
     - 18.8
   * - register port out, setup
     - 4713.2
     - 4695.9
     - 4803.4
     - 4791.2
     - 4854.1
     - 4844.8
   * - register port out, hold
     - 155.4
     - 139.9
     - 102.1
     - 91.3
     - 70.4
     - 61.3

The two sides differ by a known amount, which the comparison calls the shift.
The flat session picks its own reference register and takes its arrival on the
path's own side, late for setup and early for hold. The parent launches inputs
from the written file's register on the same sides, but captures outputs early
for setup and late for hold. At TT the written register
(``u_wbq.data_q[513]``, 201.2 ps early and 235.7 late) and the session's own
(``u_cache.data_q[486]``, 198.1 and 238.7) have the same mean but not the same
spread, so the inputs read 3.0 ps (setup) and 3.2 ps (hold) better in the
parent, and the outputs 37.5 and 37.7 ps worse. At SS the two registers differ
by 0.2 ps and the outputs read 49 ps worse, the written register's spread. With
the shift taken out, every interface's worst slack agreed within 0.7 ps at every
corner, and every port within 1.0 ps except the hold of six issue inputs:

.. code-block:: text

     ports, check                   flat   parent   shift difference  ports  largest port deviation
     issue, setup                   77.6     78.0     0.2        0.2     25  -0.9 (issue_src_b[0])
     issue, hold                    54.5     55.2    -0.0        0.7     25  -5.4 (issue_warp[1])
     operands, hold                105.9     56.8   -48.8       -0.3    525  -0.6 (opnd_a[14])
   view read-back: PASS at SS, TT, FF, every worst slack within 1.0 ps of flat plus shift, every port within 10.0 ps

``issue_valid`` and ``issue_warp[1]`` to ``issue_warp[3]`` read hold up to 5.4 ps
lower in the parent at SS, 3.6 at TT and 3.2 at FF, and ``issue_rd_b`` up to
2.0 ps lower. ``issue_src_b[0]`` reads 1.3 ps higher at TT, the one port where
the view is optimistic by more than 1 ps. None of them is the interface's worst
port. Their worst endpoints are scheduler registers. In release 2.0's layout at
SS, for example, the view asks for 137.4 ps of hold on ``issue_valid`` after the
clock pin, where the flat path to ``u_sched.count_q[28]`` needs 131.8 ps. We did
not trace the cause inside the timing model, and the check allows a single port
10 ps for it. Release 2.0's views in the same parent gave the same picture
(worst slacks within 0.7 ps after the shift, ``issue_warp[1]`` hold 5.4 ps
lower at SS).

Seen failing
------------

Two bad inputs went through ``make eco2-view-readback`` with ``READBACK_VIEWS``
naming a folder of release 2.1's views with one file replaced. The slow view
copied in as the fast one failed with 1,656 misses at FF:

.. code-block:: text

     issue, setup                  331.2    208.4     2.1     -125.0     25  -132.1 (issue_wr)
     operands, hold                 47.8    173.4   -29.0      154.6    525  230.6 (opnd_a[14])
   view read-back: FAIL, 1656 misses: a worst slack beyond 1.0 ps of flat plus shift, a port beyond 10.0 ps, or a port with a path on one side only

Release 2.0's slow view, with the hold arc of ``issue_valid`` removed, failed on
that port. It also failed on the register port's outputs, where release 2.0's
view is 2.5 ps off against release 2.1's layout (2.9 ps on ``csr_rdata[28]``,
one of the four bits that the ECO adds):

.. code-block:: text

     SS issue, hold: issue_valid has no path in the parent
     SS register port out, setup: worst slack 4698.9 ps in the parent, 4696.4 expected from 4713.2 flat
   view read-back: FAIL, 2 misses: a worst slack beyond 1.0 ps of flat plus shift, a port beyond 10.0 ps, or a port with a path on one side only

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 2.1
   * - ``core_clk`` insertion at SS, TT, FF (max)
     - 320.2, 234.1, 185.9 ps
     - 327.8, 237.7, 187.7 ps
   * - skew at SS, TT, FF
     - 36.3, 27.1, 21.9 ps
     - 43.1, 29.7, 23.2 ps
   * - issue setup at SS, flat
     - 55.2 ps
     - 77.6 ps
   * - outputs' setup, parent tighter than flat at SS, TT, FF
     - 54.6, 38.2, 30.1 ps
     - 49.0, 37.5, 28.8 ps
   * - inputs, parent against flat
     - within 0.5 ps, worst slacks only
     - within 0.7 ps on worst slacks after the shift, 5.4 ps on single ports

The slack and insertion figures come from release 2.0's new layout, with its
own placement, tree and branch gates, and from the ECO's 1.0 ps on bank 1. The
outputs' figure is the written reference register's spread plus the distance
between the two reference registers, so it depends on the registers chosen.
Release 1.0's run compared worst slacks, with a parent that was not committed.
This run compares every port, with the shift computed from both reference
registers, so it sees the issue hold ports that the worst slacks hide.

The flow's ``read_constraints`` reads nothing when it runs in ``openroad``.
There, OpenSTA's output capture evaluates its body in a scope of its own and
catches the error, so ``read_sdc $sdc`` fails on the unknown variable and no
constraint is read, without a message. A first flat session showed an infinite
worst slack. The flow itself runs in the router, whose capture works, and its
scripts were not changed. ``checks/view_readback.tcl`` passes the command whole
and fails on any error or unmatched constraint.

What was not run
----------------

* Sign-off was not run for this record, and the GDS was not checked here.
* The ``shift`` constraints were not timed in a parent, and the views are of
  the functional mode only.
* The resets and scan ports were not compared, as in release 1.0's run. The
  reset bound holds internal clock latency in the views, and ``scan_out`` is
  constant in the functional mode.
* The parent uses the flat run's reference arrivals, so it checks the views
  against the flat block and not a real sub-core's clock tree.
* The flat figures use the hand-off SPEF, not sign-off's own extraction.
* Release 2.0's read-back ran from the scripts directly, not from the make
  target, which names release 2.1's layout.
