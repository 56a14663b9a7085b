Release 2.0 at 150 MHz, first run of record (S-26, S-27)
========================================================

This run was replaced as release 2.0's record by S-28 and S-29 (``runs/s28_s29_release_2_0.rst``), after the changes in the closure record's section After the first run of record. Its checks read the kit's libs.ref timing views then.

Release 2.0 is release 1.3's function at a 6.666 ns core clock, built again from the RTL with ECO 2's patches applied. The run of record is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 76b9416 with an empty build folder and the lock present. It rebuilt the work tree's P-32 and T-50 byte for byte (DEF MD5 21979c73 and 2db414ef), signed both levels off (S-26 and S-27), and ran the project's checks, the netlist simulations and the hand-off views on them. The release runs R-15 and R-16, the top's extra-rule DRC E-10 and the strict antenna reading A-07 ran on the same layouts. The trial and the closure are in ``runs/t34_release_2_0_trial.rst`` and ``runs/p32_t50_release_2_0_closure.rst``.

Sign-off
--------

::

    SIGNOFF PASS nif_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nif_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (R-15, --release)
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults   (R-16, --release)

Excerpts of the logs are in ``runs/``: ``signoff_s26_s27.txt`` (the clean run and the project's checks), ``release_nif_plane_2_0_first.txt`` and ``release_nif_top_2_0_first.txt`` (R-15, R-16), ``drc_extra_nif_top_2_0_first.txt`` (E-10) and ``antenna_strict_2_0_first.txt`` (A-07).

The project's checks passed the clamps (920 of 920), the UPF, the IR total and the floorplan, and failed two:

::

    FAIL setup/func/slow: WNS -0.109 ns, TNS -0.109 ns, worst slack -0.109 ns, bound 0.150 ns
    FAIL plane/u_plane0/slow: 2380 registers from 4.451 to 4.699 ns, spread 0.248 ns against 0.200 ns
    FAIL crossing/u_plane0/slow: 838 plane and 343 top registers across 273 pins, worst pair +0.267 ns (capture less launch) through u_plane0/cmd_page[2], against 0.220 ns
    FAIL top/slow: 339617 pairs of top registers joined by a path, worst -0.308 ns (capture less launch)
    EXCEPTION top/slow: 3 pairs of u_clock_div.divider_q*/CLK left out, worst +1.273 ns

The flat miss is the functional mode's path from plane 0's scan chain end to ``scan_out[6]``; every other flat path keeps +0.212 ns of setup, and hold passes in every mode. The netlist simulations passed at 6.666 ns: 20 chains shifted their pattern after exactly their length (651, 650, 650 and 650 registers at the top, 584 in each of a plane's four), 26 control outputs were known from 16 cycles into the reset, and no unknown passed a clamp while the rail was off.

Before and after
----------------

================================= ======================================== =====================================================================================================
Figure                            Release 1.3 (7.5 ns, S-24, S-25)         Release 2.0 (6.666 ns, S-26, S-27)
================================= ======================================== =====================================================================================================
plane setup / hold at sign-off    +0.587 / +0.063 ns                       +0.468 / +0.076 ns
top setup / hold at sign-off      +0.471 / +0.077 ns                       +0.363 / +0.093 ns
flat setup, slow                  +0.302 ns                                -0.109 ns
flat hold, func / pl_off / shift  +0.067 / +0.072 / +0.067 ns              +0.067 / +0.074 / +0.067 ns
hazard check                      +1.179 ns                                one cycle, +0.941 ns
south links                       up to 3.472 ns in, 3.466 ns out of 3.6   least room input +0.157 ns (xw_data[48], u_plane3); output +0.224 ns (xr_valid, u_plane3)
plane register spread             0.186 ns slow, 0.075 ns fast             0.248 ns slow, 0.100 ns fast
pairs joined by a path            planes +0.208 to +0.270 ns               planes 0 to 3 +0.267, -0.209, +0.202, +0.226 ns, top -0.308 ns; divider exception +1.273 ns (3 pairs)
clock insertion, slow             plane 2.274, top 4.373 ns                plane 2.489, top 4.659 ns
cells placed, plane / top         15,515 / 18,535                          17,158 / 19,596
cell area, plane / top            282,932 / 323,792 um2                    296,344 / 335,287 um2
plane utilization, routed         51.63%                                   52.23%
outline, plane / block            1,133.28 x 816.48 / 5,046.72 x 1,009.26  1,146.72 x 820.26 / 5,095.68 x 1,024.38 um
wire length, plane / top          1,292,280 / 2,097,680 um                 1,337,707 / 2,262,396 um
global-route overflow             plane 288, top 0 (release 1.2.2's base)  plane 276 over the adjusted capacity (all with free tracks), top 0
power, plane / top                9.23 / 55.30 mW                          10.82 / 64.21 mW
IR, VSS / VDD_PL / VDD_AON        7.60 / 5.22 / 2.97 mV                    9.14 / 6.22 / 3.52 mV
antenna, strict reading           423 items, 192.5 and 155.3               488 items, 193.2 and 156.3 (A-07)
top extra-rule DRC                no marker (E-09)                         no marker (E-10)
mutants, plane / top              29 of 30, 20 of 20 each                  29 of 30, 20 of 20 each
coverage, plane / top             100% and 99.4%; 99.4% and 99.3%          100.0% and 99.4%; 99.4% and 99.3%
================================= ======================================== =====================================================================================================

The power rises with the clock, 150 over 133.3 MHz, and the sign-off workload's window is 22,878 to 115,022 ns (25,740 to 129,410 ns at 7.5 ns), so its activity is that of 150 MHz. The IR drop rises with the power and stays far under 24 mV.

Cells by kind on the layouts of record, from ``make cell-kinds``:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``nif_plane``
     - ``nif_top``
   * - logic from synthesis
     - 9,286
     - 8,332
   * - tie cells
     - 801
     - 423
   * - clock tree buffers
     - 901
     - 974
   * - setup and design repair
     - 4,951
     - 4,926
   * - hold repair and ECO
     - 389
     - 1,626
   * - port buffers
     - 444
     - 984
   * - antenna diodes
     - 58
     - 1,082
   * - spare cells
     - 253
     - 299
   * - placed standard cells
     - 17,158
     - 19,596

Not run or not checked: density rules; the typical corner's power by group and unit (``make measure``), last measured on release 1.2.
