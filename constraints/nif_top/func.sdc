# nif_top functional mode

# Hold test mode off, since scan is timed in its own mode
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable off for the same reason
set_case_analysis 0 [get_ports scan_en]
