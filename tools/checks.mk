# SETTINGS
CHECK_THREADS ?= 4
CHECK_DIR ?= build/checks
EQUIV_DIR ?= $(CHECK_DIR)/equiv
XCHECK_DIR ?= $(CHECK_DIR)/xcheck
EQUIV_WALL_S ?= 900

# flow.mk, read after this file, sets the same name. Rules here need it as they are read.
PLACE_DB ?= $(FLOW_DIR)/place.odb

CHECK_LAYOUT = laypnr -threads $(CHECK_THREADS) -exit
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck
FOUR_STATE_SIMULATOR = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Where the kit ships two dates of a library, the platform reads the older one.
slow_library = $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_SS_nldm_*.lib*)))
CHECK_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(call slow_library,$(group),$(vt)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

.PHONY: equiv xcheck xcheck-no-div-sync place-report

# EQUIVALENCE OF THE PLACED NETLIST
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder with
# its inputs one folder below. Scan outputs are taken off both sides, since the RTL ties them low.
$(EQUIV_DIR)/placed.v: $(PLACE_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	DB=$(PLACE_DB) NETLIST=$@ \
	  $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 || \
	  { tail -n 20 $(EQUIV_DIR)/write_netlist.log; exit 1; }

$(EQUIV_DIR)/in/net.v: $(EQUIV_DIR)/placed.v scripts/drop_ports.py
	mkdir -p $(@D)
	python3 scripts/drop_ports.py $< $@ --top $(DESIGN_NAME) --port scan_out

$(EQUIV_DIR)/in/ref.v: design.json $(RTL_FILES)
	mkdir -p $(@D)
	$(REFERENCE) --top $(DESIGN_NAME) $(addprefix --lib ,$(CHECK_LIBS)) --remove-port scan_out \
	  -o $@ $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }

$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: $(call quoted_list,$(CHECK_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_mc', 'clk_scan']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_*', 'FILLER*', 'DECAP*']"; \
	  if [ -d $(SYNTH_DIR)/stages ]; then echo "hints: ['$$(realpath $(SYNTH_DIR)/stages)']"; fi; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $@

equiv: $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log || tail -n 20 run.log; exit $$status

# PLACEMENT REPORT FOR THE CI CHECK
# Each mode's constraints by the names that the build gives them.
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

$(CHECK_DIR)/place_%.log: $(PLACE_DB) scripts/place_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FLOW_DIR)/place.def SDC=$(MODE_SDC_$*) \
	  $(CHECK_LAYOUT) scripts/place_report.tcl > $@ 2>&1 || { tail -n 20 $@; exit 1; }

place-report: $(CHECK_DIR)/place_func.log $(CHECK_DIR)/place_shift.log

# FOUR-STATE RESET CHECK
XCHECK_FILES = tb/models/asap7_cells.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv $(RTL_FILES) \
  tests/xcheck/lpc_xcheck_tb.sv

xcheck: $(XCHECK_FILES)
	mkdir -p $(XCHECK_DIR)
	$(FOUR_STATE_SIMULATOR) $(XCHECK_FILES) --top lpc_xcheck_tb --seed 1 > $(XCHECK_DIR)/$@.log 2>&1; status=$$?; \
	  grep -h "^XCHECK\|rror" $(XCHECK_DIR)/$@.log | head -n 20; \
	  grep -q "^XCHECK PASS" $(XCHECK_DIR)/$@.log && exit $$status; exit 1

# Meant to fail: without the divider-sync pulse the divided clocks stay unknown. On the RTL it passes, because Poppy
# takes a change of clk_dfi or clk_cfg from 0 to x as a rising edge, and registers with a known D then take it. The
# netlist check fails without the pulse (make xcheck-netlist XCHECK_ARGS=+skip_div_sync).
xcheck-no-div-sync: $(XCHECK_FILES)
	mkdir -p $(XCHECK_DIR)
	$(FOUR_STATE_SIMULATOR) $(XCHECK_FILES) --top lpc_xcheck_tb --seed 1 +skip_div_sync > $(XCHECK_DIR)/$@.log 2>&1; \
	  status=$$?; grep -h "^XCHECK\|rror" $(XCHECK_DIR)/$@.log | head -n 20; \
	  grep -q "^XCHECK PASS" $(XCHECK_DIR)/$@.log && exit $$status; exit 1

# CLOCK TREE AND PATH GROUPS OF THE ROUTED DESIGN
# The reports read the parasitics of the last whole sign-off run where there are some, and extract their own
# otherwise.
REPORT_DIR ?= build/reports
signoff_spef = spef=$(SIGNOFF_OUT)/parasitics/$(1).spef; if [ -f $$spef ]; then export SPEF=$$spef; fi;

$(REPORT_DIR)/clock_%.txt: $(FINAL_DEF) scripts/clock_report.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	$(call signoff_spef,$*) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) CORNER=$* REPORT=$@.new \
	  NAMED_SINKS="$(CLOCK_NAMED_SINKS)" \
	  $(CHECK_LAYOUT) scripts/clock_report.tcl > $(REPORT_DIR)/clock_$*.log 2>&1; status=$$?; \
	  if [ -f $@.new ]; then cat $@.new; else tail -n 20 $(REPORT_DIR)/clock_$*.log; fi; \
	  test $$status -eq 0 && mv -f $@.new $@

# Shift mode: clk_scan's insertion and skew, from the shift constraints.
$(REPORT_DIR)/clock_shift_%.txt: $(FINAL_DEF) scripts/clock_report.tcl $(SHIFT_SDC)
	mkdir -p $(@D)
	$(call signoff_spef,$*) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SDC=$(SHIFT_SDC) MODE=shift \
	  NAMED_SINKS="$(CLOCK_NAMED_SINKS)" \
	  CORNER=$* REPORT=$@.new $(CHECK_LAYOUT) scripts/clock_report.tcl > $(REPORT_DIR)/clock_shift_$*.log 2>&1; \
	  status=$$?; if [ -f $@.new ]; then cat $@.new; else tail -n 20 $(REPORT_DIR)/clock_shift_$*.log; fi; \
	  test $$status -eq 0 && mv -f $@.new $@

# Timing, slew and load of the nets that a metal-only patch added or joined.
$(REPORT_DIR)/patch_%.txt: $(FINAL_DEF) scripts/patch_report.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	test -n "$(PATCH_NETS)"
	$(call signoff_spef,$*) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) CORNER=$* REPORT=$@.new \
	  NETS=$(PATCH_NETS) $(CHECK_LAYOUT) scripts/patch_report.tcl > $(REPORT_DIR)/patch_$*.log 2>&1; status=$$?; \
	  if [ -f $@.new ]; then cat $@.new; else tail -n 20 $(REPORT_DIR)/patch_$*.log; fi; \
	  test $$status -eq 0 && mv -f $@.new $@

# CLOCK SLEW OF THE ROUTED DESIGN
# Each corner and mode gets a session of its own, because with two modes read into one session the queries of
# either mode saw the clocks of the second. The check is seen to fail with the tight limit of
# tests/cases/clock_slew_tight.sdc:
#   make clock-slew CLOCK_SLEW_MODES=func CLOCK_SLEW_SDC=tests/cases/clock_slew_tight.sdc REPORT_DIR=build/checks/tight
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_SDC ?=
CLOCK_SLEW_REPORTS = $(REPORT_DIR)/clock_slew_SS.txt $(REPORT_DIR)/clock_slew_FF.txt

.PHONY: clock-slew
clock-slew: $(CLOCK_SLEW_REPORTS)

$(CLOCK_SLEW_REPORTS): $(REPORT_DIR)/clock_slew_%.txt: $(FINAL_DB) $(FINAL_SPEF) scripts/clock_slew.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(CLOCK_SLEW_SDC)
	mkdir -p $(@D)
	rm -f $@
	@status=0; sdc_func=$(FUNC_SDC); sdc_shift=$(SHIFT_SDC); for mode in $(CLOCK_SLEW_MODES); do \
	  report=$(REPORT_DIR)/clock_slew_$*_$$mode.txt; rm -f $$report; eval mode_sdc=\$$sdc_$$mode; \
	  PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(FINAL_DB) SPEF=$(FINAL_SPEF) CORNER=$* MODE=$$mode \
	    SDC=$(or $(CLOCK_SLEW_SDC),$$mode_sdc) REPORT=$$report \
	    $(CHECK_LAYOUT) scripts/clock_slew.tcl > $(REPORT_DIR)/clock_slew_$*_$$mode.log 2>&1 || status=1; \
	  if [ -f $$report ]; then cat $$report; else tail -n 20 $(REPORT_DIR)/clock_slew_$*_$$mode.log; status=1; fi; \
	done; \
	test $$status -eq 0 && cat $(foreach mode,$(CLOCK_SLEW_MODES),$(REPORT_DIR)/clock_slew_$*_$(mode).txt) > $@

$(REPORT_DIR)/path_groups_%.tsv: $(FINAL_DEF) scripts/path_groups.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	$(call signoff_spef,$*) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) CORNER=$* OUT=$(REPORT_DIR) \
	  $(CHECK_LAYOUT) scripts/path_groups.tcl > $(REPORT_DIR)/path_groups_$*.log 2>&1 || \
	  { tail -n 20 $(REPORT_DIR)/path_groups_$*.log; exit 1; }

$(REPORT_DIR)/path_groups.txt: $(REPORT_DIR)/path_groups_SS.tsv $(REPORT_DIR)/path_groups_FF.tsv $(FUNC_SDC)
	SDC="$(FUNC_SDC)" OUT=$(REPORT_DIR) tclsh scripts/path_groups.tcl > $(REPORT_DIR)/path_groups.log 2>&1 || \
	  { cat $(REPORT_DIR)/path_groups.log; rm -f $@; exit 1; }
	cat $@
