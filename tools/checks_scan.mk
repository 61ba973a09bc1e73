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
