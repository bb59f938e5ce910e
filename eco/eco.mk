# payload-east revision: a script on the base's routed database, its own checks and sign-off
BASE_DIR ?= $(RESULTS_DIR)
ECO_DIR ?= build/prx_eco
ECO_SDC = constraints/prx_eco/func.sdc
ECO_SHIFT_SDC = constraints/prx_eco/shift.sdc
ECO_LAYOUT = RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports SDC=$(ECO_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) $(LAYOUT_RUN)

.PHONY: eco eco-route eco-check eco-signoff

eco: $(ECO_DIR)/5_final.gds

# the final stage writes the database, DEF and netlist beside the GDS
$(ECO_DIR)/5_final.odb $(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.v: $(ECO_DIR)/5_final.gds
	test -f $@

eco-route: $(ECO_DIR)/4_route.odb
$(ECO_DIR)/4_route.odb: $(BASE_DIR)/5_final.gds eco/payload_east.tcl flow/payload.tcl flow/routed_repair.tcl flow/routed_timing.tcl flow/setup.tcl $(LAYOUT_HOOKS) $(ECO_SDC) $(ECO_SHIFT_SDC) $(SRAM_LIBS) $(SRAM_LEFS)
	mkdir -p $(ECO_DIR)/logs
	BASE_DIR=$(BASE_DIR) $(ECO_LAYOUT) -log $(ECO_DIR)/logs/4_route.log eco/payload_east.tcl

# fill, extraction and the GDS as the base has them
$(ECO_DIR)/5_final.gds: $(ECO_DIR)/4_route.odb flow/finish.tcl eco/payload_timing.tcl
	$(ECO_LAYOUT) -log $(ECO_DIR)/logs/5_final.log flow/finish.tcl
	CHECK_DB=$(ECO_DIR)/5_final.odb CHECK_SPEF=$(ECO_DIR)/5_final.spef CHECK_REPORT=$(ECO_DIR)/reports/eco.payload.rpt \
	  $(ECO_LAYOUT) -log $(ECO_DIR)/logs/payload_timing.log eco/payload_timing.tcl

# the revision's limits, pins, macros and keep-out, its clock tree and its scan chains; every
# check runs even when an earlier one fails
eco-check: $(ECO_DIR)/5_final.gds scripts/check_eco_limits.sh eco/check_eco.tcl scripts/clock_check.tcl
	status=0 ; \
	scripts/check_eco_limits.sh || status=1 ; \
	CHECK_DB=$(BASE_DIR)/5_final.odb CHECK_FACTS=$(ECO_DIR)/reports/base.facts \
	  $(LAYOUT_RUN) -log $(ECO_DIR)/logs/base_facts.log eco/check_eco.tcl || status=1 ; \
	CHECK_DB=$(ECO_DIR)/5_final.odb CHECK_FACTS=$(ECO_DIR)/reports/eco.facts BASE_FACTS=$(ECO_DIR)/reports/base.facts \
	  $(LAYOUT_RUN) -log $(ECO_DIR)/logs/check_eco.log eco/check_eco.tcl || status=1 ; \
	CHECK_DB=$(ECO_DIR)/5_final.odb $(ECO_LAYOUT) -log $(ECO_DIR)/logs/clock_check.log scripts/clock_check.tcl || status=1 ; \
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/5_final.v SCAN_DIR=build/checks/scan_$(notdir $(ECO_DIR)) || status=1 ; \
	exit $$status

eco-signoff: $(ECO_DIR)/5_final.gds
	signoff run signoff/prx_eco.toml -D base=$(BASE_DIR) -D results=$(ECO_DIR) --out build/signoff/$(notdir $(ECO_DIR))

# each payload pin of the base and of the payload-east revision, tabled for the integration notes
.PHONY: payload-pin-table
payload-pin-table: $(RESULTS_DIR)/5_final.def $(ECO_DIR)/5_final.def scripts/payload_pins.py
	python3 scripts/payload_pins.py $(RESULTS_DIR)/5_final.def $(ECO_DIR)/5_final.def > build/payload_pins.inc
	mv build/payload_pins.inc doc/payload_pins.inc
