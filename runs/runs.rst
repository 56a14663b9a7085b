Runs
====

Each row is one layout run of a level. Setup slack (WNS, TNS) is at the slow corner and hold at the fast corner, both as the flow reports them at the stage reached. Overflow is the global router's count of gcells over the adjusted capacity after repair, and the DRC count is the detailed router's. Area is the standard-cell area at the stage reached.

====== ========== ======== =========== ============ ========== ============== ========== ============= =============================
Run    Level      Commit   Stage       WNS ns       TNS ns     Hold ns        Overflow   Router DRC    Cell area um2
====== ========== ======== =========== ============ ========== ============== ========== ============= =============================
P-01   nif_plane  (work)   final       0 (+0.70)    0          +0.091         647        0             REMAP_ENTRIES 64, see record
P-02   nif_plane  4ea10f3  final       0 (+0.249)   0          +0.099         366        0             301,477 (place 281,519)
T-01   nif_top    (work)   place       -0.314       n/a        n/a            n/a        n/a           stand-in planes
T-02   nif_top    4ea10f3  final       0 (+0.807)   0          -0.055         490        0             331,311 (place 302,491)
P-03   nif_plane  (work)   final       0 (+0.249)   0          +0.099         366        0             301,493
T-03   nif_top    (work)   final       0 (+0.248)   0          +0.090         513        0             329,998 (place 299,498)
T-04   nif_top    (work)   final       0 (+0.092)   0          +0.093         437        0             342,617 (place 306,559)
T-05   nif_top    (work)   final       0 (+0.084)   0          +0.086         445        0             347,209 (place 306,559)
T-06   nif_top    9faa30a  final       0 (+0.606)   0          +0.086         1,014      0             345,709
S-01   nif_plane  (work)   sign-off    0 (+0.079)   0          +0.042         366        0             301,493 (PASS)
S-02   nif_top    (work)   sign-off    0 (+0.031)   0          +0.075         445        0             347,209 (FAIL: ir, levels)
S-03   nif_plane  9faa30a  sign-off    0 (+0.079)   0          +0.042         366        0             301,493 (PASS)
S-04   nif_top    a5c3107  sign-off    0 (+0.517)   0          +0.072         1,014      0             345,709 (PASS)
P-04   nif_plane  02ddb44  final       0 (+0.942)   0          +0.090         118        0             296,560
T-07   nif_top    02ddb44  final       0 (+0.396)   0          +0.090         0          0             350,729
S-05   nif_plane  02ddb44  sign-off    0 (+0.613)   0          +0.077         118        0             296,560 (PASS)
S-06   nif_top    02ddb44  sign-off    0 (+0.208)   0          +0.099         0          0             350,729 (PASS)
S-07   nif_plane  479b1b5  sign-off    0 (+0.613)   0          +0.077         118        0             296,560 (PASS)
S-08   nif_top    479b1b5  sign-off    0 (+0.208)   0          +0.099         0          0             350,729 (PASS)
P-05   nif_plane  bdb6745  ECO final   0 (+0.914)   0          +0.090         n/a        0             301,562 (ECO 1 on P-04)
T-08   nif_top    bdb6745  ECO final   0 (+0.396)   0          +0.090         0          0             350,729 (T-07, P-05 inside)
S-09   nif_plane  bdb6745  sign-off    0 (+0.613)   0          +0.077         n/a        0             301,562 (PASS)
S-10   nif_top    bdb6745  sign-off    0 (+0.208)   0          +0.099         0          0             350,729 (PASS)
P-06   nif_plane  (work)   cts         0 (+0.12)    0          +0.070         n/a        n/a           298,815 (first gated plane)
P-10   nif_plane  (work)   final       0 (+0.544)   0          +0.048         318        0             281,696
P-11   nif_plane  (work)   final       0 (+0.708)   0          +0.075         349        0             279,995
P-14   nif_plane  32c53fe  final       0 (+0.796)   0          +0.059         141        0             283,402
P-18   nif_plane  (work)   final       0 (+0.294)   0          +0.069         476        0             277,385 (kit's slew limit)
P-19   nif_plane  (work)   final       0 (+0.248)   0          +0.068         n/a        0             296,981 (4.5 ns links)
T-09   nif_top    (work)   final       0 (+0.312)   0          +0.055         n/a        0             329,865
T-13   nif_top    (work)   final       0 (+0.402)   0          +0.036         1          0             314,885
T-15   nif_top    32c53fe  final       0 (+0.504)   0          +0.031         1          0             316,981
T-18   nif_top    (work)   final       -0.078       -0.078     +0.021         0          0             302,020 (kit's slew limit)
S-11   nif_plane  d2395c8  sign-off    0 (+0.613)   0          +0.059         141        0             283,402 (FAIL: gatesim; open: goals)
S-12   nif_top    d2395c8  sign-off    0 (+0.243)   0          +0.056         1          0             316,981 (FAIL: levels; open: goals)
T-20   nif_top    dd24077  final       0 (+0.597)   0          +0.059         0          0             317,037
S-13   nif_plane  dd24077  sign-off    0 (+0.613)   0          +0.059         141        0             283,402 (OPEN: goals)
S-14   nif_top    dd24077  sign-off    0 (+0.428)   0          +0.078         0          0             317,037 (FAIL: stale pending row; open: goals, levels)
T-21   nif_top    b1e7dfe  final       0 (+0.504)   0          +0.099         0          0             319,521 (hold and link ECO)
S-15   nif_top    c132955  sign-off    0 (+0.323)   0          +0.094         0          0             319,521 (FAIL: record; open: goals, levels)
S-16   nif_plane  b1e7dfe  sign-off    0 (+0.613)   0          +0.059         141        0             283,402 (OPEN: goals)
S-17   nif_top    b1e7dfe  sign-off    0 (+0.323)   0          +0.094         0          0             319,521 (OPEN: goals, levels)
P-20   nif_plane  db3eaf7  final       0 (+0.809)   0          +0.071         288        0             282,932 (gated branch round the banks)
T-22   nif_top    (work)   ECO         n/a          n/a        n/a            118        2,854         T-21's flow on P-20
T-23   nif_top    (work)   ECO         n/a          n/a        n/a            118        2,437         T-22, port delay cells ahead of the port buffers
T-24   nif_top    (work)   ECO         n/a          n/a        n/a            118        2,493         T-22, all nets globally routed anew in the ECO
T-25   nif_top    (work)   ECO         n/a          n/a        n/a            1,042      16,897        T-22, all signal wires routed anew (stopped)
T-26   nif_top    (work)   ECO         n/a          n/a        n/a            71         1,041         north fence of the repair cells
T-27   nif_top    (work)   final       0 (+0.147)   0          +0.105         0          0             323,210 (T-26, north hold margin 0.12)
T-28   nif_top    (work)   ECO         n/a          n/a        n/a            27         651           T-27 at a north hold margin of 0.08
T-29   nif_top    51805f4  final       0 (+0.524)   0          +0.093         35         0             321,922 (T-27, ready and busy unpadded)
S-18   nif_plane  51805f4  sign-off    0 (+0.692)   0          +0.063         n/a        0             282,932 (OPEN: goals)
S-19   nif_top    51805f4  sign-off    0 (+0.618)   0          +0.076         35         0             321,922 (FAIL: clocks; open: goals, levels)
T-30   nif_top    (work)   grt         n/a          n/a        n/a            GRT-0232   n/a           T-29, delay cells ahead of every ungated branch
T-31   nif_top    db3eaf7  final       0 (+0.399)   0          +0.106         0          0             323,792 (T-29, late registers moved)
S-20   nif_plane  db3eaf7  sign-off    0 (+0.692)   0          +0.063         288        0             282,932 (OPEN: goals)
S-21   nif_top    db3eaf7  sign-off    0 (+0.471)   0          +0.077         0          0             323,792 (OPEN: goals, levels)
P-21   nif_plane  ae30c78  ECO final   0 (+0.776)   0          +0.071         2          0             282,932 (ECO 2 on P-20, 17 spares)
T-32   nif_top    ae30c78  ECO final   0 (+0.398)   0          +0.106         26         0             323,792 (ECO 2 on T-31, 9 spares)
S-22   nif_plane  ae30c78  sign-off    0 (+0.692)   0          +0.063         288        0             282,932 (OPEN: goals)
S-23   nif_top    ae30c78  sign-off    0 (+0.471)   0          +0.077         0          0             323,792 (OPEN: goals, levels)
S-24   nif_plane  ae30c78  sign-off    0 (+0.587)   0          +0.063         2          0             282,932 (PASS)
S-25   nif_top    ae30c78  sign-off    0 (+0.471)   0          +0.077         26         0             323,792 (PASS)
P-22   nif_plane  (work)   final       0 (+0.106)   0          +0.074         2,485      0             293,481 (trial at 6.666 ns)
T-33   nif_top    (work)   grt         n/a          n/a        n/a            GRT-0232   n/a           trial, eight north rows (337)
T-34   nif_top    (work)   final       -0.239       -0.380     +0.096         0          0             326,681 (trial, nine north rows)
P-24   nif_plane  (work)   final       0 (+0.236)   0          +0.037         998        0             291,425 (banks 0.25 ns ahead)
T-35   nif_top    (work)   grt         n/a          n/a        n/a            GRT-0232   n/a           nine north rows (698)
P-25   nif_plane  (work)   final       0 (+0.491)   0          +0.095         692        0             290,763
T-36   nif_top    (work)   final       0 (+0.021)   0          +0.113         14         0             328,689 (11 north rows)
P-26   nif_plane  (work)   final       0 (+0.332)   0          +0.086         1,108      0             296,794 (spares of 23)
T-37   nif_top    (work)   final       -0.138       -1.379     +0.097         0          0             330,341 (tree without skew)
T-38   nif_top    (work)   final       -0.377       -5.833     +0.105         0          0             341,207 (tree skew 0.15 ns)
P-27   nif_plane  (work)   final       0 (+0.254)   0          +0.090         820        0             296,007 (access gate early)
T-39   nif_top    (work)   final       -0.419       -6.026     +0.090         0          0             336,105
P-28   nif_plane  (work)   final       0 (+0.512)   0          +0.094         446        0             292,352 (synthesis aim 0.9)
T-40   nif_top    (work)   final       0 (+0.088)   0          +0.088         0          0             336,624
T-41   nif_top    (work)   final       0 (+0.168)   0          +0.095         0          0             338,242 (input buffers kept)
P-29   nif_plane  (work)   final       0 (+0.467)   0          +0.096         431        0             292,418
T-42   nif_top    (work)   final       -0.068       -0.095     +0.055         3          0             330,874 (top aim 0.8)
P-30   nif_plane  (work)   final       0 (+0.381)   0          +0.096         351        0             296,076 (sign-off capacitance)
T-43   nif_top    (work)   final       -0.518       -23.651    +0.096         0          0             337,569 (sign-off capacitance)
T-44   nif_top    (work)   final       0 (+0.260)   0          +0.097         0          0             335,112 (isolation over two cycles)
T-45   nif_top    (work)   final       0 (+0.260)   0          +0.097         0          0             335,132 (ECO on setup and slew)
P-32   nif_plane  (work)   final       0 (+0.434)   0          +0.079         276        0             296,344 (banks' own buffers)
T-47   nif_top    (work)   final       -0.013       -0.013     +0.090         0          0             335,038
T-48   nif_top    (work)   final       -0.013       -0.013     +0.090         0          0             335,045 (ECO's drive-2 cells at plane pins)
T-49   nif_top    (work)   final       0 (+0.171)   0          +0.090         0          0             (ECO on paths into the planes)
T-50   nif_top    (work)   final       0 (+0.115)   0          +0.093         0          0             (spare shares by largest remainder)
S-26   nif_plane  76b9416  sign-off    0 (+0.468)   0          +0.076         276        0             296,344 (PASS)
S-27   nif_top    76b9416  sign-off    0 (+0.363)   0          +0.093         0          0             335,287 (PASS)
P-33   nif_plane  (work)   final       0 (+0.442)   0          +0.080         280        0             295,286 (scan outputs' paths kept in hold repair)
T-51   nif_top    (work)   final       0 (+0.099)   0          +0.077         0          0             335,686 (on P-33)
P-34   nif_plane  d117e3a  final       0 (+0.163)   0          +0.093         369        0             295,891 (clock wires at the routed layers' resistance)
T-61   nif_top    d117e3a  final       0 (+0.371)   0          +0.083         0          0             334,309 (late clock gates moved, ECO hold 0.09)
S-28   nif_plane  d117e3a  sign-off    0 (+0.232)   0          +0.089         369        0             295,891 (PASS)
S-29   nif_top    d117e3a  sign-off    0 (+0.440)   0          +0.063         0          0             334,309 (PASS)
P-35   nif_plane  (work)   final       0 (+0.176)   0          +0.093         n/a        0             296,487 (array busy)
T-62   nif_top    (work)   final       0 (+0.255)   0          +0.083         0          0             329,549 (AXI clock gate, divider in the tree)
T-63   nif_top    (work)   eco         n/a          n/a        n/a            0          n/a           stopped (gate renamed under the ECO)
T-64   nif_top    (work)   final       0 (+0.098)   0          +0.078         0          0             331,729 (divider clocked with the gate)
T-65   nif_top    (work)   final       0 (+0.100)   0          +0.085         0          0             326,325 (flat setup -0.053)
P-36   nif_plane  (work)   grt         n/a          n/a        n/a            failed     n/a           (streaming, banks 80 um apart)
P-37   nif_plane  (work)   final       0 (+0.283)   0          +0.090         n/a        0             303,242 (banks 96 um apart)
T-66   nif_top    (work)   final       0 (+0.118)   0          +0.071         0          0             338,957 (on P-37)
P-38   nif_plane  (work)   final       0 (+0.119)   0          +0.074         n/a        0             302,243 (late plane registers moved, dropped)
T-67   nif_top    (work)   final       0 (+0.122)   0          +0.084         0          0             328,620 (on P-38)
P-39   nif_plane  421fc5b  final       0 (+0.283)   0          +0.090         1582       0             303,242 (as P-37)
T-68   nif_top    421fc5b  final       0 (+0.118)   0          +0.071         0          0             338,957 (as T-66)
S-30   nif_plane  421fc5b  sign-off    0 (+0.299)   0          +0.093         1582       0             303,242 (PASS)
S-31   nif_top    421fc5b  sign-off    0 (+0.181)   0          +0.091         0          0             338,957 (PASS)
P-40   nif_plane  9f664d1  final       0 (+0.225)   0          +0.088         503        0             298,443 (mended RTL, 2.0.1's flow)
T-69   nif_top    9f664d1  final       -0.487       -0.580     +0.092         0          0             360,177 (on P-40)
P-41   nif_plane  (work)   final       0 (+0.309)   0          +0.049         503        0             n/a (skew trim, three passes)
P-42   nif_plane  ebb9d49  final       0 (+0.312)   0          +0.047         503        0             298,405 (skew trim, eight passes)
T-70   nif_top    (work)   final       0 (+0.087)   0          +0.085         0          0             n/a (top skew trim, on P-42)
T-71   nif_top    (work)   final       0 (+0.114)   0          +0.090         0          0             332,304 (far points for plane pins)
P-43   nif_plane  d97934c  final       0 (+0.404)   0          +0.054         503        0             298,456 (no point across a macro)
T-72   nif_top    d97934c  final       0 (+0.124)   0          +0.091         0          0             335,111 (on P-43)
T-73   nif_top    4d65ea4  final       0 (+0.146)   0          +0.091         0          0             335,111 (plane pins' gate areas)
P-44   nif_plane  617c557  final       0 (+0.404)   0          +0.054         503        0             298,456 (as P-43)
T-74   nif_top    617c557  final       0 (+0.227)   0          +0.091         0          0             335,114 (ECO with VDD_PL off)
S-32   nif_plane  617c557  sign-off    0 (+0.401)   0          +0.075         503        0             298,456 (PASS)
S-33   nif_top    617c557  sign-off    0 (+0.256)   0          +0.090         0          0             335,114 (PASS)
P-45   nif_plane  0ced835  final       0 (+0.089)   0          +0.044         752        0             301,871 (handoff term, both kinds)
T-75   nif_top    0ced835  final       0 (+0.070)   0          +0.049         0          0             329,874 (on P-45; trim kept pass 0)
P-46   nif_plane  a97f795  final       0 (+0.265)   0          +0.050         1,449      0             298,452 (handoff term, data ins)
T-76   nif_top    a97f795  final       0 (+0.215)   0          +0.060         0          0             327,109 (top pairs +0.315 ns)
P-47   nif_plane  (work)   final       0 (+0.290)   0          +0.065         1,449      0             298,485 (trim with load delay)
T-77   nif_top    (work)   final       0 (+0.315)   0          +0.073         0          0             328,845 (on P-47; crossings +0.264 ns)
T-78   nif_top    5c23dbe  final       0 (+0.217)   0          +0.091         0          0             328,421 (no wire term, 300 um)
P-48   nif_plane  d171ae4  final       0 (+0.290)   0          +0.065         1,449      0             298,485 (as P-47)
T-79   nif_top    d171ae4  final       0 (+0.217)   0          +0.091         0          0             328,421 (as T-78)
S-34   nif_plane  d171ae4  sign-off    0 (+0.345)   0          +0.064         1,449      0             298,485 (PASS)
S-35   nif_top    d171ae4  sign-off    0 (+0.238)   0          +0.089         0          0             328,421 (PASS)
P-49   nif_plane  01da0da  final       0 (+0.290)   0          +0.065         1,449      0             298,485 (as P-48)
T-80   nif_top    01da0da  final       0 (+0.260)   0          +0.074         0          0             324,331 (TopMetal2 straps 4.8 um)
S-36   nif_plane  01da0da  sign-off    0 (+0.345)   0          +0.064         1,449      0             298,485 (PASS)
S-37   nif_top    01da0da  sign-off    0 (+0.295)   0          +0.090         0          0             324,331 (PASS)
P-50   nif_plane  (work)   final       -0.130       -0.261     +0.055         1,035      0             299,302 (handoff after the last word)
T-81   nif_top    (work)   final       -0.069       -0.097     +0.076         0          0             327,309 (on P-50)
P-51   nif_plane  9676a2f  final       0 (+0.150)   0          +0.056         1,000      0             297,179 (gates moved to their registers)
T-82   nif_top    9676a2f  final       0 (+0.230)   0          +0.074         0          0             323,301 (on P-51)
S-38   nif_plane  9676a2f  sign-off    0 (+0.222)   0          +0.060         1,000      0             297,179 (PASS)
S-39   nif_top    9676a2f  sign-off    0 (+0.244)   0          +0.089         0          0             323,301 (PASS)
====== ========== ======== =========== ============ ========== ============== ========== ============= =============================

The worst setup slack is given in parentheses where WNS is 0. The S rows are whole runs of the sign-off command, S-01 and S-03 on P-03, S-02 on T-05, S-04 on T-06, and S-05 and S-06 on P-04 and T-07, with the command's own worst slack over all corners and its verdict after the area. S-07 and S-08 come from a second clean ``make signoff`` (record ``s07_s08_clean_signoff.rst``), whose layouts equal P-04 and T-07 byte for byte. P-04, T-07, S-05 and S-06 come from one ``make signoff`` on a fresh clone with an empty build folder (record ``s05_s06_clean_signoff.rst``), where the release runs R-01 and R-02 also ran. P-01 and T-01 ran on files that were not yet committed and are kept for their findings only. The final hold of T-02 was timed without wires (see T-03), and the figures of T-03 come from its final stage run again with the SPEF read back. The strip and grid in the top flow's README are those of T-06, which T-07 keeps. The top's extra-rule DRC runs E-01 to E-04 and the strict antenna reading A-01, all on T-07, are recorded in ``e01_a01_decks.rst``. P-05, T-08, S-09 and S-10 are release 1.1 (record ``s09_s10_release_1_1.rst``): P-05 is the plane's ECO on P-04, routed incrementally, so it has no global-route overflow of its own, and T-08 is T-07's database unchanged, with the GDS and timing views of P-05. The release runs R-05 and R-06 and the strict antenna reading A-02 ran on the same layouts. P-06 to P-19 and T-09 to T-20 are the closure of release 1.2 (record ``p06_t19_release_1_2_closure.rst``); the table keeps the runs that decided something. S-11 and S-12 are the first clean run, on P-14 and T-15, whose plane failed its gate-level runs; P-14 and T-20 are the layouts that ship, rebuilt byte for byte in the clean run of S-13 and S-14 (record ``s13_s14_release_1_2.rst``), where the release runs R-07 and R-08, the top's extra-rule DRC E-05 and the strict antenna reading A-03 also ran. E-06 is the extra-rule DRC again, on a rebuild from 981defa with the same DEFs. T-21 is T-20 with the top's hold and link ECO (release 1.2.1): S-15 is a sign-off of its first build, whose record check failed only on the new wire length, and S-16 and S-17 are the clean run of b1e7dfe, which rebuilt P-14 byte for byte (record ``s16_s17_release_1_2_1.rst``), where the release runs R-09 and R-10, the top's extra-rule DRC E-07 and the strict antenna reading A-04 also ran. P-20 is a plane whose gated registers across a bank from their gate take a branch round the banks (``p20_clock_branch.patch`` against ff9a6ed), and T-22 and T-23 the top on it, whose ECO routing did not converge, so P-20 is not in release 1.2.1. T-24 to T-30 are the work on the top over P-20 that led to release 1.2.2 (record ``s20_s21_release_1_2_2.rst``): T-24 and T-25 changed the ECO's routing alone, T-26 fenced the north rows' repair cells, T-27 to T-29 added the north ports' hold margin, and T-30 set the ungated top registers late. S-18 and S-19 are a clean run of 51805f4, which rebuilt P-20 and T-29 and whose top failed sign-off's port skew. P-20 and T-31 ship in release 1.2.2, built in the clean run of db3eaf7 with its sign-off runs S-20 and S-21, where the release runs R-11 and R-12, the top's extra-rule DRC E-08 and the strict antenna reading A-05 also ran. P-21 and T-32 are release 1.3: ECO 2 made on the spare cells of P-20 and T-31 in the metal layers alone (record ``s24_s25_release_1_3.rst``). Their overflow is that of the ECO's incremental global route of the changed nets, all with free tracks. They come from the clean run of ae30c78, which rebuilt P-20 and T-31 byte for byte and signed them off again with release 1.2.2's configurations (S-22 and S-23), and signed off P-21 and T-32 with release 1.3's (S-24 and S-25). The release runs R-13 and R-14, the top's extra-rule DRC E-09 and the strict antenna reading A-06 ran on the same layouts.

P-35 to P-39 and T-62 to T-68 are the layouts of release 2.0.1 (record ``s30_s31_release_2_0_1.rst``); P-39 and T-68 ship in it, built by the clean run of 421fc5b.

P-40 to P-44 and T-69 to T-74 are the layouts of release 2.0.2 (record ``s32_s33_release_2_0_2.rst``); P-44 and T-74 ship in it, built by the clean run of 617c557, which rebuilt P-43 with the same final figures. P-40's overflow is that of every plane of the release, whose stages up to detailed routing did not change. The plane runs' overflow is the global router's count over the adjusted capacity, all with free tracks. A clean run of 4d65ea4 built P-43 and T-73 and signed both off, and its flat timing failed by 0.009 ns with VDD_PL off, which the ECO change of 617c557 mends (record).

P-45 to P-48 and T-75 to T-79 are the layouts of release 2.0.3 (record ``s34_s35_release_2_0_3.rst``); P-48 and T-79 ship in it, built by the clean run of d171ae4, whose GDS of both levels equals P-47's and T-78's byte for byte. Two clean runs came before it: one of 5c23dbe, which failed only the sign-off's die area goals, still set to the outline of release 2.0.2, and one of fc6b87e, which passed but whose top mutants check let through a mutant of plane 3 that the extra bench of 0466846 catches; its GDS equals the record's byte for byte, and the strict antenna reading A-11 ran on it. The release runs R-23 and R-24 and the top's extra-rule DRC E-14 ran on the build of record.

P-49 and T-80 are the layouts of release 2.0.4 (record ``s36_s37_release_2_0_4.rst``), built by the clean run of 01da0da with its sign-off runs S-36 and S-37, where the release runs R-25 and R-26, the top's extra-rule DRC E-15 and the strict antenna reading A-12 also ran. P-49's GDS equals P-48's byte for byte; T-80 is the top with TopMetal2 straps 4.8 um wide and 3.2 um apart, and the work tree's build of the same commit gave the same GDS of both levels.

P-50, T-81, P-51 and T-82 are the layouts of release 2.0.5 (record ``s38_s39_release_2_0_5.rst``). P-50 and T-81 are the work tree's first layout of the mended RTL (672e7c8), whose plane missed a clock gate's enable check by 0.130 ns, since placement had put the drain queue's gates south of the banks and their registers north of them. P-51 and T-82 ship in release 2.0.5, built by the clean run of 9676a2f with its sign-off runs S-38 and S-39, where the release runs R-27 and R-28, the top's extra-rule DRC E-16 and the strict antenna reading A-13 also ran; the work tree's build of 8ad614d, whose layout scripts and netlists are the same, gave the same GDS of both levels byte for byte.

P-22 to P-32 and T-33 to T-50 are the trial and closure of release 2.0 at 6.666 ns (records ``t34_release_2_0_trial.rst`` and ``p32_t50_release_2_0_closure.rst``). P-23 is the plane inside T-34 (trial record), and P-31 and T-46 were stopped (closure record). P-32 and T-50 ship in release 2.0, built in the clean run of 76b9416 with its sign-off runs S-26 and S-27 (record ``s26_s27_release_2_0.rst``), where the release runs R-15 and R-16, the top's extra-rule DRC E-10 and the strict antenna reading A-07 also ran. P-33 and T-51 came after that run: P-33 kept the size of the cells on the plane's scan output paths through hold repair (``p33_scan_output_keep.patch`` against 76b9416), and T-51 is the top rebuilt on its views. T-52 to T-60 are the top's runs that followed, built each over the last, with only their checks' figures kept (closure record, After the first run of record). P-34 and T-61 ship in release 2.0, built in the clean run of d117e3a with its sign-off runs S-28 and S-29 (record ``s28_s29_release_2_0.rst``), where the release runs R-17 and R-18, the top's extra-rule DRC E-11 and the strict antenna reading A-08 also ran. P-34 equals the work tree's last plane build byte for byte; T-61 differs from T-59 in one cell's drive.
