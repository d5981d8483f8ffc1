# Breithorn-RFC

Breithorn-RFC is one 8-lane register-file slice of a GPU shader sub-core. It
holds 16 resident warps of 32 registers of 256 bits, keeps four warps active
with a two-level, gating-aware scheduler, serves operands from a flop register
cache backed by four SRAM banks (sixteen `fakeram7_128x64`), and swaps working
sets in and out as warps stall on far loads. It is built flat in ASAP7 for
900 MHz at the SS corner (0.63 V, 100 C).

**Work in progress on main: release 3.0**, a 1.0 GHz speed grade of the slice with release 2.1's
function, pins and outline, as a new implementation from RTL. Release 2.1's STATUS change is now
part of `rtl/`, the core clock is 1.000 ns in the design description and constraints, and the
release 2.1 ECO build has left `make`: release 2.1 is rebuilt from its tag `v2.1` with
`make -j2 signoff THREADS=8 SIGNOFF_ARGS=--release`. Until the release 3.0 run is recorded, the
figures below are those of releases 1.0 to 2.1 at 900 MHz.

<img src="doc/layout.png" alt="routed layout" width="210">

The picture shows the routed release 2.0 block (`make picture`): the west strip with the
scheduler, register port and the column of root and branch clock gates, two columns of eight
macros grouped by lane pair, the channel with the bank registers and crossbar, and the cache strip
on the east edge. Release 2.1 differs from it only by 417 um of wire on M2 to M4 in the west strip.

**Release 2.1: SIGNOFF PASS with the release bars for releases 2.0 and 2.1.** Release 2.1 reports
the enables of four more clock gates in `STATUS` bits 29:26 (the write-around queue's root gate and
the cache, scheduler and writeback branch gates; interface, *Register port*), so that software can
see a gate held open. It is a metal-only ECO on the routed release 2.0 database: the change is
mapped onto nine of release 2.0's spare cells and wired on M1 to M4, with no cell added, removed,
moved or resized, so it needs new M1 to M4 and V1 to V3 masks and reuses the base layers and V4 to
M9 (run record `runs/2026-12-21-status-eco.rst`). The locked RTL, bench and model are release
2.0's, and `make` builds release 2.0 unchanged; the ECO's RTL, model and bench changes are the patch
`eco/status_gates.patch`, which make applies to a copy (`eco/eco2.mk`, sign-off configuration
`signoff/breithorn_rfc_eco2.toml` with a `[frozen]` table against release 2.0). The figures below
come from `make -j2 signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean checkout of commit
04061da, which signs off release 2.0 and then release 2.1 (record `runs/2026-12-21-release-2.1.rst`).
Later commits change only documents, run records, the scripts of the hand-off read-back, the
four-state bench run of the patched copy in CI, and the clock-tree check, which gained an
optional corner and gives both releases' SS figures unchanged. None of them changes a layout. The tag `v2.1`
marks the commit that carries this README.

Releases 1.0, 1.1 and 2.0 stay buildable from their tags `v1.0` (release run of commit af820bc,
`runs/2026-12-20-release.rst`), `v1.1` (commit 39f20e6, `runs/2026-12-20-release-1.1.rst`) and
`v2.0` (commit 287c374, `runs/2026-12-21-release-2.0.rst`): check one out and run
`make signoff THREADS=8 SIGNOFF_ARGS=--release` there (`make -j2` for 1.1).

| target | limit | release 1.0 | release 1.1 | release 2.0 | release 2.1 | source |
|---|---|---|---|---| --- |---|
| sign-off | SIGNOFF PASS | `--release`, 29 checks | `--release`, 30 checks, frozen against 1.0 | `--release`, 29 checks | `--release`, 30 checks, frozen against 2.0 included (no cell changed, V4 to M9 unchanged) | `signoff run` |
| core_clk at SS, setup | 1,111 ps, 5% OCV, 33 ps uncertainty; 2.x: at least +50 ps | +66.6 ps | +7.1 ps | +78.1 ps | +78.1 ps | sign-off slack and goals |
| hold | not negative; 2.x: at least +10 ps at FF | +7.8 ps at FF | +7.8 ps at FF | +12.3 ps at FF | +12.3 ps at FF | sign-off slack and goals |
| outline | at most 27,400 um2 | 123.12 x 222.48 um, 27,392 um2 | the same | the same, pins and pin order too | the same, pins and pin order too | sign-off goals, pin table check |
| longest wait of a due demotion (`bench_max_demotion_wait`) | 1.1 on: at most 51 cycles | 183 | 34 | 34 | 34 | bench, all runs |
| hit throughput (`bench_hit_ipc`) | at least 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | bench run `workload` |
| swap of 4 dirty + 4 live (`bench_max_swap_cycles`) | at most 12 | 9 | 9 | 9 | 9 | bench, all runs |
| miss (`bench_max_miss_cycles`) | at most 5 | 5 | 5 | 5 | 5 | bench, all runs |
| uncached-destination rate | 4/(7+L) | 0.4487 at L = 2 | 0.4487 | 0.4487 | 0.4487 | bench run `uncached` |
| cells | about 50,000, ceiling 100,000 | 46,076 synthesized, 55,246 placed | 46,054 synthesized, 56,653 placed | 47,138 synthesized, 58,755 routed with 612 spares | release 2.0's 58,755 with 9 spares connected; patched RTL synthesizes to 45,707 | sign-off size, SLVT check |
| utilization | 48% | 47.9% at the floorplan, 55% routed | 55.5% routed | 56% routed | release 2.0's | floorplan check, flow |
| scan chains | at most 600 flops, one clock each | 24 chains of 78 to 539, every chain shifts | the same | 24 chains of 78 to 539, every chain shifts | release 2.0's, every chain shifts | floorplan and scan shift checks |
| insertion delay, skew | 350 ps, 80 ps, macros included | 283.9 to 320.2 ps, 36.3 ps | 284.0 to 320.4 ps, 36.4 ps | 284.6 to 327.3 ps, 42.7 ps | 284.7 to 327.8 ps, 43.1 ps (TT 237.7, FF 187.7 ps max) | clock-tree check |
| SLVT share | at most 28% | 2.9% | 4.3% | 2.1% | 2.1% | `checks/slvt_share.py` |
| gated flops | at least 90% | 97.1% | 97.1% | 97.1% | 97.1% | `checks/gated_flops.py` |
| idle power | 1.x: at most 15%; 2.x: at most 10% of full load | 14.21% (1.62 of 11.41 mW at TT) | 14.34% (1.64 of 11.46 mW) | 8.59% (0.924 of 10.766 mW) | 8.59% (0.924 of 10.766 mW) | idle-power check |
| full-load standard-cell power | 2.x: no higher than 1.1 | 11.41 mW | 11.46 mW | 10.77 mW | 10.77 mW | idle-power check |
| static IR drop | 2.5% per rail | 1.67% | 1.67% | 1.14% VDD, 1.41% VSS | 1.14% VDD, 1.41% VSS | sign-off ir |
| layer RC against extraction | within 5% | within 4.5% on M2 to M7 | release 1.0's | within 2.2% on M2 to M7 | release 2.0's | `checks/layer_rc_table.tcl` |
| stage setup margins | 56, 44 and 33 ps | +2.2, -27.4 and -23.4 ps | release 1.0's | -19.3, -5.1 and -16.3 ps | release 2.0's | `checks/stage_margins.py` |
| reset from an unknown start | no control output unknown | none | none | none | none | reset check |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 19 of 20; 100% lines, 99.75% branches | the same | 30 of 30, 19 of 20; 100% lines, 99.74% branches | 30 of 30, 19 of 20; 100% lines, 99.74% branches | sign-off |

Nothing fails, so `tb/pending` and `signoff/pending` hold no row. The targets of releases 2.0 and
2.1 beyond the limits are sign-off goals (setup and hold, in both sign-off configurations) and
own-check limits (idle share and full-load cap in the Makefile). The main sign-off figures of both
configurations are recorded in `runs/signoff.csv`, against which every later run is compared.

Closed for release 2.1 from release 2.0's open items:

* Release 2.0's RTL is proved equal to release 1.1's, unit by unit and then the top, RTL against
  RTL, with each branch gate read as an enable (`make equivalence-2.0-1.1`: 4 of 4 proved in
  17 s, seen failing on a removed enable term, an inverted next state and a miswired gate). The
  earlier comparison of the placed netlist with release 1.1's RTL (`make equivalence-1.1`) still
  gives no answer and is not counted.
* Insertion delay and skew at TT and FF and the read-back of the hand-off views in a parent were
  run for release 2.1's views (`make eco2-insertion`, `make eco2-view-readback`; run record
  `runs/2026-12-21-handoff-views-2.1.rst`).

Listed and open at release 2.1, none of them a failing check (`doc/verification.rst`, the run
records, the design review and the integration notes):

* A `STATUS` read that meets a core reset returns bit 26 set, or either value when `core_rst_n`
  falls within the read register's setup time of the performing edge (design review R41). No run
  here has delays, so that window is not simulated.
* The model's enable terms for bits 29:26 follow text written from the RTL, so a fault in both
  shows in neither, and the bench compares those bits at reads, not in every cycle.
* The idle figure is that of the workload's idle window, with no operation buffered and no
  register access. The scheduler's branch gate stays open while an active slot holds a head
  operation, and the register block's for a whole register-port handshake; `STATUS` now shows the
  first.
* The 360 registers behind no gate are unchanged; they cost 0.62 mW of the 0.92 mW in idle.
* Hold at FF has 12.3 ps in hand at the block level, about 6 to 8 ps after the 4 to 6 ps that a
  parent timing the slice flat was seen to lose. In a parent read from the Liberty views, hold on
  six issue inputs reads up to 5.4 ps lower than flat timing, and one 1.3 ps higher.
* The spare flops have their clock tied off. The gated-flop check leaves out flops named `spare_*`
  whose clock is tied, and still fails on any other tied clock. 603 spare cells remain.
* The wait bound of 51 cycles holds while no fill waits for the cache write port; each such cycle
  adds one. The bench checks every wait against 51 plus those cycles, and the sign-off goal holds
  the longest wait to 51, so a run with heavy writeback pressure could pass the bench and miss the
  goal. No test builds the worst case (34 cycles measured).
* One mutant of the default draw survives, and it is equivalent. The second draw (`--seed 2`) was
  last run on release 1.0 (28 of 30 and 19 of 20).
* The control model's cycle timing follows rules settled from the RTL, so it is not an
  independent statement of intent.
* The bench in the four-state simulator runs without the sign-off's timescale, so its clock ratio
  differs from the sign-off's runs, and it skips three of the five reset-race offsets, which fall
  between its time steps.
* The SRAMs are the kit's placeholders: typical timing only, assumed power, and empty cells in the
  GDS. drc is judged on the windows that sign-off draws; the ECO's area was checked in full by the
  router's rule check.

The integration notes (`doc/integration.rst`) tell the sub-core how to place, connect, time and
power the slice from the hand-off views, and the flow baseline for the other shader blocks is
`doc/baseline.rst`. The design review (`doc/design_review.rst`) keeps the faults found in the
plan and in each release's change, R36 to R40 for release 2.0 and R41 to R45 for release 2.1.

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench with its coverage and mutants through the sign-off
command, release 2.1's bench on the patched copy, the proof of the
branch-gate enables, both benches in the four-state simulator, then the flow
through placement with its stage checks, the floorplan and scan check, the
pin table check, the equivalence of the placed netlist with the RTL, and the
sign-off's early checks on the placed DEF. It takes about 10 minutes.

`make -j2 signoff` builds everything from the committed files (synthesis, the
layout stages, the ECO stage on the routed database, the GDS and the hand-off
views) and signs release 2.0 off. Meanwhile it applies the release 2.1 patch
to a copy of the sources, synthesizes it, maps it onto the spare cells of the
routed release 2.0 database (`flow/eco2_status.tcl`, `flow/eco2_splice.py`,
`flow/eco2_finish.tcl`) and writes that layout's views, and then signs release
2.1 off. The project's own checks follow for each release: the power sources
against the grid, the pins and outline against release 1.0's pin table,
insertion and skew with the macros' clock pins, the SLVT share, the gated-flop
share, idle against full-load power, a scan shift through every chain and a
four-state reset simulation, and for release 2.0 also the per-layer RC table
against extraction, the stage margins and the equivalence of its RTL with
release 1.1's. Last come the hand-off folders, `build/handoff` for release 2.0
and `build/eco2/handoff` for release 2.1, which also list the spare cells and
mark those that release 2.1 used. A sign-off run takes about 25 GB at its peak,
so the two run one after the other; the release run of both took about two
hours from a clean checkout with `THREADS=8`. The block is flat, so its
sign-off timing is its flat timing.

Other targets: `make synth`, `make place`, `make eco` (the ECO stage, which
repairs the routed database where extracted timing or a limit misses, and
otherwise passes it on unchanged), `make final`, `make handoff` (both hand-off
folders, which chip integration takes: GDS, LEF, netlist, SPEF, Liberty for
each corner, SDC for each mode, the technology lists, the stage margins and a
manifest of their commits; it needs a sign-off report of the same layout),
`make eco2-layout` (release 2.1's layout alone), `make eco2-insertion` and
`make eco2-view-readback` (insertion at three corners and the views read back
in a parent), `make equivalence-2.0-1.1`, `make picture` and `make model` (the
two Murphi models, outside CI).

Everything builds under `build/`, from the committed files and the installed
tools.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence tools,
which `tools/` names and describes (`tools/README.rst`). Open tools do the
rest: OpenROAD and Verilator, Tcl 8.6 and Python 3, KLayout for the GDS,
ImageMagick's `convert` for the picture, Yosys and SymbiYosys for the proof of
the gate enables, and rumur for `make model`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7` as installed.

## Contents

| folder | what |
|---|---|
| `doc/` | the specification, interface, ordering rules, design review, verification and integration notes, and the flow baseline for the other shader blocks |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, its reference model, the SRAM model, the scan, reset and power benches, and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the technology set-up, one script per layout stage, and the metal-only ECO's scripts |
| `eco/` | release 2.1's patch to the release 2.0 sources, its design description and its make rules |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configurations of releases 2.0 and 2.1 and the specification's limits |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off record |
| `tools/` | the tool layer |
