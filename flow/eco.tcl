# Timing repair on the routed design

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Open the routed design at both corners, timed on its extracted wires
source flow/corners.tcl
read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_2_route.spef
read_spef $out/5_2_route.spef
report_worst_slack -max
report_worst_slack -min

# Repair the last misses, then route again what the repair touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Save
write_db $out/5_3_eco.odb
