Release 2.0 trial at 6.666 ns (P-22, T-33, P-23, T-34)
=======================================================

The trial built release 1.3's RTL, with ECO 2's patches applied, at the 150 MHz core clock of release 2.0. Every setting of release 1.3 stood, except the period (6.666 ns, with the AXI clock at 13.332 ns), the slew limit of a tenth of it (0.666 ns) and the plane's south budget, scaled with the period to 3.2 ns. Scan flip-flops, clock gates, the 5% OCV derates and the 0.22 ns setup uncertainty were in from the start. Synthesis met 6.67 ns by its own layout estimate at both levels, with 10,401 cells in the plane and 9,274 at the top.

The first top (T-33) stopped in global routing with 337 gcells over capacity on Metal3 and Metal5 in the north rows, at the ends of the pin spans of planes 0, 1 and 3 (GRT-0232). Hold repair had put 598 cells on the north nets, against 468 at 7.5 ns, into eight rows. Its classes were read from the top's clock tree stage, with parasitics estimated from the placement, and the plane routed (P-22). T-34 had nine north rows and routed, and its classes come from both routed and extracted layouts (P-23 inside). Both runs are read by ``make path-classes``, flat, in the functional mode: setup at the slow corner and hold at the fast one. A class's count is of endpoints under 0 and under the +0.15 ns setup margin.

Setup by class
--------------

========================= ======================== ========================
Class                     T-33, placement           T-34, routed
                          (under 0, under +0.15,    (under 0, under +0.15,
                          worst ns)                 worst ns)
========================= ======================== ========================
bank read                 0, 20, +0.062             0, 20, +0.062
bank inputs               none within 1.5 ns        none within 1.5 ns
plane south links         0, 0, +0.659              0, 0, +0.330
pointer links, hazard     none within 1.5 ns        none within 1.5 ns; hazard check +0.390
north ready, busy, data   3, 31, -0.087             0, 0, +0.214
north outputs             0, 0, +0.314              0, 1, +0.088
plane internal            0, 8, +0.026              0, 8, +0.026
top internal              0, 0, +0.183              2, 2, -0.075
CA and DQ ports           6, 25, -0.032             0, 17, +0.015
scan and other ports      0, 0, +0.651              0, 0, +0.951
clock-gate enables        0, 0, +0.167              0, 0, +0.193
isolation enable          50, 92, -0.329            46, 87, -0.440
AXI                       0, 0, +0.296              0, 0, +0.268
========================= ======================== ========================

The worst path of each class in T-34, split into the clock term (capture less launch latency, the early capture with the shared tree's pessimism given back), the cells (clock-to-output included) and the wires, against the setup time or the output budget:

================== ======= ======== ===================== ========= ======== ===========================================================
Class              Slack   Clock    Cells                 Wires     Setup    Path
================== ======= ======== ===================== ========= ======== ===========================================================
bank read          +0.062  -0.257   5.691 in 2            0.070     0.366    ``u_plane1`` bank 0 ``A_DOUT[31]`` to ``capture[0][31]``
south links        +0.330  -0.505   4.966 in 22           0.290     0.354    ``u_sequencer.cmd_col_q[4]`` to plane 0's ``u_cmd_buffer``
north inputs       +0.214  port     1.644 in 14           0.073     0.351    ``pb3_tx_ready`` to ``u_ctrl.request_left[10]``
north outputs      +0.088  -0.397   2.440 in 8            0.121     3.400    ``u_power_ctrl.flush_q[0]`` to ``pb0_flush``
plane internal     +0.026  -0.203   5.356 in 19           0.414     0.448    ``u_cache.read_valid3`` to ``u_ctrl.pb_tx_data[6]``
top internal       -0.075  -0.581   5.331 in 16           0.205     0.404    ``u_power_ctrl.sts_idle_q[3]`` to ``iso_q[3]``
CA and DQ ports    +0.015  port     2.416 in 22           0.028     0.318    ``dqo_ready`` to ``u_out_list.remaining_q[1]``
clock-gate enable  +0.193  port     0.577 in 4            0.065     0.239    ``pb3_tx_ready`` to plane 3's ``u_ctrl.u_gate_tx``
isolation enable   -0.440  -0.624   3.536 in 21           0.060     2.666    ``u_power_ctrl.iso_q[0]`` to ``scan_out[7]``
AXI                +0.268  -0.517   5.042 in 33           0.279     0.340    ``u_axi_port.req_write_q`` to ``rsp_rdata_q[5]``
================== ======= ======== ===================== ========= ======== ===========================================================

Hold at the fast corner was at least +0.059 ns in every class of T-34 (CA and DQ ports), and +0.073 ns at the banks' inputs. Every one of the 330 clock gates kept at least +0.167 ns of gating slack at placement and +0.193 ns routed, the least at plane 3's transmit gate behind ``pb_tx_ready``, so no gate needed its enable from a register a cycle earlier.

What the trial showed
---------------------

The south links did not fail. The plan had taken release 1.3's delays at 7.5 ns, but at 6.666 ns repair made both sides faster. Measured by port on T-34, the plane's own side of a link (from the port to its register, or from the register to the port, with setup) and the top's side (flat, from the planes' mean clock arrival) add up to:

================================= ============= ============ ======= ==========
Ports                             Plane's side  Top's side   Sum     Flat slack
================================= ============= ============ ======= ==========
``cmd_col`` (start compare)        2.911         3.345        6.256   +0.190
``cmd_valid``, ``xw_valid``,       2.548         3.090        5.638   +0.808
``xr_ready`` (handshake logic)
every other south port             1.493         3.500        4.993   +1.453
================================= ============= ============ ======= ==========

The plane's side is what the plane's timing leaves of the 6.446 ns cycle (period less setup uncertainty) beyond the port's budget. Each side is the largest over the group's ports, so the sum is an upper bound. The top's side includes its clamps and repeaters, at about 1.7 ns a millimetre to planes 0 and 3 on the routed top, and the 5% derate on the unshared tree. No cut was needed, and none that changes a cycle was made. The links' budgets were split by group instead (specification, Port budgets), so that each level keeps its margin on its own side.

The classes that failed had other causes:

- The isolation enable. Each ``iso_q`` register drives about 230 clamps around its plane, north and south, through a tree of about 20 cells, and the north ports' output buffers had been turned into delay cells (``sg13g2_dlygate4sd3_1``, 0.77 ns at the slow corner) by the north ports' hold margin.
- The top's clock tree. Two cells ahead of the largest branch of top registers, which release 1.2 had added at 7.5 ns, put 470 registers 0.30 ns after the planes' mean of 5.70 ns, and the whole tree was 5.7 ns long.
- The bank read. Each bank's clock came 0.03 ns after its capture registers, and the 5% derate on the unshared part of the tree cost another 0.23 ns.
- The hold cells on the north and CA inputs, which also slowed their setup paths.

Records: ``build/checks/classes`` of each run (``setup.txt``, ``hold.txt``, ``gates.tsv``) and the flat timing and clock skew checks of T-34. The fixes and their runs are in ``runs/p32_t50_release_2_0_closure.rst``.
