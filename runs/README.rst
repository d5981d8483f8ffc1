Runs
====

One line for each run that decided something, newest last. ``signoff.csv``
holds the main figures of release 3.1 at 1.0 GHz. Those of the slack, power,
placement, routing and size checks were written by ``signoff run
signoff/breithorn_rfc.toml -j 8 --record --only
slack,power,placement,routing,size`` on release 3.1's layout (run record
*Hold cells from the hold list*), and the rest, which that layout does not
move, by the full recorded sign-off of release 3.0 (run record *Release 3.0
speed grade*). Its ``breithorn_rfc_eco2`` rows are release 2.1's ECO
configuration and its ``breithorn_rfc_eco1`` rows release 1.1's, which main no
longer builds. Sign-off's record check compares later runs with it, so it is
written again only after a change that moves them. Setup and hold
are at SS with 5% OCV and the specification's uncertainty. Clocks are ideal
before the clock tree. Overflow is global-route tracks over capacity, DRC the
router's violations, and area the standard-cell area.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``2026-12-19-trial-placement.rst``
     - placement, 22-port copy
     - +27
     - 0
     - not timed
     - 9 (trial route)
     - not routed
     - 6,497 synthesized
   * - ``2026-12-20-active-warps.rst``
     - synthesis at 4 and 5
     - met by estimate
     - not timed
     - not timed
     - not routed
     - not routed
     - 6,805 and 7,493
   * - ``2026-12-20-first-placement.rst``, root gates free
     - placement, trial global route
     - +104.9 (placed), -14.3 (global route)
     - 0 (placed), -14.3 (global route)
     - not timed
     - 29 (trial route)
     - not routed
     - 13,959 placed
   * - ``2026-12-20-first-placement.rst``, root gates at the entry
     - placement, trial global route
     - +48.0 (placed), -20.8 (global route)
     - 0 (placed), -62.2 (global route)
     - not timed
     - 117 (trial route)
     - not routed
     - 13,932 placed
   * - ``2026-12-20-first-route.rst``, run 1
     - GDS, sign-off on the build
     - +26.3 (extracted), +42.6 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 28
     - 0 (router), 320 M4.S.2 markers (sign-off drc)
     - 14,564 routed
   * - ``2026-12-20-first-route.rst``, run 3
     - GDS, own checks
     - +45.3 (extracted)
     - 0
     - +5.6 (FF)
     - 44
     - 0 (router)
     - 14,547 routed
   * - ``2026-12-20-first-route.rst``, first clean sign-off
     - full ``make signoff`` from a clean checkout
     - +56.6 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 19
     - 0 (sign-off drc)
     - 14,259 routed
   * - ``2026-12-20-full-signoff.rst``
     - full ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +66.6 (sign-off)
     - 0
     - +7.8 (sign-off, FF)
     - 45 over the adjusted capacity, all with free tracks
     - 0 (sign-off drc)
     - 14,293 routed
   * - ``2026-12-20-worst-paths.rst``
     - sign-off slack on the final DEF, paths read
     - +66.6 (sign-off)
     - 0
     - +7.8 (sign-off, FF)
     - not rerun
     - not rerun
     - 14,293 routed
   * - ``2026-12-20-idle-power-causes.rst``, committed flow
     - routed build, idle power split by cause
     - +51.4 (final stage)
     - 0
     - +8.3 (FF, route)
     - 45
     - 0 (router)
     - 14,293 routed
   * - ``2026-12-20-idle-power-causes.rst``, looser slew aim for the tree
     - routed views, own idle power and clock tree checks
     - +19.0 (final stage)
     - 0
     - +4.4 (FF, route)
     - 51
     - 0 (router)
     - 14,220 routed
   * - ``2026-12-20-eco-stage.rst``, routed database as built
     - ECO stage, nothing to repair, final DEF byte-identical
     - +56.5 (extracted)
     - 0
     - +8.3 (FF)
     - not rerun
     - 0 (router, from routing)
     - 14,293 routed
   * - ``2026-12-20-eco-stage.rst``, damaged copy
     - ECO stage in two rounds, sign-off slack and electrical
     - -354.0 before, +1.8 after (extracted), +11.6 (sign-off)
     - -12,322.2 before, 0 after
     - -4.7 before, +8.3 after (FF), +8.2 (sign-off, FF)
     - not measured (incremental)
     - 0 (router)
     - 14,329 routed
   * - ``2026-12-20-handoff-views.rst``
     - hand-off views from the routed database, read back in a parent
     - +66.6 (sign-off slack check only)
     - 0
     - +7.8 (sign-off, FF)
     - not rerun
     - not run
     - not measured
   * - ``2026-12-20-release.rst``
     - full ``make signoff`` with the release bars from a clean checkout, SIGNOFF PASS, hand-off folder
     - +66.6 (sign-off)
     - 0
     - +7.8 (sign-off, FF)
     - not read
     - 0 (sign-off drc)
     - 14,293 routed
   * - ``2026-12-20-eco1-bench.rst``
     - release 1.1 bench on the patched copy, four-state simulator and sign-off bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - ``2026-12-20-eco1-layout.rst``, earlier attempts
     - ECO stage on patched databases
     - -109.0 and -69.2 (extracted, ECO stage)
     - not kept
     - +8.3 (FF)
     - not measured (incremental)
     - 0 (router)
     - not kept
   * - ``2026-12-20-eco1-layout.rst``
     - release 1.1 ECO to GDS, sign-off with ``--record``, SIGNOFF PASS, own checks, hand-off
     - -1.8 (extracted, ECO stage), +7.1 (sign-off)
     - -2.8 (ECO stage), 0 (sign-off)
     - +7.8 (sign-off, FF)
     - not measured (incremental)
     - 0 (sign-off drc)
     - 14,385 routed
   * - ``2026-12-20-release-1.1.rst``
     - full ``make -j2 signoff`` of both releases with the release bars from a clean checkout, SIGNOFF PASS for both, both hand-off folders
     - +66.6 (1.0), +7.1 (1.1, sign-off)
     - 0
     - +7.8 (sign-off, FF, both)
     - not read
     - 0 (sign-off drc, both)
     - 14,293 (1.0) and 14,385 (1.1) routed
   * - ``2026-12-21-branch-gates.rst``, layout A
     - three branch gates, to GDS, sign-off slack
     - +37.8 (routed, flow), +50.2 (sign-off)
     - 0
     - +16.1 (sign-off, FF)
     - not read
     - 0 (router)
     - 14,544 routed
   * - ``2026-12-21-branch-gates.rst``, layout B
     - 20 bits at most behind a leaf gate, to GDS, sign-off slack
     - +24.5 (routed, flow), +46.5 (sign-off)
     - 0
     - +11.6 (sign-off, FF)
     - not read
     - 0 (router)
     - not kept
   * - ``2026-12-21-branch-gates.rst``, layout C
     - spare cells and repair aims, to GDS, then ``make signoff`` with ``--record``, SIGNOFF PASS, own checks, hand-off
     - +60.6 (routed, flow), +78.1 (sign-off)
     - 0
     - +12.3 (sign-off, FF)
     - not read
     - 0 (sign-off drc)
     - 14,406 routed
   * - ``2026-12-21-release-2.0.rst``
     - full ``make signoff`` with the release bars from a clean checkout of 287c374, SIGNOFF PASS, own checks, hand-off folder with the spare-cell list
     - +78.1 (sign-off)
     - 0
     - +12.3 (sign-off, FF)
     - not read
     - 0 (sign-off drc)
     - 14,406 routed
   * - ``2026-12-21-status-eco.rst``
     - release 2.1 metal-only ECO on the routed 2.0 database, sign-off of the ECO with ``--record``, SIGNOFF PASS, own checks
     - +60.5 (extracted, flow), +78.1 (sign-off)
     - 0
     - +12.3 (sign-off, FF)
     - not measured (25 nets routed on M2 to M4)
     - 0 (router's rule check of the ECO's area, sign-off drc)
     - 14,406 routed, unchanged
   * - ``2026-12-21-handoff-views-2.1.rst``
     - insertion at SS, TT and FF and the read-back of release 2.1's views in a parent
     - the ECO's layout
     - the ECO's layout
     - the ECO's layout
     - the ECO's layout
     - the ECO's layout
     - the ECO's layout
   * - ``2026-12-21-release-2.1.rst``
     - full ``make -j2 signoff`` of releases 2.0 and 2.1 with the release bars from a clean checkout of 04061da, SIGNOFF PASS for both, own checks, both hand-off folders
     - +78.1 (sign-off, both)
     - 0
     - +12.3 (sign-off, FF, both)
     - not read
     - 0 (sign-off drc, both)
     - 14,406 routed, both
   * - ``2026-12-21-demotion-worst-case.rst``
     - directed worst case of the demotion bound, four-state simulator and Verilator
     - RTL only
     - RTL only
     - RTL only
     - RTL only
     - RTL only
     - RTL only
   * - ``2026-12-21-mutants-seed2.rst``
     - second mutant draw on the release 3.0 RTL
     - RTL only
     - RTL only
     - RTL only
     - RTL only
     - RTL only
     - RTL only
   * - ``2026-12-21-speed-grade-3.0.rst``, release 2.1 at 1.000 ns
     - routed release 2.1 database timed at 1.000 ns, flow timing and extraction
     - -50.5 (flow)
     - not read (151 endpoints failing)
     - not timed
     - release 2.1's
     - release 2.1's
     - 14,406 routed
   * - ``2026-12-21-speed-grade-3.0.rst``, first 1.0 GHz layout
     - flow unchanged at 1.000 ns, to GDS, then ``make signoff`` with ``--record``, SIGNOFF PASS, own checks, hand-off
     - +63.0 (routed, flow), +62.1 (sign-off)
     - 0
     - +13.2 (sign-off, FF)
     - 60 over the adjusted capacity, all with free tracks
     - 0 (sign-off drc)
     - 14,367 routed
   * - ``2026-12-21-view-hold-trace.rst``
     - read-back of release 3.0's views, and the trace of release 2.1's hold difference
     - the layout's
     - the layout's
     - the layout's
     - the layout's
     - the layout's
     - the layout's

   * - ``2026-12-21-scan-enable-trial.rst``
     - ``scan_en`` left free in the shift mode, a copy's constraints on release 3.0's layout, sign-off's timing and crossings only, SIGNOFF FAIL
     - -2,581.9 (shift, 78 ``cfg_clk`` scan enables); functional mode +62.1
     - -199,700 (shift)
     - +13.2 (FF)
     - the layout's
     - the layout's
     - the layout's
   * - ``2026-12-21-scan-enable-trial.rst``, second trial
     - the first trial's constraints with a shift-mode bound of one ``cfg_clk`` period from ``scan_en`` to ``cfg_clk``, sign-off's slack check only, PASS
     - +62.1 (functional), +147.9 (shift)
     - 0
     - +13.2 (FF)
     - the layout's
     - the layout's
     - the layout's
   * - ``2026-12-21-release-3.0.rst``, first attempt
     - ``make signoff`` with the release bars from a clean checkout of eb74033, stopped during sign-off when its timing audit was heading past the one-hour time-out
     - the layout's (final DEF byte-identical)
     - the layout's
     - the layout's
     - the layout's
     - the layout's
     - the layout's
   * - ``2026-12-21-release-3.0.rst``
     - full ``make signoff`` with the release bars from a clean checkout of 34edd98, SIGNOFF PASS (28 checks, record 29 of 29), own checks, hand-off folder
     - +62.1 (sign-off)
     - 0
     - +13.2 (sign-off, FF)
     - 60 over the adjusted capacity, all with free tracks
     - 0 (sign-off drc)
     - 14,367 routed
   * - ``2026-12-21-hold-cells.rst``, release 3.0 rebuilt
     - release 3.0's flow from 91d0315 to GDS, hold cells by master
     - the layout's (final DEF byte-identical)
     - the layout's
     - the layout's
     - the layout's
     - the layout's
     - the layout's
   * - ``2026-12-21-hold-cells.rst``, hold cells from the list
     - flow with every hold repair held to the hold list, to GDS; sign-off's slack and electrical checks, then ``--record`` of slack, power, placement, routing and size, PASS
     - +80.4 (routed, flow), +77.6 (sign-off)
     - 0
     - +13.2 (sign-off, FF)
     - 64 over the adjusted capacity, all with free tracks
     - 0 (router)
     - 14,359 routed
   * - ``2026-12-21-release-3.1.rst``
     - full ``make signoff`` with the release bars from a clean checkout of 28e8412, SIGNOFF PASS (28 checks, record 29 of 29), every own check but the views' read-back (2 misses on ``issue_warp[1]`` hold), hand-off folder
     - +77.6 (sign-off)
     - 0
     - +13.2 (sign-off, FF)
     - 64 over the adjusted capacity, all with free tracks
     - 0 (sign-off drc)
     - 14,359 routed
   * - ``2026-12-22-views-each-arc.rst``
     - Liberty views written with the router timing each gate input alone (views written by OpenROAD tried first: read-back FAIL, 5,598 misses); release 3.1's final DEF rebuilt byte for byte; full ``make signoff`` with the release bars from a clean checkout of 7ba44f7, SIGNOFF PASS (28 checks, record 29 of 29), every own check including the views' read-back (every port within 0.7 ps), hand-off folder
     - +77.6 (sign-off)
     - 0
     - +13.2 (sign-off, FF)
     - release 3.1's layout
     - 0 (sign-off drc)
     - 14,359 routed
