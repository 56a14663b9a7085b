Kasama-NIF specification
========================

This page describes the design of release 1.2, which has the function of release 1.1 and is built again from its RTL as a new base. The Kasama-NIF release notes give the history of the releases.

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 133.3 MHz (7.5 ns). It sits in a strip between the I/O and PHY strip to the south and the four planes' page buffers to the north. Program data arrives on an x8 DQ bus at 1,066 MT/s, which the PHY hands over as one 64-bit word per core cycle, and read data leaves the same way. Commands arrive on the command-address bus as one 16-bit word per cycle. Registers sit behind a 32-bit AXI4-Lite port.

The block has two levels. The top, ``nif_top``, holds the command path, the DQ crossbar, the registers and the power controller, and is always on (VDD_AON). The plane partition, ``nif_plane``, is hardened once and placed four times (``u_plane0`` to ``u_plane3``) on the switched supply VDD_PL. Ports and registers are given in the Kasama-NIF interface document. This page gives the behaviour behind them, the timing and power plan, and the floorplan.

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
- When the drain side and the fill side both want ``pb_tx``, the drain side goes first. After it wins, the turn passes to the fill side and then back, and a stall keeps the turn where it is.

Plane execution
---------------

``plane_ctrl`` takes commands from the plane's command buffer in order. It holds at most one transfer on each cache side and one array command.

- A transfer starts its fill when the previous transfer's fill has ended, every transfer before that one has drained, the array command register is empty and the array is idle.
- A transfer starts its drain when its fill has started and the previous transfer's drain has ended.
- An array command moves into the one-entry array command register when that register is empty. It is sent on ``ac_`` when no transfer is active on either side and ``ac_ready`` is high. A program therefore waits there until the data in before it has drained, while the top goes on issuing to other planes.
- ``ptr_array_busy`` is set when the command moves on ``ac_`` and is cleared in the first cycle in which ``ac_busy`` is low after it has been high.

When the fill side of a data out or verify and the drain side of a data in both want ``pb_tx_`` in the same cycle, they take turns, starting with the drain side.

Column cache
------------

Each plane holds a column cache of two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks, 512 words in all, used as one circular buffer. Word ``a`` of the buffer sits in bank ``a[0]`` at address ``a[8:1]``, so bank 0 holds the even words and bank 1 the odd words, and each bank holds one 2 KB half of the 4 KB segment in flight. In every cycle one bank takes a word from the fill side while the other gives a word to the drain side. A one-word holding register takes a fill word whose bank the drain side is reading in that cycle and writes it in the next cycle, when the parities differ. A bypass serves a drain read of a word that is still in the holding register or is being written. Both sides therefore run at one word per cycle, a stall on either side is absorbed by up to a whole segment, and a read drains its first word one cycle after it arrives.

Each bank output goes straight into a capture register beside the macro, because the slow-corner clock-to-output is 5.2 to 5.4 ns of the 7.5 ns period. The plane issues a page-buffer read or verify request only when a cache word is reserved for its answer, so an answer is never refused for lack of space.

Bad-column skip
---------------

``col_remap`` holds ``REMAP_ENTRIES`` entries (32 to 96, chosen after the first synthesis) of bad physical columns in ascending order. Logical column L lives in the L-th good physical column. ``col_pointer`` keeps two walkers, one for the page-buffer side of each cache side. A walker is loaded with the physical column of a transfer's first logical column, found by comparing L against every valid entry in parallel: the physical column is L + k, where k is the number of entries i with REMAP[i] - i not above L. The start compare is made on the command as it arrives at the plane, so the first page-buffer request leaves one cycle after the command. The walker takes over the cycle after that request, which leaves one idle cycle before the second request, and then gives one physical column per cycle. The cache holds the data out's words ahead of DQ, so the idle cycle never reaches ``dqo_``. Each entry stores REMAP[i] - i and a flag that marks the next entry as the adjacent column, which gives the walker a window of three entries.

A run of up to two consecutive bad columns is skipped without a bubble. A longer run of n bad columns costs at most n - 2 cycles on that walker. A table that is not in ascending order gives undefined columns.

Fail-bit count
--------------

A verify requests the verify word of each column in its range. It reserves no cache word, because its answers go to the counter, which never stalls, and it holds the fill side until its last word is counted. ``fail_counter`` adds the population count of each verify word in a pipeline of three stages. The count accumulates over verify commands on the same page. A verify on another page restarts it at zero. FAIL_COUNT and FAIL_PAGE give the result.

The plane judges every verify against a limit that software sets in FAIL_LIMIT, so that the die's firmware can read a pass or fail without reading and comparing FAIL_COUNT. A verify ends in the cycle after the edge that counts its last verify word, which is the cycle in which the plane reports it done on ``ptr_done_valid``. At the end of that cycle VERIFY_FAIL is written with 1 if FAIL_COUNT, which then holds the count after the last word, is above FAIL_LIMIT, and with 0 otherwise. The compare is made on the registered count one cycle after the count, so that it does not follow the counter's adder in the same cycle. Because the count accumulates over verifies on the same page, a verify is judged on the page's total.

VERIFY_FAIL holds between verifies, and the start of a verify does not clear it. While a verify runs, FAIL_PAGE therefore already names the new page and VERIFY_FAIL still gives the result of the verify before it, so you must read VERIFY_FAIL only after the verify has ended (for example once PLANE_STATUS reads idle). A verify on a new page after a failing one restarts FAIL_COUNT at zero and writes VERIFY_FAIL again at its own end.

The plane takes a register access into its registers in the cycle after ``reg_valid``. A FAIL_LIMIT write takes effect at the end of that cycle, and its answer on ``reg_rvalid`` follows one cycle later. A verify that ends in the same cycle in which a FAIL_LIMIT write takes effect is judged against the limit before the write, and the new limit applies to verifies that end in later cycles. A write that takes effect in any earlier cycle, also while the verify runs, applies to that verify. FAIL_LIMIT can be written at any time, also while the plane is busy. Unlike a REMAP write, such a write is never refused with SLVERR. FAIL_LIMIT and VERIFY_FAIL are read like every register, with the values held in the cycle in which the plane takes the access, so a read of FAIL_PAGE taken in the cycle in which a verify ends returns VERIFY_FAIL as it was before that verify. The two fields have answer registers of their own, loaded on the same edge as the other answer registers and ORed onto ``reg_rdata`` (bits [19:0] and 30) after them.

A plane reset clears VERIFY_FAIL and sets FAIL_LIMIT to 0xFFFFF. It also clears the counter's pipeline and the pending verify end, so words of an aborted verify that are still in flight write neither FAIL_COUNT nor VERIFY_FAIL. FAIL_COUNT stops at 2^20 - 1, so the reset limit can never be exceeded, and VERIFY_FAIL stays 0 until software writes a lower limit.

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

The target is at most 12 cycles. The RTL takes 11, one cycle more than this budget, because the plane makes its start compare as the command enters its command buffer and sends the first read request in the cycle after (cycle 6), so every later step moves one cycle on. The testbench's latency run measures it.

Throughput
----------

DQ carries one 64-bit beat per cycle (8.5 Gb/s) in both directions, sustained across plane switches. A data in to the next plane is issued while the current one streams, so the crossbar switches planes without a gap. A data out to the next plane starts its page-buffer reads at issue and holds up to a segment in its cache, so its first word waits in the plane's link buffer when the crossbar turns to it. The throughput does not depend on ``REMAP_ENTRIES``.

Register bus
------------

``axi_regs`` runs its AXI4-Lite slave on ``axi_clk``. The register bus to the planes runs on ``clk``, and the AXI side converts each access using the ``axi_clk`` phase, so a one-cycle ``axi_clk`` valid is taken exactly once on ``clk``. One plane access is outstanding at a time, with a 2-bit tag. A response whose tag does not match the outstanding access is dropped.

Clocks
------

============ ============================================== ========= =====================
Clock        Source                                         Period    Setup / hold margin
============ ============================================== ========= =====================
``clk``      port ``clk``                                   7.5 ns    0.22 / 0.05 ns
``axi_clk``  ``clk`` divided by two in ``clock_div``,       15 ns     0.45 / 0.05 ns
             forwarded on port ``axi_clk``
shift        port ``clk`` in scan shift                     40 ns     0.22 / 0.05 ns
============ ============================================== ========= =====================

The generated clock is defined on a gate after the divider register, never on the register's output. The AXI port is timed from the forwarded clock at its pin. The planes run on ``clk`` through one clock gate each in ``power_ctrl``, placed beside the plane's clock pin. The top's clock tree reaches each plane's clock pin early by that plane's own insertion delay, so the registers of both levels share one mean arrival and the plane's port budgets hold at the top. In test mode ``axi_clk`` is replaced by ``clk``. The divider and its phase are reset by ``por_n`` only, so ``axi_clk`` runs without a break through a core reset.

Inside a plane the clock enters at the south pin and is split just east of the banks into four taps: one for the rows north of the banks, one for the bank channel with both banks' clock pins, one for the rows south of the banks and one for the center side. Each tap's tree is built on its own and the trunk from the pin is balanced against them, so no clock net joins sinks on both sides of a bank, where the banks block Metal1 to Metal4. The registers of a plane then arrive within 0.07 ns of each other at the slow corner. At the top, one cell ahead of the top registers' branch makes up the 0.1 ns by which the tree builder leads the plane pins short of the planes' insertion delay. The PHY strip's outputs are repaired to 0.15 ns more hold margin than the rest, because their budgets count from the block's mean arrival, which the planes' registers dominate and which shares less of the tree with the launching registers than the top's own mean does.

Resets
------

``por_n`` is asserted asynchronously and released through a synchronizer. ``rst_n`` and ``axi_rst_n`` are synchronized in both assertion and release, to ``clk`` and ``axi_clk``, so that a domain never sees some of its bits cleared before others while the other domain runs. The planes take a synchronous reset from ``power_ctrl``. A transfer accepted in the two cycles between the assertion of ``rst_n`` and its synchronized assertion is discarded by the reset.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Reset
     - VDD_PL off
     - Power sequence running
     - VDD_PL on
   * - ``por_n``
     - everything resets: requested state off, ``pwr_sw_req`` 0, ``iso_en`` 1, plane reset and flush asserted
     - as when off
     - as when off
   * - ``rst_n``
     - queue, in-flight table, crossbar, sequencer, register bus and PLANE_READY are reset, ``pwr_sw_req`` and PWR_CTRL are kept, and the block stays off
     - as when off, and the sequence is dropped; on release the controller decides from ``pwr_sw_req`` and the synchronized acknowledge
     - as when off, and the planes are reset (remap tables lost, FAIL_LIMIT back to 0xFFFFF); on release the tail of the power-up sequence runs, so the planes come back with empty tables
   * - ``axi_rst_n``
     - AXI domain only: an outstanding access is dropped and a late plane answer is dropped by its tag
     - as when off, and the sequence goes on
     - as when off; the power state, PWR_CTRL and PLANE_READY are unchanged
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

No port accepts a transfer while the logic behind it is in reset. The AXI port accepts nothing while the core domain is in reset, and a plane access outstanding when that reset asserts completes with SLVERR on the AXI side.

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

The remap tables are lost while off and come back empty, and FAIL_LIMIT comes back as 0xFFFFF. Software reloads the tables over AXI, writes FAIL_LIMIT again if it uses a limit, and then sets the plane's ready bit. A command queued during the power-down waits at the head until then.

Test mode
---------

With ``test_mode`` high, ``pwr_sw_req`` is forced to 1 and ``iso_en`` to 0 after their registers, and the internal resets come straight from the reset ports, so a scan shift can neither cut VDD_PL nor clamp the plane chains. In shift (``scan_en`` and ``test_mode`` high) every register runs on ``clk`` at 25 MHz and every clock gate is open. Scan chains stay within one rail: four in each plane and four in the top. Plane scan outputs pass through clamps like any other plane output.

Power intent
------------

VDD_AON feeds the top and VDD_PL the four planes. VSS is shared and joined in metal. Every plane output goes through its own clamp in the top (``iso_clamp``), the north outputs included, and the top's net from a plane output to its clamp carries no buffer. The clamp value is 0 (an AND gate with the inverted ``iso_en``) for every plane output except ``sts_idle``, which clamps to 1 (an OR gate with ``iso_en``), so that a plane that is off reads idle. A north output passes its clamp and then a buffer, and a north input passes a buffer, in a strip of top rows between each plane and the north edge.

The UPF has one file for each level. The plane's file holds its one domain. The top's file holds the always-on domain, loads the plane's intent into each instance, names the existing clamps in per-output isolation rules with their values, describes the external switch with its request and acknowledge, and names the power modes ALL_ON and PL_OFF.

Floorplan
---------

The block is a strip of 5:1 aspect ratio. The first cut is:

=============================== ==================================================================
Item                            Size
=============================== ==================================================================
block                           about 5,110 x 1,022 um
plane partition                 about 1,120 x 855 um, below about 15 um of top rows at the north edge
order, west to east             ``u_plane0``, 40 um channel, ``u_plane1``, top logic, ``u_plane2``,
                                40 um channel, ``u_plane3``
orientation                     planes 0 and 1 as drawn, planes 2 and 3 mirrored about the vertical
                                axis, so every plane's pins face the center
top logic                       at least 550 um wide at the center, full height
south bus channel               about 160 um under the planes, with the clamps beside each plane's pins
=============================== ==================================================================

The final outline follows from the first synthesis at 54 remap entries. The plane's standard cells take 219,744 um2, the scan flops add 33,138 um2, and repair, the clock tree and hold cells were allowed 20% more, so the core is ((219,744 + 33,138) x 1.20 + 186,361) / 0.52 = 941,961 um2. Its width is the bank (784.48 um), a 10 um halo and the 335 um center side, 1,129.92 um on the site grid, so its height is 835.38 um in whole rows. The routed plane fills 51.68% of that core. The die is 1,139.52 x 842.94 um. At the top, four planes, two channels of 39.84 um (the widest on the site grid below 40 um) and a center of 550.08 um make 5,187.84 um, and the south channel (162.54 um), the plane and seven north rows (26.46 um) make 1,031.94 um, an aspect of 5.03:1. The plane's die then covers 960,547 um2 and the top's 5,353,540 um2. The outline limits allow for a core at 51% in place of 52%: the plane's die may cover at most 973,000 um2 and the top's at most 5,420,000 um2, and a change that grows either past that is a fault of the change.

The partition outline comes from 52% utilization, counted as standard cells plus macros over the core area of the final routed partition. The banks form a stack against the plane's edge away from the center, bank 0 above with its pins down and bank 1 mirrored below with its pins up, facing each other across an 80 um channel. That channel holds only the read capture registers, ties and the hold cells that the bank inputs need. The write-data and address registers sit on the center side, where the banks' input setup is negative. The center side of the plane, about 335 um wide, stays free of macros from the south pins to the north pins. Signals route on Metal1 to Metal5. Metal1 to Metal4 are blocked over the banks, so horizontal nets that cross them use Metal5 between the power straps.

Power grid and IR drop
----------------------

The plane grid uses Metal5 (horizontal, crossing the banks' Metal4 supply pins) and TopMetal1 (vertical, the plane's supply pins). The top grid adds TopMetal2 over the whole strip. VDD_AON and VSS enter at five taps each on the south edge, and VDD_PL at five taps on the north edge. The IR target is 24 mV (2%) at 1.25 times the power of the four-plane interleaved program stream. The drop scales with power, so the limit is 1.6% at the workload's power, shared as 0.6% in the plane and 1.0% at the top, because the drops of the two levels add.

Port budgets
------------

=============================== ============ ============ ===================================================
Ports                           Input        Output       Reason
=============================== ============ ============ ===================================================
top ``ca_``, ``dqi_``, ``dqo_`` 3.0 ns       3.0 ns       the specification's
top ``pbN_``, ``acN_``          3.4 ns       3.4 ns       the specification's
top ``axi_``                    7.5 ns       7.5 ns       from the ``axi_clk`` pin
other top ports                 40%          40%          of the clock
plane south ports               3.0 ns       3.0 ns       a top register at the other end, up to 1.4 mm away
plane ``pb_``, ``ac_``          3.8 ns       3.8 ns       the top's 3.4 ns and 0.4 ns for the clamp, the
                                                          buffer and the top rows
other plane ports               40%          40%          of the clock
=============================== ============ ============ ===================================================

Sizes
-----

The plan estimates 14,000 cells for each plane and 15,000 for the top. The remap table moves the plane's size most, by about 147 cells an entry, so ``REMAP_ENTRIES`` was set from the first synthesis at the slow corner (``make synth-plane`` with the entry count overridden for the trial). The two banks add 186,361 um2 to every plane.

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

``REMAP_ENTRIES`` is 54, the value whose count comes nearest 14,000 cells. The top synthesizes to 12,281 cells (11,535 without buffers and ties, 2,600 registers, 212,060 um2) against the estimate of 15,000. The throughput does not depend on the entry count.

Layout adds cells that synthesis does not count. The table gives the placed standard cells of each level by kind (``make cell-kinds``, from the final layouts of run S-05/S-06). Logic from synthesis is what remains of the synthesized netlist after repair has removed or merged some of its buffers and ties. The planes' clock tree holds the four region taps and their trunk. The top's setup repair is mostly repeaters on the links of about 2 mm from the outer planes to the center, and its antenna diodes stand beside every plane input and beside the 192 plane outputs whose wires inside the plane run long below the driver's diffusion.

=============================== ============== ============== ==============
Kind                            ``nif_plane``  ``nif_top``    Block
=============================== ============== ============== ==============
logic from synthesis            13,018         11,226         63,298
tie cells                       763            449            3,501
clock tree buffers and gates    714            973            3,829
isolation clamps                0              920            920
setup and design repair         3,646          5,420          20,004
hold repair                     325            1,272          2,572
port buffers                    432            974            2,702
antenna diodes                  83             1,131          1,463
placed standard cells           18,981         22,365         98,289
=============================== ============== ============== ==============

The block therefore places about 98,300 standard cells and eight banks, of which 68,561 cells come from synthesis (14,070 in each plane and 12,281 at the top). The planned size of about 71,000 placed cells is close to the synthesized count, so the block is about 98,000 cells as placed and about 69,000 as synthesized. Each flop has a reset pin, and the plane's and top's registers without a reset tie it high. Each such pin gets its own tie cell before placement, which repair then merges up to the fanout limit of 8, in place of one tie cell whose net placement buffered across the level (588 buffers in each plane and 412 at the top before).
