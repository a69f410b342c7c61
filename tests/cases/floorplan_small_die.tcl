# Engine settings with a frozen die too small for the netlist
# The engine's floorplan stage must stop on these settings: a core of
# 97.2 x 97.2 um on whole sites and rows holds the netlist at about 55%.

source flow/gorai_engine_settings.tcl
set die_width 99.36
set die_height 99.36
