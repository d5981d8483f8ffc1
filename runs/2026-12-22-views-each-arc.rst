Liberty views timed with each gate input alone
==============================================

Release 3.1's Liberty views failed the read-back (``make view-readback``, an
own check of ``make signoff``): through the views ``issue_warp[1]`` read
5.1 ps (TT) and 4.8 ps (FF) less hold than flat timing (run record *Release
3.1*). This record finds the cause in the step that writes the views, mends
it there, and signs release 3.1 off again with the new views. The layout is
not changed.

Layout
------

The build folder was empty at the start of the session. ``make final
THREADS=8`` on commit 71308c9 (tagged ``v3.1``) rebuilt the layout, and its
final DEF is release 3.1's, byte for byte (SHA-256
``f275edef1b7f840ca21bd753fed6ff4d33b1b0e6ded2c98be39fc8cf50055026``). Every
figure below is of that DEF and the hand-off SPEF that the final stage writes.

Cause
-----

The views are written by the router, one session a corner, on the final
database and the hand-off SPEF, with the constraints' driving cells left out.
By default the router times a gate's inputs that carry one signal as
switching together; the sign-off's timer times every arc alone. On the
``issue_warp[1]`` hold path at FF (to ``u_sched.count_q[16]``), the router's
view session gives the ``OAI22xp5`` cell ``_061091_``, B2 to Y rising,
8.82 ps with its default and 13.16 ps with each input timed alone (hold slack
of the path 25.10 against 29.81 ps in that session, whose port has no
driver). Timed flat with the port's driver, the same arc was 8.28 ps in the
router's timer and 12.62 ps in the sign-off's (run record *Release 3.1*). This
is also the arc that release 2.1's trace found faster in the router's timer
than any arc of the cell in the kit (run record *Hold through the Liberty views
against flat timing*).

Attempts
--------

1. Views written by the sign-off's timer. ``flow/timing_view.tcl`` was
   rewritten for OpenROAD, on the final DEF and the hand-off SPEF, with the
   same constraints and the driving cells left out, and its
   ``write_timing_model`` wrote the three views. The read-back failed with
   5,598 misses: at SS the inputs read 15 to 29 ps more setup and hold slack
   through the views than flat, and the outputs up to 13 ps less setup and
   37 ps more hold. Its view has one clock-to-output table an arc (574 groups)
   where the router's has an early and a late one (1,148), and no minimum
   period or pulse width. Rejected, and not committed.
2. The router with each gate input timed alone. The tool layer's hook
   (``tools/view_timing.tcl``, ``VIEW_TIMING_HOOK``) sets it in the view
   session just before the view is written; ``flow/timing_view.tcl`` sources
   it (commits 26f1e26 and 7ba44f7). The read-back passed at SS, TT and FF.
   Nothing else changed: no margin, no case for a port, the check's 1.0 ps
   bar as it was.

Read-back before and after
--------------------------

Both sets of views were read back against the same flat timing of the same
DEF, SPEF and written constraints. The deviation is the parent's slack minus
flat slack and the reference shift.

.. list-table::
   :header-rows: 1

   * - corner
     - largest port deviation, release 3.1 views (router default)
     - largest port deviation, views with each input alone
     - ``issue_warp[1]`` hold, before and after
   * - SS
     - -0.9 ps (``issue_warp[1]``, hold)
     - -0.7 ps (``csr_rdata[17]``, setup)
     - -0.9, -0.0 ps
   * - TT
     - -5.1 ps (``issue_warp[1]``, hold)
     - -0.7 ps (``csr_rdata[24]``, setup)
     - -5.1, 0.0 ps
   * - FF
     - -4.8 ps (``issue_warp[1]``, hold)
     - -0.7 ps (``csr_rdata[16]``, setup)
     - -4.8, -0.1 ps

Before: ``view read-back: FAIL, 2 misses``. After: ``view read-back: PASS at
SS, TT, FF, every worst slack within 1.0 ps of flat plus shift, every port
within 1.0 ps``. Of the 980 ports, three moved by more than 0.1 ps, each
toward flat timing and each on hold: ``issue_warp[1]``, ``issue_src_a[4]``
(-0.68 to +0.06 ps at SS, -0.50 to -0.07 ps at TT) and ``issue_src_b[3]``
(-0.29 to +0.01 ps at TT).

Release run
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean checkout of
commit 7ba44f7 with an empty build folder, from 02:13 to 03:35, with no other
job on the machine during the sign-off. Synthesis through the GDS took 6
minutes, the hand-off views and mode constraints until 02:25, the sign-off
until 03:10 and the own checks and hand-off 25 minutes. Its final DEF is
release 3.1's (SHA-256 ``f275edef...``), and its three Liberty views equal
those written in this session, byte for byte.

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS breithorn_rfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   power-sources-check        PASS
   pin-table-check            PASS
   clock-tree-check           PASS
   layer-rc-check             PASS
   slvt-share-check           PASS
   stage-margins              PASS
   gated-flops-check          PASS
   idle-power-check           PASS
   scan-shift-check           PASS
   reset-x-check              PASS
   insertion                  PASS
   view-readback              PASS
   handoff-3.1                PASS

``make signoff`` exited 0. Every figure equalled the record (29 of 29) and
release 3.1's first release run: setup +77.6 ps at SS, hold +13.2 ps at FF,
49.36 mW, idle 1.1789 of 12.2904 mW (9.59%), SLVT 8.34%, 12,107 of 12,467
flops gated, every layer within 4.0%, stage margins -35.3, -30.9 and -9.9 ps.
The read-back's report equals the one in the table above, line for line. The
lock check is not applicable in a checkout that has no locked copy beside it;
``signoff lock`` in the working checkout, on the same committed files, passed.

What was not run
----------------

* The router's flow stages keep its default, inputs of one signal timed
  together, so the layout's own timing and repairs still differ from the
  sign-off's on such gates; the views no longer do.
* ``issue_src_b[0]``'s lumped pin load (release 2.1, +1.3 ps at TT) is a
  property of any Liberty view and was not looked at again; it is within the
  bar on release 3.1.
