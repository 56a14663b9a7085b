# nif_top with VDD_PL off

# Hold test mode off, since scan is timed in its own mode
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable off for the same reason
set_case_analysis 0 [get_ports scan_en]
# Hold every clamp closed, as the power controller does while VDD_PL is off
set_case_analysis 1 [get_pins u_power_ctrl.u_iso_force*/Y]
# Stop the plane clocks at their gates, as the power controller does while VDD_PL is off
set_case_analysis 0 [get_pins u_power_ctrl.u_clock_gate*.u_cell/GCLK]
