# Block power intent
upf_version 2.1

# Always-on domain
create_power_domain PD_AON -include_scope

# Supplies
create_supply_port VDD_AON -direction in
create_supply_port VDD_PL -direction in
create_supply_port VSS -direction in
create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_PL -domain PD_AON
create_supply_net VSS -domain PD_AON
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_PL -ports VDD_PL
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS

# Plane intent, loaded into each instance
set planes {0 1 2 3}
foreach plane $planes {
    load_upf upf/nif_plane.upf -scope u_plane$plane
    connect_supply_net VDD_PL -ports u_plane$plane/VDD
    connect_supply_net VSS -ports u_plane$plane/VSS
}

# External switch
# VDD_PL is switched outside the block by the die's power manager. The block
# requests it on pwr_sw_req and sees it on pwr_sw_ack, so no switch cell is
# placed here and the rail is described by its states alone.
add_port_state VDD_AON -state {ON 1.20}
add_port_state VDD_PL -state {ON 1.20} -state {OFF off}
add_port_state VSS -state {GND 0.00}

# Power modes
create_pst nif_modes -supplies {VDD_AON VDD_PL VSS}
add_pst_state ALL_ON -pst nif_modes -state {ON ON GND}
add_pst_state PL_OFF -pst nif_modes -state {ON OFF GND}

# Isolation
# Every plane output already has its own clamp cell in the RTL, in the
# wrapper instance u_iso<plane>_<port>: iso_clamp_and clamps to 0 and
# iso_clamp_or to 1. The strategies name those wrappers, so no tool adds a
# second clamp. The enables of plane p come from the always-on power
# controller: u_power_ctrl/iso_north_en[p] for the outputs to the north
# ports and u_power_ctrl/iso_en[p] for the rest.
set clamp_low_ports {
    cmd_ready xw_ready xr_valid xr_data
    ptr_drain_active ptr_drain_tag ptr_drain_col ptr_array_busy ptr_array_tag ptr_done_valid ptr_done_tag
    reg_rvalid reg_rerr reg_rtag reg_rdata scan_out
}
set clamp_north_ports {pb_tx_valid pb_tx_kind pb_tx_col pb_tx_data pb_rx_ready ac_valid ac_op ac_page}
set clamp_high_ports {sts_idle}

foreach plane $planes {
    set low_elements [lmap port $clamp_low_ports {string cat u_plane$plane/ $port}]
    set low_cells [lmap port $clamp_low_ports {list u_iso${plane}_$port data_out}]
    set_isolation iso_plane${plane}_low -domain u_plane$plane/PD_PLANE \
        -elements $low_elements -clamp_value 0 \
        -isolation_power_net VDD_AON -isolation_ground_net VSS \
        -isolation_signal "u_power_ctrl/iso_en\[$plane\]" -isolation_sense high \
        -location parent -instance $low_cells

    set north_elements [lmap port $clamp_north_ports {string cat u_plane$plane/ $port}]
    set north_cells [lmap port $clamp_north_ports {list u_iso${plane}_$port data_out}]
    set_isolation iso_plane${plane}_north -domain u_plane$plane/PD_PLANE \
        -elements $north_elements -clamp_value 0 \
        -isolation_power_net VDD_AON -isolation_ground_net VSS \
        -isolation_signal "u_power_ctrl/iso_north_en\[$plane\]" -isolation_sense high \
        -location parent -instance $north_cells

    set high_elements [lmap port $clamp_high_ports {string cat u_plane$plane/ $port}]
    set high_cells [lmap port $clamp_high_ports {list u_iso${plane}_$port data_out}]
    set_isolation iso_plane${plane}_high -domain u_plane$plane/PD_PLANE \
        -elements $high_elements -clamp_value 1 \
        -isolation_power_net VDD_AON -isolation_ground_net VSS \
        -isolation_signal "u_power_ctrl/iso_en\[$plane\]" -isolation_sense high \
        -location parent -instance $high_cells
}
