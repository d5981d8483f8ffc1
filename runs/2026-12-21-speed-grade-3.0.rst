Release 3.0 speed grade
=======================

Release 3.0 runs ``core_clk`` at 1.000 ns instead of 1.111 ns, at the same SS
corner with 5% OCV and 33 and 8 ps of uncertainty, with release 2.1's
function, pins and outline. This record gives release 2.1's layout timed at
1.000 ns by class, the one layout that was built for the new period, its
worst paths, VT mix, power, clock tree, stage margins and layer RC, and the
figures against releases 2.0 and 2.1. The specification's *Timing at 1.0 GHz*
holds the plan that these runs decided.

Release 2.1 at 1.000 ns
-----------------------

``make period-timing PNR_DIR=<release 2.1 build> PERIOD_SLACK_PS=20`` read
release 2.1's routed database (``6_eco``, built from the commit tagged
``v2.1``) with the 1.000 ns constraints, extracted it with the flow's rules
and sorted every setup endpoint below +20 ps into the plan's classes
(``checks/period_classes.py``). Flow timing at SS:

.. code-block:: text

   class                                     below failing  worst ps launch ps capture ps cells
   swap engine                                  21      16     -50.5     326.6      269.6    29
   idle counters of the bank gates              20      20     -49.7     314.1      279.7    32
   scheduler pick and credit                   191      18     -46.5     325.1      277.3    26
   clock-gate enables                           91      48     -38.6     328.3      244.9    28
   input ports to clock-gate enables            14      10     -37.9     327.6      236.1     9
   input ports to registers                      5       2     -35.2     327.6      277.1    12
   register port read word                       5       2     -23.8     326.4      268.0    17
   cache hit to operand registers               40       9     -20.1     331.2      268.2    19
   scheduler from the write-around queue        44      14     -18.8     332.5      277.3    26
   bank read and crossbar                      138      12     -14.2     315.6      277.2    23
   all                                         569     151

The other interfaces kept their slack: stall and wake inputs +91.1 ps,
writeback inputs +101.5 ps, operand outputs +249.6 ps, ``issue_ready``
+121.1 ps, the register port's crossing into ``core_clk`` +36.6 ps against
its one-period bound, and scan inputs +88.7 ps. The worst path runs from
``u_sched.slot_warp_q[15]`` through the demotion choice to the swap engine's
first row, 30 cells, 840 ps of cell delay and 14 ps of net delay over 116 um.
Its launch register is clocked 57 ps after its capture register, of which the
common part of the tree returns 14 ps.

The layout at 1.000 ns
----------------------

The plan's first step was to repair for the new period with the flow,
floorplan, tree settings and RTL of release 2.1 unchanged: synthesis and every
layout stage ran again with the 1.000 ns constraints (``make eco THREADS=8``,
then ``make final``), about ten minutes. No other layout was built, because
this one met every target.

.. list-table:: Setup and hold at SS by stage, flow timing, and the sign-off
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold at FF (ps)
     - notes
   * - placement
     - +42.3
     - not timed
     - ideal clocks, 53% of the core's rows
   * - clock tree
     - +46.7
     - +14.9
     - repairs aimed 30 ps (setup) and 15 ps (hold) above zero
   * - global routes, before and after repair
     - -30.0, +59.3
     - +4.0, +15.0
     - repairs aimed 45 and 15 ps above zero
   * - detailed routes
     - +63.0
     - +13.5
     - 0 router violations; global-route overflow 60 tracks, all with free
       tracks beside them
   * - ECO stage
     - +63.0
     - +13.5
     - nothing to repair, a copy of the routed database
   * - sign-off, extracted
     - +62.1
     - +13.2
     - SIGNOFF PASS, 28 checks with ``--record``

The repairs left 2,768 of the 57,676 cells SLVT (4.8%) and 6,888 LVT (11.9%),
against 1,243 and 3,073 of 58,755 in release 2.1. The shortest period at which
this layout would close at SS is 1.000 - 0.062 = 0.938 ns, derived from the
slack and not run.

Worst paths
-----------

Release 2.1 at 1.111 ns was limited by the scheduler's branch into the swap
engine and the detectors. At 1.000 ns those paths come second, and the issue
inputs into the scheduler's free-running ready flags lead:

.. list-table:: Worst setup paths at SS (sign-off)
   :header-rows: 1

   * - release 2.1, 1.111 ns
     - slack (ps)
     - release 3.0, 1.000 ns
     - slack (ps)
   * - ``u_sched.far_count_q[15]`` to ``u_swap.step_row_q[2]``
     - +78.1
     - ``issue_warp[0]`` to ``u_sched.ready_q[14]``
     - +62.1
   * - ``u_sched.head_q[57]`` to ``u_sched.op_credit_q[2]``
     - +78.1
     - ``issue_warp[0]`` to ``u_sched.count_q[31]``
     - +67.3
   * - ``u_sched.far_count_q[15]`` to ``u_idle_bank2.idle_count_q[0]``
     - +78.3
     - ``ld_drained`` to ``u_sched.drained_q``
     - +74.4
   * - ``u_sched.far_count_q[42]`` to ``u_idle_bank3.idle_count_q[0]``
     - +78.5
     - ``u_sched.slot_warp_q[2]`` to ``u_idle_bank1.enable_q``
     - +76.1

The leading path takes ``issue_warp[0]`` at 450 ps after the reference
register's arrival (327.8 ps late), through an input buffer and eleven cells
of the buffer's write decode, into a register clocked at 277.7 ps:

.. code-block:: text

                              0.4500    0.7778 ^ input external delay
     1    4.7651    0.0406    0.0179    0.7957 ^ issue_warp[0] (in)
     ...
     1    0.6617    0.0159    0.0331    1.1513 ^ _063011_/Y (OA21x2_ASAP7_75t_R)
                                        1.1513   data arrival time
                    0.0279    0.0005    1.2777 ^ u_sched.ready_q[14]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                        1.2134   data required time
                                        0.0621   slack (MET)

Hold at FF is limited by scan hops inside the write-around queue and the
banks, as in release 2.1 by those of the cache:

.. list-table:: Worst hold paths at FF (sign-off)
   :header-rows: 1

   * - release 2.1
     - slack (ps)
     - release 3.0
     - slack (ps)
   * - ``u_cache.data_q[742]`` to ``u_cache.data_q[1007]``
     - +12.3
     - ``u_wbq.data_q[1384]`` to ``u_wbq.data_q[1128]``
     - +13.2
   * - ``u_cache.wb_data_q[255]`` to ``u_cache.wb_data_q[228]``
     - +12.4
     - ``u_bank2.write_data_q[61]`` to ``u_bank2.write_data_q[59]``
     - +13.5
   * - ``u_wbq.data_q[370]`` to ``u_wbq.data_q[111]``
     - +12.5
     - ``u_cache.data_q[1868]`` to ``u_cache.data_q[70]``
     - +13.7

Flow and sign-off
-----------------

On this layout the flow's timing and the sign-off's were joined endpoint by
endpoint (67 endpoints). The sign-off reads register-to-register paths 8 to
17 ps better than the flow (mean 11.7 ps), input ports 0 to 5 ps worse (the
leading path +64.0 in the flow, +62.1 at sign-off) and outputs 39 to 57 ps
better. The two place the port budgets' reference register differently, so
the flow's port slacks carry no credit (design review R46).

VT mix and leakage
------------------

``checks/vt_leakage.py`` counts the cells of a DEF by flavour and adds up the
mean of each cell's leakage states from the typical views.

.. code-block:: text

   layout                                   flavour   cells   share  leakage mW  per cell nW
   release 2.1 final.def                    LVT        3073    5.2%      0.0060         1.96
   release 2.1 final.def                    RVT       54439   92.7%      0.0070         0.13
   release 2.1 final.def                    SLVT       1243    2.1%      0.0313        25.18
   release 2.1 final.def                    all       58755  100.0%      0.0444
   release 3.0 final.def                    LVT        6888   11.9%      0.0108         1.57
   release 3.0 final.def                    RVT       48020   83.3%      0.0063         0.13
   release 3.0 final.def                    SLVT       2768    4.8%      0.0459        16.59
   release 3.0 final.def                    all       57676  100.0%      0.0631

The 1,525 more SLVT cells cost 0.019 mW at TT, about 0.15% of full load. The
idle-power check's own leakage figure agrees (0.063 mW in the idle window).

Power at 1.0 GHz
----------------

``make idle-power-check`` on the routed block, TT, the workload's windows:

.. code-block:: text

   window          total   internal  switching    leakage  annotated
   load          12.2128     7.0296     5.1232     0.0600    100.00%
   idle           1.1490     0.6972     0.3888     0.0630    100.00%

   cause                                       load mW   share    idle mW   share
   free clock to the root and branch gates      0.0202   0.17%     0.0183   0.15%
   free clock to the inferred gates             0.3694   3.02%     0.3370   2.76%
   ungated registers and their clock            0.7615   6.24%     0.7307   5.98%
   leakage, all standard cells                  0.0606   0.50%     0.0636   0.52%
   idle power: PASS, standard cells idle 1.1490 mW against full load 12.2128 mW (9.41%), limit 10%, full load at most 12.73 mW

Idle rose from 8.59% to 9.41%. Every idle cause is clock that runs 11% faster,
while full load rose by less (10.77 to 12.21 mW, 13%, partly the new repairs'
cells), and leakage adds 0.02 mW. At this rate the 10% bar leaves about
0.07 mW, or some 3,500 more SLVT cells. The sign-off's power figure with the
SRAMs' assumed 2.2 mW each is 49.29 mW, and static IR drop is 1.45% on VDD and
1.55% on VSS against 2.5%.

Clock tree
----------

``make insertion`` (``checks/clock_tree.tcl`` at each corner):

.. code-block:: text

   clock     corner    sinks      min     mean      max         SRAMs     skew
   core_clk  slow      12403    285.8    300.7    342.9   304.5-342.9     57.1
   cfg_clk   slow         80    180.4    181.5    182.4             -      2.0
   core_clk  typical   12403    207.3    220.0    248.9   221.2-248.9     41.6
   cfg_clk   typical      80    128.4    129.4    130.6             -      2.2
   core_clk  fast      12403    162.5    175.0    195.8   174.1-195.8     33.3
   cfg_clk   fast         80     98.9    100.4    103.1             -      4.1

The latest ``core_clk`` sinks are SRAM clock pins, 7.1 ps inside the 350 ps
cap, and skew rose from 43.1 to 57.1 ps against 80 ps. The tree was built
with the same settings as release 2.1's. ``cfg_clk`` now reaches its 80
registers in 180 ps at SS, against 101 to 106 ps in release 2.1; no limit
holds its insertion, and the register port's budgets are 5 ns.

Stage margins and layer RC
--------------------------

.. code-block:: text

   signed-off WNS +62.1 ps (setup_slack_func_SS_ns in build/signoff/breithorn_rfc/report.json)
   stage    WNS ps  minus final  margin  result
   place     +42.3        -19.8    50.0  pass
   cts       +46.7        -15.4    40.0  pass
   route     +59.3         -2.8    30.0  pass

   layer     wire_um   share        R_est       R_ext     dR%      C_est     C_ext     dC%  verdict
   M2        76384.8   15.0%   2.9712e-02  2.9713e-02   -0.0%     0.1576    0.1575   +0.1%  pass
   M3       116609.4   22.9%   3.1287e-02  3.1287e-02   +0.0%     0.1452    0.1449   +0.2%  pass
   M4       101447.9   19.9%   1.8037e-02  1.8036e-02   +0.0%     0.1639    0.1647   -0.5%  pass
   M5        87595.5   17.2%   1.8993e-02  1.8993e-02   +0.0%     0.1564    0.1580   -1.1%  pass
   M6        83832.9   16.5%   1.1879e-02  1.1879e-02   +0.0%     0.1775    0.1777   -0.1%  pass
   M7        43625.4    8.6%   1.2509e-02  1.2510e-02   -0.0%     0.1743    0.1805   -3.4%  pass

The margins are 5, 4 and 3% of the 1.000 ns period. Every stage reads below
the signed-off WNS, as in release 2.0 (-19.3, -5.1 and -16.3 ps).

The 900 MHz grade
-----------------

The same layout was timed at 1.111 ns with the flow's timing (``make
period-timing SDC=<func.sdc with core_period 1111> PERIOD_DB=6_final``): the
worst setup endpoint is +80.5 ps, a ``scan_en`` input whose budget is 30% of
the period and so grows with it, and every ``core_clk`` interface gains about
111 ps (issue inputs +175.0 ps, stall and wake +190.4 ps, operand outputs
+360.3 ps). Hold does not depend on the period. The release 3.0 slice
therefore also serves the 900 MHz grade; this is the flow's timing, not a
sign-off run at 1.111 ns.

Against releases 2.0 and 2.1
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - release 3.0
   * - ``core_clk``
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
   * - setup at SS, sign-off
     - +78.1 ps
     - +78.1 ps
     - +62.1 ps
   * - hold at FF, sign-off
     - +12.3 ps
     - +12.3 ps
     - +13.2 ps
   * - shortest period at SS
     - 1.033 ns
     - 1.033 ns
     - 0.938 ns
   * - insertion at SS, skew
     - 284.6 to 327.3 ps, 42.7 ps
     - 284.7 to 327.8 ps, 43.1 ps
     - 285.8 to 342.9 ps, 57.1 ps
   * - synthesized cells (sign-off)
     - 47,138
     - 45,707 (patched RTL)
     - 46,599
   * - placed cells, SLVT share
     - 58,755, 2.1%
     - 58,755, 2.1%
     - 57,676, 4.8%
   * - full load, idle share (TT)
     - 10.77 mW, 8.59%
     - 10.77 mW, 8.59%
     - 12.21 mW, 9.41%
   * - leakage at TT
     - 0.044 mW
     - 0.044 mW
     - 0.063 mW
   * - static IR drop, VDD and VSS
     - 1.14%, 1.41%
     - 1.14%, 1.41%
     - 1.45%, 1.55%
   * - wire length
     - 512,509 um
     - release 2.0's and 417 um
     - 533,777 um

Not run or not checked
----------------------

* Only one layout was built. Useful skew, RTL restructuring and floorplan
  changes (steps 2 to 4 of the plan) were not tried, and their gains are not
  known.
* The shortest period and the 900 MHz grade are read from slack and from the
  flow's timing, not from sign-off runs at those periods.
* ``scan_en``'s fall to the scan-enable pins is timed in no mode (design
  review R52); the shift mode still holds it at 1.
* The SRAM figures rest on the placeholder views, typical timing only, and
  are estimates.
