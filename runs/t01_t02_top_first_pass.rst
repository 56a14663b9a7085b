T-01 and T-02: first top passes
===============================

T-01 placed the top around stand-in planes whose data ports spend exactly their port budgets. It missed by 0.314 ns on the links between the center and the far planes, which showed that the top has no slack of its own to give on those paths, so the plane must keep to its budgets.

T-02 used the plane views of P-02. The strip came out at 5,188.80 x 1,031.94 um (aspect 5.03), with a center of 550.08 um, channels of 40.32 um, a south channel of 162.54 um and 26.46 um of north rows. Seven north rows were needed, because four rows overflowed the global router along the north edge by 2,324 tracks.

::

    planes: clock pins early by 2.080 ns, the insertion delay of nif_plane_slow.lib
    clamps: 920 plane outputs each drive one clamp, the furthest 24.4 um away
    center: place, 550.08 x 1024.38 um, 12990 cells, cell area 239103 um2, utilization 42.4%
    place setup at slow: WNS 0.000 ns, TNS 0.000 ns, worst slack 0.587 ns
    routing: 490 gcells over the adjusted capacity by 856 tracks in all
    routing: 0 router violations after detailed routing
    routing: 2 antenna violations after detailed routing
    final hold at fast: worst slack -0.055 ns, TNS -0.641 ns

Still open on T-02: two antenna violations after detailed routing, a hold miss of 0.055 ns at the fast corner after the final extraction, and the shift mode's hold on the reset synchronizers' first stages, which the shift constraints do not yet bound. The sign-off command has not been run on this database as a whole.
