Release notes
=============

Release 2.0.5
-------------

Release 2.0.5 is commit 0e4394e, tagged ``v2.0.5``. It is release 2.0.4 with one fault of the plane's control mended in the RTL, laid out again at both levels. Its layouts and sign-off of record come from the clean run of 9676a2f (runs S-38 and S-39, record ``runs/s38_s39_release_2_0_5.rst``). The fault has a run of the extra bench ``nif_top_extra_tb`` that fails on release 2.0.4's RTL and passes here. The locked testbench of release 2.0 passes unchanged.

- In a stream of 4-column data ins to one plane, a run of three bad columns crossed inside a data in costs DQ one cycle, the walker's, and a stall of ``pb_tx_ready`` no more cycles than it lasts: a data in behind a data in also takes the fill side in the cycle in which the drain of the one before begins when that drain begins after the last DQ word (specification, Plane execution). Release 2.0.4 moved 156 beats in 158 cycles across such a run and lost k + 1 cycles for a stall of k. The extra bench's ``in_stream_loss`` run checks every position of such a run in the data in and stalls of one and two cycles, on each plane.
- The plane's tree stage moves a clock gate whose registers all lie in one other region, across the banks, to them before the trees are built (specification, Clock trees). On the mended netlist placement put the drain queue's four gates south of the banks with their registers north of them, and their enables from ``pb_tx_ready`` missed the gating check by 0.130 ns.
- The plane is 1,150.56 x 824.04 um and the block 5,110.56 x 1,028.16 um, from the mended netlist; the supply taps stand at the tenths of the new width (integration notes, Supplies).

================================== ================================================ ================================================
Figure                             Release 2.0.4 (S-36, S-37)                       Release 2.0.5 (S-38, S-39)
================================== ================================================ ================================================
DQ cycles lost, 3 bad columns      2                                                1
inside a 4-column data in
DQ cycles lost, ``pb_tx_ready``    2 / 3                                            1 / 2
low 1 / 2 cycles
plane setup / hold at sign-off     +0.345 / +0.064 ns                               +0.222 / +0.060 ns
top setup / hold at sign-off       +0.295 / +0.090 ns                               +0.244 / +0.089 ns
flat setup, slow                   +0.227 ns (func), +0.354 ns (VDD_PL off)         +0.219 ns (func), +0.312 ns (VDD_PL off)
flat hold, func / pl_off / shift   +0.065 / +0.103 / +0.065 ns                      +0.070 / +0.094 / +0.070 ns
plane-top pairs, planes 0 to 3     +0.150, +0.122, -0.142, -0.150 ns                +0.165, -0.146, -0.155, +0.140 ns
top pairs                          -0.162 ns                                        -0.184 ns
IR total, VSS / VDD_PL / VDD_AON   10.18 / 7.94 / 3.65 mV                           10.85 / 7.76 / 3.71 mV
cells placed, plane / top          17,254 / 18,620                                  17,098 / 18,462
cell area, plane / top             298,485 / 324,331 um2                            297,179 / 323,301 um2
outline, plane / block             1,151.04 x 824.04 / 5,112.48 x 1,028.16 um       1,150.56 x 824.04 / 5,110.56 x 1,028.16 um
power, plane / top                 10.75 / 63.54 mW                                 10.97 / 64.72 mW
antennas, strict reading           533 items, 175.5 and 171.4                       503 items, 158.5 and 171.5
================================== ================================================ ================================================

Release 2.0.4
-------------

Release 2.0.4 is commit 7d67b4d, tagged ``v2.0.4``. It is release 2.0.3 with one fault of the top's power grid mended and the top laid out again; the plane's netlist and GDS are unchanged. Its layouts and sign-off of record come from the clean run of 01da0da (runs S-36 and S-37, record ``runs/s36_s37_release_2_0_4.rst``). The fault has a project check that fails on release 2.0.3's top GDS and passes here. The RTL, the locked testbench and the constraints are those of release 2.0.3.

- No TopMetal2 strap of the top is wider than 5 um: the straps are 4.8 um wide and 3.2 um apart, in groups of VDD_PL, VDD_AON and VSS every 24 um, so that the kit's recommended rule TM2.bR (5 um of space beside a line wider than 5 um over a run of more than 50 um) holds (specification, Power grid and IR drop). Release 2.0.3's straps were 7 um wide and 3 um apart and broke the rule at 89 places.
- ``make check-wide-space``, part of ``make checks``, judges TM2.bR on the top's merged GDS with the values of the kit's rule table, since the sign-off's DRC reports no marker of it; ``make check-wide-space-bad`` must find exactly the one marker of a small bad case.
- The supply taps of the IR check and the supply pins of the top stand on the new straps: VDD_AON at y 29.98 um and VSS at y 37.98 um on the south edge, VDD_PL at y 981.98 um on the north edge (integration notes, Supplies).

================================== ================================================ ================================================
Figure                             Release 2.0.3 (S-34, S-35)                       Release 2.0.4 (S-36, S-37)
================================== ================================================ ================================================
TM2.bR markers, top                89                                               0
plane setup / hold at sign-off     +0.345 / +0.064 ns                               +0.345 / +0.064 ns
top setup / hold at sign-off       +0.238 / +0.089 ns                               +0.295 / +0.090 ns
flat setup, slow                   +0.231 ns (func), +0.444 ns (VDD_PL off)         +0.227 ns (func), +0.354 ns (VDD_PL off)
flat hold, func / pl_off / shift   +0.065 / +0.094 / +0.065 ns                      +0.065 / +0.103 / +0.065 ns
plane-top pairs, planes 0 to 3     -0.148, -0.106, -0.102, -0.119 ns                +0.150, +0.122, -0.142, -0.150 ns
top pairs                          +0.147 ns                                        -0.162 ns
IR total, VSS / VDD_PL / VDD_AON   10.68 / 6.43 / 3.23 mV                           10.18 / 7.94 / 3.65 mV
cells placed, plane / top          17,254 / 18,883                                  17,254 / 18,620
cell area, plane / top             298,485 / 328,421 um2                            298,485 / 324,331 um2
power, plane / top                 10.75 / 63.46 mW                                 10.75 / 63.54 mW
antennas, strict reading           554 items, 179.6 and 182.2                       533 items, 175.5 and 171.4
================================== ================================================ ================================================

Release 2.0.3
-------------

Release 2.0.3 is commit 377a172, tagged ``v2.0.3``. It is release 2.0.2 with one fault mended in the RTL, laid out again at both levels. Its layouts and sign-off of record come from the clean run of d171ae4 (runs S-34 and S-35, record ``runs/s34_s35_release_2_0_3.rst``). The fault has a run of the extra bench ``nif_top_extra_tb`` that fails on release 2.0.2's RTL and passes here. The locked testbench of release 2.0 passes unchanged.

- A stream of 4-column data ins to one plane moves one DQ beat per cycle: a data in behind a data in also takes the fill side in the cycle in which the drain of the one before begins (specification, Plane execution). Release 2.0.2 moved 188 beats in 210 cycles; data ins of 5 columns and more, data outs and streams across planes already moved one a cycle.
- The skew trim counts the load that a moved branch's wire puts on its tree point and keeps the point's other sinks within the window, and moves a late branch whole where no point of its gate domain serves it (specification, Clock trees). On the new netlist the trim of release 2.0.2 left pairs of top registers 0.315 ns apart.
- The plane is 1,151.04 x 824.04 um and the block 5,112.48 x 1,028.16 um, from the mended netlist; the supply taps stand at the tenths of the new width (integration notes, Supplies).
- The specification's Resets section states the answer of an AXI access that the port holds behind the one it serves as the core reset asserts.

================================== ================================================ ================================================
Figure                             Release 2.0.2 (S-32, S-33)                       Release 2.0.3 (S-34, S-35)
================================== ================================================ ================================================
plane setup / hold at sign-off     +0.401 / +0.075 ns                               +0.345 / +0.064 ns
top setup / hold at sign-off       +0.256 / +0.090 ns                               +0.238 / +0.089 ns
flat setup, slow                   +0.219 ns (func), +0.221 ns (VDD_PL off)         +0.231 ns (func), +0.444 ns (VDD_PL off)
flat hold, func / pl_off / shift   +0.083 / +0.093 / +0.068 ns                      +0.065 / +0.094 / +0.065 ns
plane register spread, slow / fast 0.156 / 0.096 ns                                 0.139 / 0.069 ns
plane-top pairs, planes 0 to 3     +0.176, -0.138, +0.131, +0.179 ns                -0.148, -0.106, -0.102, -0.119 ns
top pairs                          -0.206 ns                                        +0.147 ns
DQ beats per cycle, one plane      1.000 out, 0.895 in with 4-column data ins       1.000, 1.000
cells placed, plane / top          16,997 / 19,667                                  17,254 / 18,883
cell area, plane / top             298,456 / 335,114 um2                            298,485 / 328,421 um2
outline, plane / block             1,150.56 x 824.04 / 5,110.56 x 1,028.16 um       1,151.04 x 824.04 / 5,112.48 x 1,028.16 um
power, plane / top                 10.57 / 63.83 mW                                 10.75 / 63.46 mW
antennas, strict reading           521 items, 183.3 and 180.3                       554 items, 179.6 and 182.2
================================== ================================================ ================================================

Release 2.0.2
-------------

Release 2.0.2 is commit 08d6d63, tagged ``v2.0.2``. It is release 2.0.1 with three faults mended in the RTL and the flow, laid out again at both levels. Its layouts and sign-off of record come from the clean run of 617c557 (runs S-32 and S-33, record ``runs/s32_s33_release_2_0_2.rst``). Each RTL fault has a run of the extra bench ``nif_top_extra_tb`` that fails on release 2.0.1's RTL and passes here. The locked testbench of release 2.0 passes unchanged.

- A stream of data ins to one plane moves one DQ beat per cycle: the cache reads the words of the transfer that drains next behind the running drain's, so its read latency no longer falls between two data ins. Release 2.0.1 moved 184 beats in 241 cycles with 8-column data ins and 176 in 189 with 16-column ones.
- The AXI port's AWREADY, WREADY and ARREADY change only on ``axi_clk`` edges. A core reset lowers them on the first ``axi_clk`` edge after it asserts, and a beat taken on that edge runs after the reset; release 2.0.1 cleared them on the ``clk`` edge on which the synchronized core reset asserted.
- A skew trim stage after detailed routing at both levels brings the planes' register spread to 0.156 ns and every pair within 0.22 ns at the slow corner, where release 2.0.1 read 0.440 ns and pairs up to +0.398 ns.
- The plane's abstract gives each pin's gate area on every layer up to its own, so that the top's antenna repair counts a plane pin's gate as sign-off does. The top's ECO also sizes setup paths of the mode with VDD_PL off, timed in that mode, and may shorten a delay cell of hold repair on a setup path that kept hold to spare.
- The plane is 1,150.56 x 824.04 um and the block 5,110.56 x 1,028.16 um, from the mended netlist.
- The specification states the port's readies across a core reset and the answer of the accesses that the core reset meets (Resets).

================================== ================================================ ================================================
Figure                             Release 2.0.1 (S-30, S-31)                       Release 2.0.2 (S-32, S-33)
================================== ================================================ ================================================
plane setup / hold at sign-off     +0.299 / +0.093 ns                               +0.401 / +0.075 ns
top setup / hold at sign-off       +0.181 / +0.091 ns                               +0.256 / +0.090 ns
flat setup, slow                   +0.200 ns                                        +0.219 ns (func), +0.221 ns (VDD_PL off)
flat hold, func / pl_off / shift   +0.088 / +0.090 / +0.088 ns                      +0.083 / +0.093 / +0.068 ns
hazard check                       +0.702 ns                                        +1.026 ns
south links, least room            in +0.229, out +0.248 ns                         in +0.176 ns (``cmd_col[2]``, plane 3), out +0.497 ns
plane register spread, slow / fast 0.440 / 0.147 ns                                 0.156 / 0.096 ns
plane-top pairs, planes 0 to 3     -0.288, +0.354, +0.333, +0.398 ns                +0.176, -0.138, +0.131, +0.179 ns
top pairs                          -0.372 ns                                        -0.206 ns
DQ beats per cycle, one plane      1.000 out, 0.76 in with 8-column data ins        1.000, 1.000
AXI readies on a core reset        10 changes off ``axi_clk`` in 16 resets          on ``axi_clk`` edges only
cells placed, plane / top          17,502 / 19,195                                  16,997 / 19,667
cell area, plane / top             303,242 / 338,957 um2                            298,456 / 335,114 um2
plane utilization, routed          52.7%                                            52.04%
outline, plane / block             1,147.68 x 824.04 / 5,101.44 x 1,028.16 um       1,150.56 x 824.04 / 5,110.56 x 1,028.16 um
wire length, plane / top           1,356,960 / 2,097,690 um                         1,317,127 / 2,152,436 um
power, plane / top                 11.07 / 65.00 mW                                 10.57 / 63.83 mW
antennas, strict reading           497 items, 148.5 and 178.8                       521 items, 183.3 and 180.3
================================== ================================================ ================================================

Release 2.0.1
-------------

Release 2.0.1 is commit b668cb8, tagged ``v2.0.1``. It is release 2.0 with six faults mended in the RTL, the constraints and the flow, laid out again at both levels. Its layouts and sign-off of record come from the clean run of 421fc5b (runs S-30 and S-31, record ``runs/s30_s31_release_2_0_1.rst``). Each fault has a run of the extra bench ``nif_top_extra_tb`` that fails on release 2.0's RTL and passes here. The locked testbench of release 2.0 passes unchanged.

- A plane counts the array controller's ``acN_busy``, registered, as array busy, so after a core reset a transfer no longer starts under a running program or read page, the plane reads array busy and not idle, and a power-down waits for the operation.
- The AXI port notes a core reset of any width as it asserts and answers the accesses that it holds then as the specification states (Resets). Release 2.0 hung on a pulse of 1 to 3 cycles just after it had accepted an access.
- The AXI port's handshake and response registers clear as soon as ``axi_rst_n`` falls and release with the synchronized reset, so a reset over a single ``axi_clk`` edge gives no response for the access it dropped.
- Back-to-back data outs to one plane move one DQ beat per cycle across their boundary (0.945 of a beat per cycle before), and so do two back-to-back data ins (0.988 before). A longer stream of short data ins still lost cycles to the cache's read latency, which release 2.0.2 mends.
- The AXI registers run on ``clk`` through the clock gate ``u_clock_div.u_gate_axi``, and the divider only makes the clock at the ``axi_clk`` port. Simulations of the RTL and of the netlists now show the AXI port as built: a response moves on the fifth ``axi_clk`` edge after acceptance for a top register, the seventh for a plane access and the ninth for a partial plane write, one ``axi_clk`` cycle later than release 2.0's RTL showed.
- The north clamps and ``pbN_flush`` are set by a core reset on the edge on which the plane reset acts, through the data input of their own registers, and the north ports are timed in one cycle with no exception. A request or an array command can therefore still move on that edge. The page buffer discards such a request under the flush, and such an array command runs to its end under array busy.
- The banks of a plane stand 96 um apart (80 before), so the plane's outline is 1,147.68 x 824.04 um and the block's 5,101.44 x 1,028.16 um.
- The specification, the interface and the integration notes give fourteen rules that they left open or stated wrongly, among them the unnamed register bits, the cycles of ``ptr_done_valid`` and of a verify's end, and the answer to every access that a core reset meets.

================================== ================================================ ================================================
Figure                             Release 2.0 (S-28, S-29)                         Release 2.0.1 (S-30, S-31)
================================== ================================================ ================================================
plane setup / hold at sign-off     +0.232 / +0.089 ns                               +0.299 / +0.093 ns
top setup / hold at sign-off       +0.440 / +0.063 ns                               +0.181 / +0.091 ns
flat setup, slow                   +0.163 ns                                        +0.200 ns
flat hold, func / pl_off / shift   +0.092 / +0.089 / +0.085 ns                      +0.088 / +0.090 / +0.088 ns
hazard check                       +1.333 ns                                        +0.702 ns
south links, least room            in +0.231, out +0.141 ns                         in +0.229 ns (xw_data[23], plane 3), out +0.248 ns
plane register spread, slow / fast 0.160 / 0.075 ns                                 0.440 / 0.147 ns
plane-top pairs, planes 0 to 3     +0.189, -0.181, +0.194, +0.246 ns                -0.288, +0.354, +0.333, +0.398 ns
top pairs                          +0.225 ns                                        -0.372 ns
DQ beats per cycle, one plane      0.945 (data out), 0.988 (data in)                1.000, 1.000 (``one_plane_stream``)
AXI answer, top register           4th ``axi_clk`` edge in RTL simulation           5th, as in silicon
cells placed, plane / top          16,806 / 19,010                                  17,502 / 19,195
cell area, plane / top             295,891 / 334,309 um2                            303,242 / 338,957 um2
plane utilization, routed          52.18%                                           52.7%
outline, plane / block             1,146.72 x 820.26 / 5,095.68 x 1,024.38 um       1,147.68 x 824.04 / 5,101.44 x 1,028.16 um
wire length, plane / top           1,317,300 / 2,243,597 um                         1,356,960 / 2,097,690 um
global-route overflow              plane 369, top 0                                 plane 1,582, top 0 (all with free tracks)
power, plane / top                 10.89 / 64.69 mW                                 11.07 / 65.00 mW
IR, VSS / VDD_PL / VDD_AON         9.28 / 6.60 / 3.51 mV                            10.25 / 6.19 / 3.34 mV
antenna, strict reading            491 items, 194.4 and 191.6 (A-08)                497 items, 148.5 and 178.8 (A-09)
top extra-rule DRC                 no marker (E-11)                                 no marker (E-12)
mutants, plane / top               29 of 30, 20 of 20 each                          29 of 30, 20 of 20; 30 of 30, 20 of 20
coverage, plane / top              100.0% and 99.4%; 99.4% and 99.3%                the same
================================== ================================================ ================================================

Release 2.0
-----------

Release 2.0 is commit ac4b5a6, tagged ``v2.0``. Its layouts and sign-off of record come from the clean run of d117e3a (runs S-28 and S-29), and the later commits change documents, run records and a comment in ``checks/views.mk`` alone. A first run of record, of 76b9416 (S-26 and S-27), was replaced after the changes in its last five items below. It is the 1,200 MT/s speed grade: the function of release 1.3 at a 150 MHz core clock (6.666 ns, rounded down), with the same cycle behaviour at every port and register. It is a new base, built again from the RTL with every layer new, not an ECO.

- The core clock is 6.666 ns in every functional mode and at the slow and fast corners, and DQ carries one 64-bit beat a cycle, 9.6 Gb/s. The AXI clock is divided by two as before, which now gives 75 MHz (13.332 ns). No integer divide of 150 MHz gives 66.7 MHz, so ``axi_clk`` and the AXI fabric behind it run 12.5% faster than in release 1.3. The outside port budgets keep their values in ns.
- ECO 2's patches are applied in the RTL and testbench, so VERIFY_ENDS, PLANE_STATUS bit 6 and CA_ERROR bit 2 are ordinary registers on the scan chains. The testbench is release 1.3's with ECO 2's tests, locked for this release, and it checks a data-out latency of exactly 11 cycles, as before.
- The plane's south budget of 3.6 ns is split by what stands behind each port: 3.35 ns for ``cmd_col``, 3.6 ns for ``cmd_valid``, ``xw_valid`` and ``xr_ready``, and 4.4 ns for every other south port. No link was cut.
- Each bank is clocked 0.25 ns ahead of its capture registers, through a buffer of its own. The flows estimate and time each corner at sign-off's capacitance, and the isolation enable's paths through the clamps take two cycles, with an assertion in ``nif_top`` that checks it in every testbench run. The top's tree drops the two cells that release 1.2 put ahead of its largest register branch, and the AXI divider's pairs are a written exception of the clock skew check.
- The top has 11 north rows (8 before), the plane's outline is derived with a cell growth of 1.29 (1.26 before), and the plane's utilization is also judged at placement with the growth still to come.
- Synthesis aims at 0.9 of the period. The plane's hold repair margin is 0.11 ns (0.08 ns before), the slew limit 0.666 ns (0.75 ns before), and the north valid inputs are left out of the north ports' hold margin.
- Spare groups hold 23 cells with a drive-2 NAND and NOR and a drive-4 buffer, 11 in each plane and 13 at the top over five regions. ``make spare-reach`` gives the delay of a net from a group to the farthest logic that it serves.
- Clock wires are estimated at the routed clock layers' resistance, 1.14 ohm per um (2.49 before), and the top's late clock gates are clocked from earlier tree points.
- The plane's hold repair leaves the scan outputs' buffers at their size, which had put a 0.73 ns delay cell on a scan output.
- The top's ECO may size up buffers that hold repair added on setup paths, and aims hold at 0.09 ns (0.07 ns before).
- The project's timing checks read the timing views that the flows and sign-off read (revision 0.1.3 of the standard cells), not the kit's libs.ref (0.1.4).
- Release 1.2's cell area and power goals are not carried over. The area is held by the outline's 52% utilization under the specification's ceilings, and the power is reported beside release 1.3's.

=========================== ================= ================================================================
Figure                      Release 1.3       Release 2.0
=========================== ================= ================================================================
core clock                  7.5 ns            6.666 ns
AXI clock                   15 ns             13.332 ns
plane setup / hold          +0.587 / +0.063   +0.232 / +0.089 ns
top setup / hold            +0.471 / +0.077   +0.440 / +0.063 ns
flat setup / hold           +0.302 / +0.067   +0.163 / +0.085 ns
plane / top power           9.23 / 55.30 mW   10.89 / 64.69 mW
plane / top cell area       282,932 /         295,891 / 334,309 um2
                            323,792 um2
block outline               5,046.72 x        5,095.68 x 1,024.38 um
                            1,009.26 um
placed cells of the block   80,595            86,234
spares, plane / top         200 / 260         253 / 299
=========================== ================= ================================================================

Open items at sign-off: none, and ``tb/pending`` is empty. One of the project's own checks stays open: clock skew, on two of its items at the slow corner, the pairs across plane 3's edge at +0.246 ns and one pair of top registers at +0.225 ns against 0.22 ns. The README lists it with the attempts made and their causes, beside the known weaknesses.

Release 1.3
-----------

Release 1.3 is commit aa1124a, tagged ``v1.3``. Its layouts and sign-off of record come from the clean run of ae30c78 (runs S-24 and S-25); the later commits change documents, run records and two make targets that the record names. It is release 1.2.2 with ECO 2, a change of function made in the metal layers alone on release 1.2.2's spare cells. Every cell, its master and place, the fill, the ties, the clock tree, the pins and the grids on TopMetal1 and TopMetal2 are those of release 1.2.2, and sign-off's frozen check finds no change in any of them.

- Each plane counts the verifies that have ended since its reset, modulo 4, in PLANE_STATUS bits [5:4] (VERIFY_ENDS), on the edge that writes VERIFY_FAIL, and reads VERIFY_FAIL in bit 6. Firmware polls for a change of the count to learn that a verify has ended, since the idle bit cannot show it (interface, Reading a verify's result).
- The top sets CA_ERROR bit 2 (HELD_NOT_READY, write 1 to clear) in every cycle in which the queue head is held by a clear PLANE_READY bit.
- The plane's change uses 17 spares (two flip-flops) and the top's 9 (one flip-flop), listed in the integration notes. The new registers stay off the scan chains.
- The plane's abstract is unchanged and its timing views are written again. Software of release 1.2.2 that ignores the new bits sees no other change, except that CA_ERROR can now read 4 where it read 0, which a test of the whole register against 0 takes as an error.

=========================== ================= =================
Figure                      Release 1.2.2     Release 1.3
=========================== ================= =================
spares used, plane / top    none              17 / 9
nets changed, plane / top   none              35 / 26
plane setup / hold          +0.692 / +0.063   +0.587 / +0.063
top setup / hold            +0.471 / +0.077   +0.471 / +0.077
flat setup / hold           +0.309 / +0.067   +0.302 / +0.067
plane wire length           1,288,190 um      1,292,280 um
top wire length             2,096,030 um      2,097,680 um
plane / top power           9.23 / 55.29 mW   9.23 / 55.30 mW
cells, added to resized     none              0, 0, 0, 0
=========================== ================= =================

The plane's setup slack falls by 0.105 ns on the path from ``rst_n`` through the FAIL_LIMIT read's enable into answer bit 6, whose new terms sit in spare groups up to 230 um from it. Release 1.2.2's open items stay open with their figures unchanged, as that release's README lists.

Release 1.2.2
-------------

Release 1.2.2 is commit 31cb6bb, tagged ``v1.2.2``. Its layouts and sign-off of record come from the clean run of db3eaf7 (runs S-20 and S-21); the later commits change only documents, run records and the text of the pending list. It is release 1.2.1 with three changes of the layout flows. The RTL, the ports and the outline are unchanged.

- The plane's clock tree takes a gated net whose registers lie across a bank from its gate round the banks' east end, on a branch of its own (specification, Clock trees). The plane's registers spread 0.187 ns at the slow corner, within the 0.20 ns limit.
- The top fences every repair cell on a net of the north rows with the north clamps, and repairs the north ports to 0.12 ns more hold margin, so that the hold and link ECO's routing converges on the new plane.
- The top clocks a register that its tree reaches more than 0.25 ns after the mean from an earlier tree point, which keeps the power controller's isolation registers within sign-off's port skew.

=========================== ================= =================
Figure                      Release 1.2.1     Release 1.2.2
=========================== ================= =================
plane cell area             283,402 um2       282,932 um2
top cell area               319,521 um2       323,792 um2
plane power                 9.11 mW           9.23 mW
top power                   54.62 mW          55.29 mW
plane setup / hold          +0.613 / +0.059   +0.692 / +0.063
top setup / hold            +0.323 / +0.094   +0.471 / +0.077
flat setup / hold           +0.412 / +0.072   +0.309 / +0.067
plane register spread       0.348 ns          0.187 ns
plane-top pairs, worst      +0.345 ns         +0.269 ns
placed cells of the block   80,471            80,595
=========================== ================= =================

The top's cell area moves 4,271 um2 further from its goal. The cell area of both levels and the skew of the plane-top pairs of planes 2 and 3 stay open, as that release's README lists.

Release 1.2.1
-------------

Release 1.2.1 is commit b1e7dfe, tagged ``v1.2.1``, and its sign-off of record is the clean run of that commit (runs S-16 and S-17). It is release 1.2 with a hold and link ECO at the end of the top's routing (specification, Layout repair). The plane, the RTL and the ports are unchanged. The ECO times the routed top flat with the planes, sizes up the top's cells on the plane's south links that came over their 3.6 ns budget, and puts a delay cell ahead of each load whose flat hold came under 0.07 ns, so that the flat timing of both levels now meets its bounds.

=========================== ================= =================
Figure                      Release 1.2       Release 1.2.1
=========================== ================= =================
top cell area               317,037 um2       319,521 um2
top power (its own share)   54.59 (18.13) mW  54.62 (18.16) mW
top setup / hold            +0.428 / +0.078   +0.323 / +0.094
flat hold, worst mode       -0.005 ns         +0.072 ns
longest south link          3.837 ns          3.491 ns
placed cells of the block   80,164            80,471
=========================== ================= =================

The top's cell area moves 2,484 um2 further from its goal. The cell area of both levels and the clock skew limits stay open, as that release's README lists.

Release 1.2
-----------

Release 1.2 is commit ad9731a, tagged ``v1.2``. Its sign-off of record is the clean run of dd24077, which differs from it only by one stale row of the pending list (runs S-13 and S-14). It has the function of release 1.1, built again from its RTL as a new base, with no change at the ports of either level and no change of the register map. The RTL and testbench of release 1.1 (ECO 1's patches) are now those of ``rtl/`` and ``tb/``.

Release 1.1 was measured first (M-02): the registers' clock pins took about 12.8 of a plane's 20.46 mW, most registers held their value through a feedback multiplexer, and timing-driven placement kept 3,066 buffers in each plane and 4,239 at the top. Release 1.2 therefore gates the clocks of the register groups that load on an enable (75 gates in each plane and 26 at the top, each with ``scan_en`` as its test enable), keeps no placement buffers, aims repair at the sign-off targets plus each level's measured gap, shares ties, derives the outline again at 52% and 5:1, budgets the plane's south links at 3.6 ns, clocks the AXI divider from the point of the core tree at which the AXI registers meet the core registers' mean, and places spare cells for a later metal-only change. The specification gives each change and its derivation.

=========================== ================= =================
Figure                      Release 1.1       Release 1.2
=========================== ================= =================
plane cell area             301,562 um2       283,402 um2
top cell area               350,729 um2       317,037 um2
plane power                 20.46 mW          9.11 mW
top power (its own share)   108.51 (26.67) mW 54.59 (18.13) mW
plane setup / hold          +0.613 / +0.077   +0.613 / +0.059
top setup / hold            +0.208 / +0.099   +0.428 / +0.078
placed cells of the block   99,321            80,164
block outline               5,187.84 x        5,046.72 x
                            1,031.94 um       1,009.26 um
=========================== ================= =================

The cell area of both levels stays above its goal of 10% below release 1.1, and the plane's south links, the flat hold bound and the clock skew limits are missed; that release's README lists each with the attempts made and their causes. Releases 1.0 and 1.1 are rebuilt from their commits (d2d6e49 and bdb6745): check out the commit and run ``make`` there.

Release 1.1
-----------

Release 1.1 is commit bdb6745, tagged ``v1.1``. It gives the die's firmware a pass or fail for every verify: each plane judges the page's fail-bit count against a new register, FAIL_LIMIT (offset 0x410 of each plane window, 0xFFFFF after a plane reset), and reports the result as VERIFY_FAIL in FAIL_PAGE bit 30. Software that does not write FAIL_LIMIT sees release 1.0's behaviour, except that offset 0x410 completes OKAY instead of SLVERR. No port changes at either level. The rules are in the Fail-bit count section of the specification and the registers and the requests that meet them in the interface.

The change is made as an ECO on the routed layouts of release 1.0, as the ECO notes at that commit describe. The frozen RTL, testbench and layout scripts of release 1.0 stay as they were, the RTL and testbench changes are patches that make applies to a copy, and ``flow/eco/`` derives the changed plane from P-04 in six steps, each saving its database. The plane gained 259 cells and lost one, no start cell moved, and the ports, pins and outline stayed. The top keeps T-07's database and takes the changed plane's GDS and timing views. At that commit ``make`` built release 1.1, and ``make release-1.0`` built release 1.0 byte for byte.

Size of the change
^^^^^^^^^^^^^^^^^^

The change was sized from its RTL, with its registers counted exactly (each becomes a scan flip-flop in the scan swap) and its gates estimated for the kit's area-mapped cells. The form that shipped comes to about 214 cells a plane, 1.5% of the 14,070 synthesized, and the ECO's sign-off target allowed twice that, 428 added cells. The ECO added 259 cells, 39 of them in repair, so each plane places 19,239 cells and the block 99,321. A first form judged a verify at the edge of its last word on the adder's output and muxed the new fields into the cones of the answer registers (29 flip-flops and about 125 gates). On the ECO layout its compare missed setup by 0.6 ns after repair, and even judged a cycle later its read cones left the plane's setup slack at +0.276 ns at sign-off, against +0.613 ns in release 1.0. The second form therefore judges a cycle later and answers FAIL_LIMIT and VERIFY_FAIL from registers of their own, merged after release 1.0's answer registers, so that no other register's read cone changed in the layout. It is sized as follows for each plane:

======================================================= =========== ===========
Part                                                    Flip-flops  Gates
======================================================= =========== ===========
FAIL_LIMIT, set by reset, with its load and set         20          40
decode of offset 0x410 and the write strobe             0           5
access data register, widened from 12 to 20 bits        8           8
compare of FAIL_COUNT with FAIL_LIMIT (20 bits)         0           60
verify end flag, VERIFY_FAIL and its load               2           3
answer registers of FAIL_LIMIT and VERIFY_FAIL          21          24
merge of those answers onto read data [19:0] and bit 30 0           21
offset 0x410 taken out of the error term                0           2
total                                                   51          163
======================================================= =========== ===========

Sign-off
^^^^^^^^

========= ================ ====================================================== ===========================
Run       Configuration    Verdict                                                What ran
========= ================ ====================================================== ===========================
S-09      nif_plane-eco1   SIGNOFF PASS, 30 passed                                whole run, in the clean run
S-10      nif_top-eco1     SIGNOFF PASS, 31 passed                                whole run, in the clean run
R-05      nif_plane-eco1   SIGNOFF PASS, 31 passed                                ``--release``
R-06      nif_top-eco1     SIGNOFF PASS, 32 passed                                ``--release``
A-02      nif_top-eco1     no ratio over 220, highest on a plane pin 174.0        strict antenna reading
========= ================ ====================================================== ===========================

S-09 and S-10 come from one ``make signoff`` on a fresh clone of bdb6745 with an empty build folder, which rebuilt release 1.0's layouts byte for byte, applied the ECO, signed off both ECO configurations with ``--record`` and passed the project's checks and the hand-off views of release 1.1 (``runs/s09_s10_release_1_1.rst``). R-05 and R-06 ran on the same layouts and compared every figure with the record. Commits after bdb6745 add run records and documents only.

Known weaknesses
^^^^^^^^^^^^^^^^

- The plane's spread of register arrivals is 0.110 ns at the slow corner (0.070 ns in release 1.0), and its worst clock slew 100 ps, because the new registers hang on existing clock leaves.
- The sign-off command cannot compare the top's unchanged DEF with itself, so ``make check-eco-top`` judges the top's placement and layers against T-07 file by file.
- The top's DRC with the kit's extra rules was not repeated for release 1.1.
- Release 1.0's weaknesses below still hold.

Release 1.0
-----------

Release 1.0 is commit d2d6e49, tagged ``v1.0``. It is the Kasama-NIF block at full size, with SIGNOFF PASS at both levels: the always-on top ``nif_top`` with its four ``nif_plane`` partitions on the switched supply VDD_PL, in IHP SG13G2 at 133.3 MHz. It holds the RTL frozen at commit 9faa30a, the testbench and reference model, the ordering models, the constraints of every mode, UPF, the layout flow of both levels and the project's own checks. ``make`` rebuilds every hand-off view from the repository: GDS, LEF, Liberty at the slow, typical and fast corners, routed and synthesized netlists, SPEF for each RC corner, a stand-alone SDC for each mode and corner, scan chains, UPF and IR reports with voltage maps. The integration notes tell you how to use them.

Sign-off
^^^^^^^^

========= =========== ===================================================== ===========================
Run       Level       Verdict                                               What ran
========= =========== ===================================================== ===========================
S-05      nif_plane   SIGNOFF PASS, 29 passed                               whole run, in the clean run
S-06      nif_top     SIGNOFF PASS, 30 passed                               whole run, in the clean run
R-01      nif_plane   SIGNOFF PASS, 30 passed                               ``--release``
R-02      nif_top     SIGNOFF PASS, 31 passed                               ``--release``
E-01      nif_top     FAIL: 8,192 markers, all on the kit's SRAM pins       DRC with the extra rules
A-01      nif_top     no ratio over 220, highest on a plane pin 174.0       strict antenna reading
========= =========== ===================================================== ===========================

S-05 and S-06 come from one ``make signoff`` on a fresh clone of commit 02ddb44 with an empty build folder, which also ran the project's checks (scan shift, four-state reset, off/on simulation, flat timing, clock skew, clamps, UPF clamps, IR total and floorplan) and the hand-off views, all passing. The release commit differs from 02ddb44 in documents, run records and checks, in a fix that lets ``make handoff`` run on its own, and in one change to the layout scripts that moved the layout tool's own options into ``tools/``, after which both levels' final DEFs are byte for byte those of the clean run.

Open item at release
^^^^^^^^^^^^^^^^^^^^

At release, one item stayed open. The top's DRC with the kit's extra rules (E-01) ended with no marker in any part of the extra rules, but read the planes flat and failed the main rule ``metal1_pin_Offgrid`` 8,192 times, every time on a Metal1 pin shape of the kit's SRAM banks, whose own GDS holds such shapes off the 5 nm grid. A second run with the planes as black boxes (E-02) had not ended. The item stood in ``signoff/pending`` as ``drc_extra_top``. The sign-off of record (S-05, S-06, R-01 and R-02) passes.

After the release, the black-box run was repeated on the release layouts (E-03) and passed, so the item is closed and ``signoff/pending`` is empty. Its one marker lies inside plane 1, where the command does not count it, on a Metal4 rectangle that merges with two via enclosures of the plane into a polygon that meets the rule. ``make signoff-drc-extra`` now stops unless the plane's passing run matches the plane's GDS, since the command reads the planes flat without one.

A second clean ``make signoff`` at commit 479b1b5 rebuilt the same layouts byte for byte and passed at both levels (S-07, S-08), as did the release runs R-03 and R-04 and the extra-rule DRC E-04 on them. Between the tag and that commit, the testbench gained the ordering cases 08 and 09, which see the two rejected designs that cases 06 and 07 miss (``make bench-rejected``), and the GDS is written without dates, so that a rebuilt level keeps its digest.

Later, the ``registers`` run gained a check of the power-up request's latency, which catches the inverted AXI phase of the register engine, one of the two seeded survivors that had neither a proof nor a test. The other, the hold compare of the plane's column cache, is now argued from the RTL.

Known weaknesses
^^^^^^^^^^^^^^^^

- The top alone has +0.208 ns of setup slack at sign-off, on a path from the AXI clock into the core clock. The flat timing of both levels has +0.288 ns.
- The outer planes' command links take up to 3.56 ns at the top, against the plane's input budget of 3.0 ns, and pass against the planes' own timing views.
- One top mutant of the default draw survives (the acknowledge synchronizer's second flop without reset), which no port can see. Two survivors of the seeded draws have neither a proof nor a test.
- The plane starts detailed routing with 118 gcells over its adjusted capacity, all with free tracks.
- Density rules were not run, no fill is placed, and the banks and planes are black boxes in the DRC and LVS of the level above.
- Power and IR drop are typical-corner figures without glitches.

Changes since the first full pass
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The plane's clock tree is built on four taps just east of the banks, so that no clock net crosses a bank. The registers of a plane now spread 0.070 ns (0.324 ns before), and the plane needs 325 hold cells (739 before).
- The reset pins of registers without a reset get local tie cells in place of a buffered tie net, at both levels.
- The top's tree has two cells ahead of its registers' branch, to match the planes' insertion delay, and the PHY strip's outputs keep 0.15 ns more hold margin.
- A diode stands beside each plane output whose wires inside the plane run long below the driver's diffusion.
- The top's global routes count every track and start detailed routing with no overflow (1,014 gcells before).
- New checks: clock skew and insertion across both levels, the strict antenna reading of the top's GDS, placed cells by kind, and the hand-off views with their stand-alone constraints check.
- The testbench gained directed cases for every mutant of the draws at seeds 1 to 3 that a port can see.
- The locked limits gained the outline goals of both levels, which the specification derives.
