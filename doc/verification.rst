Verification
============

Sign-off is the machine's ``signoff`` command, configured in
``signoff/breithorn_rfc.toml``. It runs the testbench on the RTL and the
netlists, counts coverage and mutants, proves equivalence, checks the
crossings, times every mode at the slow and fast corners, and checks the
layout and the GDS. The project writes no copy or wrapper of those checks.
Its own scripts cover what the command does not measure, and each was seen to
fail once on a bad input.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen failing on
   * - ``checks/cell_count.py`` (run by ``make synth``)
     - the netlist is mapped, every flop has a scan twin, and the cell count
       is under the ceiling of the limits
     - a netlist with one ``DFFHQx4``, and a ceiling lowered to 20,000
   * - ``checks/slvt_share.py``
     - SLVT cells are at most 28% of the standard cells
     - a netlist made 40% SLVT and a DEF made 100% SLVT
   * - ``checks/floorplan_check.tcl`` (``make floorplan-check``, in CI)
     - utilization, aspect ratio and east long edge, the die against the
       fixed outline of the floorplan settings, macro columns and
       orientation, halos, pin sides and lane order, scan chains of at most
       600 flops in one clock domain, signal and supply layers, and the
       flow's settings for them
     - a DEF with one macro turned (``u_bank3.u_sram1.u_macro is MY, not R0``),
       and settings whose core is one macro grid step wider than the placed
       die (``die 123.120 x 222.480 um against the fixed core 119.232 x
       218.160 um``)
   * - ``flow/stage_checks.tcl`` (every layout stage)
     - no constraint matches nothing, no endpoint is unconstrained in the
       functional mode, every macro is fixed inside the core on the grid
       without overlap, and every supply pin is on a supply net
     - an SDC naming a missing port, a cell with its VDD pin disconnected,
       and a macro moved off its fixed place
   * - ``checks/layer_rc_table.tcl``
     - per-layer R and C of the pre-route estimate within 5% of extraction
     - a small routed trial design before the estimate was fitted (M3 +14%,
       M4 +31%); not yet run on this block, which is not routed
   * - equivalence (``make equivalence``, in CI)
     - the placed netlist equals the RTL, scan held off
     - a netlist with one AND2 changed to OR2
   * - ``make sim-bench`` (in CI)
     - every bench run passes in the four-state simulator as well as in
       Verilator
     - a bench entry naming a run that does not exist
   * - ``make sim-bench-random``
     - every bench run passes in the four-state simulator with the slice
       started from random register and memory values, seeds 1 to 3
     - the RTL as frozen, whose assertions fired at the first clock edge in
       all 36 runs (see below)
   * - ``make model``
     - the two Murphi models of the ordering rules pass, and each of the six
       counterexamples is found again with its rule set back
     - the counterexample replays themselves, and two runs with the planned
       swap and miss times cut by one cycle
   * - ``make gate-enable-proof`` (``checks/gate_enables.sby``, in CI)
     - every register behind a branch gate loads only while its gate is open:
       the ``gate_*`` assertions of ``rfc_sched`` (29), ``rfc_cache`` and
       ``rfc_csr`` proved from an unconstrained state, so for every state
     - ``pick_valid_q``, ``fill_land`` or ``wset_write_q`` taken out of an
       enable, and the writeback gate's enable tied low (each fails with the
       assertion of the register group named)
   * - ``make pin-table-check`` (on the placed DEF in CI, on the final DEF in
       ``make signoff``)
     - pins, pin layers, positions, pin order along each side and the outline
       equal release 1.0's, from the table that ``flow/pin_table.py`` wrote
       from release 1.0's hand-off LEF
     - one pin moved by one track, two pins swapped, a renamed pin, a layer
       change, a taller outline, and files that cannot be read
   * - ``checks/gated_flops.py`` (``make gated-flops-check``)
     - at least 90% of the flops sit behind a clock gate, every clock traced
       to a clock port through buffers, inverters and gates; spare flops
       (named ``spare_*``) with a tied clock are left out and counted
     - the routed netlist with one spare flop renamed, whose tied clock then
       fails the trace (``clock of bogus_west_0_flop not traced``)
   * - ``checks/idle_power.tcl`` (``make idle-power-check``)
     - idle standard-cell power at most 10% of full load, and full load at
       most 12.73 mW at 1.0 GHz (release 1.1's 11.46 mW at the same energy
       per cycle; 11.46 mW in releases 2.0 and 2.1)
     - the release 2.0 layout's own windows with the full-load cap lowered to
       10.5 mW
   * - ``make insertion``
     - insertion delay and skew of both clocks at SS, TT and FF, held to
       350 and 80 ps at every corner
     - the first 1.0 GHz layout with the insertion limit lowered to 340 ps
       (``clock tree: FAIL, limits insertion 340 ps``)
   * - ``make view-readback`` (``checks/view_readback.tcl``,
       ``checks/view_readback_compare.py``)
     - the hand-off Liberty views, read in a parent that passes every port
       through, give every interface's worst slack and every port's slack
       within 1.0 ps of flat timing, at SS, TT and FF
     - a slow view copied as the fast one, a removed hold arc, release
       2.1's views, whose issue inputs read hold up to 5.4 ps lower (15
       misses; run record *Hold through the Liberty views against flat
       timing*), and release 3.1's views written with inputs of one signal
       timed together (2 misses; run record *Liberty views timed with each
       gate input alone*)
   * - ``make metal-eco-selftest``
     - the general metal-only ECO scripts edit, route, splice and finish a
       routed database with a change that alters no function, with no rule
       violation and every changed net joined in an extraction done as the
       sign-off does it
     - the finished DEF with the branch's M2 wire removed (``1 of 3 nets``
       not joined), and a start DEF with one unrelated wire removed, which
       the splice stops on
   * - ``make demotion-worst``
     - the longest writeback pressure on the cache write port holds a due
       demotion for at most 51 cycles, in the four-state simulator and in
       Verilator
     - fails on the design as built (75 cycles), a listed miss; also seen
       passing with the bound raised to 75 and failing at 74
   * - ``check_spares`` in ``flow/stage_checks.tcl`` (final stage)
     - every spare cell that placement listed is still there, with its master
       and origin
     - a list with one cell moved, one with a cell that is gone, and a missing
       list

Testbench
---------

The testbench (``tb/``) was written from the specification and the interface
page, by someone other than the RTL's author, with the reference model in
``model/``. It plays the issue stage, the load unit, the lanes and the
register-port master. The model has two parts. The untimed part
(``rfc_model.sv``) checks every operand's values (in order for each warp,
undefined registers left out), the hazards, the far loads and the registers.
The control part (``rfc_control.sv``) steps the control state of the slice
once a cycle from the port inputs, as the next section describes, and the
bench compares ``issue_ready`` and the operand fields with it in every core
cycle, and ``csr_ack`` and ``csr_rdata`` in every ``cfg_clk`` cycle. Its
twelve runs, with the mutant checks below at the end of five of them, took
6.4 s together in Verilator in the sign-off's bench run of the register-port
fix below, on a shared machine (3.85 s with the control model alone). Sign-off
allows no more than twelve, so later tests join the run whose rules they test
and can also be run alone by their own ``+test`` name.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - review finding
   * - ``workload``
     - four warps hitting, one operation a cycle (``FIGURE hit_ipc``), then
       idle until every detector closes; the activity for power
     - R3
   * - ``swap``
     - one-bank swap of four dirty and four live registers with every unit
       gated, at thresholds 5 and 10 (``FIGURE swap_cycles``); then idle
       active warps giving up their slots to pending warps with work
     - R2, R10, R12
   * - ``miss``
     - misses to awake and gated banks, one and two sources, one and two banks
       (``FIGURE miss_cycles``)
     - R10
   * - ``masks``
     - full, single-lane, half-macro and zero masks into cached and uncached
       registers
     -
   * - ``uncached``
     - the issue rate with uncached destinations against ``4/(7+L)``
     - R3
   * - ``loads``
     - wake before demotion, stall and wake in one cycle, two far loads of one
       warp, several warps stalled while arithmetic goes on, load returns in
       the drain window, ``ERROR`` bits 0 and 2, stalls for pending warps, the
       order in which waiting demotions are served
     - R1, R4, R5, R14
   * - ``reset_core``
     - core reset in mid-traffic and at each phase of a register read and
       write, an access in the first cycle after it, a writeback in the first
       cycle after it; far loads out across a core reset with lanes that keep
       their events, held back by ``ld_drained``; then the review checks of
       the clock gates
     - R6, R7, R13, R19, R21, R22, R26
   * - ``reset_cfg``
     - cfg reset in mid-handshake with a request held into the first cycle
       after it
     - R6
   * - ``random`` (seeds 1 and 2)
     - constrained-random traffic over all warps with stalls, wakes, working
       set changes and masks
     -
   * - ``registers``
     - reset values, ``IDLE_CFG`` clamping, unmapped addresses, write 1 to
       clear, ``STATUS`` fields
     -
   * - ``ordering``
     - the six counterexamples of the ordering rules, replayed at the ports,
       then the three tests below
     - R4, R5
   * - ``ordering`` (``+test=late_load_prefetch`` alone)
     - a load into a pinned r5 or an uncached r9 of warp 0 lands after warp
       0's far-load count is back at zero, from 6 cycles before to 10 cycles
       after a slot is free for it, in the legal event order and also with
       the wake ahead of the data, which the interface does not allow; warp 0
       reads the loaded value, and a filled r5 hits
     - R15
   * - ``ordering`` (``+test=slow_lanes`` alone)
     - threshold 5, a demotion held 12 to 120 cycles by a late arithmetic
       result while every bank gate closes, in every bank, with a pinned
       entry drained after the gates closed again; ``STATUS`` with every gate
       closed before the stall, and with only the engine's open while the
       demotion waits
     - R16
   * - ``ordering`` (``+test=fill_pressure`` alone)
     - a one-bank swap of four drains and four fills, in every bank, while
       results hold the write port in every planned fill cycle at lane
       latency 1 to 3, and stores that miss in the bank wait in S or in R;
       then a swap of one fill alone, kept waiting by a burst of eight
       results while a store waits in R for the same bank
     - R17

Each of the three review tests was seen to fail on a copy of the RTL with one
of the rules it covers taken out, built and run in Verilator outside the
repository. "Other runs" are the remaining eleven runs and, where the change
was tried on it, the ``ordering`` run before these tests joined it.

.. list-table::
   :header-rows: 1

   * - change to the copy
     - test that fails, and how
     - other runs
   * - a pending warp is ready on its count alone, tagged entries or not
     - ``late_load_prefetch``: r5 is not filled at warp 0's return and reads
       in 6 cycles instead of 3
     - ``masks`` fails at the cache's assertion that no register is tagged
       in two entries, the others pass
   * - the fill list ignores the scoreboard
     - ``late_load_prefetch``: the prefetched r9 holds the value from before
       the load
     - all pass
   * - the engine is not woken while a demotion waits
     - ``slow_lanes``: time-out, warp 1 never issues
     - ``loads`` fails, ``swap`` passes
   * - the engine is woken while warp 10 is active with no far load counted
       (the earlier survivor at ``rfc_sched.sv`` line 894, which the mutant
       check applies to one warp of the loop)
     - ``slow_lanes``: ``STATUS`` shows the engine's gate open with nothing
       to do
     - all other runs pass
   * - the bank of the engine's first step is not woken at the decision
     - ``slow_lanes``: assertion, bank access while its clock is gated
     - ``swap``, ``loads`` and the replays fail too
   * - fills are started back to back with a cached result in flight
     - ``fill_pressure``: assertion, two fills waiting for the write port
     - the replay of counterexample 4 fails too
   * - a miss may read a bank that the engine holds for a fill
     - ``fill_pressure``: warp 1 reads a store's word in place of its r3
     - all pass
   * - bank 1 is not held in the cycle after its fill finds the write port
       taken (the earlier survivor at ``rfc_swap.sv`` line 288)
     - ``fill_pressure``: warp 1 reads a store's word in place of its r0, in
       the swaps of one fill alone
     - all other runs pass

The lanes and load unit of the bench drive ``ld_drained`` as the interface
page asks. Normally they are reset with the slice and keep it high. In the
reset tests that keep their events, they send every result, stall and wake of
an operation taken before the reset, hold ``ld_drained`` low until the last one
has gone out, and check that ``issue_ready`` stays low until the slice has
seen it high.

The sign-off allows twelve runs, so the tests for the three review findings
R12 to R14 and the test of the demotion order run at the end of existing runs.
Each can also be run alone by its own name.

.. list-table::
   :header-rows: 1

   * - test
     - inside run
     - checks
   * - ``+test=idle_warps``
     - ``swap``
     - four finished active warps and twelve pending warps with work, which
       hung before the fix; a held result keeps an active warp in its slot;
       of two idle warps the lower slot leaves; a warp that left comes back
       when it gets work
   * - ``+test=reset_loads``
     - ``reset_core``
     - far loads of two warps out across a core reset, their results, stalls
       and wakes sent after it with r5 cached and uncached, the register
       written and loaded again after the reset, and a reset in mid-traffic
       with far loads; before the fix the old result was taken for the new
       one
   * - ``+test=demotion_order``
     - ``loads``
     - warps 0 to 3 stall together in slots 0 to 3 while twelve pending warps
       with work each take slot 0, 1 or 2 and stall there in turn; warp 3
       may leave only after the last of them has started, which ``STATUS``
       reads show
   * - ``+test=pending_stalls``
     - ``loads``
     - a second stall while the warp is pending keeps it pending through the
       first wake; two stalls for a warp never promoted; no ``ERROR`` flag;
       then, for every register, an arithmetic result to it holds off a far-load
       demotion for 30 cycles and a load result to it does not

The watching warp of the ``loads`` run's check that a result in flight holds
off a demotion used to issue an uncached write. The held results take every
operation credit, so the watch could not issue even after a wrong demotion,
and the check could not fail. It now issues an operation without a result.

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. CI runs the default draw. We also ran a second draw
(``--seed 2``) by hand, as a probe of how well the bench holds beyond the
mutants that it was improved against. The figures come from
``signoff run signoff/breithorn_rfc.toml --only mutants -j 4``, with and
without ``--seed 2``, on the frozen RTL with every review test in place. They
were taken before and after the checks in ``tb/mutant_checks.svh``, and again
on the current bench, which adds the control model's comparisons and the
register-port fix described under the control model. The bars are 85% over
all modules and 70% in control logic.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules
     - control logic
   * - default
     - before the checks
     - 28 of 30 (93%)
     - 17 of 20 (85%)
   * - default
     - with the checks
     - 30 of 30 (100%)
     - 18 of 20 (90%)
   * - default
     - current
     - 30 of 30 (100%)
     - 19 of 20 (95%)
   * - ``--seed 2``
     - before the checks
     - 24 of 30 (80%, under the bar)
     - 19 of 20 (95%)
   * - ``--seed 2``
     - with the checks
     - 29 of 30 (97%)
     - 19 of 20 (95%)
   * - ``--seed 2``
     - current
     - 28 of 30 (93%)
     - 19 of 20 (95%)

The default draw picked the same mutants in all three runs. On the current
bench its one survivor is ``rfc_swap.sv`` line 133, which is equivalent, and
``rfc_sched.sv`` line 461 is caught by ``random`` (seed 2) at the control
model's comparisons. The ``--seed 2`` draw picked the same mutants in its
first two runs. In the third, and again when it was repeated, the sign-off
kept ``rfc_sched.sv`` line 538 as a survivor, where the earlier runs had set
it aside by rule and drawn another in its place (``rfc_sched.sv`` line 754,
bit 26 of the first fill, which ``fill_checks`` catches). That mutant is
equivalent too, so the draw's figure fell by one without a weaker bench. Its
other two survivors are the two that no check can catch, listed below.

The survivors of both draws before the new checks, and the new survivor of the
current bench, are listed below in short, each with the check that now catches
it or the reason why nothing at the ports can.

.. list-table::
   :header-rows: 1

   * - survivor
     - draw
     - check, or why none can catch it
   * - ``rfc_csr.sv`` line 75, ``!ack_synced`` stuck at 1 in the request
       accept
     - default
     - ``slow_core_cfg_resets`` in ``reset_cfg``
   * - ``rfc_csr.sv`` line 83, ``accept_request`` stuck at 1 as the enable of
       the held request fields
     - default
     - ``slow_core_cfg_resets`` in ``reset_cfg``
   * - ``rfc_sched.sv`` line 572, bit 11 of warp 3's scoreboard clear from the
       cache lost in a cycle in which the queue clears a register of warp 3
     - default
     - ``clears_every_register`` in ``uncached``
   * - ``rfc_swap.sv`` line 133, the flag that some drain is pending
       (``found_drain``) stuck at 1 after the ``if`` that sets it, in the
       choice that gives ``next_valid``
     - default
     - None, because the mutant is equivalent. The engine takes a drain ahead
       of a held fill only when the first pending drain is eligible, and that
       already includes its pending bit. With the flag forced high and no
       drain pending, ``first_drain`` stays at step 0, whose drain is not
       pending, so nothing changes. A SAT proof of ``choose_step`` with the
       flag forced high (Yosys, outside the repository) found no input that
       changes the step. The function has no state, so the proof covers every
       cycle from any start. A copy of the RTL with exactly this change passes
       all twelve runs of the current bench. The sign-off's own proof did not
       finish in its minute, on the current bench either.
   * - the same ``if`` with its whole condition at 1 (not a drawn mutant)
     -
     - This is a different change. The condition also chooses
       ``first_drain``, which then ends at step 0 for every call, so the
       engine never takes a drain ahead. The SAT proof finds an input that
       changes the step at once (drain 3 pending behind held fills), and a
       copy with this change fails six runs of the current bench: ``masks``,
       ``loads`` and ``random`` (seed 1) at the control model's comparisons,
       and ``swap``, ``random`` (seed 2) and ``ordering`` at the cache's
       assertion that a fill never lands in an entry whose drain is unread
       (with wrong operands or at the comparisons when assertions are off).
       So the rule itself is covered.
   * - ``rfc_sched.sv`` line 461, ``grant_hit_dst`` stuck at 1 for a grant of
       slot 1
     - default
     - ``random`` (seed 2) on the current bench, at the comparison of
       ``opnd_valid`` with the control model. An entry is only set pending
       when the destination's tag matches, which the cached mask predicts
       exactly, so the one change is ``write_risk`` high for a cycle when slot
       1 issues a result to an uncached register. That holds a fill of
       another slot's swap back by a cycle, which the specification allows
       only while a result for a cached register is in flight, so the
       operands that follow come in other cycles and order than the model's.
       No bench before the control model could catch it, because the
       specification bounds no swap time while other slots have work.
   * - ``rfc_sched.sv`` line 538, ``count_q[w] != 2'd2`` stuck at 1 in warp
       0's ``ready_stale``
     - ``--seed 2``, current bench only
     - None, because the mutant is equivalent. Every load of the buffer's
       flops writes ``count_q`` and ``ready_q`` together, and ``ready_q`` is
       loaded low whenever ``count_q`` becomes 2, so ``ready_q`` is never
       high with a full buffer. With a full buffer the mutant only adds loads
       that write the same values. A two-step induction proof of the buffer's
       flops against the mutant, from a start of zeros (Yosys, outside the
       repository), found no difference.
   * - ``rfc_bank.sv`` line 24, bank 3's ``enable_q`` without its reset
     - ``--seed 2``
     - None. A bank access that the crossbar decides in the cycle in which a
       core reset asserts then reaches the SRAM one edge later, inside the
       reset, instead of being dropped. Every register's value is undefined
       after a core reset, so the ports cannot show the write.
   * - ``rfc_sched.sv`` line 155, r28 encoded as r20 when it is the second
       fill
     - ``--seed 2``
     - ``fill_checks`` in ``masks``
   * - ``rfc_sched.sv`` line 951, the pending age order updated at a
       promotion into an empty slot
     - ``--seed 2``
     - ``order_after_empty_slots`` in ``loads``
   * - ``rfc_cache.sv`` line 304, entry 13 invalidated at a demotion although
       a load is due into it
     - ``--seed 2``
     - ``fill_checks`` in ``masks``
   * - ``rfc_sched.sv`` line 960, warp 13 left out of the engine's own wake
     - ``--seed 2``
     - ``held_demotions`` in ``ordering``
   * - ``rfc_sched.sv`` line 754, bit 26 of the first fill inverted where the
       third and fourth fills are picked
     - ``--seed 2``
     - ``fill_checks`` in ``masks``
   * - ``rfc_cache.sv`` line 167, the hit flag of source B stuck at 1 in the
       load of its operand register
     - ``--seed 2``
     - None. A source B that misses then loads a wrong word in the request's
       first cycle, and the miss overwrites it before ``opnd_valid`` rises.
       ``opnd_b`` is undefined while ``opnd_valid`` is low.

The new checks run at the end of existing runs and can also be run alone by
their own names. With them, all twelve runs pass in the sign-off's bench check
(``--only design,bench,coverage``), where they took 3.6 s together in
Verilator, and in the four-state simulator (``make sim-bench``). On the
sign-off's flattened copy of the synthesized netlist, run by hand in
Verilator, the five checks passed from three random starts and from all ones,
and their five host runs from one random start (``ordering`` took 14 s there).
The sign-off's own netlist simulation, on the synthesized and the routed
netlist, and the full sign-off have not been run with them yet.

.. list-table::
   :header-rows: 1

   * - test
     - inside run
     - checks
   * - ``+test=slow_core_cfg_resets``
     - ``reset_cfg``
     - With ``core_clk`` at 6.9 ns, 0.69 of the register-port period, 48
       writes of ``WSET[3]`` are each cut by a ``cfg_rst_n`` pulse that falls
       between two ``cfg_clk`` edges, after the write has been on the port
       for one to three rising edges. The master drops the write in the
       reset and holds a read of ``WSET[4]``, which is on the port at the
       first edge in reset. The read must return ``WSET[4]``, and ``WSET[3]``
       must hold its old or its new value. In every round the cut write was
       performed, so the old value never comes. Its acknowledge was still on
       its way back when the port left reset in 47 of the 48 rounds inside
       ``reset_cfg`` and in all 48 when the check runs alone.
   * - ``+test=clears_every_register``
     - ``uncached``
     - Every register of every warp gets a result while cached, in the cycle
       in which a result of the same warp to an uncached register leaves the
       queue, by a direct write or a read-modify-write. A read of both
       registers must then issue.
   * - ``+test=fill_checks``
     - ``masks``
     - Working sets of four registers from each of r0 to r31, so that each
       register is read as every fill that its number allows, and each fill
       read alone must hit in 3 cycles. Then, in each slot, four entries pinned by far loads
       are drained late, and the next warp in the slot must hit on all four
       of its fills.
   * - ``+test=order_after_empty_slots``
     - ``loads``
     - Warps 5 and 6 leave slots 1 and 0 with no warp ready, and warps 7 and
       8 fill the empty slots. The slots that free later must go to warp 0,
       which never left, then to 5 and 6 in the order they left.
   * - ``+test=held_demotions``
     - ``ordering``
     - For each of the 16 warps, a demotion held 40 cycles by an arithmetic
       result, with the threshold at 5. The pending warp with work must issue
       within 30 cycles of that result, long before the far load's wake. It
       issued 10 cycles after it for every warp.

Each new check was seen to fail on a copy of the RTL with the survivor's
change made by hand, built and run in Verilator outside the repository with
the RTL's assertions off, as in the mutant check. On each copy every other run
passed.

.. list-table::
   :header-rows: 1

   * - change to the copy
     - test that fails, and how
   * - a request accepted while the returned acknowledge is still high
     - ``reset_cfg``: in 9 of the 48 rounds the read returns 0, the word of
       the cut write, in place of ``WSET[4]``. On the current bench the
       comparison of ``csr_ack`` with the model fails first, in round 0 and
       in every round after it until the bench stops.
   * - the request address loaded at every ``cfg_clk`` edge (the drawn
       mutant)
     - current bench, ``reset_cfg``: in round 0 the held read returns
       0xC300_0000, because the cut write went to ``WSET[4]``, and the
       comparison of ``csr_rdata`` with the model fails at the same access
   * - all three request fields loaded at every ``cfg_clk`` edge
     - ``reset_cfg``: ``WSET[3]`` reads 0, the data word of the held read, in
       12 rounds, where the bench stops. On the current bench the run fails
       earlier, at the ``csr_rdata`` comparison in the slow-clock part of the
       older register-port reset test (``WSET[9]`` takes the second
       request's word 0x3300_0030).
   * - warp 3's cache clear of r11 dropped in a cycle with a queue clear of
       warp 3
     - ``uncached``: time-out, warp 3's read of r11 and r23 never issues
   * - r28 as the second fill encoded as r20
     - ``masks``: r28 of warp 11, fill 1 of the working set 0x7800_0000, takes
       7 cycles
   * - bit 26 of the first fill inverted in the rest
     - ``masks``: r26 takes 7 cycles as fill 3 of 0x0780_0000 and as fill 2
       of 0x0F00_0000 (with assertions on, the cache's assertion that no
       register is tagged twice fires as well)
   * - entry 13 invalidated at a demotion while a load is due into it
     - ``masks``: r27 of warp 2 takes 7 cycles in slot 3 after the four
       pinned entries were drained (with assertions on, the scheduler's
       assertion on the load credits fires first)
   * - the age order updated at a promotion into an empty slot
     - ``loads``: warp 5 takes the first slot that frees, which warp 0 is
       owed
   * - warp 13 left out of the engine's own wake
     - ``ordering``: warp 1 issues 172 cycles after warp 13's held result,
       after the far load's wake

Line coverage over all runs is 100% (954 of 954) and branch coverage 99.75%
(406 of 407; the one left is the test-mode arm of the reset synchronizer's
bypass) in the sign-off run of the change that turned the RTL's invariants into
concurrent assertions (961 of 961 and 412 of 413 before it, when each
assertion block's reset guard was a branch), and CI runs coverage from the RTL
freeze on. The sign-off's netlist
simulation runs every bench run on the synthesized and the routed netlist from
three random starts and from all ones, and the full sign-off record in
``runs/`` gives its result.

``rfc_sched`` asserts that the scoreboard row held for a valid slot equals its
warp's row, except in the slot's fresh cycle. The row register loads only when
a pop, a clear or a new warp can change it, and with the assertion every bench
run checks that this enable misses no change. With the queue's clear left out
of the enable, it fired in the ``uncached`` run.

The review checks of the clock-gating arrangement (``tb/review_checks.svh``)
run at the end of ``reset_core``, after ``reset_loads``, and alone as
``+test=review_checks``. Two assertions join them in the RTL. Each was seen to
fail on a copy of the RTL built and run in Verilator outside the repository.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen failing on a copy of the RTL with
   * - core reset with the branch gate shut
     - warps 0 to 3 cache four registers each and the slice goes idle, so the
       branch gate is shut through a core reset. ``WSET`` reads 0 after it,
       warp 0's first operation comes out within 200 cycles, and every warp
       then writes and reads its registers.
     - the state bits reset only while the gate is open (``review_checks``
       alone: warp 0's operation never comes out; ``reset_core`` times out
       earlier), and the written flags of ``WSET`` left out of the reset
       (``WSET[0]`` reads 0x0F0F at the older check in the same run)
   * - register-port reset in a mask write
     - ``cfg_rst_n`` falls 0 to 35 core cycles after a write to ``WSET[3]`` is
       put on the port, so one reset lands between the access and the mask
       write. ``WSET[3]`` then holds its old or its new value, and
       ``WSET[0]`` to ``WSET[2]`` are unchanged.
     - held fields cleared at once by ``cfg_rst_n`` (``WSET[3]`` reads 0 at a
       delay of 18 cycles)
   * - detectors out of reset
     - a ``STATUS`` read put on the port during a core reset is performed
       just after it and shows every gate open (0x03F0_0000), and a read 20
       cycles later shows every gate shut
     - detectors that reset shut (``STATUS`` reads 0x0010_0000)
   * - assertion in ``rfc_cache``
     - no data word, tag or operand register loads while the branch gate is
       closed
     - ``load_b`` left out of the gate's enable (``swap`` fails, ``workload``
       passes)
   * - assertion in ``rfc_sched``
     - no operation issues from a slot in its fresh cycle
     - the fresh-cycle term left out of S's eligibility (``swap`` fails,
       ``masks`` passes)

Three more copies showed that existing checks cover the rest of the review:
``opnd_valid`` loaded only with the branch gate open (``workload`` fails at
the operand check), a drain's invalidate lost with the gate shut (``swap`` and
``loads`` fail at the assertion that a fill never lands in an entry whose
drain is unread), and the queue's gate shut in an entry's retiring cycle
(``uncached`` fails at the assertion on the credit pool, ``workload``
passes).

Control model
-------------

Which warps hold the slots depends on the cycle of each slot decision, and
that cycle depends on when results clear in the scoreboard, when the queue
writes its banks, when misses leave R and when the swap engine is idle and
clocked. The untimed model guessed a fixed delay after an idle warp's last
writeback, so the random runs could only check that ``STATUS`` was a possible
state. The control model therefore steps the scheduler (buffers, scoreboard,
counts, credits, S, the read request, the slots, the candidate and its fill
list), the cache entries and writeback stages, the crossbar's miss stages, the
write-around queue, the swap engine, the five idle detectors and the register
block with its handshake, as the specification, the interface page and the
ordering page give them. Where the specification left a rule loose (the decision
timing, the queue's single bank access a cycle, the port B rule of S, the core
cycle of a register access), it was first settled there from the frozen RTL.

The bench compares ``issue_ready``, ``opnd_valid`` and the operand fields with
the model in every core cycle and ``csr_ack`` and ``csr_rdata`` in every
``cfg_clk`` cycle. Every register read is thus compared with the model's
register in the core cycle in which the access is performed, so a ``STATUS``
read checks the active warps, the pending count and the five gates of that
cycle. A background process reads ``STATUS`` whenever the model's ``STATUS``
has changed since the last read. A read takes about five ``cfg_clk`` cycles, so
while the slots keep changing it reads about every 50 core cycles. It stands aside while a test drives the register port by
hand or times its own accesses (the reset tests, the review checks of the
register-port reset and the detectors, ``slow_core_cfg_resets``,
``slow_lanes`` and ``demotion_order``), and during the workload's power
windows.

The register port's inputs change only in the bench module's ``cfg_clk``
block, one ``cfg_clk`` cycle after a task sets them. When a class task wrote
``csr_req`` directly, Verilator evaluated the slice's logic that reads it only
after the next ``cfg_clk`` edge, so the slice dropped its request level one
cycle later than in the four-state simulator, and no model could match both.

``slow_core_cfg_resets`` was written against the bench before this change and
still wrote the port's inputs directly, so ``reset_cfg`` failed. In
Verilator the slice took none of its writes while the model, which reads the
inputs at the edge, performed them (``csr_rdata`` 0x3C00_0001 against the
model's 0xC300_0100). At the next falling edge the inputs fell back to the
task-set values, so the held read never came (``csr_ack does not go to 1``).
Its accesses now go through the same block, with the background reads held
off. The reset pulse starts 1 ns after a rising edge, so the read is on the
port at the first edge in reset, as the check intends. The write is cut one to
three edges after it is accepted, which is the timing under which the check
caught the two survivors before. Cut two to four edges after the accept, the
core side has performed the write before the port's address changes, and the
sign-off's mutant check found the drawn mutant of line 83 surviving.

Every run also prints two waits of the demotions that the model saw: from the
first cycle in which the warp's far-load count is above zero in its slot, and
from the first cycle in which its demotion is due, each until the decision or
the wake that cancels it (``FIGURE demotion_after_stall`` and ``FIGURE
demotion_wait``). The figures below come from the sign-off's bench run of the
register-port fix (design, bench and coverage), with the mutant checks at the
end of five runs.

.. list-table::
   :header-rows: 1

   * - run
     - ``STATUS`` reads at a change
     - longest wait after the stall (cycles)
     - longest wait once due (cycles)
   * - ``workload``
     - 1
     - none
     - none
   * - ``swap``
     - 62
     - 5
     - 5
   * - ``miss``
     - 16
     - none
     - none
   * - ``masks``
     - 138
     - 18
     - 17, one other decision meanwhile
   * - ``uncached``
     - 274
     - 0
     - 0
   * - ``loads``
     - 295
     - 183
     - 183, 14 other decisions meanwhile (``demotion_order``)
   * - ``reset_core``
     - 59
     - 15
     - 5
   * - ``reset_cfg``
     - 5
     - 18, cancelled by the wake
     - 4
   * - ``random`` (seed 1)
     - 81
     - 23, cancelled by the wake
     - 17, cancelled by the wake
   * - ``random`` (seed 2)
     - 92
     - 25
     - 14
   * - ``registers``
     - 11
     - none
     - none
   * - ``ordering``
     - 669
     - 120, a result held back by the lanes (``slow_lanes``)
     - 0

The longest wait over the runs is therefore 183 cycles, in ``loads``, where
the ``demotion_order`` test builds the case on purpose.

Each of the new checks was seen to fail on a copy of the RTL or of the model
with one change, built and run in Verilator outside the repository. "Before"
is the bench as it stood before the control model, run on the same copy.

.. list-table::
   :header-rows: 1

   * - change to the copy
     - runs that fail, and how
     - before
   * - RTL: any operation in R, not only the warp's own, holds off its
       demotion and keeps it from being idle
     - ``random`` (both seeds), ``masks`` and ``loads`` at the ``issue_ready``
       comparison, ``swap`` at ``opnd_valid``
     - all 12 runs pass
   * - RTL: ``issue_ready`` high only for an empty buffer
     - ``workload``, ``miss`` and ``random`` (seed 1) at the ``issue_ready``
       comparison
     - all runs tried pass (``workload``, ``miss``, ``random`` 1, ``swap``,
       ``masks``, ``uncached``)
   * - RTL: the due demotion in the highest-numbered slot is served first
     - ``demotion_order`` (alone and in ``loads``): ``STATUS`` differs from the
       model, and warp 3 leaves slot 3 while 4 pending warps have not started;
       ``random`` (seed 1) at ``issue_ready``
     - all runs tried pass (``loads``, ``random`` 1 and 2, ``masks``,
       ``swap``, ``ordering``)
   * - RTL: ``STATUS`` shows slot 0's warp as active while slot 0 is empty
     - ``registers`` and ``random`` (both seeds) at ``csr_rdata``, first at a
       read of the background process
     - the same runs fail once, at the read at their end
   * - RTL: ``csr_ack`` falls as soon as the request level is down, without
       waiting for the core side's acknowledge to return
     - ``registers`` and ``workload`` at the ``csr_ack`` comparison, at their
       first access
     - all runs tried pass (``registers``, ``workload``, ``reset_cfg``,
       ``random`` 1)
   * - model: an active warp counts as idle as soon as its scoreboard row is
       clear, a cycle before the RTL's registered flag shows it
     - ``random`` (seed 1) at ``issue_ready``; ``swap``, ``masks`` and
       ``random`` (seed 2) pass
     -

Assertions from a random start
------------------------------

The RTL's invariants were immediate assertions under an ``if`` on the
synchronized reset. From a random start that reset itself starts at a random
level, so the assertions checked registers at the first clock edge, before
the reset had acted. They are now concurrent assertions with ``disable iff`` on
the same reset (and on test mode at the top), which the four-state simulator
evaluates after the edge's reset has taken effect. Synthesis gives the same
netlist, byte for byte, before and after (46,076 cells, 12,467 flops).
``make sim-bench-random`` runs every bench run from seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs that pass
     - what failed
   * - before the change
     - 0 of 36
     - every run stopped with assertion errors at the first edge, although
       its own checks passed: the queue's retirement check in all 36, the
       cache's tag and drain checks with seeds 1 and 3, the credit check and
       the top's gated-bank check with seed 3, the swap engine's waiting-fill
       check with seed 2
   * - after it
     - 36 of 36
     -

The converted assertions still fire on a fault. With the fresh-cycle term
taken out of S's eligibility, the check that no operation issues from a slot in
its fresh cycle stops ``swap`` in Verilator and fails it in the four-state
simulator, as the immediate one did.

Known weaknesses
----------------

* A waiting demotion has no bound. Demotions are served lowest slot first, as
  the specification now states, so a due demotion in a high slot waits while
  lower slots keep presenting due ones. In ``loads`` the ``demotion_order``
  test holds warp 3's demotion for 183 cycles once due, while 14 other
  decisions are served. Before the register port's timing moved, the ``masks``
  run had the same case by chance (176 cycles, 14 decisions). The RTL is
  frozen and keeps this order, and no limit covers the wait.
* The control model follows rules that were settled in the specification from
  the frozen RTL: the decision timing, the queue's and the crossbar's
  arbitration, the detectors' requests and the core cycle of a register
  access. A fault that the RTL and those rules share shows in neither, so the
  model's cycle timing is not an independent statement of intent. The untimed
  model's value, hazard and far-load checks do not depend on it.
* The background ``STATUS`` reads stand aside in the reset tests, the review
  checks of the register-port reset and the detectors,
  ``slow_core_cfg_resets``, ``slow_lanes``, ``demotion_order`` and the
  workload's power windows, where ``STATUS`` is compared only at the tests'
  own reads. Their reads also delay a run's later register accesses by up to
  one access each, so the stimulus of a run is not what it was before the
  control model.
* In Verilator started from random values (``+verilator+rand+reset+2``) the
  assertions still fire at the first edge, in ``miss`` with seeds 2 and 3,
  because Verilator evaluates ``disable iff`` before the edge's reset has
  acted. Sign-off's Verilator runs start from zero, and the four-state
  simulator's random starts pass.
* ``opnd_*`` fields other than ``opnd_valid`` are undefined while
  ``opnd_valid`` is low, so mutants that change them there cannot be caught.
* Since an idle warp gives up its slot, the directed tests that need a slot
  held by a warp with nothing to do give that warp a result that the bench
  holds back. A held result to a cached register makes every swap start its
  fills one at a time, so slot holders use uncached registers, one credit
  each, where a swap is timed.
* No test bounds the wait of a pending warp with work while the active warps
  keep receiving operations and never stall. The slice does not share slots by
  time, and the specification says so.
* Taking the tag condition out of readiness (ordering rule 8) changes no
  operand in any run, because a register with its bit set is never filled and
  each bank keeps request order. Only the hit check in ``late_load_prefetch``
  and the cache's assertion that no register is tagged twice show it.
* Under writeback pressure a swap is much slower than its figure. In
  ``fill_pressure`` the promoted warp's first operand came up to 37 cycles
  after the stall, against 13 without contention. No limit covers this case.
  The bench now compares every operand's cycle with the control model, so a
  swap slower than the rules give fails, but no figure bounds its time.
* The three review tests and ``held_demotions`` run inside ``ordering``,
  because sign-off allows twelve runs. That run now takes about 112,600
  cycles, 125 us in Verilator. The four-state simulator keeps the bench's time
  to whole nanoseconds, which stretches the clock to 2 ns, so there it takes
  about 88,400 cycles and 177 us, with fewer core cycles spent waiting on each
  register access. The watchdog was raised from 150 us to 400 us for it.
* Idle standard-cell power passes by 0.8 points (14.21% against 15% in the
  full sign-off run), that is by 0.09 mW. ``make idle-power-check`` splits
  it by cause. On the routed build of the frozen RTL it gives:

  .. list-table::
     :header-rows: 1

     * - cause
       - idle (mW)
       - share of full load
     * - free clock to the seven root and branch gates
       - 0.010
       - 0.09%
     * - free clock to the 323 inferred gates on it
       - 0.905
       - 7.93%
     * - 360 ungated registers and their clock
       - 0.656
       - 5.75%
     * - leakage
       - 0.051
       - 0.45%
     * - gated branches and logic
       - 0.000
       - 0.00%

  Idle power is therefore all free clock and leakage. The trunk ahead of the
  root gates is too short to matter, and the cost lies in the leaf gates that
  synthesis puts straight on the free clock (2.8 uW each) and in the ungated
  registers (1.8 uW each). About 32 more such gates, or a full-load window 5%
  lower, would fail the limit. A looser slew aim for the clock tree gained
  0.36 points for 32 ps of setup, so the layout was left as it is. The run
  record on idle power by cause in ``runs/`` has the details.

Release 1.1: demotion bound
---------------------------

Release 1.1 serves due demotions round-robin, from the slot after the swap
engine's last decision, in place of the lowest slot first. The RTL, model and
bench of release 1.0 stay as they are. The change to all three is the ECO's
patch, which make applies to a copy, and the ECO has its own sign-off
configuration. Everything in this section is release 1.1 and runs on that
copy.

The control model holds every run to the bound of the round-robin order.
A wait is a run of cycles in which a slot's demotion is due. It ends with the
decision for that slot, with a cancel (the far-load count back at zero) or
with a core reset, and it counts the decisions taken meanwhile (passes) and
the cycles in which a fill was held off the cache write port (P). In every
cycle of a wait the model checks:

.. list-table::
   :header-rows: 1

   * - rule
     - bound
   * - other decisions taken while the demotion is due
     - at most 3 (``ACTIVE_WARPS`` - 1)
   * - cycles the demotion has been due
     - at most 51 + P
   * - the demotion decided
     - the first due slot after the engine's pointer

In every cycle it also checks that the pointer, the engine's slot register,
equals the slot of the last decision of any kind, including one with no step.
When the engine is idle again after a decision, it checks that it was busy for
at most 15 cycles plus the cycles in which one of its fills waited for the
write port. Because the wait bounds hold
in every cycle, a wait that a cancel or a reset ends is held to them too. A
broken rule fails the run through the bench's failure report. The 51 cycles
follow from B = 15, the longest busy time of the engine per decision: four
drains and four fills with a cached result in flight take 14 cycles, and the
first step can wait one more for a read-modify-write granted in the cycle
before the decision. A wait that starts while the engine is busy in another
slot sees at most two passes, (B - 1) + 2B = 44. One that starts in the tail
of a swap into its own slot sees at most 6 more cycles and three passes,
6 + 3B = 51.

The line after ``FIGURE demotion_wait`` now gives the passes and P of the
longest wait, and how it ended. A new figure, ``FIGURE engine_busy_cycles``,
is the engine's longest busy time after one decision, with its port waits on
the next line.

The directed tests of the new order run at the end of ``loads``. They can also
be run alone as ``+test=demotion_bound`` (all but ``demotion_order``, which
keeps its own name). They read the order, passes and waits from a log of the
model's decisions, and the bench holds the RTL to the model at the ports in
every cycle.

.. list-table::
   :header-rows: 1

   * - test
     - case
     - expected
   * - ``demotion_order``
     - warps 0 to 3 stall together in slots 0 to 3, and every pending warp
       that takes a slot stalls there in turn
     - each demotion goes to the first due slot after the pointer. Warp 3
       leaves after at most three passes, while pending warps with work have
       not yet started (``STATUS`` reads), and the note gives how long it was
       due (17 cycles in Verilator, against 183 in release 1.0)
   * - all four due, pointer 0 to 3
     - warp 4 takes slot p from the idle warp there, so the pointer is p.
       While the engine swaps it in, all four warps stall, and all four slots
       are due when the engine is next idle
     - slots p+1, p+2, p+3 and p are served in that order, with 0, 1, 2 and 3
       passes, and 6 cycles between the first two decisions (four drains)
   * - wake in the decision cycle (pointer 1)
     - as above, with the wake of the warp in slot 3 first seen in the cycle
       in which its demotion would be decided
     - slot 3 is not due in that cycle, slot 0 is decided in it, and the warp
       keeps slot 3. Demotions 2, 0 and 1 with 0, 1 and 2 passes
   * - wake a cycle late (pointer 1)
     - the same wake one cycle later
     - slot 3 is demoted in its cycle. Demotions 2, 3, 0 and 1
   * - demotion against a promotion and a give-up
     - slot 3 empty, warp 1 idle, and warp 8's first operation taken so that
       a promotion is possible in the same cycle as the first that sees
       warp 2's stall
     - the demotion of slot 2 (warp 8 takes it), then warp 9 into empty slot
       3, then warp 1 gives slot 1 to warp 10. The first decision is in the
       planned cycle with all three possible
   * - demotion against a give-up
     - as above with every slot taken
     - the demotion of slot 2, then the give-up of slot 1
   * - stall in another slot's decision cycle (pointer 1)
     - warp 0 (or 3) is due from the cycle in which its held result to a cached
       register clears (W+4), and warp 3 (or 0) stalls at the port in W+2
     - both are due in W+4, and slot 3 is decided in it in both cases,
       because slot 3 comes before slot 0 after the pointer. The other slot
       follows with one pass
   * - core reset while demotions wait
     - all four due after pointer 1, and a core reset while three of them wait
     - no wait is left open after the reset. After warps 0 to 3 are promoted
       again, the demotion of warp 1 has no pass and no wait

Each check was seen to fail on a bad input in the four-state simulator (run
record *Demotion bound in the bench for release 1.1*). On the release 1.0 RTL
the patched bench fails ``loads``, ``masks`` and ``random`` (seed 2) at the
port comparisons. With the model's decision also set back to lowest slot
first, the order, pass and wait checks fire in ``loads``, and
``demotion_order`` finds warp 3 leaving only after every pending warp has
started. A wait bound of 17, an engine bound of 9 and a pointer loaded only
for decisions with steps each fail a run.

The longest waits in the sign-off's bench run of the ECO (Verilator) are:

.. list-table::
   :header-rows: 1

   * - run
     - longest wait once due (cycles)
     - passes
     - P
     - longest busy time (port waits)
   * - ``workload``
     - none
     -
     -
     - 15 (4)
   * - ``swap``
     - 5
     - 0
     - 0
     - 10 (0)
   * - ``miss``
     - none
     -
     -
     - 4 (0)
   * - ``masks``
     - 21
     - 1
     - 1
     - 18 (5)
   * - ``uncached``
     - 0
     - 0
     - 0
     - 9 (2)
   * - ``loads``
     - 34 (``demotion_order``)
     - 2
     - 6
     - 17 (4)
   * - ``reset_core``
     - 5
     - 0
     - 0
     - 16 (3)
   * - ``reset_cfg``
     - 4
     - 0
     - 0
     - 16 (3)
   * - ``random`` (seed 1)
     - 17, cancelled by the wake
     - 1
     - 0
     - 16 (2)
   * - ``random`` (seed 2)
     - 14
     - 0
     - 2
     - 16 (2)
   * - ``registers``
     - none
     -
     -
     - 1 (0)
   * - ``ordering``
     - 0
     - 0
     - 0
     - 18 (8)

Mutants and coverage were run on the patched copy with ``signoff run
signoff/breithorn_rfc_eco1.toml -j 4 --only lock,design,bench,coverage,mutants``,
on the first form of the RTL patch (an adder on the engine slot ahead of the
search), and again in the ECO's full sign-off on the final form (four
fixed-order choices behind a multiplexer), with the same figures.
Line coverage is 100% (956 of 956) and branch coverage 99.75% (406 of 407,
the test-mode arm of the reset synchronizer's bypass, as in release 1.0). All
modules give 30 of 30 (100%, one more mutant proved equivalent by the sign-off)
and control logic 19 of 20 (95%). The survivor is again ``rfc_swap.sv`` line
133, the equivalent mutant listed above. No mutant of either draw fell in the
ECO's new lines of ``rfc_sched``, so we changed them by hand in copies of the
patched RTL and ran the twelve runs in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - change to the copy
     - runs that fail
   * - the search starts from slot 0, not from the pointer
     - ``loads`` (``csr_rdata`` in ``demotion_order``), ``masks``, ``random``
       (both seeds); ``+test=demotion_bound`` alone
   * - the pointer's own slot is never chosen
     - ``loads``, ``masks``, ``reset_core``, ``reset_cfg``, ``random`` (both
       seeds); ``+test=demotion_bound`` alone
   * - the pointer's low bit read as 0
     - ``loads`` and ``masks``; ``+test=demotion_bound`` alone
   * - the pointer taken from the landing entry's low bits
     - ``loads``, ``masks``, ``random`` (seed 2); ``+test=demotion_bound``
       alone

Known weaknesses of these checks:

* The directed tests read the order, passes and waits from the model's log.
  On the release 1.0 RTL their own checks passed, and only the comparisons
  of ``issue_ready``, the operands and ``STATUS`` with the model failed.
  ``demotion_order`` is the one test with a check of its own at the ports
  (``STATUS`` reads).
* The ECO's goal on ``demotion_wait`` is a flat 51 cycles, while the check
  allows 51 + P. The two agree only while no fill waits for the write port
  during the longest wait. In ``loads`` the longest wait (34 cycles) had
  P = 6, so a run with heavier writeback pressure can pass the bench and miss
  the goal.
* No test builds the worst case. The longest busy time less its port waits
  was 14 cycles (``random``, seed 1), against the derived 15, and the
  longest wait was 34 cycles, against 51.
* The bound counts only port waits. A step that waits for its bank beyond the
  one read-modify-write cycle in the derivation would show as a broken
  engine bound, which no run has shown.
* The netlist simulations of the sign-off have not been run on the ECO's
  bench.

Release 2.0: branch gates
-------------------------

Release 2.0 keeps every cycle of release 1.1 and moves the registers behind
three new branch gates (specification, *Clock gating and idle*). The bench and
the model are release 1.1's and unchanged. Four kinds of evidence hold the
change:

* The twelve bench runs pass on the new RTL, with the ``gate_*`` assertions of
  each moved register group active in every run. Each assertion reads the
  register group's own enable, so it fires the cycle a register would load
  behind a closed gate, whether or not the ports show it.
* ``make gate-enable-proof`` proves those assertions from an unconstrained
  state, so they hold in every state, reachable or not. It ran in 5 seconds
  and failed with the named assertion on each of four bad copies:
  ``pick_valid_q``, ``fill_land`` or ``wset_write_q`` taken out of an enable
  (the three single-term deletions that the independent review found passing
  all twelve bench runs), and the writeback gate's enable tied low.
* Sign-off's equivalence and register checks prove the layout's netlist equal
  to the new RTL, as for every layout.
* ``make equivalence-1.1`` compares a netlist with release 1.1's RTL, which
  would settle that the function did not change. On the placed netlist the
  team's equivalence checker gave no answer within its budget of an hour
  (exit 2, no relation found between the registers, 15,498 registers without
  a partner). That comparison is therefore not a pass, and the claim rests on
  the proof, the assertions and the bench.

Mutants and coverage were run on the new RTL with ``signoff run
signoff/breithorn_rfc.toml -j 4 --only lock,design,bench,coverage,mutants``.
Line coverage is 100% (948 of 948) and branch coverage 99.74% (386 of 387,
the test-mode arm of the reset synchronizer's bypass, as before). All modules
give 30 of 30 and control logic 19 of 20. The survivor is again
``rfc_swap.sv`` line 133, the equivalent mutant listed above. One mutant of the
draw fell on a new enable (``u_csr.wset_enable`` stuck at 0) and was caught by
``miss``.

Known weaknesses of these checks:

* The proof takes each branch gate as passing a clock edge only while its
  enable is high. It holds only if the enable meets the gate's setup check,
  which sign-off times.
* The equivalence with release 1.1's RTL gave no answer, as said above.
* ``u_gate_sched`` stays open whenever an active slot holds a head operation,
  even one that cannot issue, and ``u_gate_wset`` for a whole register-port
  handshake. The workload's idle window holds neither, so the idle figure is
  that of a slice with no operation buffered and no register access.

Release 2.1: STATUS gate bits
-----------------------------

Release 2.1 reports four more clock-gate enables in ``STATUS`` bits 29:26: the
write-around queue's root gate and the cache, scheduler and writeback branch
gates (:doc:`interface`, register port). As for release 1.1, the RTL, model
and bench of release 2.0 stay as they are, the change to all three is the
patch in ``eco/``, and everything in this section runs on the copy that make
builds from it.

The control model predicts the four bits from its own state, with the terms
that the specification gives for each enable. It needed one register more,
the crossbar's third miss stage, which marks the cycle in which a missed
source's bank word enters its operand register. Everything else it already
stepped, so no bit is taken from the RTL. The model sets the four enables in
each edge before it performs a register access, so a read compares them in the
cycle of the access. Because the bench compares ``csr_rdata`` with the model
in every ``cfg_clk`` cycle, every ``STATUS`` read of every run now checks bits
29:26 as well.

The background reader still starts a read only when bits 25:0 change. The
enables change in most cycles of traffic, so a read at each of their changes
would keep the port busy and move every test's own accesses. The twelve runs
therefore read ``STATUS`` at the same changes as in release 2.0 (the same
count in every run's log), and their stimulus is unchanged. ``csr_check``
takes an optional mask for bits 29:26 and checks that bits 31:30 are 0, and
the idle check at the end of most tests now expects all nine gate bits low.

The directed checks run at the end of ``registers`` and alone as
``+test=status_gates``. They are not a thirteenth run, because the sign-off
allows twelve (``signoff run --only design`` with the extra entry failed:
``13 runs (at most 12)``). Each read is placed: the test lists its events
(or an operation to offer) at cycles counted from now, raises the request at
once or one or two ``cfg_clk`` cycles later, and takes from the model the core
cycle in which the access was performed. That lag seeds the next read, because
the two clocks drift. Each expectation is worked out from the cycle of the
access and the cycles in which the events went out, with the rules of the
interface page, and not from the model.

A read that meets a core reset needs the reset inside one cycle, which the lag
cannot promise. Those reads are placed from the request instead: once the
model shows the request through the first synchronizer stage, the read is
performed at the second edge after, and ``core_rst_n`` falls at a fraction of
the cycle that this edge ends. A fraction in the low phase counts from the
bench's own step at the falling edge, so that the bench sees the reset after
its checks of that cycle. Bit 29 cannot be placed on that cycle in advance, so
the second variant sends a dropped writeback in every cycle from the request
on, and the reset discards the rest. For the detector reads after a reset, the
release of ``core_rst_n`` is placed from the lag of a read without a reset just
before, and a read that lands on another edge is checked all the same and the
placement is tried again, at most eight times.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected, at ``d`` cycles after the event
   * - reset value
     - a read put on the port during a core reset, with nothing, a stall and
       a wake of one warp, a dropped writeback, or an old stall and writeback
       that hold ``ld_drained`` low, at the third edge
     - performed in the cycle that the fourth edge ends; 0x03F0_0000,
       0x13F0_0000, 0x23F0_0000 and 0x13F0_0000, and ``ERROR`` 0, 0, 2, 0
   * - writeback gate
     - a writeback with no result due, ``d`` = -1 to 3
     - bit 29 only at ``d`` = 1, the other gate bits 0
   * - scheduler gate and detectors
     - a stall and a wake of one pending warp in one cycle, ``d`` = -1 to 13
     - bit 28 only at ``d`` = 1, bits 25:21 all 1 for ``d`` = 2 to 11
       (``IDLE_CFG`` 10) and 0 otherwise
   * - cache gate, writeback
     - a result to a cached register, ``d`` = -1 to 4
     - bit 29 at 1, bits 28 and 27 at 2, nothing at 3
   * - queue gate
     - a result to an uncached register, full mask and one split lane pair
     - bit 26 for ``d`` = 2 to 4 (2 to 6 when the row is merged), bit 28 at
       the retiring cycle, 4 (6)
   * - cache gate, operands
     - a read of two hits, two misses in two banks, and a hit and a miss,
       ``d`` counted from the cycle ``t`` in which it is taken
     - bit 28 at ``t+1``, bit 27 at ``t+2`` for a hit and ``t+5`` for a miss
   * - writeback burst
     - sixteen results to cached registers of four warps in sixteen
       cycles, read at 0, 1, 2, 9, 16, 17 and 18 after the first
     - bit 29 for 1 to 16, bits 28 and 27 for 2 to 17, bit 26 never
   * - swap
     - a pending warp's first operation, so that an idle warp gives up its
       slot, read from 3 before to 12 after the decision
     - bits 29 and 26 low, bit 28 high from 2 before to 2 after, bit 25 high
       from the decision to 6 after, and some read sees bit 27 (fills)
   * - register-port reset
     - ``cfg_rst_n`` asserted once the request has reached the core side, so
       the core performs the read in the reset, placed in the cycle after a
       dropped writeback
     - no acknowledge; the next read, on a quiet slice, reads all gate bits
       low, and reads in ``W+2`` and ``W+1`` read bit 29 low and high
   * - read against a core reset
     - warp 0 alone in a slot on a quiet slice; ``core_rst_n`` falls at 0.1,
       0.3, 0.5, 0.7 and 0.9 of the cycle whose ending edge performs the
       read, alone and in a stream of dropped writebacks; the same two reads
       without the reset
     - performed at that edge and acknowledged; 0x040F_0001 and 0x240F_0001
       (bits 25:0 and 29:27 as before the reset, bit 26 1), 0x000F_0001 and
       0x200F_0001 without the reset; ``ERROR`` 0 after the reset
   * - detectors after a core reset
     - a quiet slice, with the release placed so that the read is performed
       at the 12th and then the 13th edge with ``core_rst_n`` high
     - 0x03F0_0000 at the 12th edge and 0x0010_0000 at the 13th (``IDLE_CFG``
       at its reset value of 10)

A table of named cases makes the run fail when a sweep missed its cycle, for
example when no read landed in the cycle in which a gate opens or closes.

Runs
~~~~

The sign-off's own bench, coverage and mutants ran on the patched copy with
``signoff run signoff/breithorn_rfc_eco2.toml -j 4 --only
design,bench,coverage,mutants --out build/signoff/eco2_function``, after
``make eco2-source``: SIGNOFF PARTIAL with all four groups passed. All twelve
runs passed in Verilator, with ``core_rst_n`` low for 0.06 to 1.96% of a run
(the reads against a core reset put the top of that range in ``registers``).
Line coverage is 100% (948 of 948) and branch coverage 99.74% (386 of 387,
the test-mode arm of the reset synchronizer's bypass), as in release 2.0. All
modules give 30 of 30 (one more proved equivalent, one set aside by rule) and
control logic 19 of 20, with ``rfc_swap.sv`` line 133 again the one survivor,
the equivalent mutant listed above.

In that ``registers`` run the ten reads against a core reset returned
0x040F_0001 and 0x240F_0001 at every fraction. The detector reads after a
reset took three placements: the first landed on the fifth edge (0x03F0_0000,
as expected there), then the 12th (0x03F0_0000) and the 13th (0x0010_0000).

No mutant of the draw fell on the new lines, so we changed them by hand in
copies of the patched RTL and ran the twelve runs and ``+test=status_gates``
in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - change to the copy
     - runs that fail
   * - bit 26, 27, 28 or 29 stuck at 0 or at 1 (eight copies)
     - ``registers`` and ``status_gates`` in every copy, and 8 to 11 of the
       other eleven runs. ``workload`` passes with bit 26 or bit 29 stuck at
       0, ``miss`` and ``swap`` with bit 27 stuck at 0, ``reset_cfg`` and
       ``swap`` with bit 29 stuck at 0
   * - bits 26 and 27 swapped, or bits 28 and 29 swapped
     - ``registers`` and ``status_gates``, and all other runs except ``miss``
       with 28 and 29 swapped
   * - the four enables read a cycle late
     - all thirteen
   * - the release 2.0 RTL (bits 29:26 read 0)
     - all thirteen

Every check that the patch adds was seen to fail on a bad input in the
four-state simulator, with ``+test=status_gates`` and the bench's limit of 12
failures raised so that the later checks still ran:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - the bits of each placed read after a pulse, an operand, a burst and a
       register-port reset
     - release 2.0 RTL, the enables a cycle late, bits 28 and 29 swapped and
       bit 29 stuck at 1 (every case), bits 26 and 27 swapped (the cache,
       queue, operand and burst cases)
   * - the reset values
     - release 2.0 RTL (three of the four), the enables a cycle late (two),
       bits 28 and 29 swapped (three), and RTL that performs the read a cycle
       early (two)
   * - the quiet reads, before the sweeps and first after a register-port
       reset
     - bit 29 stuck at 1, and a read word with bit 30 set
   * - detector bits 25:21 after a load event, and the engine's gate in a swap
     - bits 25:21 read a cycle late
   * - bits 31:30 and the idle check's mask of bits 29:26
     - a read word with bit 30 set, and bit 29 stuck at 1
   * - the reset read performed in the fourth cycle
     - a bench that raises the read only after the reset has ended
   * - ``ERROR`` after the dropped writebacks
     - RTL whose dropped writeback sets no flag
   * - scheduler high and writeback and queue low in a swap
     - release 2.0 RTL and the enables a cycle late; the swapped pairs
   * - the handshake of a placed read (no acknowledge, acknowledge held)
     - RTL that never performs a ``STATUS`` read, and RTL whose acknowledge
       never falls
   * - a placed read cannot reach far enough back
     - ``core_clk`` at 5 ns
   * - the set-up checks (register cached, promotion after the first
       operation, request at the core side, read performed in the reset)
     - a bench with warp 0's mask 0, with an active warp as the swap's new
       warp, and with ``cfg_rst_n`` asserted before the request
   * - cases not reached
     - release 2.0 RTL, the swapped pairs, the late enables, and the bench
       changes for the reset, the swap and the register-port reset
   * - bit 26 reads 1 in a read against a core reset
     - a bench that expects 0 there, and RTL whose bit 26 leaves out the
       reset term (every fraction, alone and in the stream)
   * - bits 25:0 and 29:27 as before the reset in that read
     - RTL that does not perform an access once the synchronized reset has
       asserted, so the read waits out the reset (every fraction)
   * - the same read without a reset
     - bit 26 stuck at 1
   * - the read performed at the second edge after the first synchronizer
       stage, and the reset in the cycle of the read
     - a bench that waits for the synchronized level instead, and a bench
       that lets one more edge pass before the reset falls
   * - ``ERROR`` after a read against a core reset
     - a bench that expects the dropped writebacks' flag after the reset
   * - the request at the core side, and the handshake of a read against a
       core reset (no acknowledge, acknowledge held before and after)
     - a bench that never raises the request, and RTL whose acknowledge
       never falls
   * - detector bits at the 12th and 13th edges after a core reset
     - a bench that expects them clear at the 12th, and bit 26 stuck at 1
   * - the release cannot be placed early enough
     - ``core_clk`` at 5 ns
   * - the cases of the reads against a core reset and of the detector
       reads not reached
     - the bench that expects them clear at the 12th, RTL that waits out the
       reset, and bit 26 stuck at 1

The four-state simulator was run the way ``make sim-bench`` runs it, through
``tools/sim_bench.sh``, first from a folder whose ``design.json`` was the ECO's
design description, since the script then read no other. It now takes the
description from make, and ``make eco2-sim-bench``, which CI runs, passed the
twelve runs of the patched copy again. All twelve runs passed,
and so did all 36 runs from random two-state starts (seeds 1 to 3, as ``make
sim-bench-random``). The script gives the simulator no timescale, so the
bench's delays round to whole nanoseconds there and ``core_clk`` runs at 2 ns
against 10 ns on ``cfg_clk``. The placed reads measured a lag of 10 core
cycles there, against 14 in Verilator. At that precision only the fractions
0.5 and 0.7 place a reset against a read, both at the falling edge, and the
bench notes the other three as skipped. With ``--timescale 1ns/1ps`` added by
hand the twelve runs and ``+test=status_gates`` passed as well, with all five
fractions placed. In every four-state run the detector reads landed on the
12th and 13th edges at the first placement.

Known weaknesses of these checks:

* The model's four enables are written from the specification's terms, which
  were taken from the RTL, so a fault that both share shows in neither. The
  directed checks are independent of the model only for the pulses they
  build. The scheduler's terms for the candidate, the fill list and a
  possible decision are held to the model alone, except in the five cycles
  around a swap decision.
* The background reader does not start a read on a change of bits 29:26, so
  the existing runs compare those bits only at reads that a change of bits
  25:0 or a test starts, not in every cycle.
* The directed checks run inside ``registers``. A failure there stops the
  run, so the register-port checks before them and the gate checks share one
  verdict in the sign-off's report.
* The detector checks run only at the reset threshold of 10. The swap checks
  hold bit 27 only to being seen once, and its exact cycles to the model.
* In Verilator 5.046 a counter local to the swap task lost its increments
  across the task's waits, while the four-state simulator kept them. The
  check now counts through the table of cases, and the cause was not found.
* ``tools/sim_bench.sh`` takes no design description and runs without a
  timescale, as said above, so ``make sim-bench`` cannot check the ECO's copy
  and its runs use a clock ratio that the sign-off's runs do not.
* The simulations have no delays, so a fall of ``core_rst_n`` within the
  read register's setup time, where bit 26 can read either value, is not
  simulated. The offsets only show that every fall inside the cycle gives 1.
* The detector reads after a reset are placed from a lag that, in Verilator,
  moved by several core cycles from one read to the next, so they may need
  several placements, and eight that all miss the 12th or the 13th edge fail
  the run.
* The netlist simulations of the sign-off, the timing of the new paths from
  the enables to the read word and the ECO's layout were not part of these
  runs.

Release 3.0: 1.0 GHz
--------------------

Release 3.0 is the 1.0 GHz speed grade with release 2.1's function. The
``STATUS`` change of release 2.1 is now part of ``rtl/``, so the RTL, the
locked model and the locked bench are release 2.1's patched copy, and no
other RTL change was made. Everything in this section runs on ``rtl/`` as it
stands. The bench's runs pass ``+period_ns=1`` from the design description.

The sign-off's function checks ran in the recording run of the release 3.0
layout (``make signoff SIGNOFF_ARGS=--record``, SIGNOFF PASS): all twelve runs
passed in Verilator, line coverage is 100% and branch coverage 99.74% (the
test-mode arm of the reset synchronizer's bypass), and the default draw of
mutants gives 30 of 30 over all modules and 19 of 20 in control logic, with
``rfc_swap.sv`` line 133 again the one survivor, the equivalent mutant listed
above. Gate-level simulation passed on the synthesized and the routed
netlist, and the bench's figures equal release 2.1's (hit rate 1.0, swap 9
cycles, miss 5 cycles, longest demotion wait 34 cycles). ``make sim-bench``
passes the twelve runs in the four-state simulator. The release run from a
clean checkout of commit 34edd98 (run record *Release 3.0*) repeated the
sign-off's function checks with the same results.

Second mutant draw
~~~~~~~~~~~~~~~~~~

``make mutants-seed2`` (``--seed 2``) ran on the release 3.0 RTL: 29 of 30 over
all modules, two more proved equivalent, and 20 of 20 in control logic (run
record *Second mutant draw on the release 3.0 RTL*). Release 1.0 gave 28 of 30
and 19 of 20. The survivor lets bank 3's ``enable_q`` load in the first cycle
of a core reset (``rfc_bank.sv`` line 24), so one SRAM access can reach the
macro then. Register contents are undefined after a core reset, so no test may
expect what that access changes, and no port shows it. A copy of the RTL with
the reset term removed in all four banks passed all twelve runs in the
four-state simulator, and ``reset_core`` makes 12 accesses at a reset edge on
it, one of them a write, so the bench reaches the case.

Worst case of the demotion bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound of release 1.1 is 51 cycles plus one cycle for each cycle a fill
waits for the cache write port (design review R32). ``tb/demotion_worst.svh``
builds the longest wait that the design allows: the warp in slot 0 is due from
the cycle after the decision that put it there, while the engine still drains
that slot, and three swaps of four drains and four fills pass it. The lanes
hold back every result to a cached register and return one a cycle from the
cycle in which a fill reaches the port, because writebacks have priority on
the port and the scheduler stops issuing results only once a fill waits; one
held result stays in flight so that the engine starts its fills one at a time.
The warps promoted earlier in the wait refill the pool.

The test runs in a copy of the bench's top, patched only to include it
(``tb/demotion_worst_tb.patch``), since the locked bench cannot change and
allows twelve runs. ``make demotion-worst`` runs it in the four-state
simulator and in Verilator.

.. list-table:: Wait of the due demotion in slot 0, in cycles
   :header-rows: 1

   * - part of the wait
     - derived bound
     - measured
     - cycles a fill waited for the port
   * - own slot, from D+1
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
     - 51 + 28
     - 75
     - 28

The wait is 75 cycles against the 51-cycle goal, and the test fails, in both
simulators: a listed miss. Without the port cycles it is 47, and each swap
takes the derived 14 cycles, so the rule of release 1.1 (51 plus the port
cycles, 79) holds and the flat goal does not. The test was seen passing with
``+demotion_bound=75`` and failing with 74. The read-modify-write cycle of each
decision and the sixth cycle of the waiter's own slot are not built, so the
stimulus is 4 cycles short of 51 before the port waits. Only slot 0 was tried
as the waiting slot, and no proof shows that no other order of releases holds
the fills longer.

Views
~~~~~

``make view-readback`` holds every port to 1.0 ps at SS, TT and FF. The views
are written each in a session of its own corner, without the constraints'
driving cells, and with every gate input timed alone, as the sign-off's timer
times it. Release 3.1's views pass, every port within 0.7 ps (run record
*Liberty views timed with each gate input alone*), and release 3.0's within
0.6 ps. Release 2.1's fail with 15 misses, and the views that the router wrote
for release 3.1 with its default, inputs of one signal timed together, fail
with 2 (``issue_warp[1]`` hold, 5.1 ps at TT and 4.8 ps at FF).

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* ``make demotion-worst`` is not one of the sign-off's runs, so the sign-off's
  ``bench_max_demotion_wait`` goal (34 measured) does not see it.
* The equivalence of release 3.0's RTL with release 2.1's was not run as a
  check: the files are release 2.1's patched copy, byte for byte.
* ``scan_en``'s fall to the scan-enable pins and the capture paths are timed
  in no mode of the sign-off (design review R52). A trial that left
  ``scan_en`` free in the shift mode found 78 ``cfg_clk`` scan enables
  missing by 2.58 ns against the register port's crossing bound (run record
  *Scan enable left free in the shift mode*).
