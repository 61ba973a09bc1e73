# SCAN SHIFT SIMULATION
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(FLOW_DIR)/lpc_scan.v
SCAN_WORK ?= build/scan/shift
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_BREAK ?= --mode swap --chain 3 --position 100
SCAN_SIMULATOR = poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify \
  +incdir+$(SCAN_WORK) $(SCAN_WORK)/cells.v tests/scan/macro_stubs.v tests/scan/scan_shift_tb.sv \
  --top scan_shift_tb +seed=$(SCAN_SEED)
SCAN_RESULT = grep '^scan:\|ERROR' $(SCAN_WORK)/$@.log | tail -n 40; \
  grep -q '^scan: [0-9]* passed, 0 failed' $(SCAN_WORK)/$@.log && exit $$status; exit 1

.PHONY: scan-shift scan-shift-broken

$(SCAN_WORK)/cells.v: tests/scan/cell_models.py
	mkdir -p $(@D)
	python3 tests/scan/cell_models.py --platform $(PLATFORM_DIR) --output $@

$(SCAN_WORK)/scan_probes.svh: $(SCAN_CHAINS) tests/scan/scan_probes.py
	mkdir -p $(@D)
	python3 tests/scan/scan_probes.py --chains $(SCAN_CHAINS) --output $@

$(SCAN_WORK)/broken.v: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/break_chain.py
	mkdir -p $(@D)
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --output $@ $(SCAN_BREAK)

scan-shift: $(SCAN_WORK)/cells.v $(SCAN_WORK)/scan_probes.svh $(SCAN_NETLIST)
	$(SCAN_SIMULATOR) $(SCAN_NETLIST) > $(SCAN_WORK)/$@.log 2>&1; status=$$?; $(SCAN_RESULT)

# Expected to fail: it shows that the testbench catches a broken chain.
scan-shift-broken: $(SCAN_WORK)/cells.v $(SCAN_WORK)/scan_probes.svh $(SCAN_WORK)/broken.v
	$(SCAN_SIMULATOR) $(SCAN_WORK)/broken.v > $(SCAN_WORK)/$@.log 2>&1; status=$$?; $(SCAN_RESULT)

# FOUR-STATE RESET CHECK OF A NETLIST
# The reset check of checks.mk on the final netlist, with the kit's cell models of the scan simulation. Expected to
# fail with +skip_div_sync, as on the RTL:
#   make xcheck-netlist XCHECK_ARGS=+skip_div_sync
XCHECK_NETLIST ?= $(SCAN_NETLIST)
XCHECK_NETLIST_DIR ?= $(SCAN_WORK)/../xcheck
XCHECK_ARGS ?=

.PHONY: xcheck-netlist
xcheck-netlist: $(SCAN_WORK)/cells.v $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_NETLIST_DIR)
	poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify $(SCAN_WORK)/cells.v \
	  tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv $(XCHECK_NETLIST) tests/xcheck/lpc_xcheck_tb.sv \
	  --top lpc_xcheck_tb --seed 1 $(XCHECK_ARGS) > $(XCHECK_NETLIST_DIR)/$@.log 2>&1; status=$$?; \
	  grep -h "^XCHECK\|rror" $(XCHECK_NETLIST_DIR)/$@.log | head -n 20; \
	  grep -q "^XCHECK PASS" $(XCHECK_NETLIST_DIR)/$@.log && exit $$status; exit 1
