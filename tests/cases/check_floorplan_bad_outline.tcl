# Engine settings with another outline
# The floorplan check must fail on these settings against a good engine
# layout: they freeze the engine's first outline, 100.22 x 100.44 um.

source flow/gorai_engine_settings.tcl
set die_width 100.22
set die_height 100.44
