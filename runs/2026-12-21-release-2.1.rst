Release 2.1
===========

Release 2.1 was signed off with ``make -j2 signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean checkout of commit 04061da, with an empty
build folder and an empty home folder. The run builds release 2.0 from the
RTL through every layout stage, the GDS and its hand-off views, and signs it
off with the release bars. Meanwhile it applies the release 2.1 patch to a
copy of the sources, synthesizes it, maps it onto the spare cells of the
routed release 2.0 database and writes that layout's GDS and views. It then
signs release 2.1 off with the release bars, runs the project's own checks of
both releases and completes both hand-off folders.

The run started at 06:25. Synthesis through release 2.0's GDS took 9 minutes
(06:34) and its views until 06:36. The ECO's layout was done at 06:42 and its
views at 06:46. Release 2.0's sign-off ran from about 06:37 to 07:26, release
2.1's from 07:26 to 08:13, and the own checks and hand-offs until
08:28, 2 hours and 3 minutes in all.

Both layouts are those of the recorded sign-offs: release 2.0's final DEF is
byte-identical to the one of its release run (run record *Release 2.0*), and
release 2.1's to the one of the ECO's recording run (run record *Release 2.1
STATUS ECO*). The changed nets joined all their pins in the extraction check,
as before.

.. code-block:: text

   SIGNOFF PASS breithorn_rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       17 of 17 items passed, 244 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS breithorn_rfc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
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
   equivalence-2.0-1.1        PASS
   handoff-2.0                PASS
   eco2-power-sources-check   PASS
   eco2-pin-table-check       PASS
   eco2-clock-tree-check      PASS
   eco2-slvt-share-check      PASS
   eco2-gated-flops-check     PASS
   eco2-idle-power-check      PASS
   eco2-scan-shift-check      PASS
   eco2-reset-x-check         PASS
   eco2-handoff               PASS

Every figure of both sign-offs equalled its record (``record``, 29 of 29 for each),
and the own checks gave the figures of the recorded runs. Both hand-off
spare-cell lists hold 612 cells, and release 2.1's marks nine as used.

Release 2.0 and 2.1 side by side
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, frozen included (corrected: this table gave 29 until release 3.0 work began; the verdict line above says 30)
   * - frozen against release 2.0
     - not applicable
     - no cell added, removed, resized or moved; ports, pins, pin order,
       outline, clock tree and base layers unchanged; V4 to M9 unchanged;
       25 nets rerouted
   * - equiv and rtl
     - the netlist against its synthesis and the RTL
     - the ECO's netlist against the patched RTL's synthesis and the patched
       RTL, 12,471 of 12,471 registers' next states proved
   * - setup at SS
     - +78.1 ps
     - +78.1 ps
   * - hold at FF
     - +12.3 ps
     - +12.3 ps
   * - idle against full load, TT
     - 8.59% (0.9244 of 10.7661 mW)
     - 8.59% (0.9244 of 10.7663 mW)
   * - power in the full-load window at TT, SRAMs included
     - 44.66 mW
     - 44.67 mW
   * - core_clk insertion, skew at SS
     - 284.6 to 327.3 ps, 42.7 ps
     - 284.7 to 327.8 ps, 43.1 ps
   * - static IR drop, VDD and VSS
     - 1.14%, 1.41%
     - 1.14%, 1.41%
   * - gated flops, SLVT share
     - 97.11%, 2.12%
     - 97.11%, 2.12%
   * - mutants, coverage
     - 30 of 30 and 19 of 20; 100% lines, 99.74% branches
     - the same on the patched copy
   * - spare cells
     - 612 placed
     - 9 used, marked in the hand-off's list

Not run
-------

* The ECO's insertion at TT and FF and the read-back of its views were run on
  the same layout before this run (run record *Release 2.1 hand-off views and
  their read-back*), not in it.
* ``make equivalence-1.1``, the placed-netlist comparison that gives no answer,
  is not part of the sign-off target; ``make equivalence-2.0-1.1`` is.
