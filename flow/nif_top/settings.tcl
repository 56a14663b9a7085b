# Top layout settings

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. common flow.tcl]
source [file join $flow_dir .. common top_planes.tcl]
source [file join $flow_dir .. common top_scan.tcl]
source [file join $flow_dir .. common top_checks.tcl]

# design
set DESIGN_NAME nif_top
set BUILD_DIR [flow_env TOP_LAYOUT_DIR build/nif_top]
set NETLIST [flow_env TOP_LAYOUT_NETLIST build/synth/nif_top/synth.v]
set SDC_FILE [flow_env TOP_LAYOUT_SDC constraints/nif_top/nif_top.sdc]
# Setup is repaired in the functional mode, with test_mode and scan_en held
# low, since scan shift runs at 40 ns; hold repair reads SDC_FILE alone.
set FUNC_SDC_FILE [flow_env TOP_LAYOUT_FUNC_SDC constraints/nif_top/func.sdc]
set PLATFORM_DIR [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]

# planes
set PLANE_CELL nif_plane
set PLANE_LEF [flow_env TOP_LAYOUT_PLANE_LEF build/nif_plane/nif_plane.lef]
set PLANE_LIBS(slow) [flow_env TOP_LAYOUT_PLANE_LIB_SLOW build/nif_plane/nif_plane_slow.lib]
set PLANE_LIBS(fast) [flow_env TOP_LAYOUT_PLANE_LIB_FAST build/nif_plane/nif_plane_fast.lib]
set PLANE_LIBS(typ) [flow_env TOP_LAYOUT_PLANE_LIB_TYP build/nif_plane/nif_plane_typ.lib]

# kit
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set ADDITIONAL_LEFS [list $PLANE_LEF]
set CORNERS {slow fast}
set LIB_FILES(slow) [list $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PLANE_LIBS(slow)]
set LIB_FILES(fast) [list $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $PLANE_LIBS(fast)]
set LIB_FILES(typ) [list $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib $PLANE_LIBS(typ)]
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
set POWER_NET VDD_AON
set PLANE_POWER_NET VDD_PL
set GROUND_NET VSS
set SUPPLY_PINS {
  VDD_AON {^VDD$}
  VSS {^VSS$}
}
set PLANE_SUPPLY_PINS {
  VDD_PL {^VDD$}
  VSS {^VSS$}
}

# timing
set SETUP_CORNER slow
set HOLD_CORNER fast
# A placed WNS within 5% of the 6.666 ns period.
set PLACE_WNS_LIMIT -0.333
# Keep edges within a tenth of the period, as in the plane, so that repair
# drives the long links with strong cells. Routed and extracted at the slow
# corner, such wires carry about 30% more capacitance than the estimates.
set MAX_TRANSITION 0.666

# floorplan
# The strip is derived in floorplan.tcl from the plane abstract: four
# planes, two channels and the center across, the south channel, a plane
# and the north rows up. The center holds CENTER_SHARE of the top's cells,
# grown by CELL_GROWTH for the tree, repair and spares, at the density at
# which release 1.1's center routed (75% of the cells at 46.7%).
set CENTER_SHARE 0.75
set CENTER_UTILIZATION 46.7
set CELL_GROWTH 1.20
# Widest channel between two planes, rounded down to whole sites
set PLANE_CHANNEL 40
set SOUTH_CHANNEL_MIN 160
# Eleven north rows. The clamps, buffers and hold cells of 169 ports a
# plane overflowed global routing along the edge with four, and with seven
# once the planes' pin spans narrowed to about 290 um. At 6.666 ns hold
# repair put 598 and then 857 cells on the north nets, where it had put 468
# at 7.5 ns. Eight rows overflowed 337 gcells on Metal3 and Metal5 at the
# ends of the pin spans of planes 0, 1 and 3, and nine rows 698 gcells, up
# to 251% over plane 3's pins (GRT-0232).
set NORTH_ROWS 11
set EDGE_ROWS 1
set PLANE_ORIENT {R0 R0 MY MY}
set TRACK_PITCH {0.48 0.42}
# One row is lost next to each plane edge, so that no rail runs on a
# plane's obstruction.
set MACRO_PLACE_HALO {2 1}
# A fence under each plane's south pins and one in the north rows over its
# north pins, each wider than the pin span by its margin. The north fence
# also holds the port buffers, so it spreads further.
set CLAMP_FENCE_MARGIN {south 30 north 100}
set SOUTH_FENCE_ROWS 8
# Longest wire from a plane output to its clamp, which cannot be buffered
set CLAMP_DISTANCE_LIMIT 150
set SOUTH_CHANNEL_DENSITY 20
set SOUTH_PINS {ca_* dqi_* dqo_* axi_* pwr_* clk por_n rst_n test_mode scan_*}
set NORTH_PINS {pb%d_* ac%d_*}
set NORTH_PIN_MARGIN 20
set IO_PLACER_H Metal3
set IO_PLACER_V {Metal2 Metal4}
set PIN_CORNER_GAP 10

# routing layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set PLANE_PIN_LAYER TopMetal1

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
set SCAN_CLOCK_PIN CLK
set SCAN_BAND 40

# power grid
# TopMetal2 runs east to west in groups of VDD_PL, VDD_AON and VSS, placed
# from the planes' north edge, so that the last VDD_PL strap runs just
# inside the planes and VDD_AON and VSS over the north rows.
# VSS carries the current of both rails to five taps on the south edge, and
# the first grid (TopMetal1 2.2 um every 75.6 um, TopMetal2 4 um) dropped
# 35 mV on it at sign-off, three times the top's share. TopMetal1 is now
# wider and twice as dense for the north to south current, TopMetal2 wider
# for the run along the edge to a tap, and the stacks down to Metal1 stay
# two cuts wide so that they take no more routing tracks than before.
# No TopMetal2 strap is wider than 5 um, since the kit's rule TM2.bR asks
# 5 um of space beside a wider line over a run of more than 50 um; the
# straps are 4.8 um wide and 3.2 um apart, so that the groups come every
# 24 um and TopMetal2 covers 60% of the strip (the rule TM2.d allows 70%).
set PDN_RAIL_WIDTH 0.44
set PDN_TOP1_WIDTH 6.0
set PDN_TOP1_PITCH 37.8
set PDN_TOP1_OFFSET 13.6
set PDN_RAIL_STACK_COLUMNS 2
set PDN_TOP2_NETS {VDD_PL VDD_AON VSS}
set PDN_TOP2_WIDTH 4.8
set PDN_TOP2_SPACING 3.2
set PDN_TOP2_PITCH 24.0
set PDN_TOP2_PLANE_GAP 4.6
set SUPPLY_TAPS 5

# place
set PLACE_DENSITY 0.60
set MAX_WIRE_LENGTH 600
# A tie drives up to the kit's fanout limit of 8. The top's tied pins lie
# about half as dense as the plane's (2.0 against 4.5 per 1,000 um2 of
# free core), so the plane's 60 um grows by the square root of that ratio.
set TIE_RADIUS 80
set TIE_MAX_LOADS 8
# Groups of 23 spare cells, about 1.5% of the 19,000 placed cells
set SPARE_GROUPS 13

# clock tree
set CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUF sg13g2_buf_16
set CTS_CLUSTER_SIZE 8
# Leaf clusters of up to 8 registers over 100 um, as in the plane
set CTS_CLUSTER_DIAMETER 100
set CTS_BUF_DISTANCE 100
# Cells ahead of the largest branch of top registers, to align it with the
# planes' registers. At 6.666 ns the tree reaches that branch's 470
# registers with the planes without them: with a buf_8 and a buf_16 there
# they came 0.30 ns after the planes' mean of 5.70 ns at the slow corner,
# and the other top registers within 0.05 ns of it.
set CTS_REGISTER_DELAY_CELLS {}
set AXI_GATE_CLOCK_PIN u_clock_div.u_gate_axi.u_cell/CLK
set AXI_DIVIDER_CLOCK_PIN {u_clock_div.divider_q*/CLK}
set AXI_MUX_TEST_PIN u_clock_div.u_clock_mux/A1
# In shift the AXI inputs count from the core registers' mean with no
# minimum delay, which hold repair does not see in the functional mode, so
# the test input leads the divided clock by this much (hold slack -0.025 ns
# at the AXI inputs with no lead).
set AXI_MUX_TEST_LEAD 0.15
set AXI_CLOCK_REACH 300
# A top register that the tree reaches this much after the mean is clocked
# from an earlier tree point: half the sign-off's 0.5 ns for port registers
set CTS_LATE_SINK 0.25
set AXI_CLOCK_PAD sg13g2_buf_4
# A clock gate is clocked from another tree point within the reach where
# its registers arrive more than the tolerance after the mean
set GATE_CLOCK_TOLERANCE 0.06
set GATE_CLOCK_REACH 300
set AXI_DIVIDER_SCAN_DELAY sg13g2_dlygate4sd3_1
# Clock skew trim on the routed layout (skew.tcl, flow/common/skew_trim.tcl;
# the plane's settings say what each does). The clock divider's registers
# keep their early clock. The plane's own timing reads its registers'
# median insertion 0.056 ns longer than the top's timing of a plane clock
# pin's branch (2.725 against 2.669 ns on the layouts of ebb9d49).
set SKEW_PASSES 8
set SKEW_THREADS [flow_env SKEW_THREADS 4]
set SKEW_WINDOW 0.06
# The top's tree puts its levels 150 to 360 um apart, so a point one or two
# levels above a branch often lies beyond 150 um; the load delay keeps
# such a wire to a strong point.
set SKEW_REACH 300
# a branch of up to three tree cells, such as a plane's clock gate, its
# buffer and the plane's clock pin, may take a point up to this far: the
# trunk to the outer planes is a chain of buffers 150 um apart
set SKEW_FAR_REACH 600
set SKEW_FAR_CELLS 3
set SKEW_MAX_LOADS 8
# A branch moved to a point loads it with its wire, about 0.001 ns per um
# over the point's drive, and takes the point's arrival with that delay
# and no more: on the top's layout of a97f795 the point's other sinks came
# 0.036 to 0.080 ns later behind a buf_2 for 58 to 120 um and 0.16 ns
# behind a buf_4 for 528 um, and 19 moved branches came within 0.03 ns
# (rms) of the point's arrival with that load delay, with no term for the
# wire's own length. A point shifts its other sinks by at most the window,
# and none of them past it.
set SKEW_WIRE_DELAY 0.0
set SKEW_LOAD_DELAY 0.001
set SKEW_POINT_SHIFT 0.06
set SKEW_POINT_GAIN 0.5
set SKEW_PAD_CELL sg13g2_buf_2
set SKEW_PAD_DELAY 0.10
set SKEW_BUFFER_PATTERN sg13g2_buf_*
set SKEW_GATE_PATTERN sg13g2_slgcp*
set SKEW_FIXED_PATTERN u_clock_div.*
set SKEW_PLANE_INSERTION_FILE [flow_env TOP_LAYOUT_PLANE_INSERTION build/nif_plane/skew_insertion.txt]
set SKEW_PLANE_INSERTION_OFFSET -0.056
# Hold repair aims at the sign-off target of 0.05 ns, because sign-off read
# the top's hold slack no worse than the flow did in release 1.1.
set HOLD_SLACK_MARGIN 0.05
# The PHY strip's outputs, launched by the center's registers, keep 0.15 ns
# more for the block's mean clock arrival (see top_output_hold_margin):
# flat timing read their hold 0.15 ns worse than the top alone. The power
# controller's outputs and the scan outputs, also launched by top
# registers, read +0.025 to +0.034 ns flat without it at 6.666 ns.
set OUTPUT_HOLD_PORTS {ca_* dqi_* dqo_* pb*_flush pwr_sw_req scan_out*}
set OUTPUT_HOLD_MARGIN 0.15
# The north ports' paths, into the planes' page buffers and out of their
# isolation cells, keep more for the same reason (see top_north_hold_margin):
# the worst flat shortfall against the ECO's 0.07 ns target (0.093 ns) and
# its 0.02 ns for routed wires, rounded up. At 0.08 ns the ECO still added
# 174 delay cells, and their routing did not converge. The valid inputs are
# left out: the planes' handshake logic reads them, and their two delay
# cells took flat setup to -0.114 ns at 6.666 ns.
set NORTH_HOLD_INPUTS {pb*_rx_data* pb*_rx_kind*}
set NORTH_HOLD_OUTPUTS {pb*_tx_* pb*_rx_ready ac*}
set NORTH_HOLD_MARGIN 0.12
# The outputs take less: at 0.12 ns flat timing read them at +0.114 ns of
# hold at least, while their delay cells behind the clamps took the
# isolation enable's setup to +0.022 ns.
set NORTH_HOLD_OUTPUT_MARGIN 0.07
# Input buffers that hold repair leaves as they are: every input but the
# clock and the asynchronous ones
set HOLD_KEEP_INPUTS {ca_* dqi_* dqo_* pb* ac* axi_* test_mode scan_*}
# Setup repair aims at the sign-off target of 0.15 ns plus the 0.22 ns by
# which sign-off read the top's setup slack below the flow's on the first
# gated layout.
set SETUP_SLACK_MARGIN 0.37

# global route
# Count every track. With 0.65 kept back on Metal2 and 0.5 on Metal3 the
# global router reported 1,266 gcells over a capacity that the detailed
# router then used without a violation; without them 1 remain, for
# about 2 minutes more of detailed routing.
set ROUTING_LAYER_ADJUSTMENT {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
# One in ten of the top's nets longer than 100 um was routed 1.22 times its
# pins' bounding box, so an estimate may read 1 - 1 / 1.22 = 18% low.
set SLEW_MARGIN 18
set CAP_MARGIN 18
set ANTENNA_CELL sg13g2_antennanp
# A plane output gets a diode when its wires inside the plane hold more
# than this metal area (um2) below the driver's diffusion, a fifth of what
# the smallest clamp gate (0.18 um2) allows at the ratio of 200.
set EXPOSED_OUTPUT_AREA 7.2

# detailed route
set DETAILED_ROUTE_ITERATIONS 64
set ANTENNA_ROUNDS 3
set ANTENNA_MARGIN 10
# the skew trim mends antennas on its routes with the same margin
set SKEW_ANTENNA_MARGIN $ANTENNA_MARGIN

# hold ECO on the routed layout
# Flat timing of both levels reads the hold of the top's ports and plane
# links against the block's mean clock arrival, which a register of a plane
# sets, where the top alone reads them against a register of its own: after
# S-14 it read 0.03 to 0.19 ns less there than the top alone. The ECO times
# the routed layout flat, at the fast corner in every mode, and delays each
# load under the sign-off bound of 0.05 ns plus 0.02 ns, the gap allowed
# between the ECO's wire estimates and the routes that follow.
set ECO_HOLD_TARGET [flow_env ECO_HOLD_TARGET 0.07]
set ECO_HOLD_LISTS [flow_env ECO_HOLD_LISTS ""]
# smallest first; the first whose gain in the top's own timing covers the need
set ECO_DELAY_CELLS {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# the first cell at a plane pin
set ECO_PLANE_FIRST_CELL sg13g2_buf_2
# no delay cell takes a load's setup slack below the aim of setup repair
set ECO_SETUP_FLOOR $SETUP_SLACK_MARGIN
# The plane's south links, timed the same way at the slow corner against
# the plane's budget, less a guard of 0.05 ns for the same gap: the top's
# cells on a link over it are sized up, one step at a time, while the hold
# slack at the plane's pin stays at least 0.15 ns in the top's own timing,
# which read up to 0.06 ns more than the flat timing on the plane links.
set ECO_LINK_LIST [flow_env ECO_LINK_LIST ""]
# The constraints that the modes with VDD_PL off add to the functional
# mode's, whose constant values the ECO sets to time a setup row of theirs
set ECO_OFF_SDC [flow_env ECO_OFF_SDC ""]
set ECO_LINK_HOLD_FLOOR 0.15
set ECO_LINK_STEPS 12
# A delay cell on a setup path may become one of these cells where the
# hold slack at its output stays at this floor or above in the top's own
# timing, which read the hold through such a cell 0.17 ns lower than the
# flat timing (0.33 against 0.50 ns)
set ECO_DELAY_SWAP_PATTERN {^sg13g2_dlygate}
set ECO_DELAY_SWAP_CELLS {sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set ECO_DELAY_SWAP_HOLD 0.20

# final
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
