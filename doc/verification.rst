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
   * - ``make model``
     - the two Murphi models of the ordering rules pass, and each of the six
       counterexamples is found again with its rule set back
     - the counterexample replays themselves, and two runs with the planned
       swap and miss times cut by one cycle
