Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. The table
keeps each fault they showed, how the plan was fixed, and the test or run that
covers it. Bench runs are named as in ``design.json`` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Warp 5 stalls at cycle 100 but stays active until a result lands at
       120. Its wake arrives at 110 and is dropped, so the warp waits forever.
       Stall and wake in one cycle lose the wake too.
     - serious
     - Per-warp count of far loads, up on stall and down on wake. Demote only
       above zero, cancel a waiting demotion at zero, ready at zero, and
       ``ERROR`` only for a wake at zero.
     - bench run ``loads``: wake before the demotion, stall and wake in one
       cycle, two far loads of one warp
   * - R2
     - A one-bank swap of four dirty and four live registers with the engine
       and bank gated takes 13 or 14 cycles against 12.
     - serious
     - Wakes raised from the load-event capture flops, step order d f f d f f
       d d, fills straight from the SRAM output, ``swap_cycles`` counted from
       the decision. The specification derives 9 cycles.
     - bench run ``swap`` at thresholds 5 and 10, goal
       ``bench_max_swap_cycles``
   * - R3
     - Hitting sources with an uncached destination return each credit
       ``5+L`` cycles after issue, so four credits allow 0.44 operations a
       cycle.
     - serious
     - The throughput target is defined with sources and destination cached.
       The specification states the uncached rate, ``4/(7+L)``.
     - bench run ``workload`` (``hit_ipc`` 1.0, goal ``bench_hit_ipc``) and
       run ``uncached`` against ``4/(7+L)``
   * - R4
     - Four warps each wait on a far load and hold their credits for hundreds
       of cycles, so no demotion and no uncached result can proceed.
     - serious
     - Separate pool of two credits for loads. An entry waiting for a load
       stays in the cache at demotion (pinned) and takes the load's
       writeback, so demotion takes no credits.
     - bench run ``loads`` (several warps stalled while arithmetic goes on),
       and the Murphi message model
   * - R5
     - Warp 0 is demoted with dirty r13 while its load to r13 returns during
       the drain. The queue write and the drain are unordered, so the drain can
       overwrite the load result.
     - serious
     - A tag is invalidated in the cycle its drain reads it, a drain is written
       ahead of any later write-around to the same row, and load-pinned entries
       stay as in R4.
     - Murphi message model; bench run ``loads`` with full and partial masks
       in the drain window
   * - R6
     - A core reset just after the acknowledge rises clears it within about
       1.1 ns, which cfg_clk may miss. A reset released near the cfg sampling
       edge reloads the read word inside its setup window.
     - serious
     - The core side's request synchronizer, acknowledge and read word are
       not cleared by the core reset. A write acknowledged before a core reset
       is undone by it.
     - bench run ``reset_core`` at each phase of a read and a write, with an
       access in the first cycle after the reset
   * - R7
     - A result of an operation issued before a core reset arrives just after
       it, is queued and returns a credit that was never taken, so a later
       writeback is lost.
     - serious
     - A writeback is taken only when its destination's scoreboard bit is
       set, else dropped with ``ERROR`` bit 1.
     - bench run ``reset_core`` (writeback in the first cycle after the reset,
       then a full queue checked for correctness)
   * - R8
     - A channel of 12.6 um over 172.8 um must hold 1,500 to 1,630 um2 of bank
       registers, crossbar and SRAM hold buffers, 69 to 110% local density.
     - serious
     - Channel of about 26 um and east strip of about 41 um.
     - first placement's density map and global-route overflow by region,
       recorded in ``runs/``. The channel held 45% of its rows at placement
       and none of its gcell edges overflowed at global route in the routed
       runs (``runs/2026-12-20-first-route.rst``).
   * - R9
     - The queue, ``WSET``, the writeback registers and the cached masks were
       left ungated (about 2,300 flops), so about 78% of flops are gated and
       idle power misses 15%.
     - serious
     - Those registers are gated, a branch gate covers the cache strip, and
       the specification estimates the idle ratio.
     - gated-flop share (at least 90%) and idle-power script on the final
       netlist. The first routed netlist had 90.4% gated but idle power at
       26% of full load, since 1,190 free flops and 641 inferred gates on the
       free clock kept the tree running. After the changes in R18 the share
       is 97.1% and idle power 14.75% (``runs/2026-12-20-first-route.rst``).
   * - R10
     - ``bench_swap_cycles`` reads one run, so a failing swap in a later run
       passes.
     - minor
     - Goals on ``bench_max_swap_cycles`` and ``bench_max_miss_cycles``.
     - sign-off's goals check
   * - R11
     - ``cells = 100000`` lets synthesis reach 150,000 cells, and no goal
       bounds clock latency or skew.
     - none
     - No change. The ceiling is twice the estimate, because synthesis
       settings alone move the count by half. The estimate is tracked by the
       cell report and ``ACTIVE_WARPS``. Insertion and skew are measured by the
       project's own script, because sign-off's figures leave out the macros'
       clock pins.
     - cell report at every synthesis; insertion and skew script on every
       routed run
   * - R12
     - Warps 0 to 3 are active and finish their programs without a far load,
       while warps 4 to 15 hold operations. Only a far load frees a slot, so
       no pending warp ever issues, and finished pending warps that are ready
       by their count alone can fill the slots with no work.
     - serious
     - An active warp with an empty buffer, no result in flight, no operation
       in R and no far load is idle, and gives up its slot to the oldest ready
       pending warp when no slot is empty, the lowest-numbered slot first. Only
       a warp that holds an operation is ready.
     - bench run ``swap`` (``idle_warps`` at its end: twelve pending warps
       behind four finished ones, a held result keeps a slot, the lower idle
       slot leaves first, a warp returns)
   * - R13
     - Warp 0 has a far load to r5 out across a core reset and writes r5 again
       after it. The old load result matches the new scoreboard bit and is
       taken, a dependent read sees the old value, and the true result is
       dropped with ``ERROR`` bit 1. An old wake moves a new far-load count
       the same way.
     - serious
     - New input ``ld_drained`` from the lanes and the load unit. After a core
       reset the slice ignores writebacks and load events, without a flag, and
       keeps ``issue_ready`` low until it has sampled ``ld_drained`` high. Tied
       high, the first cycle after the reset is unchanged.
     - bench run ``reset_core`` (``reset_loads`` at its end: far loads of two
       warps out across the reset, in a directed case with r5 cached and
       uncached and in mid-traffic, lanes that keep their events)
   * - R14
     - Warp 3 is demoted on its first far load, and its second stall comes
       while it is pending. The ordering rules count the stall, but the
       register table calls a stall for an inactive warp an error, under which
       the first wake promotes warp 3 too early and the second sets a false
       ``ERROR`` bit 0.
     - minor
     - The specification counts stalls for every resident warp without a flag,
       and the ``ERROR`` table lists no stall for an inactive warp. The RTL and
       the reference model already did so.
     - bench run ``loads`` (``pending_stalls`` at its end: a second stall while
       pending, and two stalls for a warp never promoted)
   * - R15
     - Warp 0 is demoted while a near load to its cached r5 is still due, so
       the entry stays pinned in the old slot, and its far-load count returns
       to zero. Promoted into another slot, its r5 prefetch waits for the
       scoreboard bit, which clears when the load writes the pinned entry,
       and then reads the bank row before that entry is drained. The new slot
       gets the old r5, and two entries match warp 0 r5.
     - serious
     - No change to the RTL, which already keeps a warp pending while any
       entry is tagged to it and skips a working-set register whose bit is
       set instead of waiting for it. The ordering page now says that the
       first rule also covers this case. An assertion checks that no register
       is tagged in two entries.
     - bench run ``ordering`` (``late_load_prefetch`` at its end): a pinned r5 and an uncached r9, data
       from 6 cycles before to 10 cycles after a slot is free for warp 0
   * - R16
     - At an idle threshold of 5, a stall wakes the engine and the banks, but
       the demotion waits 20 cycles for an arithmetic result of the warp, and
       by then the gates have closed again. The engine either drains into a
       bank whose write-data register gets no clock, losing the only copy, or
       does not start. A late drain has the same gap.
     - serious
     - No change to the RTL, which already keeps the engine awake while work
       waits for it and wakes the bank of each step from the decision to the
       end of the swap or late drain. The specification now states these
       wakes.
     - bench run ``ordering`` (``slow_lanes`` at its end): every bank, result latency 12 to 120 cycles,
       ``STATUS`` read with every bank gate closed while the demotion waits;
       the assertion that no bank is accessed while gated
   * - R17
     - All four fills come from one bank while other warps' results take the
       write port every cycle. Two fills reach the SRAM output in
       consecutive cycles, both find the port taken, and the bank's one
       read-data register can hold only one. A store that misses in the bank
       loads the same register.
     - serious
     - No change to the RTL. With a cached result in flight, the engine starts
       a fill only when no earlier fill is unwritten, so at most one ever
       waits, and misses and the queue keep off the bank until the waiting
       word is written.
     - bench run ``ordering`` (``fill_pressure`` at its end): every bank, lane latency 1 to 3, a result
       in every planned fill cycle, stores waiting to miss in the bank; the
       assertion that two fills never wait
   * - R18
     - Found by the first idle-power run rather than by review. Idle power
       was 26% of full load. The ``WSET`` masks (512 flops) kept their
       multiplexer because their enable came from the register port's
       ``cfg_clk`` fields, registers with a synchronous reset got no gate
       because the reset is untimed through the test bypass, and the queue's
       260 inferred gates sat on the free clock.
     - serious
     - ``WSET`` written from a strobe registered in the core domain, enables
       on the scheduler's slot state, a sixth root gate ``u_gate_queue`` over
       the queue, and the x2 gate cell for inferred gates. This changes the
       clock structure, and it has not had a review of its own.
     - bench runs (all), equivalence of the netlist, gated-flop and
       idle-power checks on every routed run
   * - R19
     - The branch gate over the cache closes when nothing is in S or R and no
       writeback or fill is on its way. With the gate shut, a core reset would
       leave valid and pinned bits of warps 0 to 3 standing, ``opnd_valid``
       would stay high after an operand, and a late drain or an invalidate at
       a decision would lose its clear, so a warp is never promoted again.
     - serious
     - No change to the RTL. The gate covers only the data words, the tags and
       the two operand registers, and opens in every cycle that loads one of
       them. The state bits, ``opnd_valid`` and the operation fields are on
       the free clock. The specification now lists what the gate covers and
       when it opens.
     - bench run ``reset_core`` (review checks at its end: a core reset with
       entries valid and the gate shut through it, then warp 0 issues); the
       operand check of every run; the cache's assertion that no gated
       register loads while the gate is closed
   * - R20
     - A warp promoted with no fills is selected by S in its fresh cycle,
       while the slot's cached mask still holds the previous warp's bits, so
       a source predicted to hit has no tag and the operand is wrong.
     - serious
     - No change to the RTL. S already takes nothing from a slot in its fresh
       cycle, and the slot's row loads from the new warp then. The
       specification now says so.
     - assertion in ``rfc_sched`` that no operation issues from a fresh slot,
       checked in every bench run
   * - R21
     - Clearing the ``WSET`` masks and the scoreboard rows in a core reset puts
       the reset into their enables, so 512 and more flops keep their
       multiplexers on the free clock and idle power rises to about 17%.
     - serious
     - No change. The masks and rows have no reset, and a per-warp flag reset
       with the core makes an unwritten mask or row read as zero. In the
       netlist all 512 ``WSET`` flops and all 512 row flops sit behind 48 leaf
       gates each. The specification now states the rule.
     - bench run ``reset_core``: ``WSET`` read after a core reset; gated-flop
       check on the netlist
   * - R22
     - A ``cfg_clk`` reset between the access to ``WSET[3]`` and the mask write
       one core cycle later clears the held data word, so the mask loads 0.
     - serious
     - No change to the RTL, whose held fields have no reset. The interface
       page said the cfg side clears them, and now says they keep their
       values.
     - bench run ``reset_core`` (review checks at its end: ``cfg_rst_n`` at
       each core cycle of a ``WSET`` write)
   * - R23
     - The queue's gate closes when no entry is in use, so a credit-return
       flop set as the last entry frees never falls, and credits are returned
       every cycle until the next push.
     - serious
     - No change to the RTL. An entry stays in use through its retiring cycle,
       in which the credit flop is high, so the flop falls at the edge that
       ends its use. The specification now says so.
     - the queue's assertion that retirement stays in step with its entries,
       and the scheduler's assertion on the credit pool, in every bench run
   * - R24
     - By the stated inference rule the writeback capture registers and the
       instruction buffers, whose enables start at input ports, get no gate,
       yet the count of free flops leaves them out.
     - minor
     - The rule was inaccurate. Synthesis gates an enable from an input port
       with its input delay, and the netlist has 18 gates on the 256 capture
       flops and gates on every instruction buffer. The specification now
       says so, and the count stands.
     - gated-flop check on the netlist
   * - R25
     - A ``WSET`` write meets a promotion of the same warp, and the outcome is
       not stated.
     - minor
     - The interface page now lists the case. Until ``csr_ack`` rises the
       promotion may fill from the old or the new mask, and after it from the
       new one.
     - none beyond ``random``, which changes working sets in traffic; the
       order is free
   * - R26
     - The reset state of the idle detectors is not given, so ``STATUS`` bits
       25:21 after a reset are unknown, and a gate that reset shut would give
       its unit only one reset edge.
     - minor
     - No change to the RTL. The detectors run on the free clock and reset
       open. The specification and the ``STATUS`` row now give the reset state.
     - bench run ``reset_core`` (review checks at its end: ``STATUS`` read
       just after a core reset shows every gate open)
   * - R27
     - The insertion estimate of 330 ps leaves out the root or branch gate and
       the leaf gate in front of each gated flop, against a 350 ps cap.
     - minor
     - The specification now adds the gates and gives the routed figure with
       every gate in place, 276.7 to 316.2 ps with 39.6 ps of skew.
     - clock-tree check on every routed run
   * - R28
     - Found by random-start runs after the freeze rather than by review. From
       a random start the synchronized reset itself starts at a random level,
       so the invariants, written as immediate assertions under an ``if`` on
       that reset, checked registers at the first edge and fired in every
       run.
     - minor
     - The invariants became concurrent assertions with ``disable iff`` on
       the same reset (and on ``test_mode`` at the top). The change was read
       line by line against the old assertions: every property keeps its
       condition, clock and guard, and no statement outside the assertions
       changed. Synthesis gives the same netlist, byte for byte.
     - ``make sim-bench-random``, every bench run from three random starts in
       the four-state simulator, and every sign-off bench run

Release 1.1
-----------

The round-robin demotion of release 1.1 was reviewed the same way before the
patch. The reviewer had the requirements, the specification's scheduling and
swap engine sections and the proposed change, worked the cases below through
it, and found no fault in the rule itself. A wake in the decision cycle, an
idle warp's give-up or a promotion against a due demotion, a core reset while
demotions wait, a stall in another slot's decision cycle and all four slots due
at once from each engine slot each behave as the rule says. The faults were in
the bound and in how it is stated and checked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - With a result for a cached register in flight, the proposal's engine
       time of 14 cycles lets drains pass a fill that waits for an earlier one.
       The specification did not say so, and in the listed order the swap
       takes 15 cycles.
     - medium
     - No change to the RTL, which has always let the first listed drain go
       while a fill is held back. The swap engine section now says so.
     - the model's engine time check (``engine_busy_cycles``, at most 15 plus
       port waits) in every bench run
   * - R30
     - The bound 4B-1 adds a full decision in flight to three passes, which
       cannot meet: three passes need the engine's slot to be the waiting
       slot, and then the decision in flight is that slot's own, with at most
       its last drains left.
     - minor
     - The bound is 6 + 3B = 51 cycles with B = 15, and (B-1) + 2B = 44 when
       the decision in flight is in another slot.
     - the model's wait check in every bench run
   * - R31
     - A read-modify-write of the queue that read a bank in the decision cycle
       holds the first step, which the engine times left out.
     - medium
     - B includes one such cycle (15). After the decision the engine reserves
       its banks, so no later step can meet one.
     - the model's engine time and wait checks
   * - R32
     - The bound is 51 plus one cycle for each cycle a fill waits for the write
       port, while sign-off holds the longest wait to a flat 51. Writebacks
       from the lanes can hold fills longer.
     - medium
     - The bench checks each wait against 51 plus its own write-port cycles and
       reports them with the longest wait. The sign-off goal stays at 51, the
       bound without such cycles, and the verification notes list that a
       bench run with heavy writeback pressure could meet the bench's check
       and miss the goal.
     - bench check in every run, goal ``bench_max_demotion_wait``
   * - R33
     - If a decision with no steps did not load the engine's slot, the first
       demotion after a reset would search from an unknown slot, and a slot
       could pass the waiting one twice.
     - medium
     - No change: every decision starts the engine and loads its slot register,
       steps or not. The specification says so.
     - the model's pointer check in every run, seen failing with the load
       left out
   * - R34
     - A wait that is cancelled by a wake and starts again, or that a core
       reset ends, would count passes and cycles across the break.
     - medium
     - A wait is the run of cycles in which the demotion is due, ended by its
       decision, its cancel or a core reset.
     - directed test of a core reset while three demotions wait (bench run
       ``loads``)
   * - R35
     - Three places in the scheduler section still gave the slot-number order
       and said that nothing bounds the wait.
     - minor
     - The specification describes the round-robin rule and derives the bound
       with an example, and notes the release 1.0 order.
     - review of the text

Release 2.0
-----------

The three branch gates of release 2.0 (specification, *Clock gating and idle*)
were reviewed before the layout by a reviewer who had the requirements, the
specification's clocking, idle and interface sections, the proposal and its
RTL change. The reviewer worked six cases through the RTL cycle by cycle: the
first operation after a long idle arriving in the cycle after the last gate
closed, a far-load writeback while the writeback gate is closed, register-port
accesses and a change of ``IDLE_CFG`` during idle, a load stall or wake during
idle, scan shift and capture through the new gates, and a core reset while the
gates are closed followed by an access in the first cycle after it. Each
behaves as in release 1.1. The reviewer also proved, from an unconstrained
state, that every moved register loads only while its gate is open, and traced
the three enables back to flops with no input port in their cones. The faults
were in the budget, the insertion argument and the evidence.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R36
     - The budget scaled the free clock buffers with the sinks they drive. The
       free tree still spans the die for the sinks that stay on it, so the
       wire share of the moved gates (about 0.11 mW) stays. Idle is then
       about 1.10 mW, 9.6% of 11.46 mW and 10.5% of a 10.5 mW full load, so
       the derivation did not show the 10% target.
     - medium
     - The specification gives the budget as a range (1.00 to 1.11 mW, 8.7 to
       9.7% at the release 1.1 full load) and leaves the target to the
       measurement.
     - idle-power check on the routed release 2.0 block, with its split by
       cause
   * - R37
     - The budget counted 93 leaf gates left on the free clock. Release 1.1
       had 323 and 227 move, which leaves 96: the three on ``cfg_clk`` for the
       register port's request fields were left out.
     - minor
     - The table counts 96 and names them.
     - gated-flop check on the release 2.0 netlist
   * - R38
     - The column of measured figures was labelled release 1.1, but the split
       by cause was run on release 1.0 (1.62 of 11.41 mW). No split exists for
       release 1.1.
     - minor
     - The column is labelled as release 1.0's split, and the text gives
       release 1.1's total beside it.
     - review of the text
   * - R39
     - The insertion argument said the gate delay is taken out of buffers above
       the gates, but the gates stand in the column at the clock entry with
       nothing ahead of them. The scheduler registers that launch the worst
       setup paths into the free-running idle detectors now sit behind two
       gate levels.
     - minor
     - The argument rests on the cache branch of the same depth and names the
       figures to measure: insertion and skew, and the slack of paths from the
       scheduler's branch into the detectors.
     - clock-tree check and the setup paths at SS of the routed block
   * - R40
     - The one new assertion listed stand-ins for the enables that imply the
       gate in every state, so it could not fire, and the writeback and
       register block gates had none. With one term removed from an enable,
       three of 14 such mutants passed every bench run (``pick_valid_q``,
       ``wset_write_q``, and ``fill_land``, which is equivalent in reachable
       states).
     - minor
     - One assertion per moved register group with its own enable, for all
       three gates (``gate_*`` in the RTL), a proof of those assertions from
       an unconstrained state as a project check, and equivalence of the
       release 2.0 netlist with release 1.1's RTL.
     - ``make gate-enable-proof``, seen failing on each of the three surviving
       mutants; ``make equivalence-2.0-1.1``, which proves release 2.0's RTL
       equal to release 1.1's unit by unit (``make equivalence-1.1``, on the
       placed netlist, gave no answer); the assertions in every bench run

Release 2.1 review
------------------

The ``STATUS`` gate bits of release 2.1 (interface, *Register port*) were
reviewed by a reviewer who had the requirements, the specification's *Clock
gating and idle* and *Clocks and resets* sections, the interface's register
port, the proposal and the patch, and who read the release 2.0 RTL and netlist
and the ECO's cell list and new paths where the documents left a question open.
The reviewer worked seven cases through them, some in two small testbenches of
its own on the patched RTL: each gate's opening and closing cycle, a core reset
and the first read after it, a register-port reset, a writeback burst and a
swap, scan shift and capture, the scheduler bit in an idle slice, and the new
paths of the ECO's layout. All of them held except a read that meets a core
reset, and the other faults were in how the documents state the bits.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R41
     - A ``STATUS`` read whose request has crossed when ``core_rst_n`` falls
       is still performed at the next edge. The queue's enable includes the
       synchronized reset, which asserts at once, so bit 26 reads 1 with the
       queue empty, and either value when the fall reaches the read register
       within its setup time. The reviewer's testbench read 0x0410_0000 on a
       quiet slice, where the read without the reset gives 0x0010_0000. The
       documents said that a request waits during a core reset, and the bit
       26 row left the reset term out.
     - minor
     - The bit keeps the reset term. The cfg side takes the word at least two
       ``cfg_clk`` edges later, so a metastable capture settles first. The
       interface gives the reset term in the bit 26 row, the outcome under
       *Register port*, *Requests that meet* and ``core_rst_n`` alone, and
       the specification's reset paragraph names the exception.
     - directed reads with ``core_rst_n`` falling in the cycle of the
       performing edge at five offsets, alone and in a stream of dropped
       writebacks, against the same reads without the reset
       (``+test=status_gates``, run at the end of ``registers``), seen
       failing when it expects 0 in bit 26 and on RTL whose bit 26 leaves
       the reset term out
   * - R42
     - Bit 28 could not be predicted cycle by cycle. Its row named only some
       terms of the scheduler's enable, and the specification's table, which
       said that the interface gives the cycle of each term, gave none. An
       uncached writeback at ``W`` on a quiet slice reads bit 28 high in its
       retiring cycle, and neither document said so. The table's "captured
       load event" read as a taken event, while the enable also takes one
       that the slice ignores.
     - minor
     - The bit 28 row lists every term with its cycle, and the
       specification's table says a sampled ``ld_stall`` or ``ld_wake``.
     - the expected values of ``+test=status_gates`` compared with the
       rewritten row, and the model's enable, built from the same terms, in
       every ``STATUS`` read of the twelve runs
   * - R43
     - With ``test_mode`` high every gate passes every edge through its test
       pin, while the bits still show the functional enables, so "1 exactly
       when the gate passes the edge that performs the read" was false.
     - editorial
     - The sentence is limited to functional mode, and the interface says
       what the bits show in test mode.
     - review of the text
   * - R44
     - A warp demoted for a far load waits pending with its operations
       buffered. Once the detectors have closed, all nine gate bits read 0
       while that work is held, so software that reads nine zeros as an idle
       slice is wrong.
     - editorial
     - A sentence under the bit table says that the gate bits show clock
       activity and not that the slice has no work.
     - review of the text
   * - R45
     - "The detector bits clear 10 cycles after the reset" gave no edge. With
       ``IDLE_CFG`` at 10, a read performed at the 12th edge with
       ``core_rst_n`` high still reads bits 25:21 set, and one at the 13th
       reads them clear. The edges at which the queue's and the scheduler's
       reset terms fall were given in both the specification and the
       interface.
     - editorial
     - The interface gives the detectors' closing edge and every reset edge
       of the enables, and the specification refers to it.
     - directed reads at the 12th and 13th edges after a core reset
       (``+test=status_gates``), seen failing when it expects the detectors
       closed at the 12th

Release 3.0 review
------------------

The 1.0 GHz speed plan of release 3.0 (specification, *Timing at 1.0 GHz*)
was reviewed by a reviewer who had the requirements, the specification's
timing, clocking and idle sections, the plan and the timing of release 2.1's
layout and of the first 1.0 GHz layout, and who ran timing queries of its own
on that layout. The reviewer worked nine cases through them: a hit in the
cycle after a miss returns, the fifth cycle of a miss with the bank read and
its register, the first operation after idle with the branch gates opening, a
stall or wake at the end of its 610 ps, an operand leaving from the latest
leaf, a swap of four dirty and four live registers under contention, hold at
FF with a faster tree and more SLVT, scan shift and capture at 100 MHz, and
the register port's crossing. Every case held on the layout (the closest are
the issue input at +62.1 ps, the detectors and swap engine at +76 ps and hold
at FF at +13.2 ps). The faults were in the plan's reading of the figures, in
one bound that it missed and in one mode that no constraint timed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R46
     - The plan read release 2.1's paths through a flow-to-sign-off offset of
       about 17 ps, taken from release 2.0's worst register path. Joined
       endpoint by endpoint on the first 1.0 GHz layout, the sign-off reads
       register paths 8 to 17 ps better than the flow, input ports 0 to 5 ps
       worse and outputs 39 to 57 ps better. The block's worst path is an
       issue input (flow +64.0, sign-off +62.1 ps), so the credit overstated
       the port classes.
     - minor
     - The plan gives the offset by kind of path and takes no credit on
       port paths. ``make period-timing`` gives the ports' worst slack apart
       from the register classes.
     - the endpoint join in run record *Release 3.0 speed grade*
   * - R47
     - The plan said that idle power does not limit the VT mix. At 0.02 mW a
       thousand SLVT cells and about 8.7% idle before any change, the 10%
       idle bar is reached at 17 to 23% SLVT, before the 28% cap that the
       repairs keep (10.3 to 11.2% at the cap).
     - minor
     - The plan states the bound. The repairs keep the 28% cap only, so the
       idle-power check at 1.0 GHz on every routed block holds the mix to the
       bar.
     - ``make idle-power-check`` in ``make signoff`` (seen failing on a
       lowered full-load cap, see *Verification*)
   * - R48
     - The plan said the block signs off at 1.000 ns while only the
       sign-off's timing had run (SIGNOFF PARTIAL), cited a run record that
       did not exist yet, and called the final SLVT and LVT shares the cells
       that the repairs moved.
     - editorial
     - The result names the timing figures alone and cites the run record
       that gives the full sign-off; the shares are given as final shares
       beside release 2.1's.
     - run record *Release 3.0 speed grade*
   * - R49
     - The plan put about 80 ps between a leaf gate's clock pin and its
       registers. On the first 1.0 GHz layout 695 of 713 leaf gates drive
       their registers directly, 17 to 44 ps after their clock pin. The 83 ps
       that the gate enables lose is mostly skew between the scheduler's
       branch, where they launch, and the bank and cache branches.
     - editorial
     - The plan gives the gate's own delay and the branch skew apart, so
       that a later fix aims at the skew.
     - the leaf-gate listing of the reviewer's query, in the run record
   * - R50
     - Figures of releases 2.0 and 2.1 read as current: insertion 284.6 to
       327.3 ps, the detectors limiting the block at +78.1 ps, about 20 ps
       of insertion headroom for useful skew, and ``core_clk`` at 1.111 ns
       in the interface. The first 1.0 GHz layout reaches 342.9 ps at its
       SRAM clock pins, which leaves about 7 ps.
     - editorial
     - Each figure names its release, the useful-skew step gives 7 ps, and
       the interface gives 1.000 ns.
     - the clock-tree check and ``make insertion`` in ``make signoff``
   * - R51
     - The plan gave "610 ps for an operand output including the insertion
       delay of its register" and "550 ps after an issue input". The
       constraints count from the mean register arrival, so an operand
       register clocked at the mean has about 570 ps for its path, and an
       issue input into a register clocked 23 ps early has about 494 ps less
       its setup time.
     - editorial
     - The plan states each budget as the constraints apply it.
     - the sign-off's port timing
   * - R52
     - ``scan_en`` was held by case analysis in both modes (0 in ``func``, 1
       in ``shift``), so its budget constrained nothing: no mode timed its
       fall to the 12,400 scan-enable pins within a 100 MHz tester cycle, nor
       the capture paths with ``test_mode`` high. Older than release 3.0.
     - minor
     - Planned, not made in release 3.0: the shift mode leaves ``scan_en``
       free, so that it times the chains, the capture paths and ``scan_en``
       itself at 100 MHz with its 3 ns budget. Every mode's sign-off timing
       must then run again, and the crossing check would search the shift
       mode, so the change waits for a release that can take those runs. The
       flow, whose constraints leave ``scan_en`` free, repairs its paths
       (+113.8 ps at 1.0 GHz in the flow's timing).
     - open; a trial with ``scan_en`` left free in the shift mode (run
       record *Scan enable left free in the shift mode*) met at every
       ``core_clk`` scan enable (+6.45 ns) and on every capture path, with
       hold unchanged, and missed by 2.58 ns at the 78 ``cfg_clk`` scan
       enables, which the register port's 1.0 ns crossing bound then
       constrains. A second trial with a shift-mode bound of one ``cfg_clk``
       period from ``scan_en`` to ``cfg_clk`` passed the slack check (those
       enables +6.56 ns); its audit and a recorded sign-off were not run
