Scan enable left free in the shift mode (trial)
===============================================

Design review R52 found that ``scan_en`` is held by case analysis in both
sign-off modes (0 in ``func``, 1 in ``shift``), so that no mode times its fall
to the scan-enable pins or the capture cycle (``scan_en`` low with
``test_mode`` high) at 100 MHz. This trial ran the planned fix on release
3.0's routed layout without changing the committed constraints: a copy of the
repository whose ``constraints/shift.sdc`` leaves ``scan_en`` free, timed by
``signoff run signoff/breithorn_rfc.toml --only timing,crossings`` with an
output folder of its own, on the layout of a release run of commit eb74033
(final DEF byte-identical to the recorded sign-off's).

The change
----------

.. code-block:: text

   -# Shift mode holds scan_en high, so every chain shifts.
   -set_case_analysis 1 [get_ports scan_en]
   +# scan_en is left free, so that this mode times the chains (scan_en high), the capture cycle
   +# (scan_en low, functional data under test_mode) and scan_en itself against its budget at 100 MHz.

Result
------

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 825 s
   PASS  parasitics   3 of 3 items passed, 1131 s
   PASS  electrical   13 of 13 items passed, 1131 s
   FAIL  slack        39 of 42 items passed, 1135 s
         fail setup/shift/SS: -2.5819 ns (at least 0), scan_en to u_csr.req_address_q[6]$_DFFE_PP_/SE; 78 of 39283 endpoints miss, by 199.7 ns in all
         fail setup/shift/TT: -2.4205 ns (at least 0), scan_en to u_csr.req_address_q[6]$_DFFE_PP_/SE; 78 of 39283 endpoints miss, by 187.1 ns in all
         fail setup/shift/FF: -2.3312 ns (at least 0), scan_en to u_csr.req_address_q[6]$_DFFE_PP_/SE; 78 of 39283 endpoints miss, by 180.3 ns in all
   PASS  corners      11 of 11 items passed, 1136 s
   ERROR exceptions   0 of 1 items passed, 4728 s
         error run: openroad had not finished after 60 minutes ...; see .../timing/func/SS/audit.log
   ERROR clocks, sdc, constrained: the same time-out

What it found:

* The 78 failing endpoints are every scan-enable pin of the ``cfg_clk``
  registers (the register port's cfg side and its acknowledge synchronizer).
  ``scan_en`` takes ``core_clk``'s budget (3 ns of the 10 ns shift period,
  ``constraints/scan.sdc``), and the register port's crossing bound of
  1.0 ns from ``core_clk`` to ``cfg_clk`` (``constraints/asynchronous.sdc``)
  then applies to these paths too: the pin is reached at 3.52 ns against a
  bound of 0.94 ns. The path itself is 0.19 ns of buffers from the port.
  The bound comes from the constraints, not from the netlist: with both
  clocks and ``scan_en`` driven by the tester, the path needs only to settle
  within a shift cycle.
* ``scan_en`` to the scan-enable pins of the ``core_clk`` registers has
  +6.45 ns at SS. Every other endpoint of the shift mode meets: the worst are
  the register port's read word (+147.9 ps against its 1.0 ns crossing bound)
  and the core reset through the test-mode bypass into the cache's dirty bits
  (+167.5 ps against its 1.0 ns bound).
* Hold does not change: +13.2 ps at FF and +36.5 ps at SS in both modes, the
  scan hops of the functional mode's worst paths, since the timer checks the
  scan inputs' hold with ``scan_en`` held too.
* The crossing check now searches the capture cycle of the shift mode and
  passes (8 items, against 6 with ``scan_en`` held).
* The timing audit (constraints, exceptions, clocks) of the functional mode,
  whose constraints the trial did not change, was cut off by sign-off's
  one-hour time-out. This run shared the machine with a release run, whose
  own audit of the same mode had also run for 46 minutes, about half way,
  when that run was stopped. The sign-off configuration has since tripled its
  time-outs (``patience = 3``).

Second trial: a bound for the cfg_clk scan enables
--------------------------------------------------

The fix needs a budget for ``scan_en`` at the ``cfg_clk`` registers that is
not the register port's crossing bound. The second trial added, at the end of
the first trial's ``constraints/shift.sdc``, a bound of one ``cfg_clk``
period, which keeps the paths bounded (the sign-off's ``constrained`` check
requires a bound on paths between clocks) and applies only in the shift mode:

.. code-block:: text

   # scan_en takes core_clk's budget and also reaches the scan enables of the cfg_clk chain. The tester
   # drives both clocks and scan_en from one source in this mode, so those paths are bounded by one
   # cfg_clk period from scan_en's budget point, in place of the register port's 1.0 ns crossing bound.
   set_max_delay $cfg_period -from [get_ports scan_en] -to [get_clocks cfg_clk]

``signoff run signoff/breithorn_rfc.toml --only slack`` on the same layout,
with an output folder of its own:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1472 s
   figures: period_ns=1 setup_slack_ns=0.062113 hold_slack_ns=0.013238

The 78 ``cfg_clk`` scan enables now have +6.56 ns at SS, the ``core_clk``
ones +6.45 ns, and the shift mode's worst setup endpoint is the register
port's read word at +147.9 ps (SS); hold is +13.2 ps at FF in both modes.
The functional mode's figures are unchanged.

What follows
------------

Only the slack check ran in the second trial: the timing audit (``sdc``,
``constrained``, ``exceptions``, ``clocks``) and the crossing check were not
run on its constraints. Adopting the change moves the shift mode's recorded
figures (setup slack by mode, the longest ``set_max_delay``, what the
exceptions cover), so it needs a full sign-off with ``--record`` and a release
run of its own. Release 3.0 keeps ``scan_en`` held in the shift mode, and
design review R52 stays open with these two trials.
