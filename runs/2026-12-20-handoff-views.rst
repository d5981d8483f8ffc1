Hand-off views and their read-back
==================================

``make handoff THREADS=4`` built the hand-off folder from the routed database
of commit 1f2c3bc, whose layout stages had run in another build folder and
were copied in. Only the final stage ran again, because it now also saves the
database that the timing views read (``6_final.odb``). Its DEF came out
byte-identical to the copied one. The final stage, the GDS merge, three
Liberty views and two mode constraints took 12 minutes, most of it in the two
constraint sessions, which load all three corners to choose the reference
registers.

The first call stopped at the stage margins, as it should without a sign-off
report:

.. code-block:: text

   handoff: no sign-off report build/signoff/breithorn_rfc/report.json, which the stage margins need: run make signoff first

``signoff run --only slack`` then gave setup +66.6 ps at SS and hold +7.8 ps
at FF (SIGNOFF PARTIAL, 42 of 42 slack items), the figures of the last full
sign-off, and ``make handoff`` completed with the stage margins at
+2.2, -27.4 and -23.4 ps against 56, 44 and 33 ps. The full sign-off was not
run for this record, so the manifest of this folder quotes a partial verdict.

The final stage and everything after it were then built again from the
committed scripts (commit 0114806). Every view came out byte-identical but the
GDS, whose records carry their time of writing. The stage margins refused the
older sign-off report, since the final DEF had been written again, and passed
after a new ``--only slack`` run with the same figures. The manifest then gave
that commit and a clean tree for every view, and "not recorded" for the
technology lists, which came from the copied build.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - size
     - check made here
   * - ``breithorn_rfc.gds``
     - 102 MB
     - one top cell, and 16 instances of an empty ``fakeram7_128x64``
   * - ``breithorn_rfc.lef``, ``.v``
     - 1.3 MB, 7.0 MB
     - 980 signal pins, the same in the LEF, the netlist and each Liberty view
   * - ``breithorn_rfc.spef``
     - 80 MB
     - read by every flat run below
   * - ``breithorn_rfc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 2.5 MB each
     - read back in a parent, below
   * - ``breithorn_rfc_func.sdc``, ``_shift.sdc``
     - 0.4 MB each
     - both read in plain OpenSTA at FF from an unrelated folder, with no
       error or warning
   * - ``tech/``, ``stage_margins.txt``, ``manifest.rst``
     - small
     - the manifest is valid reStructuredText

The first written constraints named the slow library in all 382 driving
cells, which OpenSTA can't find at another corner:

.. code-block:: text

   [ERROR STA-0115] library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.
   Error: breithorn_rfc_func.sdc, 2969 STA-0115

The script now names the cell alone, as the source constraints do. The copy
into the hand-off folder refuses a file that sources another, names a path or
names a library. It failed on ``constraints/func.sdc`` itself (four
``source`` lines) and on a written file with one ``-library`` put back, and
passed on the written files.

Read-back in a parent
---------------------

A parent module (``rfc_parent``, written for this run in a scratch folder
under ``build/`` and not committed) holds one ``breithorn_rfc`` and passes
every port through. It was linked from the technology LEF, the block's LEF
and one corner's Liberty view at a time. Its constraints are the written
``func`` constraints with each reference pin replaced by a virtual clock whose
early and late latency are that register's arrival in the flat run at the same
corner (``u_cache.data_q[2688]``: 270.6 and 325.2 ps at SS, 198.3 and 236.5 at
TT, 158.3 and 188.4 at FF). Drivers, loads, uncertainty and the derates are
those of the block's own constraints.

The flat figures come from OpenROAD on ``final.def`` with the hand-off SPEF
and ``constraints/func.sdc``, one session for each corner, as sign-off reads
them. Each figure is the worst slack from the inputs or to the outputs of one
interface, in ps.

.. list-table::
   :header-rows: 1

   * - ports, check
     - SS flat
     - SS parent
     - TT flat
     - TT parent
     - FF flat
     - FF parent
   * - issue, setup
     - 55.2
     - 55.2
     - 240.3
     - 240.7
     - 341.0
     - 340.5
   * - issue, hold
     - 36.6
     - 36.5
     - 24.6
     - 24.8
     - 15.6
     - 15.3
   * - load events, setup
     - 197.2
     - 197.1
     - 287.8
     - 288.3
     - 336.8
     - 336.4
   * - load events, hold
     - 65.3
     - 65.2
     - 36.6
     - 36.7
     - 20.7
     - 20.3
   * - writeback, setup
     - 206.9
     - 206.9
     - 325.4
     - 325.9
     - 387.0
     - 386.5
   * - writeback, hold
     - 78.0
     - 77.9
     - 42.7
     - 42.7
     - 24.9
     - 24.5
   * - register port in, setup
     - 4676.1
     - 4676.4
     - 4775.4
     - 4775.4
     - 4827.5
     - 4827.2
   * - register port in, hold
     - 29.2
     - 29.1
     - 16.6
     - 16.5
     - 9.5
     - 9.7
   * - ``issue_ready``, setup
     - 398.5
     - 344.0
     - 480.0
     - 441.3
     - 525.8
     - 496.0
   * - ``issue_ready``, hold
     - 160.2
     - 105.5
     - 102.2
     - 63.6
     - 68.6
     - 38.6
   * - operands, setup
     - 361.9
     - 307.1
     - 478.6
     - 439.8
     - 542.2
     - 512.5
   * - operands, hold
     - 102.4
     - 47.7
     - 64.9
     - 26.5
     - 42.7
     - 12.8
   * - register port out, setup
     - 4669.8
     - 4650.4
     - 4778.0
     - 4764.0
     - 4837.3
     - 4827.0
   * - register port out, hold
     - 167.6
     - 163.1
     - 111.2
     - 97.1
     - 77.7
     - 66.8

The inputs agree within 0.5 ps. Part of that is the reference register: a
session at one corner picks its own (``data_q[186]`` at SS, ``data_q[1109]``
at TT, ``data_q[1597]`` at FF), while the written file fixes the one nearest
the mean at all three. Flat runs with the written constraints moved the
inputs by up to 0.6 ps and the outputs by up to 0.5 ps.

The outputs read tighter in the parent by the spread between the reference
register's late and early arrival, to within 0.5 ps (54.6 ps at SS, 38.2 at
TT, 30.1 at FF, and 19.2 ps at SS on ``cfg_clk``). OpenSTA takes a reference pin's
arrival on the path's own side, so the flat run counts an output's setup
budget from the late arrival and its hold budget from the early one, where a
virtual clock is captured early for setup and late for hold. With the virtual
clocks of the outputs given the flat run's sides, every output in the parent
came within 0.5 ps of flat at every corner:

.. code-block:: text

   SS             flat    parent   derates   same sides
   opnd      max  362.1    338.2     307.1        361.7
   opnd      min  102.5     67.8      47.7        102.3
   issue     max   55.0     57.1      55.2         55.2
   issue     min   36.5     38.4      36.5         36.5

(flat with the written constraints; the parent without derates, with the
block's derates, and with the derates and the flat run's sides.)

Without the derates in the parent the inputs read 0.6 to 2.2 ps better,
because the parent's own input and clock drivers are not derated, and the
outputs move by about 5% of the clock-to-output delay. The Liberty views carry the derates in their
setup and hold arcs but not in their clock-to-output arcs as OpenSTA reads
them. Each output arc has a copy of early times under ``sdf_cond``, which
neither OpenSTA nor the layout tool used for the early side. From the clock pin to the port, the late operand arc at SS read 597.2 ps
against 626.5 ps flat (626.5 / 1.05 = 596.7), and the early one 379.6 ps
against 360.5 ps (360.5 / 0.95 = 379.5). The derates of the
block's constraints in the parent mend both and leave the check arcs as they
are. The integration notes now say so.

The resets do not compare. The flat bound of 1,111 ps ends where the
functional mode's case analysis stops the reset (``core_rst_n`` at an AND2,
1018.0 ps of slack at SS), while the views hold a setup arc against the clock
with the internal clock latency inside it, which the parent's bound without
clock latency can't take out (1161.9 ps of slack at SS on ``cfg_rst_n`` and
1303.3 on ``core_rst_n``). Scan ports compare
as the other inputs do. ``scan_out`` is constant in the functional mode.

Clock insertion delay
---------------------

Insertion on ``core_clk`` from the flat runs, over 12,403 sinks (registers and
the 16 SRAM clock pins, clock gates left out), each the mean of its early and
late arrival, with the constraints' BUFx2 on the clock pin:

.. list-table::
   :header-rows: 1

   * - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - SRAMs (ps)
     - BUFx2 at the pin (ps)
   * - SS
     - 283.9
     - 297.9
     - 320.2
     - 306.7 to 320.2
     - 20.6 early, 24.7 late
   * - TT
     - 207.0
     - 217.6
     - 234.1
     - 222.5 to 234.1
     - 13.4 early, 16.1 late
   * - FF
     - 164.0
     - 173.2
     - 185.9
     - 174.3 to 185.9
     - 9.6 early, 11.5 late

The SS figures equal those of ``make clock-tree-check``. ``cfg_clk`` reaches
80 registers in 114.0 to 121.2 ps at SS, 82.4 to 87.8 at TT and 64.9 to 69.0 at
FF.

What was not run
----------------

* The full sign-off was not run for this record, and the GDS was not checked
  by DRC or LVS here. KLayout's comparison found its layout equal to the
  copied build's GDS.
* The ``shift`` constraints were read but not timed in a parent, and the views
  are of the functional mode only.
* The parent uses the flat run's reference arrivals, so it checks the views
  against the flat block and not a real sub-core's clock tree.
* The flat figures use the hand-off SPEF, not sign-off's own extraction,
  though the worst slacks agree with sign-off's (+66.6 ps setup at SS, +7.8 ps
  hold at FF over the whole block).
