# Floorplan

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Read the kit, the macros and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $out/synth.v
link_design $level
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Apply the router's own settings, which the database keeps for later stages
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Size the outline, place macros and pins
source flow/${level}_floorplan.tcl

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Replace flops by their scan twins
source flow/scan_swap.tcl

# Report and save
report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
