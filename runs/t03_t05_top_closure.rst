T-03 to T-05: top closure
=========================

T-03 to T-05 took the top from T-02 to a layout on which the sign-off command's slack, electrical, clocks, crossings and layout checks pass. All three used the plane views of P-03.

Channels
--------

The channels between the planes were rounded up to the site grid, to 40.32 um, where 40 um is the most allowed. The floorplan now rounds them down::

    strip: channel at most 40.0 um, 83 sites = 39.84 um
    strip: center = max(550.0, first cut 5110.0 - 4 x 1139.52 - 2 x 39.84 = 472.24) on the site grid = 550.08 um
    strip: width = 4 x 1139.52 + 2 x 39.84 + 550.08 = 5187.84 um

The die is 5,187.84 x 1,031.94 um. The supply taps moved with the width and were copied from ``reports/power_taps.toml`` into the sign-off configuration.

Hold at the final stage
-----------------------

T-02 reported a hold miss of 0.055 ns (TNS 0.641 ns) at the fast corner after extraction, on the scan and page-buffer inputs of the planes. The final stage extracted the routes but never read the result back, and the router's timer sees no wires until the SPEF is read. The paths were timed without wire capacitance, which shortens the top's deep clock tree more than its branches to the plane clock pins, and so clocked the top's registers too early against the planes. The final stage now writes ``final.spef`` and times from it, as the plane's does. The same layout then read +0.090 ns of hold, and sign-off read +0.081 ns. The hold margin stays at 0.1 ns.

Antennas
--------

The two antenna violations of T-02 were on the planes' ``ac_busy`` inputs, which P-03 mended inside the plane. The detailed route stage of the top also repairs antennas on the detailed routes and routes again, up to three rounds, while any are left. T-03 and T-04 needed none by the router's own check.

Sign-off still found three on T-04::

    fail nets: 3 nets break an antenna rule: net1994 on Metal3 at u_plane0/reg_wdata[10] (ratio 238.26, at most 200.00),
    net2955 on Metal3 at u_plane2/cmd_col[7] (ratio 303.27, at most 200.00), net4922 on Metal3 at u_plane3/reg_wdata[8] (ratio 218.00, at most 200.00)

The abstract gives the gate of these inputs on Metal3 or Metal4, where the plane's own wire reaches it. The router's check then counts none of the top's wire below that layer, and read 199.8 on ``net1994`` where sign-off read 238.3 with the Metal2 wire included. T-05 puts an ``sg13g2_antennanp`` beside each of the 928 plane inputs (the clocks aside) before global routing, in the fence of that edge, which both checks then count.

Shift mode
----------

Sign-off timed ``rst_n`` into ``u_core_sync.meta_q`` and ``por_n`` into the clear of ``u_por_sync.meta_q`` for hold and removal in scan shift::

    hold/shift/slow_1p08V_125C fail -0.14832 ns (at least 0), rst_n to u_core_sync.meta_q$_DFF_PP0_/D
    removal/shift/slow_1p08V_125C fail -0.096871 ns (at least 0), por_n to u_por_sync.meta_q$_DFF_PN0_/RESET_B

The shift constraints gave these asynchronous inputs an input delay on the shift clock, where the functional constraints bound them by ``set_max_delay`` and leave out their hold. The flow reads the functional exceptions, so it never repaired them. The shift constraints now treat ``por_n``, ``rst_n``, ``axi_rst_n`` and ``pwr_sw_ack`` as in the functional mode. The plane's shift constraints need no such change, because the plane has no asynchronous input.

Setup on the long links
-----------------------

T-03 missed setup at sign-off on the synchronous reset of the farthest plane::

    setup/func/slow_1p08V_125C: -0.11783 ns (at least 0), u_power_ctrl.plane_rst_n_q[0]$_DFFE_PP0P_/Q to u_plane0/rst_n

The flow read +0.83 ns on this path at global route. Four ``sg13g2_buf_1`` repeaters drove the 1,270 um from the register to the pin, with edges of up to 1.3 ns. The routed wire ran 950 um between two of them, 380 um apart, and carried 207 fF at sign-off against 155 fF estimated at global route. The top now keeps edges within 0.75 ns, as the plane does, so that repair drives such wires with strong cells.

Results
-------

============================== ============= ============= ============= =============
Figure                         T-02          T-03          T-04          T-05
============================== ============= ============= ============= =============
channel                        40.32 um      39.84 um      39.84 um      39.84 um
antennas, router's check       2             0             0             0
antennas, sign-off             not run       0             3             0
final setup, flow              +0.807 ns     +0.248 ns     +0.092 ns     +0.084 ns
final hold, flow               -0.055 ns     +0.090 ns     +0.093 ns     +0.086 ns
setup, sign-off                not run       -0.118 ns     +0.036 ns     +0.031 ns
hold, sign-off                 not run       +0.081 ns     +0.082 ns     +0.075 ns
shift hold and removal         -0.148 ns (1) passed        passed        passed
global route overflow          490           513           437           445
cell area                      331,311 um2   329,998 um2   342,617 um2   347,209 um2
============================== ============= ============= ============= =============

(1) From a slack run on a layout before T-02. The T-02 figures of the flow's final stage were timed without wires. T-03's come from a second run of the final stage with the SPEF read back. The figures of sign-off are from runs with ``--only``, of slack, electrical and clocks among others. The worst setup path of T-04 and T-05 runs from ``dqo_ready`` into ``u_dq_xbar.u_out_list.remaining_q[5]`` in the center, which leaves about 0.03 ns at sign-off. The whole sign-off of the top follows in S-02.
