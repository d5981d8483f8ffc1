Release 1.0
===========

Release 1.0 was signed off with ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean checkout, which runs the whole sign-off
with the release bars, then the project's own checks, then completes the
hand-off folder. The RTL is the frozen one, with its assertions gated on the
synchronized resets (R28 of the design review). The layout scripts now have
the fixed outline and the ECO stage.

First attempt
-------------

The first attempt ran on a fresh clone of commit fe7f42a, with an empty build
folder, from synthesis through every layout stage, the ECO stage, the GDS
merge and the hand-off views, in 19 minutes, and then sign-off in 48 minutes
and the own checks and hand-off in 7, 74 minutes in all. Every check of the
sign-off passed but ``record``:

.. code-block:: text

   FAIL  record       25 of 26 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_demotion_after_stall, bench_demotion_wait
   SIGNOFF FAIL breithorn_rfc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The bench had gained two figures, the longest wait of a demotion once due and
after its stall, and the record did not hold them. A release run cannot write
the record, so ``signoff run signoff/breithorn_rfc.toml --only bench
--record`` renewed the bench's figures in ``runs/signoff.csv`` (commit
af820bc). The same write moved the workload's power window by 10 ns, from
1154.33 to 1164.33 ns, because the bench's register accesses now wait for the
background ``STATUS`` reads. Every other figure of the attempt equalled the
record. All own checks and the hand-off passed.

Release run
-----------

The release run went on in the same clone, brought to commit af820bc with
``git pull``, whose tree was then clean. Make found every stage's inputs
unchanged and went straight to sign-off, which took 43 minutes, and the own
checks and hand-off 8, 52 minutes in all:

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS breithorn_rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-sources-check    PASS
   clock-tree-check       PASS
   layer-rc-check         PASS
   slvt-share-check       PASS
   stage-margins          PASS
   gated-flops-check      PASS
   idle-power-check       PASS
   scan-shift-check       PASS
   reset-x-check          PASS
   handoff                PASS

The hand-off manifest reads:

.. code-block:: text

   Assembled 2026-12-20 15:55 UTC from commit ``af820bca291081a78303b13f719ede21557b58d6``, with a clean tree.
   The sign-off report of this layout reads SIGNOFF PASS, with 34 checks run. The stage margins read PASS.

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in
this configuration, and ``antenna`` has no rules in the kit.

Results
-------

The layout is byte for byte the one of the full sign-off of commit 7a7aee8.
Synthesis gave the same netlist as before the assertion change, and the ECO
stage found nothing to repair (setup +56.5 ps at slow and hold +8.3 ps at fast
on the flow's extraction, no slew, capacitance or fanout violation), so
``final.def`` is its routed input unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS (extracted, 5% OCV, 33 ps uncertainty)
     - +66.6 ps
   * - hold slack, func at FF, SS and TT
     - +7.8, +23.0 and +14.0 ps
   * - setup slack, shift at SS
     - +246.7 ps
   * - core_clk insertion and skew, macros included (own check)
     - 283.9 to 320.2 ps, 36.3 ps (macros 306.7 to 320.2 ps)
   * - sign-off's clock latency and skew at the registers
     - 297 ps, 29.6 ps
   * - static IR drop at the workload's power, bumps as sources
     - 1.67% (11.7 mV)
   * - power at TT over the full-load window
     - 45.3 mW, of which 34.1 mW the SRAMs' assumed 2 mW each
   * - idle standard-cell power against full load
     - 14.21% (1.621 against 11.409 mW at TT)
   * - flops behind a clock gate
     - 12,107 of 12,467 (97.1%)
   * - SLVT share
     - 1,610 of 55,246 cells (2.9%)
   * - die, core and cell area
     - 27,392, 25,917 and 8,368 um2
   * - cells: synthesis, placed
     - 46,076, 55,246
   * - drc, lvs, router violations
     - 0, pass, 0
   * - mutants caught, coverage
     - 30 of 30 and 19 of 20, 100% lines and 99.75% branches
   * - bench figures
     - hit_ipc 1.0, max swap 9, max miss 5, uncached 0.4487
   * - stage margins (place, cts, route, minus final)
     - +2.2, -27.4 and -23.4 ps against 56, 44 and 33
   * - layer RC, largest difference
     - M7 capacitance, -4.5%
   * - scan shift, reset from an unknown start
     - 24 of 24 chains shift, no control output unknown

The hand-off folder (``build/handoff``) held the GDS, LEF, netlist, SPEF,
Liberty at slow, typical and fast, SDC for ``func`` and ``shift``, the
technology lists, the stage margins and the manifest. The read-back of these
views in a parent is recorded in *Hand-off views and their read-back*, and
the worst paths in *Worst paths of the signed-off layout*.

What was not run or stays thin
------------------------------

* drc ran on 60 of the die's 299 windows, as sign-off draws them, and
  51,800 markers in 16 rules that stock blocks also break were not judged.
* The SRAMs are black boxes: their power is the assumed 2 mW each, their
  timing views are typical only, and the GDS holds them as empty cells.
* Hold at FF has 7.8 ps in hand at the block level, against the 4 to 6 ps
  that flat timing in a parent was seen to lose.
* Idle power passes by 0.8 points (0.09 mW), and M7's capacitance estimate is
  4.5% from extraction, near the 5% limit.
* The release run reused the build folder of the first attempt. Between the
  two, only ``runs/signoff.csv`` and documents changed, so make reran no stage
  and the sign-off judged the same files.
