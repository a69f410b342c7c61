# Clock tree

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Open the placement at both corners
source flow/corners.tcl
read_db $out/3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists estimate_rules]} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on the layer that the tree is routed on, since the
# platform's figure is for a far more resistive wire
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs' clock pins off the clock net, so that the tree builder
# does not give them a macro tree of their own
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] in $memory_clock_pins && [$pin getNet] ne "NULL"} {
            lappend memory_clocks $pin [$pin getNet]
            $pin disconnect
        }
    }
}
puts "Clock: [expr {[llength $memory_clocks] / 2}] SRAM clock pins taken off the tree"

# Build the tree, with skew held so that port registers stay near the mean
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Measure a clock pin's latency at a corner, midway between early and late
proc latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}

# Find the leaf buffers of the register tree below the SRAMs' clock net
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean_slow [mean_clock_arrival core_clk slow]
set mean_fast [mean_clock_arrival core_clk fast]
set leaves {}
set queue [lsort -unique [lmap {pin net} $memory_clocks {set net}]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set flop ""
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[string match SDF* [[$inst getMaster] getName]]} {
            set flop $load
        }
    }
    if {$flop ne ""} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend leaves [list [$driver getInst] "[[$flop getInst] getName]/CLK"]
            }
        }
    }
}

# Hang each SRAM on the register tree through a buffer of its own beside
# its clock pins. It copies the leaf buffer that is nearest the mean latency
# among the eight nearest, and is fed from that buffer's own input, so that
# the SRAM is clocked as the flops around it and no long leaf wire makes it
# late at the fast corner and early at the slow one. The buffer goes under
# the nearest ground strap outside the SRAM rather than at the end of the
# row, whose rails are fed from a strap up to 3.4 um away: there, the buffer
# that drives the data memory's clock made the engine's worst drop.
set straps {}
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer && [$box getDY] > [$box getDX]} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set straps [lsort -integer -unique $straps]
set memory_pins {}
foreach {pin net} $memory_clocks {
    dict lappend memory_pins [$pin getInst] $pin
}
dict for {memory pins} $memory_pins {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$memory getBBox]
    set under $x
    foreach strap $straps {
        if {($strap < [$outline xMin] || $strap > [$outline xMax]) && ($under == $x || abs($strap - $x) < abs($under - $x))} {
            set under $strap
        }
    }
    set near [lsort -integer -index 0 [lmap leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] {*}$leaf
    }]]
    set best ""
    foreach candidate [lrange $near 0 7] {
        lassign $candidate distance buffer flop
        set pin [get_pins $flop]
        set off [expr {abs([latency $pin slow] - $mean_slow) / $mean_slow + abs([latency $pin fast] - $mean_fast) / $mean_fast}]
        if {$best eq "" || $off < $best_off} {
            set best $buffer
            set best_off $off
        }
    }
    foreach input [$best getITerms] {
        if {[$input isInputSignal]} {
            set feed [$input getNet]
        }
    }
    set name "[regsub -all {[^A-Za-z0-9_]} [$memory getName] _]_clock"
    set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
    $buffer setLocation [expr {$under - [[$best getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $feed
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    foreach pin $pins {
        $pin connect $net
    }
    puts [format "Clock: %s on %s, fed as %s (%.1f%% off the mean latency)" \
        [$memory getName] $name [$best getName] [expr {100 * $best_off}]]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

# Delay a tree that shift clocks with another at its root, one buffer at a
# time, until its registers' mean arrival at the fast corner reaches the
# other's. Without this the shift paths between the two trees need a long
# chain of hold buffers on every bit. The fast corner is taken because hold
# binds there; at the slow one the delayed tree then comes somewhat late,
# which the slower cells cover.
if {[info exists shift_balance]} {
    lassign $shift_balance early_clock late_clock
    set target [mean_clock_arrival $late_clock fast]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm $early_clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set added 0
    while {1} {
        set now [mean_clock_arrival $early_clock fast]
        set step [expr {$added ? ($now - $start) / $added : 0}]
        if {$added == 0} {
            set start $now
        }
        if {$now + $step / 2 >= $target || $added >= 40} {
            break
        }
        insert_buffer -buffer_cell $shift_balance_buffer -net [[$port getNet] getName] -location $location \
            -buffer_name ${early_clock}_shift_delay -net_name ${early_clock}_shift_delay
        estimate_parasitics -placement
        incr added
    }
    puts [format "Clock: %s delayed by %d buffers at its root, mean arrival %.1f against %.1f of %s at the fast corner, %.1f against %.1f at the slow" \
        $early_clock $added $now $target $late_clock [mean_clock_arrival $early_clock slow] [mean_clock_arrival $late_clock slow]]
    detailed_placement
    estimate_parasitics -placement
}

# Time the ports against the built tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leave the hold of the ports padded on the routed wires to that repair
# (flow/port_hold.tcl)
if {[info exists routed_hold_ports]} {
    source flow/port_hold.tcl
    port_hold_defer $routed_hold_ports
}

# Repair limits, setup at the slow corner and hold at both, then legalize
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $out/4_cts_hold.rpt
write_db $out/4_cts.odb
