# Engine settings with three faults
# The floorplan check must fail on these settings against a good engine
# layout: signals reach M6, the supply pins are claimed on M7, and every pin
# is expected on the far edge from the spine.

source flow/gorai_engine_settings.tcl
set signal_layers M2-M6
set supply_layer M7
set pin_sides {* top}
