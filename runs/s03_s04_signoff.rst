S-03 and S-04: sign-off of both levels on the frozen RTL
========================================================

After the hazard check changed (commit 9faa30a) the plane was signed off again on its unchanged layout P-03 (S-03), and then the top on T-06 (S-04), each with ``--record``. Both passed every check that applies. The excerpts are ``signoff_nif_plane.txt`` and ``signoff_nif_top.txt`` beside this record.

::

    SIGNOFF PASS nif_plane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nif_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================================== =============== ===============
Figure                              nif_plane       nif_top
=================================== =============== ===============
setup slack, worst mode and corner  +0.079 ns       +0.517 ns
hold slack, worst mode and corner   +0.042 ns       +0.072 ns
clock skew                          0.357 ns        0.272 ns
power, workload run                 19.94 mW        106.38 mW
static drop, worst net              0.92 mV         9.92 mV (VSS)
utilization                         51.68%          78.80% (planes as macros)
placed cells                        19,563          21,819
mutants                             30/30, 20/20    29/30, 20/20
DRC                                 main and extra  main rules
=================================== =============== ===============

The top's decks ran the kit's main rules, as a release does for a design of over 10,000 cells; the extra rules had passed on T-05 (S-02). The planes and the banks are black boxes in the top's LVS, and the plane's own LVS passed in S-03. The top is timed with the plane's Liberty views, and the flat timing of both levels is the project's own check (``make check-flat-timing``), which passed on T-06 with +0.045 ns at the slow corner.

The plane's S-03 and the top's S-04 overlapped by the last DRC rule of the plane, which ran on one core. Not run in either: density rules of DRC, and a typical-only derate, since every cell and macro has slow and fast views.
