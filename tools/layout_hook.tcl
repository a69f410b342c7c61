# Router settings beyond OpenROAD's commands

# Leave the top's nets into and over the engines to the slew and load limits.
# Without the sign-off aim, the router's repair still cures crosstalk on wires
# into and over hardened blocks, which buffered about 11,000 of the top's nets
# (RSZ-9972), and no sign-off limit asks for those cures.
if {$::env(LEVEL) eq "gorai_fftc"} {
    set_signoff_parts -noise_cures 0
}
