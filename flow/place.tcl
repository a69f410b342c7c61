# Placement

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Open the grid
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $out/2_pdn.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port, so that the outside sees one known cell strong enough
# for the long wires from the pin edge to the bank SRAM. The port buffers
# skip an output whose driver is kept from repair, such as a clamp, so the
# kept cells are released for this step alone.
set kept [lsearch -all -inline -not -exact [lmap inst [[ord::get_db_block] getInsts] {
    expr {[$inst isDoNotTouch] ? $inst : ""}
}] {}]
foreach inst $kept {
    $inst setDoNotTouch 0
}
buffer_ports -buffer_cell $port_buffer
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "Place: ports buffered, [llength $kept] kept cells released for it"

# Place once to learn where the flops sit
global_placement -timing_driven -density $place_density -skip_io

# Stitch the chains by location, bring the scan ports to their chains' ends
# within their edges, and place again with them
source flow/scan_stitch.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
global_placement -timing_driven -incremental -density $place_density -skip_io

# Buffer long and heavy nets, scan_en among them, then repair setup on ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Spread the spare cells over the rows, near the logic that they can serve
source flow/spares.tcl
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $out/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/3_place_drv.rpt

# Save the placed design and its netlist
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
