# Breithorn-RFC

Breithorn-RFC is one 8-lane register-file slice of a GPU shader sub-core. It
holds 16 resident warps of 32 registers of 256 bits, keeps four warps active
with a two-level, gating-aware scheduler, serves operands from a flop register
cache backed by four SRAM banks (sixteen `fakeram7_128x64`), and swaps working
sets in and out as warps stall on far loads. It is built flat in ASAP7 for
1.0 GHz at the SS corner (0.63 V, 100 C); releases 1.0 to 2.1 ran at 900 MHz.

<img src="doc/layout.png" alt="routed layout" width="210">

The picture shows the routed release 3.1 block (`make picture`): the west strip with the
scheduler, register port and the column of root and branch clock gates, two columns of eight
macros grouped by lane pair, the channel with the bank registers and crossbar, and the cache strip
on the east edge.

**Release 3.1: SIGNOFF PASS with the release bars at 1.0 GHz.** Release 3.1 is release 3.0 laid
out again from a flow whose hold repairs keep to the technology set-up's hold list, with the same
RTL, netlist, constraints, pins, outline and clock-tree cells (run record
`runs/2026-12-21-hold-cells.rst`). Release 3.0's repairs had left 3 of its 5,917 hold cells off
the list, as SLVT cells; all 5,923 hold cells of release 3.1 are on it. From the route stage on,
the layout took another course, with more setup slack and more SLVT cells (8.3% against 4.8%),
which raised idle from 9.41% to 9.59% of full load. The figures below come from the release
run of commit 7ba44f7 (`make signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean checkout:
SIGNOFF PASS, 28 checks, every own check including the views' read-back, and the hand-off; run
record `runs/2026-12-22-views-each-arc.rst`), whose final DEF is byte for byte that of the first
release 3.1 run, of commit 28e8412 (`runs/2026-12-21-release-3.1.rst`). The later commits change
documents and comments only. Release 3.1 is tagged `v3.1`.

Release 3.0, the 1.0 GHz speed grade of the slice, is a new implementation from RTL with release
2.1's function, release 1.0's pins, pin order and outline, and the locked bench and model of
release 2.1. Its speed plan is in the specification (*Timing at 1.0 GHz*), reviewed as design
review R46 to R52, and its release run is `runs/2026-12-21-release-3.0.rst` (commit 34edd98).

Releases 1.0 to 3.0 stay buildable from their tags `v1.0` (release run of commit af820bc,
`runs/2026-12-20-release.rst`), `v1.1` (commit 39f20e6, `runs/2026-12-20-release-1.1.rst`),
`v2.0` (commit 287c374, `runs/2026-12-21-release-2.0.rst`), `v2.1` (commit 04061da,
`runs/2026-12-21-release-2.1.rst`) and `v3.0` (commit 34edd98): check one out and run
`make signoff THREADS=8 SIGNOFF_ARGS=--release` there (`make -j2` for 1.1 and 2.1, which sign off
two configurations each).

| target | limit | release 1.0 | release 1.1 | release 2.0 | release 2.1 | release 3.0 | release 3.1 | source |
|---|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | `--release`, 29 checks | `--release`, 30 checks, frozen against 1.0 | `--release`, 29 checks | `--release`, 30 checks, frozen against 2.0 included (no cell changed, V4 to M9 unchanged) | `--release`, 28 checks (lock passed in the working checkout) | `--release`, 28 checks (lock passed in the working checkout) | `signoff run` |
| core_clk at SS, setup | 1.x, 2.x: 1,111 ps; 3.x: 1,000 ps; 5% OCV, 33 ps uncertainty; 2.x: at least +50 ps; 3.x: at least +20 ps | +66.6 ps | +7.1 ps | +78.1 ps | +78.1 ps | +62.1 ps at 1,000 ps | +77.6 ps at 1,000 ps | sign-off slack and goals |
| hold | not negative; 2.x, 3.x: at least +10 ps at FF | +7.8 ps at FF | +7.8 ps at FF | +12.3 ps at FF | +12.3 ps at FF | +13.2 ps at FF | +13.2 ps at FF | sign-off slack and goals |
| outline | at most 27,400 um2 | 123.12 x 222.48 um, 27,392 um2 | the same | the same, pins and pin order too | the same, pins and pin order too | the same, pins and pin order too | the same, pins and pin order too | sign-off goals, pin table check |
| longest wait of a due demotion (`bench_max_demotion_wait`) | 1.1 on: at most 51 cycles | 183 | 34 | 34 | 34 | 34 in the bench; 75 in the worst case that `make demotion-worst` builds (listed miss) | 34 in the bench; 75 in the worst case (listed miss) | bench, all runs |
| hit throughput (`bench_hit_ipc`) | at least 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | bench run `workload` |
| swap of 4 dirty + 4 live (`bench_max_swap_cycles`) | at most 12 | 9 | 9 | 9 | 9 | 9 | 9 | bench, all runs |
| miss (`bench_max_miss_cycles`) | at most 5 | 5 | 5 | 5 | 5 | 5 | 5 | bench, all runs |
| uncached-destination rate | 4/(7+L) | 0.4487 at L = 2 | 0.4487 | 0.4487 | 0.4487 | 0.4487 | 0.4487 | bench run `uncached` |
| cells | about 50,000, ceiling 100,000 | 46,076 synthesized, 55,246 placed | 46,054 synthesized, 56,653 placed | 47,138 synthesized, 58,755 routed with 612 spares | release 2.0's 58,755 with 9 spares connected; patched RTL synthesizes to 45,707 | 46,599 synthesized, 57,676 routed with 612 spares | 46,599 synthesized, 57,573 routed with 612 spares | sign-off size, SLVT check |
| utilization | 48% | 47.9% at the floorplan, 55% routed | 55.5% routed | 56% routed | release 2.0's | 55.4% routed | 55.4% routed | floorplan check, flow |
| scan chains | at most 600 flops, one clock each | 24 chains of 78 to 539, every chain shifts | the same | 24 chains of 78 to 539, every chain shifts | release 2.0's, every chain shifts | 24 chains of 78 to 539, every chain shifts | 24 chains of 78 to 539, every chain shifts | floorplan and scan shift checks |
| insertion delay, skew | 350 ps, 80 ps, macros included | 283.9 to 320.2 ps, 36.3 ps | 284.0 to 320.4 ps, 36.4 ps | 284.6 to 327.3 ps, 42.7 ps | 284.7 to 327.8 ps, 43.1 ps (TT 237.7, FF 187.7 ps max) | 285.8 to 342.9 ps, 57.1 ps (TT 248.9, FF 195.8 ps max) | 284.8 to 342.3 ps, 57.4 ps (TT 248.2, FF 195.0 ps max) | clock-tree check |
| SLVT share | at most 28% | 2.9% | 4.3% | 2.1% | 2.1% | 4.8% | 8.3% | `checks/slvt_share.py` |
| hold cells | the technology set-up's hold list | not counted | not counted | not counted | not counted | 5,917, of them 3 SLVT cells off the list | 5,923, all on the list | `make hold-cells` |
| Liberty views read back in a parent (`make view-readback`) | every port within 1.0 ps of flat timing at SS, TT and FF (own check, from release 3.0) | ports not compared one by one | the same | the same | up to 5.4 ps on single ports (hold of six issue inputs) | within 0.6 ps | within 0.7 ps | `checks/view_readback_compare.py` |
| gated flops | at least 90% | 97.1% | 97.1% | 97.1% | 97.1% | 97.1% | 97.1% | `checks/gated_flops.py` |
| idle power | 1.x: at most 15%; 2.x, 3.x: at most 10% of full load | 14.21% (1.62 of 11.41 mW at TT) | 14.34% (1.64 of 11.46 mW) | 8.59% (0.924 of 10.766 mW) | 8.59% (0.924 of 10.766 mW) | 9.41% (1.149 of 12.213 mW) | 9.59% (1.179 of 12.290 mW) | idle-power check |
| full-load standard-cell power | 2.x: no higher than 1.1's 11.46 mW; 3.x: at most 12.73 mW (1.1's energy per cycle at 1.0 GHz) | 11.41 mW | 11.46 mW | 10.77 mW | 10.77 mW | 12.21 mW at 1.0 GHz | 12.29 mW at 1.0 GHz | idle-power check |
| static IR drop | 2.5% per rail, 2 mW a macro (3.x: 2.2 mW) | 1.67% | 1.67% | 1.14% VDD, 1.41% VSS | 1.14% VDD, 1.41% VSS | 1.45% VDD, 1.55% VSS (2.2 mW a macro) | 1.52% VDD, 1.60% VSS (2.2 mW a macro) | sign-off ir |
| layer RC against extraction | within 5% | within 4.5% on M2 to M7 | release 1.0's | within 2.2% on M2 to M7 | release 2.0's | within 3.4% on M2 to M7 | within 4.0% on M2 to M7 | `checks/layer_rc_table.tcl` |
| stage setup margins | 56, 44 and 33 ps (3.x: 50, 40 and 30 ps) | +2.2, -27.4 and -23.4 ps | release 1.0's | -19.3, -5.1 and -16.3 ps | release 2.0's | -19.8, -15.4 and -2.8 ps | -35.3, -30.9 and -9.9 ps | `checks/stage_margins.py` |
| reset from an unknown start | no control output unknown | none | none | none | none | none | none | reset check |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 19 of 20; 100% lines, 99.75% branches | the same | 30 of 30, 19 of 20; 100% lines, 99.74% branches | 30 of 30, 19 of 20; 100% lines, 99.74% branches | 30 of 30, 19 of 20; 100% lines, 99.74% branches; `--seed 2`: 29 of 30, 20 of 20 | 30 of 30, 19 of 20; 100% lines, 99.74% branches | sign-off |

No sign-off check fails, so `tb/pending` and `signoff/pending` hold no row. The targets of
releases 3.0 and 3.1 beyond the limits are sign-off goals (setup at least +20 ps at SS, kept for later
metal-only ECOs, and hold at least +10 ps at FF) and own-check limits (idle share and full-load cap
in the Makefile). The main sign-off figures are recorded in `runs/signoff.csv`, against which every
later run is compared; its `breithorn_rfc_eco1` and `breithorn_rfc_eco2` rows are those of the
ECO configurations of releases 1.1 and 2.1, which main no longer builds.

Closed for release 3.1:

* The layout stages hold every hold repair to the technology set-up's hold list, and put back on it
  the hold cells that setup repair resized or swapped; the tree's cell list names the buffers that
  build it and no inverters (run record `runs/2026-12-21-hold-cells.rst`).
* The session that writes each Liberty view has the router time every gate input alone, as the
  sign-off's timer does (the tool layer's view hook, `tools/README.rst`), and the views read back
  within 0.7 ps of flat timing on every port at SS, TT and FF (run record
  `runs/2026-12-22-views-each-arc.rst`).

Closed for release 3.0 from release 2.1's open items:

* The hold difference of up to 5.4 ps between the Liberty views and flat timing on six issue
  inputs is traced (one cell arc, and one long pin net read as a lumped load, +1.3 ps); release
  3.0's views agree with flat timing within 0.6 ps on every port, and the read-back fails any port
  above 1 ps (run record `runs/2026-12-21-view-hold-trace.rst`).
* The second mutant draw (`make mutants-seed2`) ran on the release 3.0 RTL: 29 of 30 and 20 of 20.
  Its survivor lets one SRAM access reach a macro in the first cycle of a core reset, which no port
  shows, since register contents are undefined after a core reset (`runs/2026-12-21-mutants-seed2.rst`).
* The worst case of the demotion bound now has a directed test (`make demotion-worst`), and it is
  a listed miss, below.
* Release 2.1's check count in this table and its run record is corrected to 30 (frozen counted),
  and the synthesis record of release 2.1 says why its patched RTL synthesized to 1,431 fewer
  cells (a different mapping of the banks' write-data multiplexers, not the change itself).

Listed and open at release 3.1, none of them a failing sign-off check (`doc/verification.rst`,
the run records, the design review and the integration notes):

* Setup repair's own hold pass and its sizing are not barred from cells off the hold list; each
  repairing stage puts such hold cells back on the list at its end, which costs the setup slack
  that the swap had gained (three cells in release 3.1, no stage's worst slack changed).
* A due demotion held behind the longest writeback pressure on the cache write port waits 75
  cycles against the 51-cycle goal (`make demotion-worst` fails, in the four-state simulator and
  in Verilator). The bound holds only while no fill waits for the write port, as release 1.1
  stated; the sign-off's bench runs stay within it (34 cycles). The test is not one of the
  sign-off's twelve runs (`runs/2026-12-21-demotion-worst-case.rst`).
* `scan_en` is held by case analysis in both modes, so no mode times its fall to the scan-enable
  pins at 100 MHz or the capture paths (design review R52, older than release 3.0). A trial with
  `scan_en` free in the shift mode met on every capture path and `core_clk` scan enable, and
  missed by 2.58 ns at the 78 `cfg_clk` scan enables, which the register port's 1.0 ns crossing
  bound then constrains; with a shift-mode bound of one `cfg_clk` period there, the slack check
  passed (`runs/2026-12-21-scan-enable-trial.rst`). The fix needs the timing audit and a recorded
  sign-off, and is not in release 3.1.
* The clock tree's latest sinks, SRAM clock pins, are 7.7 ps inside the 350 ps cap, and skew is
  57.4 ps (43.1 ps in release 2.1). Useful skew has little room left.
* Idle power is 9.59% of full load, 0.41 points under the bar; the repairs hold SLVT only to the
  28% cap, and the bar leaves 0.05 mW, about 3,000 more SLVT cells at 15 to 17 nW each
  (design review R47). Release 3.1's route stage took 2,032 more SLVT cells than release 3.0's.
* Hold at FF has 13.2 ps in hand at block level, about 7 to 9 ps after a flat parent's loss.
* The shortest period (0.922 ns) and the 900 MHz grade (every `core_clk` interface about 111 ps
  better at 1.111 ns) are read from slack and from the flow's timing, not from sign-off runs.
* From release 2.1: a `STATUS` read that meets a core reset can read bit 26 either way within the
  read register's setup time (R41), not simulated; the model's terms for bits 29:26 follow text
  written from the RTL and are compared at reads only; the four-state bench runs without the
  sign-off's timescale and skips three of the five reset-race offsets.
* Earlier items stand: the control model's rules settled from the RTL, the 360 registers behind no
  gate (0.73 mW of the 1.15 mW in idle), spare flops with their clock tied, the SRAM placeholders
  (typical timing only, assumed power, empty cells in the GDS), and drc judged on the windows
  that the sign-off draws.

The integration notes (`doc/integration.rst`) tell the sub-core how to place, connect, time and
power the slice from the hand-off views, and what it times again at 1.0 GHz; the flow baseline for
the other shader blocks is `doc/baseline.rst`. The design review (`doc/design_review.rst`) keeps
the faults found in the plan and in each release's change, R46 to R52 for release 3.0.

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench with its coverage and mutants through the sign-off command, the proof of
the branch-gate enables, the bench in the four-state simulator, then the flow through placement
with its stage checks, the floorplan and scan check, the pin table check, the equivalence of the
placed netlist with the RTL, and the sign-off's early checks on the placed DEF. It takes about 10
minutes.

`make signoff` builds everything from the committed files (synthesis, the layout stages, the ECO
stage on the routed database, the GDS and the hand-off views) and signs the block off. The
project's own checks follow: the power sources against the grid, the pins and outline against
release 1.0's pin table, insertion and skew at SS and at all three corners, the per-layer RC table
against extraction, the SLVT share, the stage margins, the gated-flop share, idle against
full-load power, a scan shift through every chain, a four-state reset simulation and the read-back
of the Liberty views in a parent. Last comes the hand-off folder, `build/handoff`. A sign-off run
takes about 25 GB at its peak; in the release run of 7ba44f7, with `THREADS=8`, synthesis and
layout took 6 minutes, the views 6, the sign-off 45 and the own checks and hand-off 25 (release
3.0's run took 18, 21, 126 and 43 minutes). The block is flat, so its sign-off timing is its flat timing.
`make hold-cells` lists the cells that hold repair inserted, by master, against the hold list.

Other targets: `make synth`, `make place`, `make eco` (the ECO stage, which repairs the routed
database where extracted timing or a limit misses, and otherwise passes it on unchanged),
`make final`, `make handoff` (the hand-off folder, which chip integration takes: GDS, LEF, netlist,
SPEF, Liberty for each corner, SDC for each mode, the technology lists, the spare-cell list, the
stage margins and a manifest of their commits; it needs a sign-off report of the same layout),
`make period-timing` (a routed database's setup endpoints at the constraints' period, by class),
`make insertion` and `make view-readback`, `make metal-eco-selftest` (the metal-only ECO scripts on
a routed database), `make demotion-worst`, `make mutants-seed2`, `make equivalence-2.0-1.1`,
`make picture` and `make model` (the two Murphi models, outside CI).

Everything builds under `build/`, from the committed files and the installed tools.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence tools,
which `tools/` names and describes (`tools/README.rst`). Open tools do the
rest: OpenROAD and Verilator, Tcl 8.6 and Python 3, KLayout for the GDS,
ImageMagick's `convert` for the picture, Yosys and SymbiYosys for the proof of
the gate enables, GNU patch for `make demotion-worst`, and rumur for `make model`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7` as installed.

## Contents

| folder | what |
|---|---|---|
| `doc/` | the specification, interface, ordering rules, design review, verification and integration notes, and the flow baseline for the other shader blocks |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, its reference model, the SRAM model, the scan, reset and power benches, and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the technology set-up, one script per layout stage, and the general metal-only ECO scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off record |
| `tools/` | the tool layer |
