# Commands of the router's own that the layout stages reach by the project's proc names.

# Repair on extracted wires, with the touched nets routed again. The repair extracts for itself with one
# rules file for every scene, so setup and the limits are repaired on the slow corner's rules and hold on
# the fast corner's.
proc repair_hold_on_routes {hold_margin slow_rules fast_rules time_limit} {
  repair_routed_timing -skip_hold -extract_args [list -ext_model_file $slow_rules] \
    -route_args [list -droute_time_limit $time_limit]
  repair_routed_timing -skip_design -hold_margin $hold_margin -extract_args [list -ext_model_file $fast_rules] \
    -route_args [list -droute_time_limit $time_limit]
}

# Setup and hold repair on extracted wires, with the touched nets routed again. Cells marked do-not-touch
# keep their masters.
proc repair_on_routes {setup_margin hold_margin slow_rules fast_rules time_limit} {
  repair_routed_timing -skip_hold -setup_margin $setup_margin -extract_args [list -ext_model_file $slow_rules] \
    -route_args [list -droute_time_limit $time_limit]
  repair_routed_timing -skip_design -hold_margin $hold_margin -extract_args [list -ext_model_file $fast_rules] \
    -route_args [list -droute_time_limit $time_limit]
}

# Opens, shorts and dangling wires in the routed database; returns their count.
proc wiring_faults {} {
  return [check_wiring]
}

# The functional ECO: the routed design takes on the new netlist's connections at its registers, blocks
# and ports, keeps every cell that still serves and removes the rest. New cells are placed near their
# pins but not legally. Returns the number of nets whose pins changed.
proc take_new_netlist {file} {
  return [update_netlist $file]
}
