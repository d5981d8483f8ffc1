# Tools of the flow, for the Makefile to include

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3

# Router settings of the session that writes the Liberty views, so that they time as sign-off does
VIEW_TIMING_HOOK ?= tools/view_timing.tcl

DESIGN_JSON ?= design.json
LIMITS ?= signoff/breithorn_rfc.limits.toml
TECH_DIR ?= build/tech
SYNTH_DIR ?= build/synth
EQCHECK_DIR ?= build/eqcheck
SYNTH_SDC ?= constraints/func.sdc

design_key = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
RTL_TOP ?= $(call design_key,top)
RTL_FILES ?= $(call design_key,files)
RTL_RESETS ?= $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(entry["port"] for entry in [design["reset"], *(design.get("more_resets") or [])]))' $(DESIGN_JSON))

# Synthesis
.PHONY: synth
synth: $(SYNTH_DIR)/cells.rpt

# The Makefile keeps the content stamp of the synthesis inputs.
$(SYNTH_DIR)/$(RTL_TOP).v: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(TECH_DIR) $(SYNTH_SDC) $(RTL_TOP) '$(RTL_RESETS)' $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/cells.rpt: $(SYNTH_DIR)/$(RTL_TOP).v checks/cell_count.py checks/netlist_cells.py
	$(PYTHON) checks/cell_count.py $< --top $(RTL_TOP) --settings $(TECH_DIR)/settings.tcl --limits $(LIMITS) --report $@.part > /dev/null \
	  || { cat $@.part; mv $@.part $@.failed; exit 1; }
	mv $@.part $@
	head -16 $@

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
EQ_NETLIST ?= build/pnr/3_place.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_BUDGET_S ?= 3600
# RTL of the reference, the design's own unless given
EQ_REFERENCE_FILES ?= $(RTL_FILES)

.PHONY: equivalence
equivalence: $(TECH_DIR)/settings.tcl
	rm -rf $(EQCHECK_DIR)
	$(PYTHON) tools/eqcheck_prepare.py --netlist $(EQ_NETLIST) --top $(RTL_TOP) --design $(DESIGN_JSON) --settings $(TECH_DIR)/settings.tcl \
	  --stages $(EQ_STAGES) --budget $(EQ_BUDGET_S) --template tools/eqcheck.yaml --out $(EQCHECK_DIR)
	$(SYNTH) ref --top $(RTL_TOP) $$(sed 's/^/--lib /' $(EQCHECK_DIR)/libraries.txt) --remove-port scan_out \
	  -o $(EQCHECK_DIR)/in/reference.v $(EQ_REFERENCE_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }
	cd $$(realpath $(EQCHECK_DIR)) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  echo "eqcheck of $(EQ_NETLIST): exit $$status"; exit $$status; }

# Equivalence of two releases' RTL, unit by unit and then the top
RELEASE_EQ_BUDGET_S ?= 900
.PHONY: release-equivalence
release-equivalence: $(TECH_DIR)/settings.tcl
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) $(PYTHON) tools/release_equivalence.py --old $(RELEASE_EQ_OLD) --new $(RELEASE_EQ_NEW) \
	  --files $(RTL_FILES) --top $(RTL_TOP) --gates $(RELEASE_EQ_GATES) --inline $(RELEASE_EQ_INLINE) \
	  --settings $(TECH_DIR)/settings.tcl --budget $(RELEASE_EQ_BUDGET_S) --out $(RELEASE_EQ_DIR)

# The bench in the four-state simulator
.PHONY: sim-bench
SIM_DIR ?= build/sim
sim-bench:
	PYTHON=$(PYTHON) DESIGN=$(DESIGN_JSON) tools/sim_bench.sh $(SIM_DIR)

# The bench with the slice started from random register and memory values, one folder a seed
SIM_START_SEEDS ?= 1 2 3
.PHONY: sim-bench-random
sim-bench-random:
	status=0; for seed in $(SIM_START_SEEDS); do \
	  echo "random start, seed $$seed"; \
	  START=random:$$seed PYTHON=$(PYTHON) tools/sim_bench.sh build/sim_random_$$seed || status=1; \
	done; exit $$status
