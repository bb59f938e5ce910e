# synthesis
SYNTH_RUN = $(JOB_RECORD) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# layout, also for the project's own layout checks; the layout scripts take the tool's own forms of some steps from LAYOUT_HOOKS
export LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT_RUN = $(JOB_RECORD) laypnr -no_splash -exit -threads $(THREADS)

# equivalence of the netlist against the RTL
EQUIV_RUN = tools/equiv.sh

# each patched unit of the speed grade against the reference RTL, register by register
UNIT_EQUIV_RUN = tools/unit_equiv.sh
