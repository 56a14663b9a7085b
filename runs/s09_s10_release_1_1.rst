S-09 and S-10: release 1.1 from a clean make signoff
=====================================================

Release 1.1 adds FAIL_LIMIT and VERIFY_FAIL to each plane as an ECO (ECO 1, ``eco/``) on the routed layouts of release 1.0. Its sign-off of record is one ``make signoff PNR_THREADS=4 SIGNOFF_ARGS=--record`` on a fresh clone of commit bdb6745, with an empty build folder and HOME, started at 00:52:46 UTC and ended after 61 min 42 s. The run rebuilt release 1.0's layouts from committed files, byte for byte those of P-04 and T-07 (plane DEF MD5 6f8984ec, top b3d9fb92), applied the ECO to them and signed off the changed design at both levels:

========= ================ =============================================================
Run       Configuration    Verdict
========= ================ =============================================================
S-09      nif_plane-eco1   ``SIGNOFF PASS nif_plane-eco1: 30 passed; not applicable: rebuilt, levels, faults, record``
S-10      nif_top-eco1     ``SIGNOFF PASS nif_top-eco1: 31 passed; not applicable: rebuilt, faults, record``
========= ================ =============================================================

The check lines are in ``signoff_nif_plane_eco1.txt`` and ``signoff_nif_top_eco1.txt``. The ``--record`` flag wrote the first rows of both ECO configurations to ``signoff.csv``, so the record check had nothing to compare with in this run. The release runs R-05 and R-06 compare every figure with those rows. The run then passed ``make eco-checks``: the top's kept files against T-07, the netlist simulations, the project's checks and the hand-off views of release 1.1 under ``build/handoff/eco1``.

The layouts are P-05, the plane of ECO 1, and T-08, which is T-07's database with the GDS and timing views of P-05. A second build of the plane's ECO in the work tree gave the same final DEF (MD5 382036c6).

ECO
---

The plan compared the synthesized netlists of the frozen and the patched RTL with the equivalence checker. One register of release 1.0 changed (``u_regs.reg_rerr``), 51 are new and 21 outputs (``reg_rdata[19:0]`` and ``reg_rdata[30]``) take a new cone, which the plan feeds into their existing port buffers. The plan brought 157 gates from the new netlist and reused 29 nets of the routed layout, each proved equal by SAT (32 of 238 proof calls held), and the edited netlist was proved equal to the new one before the layout was touched.

============================ ======================================================================
Step                         Result
============================ ======================================================================
edit                         157 gates, 51 registers, 7 tie cells, 8 port buffers added; 1 gate
                             (``_23691_``) left without loads and removed
place                        new cells legalized with every start cell held; no start cell moved
scan                         the new registers joined their nearest chains, now 596, 597, 571 and
                             570 registers long
repair                       39 cells added on the new logic only, 14 of its buffers taken out
route                        145 nets' wires taken up, 433 nets routed; 0 router violations, 0
                             antenna violations
final                        fill; 259 cells added in all
============================ ======================================================================

The ``[frozen]`` figures of S-09 are cells added 259 (target at most 428), removed 1, resized 0, moved 0 and nets rerouted 678. Ports, pins, pin order, outline and placement passed, with the removed gate as the one exception. At the top, S-10's ``[frozen]`` passed on ports, netlist and clock tree, each with 0 changes against T-07's netlist. The command refuses a start DEF that equals the final one, so ``make check-eco-top`` judged the rest: every kept file of the top (database, DEF, netlist, SPEF, LEF, scan chains and power taps) equals T-07's, and ``check-eco-top-bad`` failed as it must on a copy with one cell moved.

Before and after
----------------

==================================== ================ ================ ================
Figure                               Release 1.0      Release 1.1      Run
==================================== ================ ================ ================
plane setup slack (sign-off)         +0.613 ns        +0.613 ns        S-07, S-09
plane hold slack (sign-off)          +0.077 ns        +0.077 ns        S-07, S-09
top setup slack (sign-off)           +0.208 ns        +0.208 ns        S-08, S-10
top hold slack (sign-off)            +0.099 ns        +0.099 ns        S-08, S-10
flat timing, setup slow / hold fast  +0.288 / +0.056  +0.287 / +0.060  checks
plane synthesized cells              14,070           14,357           S-07, S-09
plane registers                      2,283            2,334            S-07, S-09
plane placed cells                   18,981           19,239           S-07, S-09
plane cell area                      296,560 um2      301,562 um2      S-07, S-09
plane utilization                    51.16%           51.69%           S-07, S-09
plane wire length                    1,351,707 um     1,382,114 um     S-07, S-09
plane power (workload)               20.11 mW         20.46 mW         S-07, S-09
top power (workload)                 107.12 mW        108.51 mW        S-08, S-10
plane register spread, slow / fast   0.070 / 0.028 ns 0.110 / 0.049 ns checks
plane clock slew (sign-off)          53.2 ps          100.3 ps         S-07, S-09
plane insertion mean / max, slow     1.519 / 1.560 ns 1.522 / 1.600 ns checks
IR total VSS / VDD_PL / VDD_AON      13.89 / 11.04 /  14.01 / 11.21 /  checks
                                     3.59 mV          3.59 mV
plane coverage, lines / branches     100% / 99.41%    100% / 99.46%    S-07, S-09
plane mutants, all / control         30/30, 20/20     30/30, 20/20     S-07, S-09
top mutants, all / control           29/30, 20/20     29/30, 20/20     S-08, S-10
==================================== ================ ================ ================

The plane's worst setup path at sign-off is still one of release 1.0 (+0.613 ns). The flow's own timing of P-05 gave +0.914 ns as its worst setup slack, against +0.942 ns for P-04, after the repair had aimed the new logic at 0.9 ns past zero. The new registers hang on existing clock leaves, at most two to a leaf, which doubled the plane's worst clock slew and widened the spread of its register arrivals from 0.070 to 0.110 ns at the slow corner, against the specification's 0.2 ns. Each plane's scan chains grew by 51 registers.

Release runs
------------

On the same layouts and build folder, ``signoff run`` with ``--release`` gave ``SIGNOFF PASS nif_plane-eco1: 31 passed; not applicable: rebuilt, levels, faults`` (R-05) and ``SIGNOFF PASS nif_top-eco1: 32 passed; not applicable: rebuilt, faults`` (R-06), together in 24 min 44 s, each into a folder of its own. Their record checks compared 18 and 19 figures with the rows that S-09 and S-10 wrote, all within 2%. The check lines are in ``release_nif_plane_eco1.txt`` and ``release_nif_top_eco1.txt``.

CI (``.ci/run`` on a fresh clone of bdb6745 with an empty HOME) passed 4 of 4 steps in 12 min 34 s, with the release runs on the machine at the same time.

Strict antenna reading
----------------------

``make check-antenna-strict`` with the release 1.1 settings read T-08's merged GDS in the same build folder (run A-02, 25 min): 560 items passed, 0 failed. The highest ratio on a plane pin is 174.0 with the gate at the top (``u_plane2/cmd_page[5]``) and 143.8 with the gate in a plane (``u_plane0/pb_rx_data[15]``), as in A-01, against the 220 that may stand.

Not run
-------

The top's DRC ran the kit's main rules, as in release 1.0 (``[decks] extra_rules = false``), and the extra-rule run (``make signoff-drc-extra``) was not repeated for release 1.1. The plane's whole run ran both. Density rules were not run at either level.
