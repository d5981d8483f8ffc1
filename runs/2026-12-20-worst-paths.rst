Worst paths of the signed-off layout
====================================

The paths below are excerpts of sign-off's own timing reports
(``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt`` and
``timing/shift/SS/setup.rpt`` in its output folder), written by
``signoff run signoff/breithorn_rfc.toml --only slack,goals -j 8`` on the final
DEF that ``make final`` builds from commit 904ab39. Its slacks equal the full
sign-off's to the tenth of a picosecond (+66.6 ps setup, +7.8 ps hold). Clock
lines are cut to the launching and capturing pins, and only the cells that
make the point are kept. The slack lines are as printed, in ns.

Setup, func at SS
-----------------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - what limits it
   * - +66.6
     - ``issue_warp[1]``
     - ``clockgate$_153/ENA``
     - port budget and the slot match
   * - +68.0
     - ``issue_warp[1]``
     - ``clockgate$_154/ENA``
     - port budget and the slot match
   * - +76.5
     - ``u_sched.far_count_q[8]``
     - ``u_idle_bank3.idle_count_q[0]/D``
     - the idle detector's condition, 33 cells deep
   * - +76.9
     - ``issue_warp[0]``
     - ``clockgate$_147/ENA``
     - port budget and the slot match
   * - +77.3
     - ``u_sched.far_count_q[8]``
     - ``u_idle_bank1.idle_count_q[3]/D``
     - the idle detector's condition

Three of the five end at the enable of a clock gate that synthesis inferred
for a slot's head-operation register in the scheduler (``u_sched.head_q``),
which loads when the issue port hands an operation to the warp in that slot. The parent drives
``issue_warp`` 450 ps after the mean clock arrival at the slice's registers,
which is the specification's input budget, so 41% of the period is gone at
the pin. Seven cells then compare the warp with the four slots and form the
gate's enable, and the gate's own setup takes 41 ps:

.. code-block:: text

                              0.4500    0.7734 ^ input external delay
     1    4.7292    0.0404    0.0177    0.7911 ^ issue_warp[1] (in)
     3    3.0857    0.0292    0.0444    0.8355 ^ input5646/Y (BUFx2_ASAP7_75t_R)
     7    6.1706    0.0969    0.0730    0.9669 ^ _051563_/Y (OR4x1_ASAP7_75t_R)
     2    3.3795    0.0416    0.0773    1.1292 ^ _052263_/Y (AND4x2_ASAP7_75t_R)
                    0.0322    0.0020    1.2093 v clockgate$_153/ENA (ICGx3_ASAP7_75t_L)
                             -0.0330    1.3169   clock uncertainty
                             -0.0410    1.2758   library setup time
                                        0.0666   slack (MET)

The other two run from the far-load count in the scheduler to the idle
counters of the bank detectors, through the comparison that decides whether a
bank may count towards idle. The path is made of small cells (most under
35 ps) and is long because of its depth, not its wires.

Both kinds are met without SLVT on most of their cells. The next step for
margin, if one is needed, is to let the repair use SLVT on these two cones
(the share is 2.9% against a cap of 28%) or to place the scheduler's slot
gates next to the west issue pins. Registering ``issue_warp`` before the
match would free the budget but changes the RTL, which is frozen.

Hold, func at FF
----------------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - what limits it
   * - +7.8
     - ``csr_wdata[26]``
     - ``u_csr.req_wdata_q[26]/D``
     - register-port input with no hold budget
   * - +8.1
     - ``u_cache.data_q[828]``
     - ``u_cache.data_q[566]/SI``
     - scan hop, output straight to the next scan input
   * - +8.3
     - ``u_cache.wb_warp_q[3]``
     - ``u_cache.wb_reg_q[4]/SI``
     - scan hop
   * - +8.6
     - ``u_cache.data_q[884]``
     - ``u_cache.data_q[373]/SI``
     - scan hop
   * - +8.6
     - ``u_cache.data_q[2605]``
     - ``u_cache.data_q[2861]/SI``
     - scan hop

The worst hold path is a register-port input. The SDC gives ``csr_wdata`` no
minimum input delay, so the data arrives one input buffer after the clock
edge at the pin, and only the insertion delay of ``cfg_clk`` (63 to 72 ps at
FF) has to be covered:

.. code-block:: text

                              0.0000    0.0630 v input external delay
     1    4.6066    0.0151    0.0064    0.0694 v csr_wdata[26] (in)
     1    3.5695    0.0136    0.0179    0.0873 v input5620/Y (BUFx2_ASAP7_75t_R)
                    0.0145    0.0012    0.0722 ^ u_csr.req_wdata_q[26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.0802   clock uncertainty
                                        0.0078   slack (MET)

The others, and most of the paths behind them, are scan hops in the cache,
where one flop's output goes straight to the next one's scan input. The
repair on global routes stops at the flow's hold margin of 5 ps, and routing
then left every such path a few picoseconds above it.

A parent that times the slice flat was seen to lose 4 to 6 ps of hold against
the block's own figure. With +7.8 ps the slice would keep 1.8 to 3.8 ps in
such a parent, so it passes, but with little to spare. The next step would be
a hold margin of about 15 ps for the register-port inputs and the scan hops,
which costs a few hundred delay cells in the cache strip and was not run.

Shift at SS
-----------

The worst shift path is the register port's crossing from ``cfg_clk`` to
``core_clk``, bounded at one ``core_clk`` period by a maximum delay. It is the
same path in both modes, and its +246.7 ps is the shift figure of the record:

.. code-block:: text

                    0.0239    0.0000    0.0000 ^ u_csr.req_address_q[2]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    22   18.3887    0.0829    0.0838    0.5502 ^ _062688_/Y (OR2x4_ASAP7_75t_R)
     2    4.5470    0.0698    0.0984    0.7737 v _062863_/Y (OR5x1_ASAP7_75t_R)
                    0.0191    0.0001    0.8414 v u_csr.read_word_q[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                              1.1110    1.1110   max_delay
                                        0.2467   slack (MET)

This is the read multiplexer of the register port, driven from the held
address. It holds a quarter of the period in hand and needs nothing. Inside
``core_clk`` the shift mode's worst path is the same slot-gate enable as in
func, with over 6 ns of slack at the slower shift clock.

What was not done
-----------------

No setting was changed for these paths. The paths come from one slack run and
were read in the reports, not timed again by another tool.
