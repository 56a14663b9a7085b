Clock gating
============

In release 1.2 each plane gates the clock of its register groups that load on an enable. A gated flip-flop clocks only in the cycles in which it loads, and the feedback multiplexer that held its value in release 1.1 (an ``sg13g2_a22oi_1`` and an inverter for each bit) is gone. The plane's function at its ports is that of release 1.1, cycle for cycle.

Every gate is an instance of ``clock_gate``, which places the kit's ``sg13g2_slgcp_1``, a latch that is open while the clock is low followed by an AND gate. Its test enable is the plane's ``scan_en``, so every gate is open in shift and every flip-flop takes part in the scan chains. A gate is named ``u_gate_<group>``, inside the generate block of its entry where a group is an array of entries (``u_remap.g_key[i].u_gate_entry``). You find its gated net on the cell's ``GCLK`` pin, since synthesis does not keep the RTL's net names.

Rules
-----

A gated group keeps to these rules:

- The enable comes from a register, a decode of registers, or an input port's valid or ready combined with one register. The latch closes at the rising edge at the gate's own clock pin, which the clock tree reaches earlier than the flip-flops behind it, so a long enable path loses that difference. On the synthesized netlist, timed at the slow corner with ideal clocks, the worst gating setup slack is 2.94 ns, on ``u_regs.u_gate_fail_limit`` from ``rst_n``.
- The gated always block holds no load condition, only ``q <= d`` or the reset and ``q <= d``. The gate is then the only enable, and a fault on the enable changes what the plane does.
- A group with a synchronous reset takes the load or the reset as its enable, and the reset stays inside the gated block. The reset therefore acts in every cycle in which it is asserted. FAIL_LIMIT reads 0xFFFFF in the first cycle after a plane reset, and the remap table is empty after power-up.

Each gated net needs a clock subtree of its own in the layout, because one gate drives up to 98 clock pins against the kit's fanout limit of 8.

Gated groups
------------

The table lists the 75 gates of a plane. They hold 1,771 of its 2,334 flip-flops. A gate named with ``g_...[i]`` stands once for each entry. Multiplexers removed counts the feedback multiplexers of release 1.1, one for each bit.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 26 16 8 8 8

   * - Group
     - Unit
     - Registers (bits)
     - Enable
     - Gate
     - Reset
     - Multiplexers removed
     - Clock power saved (uW)
   * - remap keys
     - ``u_remap``
     - ``entry_key``, 54 x 12 (648)
     - ``key_load``, a register write to the entry's address while the table is idle, decoded from the access registers of ``u_regs`` and ``cmd_valid``
     - ``g_key[i].u_gate_entry``
     - none
     - 648
     - 2,152
   * - remap valid bits
     - ``u_remap``
     - ``entry_valid`` (54)
     - ``valid_load``, a legal write to REMAP_COUNT (``table_write_count`` from ``u_regs``), or reset
     - ``u_gate_valid``
     - in block
     - 54
     - 186
   * - register access
     - ``u_regs``
     - ``access_write``, ``access_addr``, ``access_data``, ``access_tag`` (33)
     - port ``reg_valid``
     - ``u_gate_access``
     - none
     - 33
     - 113
   * - FAIL_LIMIT
     - ``u_regs``
     - ``fail_limit`` (20)
     - ``limit_load``, a write to FAIL_LIMIT decoded from the access registers, or reset
     - ``u_gate_fail_limit``
     - in block
     - 20
     - 68
   * - command buffer
     - ``u_cmd_buffer``
     - ``entry``, 2 x 98 (196)
     - ``entry_load``, port ``cmd_valid`` with the registered ``in_ready``, at the slot behind the head
     - ``g_entry[i].u_gate_entry``
     - none
     - 196
     - 679
   * - program data buffer
     - ``u_xw_buffer``
     - ``entry``, 2 x 64 (128)
     - as above, from port ``xw_valid``
     - ``g_entry[i].u_gate_entry``
     - none
     - 128
     - 409
   * - answer buffer
     - ``u_rx_buffer``
     - ``entry``, 2 x 65 (130)
     - as above, from port ``pb_rx_valid``
     - ``g_entry[i].u_gate_entry``
     - none
     - 130
     - 449
   * - holding register
     - ``u_cache``
     - ``hold_addr``, ``hold_data`` (73)
     - ``fill_hold``, a fill word whose bank is busy, decoded from the fill and drain pointers and the fill registers of ``u_ctrl``
     - ``u_gate_hold``
     - none
     - 73
     - 241
   * - drain queue
     - ``u_cache``
     - ``queue_word``, 4 x 64 (256)
     - ``slot_load``, a word pushed at the tail slot (``queue_push``: a word from the banks or the bypass that the drain does not take at once)
     - ``g_queue[i].u_gate_queue``
     - none
     - 256
     - 850
   * - page-buffer request
     - ``u_ctrl``
     - ``pb_tx_kind``, ``pb_tx_col``, ``pb_tx_data`` (78)
     - ``tx_open``, registered ``pb_tx_valid`` low or port ``pb_tx_ready``
     - ``u_gate_tx``
     - none
     - 78
     - -4
   * - read data
     - ``u_ctrl``
     - ``xr_data`` (64)
     - ``xr_open``, registered ``xr_valid`` low or port ``xr_ready``
     - ``u_gate_xr``
     - none
     - 64
     - -4
   * - array command
     - ``u_ctrl``
     - ``array_op``, ``array_page``, ``array_tag`` (21)
     - ``array_load``, ``take_array`` decoded from the command buffer head and ``array_valid``, or reset
     - ``u_gate_array``
     - in block
     - 21
     - 71
   * - fill transfer
     - ``u_ctrl``
     - ``fill_kind``, ``fill_tag``, ``fill_count`` (16)
     - ``fill_load``, ``take_transfer`` decoded from the command buffer head and the state registers of ``u_ctrl``, or reset
     - ``u_gate_fill``
     - in block
     - 16
     - 54
   * - drain start
     - ``u_pointer``
     - ``start_col``, ``start_index`` (17)
     - ``start_load``, ``take_transfer``, or reset
     - ``u_gate_start``
     - in block
     - 17
     - 57
   * - verify page
     - ``u_fail``
     - ``fail_page``, ``fail_ran`` (17)
     - ``page_load``, the start of a verify, or reset
     - ``u_gate_page``
     - in block
     - 17
     - 57
   * - fail count
     - ``u_fail``
     - ``fail_count`` (20)
     - ``count_load``, the start of a verify of another page, else ``stage2_valid``, or reset
     - ``u_gate_count``
     - in block
     - 20
     - 68
   * - total
     -
     - 1,771
     -
     - 75 gates
     -
     - 1,771
     - 5,445

The drain queue's enable includes the drain's take, which depends on ``pb_tx_ready`` and ``xr_ready`` through the transmit arbitration, and keeps 2.27 ns of gating slack on the synthesized netlist. The page-buffer request and read data gates are open whenever their link is idle, so they save area and not power. They close only under back-pressure.

The top's four read-data buffers in ``dq_xbar`` are instances of the same ``link_buffer``. They get two gates each (``u_dq_xbar.u_xr_bufferN.g_entry[i].u_gate_entry``, 512 bits in all), with the top's ``scan_en`` as test enable and the plane's clamped ``xr_valid`` in the enable.

Power estimate
--------------

The saving counts only the internal energy of the flip-flop's clock pin. At the typical corner (``sg13g2_stdcell_typ_1p20V_25C``, 0.1 ns clock slew) an ``sg13g2_dfrbpq_1`` that keeps its value takes 0.0314 pJ a cycle with D and Q high and 0.0208 pJ with both low, 0.0261 pJ on average. At 133.3 MHz that is 3.48 uW for each bit in each cycle in which its gate is closed. Each gate costs 0.0146 pJ a cycle on its own clock pin (1.94 uW) and 0.0152 pJ in each cycle in which it is open. The table gives the saving less that cost.

The fraction of cycles in which each gate is closed was measured on ``u_plane0`` during the program stream of the workload run, over its power window (25,740 to 129,412.5 ns, 13,823 cycles). The remap table, the register access, FAIL_LIMIT and the fail counter stay closed through the window, the program data buffer is closed in 92.6% of its cycles and the drain queue in 96.3%. The estimate leaves out the clock wires and tree buffers that stop switching behind a closed gate, and the data pins. The plane's power at sign-off, from the routed layout, gives the real figure. The estimate of 5.4 mW is about a quarter of release 1.1's 20.46 mW for a plane. The top's read-data buffers save a further 1.8 mW by the same count, since the workload reads nothing.

Ungated groups
--------------

These groups of 8 bits or more keep their clock.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Group
     - Unit
     - Bits
     - Reason
   * - bank address and write data (``bank_addr``, ``bank_wdata``)
     - ``u_cache``
     - 144
     - load in every cycle, with no enable
   * - bank capture registers (``capture``)
     - ``u_cache``
     - 128
     - load in every cycle with no logic in front, because of the banks' 5.4 ns clock-to-output. A gate on ``read_valid2`` and ``read_bank2`` would hold them between reads, a change of what they hold that release 1.2 leaves out.
   * - ring pointers and counts (``fill_ptr``, ``drain_ptr``, ``reserved``, ``issue_left``)
     - ``u_cache``
     - 42
     - counters with a reset that load in every cycle
   * - remaining request and word counts (``request_left``, ``word_left``)
     - ``u_ctrl``
     - 22
     - the loads follow ``fill_advance`` and ``word_step``, which come from ``pb_tx_ready`` through the transmit arbitration, too long a path for an enable
   * - words left to take (``take_left``)
     - ``u_ctrl``
     - 11
     - the load follows the drain's take, from ``pb_tx_ready`` and ``xr_ready``
   * - drain pointer to the top (``ptr_drain_tag``, ``ptr_drain_col``)
     - ``u_ctrl``
     - 14
     - load in every cycle
   * - walker state (``col``, ``index``, ``pending``)
     - ``u_pointer.u_fill``, ``u_pointer.u_drain``
     - 2 x 18
     - the advance comes from the page-buffer handshake, too long a path for an enable
   * - answer registers (``reg_rdata``, ``added_rdata``)
     - ``u_regs``
     - 53
     - load in every cycle, cleared when no read answers
   * - fail-bit adder stages (``stage1_bytes``, ``stage2_count``)
     - ``u_fail``
     - 39
     - load in every cycle, with no enable
   * - groups under 8 bits (``reg_rtag``, ``drain_kind`` and ``drain_tag``, ``ptr_array_tag``, ``done_pending_tag`` and others)
     - several
     - under 8 each
     - a gate costs about as much as it saves. ``reg_rtag`` also must be known when ``iso_en`` falls, which its reset on ``clk`` ensures.

Synthesis
---------

``make synth-plane`` gives these counts at the slow corner, before and after the gates:

=============================== ============== ==============
Figure                          Release 1.1    Release 1.2
=============================== ============== ==============
cells                           14,357         10,389
without buffers and ties        13,689         10,087
registers                       2,334          2,334
clock gates                     0              75
``sg13g2_a22oi_1``              3,241          2,180
inverters                       3,087          1,537
buffers                         666            300
cell area (um2)                 224,932        193,157
=============================== ============== ==============

The register count is unchanged, and the 75 gates take 2,313 um2. Synthesis estimates the plane's clock met with 0.03 ns to spare, against 0.15 ns in release 1.1, on a path from ``pb_tx_ready`` into ``u_cache.reserved`` that the gates do not touch.
