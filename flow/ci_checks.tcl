# Landing checks of a placed level

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set faults {}

# Open the placed design
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $out/3_place.odb

# Count every query of the constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::ci_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query $unmatched {
    lappend faults "constraint matches nothing in mode $mode: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every endpoint constrained, every register clocked, no loop
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/ci_setup_$mode.rpt
set file [open $out/ci_setup_$mode.rpt]
set report [string trim [read $file]]
close $file

# Leave out the spare flops, whose clock pins are tied on purpose, when they
# are all that the unclocked list holds
set spares [lsearch -all -inline -regexp [split $report \n] {^\s+spare_g[0-9]+_dff[0-9]+/CLK$}]
if {[regexp {There are ([0-9]+) unclocked register/latch pins} $report -> unclocked] && $unclocked == [llength $spares]} {
    set report [string trim [join [lsearch -all -inline -not -regexp [split $report \n] \
        {^\s+spare_g[0-9]+_dff[0-9]+/CLK$|unclocked register/latch pins}] \n]]
    puts "Checks: $unclocked unclocked clock pins, all of spare flops"
}
if {$report ne ""} {
    lappend faults "timing setup in mode $mode (all in $out/ci_setup_$mode.rpt):\n[join [lrange [split $report \n] 0 20] \n]"
}

# Legal placement, macros inside the core, on the grid and apart
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Every supply pin on a supply net, and every supply net joined to its pins
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
        lappend faults "supply net [$net getName]: $message"
    }
}

# Pass or fail
if {[llength $faults]} {
    puts "Checks of $level in mode $mode failed:"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "Checks of $level in mode $mode passed"
