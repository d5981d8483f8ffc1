# Breithorn-RFC

Breithorn-RFC is one 8-lane register-file slice of a GPU shader sub-core. It
holds 16 resident warps of 32 registers of 256 bits, keeps four warps active
with a two-level, gating-aware scheduler, serves operands from a flop register
cache backed by four SRAM banks (sixteen `fakeram7_128x64`), and swaps working
sets in and out as warps stall on far loads. It is built flat in ASAP7 for
900 MHz at the SS corner (0.63 V, 100 C).

<img src="doc/layout.png" alt="placed layout" width="210">

The picture shows the placed block (`make picture`, from the first-placement
run): the west strip with the scheduler and register port, two columns of
eight macros grouped by lane pair, the channel with the bank registers and
crossbar, and the cache strip on the east edge.

**Status: not signed off.** The block is placed at the real clock with its
constraints, scan chains and power grid. The clock tree, routing, GDS and the
full sign-off run have not been done. The placement figures come from commit
857ad00 and the bench figures from commit 4d34eed. Later commits change no RTL
or layout script.

| target | limit | measured | source |
|---|---|---|---|
| core_clk at SS, setup | 1,111 ps | +48.0 ps WNS after placement, ideal clocks, 5% OCV | runs/2026-12-20-first-placement.rst |
| hit throughput (`bench_hit_ipc`) | at least 1.0 | 1.0 | bench run `workload` |
| swap of 4 dirty + 4 live (`bench_max_swap_cycles`) | at most 12 | 9 | bench run `swap` |
| miss (`bench_max_miss_cycles`) | at most 5 | 5 (two sources in one bank), 4 for one | bench run `miss` |
| uncached-destination rate | 4/(7+L) | 0.449 at L = 2 | bench run `uncached` |
| cells | about 50,000, ceiling 100,000 | 46,676 after synthesis | `make synth` |
| utilization | 48% | 48.2% of the core | floorplan check |
| scan chains | at most 600 flops, one clock each | 24 chains of 78 to 538 | floorplan check |
| SLVT share | at most 28% | 5.79% after placement | `checks/slvt_share.py` |
| global-route overflow | none before detailed routing | 117 tracks in a trial global route, mostly M6 at mid-height | runs/2026-12-20-first-placement.rst |
| insertion delay, skew | 350 ps, 80 ps | not built yet | |
| gated flops | at least 90% | not measured yet | |
| idle power | at most 15% of full load | not measured yet | |
| static IR drop | 2.5% per rail | not measured yet | |
| layer RC against extraction | within 5% | not measured yet | |
| stage setup margins | within each stage's margin | not measured yet | |
| sign-off | SIGNOFF PASS | not run in full; lock, design, bench and mutants (27 of 30, 16 of 20) pass, and the early checks pass on the placed DEF | `make ci` |

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench and its mutants through the sign-off command, then the
flow through placement with its stage checks, the floorplan and scan check,
the equivalence of the placed netlist with the RTL, and the sign-off's early
checks on the placed DEF. Other targets: `make synth`, `make place`,
`make picture`, `make model` (the two Murphi models, outside CI).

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
| `doc/` | the specification, interface, ordering rules, design review and integration notes |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, its reference model, the SRAM model and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the technology set-up and one script per layout stage |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
