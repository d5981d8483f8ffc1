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
     - utilization, aspect ratio and east long edge, macro columns and
       orientation, halos, pin sides and lane order, scan chains of at most
       600 flops in one clock domain, signal and supply layers, and the
       flow's settings for them
     - a DEF with one macro turned (``u_bank3.u_sram1.u_macro is MY, not R0``)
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
   * - ``make model``
     - the two Murphi models of the ordering rules pass, and each of the six
       counterexamples is found again with its rule set back
     - the counterexample replays themselves, and two runs with the planned
       swap and miss times cut by one cycle

Testbench
---------

The testbench (``tb/``) was written from the specification and the interface
page, by someone other than the RTL's author, with the reference model in
``model/rfc_model.sv``. It plays the issue stage, the load unit, the lanes and
the register-port master, checks every operand against the model (in order
for each warp, undefined registers left out), and checks ``issue_ready``,
``STATUS``, ``ERROR`` and the other registers through the register port. Its
twelve runs take about six seconds together in Verilator. Sign-off allows no
more than twelve, so later tests join the run whose rules they test and can
also be run alone by their own ``+test`` name.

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
       the drain window, ``ERROR`` bits 0 and 2, stalls for pending warps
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
R12 to R14 run at the end of existing runs. Each can also be run alone by its
own name.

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
control logic. On the frozen RTL with every review test in place, the bench
caught 28 of 30 (93%, bar 85%) and 17 of 20 (85%, bar 70%). These survived,
as the check printed them, and each is owed a better test:

.. code-block:: text

   rtl/rfc_csr.sv:75: '!ack_synced' stuck at 1 in the request accept
   u_sched.sb_clear: bit 11 of 'sb_clear[w][cache_done_reg] = 1'b1' stuck at 0
   rtl/rfc_swap.sv:133: 'if (pending[k] && !STEP_IS_FILL[k])' stuck at 1
   rtl/rfc_csr.sv:83: 'accept_request' stuck at 1 as the capture enable
   rtl/rfc_sched.sv:461: 'grant_hit_dst | hit_dst[s]' stuck at 1

The one at ``rfc_swap.sv`` line 133 stops the engine from taking a drain
ahead of a fill that is held back, so a swap under writeback traffic only
gets slower. No run bounds that time, so none can catch it. With another draw
(``--seed 2``), before the review tests, the bench caught 23 of 30 over all
modules, under the bar, and 19 of 20 in control logic. That draw has not been
repeated.

Line coverage over all runs is 100% (961 of 961) and branch coverage 99.76%
(412 of 413; the one left is the test-mode arm of the reset synchronizer's
bypass), and CI runs coverage from the RTL freeze on. The sign-off's netlist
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

Known weaknesses
----------------

* The RTL's assertions in ``rfc_sched``, ``rfc_cache``, ``rfc_wbq`` and
  ``rfc_swap`` fire at the first clock edge when the simulator starts from a
  random state, before the reset has acted. Sign-off's RTL runs start from
  zero and are not affected. The assertions should wait for the synchronized
  reset.
* A waiting demotion has no bound. In the ``masks`` run one warp kept its slot
  for 163 cycles after its stall while 14 demotions of other slots were
  served, and its wake then cancelled the demotion. The specification does
  not bound this wait.
* ``opnd_*`` fields other than ``opnd_valid`` are undefined while
  ``opnd_valid`` is low, so mutants that change them there cannot be caught.
* The reference model gives up an idle warp's slot a fixed number of cycles
  after its last writeback (3 through the cache, 5 through the queue, 7 with a
  read-modify-write). The RTL decides later when a bank or the swap engine is
  busy or the pending warp has only just become ready. An operation offered to
  that warp in between keeps it in its slot in the RTL and not in the model,
  and the active set of the two then differs. ``STATUS`` is compared with the
  model only in directed tests that leave a warp idle for longer, and the
  random runs check only that it is a possible state.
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
  after the stall, against 13 without contention. No limit covers this case,
  and the bench checks none.
* The three review tests run inside ``ordering``, because sign-off allows
  twelve runs. That run now takes about 90,000 cycles, 100 us in Verilator.
  The four-state simulator keeps the bench's time to whole nanoseconds, which
  stretches the clock to 2 ns, so there it takes about 200 us. The watchdog
  was raised from 150 us to 400 us for it.
* The reference model frees an idle warp's slot a fixed 3, 5 or 7 cycles after
  its last writeback, while the RTL can be later under contention. A directed
  test that makes a pending warp ready while an active warp is idle can see
  the model's active set differ from the RTL's, as one of the fill-pressure
  rounds did before its set-up was changed.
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
