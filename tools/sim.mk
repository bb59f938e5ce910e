PDK_ROOT ?= /opt/pdk
RTL_SOURCES ?= $(wildcard rtl/*.sv)

SIM_THREADS ?= 4
SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SIM_MODELS = $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: fourstate scan-shift estimator-reset

# the RTL from reset, with the kit's clock gate and SRAM models
FOURSTATE_DIR ?= build/checks/fourstate

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	timeout 300 $(SIM) -DFUNCTIONAL -DUNIT_DELAY= $(SIM_MODELS) $(RTL_SOURCES) \
	  tests/fourstate/prx_fourstate_tb.sv --top prx_fourstate_tb > $(FOURSTATE_DIR)/sim.log 2>&1 ; \
	status=$$? ; \
	grep -E '^(FOURSTATE|ERROR)|error:' $(FOURSTATE_DIR)/sim.log | head -40 ; \
	[ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log || \
	  { echo "fourstate: failed (exit $$status), see $(FOURSTATE_DIR)/sim.log" ; exit 1 ; }

# core resets while the estimator takes a burst, at the ports of the RTL, with the kit's clock
# gate and SRAM models
ESTIMATOR_RESET_DIR ?= build/checks/estimator_reset

estimator-reset:
	@mkdir -p $(ESTIMATOR_RESET_DIR)
	@echo "estimator-reset: simulating, log in $(ESTIMATOR_RESET_DIR)/sim.log"
	@timeout 300 $(SIM) -DFUNCTIONAL -DUNIT_DELAY= $(SIM_MODELS) $(RTL_SOURCES) \
	  tests/reset/prx_estimator_reset_tb.sv --top prx_estimator_reset_tb +case=estimator_reset \
	  > $(ESTIMATOR_RESET_DIR)/sim.log 2>&1 ; \
	status=$$? ; \
	grep -E '^(BENCH|FIGURE|ERROR)|error:' $(ESTIMATOR_RESET_DIR)/sim.log | head -40 ; \
	[ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(ESTIMATOR_RESET_DIR)/sim.log \
	  && grep -q '^BENCH PASS' $(ESTIMATOR_RESET_DIR)/sim.log || \
	  { echo "estimator-reset: failed (exit $$status), see $(ESTIMATOR_RESET_DIR)/sim.log" ; exit 1 ; }

# the placed netlist in shift mode, chain lengths traced from the netlist itself; the
# flops get a unit clock-to-Q delay so that gated and ungated clocks do not race
SCAN_NETLIST ?= build/prx/2_place.v
SCAN_DIR ?= build/checks/scan

scan-shift:
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.svh
	python3 tests/scan/scan_chains.py --netlist $(SCAN_NETLIST) --rtl rtl \
	  --cells $(CELL_MODELS)/sky130_fd_sc_hd__blackbox.v --include $(SCAN_DIR)/chains.svh
	timeout 600 $(SIM) -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#1' +incdir+$(SCAN_DIR) $(SIM_MODELS) \
	  $(SCAN_NETLIST) tests/scan/prx_scan_tb.sv --top prx_scan_tb > $(SCAN_DIR)/sim.log 2>&1 ; \
	status=$$? ; \
	grep -E '^(SCAN|ERROR)|error:' $(SCAN_DIR)/sim.log | head -40 ; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log || \
	  { echo "scan-shift: failed (exit $$status), see $(SCAN_DIR)/sim.log" ; exit 1 ; }
