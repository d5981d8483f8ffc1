# Scan shift and four-state reset simulations, for the Makefile to include

PNR_DIR ?= build/pnr
THREADS ?= 4
PYTHON ?= python3
SIM ?= poppy

# Scan shift through every chain of a netlist that has its chains stitched
SCAN_NETLIST ?= $(PNR_DIR)/views/breithorn_rfc.v
SCAN_CHAIN_LIST ?= $(PNR_DIR)/scan_chains.txt
SCAN_DIR ?= build/scan

.PHONY: scan-shift-check
scan-shift-check: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	THREADS=$(THREADS) PYTHON=$(PYTHON) SIM=$(SIM) tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_DIR)

# Control outputs after reset from an unknown start; RESET_X_NETLIST=rtl runs the RTL instead
RESET_X_NETLIST ?= $(PNR_DIR)/views/breithorn_rfc.v
RESET_X_DIR ?= build/reset_x

.PHONY: reset-x-check
reset-x-check: $(filter-out rtl,$(RESET_X_NETLIST))
	THREADS=$(THREADS) PYTHON=$(PYTHON) SIM=$(SIM) tools/reset_x.sh $(RESET_X_NETLIST) $(RESET_X_DIR)
