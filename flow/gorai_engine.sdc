# Engine constraints

source /opt/signoff/sdc.tcl

# With no mode named, the flow's own mode leaves scan_en free, so that shift
# paths are repaired for hold on the functional clock.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Core clock, or the shift clock on the same port
if {$mode eq "shift"} {
    set clock scan_clk
    set period 10000
} else {
    set clock core_clk
    set period 1176
}
create_clock -name $clock -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Hold scan_en for the mode: functional paths in func, the chains in shift
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Give scan_en eight core cycles in the flow's own mode: it changes only
# between shift and capture, on the 10 ns shift clock
if {$mode eq "flow"} {
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    set_multicycle_path 7 -hold -from [get_ports scan_en]
}

# Drive and load every port as the top does
if {![info exists ::env(GORAI_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs by 10%, because they have a typical view only
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Ports toward the top: the top keeps 70% of the cycle for its wires and
# clamps behind each output, and 65% ahead of each input, because an input
# that goes straight to an SRAM pin needs the SRAM's setup and hold time and
# its hold buffers inside the engine
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival $clock]
if {$mode eq "shift"} {
    set input_share 0.50
    set output_share 0.50
} else {
    set input_share 0.65
    set output_share 0.70
}
set_input_delay {*}$outside -max [expr {$input_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
