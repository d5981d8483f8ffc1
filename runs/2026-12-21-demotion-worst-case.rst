Worst case of the demotion bound
================================

A due demotion waits at most ``6 + 3B = 51`` cycles, plus one cycle for each
cycle in which a fill waits for the cache write port (specification,
*Scheduler, slots and far loads*). The bench holds every wait to 51 plus those
cycles, while sign-off holds ``bench_max_demotion_wait`` to a flat 51, and
no run had built the worst case since release 1.1 (design review R32). This
run builds it under the heaviest writeback pressure on the write port that we
found, and measures the wait as the bench does: from the first cycle in which
the demotion is due to its decision, in the control model's own count, the
figure that the bench prints as ``FIGURE demotion_wait``.

Stimulus
--------

The test is ``demotion_worst`` in ``tb/demotion_worst.svh``. It runs in a copy
of the bench's top that make patches only to include it
(``tb/demotion_worst_tb.patch``), so that it has the bench's model, lanes,
checks and figures. ``make demotion-worst`` runs it in the four-state
simulator and in Verilator.

Warps 0 to 3 sit in slots 0 to 3 with r0 to r3 cached and dirty. Warp 4 (the
waiter) caches nothing. It takes slot 0 from the idle warp 0 in cycle D, and
its stall is at the port in D-1, so it is due from D+1 with warp 0's four
drains still ahead of the engine. Warps 1, 2 and 3 stall around D, so slots 1,
2 and 3 are due in turn when the engine is next free, and each of them hands
its slot to one of warps 5, 6 and 7, with four drains and four fills. That
gives the three passes, and the waiter's wait starts at the worst moment,
in the first cycle after the decision that put it in its slot.

The write port is held by writebacks to cached registers, which have priority
over fills. The lanes hold back every such result and send one in each cycle
from the cycle in which a fill reaches the port, for as long as held results
last. A fill stepped in cycle c reaches the port in c+2, when a result sent in
c is written. S stops issuing results only once a fill waits, and the engine
starts a fill only when no earlier fill is unwritten while a result for a
cached register is in flight, so one held result is always kept back until
the last fill before the waiter's decision. The results come from warps 2 and
3 (four each, all back before their own decisions) and from warps 5 and 6,
which issue writes to their cached registers whenever no fill waits and so
refill the pool during the second and third swaps.

Result
------

Both simulators give the same wait, on the RTL of commit aab3415 (rtl/ as
committed):

.. code-block:: text

   demotion of warp 1 in slot 1 in cycle 796 (warp 5 in), due for 4 cycles, 0 passes, 0 write-port waits
   demotion of warp 2 in slot 2 in cycle 817 (warp 6 in), due for 12 cycles, 0 passes, 2 write-port waits
   demotion of warp 3 in slot 3 in cycle 838 (warp 7 in), due for 12 cycles, 0 passes, 5 write-port waits
   demotion of warp 4 in slot 0 in cycle 866 (warp -1 in), due for 75 cycles, 3 passes, 28 write-port waits
   FIGURE demotion_wait 75
   BENCH FAIL: demotion of warp 4 due for 75 cycles, over the bound of 51 cycles (28 write-port waits)

.. list-table::
   :header-rows: 1

   * - part of the wait
     - derived bound (cycles)
     - measured (cycles)
     - fill held off the port
   * - the waiter's own slot, from D+1
     - 6
     - 5
     - 0
   * - pass 1, slot 1
     - 15
     - 21
     - 7
   * - pass 2, slot 2
     - 15
     - 21
     - 7
   * - pass 3, slot 3
     - 15
     - 28
     - 14
   * - total
     - 51 + P
     - 75
     - P = 28

The wait is 75 cycles against the goal of 51, a listed miss by 24 cycles.
The test reports it as ``BENCH FAIL`` and ``make demotion-worst`` exits
nonzero. The bench's own bound holds (75 against 51 + 28 = 79), and the
engine's longest busy time is 28 cycles with 14 port waits, within 15 + 14.
Without the port waits the wait is 47 cycles, each swap 14 as derived.

Release policies that we tried and dropped: holding each fill for at most 2,
3, 4 or 5 results gave 67, 71, 73 and 73 cycles, and holding only fills
stepped after the last drain gave 66. Letting warps 2 and 3 issue a second
round of results during the first swap kept slot 2 from being due at the
second decision, so the waiter went after one pass (32 cycles).

Checks seen failing
-------------------

With ``DEMOTION_WORST_ARGS=+demotion_bound=74`` the test fails on its own
check, and with ``+demotion_bound=75`` it passes in both simulators, so the
bound check sits exactly at the measured wait. On a copy of the RTL in
``build/demotion_worst/broken_rtl`` whose demotion search starts from slot 0
instead of the engine's slot (``DEMOTION_WORST_RTL``), the run fails at the
bench's comparisons of ``issue_ready`` and the operands with the model from
cycle 815, before the test's own checks are reached.

Not covered
-----------

* The read-modify-write cycle that B = 15 allows for each decision is not
  built, nor the sixth cycle of the waiter's own slot, so the stimulus is
  four cycles short of the derived bound without port waits.
* The pressure is the largest that we found with a greedy release. We have no
  proof that no other release order or source of results holds the fills
  longer. Pinned loads were not tried, because each pinned entry takes one
  fill out of a swap.
* Only slot 0 was the waiting slot, and only the RTL was simulated.
* The test is not one of the sign-off's twelve bench runs, so sign-off's
  ``bench_max_demotion_wait`` does not see it.

Commands: ``make demotion-worst`` (logs in ``build/demotion_worst/sim`` and
``build/demotion_worst/verilator``), ``make demotion-worst
DEMOTION_WORST_ARGS=+demotion_bound=75``, ``make demotion-worst-sim
DEMOTION_WORST_ARGS=+demotion_bound=74``, and ``make demotion-worst-sim
DEMOTION_WORST_RTL=build/demotion_worst/broken_rtl
DEMOTION_WORST_DIR=build/demotion_worst/broken
DEMOTION_WORST_ARGS=+demotion_bound=75``.
