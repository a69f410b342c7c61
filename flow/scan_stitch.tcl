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

# Order flops up and down columns of equal count, west to east, so that an
# even number of columns starts and ends at the scan ports' edge
proc snake {flops columns from_top} {
    set by_x [lsort -integer -index 1 $flops]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $by_x [expr {$column * [llength $by_x] / $columns}] [expr {($column + 1) * [llength $by_x] / $columns - 1}]]
        set direction [expr {($column % 2 == 0) != $from_top ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lmap flop [lsort -integer $direction -index 2 $members] {lindex $flop 0}]
    }
    return $ordered
}

# Name each synchronizer stage's partner stage
proc sync_partner {inst} {
    global sync_first_stage
    set name [lindex [split [$inst getName] \$] 0]
    if {[string match $sync_first_stage [$inst getName]]} {
        return [regsub {stage1$} $name stage2]
    }
    if {[string match [string map {stage1 stage2} $sync_first_stage] [$inst getName]]} {
        return [regsub {stage2$} $name stage1]
    }
    return ""
}

# Collect each clock's scan flops with their placed centres
set flops {}
set total 0
foreach {clock ports} $scan_chains {
    dict set flops $clock {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr total
    }
}

# Balance the chains over the level. Each chain starts and ends on flops of
# its own clock, on which its scan ports are timed. A clock with too few flops
# for its chains fills each one with a band of the clock with the most flops
# to spare, taken from around the middle of the chain's own flops. In shift
# one clock drives both trees, so these joins are timed as any shift path.
set chains [llength [concat {*}[dict values $scan_chains]]]
set lengths {}
set chain 0
foreach {clock ports} $scan_chains {
    foreach index $ports {
        dict set lengths $index [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        incr chain
    }
}
set surplus {}
foreach {clock ports} $scan_chains {
    dict set surplus $clock [expr {[llength [dict get $flops $clock]] - [tcl::mathop::+ {*}[lmap index $ports {dict get $lengths $index}]]}]
}
set lender [lindex [lsort -integer -decreasing -stride 2 -index 1 $surplus] 0]
set bands {}
foreach {clock ports} $scan_chains {
    if {[dict get $surplus $clock] >= 0} {
        continue
    }
    set by_x [lsort -integer -index 1 [dict get $flops $clock]]
    for {set chain 0} {$chain < [llength $ports]} {incr chain} {
        set index [lindex $ports $chain]
        set stripe [lrange $by_x [expr {$chain * [llength $by_x] / [llength $ports]}] [expr {($chain + 1) * [llength $by_x] / [llength $ports] - 1}]]
        set need [expr {[dict get $lengths $index] - [llength $stripe]}]
        if {$need <= 0} {
            continue
        }
        if {[llength $stripe] < 4 || [llength [dict get $flops $lender]] - $need < [llength [dict get $scan_chains $lender]]} {
            error "Scan: chain $index, ports on $clock, cannot take $need flops of $lender"
        }

        # Take the lender's flops nearest the middle of the stripe in x,
        # each synchronizer with both its stages
        set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]
        set nearest [lsort -integer -index 0 [lmap flop [lsort -integer -index 1 [dict get $flops $lender]] {
            list [expr {abs([lindex $flop 1] - $middle)}] $flop
        }]]
        set by_name {}
        foreach flop [dict get $flops $lender] {
            dict set by_name [lindex [split [[lindex $flop 0] getName] \$] 0] $flop
        }
        set band {}
        set taken {}
        foreach candidate $nearest {
            if {[llength $band] >= $need} {
                break
            }
            set flop [lindex $candidate 1]
            if {[dict exists $taken [lindex $flop 0]]} {
                continue
            }
            set members [list $flop]
            set partner [sync_partner [lindex $flop 0]]
            if {$partner ne ""} {
                if {![dict exists $by_name $partner]} {
                    error "Scan: no partner stage of [[lindex $flop 0] getName] on $lender"
                }
                lappend members [dict get $by_name $partner]
            }
            foreach member $members {
                dict set taken [lindex $member 0] 1
                lappend band $member
            }
        }
        set left {}
        foreach flop [dict get $flops $lender] {
            if {![dict exists $taken [lindex $flop 0]]} {
                lappend left $flop
            }
        }
        dict set flops $lender $left
        dict set bands $index $band
        puts "Scan: chain $index, ports on $clock, takes [llength $band] flops of $lender around x [format %.1f [expr {double($middle) / $dbu}]] um"
    }
}

set joins 0
foreach {clock ports} $scan_chains {
    # Give each chain a stripe of the die with an equal share of the clock's
    # flops, and run it up and down four columns of its stripe, so that it
    # starts and ends at the edge of its scan ports. A band of another clock
    # runs between the stripe's second and third columns.
    set count [llength $ports]
    set port_box [[lindex [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBPins] 0] getBBox]
    set from_top [expr {[$port_box yMin] > ([$die yMin] + [$die yMax]) / 2}]
    set by_x [lsort -integer -index 1 [dict get $flops $clock]]
    set ordered {}
    set sizes {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $by_x [expr {$chain * [llength $by_x] / $count}] [expr {($chain + 1) * [llength $by_x] / $count - 1}]]
        set own [snake $stripe 4 $from_top]
        set band {}
        if {[dict exists $bands [lindex $ports $chain]]} {
            set band [dict get $bands [lindex $ports $chain]]
        }
        if {[llength $band]} {
            set half [expr {2 * [llength $stripe] / 4}]
            lappend ordered {*}[lrange $own 0 [expr {$half - 1}]] {*}[snake $band 4 $from_top] {*}[lrange $own $half end]
            incr joins 2
        } else {
            lappend ordered {*}$own
        }
        lappend sizes [expr {[llength $stripe] + [llength $band]}]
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

    # Cut the order into the chains
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {[tcl::mathop::+ {*}[lrange $sizes 0 $chain]]}]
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
        puts "Scan: chain $index, ports on $clock, [llength $members] flops"
    }
}
puts "Scan: $joins joins between clocks"
