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
twelve runs take a few seconds together in Verilator.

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
       their events, held back by ``ld_drained``
     - R6, R7, R13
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
     - the six counterexamples of the ordering rules, replayed at the ports
     - R4, R5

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

The sign-off's mutant check drew 30 mutants over all modules and 20 more in
control logic. The bench caught 27 of 30 (90%, bar 85%) and 16 of 20 (80%,
bar 70%). These survived, as the check printed them, and each is owed a better
test. Why each one escapes has not been analysed yet.

.. code-block:: text

   rtl/rfc_csr.sv:75: '!ack_synced' stuck at 1 in the request accept
   u_sched.sb_clear: bit 11 of 'sb_clear[w][cache_done_reg] = 1'b1' stuck at 0
   rtl/rfc_swap.sv:288: bit 1 of 'hold_next[fly2_bank_q] = 1'b1' stuck at 0
   rtl/rfc_swap.sv:133: 'if (pending[k] && !STEP_IS_FILL[k])' stuck at 1
   rtl/rfc_csr.sv:83: 'accept_request' stuck at 1 as the capture enable
   rtl/rfc_sched.sv:461: 'grant_hit_dst | hit_dst[s]' stuck at 1
   rtl/rfc_sched.sv:959: 'far_count_q[w] != 3'd0' inverted in 'stalled_active'

The idle-warp and ``ld_drained`` changes to ``rfc_sched`` moved the default
draw by one mutant, bit 6 of the non-load mask that holds off a demotion. It
survived at first because the watching warp of the ``loads`` run could not
issue (see above), and the fixed watch and the per-register demotion test now
catch it, so the counts are unchanged. With another draw (``--seed 2``, before
these changes and not run again) the bench catches 23 of 30 over all modules,
under the bar, and 19 of 20 in control logic. The default draw passes by one
mutant, so a later RTL edit that moves the draw can fail CI. The clock-gating
changes to ``rfc_csr`` and ``rfc_sched`` kept the draw and the same seven
survivors, at new line numbers.

``rfc_sched`` asserts that the scoreboard row held for a valid slot equals its
warp's row, except in the slot's fresh cycle. The row register loads only when
a pop, a clear or a new warp can change it, and with the assertion every bench
run checks that this enable misses no change. With the queue's clear left out
of the enable, it fired in the ``uncached`` run.

Line and branch coverage over all runs was 100% and 99.75% in a sign-off
coverage run, but coverage is not yet in CI. It joins at RTL freeze. Every run
also passed on the synthesized netlist from three random starts and from all
ones. The routed netlist does not exist yet.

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
