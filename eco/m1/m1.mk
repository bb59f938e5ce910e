# Metal revision 1 (release 1.2): the double-discard count and the identifier, from release 1.1's
# RTL and testbench with the patches of eco/m1. Since release 1.7 changes the base layers of every
# level, both pin forms are laid out in full from the patched netlist by the base's stages, and
# the payload-east form by the east stage on that layout.
M1_DIR = build/m1
M1_SRC = $(M1_DIR)/src
M1_RTL = $(addprefix $(M1_SRC)/,$(RTL_SOURCES))
M1_SYNTH_DIR = $(M1_DIR)/synth
M1_NETLIST = $(M1_SYNTH_DIR)/prx.v
M1_BASE_DIR = build/prx_m1
M1_EAST_DIR = build/prx_eco_m1
M1_LEVELS = prx_m1 prx_eco_m1

M1_LAYOUT = RESULTS_DIR=$(M1_BASE_DIR) REPORTS_DIR=$(M1_BASE_DIR)/reports NETLIST=$(M1_NETLIST) $(LAYOUT_RUN)
M1_EAST_LAYOUT = RESULTS_DIR=$(M1_EAST_DIR) REPORTS_DIR=$(M1_EAST_DIR)/reports SDC=$(ECO_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
  $(LAYOUT_RUN)

.PHONY: m1-src m1-synth m1 m1-check $(M1_LEVELS) $(addprefix m1-check-,$(M1_LEVELS))

# release 1.1's RTL and testbench, copied and patched
m1-src: $(M1_SRC)/patched
$(M1_SRC)/patched: $(RTL_SOURCES) tb/prx_tb.sv eco/m1/rtl.patch eco/m1/tb.patch
	rm -rf $(M1_SRC)
	mkdir -p $(M1_SRC)
	cp -r rtl tb $(M1_SRC)/
	patch -p1 -s -d $(M1_SRC) < eco/m1/rtl.patch
	patch -p1 -s -d $(M1_SRC) < eco/m1/tb.patch
	touch $@

# the patched RTL's netlist, which both forms are laid out from
m1-synth: $(M1_NETLIST)
$(M1_NETLIST): SYNTH_DIR := $(M1_SYNTH_DIR)
$(M1_NETLIST): $(M1_SRC)/patched constraints/func.sdc tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(M1_SYNTH_DIR)
	$(SYNTH_RUN) $(M1_SYNTH_DIR) $(M1_RTL) > $(M1_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(M1_SYNTH_DIR)/synth.log ; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(M1_SYNTH_DIR)/results.rpt

m1: $(M1_BASE_DIR)/5_final.gds $(M1_EAST_DIR)/5_final.gds
prx_m1: $(M1_BASE_DIR)/5_final.gds
prx_eco_m1: $(M1_EAST_DIR)/5_final.gds

# the base's stages
$(M1_BASE_DIR)/1_floorplan.odb: $(M1_NETLIST) $(SRAM_LEFS) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl
	mkdir -p $(M1_BASE_DIR)/logs
	$(M1_LAYOUT) -log $(M1_BASE_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(M1_BASE_DIR)/2_place.odb: $(M1_BASE_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl
	$(M1_LAYOUT) -log $(M1_BASE_DIR)/logs/2_place.log flow/place.tcl

$(M1_BASE_DIR)/3_cts.odb: $(M1_BASE_DIR)/2_place.odb $(FLOW_COMMON) constraints/shift.sdc flow/cts.tcl
	$(M1_LAYOUT) -log $(M1_BASE_DIR)/logs/3_cts.log flow/cts.tcl

$(M1_BASE_DIR)/4_route.odb: $(M1_BASE_DIR)/3_cts.odb $(FLOW_COMMON) flow/route.tcl flow/routed_repair.tcl flow/routed_timing.tcl flow/decap.tcl flow/payload.tcl
	$(M1_LAYOUT) -log $(M1_BASE_DIR)/logs/4_route.log flow/route.tcl

$(M1_BASE_DIR)/5_final.gds: $(M1_BASE_DIR)/4_route.odb $(FLOW_COMMON) flow/finish.tcl $(SRAM_LEFS)
	$(M1_LAYOUT) -log $(M1_BASE_DIR)/logs/5_final.log flow/finish.tcl

$(M1_BASE_DIR)/5_final.odb $(M1_BASE_DIR)/5_final.def $(M1_BASE_DIR)/5_final.v: $(M1_BASE_DIR)/5_final.gds
	test -f $@

# the payload-east form, as the base's payload-east revision is made
$(M1_EAST_DIR)/4_route.odb: $(M1_BASE_DIR)/5_final.gds eco/payload_east.tcl flow/payload.tcl flow/routed_repair.tcl flow/routed_timing.tcl flow/setup.tcl $(LAYOUT_HOOKS) \
  $(ECO_SDC) $(ECO_SHIFT_SDC) $(SRAM_LIBS) $(SRAM_LEFS)
	mkdir -p $(M1_EAST_DIR)/logs
	BASE_DIR=$(M1_BASE_DIR) $(M1_EAST_LAYOUT) -log $(M1_EAST_DIR)/logs/4_route.log eco/payload_east.tcl

$(M1_EAST_DIR)/5_final.gds: $(M1_EAST_DIR)/4_route.odb flow/finish.tcl eco/payload_timing.tcl
	$(M1_EAST_LAYOUT) -log $(M1_EAST_DIR)/logs/5_final.log flow/finish.tcl
	CHECK_DB=$(M1_EAST_DIR)/5_final.odb CHECK_SPEF=$(M1_EAST_DIR)/5_final.spef CHECK_REPORT=$(M1_EAST_DIR)/reports/eco.payload.rpt \
	  $(M1_EAST_LAYOUT) -log $(M1_EAST_DIR)/logs/payload_timing.log eco/payload_timing.tcl

$(M1_EAST_DIR)/5_final.odb $(M1_EAST_DIR)/5_final.def $(M1_EAST_DIR)/5_final.v: $(M1_EAST_DIR)/5_final.gds
	test -f $@

# the base's and the payload-east revision's own checks on each form; every check runs even when
# an earlier one fails
m1-check-prx_m1: $(M1_BASE_DIR)/5_final.gds scripts/clock_check.tcl scripts/check_floorplan.tcl
	status=0 ; \
	CHECK_DB=$(M1_BASE_DIR)/5_final.odb $(M1_LAYOUT) -log $(M1_BASE_DIR)/logs/clock_check.log scripts/clock_check.tcl || status=1 ; \
	CHECK_STAGE=floorplan CHECK_DB=$(M1_BASE_DIR)/1_floorplan.odb $(M1_LAYOUT) -log $(M1_BASE_DIR)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl || status=1 ; \
	CHECK_STAGE=place CHECK_DB=$(M1_BASE_DIR)/2_place.odb $(M1_LAYOUT) -log $(M1_BASE_DIR)/logs/check_place.log \
	  scripts/check_floorplan.tcl || status=1 ; \
	$(MAKE) scan-shift SCAN_NETLIST=$(M1_BASE_DIR)/5_final.v SCAN_DIR=build/checks/scan_prx_m1 || status=1 ; \
	exit $$status

m1-check-prx_eco_m1: $(M1_EAST_DIR)/5_final.gds eco/check_eco.tcl scripts/clock_check.tcl
	status=0 ; \
	CHECK_DB=$(M1_BASE_DIR)/5_final.odb CHECK_FACTS=$(M1_EAST_DIR)/reports/base.facts \
	  $(LAYOUT_RUN) -log $(M1_EAST_DIR)/logs/base_facts.log eco/check_eco.tcl || status=1 ; \
	CHECK_DB=$(M1_EAST_DIR)/5_final.odb CHECK_FACTS=$(M1_EAST_DIR)/reports/eco.facts BASE_FACTS=$(M1_EAST_DIR)/reports/base.facts \
	  $(LAYOUT_RUN) -log $(M1_EAST_DIR)/logs/check_eco.log eco/check_eco.tcl || status=1 ; \
	CHECK_DB=$(M1_EAST_DIR)/5_final.odb $(M1_EAST_LAYOUT) -log $(M1_EAST_DIR)/logs/clock_check.log scripts/clock_check.tcl || status=1 ; \
	$(MAKE) scan-shift SCAN_NETLIST=$(M1_EAST_DIR)/5_final.v SCAN_DIR=build/checks/scan_prx_eco_m1 || status=1 ; \
	exit $$status

# the patched RTL from reset, once for both levels
m1-check: $(addprefix m1-check-,$(M1_LEVELS)) $(M1_SRC)/patched
	$(MAKE) fourstate RTL_SOURCES="$(M1_RTL)" FOURSTATE_DIR=build/checks/fourstate_m1
