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
