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
.PHONY: model-reference ci-signoff ci-eco ci-metal ci-flow ci-place-log ci-equiv ci-early ci-floorplan signoff-run slvt-share floorplan-final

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
# make command that it is given, and gives each step's time.
define run_steps_with
	@passed=0; failed=0; \
	for step in $(2); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(1) $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=failed; fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef
run_steps = $(call run_steps_with,$(MAKE) --no-print-directory,$(1))

SIGNOFF_STEPS = signoff-run $(REPORT_DIR)/clock_SS.txt $(REPORT_DIR)/clock_FF.txt $(CLOCK_SLEW_REPORTS) \
  $(REPORT_DIR)/path_groups.txt slvt-share xcheck scan-shift floorplan-final views-readback ir

# make signoff signs off release 3.2, the block that replaces 3.1: 1.0's layout, whose ports and pin order 3.2's
# frozen check compares, then 3.2 from RTL to GDS, its sign-off run and the project's reports on its database.
signoff: route rel32-views rel32-synth
	$(call run_steps,rel32-signoff-run rel32-reports rel32-path-classes)

# Release 3.1 stays as it was signed off, and make signoff-3.1 and make ci-3.1 are the make signoff and make ci of
# 4dfdc4c (runs r30 and r31). Releases 1.0 to 3.0 too, and their targets are outside make signoff and make ci. make
# signoff-releases is the make signoff of b2227b7 (run r26): the rebuilt GDS of 1.0, 1.1, 1.2, 2.0 and 2.1 against
# their committed digests, the sign-off runs of 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0, then the project's reports on the
# databases of 1.1, 1.2, 2.0, 2.1 and 3.0. make signoff-1.0 repeats release 1.0's run r10. A sign-off run of this
# block holds up to 14 GB, and three side by side ran out of memory in r14, so at most two run at once.
signoff-releases: route eco-views eco-synth metal-views metal-synth grade-views grade-synth lp-views lp-synth \
  compact-views compact-synth
	$(call run_steps,gds-digests signoff-all eco-reports metal-reports grade-reports grade-path-classes lp-reports \
	  lp-path-classes compact-reports compact-path-classes)

signoff-1.0: route
	$(call run_steps,$(SIGNOFF_STEPS))

signoff-all:
	$(MAKE) --no-print-directory -j 2 lp-signoff-run compact-signoff-run signoff-run eco-signoff-run metal-signoff-run \
	  grade-signoff-run

# The sign-off run compares the committed views with the ones built here.
signoff-run: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) views
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

slvt-share: $(FINAL_DEF)
	python3 scripts/slvt_share.py $(FINAL_DEF)

START_FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan.def
# The starting utilization of the L is the requirements' 53% for releases 1.0 to 2.1; release 3.0 names its own,
# and holds its notch to the quarter.
FLOORPLAN_UTILIZATION ?= 53
FLOORPLAN_CHECK_FLAGS = --utilization $(FLOORPLAN_UTILIZATION) $(if $(filter quarter,$(FLOORPLAN_NOTCH)),--notch-quarter)
floorplan-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --start-def $(START_FLOORPLAN_DEF) $(FLOORPLAN_CHECK_FLAGS) $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) \
	  --patch-settings flow/metal_route.tcl \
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

# patched_copy applies the patches $(2) in order to a copy of rtl/ and tb/ under $(1)/src.
define patched_copy
	rm -rf $(1)/src.new && mkdir -p $(1)/src.new $(1)/src
	cp -r rtl tb $(1)/src.new/
	for p in $(2); do patch --quiet --no-backup-if-mismatch -p1 -d $(1)/src.new < $$p || exit 1; done
	cd $(1)/src.new && find . -type f | while read -r f; do \
	  cmp -s "$$f" "../src/$$f" || { mkdir -p "../src/$$(dirname "$$f")"; cp -p "$$f" "../src/$$f"; }; done
	rm -rf $(1)/src.new
endef

eco-src:
	$(call patched_copy,$(ECO_ROOT),$(ECO_PATCHES))

eco-rtl-check: eco-src
	$(ECO_SIGNOFF) --only lock,design --out $(ECO_ROOT)/signoff-rtl

eco-bench: eco-src
	$(ECO_SIGNOFF) --only design,bench --out $(ECO_ROOT)/signoff-bench

# RELEASE 1.2: METAL-ONLY ECO
# Release 1.2's patches in eco/1.2 go on top of 1.1's, in a copy of its own.
METAL_ROOT ?= build/lpc_metal
METAL_SRC := $(METAL_ROOT)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.2/*.patch))
METAL_CONFIG := signoff/lpc_metal.toml
METAL_SIGNOFF = signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: metal-src metal-rtl-check metal-bench
metal-src:
	$(call patched_copy,$(METAL_ROOT),$(METAL_PATCHES))

metal-rtl-check: metal-src
	$(METAL_SIGNOFF) --only lock,design --out $(METAL_ROOT)/signoff-rtl

metal-bench: metal-src
	$(METAL_SIGNOFF) --only design,bench --out $(METAL_ROOT)/signoff-bench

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

# SIGN-OFF OF RELEASE 1.2
# The reports on the metal ECO's database follow 1.1's, with the new clock sink named in the clock reports, and
# add the digest of 1.1's placement and the list of masks that differ from 1.1's.
METAL_SIGNOFF_OUT ?= build/signoff/lpc-metal
METAL_REPORT_DIR ?= $(METAL_ROOT)/reports
METAL_NEW_SINK = $(shell awk '/^sticky_flop/ {print $$2}' $(METAL_FLOW)/reports/metal_nets.txt 2>/dev/null)
METAL_REPORT_MAKE = $(MAKE) --no-print-directory ECO_VIEWS_MAKE=1 FLOW_DIR=$(METAL_FLOW) VIEWS_DIR=$(METAL_VIEWS) \
  REPORT_DIR=$(METAL_REPORT_DIR) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) SYNTH_DIR=$(METAL_SYNTH_DIR) \
  RTL_FILES="$(METAL_RTL_FILES)" START_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def SCAN_NETLIST=$(METAL_VIEWS)/lpc.v \
  SCAN_WORK=$(METAL_ROOT)/scan/shift CHECK_DIR=$(METAL_ROOT)/checks CLOCK_NAMED_SINKS="$(METAL_NEW_SINK)" \
  PATCH_NETS=$(METAL_FLOW)/metal_nets.txt $(METAL_OLD_FILES)
METAL_REPORT_STEPS = $(ECO_REPORT_STEPS:$(ECO_REPORT_DIR)/%=$(METAL_REPORT_DIR)/%) $(METAL_REPORT_DIR)/patch_SS.txt \
  $(METAL_REPORT_DIR)/patch_FF.txt metal-digest metal-mask-list

.PHONY: metal-signoff-run metal-reports
metal-signoff-run: metal-synth metal-views
	$(METAL_SIGNOFF) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT)

metal-reports:
	rm -rf $(METAL_REPORT_DIR)
	test -n "$(METAL_NEW_SINK)"
	$(call run_steps_with,$(METAL_REPORT_MAKE),$(METAL_REPORT_STEPS))

# Each check of the metal ECO's base is seen to fail once on a bad input: the digest on 1.1's DEF with one cell
# moved by a site, and the mask list on 1.1's GDS with a box added on Active and one on M3.
METAL_DEMO_DIR ?= $(METAL_ROOT)/demo
METAL_MOVED_CELL ?= _09948_
.PHONY: metal-check-demos
metal-check-demos:
	mkdir -p $(METAL_DEMO_DIR)
	awk -v cell=$(METAL_MOVED_CELL) -v site=54 '$$1 == "-" && $$2 == cell { for (i = 4; i < NF; i++) \
	  if ($$i == "(") { $$(i + 1) += site; break } } 1' $(ECO_FLOW)/final.def > $(METAL_DEMO_DIR)/final_moved.def
	! cmp -s $(ECO_FLOW)/final.def $(METAL_DEMO_DIR)/final_moved.def
	status=0; python3 scripts/placement_digest.py --def $(METAL_DEMO_DIR)/final_moved.def --check $(METAL_DIGEST) \
	  || status=$$?; test $$status -eq 1
	$(KLAYOUT_PYTHON) tests/cases/mask_bad_shapes.py --gds $(ECO_FLOW)/final.gds --out $(METAL_DEMO_DIR)/final_bad_shapes.gds
	status=0; $(KLAYOUT_PYTHON) scripts/mask_diff.py --old $(ECO_FLOW)/final.gds --new $(METAL_DEMO_DIR)/final_bad_shapes.gds \
	  --top $(DESIGN_NAME) --hold $(METAL_HELD_LAYERS) --name 31/0=PLACEMENT_BLK --out $(METAL_DEMO_DIR)/masks_bad.txt \
	  || status=$$?; test $$status -eq 1
	grep -q "^Base layers changed: 11/0 Active" $(METAL_DEMO_DIR)/masks_bad.txt
	grep -q "^Masks to remake:.*30/0 M3" $(METAL_DEMO_DIR)/masks_bad.txt

# RELEASED GDS
# The GDS of each release, as make rebuilds it, must match the digest committed with the release: one sum for each
# layer over all that the top cell draws, and one for the places of the macros, whose cells are empty. A wire moved
# on any layer fails it, where the placement digest, the views and the records would still pass. make
# gds-digest-write writes the digests of a new release.
GDS_RELEASES = 1.0 1.1 1.2 2.0 2.1
RELEASED_GDS_1.0 = $(FINAL_GDS)
RELEASED_GDS_1.1 = $(ECO_FLOW)/final.gds
RELEASED_GDS_1.2 = $(METAL_FLOW)/final.gds
RELEASED_GDS_2.0 = build/lpc_4800/flow/final.gds
RELEASED_GDS_2.1 = build/lpc_4800_lp/flow/final.gds
GDS_DIGEST_1.0 = views/lpc_gds.digest
GDS_DIGEST_1.1 = views/1.1/lpc_gds.digest
GDS_DIGEST_1.2 = views/1.2/lpc_gds.digest
GDS_DIGEST_2.0 = views/2.0/lpc_gds.digest
GDS_DIGEST_2.1 = views/2.1/lpc_gds.digest
GDS_DIGEST = $(KLAYOUT_PYTHON) scripts/gds_digest.py --top $(DESIGN_NAME)
GDS_CHECKS = $(addprefix gds-digest-check-,$(GDS_RELEASES))

.PHONY: gds-digests gds-digest-write gds-digest-demo $(GDS_CHECKS)
gds-digests:
	$(call run_steps,$(GDS_CHECKS))

$(GDS_CHECKS): gds-digest-check-%:
	$(GDS_DIGEST) --gds $(RELEASED_GDS_$*) --check $(GDS_DIGEST_$*)

# The kit's layer map does not name 31/0, where the merge writes the floorplan's placement blockage.
GDS_WRITE = $(GDS_DIGEST) --name 31/0=PLACEMENT_BLK
gds-digest-write:
	$(GDS_WRITE) --gds $(RELEASED_GDS_1.0) --out $(GDS_DIGEST_1.0)
	$(GDS_WRITE) --gds $(RELEASED_GDS_1.1) --out $(GDS_DIGEST_1.1)
	$(GDS_WRITE) --gds $(RELEASED_GDS_1.2) --out $(GDS_DIGEST_1.2)
	$(GDS_WRITE) --gds $(RELEASED_GDS_2.0) --out $(GDS_DIGEST_2.0)
	$(GDS_WRITE) --gds $(RELEASED_GDS_2.1) --out $(GDS_DIGEST_2.1)

# The check is seen to fail once, on 1.0's GDS with one M3 box of the top cell moved by 0.036 um: M3 alone differs.
GDS_DEMO_DIR ?= build/checks/gds_demo
gds-digest-demo:
	mkdir -p $(GDS_DEMO_DIR)
	$(KLAYOUT_PYTHON) tests/cases/gds_move_shape.py --gds $(RELEASED_GDS_1.0) --top $(DESIGN_NAME) --layer 30/0 \
	  --dx 0.036 --out $(GDS_DEMO_DIR)/final_moved.gds
	status=0; $(GDS_DIGEST) --gds $(GDS_DEMO_DIR)/final_moved.gds --check $(GDS_DIGEST_1.0) \
	  > $(GDS_DEMO_DIR)/check.txt || status=$$?; cat $(GDS_DEMO_DIR)/check.txt; test $$status -eq 1
	test "$$(grep -c '^gds_digest: differs' $(GDS_DEMO_DIR)/check.txt)" -eq 1
	grep -q '^gds_digest: differs layer 30/0 M3:' $(GDS_DEMO_DIR)/check.txt

# RELEASE 2.0: DDR5-4800 GRADE
# The grade's patches in grade/4800 go on top of 1.2's, in a copy of its own, and the grade is built again from
# RTL to GDS (tools/grade.mk).
GRADE_ROOT ?= build/lpc_4800
GRADE_SRC := $(GRADE_ROOT)/src
GRADE_PATCHES := $(METAL_PATCHES) $(sort $(wildcard grade/4800/*.patch))
GRADE_CONFIG := signoff/lpc_4800.toml
GRADE_SIGNOFF = signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS)
GRADE_SIGNOFF_OUT ?= build/signoff/lpc-4800
GRADE_REPORT_DIR ?= $(GRADE_ROOT)/reports

.PHONY: grade-src grade-rtl-check grade-bench grade-signoff-run grade-reports signoff-2.0
grade-src:
	$(call patched_copy,$(GRADE_ROOT),$(GRADE_PATCHES))

grade-rtl-check: grade-src
	$(GRADE_SIGNOFF) --only lock,design --out $(GRADE_ROOT)/signoff-rtl

grade-bench: grade-src
	$(GRADE_SIGNOFF) --only design,bench --out $(GRADE_ROOT)/signoff-bench

grade-signoff-run: grade-views grade-synth
	$(GRADE_MAKE) signoff-run

GRADE_REPORT_STEPS = $(ECO_REPORT_STEPS:$(ECO_REPORT_DIR)/%=$(GRADE_REPORT_DIR)/%) xcheck-netlist power-breakdown

grade-reports:
	$(call run_steps_with,$(GRADE_MAKE),$(GRADE_REPORT_STEPS))

# make signoff-2.0 builds and signs off the grade alone, with 1.0's layout, which its frozen check compares with.
signoff-2.0: route grade-views
	$(call run_steps,grade-signoff-run grade-reports grade-path-classes)

# RELEASE 2.1: POWER RECOVERY ON THE GRADE
# The power patches in grade/4800_lp go on top of the grade's, in a copy of their own, and 2.1 is built again from
# RTL to GDS by the grade's rules, with its own stage settings ahead of the grade's. Each lp- target is the grade-
# target of the same name in that make.
LP_ROOT ?= build/lpc_4800_lp
LP_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard grade/4800_lp/*.patch))
LP_MAKE = $(MAKE) --no-print-directory GRADE_ROOT=$(LP_ROOT) GRADE_PATCHES="$(LP_PATCHES)" \
  GRADE_DESIGN=grade/4800_lp/design.json GRADE_SETTINGS="grade/4800_lp/flow grade/4800/flow" \
  GRADE_CONFIG=signoff/lpc_4800_lp.toml GRADE_SIGNOFF_OUT=build/signoff/lpc-4800-lp \
  GRADE_RELEASE_DIR=views/2.1 GRADE_PICTURE=doc/layout_2.1.png
LP_TARGETS = lp-src lp-rtl-check lp-bench lp-synth lp-place lp-layout lp-views lp-release lp-picture \
  lp-signoff-run lp-reports lp-path-classes lp-route-trial

.PHONY: $(LP_TARGETS) signoff-2.1
$(LP_TARGETS): lp-%:
	$(LP_MAKE) grade-$*

# make signoff-2.1 builds and signs off 2.1 alone, with 1.0's layout for its frozen check.
signoff-2.1: route lp-views
	$(call run_steps,lp-signoff-run lp-reports lp-path-classes)

# RELEASE 3.0: COMPACT DERIVATIVE OF RELEASE 2.1
# 3.0 is release 2.1's patched sources built again into a 270 um L: the same patches in a copy of their own, by the
# grade's rules with 3.0's floorplan settings (grade/compact/flow) ahead of 2.1's and the grade's. Each compact-
# target is the grade- target of the same name in that make.
COMPACT_ROOT ?= build/lpc_compact
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE_ROOT=$(COMPACT_ROOT) GRADE_PATCHES="$(LP_PATCHES)" \
  GRADE_DESIGN=grade/compact/design.json GRADE_SETTINGS="grade/compact/flow grade/4800_lp/flow grade/4800/flow" \
  GRADE_CONFIG=signoff/lpc_compact.toml GRADE_SIGNOFF_OUT=build/signoff/lpc-compact \
  GRADE_RELEASE_DIR=views/3.0 GRADE_PICTURE=doc/layout_3.0.png FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) \
  FLOORPLAN_NOTCH=quarter
COMPACT_TARGETS = compact-src compact-rtl-check compact-bench compact-synth compact-place compact-layout compact-views \
  compact-release compact-picture compact-signoff-run compact-reports compact-path-classes

# The starting utilization of the L that 3.0's floorplan is held to, derived in the release note from 2.1's netlist
# at the floorplan and the 270 um L's core.
COMPACT_UTILIZATION = 65.7

.PHONY: $(COMPACT_TARGETS) signoff-3.0
$(COMPACT_TARGETS): compact-%:
	$(COMPACT_MAKE) grade-$*

# make signoff-3.0 builds and signs off 3.0 alone, with 1.0's layout for its frozen check.
signoff-3.0: route compact-views
	$(call run_steps,compact-signoff-run compact-reports compact-path-classes)

# RELEASE 3.1: 3.0 WITH TWO RTL FAULTS REPAIRED
# 3.1 is release 3.0 with the room count of the return queue and the write buffer, and the divider's direct load,
# repaired by the patches in grade/3.1 on top of 2.1's, in a copy of its own. It is laid out again by 3.0's rules
# and settings, with its own timing ECO (grade/3.1/flow) ahead of them. Each repair- target is the grade- target of
# the same name in that make.
REPAIR_ROOT ?= build/lpc_repair
REPAIR_PATCHES := $(LP_PATCHES) $(sort $(wildcard grade/3.1/*.patch))
REPAIR_MAKE = $(MAKE) --no-print-directory GRADE_ROOT=$(REPAIR_ROOT) GRADE_PATCHES="$(REPAIR_PATCHES)" \
  GRADE_DESIGN=grade/3.1/design.json \
  GRADE_SETTINGS="grade/3.1/flow grade/compact/flow grade/4800_lp/flow grade/4800/flow" \
  GRADE_CONFIG=signoff/lpc_repair.toml GRADE_SIGNOFF_OUT=build/signoff/lpc-repair GRADE_RELEASE_DIR=views/3.1 \
  GRADE_PICTURE=doc/layout_3.1.png FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) \
  FLOORPLAN_NOTCH=quarter
REPAIR_TARGETS = repair-src repair-rtl-check repair-bench repair-synth repair-place repair-layout repair-views \
  repair-release repair-picture repair-signoff-run repair-reports repair-path-classes

.PHONY: $(REPAIR_TARGETS) signoff-3.1
$(REPAIR_TARGETS): repair-%:
	$(REPAIR_MAKE) grade-$*

# make signoff-3.1 builds and signs off 3.1 alone, with 1.0's layout for its frozen check.
signoff-3.1: route repair-views
	$(call run_steps,repair-signoff-run repair-reports repair-path-classes)

# RELEASE 3.2: 3.1 WITH THE DIVIDER'S DIRECT LOAD HELD TO THE CLK_CFG RESET
# 3.2 is release 3.1 with the direct load of the /4 divider taken only while the clk_cfg domain is held in reset,
# by the patches in grade/3.2 on top of 3.1's, in a copy of its own. It is laid out again by 3.1's rules and
# settings, with its own timing ECO (grade/3.2/flow/eco.tcl), and extracts its routed wires in OpenROAD with the
# kit's via resistance (grade/3.2/flow/extraction.tcl, named by RC_SETTINGS). Each rel32- target is the grade-
# target of the same name in that make.
REL32_ROOT ?= build/lpc_rel32
REL32_PATCHES := $(REPAIR_PATCHES) $(sort $(wildcard grade/3.2/*.patch))
REL32_MAKE = $(MAKE) --no-print-directory GRADE_ROOT=$(REL32_ROOT) GRADE_PATCHES="$(REL32_PATCHES)" \
  GRADE_DESIGN=grade/3.2/design.json \
  GRADE_SETTINGS="grade/3.2/flow grade/3.1/flow grade/compact/flow grade/4800_lp/flow grade/4800/flow" \
  GRADE_CONFIG=signoff/lpc_rel32.toml GRADE_SIGNOFF_OUT=build/signoff/lpc-rel32 GRADE_RELEASE_DIR=views/3.2 \
  GRADE_PICTURE=doc/layout_3.2.png FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) \
  FLOORPLAN_NOTCH=quarter RC_SETTINGS=grade/3.2/flow/extraction.tcl
REL32_TARGETS = rel32-src rel32-rtl-check rel32-bench rel32-synth rel32-place rel32-layout rel32-views \
  rel32-release rel32-picture rel32-signoff-run rel32-reports rel32-path-classes

.PHONY: $(REL32_TARGETS) signoff-3.2
$(REL32_TARGETS): rel32-%:
	$(REL32_MAKE) grade-$*

# make signoff-3.2 builds and signs off 3.2 alone, with 1.0's layout for its frozen check.
signoff-3.2: route rel32-views
	$(call run_steps,rel32-signoff-run rel32-reports rel32-path-classes)

# FLOORPLAN TRIALS OF 3.0
# make compact-trial-A and compact-trial-B build 3.0 through the clock tree with the write buffer placed by
# arrangement A or B, each in a folder of its own, and judge it at global route: overflow, the wires across the
# line x = 135 um below the notch, bus lengths and a congestion map, with slack by path class after placement.
COMPACT_TRIAL_DIR = $(COMPACT_ROOT)/trial_$*
compact-trial-%:
	FLOORPLAN_ARRANGEMENT=$* $(COMPACT_MAKE) GRADE_FLOW=$(COMPACT_TRIAL_DIR)/flow grade-cts
	$(COMPACT_MAKE) GRADE_FLOW=$(COMPACT_TRIAL_DIR)/flow ROUTE_TRIAL_DIR=$(COMPACT_TRIAL_DIR) \
	  ROUTE_TRIAL_NAME=$* grade-route-trial

# CONTINUOUS INTEGRATION
# The checks after placement read what the placement left and never start it again, so a failed placement is
# counted once in each of them.
# make ci checks release 3.2 in two streams side by side, each shown when it ends: sign-off's lock, design, bench,
# coverage and mutants, and the flow through global placement with the checks that follow it and the floorplan
# check seen to fail on two bad inputs.
CI_STEPS = ci-signoff ci-eco ci-metal ci-flow ci-place-log ci-equiv ci-early ci-floorplan
GRADE_CI_STEPS = ci-grade-signoff ci-grade-flow ci-grade-place-log ci-grade-equiv ci-grade-early ci-grade-floorplan
COMPACT_CI_STEPS = $(filter-out ci-grade-signoff,$(GRADE_CI_STEPS)) ci-grade-notch-demo ci-grade-utilization-demo

.PHONY: ci-releases ci-grade ci-lp ci-compact ci-same-sources ci-notch-demo ci-utilization-demo ci-grade-signoff \
  $(COMPACT_CI_STEPS) ci-repair-signoff ci-repair-flow ci-releases-all ci-3.1 ci-rel32-signoff ci-rel32-flow
# The patched copy is made once, before the streams, which then take it as it is.
ci:
	$(REL32_MAKE) grade-src
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-rel32-signoff ci-rel32-flow

ci-rel32-signoff:
	$(call run_steps_with,$(REL32_MAKE) -o grade-src,ci-grade-signoff)

ci-rel32-flow:
	$(call run_steps_with,$(REL32_MAKE) -o grade-src,$(COMPACT_CI_STEPS))

# The CI of 4dfdc4c, for release 3.1.
ci-3.1:
	$(REPAIR_MAKE) grade-src
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-repair-signoff ci-repair-flow

ci-repair-signoff:
	$(call run_steps_with,$(REPAIR_MAKE) -o grade-src,ci-grade-signoff)

ci-repair-flow:
	$(call run_steps_with,$(REPAIR_MAKE) -o grade-src,$(COMPACT_CI_STEPS))

# The CI of b2227b7, for releases 1.0 to 3.0.
ci-releases-all:
	status=0; $(MAKE) --no-print-directory -j 4 --output-sync=recurse ci-releases ci-grade ci-lp ci-compact \
	  || status=$$?; $(MAKE) --no-print-directory ci-same-sources || status=1; exit $$status

ci-releases:
	$(call run_steps,$(CI_STEPS))

ci-grade:
	$(call run_steps,$(GRADE_CI_STEPS))

# Release 2.1's steps are the grade's, in 2.1's make.
ci-lp:
	$(LP_MAKE) ci-grade

# Release 3.0's steps are the grade's after its sign-off checks, in 3.0's make, with its floorplan check then seen
# to fail on two bad inputs. 3.0's RTL and bench are 2.1's patched copy, so its bench, coverage and mutants run in
# 2.1's stream alone, and ci-same-sources shows the two copies equal.
ci-compact:
	$(call run_steps_with,$(COMPACT_MAKE),$(COMPACT_CI_STEPS))

ci-same-sources:
	@set -o pipefail; first=; \
	for folder in $(COMPACT_ROOT)/src $(LP_ROOT)/src; do \
	  files=$$(find $$folder -type f 2>/dev/null | wc -l); \
	  if [ ! -d $$folder ] || [ $$files -eq 0 ]; then echo "ci-same-sources: $$folder is missing or empty"; exit 1; fi; \
	  digest=$$(cd $$folder && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum) || exit 1; \
	  echo "$$folder: $$files files, sha256 $${digest%% *}"; \
	  if [ -z "$$first" ]; then first=$$digest; \
	  elif [ "$$digest" != "$$first" ]; then diff -rq $(COMPACT_ROOT)/src $$folder; \
	    echo "ci-same-sources: the sources of 3.0 and 2.1 differ"; exit 1; fi; \
	done; \
	echo "ci-same-sources: the sources of 3.0 and 2.1 are the same"

ci-signoff:
	$(SIGNOFF) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff

# Release 1.1's configuration on the patched copy of the sources.
ci-eco: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench --out $(CI_DIR)/signoff-eco

# Release 1.2's configuration on its patched copy.
ci-metal: metal-src
	$(METAL_SIGNOFF) --only lock,design,bench --out $(CI_DIR)/signoff-metal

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

CI_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_FLAGS) \
  $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) --patch-settings flow/metal_route.tcl \
  --chains $(FLOW_DIR)/scan_chains.txt
ci-floorplan:
	$(CI_FLOORPLAN_CHECK) --def $(FLOW_DIR)/place.def --start-def $(FLOW_DIR)/floorplan.def

# 3.0's floorplan check is seen to fail on a placed DEF whose notch blockages start 5 um further east and north, and
# on a floorplan DEF with every fifth cell that has no fixed place left out. The first also misses the utilization
# and the pin sides, since its L is larger and the scheduler's pins stay on the quarter's edges.
FLOORPLAN_DEMO_DIR ?= $(CI_DIR)/floorplan_demo
ci-notch-demo:
	mkdir -p $(FLOORPLAN_DEMO_DIR)
	python3 tests/cases/floorplan_off.py --def $(FLOW_DIR)/place.def --notch-shift 5 \
	  --out $(FLOORPLAN_DEMO_DIR)/place_notch_off.def
	status=0; $(CI_FLOORPLAN_CHECK) --def $(FLOORPLAN_DEMO_DIR)/place_notch_off.def \
	  --start-def $(FLOW_DIR)/floorplan.def > $(FLOORPLAN_DEMO_DIR)/notch_off.txt || status=$$?; \
	  cat $(FLOORPLAN_DEMO_DIR)/notch_off.txt; test $$status -eq 1
	grep '^MISS  notch is the north-east quarter:' $(FLOORPLAN_DEMO_DIR)/notch_off.txt

ci-utilization-demo:
	mkdir -p $(FLOORPLAN_DEMO_DIR)
	python3 tests/cases/floorplan_off.py --def $(FLOW_DIR)/floorplan.def --drop-cells 0.2 \
	  --out $(FLOORPLAN_DEMO_DIR)/floorplan_thin.def
	status=0; $(CI_FLOORPLAN_CHECK) --def $(FLOW_DIR)/place.def \
	  --start-def $(FLOORPLAN_DEMO_DIR)/floorplan_thin.def > $(FLOORPLAN_DEMO_DIR)/thin.txt || status=$$?; \
	  cat $(FLOORPLAN_DEMO_DIR)/thin.txt; test $$status -eq 1
	test "$$(grep -c '^MISS' $(FLOORPLAN_DEMO_DIR)/thin.txt)" -eq 1
	grep '^MISS  utilization of the L:' $(FLOORPLAN_DEMO_DIR)/thin.txt

# The grade's lock, design and bench with mutants and coverage on its patched RTL, and its flow through global
# placement with the same checks as 1.0's, by 1.0's rules in the grade's make.
ci-grade-signoff: grade-src
	$(GRADE_SIGNOFF) --only $(CI_SIGNOFF_CHECKS) --out $(GRADE_ROOT)/ci/signoff

$(COMPACT_CI_STEPS): ci-grade-%: grade-src
	$(GRADE_MAKE) ci-$*

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(CI_DIR) $(REPORT_DIR) $(VIEWS_DIR) build/signoff build/signoff-rtl \
	  build/signoff-bench build/scan build/checks
