# Crosstalk terms of the layout tool's timer

# Time by the cell tables and wires alone, with or without the delay that
# switching neighbours add. The tool's fitted terms (share, stacks, floors,
# kicks), which have no basis in the wires, stay off in both, and inputs that
# carry one signal are timed one by one as sign-off's timer does, so that the
# quiet run reproduces sign-off and the difference is the crosstalk alone.
proc crosstalk_terms {on} {
  set_joint_inputs 0
  set_signoff_aim
  set_signoff_parts -fitted_terms 0 -crosstalk_terms [expr {$on ? 1 : 0}]
}

# List the couplings of nets, for the record of the worst victims
proc crosstalk_couplings {nets} {
  report_net_couplings -digits 4 $nets
}

# Even out a routed clock tree by laypnr's own tree repair, judged on the
# timing that the session reads; the signal-integrity ECO's clock step
proc even_out_clock_tree {judge rounds route_args extract_args} {
  repair_clock_tree -judge_by $judge -rounds $rounds -route_args $route_args -extract_args $extract_args
}
