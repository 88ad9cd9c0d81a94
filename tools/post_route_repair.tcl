# Post-route repair in the router's own command, sourced by flow/post_route.tcl

repair_routed_timing \
    -setup_margin 5 \
    -hold_margin 5 \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args {-droute_time_limit 1800}
