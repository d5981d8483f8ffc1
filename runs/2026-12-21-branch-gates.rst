Branch gates for idle power
===========================

Release 1.1 drew 1.64 mW of standard-cell power in idle against 11.46 mW at
full load (14.34%, TT, the workload's windows). In idle only the free clock
and leakage draw power, and most of it fed the 323 leaf gates that synthesis
put straight under the free clock. Release 2.0 puts the scheduler's slot,
scoreboard and decision state, the register block's masks and read word, and
the writeback's second stage behind three branch gates at the clock entry
(specification, *Clock gating and idle*), and lets one inferred gate take up
to 20 register bits. This record gives the three layouts that led to the
release layout, and the idle power by cause before and after.

Every layout here was built from synthesis through the ECO stage and the
final views with ``make final THREADS=8``, timed with ``signoff run --only
slack`` (with electrical, size, structure, equivalence and crossings on the
last), and measured with ``make idle-power-check``.

Layouts
-------

Layout A has the RTL of commit 2646b7f, the three gates in the clock-entry
column and the hold aims raised from 5 to 15 ps, in the ECO stage too.
Layout B adds the 20-bit limit per gate (9db1448) and lets the ECO stage
repair hold only below 10 ps. Layout C adds the spare cells and the setup aims
of 30 ps behind the tree and 45 ps on global routes (d0487b4, 65660fa).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - A
     - B
     - C
   * - leaf gates on the free clocks
     - 323
     - 96
     - 55
     - 55
   * - setup at SS, sign-off (ps)
     - +7.1
     - +50.2
     - +46.5
     - +78.1
   * - hold at FF, sign-off (ps)
     - +7.8
     - +16.1
     - +11.6
     - +12.3
   * - setup at SS after routing, flow's own (ps)
     -
     - +37.8
     - +24.5
     - +60.6
   * - hold buffers added by the ECO stage
     - 0
     - 1,512
     - 0
     - 0
   * - idle, full load (mW, TT)
     - 1.64, 11.46
     - 1.133, 11.545
     - 0.936, 10.795
     - 0.924, 10.766
   * - idle share
     - 14.34%
     - 9.82%
     - 8.67%
     - 8.59%
   * - core_clk insertion, skew (ps, SS)
     - 284.0 to 320.4, 36.4
     - 277.5 to 324.5, 47.0
     - not measured
     - 284.6 to 327.3, 42.7

Layout A met the idle target by 0.18 points, but its full load rose to
11.545 mW, above release 1.1's. The ECO stage had found hold at FF 2.2 ps
short of the 15 ps aim on extracted wires and added 1,512 hold buffers over
the block for 4.5 ps. Since the release target is +10 ps, the ECO stage now
repairs hold only below 10 ps. Of the 96 leaf gates left on the free clocks,
64 clocked the instruction buffer entries, two gates for each 20-bit entry,
because synthesis sized each gate for about ten flops. With at most 20 bits
behind one gate, one gate takes a whole entry, and the free leaf gates fell
to 55. Full load fell as well, to 10.795 mW, because the design's inferred
gates fell from 1,031 to 716.

Layout B lost setup, to +46.5 ps. Its worst path ran from the scheduler's
slot warp through the demotion decision to an idle detector's counter, 36
logic levels, and ended on a hold buffer at the counter's input. The
scheduler's registers now launch behind two gate levels, about 45 ps after
the free-running detectors are clocked. The flow's own timing read the
layouts 12 to 22 ps below sign-off's, and every repair aimed at 0 ps. Layout
C aims the repairs behind the tree at 30 ps and those on global routes and in
the ECO stage at 45 ps. That gave +78.1 ps at sign-off, with full load still
below release 1.1's.

Idle power by cause
-------------------

The causes are those of the record *Idle power by cause*. The before column
is release 1.0's split, which release 1.1 did not change (1.1 measured 1.64
of 11.46 mW in all).

.. code-block:: text

     cause                                   release 1.0        layout C
                                             idle mW   share    idle mW   share
     free clock to the root and branch gates  0.0105   0.09%     0.0189   0.18%
     free clock to the inferred gates         0.9051   7.93%     0.2415   2.24%
     ungated registers and their clock        0.6555   5.75%     0.6212   5.77%
     leakage, all standard cells              0.0509   0.45%     0.0434   0.40%
     total of the standard cells              1.6214  14.21%     0.9244   8.59%
     full load                               11.4094            10.7661
     free clock of the idle window: 116 buffers, 7 root and branch gates, 323 inferred gates,
       360 ungated registers (release 1.0); 64 buffers, 10 root and branch gates, 55 inferred
       gates, 360 ungated registers (layout C)
   idle power: PASS, standard cells idle 0.9244 mW against full load 10.7661 mW (8.59%), limit 10%,
     full load at most 11.46 mW

The 55 free leaf gates cost 4.4 uW each, against 2.8 uW in release 1.0,
because the free tree still spans the die to reach them, as review item R36
predicted. For 96 gates the specification's range was 1.00 to 1.11 mW, and
layout A measured 1.133 mW, 2% above its top. The flops behind no gate are
left as they were, for the reasons the specification gives.

What each cause got:

* Leaf gates on the free clock: three branch gates, whose enables start at
  flops only, took 227 gates off the free clock. Registers that load from an
  input port in the same cycle (the instruction buffers and heads, the
  writeback capture registers, the captured stall and wake warps) stay on
  leaf gates, so no port reaches an enable near the clock root.
* Fewer and larger enable groups: at most 20 bits behind a gate halved the
  gates on the instruction buffers, the largest group left on the free clock.
* Gates for the registers behind none: not done. They are reset through their
  enables, registered copies read every cycle, or the idle detectors.
* Placement of the branch gates: in the column at the clock entry with the
  root gates, where the tree has nothing ahead of them. Insertion rose from
  320.4 to 327.3 ps and skew from 36.4 to 42.7 ps.

What was not run
----------------

The idle window is one stretch of the workload, and the SRAMs stay outside
the figures as before. Layout B's clock tree was not measured. The figures of
the release layout are those of the release run, which rebuilds layout C from
its commit.
