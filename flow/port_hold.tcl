# Input ports whose hold is padded once, on the routed wires
#
# A level's settings may name input ports in routed_hold_ports. The repairs
# at the clock tree and the global routes, and the routed design's repair of
# every other end, leave their hold unchecked in their own sessions. A last
# repair of the routed design then pads them to the hold margin and no
# further. The sample input of the top needs some 30 ps at FF on each of its
# 65 inputs, since its budget counts from the mean clock arrival with the 5%
# derates on both clock paths. Padded at the clock tree and again at each
# later repair, in buffers of 11 ps at FF and 28 ps at SS each, and padded
# further where they meet hold narrowly, these paths take a buffer or two
# more than the routed wires need, and each costs the port's setup 28 ps at
# SS. The constraints themselves keep every hold check.

proc port_hold_ports {patterns} {
    set ports [get_ports $patterns -filter "direction == input"]
    if {![llength $ports]} {
        error "Port hold: no input port matches $patterns"
    }
    return $ports
}

# Leave the ports' hold unchecked in this session
proc port_hold_defer {patterns} {
    set ports [port_hold_ports $patterns]
    set_false_path -hold -from $ports
    puts "Port hold: hold of [llength $ports] ports left to the routed wires"
}

# Check the ports' hold again, and pad every end that misses the hold margin.
# A router that keeps slack in hand beyond the margin at the ends that meet
# it takes the options that stop this from the repair hook, which the
# Makefile names in REPAIR_HOOK, as the list port_hold_repair_options.
proc port_hold_pad {patterns margin} {
    set ports [port_hold_ports $patterns]
    unset_path_exceptions -hold -from $ports
    set port_hold_repair_options {}
    if {[info exists ::env(REPAIR_HOOK)]} {
        source $::env(REPAIR_HOOK)
    }
    puts "Port hold: hold of [llength $ports] ports padded on the routed wires to $margin"
    repair_timing -hold -hold_margin $margin {*}$port_hold_repair_options
}
