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

# Give flops far from the clock buffer that drives them a buffer of their
# own beside them, ahead of the repairs. In the engine a leaf cluster
# reached round the bank SRAM to one flop 36 um from its buffer, whose clock
# then rose in 60.7 ps at TT against sign-off's 60.
if {[info exists clock_sink_reach]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far {}
        set sum_x 0
        set sum_y 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || ![regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {
                continue
            }
            set box [[$pin getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_sink_reach * $dbu} {
                lappend far "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {[llength $far]} {
            set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
            insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $far -location $location \
                -buffer_name [$net getName]_far -net_name [$net getName]_far
            puts "ECO: [llength $far] sinks of [$net getName] beyond $clock_sink_reach um get a buffer at $location"
            incr added
        }
    }
    puts "ECO: $added clock buffers for far sinks"
}

# Repair every end but those of the ports whose hold waits for the routed
# wires, to the level's routed hold margin where it names one, then pad
# these ports to the hold margin alone (flow/port_hold.tcl)
if {[info exists routed_hold_ports]} {
    source flow/port_hold.tcl
    port_hold_defer $routed_hold_ports
}
set routed_hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
if {[info exists routed_hold_ports]} {
    port_hold_pad $routed_hold_ports $hold_margin
}

detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Save
write_db $out/5_3_eco.odb
