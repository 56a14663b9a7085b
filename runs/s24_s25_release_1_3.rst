Release 1.3: ECO 2 on the spare cells (S-22 to S-25)
=====================================================

Release 1.3 is release 1.2.2 with ECO 2, made in the metal layers alone. Each plane counts the verifies that have ended in PLANE_STATUS bits [5:4] and reads VERIFY_FAIL in bit 6, and the top sets CA_ERROR bit 2 while the queue head is held by a clear PLANE_READY bit. The RTL and testbench changes are the patches in ``eco/``, and the layout change is the flow in ``flow/eco/`` on the routed databases of release 1.2.2.

The run of record is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of ae30c78 with an empty build folder and the lock present (50 minutes). It rebuilt P-20 and T-31 byte for byte (the DEFs of the clean run of db3eaf7), signed them off with release 1.2.2's configurations (S-22, S-23), ran ECO 2 on them (P-21, T-32), signed those off with release 1.3's configurations (S-24, S-25), and ran the netlist simulations and the project's checks on both. The ECO's DEFs and GDS equal those of the work tree byte for byte. The release runs, the strict antenna reading and the extra-rule DRC ran afterwards on the same build.

The change
----------

The plan step finds the nets that the new logic needs in release 1.2.2's routed netlist. In the plane it finds them by their truth tables over named registers and ports: the plane reset, low (``_00326_``, in ``verify_end``'s cone), a read out of reset (``_03056_``) and the PLANE_STATUS decode, low (``_02507_``). At the top it finds them by their place in named registers' cones: the write and decode terms of CA_ERROR bit 0's clear, the read select paired with bit 0 and the top read enable after it, and PLANE_READY bit 2's read term in the response's bit 2. Write data bit 2 and ``hold_ready_q`` are taken after the delay cells that hold repair put on them.

The edit picked the spares below and proved the edited netlist equal to the patched RTL's reference netlist before routing (the spare registers renamed in a copy, 38 and 51 unused spare registers dead and unpaired):

============ ============================================================ =====================================================
Level        Spare registers                                              Gates
============ ============================================================ =====================================================
nif_plane    ``spare_6_sdfrbpq_1_3`` and ``_2`` (VERIFY_ENDS 0 and 1),    15 in groups 6, 9 and 3: 2 AOI221, 3 AOI22, 1 NAND2,
             198 and 226 um from the registers they join, worst pair      1 NOR2, 8 inverters
             +0.040 ns slow and +0.022 ns fast
nif_top      ``spare_2_sdfrbpq_1_1`` (CA_ERROR bit 2), 61 um from its     8 in groups 1, 2 and 4: 2 AOI221, 2 NAND2, 4 inverters
             42 joined registers, worst pair with the 6 core registers
             +0.134 ns slow and +0.053 ns fast
============ ============================================================ =====================================================

::

    eco: register held_error on spare_2_sdfrbpq_1_1, 60.8 um from its 42 joined registers, worst pair 0.134 ns slow, 0.053 ns fast, 36 on another clock
    eco: 89877 cells, none added, removed, moved or resized
    eco: 9 spares used, 26 nets changed, in build/eco2/nif_top/reports/eco_spares.txt and eco_nets.txt
    equiv: 51 dead candidate registers without partner, as allowed (spare_*)
    equiv: build/eco2/synth/nif_top_ref/synth.v and build/eco2/nif_top/edited_named.v differ only at scan_out*

The router took up the wires of 18 and 17 changed nets (the others had none) and routed 35 and 26 nets incrementally, with no violation and no antenna violation. In the plane the global router bridged two antenna violations by a change of layer (``GRT-0302``), and no diode was added. Sign-off counts 43 and 69 nets rerouted, because the detailed router also moved a few neighbouring wires. The flow's final timing read plane setup +0.776 ns and hold +0.071 ns (P-20: +0.809, +0.071) and top setup +0.398 ns and hold +0.106 ns (T-31: +0.399, +0.106).

Sign-off
--------

::

    SIGNOFF OPEN nif_plane (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN nif_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS nif_plane-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nif_top-eco2: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen       8 of 8 items passed (base_layers, ports, pins, pin_order, outline, clock_tree, layer/TopMetal1, layer/TopMetal2: 0 changes each, at both levels)
    frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 43 (plane) and 69 (top)

Excerpts of the four runs are in ``signoff_s22_s25.txt``, and the release runs in ``release_nif_plane_1_3.txt`` and ``release_nif_top_1_3.txt``.

The release runs on the same build give ``SIGNOFF PASS nif_plane-eco2: 31 passed`` (R-13) and ``SIGNOFF PASS nif_top-eco2: 32 passed`` (R-14), in which the record check compared every figure with ``runs/signoff.csv``. The strict antenna reading of release 1.3's merged GDS passed 423 items in 781 s, with the highest ratios on a plane pin 192.5 (gate in a plane) and 155.3 (gate at the top) as in release 1.2.2 (A-06). The top's DRC with the kit's extra rules passed 3 of 3 items on the merged GDS in 1,524 s, with the planes as black boxes, since the plane's run S-24 passed drc and lvs on the same plane GDS (E-09).

``make signoff`` itself ended with ``signoff: failed: checks eco2-checks`` after 3,018 s. Both failures are the clock skew check's, on the two items that release 1.2.2 lists (below), and every other check, the netlist simulations and the hand-off views passed.

The plane's worst setup path at sign-off is new: from ``rst_n`` (timed against 40% of the period) through the FAIL_LIMIT read's enable and the old term of answer bit 6 into its AOI22 in group 6 and its inverter in group 3, up to 230 um apart, at +0.587 ns against +0.692 ns on release 1.2.2's worst path. It meets the +0.15 ns goal. Hold is unchanged at both levels, so no spare buffer was needed for hold.

The main configurations' pending rows name ``nif_plane`` and ``nif_top``. A probe row ``nif_plane:design`` with nothing failing under it was refused in a run of ``signoff/nif_plane.toml`` ("nothing fails under the pending row nif_plane:design: remove the row") and passed unnoticed in a run of ``signoff/nif_plane_eco2.toml``, where a row ``nif_plane-eco2:design`` was refused. The rows therefore cover no ECO variant and were left as they are.

The project's checks on the ECO layouts
---------------------------------------

::

    PASS flat timing  (setup +0.302 ns slow; hold +0.067, +0.072, +0.067 ns fast in func, pl_off, shift)
    PASS links        (longest south link 3.472 ns in, 3.466 ns out, budget 3.6 ns)
    FAIL clock skew   top/slow: worst +1.258 ns on the AXI divider; crossing/u_plane2 +0.249 ns, crossing/u_plane3 +0.270 ns
    PASS plane spread 0.186 ns slow, 0.075 ns fast
    PASS new register pairs (43 pairs of CA_ERROR bit 2's register, worst -0.163 ns slow, -0.073 ns fast)
    PASS clamps, upf clamps, floorplan, ir total (VSS 7.60, VDD_PL 5.22, VDD_AON 2.97 mV)
    SCAN PASS: 20 chains shifted their pattern after exactly their length
    RESET PASS: 26 control outputs known from 16 cycles into the reset to 400 cycles after it
    POWER PASS: no unknown passed a clamp while the rail was off, and every word read after the power cycle was the word written

The skew check fails on the same two items as in release 1.2.2, with the plane-top pairs 1 ps later, and both stay listed in the README. The new register pairs check (``make check-eco-pairs``) was added after ae30c78, in d0d12a5, and ran on the clean build from that commit, with its run at a 0.05 ns limit failing as it must.

Congested cells of the plane
----------------------------

Release 1.2.2's plane ends global routing with 288 gcells over the adjusted capacity by 404 tracks, all with free tracks, so the detailed router finished with no violation. Of them 176 are vertical (Metal2 and Metal4) and 112 horizontal (Metal3 and Metal5). They lie east of the plane's middle, at x 700 to 1,000 um and y 200 to 600 um, beside the banks' east end where P-20 brings its gated branches round the banks. A fresh global route of release 1.2.2's grt database gives the router's table by layer, with 267 tracks over on 128 gcells: Metal2 168, Metal3 42, Metal4 43 and Metal5 14 (Metal2 carries the 0.65 adjustment). ``flow/eco/congestion.py`` compares the ECO's wires with those 288 cells:

::

    congestion:  50 cells in x  800 to  900 um, y 500 to 600 um
    congestion:  30 cells in x  800 to  900 um, y 200 to 300 um
    congestion:  29 cells in x  700 to  800 um, y 400 to 500 um
    congestion: 35 changed nets, 35 with wires, 443 wire segments
    congestion: 1 crossings of the changed nets' wires with congested cells on any layer
    congestion: 0 crossings of the changed nets' wires with congested cells in their own direction

No new wire runs through a congested cell in the direction of its congestion. One segment crosses a congested cell on a layer of the other direction.

Before and after
----------------

============================ ========================== ==========================
Figure                       Release 1.2.2 (S-20, S-21) Release 1.3 (S-24, S-25)
============================ ========================== ==========================
spares used, plane / top     none (200 / 260 free)      17 / 9
nets changed / rerouted      none                       35 / 43 plane, 26 / 69 top
cells added to resized       none                       0, 0, 0, 0 (frozen)
plane setup / hold           +0.692 / +0.063 ns         +0.587 / +0.063 ns
top setup / hold             +0.471 / +0.077 ns         +0.471 / +0.077 ns
flat setup (slow)            +0.309 ns                  +0.302 ns
flat hold (fast)             +0.067 / +0.072 / +0.067   +0.067 / +0.072 / +0.067
plane spread, slow / fast    0.187 / 0.076 ns           0.186 / 0.075 ns
plane-top pairs, worst       +0.269 ns                  +0.270 ns
new register pairs, worst    none                       0.163 ns (top), 0.040 ns (plane, at the pick)
wire length, plane           1,288,190 um               1,292,280 um
wire length, top             2,096,030 um               2,097,680 um
power, plane / top           9.23 / 55.29 mW            9.23 / 55.30 mW
IR, VSS / VDD_PL / VDD_AON   7.60 / 5.22 / 2.97 mV      7.60 / 5.22 / 2.97 mV
strict antenna, highest      192.5 / 155.3, 420 items   192.5 / 155.3, 423 items
top extra-rule DRC           no marker (E-08)           no marker (E-09)
============================ ========================== ==========================

What was not checked
--------------------

- The sign-off draw placed no mutant in the new logic, so the hand-made faults of the testbench patch are its only fault test (``eco/README.rst``), and the case in which a hold wins over a write-1 clear cannot be observed.
- Release 1.2.2's open items (cell area of both levels, the plane-top pairs of planes 2 and 3, the AXI divider's pairs) are unchanged by the ECO and stay open.
- Density rules were not run.
