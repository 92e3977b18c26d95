upf_version 3.0

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_SNS -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SNS
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SNS -ports VDD_SNS
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SNS -function {power VDD_SNS} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_SNS -elements {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7} \
    -supply {primary SS_SNS}

# power states
# VDD_SNS is switched off-chip by the radio unit's power manager, so the block holds no
# power switch. The partitions keep no state across an off period: they are held in
# synchronous reset until the rail is back.
add_power_state SS_AON -supply \
    -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL}
add_power_state SS_SNS -supply \
    -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}

add_power_state PD_TOP -domain \
    -state ON {-logic_expr {SS_AON == ON}}
add_power_state PD_SNS -domain \
    -state ON {-logic_expr {SS_SNS == ON && SS_AON == ON}} \
    -state OFF {-logic_expr {SS_SNS == OFF && SS_AON == ON}}

# both rails are at the same voltage
set_level_shifter ls_none -domain PD_SNS -no_shift

# isolation
# The clamps are instantiated in the RTL of niamey and must not be inserted again: every
# partition output passes its own niamey_clamp (an AND2 cell, instances
# g_edge[c].g_clamp[b].u_clamp and g_edge[c].g_scan_clamp[b].u_clamp) in the always-on
# region. Their control clamp_n[c] is low while the power sequencer holds partition c
# clamped, and scan_en forces it high. Each strategy below describes one partition's bank.
set_isolation iso_chan0 -domain PD_SNS \
    -elements {u_chan0/cell_tready u_chan0/take_valid u_chan0/take_last u_chan0/closed u_chan0/stat_done
               u_chan0/stat_valid u_chan0/stat_data u_chan0/table_ready u_chan0/res_tdata u_chan0/res_tvalid
               u_chan0/res_tlast u_chan0/res_tuser u_chan0/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[0]} -isolation_sense low -clamp_value 0

set_isolation iso_chan1 -domain PD_SNS \
    -elements {u_chan1/cell_tready u_chan1/take_valid u_chan1/take_last u_chan1/closed u_chan1/stat_done
               u_chan1/stat_valid u_chan1/stat_data u_chan1/table_ready u_chan1/res_tdata u_chan1/res_tvalid
               u_chan1/res_tlast u_chan1/res_tuser u_chan1/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[1]} -isolation_sense low -clamp_value 0

set_isolation iso_chan2 -domain PD_SNS \
    -elements {u_chan2/cell_tready u_chan2/take_valid u_chan2/take_last u_chan2/closed u_chan2/stat_done
               u_chan2/stat_valid u_chan2/stat_data u_chan2/table_ready u_chan2/res_tdata u_chan2/res_tvalid
               u_chan2/res_tlast u_chan2/res_tuser u_chan2/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[2]} -isolation_sense low -clamp_value 0

set_isolation iso_chan3 -domain PD_SNS \
    -elements {u_chan3/cell_tready u_chan3/take_valid u_chan3/take_last u_chan3/closed u_chan3/stat_done
               u_chan3/stat_valid u_chan3/stat_data u_chan3/table_ready u_chan3/res_tdata u_chan3/res_tvalid
               u_chan3/res_tlast u_chan3/res_tuser u_chan3/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[3]} -isolation_sense low -clamp_value 0

set_isolation iso_chan4 -domain PD_SNS \
    -elements {u_chan4/cell_tready u_chan4/take_valid u_chan4/take_last u_chan4/closed u_chan4/stat_done
               u_chan4/stat_valid u_chan4/stat_data u_chan4/table_ready u_chan4/res_tdata u_chan4/res_tvalid
               u_chan4/res_tlast u_chan4/res_tuser u_chan4/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[4]} -isolation_sense low -clamp_value 0

set_isolation iso_chan5 -domain PD_SNS \
    -elements {u_chan5/cell_tready u_chan5/take_valid u_chan5/take_last u_chan5/closed u_chan5/stat_done
               u_chan5/stat_valid u_chan5/stat_data u_chan5/table_ready u_chan5/res_tdata u_chan5/res_tvalid
               u_chan5/res_tlast u_chan5/res_tuser u_chan5/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[5]} -isolation_sense low -clamp_value 0

set_isolation iso_chan6 -domain PD_SNS \
    -elements {u_chan6/cell_tready u_chan6/take_valid u_chan6/take_last u_chan6/closed u_chan6/stat_done
               u_chan6/stat_valid u_chan6/stat_data u_chan6/table_ready u_chan6/res_tdata u_chan6/res_tvalid
               u_chan6/res_tlast u_chan6/res_tuser u_chan6/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[6]} -isolation_sense low -clamp_value 0

set_isolation iso_chan7 -domain PD_SNS \
    -elements {u_chan7/cell_tready u_chan7/take_valid u_chan7/take_last u_chan7/closed u_chan7/stat_done
               u_chan7/stat_valid u_chan7/stat_data u_chan7/table_ready u_chan7/res_tdata u_chan7/res_tvalid
               u_chan7/res_tlast u_chan7/res_tuser u_chan7/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[7]} -isolation_sense low -clamp_value 0
