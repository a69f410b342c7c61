# Worst slack of a standalone SDC

# Load one corner as sign-off does, from the signed-off netlist
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Time on-chip variation with recovery, removal and clock gating checks, as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst ends in ps
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "readback: setup %.6f ps" $setup]
puts [format "readback: hold %.6f ps" $hold]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
