Release 2.0.2, repairs of release 2.0.1 (S-32, S-33)
====================================================

Release 2.0.2 mends three faults of release 2.0.1: a stream of data ins to one plane that moved 0.76 of a DQ beat per cycle, AXI readies that a core reset dropped between two ``axi_clk`` edges, and a clock skew past the figures stated before. The RTL and flow changes went into one new layout of both levels. The run of record is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 617c557 with an empty build folder and the lock present. It built the layouts P-44 and T-74, signed both levels off (S-32 and S-33), and ran the project's checks, the netlist simulations and the hand-off views on them. The release runs R-21 and R-22, the top's extra-rule DRC E-13 and the strict antenna reading A-10 ran on the same layouts, one at a time.

A first clean run, of 4d65ea4, built P-43 and T-73 and ended ``SIGNOFF PASS`` at both levels, but the project's flat timing check failed on one path with VDD_PL off: the sequencer's ``array_tag_q[1]`` to ``blocked_q[3]`` at +0.141 ns against +0.150 ns. Its ends sat 4.75 and 4.28 ns into the derated trees, which the trim now reaches from different points, and a 0.90 ns delay cell that hold repair had put on ``array_tag_q[1]`` before the trim kept 0.50 ns of flat hold through it. 617c557 has the top's ECO read its setup rows in that mode too, time them there, and shorten such a delay cell where the hold at its output stays at 0.20 ns in the top's own timing (here to ``sg13g2_dlygate4sd1_1``); the run above repeats the whole build.

Sign-off
--------

::

    SIGNOFF PASS nif_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nif_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both levels, the project's checks and the hand-off views of release 2.0 passed
    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (R-21, --release)
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults   (R-22, --release)

The clean run found the lock and passed it at both levels. The project's checks passed flat timing (setup +0.219 ns in the functional mode and +0.221 ns with VDD_PL off, hold +0.068 ns at least, every link and the hazard check in every mode), the clock skew check (20 of 20 items: plane spread 0.156 ns at the slow corner and 0.096 ns at the fast one, pairs across the plane edges +0.176, -0.138, +0.131 and +0.179 ns, the top's pairs -0.206 ns), the clamps (920 of 920), the UPF, the IR total (VSS 10.92 mV) and the floorplan. The netlist simulations passed: 20 chains shifted after exactly their length, and no unknown passed a clamp while the rail was off. The strict antenna reading A-10 passed 521 items, highest on a plane pin 183.3 with the gate at the top and 180.3 with the gate in a plane. The top's extra-rule DRC E-13 found no marker (1,951 s).

Excerpts of the logs are in ``runs/``: ``signoff_s32_s33.txt`` (the clean run and the project's checks), ``release_nif_plane_2_0_2.txt`` and ``release_nif_top_2_0_2.txt`` (R-21, R-22), ``drc_extra_nif_top_2_0_2.txt`` (E-13) and ``antenna_strict_2_0_2.txt`` (A-10). ``extra_bench_before_after_2_0_2.txt`` holds the extra bench on release 2.0.1's RTL and on the mended RTL.

The faults and their tests
--------------------------

Each RTL fault has a run of the extra bench ``nif_top_extra_tb``. Both runs fail on the RTL of 89e828a (release 2.0.1's RTL) and pass on the mended RTL (``extra_bench_before_after_2_0_2.txt``), and the locked testbench passes 12 of 12 on the mended RTL.

Data ins streamed to one plane (``in_stream``). The drain side of a data in behind a data in started the cache's reads only as its drain began, so the cache's read latency fell between two transfers whenever the next words already waited in a bank, which they always do once the fill side runs ahead of ``pb_tx``. The plane now counts the words of the transfer that drains next into the cache's reads as soon as its fill has started while the drain before it runs (``cache_ahead`` in ``plane_ctrl``), and the cache reads them in order behind the running drain's words (``issue_left`` of ``col_cache`` accumulates, and is 13 bits wide). The run sends 192 words to plane 0 in back-to-back data ins of 8 columns, then of 16, 32 and 64, each group at its own columns, checks that ``dqi`` takes one word in every cycle from the second data in's first word, and reads every word back. On 89e828a: 184 beats in 241 cycles (8 columns) and 176 in 189 (16 columns), ``dqi of 8-word data ins from the second: 3 idle cycles before word 5 of transfer 5``; on the mended RTL every size moves one beat a cycle. The 32 and 64-column streams already did.

AXI readies across a core reset (``axi_ready_edges``). The port cleared AWREADY, WREADY and ARREADY through an asynchronous clear that the core reset, synchronized to ``clk``, reached on any ``clk`` edge, so the readies could fall between two ``axi_clk`` edges. The ready registers now have the AXI reset alone, and a core reset lowers them through ``core_active`` on the first ``axi_clk`` edge after it asserts; a beat taken on that edge waits in the held registers for the end of the reset and then runs. The run puts 16 core resets of 1 to 6 cycles at seeded phases with the port idle and its readies high, starts an ISSUE_COUNT read and a CA_ERROR write around each, fails where an AXI output changes on a ``clk`` edge that is no ``axi_clk`` edge, and fails where an access that the port took after ``rst_n`` fell answers other than OKAY, as the specification's Resets section states. On 89e828a: 10 ``clk`` edges off ``axi_clk`` with a change (``AXI outputs change on the clk edge of cycle 163, which is no axi_clk edge``); on the mended RTL none. The answer check fails on a copy whose port keeps its core-reset note while a beat is held (``access 3 taken 2 axi_clk edges after rst_n fell in core reset 0 answered SLVERR``).

Clock skew. On 2.0.1's flow the mended netlist spread each plane's registers over 0.384 ns at the slow corner, the pairs across the planes' edges reached +0.336, +0.363, -0.264 and -0.319 ns and the top's pairs -0.431 ns, and the top missed setup by 0.487 ns on the register file's ``target_q`` to ``reg_valid_q``, whose ends the tree clocked 0.41 ns apart (P-40, T-69). A skew trim stage now follows detailed routing at each level (specification, Clock trees). It times the routed layout with extracted parasitics at the slow corner, and moves branches of the tree into a window of 0.06 ns round their target by reconnecting a branch to a tree point that reaches it at the wanted time, or by padding it, and routes the changed nets alone, in passes of a session each.

Layouts
-------

========= ================================================================ ===================================================================
Run       Change                                                           Result
========= ================================================================ ===================================================================
P-40 T-69 the mended RTL on 2.0.1's flow (9f664d1)                         plane spread 0.384 ns, top pairs -0.431 ns; top final setup
                                                                           -0.487 ns (skew of 0.41 ns in the register file)
P-41      plane skew trim, three passes, each branch centred               plane spread 0.384, 0.293, 0.258, 0.225 ns: a move's own load and
                                                                           slew shifted it past its aim, and moves to one point clashed
P-42      eight passes, one new load per point, a branch whose driver      spread 0.114 ns in all four planes (clock skew check); plane hold
          changes load waits, and the best pass kept                       +0.047 ns at the fast corner (was +0.088) on ``pb_rx_data``
T-70      top skew trim on P-42 (ebb9d49's plane)                          top final setup +0.087 ns; planes 0 and 3's clock pins stay up to
                                                                           0.17 ns late behind the 150 um reach
T-71      a branch of up to three cells may take a point 600 um away       plane pins within +-0.06 ns of their aim; a point across a plane
                                                                           put 71 top registers 0.5 ns late in one pass
P-43 T-72 no point across a macro; a branch that fits is shifted by the    clock skew check 20 of 20 (spread 0.156 ns, pairs +0.176, -0.138,
          least amount into the inner half of the window                   +0.131, +0.179 ns, top -0.206 ns); plane hold +0.054 ns; sign-off
                                                                           of the top failed its antenna check on one plane input
T-73      the plane's abstract gives each pin's gate area on every layer   sign-off's antenna check passes (``--only antenna``); clock skew
          up to its own                                                    check unchanged; top final setup +0.146 ns
(work)    the ECO's setup rows with VDD_PL off, one row for each endpoint  flat setup with VDD_PL off still +0.140 ns: the ECO timed its rows
          at its worst mode                                                in the functional mode, where that path is not the latest
(work)    those rows timed in their own mode                               the ECO's sizing gained 0.123 ns there, and the flat figure stayed
                                                                           +0.140 ns
(work)    a delay cell on a setup path may shorten                         flat setup +0.219 and +0.221 ns; top final setup +0.227 ns
P-44 T-74 the clean run of 617c557                                         S-32, S-33; P-44 as P-43, T-74 as the last trial
========= ================================================================ ===================================================================

Before and after
----------------

================================== ================================================ ================================================
Figure                             Release 2.0.1 (S-30, S-31)                       Release 2.0.2 (S-32, S-33)
================================== ================================================ ================================================
plane setup / hold at sign-off     +0.299 / +0.093 ns                               +0.401 / +0.075 ns
top setup / hold at sign-off       +0.181 / +0.091 ns                               +0.256 / +0.090 ns
flat setup, slow                   +0.200 ns                                        +0.219 ns (func), +0.221 ns (VDD_PL off)
flat hold, func / pl_off / shift   +0.088 / +0.090 / +0.088 ns                      +0.083 / +0.093 / +0.068 ns
hazard check                       +0.702 ns                                        +1.026 ns
south links, least room            in +0.229, out +0.248 ns                         in +0.176 ns (``cmd_col[2]``, plane 3), out +0.497 ns
plane register spread, slow / fast 0.440 / 0.147 ns                                 0.156 / 0.096 ns
plane-top pairs, planes 0 to 3     -0.288, +0.354, +0.333, +0.398 ns                +0.176, -0.138, +0.131, +0.179 ns
top pairs                          -0.372 ns                                        -0.206 ns
DQ beats per cycle, one plane      1.000 out, 0.76 in with 8-column data ins        1.000, 1.000
AXI readies on a core reset        10 changes off ``axi_clk`` in 16 resets          on ``axi_clk`` edges only
cells placed, plane / top          17,502 / 19,195                                  16,997 / 19,667
cell area, plane / top             303,242 / 338,957 um2                            298,456 / 335,114 um2
plane utilization, routed          52.7%                                            52.04%
outline, plane / block             1,147.68 x 824.04 / 5,101.44 x 1,028.16 um       1,150.56 x 824.04 / 5,110.56 x 1,028.16 um
wire length, plane / top           1,356,960 / 2,097,690 um                         1,317,127 / 2,152,436 um
power, plane / top                 11.07 / 65.00 mW                                 10.57 / 63.83 mW
antennas, strict reading           497 items, 148.5 and 178.8                       521 items, 183.3 and 180.3
================================== ================================================ ================================================

The plane places 505 fewer cells (4,786 um2 less) than release 2.0.1's. The fall is already in P-40, the mended netlist on release 2.0.1's flow (16,994 cells, 298,443 um2), so it comes with the new netlist's layout and not with the skew trim; no run here separates it further. No run here separates the causes of the lower power at either level either.
