# -----------------------------------------------------------------------------
# droute.tcl  Detailed route and antenna repair
# -----------------------------------------------------------------------------

source flow/setup.tcl
set_thread_count $::env(ROUTE_CORES)
read_stage
set ::clock_tree_built 1
read_sdc flow/flow.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

if {![grt::have_routes]} {
    error "droute: no global route in $::env(IN_DB)"
}

# =============================================================================
# Detailed route
# =============================================================================
route_with_antennas droute $::env(DROUTE_ANTENNA_ROUNDS) $::env(DROUTE_END_ITER)

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    puts [format "droute: routed, %-4s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_design_area

write_stage
