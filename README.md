# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 133.3 MHz. It takes program data from an x8 DQ bus at 1,066 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,187.84 x 1,031.94 um, with the four planes in a row and the top's logic at the center. In release 1.1 it places 99,321 standard cells and eight SRAM banks.

## Status

Release 1.1 is commit bdb6745, tagged `v1.1`. It adds FAIL_LIMIT and VERIFY_FAIL to each plane, so that every verify is judged against a fail-bit limit (Fail-bit count in the specification), as an ECO on the routed layouts of release 1.0 (`eco/`). The frozen RTL, testbench and layout scripts of release 1.0 are unchanged, the synthesis script only gained two optional words for the ECO, and `make release-1.0` still rebuilds release 1.0's netlists and layouts byte for byte. Release 1.0 is commit d2d6e49, tagged `v1.0` when it was made (tags do not travel with this history, so the tag is set again on that commit).

The sign-off of record is one `make signoff` from a fresh clone of bdb6745 with an empty build folder (61 min 42 s). It rebuilt release 1.0's layouts P-04 and T-07 byte for byte, applied the ECO and gave `SIGNOFF PASS nif_plane-eco1: 30 passed` (run S-09) and `SIGNOFF PASS nif_top-eco1: 31 passed` (run S-10), and the project's checks and the hand-off views of release 1.1 passed (`runs/s09_s10_release_1_1.rst`). The ECO added 259 cells to the plane, removed 1 and moved none, against a target of at most 428 (twice the size derived in the Sizes section of the specification), and the top's netlist, placement and layers are T-07's. On the same layouts the release runs give `SIGNOFF PASS nif_plane-eco1: 31 passed` (R-05) and `SIGNOFF PASS nif_top-eco1: 32 passed` (R-06), with every figure within 2% of the record (24 min 44 s for both). Release 1.0's own sign-off runs of record are S-07 and S-08 at commit 479b1b5, and its layouts are those of release 1.1 below the plane's ECO.

| Target | Specification | Measured, release 1.1 | Run |
|---|---|---|---|
| Core clock, every mode, slow and fast corners | 7.5 ns | plane setup +0.613 ns, hold +0.077 ns; top setup +0.208 ns, hold +0.099 ns (sign-off, extracted); release 1.0 the same | S-09, S-10 |
| ECO slack against release 1.0 | no less than 1.0's less 20 ps | plane +0.613 against +0.613 ns, +0.077 against +0.077 ns; top unchanged | S-09, S-10 |
| ECO size | at most 428 cells added, none moved | 259 added, 1 removed (listed), 0 moved, 0 resized, 678 nets rerouted | S-09 |
| Flat timing of both levels | no negative slack | setup +0.287 ns (slow), hold +0.060 ns (fast) | `make eco-checks`, S-09/S-10 |
| Clock skew inside a plane | well under 0.2 ns | 0.110 ns (slow), 0.049 ns (fast); 0.070 ns in release 1.0 | `make eco-checks`, S-09/S-10 |
| Skew between top registers joined by a path | at most 0.22 ns | 0.201 ns (slow) | `make eco-checks` |
| Skew between plane and top registers joined by a path | at most 0.22 ns | 0.154 ns (slow) | `make eco-checks` |
| Plane insertion against the top's lead | equal | 1.522 ns against 1.547 to 1.579 ns (slow) | `make eco-checks` |
| Hazard check in one cycle | registered head and pointers | one cycle, +1.028 ns at the slow corner | flat timing, S-09/S-10 |
| DQ throughput | 1 beat per cycle | 1.0 (workload and readstream runs) | bench, S-09 |
| Data-out latency | at most 12 cycles | 11 cycles | bench, latency run |
| Placed cells | about 71,000 | 99,321 placed, 69,709 synthesized (Sizes section of the specification) | S-09, S-10 |
| Cells a plane | about 14,000 | 14,357 synthesized (14,070 in release 1.0), 19,239 placed | S-09 |
| Cells at the top | about 15,000 | 12,281 synthesized, 22,365 placed | S-10 |
| Outline, plane / top | at most 973,000 / 5,420,000 um2 | 960,547 / 5,353,540 um2 | S-09, S-10 |
| Plane utilization | 52% | 51.69% (cells and banks over the core, routed) | P-05 |
| Channels between partitions | at most 40 um | 39.84 um | T-08 |
| Aspect ratio | 5:1 | 5.03:1 | T-08 |
| Global-route overflow before detailed routing | none, or a written reason | plane 118 gcells, all with free tracks (P-04; the ECO routes incrementally); top 0 | P-04, T-07 |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 14.01 mV, VDD_PL 11.21 mV, VDD_AON 3.59 mV | `make eco-checks`, S-09/S-10 |
| Antennas across the plane edge | at most 220 (rule 200) | highest on a plane pin 174.0 (gate at the top), 143.8 (gate in a plane), 560 items passed | A-02, `make check-antenna-strict` with the release 1.1 settings |
| Top DRC with the kit's extra rules | no marker | not run on release 1.1; release 1.0: none counted (E-03, E-04) | E-04 |
| Clamped VDD_PL outputs | every one | 920 of 920, each straight to its own clamp | `make eco-checks` |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes, with the patched RTL and testbench | `make eco-checks` |
| Scan shift | every chain | 20 chains (650 in the top, 596, 597, 571 and 570 in a plane) | `make eco-checks` |
| Mutants, default draw | 26 of 30, 14 of 20 | plane 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | S-09, S-10 |
| Mutants, seeds 1 to 3 | the same bars | release 1.0: top 27, 30, 27 of 30; plane 30, 29, 29 of 30 | `runs/m01_mutant_draws.rst` |
| Coverage | 90% of lines and branches | plane 100% and 99.5%; top 99.4% and 99.3% | S-09, S-10 |

P-05 is the plane's ECO layout and T-08 the top with it, both from the clean run of bdb6745, and S-09 and S-10 their sign-off runs. A-02 is the strict antenna reading of T-08's merged GDS in the same build. P-04, T-07, S-07, S-08, E-04 and A-01 are release 1.0's. All are recorded in `runs/`.

## Decks

The plane's DRC runs the kit's main and extra rules in its whole runs (S-07) and the main rules in its release run (R-03). The top's DRC runs the main rules (`[decks] extra_rules = false`, as a release of over 10,000 cells does) in S-08 and R-04, and `make signoff-drc-extra` runs it with the extra rules as well. On T-07 that run passed twice (E-03, 36 minutes, and E-04, 40 minutes), with the planes kept as black boxes because the plane's passing run was found for the same GDS. Its one marker, `M4.d` inside plane 1, is not counted by the command, and `make check-plane-fragments` shows that it lies on a Metal4 rectangle that merges in the plane with two via enclosures into 0.1449 um2, against the rule's 0.144 um2. An earlier run on the same layout (E-01) found no plane run for the current GDS in its build folder, read the planes flat and failed on 8,192 off-grid Metal1 pin shapes of the kit's SRAM banks (`make check-kit-markers`). The target now stops unless the plane's passing run matches the plane's GDS. The records are in `runs/e01_a01_decks.rst`. In release 1.1 the plane's whole run (S-09) ran the main and extra rules on the changed plane and its release run (R-05) the main rules, the top's runs (S-10, R-06) ran the main rules on the merged GDS, and the top's extra-rule run was not repeated. Density rules were not run at either level.

## Open

No item of the closure or of release 1.1 stays open, and `signoff/pending` is empty.

These weaknesses are known. Those of release 1.1 come first:

- The new registers hang on existing clock leaves, at most two to a leaf, so the plane's spread of register arrivals is 0.110 ns at the slow corner (0.070 ns in release 1.0) and its worst clock slew 100 ps (53 ps), both within their limits of 0.2 ns and 150 ps.
- The rows near the register window had little room, so the legalizer placed some new cells up to 145 um from where their pins drew them. Timing met its targets with the plane's worst path still one of release 1.0.
- The sign-off command refuses a `[frozen]` start that equals the final layout, which a top kept as T-07 is. It judges the top's ports, netlist and clock tree from T-07's netlist, and `make check-eco-top` judges placement, base layers, pins and outline by comparing every kept file with T-07's (seen failing on a copy with one cell moved).
- In one work-tree build the ECO's route step gave a slightly different routed plane (flow slack +0.917 against +0.914 ns) from the same repaired database. Every later build, the clean run's included, gave the same DEF.
- The top's DRC with the kit's extra rules was not run on release 1.1. The plane's whole run (S-09) ran the extra rules on the changed plane.
- VERIFY_FAIL is judged one cycle after the last verify word is counted, from the registered count, because the first form of the change, which judged it at the count, missed the plane's setup slack. The specification states the rule, including which limit a verify meets when a FAIL_LIMIT write lands in its last cycle.
- The change's size in the specification is that of the second form of the patch, derived from its RTL after the first form had been synthesized and laid out. The first form's own derivation (29 flip-flops, about 125 gates) is kept there beside it.

- The top alone has +0.208 ns of setup slack at sign-off, 0.31 ns less than S-04, on a path from the AXI clock into the core clock: the two cells that align the top's registers with the planes' also delay the AXI clock's divider. Flat timing, which sees the planes' registers, has more margin than before.
- The outer planes' command links take up to 3.56 ns at the top, against the 3.0 ns input budget to which the plane was closed. The top times them against the planes' own views, which pass.
- One top mutant survives in the default draw and at seed 1: the acknowledge synchronizer's second flop loses its reset, which no port can see. The survivors of the seeded draws are argued in `tb/README.rst`. One of them, the register engine's inverted AXI phase, is now caught by the `registers` run, and the hold compare of the plane's column cache is argued from the RTL with a probe run, without a formal proof.
- The plane starts detailed routing with 118 gcells over its adjusted capacity, at the bank channel's mouth and west of the upper bank. The global router finds free tracks for every one, and counting every track slowed a plane input path by 0.18 ns.
- The skew check's spread over all 2,481 top registers is 0.223 ns at the slow corner. It is reported and not judged, because most of those registers share no path.
- Two ordering cases do not see the rejected design that they came from (06 for the tag block, 07 for the power-down drain), because other logic covers those traces in the RTL. Cases 08 and 09 see them, and `make bench-rejected` fails each of the six rejected designs on its cases. Case 09 depends on the cycle at which the power-down write lands, and sees the design with the write up to two cycles late (one in four states).
- DRC density rules were not run, and the kit's banks and the planes are black boxes in the DRC and LVS of the level above.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | release 1.1: release 1.0's layouts, the ECO on them and every hand-off view of both levels, under `build/handoff/eco1` |
| `make release-1.0` | release 1.0: both levels to GDS and every hand-off view, under `build/handoff` |
| `make eco-source`, `make eco-plan` | the RTL and testbench with the patches of `eco/`, and the ECO's plan (changed registers, cones, proofs) |
| `make eco-plane`, `make eco-top` | the plane's ECO steps (edit, place, scan, repair, route, final) with its GDS and views, and the top with the changed plane |
| `make eco-checks`, `make check-eco-top` | the project's checks, netlist simulations and hand-off views of release 1.1, and the top's layout against T-07 |
| `make synth-plane`, `make synth-top` | synthesized netlists |
| `make plane-place`, `make top-place` | placed databases (other stages: floorplan, pdn, cts, grt, drt, final, gds) |
| `make netsim` | scan shift, four-state reset and off/on netlist simulations |
| `make checks` | flat timing, clock skew, clamp, UPF, IR total and floorplan checks |
| `make check-antenna-strict` | the strict antenna reading of the top's GDS (about 25 minutes) |
| `make check-kit-markers` | places every marker of a top extra-rule DRC run that read the planes flat on the kit's SRAM banks |
| `make check-plane-fragments` | measures every area marker of the top's extra-rule DRC run inside a plane on the merged GDS |
| `make bench-rejected` | the ordering cases on RTL built with each rejected design of the ordering models, which must fail |
| `make cell-kinds` | placed cells of both levels by kind |
| `make model` | the ordering models |
| `make signoff` | release 1.1: release 1.0's layouts, the ECO, the whole sign-off of both ECO configurations, the project's checks and the hand-off views (about an hour); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-1.0` | the same for release 1.0, with its own configurations |
| `make signoff-drc-extra` | the top's DRC with the kit's extra rules (about 40 minutes), after the plane's whole sign-off on the same GDS |

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels for release 1.0 and, on the patched RTL and testbench, for release 1.1, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, resets, power sequences, floorplan, budgets and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: how to place, supply, time and test the block from its hand-off views
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan and of the closure runs
- `doc/release_notes.rst`: what releases 1.0 and 1.1 hold
- `eco/README.rst`: the change of release 1.1 and its patches
- `tb/README.rst`: the testbench's runs and the mutants that survive
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
