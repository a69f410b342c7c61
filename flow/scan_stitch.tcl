# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {![info exists scan_out_clamps]} {
    set scan_out_clamps {}
}

# Put an AND gate between a chain's end and its scan output, enabled by the
# buffered scan_mode, and return the net that it drives. The gate is kept from
# repair, which would otherwise size or merge it like any logic. Its supply
# pins are joined to the always-on VDD and VSS before that, since a kept
# cell's pins can no longer be connected.
proc scan_out_clamp {index chain_net scan_out} {
    global block
    set mode_port_net [[$block findBTerm scan_mode] getNet]
    set mode_net {}
    foreach pin [$mode_port_net getITerms] {
        if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set mode_net [[[$pin getInst] findITerm Y] getNet]
        }
    }
    if {$mode_net eq {}} {
        error "Scan: no input buffer on scan_mode for the clamp of scan_out\[$index\]"
    }
    set clamp [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_clamp_$index]
    set clamped_net [odb::dbNet_create $block scan_out_clamped_$index]
    [$clamp findITerm A] connect $chain_net
    [$clamp findITerm B] connect $mode_net
    [$clamp findITerm Y] connect $clamped_net
    foreach pin [$clamp getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            $pin connect [$block findNet [[$pin getMTerm] getName]]
        }
    }

    # Place it on the port buffer, or on the pin where there is none, for
    # detailed placement to legalize
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$scan_out getNet] ne "NULL"} {
        foreach pin [[$scan_out getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                lassign [[$pin getInst] getLocation] x y
            }
        }
    }
    $clamp setLocation $x $y
    $clamp setPlacementStatus PLACED
    $clamp setDoNotTouch 1
    puts "Scan: scan_out\[$index\] clamped by [$clamp getName] from net [$mode_net getName]"
    return $clamped_net
}

foreach {clock ports} $scan_chains {
    # Collect the clock's scan flops with their placed centres
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Give each chain a stripe of the die with an equal share of the flops,
    # and run it up and down four columns of its stripe, so that it starts and
    # ends at the edge of its scan ports
    set count [llength $ports]
    set port_box [[lindex [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBPins] 0] getBBox]
    set from_top [expr {[$port_box yMin] > ([$die yMin] + [$die yMax]) / 2}]
    set by_x [lsort -integer -index 1 $flops]
    set ordered {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $by_x [expr {$chain * [llength $by_x] / $count}] [expr {($chain + 1) * [llength $by_x] / $count - 1}]]
        for {set column 0} {$column < 4} {incr column} {
            set members [lrange $stripe [expr {$column * [llength $stripe] / 4}] [expr {($column + 1) * [llength $stripe] / 4 - 1}]]
            set direction [expr {($column % 2 == 0) != $from_top ? "-increasing" : "-decreasing"}]
            lappend ordered {*}[lmap flop [lsort -integer $direction -index 2 $members] {lindex $flop 0}]
        }
    }

    # Keep each synchronizer's second stage right behind its first, so that
    # the first stage feeds nothing else and no chain ends on it
    set by_name {}
    foreach inst $ordered {
        dict set by_name [lindex [split [$inst getName] \$] 0] $inst
    }
    set order $ordered
    foreach inst $ordered {
        if {![string match $sync_first_stage [$inst getName]]} {
            continue
        }
        set second [regsub {stage1$} [lindex [split [$inst getName] \$] 0] stage2]
        if {![dict exists $by_name $second]} {
            error "Scan: no second stage behind [$inst getName]"
        }
        set next [dict get $by_name $second]
        set order [lsearch -all -inline -not -exact $order $next]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $next]
    }

    # Cut the order into balanced chains
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        if {[string match $sync_first_stage [[lindex $order [expr {$end - 1}]] getName]]} {
            incr end
        }
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end
        set index [lindex $ports $chain]

        # Join the scan input port to the first flop
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }

        # Link each flop's output to the next one's scan input
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }

        # Drive the scan output port, through its port buffer, from the last
        # flop, and drop the tie and buffers that now drive nothing
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set target $scan_out
        foreach pin [[$scan_out getNet] getITerms] {
            if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                set target [[$pin getInst] findITerm A]
            }
        }
        set old [$target getNet]
        $target disconnect
        if {$index in $scan_out_clamps} {
            set net [scan_out_clamp $index $net $scan_out]
        }
        $target connect $net
        while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                break
            }
            set next "NULL"
            if {[$driver findITerm A] ne "NULL"} {
                set next [[$driver findITerm A] getNet]
                [$driver findITerm A] disconnect
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            set old $next
        }
        puts "Scan: chain $index on $clock, [llength $members] flops"
    }
}
