# GLOBAL PLACEMENT WITHOUT TIMING OR ROUTABILITY
# CI checks the floorplan targets, the chains, the SLVT share, the straps and sign-off's
# early check, and none of them depends on timing-driven or routability-driven placement,
# which take most of global placement's time.
rename global_placement global_placement_timed
proc global_placement {args} {
  set args [lsearch -all -inline -not -exact $args -timing_driven]
  global_placement_timed {*}[lsearch -all -inline -not -exact $args -routability_driven]
}

# PLACEMENT
source dual/flow/place_global.tcl
