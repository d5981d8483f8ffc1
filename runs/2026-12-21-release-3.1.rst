Release 3.1
===========

Release 3.1 was signed off with ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean checkout of commit 28e8412, with an empty
build folder. The run builds synthesis, every layout stage, the ECO stage, the
GDS and the hand-off views, signs the block off with the release bars, runs
the project's own checks and completes the hand-off folder. It started at
23:13 and ended at 00:27: synthesis through the GDS took 6 minutes (23:19),
the hand-off views until 23:25, sign-off 41 minutes (until 00:05; the four
checks of the timing audit ended last, the others within 19 minutes), and the
own checks and hand-off 22 minutes (the views' read-back at three corners 15
of them). No other job ran on the machine during the sign-off.

The layout is the one of the recording run (run record *Hold cells from the
hold list*): synthesis gave the same netlist and the flow the same final DEF,
byte for byte (SHA-256 f275edef...).

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS breithorn_rfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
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
   insertion                  PASS
   view-readback              FAIL
   handoff-3.1                PASS
   make: *** [Makefile:444: signoff] Error 1

Every figure of the run equalled the record (``record``, 29 of 29). The own
checks gave: setup +77.6 ps at SS (``ld_drained`` to ``u_sched.drained_q``),
hold +29.7, +22.2 and +13.2 ps at SS, TT and FF; idle 1.1789 of 12.2904 mW
(9.59%); insertion 284.8 to 342.3 ps with 57.4 ps of skew at SS (TT 208.1 to
248.2 ps, FF 162.8 to 195.0 ps), ``cfg_clk`` 177.3 to 179.2 ps; stage margins
-35.3, -30.9 and -9.9 ps; SLVT 8.34% (4,800 of 57,573); 12,107 of 12,467
flops gated; every layer within 4.0%; 24 chains shifted; static IR drop 1.52%
on VDD and 1.60% on VSS; 613 lines in the hand-off's spare-cell list (a
header and 612 cells). ``make hold-cells`` on the final DEF lists 5,923 hold
cells, all on the hold list.

The views' read-back failed, so ``make signoff`` exited 1. Every interface's
worst slack through the views agrees with flat timing, and every port within
0.9 ps but one: ``issue_warp[1]`` reads 5.1 ps less hold through the view at
TT and 4.8 ps less at FF.

.. code-block:: text

     TT issue, hold: issue_warp[1] 51.3 ps in the parent, 56.4 expected from 55.6 flat
     FF issue, hold: issue_warp[1] 34.9 ps in the parent, 39.7 expected from 38.9 flat
   view read-back: FAIL, 2 misses: a worst slack beyond 1.0 ps of flat plus shift, a port beyond 1.0 ps, or a port with a path on one side only

The cause is the one traced on release 2.1 (run record *Hold through the
Liberty views against flat timing*). The same hold path, timed flat at FF on
the final DEF and the hand-off SPEF in the two timers, differs at one cell:
``_061091_`` (``OAI22xp5``), B2 to Y rising, takes 12.62 ps in the sign-off's
timer and 8.28 ps in the router's timer, which writes the views (slack 38.86
against 34.82 ps). Release 3.0's views agreed with flat timing on this port
within 0.1 ps. The view is pessimistic there, so a parent
that times hold through it sees less slack than the slice has. The check
stays as it is, and this is a listed miss of release 3.1.

The lock check is not applicable in a checkout that has no locked copy beside
it. ``signoff lock`` in the working checkout, on the same committed files,
passed.

CI (``.ci/run`` with an empty home folder) passed on a clean checkout of the
same commit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS
     - +62.1 ps
     - +77.6 ps
   * - hold at SS, TT, FF
     - +36.5, +23.2, +13.2 ps
     - +29.7, +22.2, +13.2 ps
   * - shortest period at SS (period minus setup slack)
     - 0.938 ns
     - 0.922 ns
   * - hold cells, off the hold list
     - 5,917, 3
     - 5,923, 0
   * - SLVT share
     - 4.80%
     - 8.34%
   * - idle against full load, TT
     - 9.41% (1.149 of 12.213 mW)
     - 9.59% (1.179 of 12.290 mW)
   * - power in the full-load window at TT, SRAMs included
     - 49.29 mW
     - 49.36 mW
   * - insertion at SS, skew
     - 285.8 to 342.9 ps, 57.1 ps
     - 284.8 to 342.3 ps, 57.4 ps
   * - static IR drop, VDD and VSS
     - 1.45%, 1.55%
     - 1.52%, 1.60%
   * - stage margins (place, tree, global route)
     - -19.8, -15.4, -2.8 ps
     - -35.3, -30.9, -9.9 ps
   * - layer RC against extraction
     - within 3.4%
     - within 4.0% (M7 C -4.0%)
   * - cells after synthesis, standard cells routed
     - 46,599, 57,676 (612 spares)
     - 46,599, 57,573 (612 spares)
   * - mutants, coverage
     - 30 of 30, 19 of 20; 100%, 99.74%
     - 30 of 30, 19 of 20; 100%, 99.74%

Release 3.0's release run took 126 minutes for the sign-off of the same
constraints on a layout of the same size; no cause of the difference was
looked for.

What was not run
----------------

* ``make demotion-worst`` and ``make mutants-seed2`` are not part of ``make
  signoff``, and the RTL is release 3.0's (run records *Worst case of the
  demotion bound* and *Second mutant draw on the release 3.0 RTL*).
* The shortest period and the 900 MHz grade come from slack and from the
  flow's timing (``make period-timing`` at 1.111 ns: worst +90.6 ps at a
  ``scan_en`` input), not from sign-off runs at those periods.
* ``scan_en`` stays held in the shift mode (design review R52).
* Why the router's timer takes that ``OAI22xp5`` arc faster was not traced
  further than the two timers' path reports, and the TT and SS paths of
  ``issue_warp[1]`` were not reported arc by arc.
