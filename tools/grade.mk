# RELEASE 2.0: DDR5-4800 GRADE
# The grade is built from its patched copy of the sources (make grade-src, in
# the Makefile) by 1.0's rules, in a make of its own that points them at the
# grade's folders and constraints. Its stage settings stand in files under
# grade/4800 that no stage of 1.0, 1.1 or 1.2 reads.
GRADE_ROOT ?= build/lpc_4800
GRADE_SYNTH_DIR := $(GRADE_ROOT)/synth
GRADE_FLOW ?= $(GRADE_ROOT)/flow
GRADE_VIEWS := $(GRADE_ROOT)/views
GRADE_SDC := constraints/lpc_4800_func.sdc
GRADE_DESIGN ?= grade/4800/design.json
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_RELEASE_DIR ?= views/2.0
GRADE_PICTURE ?= doc/layout_2.0.png

# Stage scripts of the grade's own, where they exist, and 1.0's otherwise. Release 2.1 puts its own settings
# ahead of the grade's, and release 3.0 its floorplan's ahead of 2.1's.
GRADE_SETTINGS ?= grade/4800/flow
grade_script = $(or $(firstword $(wildcard $(addsuffix /$(1).tcl,$(GRADE_SETTINGS)))),flow/$(1).tcl)
GRADE_SYNTH_SCRIPT = $(or $(wildcard tools/synth_4800.tcl),tools/synth.tcl)
GRADE_SCRIPTS = SYNTH_SCRIPT=$(GRADE_SYNTH_SCRIPT) FLOORPLAN_TCL=$(call grade_script,floorplan) \
  PLACE_TCL=$(call grade_script,place) CTS_TCL=$(call grade_script,cts) ROUTE_TCL=$(call grade_script,route) \
  ECO_TCL=$(call grade_script,eco) FINISH_TCL=$(call grade_script,finish) \
  FLOORPLAN_SCRIPTS="$(call grade_script,floorplan) $(call grade_script,macros) $(call grade_script,pins) $(call grade_script,pdn) flow/scan_swap.tcl $(wildcard $(addsuffix /floorplan_*.tcl,$(GRADE_SETTINGS)))" \
  PLACE_SCRIPTS="$(call grade_script,place) flow/scan_stitch.tcl $(firstword $(wildcard $(addsuffix /spares.tcl,$(GRADE_SETTINGS))))" \
  FLOORPLAN_SETTINGS="$(wildcard flow/*.tcl) $(wildcard $(addsuffix /*.tcl,$(GRADE_SETTINGS)))"

# The macros' assumed power, scaled with the clock as the grade's limits state.
GRADE_MACRO_POWER = fakeram7_64x256 4.4 fakeregfile_64x64 1.1

GRADE_MAKE = MACRO_POWER_MW="$(GRADE_MACRO_POWER)" $(MAKE) --no-print-directory ECO_VIEWS_MAKE=1 \
  SYNTH_DIR=$(GRADE_SYNTH_DIR) FLOW_DIR=$(GRADE_FLOW) VIEWS_DIR=$(GRADE_VIEWS) FUNC_SDC=$(GRADE_SDC) \
  RTL_FILES="$(GRADE_RTL_FILES)" SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
  REPORT_DIR=$(GRADE_REPORT_DIR) CHECK_DIR=$(GRADE_ROOT)/checks CI_DIR=$(GRADE_ROOT)/ci \
  SCAN_WORK=$(GRADE_ROOT)/scan/shift SCAN_NETLIST=$(GRADE_VIEWS)/lpc.v READBACK_PERIOD_PS=833 START_FLOORPLAN_DEF=$(GRADE_FLOW)/floorplan.def $(GRADE_SCRIPTS)

.PHONY: grade-synth grade-place grade-cts grade-layout grade-views grade-release grade-picture grade-route-trial

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src
	$(GRADE_MAKE) place

grade-cts: grade-src
	$(GRADE_MAKE) cts

grade-layout: grade-src
	$(GRADE_MAKE) route

grade-views: grade-src
	$(GRADE_MAKE) route views

grade-release: grade-views
	$(GRADE_MAKE) RELEASE_DIR=$(GRADE_RELEASE_DIR) views-release

# The README's picture of the grade's final layout.
grade-picture: grade-layout
	$(GRADE_MAKE) LAYOUT_PICTURE=$(GRADE_PICTURE) layout-picture

# Setup slack at SS by path class, after placement with ideal clocks and on the routed layout, and hold slack at FF
# on the routed layout, with sign-off's parasitics where a whole sign-off run left them.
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
	spef=$(GRADE_SIGNOFF_OUT)/parasitics/FF.spef; test -f $$spef || spef=$(GRADE_REPORT_DIR)/extracted_FF.spef; \
	  ODB=$(GRADE_FLOW)/final.odb STAGE=routed SPEF=$$spef CORNER=FF CHECK=hold \
	  REPORT=$(GRADE_REPORT_DIR)/path_classes_hold_FF.txt $(CLASS_LAYOUT) > $(GRADE_REPORT_DIR)/path_classes_hold_FF.log \
	  2>&1 || { tail -n 20 $(GRADE_REPORT_DIR)/path_classes_hold_FF.log; exit 1; }
	cat $(GRADE_REPORT_DIR)/path_classes_place.txt $(GRADE_REPORT_DIR)/path_classes_final.txt \
	  $(GRADE_REPORT_DIR)/path_classes_hold_FF.txt

# POWER BREAKDOWN
# The routed database's power by class, from the activity and the typical parasitics of the grade's last whole
# sign-off run, compared with that run's power figures.
.PHONY: power-breakdown power-breakdown-demo
power-breakdown:
	mkdir -p $(GRADE_REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(GRADE_FLOW)/final.odb SPEF=$(GRADE_SIGNOFF_OUT)/parasitics/TT.spef \
	  SDC=$(GRADE_SDC) ACTIVITY=$(GRADE_SIGNOFF_OUT)/activity/activity.tcl TABLE=$(GRADE_REPORT_DIR)/power_breakdown.tsv \
	  laypnr -threads $(CHECK_THREADS) -exit scripts/power_breakdown.tcl > $(GRADE_REPORT_DIR)/power_breakdown.log 2>&1 \
	  || { tail -n 20 $(GRADE_REPORT_DIR)/power_breakdown.log; exit 1; }
	python3 scripts/power_breakdown.py $(GRADE_REPORT_DIR)/power_breakdown.tsv --macro-power $(GRADE_MACRO_POWER) \
	  --signoff-report $(GRADE_SIGNOFF_OUT)/report.json --output $(GRADE_REPORT_DIR)/power_breakdown.txt

# The breakdown is seen to fail once, on an activity file without the lines of the macros' clock pins.
POWER_DEMO_DIR ?= $(GRADE_ROOT)/checks/power_demo
power-breakdown-demo:
	mkdir -p $(POWER_DEMO_DIR)
	grep -v 'u_macro\.\(clk\|rclk\|wclk\))"' $(GRADE_SIGNOFF_OUT)/activity/activity.tcl > $(POWER_DEMO_DIR)/activity.tcl
	status=0; PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(GRADE_FLOW)/final.odb SPEF=$(GRADE_SIGNOFF_OUT)/parasitics/TT.spef \
	  SDC=$(GRADE_SDC) ACTIVITY=$(POWER_DEMO_DIR)/activity.tcl TABLE=$(POWER_DEMO_DIR)/power_breakdown.tsv \
	  laypnr -threads $(CHECK_THREADS) -exit scripts/power_breakdown.tcl > $(POWER_DEMO_DIR)/power_breakdown.log 2>&1 \
	  || status=$$?; test $$status -eq 2
	grep "power_breakdown: .*u_macro/.*clk has no density in the activity file" $(POWER_DEMO_DIR)/power_breakdown.log

# FLOORPLAN TRIAL AT GLOBAL ROUTE
# A trial takes the clock tree's database, routes it globally as the routing stage does and writes its guides;
# scripts/route_trial.py then counts overflow, the wires across the line below the notch and the bus lengths, and
# draws the congestion map. Slack by path class comes from the placed database.
ROUTE_TRIAL_DIR ?= $(GRADE_ROOT)/trial
ROUTE_TRIAL_NAME ?= trial
grade-route-trial:
	mkdir -p $(ROUTE_TRIAL_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(GRADE_FLOW)/cts.odb SDC_FILE=$(GRADE_SDC) OUT=$(ROUTE_TRIAL_DIR) \
	  laypnr -threads $(CHECK_THREADS) -exit scripts/route_trial.tcl > $(ROUTE_TRIAL_DIR)/route_trial.log 2>&1 \
	  || { tail -n 20 $(ROUTE_TRIAL_DIR)/route_trial.log; exit 1; }
	ODB=$(GRADE_FLOW)/place.odb STAGE=place REPORT=$(ROUTE_TRIAL_DIR)/path_classes_place.txt $(CLASS_LAYOUT) \
	  > $(ROUTE_TRIAL_DIR)/path_classes_place.log 2>&1 || { tail -n 20 $(ROUTE_TRIAL_DIR)/path_classes_place.log; exit 1; }
	python3 scripts/route_trial.py --dir $(ROUTE_TRIAL_DIR) --log $(ROUTE_TRIAL_DIR)/route_trial.log \
	  --name $(ROUTE_TRIAL_NAME) --map $(ROUTE_TRIAL_DIR)/congestion.png --output $(ROUTE_TRIAL_DIR)/route_trial.txt
	cat $(ROUTE_TRIAL_DIR)/route_trial.txt $(ROUTE_TRIAL_DIR)/path_classes_place.txt
