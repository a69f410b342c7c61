# Top settings with the scan ports' clocks swapped
# The floorplan check must fail on these settings against a good top layout:
# every chain then starts and ends on flops of the other clock than the one
# named for its ports.

source flow/gorai_fftc_settings.tcl
set scan_chains {ring_clk {32 33 34 35} core_clk {36 37}}
