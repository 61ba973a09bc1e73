# SETTINGS
# The stages after placement extend flow.mk, which the Makefile includes
# beside this file. Its content_hash, STAGE_ENV and FLOW_COMMON are used in
# recipes only, so the order of the includes does not matter.
FLOW_DIR ?= build/flow
FLOW_REPORTS ?= $(FLOW_DIR)/reports
VIEWS_DIR ?= build/views
FINAL_DEF ?= $(FLOW_DIR)/final.def
FINAL_GDS ?= $(FLOW_DIR)/final.gds
BACKEND_THREADS ?= 4
BACKEND_LAYOUT = laypnr -threads $(BACKEND_THREADS) -exit
# A release whose RC settings extract in OpenROAD (RC_SETTINGS) adds OpenROAD's version.
LAYOUT_VERSION = laypnr -version 2>&1 | tail -n 1$(if $(RC_SETTINGS),; openroad -version 2>&1 | tail -n 1)
KLAYOUT_PYTHON ?= python3

CTS_DB := $(FLOW_DIR)/cts.odb
ROUTE_DB := $(FLOW_DIR)/route.odb
ECO_DB := $(FLOW_DIR)/eco.odb
FINAL_DB := $(FLOW_DIR)/final.odb
FINAL_SPEF := $(FLOW_DIR)/final.spef
SHIFT_SDC := constraints/lpc_shift.sdc
BACKEND_COMMON := flow/scenes.tcl $(SHIFT_SDC)
CTS_TCL ?= flow/cts.tcl
ROUTE_TCL ?= flow/route.tcl
ECO_TCL ?= flow/eco.tcl
FINISH_TCL ?= flow/finish.tcl

GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The kit ships no layout for the SRAM and register file macros.
GDS_ALLOW_EMPTY = fake.*

VIEW_STEM = $(VIEWS_DIR)/$(DESIGN_NAME)
BACKEND_ENV = $(STAGE_ENV) SHIFT_SDC_FILE=$(SHIFT_SDC)
VIEW_ENV = $(STAGE_ENV) VIEWS_DIR=$(VIEWS_DIR)

.PHONY: cts route eco finish gds views
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)
views: $(VIEW_STEM).gds $(VIEW_STEM).lef $(VIEW_STEM)_ss.lib $(VIEW_STEM)_ff.lib $(VIEW_STEM).v \
  $(VIEW_STEM).spef $(VIEW_STEM).sdc

# CONTENT HASHES
$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.odb FORCE
	$(call content_hash,$(FLOW_DIR)/place.odb $(CTS_TCL) $(BACKEND_COMMON) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(FLOW_DIR)/route.sha: $(CTS_DB) FORCE
	$(call content_hash,$(CTS_DB) $(ROUTE_TCL) $(BACKEND_COMMON) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(FLOW_DIR)/eco.sha: $(ROUTE_DB) FORCE
	$(call content_hash,$(ROUTE_DB) $(ECO_TCL) $(BACKEND_COMMON) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(FLOW_DIR)/finish.sha: $(ECO_DB) FORCE
	$(call content_hash,$(ECO_DB) $(FINISH_TCL) $(BACKEND_COMMON) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(FLOW_DIR)/gds.sha: $(FINAL_DEF) FORCE
	$(call content_hash,$(FINAL_DEF) flow/merge_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS),echo $(GDS_ALLOW_EMPTY))

$(VIEWS_DIR)/views_%.sha: $(FINAL_DB) $(FINAL_SPEF) FORCE
	$(call content_hash,$(FINAL_DB) $(FINAL_SPEF) flow/views.tcl $(FUNC_SDC),$(LAYOUT_VERSION))

# CLOCK TREE
$(CTS_DB): $(FLOW_DIR)/cts.sha
	$(BACKEND_ENV) $(BACKEND_LAYOUT) $(CTS_TCL) > $(FLOW_DIR)/cts.log 2>&1 || { tail -n 30 $(FLOW_DIR)/cts.log; exit 1; }
	cat $(FLOW_REPORTS)/cts.txt

# ROUTING
$(ROUTE_DB): $(FLOW_DIR)/route.sha
	$(BACKEND_ENV) $(BACKEND_LAYOUT) $(ROUTE_TCL) > $(FLOW_DIR)/route.log 2>&1 || { tail -n 30 $(FLOW_DIR)/route.log; exit 1; }
	grep -h "GRT-0018\|DRT-0199" $(FLOW_DIR)/route.log | tail -n 2
	cat $(FLOW_REPORTS)/route.txt

# TIMING ECO
$(ECO_DB): $(FLOW_DIR)/eco.sha
	$(BACKEND_ENV) $(BACKEND_LAYOUT) $(ECO_TCL) > $(FLOW_DIR)/eco.log 2>&1 || { tail -n 30 $(FLOW_DIR)/eco.log; exit 1; }
	cat $(FLOW_REPORTS)/eco_before.txt $(FLOW_REPORTS)/eco.txt

# FILL AND FINAL DATABASE
$(FINAL_DB) $(FINAL_DEF) $(FINAL_SPEF) &: $(FLOW_DIR)/finish.sha
	$(BACKEND_ENV) $(BACKEND_LAYOUT) $(FINISH_TCL) > $(FLOW_DIR)/finish.log 2>&1 || { tail -n 30 $(FLOW_DIR)/finish.log; exit 1; }
	cat $(FLOW_REPORTS)/final.txt

# GDS
$(FINAL_GDS): $(FLOW_DIR)/gds.sha
	$(KLAYOUT_PYTHON) flow/merge_gds.py --lyt $(GDS_TECH) --def $(FINAL_DEF) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.new > $(FLOW_DIR)/gds.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/gds.log; rm -f $@.new; exit 1; }
	mv -f $@.new $@
	tail -n 1 $(FLOW_DIR)/gds.log

# HAND-OFF VIEWS
# Each corner's timing view comes from a session with that corner alone, and
# each mode's constraints from a session of their own. The slow session also
# writes the abstract, netlist and parasitics, and scripts/lef_outline.py
# gives the abstract the L and its obstructions.
VIEW_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_GENERATOR = Abstract of lpc, written by make views (flow/views.tcl, scripts/lef_outline.py) from the routed database.
VIEW_SCRIPTS = scripts/lef_outline.py $(SHIFT_SDC)

views: $(VIEW_STEM)_shift.sdc

$(VIEWS_DIR)/views_scripts.sha: FORCE
	$(call content_hash,$(VIEW_SCRIPTS),echo)

$(VIEW_STEM)_ss.lib $(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM).spef &: $(VIEWS_DIR)/views_SS.sha \
  $(VIEWS_DIR)/views_scripts.sha
	rm -f $(VIEW_STEM).lef
	$(VIEW_ENV) VIEW_CORNER=SS $(BACKEND_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_SS.log 2>&1 || \
	  { tail -n 30 $(VIEWS_DIR)/views_SS.log; exit 1; }
	python3 scripts/lef_outline.py --abstract $(VIEWS_DIR)/lpc_abstract.lef --outline $(VIEWS_DIR)/lpc_outline.txt \
	  --tech $(VIEW_TECH_LEF) --clock clk_mc --clock clk_scan --generator "$(VIEW_GENERATOR)" --out $(VIEW_STEM).lef

$(VIEW_STEM)_ff.lib: $(VIEWS_DIR)/views_FF.sha
	$(VIEW_ENV) VIEW_CORNER=FF $(BACKEND_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_FF.log 2>&1 || \
	  { tail -n 30 $(VIEWS_DIR)/views_FF.log; exit 1; }

$(VIEW_STEM).sdc: $(VIEWS_DIR)/views_func.sha
	$(VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) $(BACKEND_LAYOUT) flow/views.tcl \
	  > $(VIEWS_DIR)/views_func.log 2>&1 || { tail -n 30 $(VIEWS_DIR)/views_func.log; exit 1; }

$(VIEW_STEM)_shift.sdc: $(VIEWS_DIR)/views_shift.sha $(VIEWS_DIR)/views_scripts.sha
	$(VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) $(BACKEND_LAYOUT) flow/views.tcl \
	  > $(VIEWS_DIR)/views_shift.log 2>&1 || { tail -n 30 $(VIEWS_DIR)/views_shift.log; exit 1; }

$(VIEW_STEM).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp -f $< $@
