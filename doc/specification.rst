Kasama-NIF specification
========================

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 150 MHz (a 6.666 ns period, rounded down). It sits in a strip between the I/O and PHY strip to the south and the four planes' page buffers to the north. Program data arrives on an x8 DQ bus at 1,200 MT/s, which the PHY hands over as one 64-bit word per core cycle, and read data leaves the same way. Commands arrive on the command-address bus as one 16-bit word per cycle. Registers sit behind a 32-bit AXI4-Lite port.

The block has two levels. The top, ``nif_top``, holds the command path, the DQ crossbar, the registers and the power controller, and is always on (VDD_AON). The plane partition, ``nif_plane``, is hardened once and placed four times (``u_plane0`` to ``u_plane3``) on the switched supply VDD_PL. Ports and registers are given in the Kasama-NIF interface document. This page gives the behaviour behind them, the timing and power plan, and the floorplan.

This page describes release 2.0.1, the 1,200 MT/s speed grade. Release 2.0 has the function of release 1.3 at 150 MHz and is built again from the RTL as a new base with every layer new. Release 2.0.1 mends six faults of release 2.0, so a plane holds its transfers while its array controller is busy, streams back-to-back transfers without a gap, and the AXI port answers every access that a reset meets as these pages state. Release 1.3 added a count of ended verifies to each plane and a sticky flag for a head held by a ready bit to the top, as a metal-only change on release 1.2.2's spare cells. In release 2.0 that function is ordinary RTL, and it is marked "from release 1.3" where it is described. The Kasama-NIF release notes give the history of the releases.

Data flow
---------

A command is assembled from CA words by ``ca_decoder`` and written into ``cmd_queue``, an in-order queue of eight entries whose head is a register. In each cycle ``hazard_check`` compares the registered head with the registered pointer bundles of the four planes and with the in-flight table, and ``sequencer`` writes the head into the issue register of its side when nothing holds it. The command crosses the strip to the plane, which executes its own commands in order.

A data transfer moves a column range of one page between DQ and the page buffer through the plane's column cache. The cache has two sides. The fill side writes words into the cache and the drain side reads them out:

========== ========================= ===========================
Transfer   Fill side                 Drain side
========== ========================= ===========================
data in    DQ (``xw_``)              page buffer (``pb_tx_``)
data out   page buffer (``pb_rx_``)  DQ (``xr_``)
verify     page buffer (``pb_rx_``)  fail counter, no cache
========== ========================= ===========================

An array command (read page, program page, erase block) goes to the plane's array controller on ``ac_``. It can be issued while DQ data of another command is still streaming.

``dq_xbar`` joins DQ to the planes in both directions, one word per cycle across plane switches. It keeps two order lists, written at issue: the planes and word counts of the issued data-in commands, and those of the issued data-out commands. Program words from ``dqi_`` go to the plane at the head of the first list, and read words for ``dqo_`` are taken from the plane at the head of the second.

Command issue
-------------

The sequencer issues the queue head when all of these hold:

- the head's plane has its ready bit set (PLANE_READY) and the power controller reads on,
- the in-flight table has a free entry,
- the plane's command link can take a beat,
- the hazard check finds no conflict.

At issue the command takes the index of a free in-flight entry as its tag. A tag that any plane still reports as draining or array-busy is not reused, so that a late report can never retire a newer command. The sequencer issues only into an empty command register of its side, which costs one idle cycle between two commands to planes of the same side. The entry keeps the plane, opcode, page, first column and last column. It stays until the plane reports the command:

- a transfer retires on ``ptr_done_valid`` with its tag,
- an array command retires when the plane shows ``ptr_array_busy`` with its tag.

Commands that hold the head never let a later command pass, so every plane sees its commands in the order in which they were accepted on CA.

Held by a ready bit (from release 1.3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sequencer registers its hold reasons for QUEUE_STATUS in every cycle. QUEUE_STATUS bit 17 reads ``hold_ready_q``, which is 1 in the cycle after each cycle in which the head is valid and its plane's ready bit is clear or the power controller does not read on. From release 1.3 the register engine ORs it into CA_ERROR bit 2 (HELD_NOT_READY) at every edge of ``clk``, as it ORs the decoder's two error pulses into bits 0 and 1. A write of 1 to bit 2 clears it on the edge on which the engine takes the write, which is an edge of the AXI phase. The write masks the old value and the hold is ORed in after the mask, so a hold in the same cycle keeps the bit. The bit sits with bits 0 and 1 on the core reset, so a core reset or ``por_n`` clears it and an AXI reset alone does not reach it. The interface gives the cases (Held by a ready bit).

Hazard check
------------

The check is one cycle, from the registered head and the registered pointer bundles into the issue register. It is never made multicycle. Pointers reach the top several cycles after the plane moves them, so the check always sees a pointer that is behind the real one, which is safe.

The head is held when an in-flight entry on the same plane meets one of these conditions:

1. The entry is an array command on the same page (any head opcode).
2. The head is a data out or a verify, the entry is a data in to any page, and the entry's undrained range overlaps the head's range. The undrained range runs from the live drain pointer to the entry's last column when the plane's ``ptr_drain_tag`` names the entry and ``ptr_drain_active`` is high, and from the entry's first column otherwise.

Condition 2 ignores the page, because a plane's page buffer holds one page and ``pb_tx`` carries no page address, so a data out to another page behind a data in still reads the columns that the data in writes. The ordering models found this case (the counterexample named PAGE_IN_DATA_HOLD in the Kasama-NIF ordering models).

Pointers carry logical columns, because the head's range is logical. Physical columns stay in the plane. A data-in word counts as drained once it is in the plane's ``pb_tx`` register, since every later page-buffer request of that plane leaves behind it. After its last word the drain pointer stays on the transfer's last column. An erase is compared on its full page address.

A data out behind a data in on the same plane is needed, because the plane starts the data out's page-buffer reads as soon as the data in's fill has ended, and alternates them with the data in's page-buffer writes. Without the hold the data out could read columns that the data in has not written yet.

Ordering rules
--------------

The ordering of commands against live pointers was model-checked before the RTL was trusted with it (Kasama-NIF ordering models). These rules come from that work and hold for the RTL:

- A transfer retires on its own done event, and the drain pointer carries its own tag, so the top never mistakes one side's transfer for the other's.
- A tag that a plane still reports as draining or array-busy is not reused. The next array command may reach ``ac_`` in the cycle in which the busy flag of the previous one clears, so ``ptr_array_busy`` can stay high across two tags, and an array command retires on the level of that flag with its tag.
- ``sts_idle`` reaches the top with the pointer delay, so a power-down also waits for an empty in-flight table.
- The page buffer applies requests in the order it accepts them, and an array command sees every write accepted before it.
- When the drain side and the fill side both want ``pb_tx``, the drain side goes first. After it wins, the turn passes to the fill side and then back, and a stall keeps the turn where it is. Where a transfer's first request waits for its turn or for ``pb_tx_ready``, the cycle in which the walker's idle cycle falls is free.

Plane execution
---------------

``plane_ctrl`` takes commands from the plane's command buffer in order. It holds at most one transfer on each cache side and one array command.

- A transfer starts its fill when the previous transfer's fill has ended, every transfer before that one has drained, the array command register is empty and the array is idle. The array is busy from the cycle after an array command moves on ``ac_`` until ``ptr_array_busy`` clears, and in every cycle after one in which ``ac_busy`` is high, so an operation that a plane reset has cut from ``ptr_array_busy`` still holds the transfers back. ``sts_idle`` and PLANE_STATUS bit 3 read the same array busy.
- Behind a transfer of the same kind, a data out starts its fill once the last read of the data out before it has been sent and that data out's drain has started, and a data in starts its fill in the cycle in which the last DQ word of the data in before it is taken, once that data in's drain has started or starts in that cycle, or else in the cycle in which that drain starts. The answers still owed to the earlier data out go into the cache in order ahead of the new ones. When a data out waits at the head as the last read of the one before it is sent, the fill walker is loaded with its first column in that cycle, so its reads follow with no idle cycle. Every other pair keeps the first rule.
- A transfer starts its drain when its fill has started and the previous transfer's drain has ended. Behind a transfer of the same kind, it starts in the cycle in which that transfer takes its last word from the cache. Once the transfer that drains next has started its fill while the drain before it runs, the cache counts its words into the reads it owes and reads them, in order behind the running drain's words, as they are written, so its first words already wait in the drain queue when its drain starts and the cache's read latency falls inside the drain before it. The drain pointer and the done report keep the earlier transfer's tag and last column until its last word has moved on ``pb_tx`` or ``xr``.
- An array command moves into the one-entry array command register when that register is empty. It is sent on ``ac_`` when no transfer is active on either side and ``ac_ready`` is high. A program therefore waits there until the data in before it has drained, while the top goes on issuing to other planes.

When the fill side of a data out or verify and the drain side of a data in both want ``pb_tx_`` in the same cycle, they take turns, starting with the drain side.

Column cache
------------

Each plane holds a column cache of two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks, 512 words in all, used as one circular buffer. Word ``a`` of the buffer sits in bank ``a[0]`` at address ``a[8:1]``, so bank 0 holds the even words and bank 1 the odd words, and each bank holds one 2 KB half of the 4 KB segment in flight. In every cycle one bank takes a word from the fill side while the other gives a word to the drain side. A one-word holding register takes a fill word whose bank the drain side is reading in that cycle and writes it in the next cycle, when the parities differ. A bypass serves a drain read of a word that is still in the holding register or is being written. Both sides therefore run at one word per cycle, a stall on either side is absorbed by up to a whole segment, and a read drains its first word one cycle after it arrives.

Each bank output goes straight into a capture register beside the macro, because a read takes about 5.5 ns of the 6.666 ns period at the slow corner (the macro's clock-to-output is 5.2 to 5.4 ns). Each bank is also clocked ahead of its capture registers (Clock trees). The plane issues a page-buffer read or verify request only when a cache word is reserved for its answer, so an answer is never refused for lack of space.

Bad-column skip
---------------

``col_remap`` holds ``REMAP_ENTRIES`` entries (32 to 96, chosen after the first synthesis) of bad physical columns in ascending order. Logical column L lives in the L-th good physical column. ``col_pointer`` keeps two walkers, one for the page-buffer side of each cache side. A walker is loaded with the physical column of a transfer's first logical column, found by comparing L against every valid entry in parallel: the physical column is L + k, where k is the number of entries i with REMAP[i] - i not above L. The start compare is made on the command as it arrives at the plane, so the first page-buffer request is valid on ``pb_tx`` two cycles after the cycle in which the command moves on ``cmd``. The walker takes over the cycle after that request, which leaves one idle cycle before the second request, and then gives one physical column per cycle. A data out that starts while DQ is idle gives its first word, the idle cycle and then one word a cycle. Behind a data out of the same plane its walker is loaded as the last read of that data out leaves (Plane execution), so no idle cycle falls, and behind a data out of another plane its words wait in the cache, so the idle cycle does not reach ``dqo_``. Each entry stores REMAP[i] - i and a flag that marks the next entry as the adjacent column, which gives the walker a window of three entries.

A run of up to two consecutive bad columns is skipped without a bubble. A longer run of n bad columns costs at most n - 2 cycles on that walker. A table that is not in ascending order gives undefined columns.

Fail-bit count
--------------

A verify requests the verify word of each column in its range. It reserves no cache word, because its answers go to the counter, which never stalls, and it holds the fill side until its last word is counted. ``fail_counter`` adds the population count of each verify word in a pipeline of three stages. The count accumulates over verify commands on the same page. A verify on another page restarts it at zero. FAIL_COUNT and FAIL_PAGE give the result.

The plane judges every verify against a limit that software sets in FAIL_LIMIT, so that the die's firmware can read a pass or fail without reading and comparing FAIL_COUNT. A verify ends in the cycle after the edge that counts its last verify word, four cycles after the cycle in which that word is accepted on ``pb_rx``. At the end of that cycle VERIFY_FAIL is written with 1 if FAIL_COUNT, which then holds the count after the last word, is above FAIL_LIMIT, and with 0 otherwise. The compare is made on the registered count one cycle after the count, so that it does not follow the counter's adder in the same cycle. Because the count accumulates over verifies on the same page, a verify is judged on the page's total.

VERIFY_FAIL holds between verifies, and the start of a verify does not clear it. While a verify runs, FAIL_PAGE therefore already names the new page and VERIFY_FAIL still gives the result of the verify before it, so you must read VERIFY_FAIL only after the verify has ended. PLANE_STATUS idle does not show that, because a verify still held at the top leaves the plane idle. From release 1.3 a change of VERIFY_ENDS shows it. A verify on a new page after a failing one restarts FAIL_COUNT at zero and writes VERIFY_FAIL again at its own end.

The plane takes a register access into its registers in the cycle after ``reg_valid``. A FAIL_LIMIT write takes effect at the end of that cycle, and its answer on ``reg_rvalid`` follows one cycle later. A verify that ends in the same cycle in which a FAIL_LIMIT write takes effect is judged against the limit before the write, and the new limit applies to verifies that end in later cycles. A write that takes effect in any earlier cycle, also while the verify runs, applies to that verify. FAIL_LIMIT can be written at any time, also while the plane is busy. Unlike a REMAP write, such a write is never refused with SLVERR. FAIL_LIMIT and VERIFY_FAIL are read like every register, with the values held in the cycle in which the plane takes the access, so a read of FAIL_PAGE taken in the cycle in which a verify ends returns VERIFY_FAIL as it was before that verify. The two fields have answer registers of their own, loaded on the same edge as the other answer registers and ORed onto ``reg_rdata`` (bits [19:0] and 30) after them.

A plane reset clears VERIFY_FAIL and sets FAIL_LIMIT to 0xFFFFF. It also clears the counter's pipeline and the pending verify end, so words of an aborted verify that are still in flight write neither FAIL_COUNT nor VERIFY_FAIL. FAIL_COUNT stops at 2^20 - 1, so the reset limit can never be exceeded, and VERIFY_FAIL stays 0 until software writes a lower limit.

Verify ends (from release 1.3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Firmware needs a sign that a verify has ended before it takes VERIFY_FAIL. The plane's idle bit cannot give it. The top holds a verify at the queue head, or behind a command held there, for as long as a hazard or a clear ready bit of any plane lasts (a remap table takes about 1,000 cycles to load), and the plane reads idle meanwhile with the previous verify's result. Even without a hold the plane reads idle for the first cycles after the verify's last CA word. FAIL_PAGE bit 31 cannot give it either, because it is set when the plane takes a verify, not when the verify ends.

From release 1.3, ``fail_counter`` therefore keeps VERIFY_ENDS, a two-bit count that steps on every edge that writes VERIFY_FAIL, that is at the end of each cycle in which the registered verify end is high. A verify steps it once, at its end. The plane reset clears the count with ``verify_end`` and the counter's pipeline, so a verify cut short by a reset is never counted. Like every reset of the plane, it acts synchronously.

PLANE_STATUS answers the count in bits [5:4] and VERIFY_FAIL in bit 6. Both come from the answer register that also answers FAIL_LIMIT and VERIFY_FAIL and is ORed onto ``reg_rdata`` after the other answer registers, so they add nothing to the read path of the older fields. The register loads 0 unless a read answers, so a write to PLANE_STATUS changes nothing and answers 0 like any write. The count and the result are taken in the same cycle as the rest of the read, so a read taken in the cycle in which a verify ends shows neither the new count nor the new result, and a read taken in the next cycle shows both. The interface gives the reads around a verify's end and the firmware's procedure (Verify ends, Reading a verify's result).

Data-out latency
----------------

The data-out latency is counted from the cycle in which the last CA word of a data out is accepted to the first cycle with a valid ``dqo_`` beat of that command. Without contention (queue empty, DQ idle, and a page buffer that answers in the next cycle) the budget is:

======= ==============================================
Cycle   Step
======= ==============================================
0       last CA word accepted
1       decode, queue write
2       queue head register
3       hazard check, issue register
4       command crosses the strip into the plane's command buffer
5       first column through the remap, read request on ``pb_tx_``
6       first word on ``pb_rx_``
7       bypass into the ``xr_`` register
8       crosses the strip into the crossbar's receive buffer
9       crossbar select into the ``dqo_`` register
10      first ``dqo_`` beat valid
======= ==============================================

The target is at most 12 cycles. The RTL takes 11, one cycle more than this table, because the plane makes its start compare as the command enters its command buffer and sends the first read request in the cycle after (cycle 6), so every later step moves one cycle on. Release 2.0 keeps the RTL stage for stage, so the latency stays 11 cycles (73.3 ns at 6.666 ns). The testbench's latency run checks exactly 11, and a change of any stage fails it.

Throughput
----------

DQ carries one 64-bit beat per cycle (9.6 Gb/s at 150 MHz) in both directions, sustained across plane switches and across back-to-back transfers to one plane. A data in to the next plane is issued while the current one streams, so the crossbar switches planes without a gap. A data out to the next plane starts its page-buffer reads at issue and holds up to a segment in its cache, so its first word waits in the plane's link buffer when the crossbar turns to it. The throughput does not depend on ``REMAP_ENTRIES``.

Register bus
------------

``axi_regs`` runs its AXI4-Lite slave on ``axi_clk``. The register bus to the planes runs on ``clk``, and the AXI side converts each access using the ``axi_clk`` phase, so a one-cycle ``axi_clk`` valid is taken exactly once on ``clk``. One plane access is outstanding at a time, with a 2-bit tag. A response whose tag does not match the outstanding access is dropped.

Clocks
------

============ ============================================== ========= =====================
Clock        Source                                         Period    Setup / hold margin
============ ============================================== ========= =====================
``clk``      port ``clk``                                   6.666 ns  0.22 / 0.05 ns
``axi_clk``  ``clk`` through a gate in ``clock_div`` that   13.332 ns 0.45 / 0.05 ns
             passes every other edge
shift        port ``clk`` in scan shift                     40 ns     0.22 / 0.05 ns
============ ============================================== ========= =====================

The core period holds in every functional mode (``func`` and ``pl_off``) and at the slow and fast corners. The AXI clock stays synchronous to ``clk`` at half its rate, 75 MHz. No integer divide of 150 MHz gives the 66.7 MHz of earlier releases, so ``axi_clk`` and the AXI fabric behind it run 12.5% faster than in release 1.3.

The AXI registers run on ``clk`` through the clock gate ``u_clock_div.u_gate_axi``, which is open in every other cycle, so their edges are edges of ``clk`` and their clock is high for half a core period. The generated clock ``axi_clk`` is defined on the gate's output. A divider register in ``clock_div`` makes the clock at the ``axi_clk`` port, with even duty, through a clock mux. It clocks no register of the block, and the forwarded clock ``axi_clk_pin`` is defined on the port. The AXI port is timed from the forwarded clock at its pin. The planes run on ``clk`` through one clock gate each in ``power_ctrl``, placed beside the plane's clock pin. The top's clock tree reaches each plane's clock pin early by that plane's own insertion delay, so the registers of both levels share one mean arrival and the plane's port budgets hold at the top. In test mode the gate is open and the mux forwards ``clk``. The divider and its phase are reset by ``por_n`` only, so ``axi_clk`` runs without a break through a core reset.

Clock trees
^^^^^^^^^^^

Inside a plane the clock enters at the south pin and is split just east of the banks into four taps: one for the rows north of the banks, one for the bank channel with both banks' clock pins, one for the rows south of the banks and one for the center side. Each tap's tree is built on its own and the trunk from the pin is balanced against them, so no clock net joins sinks on both sides of a bank, where the banks block Metal1 to Metal4.

Every gated net of a plane gets a subtree of its own, because one gate drives 8 to 98 registers and the kit's fanout limit is 8. The gated subtrees are built first. Each starts from an ``sg13g2_buf_4``, since the gate cell has a single drive strength, and uses buffers up to ``sg13g2_buf_8``. The four region trees are built next and take each gate's clock pin as a sink that arrives as late as the gate and its subtree, so the tree builder balances the gated leaves against the ungated ones. The gated subtrees are held unchanged while the region trees and the trunk are built. Before the trees are built, a gate whose registers all lie in one region other than its own, north, south or in the bank channel, is moved to their mean position, so that its clock pin is a sink of that region's tap and no branch behind it goes round the banks: such a branch puts the gate's clock pin far ahead of the registers' mean arrival, from which the port budgets count, and takes that time from the gate's enable. Placement can put the drain queue's four gates south of the banks with their registers north of them, and their enables come from ``pb_tx_ready``. A gated net that keeps registers across a bank from its gate takes a branch of its own round the banks' east end, through one ``sg13g2_buf_8`` at the taps in the gate's region and one in the registers' region, and that branch's tree is built before the gated subtrees. Without it, ``u_cache.u_gate_hold`` drove 9 registers in the bank channel and 64 north of the upper bank through one subtree, the router took two of its nets round the bank (1,250 um of wire for 155 um of span), and those 64 registers came 0.235 ns late at the slow corner, which spread the plane's registers over 0.348 ns. At both levels a leaf cluster holds up to 8 registers within 100 um. The registers of a plane must arrive within 0.20 ns of each other at the slow corner, and two registers joined by a path, at either level or across the plane edge, within 0.22 ns.

Both levels estimate clock wires, before routing, at 1.14 ohm and 0.146 fF per um: the resistance and capacitance of the layers that the routed clock nets take, Metal2 17 to 18%, Metal3 15 to 20%, Metal4 28 to 37% and Metal5 29 to 35% of their length. The platform's estimate takes 2.49 ohm per um, and trees balanced on it came apart when routed: the plane's trees, balanced to 20 ps on the estimate, spread its registers over 0.258 ns at the slow corner (0.160 ns with the routed layers' figure), and the top's tree reached its registers 0.21 ns later on the estimate than on the routed layout.

The tree builder spends no skew on purpose in the plane. One move follows it, because of the shorter period:

- Each bank is clocked 0.25 ns ahead of the mean of its read data's capture registers, from an earlier point of the plane's tree within 300 um, through an ``sg13g2_buf_4`` of its own beside its clock pin. The read takes about 5.5 ns of the period, and the bank's inputs, with over 1.5 ns of setup slack, can give up the lead. On the trial T-34 the bank's clock came 0.03 ns after its capture registers, and with the 5% derate on the unshared part of the tree the bank read kept only +0.062 ns. Hung on the tree point itself, a bank's clock pin delayed the ``bank_wdata`` registers on that point and spread the plane's registers over 0.229 ns, hence the buffer.

After detailed routing, a skew trim stage at each level times the routed layout with extracted parasitics at the slow corner and moves branches of the tree that come early or late. Every register of the plane aims at the plane registers' median arrival and each bank 0.25 ns ahead of it. Every top register but the clock divider's aims at the top registers' median, and each plane's clock pin at that median less the plane's median insertion, as the plane's own trim measured it, less 0.056 ns, by which the top's timing reads that insertion shorter. Working down from the clock pin, the trim takes the highest branch whose sinks all lie outside a window of 0.06 ns round their target and fit into it together, and shifts it by the least amount that brings it into the inner half of the window, or centres it where it is wider. A wider branch whose sinks are late past the window and none early past it moves as a whole until its latest sinks lie in the inner half, since no point within its own gate domain comes earlier than it, and its early branches are padded in the passes after. It reconnects the branch's input to the tree buffer of the same gate domain, within 150 um in a plane and 300 um at the top (600 um at the top for a branch of up to three cells, such as a plane's clock gate and its buffer) and with no macro between, whose arrival comes nearest the wanted one, or pads it with ``sg13g2_buf_2`` cells of about 0.1 ns each where it must come later and no point serves. The branch's wire loads the point, which comes later by about 0.001 ns per um at the top and 0.0012 ns per um in the plane, over the point's drive (1 for an ``sg13g2_buf_1``, 8 for an ``sg13g2_buf_8``). The branch is predicted at the point's arrival plus that delay, and in the plane 0.0004 ns per um more for the wire itself. A point serves no branch where that delay would exceed 0.06 ns or bring one of its other sinks past the window. A point takes one new load in a pass, up to the fanout limit of 8, and a branch whose driver changes load waits for the next pass. Only the changed nets are routed again. Each pass runs in a session of its own, because extraction drops the router's patches, and the stage keeps the pass with the least spread, of the plane's registers in the plane and of the top's registers with the planes' registers as their clock pins place them at the top.

At the top, the tree builder reaches the largest branch of top registers together with the planes' registers, and no cell stands ahead of it. Release 1.2 put an ``sg13g2_buf_8`` and an ``sg13g2_buf_16`` there, because at 7.5 ns the top's registers would otherwise have arrived 0.10 to 0.13 ns ahead of the planes'. At 6.666 ns the tree reaches the top's registers with the planes' without them: the other top registers came within 0.05 ns of the planes' mean of 5.70 ns at the slow corner, while the two cells put that branch's 470 registers 0.30 ns after it.

The PHY strip's outputs, the power controller's outputs (``pwr_sw_req``, ``pbN_flush``) and the scan outputs are repaired to 0.15 ns more hold margin than the rest, because their budgets count from the block's mean arrival, which the planes' registers dominate and which shares less of the tree with the launching registers than the top's own mean does. For the same reason the page-buffer data and kind inputs (``pbN_rx_data``, ``pbN_rx_kind``) are repaired to 0.12 ns more, and the other north outputs to 0.07 ns more. The ready, busy and valid inputs are left out, because the planes' control and handshake logic reads them. Padded, the ready and busy inputs took flat setup to +0.048 ns at 7.5 ns, and the two delay cells on each valid input took it to -0.114 ns at 6.666 ns. At 0.12 ns the north outputs' buffers became delay cells of up to 0.77 ns, while flat timing read their hold at +0.114 ns at least. Hold repair leaves the buffers at the top's input ports as they are, so that the delay goes on the short branches behind them, since resized into delay cells they slowed every path from their port (``dqi_valid`` behind 0.63 ns).

The AXI clock gate takes its clock from the core tree, not from the top registers' branch. Its clock pin is moved to the output of the nearby tree buffer that arrives latest but no later than the core registers' mean arrival less the delay through the gate and the AXI tree to the AXI registers, so the AXI registers arrive at the core registers' mean. On the top registers' branch they would run late by the delay of the cells that align that branch with the planes. The divider is then clocked so that the clock mux's output rises with the gate's output, as if one clock served the port and the AXI registers. Left in the tree, the forwarded clock comes about 1.2 ns after the AXI registers' edge, and their outputs miss hold by up to 1.15 ns. The clock mux's test input, which passes ``clk`` in test mode, is moved to the tree point that arrives 0.15 ns before the divider's output, so the forwarded clock keeps that place in shift.

A top register that the tree reaches more than 0.25 ns after the top registers' mean, half the sign-off's 0.5 ns for port registers, is clocked from the latest tree buffer within 300 um that arrives by the mean and drives fewer than 8 pins, padded with ``sg13g2_buf_4`` up to the mean, and the tree buffers left driving nothing are removed. A register that no tree point within reach can clock earlier keeps its place on the tree, and the flow names it in its log. The tree builder keeps its buffers out of the planes' north fences, so a branch to the power controller's isolation register in the north rows between planes 0 and 1 ran four times across plane 1's fence, 450 um each way, and clocked that register 0.53 ns after the mean at sign-off (run S-19). A register behind a clock gate is left to the next move, which keeps it on its gate. On the layout of record no top register came more than 0.25 ns after the mean, so none was moved.

A top clock gate whose registers arrive on average more than 0.06 ns after the top registers' mean is clocked from another point of the ungated tree within 300 um: of the eight latest points that arrive before its clock pin does now, the one that lands the pin nearest its target, earlier by the excess, is kept, and the gate stays where no point brings it nearer. The tree builder balances gated against free branches coarsely, and the crossbar's gated branches came 0.07 to 0.16 ns late. On the layout of record 5 of 27 gates were moved and none kept.

The tree stage does not move the planes' clock pins: it estimates them up to 0.07 ns earlier than the routed layout gives them, so a move there made nothing better. The skew trim aims them on the routed layout (above).

The divider now clocks ahead of its neighbour on the scan chain, so a delay cell (``sg13g2_dlygate4sd3_1``) stands ahead of that neighbour's scan input. Without it, hold repair would pad the divider's output, which also starts the AXI clock.

Isolation enable
^^^^^^^^^^^^^^^^

Each plane has 230 clamps. The 99 clamps of its north outputs (``pbN_tx_valid``, ``pbN_tx_kind``, ``pbN_tx_col``, ``pbN_tx_data``, ``pbN_rx_ready``, ``acN_valid``, ``acN_op``, ``acN_page``) take their enable from a register of their own (``u_power_ctrl.iso_north_q``), and the 131 clamps into the top take theirs from ``u_power_ctrl.iso_q``. Both registers load the same value, so their enables change together, except on a core reset.

The paths from ``iso_q`` through the clamps into the top take two cycles for setup, with hold at the launching edge. That enable changes only while its plane is drained (``S_DOWN_DRAIN`` with every idle flag set) or held in reset (the tail of a power-up), so in the cycle after a change no qualifier that the plane drives is active (``xr_valid``, ``ptr_drain_active``, ``ptr_array_busy``, ``ptr_done_valid``, ``reg_rvalid``, ``pb_tx_valid``, ``ac_valid``, and ``sts_idle`` is set) and no transfer into the plane is offered (``cmd_valid``, ``xw_valid``, ``pbN_rx_valid``). The isolation check, an assertion in ``nif_top`` that synthesis leaves out, holds this in every testbench run, and it fails a design that clamps a plane before its drain (``make bench-iso-bad``). A core reset presets ``iso_q`` at once, and clears in the same moment every valid and state register behind those clamps, so no register that is used takes a clamped output that is still settling.

The north ports are timed in one cycle against their budget, with no exception. ``iso_north_q`` and the flush register (``pbN_flush``) have no preset from the core reset. A core reset sets them through their data input on its first edge, which is the edge on which the plane reset acts, so the change reaches the north ports on an ordinary timed path. The power-on reset presets them.

Clock gating
------------

Each register group that loads on an enable of its own runs on a gated clock. Its registers take their data at every edge of the gated clock, with no feedback multiplexer, and the gate closes in every cycle in which the group holds. Gating changes no register's next state and no behaviour at the ports. The four partition gates in ``power_ctrl`` (``u_power_ctrl.u_clock_gate0`` to ``u_clock_gate3``) stay as they are, and their names match the case analysis of the ``pl_off`` mode. The AXI clock gate (``u_clock_div.u_gate_axi``) makes the AXI registers' clock (Clocks), and its test enable is ``test_mode``, so that the AXI registers run at every edge of ``clk`` in test mode.

Every gate is an instance of the ``clock_gate`` wrapper, which places the kit's ``sg13g2_slgcp_1``, a latch that is open while the clock is low followed by an AND gate. The cell is marked dont_use in the kit, so synthesis never infers one. It is placed only through the wrapper, synthesis keeps it as placed, and layout repair never adds one. A gate is named ``u_gate_<group>``. A group with one gate for each entry uses a generate block in the plane (``u_remap.g_key[i].u_gate_entry``) and an instance array at the top (``u_cmd_queue.u_gate_entry[3]``), so the pattern ``*u_gate_*`` finds every gate. Synthesis does not keep the RTL's net names, so you find a gated net on the cell's ``GCLK`` pin.

A gated group keeps to these rules:

- The test enable is the level's ``scan_en`` (``test_mode`` for the AXI clock gate), so every gate is open in shift and every register shifts at every edge of ``clk``. The ``func`` and ``pl_off`` modes hold ``scan_en`` low.
- The enable comes from a register, a decode of registers, or a port's valid or ready combined with one register. The latch closes at the rising edge at the gate's own clock pin, which the tree reaches earlier than the registers behind it by the gate and its subtree, so a long enable path loses that difference. The top's queue entries are the exception, because ``write_valid`` passes the decoder's 11-bit column range adder, and in release 1.2 their gates had the least gating slack (0.87 ns on the synthesized netlist at 7.5 ns, at the slow corner with ideal clocks).
- The gated always block holds no load condition, only ``q <= d`` or the reset and ``q <= d``. The gate is then the only enable.
- A group with a synchronous reset takes load or reset as its enable, and the reset stays inside the gated block, so it acts in every cycle in which it is asserted. FAIL_LIMIT therefore reads 0xFFFFF in the first cycle after a plane reset, and the remap table is empty after power-up. A group with an asynchronous reset also opens its gate in reset (ISSUE_COUNT), because a simulation that starts with the reset already asserted brings no edge, and behind a closed gate the register would keep its power-up value. A group whose reset cannot join its enable stays ungated.

Every gate is screened before the clock tree is built. Its enable must arrive within the period less the setup uncertainty, the 0.15 ns setup margin, the lead of the gate's own clock pin over its registers and the latch's setup time. A group that misses this bound takes its enable from a register where the RTL already has the term a cycle early, or stays ungated. ``make path-classes`` lists the gating slack of every gate. At 6.666 ns no group needed either: on the trial layouts every one of the block's 330 gates kept at least +0.167 ns of gating slack at placement (T-33) and +0.193 ns routed (T-34), the least at plane 3's transmit gate behind ``pb_tx_ready``.

Gated groups of the plane
^^^^^^^^^^^^^^^^^^^^^^^^^

A plane has 75 gates, which clock 1,771 of its 2,336 registers. A gate named with ``g_...[i]`` stands once for each entry. Each removed multiplexer is the ``sg13g2_a22oi_1`` and inverter that held one bit.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 12 26 8 8 8

   * - Group
     - Unit
     - Registers (bits)
     - Gates
     - Enable
     - Reset
     - Multiplexers removed
     - Clock power saved (uW)
   * - remap keys
     - ``u_remap``
     - ``entry_key``, 54 x 12 (648)
     - ``g_key[i].u_gate_entry``, 54
     - ``key_load``, a register write to the entry while the table is idle, decoded from the access registers of ``u_regs`` and ``cmd_valid``
     - none
     - 648
     - 2,152
   * - remap valid bits
     - ``u_remap``
     - ``entry_valid`` (54)
     - ``u_gate_valid``, 1
     - ``valid_load``, a legal write to REMAP_COUNT (``table_write_count``), or reset
     - in block
     - 54
     - 186
   * - register access
     - ``u_regs``
     - ``access_write``, ``access_addr``, ``access_data``, ``access_tag`` (33)
     - ``u_gate_access``, 1
     - port ``reg_valid``
     - none
     - 33
     - 113
   * - FAIL_LIMIT
     - ``u_regs``
     - ``fail_limit`` (20)
     - ``u_gate_fail_limit``, 1
     - ``limit_load``, a write to FAIL_LIMIT decoded from the access registers, or reset
     - in block
     - 20
     - 68
   * - command buffer
     - ``u_cmd_buffer``
     - ``entry``, 2 x 98 (196)
     - ``g_entry[i].u_gate_entry``, 2
     - ``entry_load``, port ``cmd_valid`` with the registered ``in_ready``, at the slot behind the head
     - none
     - 196
     - 679
   * - program data buffer
     - ``u_xw_buffer``
     - ``entry``, 2 x 64 (128)
     - ``g_entry[i].u_gate_entry``, 2
     - as above, from port ``xw_valid``
     - none
     - 128
     - 409
   * - answer buffer
     - ``u_rx_buffer``
     - ``entry``, 2 x 65 (130)
     - ``g_entry[i].u_gate_entry``, 2
     - as above, from port ``pb_rx_valid``
     - none
     - 130
     - 449
   * - holding register
     - ``u_cache``
     - ``hold_addr``, ``hold_data`` (73)
     - ``u_gate_hold``, 1
     - ``fill_hold``, a fill word whose bank is busy, decoded from the fill and drain pointers and the fill registers of ``u_ctrl``
     - none
     - 73
     - 241
   * - drain queue
     - ``u_cache``
     - ``queue_word``, 4 x 64 (256)
     - ``g_queue[i].u_gate_queue``, 4
     - ``slot_load``, a word from the banks or the bypass that the drain does not take at once, pushed at the tail slot
     - none
     - 256
     - 850
   * - page-buffer request
     - ``u_ctrl``
     - ``pb_tx_kind``, ``pb_tx_col``, ``pb_tx_data`` (78)
     - ``u_gate_tx``, 1
     - ``tx_open``, registered ``pb_tx_valid`` low or port ``pb_tx_ready``
     - none
     - 78
     - -4
   * - read data
     - ``u_ctrl``
     - ``xr_data`` (64)
     - ``u_gate_xr``, 1
     - ``xr_open``, registered ``xr_valid`` low or port ``xr_ready``
     - none
     - 64
     - -4
   * - array command
     - ``u_ctrl``
     - ``array_op``, ``array_page``, ``array_tag`` (21)
     - ``u_gate_array``, 1
     - ``array_load``, ``take_array`` decoded from the command buffer head and ``array_valid``, or reset
     - in block
     - 21
     - 71
   * - fill transfer
     - ``u_ctrl``
     - ``fill_kind``, ``fill_tag``, ``fill_count`` (16)
     - ``u_gate_fill``, 1
     - ``fill_load``, ``take_transfer`` decoded from the command buffer head and the state registers of ``u_ctrl``, or reset
     - in block
     - 16
     - 54
   * - drain start
     - ``u_pointer``
     - ``start_col``, ``start_index`` (17)
     - ``u_gate_start``, 1
     - ``start_load``, ``take_transfer``, or reset
     - in block
     - 17
     - 57
   * - verify page
     - ``u_fail``
     - ``fail_page``, ``fail_ran`` (17)
     - ``u_gate_page``, 1
     - ``page_load``, the start of a verify, or reset
     - in block
     - 17
     - 57
   * - fail count
     - ``u_fail``
     - ``fail_count`` (20)
     - ``u_gate_count``, 1
     - ``count_load``, the start of a verify of another page, else ``stage2_valid``, or reset
     - in block
     - 20
     - 68
   * - total
     -
     - 1,771
     - 75
     -
     -
     - 1,771
     - 5,445

The drain queue's enable includes the drain's take, which depends on ``pb_tx_ready`` and ``xr_ready`` through the transmit arbitration. It is the longest enable path of the plane and kept 2.27 ns of gating slack on release 1.2's synthesized netlist at 7.5 ns. The page-buffer request and read data gates are open whenever their link is idle and close only under back-pressure, so they save area but no power.

Gated groups of the top
^^^^^^^^^^^^^^^^^^^^^^^

The top has 26 gates besides the four partition gates, which clock 1,374 of its 2,601 registers. No gated group has a synchronous reset. Each removed multiplexer is the hold path of one bit, and synthesis had merged some of these paths with other selects.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 26 8 8 8

   * - Group
     - Unit
     - Registers (bits)
     - Gates
     - Enable
     - Reset
     - Multiplexers removed
     - Clock power saved (uW)
   * - queue entries
     - ``u_cmd_queue``
     - 7 x 54 (378)
     - ``u_gate_entry[0:6]``, 7
     - ``write_valid & (write_ptr_q == i)``, where the decoder's ``complete_q`` and column range check give ``write_valid``
     - none
     - 378
     - 1,306
   * - page
     - ``u_ca_decoder``
     - 16
     - ``u_gate_page``, 1
     - ``accept & (word_q == 1)``, where ``accept`` is ``ca_valid & ca_ready_q``
     - none
     - 16
     - 54
   * - first column
     - ``u_ca_decoder``
     - 11
     - ``u_gate_first``, 1
     - ``accept & (word_q == 2)``
     - none
     - 11
     - 37
   * - word count
     - ``u_ca_decoder``
     - 11
     - ``u_gate_count``, 1
     - ``accept & (word_q == 3)``
     - none
     - 11
     - 37
   * - skid slots
     - ``u_dq_xbar``
     - 2 x 66 (132), a DQ word and its plane
     - ``u_gate_skid[0:1]``, 2
     - ``dqi_accept`` (``dqi_valid & dqi_ready_q``) and the free slot (``skid_head_q ^ skid_count_q[0]``)
     - none
     - 132
     - 225
   * - write data
     - ``u_dq_xbar``
     - 2 x 64 (128)
     - ``u_gate_xw_data[0:1]``, 2
     - ``skid_pop`` and the side of the skid head, from ``skid_count_q``, ``xw_valid_q`` and the planes' registered ``xw_ready`` after their clamps
     - none
     - 128
     - 218
   * - read data
     - ``u_dq_xbar``
     - 64
     - ``u_gate_dqo_data``, 1
     - ``take``, from the out list's head, the read buffers' counts, ``dqo_valid_q`` and ``dqo_ready``
     - none
     - 64
     - 222
   * - read buffers
     - ``u_dq_xbar.u_xr_buffer0`` to ``3``
     - 4 x 2 x 64 (512)
     - ``g_entry[i].u_gate_entry``, 8
     - push into entry i, from the plane's clamped ``xr_valid`` with the registered ``in_ready``
     - none
     - 512
     - 1,771
   * - register bus
     - ``u_axi_regs.u_reg_file``
     - 2 x 45 (90): ``reg_write_q``, ``reg_addr_q``, ``reg_wdata_q``, ``reg_tag_q``
     - ``u_gate_bus[0:1]``, 2
     - ``send`` and the side of the target plane, from the engine's state, the AXI port's registered request and the registered plane answer
     - none
     - 90
     - 310
   * - ISSUE_COUNT
     - ``u_axi_regs.u_reg_file``
     - 32
     - ``u_gate_issue_count``, 1
     - ``issue_pulse``, the sequencer's register ``issue_pulse_q``, or the core reset
     - asynchronous core reset, with the gate open in reset
     - 32
     - 110
   * - total
     -
     - 1,374
     - 26
     -
     -
     - 1,374
     - 4,290

The read buffers are the same ``link_buffer`` as the plane's link buffers and are gated inside it.

Clock power saved
^^^^^^^^^^^^^^^^^

The savings in the tables above are release 1.2's estimate at 133.3 MHz. They count the internal energy of the registers' clock pins and of the gate cells, at the typical corner (1.20 V, 25 C). The energy of a cycle does not depend on the clock, so at 150 MHz each saving grows by 150 / 133.3, about 12.5%. An ``sg13g2_dfrbpq_1`` that keeps its value takes about 26.2 fJ a cycle on its clock pin, the mean of D and Q both high and both low, or 3.49 uW. A gate takes 14.6 fJ (1.95 uW) on its own clock pin in every cycle and 14.9 fJ (1.99 uW) more in each cycle in which it is open. A group of N bits behind one gate whose enable is on in a fraction a of the cycles therefore saves N x 3.49 uW x (1 - a) - 1.95 uW - 1.99 uW x a.

The fractions were counted at every edge of ``clk`` in the power window of the workload run at 7.5 ns (25,740 to 129,412.5 ns, 13,823 cycles), on ``u_plane0`` and on the top. In that window a data-in stream runs, the commands are already queued and no data out moves. In the plane the remap table, the register access, FAIL_LIMIT and the fail counter stay closed, the program data buffer is closed in 92.6% of the cycles and the drain queue in 96.3%. At the top each skid slot loads in 50% of the cycles, the write data of sides 0 and 1 in 44% and 56%, ISSUE_COUNT in 8 cycles, and the other enables stay off.

The estimate is about 5.4 mW for each plane and 4.4 mW for the top at 133.3 MHz. It leaves out the clock wires and tree buffers behind each gate, which the gate also stops, and the buffers of the gated subtrees, which run only while their gate is open. The power of the routed layout at sign-off gives the real figure. The testbench runs at the period of the level's design file, so at 6.666 ns the sign-off workload's power window runs 22,878 to 115,022 ns.

Groups left ungated
^^^^^^^^^^^^^^^^^^^

These groups keep their clock. Groups under 8 bits stay ungated at both levels, because a gate costs about as much as it saves.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Group
     - Unit
     - Bits
     - Reason
   * - register file response (``rsp_resp_q``, ``rsp_rdata_q``)
     - top ``u_axi_regs.u_reg_file``
     - 34
     - its load comes from the AXI side, whose paths would end at the gate's earlier clock pin with the least slack of the top (a gated layout missed setup there by 0.22 ns)
   * - bank address and write data (``bank_addr``, ``bank_wdata``)
     - plane ``u_cache``
     - 144
     - load in every cycle
   * - bank capture registers (``capture``)
     - plane ``u_cache``
     - 128
     - load in every cycle with no logic in front, because of the banks' 5.4 ns clock-to-output
   * - ring pointers and counts (``fill_ptr``, ``drain_ptr``, ``reserved``, ``issue_left``)
     - plane ``u_cache``
     - 42
     - counters with a reset that load in every cycle
   * - request and word counts (``request_left``, ``word_left``)
     - plane ``u_ctrl``
     - 22
     - the load follows ``fill_advance`` and ``word_step`` from ``pb_tx_ready`` through the transmit arbitration, too long a path for an enable
   * - words left to take (``take_left``)
     - plane ``u_ctrl``
     - 11
     - the load follows the drain's take, from ``pb_tx_ready`` and ``xr_ready``
   * - drain pointer to the top (``ptr_drain_tag``, ``ptr_drain_col``)
     - plane ``u_ctrl``
     - 14
     - load in every cycle
   * - walker state (``col``, ``index``, ``pending``)
     - plane ``u_pointer.u_fill``, ``u_pointer.u_drain``
     - 2 x 18
     - the advance comes from the page-buffer handshake, too long a path for an enable
   * - answer registers (``reg_rdata``, ``added_rdata``)
     - plane ``u_regs``
     - 53
     - load in every cycle, cleared when no read answers
   * - fail-bit adder stages (``stage1_bytes``, ``stage2_count``)
     - plane ``u_fail``
     - 39
     - load in every cycle
   * - ``reg_rtag``
     - plane ``u_regs``
     - under 8
     - must also be known when ``iso_en`` falls, which its reset on ``clk`` ensures
   * - queue head (``head_q``)
     - top ``u_cmd_queue``
     - 54
     - ``load_head`` follows the issue decision through the hazard check
   * - in-flight fields
     - top ``u_sequencer``
     - 8 x 42
     - load on ``issue`` and the free tag
   * - command registers
     - top ``u_sequencer``
     - 2 x 44
     - load on ``issue`` and the side
   * - order-list entries
     - top ``u_dq_xbar.u_in_list``, ``u_out_list``
     - 2 x 7 x 13
     - load on ``push``, which is ``issue`` and the command's kind
   * - order-list head counters
     - top ``u_dq_xbar.u_in_list``, ``u_out_list``
     - 2 x 13
     - the out list's counter ends a path from ``dqo_ready`` through ``take``, and the in list's counts down in every cycle of a data-in stream
   * - plane answers
     - top ``u_axi_regs.u_reg_file``
     - 144
     - load in every cycle
   * - pointer bundles
     - top ``u_sequencer``
     - 92
     - load in every cycle
   * - AXI port
     - top ``u_axi_regs.u_axi_port``
     - 117
     - runs on ``axi_clk``
   * - power controller
     - top ``u_power_ctrl``
     - 30
     - groups of 1 to 4 bits

The first four groups of the top load on the issue decision, which comes late in the cycle after the hazard check. In release 1.2, trial gates on them had -0.05 to +0.70 ns of slack at their enable pins on the synthesized netlist at 7.5 ns with ideal clocks, and a gate's clock pin comes ahead of its registers once the tree is built. Their enables are on in at most 8 of the 13,823 cycles of the workload window, so gating them would save about 2.2 mW more at 133.3 MHz, but that needs the issue decision a cycle earlier, which changes the timing at the ports.

Resets
------

``por_n`` is asserted asynchronously and released through a synchronizer. ``rst_n`` and ``axi_rst_n`` are synchronized in both assertion and release, to ``clk`` and ``axi_clk``, so that a domain never sees some of its bits cleared before others while the other domain runs. The AXI port's handshake and response registers, which the core domain does not read, also clear as soon as ``axi_rst_n`` falls, and release with the synchronized reset. A reset that is low at a single ``axi_clk`` edge therefore drops the outstanding access, and no response for it follows the release. The planes take a synchronous reset from ``power_ctrl``. A transfer accepted in the two cycles between the assertion of ``rst_n`` and its synchronized assertion is discarded by the reset. On the next edge the plane reset acts, and the north clamps and ``pbN_flush`` are set. A page-buffer request that moves on that edge is discarded under the flush. An array command that moves on that edge runs to its end, and the plane holds back its transfers while ``acN_busy`` is high.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Reset
     - VDD_PL off
     - Power sequence running
     - VDD_PL on
   * - ``por_n``
     - everything resets: requested state off, ``pwr_sw_req`` 0, ``iso_en`` 1, plane reset and flush asserted; on release the controller decides as after a core reset, with ``pwr_sw_req`` 0
     - as when off
     - as when off
   * - ``rst_n``
     - queue, in-flight table, crossbar, sequencer, register bus, PLANE_READY and CA_ERROR (bit 2 from release 1.3) are reset, ``pwr_sw_req`` and PWR_CTRL are kept, and the block stays off
     - as when off, and the sequence is dropped; on release the controller decides from ``pwr_sw_req`` and the synchronized acknowledge
     - as when off, and the planes are reset (remap tables lost, FAIL_LIMIT back to 0xFFFFF, VERIFY_FAIL and, from release 1.3, VERIFY_ENDS back to 0); on release the tail of the power-up sequence runs, so the planes come back with empty tables
   * - ``axi_rst_n``
     - AXI domain only: an outstanding access is dropped and a late plane answer is dropped by its tag
     - as when off, and the sequence goes on
     - as when off; the power state, PWR_CTRL, PLANE_READY and CA_ERROR are unchanged
   * - plane reset
     - asserted
     - asserted for the 16 cycles of the power-up tail, and from step 4 of a power-down
     - released, except during a core reset

While the core reset is asserted, ``iso_en`` is high, the plane reset and flush are asserted and the plane clocks run. After the release, ``power_ctrl`` reads ``pwr_sw_req`` and the synchronized acknowledge together:

=============== ================ ====================================================
``pwr_sw_req``  acknowledge      Action after a core reset
=============== ================ ====================================================
1               1                run the power-up tail, then on
1               0                wait for the acknowledge high, then the tail
0               1                stay clamped, wait for the acknowledge low, then off
0               0                off
=============== ================ ====================================================

No port accepts a transfer while the logic behind it is in reset. The AXI port's outputs change only on rising edges of ``axi_clk``, also across a core reset. Its AWREADY, WREADY and ARREADY registers are cleared by the AXI reset alone, and a core reset lowers them on the first ``axi_clk`` edge after it asserts in the ``clk`` domain. The port takes no beat from the next ``axi_clk`` edge on, until the core reset has ended. It notes a core reset of any width as it asserts. The access that it is serving when the core reset asserts, if it accepted that access before ``rst_n`` fell, completes with SLVERR. A write may then already have acted, and PWR_CTRL keeps what it took, so software writes it again. An access that it holds then behind the one it serves, or that it accepts after ``rst_n`` falls, before the core domain is in reset or on the edge on which its readies fall, waits for the end of the reset and then runs, so a top register access among them completes as usual and a plane access with SLVERR.

Power sequences
---------------

PWR_CTRL.ON is the requested state. Whenever no sequence runs, the controller compares it with the state and starts the sequence that leads there, so a request written during a sequence, or kept through a core reset, is acted on once the running sequence ends. Power down runs while ON is 0 and the state is on:

1. Clear PLANE_READY, so that no command is issued to any plane.
2. Wait until the in-flight table is empty, the crossbar's order lists are empty, no register access is outstanding, and every plane reports ``sts_idle`` (no command held, no transfer, array command register empty, array idle). Commands still in the queue stay there.
3. Raise ``iso_en``.
4. Gate the plane clocks, assert the plane reset and ``pbN_flush``.
5. Drop ``pwr_sw_req`` and wait for the synchronized ``pwr_sw_ack`` low. The state is then off.

Power up runs while ON is 1 and the state is off:

1. Raise ``pwr_sw_req`` and wait for the synchronized ``pwr_sw_ack`` high.
2. Run the plane clocks with the plane reset and flush held for 16 cycles.
3. Lower ``iso_en`` while the reset is still held, so that each plane drives its reset values through the open clamps.
4. Release the plane reset and flush. The state is then on.

The remap tables are lost while off and come back empty, and FAIL_LIMIT comes back as 0xFFFFF. From release 1.3, VERIFY_ENDS comes back as 0. Software reloads the tables over AXI, writes FAIL_LIMIT again if it uses a limit, reads PLANE_STATUS for a new value of VERIFY_ENDS, and then sets the plane's ready bit. A command queued during the power-down waits at the head until then, and from release 1.3 it sets CA_ERROR bit 2.

Test mode
---------

With ``test_mode`` high, ``pwr_sw_req`` is forced to 1 and ``iso_en`` to 0 after their registers, and the internal resets come straight from the reset ports, so a scan shift can neither cut VDD_PL nor clamp the plane chains. In shift (``scan_en`` and ``test_mode`` high) every register runs on ``clk`` at 25 MHz and every clock gate is open. Scan chains stay within one rail: four in each plane and four in the top. Plane scan outputs pass through clamps like any other plane output. Every register of the RTL is on a chain, VERIFY_ENDS and CA_ERROR bit 2 included, and only the spare flip-flops are on none (Spare cells).

Power intent
------------

VDD_AON feeds the top and VDD_PL the four planes. VSS is shared and joined in metal. Every plane output goes through its own clamp in the top (``iso_clamp``), the north outputs included, and the top's net from a plane output to its clamp carries no buffer. The clamp value is 0 (an AND gate with the inverted ``iso_en``) for every plane output except ``sts_idle``, which clamps to 1 (an OR gate with ``iso_en``), so that a plane that is off reads idle. A north output passes its clamp and then a buffer, and a north input passes a buffer, in a strip of top rows between each plane and the north edge.

The UPF has one file for each level. The plane's file holds its one domain. The top's file holds the always-on domain, loads the plane's intent into each instance, names the existing clamps in per-output isolation rules with their values, describes the external switch with its request and acknowledge, and names the power modes ALL_ON and PL_OFF.

Floorplan
---------

The block is a strip with an aspect ratio of 5:1 between the I/O and PHY strip and the page buffers:

=============================== ==================================================================
Item                            Arrangement
=============================== ==================================================================
order, west to east             ``u_plane0``, channel, ``u_plane1``, the top's center, ``u_plane2``,
                                channel, ``u_plane3``
orientation                     planes 0 and 1 as drawn, planes 2 and 3 mirrored about the vertical
                                axis, so every plane's pins face the center
channels                        39.84 um, the widest on the site grid within the limit of 40 um
south channel                   162.54 um under the planes, owned by the top, with the clamps beside
                                each plane's south pins
north rows                      eleven rows of the top (41.58 um) above the planes, with the north
                                clamps and buffers, fenced with the repair cells of their nets
=============================== ==================================================================

Release 1.3 had eight north rows. At 6.666 ns hold repair put 598 and then 857 cells on the north nets, against 468 at 7.5 ns, and with eight and then nine rows global routing overflowed by 337 and 698 gcells at the ends of the planes' north pin spans (GRT-0232). The top therefore has eleven.

The partition outline comes from 52% utilization, counted as standard cells plus macros over the core area of the final routed partition. The plane's core area A is derived from the synthesized netlist: its standard cells S with the scan cells swapped in, grown by 1.29 for the clock tree, repair and spare cells still to come, and the two banks B (186,361 um2). The growth was measured at 6.666 ns, where the routed plane's cells came to 1.291 times its synthesized and scan cells (1.26 at 7.5 ns). Its two sides w and h are solved together, so that the block is 5:1 wide. The block is four plane dies (the core and margins of 4.8 um on each side across and 3.78 um up and down), two channels and the top's center C wide, and a plane die, the south channel and the north rows tall:

::

    A = (S x 1.29 + B) / 0.52,   w h = A
    W = 4 (w + 9.6) + 2 x 39.84 + C
    H = (h + 7.56) + 162.54 + 41.58
    W = 5 H   gives   5 h^2 + (940.32 - C) h - 4 A = 0

The height h is the positive root, rounded up to whole rows (3.78 um), and the width w = A / h is rounded up to whole sites (0.48 um). The center side is what w leaves beside the bank (784.48 um) and its 10 um halo.

The top's center holds 75% of the top's cells at 46.7%, the share of the cell area and the density at which the center routed in release 1.1. The top's own standard cells S_top, with the scan cells swapped in, are grown by 1.20, and the center takes the top's core height H_core (the die less one row at the north and south edges):

::

    C = 0.75 x 1.20 x S_top / (0.467 x H_core)

C is rounded up to whole sites. The plane takes C as the top's derivation gives it, and the top then builds the strip from the plane's abstract.

The plane's die is 1,150.56 x 824.04 um, with a center side of 346.48 um. The top's center is 428.64 um wide, and the top's die is 5,110.56 x 1,028.16 um.

The floorplan check accepts the block's aspect within 5% of 5:1 and channels of at most 40 um. The specification's outline limits cap the plane's die at 973,000 um2 and the top's at 5,420,000 um2, and a change that grows either past that is a fault of the change. The check judges the plane's utilization twice: at placement, with the growth still to come counted on the placed cells, and on the routed plane. At placement the clock tree and repair are not yet in, so the placed cells alone read well under 52% on a plane that will fill its core once routed.

The plane's pins keep their sides and their order, spread over the center side of the south and north edges less 10 um at each corner. The banks form a stack against the plane's edge away from the center, bank 0 above with its pins down and bank 1 mirrored below with its pins up, facing each other across a channel of 96 um (at 80 um the global router found 263 tracks across the channel's mouth for 428 nets of the cache's data path). The channel holds the read capture registers, most of the write-data registers and the cache's data-path logic between them and the banks, with ties and hold cells. The center side stays free of macros from the south pins to the north pins. Signals route on Metal1 to Metal5. Metal1 to Metal4 are blocked over the banks, so horizontal nets that cross them use Metal5 between the power straps.

Power grid and IR drop
----------------------

The plane grid uses Metal5 (horizontal, crossing the banks' Metal4 supply pins) and TopMetal1 (vertical, the plane's supply pins). The top grid adds TopMetal2 over the whole strip, in straps no wider than 5 um, so that the kit's recommended space beside wide TopMetal2 lines (rule TM2.bR: 5 um beside a line wider than 5 um over a run of more than 50 um) holds wherever two straps run side by side; the project's wide-space check judges the rule on the merged GDS. VDD_AON and VSS enter at five taps each on the south edge, and VDD_PL at five taps on the north edge. The IR target is 24 mV (2%) at 1.25 times the power of the four-plane interleaved program stream. The drop scales with power, so the limit is 1.6% at the workload's power, shared as 0.6% in the plane and 1.0% at the top, because the drops of the two levels add.

Port budgets
------------

=============================== ============ ============ ===================================================
Ports                           Input        Output       Reason
=============================== ============ ============ ===================================================
top ``ca_``, ``dqi_``, ``dqo_`` 3.0 ns       3.0 ns       the specification's
top ``pbN_``, ``acN_``          3.4 ns       3.4 ns       the specification's
top ``axi_``                    7.5 ns       7.5 ns       from the ``axi_clk`` pin
other top ports                 40%          40%          of the clock (2.666 ns)
plane ``cmd_col``               3.35 ns      3.35 ns      the start compare, the remap table's compare of the
                                                          arriving column
plane ``cmd_valid``,            3.6 ns       3.6 ns       the handshake logic
``xw_valid``, ``xr_ready``
other plane south ports         4.4 ns       4.4 ns       a register alone
plane ``pb_``, ``ac_``          3.8 ns       3.8 ns       the top's 3.4 ns and 0.4 ns for the clamp, the
                                                          buffer and the top rows
other plane ports               40%          40%          of the clock (2.666 ns)
=============================== ============ ============ ===================================================

Each budget is the largest delay that the logic at the other end may take, counted from the mean clock arrival at the level's registers. The least delay of every budget is 0 ns. The outside budgets keep their values in ns from release 1.3, because they are the neighbours' clock-to-output and wire times, which a shorter period does not shorten. The other plane south ports are ``cmd_op``, ``cmd_tag``, ``cmd_page``, ``cmd_count``, ``cmd_ready``, ``xw_data``, ``xw_ready``, ``xr_valid``, ``xr_data`` and every ``ptr_``, ``sts_`` and ``reg_`` port.

A plane's south port has a top register at the other end, up to 1.4 mm away. The south budgets are split by what stands behind the port in the plane, so that each level keeps the +0.15 ns setup margin on its own side of the link. They were derived on the trial T-34 at 6.666 ns, where the plane's side of a link is the path from the port to its register, or from the register to the port, with setup, and the top's side is the flat path from the planes' mean clock arrival, clamps and repeaters included:

================================ ======== ============= ============= =============
Ports                            Budget   Plane's side  Plane's slack Top's side
================================ ======== ============= ============= =============
``cmd_col``                      3.35 ns  2.911 ns      +0.185 ns     3.345 ns
``cmd_valid``, ``xw_valid``,     3.6 ns   2.548 ns      +0.298 ns     3.090 ns
``xr_ready``
other south ports                4.4 ns   1.493 ns      +0.553 ns     3.500 ns
================================ ======== ============= ============= =============

The plane's slack is the cycle less the setup uncertainty, the budget and the plane's side, for example 6.666 - 0.22 - 3.35 - 2.911 = +0.185 ns. The top's side of each group is within its budget. No cut of a link was needed, and none that changes a cycle was made. A single south budget cannot serve at 6.666 ns: release 1.3's 3.6 ns scaled with the period (3.2 ns) leaves the top's side over budget behind ``cmd_col`` and the other south ports, and one long enough for the top (3.5 ns) leaves the plane +0.035 ns behind ``cmd_col``.

The project's flat timing check measures the link of every plane south port at the slow corner in the functional mode, from the mean clock arrival at that plane's registers, and holds each against its group's budget. An input link runs up to the plane's input buffer, and an output link is what the top's path takes beyond the plane's output buffer, setup included. The top's flow closes the links to the same budgets, read from the plane's sign-off configuration, in its hold and link ECO (Layout repair), because the top alone times them only against the planes' timing views.

Synthesis target
----------------

Synthesis aims at 0.9 of the period (6.0 ns) at both levels, because it keeps no margin of its own. Built for the full 6.666 ns, the deepest paths of both levels (the plane's register answer, the top's register file and output list) met the clock by synthesis's estimate and missed it after layout by up to 0.55 ns in flat timing. At 0.9 the plane's estimate keeps 0.53 ns in hand, for 0.5% more cell area.

Layout repair
-------------

Repair at both levels is aimed at the sign-off targets and the measured wire lengths, and goes no further:

=================================== ============== ==============
Setting                             ``nif_plane``  ``nif_top``
=================================== ============== ==============
slew and capacitance margin         27%            18%
fanout limit                        8              8
setup repair margin                 0.45 ns        0.37 ns
hold repair margin                  0.11 ns        0.05 ns
tie cell reach, loads               60 um, 8       80 um, 8
=================================== ============== ==============

Timing-driven global placement weights nets by slack but keeps none of the buffers that it inserts, because it sizes them for slack that the level already has in hand. In release 1.1 it kept 3,066 buffers in each plane and 4,239 at the top.

The slew and capacitance margins cover the detours of the routed nets. One in ten of the nets whose pins span more than 100 um was routed at least 1.36 times its pins' bounding box in the plane and 1.22 times at the top, so an estimate from the placement may read 1 - 1/1.36 = 27% and 1 - 1/1.22 = 18% low. The constraints keep a slew limit of 0.666 ns, a tenth of the period, so that long wires are driven by strong cells. The kit's fanout limit of 8 is used without a margin.

Every corner is estimated and timed at sign-off's capacitance: sign-off extracts the slow corner with 1.12 times the rules' capacitance and the fast corner with 0.88 times, so the flows scale the layer and wire capacitance of their estimates by the same factors, and their final timing, the planes' timing views, the top's ECO and the project's flat checks read the extracted parasitics with sign-off's unit. At 1.0 the top's flow had read setup 0.33 ns better than sign-off on one path (T-41). Setup repair aims at the sign-off target of +0.15 ns plus each level's gap between the flow's final slack and sign-off's measured before the scaling, 0.30 ns in the plane and 0.22 ns at the top. Hold repair aims at the target of +0.05 ns plus the measured gap, which is nothing at the top. In the plane, routing took 0.056 ns of hold at the banks' data inputs (from 0.093 to 0.037 ns) once the banks were clocked from earlier tree points, so the margin is 0.11 ns, rounded up (0.08 ns at 7.5 ns). The top repairs setup in the functional mode, with ``test_mode`` and ``scan_en`` held low, and hold with both free, so that shift paths get hold cells too. The plane's hold repair leaves the buffers and inverters from each scan chain's last register to its scan output at their size: a chain can end on a register that also drives a bank input, and hold repair had turned the buffer ahead of that fork into a delay cell of 0.73 ns for the bank's hold, which the scan output paid in flat setup (-0.109 ns on ``scan_out[6]``, P-32 and T-50).

Each constant pin first gets a tie cell of its own. After global placement the pins tied to the same value are grouped by distance from the group's first pin, and each group of up to 8 pins within the reach shares one tie cell at the pins' center. Grouped this way, the plane's 3,257 tied pins filled groups of 6.4 on average within 40 um and 7.6 within 60 um, against 8 at best, so the plane's reach is 60 um. The top's tied pins lie about half as dense (2.0 against 4.5 for every 1,000 um2 of free core), so its reach grows by about the square root of that ratio. Each macro pin keeps a tie cell of its own, as repair asks, because a shared tie net's edge at the banks' BIST pins broke their slew limit of 0.38 ns at the fast corner.

Every port that switches keeps one ``sg13g2_buf_2``, which sign-off's electrical check asks for.

The plane's abstract gives each pin's gate area on every layer up to the one at which the plane's own wire reaches the gate, and not on that layer alone as the abstract writer gives it. Sign-off's antenna check at the top counts a plane pin's gate area on every layer of the top's wire, so the top's antenna repair must see it there too: with the area on Metal5 alone, the top's repair let through a Metal3 wire to ``u_plane1/pb_rx_data[60]`` that sign-off read at a ratio of 212.92 against 200.

Hold and link ECO
^^^^^^^^^^^^^^^^^

The top alone times its ports against a top register near its own mean clock arrival and the plane links against the planes' timing views. Flat timing of both levels times the ports against the block's mean, which a plane register sets and which shares less of the tree with the launching registers, so it reads the hold of the ports and plane links 0.03 to 0.19 ns lower than the top alone. It also reads the south links from each plane's own mean arrival, each against its group's budget (Port budgets). The top's flow therefore ends its routing with an ECO stage that times the routed top flat with the planes' final netlists and parasitics:

- Every hold path under 0.09 ns at the fast corner, in each mode, gets a delay cell ahead of its load in the top, the smallest of ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` whose gain in the top's own timing covers the shortfall, as long as the load's setup slack stays at 0.37 ns or what it was. The target is the bound of 0.05 ns and 0.04 ns for the difference between the routed layout's list and the layout after the ECO's own routing, which read a shift-mode output up to 0.03 ns lower (0.07 ns in the first run of record).
- Every south link within 0.05 ns of its group's budget at the slow corner has the top's cells on its worst path sized up, one step at a time and the step that gains most first, until the top's own timing of the link has gained the excess and the guard. Registers, clamps, clock gates, spares, delay cells and the ECO's own hold cells keep their size, and the hold slack at the plane pin must stay at least 0.15 ns. A buffer that hold repair added may be sized up under that floor: on a north ready input one held 0.27 ns of a path with 0.28 ns of hold to spare (T-51).

- Every setup path that ends in the top within 0.05 ns of the flat margin of +0.15 ns, in the functional mode or with VDD_PL off, has the top's cells on it sized up in the same way, until the top's own slack at its endpoint, timed in the mode of its worst path, has gained the shortfall and the guard. On such a path a delay cell that the ECO did not add may become an ``sg13g2_dlygate4sd1_1`` or an ``sg13g2_buf_4`` where the hold slack at its output stays at 0.20 ns or above in the top's own timing, which reads it about 0.17 ns below the flat timing: hold repair puts such cells in before the skew trim, which can leave them with hold to spare and on a path that the trim has made longer (a 0.90 ns cell on the sequencer's ``array_tag_q[1]``, whose path to ``blocked_q[3]`` read +0.141 ns flat with VDD_PL off).
- The top cell that drives a plane pin whose flat slew is over 0.60 ns is sized up two steps at most, below the planes' views' limit of 0.63 ns. A delay cell at a plane pin starts at ``sg13g2_buf_2``, because a plane pin's load hides a wire inside the plane: a drive-1 buffer on plane 2's ``scan_in[1]`` left a slew of 0.74 ns at sign-off.

Only the new and sized cells are placed again, and only their nets are routed again. On the layout of record the ECO adds 22 delay cells and sizes up 74 cells.

Spare cells
-----------

Spare cells stand in groups of 23. A group holds the kinds that ECO 1 and ECO 2 used (flip-flops, inverters, buffers, AOI, OAI, NOR, OR and NAND cells and a multiplexer) and three cells of higher drive for long new nets:

==================== ==========
Cell                 In a group
==================== ==========
``sg13g2_sdfrbpq_1`` 4
``sg13g2_inv_1``     4
``sg13g2_buf_2``     3
``sg13g2_buf_4``     1
``sg13g2_a22oi_1``   2
``sg13g2_a221oi_1``  1
``sg13g2_o21ai_1``   1
``sg13g2_nor2_1``    2
``sg13g2_nor2_2``    1
``sg13g2_or2_1``     1
``sg13g2_nand2_1``   1
``sg13g2_nand2_2``   1
``sg13g2_mux2_1``    1
==================== ==========

On a net to the far side of a group's tile a drive-1 gate is 1.6 to 1.8 times as slow as its drive-2 version at the slow corner, which matters at 6.666 ns. An ``sg13g2_nor2_2`` with one input left on its tie works as a drive-2 inverter. The kit has no drive-2 a22oi, a221oi or o21ai.

Each plane holds 11 groups (253 spares) and the top 13 (299), about 1.5% of each level's placed cells. The groups are made after global placement, on a grid of about square tiles over the level's logic, one group at the center of each tile, and a group that would fall on a macro or its halo steps out to its nearest edge. The plane's groups cover its core. The top's cover five regions: its center, the south channel on either side of it and the north rows on either side of it, shared out by the cells placed in each, the groups left over going to the largest remainders (9, 1, 1, 1 and 1). Every region that holds cells gets at least one group, taken from the region with the most, because logic in a region without one would be served from a millimetre away. A spare is named ``spare_<group>_<cell>_<index>``, for example ``spare_3_nand2_1_0``, with the cell name without the kit's prefix.

Every spare input is tied by the shared ties of the level, ``RESET_B`` high and every other input low, and every output is left open. The combinational spares are placed FIXED and set dont_touch. The spare flip-flops are placed FIXED and are clock sinks like any register, in the plane on their region's tap, so the tree builder balances them with the other leaves. They are not set dont_touch, because a dont_touch register stops the tree builder. Repair holds them only while it runs, so that it never sizes or moves them. They are not stitched into a scan chain.

Reach
^^^^^

Each logic cell is served by the group nearest to it by Manhattan distance. ``make spare-reach`` measures, on the placed layout, the delay at the slow corner of a net from a group's spare to the farthest logic cell that the group serves, for the drive-1 and drive-2 kinds, with the wire on Metal3 across and Metal2 along. On the layouts of record it gives, as the median over the groups and for the group whose farthest cell lies farthest:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ``nif_plane`` median
     - ``nif_plane`` largest
     - ``nif_top`` median
     - ``nif_top`` largest
   * - farthest logic cell served, um
     - 274.1
     - 317.4
     - 382.0
     - 1267.9
   * - net from ``sg13g2_nand2_1``, ns
     - 0.446
     - 0.611
     - 0.726
     - 1.916
   * - net from ``sg13g2_nand2_2``, ns
     - 0.287
     - 0.393
     - 0.445
     - 1.141
   * - net from ``sg13g2_nor2_1``, ns
     - 0.568
     - 0.767
     - 0.909
     - 2.425
   * - net from ``sg13g2_nor2_2``, ns
     - 0.344
     - 0.448
     - 0.528
     - 1.366
   * - net from ``sg13g2_buf_2``, ns
     - 0.281
     - 0.316
     - 0.357
     - 0.833
   * - net from ``sg13g2_buf_4``, ns
     - 0.257
     - 0.284
     - 0.306
     - 0.648

The report lists every group. The top's groups in the south channel and the north rows each serve a strip over 2 mm long, so a net from one of them to the far end of its strip takes well over a nanosecond from a drive-1 gate, and an ECO there should take the drive-2 gates or the ``sg13g2_buf_4``, or a group of the center.

Metal-only changes
------------------

A change of function after tape-out can be made in the metal layers alone on the spare cells, with the flow in ``flow/eco/``. Every cell, its master, place and orientation, the fill and the tie cells stay as they are, and only wires and vias on Metal1 to Metal5 change. The grids on TopMetal1 and TopMetal2, the pins, the outline and the clock tree stay too. The RTL change is a patch that make applies to a copy of the RTL, and the patched copy is synthesized only as the reference netlist for equivalence. The plane's change is made once in the plane's layout and holds for all four copies.

The clock tree is frozen, so a spare flip-flop is picked first by its routed clock arrival at the slow and fast corners. Every pair that it joins must stay within the 0.22 ns pair limit less a margin of 0.05 ns, and only among the spares that meet that is the one nearest its fan-in taken. A gate takes the free spare of the right kind nearest its fan-in.

The edit follows these rules:

- Only the inputs that the logic needs leave their tie nets. A tie cell drives up to eight loads, and it keeps driving the others, among them the reset pins of registers without a reset and the inputs of other spares.
- Every input of a used spare that the logic does not need stays on its tie, so no input is left open.
- ``SCE`` and ``SCD`` of the used spare flip-flops stay tied low, and no scan chain is touched. Scan test does not cover a register made from a spare.
- The changed nets are routed incrementally from the routed database. A new net can run as far as a group's reach (Reach). An antenna violation on such a net is repaired by a change of layer, because no diode can be added.
- Hold and slew are repaired only with spare buffers and inverters (an inverter pair where the polarity must stay).

At 6.666 ns a new net across a group's reach costs setup, since a drive-1 gate at its far end takes about 0.6 ns, so a long net takes a drive-2 kind. Hold is also a risk, because a new path from a register next to the spare can be shorter than the clock difference of the pair, and it is judged at the fast corner in every mode like any other path.

Each level of a metal-only change has a sign-off configuration of its own, with the specification's limits. Its frozen start is that level's routed layout of the release, with the base layers, ports, pins, pin order, outline and clock tree kept and TopMetal1 and TopMetal2 among the frozen layers. The project's checks (flat timing, clock skew with the new pairs, clamps, IR drop and floorplan) and the netlist simulations (four-state reset, off/on and scan shift) run on the changed layouts.

Release 1.3 (ECO 2) was made this way on release 1.2.2's layouts, with 17 spares in each plane and 9 at the top, and its three new registers stayed off the scan chains. Release 2.0 has that function in its RTL, with those registers on the chains, and every spare is free.

Sizes
-----

The plan estimates 14,000 cells for each plane and 15,000 for the top. The remap table moves the plane's size most, by about 147 cells an entry, so ``REMAP_ENTRIES`` was set for release 1.0 from the first synthesis at the slow corner (``make synth-plane`` with the entry count overridden for the trial). The two banks add 186,361 um2 to every plane.

=============== ======== ========================== =========== ===============
REMAP_ENTRIES   Cells    Without buffers and ties   Registers   Cell area um2
=============== ======== ========================== =========== ===============
32              11,188   10,547                     1,953       179,334
50              13,650   12,893                     2,223       214,107
52              13,845   13,333                     2,253       216,506
53              14,089   13,289                     2,268       219,793
54              14,070   13,626                     2,283       219,624
64              15,896   15,130                     2,436       241,098
96              20,194   19,325                     2,916       300,070
=============== ======== ========================== =========== ===============

``REMAP_ENTRIES`` is 54, the value whose count came nearest 14,000 cells. In release 1.0 the top synthesized to 12,281 cells (11,535 without buffers and ties, 2,600 registers, 212,060 um2) against the estimate of 15,000. The throughput does not depend on the entry count.

``REMAP_ENTRIES`` stays 54, since the table is part of the function. With the clock gates of release 1.2 the plane synthesized to 10,395 cells and the top to 9,250, because the feedback multiplexers of the gated registers are gone. Release 2.0 adds the three registers of release 1.3's function (2,336 registers in a plane and 2,601 at the top) and synthesizes at 0.9 of the period (Synthesis target), to 10,479 cells in the plane and 9,288 at the top.

Layout adds cells that synthesis does not count. The table gives the placed standard cells of each level by kind (``make cell-kinds``, from the final layouts of record). Logic from synthesis is what remains of the synthesized netlist after repair has removed or merged some of its buffers and ties. Setup and design repair is mostly the buffering of fan-outs over the kit's limit of 8 in the plane and the repeaters of the links of about 2 mm from the outer planes to the center at the top. The top's antenna diodes stand beside every plane input and beside the plane outputs whose wires inside the plane run long below the driver's diffusion. The block counts four planes and the top.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Kind
     - ``nif_plane``
     - ``nif_top``
     - Block
   * - logic from synthesis
     - 9,720
     - 8,378
     - 47,258
   * - tie cells
     - 804
     - 434
     - 3,650
   * - clock tree buffers
     - 810
     - 963
     - 4,203
   * - clock gates
     - 75
     - 31
     - 331
   * - isolation clamps
     - 0
     - 920
     - 920
   * - setup and design repair
     - 4,220
     - 4,880
     - 21,760
   * - hold repair and ECO
     - 726
     - 562
     - 3,466
   * - port buffers
     - 437
     - 984
     - 2,732
   * - antenna diodes
     - 53
     - 1,011
     - 1,223
   * - spare cells
     - 253
     - 299
     - 1,311
   * - placed standard cells
     - 17,098
     - 18,462
     - 86,854

Release 1.3, like release 1.2.2, placed 80,595 standard cells and eight banks, of which 50,830 came from synthesis, against the plan's about 71,000. Release 1.1 placed 99,321. Each flop has a reset pin, and the registers without a reset tie it high through the shared tie cells (Layout repair).
