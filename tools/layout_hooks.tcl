# LAYOUT TOOL HOOKS
# The stage scripts in flow/ call these procedures where a step needs a command or an option that only the
# layout tool has. Another tool that reads the flow supplies its own versions.

# CLOCK TREE
# The tree builder spends skew on timing unless bounded, and its slew aims keep the SRAM clock pins well under
# the 0.2 ns that their tables were read at.
proc hook_clock_tree {args} {
  clock_tree_synthesis {*}$args -max_sink_slew 0.15 -max_slew 0.15 -max_skew 0.2
}

# ELECTRICAL REPAIR AT PLACEMENT
# Inputs under case analysis (the scan enable in this mode) are repaired as well, so that their trees exist in
# the shift mode.
proc hook_repair_design {args} {
  repair_design -case_ports {*}$args
}

# ROUTER MARKERS
proc hook_router_markers {report} {
  detailed_route -check_only -output_drc $report
}

# EXTRACTION RULES
# Estimates on global routes then foretell the extraction from the same rules.
proc hook_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# REPAIR ON EXTRACTED WIRES
# Each round extracts with the kit's rules, repairs what fails, routes the changed nets again and keeps the round
# only if it gained. The margins are the stage script's, the limit margin in percent.
proc hook_routed_repair {setup_margin hold_margin limit_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::kit_rules] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] -route_args {-or_seed 1}
}

# LAST ROUTER MARKERS
proc hook_finish_route {} {
  finish_route
}

