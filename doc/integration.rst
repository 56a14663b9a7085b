Integrating nif_top
===================

``nif_top`` is the command-address interface strip of the die, in IHP SG13G2 at 150 MHz, the 1,200 MT/s speed grade of release 2.0.5. It holds the always-on command path, DQ crossbar, registers and power controller on VDD_AON, and four hardened ``nif_plane`` partitions (``u_plane0`` to ``u_plane3``) on the switched supply VDD_PL. VSS is common to both. This guide is for you if you place the block on the die, connect its supplies and time it with the chip. The block's behaviour, ports and registers are given in the Kasama-NIF specification and the Kasama-NIF interface.

Hand-off views
--------------

``make handoff`` (also reached from ``make``) builds both levels of release 2.0.5 from the repository and writes their views into ``build/handoff/nif_top`` and ``build/handoff/nif_plane`` (``HANDOFF_DIR`` moves them). An earlier release's views are built from its own commit. Each folder holds a generated ``manifest.rst`` that names every file, its corner or mode and the commit (``git describe``) that made it. You need the ``nif_plane`` folder only to look inside a plane, because the top's views already contain the planes.

=================== ============================================ ==============================================
View                ``nif_top``                                  ``nif_plane``
=================== ============================================ ==============================================
layout              ``nif_top.gds``, planes and kit cells merged ``nif_plane.gds``, kit cells and banks merged
abstract            ``nif_top.lef``                              ``nif_plane.lef``
timing views        ``nif_top_{slow,typ,fast}.lib``              ``nif_plane_{slow,typ,fast}.lib``
routed netlist      ``nif_top.v``, planes as instances           ``nif_plane.v``
synthesized netlist ``nif_top_synth.v``, planes as black boxes   ``nif_plane_synth.v``
parasitics          ``nif_top_rc{max,typ,min}.spef``             ``nif_plane_rc{max,typ,min}.spef``
constraints         ``nif_top_MODE_CORNER.sdc``, modes func,     ``nif_plane_MODE_CORNER.sdc``, modes func and
                    pl_off and shift                             shift
scan chains         ``nif_top_scan_chains.txt``                  ``nif_plane_scan_chains.txt``
power intent        ``upf/nif_top.upf``, ``upf/nif_plane.upf``   ``upf/nif_plane.upf``
IR drop             ``ir/ir_drop.txt``, ``ir/ir_NET.png``        ``ir/ir_drop.txt``, ``ir/ir_NET.png``
=================== ============================================ ==============================================

The netlists contain the scan chains. The synthesized netlists do not, because the scan registers are swapped in after the floorplan. Read ``nif_top.upf`` from the folder that holds ``upf/``, since it loads ``upf/nif_plane.upf`` into each plane.

Conditions of the timing views
------------------------------

The corners are those of the kit's cell libraries. The banks inside the planes take the kit's bank views of the same corner, whose fast view is characterized at -55 C.

====== ====================== ==================================== ================================
Corner Cells                  Parasitics                           Constraints
====== ====================== ==================================== ================================
slow   1.08 V, 125 C          ``rcmax``, capacitance times 1.12    ``*_slow.sdc``
typ    1.20 V, 25 C           ``rctyp``, as extracted              ``*_typ.sdc``
fast   1.32 V, -40 C          ``rcmin``, capacitance times 0.88    ``*_fast.sdc``
====== ====================== ==================================== ================================

The kit's extraction rules are nominal only. Each parasitics file therefore comes from one extraction of the routed layout with couplings, and the max and min files differ from it only in their ``*C_UNIT`` line, as in the block's sign-off. Resistance is not scaled.

Each Liberty view was written in a session of its own for its corner, because a view written with several corners loaded takes the slow clock-to-output. It is written in the functional mode, from the functional constraints without the driving cells, with the clock tree propagated and the layout tool's own nominal extraction. The top's view contains the planes through their own Liberty views.

Each constraint file stands alone. The block's committed constraints count the port budgets from the mean clock arrival at the registers with a helper of the sign-off tool. In the hand-off files, the helper's result is replaced by the clock arrival at the register nearest the mean, early and late, as numbers for that corner (``core_early`` and ``core_late``), and every port delay adds or subtracts them. The arrival differs by corner, so there is one file for each mode and corner. Each file was timed again without the helper on the routed layout with the parasitics of its corner, and it gave the same worst setup and hold slack at every port as the committed constraints, within 1 ps. The files keep the driving cell (``sg13g2_buf_4``) and the loads of the sign-off. Remove the ``set_driving_cell`` lines where your own cells drive the ports.

The resolved arrivals of the top, from the layouts of record of release 2.0.5, are:

====== ============================================================ ============================================================
Corner ``core_early``                                               ``core_late``
====== ============================================================ ============================================================
slow   4.0294        4.4536
typ    2.5233        2.7889
fast   1.7005        1.8795
====== ============================================================ ============================================================

Placing the block
-----------------

The block is 5,110.56 x 1,028.16 um. Its south edge faces the I/O and PHY strip and carries ``ca_``, ``dqi_``, ``dqo_``, ``axi_``, ``pwr_``, the clock, the resets and the scan ports, all within the top's center between planes 1 and 2. Between the planes and the north edge lie 11 rows (41.58 um) of the top, with the north clamps and buffers. Its north edge faces the page buffers. Each plane's ``pbN_`` and ``acN_`` ports stand over that plane, on its center side. The planes are placed as follows, in um from the block's lower left corner:

============ ============================================== ============================
Instance     Origin                                         Orientation
============ ============================================== ============================
``u_plane0`` (0.00, 162.54) as drawn
``u_plane1`` (1,190.40, 162.54) as drawn
``u_plane2`` (2,769.60, 162.54) mirrored about the vertical
``u_plane3`` (3,960.00, 162.54) mirrored about the vertical
============ ============================================== ============================

Signals use Metal1 to Metal5. The top's grid covers the strip with TopMetal1 straps 6 um wide every 37.8 um (VDD_AON and VSS) and TopMetal2 straps 4.8 um wide and 3.2 um apart, in groups of VDD_PL, VDD_AON and VSS every 24 um. The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so your router will not cross the block.

Supplies
--------

=========== ======================== ==========================================
Net         Feeds                    Taps
=========== ======================== ==========================================
VDD_AON     the top's cells          five on the south edge, TopMetal2
VSS         every cell               five on the south edge, TopMetal2
VDD_PL      the four planes          five on the north edge, TopMetal2
=========== ======================== ==========================================

Each tap is a 4.8 x 4.8 um pin on TopMetal2, the only supply pins of the abstract. It lies on the net's southernmost strap (VDD_AON and VSS) or on its northernmost strap over the planes (VDD_PL), at a tenth, three tenths, half, seven tenths and nine tenths of the block's width. The taps are centred at x = 511.056, 1,533.168, 2,555.280, 3,577.392, 4,599.504 um:

=========== ================================================= =================================================
Net         Centre y (um)                                     Pin y range (um)
=========== ================================================= =================================================
VDD_AON     29.980         27.580 to 32.380
VSS         37.980         35.580 to 40.380
VDD_PL      981.980        979.580 to 984.380
=========== ================================================= =================================================

Connect each net at all five of its taps and nowhere else. The IR-drop budget of 24 mV (2%) at 1.25 times the power of the program stream is shared as 0.6% in a plane and 1.0% in the top's grid at the stream's power, and it assumes ideal supplies at these taps. The drop in your own grid up to the taps comes on top of it. At the slow corner the sign-off workload draws 64.72 mW in the block, 10.97 mW of it in each plane, at 150 MHz. The power at the typical corner by group and unit was last measured on release 1.2, at 133.3 MHz.

``make handoff`` adds the drops of both levels, at 1.25 times the stream's power, into ``ir/ir_drop.txt``, with the worst place of each net and a voltage map for each. The views of release 2.0.5 give:

======= ================================================ ========================================================================================
Net     Worst drop                                       Place
======= ================================================ ========================================================================================
VDD_AON 3.71 mV                                          ``clkbuf_29_24_0_clk`` at (1200.07, 1005.20), the top's grid alone
VDD_PL  7.77 mV                                          ``u_plane1/_16771_`` at (2037.70, 547.93), 6.79 mV of it in the top
VSS     10.25 mV (10.85 mV with the levels' worst added) ``u_plane3/clkbuf_2_0_0_clk_tap_channel`` at (4676.20, 574.26), 9.25 mV of it in the top
======= ================================================ ========================================================================================

Clocks and port budgets
-----------------------

Drive ``clk`` at 150 MHz (6.666 ns), with DQ at 1,200 MT/s, and at 25 MHz in scan shift. The block returns ``axi_clk`` at half that rate, 75 MHz (13.332 ns), rising with ``clk``, and the AXI4-Lite fabric must time its side of the port from the ``axi_clk`` pin. No integer divide of 150 MHz gives the 66.7 MHz of earlier releases, so ``axi_clk`` and the fabric behind it run 12.5% faster than in release 1.3. A fabric closed at 66.7 MHz must be timed again at 75 MHz before it is joined to this release.

The outside budgets keep their values in ns from release 1.3. The 40% budgets follow the period.

The block assumes the following of the PHY strip and the page buffers. A budget is the time that the logic outside the block may take, counted from the mean clock arrival at the block's registers (the ``core_early`` and ``core_late`` numbers above) unless the table says otherwise. The minimum of every budget is 0 ns, so the outside logic must hold each input until the mean arrival.

============================================== ========== ========== ========================================
Ports                                          Input      Output     Counted from
============================================== ========== ========== ========================================
``ca_``, ``dqi_``, ``dqo_``                    3.0 ns     3.0 ns     mean clock arrival
``pbN_``, ``acN_``                             3.4 ns     3.4 ns     mean clock arrival
``axi_`` (``axi_clk`` and ``axi_rst_n`` aside) 7.5 ns     7.5 ns     the ``axi_clk`` pin
``test_mode``, ``scan_en``, ``scan_in``,       2.666 ns   2.666 ns   mean clock arrival (40% of the period)
``scan_out``, ``pwr_sw_req``
every port in scan shift                       16.0 ns    16.0 ns    mean clock arrival (40% of 40 ns)
============================================== ========== ========== ========================================

Each input is driven by an ``sg13g2_buf_4`` in the views' constraints. Each output drives 20 fF, and each ``axi_`` output 50 fF. ``por_n``, ``rst_n``, ``axi_rst_n`` and ``pwr_sw_ack`` are asynchronous. Each enters a synchronizer or an asynchronous clear, and its path inside the block is bounded to one core period (6.666 ns) with no hold check.

Power manager
-------------

VDD_PL is switched outside the block by the die's power manager, on a four-phase handshake with ``pwr_sw_req`` and ``pwr_sw_ack``. ``pwr_sw_ack`` passes a two-register synchronizer on ``clk``, so the block sees a change two to three cycles after it, and it may change at any time. Your power manager must:

1. switch VDD_PL on when ``pwr_sw_req`` rises, and raise ``pwr_sw_ack`` only once the rail is within its operating range (1.20 V) and stable, because the plane clocks start two to three cycles later,
2. keep VDD_PL on for as long as ``pwr_sw_req`` is high,
3. switch VDD_PL off when ``pwr_sw_req`` falls, and lower ``pwr_sw_ack`` only once the rail is discharged,
4. keep ``pwr_sw_ack`` steady between these answers, and keep VDD_PL on while ``test_mode`` is high.

The block waits for each answer without a time limit, and PWR_STATUS shows the wait (1 powering up, 3 powering down, bit 4 the synchronized acknowledge).

The power-up sequence runs while PWR_CTRL.ON is 1 and the state is off:

1. ``pwr_sw_req`` rises, and the block waits for the synchronized ``pwr_sw_ack`` high.
2. The plane clocks run for 16 cycles with the plane reset and ``pbN_flush`` held.
3. ``iso_en`` falls one cycle before the end of these 16 cycles, while the reset is still held, so that each plane drives its reset values through the open clamps.
4. The plane reset and ``pbN_flush`` are released. The state is then on, 17 cycles after the first cycle in which the synchronized acknowledge (PWR_STATUS bit 4) reads 1, which is 19 to 20 cycles after ``pwr_sw_ack`` rises.

The power-down sequence runs while PWR_CTRL.ON is 0 and the state is on:

1. PLANE_READY is cleared, so that no command is issued to any plane.
2. The block waits until no command is in flight, the crossbar and register bus are empty and every plane reports ``sts_idle``. Queued commands stay in the queue.
3. ``iso_en`` rises.
4. In the next cycle the plane clocks are gated, and the plane reset and ``pbN_flush`` are asserted.
5. In the next cycle ``pwr_sw_req`` falls, and the block waits for the synchronized ``pwr_sw_ack`` low. The state is then off.

Clamps
------

Every plane output passes its own clamp in the top (``u_iso<plane>_<port>``), enabled by ``u_power_ctrl/iso_en[plane]``, the north outputs included. The top's UPF names these clamps, so no tool needs to add isolation. While a plane is clamped, its outputs read:

=========================================================================== =========
Plane outputs                                                               Value
=========================================================================== =========
``sts_idle``                                                                1
every other output: ``cmd_ready``, ``xw_ready``, ``xr_``, ``ptr_``,         0
``reg_r*``, ``scan_out``, ``pb_tx_*``, ``pb_rx_ready``, ``ac_valid``,
``ac_op``, ``ac_page``
=========================================================================== =========

A page buffer and array controller above a plane that is off therefore see ``pbN_tx_valid``, ``pbN_rx_ready`` and ``acN_valid`` low and ``pbN_flush`` high. ``pbN_flush`` comes from the always-on top and is high whenever that plane is in reset. While it is high, the page buffer must drop every request it holds and every answer not yet taken.

Resets
------

Bring the block up in this order:

1. Switch VDD_AON on, with ``por_n`` asserted and VDD_PL off.
2. Run ``clk`` for at least four cycles, then release ``por_n``. The planes stay off, clamped and in reset.
3. Release ``rst_n`` and ``axi_rst_n``, in either order.
4. Power the planes up through the registers, as below.

``rst_n`` and ``axi_rst_n`` may be asserted alone at any time. Neither changes the requested power state, and the AXI clock runs through both. A core reset while the planes are on resets them and empties their remap tables, and the tail of the power-up runs again on release. A core reset does not reach the array controllers. An operation that one of them runs, or takes on the edge on which the plane reset acts, runs to its end, and the plane reads array busy and not idle while ``acN_busy`` is high. A REMAP or REMAP_COUNT write to that plane is therefore refused until the operation ends, so after a core reset wait for PLANE_STATUS bit 3 to read 0 before you load the table.

Software bring-up
-----------------

After ``por_n`` the planes are off. Software then:

1. writes PWR_CTRL.ON to 1 and waits for PWR_STATUS to read on,
2. writes each plane's REMAP entries in ascending order and its REMAP_COUNT,
3. sets the plane's bit in PLANE_READY.

Commands to a plane whose ready bit is clear wait at the head of the queue. The same three steps follow every power-up and every core reset, because both empty the remap tables.

Page buffers and array controllers
----------------------------------

Each plane's page buffer must answer read and verify requests in request order, one answer word for each. The array controller raises ``acN_busy`` from the cycle after it takes a command until the operation ends, for at least one cycle, and keeps ``acN_ready`` low while busy.

Scan test
---------

With ``test_mode`` high the block holds ``pwr_sw_req`` at 1 and the clamps open, and the internal resets come straight from the reset ports, so a scan test never removes VDD_PL. Scan shift runs at 25 MHz with ``scan_en`` and ``test_mode`` high, every register on ``clk`` and every clock gate open. There are 20 chains, each within one rail, and every register of the RTL is on one: 2,601 at the top and 2,336 in each plane, VERIFY_ENDS and CA_ERROR bit 2 among them. Only the spare flip-flops are on no chain.

================ =============================================== ========================================================
Chains           Ports                                           Registers
================ =============================================== ========================================================
top              ``scan_in[3:0]``, ``scan_out[3:0]``             651, 650, 650 and 650
plane p (0 to 3) ``scan_in[4p+7:4p+4]``, ``scan_out[4p+7:4p+4]`` 584
================ =============================================== ========================================================

The plane chains pass through the planes' clamps and come out true. The chain files list every register in shift order, from the register next to the scan input, with the plane registers named inside their instance (``u_plane1/...``).

Spare cells
-----------

Both levels carry spare cells for a metal-only change after tape-out. They stand in groups of 23, each with four scan flip-flops and gates of the kinds that ECO 1 and ECO 2 used (inverters, buffers, AOI, OAI, NOR, OR and NAND cells and a multiplexer), plus a drive-2 NAND, a drive-2 NOR and a drive-4 buffer for long new nets. A drive-2 NOR with one input left on its tie serves as a drive-2 inverter. The Spare cells section of the Kasama-NIF specification lists the cells of a group.

Each plane holds 11 groups (253 spares) spread over its core. The top holds 13 groups (299 spares) over five regions: its center, the south channel on either side of it and the north rows on either side of it, and every region that holds logic has at least one group. Every spare is named ``spare_<group>_<cell>_<index>`` (``spare_4_nand2_1_0`` is the first NAND of group 4), so a script finds them all in the routed netlist or the layout by the pattern ``spare_*``. Each is placed FIXED, and the combinational ones are dont_touch. Every spare of release 2.0.5 is free.

A spare's inputs are tied, ``RESET_B`` high and every other input low, through tie cells that it shares with up to seven other loads nearby. Its outputs are open. A spare flip-flop is a sink of the clock tree like any register, on its region's tap inside a plane and on the core tree at the top, so it runs on ``clk`` and needs no clock change when you use it. It is not scanned. Its ``SCD`` and ``SCE`` are tied low, its ``D`` low and its ``RESET_B`` high, and it is on no scan chain, so a spare flip-flop that you use stays out of the chain files and the scan test.

Each logic cell is served by its nearest group. On the layouts of record the farthest logic cell that a group serves is 317.4 um away in a plane and 1267.9 um at the top. At the slow corner a net to it takes 0.611 ns from an ``sg13g2_nand2_1`` and 0.393 ns from an ``sg13g2_nand2_2`` in a plane, and 1.916 ns and 1.141 ns at the top. The specification (Spare cells, Reach) gives every kind, and ``make spare-reach`` measures them again on a layout. At 150 MHz a long new net should start from a drive-2 kind.

To use a spare in a metal-only change:

1. Disconnect each input that you need from its tie net. The tie keeps driving its other loads.
2. Wire the input to the logic, and the output to its new loads.
3. Reroute the changed nets.

No cell is added, moved or resized, so the base layers stay as they are. An input that you do not use stays on its tie. The project's flow for such a change, from patches to the RTL and testbench to the signed-off layouts, is described in its Metal-only ECO notes (``flow/eco/README.rst``).

The plane's spares are inside the hardened partition, which is placed four times. A change to a plane is therefore made once, in the plane's layout, and holds for all four planes.

Release 1.3 (ECO 2) used 17 spares in each plane and 9 at the top of release 1.2.2's layouts. Release 2.0 has that function in its RTL and its own new layouts, so those places no longer apply.

Known limits
------------

- DRC and LVS of the top treat the planes as black boxes, and those of each plane treat the kit's SRAM banks as black boxes. The plane's sign-off runs the kit's main and extra rules, and the top's its main rules. The top's extra rules ran once on the merged GDS of this hand-off (run E-11, no marker).
- Density rules were not checked and no metal fill is placed. Fill and density are left to the chip.
- Power and IR drop are figures of the typical corner alone, at the program stream's activity without glitches. The IR drop is static, and current density is not judged.
- The Liberty views are written in the functional mode only, with the layout tool's nominal extraction at every corner. The mode with VDD_PL off and scan shift are in the constraint files alone.
- The top's constraint files name internal pins: the root of the AXI clock in every mode, and in ``pl_off`` the clamp enables and the plane clock gates. They apply to the routed netlist, not to the Liberty view.
- The resolved clock arrivals hold for the layout that the views were made from. Take the constraint files from the same hand-off as the netlist and parasitics.
- The abstract blocks every layer over the whole outline, and its only supply pins are the fifteen taps.
