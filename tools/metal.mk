# RELEASE 1.2: METAL-ONLY ECO
# The patched copy of the sources (make metal-src, in the Makefile) is
# synthesized for the equivalence reference. The ECO joins spare cells of
# release 1.1 by new wires: the edits on 1.1's database, the routing of the
# patch's nets in a scratch session where every other net is held, and the
# final database from the spliced DEF. Its GDS and views come from 1.0's
# rules, pointed at its folders.
METAL_ROOT ?= build/lpc_metal
METAL_SYNTH_DIR := $(METAL_ROOT)/synth
METAL_FLOW := $(METAL_ROOT)/flow
METAL_REPORTS := $(METAL_FLOW)/reports
METAL_VIEWS := $(METAL_ROOT)/views
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/1.2/design.json"))["files"]))')
METAL_DIGEST := eco/1.2/release_1.1.digest
METAL_SCRIPTS := flow/metal_eco.tcl flow/metal_route.tcl flow/metal_finish.tcl scripts/def_splice.py
METAL_START = $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/scan_chains.txt
METAL_FINAL := $(METAL_FLOW)/final.odb $(METAL_FLOW)/final.def $(METAL_FLOW)/final.spef $(METAL_FLOW)/scan_chains.txt
METAL_OLD_FILES = $(addprefix -o ,$(METAL_FINAL))
METAL_ENV = $(BACKEND_ENV) RESULTS_DIR=$(METAL_FLOW) REPORTS_DIR=$(METAL_REPORTS)

.PHONY: metal-synth metal-layout metal-views metal-release metal-digest metal-masks metal-mask-list metal-picture

# Release 1.1's placement, orientation and masters, fill included, must match the committed digest before
# anything is built on it.
metal-digest:
	python3 scripts/placement_digest.py --def $(ECO_FLOW)/final.def --check $(METAL_DIGEST)

# The masks to make again: the layers of 1.2's GDS that differ from 1.1's, whose base layers the digest holds.
# A base layer that differs, or a held one, fails. Both take the GDS files as they are. The merge writes the
# floorplan's placement blockage on 31/0, which the kit's layer map does not name.
METAL_HELD_LAYERS = V5 M6 V6 M7 V7 M8 V8 M9 V9
metal-mask-list:
	mkdir -p $(METAL_REPORTS)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py --old $(ECO_FLOW)/final.gds --new $(METAL_FLOW)/final.gds --top $(DESIGN_NAME) \
	  --hold $(METAL_HELD_LAYERS) --name 31/0=PLACEMENT_BLK --out $(METAL_REPORTS)/masks.txt

ifndef ECO_VIEWS_MAKE

metal-synth: metal-src
	$(MAKE) --no-print-directory SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" synth

$(METAL_FLOW)/metal.sha: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def FORCE
	$(call content_hash,$(METAL_START) $(METAL_DIGEST) $(METAL_SCRIPTS) $(BACKEND_COMMON) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(METAL_FINAL) &: $(METAL_FLOW)/metal.sha
	python3 scripts/placement_digest.py --def $(ECO_FLOW)/final.def --check $(METAL_DIGEST)
	mkdir -p $(METAL_REPORTS)
	$(METAL_ENV) START_DB=$(ECO_FLOW)/final.odb START_CHAINS=$(ECO_FLOW)/scan_chains.txt \
	  $(BACKEND_LAYOUT) flow/metal_eco.tcl > $(METAL_FLOW)/metal_eco.log 2>&1 || { tail -n 30 $(METAL_FLOW)/metal_eco.log; exit 1; }
	grep -h "^metal: " $(METAL_FLOW)/metal_eco.log
	$(METAL_ENV) $(BACKEND_LAYOUT) flow/metal_route.tcl > $(METAL_FLOW)/metal_route.log 2>&1 \
	  || { tail -n 30 $(METAL_FLOW)/metal_route.log; exit 1; }
	grep -h "^metal: \|DRT-0199" $(METAL_FLOW)/metal_route.log | tail -n 2
	python3 scripts/def_splice.py --base $(METAL_FLOW)/metal_edited.def --routed $(METAL_FLOW)/metal_routed.def \
	  --nets $(METAL_FLOW)/metal_nets.txt --out $(METAL_FLOW)/final.def
	$(METAL_ENV) $(BACKEND_LAYOUT) flow/metal_finish.tcl > $(METAL_FLOW)/metal_finish.log 2>&1 \
	  || { tail -n 30 $(METAL_FLOW)/metal_finish.log; exit 1; }
	grep -h "check_wiring\|check_drc\|ANT-000[12]" $(METAL_FLOW)/metal_finish.log
	cat $(METAL_REPORTS)/final.txt

metal-layout: $(METAL_FINAL)

metal-views: metal-layout
	$(MAKE) --no-print-directory ECO_VIEWS_MAKE=1 FLOW_DIR=$(METAL_FLOW) VIEWS_DIR=$(METAL_VIEWS) $(METAL_OLD_FILES) \
	  $(METAL_FLOW)/final.gds views

metal-masks: metal-views metal-digest
	$(MAKE) --no-print-directory metal-mask-list

metal-release: metal-views
	$(MAKE) --no-print-directory ECO_VIEWS_MAKE=1 FLOW_DIR=$(METAL_FLOW) VIEWS_DIR=$(METAL_VIEWS) $(METAL_OLD_FILES) \
	  RELEASE_DIR=views/1.2 views-release
endif

# The ECO note's picture of the used spares and the patch's nets, from the final layout. The viewer exits 0 even
# when it draws nothing, so the image itself is checked.
metal-picture: $(METAL_FLOW)/final.def flow/picture_metal.tcl
	mkdir -p $(METAL_REPORTS)
	rm -f $(METAL_REPORTS)/metal_spares.png
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(METAL_FLOW)/final.def PICTURE_NETS=$(METAL_FLOW)/metal_nets.txt \
	  PICTURE_PNG=$(abspath $(METAL_REPORTS)/metal_spares.png) QT_QPA_PLATFORM=offscreen timeout 300 \
	  openroad -gui flow/picture_metal.tcl > $(METAL_REPORTS)/metal_picture.log 2>&1; \
	  test -s $(METAL_REPORTS)/metal_spares.png || { tail -n 20 $(METAL_REPORTS)/metal_picture.log; exit 1; }
	cp $(METAL_REPORTS)/metal_spares.png doc/metal_spares.png
