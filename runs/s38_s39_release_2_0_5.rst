Release 2.0.5, repair of release 2.0.4 (S-38, S-39)
===================================================

Release 2.0.5 mends one fault of release 2.0.4: in a stream of 4-column data ins to one plane, a run of three bad columns crossed inside a data in cost DQ two cycles, where the specification allows one, and a stall of ``pb_tx_ready`` one cycle more than it lasted. The RTL change went into one new layout of both levels, and the first layout of it brought a change of the plane's tree stage. The run of record is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 9676a2f with an empty build folder and the lock present (27 minutes). It built the layouts P-51 and T-82, signed both levels off (S-38 and S-39), and ran the project's checks, the netlist simulations and the hand-off views on them. The release runs R-27 and R-28, the top's extra-rule DRC E-16 and the strict antenna reading A-13 ran on the same build; the sign-off runs ran one at a time, and A-13 ran beside R-27, R-28 and E-16.

Sign-off
--------

::

    SIGNOFF PASS nif_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nif_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both levels, the project's checks and the hand-off views of release 2.0 passed
    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (R-27, --release)
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults   (R-28, --release)

The clean run found the lock and passed it at both levels. The project's checks passed flat timing (setup +0.219 ns in the functional mode and +0.312 ns with VDD_PL off, hold +0.070 ns at least, every link and the hazard check in every mode), the clock skew check (20 of 20 items: plane spread 0.146 ns at the slow corner and 0.074 ns at the fast one, pairs across the plane edges +0.165, -0.146, -0.155 and +0.140 ns, the top's pairs -0.184 ns), the clamps (920 of 920), the UPF, the IR total (VSS 10.85 mV, VDD_PL 7.76 mV, VDD_AON 3.71 mV), the floorplan (plane utilization 51.91%) and the wide-space check (no marker). The netlist simulations passed: 20 chains shifted after exactly their length, and no unknown passed a clamp while the rail was off. The strict antenna reading A-13 passed 503 items, highest on a plane pin 158.5 with the gate at the top and 171.5 with the gate in a plane, and 197.2 on a top cell's input (15 min 8 s). The top's extra-rule DRC E-16 found no marker (1,450 s).

Excerpts of the logs are in ``runs/``: ``signoff_s38_s39.txt`` (the clean run and the project's checks), ``release_nif_plane_2_0_5.txt`` and ``release_nif_top_2_0_5.txt`` (R-27, R-28), ``drc_extra_nif_top_2_0_5.txt`` (E-16), ``antenna_strict_2_0_5.txt`` (A-13) and ``in_stream_loss_2_0_5.txt`` (the extra bench's new run on release 2.0.4's RTL and on the mended RTL).

The fault and its test
----------------------

The fill side passes to a data in behind a data in in the cycle in which the drain of the data in on the fill side begins, through ``take_in_handoff``. Release 2.0.4 offered that term only with ``fill_handoff``, the cycle in which that data in's last DQ word is taken. Where the drain began later, because the drain before it ran late over a bad-column run or a stall of the page buffer, the fill side's words were all in and the next data in was taken through ``fill_release``, which waits for ``drain_started``, the register that the drain's start sets: a cycle after the drain began. With 4-word data ins, which CA sends one in four cycles, that cycle reached DQ.

The term now also fires when the fill side's words are all in and a data in waits at the head (``in_words_done``), in the cycle of ``in_drain_begin`` (``rtl/plane/plane_ctrl.sv``). It stays out of the fill side's read terms as before, so ``pb_tx_ready`` reaches no read through the take of the next command. The assertion that ``in_drain_begin`` equals ``drain_begin`` under a data in's handoff now covers both conditions. A data out behind a data out keeps waiting for ``drain_started``, which costs it no cycle that CA's command rate lets reach DQ (README, Open).

The extra bench's new run ``in_stream_loss`` sends 40 data ins of 4 columns to one plane at columns 0 to 156, back to back on CA, with each data in's words on DQ as soon as ``dqi_ready`` allows. It does so once for each position of a run of three bad columns in the 21st data in (columns 80 to 82, 81 to 83, 82 to 84 and 83 to 85 in the plane's table) and once for each stall of ``pb_tx_ready``, one or two cycles long, after the page buffer takes the write of column 80, 81 or 82 with an empty table, on each plane in turn. From the first word of the second data in, DQ may lose at most one cycle for the run (specification, Bad-column skip: n - 2 for a run of n) and at most as many cycles as the stall lasts, and a data out reads the 160 words back. In a fresh clone of c368aa9, which holds the run and release 2.0.4's RTL, it fails 36 of its 40 cases: 156 beats in 158 cycles for each run crossed inside the data in, 158 for a stall of one cycle and 159 for a stall of two. The run before the data in's first word costs nothing. On 672e7c8 every case loses one cycle for a run crossed inside the data in and k for a stall of k. Both sign-off configurations name the run under their extra bench, so the mutants and coverage checks of S-38 and S-39 ran it. The locked bench (12 of 12) and the extra bench (8 of 8) pass in two states. ``make bench-extra-4state`` passes 8 of 8; ``make bench-4state`` fails ``failcount`` and ``registers`` on the mended RTL and on 48477c0 alike (README, Open).

The plane's clock gates
-----------------------

The first layout of the mended RTL, P-50, synthesized to 10,729 cells (10,754 in release 2.0.4) and placed the four drain queue gates (``u_cache.g_queue[*].u_gate_queue``) below the lower bank, about 225 um up, with their 256 registers north of the upper bank. The tree stage took each of their branches round the banks behind the gate, so the gates' clock pins arrived at 0.93 ns at the slow corner, 1.8 ns ahead of the registers' mean arrival of 2.73 ns, from which the port budgets count. The enable from ``pb_tx_ready`` through the drain's take and the queue's push missed the gating check by 0.130 ns at final (-0.177 ns after the tree). Release 2.0.4's placement had kept these gates north of the banks, where the same check read +0.295 ns.

The tree stage now moves a gate whose registers all lie in one region other than its own, north, south or in the bank channel, to their mean position before the sinks are split over the taps (``flow/nif_plane/cts.tcl``; specification, Clock trees). On P-50's placement it moved the four queue gates north, the gating checks read +0.211 ns at least, and the plane's final setup +0.150 ns on ``pb_tx_ready`` to the drain walker, hold +0.056 ns, by the flow's timing; sign-off read +0.222 ns and +0.060 ns (S-38). Gates with registers in more than one region keep their branch round the banks, as before: ``u_cache.u_gate_hold`` and ``u_ctrl.u_gate_xr``.

Layouts
-------

========= ================================================================ ===================================================================
Run       Change                                                           Result
========= ================================================================ ===================================================================
P-50 T-81 the mended RTL (672e7c8), in the work tree                       plane final setup -0.130 ns (drain queue gates), top -0.069 ns
P-51 T-82 the tree stage's gate move (8ad614d), the clean run of 9676a2f   S-38, S-39; the work tree's build of 8ad614d gave the same GDS of
                                                                           both levels byte for byte
========= ================================================================ ===================================================================

The derived outline moved with the netlist: the plane is 1,150.56 x 824.04 um (1,151.04 in release 2.0.4) and the block 5,110.56 x 1,028.16 um (5,112.48). The die area goals, the IR check's supply taps at the tenths of the width and the integration notes follow (734b93d). The plane's skew trim kept its fourth pass of nine (spread 0.146 ns) and the top's its sixth of nine (0.194 ns). The router reports two nets to plane pins over the rule's 200 on Metal3 after the ECO, ``u_plane0/pb_rx_data[29]`` and ``u_plane3/pb_rx_data[29]``, at 271.3 each with the gate inside the plane, which it could not repair, as no rows lie near the wire inside the plane. The strict antenna reading A-13, which judges the merged GDS, marks no ratio of 100 or more on either, and the sign-off's antenna check passes at both levels. Release 2.0.4's router reported 202.7 and 209.1 on two other plane pins.

Before and after
----------------

================================== ================================================ ================================================
Figure                             Release 2.0.4 (S-36, S-37)                       Release 2.0.5 (S-38, S-39)
================================== ================================================ ================================================
DQ cycles lost, run of 3 bad       2 (156 beats in 158 cycles)                      1 (156 beats in 157 cycles)
columns inside a 4-column data in
DQ cycles lost, ``pb_tx_ready``    2 / 3                                            1 / 2
low 1 / 2 cycles
plane setup / hold at sign-off     +0.345 / +0.064 ns                               +0.222 / +0.060 ns
top setup / hold at sign-off       +0.295 / +0.090 ns                               +0.244 / +0.089 ns
flat setup, slow                   +0.227 ns (func), +0.354 ns (VDD_PL off)         +0.219 ns (func), +0.312 ns (VDD_PL off)
flat hold, func / pl_off / shift   +0.065 / +0.103 / +0.065 ns                      +0.070 / +0.094 / +0.070 ns
hazard check                       +1.158 ns                                        +1.069 ns
south links, least room            in +0.168 ns (``cmd_col[0]``, plane 3), out      in +0.178 ns (``cmd_col[6]``, plane 3), out
                                   +0.169 ns (``xw_ready``, plane 3)                +0.034 ns (``xw_ready``, plane 3)
plane register spread, slow / fast 0.139 / 0.069 ns                                 0.146 / 0.074 ns
plane-top pairs, planes 0 to 3     +0.150, +0.122, -0.142, -0.150 ns                +0.165, -0.146, -0.155, +0.140 ns
top pairs                          -0.162 ns                                        -0.184 ns
IR total, VSS / VDD_PL / VDD_AON   10.18 / 7.94 / 3.65 mV                           10.85 / 7.76 / 3.71 mV
synthesis, plane / top             10,754 / 9,335 cells                             10,729 / 9,335 cells
cells placed, plane / top          17,254 / 18,620                                  17,098 / 18,462
cell area, plane / top             298,485 / 324,331 um2                            297,179 / 323,301 um2
wire length, plane / top           1,306,237 / 2,210,787 um                         1,207,025 / 2,119,335 um
outline, plane / block             1,151.04 x 824.04 / 5,112.48 x 1,028.16 um       1,150.56 x 824.04 / 5,110.56 x 1,028.16 um
power, plane / top                 10.75 / 63.54 mW                                 10.97 / 64.72 mW
north ports after a core reset     setup +0.579 ns (16 cells), hold +0.111 ns       setup +0.220 ns (11 cells), hold +0.163 ns
spare reach, plane / top           0.594 / 1.907 ns                                 0.611 / 1.916 ns
antennas, strict reading           533 items, 175.5 and 171.4                       503 items, 158.5 and 171.5
mutants, plane / top               29/30, 20/20 / 30/30, 20/20                      29/30, 20/20 / 30/30, 20/20
coverage, plane / top              100.0%, 99.5% / 99.4%, 99.3%                     100.0%, 99.5% / 99.4%, 99.3%
================================== ================================================ ================================================
