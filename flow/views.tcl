# Timing view and abstract of a block

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set corner $::env(CORNER)

# Open the routed block at one corner alone, with no driver on its ports,
# because a second corner or a port driver would leak into every arc
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the corner's timing view, and the abstract once. The timer's view goes
# to a scratch file and the mended one to the target last, so that a run that
# fails below leaves no view that make would take as up to date.
set view $out/views/${level}_$corner.lib
file delete $view
write_timing_model -library_name ${level}_$corner -cell_name $level $view.written
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}

# Give the clock-tree-path tables the mean latency of the port registers, the
# flops that launch the outputs and capture the data inputs. Inputs that
# reach more than eight registers, such as resets and scan enables, are left
# out. The tables as written
# span every sink, the SRAMs' late clock pins included, and the top's tree
# builder balances the middle of that span against its own registers, which
# clocked the engines' port registers about 50 ps ahead of the top's.
set port_registers {}
foreach end [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    if {![catch {get_cells -of_objects [get_property $end startpoint]} cell] && $cell ne ""} {
        lappend port_registers {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    }
}
foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -path_delay min -from $port -group_path_count 9 -endpoint_path_count 1]
    if {[llength $ends] > 8} {
        continue
    }
    foreach end $ends {
        if {![catch {get_cells -of_objects [get_property $end endpoint]} cell] && $cell ne ""
            && ![string match fake* [get_property $cell ref_name]]} {
            lappend port_registers {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
        }
    }
}
set port_registers [lsort -unique $port_registers]
if {[llength $port_registers] < 100} {
    puts "Views: only [llength $port_registers] port registers found"
    exit 1
}

# Read the tables' clock transitions from the view
set file [open $view.written]
set text [read $file]
close $file
file delete $view.written
if {![regexp {min_clock_tree_path;\s*cell_rise\((\w+)\)} $text -> template]
    || ![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
    puts "Views: no clock-tree-path table in $view"
    exit 1
}

# Measure the port registers' mean early and late latency at each transition.
# Latency is the arrival at the register less that of the same edge at the
# clock port, whose falling edge comes half a period after its rising one.
set clock_port [get_ports [get_property [lindex [all_clocks] 0] sources]]
set rows {min_rise {} min_fall {} max_rise {} max_fall {}}
foreach transition [split $index ,] {
    set_input_transition $transition $clock_port
    foreach key {min_rise min_fall max_rise max_fall} {
        set edge [get_property $clock_port arrival_$key]
        if {$edge eq ""} {
            puts "Views: no $key arrival at the clock port [get_full_name $clock_port]"
            exit 1
        }
        set sum 0.0
        foreach pin $port_registers {
            set arrival [get_property $pin arrival_$key]
            if {$arrival eq "" || $arrival <= $edge} {
                puts "Views: no $key latency at [get_full_name $pin] ('$arrival' against the port's $edge)"
                exit 1
            }
            set sum [expr {$sum + $arrival - $edge}]
        }
        dict lappend rows $key [format %.2f [expr {$sum / [llength $port_registers]}]]
    }
}
set_input_transition 0 $clock_port
set written [lmap {match value} [regexp -all -inline {clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $text] {set value}]
puts [format "Views: %d port registers, mean latency %s to %s ps, rising, early to late, at the first transition, where the tables gave %s" \
    [llength $port_registers] [lindex [dict get $rows min_rise] 0] [lindex [dict get $rows max_rise] 0] [join $written " to "]]
puts [format "Views: falling, early to late, %s to %s ps" [lindex [dict get $rows min_fall] 0] [lindex [dict get $rows max_fall] 0]]

# Put the measured rows into the view in place of the written ones
foreach kind {min max} {
    set at [string first "${kind}_clock_tree_path;" $text]
    foreach edge {rise fall} {
        set at [string first "cell_$edge" $text $at]
        set first [string first {values("} $text $at]
        set last [string first {")} $text $first]
        if {$at < 0 || $first < 0 || $last < 0} {
            puts "Views: cannot replace the ${kind}_clock_tree_path table in $view"
            exit 1
        }
        set values [join [dict get $rows ${kind}_$edge] ,]
        set text [string replace $text [expr {$first + 8}] [expr {$last - 1}] $values]
        set at [expr {$first + 8 + [string length $values]}]
    }
}
set file [open $view w]
puts -nonewline $file $text
close $file
