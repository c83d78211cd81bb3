# Router top power intent

upf_version 2.1
set_design_top router_top

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_LOCAL -elements {u_local}

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_LOCAL -function {power VDD_SW} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_LOCAL -handle PD_LOCAL.primary

# Supply states
# VDD_SW is switched off by the package regulator, outside the block, so the block has no power switch.
add_power_state SS_TOP -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_LOCAL -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_LOCAL -state OFF {-supply_expr {power == `{OFF}} -simstate CORRUPT}
create_pst router_pst -supplies {VDD VDD_SW VSS}
add_pst_state local_on -pst router_pst -state {ON ON ON}
add_pst_state local_off -pst router_pst -state {ON OFF ON}

# Isolation of the region's outputs
# The AND clamps are in the RTL (iso_clamp instances in router_top), on VDD outside the fence. Their enable iso_n is low while the local port controller isolates the region, and test_mode forces it high.
set_isolation iso_local \
  -domain PD_LOCAL \
  -applies_to outputs \
  -isolation_supply_set SS_TOP \
  -isolation_signal iso_n \
  -isolation_sense low \
  -clamp_value 0 \
  -location parent \
  -instance {{u_iso_notice out_data} {u_iso_slot out_data} {u_iso_sw_in out_data} {u_iso_in_credit out_data} {u_iso_out out_data} {u_iso_idle out_data} {u_iso_scan out_data}}

# Inputs of the region need no isolation, because they are driven from VDD.
set_isolation iso_local_inputs \
  -domain PD_LOCAL \
  -applies_to inputs \
  -no_isolation
