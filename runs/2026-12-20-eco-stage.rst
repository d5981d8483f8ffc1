ECO stage on the routed database
================================

The flow now has an ECO stage between routing and the final views.
``flow/eco.tcl`` loads ``5_route``, extracts the routed wires, reads the SPEF
once for each of the route corners (slow, fast) and compares setup and hold
with the route stage's margins (0 ps setup, 5 ps hold), and slew, capacitance
and fanout with their limits. When nothing misses, its result ``6_eco`` is a
plain copy of ``5_route``. Otherwise it removes the fill, repairs inside an
incremental global route in up to three rounds, holds the SLVT cap, legalizes
with every unchanged cell locked, destroys the wires of the nets it touched,
routes them again, fills, checks and times the result on a new extraction.
``flow/final.tcl`` and the timing views now read ``6_eco``. The report is
``build/pnr/reports/6_eco.txt``.

Both runs started from the routed database of the main build of commit 03e81d1
(stages at 8 threads), whose layout inputs equal this branch's, as the stage
stamps showed. The ECO stage and everything after it ran at 4 threads.

Routed database as built
------------------------

``make eco`` found nothing to repair:

.. code-block:: text

   ECO on 5_route at slow fast, setup margin 0 ps, hold margin 5 ps, slack in ps
   nothing to repair: 6_eco is a copy of 5_route
   setup WNS slow                        +56.5
   hold WNS slow                         +23.0
   setup WNS fast                       +337.1
   hold WNS fast                          +8.3
   max slew violations                       0
   max capacitance violations                0
   max fanout violations                     0

``make final`` on ``6_eco`` then wrote a ``final.def`` that ``cmp`` found
byte-identical to the one the main build had written from ``5_route`` before
the stage existed, both with sha256
``141bc4cba71446695c83781ef1e3dfac68263849d878f4c1a90d5cac26e3f328``. The
netlist, SPEF, SDC and LEF views were identical too. The GDS differed only in
the date fields of its records, and ``strmcmp`` found no difference in the
layout. Because the copy has the same content, the final stage's content stamp
did not change, and ``make final`` after a rerun of the ECO stage did nothing.

Damaged copy
------------

To see the repair path work, a scratch script outside the flow damaged a copy
of the routed database by Vt swaps alone, so that every footprint, pin and wire
stayed valid. On extracted timing it took the worst setup path of each of the
six worst endpoints in every path group at SS and moved their LVT and SLVT
data cells to RVT (64 cells). It took the 40 worst hold endpoints at FF and
moved the data cells and launching registers of their paths to SLVT (44 cells,
mostly scan flops whose output drives the next flop's SI pin). The ECO stage
then ran on the copy with ``PNR_DIR`` pointing at it.

The first round of setup repair stopped at -30.1 ps with 31 endpoints still
failing (``RSZ-0062``), because it judged its further steps too dear for their
gain. A second call from that state closed setup at +7.2 ps in a scratch
session, so the stage repeats the repairs while anything misses, at most three
times. With that, two rounds closed the copy:

.. list-table:: Stage report (own extraction, ps) and sign-off slack
   :header-rows: 1

   * - figure
     - damaged copy
     - after the ECO stage
   * - setup WNS / TNS at SS
     - -354.0 / -12,322.2
     - +1.8 / 0
   * - hold WNS / TNS at SS
     - -1.4 / -2.3
     - +23.0 / 0
   * - setup WNS at FF
     - +326.8
     - +326.7
   * - hold WNS / TNS at FF
     - -4.7 / -133.4
     - +8.3 / 0
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - repair rounds
     -
     - 2
   * - cells added, removed, resized, moved
     -
     - 617, 0, 5, 0
   * - Vt swaps
     -
     - 51
   * - nets rerouted
     -
     - 1,223
   * - router DRC
     - 0 (from routing)
     - 0
   * - standard-cell area
     - 14,293 um2
     - 14,329 um2
   * - sign-off setup at SS, hold at FF
     - -335.2, -5.2
     - +11.6, +8.2

The 617 added cells are hold buffers (565 in the first round, 52 in the
second). Legalizing moved only them, with no displacement, and no unchanged cell
moved. The detailed router started from 27 violations on the rerouted nets and
ended clean after three iterations. The stage took 122 s of wall time and
1.8 GB. Of that, the repairs took 4 s and the detailed route 3 s, and the rest
went to loading, extraction and timing at two corners, as in the copy case
(129 to 146 s over three runs).

Sign-off ran ``--only slack,electrical -j 4`` on both DEFs, each placed in turn
as ``build/pnr/final.def`` and the original put back afterwards (output folders
``build/signoff_eco_before`` and ``build/signoff_eco_after``, 21 and 24 minutes on a
busy machine):

.. code-block:: text

   damaged copy
   FAIL  slack        35 of 42 items passed
   setup/func/SS fail -0.33516 ns, u_sched.far_count_q[7]$_SDFFE_PP0P_/QN to
     u_idle_bank1.idle_count_q[3]$_SDFFE_PP0P_/D; 51 of 27134 endpoints miss
   hold/func/FF fail -0.005208 ns, u_cache.data_q[828]$_DFFE_PP_/QN to
     u_cache.data_q[566]$_DFFE_PP_/SI; 39 of 26614 endpoints miss
   after the ECO stage
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=1.111 setup_slack_ns=0.011633 hold_slack_ns=0.0082

What was not checked
--------------------

* Only slack and electrical ran on the repaired copy. Its DRC, LVS, routing,
  IR drop and equivalence with the RTL were not run, and nor was the full
  ``make signoff`` with the stage in place.
* The damage changed Vt only. Footprint changes came from the repair itself
  (5 resized cells), and no repair moved an existing cell, so the case of a
  moved cell's wires being rerouted was not exercised.
* The stage repairs at the route corners only. Sign-off's TT hold, which the
  damage had broken at -2.6 ps, came back to +14.0 ps with the FF repair.
* The kit's LEF has no antenna rules, so the stage, like routing, runs no
  antenna repair. A kit with rules needs that step after the incremental route.
* The incremental global route wrote no congestion markers of its own, so its
  congestion report repeats those of routing, and no overflow figure was taken.
