# Compact derivative (release 1.3, power recovered in release 1.6): metal revision 1's RTL with the
# SRAM gate patch, synthesized in a folder of its own and laid out on release 1.3's outline by the
# base's stages with a floorplan of its own, in both pin forms.
COMPACT_DIR ?= build/prx_compact
COMPACT_EAST_DIR ?= build/prx_compact_east
COMPACT_SRC = build/compact/src
COMPACT_SYNTH_DIR = build/compact/synth
COMPACT_RTL = $(addprefix $(COMPACT_SRC)/,$(RTL_SOURCES))
COMPACT_NETLIST = $(COMPACT_SYNTH_DIR)/prx.v
COMPACT_LAYOUT_NETLIST = $(COMPACT_NETLIST)

# Release 1.3's outline, 698 rows of 5,791 sites (2,673.06 by 1,909.44 um), held, since the gated
# netlist's larger cell area would solve to 699 rows and move the column, the decoder group, the
# keep-out and the east pins (specification, section Compact derivative power: Outline)
COMPACT_OUTLINE = 698 5791

# The decap amount of the compact (specification, section Compact derivative: Spares and decaps) and
# the east form's pin pitch (section Compact derivative: Arrangement)
COMPACT_DECAP_PF = 3000
COMPACT_EAST_PIN_PITCH = 5.44

# The east form's change finds the rows round the payload paths packed with decaps: a cell that
# it grows and that stands more than this far (um) from its place goes back with decaps removed
# beside it (eco/decap_room.tcl), and the east form's check allows this share of the compact's
# decaps to go (specification, section Compact derivative: East form)
COMPACT_DECAP_ROOM_DISTANCE = 30
COMPACT_EAST_DECAP_LOSS = 0.01

# the tile of the spare groups in the datapath, so that spares stay about 1% of the cells on
# the smaller core (specification, section Compact derivative: Spares and decaps)
COMPACT_SPARE_PITCH = 270

# MACRO_GATE_ROWS: the tree stage ends by holding each macro clock gate at the free row place nearest its
# pin, within the bounds of make compact-macro-gates
COMPACT_LAYOUT = RESULTS_DIR=$(COMPACT_DIR) REPORTS_DIR=$(COMPACT_DIR)/reports NETLIST=$(COMPACT_LAYOUT_NETLIST) MACRO_GATE_ROWS=1 \
  FLOORPLAN_OUTLINE="$(COMPACT_OUTLINE)" CTS_TREE_DB=$(COMPACT_DIR)/3_cts_tree.odb DECAP_TARGET_PF=$(COMPACT_DECAP_PF) SPARE_REGION_PITCH=$(COMPACT_SPARE_PITCH) $(LAYOUT_RUN)

# metal revision 1's RTL and testbench, copied, with the SRAM gate patch
compact-src: $(COMPACT_SRC)/patched
$(COMPACT_SRC)/patched: $(M1_SRC)/patched $(SRAM_GATE_PATCH)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(M1_SRC)/rtl $(M1_SRC)/tb $(COMPACT_SRC)/
	patch -p1 -s -d $(COMPACT_SRC) < $(SRAM_GATE_PATCH)
	touch $@

compact-synth: $(COMPACT_NETLIST)
$(COMPACT_NETLIST): SYNTH_DIR := $(COMPACT_SYNTH_DIR)
$(COMPACT_NETLIST): $(COMPACT_SRC)/patched constraints/func.sdc tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(COMPACT_SYNTH_DIR)
	$(SYNTH_RUN) $(COMPACT_SYNTH_DIR) $(COMPACT_RTL) > $(COMPACT_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(COMPACT_SYNTH_DIR)/synth.log ; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(COMPACT_SYNTH_DIR)/results.rpt

.PHONY: compact-src compact-synth compact-fourstate compact-gate-faults compact-macro-gates compact-gate-table compact-r13 compact-classes
.PHONY: compact compact-floorplan compact-place compact-route compact-east compact-check-clock \
  compact-check-floorplan compact-picture compact-early compact-ci-flow compact-check compact-east-check \
  compact-pin-table compact-readme-picture compact-gap-table layout-figures

compact: $(COMPACT_DIR)/5_final.gds
compact-floorplan: $(COMPACT_DIR)/1_floorplan.odb
compact-place: $(COMPACT_DIR)/2_place.odb
compact-route: $(COMPACT_DIR)/4_route.odb

$(COMPACT_DIR)/1_floorplan.odb: $(COMPACT_LAYOUT_NETLIST) $(SRAM_LEFS) $(FLOW_COMMON) flow/compact/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl
	mkdir -p $(COMPACT_DIR)/logs
	$(COMPACT_LAYOUT) -log $(COMPACT_DIR)/logs/1_floorplan.log flow/compact/floorplan.tcl

$(COMPACT_DIR)/2_place.odb: $(COMPACT_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl
	$(COMPACT_LAYOUT) -log $(COMPACT_DIR)/logs/2_place.log flow/place.tcl

$(COMPACT_DIR)/3_cts.odb: $(COMPACT_DIR)/2_place.odb $(FLOW_COMMON) constraints/shift.sdc flow/compact/cts.tcl flow/clock_trunk.tcl
	$(COMPACT_LAYOUT) -log $(COMPACT_DIR)/logs/3_cts.log flow/compact/cts.tcl

$(COMPACT_DIR)/4_route.odb: $(COMPACT_DIR)/3_cts.odb $(FLOW_COMMON) flow/route.tcl flow/routed_repair.tcl flow/routed_timing.tcl flow/decap.tcl flow/payload.tcl
	$(COMPACT_LAYOUT) -log $(COMPACT_DIR)/logs/4_route.log flow/route.tcl

$(COMPACT_DIR)/5_final.gds: $(COMPACT_DIR)/4_route.odb $(FLOW_COMMON) flow/finish.tcl $(SRAM_LEFS)
	$(COMPACT_LAYOUT) -log $(COMPACT_DIR)/logs/5_final.log flow/finish.tcl

compact-picture: $(COMPACT_DIR)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(COMPACT_DIR) REPORTS_DIR=$(COMPACT_DIR)/reports STAGE=$(or $(STAGE),2_place) \
	  openroad -no_splash -exit flow/picture.tcl > $(COMPACT_DIR)/logs/picture.log 2>&1

# the small picture of the routed compact in the release notes
compact-readme-picture: $(COMPACT_DIR)/5_final.gds flow/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(COMPACT_DIR) REPORTS_DIR=$(COMPACT_DIR)/reports STAGE=5_final \
	  openroad -no_splash -exit flow/picture.tcl > $(COMPACT_DIR)/logs/readme_picture.log 2>&1
	magick $(COMPACT_DIR)/reports/5_final.png -resize 640x -strip doc/images/prx_compact_layout.png

compact-check-clock: $(COMPACT_DIR)/5_final.gds scripts/clock_check.tcl
	CHECK_DB=$(COMPACT_DIR)/5_final.odb $(COMPACT_LAYOUT) -log $(COMPACT_DIR)/logs/clock_check.log scripts/clock_check.tcl

# the compact's own floorplan, scan and spare targets at the floorplan and after placement
COMPACT_CHECK = CHECK_LEVEL=prx_compact EAST_PIN_PITCH=$(COMPACT_EAST_PIN_PITCH) SPARE_REGION_PITCH=$(COMPACT_SPARE_PITCH) \
  $(LAYOUT_RUN)
compact-check-floorplan: $(COMPACT_DIR)/2_place.odb scripts/check_floorplan.tcl
	CHECK_STAGE=floorplan CHECK_DB=$(COMPACT_DIR)/1_floorplan.odb \
	  $(COMPACT_CHECK) -log $(COMPACT_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DB=$(COMPACT_DIR)/2_place.odb \
	  $(COMPACT_CHECK) -log $(COMPACT_DIR)/logs/check_place.log scripts/check_floorplan.tcl

# the final layout's clock tree, macro clock gates and scan chains, the floorplan targets and the
# RTL from reset; every check runs even when an earlier one fails
compact-check: $(COMPACT_DIR)/5_final.gds
	status=0 ; \
	$(MAKE) compact-check-clock || status=1 ; \
	$(MAKE) compact-check-floorplan || status=1 ; \
	$(MAKE) compact-macro-gates || status=1 ; \
	$(MAKE) compact-fourstate || status=1 ; \
	$(MAKE) scan-shift SCAN_NETLIST=$(COMPACT_DIR)/5_final.v SCAN_DIR=build/checks/scan_prx_compact || status=1 ; \
	exit $$status

# Each macro clock pin behind its own gate, within the bound of the specification's table (section
# Compact derivative power: Macro clock gates), since the sample column's gaps have no rows beside
# some pins. The table is written by make compact-gate-table.
COMPACT_GATE_TABLE = doc/spec/compact_gates.tsv
compact-macro-gates: $(COMPACT_DIR)/5_final.gds scripts/macro_gates.tcl $(COMPACT_GATE_TABLE)
	CHECK_DB=$(COMPACT_DIR)/5_final.odb MACRO_GATE_TABLE=$(COMPACT_GATE_TABLE) $(LAYOUT_RUN) \
	  -log $(COMPACT_DIR)/logs/macro_gates.log scripts/macro_gates.tcl

# The gates' places that the floorplan's rows allow, each bound 10 um beyond for legalization, and
# where the routed compact's gates stand, with their nets' length, slew at ss on the final stage's
# extraction and buffers, for the specification
COMPACT_GATE_ALLOWANCE = 10
compact-gate-table: $(COMPACT_DIR)/5_final.gds scripts/macro_gate_table.tcl
	for step in floorplan final ; do \
	  GATE_STEP=$$step GATE_FLOORPLAN_DB=$(COMPACT_DIR)/1_floorplan.odb GATE_DB=$(COMPACT_DIR)/5_final.odb \
	    GATE_SPEF=$(COMPACT_DIR)/5_final.spef GATE_SDC=constraints/func.sdc GATE_ALLOWANCE=$(COMPACT_GATE_ALLOWANCE) \
	    GATE_OUT=$(COMPACT_DIR)/reports/macro_gates.tsv $(COMPACT_LAYOUT) -log $(COMPACT_DIR)/logs/gate_table_$$step.log \
	    scripts/macro_gate_table.tcl > /dev/null || exit 1 ; \
	done
	cp $(COMPACT_DIR)/reports/macro_gates.tsv $(COMPACT_GATE_TABLE)

# the compact's RTL from reset, with the kit's models
compact-fourstate: $(COMPACT_SRC)/patched
	$(MAKE) fourstate RTL_SOURCES="$(COMPACT_RTL)" FOURSTATE_DIR=build/checks/fourstate_prx_compact

# the SRAM wrappers' gate assertions on the compact's copy, each seen to fail on a bad patch
compact-gate-faults: $(COMPACT_SRC)/patched scripts/gate_faults.sh
	scripts/gate_faults.sh build/checks/gate_faults_prx_compact $(COMPACT_SRC) $(CELL_MODELS) $(SRAM_MODELS) 12.5

compact-early: $(COMPACT_DIR)/2_place.odb
	signoff run signoff/prx_compact.toml --early $(COMPACT_DIR)/2_place.def --out build/signoff/prx_compact_early

# the east form: the payload-east script on the compact's routed database
COMPACT_EAST_LAYOUT = RESULTS_DIR=$(COMPACT_EAST_DIR) REPORTS_DIR=$(COMPACT_EAST_DIR)/reports SDC=$(ECO_SDC) \
  SHIFT_SDC=$(ECO_SHIFT_SDC) EAST_PIN_PITCH=$(COMPACT_EAST_PIN_PITCH) DECAP_ROOM_DISTANCE=$(COMPACT_DECAP_ROOM_DISTANCE) \
  $(LAYOUT_RUN)

compact-east: $(COMPACT_EAST_DIR)/5_final.gds

$(COMPACT_EAST_DIR)/4_route.odb: $(COMPACT_DIR)/5_final.gds eco/payload_east.tcl eco/decap_room.tcl flow/payload.tcl flow/routed_repair.tcl flow/routed_timing.tcl flow/setup.tcl $(LAYOUT_HOOKS) $(ECO_SDC) $(ECO_SHIFT_SDC) $(SRAM_LIBS) $(SRAM_LEFS)
	mkdir -p $(COMPACT_EAST_DIR)/logs
	BASE_DIR=$(COMPACT_DIR) $(COMPACT_EAST_LAYOUT) -log $(COMPACT_EAST_DIR)/logs/4_route.log eco/payload_east.tcl

$(COMPACT_EAST_DIR)/5_final.gds: $(COMPACT_EAST_DIR)/4_route.odb flow/finish.tcl eco/payload_timing.tcl
	$(COMPACT_EAST_LAYOUT) -log $(COMPACT_EAST_DIR)/logs/5_final.log flow/finish.tcl
	CHECK_DB=$(COMPACT_EAST_DIR)/5_final.odb CHECK_SPEF=$(COMPACT_EAST_DIR)/5_final.spef \
	  CHECK_REPORT=$(COMPACT_EAST_DIR)/reports/eco.payload.rpt \
	  $(COMPACT_EAST_LAYOUT) -log $(COMPACT_EAST_DIR)/logs/payload_timing.log eco/payload_timing.tcl

# the east form's limits and description, its pins, macros, keep-out, spares and decaps against
# the compact, its clock tree, its macro clock gates and its scan chains; every check runs even
# when an earlier one fails
compact-east-check: $(COMPACT_EAST_DIR)/5_final.gds scripts/check_eco_limits.sh eco/check_eco.tcl scripts/clock_check.tcl \
  scripts/macro_gates.tcl $(COMPACT_GATE_TABLE)
	status=0 ; \
	scripts/check_eco_limits.sh signoff/prx_compact.limits.toml signoff/prx_compact_east.limits.toml \
	  signoff/prx_compact.design.json signoff/prx_compact_east.design.json || status=1 ; \
	CHECK_DB=$(COMPACT_DIR)/5_final.odb CHECK_FACTS=$(COMPACT_EAST_DIR)/reports/base.facts \
	  $(LAYOUT_RUN) -log $(COMPACT_EAST_DIR)/logs/base_facts.log eco/check_eco.tcl || status=1 ; \
	CHECK_DB=$(COMPACT_EAST_DIR)/5_final.odb CHECK_FACTS=$(COMPACT_EAST_DIR)/reports/eco.facts \
	  BASE_FACTS=$(COMPACT_EAST_DIR)/reports/base.facts CHECK_PIN_TABLE=doc/compact_payload_pins.inc \
	  CHECK_DECAP_LOSS=$(COMPACT_EAST_DECAP_LOSS) \
	  $(LAYOUT_RUN) -log $(COMPACT_EAST_DIR)/logs/check_eco.log eco/check_eco.tcl || status=1 ; \
	CHECK_DB=$(COMPACT_EAST_DIR)/5_final.odb $(COMPACT_EAST_LAYOUT) -log $(COMPACT_EAST_DIR)/logs/clock_check.log \
	  scripts/clock_check.tcl || status=1 ; \
	CHECK_DB=$(COMPACT_EAST_DIR)/5_final.odb MACRO_GATE_TABLE=$(COMPACT_GATE_TABLE) $(LAYOUT_RUN) \
	  -log $(COMPACT_EAST_DIR)/logs/macro_gates.log scripts/macro_gates.tcl || status=1 ; \
	$(MAKE) scan-shift SCAN_NETLIST=$(COMPACT_EAST_DIR)/5_final.v SCAN_DIR=build/checks/scan_prx_compact_east || status=1 ; \
	exit $$status

# the sample column's gaps and their wiring for the specification, from the routed compact
compact-gap-table: $(COMPACT_DIR)/5_final.gds scripts/gap_table.py
	python3 scripts/gap_table.py $(COMPACT_DIR)/5_final.def \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef doc/spec/compact_gaps.inc

# area by kind of cell and utilization after routing of the base and both compact forms, for the run records
layout-figures: $(RESULTS_DIR)/5_final.def $(COMPACT_DIR)/5_final.gds $(COMPACT_EAST_DIR)/5_final.gds scripts/layout_figures.py
	python3 scripts/layout_figures.py --title "Area of the routed base and compact forms" \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS)) \
	  prx=$(RESULTS_DIR)/5_final.def prx_compact=$(COMPACT_DIR)/5_final.def \
	  prx_compact_east=$(COMPACT_EAST_DIR)/5_final.def > build/layout_figures.inc
	mv build/layout_figures.inc runs/layout_figures.inc

# the east pins' table for the interface manual, from the compact's floorplan
compact-pin-table: $(COMPACT_DIR)/1_floorplan.odb scripts/payload_pins.py
	python3 scripts/payload_pins.py --pitch $(COMPACT_EAST_PIN_PITCH) $(COMPACT_DIR)/1_floorplan.def > doc/compact_payload_pins.inc

# Release 1.3's compact, ungated, laid out again from metal revision 1's netlist by the same stages
# in a folder of its own, for the class report and the power before the gates
COMPACT_R13_DIR = build/prx_compact_r13
compact-r13:
	$(MAKE) $(COMPACT_R13_DIR)/5_final.gds COMPACT_DIR=$(COMPACT_R13_DIR) COMPACT_LAYOUT_NETLIST=$(M1_SYNTH_DIR)/prx.v COMPACT_OUTLINE=

# Setup slack at ss by path class of release 1.3's compact and the gated one, placed, on the first
# tree before any repair and after the tree stage, and of the gated one on sign-off's extraction,
# which make signoff-prx_compact leaves in build/signoff; runs/g_classes.inc is written from it
COMPACT_CLASS_DIR = build/classes_compact
COMPACT_CLASS_RUNS = \
  r13_place:$(COMPACT_R13_DIR)/2_place.odb:0: r13_tree:$(COMPACT_R13_DIR)/3_cts_tree.odb:1: \
  r13_cts:$(COMPACT_R13_DIR)/3_cts.odb:1: gated_place:$(COMPACT_DIR)/2_place.odb:0: \
  gated_tree:$(COMPACT_DIR)/3_cts_tree.odb:1: gated_cts:$(COMPACT_DIR)/3_cts.odb:1: \
  gated_final:$(COMPACT_DIR)/5_final.odb:1:$(CLASS_SIGNOFF_DIR)/prx_compact/$(CLASS_SPEF)
compact-classes: scripts/timing_classes.tcl scripts/class_table.py
	mkdir -p $(COMPACT_CLASS_DIR)
	for run in $(COMPACT_CLASS_RUNS) ; do \
	  old_ifs=$$IFS ; IFS=: ; set -- $$run ; IFS=$$old_ifs ; \
	  label=$$1 database=$$2 propagated=$$3 spef=$${4:-} ; \
	  [ -f "$$database" ] || { echo "classes: no $$database" ; exit 1 ; } ; \
	  [ -z "$$spef" ] || [ -f "$$spef" ] || { echo "classes: no $$spef" ; exit 1 ; } ; \
	  env CLASS_DB=$$database CLASS_SDC=constraints/func.sdc CLASS_EAST_SDC=$(ECO_SDC) \
	    CLASS_OUT=$(COMPACT_CLASS_DIR)/$$label.tsv $$([ $$propagated = 1 ] && echo CLASS_PROPAGATED=1) \
	    $${spef:+CLASS_SPEF=$$spef} RESULTS_DIR=$(COMPACT_CLASS_DIR) REPORTS_DIR=$(COMPACT_CLASS_DIR) \
	    $(LAYOUT_RUN) -log $(COMPACT_CLASS_DIR)/$$label.log scripts/timing_classes.tcl > /dev/null || \
	    { tail -5 $(COMPACT_CLASS_DIR)/$$label.log ; exit 1 ; } ; \
	done
	python3 scripts/class_table.py "Setup slack at ss by path class of the compact at 12.5 ns, ns (worst; failing endpoints where any)" \
	  "release 1.3 placed=$(COMPACT_CLASS_DIR)/r13_place.tsv" "release 1.3 first tree=$(COMPACT_CLASS_DIR)/r13_tree.tsv" \
	  "release 1.3 after the tree stage=$(COMPACT_CLASS_DIR)/r13_cts.tsv" "gated placed=$(COMPACT_CLASS_DIR)/gated_place.tsv" \
	  "gated first tree=$(COMPACT_CLASS_DIR)/gated_tree.tsv" "gated after the tree stage=$(COMPACT_CLASS_DIR)/gated_cts.tsv" \
	  "gated, sign-off's extraction=$(COMPACT_CLASS_DIR)/gated_final.tsv" > $(COMPACT_CLASS_DIR)/g_classes.inc
	mv $(COMPACT_CLASS_DIR)/g_classes.inc runs/g_classes.inc

# CI: the compact placed, its floorplan and scan targets, and its early sign-off run
compact-ci-flow: compact-place compact-check-floorplan compact-early
