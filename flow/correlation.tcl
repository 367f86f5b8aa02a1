source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CORRELATION_STAGE).odb $::env(CORRELATION_STAGE).sdc

# PARASITICS
# The global route's figure is the flow's own estimate on the route guides;
# the routed figure reads the extraction of the final database at both corners.
if {$::env(CORRELATION_STAGE) eq "6_final"} {
  read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst path to each of the worst endpoints at the slow corner.
set out [open $::env(CORRELATION_OUT) w]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $::env(CORRELATION_ENDPOINTS) \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1000] {
  puts $out "[get_full_name [$path_end pin]] [format %.1f [expr {[$path_end slack] * 1e12}]]"
}
close $out
