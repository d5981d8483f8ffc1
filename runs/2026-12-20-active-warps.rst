Sizing synthesis: ACTIVE_WARPS 4 and 5
======================================

The plan sets ``ACTIVE_WARPS`` within 3 to 6 at the first synthesis, to come
nearest 50,000 cells. The RTL's own trial synthesis had shown 40,926 cells at 3
and 55,454 at 6, so only 4 and 5 were in question. Both were synthesized with
the project's synthesis script (``make synth`` settings, SS corner, LVT and
RVT) from the same RTL, the parameter changed in a copy.

.. list-table::
   :header-rows: 1

   * - ``ACTIVE_WARPS``
     - cells without buffers and ties
     - all standard cells
     - flops
     - clock gates
     - cell area
   * - 4
     - 47,049
     - 47,234
     - 12,427
     - 1,711
     - 6,805 um2
   * - 5
     - 52,602
     - 52,850
     - 13,602
     - 1,883
     - 7,493 um2

Five is 349 cells nearer on the first count and four is 84 cells nearer on the
second, so the count does not decide. We keep 4, the plan's value. The layout
only adds cells (scan, SRAM hold buffers, the clock tree, repair), the
floorplan was sized for the 6,800 um2 that 4 gives, and 5 would make the hit
path a 20:1 select over a longer strip. The specification records the choice.
