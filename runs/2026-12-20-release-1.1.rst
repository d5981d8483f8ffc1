Release 1.1
===========

Release 1.1 is release 1.0 with the demotion-bound ECO. It was signed off with
``make -j2 signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of commit 39f20e6 with an
empty build folder. The target builds release 1.0 from synthesis to GDS and its hand-off views,
then the ECO from the patched copy to its GDS and views, signs off release 1.0 and then the ECO
with the release bars, and runs each release's own checks and hand-off.

Run
---

The clone started at 21:18. Release 1.0 reached its GDS at 21:28 and its views at 21:32, and its
sign-off ran from then until 22:21. With ``-j2`` the ECO was built meanwhile: its GDS at 21:44 and
its views at 21:53. Its sign-off ran from 22:21 to 22:59, and the own checks and hand-offs of
both took until 23:18, two hours in all. The memory in use peaked at 25,692 MiB, with one sign-off at a time.

Release 1.0 rebuilt unchanged: its ``final.def`` is byte for byte the one of the release 1.0 run
(af820bc), and its sign-off passed with the same figures. The ECO's ``final.def`` is byte for byte
the one of its recording run (run record *ECO of release 1.1 on the routed release 1.0 database*),
so the frozen list in its configuration still holds.

.. code-block:: text

   == build/pnr/logs/signoff.log
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS breithorn_rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == build/eco1/pnr/logs/signoff.log
   PASS  frozen       7 of 7 items passed, 205 s
           note: placement: frozen.except allows 206 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS breithorn_rfc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   power-sources-check        PASS
   clock-tree-check           PASS
   layer-rc-check             PASS
   slvt-share-check           PASS
   stage-margins              PASS
   gated-flops-check          PASS
   idle-power-check           PASS
   scan-shift-check           PASS
   reset-x-check              PASS
   handoff-1.0                PASS
   eco1-power-sources-check   PASS
   eco1-clock-tree-check      PASS
   eco1-slvt-share-check      PASS
   eco1-gated-flops-check     PASS
   eco1-idle-power-check      PASS
   eco1-scan-shift-check      PASS
   eco1-reset-x-check         PASS
   eco1-handoff               PASS

Results
-------

Every figure of both sign-off reports equals its recording in ``runs/signoff.csv``, which the
``record`` checks confirm, and apart from the bench's simulation time each equals the report of
the earlier run: release 1.0's of af820bc and the ECO's of its recording run. The figures of
release 1.1 are therefore those of the ECO's run record, and the README's table gives both
releases side by side. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, hold at FF
     - +66.6 ps, +7.8 ps
     - +7.1 ps, +7.8 ps
   * - longest wait of a due demotion
     - 183 cycles
     - 34 cycles (goal at most 51)
   * - idle power, share of full load
     - 14.21%
     - 14.34%
   * - gated flops, SLVT share
     - 97.1%, 2.9%
     - 97.1%, 4.3%
   * - static IR drop, power at TT
     - 1.67%, 45.29 mW
     - 1.67%, 45.34 mW

Release 1.1's hand-off manifest reads:

.. code-block:: text

   Assembled 2026-12-20 23:17 UTC from commit ``39f20e69a073c1b0cc6d2b7ba4f11bac39ae762b``, with a clean tree.
   The sign-off report of this layout reads SIGNOFF PASS, with 34 checks run. The stage margins read
   not measured, since the ECO has no placement, clock tree or global-route stage of its own;
   release 1.0's hand-off gives those of the layout it started from.

Not run in this run: the second random draw of mutants on the patched copy, and the team's
equivalence checker on the ECO's netlist (sign-off's ``equiv`` and ``rtl`` passed).
