S-07 and S-08: the clean make signoff repeated at the closure
=============================================================

``make signoff PNR_THREADS=4`` ran once more on a fresh clone of commit 479b1b5, with ``build`` a link to an empty folder under ``/var/cache`` and an empty HOME, after the testbench gained the ordering cases 08 and 09 and the GDS lost its dates. It took 44 minutes 42 seconds of wall time and ended with::

    signoff: both levels, the project's checks and the hand-off views passed

It ran without ``--record``, so the record check compared every figure with ``runs/signoff.csv`` as S-05 and S-06 wrote it.

Verdicts
--------

::

    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults

The check lines are in ``signoff_nif_plane.txt`` and ``signoff_nif_top.txt``. The record check passed 18 of 18 figures for the plane and 19 of 19 for the top. The project's checks passed as in S-05 and S-06: scan shift of 20 chains, four-state reset, off/on simulation, flat timing (24 items), clock skew (20), clamps (21), UPF clamps (29), IR total (5) and floorplan (6), and the hand-off constraints gave the sign-off constraints' port slacks within 0.052 ps.

What differed from S-05 and S-06
--------------------------------

Nothing in the layouts. The final DEFs of both levels are byte for byte those of P-04 and T-07, and every figure that the command prints is the same, from the slacks (plane +0.613 / +0.077 ns, top +0.208 / +0.099 ns) to power (20.112 and 107.12 mW). The plane's GDS now has the same SHA-256 in every build folder, since it is written without dates. The testbench runs the hazards run with nine ordering cases instead of seven. Mutants and coverage came out as before: plane 30 of 30 and 20 of 20 with 100% of lines and 99.412% of branches, top 29 of 30 and 20 of 20 with 99.419% and 99.282%. The top's survivor is again the acknowledge synchronizer's second flop without reset.

Release runs and the extra rules
--------------------------------

On the same layouts, the release runs R-03 and R-04 (``--release``, each with its own output folder, 21 minutes 34 seconds together) passed with every figure within 2% of the record, and ``make signoff-drc-extra`` (E-04, 40 minutes 14 seconds) passed the top's DRC with the kit's extra rules while the release runs went on::

    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 2401 s

The check lines are in ``release_nif_plane.txt``, ``release_nif_top.txt`` and ``drc_extra_nif_top.txt``. E-04 found the same single marker as E-03, ``M4.d`` inside plane 1, which the command does not count, and ``make check-plane-fragments`` measured it at 0.1449 um2 against 0.144 um2 on the merged GDS.

Not run in this clone: the strict antenna reading, whose A-01 ran on the same layouts.

The testbench after the clean run
---------------------------------

Commit bc54a35 changed only the testbench and documents after 479b1b5: the ``registers`` run checks the latency of the power-up request. The sign-off command's design, bench and gatesim checks ran again on the same layouts in the clone of the clean run, each level with its own output folder (F-01), and CI on a fresh clone of bc54a35 ran lock, design, bench, mutants and coverage at both levels (8 minutes 17 seconds, ``3 passed, 0 failed``)::

    nif_plane  PASS design 14 of 14, PASS bench 15 of 15 (56 s), PASS gatesim 24 of 24 (171 s)
    nif_top    PASS design 14 of 14, PASS bench 15 of 15 (64 s), PASS gatesim 24 of 24 (118 s)

Mutants and coverage came out as in S-07 and S-08: plane 30 of 30 and 20 of 20, 100% and 99.412%; top 29 of 30 and 20 of 20, 99.419% and 99.282%. The other checks read nothing that changed.
