Release 2.0.4, repair of release 2.0.3 (S-36, S-37)
===================================================

Release 2.0.4 mends one fault of release 2.0.3: the top's TopMetal2 straps, 7 um wide and 3 um apart, broke the kit's recommended rule TM2.bR (5 um of space beside a TopMetal2 line wider than 5 um, over a run of more than 50 um) at 89 places. The plane is unchanged. The run of record is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 01da0da with an empty build folder and the lock present (24 minutes). It built the layouts P-49 and T-80, signed both levels off (S-36 and S-37), and ran the project's checks, among them the new wide-space check, the netlist simulations and the hand-off views on them. The release runs R-25 and R-26, the top's extra-rule DRC E-15 and the strict antenna reading A-12 ran on the same build; the sign-off runs ran one at a time, and A-12 ran beside R-26 and E-15.

Sign-off
--------

::

    SIGNOFF PASS nif_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nif_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both levels, the project's checks and the hand-off views of release 2.0 passed
    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (R-25, --release)
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults   (R-26, --release)

The clean run found the lock and passed it at both levels. The project's checks passed flat timing (setup +0.227 ns in the functional mode and +0.354 ns with VDD_PL off, hold +0.065 ns at least, every link and the hazard check in every mode), the clock skew check (20 of 20 items: plane spread 0.139 ns at the slow corner and 0.069 ns at the fast one, pairs across the plane edges +0.150, +0.122, -0.142 and -0.150 ns, the top's pairs -0.162 ns), the clamps (920 of 920), the UPF, the IR total (VSS 10.18 mV, VDD_PL 7.94 mV, VDD_AON 3.65 mV), the floorplan and the wide-space check (no marker; TopMetal2 2,920,249 um2, none of it in lines wider than 5 um). The netlist simulations passed: 20 chains shifted after exactly their length, and no unknown passed a clamp while the rail was off. The strict antenna reading A-12 passed 533 items, highest on a plane pin 175.5 with the gate at the top and 171.4 with the gate in a plane, and 182.1 on a top cell's input (14 min 16 s). The top's extra-rule DRC E-15 found no marker (1,316 s).

Excerpts of the logs are in ``runs/``: ``signoff_s36_s37.txt`` (the clean run and the project's checks), ``release_nif_plane_2_0_4.txt`` and ``release_nif_top_2_0_4.txt`` (R-25, R-26), ``drc_extra_nif_top_2_0_4.txt`` (E-15), ``antenna_strict_2_0_4.txt`` (A-12) and ``wide_space_2_0_4.txt`` (the wide-space check on both releases' top GDS, its bad case, and the kit's deck on that case).

The fault and its check
-----------------------

TopMetal2 carries the top's three supplies over the whole strip in groups of one strap of each net. In release 2.0.3 the straps were 7 um wide and 3 um apart, every 30 um, so every pair of neighbours in a group ran side by side over the strip's height with 3 um between lines wider than 5 um. TM2.bR is one of the kit's recommended rules. The kit's deck, run by its own runner on a small GDS that breaks it once, with the recommended rules on, reports no marker of it, and the sign-off's DRC reported none on the top.

The straps are now 4.8 um wide and 3.2 um apart, every 24 um (flow, top settings; specification, Power grid and IR drop). No strap is wider than 5 um, so the rule asks no more than the minimum space. TopMetal2 now covers 2,920,249 um2 of the block (3,399,799 in release 2.0.3), and the supply taps of the IR check and of the integration notes stand on the new straps' centres.

The project's check ``make check-wide-space`` judges TM2.bR itself on the top's merged GDS, with the values of the kit's rule table, and is part of ``make checks``. On the top GDS of 6c3c3ec, rebuilt from a fresh clone (its MD5 equals that of release 2.0.3's top, e63ce79c980ad04a5c7fc736db866c30), it reports 89 markers, from (2556.24, 36.98), (2556.24, 66.98) and (2556.24, 96.98), each a space of 3.0 um; on the run of record's GDS it reports none. ``make check-wide-space-bad`` writes a GDS with one violation beside four cases that must pass (5 um lines 3 um apart, 7 um lines 5 um apart, 7 um lines 3 um apart over only 50 um, a pair inside an inductor region) and fails unless it finds exactly the one marker.

Layouts
-------

========= ================================================================ ===================================================================
Run       Change                                                           Result
========= ================================================================ ===================================================================
P-49 T-80 the clean run of 01da0da: TopMetal2 straps 4.8 um wide and 3.2   plane GDS equal to P-48 byte for byte; top setup +0.295 ns, hold
          um apart, every 24 um                                            +0.090 ns at sign-off; wide-space check 0 markers (89 on T-79)
========= ================================================================ ===================================================================

The top's stages after the grid change all ran again. Its skew trim kept its sixth pass of nine (pass 5, top registers with the plane registers as their clock pins place them spread over 0.167 ns). The router reports two nets to plane pins over the rule's 200 on Metal3 after the ECO, ``u_plane2/xw_data[37]`` at 202.7 and ``u_plane0/pb_rx_data[22]`` at 209.1 with the gate inside the plane, which it could not repair, as no rows lie near the wire inside the plane; the specification allows 220 across the plane edge. The strict antenna reading A-12, which judges the merged GDS, finds 137.4 on the first and no ratio of 100 or more on the second. The router reported none on T-79.

Before and after
----------------

================================== ================================================ ================================================
Figure                             Release 2.0.3 (S-34, S-35)                       Release 2.0.4 (S-36, S-37)
================================== ================================================ ================================================
TM2.bR markers, top                89                                               0
TopMetal2 straps                   7 um wide, 3 um apart, every 30 um               4.8 um wide, 3.2 um apart, every 24 um
plane setup / hold at sign-off     +0.345 / +0.064 ns                               +0.345 / +0.064 ns (same GDS)
top setup / hold at sign-off       +0.238 / +0.089 ns                               +0.295 / +0.090 ns
flat setup, slow                   +0.231 ns (func), +0.444 ns (VDD_PL off)         +0.227 ns (func), +0.354 ns (VDD_PL off)
flat hold, func / pl_off / shift   +0.065 / +0.094 / +0.065 ns                      +0.065 / +0.103 / +0.065 ns
hazard check                       +0.927 ns                                        +1.158 ns
south links, least room            in +0.212 ns (``cmd_col[6]``, plane 3), out      in +0.168 ns (``cmd_col[0]``, plane 3), out
                                   +0.383 ns                                        +0.169 ns (``xw_ready``, plane 3)
plane register spread, slow / fast 0.139 / 0.069 ns                                 0.139 / 0.069 ns
plane-top pairs, planes 0 to 3     -0.148, -0.106, -0.102, -0.119 ns                +0.150, +0.122, -0.142, -0.150 ns
top pairs                          +0.147 ns                                        -0.162 ns
IR total, VSS / VDD_PL / VDD_AON   10.68 / 6.43 / 3.23 mV                           10.18 / 7.94 / 3.65 mV
cells placed, plane / top          17,254 / 18,883                                  17,254 / 18,620
cell area, plane / top             298,485 / 328,421 um2                            298,485 / 324,331 um2
wire length, plane / top           1,306,237 / 2,218,124 um                         1,306,237 / 2,210,787 um
power, plane / top                 10.75 / 63.46 mW                                 10.75 / 63.54 mW
north ports after a core reset     setup +0.523 ns (14 cells), hold +0.128 ns       setup +0.579 ns (16 cells), hold +0.111 ns
spare reach, plane / top           0.594 / 1.914 ns                                 0.594 / 1.907 ns
antennas, strict reading           554 items, 179.6 and 182.2                       533 items, 175.5 and 171.4
================================== ================================================ ================================================
