# Tie the enable of every engine's first scan clamp high, so that the scan
# output passes in function as well and no longer follows scan_mode
/u_scan_clamps\.g_bit\[0\]\.u_clamp\.u_and /{
n
s/\.B([^)]*)/.B(1'b1)/
}
