Demotion bound in the bench for release 1.1
===========================================

Release 1.1 serves due demotions round-robin, starting from the slot after the
swap engine's last decision. Release 1.0 served the lowest slot first. The
RTL change in ``eco/demotion_bound.patch`` is final, and its ``rfc_sched``
hunk is byte-identical to the one the layout ECO was built from. We rewrote
the model and bench hunks of the patch so that every run enforces the derived
bound:

* a due demotion is passed by at most three other decisions;
* it is due for at most 51 + P cycles, where P counts the cycles of the
  wait in which a fill was held off the cache write port;
* the engine is busy for at most 15 cycles after a decision, plus its own
  port waits;
* the engine's pointer is the slot of its last decision of any kind.

A wait ends at its decision, at a cancel (the count back at zero) or at a
core reset. The control model checks the two wait bounds in every cycle in
which the demotion is due, so a wait that a cancel or a reset ends is held to
them as well. A broken rule is passed to the bench's failure report.
``demotion_order`` now expects the round-robin order, and the directed tests
of the review's cases joined the ``loads`` run, as the verification document
describes.

Quick loops used the four-state simulator on copies of the release tree and
of the patched tree under ``/tmp``, with a design description pointing at
them, one run at a time with the command line of ``tools/sim_bench.sh``.
There, the bench keeps time in whole nanoseconds, so cycle counts differ from
Verilator's. The figures below come from the sign-off's bench in Verilator:

.. code-block:: text

   make eco1-source
   signoff run signoff/breithorn_rfc_eco1.toml -j 4 --only lock,design,bench --out build/eco1/signoff_bench
   PASS  bench        16 of 16 items passed, 34 s
   figures: ... bench_engine_busy_cycles=15 ... bench_demotion_wait=5 ...
   (report.json: bench_max_demotion_wait 34, bench_max_engine_busy_cycles 18)

Note that ``make eco1-source`` had to be run first, because the sign-off did
not build the patched copy itself.

Checks seen failing
-------------------

All of these were run in the four-state simulator, on copies outside the
repository.

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail, first lines
   * - patched bench and model on the release 1.0 RTL (lowest slot first)
     - ``loads``, ``masks`` and ``random`` (seed 2) fail at the port
       comparisons, for example ``csr_rdata is 03ec1908, the model gives
       03ec1e00`` (``loads``, in ``demotion_order``), ``opnd_valid is 0, the
       model gives 1`` (``masks``) and ``issue_ready is 8b08, the model gives
       0b0a`` (``random`` seed 2). ``+test=demotion_bound`` alone gives
       ``csr_rdata is 03ef0008, the model gives 03ee0018`` in its first
       round.
   * - release 1.0 RTL, and the patched model with its decision set back to
       lowest slot first, so that the ports agree and only the new checks
       can fail
     - ``loads``: ``demotion of slot 0 decided, the slot after 2 that is due
       first is 3``, then ``demotion of warp 3 in slot 3, due since cycle
       36780, passed by 4 decisions`` and ``demotion of warp 3 in slot 3 due
       for 65 cycles, the bound is 51 + 13``, and at its end ``warp 3 left
       slot 3 only after every pending warp with work had started``.
       ``masks`` and ``random`` (seed 2) fail at the order check.
       ``+test=demotion_bound`` gives ``all four due after slot 0: demotion
       0 in slot 0 after 0 passes (cycle 580), expected slot 1 after 0``.
   * - patched RTL, model bound of 17 cycles in place of 51
     - ``loads``: ``demotion of warp 6 in slot 0 due for 25 cycles, the bound
       is 17 + 7``
   * - patched RTL, engine bound of 9 cycles in place of 15
     - ``swap``: ``engine busy for 10 cycles after the decision in cycle
       513, the bound is 9 + 0``
   * - patched RTL, model pointer loaded only for a decision with steps
     - ``registers``: ``engine pointer at slot 0, the last decision was in
       slot 1``

Against the release RTL the directed tests' own checks passed. They read the
order, passes and waits from the model's decision log, and the RTL's
divergence from the model showed only at the port comparisons. This is
expected, because the model is the reference that the ports are held to.

Longest wait per run
--------------------

"Before" is the release 1.0 bench, from the sign-off's bench run of the
register-port fix (verification document, control model section). "After" is
the sign-off bench run above. Passes are the other decisions taken while the
demotion was due, and P the cycles in which a fill waited for the write port.
B is the engine's longest busy time after one decision, with its own port
waits.

.. list-table::
   :header-rows: 1

   * - run
     - before (cycles)
     - after (cycles)
     - passes
     - P
     - B (port waits)
   * - ``workload``
     - none
     - none
     -
     -
     - 15 (4)
   * - ``swap``
     - 5
     - 5
     - 0
     - 0
     - 10 (0)
   * - ``miss``
     - none
     - none
     -
     -
     - 4 (0)
   * - ``masks``
     - 17
     - 21
     - 1
     - 1
     - 18 (5)
   * - ``uncached``
     - 0
     - 0
     - 0
     - 0
     - 9 (2)
   * - ``loads``
     - 183 (``demotion_order``, 14 passes)
     - 34 (``demotion_order``, warp 8)
     - 2
     - 6
     - 17 (4)
   * - ``reset_core``
     - 5
     - 5
     - 0
     - 0
     - 16 (3)
   * - ``reset_cfg``
     - 4
     - 4
     - 0
     - 0
     - 16 (3)
   * - ``random`` (seed 1)
     - 17, cancelled
     - 17, cancelled
     - 1
     - 0
     - 16 (2)
   * - ``random`` (seed 2)
     - 14
     - 14
     - 0
     - 2
     - 16 (2)
   * - ``registers``
     - none
     - none
     -
     -
     - 1 (0)
   * - ``ordering``
     - 0
     - 0
     - 0
     - 0
     - 18 (8)

In ``demotion_order`` warp 3 itself now leaves 17 cycles after it is due,
against 183. The longest wait over all runs is 34 cycles, under the flat
goal of 51 in the ECO's sign-off configuration. The longest busy time less its
port waits is 14 (``random`` seed 1), so no run reaches the derived 15, and no
test builds the worst wait of 51 cycles.

Not run
-------

Mutants and coverage ran on the patched copy (``--only
lock,design,bench,coverage,mutants``): 30 of 30 mutants over all modules, 19 of
20 in control logic with the known equivalent survivor, 100% of lines and
99.75% of branches. The netlist simulations, synthesis, layout, the goals
check and the full sign-off were not run.
