Clock gating in the top
=======================

From release 1.2 the top stops the clock of its larger register groups while they hold. Each group that loads on an enable of its own sits behind one ``clock_gate`` (the kit's ``sg13g2_slgcp_1``), and its registers take their data at every edge of the gated clock, with no feedback multiplexer. The four plane gates in ``power_ctrl`` (``u_power_ctrl.u_clock_gate0`` to ``u_clock_gate3``) are unchanged, and their names still match the case analysis of the ``pl_off`` mode.

Every gated register runs on ``clk``. Nothing on ``axi_clk`` or in the clock divider is gated. The function at the ports and the next state of every register are those of release 1.1.

Gated groups
------------

Each gate is named ``u_gate_GROUP``. A group with one gate for each entry or side uses an instance array, so the gate of queue entry 3 is ``u_cmd_queue.u_gate_entry[3]``. The pattern ``*u_gate_*`` finds them in the netlist.

============= ========================= ============ ============================================ ======================= ============ ======= =====
Group         Unit                      Registers    Enable and its source                        Gate                    Reset        Muxes   Saved
                                        (bits)                                                                                         removed (µW)
============= ========================= ============ ============================================ ======================= ============ ======= =====
queue entries ``u_cmd_queue``           7 x 54 = 378 ``write_valid & (write_ptr_q == i)``, where  ``u_gate_entry[0:6]``   none         378     1,306
                                                     the decoder's ``complete_q`` and column
                                                     range check give ``write_valid``
page          ``u_ca_decoder``          16           ``accept & (word_q == 1)``, where ``accept`` ``u_gate_page``         none         16      54
                                                     is ``ca_valid & ca_ready_q``
first column  ``u_ca_decoder``          11           ``accept & (word_q == 2)``                   ``u_gate_first``        none         11      37
word count    ``u_ca_decoder``          11           ``accept & (word_q == 3)``                   ``u_gate_count``        none         11      37
skid slots    ``u_dq_xbar``             2 x 66 = 132 ``dqi_accept`` (``dqi_valid & dqi_ready_q``) ``u_gate_skid[0:1]``    none         132     225
                                                     and the free slot
                                                     (``skid_head_q ^ skid_count_q[0]``)
write data    ``u_dq_xbar``             2 x 64 = 128 ``skid_pop`` and the side of the skid head,  ``u_gate_xw_data[0:1]`` none         128     218
                                                     from ``skid_count_q``, ``xw_valid_q`` and
                                                     the planes' registered ``xw_ready`` after
                                                     their clamps
read data     ``u_dq_xbar``             64           ``take``, from the out list's head, the read ``u_gate_dqo_data``     none         64      222
                                                     buffers' counts, ``dqo_valid_q`` and
                                                     ``dqo_ready``
register bus  ``u_axi_regs.u_reg_file`` 2 x 45 = 90  ``send`` and the side of the target plane,   ``u_gate_bus[0:1]``     none         90      310
                                                     from the engine's state, the AXI port's
                                                     registered request and the registered plane
                                                     answer
response      ``u_axi_regs.u_reg_file`` 34           ``result``, from the same registers as       ``u_gate_response``     none         34      117
                                                     ``send``
ISSUE_COUNT   ``u_axi_regs.u_reg_file`` 32           ``issue_pulse``, the sequencer's register    ``u_gate_issue_count``  asynchronous 32      110
                                                     ``issue_pulse_q``                                                    core reset
total                                   896                                                       19 gates                             896     2,636
============= ========================= ============ ============================================ ======================= ============ ======= =====

The register bus holds ``reg_write_q``, ``reg_addr_q``, ``reg_wdata_q`` and ``reg_tag_q`` of one side, the response holds ``rsp_resp_q`` and ``rsp_rdata_q``, and a skid slot holds a DQ word and its plane. The column of removed multiplexers counts the bits that lose their hold path. Some of these paths were merged with other selects in the netlist, which has 677 fewer ``sg13g2_a22oi_1`` and 562 fewer ``sg13g2_inv_1`` cells.

No gated group has a synchronous reset. ISSUE_COUNT clears on the asynchronous core reset, which needs no clock edge, so its gate takes ``issue_pulse`` alone.

Test enable
^^^^^^^^^^^

The test enable of every gate is the top's ``scan_en`` port, which enters ``ca_decoder``, ``cmd_queue``, ``dq_xbar`` and ``axi_regs`` (and through it ``reg_file``) as a port. In shift every gate is open, so each flip-flop shifts at every edge of ``clk``. The ``func`` and ``pl_off`` modes hold ``scan_en`` low, and the gates then follow their enables.

Clock power saved
-----------------

The saving counts the clock pins of the flip-flops and the gate cells, at the typical corner (1.20 V, 25 °C) and 133.3 MHz:

======================================================================== ========= =======
Item                                                                     Energy    Power
                                                                         per cycle
======================================================================== ========= =======
``sg13g2_dfrbpq_1`` clock pin, holding (mean of D = Q = 0 and D = Q = 1) 26.2 fJ   3.49 µW
``sg13g2_slgcp_1`` clock pin, in every cycle                             14.6 fJ   1.95 µW
``sg13g2_slgcp_1`` clock to gated clock, in each enabled cycle           14.9 fJ   1.99 µW
======================================================================== ========= =======

Each energy is the Liberty internal energy of a rising and a falling clock edge at a clock slew of 0.174 ns. A group of N bits behind one gate whose enable is on in a fraction a of the cycles saves N x 3.49 µW x (1 - a) - 1.95 µW - 1.99 µW x a.

The enables were counted at every edge of ``clk`` in the power window of the ``workload`` run (25,740 ns to 129,412.5 ns, 13,823 cycles). In that window a data-in stream runs, the commands are already queued and no data out moves. Each skid slot loads in 50% of the cycles, the write data of sides 0 and 1 in 44% and 56%, and ISSUE_COUNT in 8 cycles. The other enables stay off. The 2.64 mW saved is about 10% of the top's own 26.67 mW in release 1.1.

The figure is an estimate of the flip-flops' share alone. It leaves out the clock wiring and tree buffers behind each gate, which the gate also stops, so it is low by their share. It also leaves out the buffers that the tree build adds for the gated nets, which run only while their gate is open.

Groups left ungated
-------------------

======================== ========================== ================ ========================================================
Group                    Unit                       Registers (bits) Reason
======================== ========================== ================ ========================================================
queue head (``head_q``)  ``u_cmd_queue``            54               loads on ``load_head``, which follows the issue decision
                                                                     through the hazard check
in-flight fields         ``u_sequencer``            8 x 42 = 336     load on ``issue`` and the free tag
command registers        ``u_sequencer``            2 x 44 = 88      load on ``issue`` and the side
order-list entries       ``u_dq_xbar.u_in_list``    2 x 7 x 13 = 182 load on ``push``, which is ``issue`` and the command's
                         and ``u_out_list``                          kind
order-list head counters ``u_dq_xbar.u_in_list``    2 x 13 = 26      load at the head or count down on ``advance``, which is
                         and ``u_out_list``                          ``dqo_ready`` through ``take`` in the out list
AXI port                 ``u_axi_regs.u_axi_port``  117              runs on ``axi_clk``
read buffers             ``u_dq_xbar.u_xr_buffer0`` 4 x 132 = 528    gated inside ``link_buffer``, together with the planes'
                         to ``3``                                    buffers
plane answers            ``u_axi_regs.u_reg_file``  144              load in every cycle
pointer bundles          ``u_sequencer``            92               load in every cycle
opcode and plane         ``u_ca_decoder``           5                under 8 bits
power controller         ``u_power_ctrl``           30               groups of 1 to 4 bits
small fields             ``u_reg_file`` and others  under 8 each     PLANE_READY, CA_ERROR, states, pointers and flags
======================== ========================== ================ ========================================================

The issue decision comes late in the cycle, after the hazard check. Trial gates on the first four groups had a setup slack of -0.05 ns to +0.70 ns at their enable pins in synthesis, with ideal clocks. A gate's clock pin comes ahead of its flip-flops by the gate's own delay and its subtree, so these enables would be late once the tree is built. In the ``workload`` window their enables are on in at most 8 of 13,823 cycles, and together they would save about 2.2 mW more. That needs the issue decision a cycle earlier, which changes the timing at the ports.

The out list's head counter ends a path from ``dqo_ready`` that had -0.03 ns of slack in the synthesis of release 1.1. The in list's counter counts down in every cycle of a data-in stream, so a gate would save nothing there.

Timing of the enables
---------------------

The latch of a gate must have its enable before the rising edge at its own clock pin, which comes earlier than the edge at its flip-flops. Keep each enable to a register, a port ANDed with a registered ready, or a short decode of registers. The queue entries are the exception: ``write_valid`` passes the decoder's 11-bit column range adder, and their gates have the least slack.

================================================= ================================== ==========
Gate                                              Latest start                       Slack (ns)
================================================= ================================== ==========
``u_cmd_queue.u_gate_entry``                      ``u_ca_decoder.count_q``           0.87
``u_axi_regs.u_reg_file.u_gate_bus``              ``u_axi_regs.u_reg_file.target_q`` 2.45
``u_dq_xbar.u_gate_dqo_data``                     ``dqo_ready``                      2.62
``u_ca_decoder.u_gate_page`` and ``u_gate_count`` ``ca_valid``                       3.15
``u_dq_xbar.u_gate_xw_data``                      ``u_power_ctrl.iso_q``             3.16
``u_dq_xbar.u_gate_skid``                         ``dqi_valid``                      3.53
``u_ca_decoder.u_gate_first``                     ``ca_valid``                       3.72
``u_axi_regs.u_reg_file.u_gate_response``         ``u_axi_regs.u_reg_file.target_q`` 3.77
``u_axi_regs.u_reg_file.u_gate_issue_count``      ``u_sequencer.issue_pulse_q``      6.81
================================================= ================================== ==========

Slack is that of the clock-gating setup check in the synthesized netlist, at the slow corner with ideal clocks.

Each gated net needs a subtree of its own in the top's clock tree, with a fanout of at most 8, balanced with the ungated leaves. The gated nets drive 11 to 66 flip-flops. Show the skew budget of these gates before the top's layout is built.

Synthesis
---------

================== =========== ===========
Figure             Release 1.1 Release 1.2
================== =========== ===========
cells              12,281      10,384
buffers            769         453
registers          2,600       2,600
clock gates        4           23
``sg13g2_a22oi_1`` 2,661       1,984
``sg13g2_inv_1``   2,586       2,024
cell area (µm²)    212,055     196,405
================== =========== ===========

The register count is unchanged, because every register keeps its name and polarity. The cell area falls by 7.4% and the cell count by 15.4%.
