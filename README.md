# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 133.3 MHz. It takes program data from an x8 DQ bus at 1,066 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter that judges every verify against FAIL_LIMIT. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,046.72 x 1,009.26 um, with the four planes in a row and the top's logic at the center. In release 1.2 it places 80,164 standard cells and eight SRAM banks, of which 50,830 come from synthesis.

## Status

Release 1.2 is commit ad9731a, tagged `v1.2`; it is commit dd24077 with one stale row taken off the pending list. It builds release 1.1's function again as a new base with less area and power: the register groups that load on an enable are clock-gated (75 gates in each plane, 26 at the top), placement keeps no buffers of its own, repair aims at the sign-off targets plus each level's measured gap, ties are shared, the outline is derived again at 52% and 5:1, the plane's south links are budgeted at 3.6 ns, and both levels hold spare cells for a later metal-only change. The changes, their derivations and the figures they moved are in the specification (Clock gating, Clock trees, Floorplan, Layout repair, Port budgets, Spare cells) and in `runs/m02_release_1_1.rst`, which measured release 1.1 first. Releases 1.0 and 1.1 are commits d2d6e49 and bdb6745 (tags `v1.0` and `v1.1`): check out the commit and run `make` or `make signoff` there.

The sign-off of record is one `make signoff SIGNOFF_ARGS=--record` from a fresh clone of dd24077 with an empty build folder (49 min 44 s): `SIGNOFF OPEN nif_plane: 28 passed; open: goals` (run S-13) and `SIGNOFF FAIL nif_top: 28 passed; failed: goals; open: levels` (run S-14), whose one failure was a pending row for the top's hold goal, which the run met (+0.078 ns) and which was removed after it. The netlist simulations and the clamp, UPF, IR and floorplan checks pass, and the flat timing and clock skew checks fail on the items listed under Open. On the same layouts the release runs give `SIGNOFF FAIL nif_plane: 29 passed; failed: goals` (R-07) and `SIGNOFF FAIL nif_top: 29 passed; failed: levels, goals` (R-08): a release run counts every open item as failed, and the only ones are the cell area goals listed under Open (the top's levels check fails because the plane's verdict does). The record check of both passed (18 of 18, 19 of 19 figures within 2%). The record is `runs/s13_s14_release_1_2.rst`, with a before-and-after table against release 1.1.

| Target | Specification | Measured, release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Core clock, every mode, slow and fast corners | 7.5 ns, setup at least +0.15 ns, hold at least +0.05 ns | plane setup +0.613 ns, hold +0.059 ns; top setup +0.428 ns, hold +0.078 ns | plane +0.613, +0.077; top +0.208, +0.099 | S-13, S-14 |
| Cell area | plane at most 271,400 um2, top at most 315,650 um2 (10% below release 1.1) | plane 283,402 um2 (6.0% below), top 317,037 um2 (9.6% below): both open | 301,562; 350,729 | S-13, S-14 |
| Power at the sign-off workload | plane at most 17.39 mW, top at most 92.23 mW (15% below) | plane 9.11 mW, top 54.59 mW, of which the top's own 18.13 mW | 20.46; 108.51 (26.67) | S-13, S-14 |
| Outline | derived at 52% and 5:1, under 973,000 / 5,420,000 um2 | plane 1,133.28 x 816.48 um, block 5,046.72 x 1,009.26 um, 5.000:1 (goals met) | 1,139.52 x 842.94; 5,187.84 x 1,031.94 | S-13, S-14, `make checks` |
| Flat timing of both levels | setup at least +0.15 ns, hold at least +0.05 ns | setup +0.498 ns (slow); hold -0.005 ns at the fast corner in the functional mode: open | +0.287, +0.060 (no bound) | `make checks` |
| Plane south links at the top | within the plane's 3.6 ns budget | up to 3.837 ns in (plane 3) and 3.607 ns out (plane 0): open | 3.56 ns against 3.0 ns | `make checks` |
| Register spread inside a plane | at most 0.2 ns | 0.348 ns at the slow corner, 0.196 ns at the fast one: open | 0.110 ns | `make checks` |
| Skew between registers joined by a path | at most 0.22 ns | planes to top +0.345 ns (slow); top -1.225 ns on the AXI divider, which leads on purpose: open | 0.154; 0.201 ns | `make checks` |
| Hazard check in one cycle | registered head and pointers | one cycle, +1.056 ns at the slow corner | +1.028 ns | `make checks` |
| DQ throughput | 1 beat per cycle | 1.0 (workload and readstream runs) | 1.0 | bench, S-13 |
| Data-out latency | at most 12 cycles | 11 cycles | 11 | bench, S-13 |
| Placed cells | about 71,000 | 80,164 placed (4 x 15,582 + 17,836), 50,830 synthesized | 99,321; 69,709 | S-13, S-14 |
| Plane utilization | 52% | 51.68% (cells and banks over the core, routed) | 51.69% | `make checks` |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | `make checks` |
| Global-route overflow before detailed routing | none, or a written reason | plane 141 gcells, all with free tracks (the detailed router finishes with no violation); top 0 | 118; 0 | P-14, T-20 |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 7.44 mV, VDD_PL 5.69 mV, VDD_AON 2.85 mV | 14.01, 11.21, 3.59 mV | `make checks` |
| Antennas across the plane edge | at most 220 (rule 200) | highest on a plane pin 187.7 (gate in a plane), 147.4 (gate at the top), 474 items passed | 143.8, 174.0 | A-03 |
| Top DRC with the kit's extra rules | no marker | no marker: drc 3 of 3 passed, the planes as black boxes | not run on 1.1 | E-05, E-06 |
| Clamped VDD_PL outputs | every one | 920 of 920, each straight to its own clamp | 920 of 920 | `make checks` |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes | passes | `make netsim` |
| Scan shift | every chain | 20 chains (650 in the top, 584, 584, 583 and 583 in a plane; spare flip-flops stay off the chains) | 20 chains | `make netsim` |
| Spare cells | about 1.5% of each level, in ECO 1's kinds | 200 in each plane (1.3%), 260 at the top (1.5%) | none | `make cell-kinds` |
| Mutants, default draw | 26 of 30, 14 of 20 | plane 29 of 30, 20 of 20; top 28 of 30, 20 of 20 | 30, 20; 29, 20 | S-13, S-14 |
| Coverage | 90% of lines and branches | plane 100% and 99.4%; top 99.4% and 99.3% | the same | S-13, S-14 |

S-13 and S-14 are the sign-off runs of the plane and the top on the layouts P-14 and T-20 of the clean build of dd24077 (figures in `runs/signoff.csv`); R-07 and R-08 the release runs on them, E-05 the top's extra-rule DRC (run again as E-06 on a byte-identical rebuild, whose excerpt is committed) and A-03 the strict antenna reading of the top's merged GDS. `make checks` and `make netsim` ran in the same build, and M-03 measured it (`runs/m03_release_1_2.rst`). Release 1.1's figures are those of S-09, S-10 and M-02. All are recorded in `runs/`.

## Issues

Issue 15 (release 1.2) stays open on four items of its targets; the rest of it has landed:

- Closed: the mainline and lock (release 1.1's patches applied, one pending list), the measure of release 1.1 (M-02), clock gating, the repair limits and aims, shared ties, port buffers only where needed, the top's AXI path fixed at its cause (+0.208 to +0.428 ns), spare cells, the derived outline, the power goals of both levels, setup and hold at both levels' sign-off, the review table (DR-33 to DR-52), the clean run and release runs.
- Open: cell area at both levels (three attempts, best figures below), the plane's south links against their budget, the flat hold bound and the clock skew limits, each under Open with its cause.

## Open

These items of release 1.2 stay open, each with its best figure and cause (`tb/pending` lists the two goals):

- Cell area, both levels (DR-42). The plane's best passing layout is 283,402 um2, 6.0% below release 1.1, against 10%. Three attempts went further and were undone: the kit's own slew limit (274,539 to 277,385 um2, which missed setup by 0.144 ns at sign-off and Liberty's slew limit), other core growths and repair aims, and 4.5 ns south links (296,981 um2). The 2,334 scan flip-flops take about 148,000 um2 that no change touches, the kit's fanout limit of 8 buffers the gated design's wide fan-outs (2,856 cells), and the gates, gated subtrees and spares add about 10,000 um2. The top reaches 317,037 um2, 9.6% below, against 10%; its links of up to 2 mm keep their repeaters under the 0.75 ns slew limit, and the kit's limit left them too slow (T-18), a longer wire limit and a wider center added repair (T-16, T-17). Records: `runs/p06_t19_release_1_2_closure.rst`.
- Plane south links (DR-41, and DR-27 with it). Measured from each plane's own mean clock arrival, the longest links take up to 3.837 ns in and 3.607 ns out, against the 3.6 ns budget. Closing the plane to 4.5 ns cost 13,600 um2 (P-19). The top times the links against the planes' views, and both levels' slack passes.
- Flat timing holds hold at -0.005 ns in the functional mode, +0.039 ns with the planes off and +0.011 ns in shift at the fast corner, against the release's +0.05 ns bound. Each level's own hold passes at sign-off (+0.059 and +0.078 ns).
- Clock skew: the plane's register spread is 0.348 ns at the slow corner (0.196 ns at the fast one) against 0.2 ns, where the padded ungated leaves and the gated subtrees part most, and plane-top pairs reach +0.345 ns against 0.22 ns. The top's worst pair is the AXI divider, which takes its clock 1.3 ns ahead of the core registers on purpose, against the synchronizer that releases its reset.

These weaknesses are known:

- Layout results move by several thousand um2 and a few tenths of a ns between runs that differ by one gate of the netlist (T-15 against T-19 and T-20). Every figure here is that of the one build of record, which the clean run reproduced byte for byte.
- Two tree buffers that the clock mux's moved test input left drive nothing in the top, and the flat timing check reads such outputs as having no wire.
- The top's hold at the typical corner on the north inputs is repaired only through the fast corner's; a partial run read +0.044 ns there, and the whole run +0.078 ns over all corners.
- Three mutants survive: a remap entry's gate clock inverted (the entry is written half a cycle early with the same value), the plane reset's term lost from the fail count's gate in plane 2 (no locked case resets plane 2 in mid-verify), and the acknowledge synchronizer's unreset second flop of release 1.0.
- The spare flip-flops are clock sinks that toggle every cycle (about 0.14 mW a plane), and they stay off the scan chains.
- Density rules were not run, and the kit's banks and the planes are black boxes in the DRC and LVS of the level above.
- Release 1.0's and 1.1's own weaknesses are in their release notes and their commits' README.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | release 1.2: both levels to GDS and every hand-off view, under `build/handoff` |
| `make synth-plane`, `make synth-top` | synthesized netlists |
| `make plane-place`, `make top-place` | placed databases (other stages: floorplan, pdn, cts, grt, drt, final, gds) |
| `make netsim` | scan shift, four-state reset and off/on netlist simulations |
| `make checks` | flat timing (with the plane links against their budget), clock skew, clamp, UPF, IR total and floorplan checks |
| `make check-antenna-strict` | the strict antenna reading of the top's GDS (about 25 minutes) |
| `make check-kit-markers`, `make check-plane-fragments` | place and measure the markers of a top extra-rule DRC run |
| `make bench-rejected` | the ordering cases on RTL built with each rejected design of the ordering models, which must fail |
| `make cell-kinds` | placed cells of both levels by kind, spares and clock gates included |
| `make measure` | power by group and unit, area by kind and unit and inserted cells by reason, from the layouts and a sign-off run |
| `make model` | the ordering models |
| `make signoff` | both layouts, the whole sign-off of both levels, the project's checks and the hand-off views (about an hour); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-drc-extra` | the top's DRC with the kit's extra rules (about 40 minutes), after the plane's whole sign-off on the same GDS |
| `make eco-source`, `make eco-plan`, `make eco-plane`, `make eco-top` | a functional ECO on these layouts from the patches in `eco/` (none now; see `eco/README.rst`) |

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, clock gating, resets, power sequences, floorplan, layout repair, budgets, spare cells and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: how to place, supply, time and test the block from its hand-off views, and where the spare cells stand
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan, of the closure runs and of release 1.2's plan
- `doc/release_notes.rst`: what releases 1.0, 1.1 and 1.2 hold
- `eco/README.rst`: how a functional ECO is made on these layouts
- `tb/README.rst`: the testbench's runs and the mutants that survive
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
