# Power grid

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Open the floorplan
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $out/1_floorplan.odb

# Build the level's grid
source flow/${level}_pdn.tcl
pdngen

# Check that every supply reaches its pins, then save
foreach net [dict keys $supplies] {
    check_power_grid -net $net
}
write_db $out/2_pdn.odb
write_def $out/2_pdn.def
