# Speed grade (release 1.4): release 1.2's RTL with changes for speed, one patch a unit, at a
# 10.0 ns core clock on the base's die, macros, keep-out and pins, in both pin forms
# (specification, section Speed grade).
FAST_DIR ?= build/prx_fast
FAST_EAST_DIR ?= build/prx_fast_east
FAST_SRC = build/fast/src
FAST_SYNTH_DIR = build/fast/synth
FAST_PATCHES = flow/fast/rtl/prx_payload.patch $(SRAM_GATE_PATCH)
# the files that the patches add beside release 1.2's
FAST_NEW_RTL = rtl/prx_tready_select.sv
FAST_RTL = $(addprefix $(FAST_SRC)/,$(RTL_SOURCES) $(FAST_NEW_RTL))
FAST_NETLIST = $(FAST_SYNTH_DIR)/prx.v
FAST_SDC = constraints/prx_fast/func.sdc
FAST_EAST_SDC = constraints/prx_fast_east/func.sdc
FAST_SHIFT_SDC = constraints/prx_fast/shift.sdc
FAST_EAST_SHIFT_SDC = constraints/prx_fast_east/shift.sdc

# Synthesis aims 0.4 ns short of the clock beyond its 0.30 ns setup uncertainty, as the base's
# does beyond its 0.375 ns, at the higher effort (section Speed grade: Synthesis)
FAST_SYNTH_MARGIN = 0.70
FAST_SYNTH_EFFORT = high

# The payload's port registers and the gates on the payload paths stand in a region where the
# east form's pins reach them within the east budgets and the north pins within theirs; the east
# band keeps its east end for the east pins' buffers (section Speed grade: Payload placement).
FAST_EAST_BAND_WEST = 2960
FAST_PAYLOAD_REGION = 2550 1350 2850 1560

# The decap amount, derived again from the row area that the grade leaves free outside the base's
# band, which stays free of decaps for the east form's repeaters though the grade trims its soft
# blockage (section Speed grade: Spares and decaps); the band's west edge is u_ext1's
FAST_DECAP_PF = 7000

# most capacitance of a clock trunk net by the placement estimate, in pF; release 1.4's widest
# trunk net carried 0.364 pF (section Speed grade power: Macro clock gates)
FAST_TRUNK_MAX_CAP = 0.38
FAST_DECAP_BAND_WEST = 1539.62

FAST_LAYOUT = RESULTS_DIR=$(FAST_DIR) REPORTS_DIR=$(FAST_DIR)/reports NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) \
  EAST_BAND_WEST=$(FAST_EAST_BAND_WEST) PAYLOAD_REGION="$(FAST_PAYLOAD_REGION)" CTS_SETUP_AFTER_DESIGN=1 BASE_PINS=$(FAST_DIR)/base_pins.tcl \
  DECAP_TARGET_PF=$(FAST_DECAP_PF) DECAP_BAND_WEST=$(FAST_DECAP_BAND_WEST) CTS_TREE_DB=$(FAST_DIR)/3_cts_tree.odb \
  CTS_TRUNK_MAX_CAP=$(FAST_TRUNK_MAX_CAP) \
  $(LAYOUT_RUN)

.PHONY: fast-src fast-synth fast fast-floorplan fast-place fast-cts fast-route fast-east fast-check fast-east-check \
  fast-check-clock fast-check-floorplan fast-early fast-ci-flow fast-classes fast-readme-picture fast-pins \
  fast-fourstate fast-equiv fast-layout-figures fast-tready-cone fast-gate-faults fast-macro-gates \
  fast-gate-enables

# release 1.2's RTL and testbench, copied, with the grade's patches
fast-src: $(FAST_SRC)/patched
$(FAST_SRC)/patched: $(M1_SRC)/patched $(FAST_PATCHES)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(M1_SRC)/rtl $(M1_SRC)/tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES) ; do patch -p1 -s -d $(FAST_SRC) < $$patch || exit 1 ; done
	touch $@

fast-synth: $(FAST_NETLIST)
$(FAST_NETLIST): SYNTH_DIR := $(FAST_SYNTH_DIR)
$(FAST_NETLIST): $(FAST_SRC)/patched $(FAST_SDC) tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(FAST_SYNTH_DIR)
	SDC=$(FAST_SDC) SYNTH_CORE_MARGIN=$(FAST_SYNTH_MARGIN) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) \
	  $(SYNTH_RUN) $(FAST_SYNTH_DIR) $(FAST_RTL) > $(FAST_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(FAST_SYNTH_DIR)/synth.log ; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(FAST_SYNTH_DIR)/results.rpt

fast: $(FAST_DIR)/5_final.gds
fast-floorplan: $(FAST_DIR)/1_floorplan.odb
fast-place: $(FAST_DIR)/2_place.odb
fast-cts: $(FAST_DIR)/3_cts.odb
fast-route: $(FAST_DIR)/4_route.odb

# the base's pins as placed
$(FAST_DIR)/base_pins.tcl: $(RESULTS_DIR)/2_place.odb scripts/base_pins.py
	mkdir -p $(FAST_DIR)
	python3 scripts/base_pins.py tcl $(RESULTS_DIR)/2_place.def $@

$(FAST_DIR)/1_floorplan.odb: $(FAST_NETLIST) $(SRAM_LEFS) constraints/prx_fast/func.sdc flow/setup.tcl $(LAYOUT_HOOKS) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl
	mkdir -p $(FAST_DIR)/logs
	$(FAST_LAYOUT) -log $(FAST_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(FAST_DIR)/2_place.odb: $(FAST_DIR)/1_floorplan.odb $(FAST_DIR)/base_pins.tcl $(FAST_SDC) flow/setup.tcl $(LAYOUT_HOOKS) flow/place.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl flow/payload_region.tcl flow/payload.tcl
	$(FAST_LAYOUT) -log $(FAST_DIR)/logs/2_place.log flow/place.tcl

# the clock trunk of the compact derivative (flow/clock_trunk.tcl)
$(FAST_DIR)/3_cts.odb: $(FAST_DIR)/2_place.odb $(FAST_SDC) $(FAST_SHIFT_SDC) flow/setup.tcl $(LAYOUT_HOOKS) flow/compact/cts.tcl flow/clock_trunk.tcl
	$(FAST_LAYOUT) -log $(FAST_DIR)/logs/3_cts.log flow/compact/cts.tcl

$(FAST_DIR)/4_route.odb: $(FAST_DIR)/3_cts.odb $(FAST_SDC) flow/setup.tcl $(LAYOUT_HOOKS) flow/route.tcl flow/routed_repair.tcl flow/routed_timing.tcl flow/decap.tcl flow/payload.tcl
	$(FAST_LAYOUT) -log $(FAST_DIR)/logs/4_route.log flow/route.tcl

$(FAST_DIR)/5_final.gds: $(FAST_DIR)/4_route.odb $(FAST_SDC) flow/setup.tcl $(LAYOUT_HOOKS) flow/finish.tcl $(SRAM_LEFS)
	$(FAST_LAYOUT) -log $(FAST_DIR)/logs/5_final.log flow/finish.tcl

$(FAST_DIR)/5_final.odb $(FAST_DIR)/5_final.def $(FAST_DIR)/5_final.v: $(FAST_DIR)/5_final.gds
	test -f $@

# Setup slack at ss by path class (scripts/timing_classes.tcl) of the base at 12.5 ns and of the
# grade at 10.0 ns: placed, on the first clock tree before any repair (the grade), after the tree
# stage, and on sign-off's extraction of the final layouts, each also against the east budgets;
# the east form's final layout at its own. For the run records, after make signoff, whose SPEF
# files it reads; runs/f_classes.inc is written from it.
CLASS_SIGNOFF_DIR ?= build/signoff
CLASS_DIR = build/classes
CLASS_SPEF = parasitics/ss_100C_1v60.spef
# label, database, constraints, east constraints, propagated, SPEF
CLASS_RUNS = \
  base_place:$(RESULTS_DIR)/2_place.odb:constraints/func.sdc:$(ECO_SDC):0: \
  base_cts:$(RESULTS_DIR)/3_cts.odb:constraints/func.sdc:$(ECO_SDC):1: \
  base_final:$(RESULTS_DIR)/5_final.odb:constraints/func.sdc:$(ECO_SDC):1:$(CLASS_SIGNOFF_DIR)/prx/$(CLASS_SPEF) \
  fast_place:$(FAST_DIR)/2_place.odb:$(FAST_SDC):$(FAST_EAST_SDC):0: \
  fast_tree:$(FAST_DIR)/3_cts_tree.odb:$(FAST_SDC):$(FAST_EAST_SDC):1: \
  fast_cts:$(FAST_DIR)/3_cts.odb:$(FAST_SDC):$(FAST_EAST_SDC):1: \
  fast_final:$(FAST_DIR)/5_final.odb:$(FAST_SDC):$(FAST_EAST_SDC):1:$(CLASS_SIGNOFF_DIR)/prx_fast/$(CLASS_SPEF) \
  fast_east_final:$(FAST_EAST_DIR)/5_final.odb:$(FAST_EAST_SDC):$(FAST_EAST_SDC):1:$(CLASS_SIGNOFF_DIR)/prx_fast_east/$(CLASS_SPEF)

fast-classes: scripts/timing_classes.tcl scripts/class_table.py
	mkdir -p $(CLASS_DIR)
	for run in $(CLASS_RUNS) ; do \
	  old_ifs=$$IFS ; IFS=: ; set -- $$run ; IFS=$$old_ifs ; \
	  label=$$1 database=$$2 sdc=$$3 east=$$4 propagated=$$5 spef=$${6:-} ; \
	  [ -f "$$database" ] || { echo "classes: no $$database" ; exit 1 ; } ; \
	  [ -z "$$spef" ] || [ -f "$$spef" ] || { echo "classes: no $$spef" ; exit 1 ; } ; \
	  env CLASS_DB=$$database CLASS_SDC=$$sdc CLASS_EAST_SDC=$$east CLASS_OUT=$(CLASS_DIR)/$$label.tsv \
	    $$([ $$propagated = 1 ] && echo CLASS_PROPAGATED=1) $${spef:+CLASS_SPEF=$$spef} \
	    RESULTS_DIR=$(CLASS_DIR) REPORTS_DIR=$(CLASS_DIR) $(LAYOUT_RUN) -log $(CLASS_DIR)/$$label.log \
	    scripts/timing_classes.tcl > /dev/null || { tail -5 $(CLASS_DIR)/$$label.log ; exit 1 ; } ; \
	done
	python3 scripts/class_table.py "Setup slack at ss by path class, ns (worst; failing endpoints where any)" \
	  "base placed (12.5 ns)=$(CLASS_DIR)/base_place.tsv" "base after the tree stage=$(CLASS_DIR)/base_cts.tsv" \
	  "base, sign-off's extraction=$(CLASS_DIR)/base_final.tsv" "grade placed (10.0 ns)=$(CLASS_DIR)/fast_place.tsv" \
	  "grade first tree=$(CLASS_DIR)/fast_tree.tsv" "grade after the tree stage=$(CLASS_DIR)/fast_cts.tsv" \
	  "grade, sign-off's extraction=$(CLASS_DIR)/fast_final.tsv" "east form, sign-off's extraction=$(CLASS_DIR)/fast_east_final.tsv" \
	  > $(CLASS_DIR)/f_classes.inc
	mv $(CLASS_DIR)/f_classes.inc runs/f_classes.inc

fast-check-clock: $(FAST_DIR)/5_final.gds scripts/clock_check.tcl
	CHECK_DB=$(FAST_DIR)/5_final.odb $(FAST_LAYOUT) -log $(FAST_DIR)/logs/clock_check.log scripts/clock_check.tcl

# the base's floorplan, scan and spare targets on the grade, utilization reported
FAST_CHECK = CHECK_LEVEL=prx_fast $(LAYOUT_RUN)
fast-check-floorplan: $(FAST_DIR)/2_place.odb scripts/check_floorplan.tcl
	CHECK_STAGE=floorplan CHECK_DB=$(FAST_DIR)/1_floorplan.odb \
	  $(FAST_CHECK) -log $(FAST_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DB=$(FAST_DIR)/2_place.odb \
	  $(FAST_CHECK) -log $(FAST_DIR)/logs/check_place.log scripts/check_floorplan.tcl

# m_axis_tready through one logic cell, the payload unit's inverting multiplexer, to each of the
# 68 registers that it reaches
fast-tready-cone: $(FAST_DIR)/5_final.gds scripts/tready_cone.tcl
	CHECK_DB=$(FAST_DIR)/5_final.odb $(LAYOUT_RUN) -log $(FAST_DIR)/logs/tready_cone.log scripts/tready_cone.tcl

# every pin of the final layout where the base's final layout has it
fast-pins: $(FAST_DIR)/5_final.def $(RESULTS_DIR)/5_final.def scripts/base_pins.py
	python3 scripts/base_pins.py compare $(RESULTS_DIR)/5_final.def $(FAST_DIR)/5_final.def

# the grade's RTL from reset, with the kit's models
fast-fourstate: $(FAST_SRC)/patched
	$(MAKE) fourstate RTL_SOURCES="$(FAST_RTL)" FOURSTATE_DIR=build/checks/fourstate_prx_fast

# each patched unit against release 1.2's, register by register
# The payload patch alone: the SRAM gate patch gates each macro clock pin in the cycles in which
# its port is idle, so its wrappers differ from release 1.2's at the macro's clock pins in any idle
# cycle and cannot be proved equal register by register from any start state. The locked bench
# carries it instead, with the assertions in each wrapper (section Speed grade power: Proof).
FAST_EQUIV_PATCHES = flow/fast/rtl/prx_payload.patch
fast-equiv: $(FAST_SRC)/patched
	$(UNIT_EQUIV_RUN) build/fast/equiv $(M1_SRC)/rtl $(FAST_SRC)/rtl $(FAST_EQUIV_PATCHES)

# the final layout's clock tree, pins, TREADY's cone, macro clock gates and scan chains, the
# floorplan targets, the RTL from reset and the payload unit's equality; every check runs even when
# an earlier one fails
fast-check: $(FAST_DIR)/5_final.gds
	status=0 ; \
	$(MAKE) fast-check-clock || status=1 ; \
	$(MAKE) fast-check-floorplan || status=1 ; \
	$(MAKE) fast-pins || status=1 ; \
	$(MAKE) fast-tready-cone || status=1 ; \
	$(MAKE) fast-macro-gates || status=1 ; \
	$(MAKE) fast-fourstate || status=1 ; \
	$(MAKE) fast-equiv || status=1 ; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FAST_DIR)/5_final.v SCAN_DIR=build/checks/scan_prx_fast || status=1 ; \
	exit $$status

# each macro clock pin behind its own gate, which stands beside the pin (section Speed grade
# power: Macro clock gates)
FAST_MACRO_GATE_DISTANCE = 25
fast-macro-gates: $(FAST_DIR)/5_final.gds scripts/macro_gates.tcl
	CHECK_DB=$(FAST_DIR)/5_final.odb MACRO_GATE_DISTANCE=$(FAST_MACRO_GATE_DISTANCE) $(LAYOUT_RUN) \
	  -log $(FAST_DIR)/logs/macro_gates.log scripts/macro_gates.tcl

fast-early: $(FAST_DIR)/2_place.odb
	signoff run signoff/prx_fast.toml --early $(FAST_DIR)/2_place.def --out build/signoff/prx_fast_early

# the east form: the payload-east script on the grade's routed database
FAST_EAST_LAYOUT = RESULTS_DIR=$(FAST_EAST_DIR) REPORTS_DIR=$(FAST_EAST_DIR)/reports SDC=$(FAST_EAST_SDC) \
  SHIFT_SDC=$(FAST_EAST_SHIFT_SDC) ECO_REPAIR_MARGINS=1 $(LAYOUT_RUN)

fast-east: $(FAST_EAST_DIR)/5_final.gds

$(FAST_EAST_DIR)/4_route.odb: $(FAST_DIR)/5_final.gds eco/payload_east.tcl eco/decap_room.tcl flow/payload.tcl flow/routed_repair.tcl flow/routed_timing.tcl flow/setup.tcl $(LAYOUT_HOOKS) $(FAST_EAST_SDC) $(FAST_EAST_SHIFT_SDC) $(SRAM_LIBS) $(SRAM_LEFS)
	mkdir -p $(FAST_EAST_DIR)/logs
	BASE_DIR=$(FAST_DIR) $(FAST_EAST_LAYOUT) -log $(FAST_EAST_DIR)/logs/4_route.log eco/payload_east.tcl

$(FAST_EAST_DIR)/5_final.gds: $(FAST_EAST_DIR)/4_route.odb flow/finish.tcl eco/payload_timing.tcl
	$(FAST_EAST_LAYOUT) -log $(FAST_EAST_DIR)/logs/5_final.log flow/finish.tcl
	CHECK_DB=$(FAST_EAST_DIR)/5_final.odb CHECK_SPEF=$(FAST_EAST_DIR)/5_final.spef \
	  CHECK_REPORT=$(FAST_EAST_DIR)/reports/eco.payload.rpt \
	  $(FAST_EAST_LAYOUT) -log $(FAST_EAST_DIR)/logs/payload_timing.log eco/payload_timing.tcl

$(FAST_EAST_DIR)/5_final.odb $(FAST_EAST_DIR)/5_final.def $(FAST_EAST_DIR)/5_final.v: $(FAST_EAST_DIR)/5_final.gds
	test -f $@

# the east form's limits and description, its pins, macros, keep-out, spares and decaps against
# the grade, its clock tree, TREADY's cone, its macro clock gates and its scan chains; every check
# runs even when an earlier one fails
fast-east-check: $(FAST_EAST_DIR)/5_final.gds scripts/check_eco_limits.sh eco/check_eco.tcl scripts/clock_check.tcl \
  scripts/macro_gates.tcl
	status=0 ; \
	scripts/check_eco_limits.sh signoff/prx_fast.limits.toml signoff/prx_fast_east.limits.toml \
	  signoff/prx_fast.design.json signoff/prx_fast_east.design.json $(FAST_EAST_SDC) || status=1 ; \
	CHECK_DB=$(FAST_DIR)/5_final.odb CHECK_FACTS=$(FAST_EAST_DIR)/reports/base.facts \
	  $(LAYOUT_RUN) -log $(FAST_EAST_DIR)/logs/base_facts.log eco/check_eco.tcl || status=1 ; \
	CHECK_DB=$(FAST_EAST_DIR)/5_final.odb CHECK_FACTS=$(FAST_EAST_DIR)/reports/eco.facts \
	  BASE_FACTS=$(FAST_EAST_DIR)/reports/base.facts \
	  $(LAYOUT_RUN) -log $(FAST_EAST_DIR)/logs/check_eco.log eco/check_eco.tcl || status=1 ; \
	CHECK_DB=$(FAST_EAST_DIR)/5_final.odb $(FAST_EAST_LAYOUT) -log $(FAST_EAST_DIR)/logs/clock_check.log \
	  scripts/clock_check.tcl || status=1 ; \
	CHECK_DB=$(FAST_EAST_DIR)/5_final.odb $(LAYOUT_RUN) -log $(FAST_EAST_DIR)/logs/tready_cone.log \
	  scripts/tready_cone.tcl || status=1 ; \
	CHECK_DB=$(FAST_EAST_DIR)/5_final.odb MACRO_GATE_DISTANCE=$(FAST_MACRO_GATE_DISTANCE) $(LAYOUT_RUN) \
	  -log $(FAST_EAST_DIR)/logs/macro_gates.log scripts/macro_gates.tcl || status=1 ; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FAST_EAST_DIR)/5_final.v SCAN_DIR=build/checks/scan_prx_fast_east || status=1 ; \
	exit $$status

# the small picture of the routed grade in the release notes
fast-readme-picture: $(FAST_DIR)/5_final.gds flow/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FAST_DIR) REPORTS_DIR=$(FAST_DIR)/reports STAGE=5_final \
	  openroad -no_splash -exit flow/picture.tcl > $(FAST_DIR)/logs/readme_picture.log 2>&1
	magick $(FAST_DIR)/reports/5_final.png -resize 640x -strip doc/images/prx_fast_layout.png

# CI: the grade placed, its floorplan and scan targets, and its early sign-off run
fast-ci-flow: fast-place fast-check-floorplan fast-early

# area by kind of cell and utilization after routing of the base and both grade forms, for the
# run records
fast-layout-figures: $(RESULTS_DIR)/5_final.def $(FAST_DIR)/5_final.def $(FAST_EAST_DIR)/5_final.def scripts/layout_figures.py
	python3 scripts/layout_figures.py --title "Area of the routed base and speed grade forms" \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS)) \
	  prx=$(RESULTS_DIR)/5_final.def prx_fast=$(FAST_DIR)/5_final.def \
	  prx_fast_east=$(FAST_EAST_DIR)/5_final.def > build/f_layout_figures.inc
	mv build/f_layout_figures.inc runs/f_layout_figures.inc

# the SRAM wrappers' gate assertions, each seen to fail on a bad patch of one gate's enable
fast-gate-faults: $(FAST_SRC)/patched scripts/gate_faults.sh
	scripts/gate_faults.sh build/checks/gate_faults $(FAST_SRC) $(CELL_MODELS) $(SRAM_MODELS)

# the clock gates' enable nets on the grade's first tree, before any repair, for the run records
fast-gate-enables: $(FAST_DIR)/3_cts.odb scripts/gate_enable_nets.tcl
	GATE_DB=$(FAST_DIR)/3_cts_tree.odb GATE_SDC=$(FAST_SDC) GATE_PROPAGATED=1 GATE_OUT=$(FAST_DIR)/reports/3_cts_tree.gates.tsv \
	  RESULTS_DIR=$(FAST_DIR) REPORTS_DIR=$(FAST_DIR)/reports $(LAYOUT_RUN) -log $(FAST_DIR)/logs/gate_enables.log \
	  scripts/gate_enable_nets.tcl
	head -n 6 $(FAST_DIR)/reports/3_cts_tree.gates.tsv
