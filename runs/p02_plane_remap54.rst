P-02: plane at 54 remap entries
===============================

After the size trial set ``REMAP_ENTRIES`` to 54, the plane was synthesized again (14,070 cells) and laid out to GDS with the settings of P-01. The outline shrank from 892 to 843 um in height, because the remap table lost 10 entries of flip-flops and their compare logic.

::

    outline: core = ((219744 + 33138) x 1.20 + 186361) / 0.52 = 941961 um2
    floorplan: die 1139.52 x 842.94 um, core 1129.92 x 835.38 um, utilization 46.5%
    place setup at slow: WNS 0.000 ns, TNS 0.000 ns, worst slack 0.888 ns
    routing: 366 gcells over the adjusted capacity by 713 tracks in all
    routing: 0 router violations after detailed routing
    final setup at slow: WNS 0.000 ns, TNS 0.000 ns, worst slack 0.249 ns
    final hold at fast: worst slack 0.099 ns, TNS 0.000 ns

The worst placed path runs from ``pb_tx_ready`` (3.8 ns input delay) through the cache's credit logic into ``u_cache.reserved[7]``. The global router's crowded gcells sit at x = 763 to 778 um, where the bank channel opens onto the center side, carrying the command buffer's fields and the banks' write data. Detailed routing cleared them. Utilization reached 51.7% of the core at the final stage (cells and banks), against the planned 52%.

Not run on this database: the sign-off command as a whole, which follows once the testbench passes.
