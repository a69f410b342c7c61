# Threshold voltage, utilization and channels

set level $::env(LEVEL)
set faults {}
set slvt_limit 0.28
set utilization_target 0.52
set utilization_tolerance 0.01
set channel_limit 12.0

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "Area: $level from $::env(DEF)"

# Count logic cells by threshold flavor, and the area of logic cells and taps
# without fill and decaps
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        lappend faults "cell [$inst getName] of [$master getName] has no threshold flavor"
        continue
    }
    dict incr counts $flavor
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$logic == 0} {
    puts "Area: no logic cells in $::env(DEF)"
    puts "Area of $level: FAIL"
    exit 1
}

# Hold the SLVT share of the logic cells
set share [expr {double([dict get $counts SL]) / $logic}]
puts [format "Area: %d logic cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $logic \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
    lappend faults [format "SLVT share %.1f%% above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# Add the spare cells of the placed layout, which the floorplan does not hold yet
set spare_area 0.0
set spare_count 0
if {[info exists ::env(SPARE_DEF)]} {
    if {[catch {open $::env(SPARE_DEF)} stream]} {
        puts "Area: cannot read $::env(SPARE_DEF) for its spare cells"
        puts "Area of $level: FAIL"
        exit 1
    }
    set in_components 0
    set db [ord::get_db]
    while {[gets $stream line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set in_components 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(spare_\S+)\s+(\S+)} $line -> name master_name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                lappend faults "spare cell $name of $master_name has no LEF"
                continue
            }
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr spare_count
        }
    }
    close $stream
    if {!$in_components} {
        lappend faults "no COMPONENTS in $::env(SPARE_DEF)"
    }
    puts [format "Area: %d spare cells of %.1f um2 from %s" $spare_count $spare_area $::env(SPARE_DEF)]
}

# Hold a hardened block's utilization at its outline: cells, spares, taps and
# macros over the core
if {[info exists ::env(OUTLINE)]} {
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used [expr {($cell_area + $spare_area + $macro_area) / $core_area}]
    if {$::env(OUTLINE) eq "judge"} {
        set verdict [format "judged against %.0f%%, within %.0f point" [expr {100 * $utilization_target}] \
            [expr {100 * $utilization_tolerance}]]
    } else {
        set verdict [format "reported only, not judged; the %.0f%% target is judged at the floorplan" \
            [expr {100 * $utilization_target}]]
    }
    if {[info exists ::env(SPARE_DEF)]} {
        set bare [expr {($cell_area + $macro_area) / $core_area}]
        set figures [format "cells %.1f um2, spares %.1f um2, macros %.1f um2, utilization %.1f%% without spares, %.1f%% with them" \
            $cell_area $spare_area $macro_area [expr {100 * $bare}] [expr {100 * $used}]]
    } else {
        set figures [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $used}]]
    }
    puts [format "Area: core %.2f x %.2f um, %s (%s)" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $figures $verdict]
    # Judge the outline where it is sized, on the scan netlist before the tree
    # and repair buffers, which add some points by the routed stage
    if {$::env(OUTLINE) eq "judge" && abs($used - $utilization_target) > $utilization_tolerance} {
        lappend faults [format "utilization %.1f%% is not within %.0f point of %.0f%%" [expr {100 * $used}] \
            [expr {100 * $utilization_tolerance}] [expr {100 * $utilization_target}]]
    }
}

# Measure the channels between neighbouring hardened blocks of one row
if {[info exists ::env(BLOCKS)]} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != $::env(BLOCKS)} {
        lappend faults "[llength $boxes] instances of $::env(PARTITION), expected $::env(BLOCKS)"
    }
    set channels 0
    foreach left [lsort -integer -index 1 $boxes] {
        lassign $left name x0 y0 x1 y1
        set next ""
        foreach right $boxes {
            lassign $right other u0 v0 u1 v1
            if {$other ne $name && $u0 >= $x1 && $v0 < $y1 && $y0 < $v1 && ($next eq "" || $u0 < [lindex $next 1])} {
                set next $right
            }
        }
        if {$next eq ""} {
            continue
        }
        incr channels
        set width [expr {double([lindex $next 1] - $x1) / $dbu}]
        puts [format "Area: channel %.2f um between %s and %s" $width [string map {\\ {}} $name] [string map {\\ {}} [lindex $next 0]]]
        if {$width > $channel_limit} {
            lappend faults [format "channel of %.2f um between %s and %s, above %.0f um" $width $name [lindex $next 0] $channel_limit]
        }
    }
    if {$channels == 0} {
        lappend faults "no channel between instances of $::env(PARTITION)"
    }
}

# Pass or fail
if {[llength $faults]} {
    foreach fault $faults {
        puts "Area: missed $fault"
    }
    puts "Area of $level: FAIL"
    exit 1
}
puts "Area of $level: PASS"
