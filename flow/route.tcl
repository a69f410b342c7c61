# Detailed route

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Open the global routes at both corners
source flow/corners.tcl
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the tracks and write what is left of the rule checks
detailed_route -output_drc $out/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Save
write_db $out/5_2_route.odb
