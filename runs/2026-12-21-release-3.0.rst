Release 3.0
===========

Release 3.0 was signed off with ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean checkout of commit 34edd98, with an empty
build folder. The run builds synthesis, every layout stage, the ECO stage, the
GDS and the hand-off views, signs the block off with the release bars, runs
the project's own checks and completes the hand-off folder. It started at
13:55 and ended at 17:23: synthesis through the GDS took 18 minutes (14:13),
the hand-off views until 14:34, sign-off 126 minutes (its timing audit about
80 of them), and the own checks and hand-off 43 (the views' read-back at
three corners about 20 of them).

The layout is the one of the recorded sign-off (run record *Release 3.0 speed
grade*): synthesis gave the same netlist and the flow the same final DEF, byte
for byte (SHA-256 61a53fd1...).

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
   view-readback              PASS
   handoff-3.0                PASS

Every figure of the run equalled the record (``record``, 29 of 29), and the
own checks gave the figures of the recording run: setup +62.1 ps at SS, hold
+36.5, +23.2 and +13.2 ps at SS, TT and FF; idle 1.1490 of 12.2128 mW
(9.41%); insertion 285.8 to 342.9 ps with 57.1 ps of skew at SS (TT 207.3 to
248.9 ps, FF 162.5 to 195.8 ps); stage margins -19.8, -15.4 and -2.8 ps; SLVT
4.80% (2,768 of 57,676); 12,107 of 12,467 flops gated; every layer within
3.4%; 24 chains shifted; the views' read-back within 1.0 ps of flat timing
at every corner and port; 613 lines in the hand-off's spare-cell list (a
header and 612 cells).

The lock check is not applicable in a checkout that has no locked copy beside
it. ``signoff lock`` and ``signoff run signoff/breithorn_rfc.toml --only lock``
in the working checkout, on the same committed files, passed (17 locked files
unchanged, no pending row).

A first release run, of commit eb74033, was stopped during its sign-off. Its
layout was the same byte for byte and its first 22 checks passed, but the
timing audit of each mode had run 46 minutes and was about half done when a
trial sign-off on the same machine (run record *Scan enable left free in the
shift mode*) was cut off at the same audit by the one-hour time-out. Commit
34edd98 triples every time-out of the sign-off (``patience = 3``); it changes
no check and no figure.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - release 3.0
   * - ``core_clk``
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, frozen against 2.0
     - SIGNOFF PASS, 28 checks
   * - setup at SS
     - +78.1 ps
     - +78.1 ps
     - +62.1 ps
   * - hold at SS, TT, FF
     - +37.2, +24.0, +12.3 ps
     - +12.3 ps at FF
     - +36.5, +23.2, +13.2 ps
   * - shortest period at SS (period minus setup slack)
     - 1.033 ns
     - 1.033 ns
     - 0.938 ns
   * - insertion at SS, skew
     - 284.6 to 327.3 ps, 42.7 ps
     - 284.7 to 327.8 ps, 43.1 ps
     - 285.8 to 342.9 ps, 57.1 ps
   * - idle against full load, TT
     - 8.59% (0.924 of 10.766 mW)
     - 8.59% (0.924 of 10.766 mW)
     - 9.41% (1.149 of 12.213 mW)
   * - power in the full-load window at TT, SRAMs included
     - 44.66 mW
     - 44.66 mW
     - 49.29 mW (2.2 mW a macro)
   * - SLVT share
     - 2.1%
     - 2.1%
     - 4.8%
   * - gated flops
     - 97.1%
     - 97.1%
     - 97.1%
   * - static IR drop, VDD and VSS
     - 1.14%, 1.41%
     - 1.14%, 1.41%
     - 1.45%, 1.55%
   * - stage margins (place, tree, global route)
     - -19.3, -5.1, -16.3 ps
     - release 2.0's
     - -19.8, -15.4, -2.8 ps
   * - layer RC against extraction
     - within 2.2%
     - release 2.0's
     - within 3.4% (M7 C -3.4%)
   * - cells after synthesis, standard cells routed
     - 47,138, 58,755 (612 spares)
     - 45,707 (patched RTL), release 2.0's 58,755
     - 46,599, 57,676 (612 spares)
   * - longest demotion wait (bench; worst case)
     - 34 cycles
     - 34 cycles
     - 34 cycles; 75 in ``make demotion-worst`` (listed miss)
   * - mutants, coverage
     - 30 of 30, 19 of 20; 100%, 99.74%
     - the same
     - 30 of 30, 19 of 20; 100%, 99.74%

Worst paths, power and the clock tree are in the run record *Release 3.0
speed grade*, whose layout this is.

What was not run
----------------

* ``make demotion-worst`` and ``make mutants-seed2`` are not part of ``make
  signoff``; they ran on the same RTL (run records *Worst case of the demotion
  bound* and *Second mutant draw on the release 3.0 RTL*).
* The shortest period and the 900 MHz grade come from slack and from the
  flow's timing, not from sign-off runs at those periods.
* ``scan_en`` stays held in the shift mode (design review R52, run record
  *Scan enable left free in the shift mode*).
