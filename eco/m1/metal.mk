# The metal-only ECO of release 1.2 on the spares of the base and the payload-east revision. The
# build no longer includes it: from release 1.7 both metal revisions are laid out in full
# (eco/m1/m1.mk). It runs in make signoff at commit 6c7ed8d (release 1.6).
# Metal revision 1 (release 1.2): the double-discard count and the identifier, on the spares of
# both release 1.1 revisions, in the metal layers alone
M1_DIR = build/m1
M1_SRC = $(M1_DIR)/src
M1_RTL = $(addprefix $(M1_SRC)/,$(RTL_SOURCES))
M1_SYNTH_DIR = $(M1_DIR)/synth
M1_LEVELS = prx_m1 prx_eco_m1
M1_ROUNDS = 4
# A source net whose pins all lose their vias to the router is avoided, and the patch runs again
M1_ATTEMPTS = 3
PYTHON_EXE ?= python3
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
# li1, via3, met4, via4 and met5
M1_HELD_MASKS = 67/20,70/44,71/20,71/44,72/20

M1_START_prx_m1 = $(RESULTS_DIR)
M1_START_prx_eco_m1 = $(ECO_DIR)
M1_SDC_DIR_prx_m1 = constraints
M1_SDC_DIR_prx_eco_m1 = constraints/prx_eco
M1_DIGEST_prx_m1 = eco/m1/prx.digest
M1_DIGEST_prx_eco_m1 = eco/m1/prx_eco.digest

M1_SCRIPTS = eco/m1/changes.tcl eco/m1/patch.tcl eco/m1/route.tcl eco/m1/load.tcl scripts/eco_nets.py \
  scripts/eco_wires.py scripts/layout_digest.py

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

# the patched RTL's netlist, the reference for equivalence
m1-synth: $(M1_SYNTH_DIR)/prx.v
$(M1_SYNTH_DIR)/prx.v: SYNTH_DIR := $(M1_SYNTH_DIR)
$(M1_SYNTH_DIR)/prx.v: $(M1_SRC)/patched constraints/func.sdc tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(M1_SYNTH_DIR)
	$(SYNTH_RUN) $(M1_SYNTH_DIR) $(M1_RTL) > $(M1_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(M1_SYNTH_DIR)/synth.log ; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(M1_SYNTH_DIR)/results.rpt

m1: $(foreach level,$(M1_LEVELS),build/$(level)/5_final.gds)

# $(1) level, $(2) its start's results folder, $(3) the start's committed digest, $(4) constraints
define m1_level
$(1): build/$(1)/5_final.gds

# The start must be the taped-out layout: the stage stops when the rebuilt start's base and held
# layers differ from the digest taken from release 1.1.
build/$(1)/eco/routed.def: $(2)/5_final.odb $(2)/5_final.def $(2)/5_final.v $(3) $(M1_SCRIPTS) $(SRAM_LEFS)
	mkdir -p build/$(1)/eco build/$(1)/logs build/$(1)/reports
	python3 scripts/layout_digest.py check $(2)/5_final.def $(3)
	python3 scripts/eco_nets.py bind $(2)/5_final.v $(LIB_SLOW) build/$(1)/eco/bind.tcl > build/$(1)/logs/eco_bind.log
	: > build/$(1)/eco/avoid.txt
	for attempt in $$$$(seq $(M1_ATTEMPTS)) ; do \
	  ECO_AVOID_NETS="$$$$(cat build/$(1)/eco/avoid.txt)" \
	  ECO_START=$(2)/5_final.odb ECO_BIND=build/$(1)/eco/bind.tcl ECO_EDIT_DEF=build/$(1)/eco/edit.def \
	    ECO_CUTS=build/$(1)/eco/cuts.txt ECO_ROUTE_NETS=build/$(1)/eco/gained.txt ECO_SPARES=build/$(1)/eco/spares.tsv \
	    ECO_USED=build/$(1)/eco/used.tcl $$(LAYOUT_RUN) -log build/$(1)/logs/eco_patch.log eco/m1/patch.tcl > /dev/null || exit 1 ; \
	  grep "^eco" build/$(1)/logs/eco_patch.log ; \
	  python3 scripts/eco_wires.py cut build/$(1)/eco/edit.def build/$(1)/eco/cuts.txt $(TECH_LEF) $(CELL_LEF) \
	    build/$(1)/eco/cut.def > build/$(1)/logs/eco_cut.log || exit 1 ; \
	  : > build/$(1)/eco/exclude.txt ; \
	  routed=0 ; \
	  for round in $$$$(seq $(M1_ROUNDS)) ; do \
	    if ! python3 scripts/eco_wires.py scratch build/$(1)/eco/cut.def build/$(1)/eco/gained.txt $(TECH_LEF) $(CELL_LEF) \
	        build/$(1)/eco/scratch.def build/$(1)/eco/branches.txt build/$(1)/eco/cuts.txt build/$(1)/eco/exclude.txt \
	        2> build/$(1)/logs/eco_scratch.err ; then \
	      cat build/$(1)/logs/eco_scratch.err ; \
	      net=$$$$(sed -n 's/^eco wires: \(.*\): no pin with a via to branch from$$$$/\1/p' build/$(1)/logs/eco_scratch.err) ; \
	      [ -n "$$$$net" ] || exit 1 ; \
	      echo "eco: attempt $$$$attempt: $$$$net is avoided from here on" ; \
	      echo "$$$$net" >> build/$(1)/eco/avoid.txt ; \
	      break ; \
	    fi ; \
	    ECO_SCRATCH_DEF=build/$(1)/eco/scratch.def ECO_ROUTED_SCRATCH_DEF=build/$(1)/eco/routed_scratch.def \
	      REPORTS_DIR=build/$(1)/reports $$(LAYOUT_RUN) -log build/$(1)/logs/eco_route_$$$$round.log eco/m1/route.tcl > /dev/null || exit 1 ; \
	    if python3 scripts/eco_wires.py moved build/$(1)/eco/scratch.def build/$(1)/eco/routed_scratch.def \
	        build/$(1)/eco/branches.txt build/$(1)/eco/exclude.txt ; then routed=1 ; break ; fi ; \
	    if [ $$$$round = $(M1_ROUNDS) ] ; then echo "eco: branches still lose their pin vias" ; exit 1 ; fi ; \
	  done ; \
	  if [ $$$$routed = 1 ] ; then break ; fi ; \
	  if [ $$$$attempt = $(M1_ATTEMPTS) ] ; then echo "eco: every attempt left a net with no pin to branch from" ; exit 1 ; fi ; \
	done
	python3 scripts/eco_wires.py splice build/$(1)/eco/cut.def build/$(1)/eco/routed_scratch.def build/$(1)/eco/gained.txt \
	  build/$(1)/eco/branches.txt build/$(1)/eco/routed.def
	python3 scripts/eco_wires.py verify build/$(1)/eco/cut.def build/$(1)/eco/routed.def build/$(1)/eco/gained.txt \
	  $(TECH_LEF) build/$(1)/eco/nets.tsv

build/$(1)/4_route.odb: build/$(1)/eco/routed.def eco/m1/load.tcl
	ECO_ROUTED_DEF=build/$(1)/eco/routed.def RESULTS_DIR=build/$(1) REPORTS_DIR=build/$(1)/reports \
	  $$(LAYOUT_RUN) -log build/$(1)/logs/4_route.log eco/m1/load.tcl > /dev/null
	grep "Violations left\|violations = " build/$(1)/logs/4_route.log | tail -1

# fill (none is free to add), extraction, timing and the GDS as release 1.1 has them; the reused
# nets proved again on the final netlist, the final wiring checked against the start once more,
# and the masks that differ tabled
build/$(1)/5_final.gds: build/$(1)/4_route.odb flow/finish.tcl
	RESULTS_DIR=build/$(1) REPORTS_DIR=build/$(1)/reports SDC=$(4)/func.sdc SHIFT_SDC=$(4)/shift.sdc \
	  $$(LAYOUT_RUN) -log build/$(1)/logs/5_final.log flow/finish.tcl > /dev/null
	python3 scripts/eco_nets.py prove build/$(1)/5_final.v $(LIB_SLOW) build/$(1)/eco/bind.tcl build/$(1)/eco/used.tcl
	python3 scripts/eco_wires.py verify build/$(1)/eco/cut.def build/$(1)/5_final.def build/$(1)/eco/gained.txt \
	  $(TECH_LEF) build/$(1)/eco/final_nets.tsv
	$(PYTHON_EXE) scripts/mask_diff.py $(2)/5_final.gds build/$(1)/5_final.gds build/$(1)/eco/masks.inc --title $(1) \
	  --held $(M1_HELD_MASKS)

# the clock tree with its new sinks, the scan chains in their new order and the patched RTL
# from reset; every check runs even when an earlier one fails
m1-check-$(1): build/$(1)/5_final.gds $(M1_SRC)/patched
	status=0 ; \
	CHECK_DB=build/$(1)/5_final.odb RESULTS_DIR=build/$(1) REPORTS_DIR=build/$(1)/reports SDC=$(4)/func.sdc \
	  $$(LAYOUT_RUN) -log build/$(1)/logs/clock_check.log scripts/clock_check.tcl || status=1 ; \
	$(MAKE) scan-shift SCAN_NETLIST=build/$(1)/5_final.v SCAN_DIR=build/checks/scan_$(1) || status=1 ; \
	exit $$$$status
endef

$(foreach level,$(M1_LEVELS),$(eval $(call m1_level,$(level),$(M1_START_$(level)),$(M1_DIGEST_$(level)),$(M1_SDC_DIR_$(level)))))

# the patched RTL from reset, once for both levels
m1-check: $(addprefix m1-check-,$(M1_LEVELS)) $(M1_SRC)/patched
	$(MAKE) fourstate RTL_SOURCES="$(M1_RTL)" FOURSTATE_DIR=build/checks/fourstate_m1

# Tables of each metal revision for the run records and the integration notes: the spares used
# and left, the changed nets, the worst slack through them in each mode on sign-off's
# extraction, and the masks that differ from the start. They judge nothing, and run after make
# signoff, which they do not belong to.
M1_TABLE_SIGNOFF_DIR ?= build/signoff
define m1_tables
m1-tables-$(1):
	mkdir -p build/$(1)/tables doc/eco
	for mode in func shift ; do \
	  for corner in ss_100C_1v60 ff_n40C_1v95 ; do \
	    SLACK_NETLIST=build/$(1)/5_final.v SLACK_SPEF=$(M1_TABLE_SIGNOFF_DIR)/$(1)/parasitics/$$$$corner.spef \
	      SLACK_SDC=$(3)/$$$$mode.sdc SLACK_CORNER=$$$$corner SLACK_NETS=build/$(1)/eco/nets.tsv \
	      SLACK_OUT=build/$(1)/tables/$$$${mode}_$$$$corner.tsv \
	      sta -no_splash -exit scripts/eco_slack.tcl > build/$(1)/tables/$$$${mode}_$$$$corner.log 2>&1 || \
	      { tail -5 build/$(1)/tables/$$$${mode}_$$$$corner.log ; exit 1 ; } ; \
	  done ; \
	done
	python3 scripts/eco_tables.py $(1) --start-def $(2)/5_final.def --final-def build/$(1)/5_final.def \
	  --spares build/$(1)/eco/spares.tsv --nets build/$(1)/eco/nets.tsv --masks build/$(1)/eco/masks.inc \
	  $$(foreach mode,func shift,$$(foreach corner,ss_100C_1v60 ff_n40C_1v95,--slack build/$(1)/tables/$$(mode)_$$(corner).tsv)) \
	  --output doc/eco/$(1).inc
endef

$(foreach level,$(M1_LEVELS),$(eval $(call m1_tables,$(level),$(M1_START_$(level)),$(M1_SDC_DIR_$(level)))))

.PHONY: m1-tables $(addprefix m1-tables-,$(M1_LEVELS))
m1-tables: $(addprefix m1-tables-,$(M1_LEVELS))
