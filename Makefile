SHELL := /bin/bash
.DEFAULT_GOAL := ci

# SETTINGS
DESIGN_NAME ?= lpc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FUNC_SDC ?= constraints/lpc_func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FINAL_DEF ?= $(FLOW_DIR)/final.def
FINAL_GDS ?= $(FLOW_DIR)/final.gds
VIEWS_DIR ?= build/views
VIEW_FILES ?= $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef _ss.lib _ff.lib .v .spef .sdc)
MACRO_COUNT := 16

SIGNOFF_CONFIG := signoff/lpc.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= build/signoff/lpc
# make signoff holds the release bars, under which nothing may be open. A whole run that is to renew
# runs/signoff.csv takes SIGNOFF_FLAGS="--release --record".
SIGNOFF_FLAGS ?= --release
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
CI_DIR ?= build/ci
CHECK_DIR ?= $(CI_DIR)
REPORT_DIR ?= build/reports
FLOORPLAN_SETTINGS ?= $(wildcard flow/*.tcl)

# Mutants and coverage joined the checks once the testbench passed.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

include $(wildcard tools/*.mk)
include $(wildcard model/murphi/model.mk)

.PHONY: rtl-check bench route signoff views model ci clean
.PHONY: model-reference ci-signoff ci-eco ci-flow ci-place-log ci-equiv ci-early ci-floorplan signoff-run slvt-share floorplan-final

# RTL AND TESTBENCH
rtl-check:
	$(SIGNOFF) --only lock,design --out build/signoff-rtl

bench:
	$(SIGNOFF) --only design,bench --out build/signoff-bench

model: model-reference

model-reference:
	python3 model/test_lpc_model.py

# LAYOUT
route: $(FINAL_DEF) $(FINAL_GDS)

views: $(VIEW_FILES)

# SIGN-OFF
# Every step runs, and the target fails when any of them has failed. run_steps_with runs each step with the
# make command that it is given.
define run_steps_with
	@passed=0; failed=0; \
	for step in $(2); do \
	  echo "== $$step"; \
	  if $(1) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef
run_steps = $(call run_steps_with,$(MAKE) --no-print-directory,$(1))

SIGNOFF_STEPS = signoff-run $(REPORT_DIR)/clock_SS.txt $(REPORT_DIR)/clock_FF.txt $(CLOCK_SLEW_REPORTS) \
  $(REPORT_DIR)/path_groups.txt slvt-share xcheck scan-shift floorplan-final views-readback ir

# make signoff signs off both releases: 1.0's and 1.1's sign-off runs side by side, then the project's reports on
# the ECO's database. make signoff-1.0 repeats release 1.0's run r10.
signoff: route eco-views eco-synth
	$(call run_steps,signoff-both eco-reports)

signoff-1.0: route
	$(call run_steps,$(SIGNOFF_STEPS))

signoff-both:
	$(MAKE) --no-print-directory -j 2 signoff-run eco-signoff-run

# The sign-off run compares the committed views with the ones built here.
signoff-run: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) views
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

slvt-share: $(FINAL_DEF)
	python3 scripts/slvt_share.py $(FINAL_DEF)

START_FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan.def
floorplan-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --start-def $(START_FLOORPLAN_DEF) $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) \
	  --chains $(FLOW_DIR)/scan_chains.txt

# RELEASE 1.1: COUNTER ECO
# rtl/ and tb/ stay at release 1.0. The patches in eco/ are applied to a copy of both under build/lpc_eco/src,
# whose files are rewritten only when their content changes, so that the stages after it follow content.
ECO_ROOT ?= build/lpc_eco
ECO_SRC := $(ECO_ROOT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/lpc_eco.toml
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: eco-src eco-rtl-check eco-bench
eco-src:
	rm -rf $(ECO_ROOT)/src.new && mkdir -p $(ECO_ROOT)/src.new $(ECO_SRC)
	cp -r rtl tb $(ECO_ROOT)/src.new/
	for p in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_ROOT)/src.new < $$p || exit 1; done
	cd $(ECO_ROOT)/src.new && find . -type f | while read -r f; do \
	  cmp -s "$$f" "../src/$$f" || { mkdir -p "../src/$$(dirname "$$f")"; cp -p "$$f" "../src/$$f"; }; done
	rm -rf $(ECO_ROOT)/src.new

eco-rtl-check: eco-src
	$(ECO_SIGNOFF) --only lock,design --out $(ECO_ROOT)/signoff-rtl

eco-bench: eco-src
	$(ECO_SIGNOFF) --only design,bench --out $(ECO_ROOT)/signoff-bench

# SIGN-OFF OF RELEASE 1.1
# The project's reports run on the ECO's database in a make of their own, which takes the ECO's folders and the
# patched sources, and leaves the ECO's database as it was made.
ECO_SIGNOFF_OUT ?= build/signoff/lpc-eco
ECO_REPORT_DIR ?= $(ECO_ROOT)/reports
ECO_REPORT_MAKE = $(MAKE) --no-print-directory ECO_VIEWS_MAKE=1 FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) \
  REPORT_DIR=$(ECO_REPORT_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  START_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def SCAN_NETLIST=$(ECO_VIEWS)/lpc.v SCAN_WORK=$(ECO_ROOT)/scan/shift \
  CHECK_DIR=$(ECO_ROOT)/checks $(ECO_OLD_FILES)
ECO_REPORT_STEPS = $(ECO_REPORT_DIR)/clock_SS.txt $(ECO_REPORT_DIR)/clock_FF.txt $(ECO_REPORT_DIR)/clock_shift_SS.txt \
  $(ECO_REPORT_DIR)/clock_shift_FF.txt $(ECO_REPORT_DIR)/clock_slew_SS.txt $(ECO_REPORT_DIR)/clock_slew_FF.txt \
  $(ECO_REPORT_DIR)/path_groups.txt slvt-share xcheck scan-shift floorplan-final views-readback ir

.PHONY: eco-signoff-run eco-reports signoff-1.0 signoff-both
eco-signoff-run: eco-synth eco-views
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# The sub-make takes the ECO's database as old, so it would keep reports made from an earlier one: they are made
# afresh each time.
eco-reports:
	rm -rf $(ECO_REPORT_DIR)
	$(call run_steps_with,$(ECO_REPORT_MAKE),$(ECO_REPORT_STEPS))

# CONTINUOUS INTEGRATION
# The checks after placement read what the placement left and never start it again, so a failed placement is
# counted once in each of them.
CI_STEPS = ci-signoff ci-eco ci-flow ci-place-log ci-equiv ci-early ci-floorplan

ci:
	$(call run_steps,$(CI_STEPS))

ci-signoff:
	$(SIGNOFF) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff

# Release 1.1's configuration on the patched copy of the sources.
ci-eco: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench --out $(CI_DIR)/signoff-eco

ci-flow: place place-report

ci-place-log:
	python3 scripts/check_place_log.py --macros $(MACRO_COUNT) \
	  --report $(CHECK_DIR)/place_func.log --report $(CHECK_DIR)/place_shift.log \
	  $(SYNTH_DIR)/synth.log $(FLOW_DIR)/floorplan.log $(FLOW_DIR)/place.log

ci-equiv:
	test -f $(PLACE_DB)
	$(MAKE) --no-print-directory -o $(PLACE_DB) equiv

ci-early:
	test -f $(FLOW_DIR)/place.def
	$(SIGNOFF) --early $(FLOW_DIR)/place.def --out $(CI_DIR)/signoff-early

ci-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --start-def $(FLOW_DIR)/floorplan.def $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) \
	  --chains $(FLOW_DIR)/scan_chains.txt

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(CI_DIR) $(REPORT_DIR) $(VIEWS_DIR) build/signoff build/signoff-rtl \
	  build/signoff-bench build/scan build/checks
