Runs
====

One line for each run that decided something, newest last. Setup and hold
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
