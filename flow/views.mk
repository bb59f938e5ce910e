REVISIONS ?= prx prx_eco
VIEWS_DIR ?= build/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift

# each revision's results folder and constraints folder
VIEWS_RESULTS_prx ?= $(RESULTS_DIR)
VIEWS_SDC_DIR_prx ?= constraints
VIEWS_RESULTS_prx_eco ?= build/prx_eco
VIEWS_SDC_DIR_prx_eco ?= constraints/prx_eco

VIEWS_GOAL := $(.DEFAULT_GOAL)

.PHONY: views $(foreach revision,$(REVISIONS),views-$(revision))

views: $(foreach revision,$(REVISIONS),views-$(revision))

# $(1) revision, $(2) its views folder, $(3) its results folder by absolute path, which no rule
# of the Makefile's stages matches, so that make never rebuilds a final database, $(4) its
# constraints folder
define views_of_revision
views-$(1): $(2)/check.rpt $(2)/README

$(3)/5_final.odb $(3)/5_final.def $(3)/5_final.gds $(4)/func.sdc $(4)/shift.sdc:
	@echo "views: $(1) has no $$@: build the revision, or name its folders in VIEWS_RESULTS_$(1) and VIEWS_SDC_DIR_$(1)" ; exit 1

$(2)/$(1).gds: $(3)/5_final.gds
	mkdir -p $(2)
	cp $$< $$@

$(2)/$(1).lef $(2)/$(1).v $(2)/$(1)_pwr.v &: $(3)/5_final.odb flow/views.tcl
	mkdir -p $(2)/logs
	VIEWS_STEP=abstract VIEWS_DB=$(3)/5_final.odb VIEWS_OUT=$(2) VIEWS_NAME=$(1) \
	  $$(LAYOUT_RUN) -log $(2)/logs/abstract.log flow/views.tcl > /dev/null || \
	  (tail -20 $(2)/logs/abstract.log ; exit 1)

# the functional mode for the timing models, without the lines that drive the inputs with a
# slow-corner cell, which write_timing_model would count into every arc at every corner
$(2)/work/func_views.sdc: $(4)/func.sdc
	mkdir -p $(2)/work
	awk '/^[ \t]*set_driving_cell/ { if (/\\$$$$/) { print "views: continued set_driving_cell in $$<" > "/dev/stderr" ; exit 1 } next } { print }' $$< > $$@.tmp
	! grep -q set_driving_cell $$@.tmp
	mv $$@.tmp $$@

$(2)/check.rpt: $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(2)/$(1)_$(mode).sdc) $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v \
  $(2)/$(1)_pwr.v scripts/check_views.tcl scripts/check_views.sh
	VIEWS_DIR=$(2) VIEWS_NAME=$(1) VIEWS_FROM=$(3) scripts/check_views.sh > $$@.tmp || \
	  (cat $$@.tmp ; exit 1)
	mv $$@.tmp $$@
	cat $$@

# what each view is and rests on, beside the views
$(2)/README: $(3)/5_final.odb $(4)/func.sdc flow/views.mk
	mkdir -p $(2)
	grep -q '^set_timing_derate.*sky130_sram' $(4)/func.sdc
	grep -q '^set_clock_uncertainty -hold .*sram_clock_pins' $(4)/func.sdc
	{ echo "Hand-off views of the revision $(1), built by make views from $(3)/5_final.odb" ; \
	  echo "of $$$$(date -r $(3)/5_final.odb '+%F %T'), with the repository at $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- flow/views.mk flow/views.tcl flow/views_spef.tcl scripts/check_views.tcl scripts/check_views.sh $(4) || echo ' and changes to the views scripts or constraints')." ; \
	  echo "The SRAM macros have a typical view only (TT_1p8V_25C), which stands for them at every" ; \
	  echo "corner scaled by the derate of $(4)/func.sdc below, and with the hold margin on their" ; \
	  echo "clock pins below in place of a derate on their hold checks: the timing models and all" ; \
	  echo "timing through the macros are an estimate." ; \
	  grep '^set_timing_derate.*sky130_sram\|^set_clock_uncertainty -\(setup\|hold\) .*sram_clock_pins' $(4)/func.sdc | sed 's/^/  /' ; \
	  echo ; \
	  echo "$(1).gds  the final GDS, a copy of 5_final.gds" ; \
	  echo "$(1).lef  the abstract: signal pins on met1 to met4, supplies VDD and VSS on met5; every layer" ; \
	  echo "  below met5 closed except along the edges and over the process monitor's keep-out" ; \
	  echo "$(1)_CORNER.lib  timing models of the functional mode, one session a corner, from" ; \
	  echo "  $(4)/func.sdc without set_driving_cell (work/func_views.sdc), on that corner's SPEF" ; \
	  echo "$(1).v  the netlist without supply pins, less the cells without a signal pin (fill, taps, decaps)" ; \
	  echo "$(1)_pwr.v  the netlist with supply pins, every cell" ; \
	  echo "$(1)_CORNER.spef  parasitics extracted by OpenROAD's OpenRCX from $(3)/5_final.def:" ; \
	  echo "  ss_100C_1v60 with sky130A's rules.openrcx.sky130A.max.calibre, tt_025C_1v80 with its" ; \
	  echo "  nom.calibre, ff_n40C_1v95 with its min.calibre, and every cut at the resistance of sky130A's" ; \
	  echo "  nominal technology LEF" ; \
	  echo "$(1)_func.sdc, $(1)_shift.sdc  each mode's constraints from $(4), clocks propagated, port" ; \
	  echo "  delays referenced to the register nearest the mean clock arrival at all three corners" ; \
	  echo "check.rpt  the views read back in openroad and sta (scripts/check_views.tcl)" ; \
	} > $$@
endef

# $(1) revision, $(2) views folder, $(3) results folder, $(4) corner
define views_of_corner
# OpenRCX extracts as sign-off does, from the DEF, because the layout tool's own extraction
# reads several percent more wire capacitance with the same rules
$(2)/$(1)_$(4).spef: $(3)/5_final.def flow/views_spef.tcl $(SRAM_LEFS)
	mkdir -p $(2)/logs
	VIEWS_CORNER=$(4) VIEWS_DEF=$(3)/5_final.def VIEWS_SPEF=$$@ \
	  openroad -no_splash -exit -threads $(THREADS) -log $(2)/logs/spef_$(4).log flow/views_spef.tcl > /dev/null || \
	  (tail -20 $(2)/logs/spef_$(4).log ; exit 1)

$(2)/$(1)_$(4).lib: $(3)/5_final.odb $(2)/$(1)_$(4).spef $(2)/work/func_views.sdc flow/views.tcl $(SRAM_LIBS)
	VIEWS_STEP=corner VIEWS_CORNER=$(4) VIEWS_SDC=$(2)/work/func_views.sdc VIEWS_DB=$(3)/5_final.odb \
	  VIEWS_OUT=$(2) VIEWS_NAME=$(1) $$(LAYOUT_RUN) -log $(2)/logs/$(4).log flow/views.tcl > /dev/null || \
	  (tail -20 $(2)/logs/$(4).log ; exit 1)
	sed -i '0,/^  comment : "";/s//  comment : "$(1) at $(4), functional mode; the SRAM macros have a typical view only (TT_1p8V_25C), which stands for them at every corner scaled by the macro derate of the SDC, with the SDC hold margin on their clock pins, so arcs through them are an estimate";/' $(2)/$(1)_$(4).lib
	grep -q 'are an estimate' $(2)/$(1)_$(4).lib
endef

# $(1) revision, $(2) views folder, $(3) results folder, $(4) constraints folder, $(5) mode
define views_of_mode
$(2)/$(1)_$(5).sdc: $(4)/$(5).sdc $(3)/5_final.odb flow/views.tcl $(SRAM_LIBS) \
  $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).spef)
	VIEWS_STEP=sdc VIEWS_MODE=$(5) VIEWS_SDC=$(4)/$(5).sdc VIEWS_DB=$(3)/5_final.odb \
	  VIEWS_OUT=$(2) VIEWS_NAME=$(1) $$(LAYOUT_RUN) -log $(2)/logs/$(5).log flow/views.tcl > /dev/null || \
	  (tail -20 $(2)/logs/$(5).log ; exit 1)
endef

$(foreach revision,$(REVISIONS),$(eval $(call views_of_revision,$(revision),$(VIEWS_DIR)/$(revision),$(abspath $(VIEWS_RESULTS_$(revision))),$(VIEWS_SDC_DIR_$(revision)))))
$(foreach revision,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_of_corner,$(revision),$(VIEWS_DIR)/$(revision),$(abspath $(VIEWS_RESULTS_$(revision))),$(corner)))))
$(foreach revision,$(REVISIONS),$(foreach mode,$(VIEW_MODES),$(eval $(call views_of_mode,$(revision),$(VIEWS_DIR)/$(revision),$(abspath $(VIEWS_RESULTS_$(revision))),$(VIEWS_SDC_DIR_$(revision)),$(mode)))))

# included anywhere, this file leaves the Makefile's default target as it was
.DEFAULT_GOAL := $(VIEWS_GOAL)
