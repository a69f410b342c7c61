# Floorplan

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
} else {
    source flow/${level}_settings.tcl
}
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

# Stop when the netlist no longer fits the frozen core, counting every flop
# at its scan twin's size, the taps and the macros as the floorplan check does
if {[info exists utilization]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_size [list [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    set used [expr {$area / [lindex $core_size 0] / [lindex $core_size 1]}]
    set limit [expr {$utilization + $utilization_tolerance}]
    puts [format "Floorplan: %.1f um2 of cells, taps and macros, utilization %.1f%% of the frozen core, at most %.1f%%" \
        $area [expr {100 * $used}] [expr {100 * $limit}]]
    if {$used > $limit} {
        puts [format "Floorplan: FAIL, the netlist no longer fits the frozen core of %.3f x %.3f um at %.1f%%" \
            {*}$core_size [expr {100 * $limit}]]
        exit 1
    }
}

# Report and save
report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
