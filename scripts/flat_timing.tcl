# Flat timing of the top with its engines

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)

# Read one corner's views and both levels' netlists
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gorai_fftc

# Check the engine count
set engines [get_cells -filter "ref_name == gorai_engine" *]
if {[llength $engines] != 8} {
    puts "Flat: [llength $engines] engine instances, expected 8"
    exit 1
}

# Read the stitched parasitics of both levels and check every driver's wires
read_spef $::env(FLAT_SPEF)
source scripts/parasitic_annotation.tcl
set unannotated [check_parasitic_annotation "Flat parasitics"]

# Read the constraints once the parasitics are in, so that the port budgets
# count from the mean arrival of the built trees. After sign-off, take them
# as the top's run resolved them: the flat netlist holds every engine
# register, and a mean arrival taken over those would move the top's port
# reference into an engine.
if {[info exists ::env(TOP_CONSTRAINTS)]} {
    set_cmd_units -time ns
    read_sdc $::env(TOP_CONSTRAINTS)
    set_cmd_units -time ps
} else {
    if {$::env(CLOCKS) eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC)
    if {$::env(CLOCKS) eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
}

# Derate the SRAMs inside the engines, which have a typical view only
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Report the worst setup and hold ends across both levels
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "Flat: %s %s, %s clocks: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $mode $corner \
    $::env(CLOCKS) $setup $setup_tns $hold $hold_tns]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout}
report_checks -path_delay min
if {$setup < 0 || $hold < 0 || $unannotated > 0} {
    puts "Flat timing of $mode at $corner: FAIL"
    exit 1
}
puts "Flat timing of $mode at $corner: PASS"
