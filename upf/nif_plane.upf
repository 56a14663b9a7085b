# Plane partition power intent
upf_version 2.1

# Domain
create_power_domain PD_PLANE -include_scope

# Supplies
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD -domain PD_PLANE
create_supply_net VSS -domain PD_PLANE
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_PLANE -primary_power_net VDD -primary_ground_net VSS

# Supply states
add_port_state VDD -state {ON 1.20} -state {OFF off}
add_port_state VSS -state {GND 0.00}
