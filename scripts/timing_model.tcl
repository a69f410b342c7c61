# Timing view of the cluster at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)

# Load one corner alone, because a second one would leak into every arc
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# Read the standalone constraints without the board's drivers. A driver on a
# port would be folded into every arc from it, and the SoC brings its own.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
read_spef $::env(SPEF)
set_operating_conditions -analysis_type on_chip_variation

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
