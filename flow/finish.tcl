# Fill and final views

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

# Open the routed design at both corners
source flow/corners.tcl
read_db $out/$::env(ROUTED).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Fill every row gap, and join the fill's supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Join every cell's supply pin that is still on no net to the rail of its
# name. The top's connection rules name the engines alone, so that they get
# the switched rail, and the cells that came after the grid need this.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            $pin connect [$block findNet [[$pin getMTerm] getName]]
            incr joined
        }
    }
}
puts "Fill: $joined supply pins joined by name"

# Save the final database, its DEF and netlist before extraction
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Time on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $out/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_final_drv.rpt
