ECO of release 1.1 on the routed release 1.0 database
=====================================================

Release 1.1 bounds the wait of a due demotion. The patch (``eco/demotion_bound.patch``) changes
``rfc_sched`` alone: the due demotion decided is the first one after the swap engine's last
decision, in place of the lowest-numbered one. The engine's slot register already reached the
scheduler as the upper bits of the landing entry number, so the patch adds no register and no
port. Four fixed-order choices are formed from the due flags and the engine slot, a flop, picks
one of them, which keeps the rotation to one multiplexer on the decision path. The model and bench
hunks of the patch hold every run to the bound (run record *Demotion bound in the bench for
release 1.1*).

The frozen RTL, model and bench are untouched, so ``make`` still builds release 1.0, and the ECO
works on a copy of the signed-off database. The figures below are from the ECO's recording run,
``make signoff-eco1 THREADS=8 SIGNOFF_ARGS=--record`` on the build of commit 1bda5a6, whose ECO
inputs later commits leave unchanged. The release run of both configurations from a clean checkout
is recorded in *Release 1.1*.

Steps
-----

1. ``make eco1-source`` applies the patch to a copy of ``rtl/``, ``model/`` and ``tb/`` in
   ``build/eco1/src``. ``make eco1-synth`` runs the release's synthesis script on it:
   46,054 cells against the release's 46,076, and the same 12,467 registers.
2. ``flow/eco1_changed_registers.py`` simulates the release's routed netlist and the new
   synthesis side by side over 131,072 random vectors, with the engine's busy flags and the
   scheduler's request and fill flags held low and the slots valid in every other vector, so that
   demotions are often decided. A register whose next state differs in any vector has changed.
   ``flow/eco1_patch_netlist.py`` then copies each changed register's fan-in cone from the new
   synthesis into the release's netlist, fed from the release's registers, macros and ports of the
   same names. A clock gate of the release whose registers all changed takes the new enable. The
   patched netlist is simulated against the new synthesis with fresh seeds, and a register that
   still differs joins the list. The second round found none.
3. ``flow/eco1_patch.tcl`` loads the release database, and the router's netlist update rewires it
   to the patched netlist. It keeps every cell that still serves, proves equal nets and sweeps the
   cells left without loads. The new cells are repaired on placement estimates with every release
   cell held, placed by ECO placement with every other cell locked, and the touched nets are routed
   again. Fill goes back in, and the result is written where the flow's ECO stage takes its routed
   database.
4. The flow's ECO stage (``flow/eco.tcl``, unchanged) repairs on extracted wires, and the final
   stage writes the DEF and the views as for the release.

Changed registers
-----------------

282 registers changed, all in the decision's fan-out:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - why
   * - ``u_sched.older_q``
     - 120
     - the demoted warp becomes the youngest
   * - ``u_sched.slot_warp_q``, ``slot_valid_q``, ``fresh_q``, ``filling_q``
     - 28
     - the slot that a decision serves
   * - ``u_cache.valid_q``, ``pinned_q``
     - 32
     - entries invalidated or pinned at the decision
   * - ``u_swap`` lists, steps and bank flags
     - 82
     - the drains and fills of the chosen slot, its first step and banks
   * - ``u_idle_bank0`` to ``3``
     - 20
     - the bank wakes of the first step

Eighteen release clock gates are in front of changed registers. Seventeen take the enable that the
new synthesis gives their registers, and one keeps its own, which still covers every change.

Patch and routing
-----------------

The netlist update gave 19 inputs of registers, macros and ports a new signal, brought in 270 gates
of the patched netlist, moved 372 inputs of the release's gates, proved 999 nets equal and left
none undecided. It removed 155 cells and added 412, and its log lines are in the tools notes.

.. list-table::
   :header-rows: 1

   * - step
     - cells added
     - cells removed
     - nets rerouted
     - setup at SS (ps)
   * - netlist update, on placement estimates
     - 412
     - 155
     -
     - -631.4
   * - repair of the patch's own cells, on placement estimates
     - 984 in all
     - 155
     -
     - -110.0
   * - ECO placement and routing of the touched nets
     -
     -
     - 1,740
     - -174.7 extracted
   * - the flow's ECO stage
     - 578 more, 261 resized
     -
     - 1,836
     - -1.8 extracted

ECO placement moved no release cell, and the router left no violation after either routing.

Three earlier attempts shaped the script. Given the resynthesized netlist as it came, the update
swapped all 12,463 scan flops for plain ones and dropped 2,133 hold buffers of the scan paths, so
it was stopped there. Given that netlist with the release's scan flops, scan inputs and clock
gates written back into it, and the first RTL form of the patch (an adder on the engine slot
ahead of the search), the ECO stage ended at -109.0 ps. With the four fixed-order choices it ended
at -69.2 ps, mostly on a count of the active warps that the solver gave up proving equal and
rebuilt from full adders. Copying in only the changed registers' cones left the solver nothing
undecided, and the repair of the new cells before routing brought the ECO stage's start from
-751 to -175 ps.

Timing
------

Sign-off at the three corners, functional mode, before (release 1.0) and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS
     - +66.6 ps
     - +7.1 ps
   * - setup at TT, FF
     - +250.1, +338.0 ps
     - +248.8, +337.8 ps
   * - hold at SS, TT, FF
     - +23.0, +14.0, +7.8 ps
     - +23.0, +14.0, +7.8 ps
   * - insertion delay and skew, ``core_clk`` at SS
     - 283.9 to 320.2 ps, 36.3 ps
     - 284.0 to 320.4 ps, 36.4 ps
   * - power, full-load window at TT
     - 45.29 mW
     - 45.34 mW
   * - static IR drop
     - 1.67%
     - 1.67%

The setup margin is what the ECO costs. The worst paths run from the due flags
(``u_sched.nonload_pending_q``) through the round-robin choice, the decided slot's drain and fill
lists and the engine's first step to the bank wakes of the idle detectors (``u_idle_bank3``
``idle_count_q[3]`` at +7.1 ps). In release 1.0 the same endpoint had +88.7 ps. The path has about
45 cells where it had 35, because the update kept the release's cells wherever it could prove a
net equal and built the rest of the decision around them. The flow's ECO stage repairs to a setup
margin of 0 ps, which the route settings fix for every stage, and its estimate ended at -1.8 ps.
A second pass of the ECO stage on a copy of its result gained only 2.6 ps (to +0.8 ps on the
flow's extraction), since it too stops at a margin of 0 ps, so it is not part of the flow. Margin
would come from a repair with a positive setup target or from resynthesizing the decision path
as one piece; neither was run.

Frozen figures
--------------

Sign-off's ``frozen`` check compares the ECO's final DEF with the release's and passes with the
ports, pins, pin order, outline and clock tree unchanged. Its placement item lists the 155 removed
and 51 moved release cells as exceptions, which ``make eco1-frozen-list`` writes into the ECO's
configuration from the two DEFs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 1,562
   * - cells removed
     - 155
   * - cells resized
     - 471
   * - cells moved
     - 51
   * - nets rerouted
     - 3,775
   * - placed cells
     - 56,653 (55,246 in release 1.0)
   * - standard-cell area
     - 8,460.2 um2 (8,368.3)

No flop was added, so no scan chain changed: the scan shift check runs the release's chain list
on the ECO's netlist.

Own checks and bench
--------------------

Sign-off gave SIGNOFF PASS with 29 checks (``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable, the last because the run wrote the figures). ``equiv`` proves the
final netlist equal to the new synthesis, and ``rtl`` to the patched RTL. The own checks on the
ECO's layout all pass:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - idle power, share of full load
     - 14.21%
     - 14.34% (1.643 of 11.456 mW)
   * - gated flops
     - 97.1%
     - 97.11% (12,107 of 12,467)
   * - SLVT share
     - 2.9%
     - 4.34%
   * - clock tree, scan shift of 24 chains, reset from an unknown start, power sources
     - pass
     - pass

The stage margins and the layer RC fit are release 1.0's alone. Both judge stages of a layout
built from the floorplan (placement, the tree, global routes), which the ECO does not go through,
and the ECO places under 3% of the cells.

Longest wait of a due demotion in each bench run of the sign-off, before and after:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 (cycles)
     - release 1.1 (cycles)
     - 1.1, after the stall
   * - ``loads`` (``demotion_order``)
     - 183
     - 34
     - 44
   * - ``masks``
     - 17
     - 21
     - 21
   * - ``random``, seeds 1 and 2
     - 17, 14
     - 17, 14
     - 23, 25
   * - ``reset_core``, ``reset_cfg``
     - 5, 4
     - 5, 4
     - 15, 18
   * - ``swap``, ``uncached``, ``ordering``
     - 5, 0, 0
     - 5, 0, 0
     - 5, 0, 120
   * - ``workload``, ``miss``, ``registers``
     - none
     - none
     - none

The goal ``bench_max_demotion_wait`` of at most 51 cycles passes at 34. The wait after the stall
also counts results that the bench holds back (120 cycles in ``ordering``, as in release 1.0) and
has no bound. Mutants on the patched copy catch 30 of 30 and 19 of 20 (the survivor is the
equivalent one of release 1.0), and coverage is 100% of lines and 99.75% of branches.

Not done
--------

* The equivalence checker of ``make equivalence`` was run on the patched netlist against the
  patched RTL and stopped after 25 minutes without an answer. The proof of the ECO's result rests
  on sign-off's ``equiv`` (against the new synthesis) and ``rtl`` (against the patched RTL).
* The random simulation that finds the changed registers is no proof. A register it missed would
  have failed those two checks.
