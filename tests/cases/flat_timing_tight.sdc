# Top constraints with uncertainties that no path of the cluster meets
source flow/gorai_fftc.sdc
set_clock_uncertainty -setup 600 [all_clocks]
set_clock_uncertainty -hold 100 [all_clocks]
