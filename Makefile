# Breithorn-RFC: build from RTL to the placed block
# The tools are named in tools/tools.mk: SYNTH, PNR and SIM, and the synthesis and equivalence rules.

-include tools/tools.mk
-include model/murphi/model.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := breithorn_rfc
THREADS ?= 4
OPENROAD ?= openroad
SIGNOFF ?= signoff

TECH_DIR ?= build/tech
NETLIST ?= build/synth/$(DESIGN).v
SDC ?= constraints/func.sdc
PNR_DIR := build/pnr
export TECH_DIR NETLIST SDC THREADS

TECH_FILES := $(addprefix $(TECH_DIR)/,settings.tcl layer_rc.tcl dont_use.txt cts_cells.txt \
  hold_cells.txt tie_cells.txt fill_cells.txt)
LAYOUT_COMMON := flow/settings/common.tcl $(TECH_FILES) $(SDC) $(filter-out $(SDC),$(wildcard constraints/*.sdc))

.PHONY: all tech floorplan pdn place floorplan-check picture early clean-layout FORCE
all: place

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

# Technology set-up from the installed kit
$(eval $(call stamp,build/tech/tech_setup.sha256,flow/tech_setup.tcl))
$(addprefix build/tech/,settings.tcl layer_rc.tcl dont_use.txt cts_cells.txt hold_cells.txt tie_cells.txt \
    fill_cells.txt) &: build/tech/tech_setup.sha256
	tclsh flow/tech_setup.tcl build/tech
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

PLACE_SCRIPTS := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/density_report.tcl flow/settings/place.tcl
$(eval $(call stamp,$(PNR_DIR)/3_place.sha256,$(PLACE_SCRIPTS) $(LAYOUT_COMMON) $(PNR_DIR)/2_pdn.odb))
$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt &: \
    $(PNR_DIR)/3_place.sha256
	$(PNR) -exit flow/place.tcl 2>&1 | tee $(PNR_DIR)/logs/3_place.log
place: $(PNR_DIR)/3_place.odb

# Checks and views of the placed block
floorplan-check: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def $(PNR_DIR)/scan_chains.txt
	$(OPENROAD) -exit checks/floorplan_check.tcl 2>&1 | tee $(PNR_DIR)/logs/floorplan_check.log

picture: $(PNR_DIR)/3_place.png
$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

early: $(PNR_DIR)/3_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --early $(PNR_DIR)/3_place.def

clean-layout:
	rm -rf $(PNR_DIR)
