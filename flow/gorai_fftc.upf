# Cluster power intent

# Supplies: VDD always on, VDD_SW switched by the board regulator, VSS common
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set switched -function {power VDD_SW} -function {ground VSS}

# Domains: the top always on, the eight engines on the switched rail
create_power_domain TOP -include_scope -supply {primary always_on}
create_power_domain ENGINES -supply {primary switched} -supply {default_isolation always_on} \
    -elements {u_engine_0 u_engine_1 u_engine_2 u_engine_3 u_engine_4 u_engine_5 u_engine_6 u_engine_7}

# Rail states
add_power_state always_on -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state switched -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}} \
    -state OFF {-supply_expr {power == OFF}}

# Clamp every engine output low in the top. The clamps are the RTL's own AND
# gates (gorai_clamp) on the always-on rail. The functional outputs pass while
# pass is high, that is while the power sequencer's isolation register is
# clear or scan_mode is high.
set_isolation engine_outputs -domain ENGINES -applies_to outputs \
    -exclude_elements {u_engine_0/scan_out u_engine_1/scan_out u_engine_2/scan_out u_engine_3/scan_out
        u_engine_4/scan_out u_engine_5/scan_out u_engine_6/scan_out u_engine_7/scan_out} \
    -clamp_value 0 -isolation_supply always_on -isolation_signal pass -isolation_sense low -location parent
use_interface_cell engine_clamps -strategy engine_outputs -domain ENGINES -lib_cells {AND2x2_ASAP7_75t_R}

# The scan outputs pass only while scan_mode is high. They carry nothing in
# function, and a chain may end on a flop that reset does not clear.
set_isolation engine_scan_outputs -domain ENGINES -applies_to outputs \
    -elements {u_engine_0/scan_out u_engine_1/scan_out u_engine_2/scan_out u_engine_3/scan_out
        u_engine_4/scan_out u_engine_5/scan_out u_engine_6/scan_out u_engine_7/scan_out} \
    -clamp_value 0 -isolation_supply always_on -isolation_signal scan_mode -isolation_sense low -location parent
use_interface_cell engine_scan_clamps -strategy engine_scan_outputs -domain ENGINES -lib_cells {AND2x2_ASAP7_75t_R}

# Inputs into an engine need no clamp: the top drives them from the always-on rail
