Full sign-off from a clean checkout
===================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 7a7aee8, with an empty build folder, from synthesis through the layout
stages, the GDS merge, the whole ``signoff run`` and the project's own checks.
The RTL is the frozen one. The whole target took 99 minutes: 11 for synthesis
and layout, 78 for sign-off and 10 for the own checks. The same flow on the
working copy at 8 threads gave a byte-identical final DEF.

.. code-block:: text

   SIGNOFF PASS breithorn_rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power-sources-check    PASS
   clock-tree-check       PASS
   layer-rc-check         PASS
   slvt-share-check       PASS
   stage-margins          PASS
   gated-flops-check      PASS
   idle-power-check       PASS
   scan-shift-check       PASS
   reset-x-check          PASS

``record`` is not applicable on a recording run: it wrote the 24 main figures
to ``runs/signoff.csv``, against which later runs are compared.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS (extracted, 5% OCV, 33 ps uncertainty)
     - +66.6 ps
   * - hold slack, worst corner (func at FF)
     - +7.8 ps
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
   * - cells: synthesis, placed
     - 46,076, 55,246
   * - drc, lvs, router violations
     - 0, pass, 0
   * - mutants caught, coverage
     - 28 of 30 and 17 of 20, 100% lines and 99.76% branches
   * - bench figures
     - hit_ipc 1.0, max swap 9, max miss 5, uncached 0.4487

The stage margins, each stage's setup WNS at SS minus the signed-off WNS:

.. code-block:: text

   stage    WNS ps  minus final  margin  result
   place     +68.7         +2.2    56.0  pass
   cts       +39.2        -27.4    44.0  pass
   route     +43.2        -23.4    33.0  pass

The per-layer RC table, with the estimate fitted to the mean of the first three
routings and not to this one:

.. code-block:: text

   M2        73431.6   14.6%   2.9712e-02  2.9713e-02   -0.0%     0.1576    0.1566   +0.7%  pass
   M3       117638.6   23.4%   3.1287e-02  3.1287e-02   +0.0%     0.1452    0.1456   -0.3%  pass
   M4        97232.7   19.4%   1.8037e-02  1.8036e-02   +0.0%     0.1639    0.1618   +1.3%  pass
   M5        88993.6   17.7%   1.8993e-02  1.8993e-02   +0.0%     0.1564    0.1610   -2.9%  pass
   M6        79053.0   15.7%   1.1879e-02  1.1880e-02   -0.0%     0.1775    0.1748   +1.5%  pass
   M7        45794.9    9.1%   1.2509e-02  1.2510e-02   -0.0%     0.1743    0.1825   -4.5%  pass

Global routing converged with 45 gcell edges over the adjusted capacity, all
with free tracks, and the detailed router left no violation. By region (R8),
36 of those edges lie on the east column's pin edge (x 64.4 to 66.1 um),
where the channel's wires reach the SRAM pins, 6 over the east column's far
edge and 3 in the west strip. The channel itself has none.

Changes since the first clean sign-off
--------------------------------------

The first clean sign-off (``2026-12-20-first-route.rst``) failed bench,
coverage, mutants and gatesim on three review tests whose scenarios the
idle-slot rule had changed, IR at 3.61%, and the layer RC table on M6. The
tests were set up again without changing a check. Each pad now feeds the M9
straps under it along its width, and the M8 and M9 mesh has half the pitch,
which brought the drop from 3.61% to 1.67%. The capacitance estimate was
fitted to the mean of three routings. The RTL gained assertions only.

What was not run or stays thin
------------------------------

* drc ran on 60 of the die's 299 windows, as sign-off draws them, and
  51,800 markers in 16 rules that stock blocks also break were not judged.
* The SRAMs are black boxes: their power is the assumed 2 mW each and their
  timing views are typical only, with a 10% derate.
* Hold at FF has 7.8 ps in hand at the block level. The closing notes of the
  flow measured hold 4 to 6 ps worse inside a parent than alone.
* Idle power passes by 0.8 points, and M7's capacitance estimate is
  4.5% from extraction, near the 5% limit, because the denser M8 mesh above it
  adds coupling that the fit did not see.
