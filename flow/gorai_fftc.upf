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

# Clamp every engine output low in the top while pass is low. The clamps
# are the RTL's own AND gates (gorai_clamp), on the always-on rail, and pass
# comes from the power sequencer's isolation register and scan_mode.
set_isolation engine_outputs -domain ENGINES -applies_to outputs -clamp_value 0 \
    -isolation_supply always_on -isolation_signal pass -isolation_sense low -location parent
use_interface_cell engine_clamps -strategy engine_outputs -domain ENGINES -lib_cells {AND2x2_ASAP7_75t_R}

# Inputs into an engine need no clamp: the top drives them from the always-on rail
