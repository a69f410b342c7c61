# Placed timing in one mode

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# Open the placed design at the slow corner
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $out/3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize, then list the worst ends and paths
set report $out/3_place_$mode.rpt
puts "Timing of $level at placement, mode $mode"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -format end -sort_by_slack >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout} >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack >> $report
