S-05 and S-06: one clean make signoff
=====================================

``make signoff SIGNOFF_ARGS=--record PNR_THREADS=4`` ran once on a fresh clone of commit 02ddb44, with ``build`` a link to an empty folder under ``/var/cache``. It synthesized both levels, built the plane (P-04) and the top (T-07) through every stage to GDS and their views, counted the placed cells, ran the whole sign-off of the plane and then of the top, then ``make netsim checks``, then the hand-off views. It took 53 minutes 27 seconds of wall time and ended with::

    signoff: both levels, the project's checks and the hand-off views passed

``--record`` renewed ``runs/signoff.csv``, since the layouts moved the recorded figures. A first attempt at commit 33ee71f without it failed only the record check of the plane (setup slack +0.613 against the recorded +0.079 ns) and was stopped, because the top's tree changed after it. The final DEFs of both levels equal, byte for byte, those that the work tree's own flow built from the same commit, so the extra DRC rules and the strict antenna reading, which ran on the work tree's layouts, ran on these.

Verdicts
--------

::

    SIGNOFF PASS nif_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nif_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The check lines of both runs equal those of S-07 and S-08, now in ``signoff_nif_plane.txt`` and ``signoff_nif_top.txt``, apart from the record check, which S-05 and S-06 wrote and S-07 and S-08 compared. The project's checks passed: scan shift of 20 chains, four-state reset, off/on simulation, flat timing (24 items), clock skew (20), clamps (21), UPF clamps (29), IR total (5) and floorplan (6). The hand-off constraints gave the sign-off constraints' port slacks within 0.052 ps in every mode and corner.

Figures
-------

============================================= ================= =================
Figure                                        S-03 / S-04       S-05 / S-06
============================================= ================= =================
plane setup / hold (sign-off)                 +0.079 / +0.042   +0.613 / +0.077
top setup / hold (sign-off)                   +0.517 / +0.072   +0.208 / +0.099
flat timing setup (slow) / hold (fast)        +0.045 / +0.015   +0.288 / +0.056
plane register spread, slow / fast            0.324 / 0.242     0.070 / 0.028
plane insertion, slow (mean)                  1.852             1.519
top register pairs joined by a path, slow     not measured      0.201
plane-to-top register pairs, worst            0.241 (fast)      0.154 (slow)
placed cells, plane / top                     19,563 / 21,819   18,981 / 22,365
placed cells, block                           100,071           98,289
hold cells, plane / top                       739 / 1,411       325 / 1,272
global-route overflow, plane / top (gcells)   366 / 1,014       118 / 0
plane utilization                             51.68%            51.16%
power, plane / block (typical, program)       19.94 / 106.4 mW  20.11 / 107.1 mW
IR drop at 1.25 x, VSS / VDD_PL / VDD_AON     13.5 / 10.9 / 3.6 13.89 / 11.04 / 3.59 mV
mutants, plane (all, control)                 30 / 20           30 / 20 of 30 / 20
mutants, top (all, control)                   29 / 20           29 / 20 of 30 / 20
coverage, plane lines / branches              100 / 99.4%       100 / 99.412%
coverage, top lines / branches                99.4 / 99.3%      99.419 / 99.282%
============================================= ================= =================

Slacks are in ns, skews and insertion in ns from ``make check-clock-skew``. Placed cells by kind are in the specification's Sizes section, from ``make cell-kinds`` on these layouts.

What differed from S-03 and S-04
--------------------------------

The plane's tree, the ties of both levels, the top's lead cells and output hold margin, the diodes beside exposed plane outputs and the top's global-route capacity changed, as the record of P-04 and T-07 gives. The top's own worst setup slack fell from +0.517 to +0.208 ns, on ``u_axi_regs.u_axi_port.req_write_q`` (AXI clock) into ``u_axi_regs.u_reg_file.rsp_rdata_q[16]`` (core clock): the two lead cells ahead of the top registers' branch also delay the AXI clock's divider. The flat timing of both levels, which sees the planes' registers, has more setup and hold margin than before at every corner. The top's mutant survivor is the same (the acknowledge synchronizer's second flop without reset).

Not run in this make: the top's DRC with the kit's extra rules (run E-01 in the record of its own) and the strict antenna reading (A-01), which ``make signoff`` leaves out for their time.
