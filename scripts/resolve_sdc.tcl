# Resolved constraints of one mode and corner

set run $::env(RUN)
set corners $::env(CORNERS)

# Load the signed-off layout at one corner, as sign-off times it. The port
# budgets then name the register nearest the mean clock arrival at that
# corner, which is a different register at each corner.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $run/layout/final.odb
foreach corner $corners {
    read_spef -corner $corner $run/parasitics/$corner.spef
}

# Read the flow's constraints in the sign-off mode, on the built trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
source $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Write what the timer holds, every port budget resolved
write_sdc -no_timestamp -digits 6 $::env(OUT)
puts "resolve_sdc: wrote $::env(OUT)"
