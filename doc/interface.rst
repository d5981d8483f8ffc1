Breithorn-RFC interface
=======================

This page gives what is seen at the ports and registers of ``breithorn_rfc``,
fully enough to verify the block from. Cycles are ``core_clk`` cycles unless
the register port is meant. An input is sampled at the rising edge that ends
its cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock, budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 1.000 ns (1.111 ns up to release 2.1)
     - core clock
   * - ``cfg_clk``
     - in
     - 1
     - 10 ns, asynchronous
     - register-port clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - register-port reset, active low
   * - ``issue_valid``
     - in
     - 1
     - core_clk, 450 ps
     - an operation is offered
   * - ``issue_ready``
     - out
     - 16
     - core_clk, 450 ps
     - bit ``w``: warp ``w``'s buffer takes an operation
   * - ``issue_warp``
     - in
     - 4
     - core_clk, 450 ps
     - warp of the operation
   * - ``issue_type``
     - in
     - 2
     - core_clk, 450 ps
     - 0 INT, 1 FP, 2 MEM, 3 other
   * - ``issue_src_a``, ``issue_src_b``
     - in
     - 5 each
     - core_clk, 450 ps
     - source registers
   * - ``issue_rd_a``, ``issue_rd_b``
     - in
     - 1 each
     - core_clk, 450 ps
     - the source is read
   * - ``issue_dst``
     - in
     - 5
     - core_clk, 450 ps
     - destination register
   * - ``issue_wr``
     - in
     - 1
     - core_clk, 450 ps
     - the operation produces a result
   * - ``ld_stall_valid``, ``ld_stall_warp``
     - in
     - 1, 4
     - core_clk, 610 ps
     - a load of the warp missed far
   * - ``ld_wake_valid``, ``ld_wake_warp``
     - in
     - 1, 4
     - core_clk, 610 ps
     - a far load of the warp has returned
   * - ``ld_drained``
     - in
     - 1
     - core_clk, 610 ps
     - no writeback, stall or wake of an operation taken before the last core
       reset is still to come
   * - ``opnd_valid``
     - out
     - 1
     - core_clk, 390 ps
     - an operand pair is out, for one cycle
   * - ``opnd_warp``, ``opnd_type``, ``opnd_dst``, ``opnd_wr``
     - out
     - 4, 2, 5, 1
     - core_clk, 390 ps
     - the operation's fields
   * - ``opnd_a``, ``opnd_b``
     - out
     - 256 each
     - core_clk, 390 ps
     - source values, lane ``l`` in bits ``32l+31:32l``
   * - ``wb_valid``
     - in
     - 1
     - core_clk, 500 ps
     - a result is written
   * - ``wb_warp``, ``wb_reg``
     - in
     - 4, 5
     - core_clk, 500 ps
     - destination
   * - ``wb_mask``
     - in
     - 8
     - core_clk, 500 ps
     - bit ``l`` enables lane ``l``
   * - ``wb_data``
     - in
     - 256
     - core_clk, 500 ps
     - result, lane ``l`` in bits ``32l+31:32l``
   * - ``csr_req``, ``csr_we``
     - in
     - 1 each
     - cfg_clk, 5 ns
     - register request and write flag
   * - ``csr_addr``, ``csr_wdata``
     - in
     - 8, 32
     - cfg_clk, 5 ns
     - register address and write data
   * - ``csr_ack``
     - out
     - 1
     - cfg_clk, 5 ns
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - cfg_clk, 5 ns
     - read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static in each mode
     - 0 in operation, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - 30% of the period
     - scan chains (``scan_out`` is 0 while ``test_mode`` is low)

Issue port
----------

An operation is taken in a cycle where ``issue_valid`` and
``issue_ready[issue_warp]`` are both high. ``issue_ready`` comes from flops.
Once the slice accepts operations, ``issue_ready[w]`` is high exactly in the
cycles that start with fewer than two operations in warp ``w``'s buffer.
Each warp keeps its operations in order. A source is read only if its
``issue_rd_*`` bit is set, and a result is expected only if ``issue_wr`` is set.
An operation of type MEM with ``issue_wr`` set is a load. A source may equal the
other source or the destination.

Operands
--------

Each taken operation appears once on ``opnd_*``, with ``opnd_valid`` high for
one cycle. Operations of one warp appear in the order they were taken, and the
order between warps is the scheduler's. ``opnd_a`` and ``opnd_b`` hold the
register values that the warp's earlier results left, since an operation is
not selected while a source or its destination waits for a result. A source
that is not read gives an undefined value. ``opnd_dst`` and ``opnd_wr`` repeat
the operation's destination fields.

The latency from the issue port is 3 cycles for a hit and 6 for a miss without
contention (see the pipeline in :doc:`spec`).

Writeback port
--------------

The lanes and the load unit send one writeback for each operation with
``issue_wr``, at any time after its ``opnd_valid`` cycle. The port has no ready
and takes a writeback in every cycle. Lane ``l`` is written only if
``wb_mask[l]`` is set, and a mask of zero writes nothing but still completes the
result. A writeback to a register whose scoreboard bit is clear is dropped and
sets ``ERROR`` bit 1. This covers results of operations issued before a core
reset.

Load events
-----------

The load unit sends ``ld_stall`` for a warp after the ``opnd_valid`` cycle of a
load that missed far, and ``ld_wake`` for that warp no earlier than the cycle
after the load's writeback. Each event moves the warp's far-load count, a stall
up and a wake down. A stall and a wake in one cycle may name one warp or two.
Every warp has a count, active or pending, so a stall for a pending warp is
counted and sets no flag.

While the lanes and the load unit still hold a writeback, stall or wake of an
operation taken before a core reset, they drive ``ld_drained`` low, at the
latest from the second rising edge of ``core_clk`` with ``core_rst_n`` high, and
they drive it high once none is still to come. It may rise in the cycle of the
last such event. Lanes and a load unit that are reset with the slice tie it
high. After a core reset the slice ignores writebacks and load events, without
an ``ERROR`` flag, and keeps ``issue_ready`` low until it has sampled
``ld_drained`` high, as the resets below set out.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The master raises ``csr_req``
with ``csr_we``, ``csr_addr`` and ``csr_wdata`` and holds all four until it sees
``csr_ack`` high, then drops ``csr_req``. ``csr_ack`` stays high until the slice
has seen ``csr_req`` low, and then falls. ``csr_rdata`` is valid while
``csr_ack`` is high and is 0 after a write. A new request may rise once
``csr_ack`` is low. The core side performs an access at the third rising edge
of ``core_clk`` after the ``cfg_clk`` edge that takes the request, so a read
returns the register as it stood in the cycle that this edge ends, ``STATUS``
included, and a ``WSET`` write takes effect one edge later. ``csr_ack`` rises
at the third ``cfg_clk`` edge after the performing edge (two edges through the
acknowledge's synchronizer, then the raise), or at the fourth when the
performing edge and the next ``cfg_clk`` edge fall within the synchronizer's
setup time. With a 10 ns ``cfg_clk`` and a 1 ns ``core_clk``, ``csr_ack`` rises
30 ns after the ``cfg_clk`` edge that takes the request. The handshake assumes
that the ``core_clk`` period is at most 0.7 of the ``cfg_clk`` period, which
holds with a wide margin at 1.000 ns against 10 ns. At a smaller ratio a
``cfg_rst_n`` in mid-handshake can take a stale acknowledge for the next
request.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - meaning
   * - 0x00 to 0x0F
     - ``WSET[w]``
     - read, write
     - 0
     - working-set mask of warp ``w``, read when the warp is promoted
   * - 0x10
     - ``IDLE_CFG``
     - read, write
     - 10
     - bits 3:0, idle threshold of all five detectors; a written 32-bit
       value below 5 stores 5 and one above 10 stores 10
   * - 0x11
     - ``STATUS``
     - read; a write is ignored and sets no flag
     - 0x03F0_0000
     - active warps, pending warp count and the enables of nine clock
       gates, see below
   * - 0x12
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - sticky flags, see below

Any other address reads 0, ignores a write and sets ``ERROR`` bit 3.

.. list-table::
   :header-rows: 1

   * - ``ERROR`` bit
     - set by
   * - 0
     - ``ld_wake`` for a warp whose far-load count is zero (the wake is
       ignored)
   * - 1
     - a writeback whose destination is not waiting for a result (the
       writeback is dropped)
   * - 2
     - ``ld_stall`` for a warp whose count is at its maximum of 7 (the stall is
       ignored)
   * - 3
     - a register-port access to an unmapped address

Bits 0 and 2 are set at the edge that ends cycle ``c+1`` for a load event in
``c``, bit 1 at the edge that ends ``W+1`` for a writeback in its port cycle
``W``, and bit 3 at the edge that performs the access.

A flag set and a write clearing it in one cycle leave it set.

``STATUS`` is sampled in the cycle in which the read is performed. Each gate
bit is that gate's enable in this cycle. In functional mode (``test_mode``
low) a gate bit is therefore 1 exactly when the gate passes the edge that
performs the read. In test mode every gate passes every edge through its test
pin, while the bits still show the functional enables. Cycle ``W`` is a
writeback's port cycle, R is the operation's read stage and ``D`` is a swap
decision's cycle (see the pipeline and the decision timing in :doc:`spec`).

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bits
     - field
     - value
   * - 15:0
     - active warps
     - bit ``w`` is 1 while warp ``w`` holds a slot
   * - 20:16
     - pending warp count
     - 16 minus the number of active warps
   * - 24:21
     - gates of banks 0 to 3 (``u_gate_bank0`` to ``u_gate_bank3``)
     - 1 while the bank's idle detector holds its gate open. It opens in the
       cycle after a request and closes after ``IDLE_CFG`` cycles with no
       request and no access in the bank's pipeline (a read leaves it when its
       read-data register loads). A miss selected in S in cycle ``s`` keeps
       its bank's gate open through ``s+3+IDLE_CFG``
   * - 25
     - swap engine gate (``u_gate_swap``)
     - 1 while the engine's idle detector holds its gate open, with the same
       timing
   * - 26
     - write-around queue gate (``u_gate_queue``)
     - 1 when a writeback to an uncached register is pushed (its cycle
       ``W+2``) or a queue entry is in use, up to and including its retiring
       cycle, and while the synchronized core reset is asserted. That reset
       term rises as soon as ``core_rst_n`` falls, not at an edge, and stays
       high through the cycle that the second edge with ``core_rst_n`` high
       ends
   * - 27
     - cache gate (``u_gate_cache``)
     - 1 when a cache entry or an operand register loads: a writeback to a
       cached register in ``W+2``, a fill on the cache write port, a read
       source (``issue_rd_*``) that hits in the operation's first R cycle, or
       a missed source in the cycle in which its bank word reaches the operand
       register
   * - 28
     - scheduler gate (``u_gate_sched``)
     - 1 when any term of its enable holds. The terms, with their cycles:

       * an active slot whose warp has an operation in its buffer, from
         ``t+1`` for an operation taken in cycle ``t``
       * the scoreboard clear of a writeback that is written into the cache
         (a cached register or a pinned entry), in ``W+2``
       * the scoreboard clear of a write-around, in the entry's retiring
         cycle (``W+4``, or ``W+6`` with a read-modify-write, when the bank
         is free)
       * a slot's fresh cycle ``D+1`` after a demotion, promotion or give-up
         decided in ``D``
       * a fill, in its cycle on the cache write port
       * the registered core reset, from the cycle after the first edge with
         ``core_rst_n`` low through the cycle that the third edge with
         ``core_rst_n`` high ends
       * a ``ld_stall`` or ``ld_wake`` sampled at the edge before, also one
         that the slice ignores
       * a possible engine decision: the engine idle and clocked while a
         demotion is due, a pinned entry's load has landed, or an empty slot
         or an idle warp meets the promotion candidate. Every decision cycle
         ``D`` is one of these
       * the promotion candidate, in every cycle after one in which a pending
         warp is ready, so from ``D-2`` at the latest before a promotion, and
         for as long as a ready warp waits for a slot
       * the fill-list pick, in the cycle after each candidate cycle
   * - 29
     - writeback gate (``u_gate_wb``)
     - 1 when a writeback was taken at the edge before (its cycle ``W+1``),
       whether it is then written or dropped
   * - 31:30
     - reserved
     - 0

All nine gate bits can read 0 while the slice holds work, for example while
warps wait for far loads after the detectors have closed, so they show clock
activity and not that the slice has no work.

Release 2.1 adds bits 29:26, and release 2.0 reads 0 in them. The register
block's own gate (``u_gate_wset``) is open during every access and is not
reported.

At the end of a core reset ``STATUS`` reads 0x03F0_0000: 16 pending warps, the
five detectors open, since they reset open, and bits 29:26 low. The first read
after a core reset is performed in the cycle that the fourth edge with
``core_rst_n`` high ends. By then the reset terms of bits 26 and 28 have
fallen, and nothing has been pushed, issued or filled. Only the lanes and the
load unit can set a bit in that read: a writeback taken at the third edge
(``ld_drained`` high at the second) sets bit 29, and a stall or wake sampled
at the third edge sets bit 28, even one that the slice ignores because it has
not yet seen ``ld_drained`` high. With no work, and ``IDLE_CFG`` at its reset
value of 10, the detectors' enables stay high through the cycle that the 12th
edge with ``core_rst_n`` high ends. A read performed at the 12th edge reads
bits 25:21 set, and one performed at the 13th reads them clear.

A read whose request has crossed to the core side when ``core_rst_n`` falls
(the synchronized request level is high, so the next edge performs the read)
is still performed at that edge, and the registers reset at the same edge. It
returns bits 25:0 and 29:27 as they stood before the reset, and bit 26 reads
1, since the queue's gate opens as soon as the synchronized reset asserts. If
``core_rst_n`` falls so late in that cycle that the change reaches the read
register within its setup time before the edge, bit 26 can read either value.
For example, with warp 0 alone in a slot on a quiet slice, such a read returns
0x040F_0001, where the same read without the reset returns 0x000F_0001.

A register-port reset does not reach any ``STATUS`` bit, because they all
belong to the core. While ``cfg_rst_n`` is asserted no read is returned, and a
read that the core side performs in that time is dropped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two active warps can issue in one cycle
     - order free within the type preference
   * - two pending warps ready for one slot
     - the one pending longer is promoted
   * - stall and wake for one warp in one cycle
     - count unchanged, no error
   * - wake before the warp is demoted
     - count returns to zero, the waiting demotion is cancelled, the warp
       keeps its slot
   * - two far loads of one warp
     - the warp stays pending until both wakes
   * - writeback and fill for the same cache write port cycle
     - the writeback is written, the fill waits in its bank's read-data
       register
   * - writeback to a pinned entry of a demoted warp
     - written into the entry through the write port, then drained
   * - drain and a later write-around to the same row
     - the drain is written to the bank first
   * - miss read, queue write and swap access to one bank in one cycle
     - swap access first, then the miss, then the queue
   * - writeback to a register with no pending result
     - dropped, ``ERROR`` bit 1
   * - register write and a core reset
     - a write acknowledged before the reset is undone by it
   * - ``WSET[w]`` write and a promotion of warp ``w``
     - order free until ``csr_ack`` rises: the promotion fills from the old or
       the new mask; a promotion decided after ``csr_ack`` rises uses the new
       mask
   * - writeback, issue and load events in the first cycle after a core reset,
       ``ld_drained`` high at the second edge
     - a writeback or load event sampled at the third edge with
       ``core_rst_n`` high is taken; the writeback is dropped with ``ERROR``
       bit 1; issue is taken from the first cycle with ``issue_ready`` high
   * - writeback or load event while ``ld_drained`` has not yet been sampled
       high after a core reset
     - ignored, no ``ERROR`` flag, the count is unchanged
   * - stall for a pending warp
     - counted, no ``ERROR`` flag; the warp stays pending until its count is
       zero
   * - pending warp ready while an active warp is idle and no slot is empty
     - the idle warp in the lowest-numbered slot gives up its slot to the
       oldest ready pending warp
   * - several active warps due for demotion while the swap engine is busy
     - served round-robin from the slot after the engine's last decision, one
       each time the engine is free, ahead of any promotion; each waits at most
       51 cycles at four slots, as built, and 81 at six, plus one for each
       cycle a fill waits for the cache write port. Release 1.0 served the
       lowest-numbered slot first, without a bound
   * - operation offered to an idle warp in the cycles around the decision
       that gives its slot to a pending warp
     - taken before the decision cycle, the warp keeps its slot; taken in
       that cycle or later, it leaves and comes back as a ready pending warp.
       The decision timing in :doc:`spec` gives that cycle, and the operation
       issues either way
   * - pending warp with far-load count zero and an empty buffer
     - never promoted
   * - ``STATUS`` read in the cycle in which a gate opens, the first cycle
       with its enable high
     - the gate's bit reads 1, since the gate passes the edge that performs
       the read
   * - ``STATUS`` read in the cycle in which a gate closes, the first cycle
       with its enable low
     - the gate's bit reads 0. A read performed one cycle earlier reads 1
   * - ``STATUS`` read and a core reset, with ``core_rst_n`` falling in the
       cycle that the edge performing the read ends
     - the read is performed and acknowledged. Bits 25:0 and 29:27 read as
       before the reset and bit 26 reads 1, or either value when the fall
       reaches the read register within its setup time

Resets
------

``core_rst_n`` alone
  The core logic enters reset at once. ``issue_ready`` falls, and writebacks and
  load events are ignored. Operations in flight are lost, and every register's
  value becomes undefined. The register block returns to its reset values. A
  register-port access that has been acknowledged completes its handshake
  normally, because the core side's synchronizer, acknowledge and read word
  are not reset. A request that has crossed to the core side when
  ``core_rst_n`` falls is still performed at the next edge, the edge at which
  the registers reset. A read then returns the registers as they stood before
  the reset (``STATUS`` as the register port section gives it), and a write
  is undone by the reset. A request that crosses later waits and is
  performed after the reset, with the reset values. The core is out of reset
  from the third rising edge of ``core_clk`` with ``core_rst_n`` high. Because the
  slice cannot tell a result of an operation taken before the reset from that
  of a new operation with the same warp and destination (see :doc:`ordering`),
  it then waits for ``ld_drained``. The first sample of ``ld_drained`` that
  counts is the one at the second edge with ``core_rst_n`` high. If the first
  high sample is at edge ``E``, writebacks and load events sampled at ``E+1``
  and later are taken and those before are ignored without a flag, and
  ``issue_ready`` is all ones in the cycle after ``E+1``. With ``ld_drained``
  tied high, writebacks and load events are taken from the third edge and an
  operation at the fourth.

``cfg_rst_n`` alone
  The cfg side clears its request and ``csr_ack`` and ignores ``csr_req`` while
  in reset. It resets synchronously, so ``csr_ack`` and ``csr_rdata`` are
  undefined until the first ``cfg_clk`` edge with ``cfg_rst_n`` low. The
  captured address, data and direction keep their values, because the core
  side writes a ``WSET`` mask from them one cycle after it performs the access,
  and a write performed before the reset completes. The core side finishes an
  access in progress and waits for the internal request to fall. After the
  reset the cfg side raises no new request until the returned acknowledge is
  low, so a request held on ``csr_req`` in the first cycle after the reset is
  performed once. The core logic is not affected, and the core side needs no
  ``cfg_clk``.
