# Router options of the routed hold repair beyond OpenROAD's commands
#
# flow/port_hold.tcl pads the sample input's ports to the hold margin on the
# routed wires, in a repair that always has ends to mend. laypnr's hold
# repair still keeps slack in hand beyond the margin at ends that meet it,
# unless -hold_missed_only is given: without it the top's sample input took
# 40 more hold buffers and its setup came out 18 ps lower in the flow's own
# extraction (run hold-pad-8).
set port_hold_repair_options {-hold_missed_only}
