S-02: whole sign-off of the top on T-05
=======================================

The first whole sign-off of the top ran on layout T-05, with the plane's views of P-03 and the kit's extra DRC rules. It passed 28 checks and failed two::

    FAIL  ir           2 of 3 items passed, 712 s
        fail drop/VSS: 2.9505 % (at most 1), 35.4 mV at u_plane3 (4640.24, 583.805)
    PASS  lvs          10 of 10 items passed, 724 s
    PASS  drc          3 of 3 items passed, 2687 s
    FAIL  levels       0 of 1 items passed, 0 s
        fail nif_plane: build/signoff/nif_plane/report.json says PASS, but changed since: rtl/top/hazard_check.sv

The VSS drop led to the grid of T-06. The levels check failed because the hazard check changed (commit 9faa30a) while this run went on, after the plane's own run had passed, so the plane was signed off again on the new RTL.

============================ ============
Figure                       T-05
============================ ============
setup slack                  +0.031 ns
hold slack                   +0.075 ns
power (workload)             106.8 mW
DRC, main and extra rules    0 markers
LVS                          clean, planes and banks as black boxes
mutants                      29 of 30, 20 of 20
============================ ============

The DRC run with the extra rules took 45 minutes of the run's 47.
