Idle power by cause
===================

Idle standard-cell power passed at 14.21% of full load in the full sign-off
run, against the specification's limit of 15%. We split it by cause to see
where the 0.8 points of margin go. ``make idle-power-check`` now walks each
clock from its port through buffers and gates, sorts every cell by its place
in the clock network, and adds up the per-instance power of the same session
that gives the verdict. The verdict itself is unchanged.

The run used the routed build of commit 1f2c3bc (the main build, copied with
matching content stamps) and ``make idle-power-check THREADS=4``, which
simulated the workload on the routed netlist again. The windows are
974.347 to 3239.676 ns for full load and 3329.667 to 3829.617 ns for idle, at
TT, with every pin annotated from the dump.

How the causes are drawn
------------------------

Every sink of the free clock is a root or branch gate (the seven named in the
RTL), a gate inferred by synthesis, or a register behind no gate. A free
buffer carries its own internal power and the switching of the net it drives.
A buffer that clocks more than one kind of sink is shared out by the clock pin
capacitance below it. A gate on the free clock counts its internal power with
its kind, and its gated output net as a branch. Leakage is taken over all
standard cells, and the rest (gated branches, gated registers and logic) is
"other". The residual is the report's standard-cell total less the sum of the
causes.

Results
-------

.. code-block:: text

     cause                                       load mW   share    idle mW   share
     free clock to the root and branch gates      0.0110   0.10%     0.0105   0.09%
     free clock to the inferred gates             1.0099   8.85%     0.9051   7.93%
     ungated registers and their clock            0.6940   6.08%     0.6555   5.75%
     leakage, all standard cells                  0.0490   0.43%     0.0509   0.45%
     other                                        9.6460  84.55%     0.0000   0.00%
       gated clock branches                       1.8495  16.21%     0.0000   0.00%
       gated registers                            4.1747  36.59%     0.0000   0.00%
       logic and the rest                         3.6218  31.74%     0.0000   0.00%
     total of the standard cells                 11.4094 100.00%     1.6214  14.21%
     residual, total less the causes             -0.0006  -0.01%    -0.0006  -0.01%
     free clock of the idle window: 116 buffers (1.0395 mW), 7 root and branch gates, 323 inferred gates,
     360 ungated registers and 0 other cells
   idle power: PASS, standard cells idle 1.6214 mW against full load 11.4094 mW (14.21%), limit 15%

The residual of 0.6 uW is rounding in the report's total row, which is summed
with the SRAMs' 2 mW of leakage in it. The sum of the report's sequential,
combinational and clock rows equals the sum of the causes.

Nothing but the free clock switches in the idle window. No data net toggles
and every gate stays closed, so idle power is the free clock plus leakage.
The counts match the gated-flop check on the same netlist (360 registers behind
no gate, 7 root gates).

What it says about the margin
-----------------------------

The clock ahead of the root gates costs 0.01 mW. The seven gates sit in one
column at the clock entry, so there is nothing to shorten there.

The largest cause is the 323 leaf gates that synthesis infers straight under
the free clock (scheduler, register block and cache writeback registers). Each
costs 2.8 uW, against 1.8 uW in the specification's estimate. A gate's clock
pin is 2.2 fF, 4.6 times a register's, and the tree needs a large leaf buffer
for every ten or so of them. The 360 ungated registers cost 1.8 uW each, close
to the estimate of 2 uW. The estimate of 11% also assumed a full load of
13.91 mW, where the routed block now draws 11.41 mW.

The margin of 0.09 mW is about 32 more gates on the free clock or 50 more
ungated registers. A full-load window 5.3% lower (10.81 mW) would also fail
the limit.

In a separate session on the same database and idle dump, the free clock's
116 buffers split into 0.39 mW of internal power and 0.65 mW on their nets.
The nets hold 1.52 pF, of which 0.94 pF are sink clock pins, 0.46 pF wire
and 0.13 pF buffer inputs. The sink pins and the sinks' own power are fixed
by the netlist. The layout controls about 0.64 mW, and that part is set by
the slew that the tree aims at on every register.

A layout trial
--------------

We tried one change at that cause. The clock tree's slew aim at the registers
was raised from 37.8 to 50.4 ps, and the layout was rebuilt from the clock
tree on. The trial is not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - committed flow
     - looser slew aim
   * - clock buffers of core_clk and cfg_clk
     - 291 and 8
     - 258 and 23
   * - free clock to the inferred gates, idle
     - 0.9051 mW
     - 0.8629 mW
   * - ungated registers and their clock, idle
     - 0.6555 mW
     - 0.6417 mW
   * - leakage, idle
     - 0.0509 mW
     - 0.0316 mW
   * - idle, full load, share
     - 1.6214, 11.4094 mW, 14.21%
     - 1.5439, 11.1456 mW, 13.85%
   * - setup at SS, in the final stage's report
     - +51.4 ps
     - +19.0 ps
   * - hold at FF after routing
     - +8.3 ps
     - +4.4 ps
   * - core_clk insertion and skew at SS (own check)
     - 283.9 to 320.2 ps, 36.3 ps
     - 288.6 to 316.9 ps, 28.3 ps

Of the 0.077 mW saved in idle, only 0.058 mW came from the tree. The rest is
leakage from a different mix of threshold voltages after repair, and the full
load fell as well, so the share moved by 0.36 points. The tree still met
insertion and skew, but the trial cost 32 ps of setup and 4 ps of hold at FF,
where sign-off had 7.8 ps of hold in hand. We dropped it and made no layout
change. The cause that could move the margin is the number of gates on the
free clock, which synthesis and the RTL set.

What was not run
----------------

The trial was not signed off, and its power was measured only with the
project's own check. The sharing of a buffer by clock pin capacitance is a
convention, and its wire is not split by the sinks' distance. The split of the
free buffers into internal power, wire and pins came from the separate session
and is not part of the check. The idle window is one stretch of 450 cycles of
the workload, and the SRAMs stay outside the figures as before.
