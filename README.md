# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 133.3 MHz. It takes program data from an x8 DQ bus at 1,066 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,187.84 x 1,031.94 um, with the four planes in a row and the top's logic at the center. It places 98,289 standard cells and eight SRAM banks.

## Status

Release 1.0, with every item of the closure closed. The sign-off of record is one `make signoff` from a fresh clone with an empty build folder, at commit 479b1b5: it rebuilt both levels from committed files and gave SIGNOFF PASS for `nif_plane` (run S-07, 30 passed) and `nif_top` (run S-08, 31 passed), with every figure within 2% of the record, and the project's own checks and the hand-off views passed (`runs/s07_s08_clean_signoff.rst`). On the same layouts the release runs R-03 and R-04 give `SIGNOFF PASS nif_plane: 30 passed` and `SIGNOFF PASS nif_top: 31 passed`, and the top's DRC with the kit's extra rules passes (E-04). The layouts are byte for byte those of the first clean run at commit 02ddb44 (S-05, S-06, layouts P-04 and T-07), from which release 1.0 was tagged `v1.0`. Since the tag, the testbench gained two ordering cases, the extra-rule DRC target gained a check of the plane run that it relies on, and the GDS is written without dates. Every figure below holds for both commits. The head of main (bc54a35 and the records after it) adds a latency check to the testbench's `registers` run, after which the command's design, bench, gatesim, mutants and coverage checks passed again at both levels with the same figures (F-01 and CI, in the same record).

The RTL is frozen at commit 9faa30a. A later RTL change needs a reason from a report, a review row or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode, slow and fast corners | 7.5 ns | plane setup +0.613 ns, hold +0.077 ns; top setup +0.208 ns, hold +0.099 ns (sign-off, extracted) | S-07, S-08 |
| Flat timing of both levels | no negative slack | setup +0.288 ns (slow), hold +0.056 ns (fast) | `make check-flat-timing`, S-07/S-08 |
| Clock skew inside a plane | well under 0.2 ns | 0.070 ns (slow), 0.028 ns (fast) | `make check-clock-skew`, S-07/S-08 |
| Skew between top registers joined by a path | at most 0.22 ns | 0.201 ns (slow) | `make check-clock-skew` |
| Skew between plane and top registers joined by a path | at most 0.22 ns | 0.154 ns (slow) | `make check-clock-skew` |
| Plane insertion against the top's lead | equal | 1.519 ns against 1.547 to 1.579 ns (slow) | `make check-clock-skew` |
| Hazard check in one cycle | registered head and pointers | one cycle, +1.028 ns at the slow corner | flat timing, S-07/S-08 |
| DQ throughput | 1 beat per cycle | 1.0 (workload and readstream runs) | bench |
| Data-out latency | at most 12 cycles | 11 cycles | bench, latency run |
| Placed cells | about 71,000 | 98,289 placed, 68,561 synthesized (Sizes section of the specification) | `make cell-kinds`, S-07/S-08 |
| Cells a plane | about 14,000 | 14,070 synthesized (REMAP_ENTRIES 54), 18,981 placed | synthesis, P-04 |
| Cells at the top | about 15,000 | 12,281 synthesized, 22,365 placed | synthesis, T-07 |
| Outline, plane / top | at most 973,000 / 5,420,000 um2 | 960,547 / 5,353,540 um2 | S-07, S-08 |
| Plane utilization | 52% | 51.16% (cells and banks over the core, routed) | P-04 |
| Channels between partitions | at most 40 um | 39.84 um | T-07 |
| Aspect ratio | 5:1 | 5.03:1 | T-07 |
| Global-route overflow before detailed routing | none, or a written reason | plane 118 gcells, all with free tracks; top 0 | P-04, T-07 |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 13.89 mV, VDD_PL 11.04 mV, VDD_AON 3.59 mV | `make check-ir`, S-07/S-08 |
| Antennas across the plane edge | at most 220 (rule 200) | highest on a plane pin 174.0 (gate at the top), 143.8 (gate in a plane) | A-01 |
| Top DRC with the kit's extra rules | no marker | none counted; the one marker inside a plane's black box lies on plane metal that meets its rule | E-03, E-04, `make check-plane-fragments` |
| Clamped VDD_PL outputs | every one | 920 of 920, each straight to its own clamp | `make check-clamps` |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes | `make netsim-power` |
| Scan shift | every chain | 20 chains (650 in the top, 571 or 570 in a plane) | `make netsim-scan` |
| Mutants, default draw | 26 of 30, 14 of 20 | plane 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | S-07, S-08 |
| Mutants, seeds 1 to 3 | the same bars | top 27, 30, 27 of 30; plane 30, 29, 29 of 30 | `runs/m01_mutant_draws.rst` |
| Coverage | 90% of lines and branches | plane 100% and 99.4%; top 99.4% and 99.3% | S-07, S-08 |

P-04 and T-07 are the plane and top layouts of the clean runs, S-07 and S-08 (and S-05 and S-06 before them) their sign-off runs, E-04 the extra-rule DRC, and A-01 the strict antenna reading on the same layouts. All are recorded in `runs/`.

## Decks

The plane's DRC runs the kit's main and extra rules in its whole runs (S-07) and the main rules in its release run (R-03). The top's DRC runs the main rules (`[decks] extra_rules = false`, as a release of over 10,000 cells does) in S-08 and R-04, and `make signoff-drc-extra` runs it with the extra rules as well. On T-07 that run passed twice (E-03, 36 minutes, and E-04, 40 minutes), with the planes kept as black boxes because the plane's passing run was found for the same GDS. Its one marker, `M4.d` inside plane 1, is not counted by the command, and `make check-plane-fragments` shows that it lies on a Metal4 rectangle that merges in the plane with two via enclosures into 0.1449 um2, against the rule's 0.144 um2. An earlier run on the same layout (E-01) found no plane run for the current GDS in its build folder, read the planes flat and failed on 8,192 off-grid Metal1 pin shapes of the kit's SRAM banks (`make check-kit-markers`). The target now stops unless the plane's passing run matches the plane's GDS. The records are in `runs/e01_a01_decks.rst`. Density rules were not run at either level.

## Open

No item of the closure stays open, and `signoff/pending` is empty.

These weaknesses are known:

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
| `make` | both levels to GDS and every hand-off view of both, under `build/handoff` |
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
| `make signoff` | both levels to GDS, the whole sign-off of the plane and then the top, the project's checks and the hand-off views (about an hour); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-drc-extra` | the top's DRC with the kit's extra rules (about 40 minutes), after the plane's whole sign-off on the same GDS |

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, resets, power sequences, floorplan, budgets and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: how to place, supply, time and test the block from its hand-off views
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan and of the closure runs
- `doc/release_notes.rst`: what release 1.0 holds and what changed since the first full pass
- `tb/README.rst`: the testbench's runs and the mutants that survive
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
