M-01: mutants at other draws
============================

The mutants check of both levels was run with ``--seed 1``, ``2`` and ``3``, each on its own, first on the committed testbench and then on the testbench with the cases below. The RTL and the draws were not changed. The top's draws at seeds 1, 2 and 3 had failed the bar of 26 of 30, and the plane's had passed both bars.

::

    top, seed 2, before:  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    top, seed 2, after:   PASS  mutants      2 of 2 items passed, 416 s

Survivors
---------

Each cell gives the caught counts of the draw over all modules and of the draw in control logic, then the survivors by number in that run's ``mutants/mutants.csv``.

======= ====== ======================================= =======================================
Level   Seed   Before                                  After
======= ====== ======================================= =======================================
top     1      24/30, 18/20: 4 6 7 12 23 26, 98 99     27/30, 19/20: 4 6 23, 99
top     2      25/30, 15/20: 18 21 23 27 29,           30/30, 19/20: 103
               90 94 95 99 103
top     3      25/30, 18/20: 0 1 23 25 26, 103 104     27/30, 20/20: 0 25 26
plane   1      29/30, 18/20: 17, 100 101               30/30, 18/20: 100 101
plane   2      27/30, 18/20: 6 24 28, 100 103          29/30, 19/20: 6, 100
plane   3      28/30, 19/20: 3 4, 101                  29/30, 19/20: 3, 101
======= ====== ======================================= =======================================

==================== =========================================================================
Survivor             Change
==================== =========================================================================
top 1, 4             ``plane_ctrl.sv:319``, ``take_left`` loses its reset (plane 0)
top 1, 6             ``reg_file.sv:215``, ``reg_valid_q`` is never reset
top 1, 7             ``clock_gate.sv:10``, test enable of plane 1's clock gate stuck at 1
top 1, 12            ``reset_sync.sv:16``, ``u_por_sync.meta_q`` stuck at 1
top 1, 23            ``sync_2ff.sv:15``, ``u_ack_sync.sync_q`` is never reset
top 1, 26            ``nif_top.sv:313``, ``core_test_rst_n`` stuck at 0
top 1, 98            ``nif_top.sv:314``, ``por_n`` stuck at 1 in ``axi_test_rst_n``
top 1, 99            ``plane_ctrl.sv:246``, ``fill_active`` stuck at 1 in ``answer_fill`` (plane 0)
top 2, 18            ``nif_top.sv:313``, ``por_n`` inverted in ``core_test_rst_n``
top 2, 21            ``reset_sync.sv:16``, ``u_axi_sync.sync_q`` is never reset
top 2, 23            ``clock_gate.sv:10``, test enable of plane 3's clock gate stuck at 1
top 2, 27            ``col_remap.sv:76``, bit 1 of entry 45's key stuck at 0 in the run compare (plane 1)
top 2, 29            ``plane_ctrl.sv:365``, ``busy_seen`` set instead of cleared at the send (plane 2)
top 2, 90            ``plane_ctrl.sv:196``, ``tx_open`` inverted as the enable of ``turn_fill`` (plane 1)
top 2, 94            ``axi_port.sv:121``, ``w_take`` inverted as the enable of ``w_data_q``
top 2, 95            ``dq_xbar.sv:201``, ``dqo_valid_q`` stuck at 1 in ``take``
top 2, 99            ``plane_ctrl.sv:174``, ``head_kind == KIND_VERIFY`` stuck at 0 (plane 0)
top 2, 103           ``plane_ctrl.sv:218``, ``drain_active`` stuck at 1 in ``xr_want`` (plane 0)
top 3, 0             ``plane_ctrl.sv:381``, bit 2 of ``ptr_drain_tag``'s reset value inverted (plane 3)
top 3, 1             ``nif_top.sv:313``, ``por_n`` inverted in ``core_test_rst_n``
top 3, 23            ``clock_gate.sv:10``, test enable of plane 3's clock gate inverted
top 3, 25            ``sram_256x64.sv:14``, clock of plane 3's bank 0 inverted
top 3, 26            ``clock_div.sv:43``, ``phase_q`` inverted in the register engine's ``axi_phase``
top 3, 103           ``plane_ctrl.sv:418``, reset value of ``sts_idle`` inverted (plane 3)
top 3, 104           ``axi_port.sv:120``, ``aw_take`` stuck at 1 as the enable of ``aw_addr_q``
plane 1, 17          ``plane_ctrl.sv:183``, ``!(want_fill && turn_fill)`` stuck at 1 in ``grant_drain``
plane 1, 100         ``col_cache.sv:149``, bit 10 of ``issue_left``'s reset value stuck at 1
plane 1, 101         ``col_cache.sv:75``, ``issue_wanted`` stuck at 1
plane 2, 6           ``col_cache.sv:74``, ``drain_ptr[0]`` stuck at 0 in the hold compare of ``word_written``
plane 2, 24          ``plane_ctrl.sv:174``, ``cache_space`` stuck at 1 in ``reads_from_head``
plane 2, 28          ``plane_ctrl.sv:196``, ``tx_open`` stuck at 0 as the enable of ``turn_fill``
plane 2, 100         ``plane_ctrl.sv:309``, ``take_busy`` no longer cleared by the last take
plane 2, 103         ``plane_ctrl.sv:192``, reset condition of ``turn_fill`` inverted
plane 3, 3           ``plane_regs.sv:111``, ``reg_rerr`` loses its reset
plane 3, 4           ``col_remap.sv:84``, bit 3 of the start compare's column stuck at 1
plane 3, 101         ``col_walker.sv:80``, ``pending`` of the drain walker updated in every cycle
==================== =========================================================================

Cause and fix
-------------

Most survivors sat in paths that no run drove. Test mode was entered only while the planes were off and with no register access, because the AXI master took a step only on a rising ``axi_clk`` seen at a falling ``clk`` edge, which never comes when test mode runs ``axi_clk`` on ``clk``. The master now steps on every clk cycle in test mode, and ``reset_por`` ends with test mode on: register reads, an erase on every plane, a power down whose gated planes must hold their north outputs (the clamps are open, so a clock gate stuck open shows as ``acN_page`` falling to 0), and power-on resets with a write response waiting, in and out of test mode. That last case also catches an AXI synchronizer without its clear, because ``axi_clk`` stops low during a power-on reset.

Other survivors changed behaviour that the models never offered: an array that raises busy a few cycles after acceptance (``random``, later phases), a DQ sink that waits for ``dqo_valid`` (``readstream``), an AXI master that changes address and data outside a beat (every run), a bad-column table of one long run with keys 555 and 2AA hex (``remap``), writes and reads meeting on ``pb_tx`` after a stall, and a verify and a data out behind a full cache (``latency``). The remaining ones were timing rules without a check: the data-out latency is now required to be the 11 cycles that the specification gives for the RTL (Kasama-NIF specification, Data-out latency), ``axi_clk`` must rise on the third clk edge after ``por_n`` is released, and a power down written while the power up waits for the acknowledge must leave flush low for exactly 3 cycles.

::

    top 1, 12:   BENCH FAIL axi_clk is 1 at falling edge 3 after the release of por_n
    top 1, 7:    BENCH FAIL plane 1 outputs moved while its clock was gated
    top 2, 90:   BENCH FAIL plane 1: 128 requests of one kind in a row while both sides wait
    top 2, 99:   BENCH FAIL plane 0: second verify request right behind the first, behind 520 words
    top 3, 103:  BENCH FAIL pb0_flush low for 4 cycles between a power up and the power down behind it, expected 3
    plane 2, 24: BENCH FAIL dqo: word 15758 is c7558ced7473dcf8, expected 3082652bf5b18b4a

The survivors that are left are argued in the testbench's report (Testbench, Remaining survivors). Of the fourteen, ten are argued from the RTL as unable to change a port, or as moving only the cycle of an internal event (the inverted bank clock, the walker's extra cycle of ``drain_ready`` low). The cache prefetch of plane 1 (nos. 100 and 101) moves only the cycle in which later words reach the drain queue, which no rule of the specification fixes. Two were left open, with no proof and no test: the register engine's ``axi_phase`` inverted (top 3, no. 26) and the hold compare of ``word_written`` (plane 2, no. 6). The ``registers`` run now checks that ``pwr_sw_req`` rises exactly five clk cycles after the write beats of a power up, which the inverted phase makes four (``ERROR 3956 ns: power up from off: pwr_sw_req rose 4 cycles after the write beats, expected 5``), and the draw at seed 3 then caught 28 of 30 (20 of 20), with 0 and 25 left. The hold compare is argued from the RTL: a word waits in the holding register only at an odd distance ahead of the drain, so the compared term is never true. A probe run of all twelve runs held a word in about 35,000 cycles, always at an odd distance, and the draw at seed 2 is unchanged.

No plusargs entry was added, since the bench already has the twelve runs that the command allows, and the configurations were not changed. After the changes the bench and coverage checks passed at both levels:

=============== ======================================= =======================================
Check           nif_top                                 nif_plane
=============== ======================================= =======================================
bench           15 of 15 items, runs 17.4 s together    15 of 15 items, runs 18.5 s together
coverage        lines 99.419 %, branches 99.282 %       lines 100 %, branches 99.412 %
=============== ======================================= =======================================

The run times are the sums of the simulator's own wall times in the bench check's logs, against the command's limit of 40 s.

Not checked
-----------

The gate-level runs (``gatesim``) were not run, because the netlists under ``build/`` are being rebuilt, so the new cases have not been seen on a netlist. The four-state runs passed in the simulator on the final testbench, launched by hand rather than through ``make bench-4state``, which writes into ``build/``. The default draw, which signs off, was not rerun. The before-runs of the top at seed 3 and of the plane at all three seeds were made on an unpacked copy of the committed tree, because the testbench in the work tree was already changing when they started.
