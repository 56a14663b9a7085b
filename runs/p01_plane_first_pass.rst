P-01: first plane pass
======================

The first pass took the plane from the synthesized netlist at 64 remap entries to GDS, and then through the sign-off command's layout, timing and deck checks one group at a time. Placement met the clock with 0.50 ns to spare and detailed routing left no violation. Sign-off disagreed with the flow in four places, each of which changed the flow's settings.

Causes and fixes
----------------

The platform's copy of the bank Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 pF, so repair put a buffer on every read data bit. The flow now reads the kit's own bank views, as synthesis does.

The platform's RC script writes 2 ohm vias into the database where the technology LEF gives 20 ohm. The flow read about 0.4 ns better than sign-off. The LEF values are now restored and the final stage times from an extracted SPEF, which left a gap of about 0.15 ns.

Sign-off found 270 ports without a buffer (electrical). ``buffer_ports`` now runs at the floorplan, and the scan ports get buffers too.

Slew and capacitance misses at sign-off called for a 0.75 ns maximum transition, repair margins of 20% on slew and 30% on capacitance, and a 0.4 ns setup margin behind the clock tree.

Results
-------

=================================== =============== ===============
Figure                              Before fixes    After fixes
=================================== =============== ===============
setup, flow against sign-off        0.4 ns apart    0.15 ns apart
ports without a buffer              270             0
sign-off slack, setup / hold        not passing     +0.561 / +0.052 ns
=================================== =============== ===============

The outline growth allowance was set to 1.20 so that the routed plane lands near 52% utilization. Density and the extra rules of the DRC deck were not run, and the banks were black boxes in LVS, as the kit's macros always are.
