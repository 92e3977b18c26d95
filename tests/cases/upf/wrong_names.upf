# four names that the RTL lacks: the instance u_chan8, the port stat_date, the instance
# u_chn1 and the bit clamp_n[8]
create_power_domain PD_SNS -elements {u_chan0 u_chan1 u_chan8} -supply {primary SS_SNS}

set_isolation iso_chan0 -domain PD_SNS \
    -elements {u_chan0/res_tdata u_chan0/res_tvalid u_chan0/stat_date u_chan0/scan_out} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[0]} -isolation_sense low -clamp_value 0

set_isolation iso_chan1 -domain PD_SNS \
    -elements {u_chan1/res_tdata u_chn1/res_tvalid} \
    -applies_to outputs -location parent -isolation_supply SS_AON \
    -isolation_signal {clamp_n[8]} -isolation_sense low -clamp_value 0
