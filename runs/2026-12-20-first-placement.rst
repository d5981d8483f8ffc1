First placement of the full RTL
===============================

The full RTL at ``ACTIVE_WARPS`` 4 and ``SCAN_CHAINS`` 24 was synthesized and
placed with ``make place``: floorplan, power grid, scan swap, global
placement, stitching, repair and detailed placement, 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (buffers and ties aside)
     - 46,676
   * - flops
     - 12,443, of which 12,439 became scan flops
   * - scan chains
     - 24, of 78 to 538 flops
   * - core
     - 48.0% utilization at the floorplan, 53% after placement
   * - setup at SS, ideal clocks, 5% OCV, 33 ps uncertainty
     - WNS +104.9 ps, TNS 0
   * - SLVT share
     - 5.96% (3,009 of 50,485 cells)

The worst core_clk path runs from the scheduler's candidate register through
the issue selection into ``u_sched.pick_count_q`` (930 ps of 1,035 ps). The
placed netlist was proved equal to the RTL, and the early sign-off checks
(lock, taps, sdc, constrained, exceptions) passed on the placed DEF.

Density and routing (R8)
------------------------

Cell area over row area by strip, from the placement's density report:

.. code-block:: text

   west: 1521 3943 38.6
   channel: 1848 4895 37.7
   east: 4309 8397 51.3

The channel is at 38%, under the plan's 45%, with room for the SRAM hold
buffers that the clock-tree stage adds. A trial global route on M2 to M7, with
a 0.25 layer adjustment (not yet a flow stage), converged to 29 tracks of
overflow on 29 gcell edges, 24 of them on M6:

.. code-block:: text

   M6              465876        171155           36.74%             1 /  0 / 24
   Total          3442010        873897           25.39%             3 /  0 / 29
   Tightest area (36.5, 107.2) (38.8, 109.4) um: 108% of what detailed routing can fill

By region the overflowing edges lie in the channel (12), over the west macro
column (11), over the east macro column (3) and in the west strip (2). The
tightest spot is at mid-height on the channel's west side, where the west
column's pins meet the clock entry's wires. Setup at global route was
-14.3 ps with ideal clocks.

Open
----

The overflow is small but not zero, so the routing stage must clear it before
detailed routing; the mid-height gap between the macro columns is the first
place to look.
