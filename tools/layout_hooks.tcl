# laypnr's own forms of the steps that flow/setup.tcl defines in OpenROAD's, read by every layout
# script through LAYOUT_HOOKS (tools/tools.mk)

# the extraction goes to the timer directly, without a SPEF file between them
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# a timing repair that keeps every cone of logic (sign-off's frozen item on the east forms)
proc keep_logic_options {} {
  return -skip_remap
}

# the setup repair on routed wires keeps every cone of logic and moves no cell that it does not
# change
proc routed_setup_options {} {
  return {-skip_remap -skip_cell_moves}
}

# the setup repair on routed wires (flow/routed_timing.tcl) by laypnr's own command, which
# extracts, repairs, routes and extracts again in rounds and takes back a round that loses; no
# hold repair, since hold is met where this runs and its padding would change cells off the
# failing paths
proc tool_routed_setup_repair {margin rules route_options} {
  repair_routed_timing -setup_margin $margin -skip_hold -extract_args [list -ext_model_file $rules] \
    -repair_args [concat [routed_setup_options] -skip_last_gasp] -route_args $route_options
}
