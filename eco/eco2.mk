# Release 2.1: the STATUS gate-bits ECO on the routed release 2.0 database, for the Makefile to include
#
# The release 2.0 RTL, model and bench stay as they are. The patch is applied to a copy of them in
# build/eco2/src, which the ECO's design description and sign-off configuration point at.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/status_gates.patch
ECO2_DESIGN := eco/breithorn_rfc_eco2.json
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_PNR_DIR := $(ECO2_DIR)/pnr
ECO2_SOURCES := $(wildcard rtl/*.sv model/*.sv model/*.svh tb/*.sv tb/*.svh)

.PHONY: eco2-source eco2-synth

# Patched copy
# The copy is made again when the patch or a source changes content; files that come out the same
# keep their dates, so that nothing downstream reruns for a date alone.
$(eval $(call stamp,$(ECO2_DIR)/source.sha256,$(ECO2_PATCH) $(ECO2_SOURCES)))
$(ECO2_SRC)/applied: $(ECO2_DIR)/source.sha256
	rm -rf $(ECO2_DIR)/src.new
	mkdir -p $(ECO2_DIR)/src.new
	cp -r rtl model tb $(ECO2_DIR)/src.new/
	cd $(ECO2_DIR)/src.new && git apply --verbose -p1 $(CURDIR)/$(ECO2_PATCH)
	mkdir -p $(ECO2_SRC)
	cd $(ECO2_DIR)/src.new && find . -type f | while read -r file; do \
	  mkdir -p $(CURDIR)/$(ECO2_SRC)/$$(dirname $$file); \
	  cmp -s $$file $(CURDIR)/$(ECO2_SRC)/$$file || cp $$file $(CURDIR)/$(ECO2_SRC)/$$file; \
	done
	rm -rf $(ECO2_DIR)/src.new
	touch $@
eco2-source: $(ECO2_SRC)/applied

# Synthesis of the patched copy, with the release's script and settings
# A make of its own runs the release's synthesis rules on the copy; its content stamp decides
# whether synthesis runs again. Its netlist is what the sign-off's equiv check compares the
# ECO's layout with.
.PHONY: $(ECO2_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(ECO2_SYNTH_DIR))
$(ECO2_SYNTH_DIR)/$(DESIGN).v: $(ECO2_SRC)/applied $(TECH_FILES)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO2_SYNTH_DIR) DESIGN_JSON=$(ECO2_DESIGN) synth
endif
eco2-synth: $(ECO2_SYNTH_DIR)/$(DESIGN).v

# Commit that an ECO step ran from
ECO2_ORIGIN_DIR := $(ECO2_DIR)/origin
eco2_record_origin = @mkdir -p $(ECO2_ORIGIN_DIR) && echo "$$(git rev-parse HEAD 2>/dev/null || echo unknown)" \
  "$$(git status --porcelain 2>/dev/null | grep -q . && echo dirty || echo clean)" > $(ECO2_ORIGIN_DIR)/$(1)

# Start: the signed-off release 2.0 database, copied only when its content changes
$(ECO2_PNR_DIR)/release_2_0.odb: $(PNR_DIR)/6_final.odb
	@mkdir -p $(@D)/logs
	cmp -s $< $@ || cp $< $@

# Rewiring onto the spare cells, and routing of the changed nets in a scratch copy
ECO2_EDIT := $(addprefix $(ECO2_PNR_DIR)/,eco2_connected.def eco2_scratch.def eco2_cells.txt eco2_nets.txt)
$(eval $(call stamp,$(ECO2_PNR_DIR)/eco2_status.sha256,flow/eco2_status.tcl flow/settings/eco2.tcl $(LAYOUT_COMMON) \
  $(ECO2_PNR_DIR)/release_2_0.odb $(PNR_DIR)/spare_cells.txt))
$(ECO2_EDIT) &: $(ECO2_PNR_DIR)/eco2_status.sha256
	PNR_DIR=$(ECO2_PNR_DIR) $(PNR) -exit flow/eco2_status.tcl 2>&1 | tee $(ECO2_PNR_DIR)/logs/eco2_status.log
	$(call eco2_record_origin,edit)

$(ECO2_PNR_DIR)/eco2_patched.def: $(ECO2_EDIT) flow/eco2_splice.py
	$(PYTHON) flow/eco2_splice.py $(ECO2_PNR_DIR)/eco2_connected.def $(ECO2_PNR_DIR)/eco2_scratch.def \
	  $(ECO2_PNR_DIR)/eco2_nets.txt --out $@

# The spliced layout as the ECO database, with its rule check, timing and spare list
$(eval $(call stamp,$(ECO2_PNR_DIR)/6_eco.sha256,flow/eco2_finish.tcl flow/settings/eco2.tcl flow/settings/route.tcl \
  checks/extract_spef.tcl checks/spef_nets.py $(LAYOUT_COMMON) $(ECO2_PNR_DIR)/eco2_patched.def $(PNR_DIR)/spare_cells.txt))
# The sign-off's extractor joins wires only where ends and vias meet, so every changed net is
# extracted the same way here and must join all of its pins.
$(ECO2_PNR_DIR)/6_eco.odb $(ECO2_PNR_DIR)/6_eco.def $(ECO2_PNR_DIR)/spare_cells.txt &: $(ECO2_PNR_DIR)/6_eco.sha256
	PNR_DIR=$(ECO2_PNR_DIR) $(PNR) -exit flow/eco2_finish.tcl 2>&1 | tee $(ECO2_PNR_DIR)/logs/eco2_finish.log
	EXTRACT_DEF=$(ECO2_PNR_DIR)/6_eco.def EXTRACT_SPEF=$(ECO2_PNR_DIR)/reports/eco2_check.spef \
	  $(OPENROAD) -exit checks/extract_spef.tcl > $(ECO2_PNR_DIR)/logs/eco2_extract.log 2>&1
	$(PYTHON) checks/spef_nets.py $(ECO2_PNR_DIR)/reports/eco2_check.spef $(ECO2_PNR_DIR)/eco2_nets.txt \
	  | tee $(ECO2_PNR_DIR)/reports/eco2_nets_joined.txt
	$(call eco2_record_origin,eco)

# Final DEF and views, by the flow's own final stage
ECO2_VIEW_DIR := $(ECO2_PNR_DIR)/views
$(eval $(call stamp,$(ECO2_PNR_DIR)/6_final.sha256,flow/final.tcl $(LAYOUT_COMMON) $(ECO2_PNR_DIR)/6_eco.odb \
  $(ECO2_PNR_DIR)/spare_cells.txt))
$(ECO2_PNR_DIR)/final.def $(ECO2_VIEW_DIR)/$(DESIGN).v $(ECO2_VIEW_DIR)/$(DESIGN).sdc $(ECO2_VIEW_DIR)/$(DESIGN).spef \
    $(ECO2_VIEW_DIR)/$(DESIGN).lef $(ECO2_PNR_DIR)/6_final.odb &: $(ECO2_PNR_DIR)/6_final.sha256
	PNR_DIR=$(ECO2_PNR_DIR) $(PNR) -exit flow/final.tcl 2>&1 | tee $(ECO2_PNR_DIR)/logs/6_final.log
	$(call eco2_record_origin,final)

$(ECO2_PNR_DIR)/final.gds: $(ECO2_PNR_DIR)/final.def flow/gds_merge.py $(TECH_DIR)/settings.tcl
	klayout -b -r flow/gds_merge.py -rd def_file=$< -rd settings=$(TECH_DIR)/settings.tcl -rd gds=$@ \
	  2>&1 | tee $(ECO2_PNR_DIR)/logs/gds_merge.log
	$(call eco2_record_origin,gds)

.PHONY: eco2-layout
eco2-layout: $(ECO2_PNR_DIR)/final.gds $(ECO2_VIEW_DIR)/$(DESIGN).spef

# Timing views and mode constraints of the ECO's layout, one session each as for the release
$(ECO2_VIEW_DIR)/$(DESIGN)_%.lib: $(ECO2_PNR_DIR)/6_final.odb $(ECO2_VIEW_DIR)/$(DESIGN).spef flow/timing_view.tcl $(LAYOUT_COMMON)
	PNR_DIR=$(ECO2_PNR_DIR) VIEW_CORNER=$* $(PNR) -exit flow/timing_view.tcl 2>&1 | tee $(ECO2_PNR_DIR)/logs/view_$*.log
	$(call eco2_record_origin,view_$*)

$(ECO2_VIEW_DIR)/$(DESIGN)_%.sdc: $(ECO2_PNR_DIR)/6_final.odb $(ECO2_VIEW_DIR)/$(DESIGN).spef flow/mode_sdc.tcl \
    constraints/%.sdc $(LAYOUT_COMMON)
	PNR_DIR=$(ECO2_PNR_DIR) VIEW_MODE=$* $(PNR) -exit flow/mode_sdc.tcl 2>&1 | tee $(ECO2_PNR_DIR)/logs/sdc_$*.log
	$(call eco2_record_origin,sdc_$*)
.SECONDARY: $(VIEW_CORNERS:%=$(ECO2_VIEW_DIR)/$(DESIGN)_%.lib) $(VIEW_MODES:%=$(ECO2_VIEW_DIR)/$(DESIGN)_%.sdc)

# Hand-off of release 2.1
# The same views as the release's, from the ECO's database, and the spare list with the cells that
# the ECO used. Stage margins belong to a layout that went through placement, tree and global
# routing, which the ECO did not, so its margins file says so, and the manifest names the ECO.
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
ECO2_SIGNOFF_DIR := build/signoff/$(DESIGN)_eco2
ECO2_HANDOFF_VIEWS := $(addprefix $(ECO2_HANDOFF_DIR)/$(DESIGN),.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_MODES:%=_%.sdc)) $(HANDOFF_TECH:%=$(ECO2_HANDOFF_DIR)/tech/%) $(ECO2_HANDOFF_DIR)/spare_cells.txt

$(ECO2_HANDOFF_DIR)/%.sdc: $(ECO2_VIEW_DIR)/%.sdc
	@mkdir -p $(@D)
	@! grep -nE '$(NOT_STANDALONE)' $< || { echo "handoff: $< sources a file, names a path or a corner's library"; exit 1; }
	cp $< $@

$(ECO2_HANDOFF_DIR)/%: $(ECO2_VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF_DIR)/spare_cells.txt: $(ECO2_PNR_DIR)/spare_cells.txt $(ECO2_PNR_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF_DIR)/$(DESIGN).gds: $(ECO2_PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF_DIR)/tech/%: $(TECH_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF_DIR)/stage_margins.txt:
	@mkdir -p $(@D)
	echo "stage margins: not measured, since the ECO has no placement, clock tree or global-route stage of its own; release 2.0's hand-off gives those of the layout it started from" > $@
	$(call eco2_record_origin,stage_margins)

$(ECO2_SIGNOFF_DIR)/report.json:
	@echo "handoff: no sign-off report $@: run make signoff first"; exit 1

$(ECO2_HANDOFF_DIR)/manifest.rst: $(ECO2_HANDOFF_VIEWS) $(ECO2_HANDOFF_DIR)/stage_margins.txt flow/handoff_manifest.py \
    $(ECO2_SIGNOFF_DIR)/report.json FORCE
	@[ $(ECO2_SIGNOFF_DIR)/report.json -nt $(ECO2_PNR_DIR)/final.def ] || { echo "handoff: sign off the ECO's layout first"; exit 1; }
	$(PYTHON) flow/handoff_manifest.py --design $(DESIGN) --handoff $(ECO2_HANDOFF_DIR) --origins $(ECO2_ORIGIN_DIR) \
	  --final-stamp $(ECO2_PNR_DIR)/6_final.sha256 --signoff $(ECO2_SIGNOFF_DIR)/report.json --out $@.part
	{ cat $@.part; echo; echo "Release 2.1"; echo "-----------"; echo; \
	  echo "These views are release 2.1: release 2.0 with the STATUS gate-bits ECO, a change of metal"; \
	  echo "and via layers M1 to M4 only. The patch \`\`eco/status_gates.patch\`\` was mapped onto spare cells"; \
	  echo "of the routed release 2.0 database by \`\`flow/eco2_status.tcl\`\`; no cell was added, removed,"; \
	  echo "moved or resized. Ports, pins, outline, clock tree and the base layers are release 2.0's, and"; \
	  echo "\`\`spare_cells.txt\`\` marks the spare cells that the ECO used."; } > $@
	rm $@.part

.PHONY: eco2-handoff
eco2-handoff: $(ECO2_HANDOFF_DIR)/manifest.rst
	@ls -l $(ECO2_HANDOFF_VIEWS) $<

# Own checks of the ECO's layout, as for the release. The stage margins and the layer RC fit
# judge the stages of a layout built from the floorplan, which the ECO has not, so they are the
# release's alone.
ECO2_CHECKS := eco2-power-sources-check eco2-pin-table-check eco2-clock-tree-check eco2-slvt-share-check \
  eco2-gated-flops-check eco2-idle-power-check eco2-scan-shift-check eco2-reset-x-check
.PHONY: $(ECO2_CHECKS)
eco2-power-sources-check: $(PNR_DIR)/bump_sites.txt
	diff <(grep '^sources\.' $<) <(grep '^sources\.' signoff/$(DESIGN)_eco2.toml) \
	  && echo "power sources: PASS, as in $<" || { echo "power sources: FAIL, signoff/$(DESIGN)_eco2.toml differs from $<"; exit 1; }
eco2-pin-table-check: $(ECO2_PNR_DIR)/final.def $(PIN_TABLE)
	$(PYTHON) checks/pin_table_check.py $< --table $(PIN_TABLE) 2>&1 | tee $(ECO2_PNR_DIR)/logs/pin_table_check.log
eco2-clock-tree-check: $(ECO2_PNR_DIR)/final.def $(ECO2_VIEW_DIR)/$(DESIGN).spef
	CLOCK_TREE_DEF=$(ECO2_PNR_DIR)/final.def CLOCK_TREE_SPEF=$(ECO2_VIEW_DIR)/$(DESIGN).spef \
	  $(OPENROAD) -exit checks/clock_tree.tcl 2>&1 | tee $(ECO2_PNR_DIR)/logs/clock_tree_check.log
eco2-slvt-share-check: $(ECO2_PNR_DIR)/final.def
	$(PYTHON) checks/slvt_share.py $<
eco2-gated-flops-check: $(ECO2_VIEW_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory gated-flops-check GATED_NETLIST=$< POWER_DIR=$(ECO2_DIR)/power
eco2-idle-power-check: $(ECO2_VIEW_DIR)/$(DESIGN).v $(ECO2_VIEW_DIR)/$(DESIGN).spef $(ECO2_VIEW_DIR)/$(DESIGN).sdc
	$(MAKE) --no-print-directory idle-power-check POWER_NETLIST=$< POWER_DIR=$(ECO2_DIR)/power POWER_BENCH=$(ECO2_DESIGN)
eco2-scan-shift-check: $(ECO2_VIEW_DIR)/$(DESIGN).v $(PNR_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift-check SCAN_NETLIST=$< SCAN_DIR=$(ECO2_DIR)/scan
eco2-reset-x-check: $(ECO2_VIEW_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory reset-x-check RESET_X_NETLIST=$< RESET_X_DIR=$(ECO2_DIR)/reset_x

# The patched copy's bench in the four-state simulator
.PHONY: eco2-sim-bench
eco2-sim-bench: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory sim-bench DESIGN_JSON=$(ECO2_DESIGN) SIM_DIR=$(ECO2_DIR)/sim

# Insertion delay and skew of both clocks at SS, TT and FF, one session a corner, as a table. The
# limits of the clock tree check hold at every corner. INSERTION_DEF and INSERTION_SPEF can name
# another layout, with INSERTION_TABLE and INSERTION_LOGS elsewhere.
INSERTION_DEF ?= $(ECO2_PNR_DIR)/final.def
INSERTION_SPEF ?= $(ECO2_VIEW_DIR)/$(DESIGN).spef
INSERTION_TABLE ?= $(ECO2_PNR_DIR)/reports/insertion.txt
INSERTION_LOGS ?= build/handoff_check/insertion
.PHONY: eco2-insertion
eco2-insertion: $(INSERTION_DEF) $(INSERTION_SPEF) checks/clock_tree.tcl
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
READBACK_VIEWS ?= $(ECO2_VIEW_DIR)
READBACK_DIR ?= build/handoff_check/readback
READBACK_REPORT ?= $(ECO2_PNR_DIR)/reports/view_readback.txt
READBACK_RUN = PNR_DIR=$(ECO2_PNR_DIR) READBACK_DIR=$(READBACK_DIR) READBACK_VIEWS=$(READBACK_VIEWS) \
  READBACK_DEF=$(ECO2_PNR_DIR)/final.def READBACK_SPEF=$(ECO2_VIEW_DIR)/$(DESIGN).spef \
  READBACK_SDC=$(READBACK_VIEWS)/$(DESIGN)_func.sdc

$(READBACK_DIR)/flat_%.txt: $(ECO2_PNR_DIR)/final.def $(ECO2_VIEW_DIR)/$(DESIGN).spef $(READBACK_VIEWS)/$(DESIGN)_func.sdc \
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

.PHONY: eco2-view-readback
eco2-view-readback: $(VIEW_CORNERS:%=$(READBACK_DIR)/parent_%.txt) checks/view_readback_compare.py
	@mkdir -p $(dir $(READBACK_REPORT))
	$(PYTHON) checks/view_readback_compare.py --dir $(READBACK_DIR) --corners $(VIEW_CORNERS) \
	  --title "Release 2.1 views read back in a parent, from $(READBACK_VIEWS)" > $(READBACK_REPORT).part; \
	  status=$$?; mv $(READBACK_REPORT).part $(READBACK_REPORT); cat $(READBACK_REPORT); exit $$status
