# Floorplan and scan targets

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source $::env(SETTINGS)
set faults {}
set checked 0

# Read the routing targets of the locked limits
set file [open $::env(LIMITS)]
set limits [read $file]
close $file
if {![regexp -line {^top_layer = "(M[0-9])"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer = "(M[0-9])"} $limits -> top_supply_layer]} {
    puts "Check: no routing layers in $::env(LIMITS)"
    exit 1
}

# Open the placed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $out/3_place.def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Outline frozen at RTL freeze
if {![info exists die_width] || ![info exists die_height]} {
    lappend faults "no frozen outline (die_width, die_height) in $::env(SETTINGS)"
} else {
    puts [format "Check: die %.3f x %.3f um at (%.3f, %.3f), frozen %.3f x %.3f um" \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {double([$die xMin]) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] $die_width $die_height]
    if {[$die xMin] != 0 || [$die yMin] != 0 ||
        [$die dx] != round($die_width * $dbu) || [$die dy] != round($die_height * $dbu)} {
        lappend faults [format "die %.3f x %.3f um is not the frozen %.3f x %.3f um" \
            [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_width $die_height]
    }
}
incr checked

# Utilization of the floorplan, its cells, taps and macros over the frozen
# core, bounded from above
if {[info exists utilization]} {
    set area 0.0
    set file [open $out/1_floorplan.def]
    set section ""
    while {[gets $file line] >= 0} {
        regexp {^(COMPONENTS|END COMPONENTS)} $line section
        if {$section eq "COMPONENTS" && [regexp {^\s+- \S+ (\S+)} $line -> name]} {
            set master [$db findMaster $name]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    close $file
    set used [expr {$area / $core_area}]
    set limit [expr {$utilization + $utilization_tolerance}]
    puts [format "Check: floorplan utilization %.1f%%, at most %.1f%%" [expr {100 * $used}] [expr {100 * $limit}]]
    if {$used > $limit} {
        lappend faults [format "utilization %.1f%% is above %.1f%%" [expr {100 * $used}] [expr {100 * $limit}]]
    }
    incr checked
}

# Routing layers of the flow against the limits
set top_level [[$db getTech] findLayer $top_layer]
set supply_level [[$db getTech] findLayer $top_supply_layer]
lassign [split $signal_layers -] low high
puts "Check: signals $signal_layers, supply pins on $supply_layer, limits $top_layer and $top_supply_layer"
if {[[[$db getTech] findLayer $high] getRoutingLevel] > [$top_level getRoutingLevel]} {
    lappend faults "signal layers $signal_layers reach above $top_layer"
}
if {$supply_layer ne $top_supply_layer} {
    lappend faults "supply pins on $supply_layer, not on $top_supply_layer"
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$port getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $top_supply_layer} {
                    lappend faults "supply pin [$port getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
                lappend faults "pin [$port getName] on [$layer getName], above $top_layer"
            }
        }
    }
}
incr checked

# Pin sides
proc side {port} {
    upvar die die
    set box [[lindex [$port getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} {
        return bottom
    }
    if {[$box yMax] >= [$die yMax]} {
        return top
    }
    if {[$box xMin] <= [$die xMin]} {
        return left
    }
    return right
}
set wrong 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set want ""
    foreach {patterns edge} $pin_sides {
        foreach pattern $patterns {
            if {$want eq "" && [string match $pattern [$port getName]]} {
                set want $edge
            }
        }
    }
    if {$want eq ""} {
        lappend faults "pin [$port getName] has no side in the settings"
    } elseif {[side $port] ne $want} {
        incr wrong
        if {$wrong <= 10} {
            lappend faults "pin [$port getName] on the [side $port] edge, not the $want"
        }
    }
}
puts "Check: [llength [$block getBTerms]] pins, $wrong on a wrong side"
incr checked

# Macros: orientation, pins facing the logic, rows kept off by the halo, and
# a free strip on the pin side
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set allowed [dict get $macro_orientations [$master getName]]
    if {$orient ni $allowed} {
        lappend faults "macro $name in $orient, not in $allowed"
    }
    set halo [expr {round($macro_halo * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            lappend faults "row [$row getName] lies within the halo of $name"
            break
        }
    }
    if {[$master getName] eq "gorai_engine"} {
        continue
    }
    set pin_edge [expr {$orient in {MY R180} ? [$box xMax] : [$box xMin]}]
    if {$pin_edge <= [$core xMin] || $pin_edge >= [$core xMax]} {
        lappend faults "macro $name has its pins against the core edge"
    }
    set strip 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax] &&
            ($orient in {MY R180} ? [$area xMin] >= [$box xMax] : [$area xMax] <= [$box xMin]) &&
            ($orient in {MY R180} ? [$area xMin] - [$box xMax] : [$box xMin] - [$area xMax]) < 3 * $halo} {
            set strip 1
        }
    }
    if {!$strip} {
        lappend faults "macro $name has no free strip on its pin side"
    }
    puts "Check: macro $name in $orient"
}
incr checked

# Scan chains: each from its scan input to its scan output, through the
# top's scan output clamps, balanced over the level, starting and ending on
# flops of the clock that its ports are timed on, every scan flop in one
# chain, none ending on a synchronizer's first stage
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            lappend found $port
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_out_clamp_* [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$pin getMTerm] getName] eq "SI"} {
                lappend found $pin
            }
        }
    }
    return $found
}

# Name the clock port behind a flop, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}
set in_chain 0
set lengths {}
set joins 0
foreach {clock ports} $scan_chains {
    foreach index $ports {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set last ""
        while {1} {
            set ends [reached $net]
            set next [lsearch -all -inline -glob [lmap end $ends {expr {[string match *ITerm* $end] ? [[$end getInst] getName] : ""}}] ?*]
            if {[llength $next] != 1} {
                break
            }
            incr length
            set flop [$block findInst [lindex $next 0]]
            set flop_clock [clock_port $flop]
            if {$last eq ""} {
                set first_clock $flop_clock
            } elseif {$flop_clock ne $last_clock} {
                incr joins
            }
            set last $flop
            set last_clock $flop_clock
            set net [[$last findITerm QN] getNet]
        }
        set names [lmap end $ends {expr {[string match *BTerm* $end] ? [$end getName] : ""}}]
        if {"scan_out\[$index\]" ni $names} {
            lappend faults "chain $index does not end at scan_out\[$index\] after $length flops"
        }
        if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
            lappend faults "chain $index ends on the synchronizer stage [$last getName]"
        }
        if {$last ne "" && ($first_clock ne $clock || $last_clock ne $clock)} {
            lappend faults "chain $index starts on $first_clock and ends on $last_clock, its ports are on $clock"
        }
        puts "Check: chain $index, ports on $clock, $length flops"
        lappend lengths $length
        incr in_chain $length
    }
}
# Count the scan flops that belong on a chain; the spare flops are tied
# and must be on none, so one on a chain also breaks the count
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "Check: $scan_flops scan flops for the chains, $spare_flops spare flops left out, $joins joins between clocks"
if {$in_chain != $scan_flops} {
    lappend faults "$in_chain flops in chains, $scan_flops scan flops in the design besides the spares"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    lappend faults "chains are not balanced: $lengths"
}
incr checked

# Pass or fail
if {[llength $faults]} {
    puts "Check of $level failed:"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "Check of $level passed ($checked groups)"
