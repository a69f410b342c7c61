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

# Return the fill cells that cover at least width from the first item of a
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
            return $run
        }
    }
    return {}
}

# Collect the cells of the rows within reach of the scan output ports, in
# x order
set reach 40000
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

# Place a new cell at the start of the closest run of fill that covers its
# width, and remove that fill. What the cell leaves of the run is filled
# again at the end.
proc place_in_fill {inst x_target y_target} {
    global row_cells reach removed
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance {}
    dict for {y cells} $row_cells {
        set position 0
        foreach item $cells {
            lassign $item x fill
            set distance [expr {abs($x + $width / 2 - $x_target) + abs($y - $y_target)}]
            if {$distance < $reach && ($best_distance eq {} || $distance < $best_distance)} {
                set run [fill_run [lrange $cells $position [expr {$position + 12}]] $width]
                if {[llength $run] > 0} {
                    set best [list $x $y [[lindex $run 0] getOrient] $run]
                    set best_distance $distance
                }
            }
            incr position
        }
    }
    if {$best eq {}} {
        error "ECO: no fill run of [expr {$width / 1000.0}] um for [$inst getName]"
    }
    lassign $best x y orient run
    set names {}
    foreach fill $run {
        lappend names [$fill getName]
        odb::dbInst_destroy $fill
        incr removed
    }
    set kept {}
    foreach item [dict get $row_cells $y] {
        if {[lindex $item 1] ni $run} {
            lappend kept $item
        }
    }
    dict set row_cells $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO: %s at (%.3f, %.3f) um, %.1f um away, in place of %s" [$inst getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_distance / 1000.0}] [join $names " "]]
}

# Open a session of edits whose routes are updated at its end
global_route -start_incremental

# Put a clamp and a port buffer in front of each scan output port. The old
# port buffer's output goes onto a new net into the clamp, and the new port
# buffer drives the port's own net, since a port must meet a buffer.
set buffer_master [$db findMaster BUFx3_ASAP7_75t_R]
set touched {}
set added {}
set removed 0
foreach index $chain_ports {
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set driver {}
    foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    set chain_net [odb::dbNet_create $block "scan_chain_out_$index"]
    set clamped_net [odb::dbNet_create $block "scan_out_clamped_$index"]
    $driver disconnect
    $driver connect $chain_net
    set clamp [odb::dbInst_create $block $clamp_master "scan_out_clamp_$index"]
    [$clamp findITerm A] connect $chain_net
    [$clamp findITerm B] connect $mode_net
    [$clamp findITerm Y] connect $clamped_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $clamped_net
    [$buffer findITerm Y] connect $port_net
    place_in_fill $buffer $port_x $port_y
    place_in_fill $clamp $port_x $port_y
    lappend touched $port_net $chain_net $clamped_net
    lappend added $clamp $buffer
}
lappend touched $mode_net

# Join the new cells' supply pins to the always-on rails
foreach inst $added {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            $pin connect [$block findNet [[$pin getMTerm] getName]]
        }
    }
    set_dont_touch [get_cells [$inst getName]]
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

# Join the new fill's supply pins to the rails of their names, since the
# top's connection rules name the engines alone
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            $pin connect [$block findNet [[$pin getMTerm] getName]]
        }
    }
}
set filled [expr {[llength [$block getInsts]] - $start_cells - [llength $added] + $removed}]
puts "ECO: [llength $added] cells added, $removed fill cells removed and $filled placed"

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
