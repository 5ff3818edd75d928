# The layout tool's own options and steps, which OpenROAD's commands lack. flow/setup.tcl sources this file where
# CDFA_LAYOUT_HOOKS names it (tools.mk), after its own defaults; the stages use what it sets.

# clock tree: slew at the sinks and along the tree, and a bound on the skew that the tree builder may spend on timing
set cts_args {-max_sink_slew 75 -max_slew 60 -max_skew 30}

# extraction for the stages' own timing reports: the result goes to the timer without a list of couplings
set extract_args {-for_timing}

# detailed route: a limit in seconds, where CDFA_ROUTE_SECONDS gives one
proc route_limit_args {} {
    if {[info exists ::env(CDFA_ROUTE_SECONDS)] && $::env(CDFA_ROUTE_SECONDS) > 0} {
        return [list -droute_time_limit $::env(CDFA_ROUTE_SECONDS)]
    }
    return {}
}

# repair on extracted wires after detailed routing: up to three rounds, each routed and extracted again, a round
# that loses undone
proc repair_after_route {route_args} {
    repair_routed_timing -rounds 3 -hold_margin 3 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args $route_args
}
