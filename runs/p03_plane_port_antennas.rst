P-03: antenna margin at the plane's ports
=========================================

The top's detailed routing left two antenna violations, both on the ``ac_busy`` input of a plane::

    Net: net3
      Pin:   u_plane1/ac_busy (nif_plane)
          Cumulative area ratio:  200.02
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    [WARNING GRT-0243] Unable to repair antennas on 2 net(s), net3 among them. 2 lead into blocks

The cause was in the plane. Its abstract gave ``ac_busy`` an inside ratio of 198.6 against the limit of 200, so any top wire on the pin broke the rule. The top could not place a diode beside the pin, and a bridge only helps where the block keeps a margin inside. Eleven more inputs stood above 170. The plane's own check passed, because the detailed router cures ratios only down to the limit.

The plane's detailed route stage now mends antennas once more on the detailed routes with a 15% ratio margin (``PORT_ANTENNA_MARGIN``) and routes again. The repair added 23 bridges and 3 diodes. The other stages and the timing stayed as in P-02.

=================================== =============== ===============
Figure                              P-02            P-03
=================================== =============== ===============
highest port ratio in the abstract  198.6           166.8
inputs above a ratio of 170         12              0
router violations                   0               0
final setup at slow, worst slack    +0.249 ns       +0.249 ns
final hold at fast, worst slack     +0.099 ns       +0.099 ns
final cell area                     301,477 um2     301,493 um2
=================================== =============== ===============

The sign-off command's slack, electrical, clocks, antenna, routing, sdc, constrained and exceptions checks passed on this layout, with setup slack +0.079 ns and hold slack +0.042 ns. The whole sign-off of the plane follows in S-01.
