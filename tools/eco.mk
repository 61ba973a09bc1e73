# RELEASE 1.1: COUNTER ECO
# The patched copy of the sources (make eco-src, in the Makefile) is
# synthesized for the equivalence reference, and the ECO script changes the
# routed database of release 1.0. Its GDS and views come from the same rules
# as 1.0's, pointed at the ECO's folders.
ECO_ROOT ?= build/lpc_eco
ECO_SYNTH_DIR := $(ECO_ROOT)/synth
ECO_FLOW := $(ECO_ROOT)/flow
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_VIEWS := $(ECO_ROOT)/views
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SCRIPTS := flow/eco_counters.tcl flow/eco_clock_loops.tcl flow/spares.tcl scripts/eco_overlaps.py
ECO_START = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/scan_chains.txt
ECO_FINAL := $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.spef $(ECO_FLOW)/scan_chains.txt
ECO_OLD_FILES = $(addprefix -o ,$(ECO_FINAL))

.PHONY: eco-synth eco-layout eco-views eco-release spares-picture

# The views' sub-make takes 1.0's rules alone.
ifndef ECO_VIEWS_MAKE

eco-synth: eco-src
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" synth

$(ECO_FLOW)/eco.sha: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def FORCE
	$(call content_hash,$(ECO_START) $(ECO_SCRIPTS) $(BACKEND_COMMON) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(ECO_FINAL) &: $(ECO_FLOW)/eco.sha
	mkdir -p $(ECO_REPORTS)
	$(BACKEND_ENV) RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_REPORTS) START_DB=$(FLOW_DIR)/final.odb \
	  START_DEF=$(FLOW_DIR)/final.def START_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	  $(BACKEND_LAYOUT) flow/eco_counters.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -n 30 $(ECO_FLOW)/eco.log; exit 1; }
	grep -h "^eco: \|^clock loops\|^spares" $(ECO_FLOW)/eco.log
	cat $(ECO_REPORTS)/final.txt

eco-layout: $(ECO_FINAL)

# GDS and views of 1.1 by 1.0's rules, with the ECO's database taken as made.
eco-views: eco-layout
	$(MAKE) --no-print-directory ECO_VIEWS_MAKE=1 FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) $(ECO_OLD_FILES) \
	  $(ECO_FLOW)/final.gds views

# The floorplan note's picture of the spare clusters. The viewer exits 0 even
# when it draws nothing, so the image itself is checked.
spares-picture: $(ECO_FLOW)/final.def flow/picture_spares.tcl
	mkdir -p $(ECO_REPORTS)
	rm -f $(ECO_REPORTS)/spares.png
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_PNG=$(abspath $(ECO_REPORTS)/spares.png) \
	  QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui flow/picture_spares.tcl > $(ECO_REPORTS)/spares_picture.log 2>&1; \
	  test -s $(ECO_REPORTS)/spares.png || { tail -n 20 $(ECO_REPORTS)/spares_picture.log; exit 1; }
	cp $(ECO_REPORTS)/spares.png doc/spares.png

eco-release: eco-views
	$(MAKE) --no-print-directory ECO_VIEWS_MAKE=1 FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) $(ECO_OLD_FILES) \
	  RELEASE_DIR=views/1.1 views-release
endif
