Release 2.0 closure at 6.666 ns (P-24 to P-34, T-35 to T-61)
============================================================

The trial (``runs/t34_release_2_0_trial.rst``) left five classes short of the margins at 6.666 ns: the isolation enable, the top's clock tree, the bank read, the hold cells on the north and CA inputs, and the deep logic of both levels. Each class was fixed at its cause and judged on a routed build of both levels, which takes about nine minutes here, with ``make path-classes`` and the flat timing and clock skew checks. The sign-off command's ``slack``, ``clocks`` and ``electrical`` groups were run on the layouts that looked closed.

Runs
----

====== ====== ===================================================================== ==================================================
Plane  Top    Change                                                                Result
====== ====== ===================================================================== ==================================================
P-24   T-35   banks clocked 0.25 ns ahead of their capture registers; south         top global route stopped: 698 gcells over capacity
              budgets by group; no delay cells ahead of the top's largest register  in nine north rows, up to 251% over plane 3's pins
              branch; plane growth 1.29                                             (GRT-0232); hold repair had put 857 cells there
P-25   T-36   eleven north rows; plane hold margin 0.11 ns                          routed; flat: north inputs -0.114, CA and DQ
                                                                                    -0.151, clock-gate enables -0.033, isolation
                                                                                    -0.046 ns; bank read +0.462, south links +0.681 ns
P-26   T-37   top tree without skew (``-max_skew 0``); valid inputs out of the      top tree 1.3 ns longer; flat top internal -0.351,
              north hold margin; spares in groups of 23                             CA and DQ -0.406 ns; plane sign-off +0.145 ns
(P-26) T-38   top tree bounded to 0.15 ns of skew                                   flat isolation -0.535, top internal -0.405 ns
P-27   T-39   tree's own skew again; plane's register access gate clocked 0.2 ns    plane sign-off +0.012 ns (the pair lost shared
              earlier                                                               tree); top flat top internal -0.547 ns
P-28   T-40   synthesis aims at 0.9 of the period; plane answer registers one       plane sign-off +0.307 / +0.083 ns; top flat
              buffer later                                                          CA and DQ -0.080, isolation +0.022 ns
(P-28) T-41   ports' input buffers kept through hold repair; north outputs'         flat every class at least +0.139 ns, hold
              hold margin 0.07 ns                                                   +0.054 ns; top sign-off -0.159 ns; plane spread
                                                                                    0.259 ns (the answer registers' buffer)
P-29   T-42   answer registers' buffer removed; top synthesis aimed at 0.8          plane sign-off +0.307 / +0.085 ns; top flat -0.250
                                                                                    ns, sign-off -0.201 ns
P-30   T-43   each corner at sign-off's capacitance in the flows and checks         top repair saw the isolation enable at -0.52 ns
(P-30) T-44   isolation enable over two cycles, with the testbench's check          top sign-off +0.393 / +0.098 ns; flat setup
                                                                                    +0.123, hold +0.025 ns; two slews at plane pins
(P-30) T-45   the top's ECO sizes cells on flat setup paths and plane pins' drivers flat setup +0.136, hold +0.025 ns
P-32   T-47   banks behind buffers of their own; power controller and scan          plane sign-off +0.468 / +0.076 ns; flat setup
              outputs take the PHY strip's 0.15 ns of hold margin                   -0.093 ns (scan_out[18] in the functional mode)
(P-32) T-48   the top ECO's first cell at a plane pin is a drive-2 buffer           top sign-off slack and electrical pass, but
                                                                                    setup +0.132 ns; flat setup -0.052 ns
(P-32) T-49   the ECO takes flat paths into a plane at the plane pin                top sign-off +0.313 / +0.090 ns; flat setup
                                                                                    -0.052 ns (``scan_out[18]``), then +0.175 ns
(P-32) T-50   spare groups shared by largest remainder (13, not 14)                 top sign-off +0.363 / +0.093 ns; flat setup
                                                                                    -0.109 ns (``scan_out[6]``), then +0.212 ns
====== ====== ===================================================================== ==================================================

P-31 and T-46 were stopped: a pad ahead of bank 1 went 0.4 ns past its target at the bank's corner, far from its clock pin, and the bank's own buffer now takes that place.

Causes and fixes
----------------

Sign-off's capacitance. The largest single gap was not in the layout. Sign-off extracts the slow corner with 1.12 times the rules' capacitance and the fast corner with 0.88 times (the ``C_UNIT`` of its SPEF files), while the flows estimated and timed every corner at 1.0. On T-41 the top's own final timing read +0.168 ns and sign-off read -0.159 ns on the same path, and the plane's gap had been carried as 0.30 ns of repair margin since release 1.1. The flows now scale the layer and wire capacitance of their estimates at each corner, and the final stages, the planes' timing views, the top's ECO and the project's flat checks read the extracted SPEF with sign-off's unit. Repair then aims at what sign-off reads: T-43's global route showed -0.377 ns where T-42's had shown -0.146 ns.

Isolation enable. Each ``iso_q`` register of the power controller drives about 230 clamps round its plane, on the north and south edges, through a tree of about 20 cells, and the north ports' output buffers had become delay cells under the north hold margin (``sg13g2_dlygate4sd3_1``, 0.77 ns at the slow corner). At sign-off's capacitance the paths to the north ports missed by up to 0.52 ns (T-43), and no place of the register serves both its clamps and its input, which comes from the central sequence through 16 cells. The enable changes only while its plane is drained or held in reset, so the paths from the isolation registers through the clamps now take two cycles (top constraints, isolation enable). The isolation check, an assertion in ``nif_top`` that synthesis leaves out (the netlist is unchanged), holds in every testbench run that in the cycle after a change no qualifier of the plane is active and no transfer into it is offered. As a checker bound into the design from the testbench it had seen up to 380 changes in a run, but sign-off's design check refuses a bench that reaches inside the design, so it moved into the RTL. ``make bench-iso-bad`` shows it failing a design that clamps before the drain. Sign-off lists the two exceptions as needing the project's proof and passes them (T-44).

The top's clock tree. Release 1.2's two cells ahead of the largest branch of top registers put 470 registers 0.30 ns after the planes' mean (T-34), so they were taken out. Three trees were then tried for the skew limit between registers joined by a path. With the tree builder's own bound of a tenth of the period (T-36) the top's registers spread over 0.6 ns. Without skew (T-37) the tree grew 1.3 ns longer, to 5.9 ns, and every port path lost its derate. With a bound of 0.15 ns (T-38) the spread stayed and setup was worse than either. The builder's own bound was kept.

Bank read. Each bank's clock came 0.03 ns after its capture registers, and the derate on the unshared tree cost 0.23 ns more. The banks are now clocked 0.25 ns ahead of their capture registers' mean from an earlier tree point, behind a buffer of their own (P-32), since hung on the tree point itself a bank's clock pin delayed the ``bank_wdata`` registers on it. The banks' inputs, with over 1.5 ns of setup slack, take the lead, and routing then took 0.056 ns of hold at their data inputs, so the plane's hold repair margin is 0.11 ns.

Hold cells on inputs. Hold repair had turned the top's port input buffers into delay cells (``dqi_valid`` behind 0.63 ns) and padded the north valid inputs, which the planes' handshake logic reads, with two delay cells (``pb0_rx_valid`` behind 1.18 ns, -0.114 ns flat). The input buffers are now kept through hold repair, so that the delay goes on the short branches, and the valid inputs are left out of the north hold margin. The north outputs take 0.07 ns, the power controller's and the scan outputs the PHY strip's 0.15 ns.

Deep logic. At the full period synthesis met the clock by its own estimate, and after layout the plane's register answer (26 levels from ``access_addr`` to ``reg_rdata``) and the top's register file, output list and sequencer missed by up to 0.55 ns flat. Synthesis now aims at 0.9 of the period, for 0.5% more cell area in the plane and 0.2% at the top. Two clock moves on the plane's register answer were tried and undone: its access gate 0.2 ns earlier lost the pair's shared tree (P-27, sign-off +0.012 ns), and the answer registers one buffer later spread the plane's registers over 0.259 ns (T-41).

South links. They closed with the budgets by group (specification, Port budgets) and the top's link ECO, which sizes up the top's cells on a link within 0.05 ns of its group's budget. No cut was needed, and no pointer stage, so the ordering models were not run again.

The top's ECO now also sizes up the top's cells on flat setup paths under the 0.15 ns margin and the drivers of plane pins over the planes' slew limit, and its delay cells at a plane pin start at a drive-2 buffer: a drive-1 buffer on plane 2's ``scan_in[1]`` had left a slew of 0.74 ns at sign-off against the planes' views' 0.63 ns.

On T-48 the top's own sign-off timing read +0.132 ns at plane 0's ``ac_ready``, which reaches the plane through a drive-1 input buffer and a hold cell, and flat timing read +0.017 to +0.041 ns on the north ready and valid inputs into plane 0. The ECO now takes a flat path that enters a plane at that plane pin, which the top's own timing sees through the plane's view, and on T-49 it sized those input buffers up to drive 4. T-50 corrects the share of the top's spare groups, which had given the east north rows none and made 14 groups.

What stayed open on T-50
------------------------

- Flat setup: -0.109 ns from plane 0's scan chain end to ``scan_out[6]`` in the functional mode, against the 0.15 ns bound. The chain ends on ``u_cache.bank_wdata[0][6]``, whose output forks to bank 0's ``A_DIN[6]`` and to the plane's ``scan_out[2]``. The plane's hold repair, working on the bank inputs' hold, turned the buffer ahead of that fork into a delay cell of 0.73 ns at the slow corner, which the scan output does not need: its own hold slack is +0.876 ns at the fast corner. The top takes a further 0.92 ns from the plane pin through the clamp to the port, 1.36 mm away. The flat check counts the outside budget from the mean arrival of all registers, which the planes' registers set, while the top's own sign-off counts it from the top's registers, about 0.24 ns later, so the top's sign-off reads +0.363 ns on the same path. The next worst flat path is +0.212 ns.
- Clock skew: the planes' registers spread over 0.248 ns against 0.20 ns, pairs across the plane edge reach 0.267 ns and top pairs 0.308 ns against 0.22 ns, after the three trees above.
- The top's spare groups in the south channel and the north rows each serve a strip over 2 mm long (specification, Spare cells).

The figures of T-50 and its sign-off come from the first clean run of record, in ``runs/s26_s27_release_2_0.rst``.

After the first run of record (P-33 to T-61)
--------------------------------------------

P-33 keeps the size of the buffers and inverters between the chains' last registers and the scan outputs through the plane's hold repair (``runs/p33_scan_output_keep.patch`` against 76b9416, a change to the plane's clock tree stage alone). Its placement equals P-32's. Hold repair then put its delay on the bank's branch, and the scan output's path lost the delay cell: ``scan_out`` is no longer among the worst flat paths. The top rebuilt on P-33's timing views (T-51), whose clock tree stage then built a tree 0.45 ns longer (the planes' clock pins at 2.58 ns against 2.24 ns on T-50, the top's registers' mean at 5.40 ns against 4.89 ns), with the same placement rules and settings. The derate on the longer tree moved the flat misses elsewhere:

::

    FAIL setup/func/slow: WNS 0.000 ns, TNS 0.000 ns, worst slack 0.088 ns, bound 0.150 ns
    FAIL hold/shift/fast: worst slack 0.026 ns, TNS 0.000 ns, bound 0.050 ns
    FAIL top/slow: 339617 pairs of top registers joined by a path, worst -0.403 ns (capture less launch)
    FAIL plane/u_plane0/slow: 2380 registers from 4.869 to 5.126 ns, spread 0.258 ns against 0.200 ns

The setup miss is the north ready input ``pb1_tx_ready`` into plane 1's cache (``u_cache.reserved[7]``), whose input budget starts 5.267 ns into the tree at the late derate, and the hold miss ``pb2_flush`` in the shift mode. The change is sound in the plane, and it is kept. What the longer tree showed led to the runs below, each on P-33's placement.

======= ============================================================== ==================================================================
Run     Change                                                         Result
======= ============================================================== ==================================================================
T-52    the top's ECO may size up buffers that hold repair added, with flat setup +0.131 ns (``dqo_ready`` into the output list), shift
        each trial keeping the pin's hold above its floor              hold +0.026 ns
T-53    each plane's clock pin moved at the tree stage where it came   no pin moved: on the placement's estimate every pin led by more
        later than the top registers' mean less the view's insertion   than the insertion, 2.67 ns where the routed layout gave 2.43 ns
T-54    the same at global routing, on the global routes' estimate     no pin moved; results as T-52
P-34,   clock wires estimated at the routed clock layers' resistance,  plane spread 0.161 ns (from 0.258), plane-top pairs +0.191,
T-55    1.14 ohm per um where the platform's estimate takes 2.49       -0.192, -0.215, +0.249 ns, top pairs +0.236 ns; flat setup
                                                                       +0.008 ns on the plane's fill pointer with the kit's libs.ref
                                                                       views, +0.163 ns with the views the flows and sign-off read
T-56    the planes' pins balanced against a mean register insertion    stopped: no tree point within 300 um before the target; the
        that the plane's view would state                              pins' estimate at the tree stage lay up to 0.07 ns before the
                                                                       routed arrival, so the approach was dropped
T-57    clock gates whose registers come more than 0.06 ns late on     3 of 26 gates moved, top pairs +0.225 ns
        average clocked from an earlier tree point
T-58    the checks and the top's ECO lists read the views that the     flat setup +0.163 ns and every hold but shift +0.049 ns pass
        flows and sign-off read (revision 0.1.3, not libs.ref's 0.1.4)
T-59    the top's ECO aims hold at 0.09 ns, as its routing took up to  flat timing passes (hold +0.085 ns); skew fails on the top pair
        0.03 ns off the routed layout's list                           +0.225 ns and plane 3's pairs +0.246 ns
T-60    gate tolerance 0.04 ns                                         no further gate moved; results as T-59, not kept
T-61    T-59's settings in the clean run of d117e3a                    as T-59 (S-28, S-29)
======= ============================================================== ==================================================================

The figures are those of the project's checks on each build; the flows' own figures of T-52 to T-60 were not kept, since each run was built over the last. The library revision is the largest single finding: the kit's libs.ref and the flow's copy of it differ in revision (0.1.4 and 0.1.3), the flows and the sign-off command read 0.1.3, and the project's checks had read 0.1.4, which reads the plane's deepest paths about 0.15 ns slower. The checks now read what sign-off reads, and the README lists the difference as a weakness with the flat figures on 0.1.4.

What stays open on T-61 is the clock skew check's top pair (+0.225 ns, a free sequencer register 0.10 ns before the mean to a gated crossbar register 0.13 ns after it) and plane 3's pairs (+0.246 ns, the plane's registers 0.10 ns after the top's). Plane 3's clock pin arrives up to 0.07 ns later on the routed layout than the tree stage estimates, so a balance of the planes' pins belongs on the routed layout, as a step of the top's ECO, which was not made.
