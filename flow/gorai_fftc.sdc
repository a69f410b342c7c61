# Cluster top constraints

source /opt/signoff/sdc.tcl

# With no mode named, the flow's own mode leaves the test inputs free, so that
# shift paths are repaired for hold on the functional clocks.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk}]
    set core scan_clk
    set ring scan_clk
    set core_period 10000
    set ring_period 10000
} else {
    create_clock -name core_clk -period 1176 [get_ports core_clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set core core_clk
    set ring ring_clk
    set core_period 1176
    set ring_period 10000
}
# Give the ring clock's port a second clock in the flow's own mode, at the
# core period and edge, for hold alone: in shift one clock drives both trees,
# so the tree builder and hold repair must see the paths between the two
# domains as the shift clock times them.
if {$mode eq "flow"} {
    create_clock -name ring_shift -period 1176 -add [get_ports ring_clk]
    set_clock_groups -physically_exclusive -group ring_clk -group ring_shift
    set_false_path -setup -from [get_clocks ring_shift]
    set_false_path -setup -to [get_clocks ring_shift]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Bound the crossings between the core and ring clocks to one core period,
# because only synchronizers and the words they qualify cross, and the
# receiving side waits at least two cycles of its own clock before it reads.
if {$mode ne "shift"} {
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}

# Bound the asynchronous assertion of both resets to one core period; only
# the reset synchronizers read the raw inputs, and their release is timed.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Hold the test inputs for the mode: functional paths in func and func_off,
# the chains with the clamps open in shift
if {$mode in {func func_off}} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Leave scan_mode untimed in the flow's own mode: it is held for a whole test
# session, and each sign-off mode fixes it by case analysis above
if {$mode eq "flow"} {
    set_false_path -from [get_ports scan_mode]
}

# Give scan_en eight core cycles in the flow's own mode: it changes only
# between shift and capture, on the 10 ns shift clock
if {$mode eq "flow"} {
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    set_multicycle_path 7 -hold -from [get_ports scan_en]
}

# Give scan_en the same eight core cycles into the ring clock's registers
# and clock gates in the flow's own mode, where the crossing bound of one
# core period would otherwise take it for a core signal
if {$mode eq "flow"} {
    set_max_delay [expr {8 * $core_period}] -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Close every engine output clamp in func_off, where the engines are off and
# isolation is asserted; the clamped engine outputs then time nothing.
if {$mode eq "func_off"} {
    set clamps [get_cells *u_clamp.u_and]
    set_case_analysis 0 [get_pins -of_objects $clamps -filter "lib_pin_name == B"]
}

# Drive and load every port as the board does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The engines' timing views are written without derates, so the derates
# above apply to their arcs as to any cell

# Sample input, west
set outside [at_mean_arrival $core]
set inputs [get_ports {s_in_data* s_in_valid}]
set outputs [get_ports s_in_ready]
if {$mode eq "shift"} {
    set limit [expr {0.50 * $core_period}]
} else {
    set limit 765
}
set_input_delay {*}$outside -max $limit $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $limit $outputs
set_output_delay {*}$outside -min 0 $outputs

# Result output, east
set inputs [get_ports r_out_ready]
set outputs [get_ports {r_out_data* r_out_valid}]
if {$mode eq "shift"} {
    set limit [expr {0.50 * $core_period}]
} else {
    set limit [expr {0.45 * $core_period}]
}
set_input_delay {*}$outside -max $limit $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $limit $outputs
set_output_delay {*}$outside -min 0 $outputs

# Register ring and power handshake, south
set outside [at_mean_arrival $ring]
set inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready pwr_ack}]
set outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* pwr_req}]
set limit [expr {0.50 * $ring_period}]
set_input_delay {*}$outside -max $limit $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $limit $outputs
set_output_delay {*}$outside -min 0 $outputs

# In shift these inputs are timed from the mean arrival of the one shift
# clock, which the core tree sets. Give them that reference for hold in the
# flow's own mode too, against the ring_shift clock, as for the ring chains'
# scan inputs below.
if {$mode eq "flow"} {
    set_input_delay {*}[at_mean_arrival $core] -min 0 -add_delay $inputs
}

# Scan, north: the top's two ring chains on the ring clock, the rest on the core clock
set core_names {scan_mode scan_en}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ring_names {scan_in[36] scan_in[37] scan_out[36] scan_out[37]}
set outside [at_mean_arrival $core]
set limit [expr {0.50 * $core_period}]
set inputs [get_ports -quiet $core_names -filter "direction == input"]
set outputs [get_ports -quiet $core_names -filter "direction == output"]
set_input_delay {*}$outside -max $limit $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $limit $outputs
set_output_delay {*}$outside -min 0 $outputs
set outside [at_mean_arrival $ring]
set limit [expr {0.50 * $ring_period}]
set inputs [get_ports $ring_names -filter "direction == input"]
set outputs [get_ports $ring_names -filter "direction == output"]
set_input_delay {*}$outside -max $limit $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $limit $outputs
set_output_delay {*}$outside -min 0 $outputs

# In shift the ring chains' inputs are timed from the mean arrival of the one
# shift clock, which the core tree sets, not the ring tree's. Give them that
# reference for hold in the flow's own mode too, against the ring_shift
# clock, so that repair pads them as shift times them.
if {$mode eq "flow"} {
    set_input_delay {*}[at_mean_arrival $core] -min 0 -add_delay $inputs
}
