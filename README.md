# Breithorn-RFC

Breithorn-RFC is one 8-lane register-file slice of a GPU shader sub-core. It
holds 16 resident warps of 32 registers of 256 bits, keeps four warps active
with a two-level, gating-aware scheduler, serves operands from a flop register
cache backed by four SRAM banks (sixteen `fakeram7_128x64`), and swaps working
sets in and out as warps stall on far loads. It is built flat in ASAP7 for
900 MHz at the SS corner (0.63 V, 100 C).

<img src="doc/layout.png" alt="routed layout" width="210">

The picture shows the routed release 1.0 block (`make picture`), which release 1.1 keeps but for
under 3% of its cells: the west strip with the
scheduler, register port and root clock gates, two columns of eight macros
grouped by lane pair, the channel with the bank registers and crossbar, and
the cache strip on the east edge.

**Main builds release 1.1's function from its RTL, on the way to release 2.0.** Release 1.1 was
release 1.0 with one functional ECO on the routed database: due demotions are served round-robin
from the slot after the swap engine's last decision, so a due demotion waits at most 51 cycles
(the specification's scheduler section derives the bound). That change is now part of the RTL
(`rtl/rfc_sched.sv`), the bench and model check it, and the layout is built from the RTL through
every stage. The ECO's patch and scripts are retired from main. Release 2.0 is in progress and
none of its figures are signed off yet. The table gives the two signed-off releases, each from its
release run: release 1.0 from commit af820bc (`runs/2026-12-20-release.rst`, tag `v1.0`) and
release 1.1 from commit 39f20e6 (`runs/2026-12-20-release-1.1.rst`, tag `v1.1`). Either is rebuilt
by checking out its tag and running `make signoff THREADS=8 SIGNOFF_ARGS=--release` there.

| target | limit | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks | SIGNOFF PASS with `--release`, 30 checks, frozen against 1.0 | `signoff run` |
| core_clk at SS, setup | 1,111 ps, 5% OCV, 33 ps uncertainty | +66.6 ps WNS, extracted | +7.1 ps | sign-off slack |
| hold, every corner | not negative | +7.8 ps at FF | +7.8 ps at FF | sign-off slack |
| outline | at most 27,400 um2 | 123.12 x 222.48 um, 27,392 um2 | the same | sign-off goals, frozen |
| longest wait of a due demotion (`bench_max_demotion_wait`) | 1.1: at most 51 cycles | 183 | 34 | bench, all runs |
| hit throughput (`bench_hit_ipc`) | at least 1.0 | 1.0 | 1.0 | bench run `workload` |
| swap of 4 dirty + 4 live (`bench_max_swap_cycles`) | at most 12 | 9 | 9 | bench, all runs |
| miss (`bench_max_miss_cycles`) | at most 5 | 5 | 5 | bench, all runs |
| uncached-destination rate | 4/(7+L) | 0.4487 at L = 2 | 0.4487 | bench run `uncached` |
| cells | about 50,000, ceiling 100,000 | 46,076 after synthesis, 55,246 placed | 46,054 synthesized for the patch, 56,653 placed | sign-off size |
| utilization | 48% | 47.9% of the core at the floorplan, 55% routed | 55.5% routed | floorplan check, sign-off |
| scan chains | at most 600 flops, one clock each | 24 chains of 78 to 539, every chain shifts | the same chains, every chain shifts | floorplan and scan shift checks |
| insertion delay, skew | 350 ps, 80 ps, macros included | 283.9 to 320.2 ps, 36.3 ps | 284.0 to 320.4 ps, 36.4 ps | clock-tree check |
| SLVT share | at most 28% | 2.9% | 4.3% | `checks/slvt_share.py` |
| gated flops | at least 90% | 97.1% | 97.1% | `checks/gated_flops.py` |
| idle power | at most 15% of full load | 14.21% (1.62 of 11.41 mW at TT) | 14.34% (1.64 of 11.46 mW) | idle-power check |
| static IR drop | 2.5% per rail | 1.67% | 1.67% | sign-off ir |
| layer RC against extraction | within 5% | within 4.5% on M2 to M7 | release 1.0's, see below | `checks/layer_rc_table.tcl` |
| stage setup margins | 56, 44 and 33 ps | +2.2, -27.4 and -23.4 ps | release 1.0's, see below | `checks/stage_margins.py` |
| reset from an unknown start | no control output unknown | none | none | reset check |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 19 of 20; 100% lines, 99.75% branches | the same, on the patched copy | sign-off |

In release 1.1 the ECO's configuration (in the `v1.1` commit) held the layout to release 1.0's
ports, pins, pin order, outline, placement and clock tree, and its stage margins and layer RC fit
were release 1.0's, since the ECO went through none of those stages.

Listed and open at release 1.1, none of them a failing check (`doc/verification.rst`, the run
records and the integration notes):

* Setup at SS has 7.1 ps in hand in release 1.1, against 66.6 in release 1.0. The round-robin
  choice lengthens the path from the due flags through the decided slot's first step to the bank
  wakes, and the ECO stage repairs only to a margin of 0 ps (`runs/2026-12-20-eco1-layout.rst`).
* Hold at FF has 7.8 ps in hand at the block level in both releases. A parent that times the
  slice flat was seen to lose 4 to 6 ps, which would leave 1.8 to 3.8 ps.
* Idle power passes by 0.66 points in release 1.1 (0.79 in 1.0). It is all free clock and
  leakage, mostly the 323 leaf gates that synthesis puts on the free clock.
* M7's capacitance estimate sits 4.5% from extraction, against 5%.
* The wait bound of 51 cycles holds while no fill waits for the cache write port; each such cycle
  adds one. The bench checks every wait against 51 plus those cycles, and the sign-off goal holds
  the longest wait to 51, so a run with heavy writeback pressure could pass the bench and miss the
  goal. No test builds the worst case (34 cycles measured).
* The changed registers of the ECO are found by random simulation, not by proof; the sign-off's
  equivalence checks prove the result. The team's equivalence checker gave no answer on the
  patched netlist within 25 minutes.
* One mutant of the default draw survives, and it is equivalent. The second draw (`--seed 2`)
  catches 28 of 30 and 19 of 20 in release 1.0, with one more equivalent survivor and two that the
  ports cannot show; it was not run on the patched copy.
* The control model's cycle timing follows rules settled from the RTL, so it is not an
  independent statement of intent.
* The SRAMs are the kit's placeholders: typical timing only, assumed power, and empty cells in the
  GDS. drc is judged on the 60 windows that sign-off draws.

The integration notes (`doc/integration.rst`) tell the sub-core how to place, connect, time and
power the slice from the hand-off views, and the flow baseline for the other shader blocks is
`doc/baseline.rst`. Release 1.0 (tag `v1.0`) came from the release run of af820bc
(`runs/2026-12-20-release.rst`).

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench with its coverage and mutants through the sign-off
command, the bench in the four-state simulator, then the flow through placement with its stage checks,
the floorplan and scan check, the equivalence of the placed netlist with the
RTL, and the sign-off's early checks on the placed DEF. It takes about 10
minutes.

`make signoff` builds everything from the committed files (synthesis, the
layout stages, the ECO stage on the routed database, the GDS and the hand-off
views) and then signs the block off, followed by the project's own checks:
the power sources against the grid, insertion and skew with the macros'
clock pins, the per-layer RC table against extraction, the stage margins, the
SLVT share, the gated-flop share, idle against full-load power, a scan shift
through every chain and a four-state reset simulation, and last completes the
hand-off folder. A sign-off run takes about 25 GB at its peak and, for release
1.0, 75 minutes from a clean checkout with `THREADS=8`. The block is flat, so
its sign-off timing is its flat timing. Other targets: `make synth`,
`make place`, `make eco` (the ECO stage, which repairs the routed database
where extracted timing or a limit misses, and otherwise passes it on
unchanged), `make final`, `make handoff` (into `build/handoff`, which chip
integration takes: GDS, LEF, netlist, SPEF, Liberty for each corner, SDC for
each mode, the technology lists, the stage margins and a manifest of their
commits; it needs a sign-off report of the same layout), `make picture` and
`make model` (the two Murphi models, outside CI).

Everything builds under `build/`, from the committed files and the installed
tools.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence tools,
which `tools/` names and describes (`tools/README.rst`). Open tools do the
rest: OpenROAD and Verilator, Tcl 8.6 and Python 3, KLayout for the GDS,
ImageMagick's `convert` for the picture, and rumur for `make model`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7` as installed.

## Contents

| folder | what |
|---|---|
| `doc/` | the specification, interface, ordering rules, design review, verification and integration notes, and the flow baseline for the other shader blocks |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, its reference model, the SRAM model, the scan, reset and power benches, and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the technology set-up and one script per layout stage |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off record |
| `tools/` | the tool layer |
