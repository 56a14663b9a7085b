S-16 and S-17: hold and link ECO of the top (release 1.2.1)
===========================================================

Release 1.2 left three of the flat timing check's items open: hold at the fast corner (-0.005 ns in the functional mode, +0.039 ns with the planes off, +0.011 ns in shift, against the bound of +0.05 ns) and the plane's south links (up to 3.837 ns in and 3.607 ns out against the 3.6 ns budget). Each level's own sign-off passed, so the cause lay in what the top alone does not see.

Cause
-----

The failing hold paths were the top's ports and the plane links. The top alone times its ports from a top register near its own mean clock arrival, and flat timing from a plane register near the block's mean, which shares less of the tree with the launching register. For ``pb2_flush`` the top alone credits 0.155 ns of common path and flat timing 0.027 ns:

::

    top alone   -0.155    1.829   clock reconvergence pessimism (reference u_cmd_queue.entry_q[55])    0.180   slack (MET)
    flat        -0.027    1.917   clock reconvergence pessimism (reference u_plane0/u_cache.queue_word[87]) -0.005  slack (VIOLATED)

Over the ports and links, flat timing read hold 0.03 to 0.19 ns lower than the top alone (``ca_data[8]`` 0.063 against 0.029 ns, ``pb2_rx_data[14]`` 0.089 against 0.031 ns, ``pb1_flush`` 0.167 against 0.000 ns). The long south links were driven by small repeaters that the top's repair had no reason to size, since the top times them against the planes' views, which pass: ``xw_data[0]`` of plane 3 left its register on ``sg13g2_sdfrbpq_1`` into a ``sg13g2_buf_1`` with a 0.29 ns edge, and ``cmd_op[2]`` of plane 0 passed a ``sg13g2_buf_1`` with a 0.735 ns edge.

Fix
---

The top's flow gained an ECO stage between detailed routing and the final stage (specification, Layout repair). It extracts the routed top, times it flat with the planes' final netlists and parasitics, sizes up the top's cells on the 17 south links within 0.05 ns of their budget (28 cells), puts a delay cell ahead of each of the 307 loads whose flat hold is under 0.07 ns (291 ``sg13g2_buf_1``, 16 ``sg13g2_dlygate4sd1_1``), and routes the 667 changed nets again with no router or antenna violation. The plane is unchanged.

Run
---

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of b1e7dfe with an empty build folder (about 50 minutes). It rebuilt the plane P-14 byte for byte (DEF 6b1e7926) and the top as T-21 (DEF 99a31fe6). The clone stood where the sign-off command found no copy of the specification's lock, so its lock check did not run (``N/A lock``); the release runs below ran it. A first clean run of ff9a6ed stopped before sign-off, because the cell count by kind did not know the ECO's cells (fixed in b1e7dfe).

::

    SIGNOFF OPEN nif_plane (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN nif_top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, faults, record
            fail cell_area_um2: 3.1952e+05 (at most 3.1565e+05) [open: 319,521 um2, 8.9% below release 1.1, ...]

The flat timing check passed all 32 items:

::

    PASS hold/func/fast: worst slack 0.076 ns, TNS 0.000 ns, bound 0.050 ns
    PASS hold/pl_off/fast: worst slack 0.078 ns, TNS 0.000 ns, bound 0.050 ns
    PASS hold/shift/fast: worst slack 0.072 ns, TNS 0.000 ns, bound 0.050 ns
    PASS links/func/slow/u_plane0/input: longest input link 3.469 ns (xw_data[41]), budget 3.60 ns
    PASS links/func/slow/u_plane0/output: longest output link 3.491 ns (xw_ready), budget 3.60 ns
    PASS links/func/slow/u_plane3/input: longest input link 3.418 ns (xw_data[15]), budget 3.60 ns
    PASS links/func/slow/u_plane3/output: longest output link 3.459 ns (xw_ready), budget 3.60 ns
    PASS setup/func/slow: WNS 0.000 ns, TNS 0.000 ns, worst slack 0.412 ns, bound 0.150 ns

The netlist simulations and the clamp, UPF, IR total and floorplan checks pass. The clock skew check fails on the same items as in S-13 and S-14, since the trees did not change (plane spread 0.348 ns at the slow corner, plane-top pairs up to +0.345 ns, the AXI divider's -1.225 ns).

Before and after
----------------

=================================== ============================= =============================
Figure                              Release 1.2 (S-13, S-14)      Release 1.2.1 (S-16, S-17)
=================================== ============================= =============================
top cell area                       317,037 um2                   319,521 um2 (+2,484)
top placed cells                    17,836                        18,143
block placed cells                  80,164                        80,471
top power (its own share)           54.59 mW (18.13)              54.62 mW (18.16)
top setup, hold (sign-off)          +0.428, +0.078 ns             +0.323, +0.094 ns
flat setup (slow)                   +0.498 ns                     +0.412 ns
flat hold (fast): func, pl_off,     -0.005, +0.039, +0.011 ns     +0.076, +0.078, +0.072 ns
shift
longest south link in, out          3.837, 3.607 ns               3.469, 3.491 ns
top wire length                     2,139,211 um                  2,195,766 um
IR drop, both levels added          VSS 7.44, VDD_PL 5.69,        VSS 7.45, VDD_PL 5.69,
                                    VDD_AON 2.85 mV               VDD_AON 2.82 mV
=================================== ============================= =============================

The plane's figures are those of S-13. The top's worst setup path at sign-off is AXI to core (``u_axi_regs.u_axi_port.req_write_q`` into ``u_axi_regs.u_reg_file.rsp_rdata_q[5]``) at +0.323 ns against +0.428 ns before, above the +0.15 ns target. Why the ECO moved that path by 0.105 ns was not traced. The ECO's 2,484 um2 take the top's cell area further from its goal (DR-42).

Plane register spread (P-20, T-22, T-23)
----------------------------------------

The skew check's plane spread of 0.348 ns at the slow corner comes from one gated subtree. The 73 registers behind ``u_cache.u_gate_hold`` arrive 0.235 ns late at the slow corner and 0.136 ns at the fast one, against the mean of the others, and without them the plane spreads 0.140 ns. The gate stands in the bank channel with 9 of its registers, and the other 64 lie north of the upper bank. The subtree built over the whole gated net joined both sides, and the router took two of its nets round the bank's east end:

=========================== ========== ============
Net                         Span um    Routed um
=========================== ========== ============
``clknet_1_0_0__00200_``    155        1,250
``clknet_2_0_0__00200_``    168        971
=========================== ========== ============

These are the only two of the plane's 801 clock nets routed far past their span, and the placement estimates never showed them. Gated and ungated registers apart from this gate differ in mean by only 0.012 ns at the slow corner.

P-20 gives such registers a branch of their own round the banks' east end, through one ``sg13g2_buf_8`` at the taps in the gate's region and one in theirs, built before the gated subtrees and held while the rest of the tree is built (``p20_clock_branch.patch``). The plane alone then spreads 0.188 ns at the slow corner and 0.076 ns at the fast one, with setup +0.809 ns, hold +0.071 ns and 282,932 um2. Two other attempts were judged on the plane alone and dropped: a tree built on wire estimates from the extraction rules (0.230 ns) and the tree builder's skew bound of 0.12 ns (0.123 ns, for 4,540 um2 and 0.236 ns of setup).

The top on P-20 (T-22) listed 322 hold loads and 19 links for its ECO, and the ECO's detailed routing ended with 2,854 violations, shorts and spacing on Metal2 to Metal5 in the north rows at the west ends of the planes' pin spans (``more nets than tracks``), so the final stage's extraction stopped on 867 faults. With the delay cells of the output ports placed ahead of their port buffers, which leaves the nets at the die's edge routed (T-23), 2,437 violations remained, and with every delay cell placed at its driver the ECO's global routing stopped on congestion (``GRT-0232``). The cause lies before the ECO: T-22's global routes already overflowed 118 gcell edges by 183 tracks near (800, 980) um, at the west end of plane 0's north pins, where T-21's had none. The detailed router mended that in the drt stage, but the ECO's incremental routing starts from those global routes (``GRT-1276``, 374 tracks over). P-20 is therefore not in release 1.2.1, and the spread stays open at 0.348 ns.

Release runs and other checks
-----------------------------

The release runs R-09 and R-10 ran on the same build, from a place where the command found the specification's lock (``release_nif_plane_1_2_1.txt`` and ``release_nif_top_1_2_1.txt``):

::

    SIGNOFF FAIL nif_plane (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL nif_top (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults

A release run counts every open item as failed. The only ones are the cell area goals of ``tb/pending``, and the top's levels check fails because the plane's verdict does. The lock check passed in both.

The strict antenna reading of the top's merged GDS (A-04, 11 minutes) passed 515 items, with a highest ratio of 187.7 on a plane pin with the gate inside the plane and 147.4 with the gate at the top, against the rule's 200.

The top's DRC with the kit's extra rules (E-07, ``make signoff-drc-extra`` after the plane's whole sign-off on the same GDS) ended ``PASS drc 3 of 3 items passed, 1404 s``, with the planes as black boxes and density not checked (``drc_extra_nif_top_1_2_1.txt``).

What was not run: density rules at either level, and the power measure by group and unit (M-03 holds release 1.2's).
