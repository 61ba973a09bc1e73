# SETTINGS
# The hand-off views that are committed, and the read-back of the built ones.
RELEASE_DIR ?= views
RELEASED_VIEWS = lpc.lef lpc_ss.lib lpc_ff.lib lpc.sdc lpc_shift.sdc
READBACK_DIR ?= $(VIEWS_DIR)/readback
READBACK_LEF ?= $(VIEWS_DIR)/lpc.lef
READBACK_PORTS ?= $(VIEWS_DIR)/lpc.v
READBACK_OUTLINE ?= $(VIEWS_DIR)/lpc_outline.txt
READBACK_TOLERANCE_PS ?= 1
READBACK_PERIOD_PS ?= 909
READBACK_LAYOUT = laypnr -threads $(BACKEND_THREADS) -exit

# The warnings that this tool gives on good views: the kit's technology has
# no OVERLAP layer, and four flag outputs that are held at 0 have no arc.
READBACK_EXPECTED = {ODB-0176.*undefined layer .OVERLAP.} {STA-9716.*pin sch_wr_flag.[4-7]. of lpc has no timing group}
READBACK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) READBACK_DIR=$(READBACK_DIR) \
  READBACK_LEF=$(READBACK_LEF) READBACK_TOLERANCE_PS=$(READBACK_TOLERANCE_PS) READBACK_PERIOD_PS=$(READBACK_PERIOD_PS) \
  READBACK_EXPECTED='$(READBACK_EXPECTED)'
READBACK_SUMMARY = ^flat \|^check_setup\|^not compared\|^MISS\|^READBACK\|^read .*lef:\|^placed\|^notch\|^pins routed\|^routed\|^compared\|^largest\|worst slack\|^[a-z_]* *\(mesh\|scheduler\|ring\) 

.PHONY: views-release views-readback views-readback-lef views-readback-placement

# RELEASE
views-release: views
	mkdir -p $(RELEASE_DIR)
	cp -f $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS)) $(RELEASE_DIR)/

# READ-BACK
# The read-back reads the views that are built and never builds them, so
# that it can be pointed at any set of them.
READBACK_STEPS = views-readback-lef views-readback-placement views-readback-flat-SS views-readback-flat-FF \
  views-readback-liberty-SS views-readback-liberty-FF views-readback-constraints-func views-readback-constraints-shift

views-readback:
	$(call run_steps,$(READBACK_STEPS))

views-readback-lef:
	python3 scripts/check_lef.py $(READBACK_LEF) --netlist $(READBACK_PORTS) \
	  $(if $(READBACK_OUTLINE),--outline $(READBACK_OUTLINE))

define readback_session
	@mkdir -p $(READBACK_DIR)
	@echo "$(READBACK_LAYOUT) $(2) > $(READBACK_DIR)/$(3).log"
	@$(READBACK_ENV) $(1) $(READBACK_LAYOUT) $(2) > $(READBACK_DIR)/$(3).log 2>&1; status=$$?; \
	  grep -h "$(READBACK_SUMMARY)" $(READBACK_DIR)/$(3).log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(READBACK_DIR)/$(3).log; fi; exit $$status
endef

views-readback-placement:
	$(call readback_session,READBACK_STEP=placement READBACK_CORNER=SS,scripts/readback_views.tcl,placement)

views-readback-flat-%:
	$(call readback_session,READBACK_CORNER=$* FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) \
	  HANDOFF_SDC=$(VIEWS_DIR)/lpc.sdc,scripts/flat_port_timing.tcl,flat_$*)

views-readback-liberty-%:
	$(call readback_session,READBACK_STEP=liberty READBACK_CORNER=$*,scripts/readback_views.tcl,liberty_$*)

views-readback-constraints-%:
	$(call readback_session,READBACK_STEP=constraints READBACK_CORNER=SS READBACK_MODE=$*,scripts/readback_views.tcl,constraints_$*)
