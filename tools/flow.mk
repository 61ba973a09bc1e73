# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
DESIGN_NAME := lpc
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FLOW_REPORTS ?= $(FLOW_DIR)/reports
FUNC_SDC := constraints/lpc_func.sdc
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

SYNTHESIS = gatesyn
LAYOUT = laypnr -threads $(THREADS) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# RC_SETTINGS names a Tcl file of RC settings that flow/rc.tcl reads after its own, for a release that
# sets more than 1.0 does; it is empty for the releases that set nothing more.
RC_SETTINGS ?=
FLOW_COMMON := flow/libraries.tcl flow/rc.tcl $(RC_SETTINGS) $(FUNC_SDC) $(SIGNOFF_SDC_HELPER)
# A build of another grade names its own stage scripts and the files that they
# read, and leaves these alone.
SYNTH_SCRIPT ?= tools/synth.tcl
FLOORPLAN_TCL ?= flow/floorplan.tcl
PLACE_TCL ?= flow/place.tcl
FLOORPLAN_SCRIPTS ?= $(FLOORPLAN_TCL) flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl)
PLACE_SCRIPTS ?= $(PLACE_TCL) $(wildcard flow/scan_stitch.tcl)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan.odb
PLACE_DB := $(FLOW_DIR)/place.odb

STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_REPORTS) \
  NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) RC_SETTINGS=$(RC_SETTINGS)

.PHONY: synth floorplan place picture layout-picture density ir
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
picture: $(FLOW_REPORTS)/place.png
density: $(FLOW_REPORTS)/density.txt
ir: $(FLOW_REPORTS)/ir.txt

# CONTENT HASHES
# A stage reruns only when the content of its inputs, or the tool's version,
# changes. Each .sha file is rewritten only when its text differs, so make's
# dates follow content.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

$(SYNTH_DIR)/synth.sha: FORCE
	$(call content_hash,$(SYNTH_SCRIPT) design.json $(RTL_FILES) $(FUNC_SDC) $(SIGNOFF_SDC_HELPER),$(SYNTHESIS) --version; echo THREADS=$(THREADS))

$(FLOW_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call content_hash,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON),laypnr -version 2>&1 | tail -n 1)

$(FLOW_DIR)/place.sha: $(FLOORPLAN_DB) FORCE
	$(call content_hash,$(FLOORPLAN_DB) $(PLACE_SCRIPTS) $(FLOW_COMMON),laypnr -version 2>&1 | tail -n 1)

# SYNTHESIS
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) DESIGN_NAME=$(DESIGN_NAME) THREADS=$(THREADS) \
	  RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# FLOORPLAN
$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.sha
	mkdir -p $(FLOW_REPORTS)
	$(STAGE_ENV) $(LAYOUT) $(FLOORPLAN_TCL) > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -n 30 $(FLOW_DIR)/floorplan.log; exit 1; }
	cat $(FLOW_REPORTS)/floorplan.txt

# PLACEMENT
$(PLACE_DB): $(FLOW_DIR)/place.sha
	$(STAGE_ENV) $(LAYOUT) $(PLACE_TCL) > $(FLOW_DIR)/place.log 2>&1 || { tail -n 30 $(FLOW_DIR)/place.log; exit 1; }
	cat $(FLOW_REPORTS)/place.txt

# PICTURES AND DENSITY
$(FLOW_REPORTS)/place.png: $(PLACE_DB) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$(abspath $@) \
	  $(PICTURE) flow/picture.tcl > $(FLOW_REPORTS)/picture.log 2>&1 || { tail -n 20 $(FLOW_REPORTS)/picture.log; exit 1; }

# The README's picture of the final layout.
LAYOUT_PICTURE ?= doc/layout.png
layout-picture: $(FINAL_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $(LAYOUT_PICTURE)) \
	  $(PICTURE) flow/picture.tcl > $(FLOW_REPORTS)/layout_picture.log 2>&1 || { tail -n 20 $(FLOW_REPORTS)/layout_picture.log; exit 1; }

$(FLOW_REPORTS)/density.txt: $(PLACE_DB) flow/density.py
	python3 flow/density.py --def $(FLOW_DIR)/place.def $(addprefix --lef ,$(LEF_FILES)) \
	  --map $(FLOW_REPORTS)/density.png > $@.new && mv -f $@.new $@
	cat $@

# POWER GRID ESTIMATE
$(FLOW_REPORTS)/ir.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/ir.tcl
	$(STAGE_ENV) $(LAYOUT) flow/ir.tcl > $(FLOW_DIR)/ir.log 2>&1 || { tail -n 30 $(FLOW_DIR)/ir.log; exit 1; }
	grep -h "^Net\|Total power\|Worstcase IR\|Percentage" $(FLOW_DIR)/ir.log > $@
	cat $@
