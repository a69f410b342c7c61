# Synthesis of one level

lassign $argv top out

# Libraries: the cells' slow corner, the macros' own views last
set_thread_count $::env(THREADS)
foreach file $::env(CELL_LIBS) {
    read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
    read_liberty $file
}

# Keep the cells that have a scan twin, and leave the scan flops for the scan step
set_dont_use $::env(DONT_USE_CELLS)

# Sources; a hardened block stays an instance
foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers stay as written, so that the register-level checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates beside those the source places
set_clock_gating -cells $::env(CLOCK_GATE) -min_bits 4

# Constraints of the flow's own mode
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Aim 5% beyond the layout's derate, for the scan flops and placed wires
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v

# Hints for the equivalence check, the clock gates among them
write_hints $out/hints
