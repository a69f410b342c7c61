# Timing view and abstract of a block

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set corner $::env(CORNER)

# Open the routed block at one corner alone, with no driver on its ports,
# because a second corner or a port driver would leak into every arc
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the corner's timing view, and the abstract once
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
