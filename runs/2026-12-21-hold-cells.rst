Hold cells from the hold list
=============================

The technology set-up writes a hold list (``hold_cells.txt``: the RVT delay
cells ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``) and a list of clock-tree
cells, and the flow baseline says that hold repair and the tree use them. No
layout script read either list. Every hold repair ran with only the don't-use
list in force, which leaves every LVT and SLVT buffer open, and the tree was
given the buffers of its list but never the inverters. Release 3.1 is release
3.0 laid out again from the corrected flow.

Release 3.0's hold cells
------------------------

Release 3.0's layout was rebuilt from commit 91d0315 with ``make final
THREADS=8``. The final DEF is byte-identical to the release run's (SHA-256
61a53fd1...). ``make hold-cells`` (``checks/hold_cells.py``) lists the cells
that hold repair inserted, which the repair names ``holdN``, by master.

.. code-block:: text

   build/pnr/final.def: 5917 hold cells of 57676 standard cells (10.26%)
   master                   list  cells   share  leakage nW
   HB1xp67_ASAP7_75t_R      yes    4525  76.47%      231.52
   HB2xp67_ASAP7_75t_R      yes     900  15.21%       37.37
   HB4xp67_ASAP7_75t_R      yes     336   5.68%       13.28
   HB3xp67_ASAP7_75t_R      yes     153   2.59%        6.12
   BUFx2_ASAP7_75t_SL       no        2   0.03%       27.23
   HB1xp67_ASAP7_75t_SL     no        1   0.02%        5.11
   off the hold list: 3 cells; leakage of all hold cells at typical: 320.62 nW

The repairs chose the list's cells for nearly every insertion on their own,
because the delay cells give the most delay for their area, and three cells
ended off the list. Their instance numbers and the stage logs show where they
came from. The setup repair of the clock-tree stage makes a hold pass of its
own (89 cells, "Inserted 89 hold buffers" inside the setup repair's table),
and the same call then resizes cells for setup, and ``hold6835`` left it as a
``BUFx2`` SLVT. ``hold6963``, from the stage's first hold repair, also ended
as a ``BUFx2`` SLVT. ``hold7364`` was an RVT ``HB1xp67`` after the clock-tree
stage, and the route stage's setup repair swapped it to SLVT. The three leak
32 of the 321 nW of all hold cells.

Fix
---

``flow/hold_cells.tcl`` gives the clock-tree, route and ECO stages two steps.

* ``repair_hold`` bars every buffer and delay cell of the libraries except the
  hold list (``is_buffer`` in Liberty, 48 cells in each corner's views), calls
  the hold repair and lifts the bar, then applies the don't-use list again.
  In a session on ``4_cts.odb`` the same steps set the bar on a barred cell
  and lifted it again, and no cell came out of the database barred.
* ``hold_cells_on_list`` ends each stage's repairs. It puts every ``holdN``
  cell whose master is off the list back on the listed cell of its footprint
  (``replace_cell``, the same pins and size), and fails if the list has none.
  The hold pass inside setup repair and the setup repair's own sizing are not
  barred, because barring them would take all fast buffers and threshold
  swaps from setup repair.

The tree is built from LVT buffers alone, so ``flow/tech_setup.tcl`` no
longer writes the inverters into ``cts_cells.txt`` and ``settings.tcl``, and
the baseline says so. Synthesis ran again on the changed set-up and gave the
same netlist, and placement was byte-identical to release 3.0's.

The new layout
--------------

One layout was built from commit 4889f3a (``make final THREADS=8``, 7
minutes). The clock-tree stage inserted the same 4,018 hold cells and put 2
back; the route stage inserted 1,905 and put 1 back. The ECO stage found
nothing to repair.

.. code-block:: text

   hold_cells_on_list: 4018 hold cells, 2 put back on the hold list, worst setup slack 46.652
   hold_cells_on_list: 5923 hold cells, 1 put back on the hold list, worst setup slack 67.692
   nothing to repair: 6_eco is a copy of 5_route

   build/pnr/final.def: 5923 hold cells of 57573 standard cells (10.29%)
   master                   list  cells   share  leakage nW
   HB1xp67_ASAP7_75t_R      yes    4530  76.48%      231.77
   HB2xp67_ASAP7_75t_R      yes     901  15.21%       37.41
   HB4xp67_ASAP7_75t_R      yes     336   5.67%       13.28
   HB3xp67_ASAP7_75t_R      yes     153   2.58%        6.12
   BUFx2_ASAP7_75t_R        yes       3   0.05%        0.41
   off the hold list: 0 cells; leakage of all hold cells at typical: 288.99 nW

The clock-tree stage's timing is unchanged (setup +46.7 ps at SS, hold +14.9
ps at FF). From the route stage on the layout differs from release 3.0's. The
route stage's setup repair starts from a database in which two cells have a
different threshold voltage, and it took another course (9,238 cells resized,
5,573 of them by threshold voltage, against 11,127 and 7,584 in release 3.0).
It ended with more setup slack and more SLVT cells: 4,800 SLVT cells (8.34%)
against 2,768 (4.80%), and 6,125 LVT against 6,888. That costs 0.025 mW of
leakage at TT (0.088 against 0.063 mW, ``checks/vt_leakage.py``) and raises
idle from 9.41% to 9.59% of full load.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - hold cells, off the list
     - 5,917, 3 (2 ``BUFx2`` SLVT, 1 ``HB1xp67`` SLVT)
     - 5,923, 0
   * - leakage of the hold cells at TT
     - 320.6 nW
     - 289.0 nW
   * - setup at SS, sign-off
     - +62.1 ps (issue input to ``u_sched.ready_q[14]``)
     - +77.6 ps (``ld_drained`` to ``u_sched.drained_q``)
   * - hold at SS, TT, FF, sign-off
     - +36.5, +23.2, +13.2 ps
     - +29.7, +22.2, +13.2 ps
   * - SLVT share
     - 4.80% (2,768 of 57,676)
     - 8.34% (4,800 of 57,573)
   * - idle against full load, TT
     - 9.41% (1.1490 of 12.2128 mW)
     - 9.59% (1.1789 of 12.2904 mW)
   * - leakage of all standard cells at TT
     - 0.063 mW
     - 0.088 mW
   * - power in the full-load window at TT, SRAMs included
     - 49.29 mW
     - 49.36 mW
   * - insertion at SS, skew
     - 285.8 to 342.9 ps, 57.1 ps
     - 284.8 to 342.3 ps, 57.4 ps
   * - layer RC against extraction
     - within 3.4%
     - within 4.0% (M7 C -4.0%)

The sign-off figures of release 3.1 come from ``signoff run --only
slack,electrical`` and from the recording run below; the release run that
signs the layout off is recorded in *Release 3.1*.

Recorded figures
----------------

``signoff run signoff/breithorn_rfc.toml -j 8 --record --only
slack,power,placement,routing,size`` (8 minutes) renewed the figures that the
layout moves in ``runs/signoff.csv`` (commit 28e8412): setup 0.077561 ns,
hold 0.013153 ns, power 49.3644 mW, cell area 8,434.05 um2 and wire length
532,361 um. Endpoints, exceptions and the bench's figures stay those of
release 3.0's full recorded sign-off, which the layout does not move.

What was not checked
--------------------

* A hold cell is recognized by the repair's name. A buffer that setup repair
  inserts is not a hold cell even where it is a delay cell (123 ``HB1xp67``
  among release 3.0's buffers of setup repair), and the hold pass inside setup
  repair is held to the list only by the step at the end of the stage.
* Putting a cell back costs the setup slack that its swap had gained. The
  three cells put back here changed no stage's worst slack.
* This was the first attempt, and it met the list. No other way of holding
  setup repair's own hold pass to the list was tried.
