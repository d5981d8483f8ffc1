First placement of the full RTL
===============================

The full RTL at ``ACTIVE_WARPS`` 4 and ``SCAN_CHAINS`` 24 was synthesized and
placed twice with ``make place`` (floorplan, power grid, scan swap, global
placement, stitching, repair and detailed placement, 4 threads): first with
the root clock gates left to the placer, then with them fixed beside the
clock entry, which is the committed flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - root gates free
     - root gates at the clock entry
   * - cells after synthesis (buffers and ties aside)
     - 46,676
     - 46,676
   * - flops, scan flops
     - 12,443, 12,439
     - 12,443, 12,439
   * - scan chains
     - 24, of 78 to 538 flops
     - 24, of 78 to 538 flops
   * - utilization
     - 48.2% at the floorplan, 53% placed
     - 48.2% at the floorplan, 53% placed
   * - setup at SS, ideal clocks, 5% OCV, 33 ps uncertainty
     - WNS +104.9 ps, TNS 0
     - WNS +48.0 ps, TNS 0
   * - SLVT share
     - 5.96%
     - 5.79% (2,930 of 50,562 cells)
   * - trial global route: overflow, setup
     - 29 tracks, -14.3 ps
     - 117 tracks, -20.8 ps (TNS -62 ps)

Both placements meet the 5% bound of the period (WNS no worse than -56 ps).
The worst core_clk paths run from the scheduler's candidate and scoreboard
registers through the issue selection into ``u_sched.pick_count_q`` and the
swap engine's bank reservation. The placed netlist of the committed flow was
proved equal to the RTL, and the early sign-off checks (lock, taps, sdc,
constrained, exceptions) passed on its DEF.

Density and routing (R8)
------------------------

Cell area over row area by strip, from the placement's density report:

.. code-block:: text

   root gates free:            west 38.6   channel 37.7   east 51.3
   root gates at the entry:    west 48.1   channel 45.2   east 41.6

The channel stays at the plan's 45% or below before the SRAM hold buffers.
The trial global route (M2 to M7, 0.25 layer adjustment, not yet a flow stage)
of the committed placement converged to 117 tracks of overflow, 107 of them on
M6:

.. code-block:: text

   M6              465876        171552           36.82%             1 /  0 / 107
   Total          3442200        910194           26.44%             3 /  2 / 117
   Tightest area (66.1, 107.2) (68.4, 109.4) um: 112% of what detailed routing can fill

By region the overflowing edges lie over the east macro column (50), in the
channel (46), over the west macro column (10) and in the west strip (9). With
the gates free the same route left 29 edges, 12 in the channel and 11 over the
west column. The tightest spot in both is at mid-height, where the horizontal
M6 wires from the clock entry and the west strip cross the macro columns to
the cache strip.

Open
----

The overflow must be cleared before detailed routing. Mid-height M6 is the
first place to look: the gap between the macro levels there carries the
control and clock wires east, and a wider gap at mid-height or a lower layer
adjustment on M6 are the candidates.
