# Idle against full-load power from the workload run in the simulator, for the Makefile to include

POWER_DIR ?= build/power
POWER_NETLIST ?= $(PNR_DIR)/views/breithorn_rfc.v
POWER_SPEF ?= $(basename $(POWER_NETLIST)).spef
POWER_SDC ?= $(basename $(POWER_NETLIST)).sdc
# Design description whose bench and model drive the workload
POWER_BENCH ?= design.json
MAX_IDLE_PCT ?= 15
MIN_ANNOTATED_PCT ?= 95
export MAX_IDLE_PCT MIN_ANNOTATED_PCT

.PHONY: idle-power-sim idle-power-check

# The workload run on the netlist, then one dump for each window
idle-power-sim: $(POWER_NETLIST) $(DESIGN_JSON)
	@mkdir -p $(POWER_DIR)
	PYTHON=$(PYTHON) THREADS=$(THREADS) BENCH_DESIGN=$(POWER_BENCH) tools/idle_power_sim.sh $(POWER_NETLIST) $(POWER_DIR) 2>&1 \
	  | tee $(POWER_DIR)/sim.log

POWER_ANALYSIS = POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) TECH_DIR=$(TECH_DIR) \
  THREADS=$(THREADS)
idle-power-check: idle-power-sim $(POWER_SPEF) $(POWER_SDC)
	$(POWER_ANALYSIS) POWER_WINDOW=load POWER_VCD=$(POWER_DIR)/load.vcd POWER_RESULT=$(POWER_DIR)/load.power \
	  $(OPENROAD) -no_init -exit checks/idle_power.tcl > $(POWER_DIR)/load_power.log 2>&1 \
	  || { tail -3 $(POWER_DIR)/load_power.log; exit 1; }
	sed -n '/^idle power: load/,$$p' $(POWER_DIR)/load_power.log
	$(POWER_ANALYSIS) POWER_WINDOW=idle POWER_VCD=$(POWER_DIR)/idle.vcd POWER_RESULT=$(POWER_DIR)/idle.power \
	  POWER_REFERENCE=$(POWER_DIR)/load.power $(OPENROAD) -no_init -exit checks/idle_power.tcl \
	  > $(POWER_DIR)/idle_power.log 2>&1; status=$$?; \
	  grep -q '^idle power: idle' $(POWER_DIR)/idle_power.log \
	    && sed -n '/^idle power: idle/,$$p' $(POWER_DIR)/idle_power.log || tail -3 $(POWER_DIR)/idle_power.log; \
	  exit $$status
