Hold through the Liberty views against flat timing
==================================================

The read-back of release 2.1's hand-off views (run record *Release 2.1
hand-off views and their read-back*) showed hold on six issue inputs up to
5.4 ps lower through the Liberty view than in flat timing of the routed block,
and ``issue_src_b[0]`` 1.3 ps higher at TT. The cause was not known, so the
read-back's port tolerance stood at 10 ps. This record traces both on the
release 2.1 layout and reads back the release 3.0 views.

Release 3.0
-----------

``checks/view_readback.tcl`` was run flat and through the views at SS, TT and
FF on the first 1.0 GHz layout (``final.def``, the hand-off SPEF, the written
``func`` constraints and the three Liberty views), and
``checks/view_readback_compare.py`` passed at every corner. Every interface's
worst slack agrees with flat timing within 0.3 ps after the parent's reference
shift, and every port within 0.6 ps (the largest ``csr_rdata[2]``, setup at
FF). The issue inputs agree within 0.2, 0.3 and 0.2 ps. On ``issue_warp[1]``
at SS the view's hold table, evaluated at the parent's slews, asks 179.18 ps
where flat timing needs 178.78 ps, and the parent's clock pin is 0.40 ps
earlier, so the slacks differ by 0.06 ps.

Cause on release 2.1
--------------------

On release 2.1's layout the trace reproduces the recorded figure
(``issue_warp[1]`` at SS, 120.86 ps flat and 115.46 ps through the view). The
view's table is off by a constant, so table interpolation is not the cause.
With ideal ports at set slews and the same DEF, SPEF and constraints, only the
timer was changed: the sign-off's timer needs 134.49 ps at (40 ps, 20 ps),
while the router's timer, which writes the views, and the view's own table
both give 139.81 ps. The two timers differ at one cell, ``_060533_``
(OAI22xp5), on its B1 to Y falling arc: 18.99 ps in the sign-off's timer,
which is the fastest of the kit's conditional arcs after the 0.95 derate
(19.05 ps by hand), and 14.04 ps in the router's, below every B1 arc of that
cell in the kit. The faster edge adds 0.73 ps further on and lowers the
register's hold time by 0.41 ps, 5.32 ps in all, and the port's drive model
gives the last 0.3 ps. The same cell lies on the ``issue_valid`` path at SS and
on ``issue_warp[1]`` at FF (1.96 ps at the table's grid against 2.10 ps
recorded). The view is therefore pessimistic for hold where it differs.

``issue_src_b[0]`` at TT has another cause, on which both timers agree. Its
pin net is 9.4 fF, mostly wire to a hold buffer. A Liberty pin holds it as a
lumped capacitance that the parent's driver charges, while flat timing drives
the RC net, so the parent sees the data 3.49 ps earlier and needs 4.45 ps
less, and the clock pin moves 0.33 ps: +1.29 ps, optimistic.

.. list-table::
   :header-rows: 1

   * - release
     - port
     - corner
     - flat hold (ps, with shift)
     - view hold (ps)
     - difference (ps)
     - explained by
   * - 3.0
     - ``issue_warp[1]``
     - SS, TT, FF
     - 76.72, 50.78, 35.94
     - 76.66, 50.77, 35.84
     - -0.06, -0.01, -0.10
     - tables within 0.03 ps, clock pin 0.4 ps
   * - 2.1
     - ``issue_warp[1]``
     - SS
     - 120.86
     - 115.46
     - -5.40
     - one OAI22 arc in the view's timer (5.32), port drive (0.3)
   * - 2.1
     - ``issue_warp[1]``
     - FF
     - 57.51
     - 55.41
     - -2.10
     - the same arc (1.96 at the grid)
   * - 2.1
     - ``issue_src_b[0]``
     - TT
     - 49.97
     - 51.27
     - +1.30
     - lumped pin capacitance on a long RC pin net

Rejected, each with its figure: table interpolation (within 0.04 ps on 3.0 and
0.13 ps on 2.1), the clock latency and the clock port's driver (capture clock
within 0.004 ps, clock pin within 0.4 ps), common path pessimism removal (0 ps
flat, slack unchanged with it off), the derates (0.95 and 1.05 on both sides),
the input buffer (48.12 ps on both sides) and the parent's virtual clock
(within 0.06 ps).

What changed
------------

``view_readback_compare.py`` now holds every port to 1.0 ps, as it holds
every interface's worst slack. Release 2.1's read-back fails it with 15
misses, and release 3.0's passes. The integration notes tell a parent that
times hold through the views to keep about 1.5 ps in hand on inputs, and
still advise timing the slice flat at FF.

Not run or not checked: how the router's timer picks that arc, the other
issue inputs of release 2.1 one by one (their size and sign fit the same
cell), the scan inputs (``scan_in[7]`` reads 0.5 and 0.8 ps lower at SS and TT
on 3.0), and the sign-off's own extraction, since every flat figure here uses
the hand-off SPEF. Whether any later view puts such an arc on a port's worst
hold path is left to the read-back, which now fails above 1 ps.
