# Plane partition settings

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. common flow.tcl]
# the clock tree's moves of single sinks, which the top uses too
source [file join $flow_dir .. common top_planes.tcl]

# design
set DESIGN_NAME nif_plane
set BUILD_DIR [flow_env LAYOUT_DIR build/nif_plane]
set NETLIST [flow_env LAYOUT_NETLIST build/synth/nif_plane/synth.v]
set SDC_FILE [flow_env LAYOUT_SDC constraints/nif_plane/nif_plane.sdc]
set PLATFORM_DIR [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]

# kit
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set BANK_CELL RM_IHPSG13_1P_256x64_c2_bm_bist
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/$BANK_CELL.lef]
set CORNERS {slow fast}
# The banks' Liberty comes from the kit's own views, because the platform's
# copies give A_DOUT a capacitance limit of 6.4e-14 pF, which buffers every
# read output.
set BANK_LIB_DIR [flow_env PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set LIB_FILES(slow) [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $BANK_LIB_DIR/${BANK_CELL}_slow_1p08V_125C.lib]
set LIB_FILES(fast) [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $BANK_LIB_DIR/${BANK_CELL}_fast_1p32V_m55C.lib]
set LIB_FILES(typ) [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $BANK_LIB_DIR/${BANK_CELL}_typ_1p20V_25C.lib]
set SETRC_FILE $PLATFORM_DIR/setRC.tcl
# Capacitance of each corner against the extraction rules, as sign-off
# extracts it (C_UNIT of its SPEF): slow 1.12, fast 0.88
set CORNER_CAP_SCALE {slow 1.12 fast 0.88}
# Clock wires are estimated with the resistance and capacitance per um of
# the layers that the routed clock nets take: on release 2.0's routed
# layouts, Metal2 17 to 18%, Metal3 15 to 20%, Metal4 28 to 37% and Metal5
# 29 to 35% of their length at either level, 1.14 ohm and 0.146 fF per um,
# where the platform's estimate takes 2.49 ohm. With that, the top's tree
# reached its registers 0.21 ns later at the tree stage than on the routed
# layout, and trees balanced on the estimate came apart after routing.
set CLOCK_WIRE_RC {1.14E-03 1.46E-04}
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules
set PLACE_SITE CoreSite
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set BUFFER_CELL sg13g2_buf_2

# supplies
set POWER_NET VDD
set GROUND_NET VSS
set SUPPLY_PINS {
  VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
  VSS {^VSS$ ^VSS!$}
}

# timing
set SETUP_CORNER slow
set HOLD_CORNER fast
# A placed WNS within 5% of the 6.666 ns period.
set PLACE_WNS_LIMIT -0.333
# Keep edges within a tenth of the period, far below Liberty's 2.5 ns,
# so that repair drives long wires with strong cells.
set MAX_TRANSITION 0.666

# floorplan
# The core is derived in floorplan.tcl from the netlist's cell area at
# CORE_UTILIZATION, and its two sides together so that the block around the
# four planes is BLOCK_ASPECT to 1. CELL_GROWTH allows for the clock tree,
# repair and spare cells still to come: at 6.666 ns the routed plane's cells
# came to 1.291 times the synthesized and scan cells (293,481 against
# 227,318 um2), where 1.26 had been measured at 7.5 ns.
set CORE_UTILIZATION 52
set CELL_GROWTH 1.29
# Growth of the cells from placement to the routed plane, which the
# floorplan check at placement allows for (263,119 to 296,344 um2 on P-32)
set PLACE_GROWTH_TO_COME 1.126
set BLOCK_ASPECT 5.0
# The block around the planes, as the top's floorplan makes it: its center
# from the top's own cell area, the channels, the south bus channel and the
# north rows.
set BLOCK_CENTER_WIDTH 432.96
set BLOCK_CHANNEL 39.84
set BLOCK_SOUTH 162.54
set BLOCK_NORTH 41.58
set CORE_MARGIN {4.8 3.78}
set TRACK_PITCH {0.48 0.42}
set MACRO_PLACE_HALO {10 10}
# Space between the banks. At 80 um the global router counted 263 tracks
# across the channel's mouth for 428 nets of the cache's data path.
set BANK_CHANNEL 96
set BANK_ORIENT {R0 MX}
set PIN_EDGES {
  bottom {cmd_* xw_* xr_* ptr_* sts_* reg_* clk rst_n scan_*}
  top {pb_tx_* pb_rx_* ac_*}
}
set IO_PLACER_H Metal3
set IO_PLACER_V {Metal2 Metal4}
set PIN_CORNER_GAP 10

# routing layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set SUPPLY_PIN_LAYER TopMetal1

# scan
set SCAN_CHAINS 4
set SCAN_ENABLE scan_en
set SCAN_IN scan_in
set SCAN_OUT scan_out
set SCAN_CELLS {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set SCAN_DATA_PIN SCD
set SCAN_ENABLE_PIN SCE
set SCAN_OUTPUT_PIN Q
set SCAN_BAND 40

# power grid
set PDN_RAIL_WIDTH 0.44
set PDN_TOP_WIDTH 2.2
set PDN_TOP_PITCH 75.6
set PDN_TOP_OFFSET 13.6
set PDN_BANK_WIDTH 2.0
set PDN_BANK_PITCH 20.0
set PDN_BANK_OFFSET 4.0

# place
set PLACE_DENSITY 0.60
# One in ten of the plane's nets longer than 100 um was routed 1.36 times
# its pins' bounding box, so an estimate may read 1 - 1 / 1.36 = 27% low.
set SLEW_MARGIN 27
set CAP_MARGIN 27
# A tie drives up to the kit's fanout limit of 8. Grouped by distance from
# their first pin, the plane's 3,257 tied pins filled groups of 6.4 on
# average within 40 um and of 7.6 within 60 um, against 8 at best.
set TIE_RADIUS 60
set TIE_MAX_LOADS 8
# Groups of 23 spare cells, 1.5% of the 16,700 placed cells
set SPARE_GROUPS 11

# clock tree
set CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUF sg13g2_buf_16
set CTS_CLUSTER_SIZE 8
set CLOCK_GATE_CELL sg13g2_slgcp_1
# A gate drives 8 to 98 registers from the kit's single drive strength, so
# its subtree starts from a middle-sized buffer.
set CTS_GATED_ROOT_BUF sg13g2_buf_4
set CTS_GATED_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Leaf clusters of up to 8 registers over 100 um, which kept the slew at a
# register under 85 ps and took 716 buffers where 50 um took 971.
set CTS_CLUSTER_DIAMETER 100
set CTS_BUF_DISTANCE 100
# region taps stand just east of the banks' halo
set CTS_TAP_GAP 15.0
# gated branches across a bank pass two of these at the taps
set CTS_CROSS_BUF sg13g2_buf_8
# Each bank is clocked this much ahead of the mean of its read data's
# capture registers, from a tree point within the reach, padded with the
# pad cell (see cts.tcl)
set BANK_CAPTURE_CLOCK_PINS {u_cache.capture*/CLK}
set BANK_CLOCK_LEAD 0.25
set BANK_CLOCK_REACH 300
set BANK_CLOCK_PAD sg13g2_buf_4
# The bank's own buffer behind that point, whose delay the target allows
# for. Hung on the tree point itself, a bank's clock pin delayed the
# bank_wdata registers on it and spread the plane's registers over 0.229 ns.
set BANK_CLOCK_BUFFER_DELAY 0.12
# Repair aims at the sign-off targets of 0.15 ns of setup and 0.05 ns of
# hold plus the 0.30 ns by which sign-off read the plane's setup slack
# below the flow's in release 1.1, and the 0.056 ns of hold that routing
# took from the global-route figure at the banks' data inputs once the banks
# were clocked from earlier tree points (0.093 to 0.037 ns).
set SETUP_SLACK_MARGIN 0.45
set HOLD_SLACK_MARGIN 0.11

# global route
# Keep back 0.65 of Metal2 and 0.5 of Metal3 for the detailed router. The
# global router then reports about 120 gcells over that adjusted capacity
# at the bank channel's mouth and in the strip west of the upper bank, all
# with free tracks, and the detailed router clears them. Counting every
# track left none, but slowed the cmd_col inputs by 0.18 ns, which the
# top's far planes need.
set ROUTING_LAYER_ADJUSTMENT {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ANTENNA_CELL sg13g2_antennanp
# Ratio margin in percent on the detailed routes, which the top needs to
# bridge its wires to the ports
set PORT_ANTENNA_MARGIN 15

# detailed route
set DETAILED_ROUTE_ITERATIONS 64

# clock skew trim on the routed layout (skew.tcl, flow/common/skew_trim.tcl):
# each sink within the window of its target at the setup corner, by moving
# branches to tree points within the reach that take no more than the
# fanout limit's loads, or by pads of about the pad delay each; a point
# serves where it comes within half the shift of the wanted arrival, with
# the wire delay per um as the estimate of the route to it
set SKEW_PASSES 8
set SKEW_THREADS [flow_env SKEW_THREADS 4]
set SKEW_WINDOW 0.06
set SKEW_REACH 150
set SKEW_FAR_REACH 0
set SKEW_FAR_CELLS 0
set SKEW_MAX_LOADS 8
set SKEW_WIRE_DELAY 0.0004
# A branch moved to a point loads it with its wire: about 0.0012 ns per um
# over the point's drive, as the point's other sinks came later on the
# top's layout of a97f795 (0.036 to 0.080 ns behind a buf_2 for 58 to
# 120 um). The plane keeps its wire delay per um, with which its passes,
# all within 150 um, converge. A point shifts its other sinks by at most
# the window, and none of them past it.
set SKEW_LOAD_DELAY 0.0012
set SKEW_POINT_SHIFT 0.06
set SKEW_POINT_GAIN 0.5
set SKEW_PAD_CELL sg13g2_buf_2
set SKEW_PAD_DELAY 0.10
set SKEW_BUFFER_PATTERN sg13g2_buf_*
set SKEW_GATE_PATTERN sg13g2_slgcp*
set SKEW_ANTENNA_MARGIN $PORT_ANTENNA_MARGIN

# final
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
