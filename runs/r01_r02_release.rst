R-01 and R-02: release runs
===========================

``signoff run signoff/NAME.toml --release`` ran on the layouts of the clean run (P-04 and T-07, commit 02ddb44), the plane first and then the top, each with its own output folder. Together they took 23 minutes 51 seconds. A release of over 10,000 cells leaves out the kit's extra DRC rules at both levels, and the record check compared every figure with ``runs/signoff.csv`` as the clean run had written it.

::

    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults

==================== =========================== ===========================
Check                R-01 (``nif_plane``)        R-02 (``nif_top``)
==================== =========================== ===========================
record               18 of 18 figures within 2%  19 of 19 figures within 2%
goals                1 of 1 (outline)            3 of 3
drc                  main rules, 666 s           main rules, 756 s
verdict              PASS, 30 passed             PASS, 31 passed
==================== =========================== ===========================

The check lines equal those of R-03 and R-04 on the same layouts, now in ``release_nif_plane.txt`` and ``release_nif_top.txt`` (record ``s07_s08_clean_signoff.rst``). The extra rules ran on the plane in S-05 and on the top in E-03 and E-04.
