upf_version 3.0

# supplies at the partition's pins
create_supply_port VDD -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_CHAN -function {power VDD} -function {ground VSS}

# domain
create_power_domain PD_CHAN -include_scope -supply {primary SS_CHAN}

# power states
# In the block VDD is the switched VDD_SNS. The partition's outputs are clamped by the
# parent, so it holds no isolation of its own.
add_power_state SS_CHAN -supply \
    -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}

add_power_state PD_CHAN -domain \
    -state ON {-logic_expr {SS_CHAN == ON}} \
    -state OFF {-logic_expr {SS_CHAN == OFF}}
