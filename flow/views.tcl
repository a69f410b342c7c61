# Timing view and abstract of a block

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set corner $::env(CORNER)

# Open the placed block at one corner, with no driver on its ports
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $out/3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the corner's timing view, and the abstract once
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
