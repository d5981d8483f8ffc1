Trial placement with 20 scan ports
==================================

The first full-size netlist (ACTIVE_WARPS 4) went through floorplan, power
grid, scan swap, global placement and stitching to find out whether the plan's
floorplan and scan ports hold.

What failed
-----------

The stitch stopped, as it should:

.. code-block:: text

   the flops need 21 chains of at most 600, and there are 20 ports

The netlist had 12,080 scan flops in the core domain, and 20 chains of 600
hold only 12,000. The plan's 20 chains came from its estimate of 10,000 flops.
A copy of the netlist with 22 scan ports went through to placement.

Channel density
---------------

Without a blockage, the placer filled the channel between the macro columns
to 50.9%, against the plan's 45% (review finding R8), before any hold buffer
for the SRAM inputs. We added a partial placement blockage over the channel
for global placement, which the script removes before legalizing.

With the blockage the strips came to 42.7% (west), 44.9% (channel) and 43.1%
(east). Only the channel was measured without it.

A trial global route of that copy ended with 9 tracks of overflow, seven on M6
at the east macro column's pin edge and two on M3 in the west strip. Setup
slack at SS after placement, ideal clocks, was +27 ps.

Fix
---

``SCAN_CHAINS`` became 24, 23 chains in the core domain and one in the cfg
domain, with room for later growth. The channel blockage stays in the
placement settings.
