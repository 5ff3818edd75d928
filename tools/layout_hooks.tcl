# the layout tool's own options and steps, sourced by flow/setup.tcl

# clock tree bounds
set cts_args {-max_sink_slew 75 -max_slew 60 -max_skew 30}

# extraction for the stages' timing reports
set extract_args {-for_timing}

# detailed route time limit
proc route_limit_args {} {
    if {[info exists ::env(CDFA_ROUTE_SECONDS)] && $::env(CDFA_ROUTE_SECONDS) > 0} {
        return [list -droute_time_limit $::env(CDFA_ROUTE_SECONDS)]
    }
    return {}
}

# Each round of repair on extracted wires routes and extracts again, and a round that loses is undone.
proc repair_after_route {route_args} {
    repair_routed_timing -rounds 3 -hold_margin 3 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args $route_args
}
