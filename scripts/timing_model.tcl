# Timing view of the cluster at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)

# Load one corner alone, because a second one would leak into every arc
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# Read the standalone constraints without the board's drivers, loads, input
# delays and derates. A driver on a port would be folded into every arc from
# it, and the SoC brings its own. The timer leaves the others out while it
# writes the view, and the early arrivals below must be counted the same way.
# They are never set rather than removed later, because the timer kept a
# port load changed after read_spef and crashed after unset_input_delay.
set board_commands {set_driving_cell set_load set_input_delay set_timing_derate}
foreach command $board_commands {
    rename $command board_$command
    proc $command {args} {}
}
read_sdc $::env(SDC)
foreach command $board_commands {
    rename $command {}
    rename board_$command $command
}
read_spef $::env(SPEF)
set_operating_conditions -analysis_type on_chip_variation

# Record each output's early and late arrival from every clock edge that launches it
set stream [open $::env(ARRIVALS) w]
set arrivals 0
foreach port [all_outputs] {
    sta::redirect_string_begin
    report_arrival -digits 4 $port
    set report [sta::redirect_string_end]
    foreach {- clock edge rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $report] {
        foreach source [get_property [get_clocks $clock] sources] {
            puts $stream [join [list [get_full_name $port] [get_full_name $source] $edge \
                $rise_early $rise_late $fall_early $fall_late] \t]
        }
        incr arrivals
    }
}
close $stream
puts "timing_model: recorded $arrivals output arrivals in $::env(ARRIVALS)"

# Write the view and check that it holds every port
set library ${level}_$corner
write_timing_model -library_name $library -cell_name $level $::env(OUT)
set missing {}
foreach port [get_ports *] {
    if {[get_lib_pins -quiet $library/$level/[get_full_name $port]] eq ""} {
        lappend missing [get_full_name $port]
    }
}
if {[llength $missing]} {
    puts "timing_model: [llength $missing] ports missing from $::env(OUT): [lrange $missing 0 9]"
    exit 1
}
puts "timing_model: wrote $::env(OUT) with [llength [get_ports *]] ports"

# Give each clock pin's clock-tree-path tables the mean early and late latency
# of the cluster's own port registers: the flops that launch its outputs and
# capture its data inputs. Inputs that reach more than eight registers, such as
# resets and scan enables, are left out, and so are the engines and SRAMs,
# whose clock pins lie ahead of their own trees. The tables as written take
# the earliest flop for the early table but an engine's clock pin for the late
# one, so at SS core_clk read 331.9 ps early and 176.3 ps late, where its port
# registers see the edge 336.7 ps early and 352.4 ps late.
set candidates {}
foreach end [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend candidates [get_property $end startpoint]
}
foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -path_delay min -from $port -group_path_count 9 -endpoint_path_count 1]
    if {[llength $ends] <= 8} {
        foreach end $ends {
            lappend candidates [get_property $end endpoint]
        }
    }
}
set registers {}
foreach pin $candidates {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""
        || [get_property $cell is_macro] || [string match fake* [get_property $cell ref_name]]} {
        continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
        dict set registers [get_full_name $clock_pin] 1
    }
}
set file [open $::env(OUT)]
set text [read $file]
close $file
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[dict exists $registers [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] < 8} {
        puts "timing_model: only [llength $pins] port registers on [get_name $clock]"
        exit 1
    }
    # Latency is the arrival at the register less that at the clock port,
    # whose falling edge comes half a period after its rising one
    set source [lindex [get_property $clock sources] 0]
    set means {}
    foreach key {min_rise min_fall max_rise max_fall} {
        set edge [get_property $source arrival_$key]
        if {$edge eq ""} {
            puts "timing_model: no $key arrival at the clock port [get_full_name $source]"
            exit 1
        }
        set sum 0.0
        foreach pin $pins {
            set arrival [get_property $pin arrival_$key]
            if {$arrival eq "" || $arrival <= $edge} {
                puts "timing_model: no $key latency at [get_full_name $pin] ('$arrival' against the port's $edge)"
                exit 1
            }
            set sum [expr {$sum + $arrival - $edge}]
        }
        dict set means $key [format %.5f [expr {$sum / [llength $pins]}]]
    }
    # Replace the four scalar values inside the clock port's pin group
    set at [string first "pin(\"$port\") \{" $text]
    if {$at < 0} {
        puts "timing_model: no pin group for $port in $::env(OUT)"
        exit 1
    }
    set written {}
    foreach kind {min max} {
        set group [string first "timing_type : ${kind}_clock_tree_path;" $text $at]
        foreach edge {rise fall} {
            set table [string first "cell_$edge\(scalar\)" $text $group]
            set first [string first {values("} $text $table]
            set last [string first {")} $text $first]
            set next [string first "pin(" $text [expr {$at + 4}]]
            if {$group < 0 || ($next >= 0 && $group > $next) || $table < 0 || $first < 0 || $last < 0 || ($next >= 0 && $last > $next)} {
                puts "timing_model: no scalar ${kind}_clock_tree_path cell_$edge table for $port in $::env(OUT)"
                exit 1
            }
            lappend written [string range $text [expr {$first + 8}] [expr {$last - 1}]]
            set text [string replace $text [expr {$first + 8}] [expr {$last - 1}] [dict get $means ${kind}_$edge]]
        }
    }
    puts [format "timing_model: %s on %s: %d port registers, clock tree path rise %s early and %s late, fall %s and %s ps, where the view gave %s" \
        [get_name $clock] $port [llength $pins] [dict get $means min_rise] [dict get $means max_rise] \
        [dict get $means min_fall] [dict get $means max_fall] [join $written ", "]]
}
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
