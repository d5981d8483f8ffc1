Release 2.1 STATUS ECO
======================

Release 2.1 reports four more clock gates in ``STATUS``: the write-around
queue's root gate and the cache, scheduler and writeback branch gates in bits
26 to 29 (interface, *Register port*). The change is a metal-only ECO on the
routed release 2.0 database. Every cell, fill included, keeps its master and
place, and the new logic is nine of the spare cells that release 2.0 placed.

The patch ``eco/status_gates.patch`` widens the status word from 26 to 30 bits
in ``rfc_csr`` and ``breithorn_rfc``, and adds the model and bench hunks (run
``registers`` ends with the directed ``status_gates`` checks). The locked RTL,
model and bench stay as they are, so ``make`` still builds release 2.0, and the
ECO works on a copy of its signed-off database. The figures below are from the
ECO's recording run, ``signoff run signoff/breithorn_rfc_eco2.toml -j 8
--record`` on the build of commit 922b0b7, whose ECO inputs later commits leave
unchanged. The release run of both configurations is recorded in *Release 2.1*.

Logic
-----

In the routed netlist each read-word bit is ``D`` of a register on a leaf
gate that opens for the access, so the new bits need only
``D' = D | (select & enable)``, one AO22 with both A inputs on the old ``D``.
The read select of ``STATUS`` already exists: in the D cone of each of bits 21
to 25 an OAI cell ORs the bit's detector enable with the inverted select
(``net1253``), whose inverter is fed by the select itself (``_029616_``). The
script finds it that way and stops if the five bits disagree or a bit's
detector meets no such net (seen with banks 0 and 1 swapped in its list). The
gate enables are the nets on each gate's ``ENA`` pin.

The RTL part of the patch is two lines of ``breithorn_rfc`` and two of
``rfc_csr``:

.. code-block:: text

   -    .status_word    ({swap_open, bank_open, pending_count, active_warps}),
   +    .status_word    ({wb_enable, sched_enable, cache_enable, queue_enable, swap_open, bank_open, pending_count,
   +                      active_warps}),

   -  input  logic [25:0] status_word,
   +  input  logic [29:0] status_word,
   -      read_value = {6'd0, status_word};
   +      read_value = {2'd0, status_word};

.. list-table:: Spare cells used (origin in um)
   :header-rows: 1

   * - spare cell
     - origin
     - use
     - inputs
     - output
   * - ``spare_west_5_buf2`` (BUFx2)
     - 9.666, 143.640
     - read select
     - ``_029616_``
     - ``eco_status_select``
   * - ``spare_gates_0_buf0`` (BUFx2)
     - 3.672, 109.080
     - ``u_gate_queue`` enable
     - ``_017172_``
     - ``eco_status_gate26``
   * - ``spare_gates_1_buf0`` (BUFx2)
     - 3.780, 110.700
     - ``u_gate_cache`` enable
     - ``_017147_``
     - ``eco_status_gate27``
   * - ``spare_gates_1_buf3`` (BUFx2)
     - 2.268, 111.510
     - ``u_gate_sched`` enable
     - ``_017141_``
     - ``eco_status_gate28``
   * - ``spare_gates_1_buf1`` (BUFx2)
     - 3.996, 110.430
     - ``u_gate_wb`` enable
     - ``_017152_``
     - ``eco_status_gate29``
   * - ``spare_west_5_mux`` (AO22x1)
     - 7.884, 143.910
     - bit 26
     - ``_029710_``, select, gate 26
     - ``eco_status_bit26``
   * - ``spare_west_6_mux`` (AO22x1)
     - 9.990, 159.030
     - bit 27
     - ``_029721_``, select, gate 27
     - ``eco_status_bit27``
   * - ``spare_west_7_mux`` (AO22x1)
     - 10.098, 170.370
     - bit 28
     - ``_029732_``, select, gate 28
     - ``eco_status_bit28``
   * - ``spare_west_4_mux`` (AO22x1)
     - 9.774, 130.410
     - bit 29
     - ``_029743_``, select, gate 29
     - ``eco_status_bit29``

The read-word registers sit at about (5, 151) um and the gates in the column at
(2.7, 109 to 111.5) um, so each enable gets a buffer beside its gate and the
40 to 60 um wire behind that buffer. The AO22s are the nearest four, one from
each of the west groups 4 to 7. ``build/eco2/handoff/spare_cells.txt`` marks
the nine cells as used.

Wiring
------

25 nets changed. 21 are routed again: the old ``D`` nets, the select, the five
new buffer outputs and four new bit nets, and the tie nets of the five spare
groups, which lost pins. None of them had wiring above M4 (the script stops
otherwise, and did when the ECO's top layer was set to M3). The four gate
enables keep their release wiring, which reaches M7 for three of them, and
gain a branch from the gate's pin to the buffer beside it.

The router worked in a scratch copy in which every other net was fixed special
wiring and each enable kept only its gate pin and buffer: global route of 21
nets, then detailed route on M2 to M4, 417 um of wire (34 on M2, 329 on M3, 52
on M4) and 362 vias, in under a second each. The scratch copy's own rule report
lists 14 violations, all on pieces of held enable wiring that the copy had cut
from their drivers, and none on a new wire. Three faults of the splice showed on
the way and are fixed in the script:

* With the enable's wiring held over its gate, the router found no access to
  the gate's pin; the copy now leaves out the enable's shapes over the gate.
* The branch repeated the release's via on each gate pin, which the rule check
  of the spliced layout reported as three cut shorts on V1; the splice drops a
  via or wire that the release already has.
* The queue enable's branch met a release M2 wire part way along. The flow's
  extraction joined them, but sign-off's extraction, which joins wires only at
  ends and vias, left the gate's pin off the net (parasitics failed on
  ``_017172_``). The splice now cuts the release wire at that point, with the
  same shapes, and the ECO's make rule extracts the changed nets as sign-off
  does and requires each to join all of its pins (it fails on the earlier
  splice).

On the spliced layout the rule check over the ECO's area (0 to 70 um by 107 to
173 um) and the antenna check report nothing.

Masks
-----

Sign-off's frozen check against the release DEF, with V4 to M9 listed:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

The same check with M1 to M5 listed (a scratch configuration, not committed)
shows what the change needs: 23 changes on M1 and V1, 25 on M2, V2 and M3, 14
on V3 and M4, and none on V4 and M5. The change therefore needs new M1, V1, M2,
V2, M3, V3 and M4 masks, seven in all, and reuses every base layer and V4 to
M9. M1 changes only by the landing pads of new and removed V1 vias on cell
pins, since the spares' pins are on M1.

Timing
------

The flow's extraction, both corners (``eco2_timing.txt``):

.. code-block:: text

   slow     setup slack     60.5 TNS        0.0   hold slack     36.8 TNS        0.0
   fast     setup slack    334.5 TNS        0.0   hold slack     12.4 TNS        0.0

These are release 2.0's flow figures (+60.6, +36.8, +334.6 and +12.4 ps). The
new paths through the spare cells (``eco2_paths.txt``) keep wide margins:

.. list-table::
   :header-rows: 1

   * - path through
     - setup SS (ps)
     - hold FF (ps)
     - worst start
   * - scheduler enable buffer, bit 28
     - +214.3
     - +129.6
     - ``u_sched.slot_warp_q`` (setup), ``u_wbq.done_valid_q`` (hold)
   * - cache enable buffer, bit 27
     - +379.6
     - +146.9
     - ``u_cache.wb_write_q``, ``u_sched.rq_op_q``
   * - queue enable buffer, bit 26
     - +406.7
     - +150.0
     - ``core_rst_n``, ``u_wbq.state_q``
   * - writeback enable buffer, bit 29
     - +629.0
     - +116.2
     - ``u_cache.wb_valid_q``
   * - AO22s, through the old ``D``
     - +394.4 to +446.9
     - +90.6 to +107.4
     - ``u_csr.req_address_q``, ``u_csr.wset_q``

Sign-off's worst paths, release 2.0 (its recording run) against release 2.1:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 (ps)
     - release 2.1 (ps)
     - path
   * - setup, func, SS
     - +78.1
     - +78.1
     - ``u_sched.far_count_q[15]`` to ``u_swap.step_row_q[2]``
   * - hold, func, SS
     - +37.2
     - +37.3
     - 2.0: a scan hop into ``u_bank3``; 2.1: the core reset synchronizer
   * - setup, func, FF
     - +336.3
     - +335.4
     - ``issue_warp[2]`` to an inferred gate's enable
   * - hold, func, FF
     - +12.3
     - +12.3
     - scan hop ``u_cache.data_q[742]`` to ``data_q[1007]``
   * - setup, shift, SS
     - +170.3
     - +169.3
     - ``u_csr.req_address_q[2]`` to ``u_csr.read_word_q[20]``

The setup changes of about 1 ps are on paths that do not pass through the
ECO's cells. They were not traced further; the new wires in the west strip are
the only change near them.

Own checks
----------

Run one after another on the ECO's views with ``THREADS=4``, all passing: the
power sources, the pin table (982 pins and the outline), insertion 284.7 to
327.8 ps with 43.1 ps of skew at SS (release 2.0: 284.6 to 327.3 and 42.7), the
SLVT share (2.12%), gated flops (97.11%), idle power 8.59% (0.9244 of
10.7663 mW at TT), a scan shift through all 24 chains and the reset check from
an unknown start. Stage margins and the layer RC table are release 2.0's, since
the ECO has no placement, tree or global-route stage.

Not run or not covered
----------------------

* The sign-off's drc judges the windows it draws, as for release 2.0. The ECO's
  area was checked by the router's rule check in full.
* Bit 26 can read either value when ``core_rst_n`` falls within the read
  register's setup time (design review R41); no simulation here has delays.

Synthesized cell count
----------------------

The synthesis of the patched RTL, which equiv compares the ECO's netlist with,
has 45,707 cells against release 2.0's 47,138, 1,431 fewer for a four-bit
change. The ECO's own netlist is release 2.0's with nine spare cells connected,
so the figure matters only for the sign-off's size check. The difference is not
in the changed logic: the cells that feed only the register block differ by 7,
and the two syntheses are the same up to technology mapping. At mapping,
release 2.0's run built the 1,024 write-data multiplexer bits of the banks
(``u_bank0`` to ``u_bank3``, ``write_data_q``) as AOI322 cells with inverters
on their inputs, and the patched run built them as OA332 cells without, which
removes 1,564 inverters there. Cell area differs by 0.27%.

.. list-table:: Synthesized cells by class, macros aside
   :header-rows: 1

   * - class
     - release 2.0
     - patched RTL
   * - inverters
     - 7,381
     - 5,907
   * - buffers
     - 183
     - 173
   * - other logic
     - 26,379
     - 26,432
   * - flops, clock gates, ties
     - 12,467, 726, 2
     - the same
   * - all
     - 47,138
     - 45,707

The mapping choice moves with small changes of the input rather than with the
logic. Release 2.0's own RTL, synthesized again with three other seeds of the
synthesis's random choices, gave 45,615 to 45,780 cells, in the patched RTL's
range, and lost 1,575 inverters in the same cones, so release 2.0's 47,138 is
the outlier. Widening the read word with the new bits tied to 0, or renaming
one signal, left release 2.0's netlist unchanged byte for byte, and the patched
RTL with its four enables in reverse order gave 45,816. These syntheses were
run on copies of commit 04061da with the release run's technology set-up; none
was placed and routed, so how much of the difference survives the layout's
repairs is not known.

