First routing and the first full sign-off run
=============================================

The block was taken through the clock tree, routing, extraction and the GDS
merge for the first time, and the whole sign-off ran on the result. Three
layouts are recorded here. The trial route came from a copy of the first
placement with the first versions of the stage scripts. Run 1 is the
committed flow after the fixes below, on the RTL of the trial netlist. Run 3
is the same flow on the RTL with ``ld_drained`` and the idle-warp rule of the
second plan review. Each flow ran at 4 threads and took about 15 minutes from
the netlist to the GDS.

Results
-------

Setup and hold in ps at SS (slow) and FF (fast), 5% OCV, the specification's
uncertainty. The stage reports time the router's own extraction from the
route stage on. Sign-off extracts again with its own rules.

.. list-table::
   :header-rows: 1

   * - figure
     - trial route
     - run 1
     - run 3
   * - placement, setup (ideal clocks)
     - +48.0
     - +48.3
     - +43.9
   * - clock tree, setup / hold slow / hold fast
     - +43.8 / +18.8 / +6.6
     - +27.8 / +29.8 / +6.4
     - +49.3 / +21.2 / +5.3
   * - global route before repair, setup / hold fast
     - -29.2 / 0.0
     - -18.1 / -5.0
     - -1.0 / -0.7
   * - global route after repair, setup / hold fast
     - +21.2 / +7.9
     - +24.3 / +9.1
     - +25.3 / +6.0
   * - global-route overflow over the adjusted capacity
     - 152 tracks, 134 on M6
     - 28, 16 on M6
     - 44
   * - detailed route, violations left
     - 0
     - 0 (7 passes)
     - 0
   * - extracted, setup / hold slow / hold fast
     - +23.0 / +27.2 / +7.4
     - +26.3 / +22.4 / +5.9
     - +45.3 / +23.4 / +5.6
   * - standard-cell area, utilization
     - 14,438 um2, 55%
     - 14,564 um2, 56%
     - 14,547 um2, 55%
   * - core_clk insertion, skew (own check, macros included)
     - 284 to 334 ps, 49 ps
     - not run
     - 271 to 319 ps, 47.7 ps

Faults found and fixed
----------------------

The trial's partial sign-off failed routing with four VSS shorts and eight M4
spacing faults, all on the edge where the two macros of one level abutted. A
signal wire to the top pin of the lower macro ran within M4 spacing of the
upper macro's supply pin. The two macros of a level now stand one macro grid
step (2.16 um) apart, which their halos fill. Run 1's sign-off routing check
passed.

The electrical check found 16 inputs that met logic without a buffer. Every
port now gets a buffer after global placement (977), marked ``dont_touch``,
because the last sizing pass of placement took 987 buffers out and the port
buffers with them. Run 1's electrical check passed.

The route stage printed its timing on estimates, because the timer takes an
extraction only from a SPEF. It now writes one and reads it for each corner.

The own scan and reset checks on the trial netlist showed 21 of 24
``scan_out`` bits unknown after reset: each chain ends on the QN of its last
flop, and most of those flops have no reset. Sign-off's netlist simulation of
run 1 failed for the same reason (``scan_out is 010101101111111110100011
outside scan``), and with it the power and IR checks, whose workload runs on
the final netlist. Each chain now reaches its ``scan_out`` through an AND with
``test_mode``, so the port is low in functional mode as the RTL ties it. Run 3
passes the reset check, and the scan shift passes on every chain.

Layer RC
--------

The per-layer table on the trial route's extraction, with one track
occupancy of 0.4 for every layer, put the capacitance estimate of M5, M6 and
M7 5.6, 6.4 and 9.1% above extraction:

.. code-block:: text

   layer     wire_um   share        R_est       R_ext     dR%      C_est     C_ext     dC%  verdict
   M5        89958.4   17.8%   1.8993e-02  1.8993e-02   +0.0%     0.1672    0.1583   +5.6%  FAIL
   M6        74766.3   14.8%   1.1879e-02  1.1879e-02   +0.0%     0.1928    0.1812   +6.4%  FAIL
   M7        39009.1    7.7%   1.2509e-02  1.2510e-02   -0.0%     0.1922    0.1761   +9.1%  FAIL

The technology set-up now takes an occupancy for each layer, fitted to that
table (M2 0.44, M3 0.38, M4 0.39, M5 0.36, M6 0.35, M7 0.33). Run 3 was built
with the new estimates and is the first check of them on wires they were not
fitted to:

.. code-block:: text

   M2        71634.5   14.1%   2.9712e-02  2.9713e-02   -0.0%     0.1605    0.1569   +2.3%  pass
   M3       123476.5   24.2%   3.1287e-02  3.1287e-02   +0.0%     0.1452    0.1472   -1.3%  pass
   M4       112916.1   22.2%   1.8037e-02  1.8036e-02   +0.0%     0.1652    0.1650   +0.1%  pass
   M5        90398.4   17.7%   1.8993e-02  1.8993e-02   +0.0%     0.1587    0.1560   +1.7%  pass
   M6        74684.7   14.7%   1.1879e-02  1.1880e-02   -0.0%     0.1821    0.1793   +1.6%  pass
   M7        36354.8    7.1%   1.2509e-02  1.2510e-02   -0.0%     0.1756    0.1703   +3.1%  pass
   layer rc: PASS, 6 layers judged against a limit of 5.0% on R and C, 0 failing

Sign-off of run 1
-----------------

``signoff run`` on run 1 (8 jobs, 71 minutes) passed 24 checks, among them
routing, lvs, electrical, slack (setup +42.6 ps at SS, hold +5.1 ps at FF),
clocks, sdc, constrained, exceptions, crossings, equiv and rtl. It failed:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
           fail final/test=ordering: ... BENCH FAIL: scan_out is 010101101111111110100011 outside scan
   ERROR power, ir    the workload test=workload fails on the final netlist (the same scan_out)
   FAIL  drc          fail rule/M4.S.2: 320 of 'Min. horizontal spacing between M4 : 40nm' at (38.70, 125.29) ...
   ERROR record       runs/signoff.csv has no row for breithorn_rfc

The ``scan_out`` fault is the one above. The M4.S.2 markers lie on the pin
edges of both macro columns. The GDS merge drew each SRAM from its LEF
abstract, whose 34 signal pins per macro end 24 nm from the ends of its own
M4 supply pins, so the macro and every wire to those pins broke the rule. The
kit has no layout for ``fakeram7_128x64``, so the macros are now streamed as
empty black boxes, as the platform's own flow streams them, and drc (and lvs)
passed on the same database with that GDS.

First sign-off from a clean checkout
------------------------------------

``make signoff THREADS=8`` ran from a fresh clone of commit 2249810, with
the RTL of the second plan review and of the idle-power changes below, through
synthesis, the whole flow and the whole sign-off, in 79 minutes. The verdict
was FAIL, with 23 checks passing:

.. code-block:: text

   SIGNOFF FAIL breithorn_rfc (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, ir
   FAIL  ir      fail drop/VDD: 3.6063 % (at most 2.5), 25.2 mV at u_sched.slot_row_q[10]$_DFFE_PP_ (18.873, 72.09)
                 fail drop/VSS: 2.6319 % (at most 2.5), 18.4 mV at output6170 (120.717, 176.58)
   FAIL  bench   fail run/test=ordering: BENCH FAIL: only 0 writebacks in the planned fill cycles ...
   layer-rc-check FAIL: M6 C_est 0.1821 against C_ext 0.1721 fF/um, +5.8%

Setup slack was +56.6 ps at SS and hold +8.1 ps at FF, insertion 290 ps in
sign-off's own figure, power 45.2 mW at TT (34.1 mW of it the SRAMs' assumed
2 mW each), and every own check but the layer RC table passed: scan shift on
all 24 chains, no unknown control output after reset, 97.1% gated flops,
idle power 14.75% of full load, SLVT share, insertion 276.7 to 316.2 ps with
39.6 ps skew, and the stage margins (placement +10.6, clock tree -11.2,
global route -27.1 ps against the signed-off WNS).

The bench failure came from three review tests written before the idle-slot
rule, whose scenarios that rule changed, and which have since been set up
again (bench, coverage and mutants pass). The drop is in the west strip at
mid-height, where the checkerboard of assumed bumps puts a VSS pad at (20, 60)
and the nearest VDD pads are 28 and 41 um away. Each pad was modelled as one
feed point for each strap under it; fed along the strap over the pad's width,
the same database dropped 2.60% on VDD and passed on VSS. The M8 and M9 mesh
now has half the pitch (5.4 um). The layer RC table was fitted to the first
routing alone, and M6 moved by 5% between runs, so the estimate is now fitted
to the mean of the three routings.

Idle power and gated flops (R9)
-------------------------------

Run 3's netlist had 90.4% of its flops behind a clock gate, but its idle
standard-cell power was 26.4% of full load (3.685 against 13.944 mW at TT,
100% of pins annotated). Power by instance in the idle window showed where it
went:

.. code-block:: text

   clock tree (195 of 360 buffers running)   1.952 mW
   u_csr                                      0.515 mW   (WSET masks, 512 flops on the free clock)
   u_sched                                    0.508 mW   (458 free flops)
   inferred clock gates                       0.471 mW   (641 of 1,705 on the free clock)
   u_cache                                    0.089 mW

So 1,849 clock sinks ran in idle. The ``WSET`` masks kept their multiplexer
because their enable came from the register port's ``cfg_clk`` fields, and
registers with a synchronous reset got no gate because the reset is untimed
through the test bypass. The masks are now written from a strobe registered in
the core domain, the scheduler's slot state has enables, the queue moved
under a sixth root gate, and inferred gates use the x2 cell, which drives
twice the flops. That left 683 free sinks. Run 4 (the same flow at 4 threads)
then gave:

.. code-block:: text

   gated flops: PASS, 12107 of 12467 flops behind a clock gate (97.11%) against at least 90%
   window          total   internal  switching    leakage  annotated
   load          11.2646     6.4596     4.7545     0.0505    100.00%
   idle           1.6615     0.9419     0.6670     0.0526    100.00%
   idle power: PASS, standard cells idle 1.6615 mW against full load 11.2646 mW (14.75%), limit 15%

The margin is 0.25 points. In idle the clock tree still takes 1.07 mW, the
inferred gates 0.21 mW and the scheduler 0.19 mW.

Density and routing by region (R8)
----------------------------------

The channel between the macro columns held 45.2% of its rows at placement
(the first-placement record), and no gcell edge in it overflowed the adjusted
capacity in run 1 or run 3. Run 4 left 19 gcell edges over the adjusted
capacity, all with free tracks: 17 at the east column's pin edge (x 64.4 to
66.1 um), where the channel's wires reach the SRAM pins, and 2 in the west
strip. Run 3 left 43, of which 36 at the same pin edge.

Open
----

* Idle power passes by 0.25 points only.
* The block's IR drop, the new M8 and M9 pitch and the refitted layer RC
  estimate are judged in the next sign-off record.
* Hold at FF has 5 to 8 ps in hand at the block level.
