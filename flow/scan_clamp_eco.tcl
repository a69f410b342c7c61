# Scan output clamps on the routed top

set level $::env(LEVEL)
set source_dir $::env(BUILD_DIR)
set out $::env(ECO_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Open the released routed design at both corners
source flow/corners.tcl
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
puts "ECO: start with $start_cells cells and $start_nets nets"

# The chains' scan outputs, and the buffered scan_mode input that enables
# the clamps. The scan_mode port drives one input buffer.
set chain_ports {32 33 34 35 36 37}
set clamp_master [$db findMaster AND2x2_ASAP7_75t_R]
set mode_port_net [[$block findBTerm scan_mode] getNet]
set mode_net $mode_port_net
foreach pin [$mode_port_net getITerms] {
    if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set mode_net [[[$pin getInst] findITerm Y] getNet]
    }
}
puts "ECO: clamps enabled from net [$mode_net getName]"

# Return the fill cells that cover exactly width from the first item of a
# row's cell list on, or an empty list where a logic cell or a gap comes first
proc fill_run {items width} {
    set run {}
    set next [lindex $items 0 0]
    set end [expr {$next + $width}]
    foreach item $items {
        lassign $item start inst
        if {$start != $next || ![string match FILLER_* [$inst getName]]} {
            return {}
        }
        lappend run $inst
        set next [[$inst getBBox] xMax]
        if {$next >= $end} {
            break
        }
    }
    if {$next != $end} {
        return {}
    }
    return $run
}

# Collect the cells of the rows within reach of the scan output ports, in
# x order. Each clamp takes the place of fill cells that together are
# exactly its width, as close to its port as such a run lies.
set reach 40000
set clamp_width [$clamp_master getWidth]
set port_box [[$block findBTerm "scan_out\[32\]"] getBBox]
set rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$port_box yMin]) <= $reach} {
        lappend rows $row
    }
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach row $rows {
        if {[[$row getBBox] yMin] == $y} {
            dict lappend row_cells $y [list $x $inst]
        }
    }
}
foreach y [dict keys $row_cells] {
    dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
}

# Open a session of edits whose routes are updated at its end
global_route -start_incremental

# Put a clamp in front of each scan output port
set touched {}
set removed 0
foreach index $chain_ports {
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

    # Find the closest run of fill that fits the clamp exactly
    set best {}
    set best_distance {}
    dict for {y cells} $row_cells {
        set position 0
        foreach item $cells {
            lassign $item x inst
            set distance [expr {abs($x + $clamp_width / 2 - $port_x) + abs($y - $port_y)}]
            if {$distance < $reach && ($best_distance eq {} || $distance < $best_distance)} {
                set run [fill_run [lrange $cells $position [expr {$position + 12}]] $clamp_width]
                if {[llength $run] > 0} {
                    set best [list $x $y [[lindex $run 0] getOrient] $run]
                    set best_distance $distance
                }
            }
            incr position
        }
    }
    if {$best eq {}} {
        error "ECO: no fill run of [expr {$clamp_width / 1000.0}] um near scan_out\[$index\]"
    }
    lassign $best x y orient run

    # Take out the fill and keep the row's cell list current
    set names {}
    foreach inst $run {
        lappend names [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
    }
    set kept {}
    foreach item [dict get $row_cells $y] {
        if {[lindex $item 1] ni $run} {
            lappend kept $item
        }
    }
    dict set row_cells $y $kept

    # Move the port buffer's output onto a new net into the clamp, which
    # then drives the port's own net
    set driver {}
    foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    set chain_net [odb::dbNet_create $block "scan_chain_out_$index"]
    $driver disconnect
    $driver connect $chain_net
    set clamp [odb::dbInst_create $block $clamp_master "scan_out_clamp_$index"]
    [$clamp findITerm A] connect $chain_net
    [$clamp findITerm B] connect $mode_net
    [$clamp findITerm Y] connect $port_net
    $clamp setOrient $orient
    $clamp setLocation $x $y
    $clamp setPlacementStatus PLACED
    lappend touched $port_net $chain_net
    puts [format "ECO: scan_out\[%d\] clamp at (%.3f, %.3f) um, %.1f um from the port, in place of %s" \
        $index [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_distance / 1000.0}] [join $names " "]]
}
lappend touched $mode_net

# Join the clamps' supply pins to the always-on rails
foreach index $chain_ports {
    set clamp [$block findInst "scan_out_clamp_$index"]
    foreach pin [$clamp getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            $pin connect [$block findNet [[$pin getMTerm] getName]]
        }
    }
    set_dont_touch [get_cells scan_out_clamp_$index]
}
check_placement -verbose

# Route the touched nets again, the rest of the wiring as it was
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/scan_clamp_drc.rpt -droute_end_iter 64 -verbose 1

# Stop on any violation that the router leaves, then fill what is left
if {[file size $out/scan_clamp_drc.rpt] > 0} {
    error "ECO: the router left violations, see $out/scan_clamp_drc.rpt"
}
filler_placement $fill_cells
check_placement -verbose
puts "ECO: [expr {[llength [$block getInsts]] - $start_cells + $removed}] cells added, $removed fill cells removed"

# Save the database, its DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Time on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins scan_out_clamp_*/Y] -format full_clock_expanded > $out/scan_clamp_setup.rpt
report_checks -path_delay min -through [get_pins scan_out_clamp_*/Y] -corner fast > $out/scan_clamp_hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $out/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_final_drv.rpt
