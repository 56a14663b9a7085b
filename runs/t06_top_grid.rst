T-06: top grid for the VSS drop
===============================

The whole sign-off of T-05 passed every check but the static drop on VSS::

    FAIL  ir           2 of 3 items passed, 712 s
        fail drop/VSS: 2.9505 % (at most 1), 35.4 mV at u_plane3 (4640.24, 583.805)

The voltage map showed where the drop builds up. Near the south taps VSS lay within 1 to 15 mV of the taps, but it rose to 27 mV by y = 200 um in the center and stayed at about 33 mV up to the north rows and over every plane. The current of both rails returns on VSS to five points on the south edge, and the only north to south path at the top was a TopMetal1 strap of 2.2 um every 75.6 um, shared by VDD_AON and VSS, so a VSS strap every 151 um. That vertical path, not the run along the edge, carried most of the drop.

TopMetal1 is now 6.0 um every 37.8 um, which gives VSS about 5.5 times the vertical conductance, and TopMetal2 is 7.0 um instead of 4.0 um. The via stacks from TopMetal1 down to the Metal1 rails stay two cuts wide, so the wider straps take no more signal tracks. The run also carries the hazard check of commit 9faa30a, synthesized again.

=============================== ========== ==========
Figure                          T-05       T-06
=============================== ========== ==========
VSS drop (sign-off, 1.0x)       35.4 mV    9.92 mV (0.83%)
VDD_PL drop                     passed     7.82 mV (0.65%)
VDD_AON drop                    passed     2.86 mV (0.24%)
top power (workload)            n/a        106.4 mW
global route overflow (gcells)  445        1,014
router DRC after detail route   0          0
final setup slack (flow)        +0.084 ns  +0.606 ns
final hold slack (flow)         +0.086 ns  +0.086 ns
=============================== ========== ==========

The global router saw more crowded gcells, because the wider straps take more of TopMetal1's neighbours' via room, but detailed routing ended with no violation and no antenna. The supply taps moved with the straps and were copied into the sign-off configuration. DRC and LVS were not run on T-06 before the hand-off.
