# Release 1.1: the demotion-bound ECO on the routed release 1.0 database, for the Makefile to include
#
# The release 1.0 RTL, model and bench stay as they are. The patch is applied to a copy of them in
# build/eco1/src, which the ECO's design description and sign-off configuration point at.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/demotion_bound.patch
ECO1_DESIGN := eco/breithorn_rfc_eco1.json
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_SOURCES := $(wildcard rtl/*.sv model/*.sv model/*.svh tb/*.sv tb/*.svh)

.PHONY: eco1-source eco1-synth

# Patched copy
# The copy is made again when the patch or a source changes content; files that come out the same
# keep their dates, so that nothing downstream reruns for a date alone.
$(eval $(call stamp,$(ECO1_DIR)/source.sha256,$(ECO1_PATCH) $(ECO1_SOURCES)))
$(ECO1_SRC)/applied: $(ECO1_DIR)/source.sha256
	rm -rf $(ECO1_DIR)/src.new
	mkdir -p $(ECO1_DIR)/src.new
	cp -r rtl model tb $(ECO1_DIR)/src.new/
	cd $(ECO1_DIR)/src.new && git apply --verbose -p1 $(CURDIR)/$(ECO1_PATCH)
	mkdir -p $(ECO1_SRC)
	cd $(ECO1_DIR)/src.new && find . -type f | while read -r file; do \
	  mkdir -p $(CURDIR)/$(ECO1_SRC)/$$(dirname $$file); \
	  cmp -s $$file $(CURDIR)/$(ECO1_SRC)/$$file || cp $$file $(CURDIR)/$(ECO1_SRC)/$$file; \
	done
	rm -rf $(ECO1_DIR)/src.new
	touch $@
eco1-source: $(ECO1_SRC)/applied

# Synthesis of the patched copy, with the release's script and settings
# A make of its own runs the release's synthesis rules on the copy; its content stamp decides
# whether synthesis runs again.
.PHONY: $(ECO1_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_SYNTH_DIR)/$(DESIGN).v: $(ECO1_SRC)/applied $(TECH_FILES)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO1_SYNTH_DIR) DESIGN_JSON=$(ECO1_DESIGN) synth
endif
eco1-synth: $(ECO1_SYNTH_DIR)/$(DESIGN).v

# Patched netlist: the routed release's netlist with the new cones of the changed registers
# The changed registers are found by random simulation of the release's netlist against the
# patched synthesis, with the engine and slot state held in every other vector, so that decisions
# come up often. The patched netlist is then simulated against the synthesis with new seeds, and any
# register that still differs joins the list, until a round finds none. The equivalence checks
# of the result prove it.
ECO1_PATCHED_NETLIST := $(ECO1_DIR)/patched_netlist.v
ECO1_CHANGED := $(ECO1_DIR)/changed_registers.txt
ECO1_VECTORS := 131072
ECO1_HELD_LOW := 'u_swap\.(drain_pending|fill_pending|step_valid|drain_fly|fly1_valid|fly2_valid|wait_valid)_q.*' \
  'u_sched\.(rq_valid|filling|nonload_pending)_q.*'
ECO1_HELD_HIGH := 'u_idle_swap\.enable_q.*' 'u_sched\.slot_valid_q.*'
ECO1_DECISION_REGISTER := u_swap.slot_q[1]$$_DFFE_PP_
ECO1_SIMULATE = $(PYTHON) flow/eco1_changed_registers.py $(1) $(ECO1_SYNTH_DIR)/$(DESIGN).v \
  --liberty $(filter-out %fakeram7_128x64.lib,$(wildcard $(TECH_DIR)/lib/*_SS_*.lib)) --vectors $(ECO1_VECTORS) \
  --seed $(2) --low $(ECO1_HELD_LOW) --high $(ECO1_HELD_HIGH) --out $(3)
$(eval $(call stamp,$(ECO1_DIR)/patched_netlist.sha256,flow/eco1_changed_registers.py flow/eco1_patch_netlist.py \
  flow/eco1_netlist.py $(ECO1_SYNTH_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).v))
$(ECO1_PATCHED_NETLIST) $(ECO1_CHANGED) &: $(ECO1_DIR)/patched_netlist.sha256
	$(call ECO1_SIMULATE,$(VIEW_DIR)/$(DESIGN).v,1,$(ECO1_CHANGED).part) | tail -1
	@for round in 1 2 3 4 5 6; do \
	  $(PYTHON) flow/eco1_patch_netlist.py $(ECO1_SYNTH_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).v --changed $(ECO1_CHANGED).part \
	    --decision-register '$(ECO1_DECISION_REGISTER)' --out $(ECO1_PATCHED_NETLIST).part --report $(ECO1_DIR)/patched_netlist.txt || exit 1; \
	  differing=0; \
	  for seed in $$((10 * round + 1)) $$((10 * round + 2)) $$((10 * round + 3)); do \
	    $(call ECO1_SIMULATE,$(ECO1_PATCHED_NETLIST).part,$$seed,$(ECO1_DIR)/differing.txt) > /dev/null || exit 1; \
	    count=$$(grep -vc '^#' $(ECO1_DIR)/differing.txt); differing=$$((differing + count)); \
	    grep -v '^#' $(ECO1_DIR)/differing.txt | grep -v '^enable ' >> $(ECO1_CHANGED).part; \
	  done; \
	  sort -u $(ECO1_CHANGED).part -o $(ECO1_CHANGED).part; \
	  echo "round $$round: $$differing registers still differ"; \
	  [ $$differing -eq 0 ] && break; \
	  [ $$round -eq 6 ] && { echo "the patched netlist still differs after six rounds"; exit 1; }; \
	done
	mv $(ECO1_CHANGED).part $(ECO1_CHANGED)
	mv $(ECO1_PATCHED_NETLIST).part $(ECO1_PATCHED_NETLIST)
	head -1 $(ECO1_DIR)/patched_netlist.txt

# Commit that an ECO step ran from
ECO1_ORIGIN_DIR := $(ECO1_DIR)/origin
eco1_record_origin = @mkdir -p $(ECO1_ORIGIN_DIR) && echo "$$(git rev-parse HEAD 2>/dev/null || echo unknown)" \
  "$$(git status --porcelain 2>/dev/null | grep -q . && echo dirty || echo clean)" > $(ECO1_ORIGIN_DIR)/$(1)

# Start: the signed-off release database, copied only when its content changes
$(ECO1_PNR_DIR)/release_1_0.odb: $(PNR_DIR)/6_final.odb
	@mkdir -p $(@D)/logs
	cmp -s $< $@ || cp $< $@

# Patch, ECO placement and routing of the touched nets, written where the ECO stage takes its
# routed database
ECO1_PATCH_INPUTS := flow/eco1_patch.tcl flow/settings/eco1.tcl flow/settings/route.tcl flow/slvt_cap.tcl \
  $(NETLIST_UPDATE_HOOK) $(LAYOUT_COMMON) $(ECO1_PATCHED_NETLIST) $(ECO1_PNR_DIR)/release_1_0.odb
$(eval $(call stamp,$(ECO1_PNR_DIR)/5_route.sha256,$(ECO1_PATCH_INPUTS)))
$(ECO1_PNR_DIR)/5_route.odb $(ECO1_PNR_DIR)/5_route.def &: $(ECO1_PNR_DIR)/5_route.sha256
	PNR_DIR=$(ECO1_PNR_DIR) ECO_NETLIST=$(ECO1_PATCHED_NETLIST) $(PNR) -exit flow/eco1_patch.tcl 2>&1 \
	  | tee $(ECO1_PNR_DIR)/logs/eco1_patch.log
	$(call eco1_record_origin,patch)

# The flow's own ECO stage and final views, run in the ECO's folder
$(eval $(call stamp,$(ECO1_PNR_DIR)/6_eco.sha256,$(ECO_SCRIPTS) $(LAYOUT_COMMON) $(ECO1_PNR_DIR)/5_route.odb))
$(ECO1_PNR_DIR)/6_eco.odb $(ECO1_PNR_DIR)/6_eco.def &: $(ECO1_PNR_DIR)/6_eco.sha256
	PNR_DIR=$(ECO1_PNR_DIR) $(PNR) -exit flow/eco.tcl 2>&1 | tee $(ECO1_PNR_DIR)/logs/6_eco.log

ECO1_VIEW_DIR := $(ECO1_PNR_DIR)/views
$(eval $(call stamp,$(ECO1_PNR_DIR)/6_final.sha256,flow/final.tcl $(LAYOUT_COMMON) $(ECO1_PNR_DIR)/6_eco.odb))
$(ECO1_PNR_DIR)/final.def $(ECO1_VIEW_DIR)/$(DESIGN).v $(ECO1_VIEW_DIR)/$(DESIGN).sdc $(ECO1_VIEW_DIR)/$(DESIGN).spef \
    $(ECO1_VIEW_DIR)/$(DESIGN).lef $(ECO1_PNR_DIR)/6_final.odb &: $(ECO1_PNR_DIR)/6_final.sha256
	PNR_DIR=$(ECO1_PNR_DIR) $(PNR) -exit flow/final.tcl 2>&1 | tee $(ECO1_PNR_DIR)/logs/6_final.log
	$(call eco1_record_origin,final)

$(ECO1_PNR_DIR)/final.gds: $(ECO1_PNR_DIR)/final.def flow/gds_merge.py $(TECH_DIR)/settings.tcl
	klayout -b -r flow/gds_merge.py -rd def_file=$< -rd settings=$(TECH_DIR)/settings.tcl -rd gds=$@ \
	  2>&1 | tee $(ECO1_PNR_DIR)/logs/gds_merge.log
	$(call eco1_record_origin,gds)

.PHONY: eco1-layout
eco1-layout: $(ECO1_PNR_DIR)/final.gds $(ECO1_VIEW_DIR)/$(DESIGN).spef

# Timing views and mode constraints of the ECO's layout, one session each as for the release
$(ECO1_VIEW_DIR)/$(DESIGN)_%.lib: $(ECO1_PNR_DIR)/6_final.odb $(ECO1_VIEW_DIR)/$(DESIGN).spef flow/timing_view.tcl $(LAYOUT_COMMON)
	PNR_DIR=$(ECO1_PNR_DIR) VIEW_CORNER=$* $(PNR) -exit flow/timing_view.tcl 2>&1 | tee $(ECO1_PNR_DIR)/logs/view_$*.log
	$(call eco1_record_origin,view_$*)

$(ECO1_VIEW_DIR)/$(DESIGN)_%.sdc: $(ECO1_PNR_DIR)/6_final.odb $(ECO1_VIEW_DIR)/$(DESIGN).spef flow/mode_sdc.tcl \
    constraints/%.sdc $(LAYOUT_COMMON)
	PNR_DIR=$(ECO1_PNR_DIR) VIEW_MODE=$* $(PNR) -exit flow/mode_sdc.tcl 2>&1 | tee $(ECO1_PNR_DIR)/logs/sdc_$*.log
	$(call eco1_record_origin,sdc_$*)
.SECONDARY: $(VIEW_CORNERS:%=$(ECO1_VIEW_DIR)/$(DESIGN)_%.lib) $(VIEW_MODES:%=$(ECO1_VIEW_DIR)/$(DESIGN)_%.sdc)

# Hand-off of release 1.1
# The same views as the release's, from the ECO's database. Stage margins belong to a layout that
# went through placement, tree and global routing, which the ECO did not, so its margins file says
# so, and the manifest names the ECO.
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_SIGNOFF_DIR := build/signoff/$(DESIGN)_eco1
ECO1_HANDOFF_VIEWS := $(addprefix $(ECO1_HANDOFF_DIR)/$(DESIGN),.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_MODES:%=_%.sdc)) $(HANDOFF_TECH:%=$(ECO1_HANDOFF_DIR)/tech/%)

$(ECO1_HANDOFF_DIR)/%.sdc: $(ECO1_VIEW_DIR)/%.sdc
	@mkdir -p $(@D)
	@! grep -nE '$(NOT_STANDALONE)' $< || { echo "handoff: $< sources a file, names a path or a corner's library"; exit 1; }
	cp $< $@

$(ECO1_HANDOFF_DIR)/%: $(ECO1_VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF_DIR)/$(DESIGN).gds: $(ECO1_PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF_DIR)/tech/%: $(TECH_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF_DIR)/stage_margins.txt:
	@mkdir -p $(@D)
	echo "stage margins: not measured, since the ECO has no placement, clock tree or global-route stage of its own; release 1.0's hand-off gives those of the layout it started from" > $@
	$(call eco1_record_origin,stage_margins)

$(ECO1_SIGNOFF_DIR)/report.json:
	@echo "handoff: no sign-off report $@: run make signoff first"; exit 1

$(ECO1_HANDOFF_DIR)/manifest.rst: $(ECO1_HANDOFF_VIEWS) $(ECO1_HANDOFF_DIR)/stage_margins.txt flow/handoff_manifest.py \
    $(ECO1_SIGNOFF_DIR)/report.json FORCE
	@[ $(ECO1_SIGNOFF_DIR)/report.json -nt $(ECO1_PNR_DIR)/final.def ] || { echo "handoff: sign off the ECO's layout first"; exit 1; }
	$(PYTHON) flow/handoff_manifest.py --design $(DESIGN) --handoff $(ECO1_HANDOFF_DIR) --origins $(ECO1_ORIGIN_DIR) \
	  --final-stamp $(ECO1_PNR_DIR)/6_final.sha256 --signoff $(ECO1_SIGNOFF_DIR)/report.json --out $@.part
	{ cat $@.part; echo; echo "Release 1.1"; echo "-----------"; echo; \
	  echo "These views are release 1.1: release 1.0 with the demotion-bound ECO. The patch"; \
	  echo "\`\`eco/demotion_bound.patch\`\` was synthesized and brought into the routed release 1.0"; \
	  echo "database by \`\`flow/eco1_patch.tcl\`\`, and the flow's ECO stage repaired its timing. Ports, pins,"; \
	  echo "outline and the clock tree are the release's."; } > $@
	rm $@.part

.PHONY: eco1-handoff
eco1-handoff: $(ECO1_HANDOFF_DIR)/manifest.rst
	@ls -l $(ECO1_HANDOFF_VIEWS) $<

# Own checks of the ECO's layout, as for the release. The stage margins and the layer RC fit
# judge the stages of a layout built from the floorplan, which the ECO has not, so they are the
# release's alone.
ECO1_CHECKS := eco1-power-sources-check eco1-clock-tree-check eco1-slvt-share-check eco1-gated-flops-check \
  eco1-idle-power-check eco1-scan-shift-check eco1-reset-x-check
.PHONY: $(ECO1_CHECKS)
eco1-power-sources-check: $(PNR_DIR)/bump_sites.txt
	diff <(grep '^sources\.' $<) <(grep '^sources\.' signoff/$(DESIGN)_eco1.toml) \
	  && echo "power sources: PASS, as in $<" || { echo "power sources: FAIL, signoff/$(DESIGN)_eco1.toml differs from $<"; exit 1; }
eco1-clock-tree-check: $(ECO1_PNR_DIR)/final.def $(ECO1_VIEW_DIR)/$(DESIGN).spef
	CLOCK_TREE_DEF=$(ECO1_PNR_DIR)/final.def CLOCK_TREE_SPEF=$(ECO1_VIEW_DIR)/$(DESIGN).spef \
	  $(OPENROAD) -exit checks/clock_tree.tcl 2>&1 | tee $(ECO1_PNR_DIR)/logs/clock_tree_check.log
eco1-slvt-share-check: $(ECO1_PNR_DIR)/final.def
	$(PYTHON) checks/slvt_share.py $<
eco1-gated-flops-check: $(ECO1_VIEW_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory gated-flops-check GATED_NETLIST=$< POWER_DIR=$(ECO1_DIR)/power
eco1-idle-power-check: $(ECO1_VIEW_DIR)/$(DESIGN).v $(ECO1_VIEW_DIR)/$(DESIGN).spef $(ECO1_VIEW_DIR)/$(DESIGN).sdc
	$(MAKE) --no-print-directory idle-power-check POWER_NETLIST=$< POWER_DIR=$(ECO1_DIR)/power POWER_BENCH=$(ECO1_DESIGN)
eco1-scan-shift-check: $(ECO1_VIEW_DIR)/$(DESIGN).v $(PNR_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift-check SCAN_NETLIST=$< SCAN_DIR=$(ECO1_DIR)/scan
eco1-reset-x-check: $(ECO1_VIEW_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory reset-x-check RESET_X_NETLIST=$< RESET_X_DIR=$(ECO1_DIR)/reset_x

# Sign-off of the ECO, then its own checks and hand-off
.PHONY: signoff-eco1
signoff-eco1: $(ECO1_SRC)/applied $(ECO1_PNR_DIR)/final.def $(ECO1_PNR_DIR)/final.gds $(ECO1_VIEW_DIR)/$(DESIGN).spef \
    $(ECO1_VIEW_DIR)/$(DESIGN).v $(ECO1_HANDOFF_VIEWS) $(PNR_DIR)/final.def
	@mkdir -p $(ECO1_PNR_DIR)/logs
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml -j $(THREADS) --out $(ECO1_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	for check in $(ECO1_CHECKS) eco1-handoff; do \
	  $(MAKE) --no-print-directory $$check > $(ECO1_PNR_DIR)/logs/$$check.log 2>&1 && result=PASS || { result=FAIL; status=1; }; \
	  printf '%-26s %s  (%s)\n' $$check $$result $(ECO1_PNR_DIR)/logs/$$check.log; \
	done; \
	exit $$status

# The [frozen] exceptions of the ECO's sign-off configuration, from the release's and the ECO's
# DEF. Sign-off's frozen check fails when the committed list and the layout disagree, and this
# writes the list anew for a deliberate change of the ECO.
.PHONY: eco1-frozen-list
eco1-frozen-list: $(PNR_DIR)/final.def $(ECO1_PNR_DIR)/final.def
	$(PYTHON) flow/eco1_frozen_list.py $^ --config signoff/$(DESIGN)_eco1.toml
