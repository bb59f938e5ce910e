THREADS ?= 6
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

RTL_SOURCES ?= $(wildcard rtl/*.sv)
RESULTS_DIR ?= build/prx
REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR = $(RESULTS_DIR)/logs
SYNTH_DIR = $(RESULTS_DIR)/synth
SRAM_LIB_DIR = build/flow/lib

CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_TT_1p8V_25C.lib)
SRAM_LEF_DIR = build/flow/lef
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_LEF_DIR)/$(master).lef)

export PDK_ROOT FLOW_HOME SRAM_LIB_DIR SRAM_LEF_DIR RESULTS_DIR REPORTS_DIR SYNTH_DIR THREADS
export LIB_SLOW = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LIBS
export TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export NETLIST = $(SYNTH_DIR)/prx.v

# Every synthesis, layout stage, layout check and sign-off run records its start, end and peak
# memory (its whole process tree's) in JOB_LOG; make job-table tables them by level
JOB_LOG ?= build/jobs.csv
JOB_RECORD = python3 scripts/job_record.py $(JOB_LOG) $@ --

include tools/tools.mk
include tools/sim.mk

FLOW_COMMON = flow/setup.tcl $(LAYOUT_HOOKS) constraints/func.sdc

# the SRAM macros' clock gates (section Speed grade power: Macro clock gates), which the speed
# grade's and the compact's RTL copies both take
SRAM_GATE_PATCH = flow/fast/rtl/prx_sram_gates.patch

.PHONY: handoff-figures unit-benches job-table sram-libs sram-lefs cts route gds check-clock readme-picture synth floorplan place picture check-floorplan equiv early ci-flow clean cases model-test signoff-ci signoff-ci-m1 ci signoff spare-table sram-derate sram-derate-check sram-paths hold-endpoints

# the macro views without their 0.04 ns address slew limit, which no driver meets; the
# constraints hold those pins to a limit of their own
sram-libs: $(SRAM_LIBS)
$(SRAM_LIB_DIR)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# the macro LEFs with an antenna gate area on every input, which the kit's views lack, so
# that the router protects the nets into them
sram-lefs: $(SRAM_LEFS)
$(SRAM_LEF_DIR)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

synth: $(SYNTH_DIR)/prx.v
$(SYNTH_DIR)/prx.v: $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(RTL_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log ; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(SYNTH_DIR)/results.rpt

floorplan: $(RESULTS_DIR)/1_floorplan.odb
$(RESULTS_DIR)/1_floorplan.odb: $(SYNTH_DIR)/prx.v $(SRAM_LEFS) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl
	mkdir -p $(LOG_DIR)
	$(LAYOUT_RUN) -log $(LOG_DIR)/1_floorplan.log flow/floorplan.tcl

place: $(RESULTS_DIR)/2_place.odb
$(RESULTS_DIR)/2_place.odb: $(RESULTS_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl
	mkdir -p $(LOG_DIR)
	$(LAYOUT_RUN) -log $(LOG_DIR)/2_place.log flow/place.tcl

cts: $(RESULTS_DIR)/3_cts.odb
$(RESULTS_DIR)/3_cts.odb: $(RESULTS_DIR)/2_place.odb $(FLOW_COMMON) constraints/shift.sdc flow/cts.tcl
	$(LAYOUT_RUN) -log $(LOG_DIR)/3_cts.log flow/cts.tcl

route: $(RESULTS_DIR)/4_route.odb
$(RESULTS_DIR)/4_route.odb: $(RESULTS_DIR)/3_cts.odb $(FLOW_COMMON) flow/route.tcl flow/routed_repair.tcl flow/routed_timing.tcl flow/decap.tcl flow/payload.tcl
	$(LAYOUT_RUN) -log $(LOG_DIR)/4_route.log flow/route.tcl

gds: $(RESULTS_DIR)/5_final.gds
$(RESULTS_DIR)/5_final.gds: $(RESULTS_DIR)/4_route.odb $(FLOW_COMMON) flow/finish.tcl $(SRAM_LEFS)
	$(LAYOUT_RUN) -log $(LOG_DIR)/5_final.log flow/finish.tcl

check-clock: $(RESULTS_DIR)/5_final.gds scripts/clock_check.tcl
	CHECK_DB=$(RESULTS_DIR)/5_final.odb $(LAYOUT_RUN) -log $(LOG_DIR)/clock_check.log scripts/clock_check.tcl

picture: $(REPORTS_DIR)/2_place.png
$(REPORTS_DIR)/2_place.png: $(RESULTS_DIR)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=2_place openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# the small picture that the README shows, from the stage named by README_STAGE
README_STAGE ?= 2_place
readme-picture: $(RESULTS_DIR)/$(README_STAGE).odb flow/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen STAGE=$(README_STAGE) openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/readme_picture.log 2>&1
	magick $(REPORTS_DIR)/$(README_STAGE).png -resize 640x -strip doc/images/prx_layout.png

check-floorplan: $(RESULTS_DIR)/2_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(RESULTS_DIR)/1_floorplan.odb $(LAYOUT_RUN) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DB=$(RESULTS_DIR)/2_place.odb $(LAYOUT_RUN) -log $(LOG_DIR)/check_place.log scripts/check_floorplan.tcl

equiv: $(RESULTS_DIR)/2_place.odb
	$(EQUIV_RUN) $(SYNTH_DIR)/prx.v $(RESULTS_DIR)/2_place.v $(RTL_SOURCES)

early: $(RESULTS_DIR)/2_place.odb
	signoff run signoff/prx.toml --early $(RESULTS_DIR)/2_place.def

ci-flow: synth floorplan place check-floorplan equiv early

# reference model and cases
cases:
	PYTHONPATH=model python3 -m prx_model.cases

model-test:
	python3 tests/units/model

# bench, coverage and mutants through sign-off; open items stand in signoff/pending
signoff-ci:
	signoff run signoff/prx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# the patched RTL and testbench of metal revision 1, so that the patches cannot rot
signoff-ci-m1: m1-src
	signoff run signoff/prx_m1.toml --only lock,design,bench --out build/signoff/ci_m1

# the control unit's benches, the payload unit's and the reset-domain crossing bench
unit-benches:
	tests/units/control/run.sh

ci: model-test unit-benches estimator-reset sram-derate-check signoff-ci signoff-ci-m1 ci-flow compact-ci-flow fast-ci-flow fast-equiv fourstate scan-shift

# Every level from a clean checkout: both release 1.1 revisions (the base and the payload-east
# revision), their metal revisions, both forms of the compact derivative and both forms of the
# speed grade to GDS, their hand-off views, the project's own checks on each, and the sign-off
# command on each. Make keeps going past a failure, so every check runs and any failure fails the
# target. Each sign-off run records its own figures in runs/signoff.csv as it ends.
#
# Every layout is built first, two at a time: in run T2 the eight took 7 minutes, and a sign-off
# run 21.6 to 30.8 minutes. The sign-off runs then go SIGNOFF_PARALLEL at a time, longest first,
# each starting as soon as one ends, while views and checks run one at a time beside them. One
# sign-off run peaked at 17.5 to 23.7 GB and two at once at 36.3 GB of the machine's 47 GB in T2;
# three at once took 46 GB in run R8, where the kernel ended one.
SIGNOFF_CORES ?= 5
SIGNOFF_PARALLEL ?= 2
SIGNOFF_LAYOUT_JOBS ?= 2
SIGNOFF_LEVELS = prx_m1 prx_eco_m1 prx prx_eco prx_fast prx_fast_east prx_compact prx_compact_east
SIGNOFF_CHECKS = unit-benches estimator-reset sram-derate-check check-clock check-floorplan fourstate scan-shift-final eco-check m1-check compact-check compact-east-check \
  fast-check fast-east-check
SIGNOFF_RUN = $(JOB_RECORD) signoff run -j $(SIGNOFF_CORES) --record

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix signoff-views-,$(SIGNOFF_LEVELS)) scan-shift-final signoff-layouts

signoff:
	mkdir -p build/signoff
	$(MAKE) -k -j $(SIGNOFF_LAYOUT_JOBS) signoff-layouts ; \
	status=$$? ; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-,$(SIGNOFF_LEVELS)) & \
	runs=$$! ; \
	$(MAKE) -k $(addprefix signoff-views-,$(SIGNOFF_LEVELS)) $(SIGNOFF_CHECKS) || status=1 ; \
	wait $$runs || status=1 ; \
	tail -n 4 $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).log) ; \
	exit $$status

# $(1) level, $(2) its final GDS, $(3) its command line's settings; the views wait for the layout
define signoff_level
signoff-views-$(1): $(2)
	$(MAKE) views-$(1)

signoff-$(1): $(2)
	mkdir -p build/signoff
	$$(SIGNOFF_RUN) signoff/$(1).toml $(3) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1 ; \
	status=$$$$? ; tail -n 2 build/signoff/$(1).log ; exit $$$$status
endef
# the final stage writes the database, DEF and netlist beside the GDS, which the later levels start from
$(RESULTS_DIR)/5_final.odb $(RESULTS_DIR)/5_final.def $(RESULTS_DIR)/5_final.v: $(RESULTS_DIR)/5_final.gds
	test -f $@

scan-shift-final: $(RESULTS_DIR)/5_final.gds
	$(MAKE) scan-shift SCAN_NETLIST=$(RESULTS_DIR)/5_final.v SCAN_DIR=build/checks/scan_final

# every level's hand-off figures from a finished make signoff, tabled for the integration notes;
# FIGURES_RUN names the run whose build this is, and FIGURES_LEVELS may take levels from other
# runs' build folders (LEVEL=FOLDER ...)
FIGURES_RUN ?= unnamed
FIGURES_LEVELS ?=
handoff-figures: scripts/handoff_figures.py
	python3 scripts/handoff_figures.py "$(FIGURES_RUN)" build $(FIGURES_LEVELS) > build/handoff_figures.inc
	mv build/handoff_figures.inc doc/handoff_figures.inc

# the spare groups of the final layout, tabled for the integration notes
spare-table: $(RESULTS_DIR)/5_final.def scripts/spare_table.py
	python3 scripts/spare_table.py $< $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef doc/spare_groups.inc

# the SRAM macros' corner derates and their clock pins' hold margin, from the kit's Liberty views,
# with the margin compared with each revision's SDC
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/prx_eco/func.sdc constraints/prx_eco/shift.sdc \
  constraints/prx_fast/func.sdc constraints/prx_fast/shift.sdc constraints/prx_fast_east/func.sdc \
  constraints/prx_fast_east/shift.sdc
sram-derate: scripts/sram_derate.py $(SDC_FILES)
	python3 scripts/sram_derate.py doc/spec/sram_derate.inc $(SDC_FILES)

# the committed table against the kit's views, and every SDC's hold margin on the macros' clock
# pins against the one derived there
sram-derate-check:
	mkdir -p build/checks
	python3 scripts/sram_derate.py build/checks/sram_derate.inc $(SDC_FILES) > build/checks/sram_derate.log
	cmp build/checks/sram_derate.inc doc/spec/sram_derate.inc

# Worst read and input path of every macro at ss and ff, on sign-off's extraction of each revision
# and with its own SDC, tabled for the run records. Sign-off times every macro path; this judges
# none, and runs after make signoff, which it does not belong to.
SRAM_PATHS_DIR = build/checks/sram_paths
# level, results folder and constraints folder of each level with a layout of its own
SRAM_PATHS_LEVELS = prx:$(RESULTS_DIR):constraints prx_eco:$(ECO_DIR):constraints/prx_eco \
  prx_compact:$(COMPACT_DIR):constraints prx_compact_east:$(COMPACT_EAST_DIR):constraints/prx_eco \
  prx_fast:$(FAST_DIR):constraints/prx_fast prx_fast_east:$(FAST_EAST_DIR):constraints/prx_fast_east
sram-paths:
	mkdir -p $(SRAM_PATHS_DIR)
	for entry in $(SRAM_PATHS_LEVELS) ; do \
	  level=$${entry%%:*} ; rest=$${entry#*:} ; results=$${rest%%:*} ; sdc=$${rest#*:}/func.sdc ; \
	  for corner in ss_100C_1v60 ff_n40C_1v95 ; do \
	    PATHS_NETLIST=$$results/5_final.v PATHS_SPEF=build/signoff/$$level/parasitics/$$corner.spef PATHS_SDC=$$sdc \
	      PATHS_CORNER=$$corner PATHS_OUT=$(SRAM_PATHS_DIR)/$${level}_$$corner.tsv \
	      sta -no_splash -exit scripts/sram_paths.tcl > $(SRAM_PATHS_DIR)/$${level}_$$corner.log 2>&1 || \
	      { tail -5 $(SRAM_PATHS_DIR)/$${level}_$$corner.log ; exit 1 ; } ; \
	  done ; \
	done
	python3 scripts/sram_paths.py $(SRAM_PATHS_DIR)/sram_paths.inc \
	  $(foreach entry,$(SRAM_PATHS_LEVELS),$(word 1,$(subst :, ,$(entry))) \
	  $(SRAM_PATHS_DIR)/$(word 1,$(subst :, ,$(entry)))_ss_100C_1v60.tsv $(SRAM_PATHS_DIR)/$(word 1,$(subst :, ,$(entry)))_ff_n40C_1v95.tsv)

# Every hold, removal and output-hold endpoint of each revision at ff in both modes, on sign-off's
# extraction and with the revision's SDC, listed for the run records; scripts/hold_endpoints.py
# compares two such lists.
HOLD_ENDPOINTS_DIR = build/checks/hold_endpoints
HOLD_SIGNOFF_DIR ?= build/signoff
hold-endpoints:
	mkdir -p $(HOLD_ENDPOINTS_DIR)
	for revision in prx prx_eco ; do \
	  netlist=$$([ $$revision = prx ] && echo $(RESULTS_DIR) || echo $(ECO_DIR))/5_final.v ; \
	  sdc_dir=$$([ $$revision = prx ] && echo constraints || echo constraints/prx_eco) ; \
	  for mode in func shift ; do \
	    ENDPOINTS_NETLIST=$$netlist ENDPOINTS_SPEF=$(HOLD_SIGNOFF_DIR)/$$revision/parasitics/ff_n40C_1v95.spef \
	      ENDPOINTS_SDC=$$sdc_dir/$$mode.sdc ENDPOINTS_CORNER=ff_n40C_1v95 \
	      ENDPOINTS_OUT=$(HOLD_ENDPOINTS_DIR)/$${revision}_$$mode.tsv \
	      sta -no_splash -exit scripts/hold_endpoints.tcl > $(HOLD_ENDPOINTS_DIR)/$${revision}_$$mode.log 2>&1 || \
	      { tail -5 $(HOLD_ENDPOINTS_DIR)/$${revision}_$$mode.log ; exit 1 ; } ; \
	  done ; \
	done

# each level's jobs from the job log, for the run records
job-table: scripts/job_table.py
	python3 scripts/job_table.py $(JOB_LOG)

clean:
	rm -rf $(RESULTS_DIR) $(SRAM_LIB_DIR)

REVISIONS = prx prx_eco prx_m1 prx_eco_m1 prx_compact prx_compact_east prx_fast prx_fast_east
VIEWS_RESULTS_prx_m1 = build/prx_m1
VIEWS_SDC_DIR_prx_m1 = constraints
VIEWS_RESULTS_prx_eco_m1 = build/prx_eco_m1
VIEWS_SDC_DIR_prx_eco_m1 = constraints/prx_eco
VIEWS_RESULTS_prx_compact = build/prx_compact
VIEWS_SDC_DIR_prx_compact = constraints
VIEWS_RESULTS_prx_compact_east = build/prx_compact_east
VIEWS_SDC_DIR_prx_compact_east = constraints/prx_eco
VIEWS_RESULTS_prx_fast = build/prx_fast
VIEWS_SDC_DIR_prx_fast = constraints/prx_fast
VIEWS_RESULTS_prx_fast_east = build/prx_fast_east
VIEWS_SDC_DIR_prx_fast_east = constraints/prx_fast_east
include flow/views.mk
include eco/eco.mk
include eco/m1/m1.mk
include flow/compact/compact.mk
include flow/fast/fast.mk

# each level's sign-off, once every include has set its folders
SIGNOFF_LAYOUTS = $(RESULTS_DIR)/5_final.gds $(ECO_DIR)/5_final.gds build/prx_m1/5_final.gds build/prx_eco_m1/5_final.gds \
  $(COMPACT_DIR)/5_final.gds $(COMPACT_EAST_DIR)/5_final.gds $(FAST_DIR)/5_final.gds $(FAST_EAST_DIR)/5_final.gds
signoff-layouts: $(SIGNOFF_LAYOUTS) $(M1_SYNTH_DIR)/prx.v

# the metal revisions' sign-off compares their layouts with metal revision 1's netlist
signoff-prx_m1 signoff-prx_eco_m1: $(M1_SYNTH_DIR)/prx.v
$(eval $(call signoff_level,prx,$(RESULTS_DIR)/5_final.gds,-D results=$(RESULTS_DIR)))
$(eval $(call signoff_level,prx_eco,$(ECO_DIR)/5_final.gds,-D base=$(BASE_DIR) -D results=$(ECO_DIR)))
$(eval $(call signoff_level,prx_m1,build/prx_m1/5_final.gds,-D results=build/prx_m1))
$(eval $(call signoff_level,prx_eco_m1,build/prx_eco_m1/5_final.gds,-D base=build/prx_m1 -D results=build/prx_eco_m1))
$(eval $(call signoff_level,prx_compact,$(COMPACT_DIR)/5_final.gds,-D results=$(COMPACT_DIR)))
$(eval $(call signoff_level,prx_compact_east,$(COMPACT_EAST_DIR)/5_final.gds,-D base=$(COMPACT_DIR) -D results=$(COMPACT_EAST_DIR)))
$(eval $(call signoff_level,prx_fast,$(FAST_DIR)/5_final.gds,-D results=$(FAST_DIR)))
$(eval $(call signoff_level,prx_fast_east,$(FAST_EAST_DIR)/5_final.gds,-D base=$(FAST_DIR) -D results=$(FAST_EAST_DIR)))
