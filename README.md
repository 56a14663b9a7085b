# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 133.3 MHz. It takes program data from an x8 DQ bus at 1,066 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter that judges every verify against FAIL_LIMIT and counts the verifies that have ended. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,046.72 x 1,009.26 um, with the four planes in a row and the top's logic at the center. In release 1.3 it places 80,595 standard cells and eight SRAM banks, as release 1.2.2 did, of which 50,830 come from synthesis.

## Status

Release 1.3 is commit aa1124a, tagged `v1.3`. Its layouts and its sign-off of record come from one `make signoff SIGNOFF_ARGS=--record` from a fresh clone of ae30c78 with an empty build folder (about 50 minutes); the later commits change documents, run records and two make targets that the record names (`check-eco-pairs`, `check-antenna-strict-eco`). Commits after aa1124a change only the text that names it. It is release 1.2.2 with ECO 2, a change of function made in the metal layers alone on release 1.2.2's spare cells (record `runs/s24_s25_release_1_3.rst`):

- Each plane counts the verifies that have ended since its reset in PLANE_STATUS bits [5:4] (VERIFY_ENDS) and reads VERIFY_FAIL in bit 6, so that firmware can tell that a verify has ended. The top sets CA_ERROR bit 2 (HELD_NOT_READY) while the queue head is held by a clear PLANE_READY bit. The change is written as patches in `eco/` to release 1.2.2's RTL and testbench, which stay as they are.
- `make` rebuilds release 1.2.2's layouts byte for byte (P-20 and T-31) and then runs ECO 2 on them as scripted stages (`flow/eco/`): a plan of the new logic in the spares' kinds from nets found by query, spare flip-flops picked by their clock arrival at both corners and then by distance, gates by distance, the edit proved equal to the patched RTL's reference netlist, and an incremental route of the changed nets. The plane uses 17 spares and the top 9 (integration notes, Spare cells). No cell is added, removed, moved or resized.

The clean run gives `SIGNOFF PASS nif_plane-eco2: 30 passed` (run S-24) and `SIGNOFF PASS nif_top-eco2: 31 passed` (run S-25). Sign-off's frozen check finds 0 changes in the base layers, ports, pins, pin order, outline, clock tree, TopMetal1 and TopMetal2 against release 1.2.2's routed DEFs. On the ECO layouts the netlist simulations (scan shift through every chain, four-state reset, off/on) and the flat timing, clamp, UPF, IR and floorplan checks pass, and the clock skew check fails on the same two items as in release 1.2.2, both listed under Open. The release runs give `SIGNOFF PASS nif_plane-eco2: 31 passed` (R-13) and `SIGNOFF PASS nif_top-eco2: 32 passed` (R-14). On the merged GDS of release 1.3 the top's DRC with the kit's extra rules passed 3 of 3 items with no marker (E-09) and the strict antenna reading passed 423 items, with the same highest ratios as release 1.2.2, 192.5 and 155.3 (A-06). In the same clean run release 1.2.2's layouts were signed off again with its own configurations, with the results of S-20 and S-21 (S-22 and S-23: SIGNOFF OPEN, open only on the cell area goals). `make signoff` itself ended with `signoff: failed: checks eco2-checks`, on the clock skew check's two listed items at both releases. The pairs that the top's new register joins pass their own check (`make check-eco-pairs`, run on the same build from d0d12a5).

Release 1.2.2 is commit 31cb6bb, tagged `v1.2.2`: release 1.2.1 with a clock branch round the plane's banks, the top's north rows fenced and padded for hold, and late top registers clocked from earlier tree points (record `runs/s20_s21_release_1_2_2.rst`). Release 1.2.1 is commit b1e7dfe (`v1.2.1`), with a hold and link ECO at the end of the top's routing. Release 1.2 is commit ad9731a (`v1.2`), release 1.1's function built again as a new base with less area and power, clock gating and spare cells. Releases 1.0 and 1.1 are commits d2d6e49 and bdb6745 (`v1.0` and `v1.1`). To build an earlier release, check out its commit and run `make` or `make signoff` there. Each release's record is in `runs/`, with a before-and-after table against the release before it, and the release notes give the history.

| Target | Specification | Measured, release 1.3 | Release 1.2.2 | Run |
|---|---|---|---|---|
| Change of function in metal alone | only spare cells and Metal1 to Metal5 change | 17 spares in each plane, 9 at the top; 35 and 26 nets rewired, 43 and 69 rerouted; cells added, removed, moved and resized 0; frozen check 0 changes in 8 of 8 items at each level | (the base) | S-24, S-25 |
| Core clock, every mode, slow and fast corners | 7.5 ns, setup at least +0.15 ns, hold at least +0.05 ns | plane setup +0.587 ns, hold +0.063 ns; top setup +0.471 ns, hold +0.077 ns | plane +0.692, +0.063; top +0.471, +0.077 | S-24, S-25 |
| Flat timing of both levels | setup at least +0.15 ns, hold at least +0.05 ns | setup +0.302 ns (slow); hold +0.067, +0.072 and +0.067 ns at the fast corner in the func, pl_off and shift modes | +0.309; +0.067, +0.072, +0.067 | `make signoff` checks |
| Skew of the new registers' pairs | at most 0.22 ns, and 0.17 ns when the spare is picked | top: 43 pairs with AXI and core registers, worst -0.163 ns at the slow corner and -0.073 ns at the fast one (at the pick +0.134 and +0.053 ns against the core registers); plane: at the pick +0.040 and +0.022 ns, and every pair inside a plane within its 0.186 ns spread | (none) | `make check-eco-pairs`, edit step |
| Register spread inside a plane | at most 0.2 ns | 0.186 ns at the slow corner, 0.075 ns at the fast one | 0.187, 0.076 | `make signoff` checks |
| Skew between registers joined by a path | at most 0.22 ns | planes to top: planes 0 and 1 +0.208 and +0.210 ns, planes 2 and 3 +0.249 and +0.270 ns (slow): open; top +1.258 ns on the AXI divider, which leads on purpose | +0.207, +0.209, +0.248, +0.269; +1.258 | `make signoff` checks |
| Cell area | plane at most 271,400 um2, top at most 315,650 um2 (release 1.2's goals, 10% below release 1.1) | unchanged by the ECO: plane 282,932 um2 (6.2% below), top 323,792 um2 (7.7% below): both open | the same | S-22, S-23 |
| Power at the sign-off workload | plane at most 17.39 mW, top at most 92.23 mW (release 1.2's goals) | plane 9.23 mW, top 55.30 mW | 9.23; 55.29 | S-24, S-25 |
| Wire length | (a figure) | plane 1,292,280 um, top 2,097,680 um | 1,288,190; 2,096,030 | S-24, S-25 |
| Outline | derived at 52% and 5:1, under 973,000 / 5,420,000 um2 | plane 1,133.28 x 816.48 um, block 5,046.72 x 1,009.26 um, 5.000:1 | the same | S-24, S-25, checks |
| Plane south links at the top | within the plane's 3.6 ns budget | up to 3.472 ns in and 3.466 ns out | 3.472, 3.465 | `make signoff` checks |
| Hazard check in one cycle | registered head and pointers | one cycle, +1.179 ns at the slow corner | +1.179 | `make signoff` checks |
| DQ throughput | 1 beat per cycle | 1.0 (workload and readstream runs) | 1.0 | bench, S-24 |
| Data-out latency | at most 12 cycles | 11 cycles | 11 | bench, S-24 |
| Placed cells | about 71,000 | 80,595 placed (4 x 15,515 + 18,535), 50,830 synthesized | the same | S-24, S-25 |
| Plane utilization | 52% | 51.63% (cells and banks over the core, routed) | the same | `make signoff` checks |
| Channels between partitions | at most 40 um | 39.84 um | the same | `make signoff` checks |
| Global-route overflow before detailed routing | none, or a written reason | the ECO routes incrementally: plane 2 and top 26 gcells over the adjusted capacity, all with free tracks, and no router violation; the plane's 288 gcells of release 1.2.2 (176 vertical, 112 horizontal) lie at x 700 to 1,000 um and y 200 to 600 um, and no new wire runs through one in its own direction | plane 288, top 0 | S-24's build (`eco_plane/reports/congestion.txt`) |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 7.60 mV, VDD_PL 5.22 mV, VDD_AON 2.97 mV | the same | `make signoff` checks |
| Antennas | no violation; across the plane edge at most 220 (rule 200) | sign-off antenna check passes at both levels; strict reading 423 items passed, highest on a plane pin 192.5 (gate in a plane) and 155.3 (gate at the top) | 192.5, 155.3, 420 items | S-24, S-25, A-06 |
| Top DRC with the kit's extra rules | no marker | no marker: drc 3 of 3 passed on the merged GDS, the planes as black boxes | no marker | E-09 |
| Clamped VDD_PL outputs | every one | 920 of 920, each straight to its own clamp | the same | `make signoff` checks |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes on the ECO netlists | passes | `make signoff` netsim |
| Scan shift | every chain | 20 chains of release 1.2.2 (650 in the top, 584, 584, 583 and 583 in a plane); the two new registers of each plane and the top's one are off the chains | 20 chains | `make signoff` netsim |
| Spare cells | about 1.5% of each level, in ECO 1's kinds | 200 in each plane (1.3%), 260 at the top (1.5%); ECO 2 uses 17 and 9, so 183 and 251 stay free | 200, 260, none used | `make cell-kinds`, edit step |
| New tests of ECO 2 | each fails on release 1.2.2's RTL, passes on the patched RTL and the ECO netlists | 10 test groups in 5 runs fail on 1.2.2 (eco/README.rst); the bench and gate-level runs pass | (none) | S-24, S-25 |
| Mutants, default draw | 26 of 30, 14 of 20 | plane 29 of 30, 20 of 20; top 29 of 30, 20 of 20 | 29, 20; 28, 20 | S-24, S-25 |
| Coverage | 90% of lines and branches | plane 100% and 99.4%; top 99.4% and 99.3% | the same | S-24, S-25 |

S-24 and S-25 are the sign-off runs of the plane and the top of release 1.3, on the layouts P-21 and T-32 of the clean build of ae30c78 (figures in `runs/signoff.csv`), and S-22 and S-23 those of release 1.2.2's configurations on P-20 and T-31 in the same build. R-13 and R-14 are the release runs of release 1.3, E-09 the top's extra-rule DRC and A-06 the strict antenna reading of its merged GDS. The project's checks and the netlist simulations ran in the same build on the ECO layouts. The power by group and unit was measured on release 1.2 (M-03) and not again. All are recorded in `runs/`.

## Issues

Issue 20 (release 1.3, a metal-only ECO on release 1.2.2's spare cells) is resolved with release 1.3:

- Closed: the base (release 1.2.2's RTL, testbench and scripts unchanged, its databases rebuilt byte for byte, ECO 2 as patches in `eco/`, one pending list); the function in the interface and specification; the metal-only change as scripted stages with the spares picked by clock arrival and then distance; the sign-off configurations with their `[frozen]` tables and goals (S-24, S-25, R-13, R-14); the project's checks and netlist simulations on the ECO layouts; the tests, each seen failing on release 1.2.2's RTL, and ECO 2's function checks in CI; the mutants (one killed by a new test, two listed with their reasons); the review rows DR-57 to DR-63; the clean run, release runs, strict antenna reading and extra-rule DRC; the congested cells of the plane; the hand-off views of release 1.3 from `make`.
- Open and listed: release 1.2.2's open items, unchanged by the ECO (below).
- The main configurations' pending rows name `nif_plane` and `nif_top`, which the sign-off command matches to the runs of `signoff/nif_plane.toml` and `signoff/nif_top.toml` alone: a row `nif_plane:design` without a failure is refused in a run of `nif_plane` and passes unnoticed in a run of `nif_plane-eco2` (probe in the record), so they cover no ECO variant without a change of their keys.

## Open

These items of release 1.2.2 stay open in release 1.3, with their figures unchanged, because a metal-only change cannot move a cell or a clock branch (`tb/pending` lists the two goals, on the main configurations):

- Cell area, both levels (DR-42). The plane is 282,932 um2 in release 1.2.2, 6.2% below release 1.1, against 10%. Three attempts went further and were undone: the kit's own slew limit (274,539 to 277,385 um2, which missed setup by 0.144 ns at sign-off and Liberty's slew limit), other core growths and repair aims, and 4.5 ns south links (296,981 um2). The 2,334 scan flip-flops take about 148,000 um2 that no change touches, the kit's fanout limit of 8 buffers the gated design's wide fan-outs, and the gates, gated subtrees and spares add about 10,000 um2. The top reached 317,037 um2 in release 1.2, 9.6% below, against 10%; its links of up to 2 mm keep their repeaters under the 0.75 ns slew limit, and the kit's limit left them too slow (T-18), a longer wire limit and a wider center added repair (T-16, T-17). Release 1.2.1's hold and link ECO added 2,484 um2 to meet the flat bounds. In release 1.2.2 the top is 323,792 um2 (7.7% below): against release 1.2.1 its setup and design repair grew by 2,951 um2 and its port buffers by 3,088 um2, most of them north port buffers that hold repair turned into delay cells for the north ports' 0.12 ns margin (296 of them `sg13g2_dlygate4sd1_1` to `sd3_1`, none before), and the synthesized logic shrank by 2,299 um2 in sizing. Records: `runs/p06_t19_release_1_2_closure.rst`, `runs/s16_s17_release_1_2_1.rst`, `runs/s20_s21_release_1_2_2.rst`.
- Skew between registers joined by a path, planes 2 and 3 against the top: +0.248 and +0.269 ns against 0.22 ns at the slow corner, through `cmd_col[0]` (+0.299 and +0.345 ns in release 1.2.1; planes 0 and 1 now pass at +0.207 and +0.209 ns, and every pair passes at the fast corner). The cause, measured on T-29: the top's registers spread from 3.99 to 4.40 ns at the slow corner, while the planes' lie from 4.10 to 4.32 ns. The two cells ahead of the largest branch of ungated top registers align its 403 registers with the planes' (4.21 against their mean of 4.22 ns), and the other 755 ungated top registers, among them the sequencer's column registers that launch `cmd_col` at 3.99 to 4.02 ns, arrive up to 0.23 ns earlier. Three attempts: those two cells (release 1.2); the plane's clock branch round the banks with the top's north fixes (release 1.2.2, which brought planes 0 and 1 under the limit); and the two cells ahead of each of the 16 ungated branches with 1,160 registers (T-30), whose global routing stopped on congestion by plane 3's north pins (GRT-0232). A tree estimate at the clock tree stage foretells the routed arrivals of the top's registers poorly (on T-29 a correlation of 0.49 and 0.09 ns of scatter), so a finer alignment would have to follow the routed layout.
- The AXI divider's pairs (the item that the issue's limit states wrongly, under Issues): +1.258 ns at the slow corner (capture less launch) from the divider to the crossbar's write registers.

These weaknesses are known:

- ECO 2's tests cannot show that a hold wins over a write-1 clear of CA_ERROR bit 2 in the same cycle. A hold lasts until a later PLANE_READY write, so the bit is set again on the next edge whichever wins, and no read falls between two edges. A copy of the RTL in which the clear wins passes every run (`eco/README.rst`).
- The sign-off command's mutant draw places no mutant in ECO 2's new logic. The hand-made faults of the testbench patch (among them the clear unwired and the clear taken from write data bit 1) are its only fault test.
- Two mutants survive, listed in `tb/README.rst`: a remap entry's gate clock inverted in the plane, which writes the entry half a cycle early with the same value, so that no beat, register answer or register read differs (only `pb_tx_col` while `pb_tx_valid` is low, which the interface leaves undefined, can differ); and the acknowledge synchronizer's unreset second flop, which differs only for one cycle after a test-mode `por_n` pulse, four edges before any read. The third survivor of release 1.2.2, the plane reset's term lost from the fail count's gate, is now killed by `reset_core`.
- The new registers (VERIFY_ENDS in each plane, CA_ERROR bit 2 at the top) stay off the scan chains, so scan test does not cover them.
- The plane's setup slack falls from +0.692 to +0.587 ns at sign-off on the path from `rst_n` into answer bit 6, because the nearest free spares of the right kinds stand up to 290 um from their pins (group 6's AOI cell went to VERIFY_ENDS bit 0, so bit 1's is in group 9).
- CA_ERROR bit 2 is also set while a command waits through a power-down or for a ready bit that software has not set yet. Software of release 1.2.2 that compares the whole register with 0 takes that as an error.
- Layout results move by several thousand um2 and a few tenths of a ns between runs that differ by one gate of the netlist (T-15 against T-19 and T-20) or one step of the flow (T-27 to T-29). Every figure here is that of the one build of record. Release 1.2.2's layouts are rebuilt byte for byte, and the ECO's edit, route and final stages gave the same DEFs in the work tree and in the clean run.
- The hold and link ECO of release 1.2.1 judges its delay cells with the top's own timing on placement estimates, and the flat timing check judges the result. The tree builder keeps its buffers out of the planes' north fences. The top's hold at the typical corner on the north inputs is repaired only through the fast corner's.
- The spare flip-flops are clock sinks that toggle every cycle (about 0.14 mW a plane).
- Density rules were not run, and the kit's banks and the planes are black boxes in the DRC and LVS of the level above.
- Earlier releases' own weaknesses are in their release notes and their commits' README.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | release 1.3: release 1.2.2's layouts, ECO 2 on them, and every hand-off view of the ECO layouts, under `build/handoff/eco2` |
| `make handoff-1.2.2` | release 1.2.2's own hand-off views, under `build/handoff` |
| `make synth-plane`, `make synth-top` | synthesized netlists |
| `make plane-place`, `make top-place` | placed databases (other stages: floorplan, pdn, cts, grt, drt, final, gds, and `top-eco`, the top's hold and link ECO) |
| `make netsim` | scan shift, four-state reset and off/on netlist simulations |
| `make checks` | flat timing (with the plane links against their budget), clock skew, clamp, UPF, IR total and floorplan checks |
| `make check-antenna-strict` | the strict antenna reading of the top's GDS (about 25 minutes) |
| `make check-kit-markers`, `make check-plane-fragments` | place and measure the markers of a top extra-rule DRC run |
| `make bench-rejected` | the ordering cases on RTL built with each rejected design of the ordering models, which must fail |
| `make cell-kinds` | placed cells of both levels by kind, spares and clock gates included |
| `make measure` | power by group and unit, area by kind and unit and inserted cells by reason, from the layouts and a sign-off run |
| `make model` | the ordering models |
| `make signoff` | both releases' layouts, the whole sign-off of both levels of each (`signoff/nif_plane.toml`, `nif_top.toml`, `nif_plane_eco2.toml`, `nif_top_eco2.toml`), the project's checks of both and the netlist simulations and hand-off views of release 1.3 (about an hour); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-drc-extra`, `make signoff-drc-extra-eco` | the top's DRC with the kit's extra rules on release 1.2.2's or release 1.3's merged GDS (about 25 minutes), after the plane's whole sign-off on the same GDS |
| `make eco-source`, `make eco-reference`, `make eco-plane`, `make eco-top`, `make eco` | ECO 2 from the patches in `eco/`: the patched copy, its reference netlists, and the metal-only change of each level (`eco/README.rst`) |
| `make check-antenna-strict-eco`, `make check-eco-pairs` | the strict antenna reading of release 1.3's merged GDS, and the pairs of the top's new register |

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels, for release 1.2.2's RTL and for ECO 2's patched copy, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, clock gating, resets, power sequences, floorplan, layout repair, budgets, spare cells and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: how to place, supply, time and test the block from its hand-off views, where the spare cells stand and which ECO 2 uses
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan, of the closure runs, of release 1.2's plan and of its later layout runs
- `doc/release_notes.rst`: what releases 1.0, 1.1, 1.2, 1.2.1, 1.2.2 and 1.3 hold
- `eco/README.rst`: how ECO 2 is made on release 1.2.2's layouts, and its tests
- `tb/README.rst`: the testbench's runs and the mutants that survive
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
