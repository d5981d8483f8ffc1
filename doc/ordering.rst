Ordering of writes, swaps and misses
====================================

Every register of a resident warp has exactly one up-to-date copy, its owner:
either a cache entry tagged with the warp and register, or the register's row
in its bank. A result from the lanes goes to the owner, through the cache write
port when the register is cached and around the cache through the write-around
queue when it is not. A swap moves owners. A drain copies a demoted warp's dirty
entry to its row, and a fill copies a row into an entry of the promoted warp. A
miss reads the row. The rules on this page keep one owner per register, make
every read return the last write in program order, and let every swap and
every operation finish. We settled them with two Murphi models before the
cache, swap engine and crossbar RTL was written. They are part of the
specification, and where this page is more precise than the specification's
swap engine section, this page applies.

Cycles are ``core_clk`` cycles. ``D`` is the cycle of a demotion decision and
``W`` the cycle in which a writeback is at the port.

Writes
------

1. A writeback is accepted only when its destination's scoreboard bit is set.
   Otherwise it is dropped, sets ``ERROR`` bit 1, takes no queue entry and
   returns no credit.
2. The tag compare in ``W+1`` chooses the path. A hit is written at the end of
   ``W+2`` with its lane enables, sets the entry's dirty bit, clears its pinned
   bit and clears the scoreboard bit. A miss enters the queue pool of its
   operation (loads or all others) at the end of ``W+2``, and its scoreboard
   bit stays set until the queue has written the bank.
3. The path that the tag compare chooses always agrees with the credit taken
   at issue. An operation that took a credit never hits the cache, and one
   that took none always does. This follows from rules 5 to 7, because a
   cached register is given up only when nothing but a load is in flight to
   it, that entry is pinned, and a register waiting for a result is never
   filled. The testbench can rely on it for its credit model.
4. A credit returns at the SRAM write of its queue entry. A read-modify-write
   holds its bank from its read to its write.

Demotion and promotion
----------------------

5. A demotion is decided only while the swap engine is idle, that is with no
   fill outstanding and no drain listed or still in a bank's pipeline. At the
   decision, clean entries of the old warp are invalidated, dirty ones are
   listed for draining, and pinned ones stay tagged to the old warp. An idle
   warp that gives up its slot to a ready pending warp is demoted the same
   way. It has no result in flight, so none of its entries is pinned.
6. A pinned entry takes its load's writeback through the write port and is
   drained after that, as a single step when the engine is otherwise idle. It
   then stays empty until the next promotion into its slot. There is no late
   fill, because a fill that starts while the warp issues would race with a
   write to the same register issued as uncached.
7. The fills are the promoted warp's lowest-numbered ``WSET`` registers whose
   scoreboard bit is clear, taken in order into the slot's entries that are not
   pinned, in entry order. A ``WSET`` register with its bit set is skipped, the
   next one takes its place, and the skipped one stays uncached for this
   residency.
8. A pending warp is ready only when its far-load count is zero and no cache
   entry is tagged to it. The count alone is not enough (counterexample 1).
   The rule also keeps a promoted warp from reading a row whose only current
   copy is a pinned entry that a late load has just written. Such a register
   is never filled while its bit is set (rule 7), and once the bit clears, the
   warp still waits for the drain.
9. The promoted warp issues once all its fills are written.

Swap engine and bank pipeline
-----------------------------

10. The engine takes one step a cycle from ``D+1`` in the order d0, f0, f1,
    d1, f2, f3, d2, d3, where ``di`` drains entry ``i`` and ``fi`` fills it. A
    step with nothing to do is skipped. A drain reads port B in its cycle,
    clears the tag at the end of that cycle and registers the bank write data
    at the same edge, and the SRAM writes one edge later. A fill registers its
    bank address at the end of its cycle, the SRAM reads one edge later, and
    the word is written into the cache at the end of the cycle after that.
    With this order every fill lands in an entry whose drain was read in the
    same cycle or earlier, for every mix of dirty, clean and pinned entries and
    every number of fills.
11. A drain has port B before issue. S holds back an operation whose source B
    hits in the cycle before a drain step, so no operation in R reads port B
    while a drain does.
12. The write port serves, in each cycle, a writeback first, then the fill
    waiting in the read-data register, then the fill at the SRAM output.
13. A fill that cannot be written moves into its bank's read-data register if
    that register is free at the end of the cycle. Otherwise it stays at the
    SRAM output, which the macro holds until its next read (a write leaves it
    unchanged).
14. A read of a bank (fill, miss or read-modify-write read) waits in the
    bank's address register, and the SRAM is not enabled, while the SRAM
    output holds a word that cannot move on in that cycle. Writes, drains
    among them, go ahead. The specification gives the read-data register as
    the only place for a waiting fill, and that loses a fill
    (counterexample 4).
15. The engine does not hold its steps while a fill waits. A fill relies on
    the step order to land after its entry's drain, and holding a drain lets
    the fill pass it (counterexample 5). Rule 14 is the only hold in a bank.
16. While a fill waits in the read-data register or at the SRAM output, S
    issues no operation that produces a result, so the writebacks that keep
    the write port busy run out.
17. A miss word that finds the read-data register holding a waiting fill
    stays at the SRAM output, and R waits for it.
18. In each bank, accesses to one row are performed in the order in which they
    were requested, and a drain is requested in the cycle its entry is read.
    This puts a drain ahead of a later write-around to its row, as the
    specification states, and also ahead of a later fill, miss read or
    read-modify-write read of the row (counterexamples 2 and 3). A bank's
    single address register gives this order when a drain enters it in its
    read cycle. Among requests for one bank in one cycle, a swap step goes
    first, then a miss, then the queue.

How the RTL keeps rules 13 to 17
--------------------------------

The RTL avoids a second waiting fill instead of parking it at the SRAM
output. While a result for a cached register is in flight, the swap engine
starts a fill step only when no earlier fill is still unwritten, and it
reserves the fill's bank until the word is written. Drains are never held.
A held fill only lands later than the step order gives, so it still lands
after its entry's drain, and rule 10's guarantee stands. A miss, a store's
among them, and the queue keep off the fill's bank from its step until its word
is written, so nothing else loads the read-data register or moves the SRAM
output while the fill needs them. The cost is a slower swap under writeback
traffic, which the figures below leave out. The pipeline model checked rule 14,
not this scheme. The scheme is exercised by the bench's random and load runs,
by replays of counterexamples 4 and 5, and by its ``fill_pressure`` test, in
which results hold the write port in every planned fill cycle of a
one-bank swap while stores that miss in the same bank wait in S or in R. That
is a test and not a proof. There the promoted warp's first operand came up to
37 cycles after the stall, against 13 without contention.

Interface
---------

19. After a core reset, the slice takes no writeback or load event and keeps
    ``issue_ready`` low until it has sampled ``ld_drained`` high. It cannot
    tell a result of an operation issued before the reset from that of a new
    operation with the same warp and destination (counterexample 6), and an
    old wake would move the count of a new far load in the same way. Lanes and
    a load unit that are reset with the slice tie ``ld_drained`` high.

Figures
-------

The figures hold without contention, that is with no writeback, miss or queue
access in the bank or on the write port during the swap or the miss.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - swap of four dirty and four live registers in one bank
     - last fill written at the end of ``D+8`` (``swap_cycles`` = 9, limit
       12), last drain written to its SRAM at the end of ``D+9``
   * - swap with fewer drains or fills
     - never later than the case above
   * - miss of one source
     - operand register loaded at the end of the fourth cycle of R
       (``miss_cycles`` = 4)

Counterexamples
---------------

Each counterexample is a failure of the rules as the specification first gave
them. The fixed rules above remove it, and the testbench replays each sequence
as a test and checks the outcome named under it. Warp and register numbers are
examples. In counterexamples 4 and 5, warp 0 holds r0, r4, r8 and r12 in
entries 0 to 3 of its slot (``WSET[0]`` = 0x00001111), all four written since
its promotion, and warp 1 is pending and ready with ``WSET[1]`` = 0x00008888
(r3, r7, r11 and r15). All eight registers live in bank 0.

1. Re-promotion while a pinned entry is still tagged
""""""""""""""""""""""""""""""""""""""""""""""""""""

``WSET[5]`` = 0x00000200, so warp 5 has r9 cached.

.. list-table::
   :header-rows: 1

   * - order
     - port
     - event
   * - 1
     - issue
     - warp 5, MEM with ``issue_wr``, destination r9 (its entry is pinned)
   * - 2
     - load events
     - ``ld_stall`` for warp 5 after the load's ``opnd_valid``, so warp 5 is
       demoted and the entry of r9 stays pinned
   * - 3
     - writeback
     - warp 5, r9, ``wb_mask`` 0x01, written into the pinned entry
   * - 4
     - load events
     - ``ld_wake`` for warp 5 in the next cycle
   * - 5
     - issue
     - warp 5, INT reading r9, then INT writing r9

With readiness on the count alone, warp 5 can return to a slot before the
engine has drained r9's entry. Its cached mask then says r9 is not cached while
a valid entry holds it, so the read goes to the bank and returns the old lane
0, and the INT result takes a credit and then hits the cache, which loses the
credit. The model stops at the promotion, where the cached mask and the tags
disagree. Fixed by rule 8. Check: ``opnd_a`` lane 0 of the read is the load's
value, and write-around traffic keeps its rate afterwards.

2. Miss read ahead of a drain
"""""""""""""""""""""""""""""

Steps 1 to 4 of counterexample 1, then the engine drains r9's entry, warp 5
returns with ``WSET[5]`` = 0 and issues INT reading r9, which misses. If the
bank served the miss before the drain's write, the read would return the old
lane 0. Fixed by rule 18. Check: the read returns the load's value in lane 0,
also when it is issued in the first cycle that warp 5 can issue.

3. Read-modify-write ahead of a drain
"""""""""""""""""""""""""""""""""""""

Steps 1 to 4 of counterexample 1 with ``wb_mask`` 0xFF in step 3. The engine
drains r9's entry, and warp 5 returns with ``WSET[5]`` = 0 and issues INT
writing r9, which takes an operation credit. Its writeback comes with
``wb_mask`` 0x01, so macro 0 is read, merged and written. With the
specification's rule applied to the queue's write alone, the merge read sees
the row before the drain's write, and the merged write puts the value from
before the load back into lane 1. Fixed by rule 18. Check: r9 then reads as the
new lane 0 and the load's value in lanes 1 to 7.

4. Three writebacks on the write port during a one-bank swap
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

Warps 2 and 3 are active with cached registers and results outstanding.

.. list-table::
   :header-rows: 1

   * - cycle
     - port
     - event
   * - before ``D-2``
     - issue
     - warp 0, MEM with ``issue_wr``, destination r0 (entry 0 is pinned)
   * - ``D-2``
     - load events
     - ``ld_stall`` for warp 0
   * - ``D``
     -
     - demotion of warp 0. Fills r3, r7 and r11 of warp 1 go to entries 1 to
       3, and the steps are f1 in ``D+1``, d1 in ``D+2``, f2 in ``D+3``, f3 in
       ``D+4``, d2 in ``D+5`` and d3 in ``D+6``
   * - ``D+1``
     - writeback
     - a cached register of warp 2, ``wb_mask`` 0xFF
   * - ``D+2``
     - writeback
     - warp 0, r0, ``wb_mask`` 0x01, into the pinned entry
   * - ``D+3``
     - writeback
     - a cached register of warp 3, ``wb_mask`` 0xFF

The word of r3 reaches the write port in ``D+3``, finds it taken and waits in
the read-data register, where the writebacks keep it through ``D+5``. The word
of r7 arrives in ``D+5`` and has nowhere to go, and the SRAM read of r11 at the
end of ``D+5`` overwrites it. A miss word of another warp in the same bank is
lost the same way. Fixed by rules 13, 14 and 17. Check: warp 1's first reads
of r3, r7 and r11 return their values, and warp 0's r0 holds the load's lane 0
when warp 0 reads it after its return.

5. An engine hold lets a fill pass its drain
""""""""""""""""""""""""""""""""""""""""""""

The set-up of counterexample 4 without warps 2 and 3.

.. list-table::
   :header-rows: 1

   * - cycle
     - port
     - event
   * - before ``D-2``
     - issue
     - warp 0, MEM with ``issue_wr``, destination r0 (entry 0 is pinned)
   * - ``D-2``
     - load events
     - ``ld_stall`` for warp 0
   * - ``D+1``
     - writeback
     - warp 0, r0, ``wb_mask`` 0x01, into the pinned entry

The word of r3 reaches the write port in ``D+3`` and waits one cycle in the
read-data register, because the writeback has the port. If the engine holds
while a fill waits, it skips ``D+4``, so f3 moves to ``D+5`` and d2 to ``D+6``.
The word of r7 (f2, stepped in ``D+3``) is written into entry 2 at the end of
``D+5``, one cycle before d2 reads that entry, and warp 0's dirty r8 is lost.
Fixed by rule 15. Check: after ``ld_wake`` for warp 0 and its return, r8 reads
back the last value written before the demotion.

6. A result from before a core reset
""""""""""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - order
     - port
     - event
   * - 1
     - issue
     - warp 2, INT with ``issue_wr``, destination r4
   * - 2
     - ``core_rst_n``
     - a core reset before that result returns
   * - 3
     - issue
     - after the reset, warp 2, INT with ``issue_wr``, destination r4
   * - 4
     - writeback
     - the result of step 1 (warp 2, r4)

The result of step 1 finds the scoreboard bit of r4 set by step 3 and is taken
as its result, without an ``ERROR`` flag. The result of step 3 is then dropped
with ``ERROR`` bit 1, and r4 keeps the old value. If r4 is not cached and the
result of step 3 is already in the queue, the old result takes a second queue
entry without a credit. No rule inside the slice can tell the two results
apart, so rule 19 holds issue back until the lanes and the load unit report on
``ld_drained`` that nothing from before the reset is still to come. The reset
tests send such results, stalls and wakes while ``ld_drained`` is low, where the
slice ignores them, and with ``ld_drained`` tied high before the first issue,
where rule 1 drops the results.

The models
----------

Both models are in ``model/murphi``, and ``make model`` builds and runs them
outside CI, with build products in ``build/murphi``. It also replays the six
counterexamples, each with one rule set back to the specification's first
form, and fails unless the model finds it again. Two more runs shorten the
planned swap and miss figures by one cycle and must fail too, so the timing
checks are seen to work. A model run in which every check passes ends with
"No error found".

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time (4 threads)
   * - messages
     - 1,414,546
     - 147 s
   * - pipeline
     - 347,464
     - 161 s

Both models check the same properties.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A register is tagged in at most one entry, and while it is tagged, no
       drain or write-around of it is on its way.
   * - data
     - Every hit, miss and fill returns the last write of each lane in
       program order, and the owner of every register with no result pending
       holds it. A write makes all other copies of its lanes stale, so partial
       writes and read-modify-write merges are followed lane by lane.
   * - order
     - No writeback lands in an entry that has been read for its drain, no
       fill lands in an entry whose drain is still to be read, and a drain
       reaches its row before any later access to the row.
   * - credits
     - In each pool, free credits, queue entries and credited results in
       flight add up to the pool size, the queue never overflows, and no
       credited result hits the cache.
   * - deadlock
     - From every reachable state, a state can be reached in which every swap
       has ended, every pinned entry is drained and every result is written.

A message or word that its receiver's state does not expect stops the run
with an error.

The message model has two warps of two registers each, one slot of two
entries, one bank, a queue of one entry and one credit per pool, and two lanes
in one macro, so a one-lane mask needs a read-modify-write. Its events are
promotion with every working set, demotion, issue of results and reads, miss
reads, ``ld_stall`` and ``ld_wake`` (a wake may come before the load's
writeback, which is more than the ports allow), writebacks with a full or a
one-lane mask, results from before a reset, queue merges and writes, drain
reads and writes, and fill reads and writes. They happen in any order that the
rules allow, with no timing. It leaves out more slots, banks and warps (every
row lives in one bank and the rules act per row), deeper queues, a mask of lane
1 alone (a mirror of lane 0 alone), the reset itself, the scheduler's choice
among ready warps, and the saturation of the far-load count.

The pipeline model steps every flop of one slot and one bank once a cycle: the
tags and valid, dirty and pinned bits, the cached mask, the scoreboard, the
credits, the queue entries, the writeback capture and compare stages, the
request in R, the bank's address and write-data register, the SRAM output and
the read-data register. Warp A holds the slot with a far load outstanding,
into a cached register (pinned) or an uncached one. All eight registers of the
swap and one uncached register of each warp live in the one bank. Every mix of
dirty, clean and pinned entries with every working-set size from 0 to 4 runs
with warp A's own results only. Four dirty entries with four working-set
registers, the case that sets the swap time, also runs with traffic, with and
without a pinned entry: up to two operations of warp B (hit and miss reads,
results into a cached or an uncached register, loads), one operation of
another slot (a hit, or a miss in this bank, with or without a result), one
more outstanding result of another slot, and a late arithmetic result of warp
A. A single wider run, with that traffic for every mix and working-set size,
reached 8,552,692 states in 25 minutes on 4 threads and passed every check but
deadlock, whose proof we stopped unfinished.

The pipeline model leaves out the other slots' entries and data and the other
banks (their traffic appears only as port and bank use), warp A's return,
operations with two sources and a miss of both sources in one bank, the
clock-gate wake-up (the engine and bank are clocked from ``D``, as the wakes
raised from the load-event flops arrange), the scheduler's choice, deeper
queues, and load events after the decision.
