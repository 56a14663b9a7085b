S-13 and S-14: release 1.2
==========================

The sign-off of record of release 1.2 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit dd24077 with an empty build folder and an empty HOME. It rebuilt the plane P-14 and the top T-20 byte for byte (plane DEF 6b1e7926, top DEF db77db84), ran the whole sign-off of both levels, the netlist simulations, the project's checks and the hand-off views. The release runs, the top's extra-rule DRC and the strict antenna reading ran on the same build. A first clean run of the commit before (S-11 and S-12, ``signoff_s11_s12_first_clean.txt``) failed the plane's gate-level runs on ISSUE_COUNT, which the RTL now resets behind its gate (``p06_t19_release_1_2_closure.rst``).

Verdicts
--------

::

    SIGNOFF OPEN nif_plane (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL nif_top (not signed off): 28 passed; failed: goals; open: levels; not applicable: frozen, rebuilt, faults, record
            fail pending/hold_slack_ns: nothing fails under the pending row nif_top:goals:hold_slack_ns: remove the row
            fail cell_area_um2: 3.1704e+05 (at most 3.1565e+05) [open: 317,037 um2, 9.6% below release 1.1, ...]

Every check of both levels passed but the goals. The plane's open goal is its cell area, 283,402 um2 against at most 271,400 um2. The top's cell area, 317,037 um2 against at most 315,650 um2, is open the same way, and its hold goal passed at +0.078 ns, so the row that had listed it as missed (from a partial run that read +0.044 ns) failed as stale and was removed at ad9731a. The top's levels check is open only because the plane's verdict is. The release runs R-07 and R-08 ran with the row removed (``release_nif_plane_1_2.txt`` and ``release_nif_top_1_2.txt``).

Before and after
----------------

Release 1.1's figures are those of S-09, S-10 and M-02, release 1.2's those of S-13, S-14, M-03 and the project's checks in the same build.

=================================== ============================= =============================
Figure                              Release 1.1                   Release 1.2
=================================== ============================= =============================
plane cell area                     301,562 um2                   283,402 um2 (-6.0%)
top cell area                       350,729 um2                   317,037 um2 (-9.6%)
plane power                         20.46 mW                      9.11 mW (-55.5%)
top power (its own share)           108.51 mW (26.67)             54.59 mW (18.13) (-49.7%)
plane power: clock, registers,      6.18, 12.98, 0.84, 0.46 mW    3.46, 4.52, 0.67, 0.46 mW
logic, banks
top's own power: clock, registers,  7.58, 15.03, 3.90 mW          5.29, 9.01, 3.83 mW
logic
plane setup, hold (sign-off)        +0.613, +0.077 ns             +0.613, +0.059 ns
top setup, hold (sign-off)          +0.208, +0.099 ns             +0.428, +0.078 ns
flat setup (slow), hold (fast)      +0.287, +0.060 ns             +0.498, -0.005 ns
plane placed cells                  19,239                        15,582
top placed cells                    22,365                        17,836
block placed cells                  99,321                        80,164
synthesized cells (plane, top)      14,357, 12,281                10,395, 9,250
plane register spread (slow)        0.110 ns                      0.348 ns
worst plane-top pair (slow)         0.154 ns                      0.345 ns
IR drop, both levels added          VSS 14.01, VDD_PL 11.21,      VSS 7.44, VDD_PL 5.69,
                                    VDD_AON 3.59 mV               VDD_AON 2.85 mV
wire length (plane, top)            1,382,100, 2,309,360 um       1,292,267, 2,139,211 um
plane outline                       1,139.52 x 842.94 um          1,133.28 x 816.48 um
block outline                       5,187.84 x 1,031.94 um        5,046.72 x 1,009.26 um
plane utilization                   51.69%                        51.68%
global-route overflow (plane, top)  118, 0 gcells                 141, 0 gcells
=================================== ============================= =============================

Cells of each level by kind (``make cell-kinds``):

================================ =============== ===============
Kind                             Plane           Top
================================ =============== ===============
logic from synthesis             9,858           8,294
tie cells                        786             409
clock tree buffers               725             871
clock gates                      75              30
isolation clamps                 0               920
setup and design repair          2,856           4,045
hold repair                      550             922
port buffers                     450             984
antenna diodes                   82              1,101
spare cells                      200             260
placed standard cells            15,582          17,836
================================ =============== ===============

The block places 4 x 15,582 + 17,836 = 80,164 standard cells, of which 4 x 10,395 + 9,250 = 50,830 come from synthesis, against the plan's about 71,000.

Project's checks
----------------

The netlist simulations pass (``SCAN PASS: 20 chains shifted their pattern after exactly their length``, ``RESET PASS``, ``POWER PASS``), as do the clamp, UPF, IR total and floorplan checks (51.68% utilization, 39.84 um channels, 5.000:1, the top's center cells at 55.5% of its area). The strict antenna reading of the top's merged GDS (A-03, 19 minutes) passed 474 items, with a highest ratio of 187.7 on a plane pin with the gate inside the plane and 147.4 with the gate at the top.

Two checks fail, and their items stay open:

::

    FAIL links/func/slow/u_plane0/input: longest input link 3.801 ns (cmd_op[2]), budget 3.60 ns
    FAIL links/func/slow/u_plane3/input: longest input link 3.837 ns (xw_data[0]), budget 3.60 ns
    FAIL hold/func/fast: worst slack -0.005 ns, TNS -0.005 ns, bound 0.050 ns
    FAIL hold/shift/fast: worst slack 0.011 ns, TNS 0.000 ns, bound 0.050 ns
    FAIL plane/u_plane0/slow: 2374 registers from 4.040 to 4.388 ns, spread 0.348 ns against 0.200 ns
    FAIL crossing/u_plane3/slow: 836 plane and 341 top registers across 273 pins, worst pair +0.345 ns
    FAIL top/slow: 339552 pairs of top registers joined by a path, worst -1.225 ns (capture less launch) from u_por_sync.sync_q$_DFF_PN0_/CLK to u_clock_div.divider_q$_DFF_PP0_/CLK

The same run also failed ``hold/pl_off/fast`` at +0.039 ns; its ``pl_off`` sessions had stopped in the link section on the stopped plane clocks (``did not finish``), after their slacks were written, so their links were not judged there. The check now writes a stopped plane's links as not timed and fails a session without its closing line; run again on the same build, the ``pl_off`` sessions finish and read the same slacks (``checks/README.rst``, Flat timing). The plane's register spread passes at the fast corner (0.196 ns) and misses at the slow one (0.348 ns), where the gated subtrees and the padded ungated leaves differ most. The top's worst pair is the AXI divider, which now takes its clock 1.3 ns ahead of the core registers on purpose, against the reset synchronizer that releases it. The flat hold of -0.005 ns at the fast corner is a path that each level's own timing, which the sign-off command judges, does not see. The plane's south links are over their budget as P-14 and T-15 were (DR-41).

The top's DRC with the kit's extra rules (E-05, ``make signoff-drc-extra`` after the plane's whole sign-off on the same GDS) ended ``PASS drc 3 of 3 items passed`` after 2,766 s (46 min 25 s), with the planes as black boxes and density not checked. Its log stayed in the clean run's build folder, which the machine did not keep. A later ``make signoff`` from commit 981defa rebuilt both layouts with the same DEFs (MD5 6b1e7926 and db77db84) and the same verdicts at both levels (the top's now ``SIGNOFF OPEN nif_top: 29 passed; open: levels, goals``, with the stale row gone), and the extra-rule DRC ran again on that build (E-06, ``drc_extra_nif_top_1_2.txt``): ``PASS drc 3 of 3 items passed, 1076 s``, the planes as black boxes, density not checked.

What was not run: density rules at either level.
