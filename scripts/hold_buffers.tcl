# Hold buffers by where their paths start and end

set layout $::env(LAYOUT)
if {![file readable $layout]} {
    puts "Hold: cannot read $layout"
    exit 1
}
read_db $layout
set block [ord::get_db_block]

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

# Group a cell by its place in the hierarchy, with indices folded
proc group {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return "engine"
    }
    if {[regexp {^g_clamp\[[0-9]+\]\.u_(scan_)?clamps\.} $name]} {
        return "clamps"
    }
    set parts [split $name .]
    set path [join [lrange $parts 0 end-1] .]
    if {$path eq ""} {
        return "top glue"
    }
    regsub -all {\[[0-9]+\]} $path {[*]} path
    set words [split $path .]
    return [join [lrange $words 0 1] .]
}

proc is_register {inst} {
    string match {[DS][FD][FH]*} [[$inst getMaster] getName]
}

proc pins {inst direction} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        if {($direction eq "in" && [$term isInputSignal]) || ($direction eq "out" && [$term isOutputSignal])} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

# Where the paths into a net start: engine outputs, registers or ports,
# through combinational cells and clamps
proc sources {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] && [dict size $seen] < 400} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                lappend found port
            }
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            regsub -all {\[[0-9]+\]} [[$driver getMTerm] getName] {} pin
            lappend found "engine $pin"
        } elseif {[is_register $inst]} {
            lappend found [group $inst]
        } else {
            lappend queue {*}[pins $inst in]
        }
    }
    return [lsort -unique $found]
}

# Where the paths out of a net end: registers, engine inputs or ports
proc sinks {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] && [dict size $seen] < 400} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            lappend found port
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend found "engine inputs"
            } elseif {[is_register $inst]} {
                lappend found [group $inst]
            } else {
                lappend queue {*}[pins $inst out]
            }
        }
    }
    return [lsort -unique $found]
}

# Name a set of places by its first member
proc label {places} {
    if {![llength $places]} {
        return none
    }
    set engine [lsearch -all -inline $places "engine *"]
    if {[llength $engine]} {
        set places $engine
    }
    set name [lindex $places 0]
    if {[llength $places] > 1} {
        append name " +[expr {[llength $places] - 1}]"
    }
    return $name
}

# Walk each chain of hold buffers from its first buffer to the cells it feeds
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set input ""
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            set input [$term getNet]
        } elseif {[$term isOutputSignal]} {
            set output [$term getNet]
        }
    }
    if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
        dict incr counts [list unconnected unconnected]
        continue
    }
    # Start a chain at its first buffer only
    set first 1
    foreach term [$input getITerms] {
        if {[$term isOutputSignal] && [is_hold [$term getInst]]} {
            set first 0
        }
    }
    if {!$first} {
        continue
    }
    set from [label [sources $input]]
    set to [label [sinks $output]]
    set length 0
    set chain [list $inst]
    while {[llength $chain]} {
        set chain [lassign $chain buffer]
        incr length
        foreach net [pins $buffer out] {
            foreach term [$net getITerms] {
                if {[$term isInputSignal] && [is_hold [$term getInst]]} {
                    lappend chain [$term getInst]
                }
            }
        }
    }
    dict incr counts [list $from $to] $length
    continue
    dict incr counts [list $from $to]
}

# Print the classes, largest first
puts [format "Hold: %d hold buffers in %s" $total $layout]
puts [format "Hold: %-36s %-44s %6s" "path starts at" "path ends at" "count"]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts]] {
    lassign $key from to
    puts [format "Hold: %-36s %-44s %6d" $from $to $count]
}

# Sum by end and by start
foreach side {1 0} label {"ends at" "starts at"} {
    set sums [dict create]
    dict for {key count} $counts {
        set name [lindex $key $side]
        if {$side == 0} {
            regsub {^engine .*} $name {engine outputs} name
        }
        dict incr sums $name $count
    }
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $sums] {
        puts [format "Hold: %s %-44s %6d" $label $name $count]
    }
}
