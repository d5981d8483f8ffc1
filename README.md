# Breithorn-RFC

Breithorn-RFC is one 8-lane register-file slice of a GPU shader sub-core. It
holds 16 resident warps of 32 registers of 256 bits, keeps four warps active
with a two-level, gating-aware scheduler, serves operands from a flop register
cache backed by four SRAM banks (sixteen `fakeram7_128x64`), and swaps working
sets in and out as warps stall on far loads. It is built flat in ASAP7 for
900 MHz at the SS corner (0.63 V, 100 C).

<img src="doc/layout.png" alt="routed layout" width="210">

The picture shows the routed block (`make picture`): the west strip with the
scheduler, register port and root clock gates, two columns of eight macros
grouped by lane pair, the channel with the bank registers and crossbar, and
the cache strip on the east edge.

**Release 1.0: SIGNOFF PASS with the release bars.** The block signs off in
full, every own check passes, and `make signoff` builds the hand-off views for
chip integration. The figures below come from
`make signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean checkout of commit
af820bc (record `runs/2026-12-20-release.rst`), bench figures included. Later
commits change only documents and run records. The RTL is frozen (see the
specification's last section), and the layout is byte for byte the one of the
earlier full sign-off of commit 7a7aee8.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks | `signoff run` |
| core_clk at SS, setup | 1,111 ps, 5% OCV, 33 ps uncertainty | +66.6 ps WNS, extracted | sign-off slack |
| hold, every corner | not negative | +7.8 ps at FF | sign-off slack |
| outline | at most 27,400 um2 | 123.12 x 222.48 um, 27,392 um2 | sign-off goals, floorplan check |
| hit throughput (`bench_hit_ipc`) | at least 1.0 | 1.0 | bench run `workload` |
| swap of 4 dirty + 4 live (`bench_max_swap_cycles`) | at most 12 | 9 | bench, all runs |
| miss (`bench_max_miss_cycles`) | at most 5 | 5 | bench, all runs |
| uncached-destination rate | 4/(7+L) | 0.4487 at L = 2 | bench run `uncached` |
| cells | about 50,000, ceiling 100,000 | 46,076 after synthesis, 55,246 placed | sign-off size |
| utilization | 48% | 47.9% of the core at the floorplan, 55% routed | floorplan check, sign-off |
| scan chains | at most 600 flops, one clock each | 24 chains of 78 to 539, every chain shifts | floorplan and scan shift checks |
| insertion delay, skew | 350 ps, 80 ps, macros included | 283.9 to 320.2 ps, 36.3 ps | `make clock-tree-check` |
| SLVT share | at most 28% | 2.9% | `checks/slvt_share.py` |
| gated flops | at least 90% | 97.1% | `checks/gated_flops.py` |
| idle power | at most 15% of full load | 14.21% (1.62 of 11.41 mW at TT) | `make idle-power-check` |
| static IR drop | 2.5% per rail | 1.67% | sign-off ir |
| layer RC against extraction | within 5% | within 4.5% on M2 to M7 | `checks/layer_rc_table.tcl` |
| stage setup margins | 56, 44 and 33 ps | +2.2, -27.4 and -23.4 ps | `checks/stage_margins.py` |
| reset from an unknown start | no control output unknown | none | `make reset-x-check` |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 19 of 20; 100% lines, 99.75% branches | sign-off |

Nothing fails, so there is no `signoff/pending` list. The main sign-off figures
are recorded in `runs/signoff.csv`, against which every later run is compared.
The ECO stage found nothing to repair in the release run, and its repair path
was shown on a damaged copy of the routed database (`runs/2026-12-20-eco-stage.rst`).
The worst paths and what limits them are in `runs/2026-12-20-worst-paths.rst`.

Listed and open, none of them a failing check (`doc/verification.rst`, the
release record and the integration notes):

* Hold at FF has 7.8 ps in hand at the block level. A parent that times the
  slice flat was seen to lose 4 to 6 ps, which would leave 1.8 to 3.8 ps.
* Idle power passes by 0.8 points (0.09 mW). It is all free clock and
  leakage, mostly the 323 leaf gates that synthesis puts on the free clock.
* M7's capacitance estimate sits 4.5% from extraction, against 5%.
* A waiting demotion has no bound: 183 cycles in the `demotion_order` test.
  The RTL is frozen and keeps the order that the specification now states.
* One mutant of the default draw survives, and it is equivalent. The second
  draw (`--seed 2`) catches 28 of 30 and 19 of 20, with one more equivalent
  survivor and two that the ports cannot show.
* The control model's cycle timing follows rules settled from the RTL, so it
  is not an independent statement of intent.
* The SRAMs are the kit's placeholders: typical timing only, assumed power,
  and empty cells in the GDS. drc is judged on the 60 windows that sign-off
  draws.

The integration notes (`doc/integration.rst`) tell the sub-core how to place,
connect, time and power the slice from the hand-off views, and the flow
baseline for the other shader blocks is `doc/baseline.rst`. The tag `v1.0`
marks the commit that carries this README, and its figures come from the
release run of af820bc.

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench with its coverage and mutants through the sign-off
command, the bench in the four-state simulator, then the flow through
placement with its stage checks, the floorplan and scan check, the
equivalence of the placed netlist with the RTL, and the sign-off's early
checks on the placed DEF. It takes about 8 minutes.

`make signoff` builds everything from the committed files (synthesis, the
layout stages, the GDS and the hand-off views) and then runs the sign-off
command and the project's own checks: the power sources against the grid,
insertion and skew with the macros' clock pins, the per-layer RC table
against extraction, the SLVT share, the stage margins, the gated-flop share,
idle against full-load power, a scan shift through every chain and a
four-state reset simulation, and last completes the hand-off folder. It
takes about 75 minutes at `THREADS=8` and much memory, so only one runs at
a time. The block is flat, so its sign-off timing is its flat timing. Other
targets: `make synth`, `make place`, `make eco` (the ECO stage, which repairs
the routed database where extracted timing or a limit misses, and otherwise
passes it on unchanged), `make final`, `make handoff` (into `build/handoff`:
GDS, LEF, netlist, SPEF, Liberty for each corner, SDC for each mode, the
technology lists, the stage margins and a manifest of their commits; the
margins need a sign-off report of the same layout), `make picture` and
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
