# nif_plane functional mode

# Hold the scan enable low, since shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]
