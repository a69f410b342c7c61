# Clock arrivals between the levels

set corner $::env(CORNER)
set session $::env(SESSION)
set mode func

# Read one corner's views and the netlists of the session
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
switch $session {
    engine {
        read_verilog $::env(ENGINE_NETLIST)
        link_design gorai_engine
        read_spef $::env(ENGINE_SPEF)
    }
    view {
        read_liberty $::env(ENGINE_VIEW)
        read_verilog $::env(TOP_NETLIST)
        link_design gorai_fftc
        read_spef $::env(TOP_SPEF)
    }
    flat {
        read_verilog $::env(ENGINE_NETLIST)
        read_verilog $::env(TOP_NETLIST)
        link_design gorai_fftc
        read_spef $::env(FLAT_SPEF)
    }
    default {
        puts "Balance: unknown session $session"
        exit 1
    }
}
set_cmd_units -time ns
read_sdc $::env(CONSTRAINTS)
set_cmd_units -time ps

# Derate the SRAMs, which have a typical view only
set memories [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x28}]
if {[llength $memories]} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
}

# Early and late clock arrival at a pin, in ps
proc arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts "Balance: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    list $early $late
}

# Minimum, mean and maximum of the early arrivals at some clock pins
proc spread {label pins} {
    if {![llength $pins]} {
        puts "Balance: no pins for $label"
        exit 1
    }
    set values {}
    foreach pin $pins {
        lappend values [lindex [arrival $pin] 0]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "Balance: %s %s %-44s %6d pins  min %7.1f  mean %7.1f  max %7.1f ps" \
        $::corner $::session $label [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Worst hold slack of the paths through some pins
proc worst_hold {label pins} {
    set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1]
    if {![llength $ends]} {
        puts "Balance: no hold path through $label"
        return
    }
    set end [lindex $ends 0]
    puts [format "Balance: %s %s hold %-39s %7.1f ps at %s" $::corner $::session $label \
        [expr {[get_property $end slack]}] [get_full_name [get_property $end endpoint]]]
}

# Clock pins of the registers and SRAMs among some cells
proc register_clocks {cells} {
    set flops {}
    set memories {}
    foreach cell $cells {
        set master [get_property $cell ref_name]
        # Spare flip-flops have their clock tied and are no sinks of a tree
        if {[regexp {(^|/)spare_g[0-9]+_} [get_full_name $cell]]} {
            continue
        }
        if {[string match fake* $master]} {
            lappend memories {*}[get_pins -of_objects $cell -filter "is_register_clock"]
        } elseif {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
            lappend flops {*}[get_pins -of_objects $cell -filter "is_register_clock"]
        }
    }
    list $flops $memories
}

# Engine outputs that feed the top in function, by interface
set groups {
    {requests   {smm_req_* smb_req_*}}
    {responses  {smm_rsp_* smb_rsp_*}}
    {chain      {fifo_out_* fifo_in_ready}}
    {registers  {cfg_rsp_* ctl_*}}
}

switch $session {
    engine {
        lassign [register_clocks [get_cells *]] flops memories
        spread "engine flops from its clock pin" $flops
        spread "engine SRAM clock pins" $memories
        foreach group $groups {
            lassign $group name patterns
            set ends [find_timing_paths -path_delay min -to [get_ports $patterns] -group_path_count 100000 -endpoint_path_count 1]
            set registers {}
            foreach end $ends {
                set start [get_property $end startpoint]
                if {![catch {get_cells -of_objects $start} cell] && $cell ne ""} {
                    lappend registers {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
                }
            }
            spread "engine $name registers" [lsort -unique $registers]
        }
        set registers {}
        foreach port [all_inputs -no_clocks] {
            set ends [find_timing_paths -path_delay min -from $port -group_path_count 9 -endpoint_path_count 1]
            if {[llength $ends] > 8} continue
            foreach end $ends {
                if {![catch {get_cells -of_objects [get_property $end endpoint]} cell] && $cell ne "" && ![string match fake* [get_property $cell ref_name]]} {
                    lappend registers {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
                }
            }
        }
        spread "engine input registers" [lsort -unique $registers]
    }
    view - flat {
        set engines [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gorai_engine" *] {get_full_name $cell}]]
        foreach engine $engines {
            if {$session eq "view"} {
                puts [format "Balance: %s %s %-44s early %7.1f late %7.1f ps" $corner $session "$engine clock pin" \
                    {*}[arrival [get_pins $engine/core_clk]]]
            } else {
                lassign [register_clocks [get_cells $engine/*]] flops memories
                spread "$engine flops" $flops
            }
        }
        if {$session eq "view"} {
            foreach clock {core_clk ring_clk} {
                set pins {}
                foreach pin [all_registers -clock $clock -clock_pins] {
                    if {[get_property [get_cells -of_objects $pin] ref_name] ne "gorai_engine"} {
                        lappend pins $pin
                    }
                }
                spread "top $clock registers" $pins
            }
        }
        set captures {}
        foreach group $groups {
            lassign $group name patterns
            set pins {}
            foreach engine $engines {
                foreach pattern $patterns {
                    lappend pins {*}[get_pins $engine/$pattern]
                }
            }
            set ends [find_timing_paths -path_delay min -through $pins -group_path_count 100000 -endpoint_path_count 1]
            set registers {}
            set below {0 0 0}
            foreach end $ends {
                set pin [get_property $end endpoint]
                set cell [get_cells -of_objects $pin]
                if {[string first / [get_full_name $cell]] >= 0 || [get_property $cell ref_name] eq "gorai_engine"} continue
                set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
                if {[llength $clock] == 1} {
                    lappend registers $clock
                }
                set slack [get_property $end slack]
                foreach limit {10 20 40} index {0 1 2} {
                    if {$slack < $limit} {
                        lset below $index [expr {[lindex $below $index] + 1}]
                    }
                }
            }
            spread "top registers after engine $name" [lsort -unique $registers]
            puts [format "Balance: %s %s %-44s %6d ends, hold slack under 10, 20, 40 ps at %d, %d, %d" $corner $session \
                "ends after engine $name" [llength $ends] {*}$below]
            worst_hold "from engine $name" $pins
        }
        foreach engine $engines {
            set pins {}
            foreach group $groups {
                foreach pattern [lindex $group 1] {
                    lappend pins {*}[get_pins $engine/$pattern]
                }
            }
            worst_hold "from $engine" $pins
        }
    }
}
puts "Balance: $session at $corner done"
