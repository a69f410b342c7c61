# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_tile * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]

# Collect the placed logic cells' centres
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $logic] == 0} {
    error "Spares: no placed logic cells"
}

# Hold the clock pins within reach too, but give them no tile, because the
# tree builder puts the clock roots by their pins after the spares are
# placed, where placement may have put no logic
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set points $logic
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $clock_ports} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# Find, in each tile of the core, the logic cell nearest the tile's centre
set nearest {}
foreach {x y} $logic {
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row [expr {($y - [$core yMin]) / $pitch}]
    set distance [expr {abs($x - ([$core xMin] + $column * $pitch + $pitch / 2))
        + abs($y - ([$core yMin] + $row * $pitch + $pitch / 2))}]
    if {![dict exists $nearest $column,$row] || $distance < [lindex [dict get $nearest $column,$row] 0]} {
        dict set nearest $column,$row [list $distance $x $y]
    }
}
set anchors {}
foreach tile [lsort -dictionary [dict keys $nearest]] {
    lappend anchors {*}[lrange [dict get $nearest $tile] 1 2]
}
set tiled [expr {[llength $anchors] / 2}]

# Add a group at the farthest point until every one is within reach
set gaps {}
foreach {x y} $points {
    set best inf
    foreach {ax ay} $anchors {
        set best [expr {min($best, abs($x - $ax) + abs($y - $ay))}]
    }
    lappend gaps $best
}
while {1} {
    set worst 0
    set at -1
    set index 0
    foreach gap $gaps {
        if {$gap > $worst} {
            set worst $gap
            set at $index
        }
        incr index
    }
    if {$worst <= $reach} {
        break
    }
    set ax [lindex $points [expr {2 * $at}]]
    set ay [lindex $points [expr {2 * $at + 1}]]
    lappend anchors $ax $ay
    set index 0
    foreach {x y} $points {
        lset gaps $index [expr {min([lindex $gaps $index], abs($x - $ax) + abs($y - $ay))}]
        incr index
    }
}
puts [format "Spares: %d groups, %d at tile centres of %.1f um and %d added, every logic cell within %.1f um" \
    [expr {[llength $anchors] / 2}] $tiled $spare_tile [expr {[llength $anchors] / 2 - $tiled}] [expr {double($worst) / $dbu}]]

# Map the free stretches of every row. The placement is legal by now, so
# each spare goes to a free stretch and stays fixed there, and no later
# legalization can pull a group apart.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows {}
set row_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_at [$box yMin] [llength $rows]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [lrepeat [llength $rows] {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_at [$box yMin]]} {
        continue
    }
    foreach index [dict get $row_at [$box yMin]] {
        lassign [lindex $rows $index] y x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
            lset taken $index [concat [lindex $taken $index] [list [list [$box xMin] [$box xMax]]]]
        }
    }
}

# Keep the spares out of placement blockages too, soft ones included, since
# those keep the SRAMs' pin strips free for the hold buffers that come later
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set index 0
    foreach row $rows {
        lassign $row y x0 x1
        if {$y + $row_height > [$box yMin] && $y < [$box yMax] && [$box xMax] > $x0 && [$box xMin] < $x1} {
            lset taken $index [concat [lindex $taken $index] [list [list [$box xMin] [$box xMax]]]]
        }
        incr index
    }
}
for {set index 0} {$index < [llength $rows]} {incr index} {
    lset taken $index [lsort -integer -index 0 [lindex $taken $index]]
}

# Find the free place nearest a point for a cell of a width, row by row
# outwards, and take it
proc take_place {ax ay width} {
    global rows taken site_width row_height
    set best {}
    set best_cost inf
    set index 0
    foreach row $rows {
        lassign $row y x0 x1 orient
        set dy [expr {abs($y + $row_height / 2 - $ay)}]
        if {$dy >= $best_cost} {
            incr index
            continue
        }
        set from $x0
        foreach span [concat [lindex $taken $index] [list [list $x1 $x1]]] {
            lassign $span start end
            if {$start - $from >= $width} {
                set x [expr {max($from, min($start - $width, $ax - $width / 2))}]
                set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
                if {$x + $width <= $start} {
                    set cost [expr {$dy + abs($x + $width / 2 - $ax)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $x $y $orient]
                    }
                }
            }
            set from [expr {max($from, $end)}]
        }
        incr index
    }
    if {$best eq ""} {
        error "Spares: no free place for a cell of width $width near $ax $ay"
    }
    lassign $best index x
    lset taken $index [lsort -integer -index 0 [concat [lindex $taken $index] [list [list $x [expr {$x + $width}]]]]]
    return [lrange $best 1 end]
}

# Build each group at its anchor, with its own ties. NAND and AND inputs are
# tied high and all others low, flops included, so that no spare flop is on
# a clock net or a scan chain. Supply pins are joined by name before the
# cells are kept, since a kept cell's pins can't be joined later, and the
# top's connection rules name only the engines.
set high_kinds {nand2 and2}
set group 0
set created 0
foreach {ax ay} $anchors {
    set prefix [format spare_g%02d $group]
    set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi]
    set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$high findITerm H] connect $high_net
    [$low findITerm L] connect $low_net
    set cells [list $high $low]
    foreach {kind name count} $spare_group {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "Spares: no master $name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
            set net [expr {$kind in $high_kinds ? $high_net : $low_net}]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    $pin connect $net
                }
            }
            lappend cells $inst
        }
    }
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        lassign [take_place $ax $ay [[$inst getMaster] getWidth]] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
                $pin connect [$block findNet [[$pin getMTerm] getName]]
            }
        }
        if {![string match *dff* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        incr created
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    incr group
}
puts "Spares: $created cells in $group groups of [llength $cells], fixed in free places of the rows"
