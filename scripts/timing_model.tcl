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
