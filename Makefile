# Breithorn-RFC: build from RTL to the placed block
# The tools are named in tools/tools.mk: SYNTH, PNR and SIM, and the synthesis and equivalence rules.

-include tools/tools.mk
include tools/checks.mk
include tools/power.mk
-include model/murphi/model.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := breithorn_rfc
THREADS ?= 4
OPENROAD ?= openroad
SIGNOFF ?= signoff

TECH_DIR ?= build/tech
NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
SDC ?= constraints/func.sdc
PNR_DIR ?= build/pnr
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
export TECH_DIR NETLIST SDC THREADS PNR_DIR

TECH_FILES := $(addprefix $(TECH_DIR)/,settings.tcl layer_rc.tcl dont_use.txt cts_cells.txt \
  hold_cells.txt tie_cells.txt fill_cells.txt)
LAYOUT_COMMON := flow/settings/common.tcl flow/stage_checks.tcl $(TECH_FILES) $(SDC) $(filter-out $(SDC),$(wildcard constraints/*.sdc))

.PHONY: all tech floorplan pdn place cts route eco final handoff floorplan-check clock-tree-check signoff \
  picture early clean-layout FORCE
all: final

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# stage reruns on new content and never on a new date alone.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

# Commit that a step ran from, and whether the tree then held uncommitted changes
ORIGIN_DIR := build/origin
record_origin = @mkdir -p $(ORIGIN_DIR) && echo "$$(git rev-parse HEAD 2>/dev/null || echo unknown)" \
  "$$(git status --porcelain 2>/dev/null | grep -q . && echo dirty || echo clean)" > $(ORIGIN_DIR)/$(1)

# Synthesis inputs
$(eval $(call stamp,$(SYNTH_DIR)/inputs.sha256,tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) design.json $(TECH_FILES)))

# Technology set-up from the installed kit
$(eval $(call stamp,$(TECH_DIR)/tech_setup.sha256,flow/tech_setup.tcl))
$(TECH_FILES) &: $(TECH_DIR)/tech_setup.sha256
	tclsh flow/tech_setup.tcl $(TECH_DIR)
	$(call record_origin,tech)
tech: $(TECH_FILES)

# Layout stages, each with a database and a DEF
$(eval $(call stamp,$(PNR_DIR)/1_floorplan.sha256,flow/floorplan.tcl flow/settings/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST)))
$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.sha256
	@mkdir -p $(PNR_DIR)/logs
	$(PNR) -exit flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/1_floorplan.log
floorplan: $(PNR_DIR)/1_floorplan.odb

$(eval $(call stamp,$(PNR_DIR)/2_pdn.sha256,flow/pdn.tcl flow/settings/pdn.tcl $(LAYOUT_COMMON) $(PNR_DIR)/1_floorplan.odb))
$(PNR_DIR)/2_pdn.odb $(PNR_DIR)/2_pdn.def $(PNR_DIR)/bump_sites.txt &: $(PNR_DIR)/2_pdn.sha256
	$(PNR) -exit flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/logs/2_pdn.log
pdn: $(PNR_DIR)/2_pdn.odb

PLACE_SCRIPTS := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/density_report.tcl \
  flow/settings/place.tcl
$(eval $(call stamp,$(PNR_DIR)/3_place.sha256,$(PLACE_SCRIPTS) $(LAYOUT_COMMON) $(PNR_DIR)/2_pdn.odb))
$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt \
    $(PNR_DIR)/spare_cells.txt &: \
    $(PNR_DIR)/3_place.sha256
	$(PNR) -exit flow/place.tcl 2>&1 | tee $(PNR_DIR)/logs/3_place.log
place: $(PNR_DIR)/3_place.odb

CTS_SCRIPTS := flow/cts.tcl flow/settings/cts.tcl flow/slvt_cap.tcl flow/hold_cells.tcl
$(eval $(call stamp,$(PNR_DIR)/4_cts.sha256,$(CTS_SCRIPTS) $(LAYOUT_COMMON) $(PNR_DIR)/3_place.odb))
$(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def &: $(PNR_DIR)/4_cts.sha256
	$(PNR) -exit flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/4_cts.log
cts: $(PNR_DIR)/4_cts.odb

ROUTE_SCRIPTS := flow/route.tcl flow/settings/route.tcl flow/slvt_cap.tcl flow/hold_cells.tcl
$(eval $(call stamp,$(PNR_DIR)/5_route.sha256,$(ROUTE_SCRIPTS) $(LAYOUT_COMMON) $(PNR_DIR)/4_cts.odb))
$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def &: $(PNR_DIR)/5_route.sha256
	$(PNR) -exit flow/route.tcl 2>&1 | tee $(PNR_DIR)/logs/5_route.log
route: $(PNR_DIR)/5_route.odb

# ECO on the routed database: a copy of it when nothing misses
ECO_SCRIPTS := flow/eco.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/slvt_cap.tcl flow/hold_cells.tcl
$(eval $(call stamp,$(PNR_DIR)/6_eco.sha256,$(ECO_SCRIPTS) $(LAYOUT_COMMON) $(PNR_DIR)/5_route.odb))
$(PNR_DIR)/6_eco.odb $(PNR_DIR)/6_eco.def &: $(PNR_DIR)/6_eco.sha256
	$(PNR) -exit flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/6_eco.log
eco: $(PNR_DIR)/6_eco.odb

# Final DEF for sign-off, and the hand-off views that come from the routed database
VIEW_DIR := $(PNR_DIR)/views
$(eval $(call stamp,$(PNR_DIR)/6_final.sha256,flow/final.tcl $(LAYOUT_COMMON) $(PNR_DIR)/6_eco.odb))
$(PNR_DIR)/final.def $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).sdc $(VIEW_DIR)/$(DESIGN).spef \
    $(VIEW_DIR)/$(DESIGN).lef $(PNR_DIR)/6_final.odb &: $(PNR_DIR)/6_final.sha256
	$(PNR) -exit flow/final.tcl 2>&1 | tee $(PNR_DIR)/logs/6_final.log
	$(call record_origin,final)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds_merge.py $(TECH_DIR)/settings.tcl
	klayout -b -r flow/gds_merge.py -rd def_file=$< -rd settings=$(TECH_DIR)/settings.tcl -rd gds=$@ \
	  2>&1 | tee $(PNR_DIR)/logs/gds_merge.log
	$(call record_origin,gds)
final: $(PNR_DIR)/final.gds

# Hand-off views
# Chip integration takes everything from build/handoff: the routed block's GDS, abstract, netlist and
# parasitics, a Liberty view for each corner, the constraints of each mode, the technology lists and
# the stage margins, with a manifest of the step and commit that made each file. The stage margins
# need the sign-off's report.json, so make signoff builds the views ahead of its run and completes
# the hand-off after it.
HANDOFF_DIR := build/handoff
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
HANDOFF_TECH := dont_use.txt cts_cells.txt hold_cells.txt tie_cells.txt fill_cells.txt layer_rc.tcl
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_MODES:%=_%.sdc)) $(HANDOFF_TECH:%=$(HANDOFF_DIR)/tech/%) $(HANDOFF_DIR)/spare_cells.txt
.SECONDARY: $(VIEW_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.lib) $(VIEW_MODES:%=$(VIEW_DIR)/$(DESIGN)_%.sdc)

# Timing views, one session for each corner, so that no corner's delays leak into another's view.
# The session leaves out the constraints' driving cells and sources the view hook, which times every
# gate input alone, as the sign-off's timer does.
$(VIEW_DIR)/$(DESIGN)_%.lib: $(PNR_DIR)/6_final.odb $(VIEW_DIR)/$(DESIGN).spef flow/timing_view.tcl $(VIEW_TIMING_HOOK) \
    $(LAYOUT_COMMON)
	VIEW_CORNER=$* VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) $(PNR) -exit flow/timing_view.tcl 2>&1 | tee $(PNR_DIR)/logs/view_$*.log
	$(call record_origin,view_$*)

# Constraints of each mode, one session each. The sources find the registers' mean clock arrival
# with sign-off's helper, so the written file is refused if it still sources a file, names a path
# or names one corner's library.
NOT_STANDALONE := ^[[:space:]]*source[[:space:]]|(^|[[:space:]{"])/[[:alnum:]]|clock_arrival|(^|[^[:alnum:]_])(build|constraints)/|[[:space:]]-library[[:space:]]
$(VIEW_DIR)/$(DESIGN)_%.sdc: $(PNR_DIR)/6_final.odb $(VIEW_DIR)/$(DESIGN).spef flow/mode_sdc.tcl constraints/%.sdc \
    $(LAYOUT_COMMON)
	VIEW_MODE=$* $(PNR) -exit flow/mode_sdc.tcl 2>&1 | tee $(PNR_DIR)/logs/sdc_$*.log
	$(call record_origin,sdc_$*)

$(HANDOFF_DIR)/%.sdc: $(VIEW_DIR)/%.sdc
	@mkdir -p $(@D)
	@! grep -nE '$(NOT_STANDALONE)' $< || { echo "handoff: $< sources a file, names a path or a corner's library"; exit 1; }
	cp $< $@

$(HANDOFF_DIR)/%: $(VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Spare cells as placement listed them; the final stage checks that each is still there
$(HANDOFF_DIR)/spare_cells.txt: $(PNR_DIR)/spare_cells.txt $(PNR_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tech/%: $(TECH_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The stage margins are judged only against a sign-off of this layout.
$(SIGNOFF_DIR)/report.json:
	@echo "handoff: no sign-off report $@, which the stage margins need: run make signoff first"; exit 1

$(HANDOFF_DIR)/stage_margins.txt: $(SIGNOFF_DIR)/report.json $(PNR_DIR)/final.def checks/stage_margins.py
	@[ $< -nt $(PNR_DIR)/final.def ] || { echo "handoff: $< is older than $(PNR_DIR)/final.def: sign off this layout first"; exit 1; }
	@mkdir -p $(@D)
	$(STAGE_MARGINS) > $@.part || true
	@grep -q '^signed-off WNS' $@.part || { cat $@.part; rm $@.part; exit 1; }
	mv $@.part $@
	$(call record_origin,stage_margins)

$(HANDOFF_DIR)/manifest.rst: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/stage_margins.txt flow/handoff_manifest.py FORCE
	$(PYTHON) flow/handoff_manifest.py --design $(DESIGN) --handoff $(HANDOFF_DIR) --origins $(ORIGIN_DIR) \
	  --final-stamp $(PNR_DIR)/6_final.sha256 --signoff $(SIGNOFF_DIR)/report.json --out $@

.PHONY: handoff-3.1
handoff-3.1: $(HANDOFF_DIR)/manifest.rst
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_DIR)/stage_margins.txt $<
	@tail -1 $(HANDOFF_DIR)/stage_margins.txt

handoff: handoff-3.1

# Checks and views of the placed block
floorplan-check: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def $(PNR_DIR)/scan_chains.txt
	$(OPENROAD) -exit checks/floorplan_check.tcl 2>&1 | tee $(PNR_DIR)/logs/floorplan_check.log

# The renderer drops standard cells from small images, so the picture is drawn large and then
# shrunk for the README.
picture: doc/layout.png
$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
doc/layout.png: $(PNR_DIR)/final.png
	convert $< -resize 420x -colors 64 -set comment 'generated by make picture from the routed DEF' $@

# Insertion delay and skew at the slow corner, on extracted wires once the block is routed
CLOCK_TREE_DEF ?= $(PNR_DIR)/final.def
CLOCK_TREE_SPEF ?= $(if $(filter $(PNR_DIR)/final.def,$(CLOCK_TREE_DEF)),$(VIEW_DIR)/$(DESIGN).spef)
MAX_INSERTION_PS ?= 350
MAX_SKEW_PS ?= 80
export CLOCK_TREE_DEF CLOCK_TREE_SPEF MAX_INSERTION_PS MAX_SKEW_PS
clock-tree-check: $(CLOCK_TREE_DEF) $(CLOCK_TREE_SPEF)
	$(OPENROAD) -exit checks/clock_tree.tcl 2>&1 | tee $(PNR_DIR)/logs/clock_tree_check.log

# Insertion delay and skew of both clocks at SS, TT and FF, one session a corner, as a table. The
# limits of the clock tree check hold at every corner. INSERTION_DEF and INSERTION_SPEF can name
# another layout, with INSERTION_TABLE and INSERTION_LOGS elsewhere.
INSERTION_DEF ?= $(PNR_DIR)/final.def
INSERTION_SPEF ?= $(VIEW_DIR)/$(DESIGN).spef
INSERTION_TABLE ?= $(PNR_DIR)/reports/insertion.txt
INSERTION_LOGS ?= build/handoff_check/insertion
.PHONY: insertion
insertion: $(INSERTION_DEF) $(INSERTION_SPEF) checks/clock_tree.tcl
	@mkdir -p $(dir $(INSERTION_TABLE)) $(INSERTION_LOGS)
	{ echo "Clock insertion delay from the clock pin to every register and SRAM clock pin, clock gates left out"; \
	  echo "(ps, each sink the mean of its early and late arrival), $(INSERTION_DEF) with $(INSERTION_SPEF)"; \
	  echo; printf '%-9s %-8s %6s %8s %8s %8s %13s %8s\n' clock corner sinks min mean max SRAMs skew; } > $(INSERTION_TABLE).part
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  CLOCK_TREE_DEF=$(INSERTION_DEF) CLOCK_TREE_SPEF=$(INSERTION_SPEF) CLOCK_TREE_CORNER=$$corner \
	    CLOCK_TREE_TABLE=$(INSERTION_TABLE).part $(OPENROAD) -exit checks/clock_tree.tcl > $(INSERTION_LOGS)/$$corner.log 2>&1 \
	    || status=1; \
	  tail -1 $(INSERTION_LOGS)/$$corner.log; \
	done; \
	mv $(INSERTION_TABLE).part $(INSERTION_TABLE); cat $(INSERTION_TABLE); exit $$status

# Read-back of the Liberty views in a parent that holds one slice and passes every port through,
# against flat timing of the final DEF, SPEF and functional constraints, one session for each corner
# and side. READBACK_VIEWS can name a folder of other views, with READBACK_DIR and READBACK_REPORT
# elsewhere.
READBACK_VIEWS ?= $(VIEW_DIR)
READBACK_DIR ?= build/handoff_check/readback
READBACK_REPORT ?= $(PNR_DIR)/reports/view_readback.txt
READBACK_RUN = PNR_DIR=$(PNR_DIR) READBACK_DIR=$(READBACK_DIR) READBACK_VIEWS=$(READBACK_VIEWS) \
  READBACK_DEF=$(PNR_DIR)/final.def READBACK_SPEF=$(VIEW_DIR)/$(DESIGN).spef \
  READBACK_SDC=$(READBACK_VIEWS)/$(DESIGN)_func.sdc

$(READBACK_DIR)/flat_%.txt: $(PNR_DIR)/final.def $(VIEW_DIR)/$(DESIGN).spef $(READBACK_VIEWS)/$(DESIGN)_func.sdc \
    checks/view_readback.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(READBACK_RUN) READBACK_SIDE=flat READBACK_CORNER=$* $(OPENROAD) -exit checks/view_readback.tcl \
	  > $(READBACK_DIR)/flat_$*.log 2>&1 || { tail -3 $(READBACK_DIR)/flat_$*.log; exit 1; }
	@test -s $@ || { echo "view read-back: FAIL, no $@"; exit 1; }
.SECONDARY: $(VIEW_CORNERS:%=$(READBACK_DIR)/flat_%.txt)

$(READBACK_DIR)/parent_%.txt: $(READBACK_DIR)/flat_%.txt $(READBACK_VIEWS)/$(DESIGN)_%.lib $(READBACK_VIEWS)/$(DESIGN).lef \
    $(READBACK_VIEWS)/$(DESIGN).v checks/view_readback.tcl
	$(READBACK_RUN) READBACK_SIDE=parent READBACK_CORNER=$* $(OPENROAD) -exit checks/view_readback.tcl \
	  > $(READBACK_DIR)/parent_$*.log 2>&1 || { tail -3 $(READBACK_DIR)/parent_$*.log; exit 1; }
	@test -s $@ || { echo "view read-back: FAIL, no $@"; exit 1; }

.PHONY: view-readback
view-readback: $(VIEW_CORNERS:%=$(READBACK_DIR)/parent_%.txt) checks/view_readback_compare.py
	@mkdir -p $(dir $(READBACK_REPORT))
	$(PYTHON) checks/view_readback_compare.py --dir $(READBACK_DIR) --corners $(VIEW_CORNERS) \
	  --title "Release 3.1 views read back in a parent, from $(READBACK_VIEWS)" > $(READBACK_REPORT).part; \
	  status=$$?; mv $(READBACK_REPORT).part $(READBACK_REPORT); cat $(READBACK_REPORT); exit $$status

# Setup endpoints of a routed database at the constraints' period, sorted into the speed plan's
# classes: flow timing on the flow's own extraction, no new layout. PERIOD_DB names the checkpoint.
PERIOD_DB ?= 6_eco
PERIOD_SLACK_PS ?= 20
PERIOD_DIR ?= $(PNR_DIR)/period
.PHONY: period-timing
period-timing:
	@mkdir -p $(PERIOD_DIR)
	PERIOD_DB=$(PERIOD_DB) PERIOD_SLACK_PS=$(PERIOD_SLACK_PS) PERIOD_OUT=$(PERIOD_DIR)/$(PERIOD_DB)_paths.json \
	  $(PNR) -exit checks/period_timing.tcl > $(PERIOD_DIR)/$(PERIOD_DB).log 2>&1 || { tail -20 $(PERIOD_DIR)/$(PERIOD_DB).log; exit 1; }
	$(PYTHON) checks/period_classes.py $(PERIOD_DIR)/$(PERIOD_DB)_paths.json --below $(PERIOD_SLACK_PS) \
	  --out $(PERIOD_DIR)/$(PERIOD_DB)_classes.txt

# Stage setup margins: placement, clock tree and repaired global routes against the signed-off WNS,
# 5%, 4% and 3% of the 1.0 ns period (specification, Budgets)
STAGE_MARGINS_PS ?= place=50,cts=40,route=30
STAGE_MARGINS = $(PYTHON) checks/stage_margins.py --place $(PNR_DIR)/reports/3_place.txt \
  --cts $(PNR_DIR)/reports/4_cts.txt --route $(PNR_DIR)/reports/5_global_route_repaired.txt \
  --signoff $(SIGNOFF_DIR)/report.json --margins $(STAGE_MARGINS_PS)
.PHONY: stage-margins
stage-margins:
	$(STAGE_MARGINS)

# Equivalence of a netlist with release 1.1's RTL, the function before the branch gates of release
# 2.0, as the RTL stood in main when the ECO was folded in
RELEASE_1_1_RTL_COMMIT := 34af4f5
RELEASE_1_1_RTL := build/release_1_1_rtl
.PHONY: equivalence-1.1
equivalence-1.1:
	rm -rf $(RELEASE_1_1_RTL) && mkdir -p $(RELEASE_1_1_RTL)
	for file in $(RTL_FILES); do git show $(RELEASE_1_1_RTL_COMMIT):$$file > $(RELEASE_1_1_RTL)/$$(basename $$file); done
	$(MAKE) equivalence EQCHECK_DIR=build/eqcheck_1_1 EQ_REFERENCE_FILES="$(addprefix $(RELEASE_1_1_RTL)/,$(notdir $(RTL_FILES)))"

# Release 2.0's RTL against release 1.1's, unit by unit and then the top. Each new branch gate is
# given as its unit, free clock, gated clock and enable, so that the check reads the gated registers
# as enabled ones on the free clock. At the top the modules of unchanged files are black boxes, but
# the clock gate wrapper stays in, because its library cell is what the check reads as an enable.
# Release 2.0's RTL is taken from the commit tagged v2.0; RELEASE_2_0_RTL can name another folder,
# such as a mutant.
RELEASE_2_0_RTL_COMMIT := 7a9c8df
EQUIVALENCE_2_0_1_1_DIR ?= build/equivalence_2_0_1_1
RELEASE_2_0_RTL ?= $(EQUIVALENCE_2_0_1_1_DIR)/release_2_0
RELEASE_2_0_GATES := rfc_sched:clk:branch_clk:branch_enable rfc_cache:clk:wb_clk:wb_enable rfc_csr:core_clk:wset_clk:wset_enable
.PHONY: equivalence-2.0-1.1
equivalence-2.0-1.1: $(TECH_DIR)/settings.tcl
	rm -rf $(EQUIVALENCE_2_0_1_1_DIR) && mkdir -p $(EQUIVALENCE_2_0_1_1_DIR)/release_1_1 $(EQUIVALENCE_2_0_1_1_DIR)/release_2_0
	for file in $(RTL_FILES); do git show $(RELEASE_1_1_RTL_COMMIT):$$file > $(EQUIVALENCE_2_0_1_1_DIR)/release_1_1/$$(basename $$file); done
	for file in $(RTL_FILES); do git show $(RELEASE_2_0_RTL_COMMIT):$$file > $(EQUIVALENCE_2_0_1_1_DIR)/release_2_0/$$(basename $$file); done
	$(MAKE) release-equivalence RELEASE_EQ_OLD=$(EQUIVALENCE_2_0_1_1_DIR)/release_1_1 RELEASE_EQ_NEW=$(RELEASE_2_0_RTL) \
	  RELEASE_EQ_GATES="$(RELEASE_2_0_GATES)" RELEASE_EQ_INLINE=rfc_clock_gate RELEASE_EQ_DIR=$(EQUIVALENCE_2_0_1_1_DIR)

# Second draw of mutants, a probe beyond the draw that CI runs
MUTANTS_SEED2_DIR ?= build/mutants_seed2
.PHONY: mutants-seed2
mutants-seed2:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only mutants --seed 2 --out $(MUTANTS_SEED2_DIR) \
	  > $(MUTANTS_SEED2_DIR).log 2>&1; status=$$?; tail -3 $(MUTANTS_SEED2_DIR).log; exit $$status

# Worst case of the demotion bound, in the four-state simulator and in Verilator. The test runs in a
# copy of the bench's top, patched only to include it, so that it has the bench's model, lanes and
# figures. DEMOTION_WORST_ARGS can add +demotion_bound=N, and DEMOTION_WORST_RTL can name a folder
# that holds a changed copy of rtl/.
DEMOTION_WORST_DIR ?= build/demotion_worst
DEMOTION_WORST_ARGS ?=
DEMOTION_WORST_RTL ?= rtl
DEMOTION_WORST_TB := $(DEMOTION_WORST_DIR)/demotion_worst_tb.sv
DEMOTION_WORST_PLUSARGS = +test=demotion_worst$(if $(strip $(DEMOTION_WORST_ARGS)), $(strip $(DEMOTION_WORST_ARGS)))
DEMOTION_WORST_FILES = $(patsubst rtl/%,$(DEMOTION_WORST_RTL)/%,$(RTL_FILES)) model/fakeram7_128x64.sv \
  model/rfc_control.sv model/rfc_model.sv
CORE_PERIOD_NS = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
.PHONY: demotion-worst demotion-worst-sim demotion-worst-verilator
demotion-worst:
	status=0; \
	$(MAKE) --no-print-directory demotion-worst-sim || status=1; \
	$(MAKE) --no-print-directory demotion-worst-verilator || status=1; \
	exit $$status

$(DEMOTION_WORST_TB): tb/breithorn_rfc_tb.sv tb/demotion_worst_tb.patch
	@mkdir -p $(@D)
	patch -s -o - tb/breithorn_rfc_tb.sv tb/demotion_worst_tb.patch > $@

demotion-worst-sim: $(DEMOTION_WORST_TB)
	rm -rf $(DEMOTION_WORST_DIR)/sim
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	  design["files"] = [sys.argv[2] + name[3:] if name.startswith("rtl/") else name for name in design["files"]]; \
	  bench.update(top="demotion_worst_tb", plusargs=[sys.argv[4]], \
	  files=[sys.argv[3] if name == "tb/breithorn_rfc_tb.sv" else name for name in bench["files"]]); \
	  json.dump(design, open(sys.argv[5], "w"), indent=1)' \
	  $(DESIGN_JSON) $(DEMOTION_WORST_RTL) $< "$(DEMOTION_WORST_PLUSARGS)" $(DEMOTION_WORST_DIR)/design.json
	PYTHON=$(PYTHON) DESIGN=$(DEMOTION_WORST_DIR)/design.json tools/sim_bench.sh $(DEMOTION_WORST_DIR)/sim; status=$$?; \
	grep -hE '^(worst demotion wait|BENCH FAIL: demotion)' $(DEMOTION_WORST_DIR)/sim/*.log; exit $$status

demotion-worst-verilator: $(DEMOTION_WORST_TB)
	rm -rf $(DEMOTION_WORST_DIR)/verilator && mkdir -p $(DEMOTION_WORST_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module demotion_worst_tb \
	  -j $(THREADS) -Itb -Mdir $(DEMOTION_WORST_DIR)/verilator/obj $(DEMOTION_WORST_FILES) \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $< \
	  > $(DEMOTION_WORST_DIR)/verilator/build.log 2>&1 || { tail -20 $(DEMOTION_WORST_DIR)/verilator/build.log; exit 1; }
	timeout 300 $(DEMOTION_WORST_DIR)/verilator/obj/Vdemotion_worst_tb $(DEMOTION_WORST_PLUSARGS) +period_ns=$(CORE_PERIOD_NS) \
	  > $(DEMOTION_WORST_DIR)/verilator/run.log 2>&1; status=$$?; \
	grep -hE '^(worst demotion wait|BENCH FAIL: demotion)' $(DEMOTION_WORST_DIR)/verilator/run.log; \
	if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(DEMOTION_WORST_DIR)/verilator/run.log \
	  && grep -q '^BENCH PASS' $(DEMOTION_WORST_DIR)/verilator/run.log; then echo "PASS $(DEMOTION_WORST_PLUSARGS) (Verilator)"; \
	else echo "FAIL $(DEMOTION_WORST_PLUSARGS) (Verilator): exit $$status"; exit 1; fi

# Proof that every register behind a branch gate loads only while its gate is open
FORMAL_DIR := build/formal
.PHONY: gate-enable-proof
gate-enable-proof:
	rm -rf $(FORMAL_DIR)/gate_enables_* && mkdir -p $(FORMAL_DIR)
	sby -f checks/gate_enables.sby --prefix $(FORMAL_DIR)/gate_enables > $(FORMAL_DIR)/gate_enables.log 2>&1 || true
	@grep -E 'DONE|failed assertion' $(FORMAL_DIR)/gate_enables.log
	@[ "$$(grep -c 'DONE (PASS' $(FORMAL_DIR)/gate_enables.log)" = 3 ] \
	  && echo "gate enables: PASS, sched, cache and csr proved" \
	  || { echo "gate enables: FAIL, see $(FORMAL_DIR)/gate_enables.log"; exit 1; }

# Metal-only ECO scripts on a routed database, with a change that alters no function: two spare
# buffers joined output to input, the first one's input moved to a tie net as a branch. Edit, scratch
# routing, splice, rule check and extraction run as for a real ECO, into a folder of their own.
METAL_ECO_SELFTEST_DIR ?= build/metal_eco_selftest
METAL_ECO_SELFTEST_ODB ?= $(PNR_DIR)/6_eco.odb
METAL_ECO_SELFTEST_DEF ?= $(PNR_DIR)/6_eco.def
METAL_ECO_SELFTEST_SPARES ?= $(PNR_DIR)/spare_cells.txt
METAL_ECO_SELFTEST_RUN = PNR_DIR=$(METAL_ECO_SELFTEST_DIR) METAL_ECO_START=$(METAL_ECO_SELFTEST_ODB) \
  METAL_ECO_SPARES=$(METAL_ECO_SELFTEST_SPARES) METAL_ECO_RELEASE="the metal-only ECO self-test"
.PHONY: metal-eco-selftest
metal-eco-selftest: $(METAL_ECO_SELFTEST_ODB) $(METAL_ECO_SELFTEST_DEF) $(METAL_ECO_SELFTEST_SPARES) $(TECH_DIR)/settings.tcl
	cd $(METAL_ECO_SELFTEST_DIR) 2>/dev/null && rm -rf logs reports metal_eco_* 6_eco.* spare_cells.txt || true
	mkdir -p $(METAL_ECO_SELFTEST_DIR)/logs $(METAL_ECO_SELFTEST_DIR)/reports
	$(METAL_ECO_SELFTEST_RUN) $(PNR) -exit checks/metal_eco_selftest.tcl 2>&1 \
	  | tee $(METAL_ECO_SELFTEST_DIR)/logs/metal_eco_edit.log
	$(PYTHON) flow/metal_eco_splice.py $(addprefix $(METAL_ECO_SELFTEST_DIR)/,metal_eco_connected.def \
	  metal_eco_scratch.def metal_eco_nets.txt) --start $(METAL_ECO_SELFTEST_DEF) \
	  --out $(METAL_ECO_SELFTEST_DIR)/metal_eco_patched.def
	$(METAL_ECO_SELFTEST_RUN) $(PNR) -exit flow/metal_eco_finish.tcl 2>&1 \
	  | tee $(METAL_ECO_SELFTEST_DIR)/logs/metal_eco_finish.log
	EXTRACT_DEF=$(METAL_ECO_SELFTEST_DIR)/6_eco.def EXTRACT_SPEF=$(METAL_ECO_SELFTEST_DIR)/reports/metal_eco_check.spef \
	  $(OPENROAD) -exit checks/extract_spef.tcl > $(METAL_ECO_SELFTEST_DIR)/logs/metal_eco_extract.log 2>&1
	$(PYTHON) checks/spef_nets.py $(METAL_ECO_SELFTEST_DIR)/reports/metal_eco_check.spef \
	  $(METAL_ECO_SELFTEST_DIR)/metal_eco_nets.txt | tee $(METAL_ECO_SELFTEST_DIR)/reports/metal_eco_nets_joined.txt
	@echo "metal eco self-test: PASS, $(METAL_ECO_SELFTEST_DIR)"

# Pins and outline against release 1.0's pin table, so that the slice stays a drop-in beside its siblings
PIN_TABLE ?= doc/pins_release_1_0.csv
PIN_TABLE_LAYOUT ?= $(PNR_DIR)/final.def
PIN_TABLE_SOURCE ?= the release 1.0 hand-off LEF (breithorn_rfc.lef, built by make handoff) of the commit tagged v1.0, af820bc
.PHONY: pin-table pin-table-check
pin-table-check: $(PIN_TABLE_LAYOUT) $(PIN_TABLE)
	@mkdir -p $(PNR_DIR)/logs
	$(PYTHON) checks/pin_table_check.py $(PIN_TABLE_LAYOUT) --table $(PIN_TABLE) 2>&1 | tee $(PNR_DIR)/logs/pin_table_check.log

# Regenerated only from a released abstract, given as PIN_TABLE_LEF
pin-table:
	@[ -n "$(PIN_TABLE_LEF)" ] || { echo "pin-table: give the released hand-off LEF as PIN_TABLE_LEF"; exit 1; }
	$(PYTHON) flow/pin_table.py $(PIN_TABLE_LEF) --out $(PIN_TABLE) --source "$(PIN_TABLE_SOURCE)"

# The power sources in the sign-off configuration are the feed points that the grid script wrote.
.PHONY: power-sources-check
power-sources-check: $(PNR_DIR)/bump_sites.txt
	diff <(grep '^sources\.' $<) <(grep '^sources\.' signoff/$(DESIGN).toml) \
	  && echo "power sources: PASS, as in $<" || { echo "power sources: FAIL, signoff/$(DESIGN).toml differs from $<"; exit 1; }

# Sign-off, then the project's own checks of the layout and the hand-off. The hand-off views are
# built before the run, and the stage margins and manifest, which read its report, after the
# checks. Every step runs whatever the others give, and the target fails if any failed.
# Targets of the own checks from release 3.0 on: idle power at most 10% of full load, and full load at
# 1.0 GHz no higher than 12.73 mW, release 1.1's 11.46 mW at 900 MHz at the same energy per cycle
# (the clock tree check holds insertion and skew to 350 and 80 ps)
MAX_IDLE_PCT := 10
MAX_LOAD_MW := 12.73
export MAX_LOAD_MW

OWN_CHECKS := power-sources-check pin-table-check clock-tree-check layer-rc-check slvt-share-check stage-margins \
  gated-flops-check idle-power-check scan-shift-check reset-x-check insertion view-readback
SIGNOFF_ARGS ?=
.PHONY: signoff-run
signoff-run: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).spef $(VIEW_DIR)/$(DESIGN).v $(HANDOFF_VIEWS)
	@mkdir -p $(PNR_DIR)/logs
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) \
	  > $(PNR_DIR)/logs/signoff.log 2>&1; echo $$? > $(PNR_DIR)/logs/signoff.status
	tail -1 $(PNR_DIR)/logs/signoff.log

signoff: signoff-run
	status=0; \
	echo "== $(PNR_DIR)/logs/signoff.log"; tail -3 $(PNR_DIR)/logs/signoff.log; \
	[ "$$(cat $(PNR_DIR)/logs/signoff.status)" = 0 ] || status=1; \
	for check in $(OWN_CHECKS) handoff-3.1; do \
	  $(MAKE) --no-print-directory $$check > $(PNR_DIR)/logs/$$check.log 2>&1 && result=PASS || { result=FAIL; status=1; }; \
	  printf '%-26s %s  (%s)\n' $$check $$result $(PNR_DIR)/logs/$$check.log; \
	done; \
	exit $$status

# Flops behind at least one clock gate
GATED_NETLIST ?= $(VIEW_DIR)/$(DESIGN).v
MIN_GATED_PCT ?= 90
.PHONY: gated-flops-check
gated-flops-check: $(GATED_NETLIST)
	@mkdir -p $(POWER_DIR)
	$(PYTHON) checks/gated_flops.py $(GATED_NETLIST) --settings $(TECH_DIR)/settings.tcl --design $(DESIGN_JSON) \
	  --min-pct $(MIN_GATED_PCT) 2>&1 | tee $(POWER_DIR)/gated_flops.log

.PHONY: layer-rc-check slvt-share-check
layer-rc-check: $(PNR_DIR)/final.def
	LAYER_RC_DEF=$< $(OPENROAD) -no_init -exit checks/layer_rc_table.tcl
slvt-share-check: $(PNR_DIR)/final.def
	$(PYTHON) checks/slvt_share.py $<

# Cells that hold repair inserted, by master, against the hold list
.PHONY: hold-cells
hold-cells: $(PNR_DIR)/final.def $(TECH_DIR)/hold_cells.txt
	$(PYTHON) checks/hold_cells.py $< --settings $(TECH_DIR)/settings.tcl --hold-list $(TECH_DIR)/hold_cells.txt

early: $(PNR_DIR)/3_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --early $(PNR_DIR)/3_place.def

clean-layout:
	rm -rf $(PNR_DIR)

# Continuous integration
# The bench, its coverage and mutants and the design description, and the bench in the four-state
# simulator; then the flow through placement with its own
# stage checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and
# the sign-off's early checks of the constraints and taps on the placed DEF.
CI_DIR := build/ci
.PHONY: ci ci-function ci-layout
ci: ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
	$(MAKE) gate-enable-proof
	$(MAKE) sim-bench

ci-layout: place
	$(MAKE) floorplan-check
	$(MAKE) pin-table-check PIN_TABLE_LAYOUT=$(PNR_DIR)/3_place.def
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/3_place.v
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --early $(PNR_DIR)/3_place.def --out $(CI_DIR)/early
