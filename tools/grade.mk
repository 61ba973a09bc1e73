# RELEASE 2.0: DDR5-4800 GRADE
# The grade is built from its patched copy of the sources (make grade-src, in
# the Makefile) by 1.0's rules, in a make of its own that points them at the
# grade's folders and constraints. Its stage settings stand in files under
# grade/4800 that no stage of 1.0, 1.1 or 1.2 reads.
GRADE_ROOT ?= build/lpc_4800
GRADE_SYNTH_DIR := $(GRADE_ROOT)/synth
GRADE_FLOW := $(GRADE_ROOT)/flow
GRADE_VIEWS := $(GRADE_ROOT)/views
GRADE_SDC := constraints/lpc_4800_func.sdc
GRADE_SETTINGS := grade/4800/flow
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/4800/design.json"))["files"]))')

# Stage scripts of the grade's own, where they exist, and 1.0's otherwise.
grade_script = $(or $(wildcard $(GRADE_SETTINGS)/$(1).tcl),flow/$(1).tcl)
GRADE_SYNTH_SCRIPT = $(or $(wildcard tools/synth_4800.tcl),tools/synth.tcl)
GRADE_SCRIPTS = SYNTH_SCRIPT=$(GRADE_SYNTH_SCRIPT) FLOORPLAN_TCL=$(call grade_script,floorplan) \
  PLACE_TCL=$(call grade_script,place) CTS_TCL=$(call grade_script,cts) ROUTE_TCL=$(call grade_script,route) \
  ECO_TCL=$(call grade_script,eco) FINISH_TCL=$(call grade_script,finish) \
  FLOORPLAN_SCRIPTS="$(call grade_script,floorplan) flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(wildcard $(GRADE_SETTINGS)/floorplan_*.tcl)" \
  PLACE_SCRIPTS="$(call grade_script,place) flow/scan_stitch.tcl $(wildcard $(GRADE_SETTINGS)/spares.tcl)" \
  FLOORPLAN_SETTINGS="$(wildcard flow/*.tcl) $(wildcard $(GRADE_SETTINGS)/*.tcl)"

# The macros' assumed power, scaled with the clock as the grade's limits state.
GRADE_MACRO_POWER = fakeram7_64x256 4.4 fakeregfile_64x64 1.1

GRADE_MAKE = MACRO_POWER_MW="$(GRADE_MACRO_POWER)" $(MAKE) --no-print-directory ECO_VIEWS_MAKE=1 \
  SYNTH_DIR=$(GRADE_SYNTH_DIR) FLOW_DIR=$(GRADE_FLOW) VIEWS_DIR=$(GRADE_VIEWS) FUNC_SDC=$(GRADE_SDC) \
  RTL_FILES="$(GRADE_RTL_FILES)" SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
  REPORT_DIR=$(GRADE_REPORT_DIR) CHECK_DIR=$(GRADE_ROOT)/checks CI_DIR=$(GRADE_ROOT)/ci \
  SCAN_WORK=$(GRADE_ROOT)/scan/shift SCAN_NETLIST=$(GRADE_VIEWS)/lpc.v READBACK_PERIOD_PS=833 START_FLOORPLAN_DEF=$(GRADE_FLOW)/floorplan.def $(GRADE_SCRIPTS)

.PHONY: grade-synth grade-place grade-layout grade-views grade-release grade-picture

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src
	$(GRADE_MAKE) place

grade-layout: grade-src
	$(GRADE_MAKE) route

grade-views: grade-src
	$(GRADE_MAKE) route views

grade-release: grade-views
	$(GRADE_MAKE) RELEASE_DIR=views/2.0 views-release

# The README's picture of 2.0's final layout.
grade-picture: grade-layout
	$(GRADE_MAKE) LAYOUT_PICTURE=doc/layout_2.0.png layout-picture

# Setup slack at SS by path class, after placement with ideal clocks and on the routed layout, with sign-off's
# parasitics where a whole sign-off run left them.
CLASS_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(GRADE_SDC) laypnr -threads $(CHECK_THREADS) -exit scripts/path_classes.tcl

.PHONY: grade-path-classes
grade-path-classes:
	mkdir -p $(GRADE_REPORT_DIR)
	ODB=$(GRADE_FLOW)/place.odb STAGE=place REPORT=$(GRADE_REPORT_DIR)/path_classes_place.txt $(CLASS_LAYOUT) \
	  > $(GRADE_REPORT_DIR)/path_classes_place.log 2>&1 || { tail -n 20 $(GRADE_REPORT_DIR)/path_classes_place.log; exit 1; }
	spef=$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef; test -f $$spef || spef=$(GRADE_FLOW)/final.spef; \
	  ODB=$(GRADE_FLOW)/final.odb STAGE=routed SPEF=$$spef REPORT=$(GRADE_REPORT_DIR)/path_classes_final.txt \
	  $(CLASS_LAYOUT) > $(GRADE_REPORT_DIR)/path_classes_final.log 2>&1 || \
	  { tail -n 20 $(GRADE_REPORT_DIR)/path_classes_final.log; exit 1; }
	cat $(GRADE_REPORT_DIR)/path_classes_place.txt $(GRADE_REPORT_DIR)/path_classes_final.txt
