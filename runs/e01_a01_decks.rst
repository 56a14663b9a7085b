E-01 to E-04 and A-01: the top's extra DRC rules and the strict antenna reading
===============================================================================

Both ran on the top layout T-07, whose final DEF equals that of the clean run S-05/S-06 byte for byte, with the GDS streamed from it by the flow.

A-01: antennas across the plane edge
------------------------------------

The sign-off command judges antennas on each level alone, and the plane's abstract carries antenna values that the top's router reads only in part, so a net that runs from a top wire through a plane pin into a gate inside the plane, or from a plane's driver out to a top gate, is never judged whole. ``make check-antenna-strict`` wrote a strict copy of the kit's antenna deck at run time, in which a driver protects only the layers that reach it without a higher metal, with the metal ratio reported from 100 so that the highest ratio is seen below the rule of 200, and ran it on the top's merged GDS. KLayout took 22 minutes 48 seconds, the whole check 23 minutes 13 seconds::

    With the gate inside the plane, the highest ratio on a plane pin is 143.8, at u_plane0/pb_rx_data[15]
    (40 plane pins with markers). With the gate at the top, the highest ratio on a plane pin is 174.0, at
    u_plane2/cmd_page[5]/rebuffer5184 (15 plane pins with markers). The 5430 markers fall on 556 gate pins.
    558 passed, 0 failed

No ratio reaches the rule of 200, so nothing stands in ``signoff/pending``. The highest ratio on a net at the top alone is 199.8 (``rebuffer7180/A``), which the sign-off command's own antenna check passes with the kit's deck. The clamp input that broke the rule at 262.6 during the layout work (``u_iso0_xr_data.g_bit[6]``, see the record of P-04 and T-07) now has its diode, and the highest clamp input reads 165.6. On the layout of S-04 a run of an earlier form of the check, with the rule's own threshold, found no marker in 27 minutes, and a side run with the threshold lowered put the highest ratio on a plane pin at 194.6 (``u_plane2/reg_wdata[25]``).

Not checked: the input of a two-input cell is chosen by place where the markers cannot tell the nets apart (the clamps among them), and two nets with identical ratios would be taken as one.

E-01: the top's extra DRC rules
-------------------------------

``make signoff-drc-extra`` ran the sign-off command's DRC with ``extra_rules = true`` in a copy of the top's configuration, on T-07. It took 2 hours 41 minutes, with the extra rules split into six parts of one core each (the longest 2 hours 17 minutes) beside the main front-end, back-end and well parts::

    FAIL  drc          3 of 4 items passed, 9621 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
            (All features are on a drawing grid of 5 nm)' at (5147.25, 657.30) in nif_top, ...

=============== ======== ===========================================
Part            Markers  Rules
=============== ======== ===========================================
extra0 to 5     0        the kit's extra rules (LU.a and LU.d among them)
front           0        main front-end rules
wells           0        well rules
back            8,192    main back-end rules: metal1_pin_Offgrid alone
=============== ======== ===========================================

Every marker lies on a Metal1 pin shape of the kit's SRAM banks inside the planes: ``make check-kit-markers`` places all 8,192 inside the eight bank instances, and it fails the hand-made report of ``tests/cases`` with one marker outside them. The kit's own GDS of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` holds 667 Metal1 pin shapes (8/2) off the 5 nm grid, such as (349.911, 33.6) to (350.511, 34.2); its drawn Metal1 is on the grid. The same main rules pass in S-06 and R-02, where the command keeps the planes as black boxes, and in S-05, where it keeps the banks as black boxes. This run found no passing run of the plane's GDS in the work tree's build folder, since that folder held sign-off runs of the P-03 plane, so it read the planes flat, and then checked inside the kit's banks as well.

The cause lies in the kit's macro, which the project may neither change nor copy, and in the command's reading of a kit macro nested in a partition that it reads flat. The item stands in ``signoff/pending`` under ``drc_extra_top`` with a reason that starts with ``tool:``, and ``make check-kit-markers`` stands in for it.

E-02: the same with the planes as black boxes
---------------------------------------------

``make signoff-drc-extra`` ran again in the clean run's own clone, after S-05, so that the command found the plane's passing run and kept the planes as black boxes (a GDS of 79.6 MB to check against 104.6 MB). It had not ended when this record was written. Of its parts, extra1, extra2 and extra3 ended with no marker, front and wells with none, and extra5 with one: ``M4.d`` (Metal4 area at least 0.144 um2) on a Metal4 rectangle of 0.2 x 0.71 um (0.142 um2) at (1886.82, 1002.605) in the top's coordinates, 2.2 um inside plane 1's north edge, where a Metal3 wire of the plane climbs through Via3 and Via4 to a Metal5 wire of the plane. In E-01, which read the planes flat, the same rule found no marker there, so that rectangle is part of a larger Metal4 shape of the plane and stands alone only in the black box that the command builds. The parts extra0 and extra4 and the main back-end part were still running.

E-02 ended with the session that ran it, before its verdict.

E-03: the black-box run to its end
----------------------------------

``make signoff-drc-extra`` ran once more in the same clone, on the same layouts and with the same sign-off command (1.6d), and ended. It took 35 minutes 57 seconds, of which the DRC took 2,138 s, with the longest parts extra4 (31 minutes) and extra0 (28 minutes)::

    PASS  drc          3 of 3 items passed, 2138 s
            note: black boxes, not checked inside: nif_plane (passed in build/signoff/nif_plane/report.json)
            note: density was not checked

=============== ======== ==================================================
Part            Markers  Rules
=============== ======== ==================================================
extra0 to 4     0        the kit's extra rules
extra5          1        the kit's extra rules: ``M4.d`` inside plane 1
front           0        main front-end rules
wells           0        well rules
back            0        main back-end rules
=============== ======== ==================================================

The command counts no marker (``drc_violations`` 0). The one marker of extra5 is E-02's ``M4.d`` inside plane 1, which the command leaves uncounted because it lies inside a black box. ``make check-plane-fragments`` measures it on the top's merged GDS. In the plane, the rectangle of 0.142 um2 merges with the Metal4 enclosures of the Via3 and Via4 that stand on it into one polygon of 0.1449 um2, which meets the rule's 0.144 um2. The black box that the command checks holds the rectangle without those enclosures. The plane's own sign-off (S-05) ran the same rule on its full GDS with no marker.

The top's DRC with the kit's extra rules therefore passes on the layout that ships, and nothing stands in ``signoff/pending``. E-01's failure came from the build folder of the work tree, where the command found no passing run of the current plane GDS and read the planes flat. ``make signoff-drc-extra`` now stops before the run unless ``build/signoff/nif_plane/report.json`` passed drc and lvs on the plane's current GDS (its SHA-256 in the report's inputs), and in the work tree's folder it stops.

E-04 repeated the run in the clone of the clean run S-07/S-08 (commit 479b1b5), whose layouts equal these, after the target's new check of the plane run had passed. It took 40 minutes 14 seconds beside the release runs R-03 and R-04, passed (``PASS drc, 3 of 3 items passed, 2401 s``) and left the same single marker inside plane 1 (``drc_extra_nif_top.txt``).

Not run: the kit's density rules, at either level, since neither level is filled.
