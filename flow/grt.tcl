# Global route

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Open the clock tree at both corners, with port budgets on the built tree
source flow/corners.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists routed_hold_ports]} {
    source flow/port_hold.tcl
    port_hold_defer $routed_hold_ports
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists estimate_rules]} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid, keeping a share of every layer for the detailed router
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed wires and update the routes of what moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion.rpt

# Add diodes where a net breaks an antenna rule
repair_antennas

# Report and save
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $out/5_1_grt_hold.rpt
write_db $out/5_1_grt.odb
