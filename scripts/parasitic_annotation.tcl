# Parasitic annotation check

# Count the loads of a driver's net across the hierarchy, -1 when the pin is unknown
proc driver_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        return -1
    }
    set net [$pin net]
    if {$net eq "" || $net eq "NULL"} {
        set term [$pin term]
        if {$term ne "" && $term ne "NULL"} {
            set net [$term net]
        }
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    return [llength [sta::net_load_pins [$net highest_connected_net]]]
}

# Tally drivers by cell and pin for a short line of the report
proc driver_kinds {names} {
    set kinds [dict create]
    foreach name $names {
        set pin [sta::find_pin $name]
        dict incr kinds "[get_property [$pin instance] ref_name]/[$pin port_name]"
    }
    set common {}
    foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 7] {
        lappend common "$count $kind"
    }
    return "[join $common {, }][expr {[dict size $kinds] > 4 ? ", ..." : ""}]"
}

# Report the drivers whose wires were not read and return how many count
# against the run. Two kinds are left out and counted on lines of their own:
# a driver that reaches no load (an output left open, or an engine output on a
# top net with no loads and so no extracted wire), and a driver that holds a
# constant, such as a tie cell, which starts no path. Placement estimates
# give a tie cell's net no wire.
proc check_parasitic_annotation {label} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]

    # Split the report into its two lists
    set section ""
    set expected(unannotated) -1
    set expected(partial) -1
    set unannotated {}
    set partial {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line all count]} {
            set section unannotated
            set expected(unannotated) $count
            puts "$label: $line"
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line all count]} {
            set section partial
            set expected(partial) $count
            puts "$label: $line"
        } elseif {[regexp {^ (\S.*)$} $line all name] && $section eq "unannotated"} {
            lappend unannotated $name
        } elseif {[regexp {^ (\S.*)$} $line all name] && $section eq "partial"} {
            lappend partial $name {}
        } elseif {[regexp {^  (\S.*)$} $line all name] && $section eq "partial" && [llength $partial] > 0} {
            lset partial end [concat [lindex $partial end] [list $name]]
        } elseif {[string trim $line] ne ""} {
            puts "$label: cannot parse the annotation report: $line"
            return 1
        }
    }
    if {$expected(unannotated) != [llength $unannotated] || 2 * $expected(partial) != [llength $partial]} {
        puts "$label: the annotation report lists [llength $unannotated] and [expr {[llength $partial] / 2}]\
            drivers where it counts $expected(unannotated) and $expected(partial)"
        return 1
    }

    # Leave out the drivers that reach no load or hold a constant
    set open {}
    set tied {}
    set missing {}
    foreach name $unannotated {
        set loads [driver_loads $name]
        if {$loads == 0} {
            lappend open $name
        } elseif {$loads > 0 && [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
            lappend tied $name
        } else {
            lappend missing [list $name $loads]
        }
    }
    if {[llength $open] > 0} {
        puts "$label: [llength $open] unannotated drivers reach no load and are left out, first [lindex $open 0]"
        puts "$label: drivers without a load: [driver_kinds $open]"
    }
    if {[llength $tied] > 0} {
        puts "$label: [llength $tied] unannotated drivers hold a constant and are left out, first [lindex $tied 0]"
        puts "$label: drivers of a constant: [driver_kinds $tied]"
    }
    foreach entry [lrange $missing 0 19] {
        lassign $entry name loads
        puts "$label: unannotated driver $name ([expr {$loads < 0 ? "not found" : "$loads loads"}])"
    }
    foreach {name loads} [lrange $partial 0 39] {
        puts "$label: partially annotated driver $name, unannotated [join $loads {, }]"
    }
    set count [expr {[llength $missing] + [llength $partial] / 2}]
    puts "$label: $count drivers without their wires"
    return $count
}
