Release 2.0.1, repairs of release 2.0 (S-30, S-31)
==================================================

Release 2.0.1 mends six faults of release 2.0 that its documents and requirements allow a user to meet, and fourteen places where the specification and the interface were silent or wrong. The RTL, constraints and flow changes went into one new layout of both levels. The run of record is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 421fc5b with an empty build folder and the lock present. It built the layouts P-39 and T-68, signed both levels off (S-30 and S-31), and ran the project's checks, the netlist simulations and the hand-off views on them. The release runs R-19 and R-20, the top's extra-rule DRC E-12 and the strict antenna reading A-09 ran on the same layouts, one at a time.

A first clean run, of 107c69f, built the same layouts (the same DEF files) and ended ``SIGNOFF FAIL`` at both levels on checks that follow the outline: the die area goals still held release 2.0's outline, and the IR check's supply taps, derived from release 2.0's DEF, lay on no strap of the larger block. 8414061 and 421fc5b set both from the new outline, and the run above repeats the whole build.

Sign-off
--------

::

    SIGNOFF PASS nif_plane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nif_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (R-19, --release)
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults   (R-20, --release)

The clean run stood where the lock could not be found, so its lock check reads not applicable. R-19 and R-20 ran on the same build, one at a time, with the lock found, and passed it. The project's checks passed flat timing (setup +0.200 ns, hold +0.088 ns, every link and the hazard check in every mode), the clamps (920 of 920), the UPF (12 strategies, the north enable in a strategy of its own), the IR total and the floorplan. They failed the clock skew check on nine items, all at the slow corner (below). The netlist simulations passed: 20 chains shifted after exactly their length, 26 control outputs were known from 16 cycles into the reset, and no unknown passed a clamp while the rail was off. The strict antenna reading A-09 passed 497 items, highest on a plane pin 148.5 with the gate at the top and 178.8 with the gate in a plane, and the top's extra-rule DRC E-12 found no marker.

Excerpts of the logs are in ``runs/``: ``signoff_s30_s31.txt`` (the clean run and the project's checks), ``release_nif_plane_2_0_1.txt`` and ``release_nif_top_2_0_1.txt`` (R-19, R-20), ``drc_extra_nif_top_2_0_1.txt`` (E-12) and ``antenna_strict_2_0_1.txt`` (A-09). ``extra_bench_before_after.txt`` holds the extra bench on release 2.0's RTL and on the mended RTL.

The faults and their tests
--------------------------

Each fault has a run of the extra bench ``nif_top_extra_tb``. Every run fails on the RTL of 8fb6082 (release 2.0) and passes on the mended RTL, and the locked testbench passes 12 of 12 on the mended RTL.

Array busy across a core reset (``array_busy``). A plane reset cleared ``ptr_array_busy`` while the array controller, which no reset of the block reaches, kept ``acN_busy`` high, so the plane read idle, let a data in write its page buffer under a running program, and a power-down did not wait. The plane now registers ``ac_busy`` and counts it as array busy in the transfer start, ``sts_idle`` and PLANE_STATUS bit 3. In normal operation the registered busy lies inside ``ptr_array_busy``, so no cycle moves. On 8fb6082: ``plane 1 PLANE_STATUS reads 00003601 before the power-down while ac1_busy is high``.

Short core resets at the AXI port (``core_reset_pulse``). The port learned of a core reset only from ``core_active`` low at an ``axi_clk`` edge, and the engine missed a request cut by a pulse of 1 to 3 cycles, so the port waited for ever. The port now sets ``core_reset_q`` as the core reset asserts, whatever its width, and answers a waiting access SLVERR. On 8fb6082: 22 of 144 cases hang (``FAIL_LIMIT read with rst_n low for 1 cycles from 0 cycles after its acceptance: no answer within 100 axi_clk edges``), four more than the issue's count, because 1-cycle pulses low over a clk edge between two ``axi_clk`` edges hang as well.

An AXI reset over one ``axi_clk`` edge (``axi_reset_edge``). The port's response and ready registers were cleared only by the synchronized reset, two edges late, so a dropped access was answered after the release. Those registers, and the port's state and held beats, now also clear as soon as ``axi_rst_n`` falls, through an AND with the synchronized reset, so they release with it. The registers that the core domain reads keep the synchronized reset. The crossings check lists the raw reset into the port as scheme ``other`` with that reason, which it takes without verifying. On 8fb6082: 16 of 56 cases fail (``RVALID at axi_clk edge 298 with no read outstanding, 1 edges after the last AXI reset``).

Streaming to one plane (``one_plane_stream``). The fill side was released only when every answer of a transfer had arrived, so a data out's first read waited for the last answer of the one before, and the drain side began only after the last handshake. A data out behind a data out now takes the fill side once the last read has been sent, with its walker loaded in that cycle, and a data in behind a data in with the last DQ word; a drain of the same kind begins as the one before takes its last word, and the drain pointer and done report keep the earlier tag until its last handshake. Twelve 64-column data outs to one plane now give 704 beats in 704 cycles from the second data out's first word (745 before), and data ins 256 in 256 (259). The ordering models take the new rule: 3,110,673 states in the issue-pipeline model, and every rejected variant still gives its counterexample. On 8fb6082: ``dqo from the second data out: 1 idle cycles before word 1 of transfer 1``.

The AXI clock in simulation (``answer_timing``). ``axi_clk`` came from the divider register's output, so in RTL and in netlists without delays it rose one step after ``clk``, when the core registers had already taken their new values, and every answer came one ``axi_clk`` cycle early. The AXI registers now run on ``clk`` through the clock gate ``u_clock_div.u_gate_axi``, open in every other cycle, and the divider only makes the forwarded clock at the port. The generated clock ``axi_clk`` is defined on the gate (edges 1, 2 and 5 of ``clk``) and ``axi_clk_pin`` on the port. The top's tree stage clocks the gate so that the AXI registers arrive at the core mean and the divider so that the mux's edge leaves with the gate's; left in the tree, the forwarded clock came about 1.2 ns after the AXI registers and their outputs missed hold by up to 1.15 ns before repair (T-62). On 8fb6082: ``ID read: response moved on axi_clk edge 4 after the edge that took the access, expected 5``.

The isolation enable after a core reset. A core reset preset ``iso_q`` at once, and that change reached the north ports through about 20 cells on no timed path, while the plane still drove a live valid. The north clamps now take their enable from ``iso_north_q`` and ``pbN_flush`` comes from ``flush_q``, both set by the core reset through their data input on the edge on which the plane reset acts and preset by the power-on reset alone. The two-cycle exception keeps only the clamps into the top, whose registers the same preset clears. The north ports are timed in one cycle against their 3.4 ns budget in every mode, and sign-off's slack check and the flat timing check pass on them. ``make path-classes`` on the layouts of record gives the isolation enable class setup +0.418 ns (``iso_north_q[0]`` to ``pb0_tx_data[18]``, 11 cells) and hold +0.174 ns, flat. The locked testbench's reset checks, which allow the synchronizer's two edges and one more, pass.

Layouts
-------

========= ================================================================ ===================================================================
Run       Change                                                           Result
========= ================================================================ ===================================================================
P-35 T-62 array busy; the AXI gate and port repairs, divider left in the   AXI output hold -1.149 ns before repair; final setup +0.255 ns
          tree; north clamps on registers of their own
T-63      the divider clocked with the gate                                AXI output hold cells gone; stopped at the ECO, whose constraints
                                                                           named the renamed gate
T-64      the gate named ``u_gate_axi``                                    final setup +0.098 ns
T-65      the AXI port's raw reset without ``por_n``                       flat setup -0.053 ns (``dqo_ready`` to the crossbar's
                                                                           ``out_list``), plane spread 0.209 ns
P-36      the streaming change, banks 80 um apart                          global route failed: 263 tracks across the bank channel's mouth for
                                                                           428 nets
P-37 T-66 banks 96 um apart                                                flat timing passes, plane spread 0.440 ns
P-38 T-67 and a step that clocks late ungated plane registers earlier      plane spread 0.381 ns, flat setup +0.077 ns (``out_list``) and
                                                                           +0.119 ns (bank 1 read); the step was dropped
(trial)   banks 80 um apart, channel thinned to 50%                        global route failed worse: 1,194 nets over 721 tracks north of the
                                                                           upper bank
P-39 T-68 the clean run of 421fc5b, P-37's and T-66's settings             S-30, S-31; the same DEF files as P-37 and T-66 would give, and as
                                                                           the clean run of 107c69f gave
========= ================================================================ ===================================================================

The plane's outline follows its synthesized netlist, which grew by 0.5%, so the plane is 1,147.68 x 824.04 um and the block 5,101.44 x 1,028.16 um. The project's die area goals, which recorded release 2.0's outline, and the IR check's supply taps, which the flow derives from the top's DEF, follow the new outline; the locked ceilings stay.

Before and after
----------------

================================== ================================================ ================================================
Figure                             Release 2.0 (S-28, S-29)                         Release 2.0.1 (S-30, S-31)
================================== ================================================ ================================================
plane setup / hold at sign-off     +0.232 / +0.089 ns                               +0.299 / +0.093 ns
top setup / hold at sign-off       +0.440 / +0.063 ns                               +0.181 / +0.091 ns
flat setup, slow                   +0.163 ns                                        +0.200 ns
flat hold, func / pl_off / shift   +0.092 / +0.089 / +0.085 ns                      +0.088 / +0.090 / +0.088 ns
hazard check                       +1.333 ns                                        +0.702 ns
south links, least room            in +0.231, out +0.141 ns                         in +0.229 ns (xw_data[23], plane 3), out +0.248 ns
plane register spread, slow / fast 0.160 / 0.075 ns                                 0.440 / 0.147 ns
plane-top pairs, planes 0 to 3     +0.189, -0.181, +0.194, +0.246 ns                -0.288, +0.354, +0.333, +0.398 ns
top pairs                          +0.225 ns                                        -0.372 ns
DQ beats per cycle, one plane      0.945 (data out), 0.988 (data in)                1.000, 1.000
AXI answer, top register           4th ``axi_clk`` edge in RTL simulation           5th, as in silicon
cells placed, plane / top          16,806 / 19,010                                  17,502 / 19,195
cell area, plane / top             295,891 / 334,309 um2                            303,242 / 338,957 um2
plane utilization, routed          52.18%                                           52.7%
outline, plane / block             1,146.72 x 820.26 / 5,095.68 x 1,024.38 um       1,147.68 x 824.04 / 5,101.44 x 1,028.16 um
wire length, plane / top           1,317,300 / 2,243,597 um                         1,356,960 / 2,097,690 um
global-route overflow              plane 369, top 0                                 plane 1,582, top 0 (all with free tracks)
power, plane / top                 10.89 / 64.69 mW                                 11.07 / 65.00 mW
IR, VSS / VDD_PL / VDD_AON         9.28 / 6.60 / 3.51 mV                            10.25 / 6.19 / 3.34 mV
antenna, strict reading            491 items, 194.4 and 191.6 (A-08)                497 items, 148.5 and 178.8 (A-09)
top extra-rule DRC                 no marker (E-11)                                 no marker (E-12)
mutants, plane / top               29 of 30, 20 of 20 each                          29 of 30, 20 of 20; 30 of 30, 20 of 20
coverage, plane / top              100.0% and 99.4%; 99.4% and 99.3%                the same
================================== ================================================ ================================================

What failed or went unchecked
-----------------------------

The clock skew check fails at the slow corner, as it did on release 2.0, and further: the planes' registers spread over 0.440 ns against 0.20 ns (0.160 on release 2.0), the pairs across the plane edge reach +0.398 ns and the top's pairs -0.372 ns, against 0.22 ns. At the fast corner every item passes. The plane's spread comes from two groups: 14 ungated registers at the lower bank's east corner, on two leaves of the south region's tree, come 0.14 ns after the mean at the tree stage and about 0.27 ns after it once routed, and the cache queue's gated group comes about 0.18 ns before it. On P-38, where a tree-stage step had moved those 14, the bank channel's leaves came about 0.2 ns later routed than estimated instead. Setup and hold close with margin in every mode at both corners (flat setup +0.200 ns, hold +0.088 ns), so the spread costs no timing here, but it is a miss of the specification's 0.20 ns. The step that moved late plane registers earlier closed only 0.06 ns of it and cost flat setup elsewhere.

The crossings check takes the raw ``axi_rst_n`` into the AXI port's registers on its written reason, without verifying it. The isolation enable's two-cycle paths into the top still rest on the testbench assertion and on the core reset's preset of the registers behind them, not on a proof.
