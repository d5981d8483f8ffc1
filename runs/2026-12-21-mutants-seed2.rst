Second mutant draw on the release 3.0 RTL
=========================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and CI runs the default draw. The second draw (``--seed 2``)
probes the bench beyond the mutants that it was improved against, and was last
run on release 1.0. This run repeats it on the RTL of commit aab3415 (rtl/ as
committed) with the locked bench:

.. code-block:: text

   make mutants-seed2 THREADS=3
   signoff run signoff/breithorn_rfc.toml -j 3 --only mutants --seed 2 --out build/mutants_seed2
   PASS  mutants      2 of 2 items passed, 238 s
           note: survivor 8 (all): rtl/rfc_bank.sv:24: u_bank0.rst_n stuck at 1 as the condition of 'enable_q <= 4'd0;', in the logic of u_bank3.enable_q

.. list-table::
   :header-rows: 1

   * - draw ``--seed 2``
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - release 1.0, bench of that release
     - 28 of 30 (93%)
     - 19 of 20 (95%)
   * - this run
     - 29 of 30 (96.7%), 2 more proved equivalent
     - 20 of 20 (100%)

The RTL has changed since release 1.0, so the draw is not the same set of
mutants. The 49 mutants that were caught failed first in ``miss`` (16),
``reset_cfg`` (14), ``random`` seed 1 (9), ``workload`` (8) and ``masks`` (2).
``build/mutants_seed2/mutants/mutants.csv`` lists every mutant.

.. list-table::
   :header-rows: 1

   * - mutant
     - file:line
     - verdict
     - test that kills it
   * - 8, bank 3's ``enable_q`` loads in reset (the reset term stuck at 1)
     - ``rfc_bank.sv:24``
     - survived, unobservable at the ports
     - none can
   * - 6, ``test_mode`` inverted at the SE pin of the queue's root gate
     - ``rfc_clock_gate.sv:9``
     - equivalent, proved by sign-off
     -
   * - 27, ``count_q[w] != 2'd2`` stuck at 1 in warp 0's ``ready_stale``
     - ``rfc_sched.sv:546``
     - equivalent, proved by sign-off
     -

Mutant 8 is the survivor that release 1.0's draw left too. A bank access that
the crossbar decides in the cycle in which a core reset asserts then reaches
the SRAM one edge later, inside the reset, instead of being dropped. The
next edge loads ``enable_q`` low again, because every source of ``access`` is
then in reset. A core reset leaves every register's contents undefined
(specification, *Storage*), so no test may expect a value that the
extra access could change, and the read-data register loads only for a read
that the reset has already cleared. The change is real at the SRAM pins, which
is why sign-off's proof cannot set it aside, but nothing at the ports can show
it. We checked that the bench reaches it: a copy of the RTL with the reset term
taken out of ``enable_q`` in all four banks, and a display of every access at
an edge in reset, passes all twelve runs in the four-state simulator, and
``reset_core`` makes 12 such accesses (one a write). No new test was written.

Not covered: only the ``--seed 2`` draw was run, the default draw was not
repeated here, and the probe copy is in ``build/mutants_seed2/bank_reset_copy``
(``tools/sim_bench.sh`` with its own design description).
