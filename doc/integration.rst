Integration notes
=================

This page is for you if you place ``nif_top`` on the die. The block's behaviour, ports and registers are in the Kasama-NIF specification and the Kasama-NIF interface. Here you find what the block expects from its surroundings and what it hands over.

Views
-----

``make`` builds every view from the repository. The block is delivered as:

======================================== =================================================
View                                     File
======================================== =================================================
layout of the block, planes merged       ``build/nif_top/final.gds``
layout of the plane partition            ``build/nif_plane/final.gds``
routed netlists                          ``build/nif_top/final.v``, ``build/nif_plane/final.v``
plane abstract and timing views          ``build/nif_plane/nif_plane.lef``,
                                         ``build/nif_plane/nif_plane_{slow,typ,fast}.lib``
parasitics                               ``build/nif_plane/final.spef``, the top's from
                                         ``make check-top-spef``
constraints                              ``constraints/nif_top/`` by mode
power intent                             ``upf/nif_top.upf``, ``upf/nif_plane.upf``
======================================== =================================================

The plane's timing views are written one corner per session, from the plane's constraints without their driving cells, so the fast view keeps the fast clock-to-output.

Placement on the die
--------------------

The block is a strip of about 5,189 x 1,032 um. Its south edge faces the I/O and PHY strip and carries ``ca_``, ``dqi_``, ``dqo_``, ``axi_``, ``pwr_``, the clock, the resets and the scan ports, all within the 550 um of the center. Its north edge faces the page buffers. Each plane's ``pbN_`` and ``acN_`` ports stand over that plane, on its center side. Signals use Metal1 to Metal5 only, so you can route over the block on TopMetal1 and TopMetal2 away from its straps.

Supplies
--------

=========== ======================== ==========================================
Net         Feeds                    Taps
=========== ======================== ==========================================
VDD_AON     the top's cells          five on the south edge, TopMetal2
VSS         every cell               five on the south edge, TopMetal2
VDD_PL      the four planes          five on the north edge, TopMetal2
=========== ======================== ==========================================

The tap coordinates are in the top's sign-off configuration under ``[power]``. Connect each net at its taps only; the IR-drop budget of 24 mV (2%) at 1.25 times the program stream's power is shared as 0.6% inside a plane and 1.0% in the top's grid, and assumes that feed.

VDD_PL is switched outside the block. The die's power manager must switch it on when ``pwr_sw_req`` rises and raise ``pwr_sw_ack`` once the rail is good, and switch it off when ``pwr_sw_req`` falls and lower ``pwr_sw_ack`` once the rail is discharged. ``pwr_sw_ack`` is synchronized inside the block and may change at any time.

Clocks and resets
-----------------

Drive ``clk`` at 133.3 MHz. The block returns ``axi_clk`` at half that rate, rising with ``clk``, and the AXI4-Lite fabric must time its side of the port from the ``axi_clk`` pin (7.5 ns in each direction). The other synchronous ports have 3.0 ns (CA and DQ) and 3.4 ns (page buffers and array controllers) outside the block, counted from the mean clock arrival at the block's registers.

Assert ``por_n`` at power-up, with the clock running for at least four cycles before it is released. ``rst_n`` and ``axi_rst_n`` may be asserted alone at any time. Neither changes the power state, and the AXI clock runs through both.

Page buffers and array controllers
----------------------------------

Each plane's page buffer must answer read and verify requests in request order and honour ``pbN_flush``, which is high whenever that plane is in reset. While it is high, the page buffer drops every request it holds and every answer not yet taken. The array controller raises ``acN_busy`` from the cycle after it takes a command until the operation ends.

Software bring-up
-----------------

After ``por_n`` the planes are off. Software then:

1. writes PWR_CTRL.ON to 1 and waits for PWR_STATUS to read on,
2. writes each plane's REMAP entries in ascending order and its REMAP_COUNT,
3. sets the plane's bit in PLANE_READY.

Commands to a plane whose ready bit is clear wait at the head of the queue. The same three steps follow every power-up and every core reset, because both empty the remap tables.

Test
----

With ``test_mode`` high the block holds ``pwr_sw_req`` at 1 and the clamps open, so a scan test never removes VDD_PL. Scan shift runs at 25 MHz with ``scan_en`` and ``test_mode`` high. There are 20 chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's four (650 registers each), and ``[4p+7:4p+4]`` are plane p's four (571, 571, 571 and 570 registers).
