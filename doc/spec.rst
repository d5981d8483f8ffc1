Breithorn-RFC specification
===========================

Breithorn-RFC is one 8-lane register-file slice of a shader sub-core. It holds
16 resident warps of 32 registers, and each register is 256 bits wide (8 lanes
of 32 bits). A two-level scheduler keeps ``ACTIVE_WARPS`` warps active (4 as
built) and issues one decoded operation per cycle. The two source operands come
from a flop register cache when they hit and from four SRAM banks when they
miss, and leave on the east edge to the lanes. Results come back from the lanes
on the writeback port.

The block is built in ASAP7 for 1.0 GHz (1.000 ns) at the SS corner, 0.63 V and
100 C. Releases 1.0 to 2.1 ran at 900 MHz (1.111 ns), and release 3.0 is the
1.0 GHz speed grade with release 2.1's function, pins and outline. It is one flat level, ``breithorn_rfc``, with about 50,000 cells and
sixteen ``fakeram7_128x64`` macros. The ports, the register map and every
ordering rule visible at the ports are in :doc:`interface`. The ordering rules
that the two Murphi models settled are in :doc:`ordering`.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - scheduler
     - ``rfc_sched``
     - two-entry instruction buffer per warp, scoreboard, results in flight,
       far-load counts, active slots and pending age order, type-affine
       priority, write-around credits, the S stage and the read request
   * - register cache
     - ``rfc_cache``
     - ``ACTIVE_WARPS`` x 4 entries of 256 bits with tag, valid, dirty and
       pinned bits, read ports A and B, one write port with lane enables, the
       operand registers
   * - swap engine
     - ``rfc_swap``
     - drains a demoted warp's dirty entries and fills a promoted warp's
       working set
   * - bank
     - ``rfc_bank`` (x4)
     - four ``rfc_sram_128x64``, address, write-data and read-data registers
   * - crossbar
     - ``rfc_xbar``
     - per-bank arbitration and the 4:1 return paths
   * - write-around queue
     - ``rfc_wbq``
     - 4 operation entries and 2 load entries, read-modify-write
   * - idle detectors
     - ``rfc_idle`` (x5)
     - one per bank and one for the swap engine
   * - register port
     - ``rfc_csr``
     - cfg_clk handshake and the core_clk register block
   * - wrappers
     - ``rfc_sram_128x64``, ``rfc_clock_gate``, ``rfc_sync``,
       ``rfc_reset_sync``
     - kit macro, ICG cell, two-flop synchronizer, reset synchronizer

Storage
-------

Every register has its home in one bank. Register ``r`` of warp ``w`` lives in
bank ``(r[1:0] + w[1:0]) mod 4`` at row ``{w, r[4:2]}``. A bank has 128 rows,
which is 16 warps times 8 rows, and each row is 256 bits held in four macros.
Macro ``m`` holds lanes ``2m`` and ``2m+1``. For example, r13 of warp 6 lives in
bank ``(1 + 2) mod 4 = 3``, row ``{6, 3} = 51``. The rotation by the warp number
puts the same register of two warps that swap in different banks, unless their
warp numbers agree in the two low bits.

The macros have no bit mask. A write that enables both lanes of a macro writes
it directly. A write that enables exactly one lane of a macro reads the row,
merges and writes it back (read-modify-write).

The cache has ``ACTIVE_WARPS`` slots of four entries. Each entry holds 256 bits
and a tag (warp and register), with valid, dirty and pinned bits. An entry is
only ever filled by the swap engine. A miss does not allocate, and a writeback
to a register that is not cached goes around the cache to its bank. Register
contents are undefined until written, and a core reset makes them undefined
again.

Pipeline
--------

Operations pass through S (select), R (read) and O (operand out). The cycles
below count from the cycle ``t`` in which an operation is taken at the issue
port.

.. list-table::
   :header-rows: 1

   * - cycle
     - hit
     - miss in one source
   * - t
     - taken into the warp's instruction buffer
     - same
   * - t+1
     - S: selected, read request registered
     - S: selected, bank wake raised
   * - t+2
     - R: tag compare, 16:1 select, operand registers loaded
     - R1: bank address registered
   * - t+3
     - O: ``opnd_valid`` high
     - R2: the SRAM samples the address
   * - t+4
     -
     - R3: read-data register loaded
   * - t+5
     -
     - R4: crossbar loads the operand register
   * - t+6
     -
     - O: ``opnd_valid`` high

S chooses among the warps in active slots whose head operation can issue. An
operation can issue when its warp is not stalled on a far load, not being
demoted and not waiting for fills, its read sources and its destination are
clear in the scoreboard, and it holds a credit if its destination is not
cached. S prefers the operation type (INT, FP, MEM, other) that issued last and
switches type only when no ready warp has that type at its head. Among warps of
the chosen type it takes them in round-robin order. A per-slot 32-bit cached
mask tells S whether each source and the destination will hit.

Issue sets the destination's scoreboard bit and counts the result in flight.
The read request register carries the predicted miss flags, so R knows its
stalls from a flop. With no miss, R compares the warp and both source numbers
with the tags of all entries, and the one-hot matches select 256 bits for each
port. A source that misses is read from its bank, and the operand registers
load once both operands are there. S issues nothing into R while R is busy.
S may select in R's last cycle, so an operation behind a miss enters R in the
cycle after the miss's operand register loads.
A miss of both sources in one bank takes one cycle more (5). The read of a
source that hits is held in its operand register until the other arrives.

``opnd_*`` is driven straight from the operand registers. ``opnd_valid`` is
high for exactly one cycle per operation.

Writebacks
----------

A writeback is sampled at the end of its port cycle ``W``. In ``W+1`` its tag is
compared with all entries and the result registered. At the end of ``W+2`` a
cached destination is written with its lane enables and marked dirty, and its
scoreboard bit clears. An operation that reads the register can be selected
in S in ``W+3``. An uncached destination is put into the write-around queue at
the end of ``W+2``. Its scoreboard bit stays set until the queue has written
the bank, so no miss or fill can read a stale row. A writeback whose
destination bit is clear is dropped, sets ``ERROR`` bit 1, takes no queue entry
and returns no credit. Writebacks have priority on the cache write port.

Write-around queue and credits
------------------------------

The queue has two pools: 4 entries for results of INT, FP and other operations,
and 2 entries for loads (MEM operations with a result). S takes a credit from
the matching pool when it issues an operation whose destination is not cached,
so the queue never overflows and a far load never holds up an arithmetic
result. A credit comes back when its entry has written the bank. The queue
starts at most one bank access a cycle, for its oldest waiting entry whose bank
is free, and none while a read-modify-write merges. A bank is free for the
queue when no swap step, no miss of the operation in R (waiting or granted) and
no read-modify-write uses it, and the swap engine has not reserved it. The
queue starts no read-modify-write in a cycle in which the scheduler can start
the swap engine.

The round trip of a credit, with the lanes' latency ``L`` counted from the
``opnd_valid`` cycle to the writeback port cycle, is:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - c
     - S: issue, credit taken
   * - c+2
     - O: operand out
   * - c+2+L
     - writeback at the port
   * - c+4+L
     - entry written into the queue
   * - c+5+L
     - bank address and data registered
   * - c+6+L
     - SRAM write, credit returned
   * - c+7+L
     - credit usable in S

A direct write therefore holds a credit for ``7+L`` cycles, and a
read-modify-write for ``9+L``. A write-around with a mask of zero is a direct
write that enables no macro. With four operation credits, operations whose
destination is not cached issue at most ``4/(7+L)`` per cycle, 0.44 at
``L = 2``, when they all write full macros. The pool sizes follow from this
round trip and from the plan's flop budget: eight or more entries would let
uncached results keep up with a lane latency of one, at about 270 flops an
entry. The bench measures the rate against ``4/(7+L)``.

Scheduler, slots and far loads
------------------------------

After a core reset every slot is empty and all 16 warps are pending, in age
order 0 (oldest) to 15. A pending warp is ready when its far-load count is zero,
its instruction buffer holds an operation, and no cache entry is still tagged
with it. A pending warp without an operation is never promoted, even with its
count at zero, because it would only hold a slot that a warp with work needs.

``ld_stall`` and ``ld_wake`` are captured in input flops and then move a 3-bit
per-warp count of far loads, up for a stall and down for a wake. Every resident
warp has a count, active or pending, and a stall for a pending warp is counted
like any other and sets no flag. A warp that was demoted on its first far load
and then reports a second one therefore stays pending until both wakes. A stall
and a wake for one warp in one cycle leave the count unchanged. A wake that
finds the count at zero is ignored and sets ``ERROR`` bit 0, and a stall that
finds it at 7 is ignored and sets ``ERROR`` bit 2.

An active warp whose count is above zero issues nothing more. Its demotion is
due once it has no results in flight other than loads, no operation in R and no
fill still to come, and it is decided when the swap engine is idle and clocked,
in the round-robin order given below. A demotion still waiting is cancelled when
the count returns to zero, and the warp issues again.

An active warp is idle when its buffer is empty, it has no result in flight
(loads included), no operation of it is in R, and its count is zero. A warp
that has finished its program, or waits at a barrier, is idle. An idle warp
keeps its slot until a pending warp is ready, and then gives it up. Nothing of
an idle warp waits for a load, so its dirty entries are drained as at a
demotion and no entry is pinned.

The scheduler takes at most one slot decision a cycle, from flops, while the
swap engine is idle and clocked. In order of priority:

1. The due demotion in the first slot after the engine's last decision, in
   the order of slot numbers and wrapping from ``ACTIVE_WARPS - 1`` to 0, is
   decided, and the oldest ready pending warp, if there is one, takes its
   slot.
2. The oldest ready pending warp is promoted into the lowest-numbered empty
   slot.
3. With no slot empty, the idle warp in the lowest-numbered slot gives up its
   slot to the oldest ready pending warp.

A warp that leaves a slot, by demotion or as an idle warp, becomes the
youngest pending warp. Slots are filled from slot 0 after a reset, so with
warps 0 to 3 promoted in that order, warp ``w`` sits in slot ``w``. If warps 1
and 3 are idle and warp 6 then receives an operation, warp 1 leaves and warp 6
takes slot 1. If warp 1 receives an operation later, it is ready and takes the
slot of the next idle warp.

An operation taken for an idle warp in the cycle before the decision keeps the
warp in its slot. One taken in the cycle of the decision or later stays in the
warp's buffer, and the warp returns through the pending order like any other.
A pending warp with work gets a slot once an active warp stalls on a far load
or runs out of work. An active warp that the issue stage keeps supplying and
that never stalls keeps its slot, because the slice does not share slots by
time.

Demotions are served round-robin. The engine keeps the slot of its last
decision of any kind (a demotion, a promotion, a give-up or a late drain) in
its slot register, which every decision loads, also one that moves no
register. The demotion decided is the first due one after that slot, so with
the last decision in slot 1 the order is 2, 3, 0, 1. Promotions into empty
slots and give-ups stay in slot-number order. The slot register has no reset.
After a core reset every slot is empty, so the first decision is a promotion,
which loads it before any demotion can be due. In release 1.0 the due demotion
in the lowest-numbered slot was always decided, so a demotion due in slot 3
could wait for as long as slots 0 to 2 presented due demotions, and the bench
saw a wait of 183 cycles.

A wait runs over the cycles in which a demotion is due. It ends with its
decision, when the wake cancels it, or with a core reset. While any demotion is
due, only demotions are decided, because a due demotion goes ahead of every
promotion and give-up, and a late drain is decided only in a cycle with no slot
decision. Each decision moves the engine's slot to the slot that it served,
which lies between the previous slot and the waiting one, so a due demotion is
passed by at most ``ACTIVE_WARPS - 1`` others, and by that many only when the
engine's slot is its own slot at the first decision of the wait.

The engine is busy for ``B`` cycles from a decision in cycle ``D`` until it
can take the next one:

.. list-table::
   :header-rows: 1

   * - decision
     - steps
     - ``B``
   * - four drains and four fills
     - ``D+1`` to ``D+8``, last drain written at the end of ``D+9``
     - 10
   * - the same with a result for a cached register in flight
     - fills three cycles apart, drains in between, last fill written at the
       end of ``D+13``
     - 14
   * - either, with a read-modify-write that read the first step's bank in
       ``D``
     - every step one cycle later
     - 15
   * - a late drain
     - one step in ``D+1``, written at the end of ``D+2``
     - 3

If the engine is busy in another slot when a wait starts, at most
``ACTIVE_WARPS - 2`` demotions pass, and the wait is at most
``(B-1) + (ACTIVE_WARPS-2)B`` cycles. If it is busy in the waiting slot
itself, that decision put the waiting warp there, so its fills are in and at
most its last drains remain, 6 cycles at most, and ``ACTIVE_WARPS - 1``
demotions pass: ``6 + (ACTIVE_WARPS-1)B`` cycles. With ``B = 15`` a due
demotion therefore waits at most 51 cycles at four slots, as built, and 81 at
six. A fill that finds the cache write port taken waits in its
bank's read-data register, and each such cycle adds one cycle to the bound,
since S only stops issuing results once the fill waits. The bench checks every
wait against 51 plus those cycles, and every decision against the three
passes, and sign-off holds the longest wait to 51.

For example, warps 0 to 3 sit in slots 0 to 3, the engine's last decision was
in slot 3, and all four warps become due in cycle 100 with nothing in flight
and four dirty and four live registers in each swap. Slot 0 is decided in
100, slot 1 in 110, slot 2 in 120 and slot 3 in 130, so warp 3 waits 30
cycles after three passes. :doc:`verification` gives the longest wait of each
bench run.

Decision timing
~~~~~~~~~~~~~~~

The decisions read flops only, so each input reaches them a fixed number of
cycles after its event at the ports, as long as nothing else holds it up.

.. list-table::
   :header-rows: 1

   * - input
     - event at the ports
     - first decision cycle that sees it
   * - far-load count
     - ``ld_stall`` or ``ld_wake`` in cycle ``c``
     - ``c+2``
   * - operation in the buffer
     - taken in cycle ``t``
     - ``t+1``
   * - no result in flight, cached destination
     - writeback in cycle ``W``
     - ``W+4``
   * - no result in flight, write-around of full macros
     - writeback in cycle ``W``
     - ``W+6`` when the queue writes at once
   * - no result in flight, read-modify-write
     - writeback in cycle ``W``
     - ``W+8`` when the queue starts it at once
   * - no operation in R
     - last operand out in cycle ``o``
     - ``o``

A pending warp's tag flag is registered, so a drain that clears its last entry
in cycle ``d`` lets it be ready from ``d+2``. The oldest ready pending warp is
registered as the promotion candidate, and its fill list is formed in the two
cycles after that from its ``WSET`` mask and scoreboard. A decision in cycle
``D`` promotes warp ``p`` only if ``p`` was the oldest ready pending warp in
``D-3`` and in ``D-1`` and is still ready in ``D``, and its fills are the
registers that its mask and scoreboard gave in ``D-2``. A warp whose first
operation is taken in cycle ``t`` is therefore promoted in ``t+4`` at the
earliest. The engine is idle when no step of a swap or late drain is listed or
in flight and no fill waits, and clocked while its detector keeps its gate
open. A closed gate opens two cycles after work for the engine appears: an
active warp with a far load counted, an empty slot or an idle warp while a
pending warp is the candidate, or a pinned entry whose load has landed. A
decision acts at the end of its cycle: the old warp is pending from ``D+1``,
the new warp's slot is fresh in ``D+1``, and the engine takes its first step
in ``D+1``.

For example, warps 0 to 3 sit in slots 0 to 3, warps 0, 2 and 3 have results
in flight, and the engine is idle with its gate closed. Warp 1's last result,
to a cached register, comes back in cycle 100, so warp 1 is idle from 104. An
operation for pending warp 6 is taken in 110, so warp 6 is ready from 111 and
the candidate from 112, which opens the engine's gate for 114, and the
decision in 114 hands slot 1 to warp 6. An operation taken for warp 1 in 113
keeps it in slot 1. One taken in 114 waits in warp 1's buffer until warp 1
returns.

Swap engine
-----------

The demotion decision is taken in cycle ``D``. The engine starts at the end of
``D`` and takes at most one step a cycle from ``D+1``:

.. list-table::
   :header-rows: 1

   * - step
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - access
     - d0
     - f0
     - f1
     - d1
     - f2
     - f3
     - d2
     - d3

``di`` drains entry ``i`` of the slot: read port B reads it and clears its tag
in that cycle, the crossbar registers it as the bank's write data at the end of
that cycle, and the SRAM writes it one edge later. ``fi`` fills entry ``i``: the
bank address is registered at the end of that cycle, the SRAM reads one edge
later, and its output goes straight into the cache write port at the end of
the cycle after, two cycles after the step. A step with nothing to do is
skipped, so the steps close up. A fill held back by the rule on results in
flight below lets the next drain of the list go first. A fill then always lands in an entry whose
drain was read no later than the same cycle. A step waits while its bank is in
the middle of another access. A fill that finds the write port taken waits in
its bank's read-data register, and the engine goes on with its steps. While a
result for a cached register is in flight, the engine starts a fill only when
no earlier fill is still unwritten, so at most one fill waits at a time, and
misses and the queue keep off the fill's bank from its step until its word is
written. :doc:`ordering` gives the rules.

At the decision, clean entries of the old warp are invalidated, dirty ones are
listed for draining, and entries whose register still waits for a load are
pinned. A pinned entry stays tagged to the old warp and takes the load's
writeback through the write port. The engine drains it after that, as a single
step when it is otherwise idle, and the entry stays empty until the next
promotion into its slot. The new warp gets its fills only in entries that are
not pinned. Its fills are the lowest-numbered registers set in its ``WSET``
mask, up to four, and a register whose scoreboard bit is set is skipped and
stays uncached for this residency.

A drain reads port B in its step cycle. S holds an operation whose source B
hits in the cycle before each drain step, and in every cycle in which the
engine is idle and clocked while a demotion is due, a late drain waits or an
idle warp meets the promotion candidate. When its choice is such an
operation, S issues nothing in that cycle. No operation in R therefore reads
port B while a drain does. While a
fill waits for the write port, S issues no operation that produces a result.
The new warp issues once all its fills are in.

The engine's wake and all four banks' wakes are raised from the flops that
capture ``ld_stall`` and ``ld_wake``, so the two wake cycles overlap the
demotion decision. In the worst case, four dirty and four live registers in one
bank with every unit gated, the stall is at the port in ``D-2``, the engine and
banks are clocked again from the end of ``D``, the last fill is written at the
end of ``D+8``, and the last drain writes its SRAM at the end of ``D+9``. That
is ``swap_cycles = 9`` against the limit of 12.

The wakes from the load events last only until the detectors' threshold runs
out, and a demotion can wait far longer for a result in flight. The engine
therefore also requests its own clock while work waits for it: an active warp
with a far load counted, an empty slot with a ready pending warp, or a pinned
entry whose load has landed. Once a swap or a late drain is decided, the engine
requests the bank of its next step in the decision cycle and every bank that it
still has to read or write, a waiting fill included, in each later cycle. Each
bank is then clocked at the edge that ends each of its steps, however long the
gates were closed before the decision.

Clock gating and idle
---------------------

Six root gates sit next to the clock entry: one for each bank, one for the
swap engine and one for the write-around queue. The bank and swap gates are
each under an ``rfc_idle`` detector with a threshold of 5 to 10 cycles from
``IDLE_CFG``. A detector closes its gate after that many cycles with no request
and no work, and a request opens it with its first clock edge at the end of the
cycle after the request. The detectors run on the free clock and reset open, so
every unit behind them is clocked from the second edge of a core reset and its
synchronous reset acts. With no work the gates close again after the reset
threshold of 10 idle cycles (:doc:`interface` gives the edge, under the
register port). A bank's requests are a predicted miss in S, a queue
entry for the bank, any captured load event, and a swap or late drain that
still has to use the bank. Its work is an access in the bank's pipeline, which
a read leaves when its read-data register loads. The engine's requests are a
captured load event, a decision, and the waiting work listed under the swap
engine. The queue's gate has no detector. Its enable is high during a core
reset, in a cycle with a push, and while any entry is in use. An entry is in use up to and including
its retiring cycle, in which the flop that returns its credit is high, so that
flop falls at the edge that ends the entry's use. Those are the only cycles in
which a queue register can change, so the queue is clocked exactly when it
needs an edge, and its synchronous reset still sees the clock.

A branch gate covers the data words and tags of the cache entries and the two
256-bit operand registers. It is open in exactly the cycles that load one of
them: a writeback or a fill on the write port, and an operand taken from a hit
or from a miss. The entries' valid, dirty, pending and pinned bits,
``opnd_valid`` and the operation fields stay on the free clock. A core reset, the
end of an operand, an invalidate at a decision, a pin and a drain's clear
therefore need no edge of the branch gate.

Three more branch gates sit at the clock entry beside the root gates, each over
leaf gates that synthesis infers. Their enables are built from flops of
``core_clk`` alone, so no input port reaches an enable near the clock root, and
each is open in every cycle in which a register behind it can load:

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - enable, from flops
   * - ``u_gate_sched``
     - in the scheduler: the read request fields, the scoreboard rows and
       load bits, the slot rows, cached masks and warps, the far-load
       counts, the age order and the fill list
     - a slot with a valid head, a scoreboard clear from the cache or the
       queue, a slot in its fresh cycle, a fill landing, a sampled
       ``ld_stall`` or ``ld_wake`` (taken or ignored) or the registered core
       reset, a possible engine decision (``swap_may_start``), a promotion
       candidate or a fill list pick
   * - ``u_gate_wset``
     - the ``WSET`` masks, their registered warp index and the read word
     - the synchronized request level or the registered ``WSET`` strobe
   * - ``u_gate_wb``
     - the writeback's second stage: the word, mask, warp, register, load
       flag and matching entry that go to the cache or the queue
     - the registered ``wb_valid``

Each term covers one or more of the leaf enables behind the gate. A head
operation can only be granted from a slot whose head is valid, a scoreboard row
changes only on a grant or a clear, and a decision needs ``swap_may_start``,
which already stands for every decision taken from flops. The far-load counts
load on a sampled stall or wake and on the registered reset, and the fill list
steps on the candidate and pick flags. The gates add no cycle to any path.
Registers that load from an input port in the same cycle stay under leaf gates
on the free clock: the instruction buffers and their heads (``issue_valid``),
the writeback capture registers (``wb_valid``) and the captured stall and wake
warps. A writeback that arrives while ``u_gate_wb`` is closed is therefore
captured as before, and its second stage loads at the next edge, when the
registered ``wb_valid`` has opened the gate.

``STATUS`` shows the gate enables of the cycle in which a read is performed:
the five detectors in bits 25:21 and, from release 2.1, the queue's root gate
and the cache, scheduler and writeback branch gates in bits 26 to 29
(:doc:`interface` gives the bits, their reset value and the cycle of each
term). ``u_gate_wset`` is open during every register access and is not
reported. During a core reset the queue's enable is held high by the
synchronized reset and the scheduler's by the registered reset, so that the
queue's clear and the far-load counts see an edge. The cache and writeback
enables are built from flops that the reset clears. The edges at which these
reset terms rise and fall, and what a read that meets a core reset returns,
are given once, in :doc:`interface` under the register port.

Leaf gates, inferred by synthesis from register enables, cover each cache entry
by lane, the operand registers, the instruction buffers, the scoreboard, the
queue entries, the ``WSET`` registers, the writeback registers, and in the
scheduler the cached masks, the slot rows and the far-load counts. Synthesis
infers a gate only for an enable that starts at flops of its own clock on a
timed path and is not late. An enable that reads the reset, which test mode wires
straight from the pin, or the register port's held request fields, which cross
from ``cfg_clk``, keeps its multiplexer. So does an enable that the data makes
redundant. An enable from an input port of ``core_clk`` counts as a timed path
with its input delay, so the writeback capture registers and the instruction
buffers get gates from ``wb_valid`` and ``issue_valid``. Hence a few rules in
the RTL:

* A ``WSET`` mask is written one cycle after the access is performed, from a
  strobe and a warp index registered in the core domain. The held data word is
  still stable then, because the acknowledge has not yet crossed back.
* The far-load counts clear on a registered copy of the core reset, so they
  clear at the second edge of a reset. Nothing reads them while the slice is in
  reset.
* The ``WSET`` masks and the scoreboard rows have no reset. A flag per warp,
  reset with the core, records a write of the mask or a set of the row since
  the reset, and a mask or row without its flag reads as zero.
* S takes no operation from a slot in its fresh cycle, the cycle after a
  promotion. The slot's cached mask clears in that cycle, and its scoreboard
  row loads the new warp's row then. Otherwise the row loads only when a pop
  or a clear can change it.

Inferred gates use the x2 gate cell, and one gate takes at most 20 register
bits, so that a 20-bit instruction buffer entry needs one gate and a 32-bit
row such as a ``WSET`` mask two.

Idle budget by cause
~~~~~~~~~~~~~~~~~~~~

In idle no data net toggles and every gate stays closed, so idle power is the
free-running clock and leakage. The split by cause of the routed release 1.0
block (run record *Idle power by cause*, 1.62 of 11.41 mW) gives a cost per
free-running sink at TT: a root or branch gate about 1.5 uW, a leaf gate about
2.8 uW (its clock pin loads the tree about 4.6 times as much as a flop's), and
a flop behind no gate about 1.8 uW, each with its share of the free buffers.
Release 1.1 changed none of these sinks and measured 1.64 of 11.46 mW. No split
by cause was run on the release 1.1 layout.

.. list-table::
   :header-rows: 1

   * - cause
     - release 1.0 split
     - with the three branch gates
   * - free clock to root and branch gates
     - 7 gates, 0.01 mW
     - 10 gates, 0.02 mW
   * - free clock to leaf gates
     - 323 gates, 0.91 mW
     - 96 gates, 0.27 mW: on ``core_clk`` the instruction buffers and
       heads 72, the writeback capture 19 and the stall and wake warps 2,
       and on ``cfg_clk`` the register port's request fields 3
   * - flops behind no gate
     - 360, 0.66 mW
     - 360, 0.66 mW
   * - leakage, all standard cells
     - 0.05 mW
     - 0.05 mW
   * - idle total
     - 1.62 mW, 14.21% of 11.41 mW
     - 1.00 to 1.11 mW

The lower figure scales the free buffers with the sinks they drive. Part of
their power does not scale that way: the free tree must still reach the
scheduler, register block, cache, crossbar and detectors that stay on it, so
its wire stays about as long. The record's split of the free buffers (0.65 mW
on their nets, of which 0.46 of 1.52 pF is wire) puts the wire share of the
moved gates at about 0.11 mW, which gives the upper figure. Against the
release 1.1 full load of 11.46 mW that is 8.7 to 9.7%. The three gates also
stop their leaf gates in the load cycles that need none of them, so full load
may fall, and the share rises with it: at 10.5 mW it is 9.5 to 10.6%. The
derivation therefore does not settle the 10% target, and only the idle-power
check on the routed block does.

The first layout with the three gates measured 1.133 mW with 96 free leaf
gates, 2% above the top of the range, because each free leaf gate costs more
than the estimate while the free tree still spans the die. Two gates sat on
each instruction buffer entry, so the 20-bit limit above took the free leaf
gates to 55 (52 on ``core_clk``). The release layout measured 0.924 mW in idle
against 10.766 mW at full load, 8.59% (run record *Branch gates for idle
power*).

The flops behind no gate are left as they are. Most of them are state that a
reset clears through the enable (the buffer counts and ready flags, the
scoreboard live flags, the cache entry flags), the registered copies that S
reads every cycle, and the idle detectors, which must count in idle. Gating
them would move reset edges or add flops for a few tens of microwatts.

Each new gate puts one more gate level ahead of the leaf gates it covers, the
same depth as the cache's branch gate (root gate, leaf gate, flop). The gates
stand in the column at the clock entry with the root gates, where there are no
buffers ahead of them to shorten, so an ICG's delay of about 30 ps at SS is
taken up below the gate or adds to the insertion of its sinks. In release 1.0
the cache's branch met insertion of at most 320.2 ps and skew of 36.3 ps, so
one more branch of that depth is expected to stay within the 350 ps cap and
the 80 ps skew. The registers behind ``u_gate_sched`` launch the worst setup
paths of releases 1.0 and 1.1, into the free-running idle detectors, so any
delay of the gate that the tree does not balance comes off that slack. The
clock-tree check and the setup report at SS give both figures for the routed
block. The release 2.0 layout measured 284.6 to 327.3 ps of insertion with
42.7 ps of skew at SS, and setup from the scheduler's branch into the
detectors limited the block at +78.1 ps at 1.111 ns, with the repairs aimed
45 ps above zero. At 1.000 ns the first layout measured 285.8 to 342.9 ps
with 57.1 ps of skew, and that path class follows the issue inputs at +76 ps
(see Timing at 1.0 GHz).

Clocks and resets
-----------------

``core_clk`` (1.000 ns) and ``cfg_clk`` (10 ns) are asynchronous. Only the
register port crosses between them, through two ``rfc_sync`` synchronizers and
words that are held stable while the synchronized level is high.

Each domain has an active-low reset. ``rfc_reset_sync`` asserts its output at
once and releases it two clock edges later. Every other flop uses a synchronous
reset or none. The core logic is out of reset from the third rising edge of
``core_clk`` at which ``core_rst_n`` is high. While the core is in reset,
``issue_ready`` is low, writebacks and load events are ignored, and a
register-port request waits. The one exception is a request that has already
crossed to the core side when ``core_rst_n`` falls, which the next edge still
performs (:doc:`interface`, *Resets*).

A core reset does not reach the lanes or the load unit, which may still send
results, stalls and wakes of operations taken before it. The slice cannot tell
such a result from that of a new operation with the same warp and destination,
so it waits for ``ld_drained``. After a core reset, writebacks and load events
are ignored without an ``ERROR`` flag, and ``issue_ready`` stays low, until
``ld_drained`` has been sampled high. It is sampled at every rising edge, and
the first sample that counts is the one at the second edge with ``core_rst_n``
high. If the first high sample is at edge ``E``, writebacks and load events
sampled at ``E+1`` and later are taken, and ``issue_ready`` is all ones in
the cycle after ``E+1``, so the first operation is taken at ``E+2``. Later
samples are not looked at until the next core reset.

A system that resets the lanes and the load unit with the slice ties
``ld_drained`` high. ``E`` is then the second edge, writebacks and load events
are taken from the third edge, and an operation is taken at the fourth edge at
the earliest, which is the first cycle with ``issue_ready`` high. The core
side's request synchronizer, acknowledge and read word belong to the handshake
and a core reset does not clear them. A core reset clears the cache, the queue,
the scoreboard, the buffers, the counts and the register block, and leaves the
bank contents undefined from the bench's point of view.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - flops
   * - cache entries, 16 x 256 bits and tags
     - 4,300
   * - operand registers and their fields
     - 530
   * - writeback capture and compare registers
     - 560
   * - queue, 6 x 256 bits and fields
     - 1,600
   * - banks, 4 x (address, write data, read data)
     - 2,100
   * - instruction buffers, 16 x 2 x 23 bits
     - 740
   * - scoreboard, counts, slots, age order
     - 850
   * - ``WSET``, register block and handshake
     - 620

That is about 11,300 flops planned. The first synthesis gave 12,427 flops, of
which about 80 are in the cfg_clk domain, so ``SCAN_CHAINS`` is 24: 23 chains of
at most 541 flops in the core domain and one in the cfg domain, under the limit
of 600 with room for the flops that later changes add.

The first synthesis counted cells at two sizes.

.. list-table::
   :header-rows: 1

   * - ``ACTIVE_WARPS``
     - cells without buffers and ties
     - all standard cells
     - cell area
   * - 4
     - 47,049
     - 47,234
     - 6,805 um2
   * - 5
     - 52,602
     - 52,850
     - 7,493 um2

Both sizes lie within 3,000 cells of the planned 50,000, and neither is
nearer by more than 350 cells on either count. We keep 4. The count only grows
from here, since the layout adds scan, hold buffers for the SRAM inputs and the
clock tree, and the floorplan below is sized for the 6,800 um2 that 4 gives.

Floorplan
---------

The die is a rectangle 1.8 times as tall as wide, so the east edge is the long
one. The core is sized for 48% utilization by cell and macro area. Sixteen
macros of 16.72 x 21.6 um take 5,778 um2. With about 6,800 um2 of cells, the
core is about 26,200 um2, or 121 x 217 um.

The outline was fixed at the RTL freeze, since the parent places it. The frozen
netlist has 6,635.1 um2 of cells, so the core needs 12,413.5 / 0.48 = 25,861
um2. With a margin m of 2.16 um all round, a die 1.8 times as tall as wide
gives a core width w from 1.8 w^2 + 2m (1.8 - 1) w = 25,861, or w = 118.9 um,
which rounds to 118.80 um on the 0.432 um macro grid. The core height is then
1.8 (w + 2m) - 2m = 217.3 um, which rounds to 218.16 um on the 2.16 um grid.

.. list-table:: Fixed outline
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 118.80
     - 218.16
     - 25,917.4
   * - die
     - 123.12
     - 222.48
     - 27,391.7

The floorplan settings hold these dimensions, and the floorplan stage no longer
derives them from the netlist. The floorplan check reports the utilization and
aspect that they give (47.9% and 1.807:1 for the frozen netlist).

Data moves east and west inside its lane pair, and control runs north and
south:

* The west strip (about 20 um) holds the scheduler, the register port, the
  idle detectors and root gates, the swap control, the west pins and the clock
  entry at mid-height.
* Two columns of eight macros face each other across a channel of about 26 um.
  The west column is mirrored so its pins face east, and the east column keeps
  R0 so its pins face west. The macros are grouped by lane pair from south to
  north, so macro ``m`` of all four banks sits at the height of lanes ``2m`` and
  ``2m+1``. The channel holds the bank registers, the crossbar and the hold
  buffers that the SRAM inputs need (50 ps at every corner, about five buffers
  an input). Eight macros of 21.6 um stack to 173 um in 217 um.
* The east strip (about 41 um) holds the cache as eight lane slices from south
  to north, each with its entries, its part of both read multiplexers, its
  operand and writeback registers and its part of the queue. The request
  register and the tags sit at mid-height, so the one-hot selects run at most
  half the height.

The lane ports are on the east edge, ordered by lane with lane 0 at the south.
The issue, load-event, register and test ports are on the west edge.

Signals route on M1 to M7. M8 and M9 carry power only. The grid has followpins
on the rows, sparse straps on M5 to M7, and a mesh on M8 and M9. Macro grids join
the macros' M4 supply pins to M5. The block is fed on M9 at the parent's bump
sites, which the power-grid script lists.

Spare cells sit in the base layers so that a later fix can change metal only.
After the placement repairs, 34 groups go where fixes are likely: nine in the
west strip, ten in the bank channel, thirteen in the cache strip and two by
the root gates. Each group has four inverters, four buffers, three NAND2 and
three NOR2 gates, an AO22 that makes a multiplexer with one of the inverters
on its select (the kit has no 2:1 multiplexer), a flop, and a tie-low and a
tie-high cell, 612 cells in all or about 1% of the block. Inputs are tied,
outputs open, the flop's clock is tied low, and no spare is in a scan chain.
They count in the cell count and their leakage in idle power, and the
hand-off lists each with its master and position.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - period
     - 1000 ps, 33 ps setup and 8 ps hold uncertainty, 5% OCV (10% on the
       SRAMs, which have a typical view only)
   * - hit path
     - request flop, tag compare, select fanout over half the strip, 16:1
       AND-OR, operand flop, about 600 ps planned
   * - SRAM read
     - 218 ps clock to output (240 ps derated) into a read-data flop or the
       cache write port
   * - input ports
     - issue 450 ps, writeback 500 ps, load events 610 ps, each into a flop
   * - output ports
     - operands and ``issue_ready`` straight from flops (390 and 450 ps)
   * - clock tree
     - insertion at most 350 ps and skew at most 80 ps, with the macros' clock
       pins
   * - Vt
     - SLVT at most 28% of cells, LVT unrestricted
   * - power
     - idle standard-cell power at most 10% of full load (15% up to release
       1.1), at least 90% of flops gated, full load at most 12.73 mW at TT
   * - IR drop
     - 2.5% per rail with 2.2 mW for each macro (2 mW at 900 MHz)
   * - stage margins
     - setup WNS at SS of a stage minus the signed-off WNS, within 50 ps at
       placement, 40 ps after the clock tree and 30 ps on repaired global
       routes (56, 44 and 33 ps at 900 MHz)

The stage margins say how far each stage's estimate may stray from the
extracted result, so that a later block can read its own stages against them.
Placement times ideal clocks on estimated wires, so it gets 5% of the period.
After the clock tree the skew is real and only the wires are estimated (4%),
and global routes leave the detailed router's detours and coupling (3%). The
block is flat, so the sign-off timing of the block is its flat timing, and no
timing across a hierarchy needs a separate run.

The far corners of the east strip are about 230 um of wire from the clock entry,
which estimates about 330 ps of insertion at SS against the 350 ps cap. A
gated flop also sits behind one or two gates (a root or branch gate, then an
inferred x2 leaf gate), which the wire estimate leaves out. The first routed
block with every gate in place measured 276.7 to 316.2 ps at SS, macros
included, with 39.6 ps of skew, and release 1.0 283.9 to 320.2 ps. Release
2.0, with up to three gate levels, measured 284.6 to 327.3 ps with 42.7 ps of
skew, so the gates fit inside the cap. The first 1.0 GHz layout measured 285.8
to 342.9 ps with 57.1 ps of skew, the latest sinks being SRAM clock pins, so
7 ps of the cap is left. The tree is built on M5 and above and
the root and branch gates sit next to the entry.

Timing at 1.0 GHz
-----------------

Release 3.0 runs ``core_clk`` at 1.000 ns with the same corner, derates and
uncertainty as before. The port budgets are the parent's delays and stay in
nanoseconds, so a faster slice keeps less of each cycle for its own logic at
the ports. The constraints count each budget from the mean clock arrival at
the slice's registers, so an input leaves 550 ps after an issue, 500 ps after
a writeback and 390 ps after a stall or wake, less the 33 ps of uncertainty,
the capturing register's setup time and the amount by which that register is
clocked before the mean. An operand register clocked at the mean has 610 ps
less the uncertainty for its clock-to-output, the inverter and the output
buffer. In the first 1.0 GHz layout the worst of all setup paths is an issue
input into a free-running register clocked 23 ps before the mean. The full-load limit of 12.73 mW is release 1.1's
11.46 mW at the same energy per cycle, and each macro is assumed to draw
2.2 mW for the IR-drop figure.

Release 2.1 at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~

We timed the routed release 2.1 database at 1.000 ns with the flow's own
timing on its own extraction (``make period-timing``, run record *Release 3.0
speed grade*), with no new layout. 151 endpoints fail and 569 are below the
20 ps target. The flow's timing and the sign-off's differ by the kind of
path. On the first 1.0 GHz layout, joined endpoint by endpoint, the sign-off
read register-to-register paths 8 to 17 ps better than the flow, input ports
0 to 5 ps worse, and outputs 39 to 57 ps better, because the two place the
port budgets' reference register differently. Release 2.1's worst path,
-50.5 ps here, would therefore sign off at about -34 to -42 ps, and its
issue-port classes at about -38 to -41 ps. No credit may be taken on port
paths.

.. list-table:: Release 2.1's endpoints below +20 ps at 1.000 ns, flow timing at SS
   :header-rows: 1

   * - class
     - below 20 ps
     - failing
     - worst (ps)
     - cells on the worst path
     - where it is decided
   * - swap engine: far-load count or slot warp to the first step's row
     - 21
     - 16
     - -50.5
     - 29
     - repair after the tree and on global routes
   * - idle counters of the bank gates: decision to bank wake
     - 20
     - 20
     - -49.7
     - 32
     - repair after the tree and on global routes
   * - scheduler pick and credit
     - 191
     - 18
     - -46.5
     - 26
     - repair after the tree
   * - clock-gate enables of leaf gates
     - 91
     - 48
     - -38.6
     - 28
     - clock tree (the gate's clock pin) and repair
   * - issue inputs to leaf-gate enables
     - 14
     - 10
     - -37.9
     - 9
     - port budget, input buffer and repair
   * - issue inputs to registers
     - 5
     - 2
     - -35.2
     - 12
     - port budget and repair
   * - register read word (``STATUS`` active warps)
     - 5
     - 2
     - -23.8
     - 17
     - repair
   * - cache hit to the operand registers
     - 40
     - 9
     - -20.1
     - 19
     - floorplan (request and tags at mid-height) and repair
   * - scheduler from the write-around queue
     - 44
     - 14
     - -18.8
     - 26
     - repair
   * - bank read and crossbar
     - 138
     - 12
     - -14.2
     - 23
     - floorplan (the channel) and repair

The other interfaces keep their slack at 1.000 ns: stall and wake inputs
+91.1 ps, writeback inputs +101.5 ps, operand outputs +249.6 ps,
``issue_ready`` +121.1 ps, the register port's crossing into ``core_clk``
+36.6 ps against its one-period bound, scan inputs +88.7 ps, and the scan
chains shift at 100 MHz with several nanoseconds to spare.

Two causes run through every class. First, the launching registers sit
behind the scheduler's branch gate and a leaf gate and are clocked at 314 to
333 ps, while the capturing ones are clocked at 236 to 280 ps. Of the
difference, the common part of the tree gives back about 14 ps, and the rest
is the 5% OCV on the two branches and the real skew between the scheduler's
branch and the shallower bank and cache branches. The enables of the leaf
gates lose most: they launch in the scheduler's branch and are captured at a
leaf gate's clock pin in another branch, about 83 ps earlier. Of that, the
leaf gate itself accounts for 17 to 44 ps (695 of the 713 leaf gates drive
their registers with no buffer after them), and about 50 ps is the skew
between the branches.
Second, the data paths are 26 to 32 cells deep at 25 to 35 ps a cell, and the
release 2.1 layout was repaired only to 45 ps above zero at 1.111 ns, with
2.1% of its cells SLVT. Wire is a small share of these paths: the worst one
runs 116 um in hops of at most 18 um, and the delay of its nets is 14 of
854 ps (the wire's load on the cells comes on top).

Fixes by cause
~~~~~~~~~~~~~~

The cycle behaviour stays release 2.1's, and a miss is already at its limit of
5 cycles, so no stage can be added to any of these paths. The fixes are
therefore taken in this order, and each later one only if the earlier ones
leave a class below +20 ps at sign-off.

#. Repair for 1.000 ns. The deep cones of the swap engine, the idle counters,
   the scheduler and the gate enables are decided by the repairs after the
   tree and on global routes, which size and swap cells only until the paths
   meet their margin. Given the 1.000 ns constraints, with the same margins as
   before (30 ps after the tree, 45 ps on global routes, 0 at placement), the
   repairs move the cells of these cones to LVT and SLVT under the 28% cap.
   This needs no change to the RTL, the floorplan or the tree.
#. Useful skew for the classes that end at the early registers (the idle
   counters and the swap engine): their leaf nets can be given a buffer after
   the tree, up to the 350 ps insertion cap and the 80 ps skew limit. In
   release 2.1 that left about 20 ps. In the first 1.0 GHz layout the SRAM
   clock pins already reach 342.9 ps, so only about 7 ps is left unless the
   SRAMs' branch is balanced again.
#. RTL within the cycle. The far-load counts feed the demotion choice, the
   bank wakes and the idle counters from one 3-bit count a warp; a registered
   zero flag and a registered "at most one" flag for each warp would take the
   compares off the front of those cones, since each count changes only by
   one a cycle. The scheduler's slot warp numbers could be held one-hot beside
   their binary form, and the registers that fan out to the most cones
   duplicated. Each of these keeps every cycle of the behaviour, and the
   locked bench and the release-to-release equivalence would show a slip.
#. Floorplan. The outline, pins and macro columns are fixed by the drop-in, so
   only the strips' contents could move. The worst classes lie inside the west
   strip and are not wire-bound, so nothing is planned here.

The cost of each threshold-voltage step at TT, from the typical views over the
cells of the routed layouts, is about 0.13 nW a cell for RVT, 1.6 to 2.0 nW
for LVT and 17 to 25 nW for SLVT. Moving a thousand cells from RVT to SLVT
therefore adds about 0.02 mW of leakage, about 0.2% of full load. Release
2.1's 58,755 cells leak 0.044 mW at TT, and its idle power scaled to 1.0 GHz
is about 8.7% of full load. The 10% idle bar is therefore reached after about
7,000 to 10,000 more SLVT cells, at 17 to 23% SLVT, before the 28% cap. The
repairs keep only the 28% cap, so the idle-power check on the routed block is
what holds the VT mix to the idle bar, and a layout that spends SLVT freely
must be measured against it.

Result
~~~~~~

The first layout at 1.000 ns, with the flow, floorplan and RTL of release 2.1
and only the constraints changed, took step 1 alone. The repairs left 4.8% of
the cells SLVT and 11.9% LVT (2,768 and 6,888 of 57,676, against 1,243 and
3,073 of 58,755 in release 2.1), and the sign-off's timing gives +62.1 ps of
setup at SS and +13.2 ps of hold at FF (run record *Release 3.0 speed grade*,
which also gives the full sign-off). Steps 2 to 4 were not needed and were not
made. With every setup path 62.1 ps inside its limit, the layout would close
at SS down to 0.938 ns, 0.958 ns with the 20 ps target kept; this is derived
from the slack, not run. Its leakage at TT is 0.063 mW, 0.019 mW more than
release 2.1. The worst setup path is now the issue input above, and the
scheduler's branch into the detectors and the swap engine follows at
+76 ps.

Test
----

Full scan in the ``shift`` mode, with ``scan_en`` and ``test_mode`` high and both
clocks at 100 MHz. Chains stay inside one clock domain and hold at most 600
flops. ``test_mode`` bypasses the reset synchronizers and opens every clock gate
through its test pin. ASAP7's scan flops (``SDFHx*``) have only an inverted
output, so each chain inverts at every stage, and the shift test allows for it.
The two reset synchronizers use asynchronous-reset flops and are not scanned.
Most chains end on a flop without reset, so each chain reaches its ``scan_out``
through an AND with ``test_mode``. The port then stays low in functional mode,
as the RTL ties it, and is known from the first cycle after reset.

Verification figures
--------------------

The bench measures three figures at the ports.

``hit_ipc``
  Operations delivered on ``opnd_valid`` divided by the cycles of a window in
  the sustained workload, in which every operation's sources and destination
  are cached. The window starts at the first ``opnd_valid`` after all four
  active warps have filled their buffers and ends at the last ``opnd_valid``
  before the bench stops issuing. The limit is 1.0.

``miss_cycles``
  Cycles from R to the load of the operand register, both included, so a hit
  counts 1. At the ports it is the cycle of ``opnd_valid`` minus the cycle in
  which the operation was taken, minus 2. The bench measures it only for
  operations taken into an empty buffer while no other warp has work. The
  limit is 5.

``swap_cycles``
  Cycles from the demotion decision to the cycle in which the last fill is
  written, both included. At the ports it is the cycle of the promoted warp's
  first ``opnd_valid`` minus the cycle of the ``ld_stall`` that caused the
  demotion, minus 4 (two cycles before the decision and two after the last
  fill). The bench measures it only when the demoted warp has nothing in
  flight, the other slots have no work and the promoted warp's first
  operation hits. The limit is 12.

RTL freeze
----------

The RTL is frozen from the commit that the README names for the full sign-off
run. A later change to ``rtl/`` needs a reason from a sign-off or run report, a
design review or a failing test, and the commit that makes it names that
reason. The testbench, the reference model and the layout scripts may still
change, and a change of the RTL after the freeze is reviewed again as the
design review describes.

.. list-table:: Changes of the RTL after the freeze
   :header-rows: 1

   * - change
     - reason, and the record that gives it
   * - The invariants of ``rfc_sched``, ``rfc_cache``, ``rfc_wbq``,
       ``rfc_swap``, ``rfc_xbar`` and ``breithorn_rfc`` are concurrent
       assertions, disabled while the synchronized reset of their domain is
       low (and, at the top, in test mode), in place of immediate assertions
       under an ``if`` on the same reset. Synthesis gives the same netlist,
       byte for byte, before and after, so no logic has changed.
     - From a random start the synchronized reset itself starts at a random
       level, so the immediate assertions checked registers at the first
       clock edge, before the reset had acted, and fired in every run. The
       verification notes listed this under Known weaknesses, and
       :doc:`verification` gives the runs before and after the change. The
       change was reviewed as R28 of the design review.
   * - Release 1.1, as an ECO on the routed release 1.0 database: due
       demotions are served round-robin from the slot after the engine's last
       decision (``rfc_sched`` only, no new register or port). The change is
       a patch in ``eco/`` that make applies to a copy, so ``rtl/`` still
       builds release 1.0.
     - A due demotion had no bound on its wait (183 cycles in the bench), so a
       stalled warp could hold a slot that a ready pending warp needed. The
       change was reviewed as R29 to R35 of the design review.
   * - Release 2.0, a new implementation from RTL: the round-robin demotion is
       part of ``rfc_sched``, and three branch gates (``u_gate_sched``,
       ``u_gate_wset``, ``u_gate_wb``) clock the scheduler's slot, scoreboard
       and decision state, the register block's masks and read word, and the
       writeback's second stage. Each module checks with its own ``gate_*``
       assertions that a register behind a gate loads only while the gate is
       open. The cache's one-hot invariant uses ``$countones`` in place of ``$onehot0``.
     - Idle power was 14.34% of full load in release 1.1, of which 0.91 mW fed
       leaf gates straight under the free clock. The change was reviewed as
       R36 to R40 of the design review, and its budget is derived under
       *Clock gating and idle*.
   * - Release 2.1, as a patch to the release 2.0 RTL that make applies to a
       copy, and a metal-only ECO of the routed release 2.0 layout that maps
       it onto spare cells: ``STATUS`` bits 29:26 report the enables of the
       write-around queue's root gate and the cache, scheduler and writeback
       branch gates (the top and ``rfc_csr`` only, no new register or port).
       ``rtl/`` still builds release 2.0.
     - In release 2.0 ``STATUS`` reported only the five gates under an idle
       detector, so the queue's gate and the three branch gates could not be
       read at the register port. The change was reviewed as R41 to R45 of
       the design review, and :doc:`verification` gives its checks.
   * - Release 3.0, a new implementation from RTL at 1.0 GHz: the release
       2.1 patch is part of ``rfc_csr`` and the top, so ``rtl/`` now builds
       release 2.1's function. No other RTL change was made for the speed
       grade.
     - The 1.0 GHz speed grade needs a new layout, and the ECO's copy of the
       sources could not stay beside it. The speed plan (*Timing at 1.0
       GHz*) was reviewed as R46 to R52 of the design review, and needed no
       RTL change.
