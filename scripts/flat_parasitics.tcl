# Placement parasitics of one level

# Open the placed level at the slow corner
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the netlist and the estimated wires of the same database
set block [ord::get_db_block]
puts "Flat: estimating [llength [$block getNets]] nets of [$block getName] from $::env(ODB)"
write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "Flat: no parasitics written to $::env(SPEF)"
    exit 1
}
puts "Flat: wrote $::env(NETLIST) and $::env(SPEF)"
