# Close the top's first scan output clamp: its enable, scan_mode after the
# buffer, tied low in place of the net
/scan_out_clamp_32 (/{n;s/\.B([^)]*)/.B(1'b0)/;}
