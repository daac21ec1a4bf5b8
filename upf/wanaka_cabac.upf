# Power intent of wanaka_cabac: engines 2 and 3 on the switched rail VDD_SW
upf_version 2.0
set_design_top wanaka_cabac

# supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_engine_2 u_engine_3}
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# VDD_SW is switched by the board regulator, so there is no switch cell on the die
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst wanaka_cabac_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst wanaka_cabac_pst -state {ON ON GND}
add_pst_state switched_off -pst wanaka_cabac_pst -state {ON OFF GND}

# The clamps already stand in the RTL as kit AND gates in PD_AON (u_power_control.u_clamp),
# driven straight from pwr_iso_en, so this strategy describes them and no cell is to be added.
set_isolation iso_switched -domain PD_SW -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal pwr_iso_en -isolation_sense high -location parent
