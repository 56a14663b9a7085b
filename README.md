# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 133.3 MHz. It takes program data from an x8 DQ bus at 1,066 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter that judges every verify against FAIL_LIMIT. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,046.72 x 1,009.26 um, with the four planes in a row and the top's logic at the center. In release 1.2.2 it places 80,595 standard cells and eight SRAM banks, of which 50,830 come from synthesis.

## Status

Release 1.2.2 is the commit tagged `v1.2.2`. Its layouts and its sign-off of record come from one `make signoff SIGNOFF_ARGS=--record` from a fresh clone of db3eaf7 with an empty build folder (about 25 minutes); the later commits change only documents, run records and the text of the pending list. It is release 1.2.1 with three changes of the layout flows and none of the RTL (record `runs/s20_s21_release_1_2_2.rst`):

- In the plane, a gated net whose registers lie across a bank from its gate takes a branch of its own round the banks' east end (P-20). The plane's registers now spread 0.187 ns at the slow corner, against 0.348 ns, and the plane-top pairs of planes 0 and 1 meet their 0.22 ns.
- At the top, every repair cell on a net of the north rows joins the plane's north fence, and the north ports are repaired to 0.12 ns more hold margin. On P-20 the hold and link ECO's routing had not converged without them (T-22 to T-28).
- At the top, a register that the clock tree reaches more than 0.25 ns after the mean is clocked from an earlier tree point. On the first clean run of these changes (S-19), the isolation register of plane 0 ran 0.53 ns late and failed sign-off's port skew.

The clean run gives `SIGNOFF OPEN nif_plane: 28 passed; open: goals` (run S-20) and `SIGNOFF OPEN nif_top: 28 passed; open: levels, goals` (run S-21). The netlist simulations and the flat timing, clamp, UPF, IR and floorplan checks pass in the same build. The clock skew check fails on the plane-top pairs of planes 2 and 3 and on the AXI divider's pairs, both listed under Open. The release runs on the same layouts give `SIGNOFF FAIL nif_plane: 29 passed; failed: goals` (R-11) and `SIGNOFF FAIL nif_top: 29 passed; failed: levels, goals` (R-12): a release run counts every open item as failed, and the only ones are the cell area goals listed under Open (the top's levels check fails because the plane's verdict does). On the same GDS the top's DRC with the kit's extra rules passed 3 of 3 items with the planes as black boxes (E-08), and the strict antenna reading passed 420 items (A-05).

Release 1.2.1 is commit b1e7dfe, tagged `v1.2.1`: release 1.2 with a hold and link ECO at the end of the top's routing, which times the routed top flat with the planes and closes the flat hold bound and the plane's south link budget (specification, Layout repair; record `runs/s16_s17_release_1_2_1.rst`). Release 1.2 is commit ad9731a, tagged `v1.2`; it is commit dd24077 with one stale row taken off the pending list. It builds release 1.1's function again as a new base with less area and power: the register groups that load on an enable are clock-gated (75 gates in each plane, 26 at the top), placement keeps no buffers of its own, repair aims at the sign-off targets plus each level's measured gap, ties are shared, the outline is derived again at 52% and 5:1, the plane's south links are budgeted at 3.6 ns, and both levels hold spare cells for a later metal-only change. The changes, their derivations and the figures they moved are in the specification (Clock gating, Clock trees, Floorplan, Layout repair, Port budgets, Spare cells) and in `runs/m02_release_1_1.rst`, which measured release 1.1 first. Releases 1.0 and 1.1 are commits d2d6e49 and bdb6745 (tags `v1.0` and `v1.1`): check out the commit and run `make` or `make signoff` there. Each release's own record is in `runs/`, with a before-and-after table against the release before it.

| Target | Specification | Measured, release 1.2.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Core clock, every mode, slow and fast corners | 7.5 ns, setup at least +0.15 ns, hold at least +0.05 ns | plane setup +0.692 ns, hold +0.063 ns; top setup +0.471 ns, hold +0.077 ns | plane +0.613, +0.077; top +0.208, +0.099 | S-20, S-21 |
| Cell area | plane at most 271,400 um2, top at most 315,650 um2 (10% below release 1.1) | plane 282,932 um2 (6.2% below), top 323,792 um2 (7.7% below; 317,037 in release 1.2, 319,521 in 1.2.1): both open | 301,562; 350,729 | S-20, S-21 |
| Power at the sign-off workload | plane at most 17.39 mW, top at most 92.23 mW (15% below) | plane 9.23 mW, top 55.29 mW, of which the top's own about 18.37 mW (the top's figure less four planes') | 20.46; 108.51 (26.67) | S-20, S-21 |
| Outline | derived at 52% and 5:1, under 973,000 / 5,420,000 um2 | plane 1,133.28 x 816.48 um, block 5,046.72 x 1,009.26 um, 5.000:1 (goals met) | 1,139.52 x 842.94; 5,187.84 x 1,031.94 | S-20, S-21, `make checks` |
| Flat timing of both levels | setup at least +0.15 ns, hold at least +0.05 ns | setup +0.309 ns (slow); hold +0.067, +0.072 and +0.067 ns at the fast corner in the func, pl_off and shift modes | +0.287, +0.060 (no bound) | `make checks` |
| Plane south links at the top | within the plane's 3.6 ns budget | up to 3.472 ns in and 3.465 ns out (plane 0 in, plane 3 out) | 3.56 ns against 3.0 ns | `make checks` |
| Register spread inside a plane | at most 0.2 ns | 0.187 ns at the slow corner, 0.076 ns at the fast one (0.348 and 0.196 ns in release 1.2.1) | 0.110 ns | `make checks` |
| Skew between registers joined by a path | at most 0.22 ns | planes to top: planes 0 and 1 +0.207 and +0.209 ns, planes 2 and 3 +0.248 and +0.269 ns (slow; +0.345 ns in release 1.2.1): open; top +1.258 ns on the AXI divider, which leads on purpose | 0.154; 0.201 ns | `make checks` |
| Hazard check in one cycle | registered head and pointers | one cycle, +1.179 ns at the slow corner | +1.028 ns | `make checks` |
| DQ throughput | 1 beat per cycle | 1.0 (workload and readstream runs) | 1.0 | bench, S-20 |
| Data-out latency | at most 12 cycles | 11 cycles | 11 | bench, S-20 |
| Placed cells | about 71,000 | 80,595 placed (4 x 15,515 + 18,535), 50,830 synthesized | 99,321; 69,709 | S-20, S-21 |
| Plane utilization | 52% | 51.63% (cells and banks over the core, routed) | 51.69% | `make checks` |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | `make checks` |
| Global-route overflow before detailed routing | none, or a written reason | plane 288 gcells, all with free tracks (the detailed router finishes with no violation); top 0 | 118; 0 | S-20, S-21 builds |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 7.60 mV, VDD_PL 5.22 mV, VDD_AON 2.97 mV | 14.01, 11.21, 3.59 mV | `make checks` |
| Antennas across the plane edge | at most 220 (rule 200) | highest on a plane pin 192.5 (gate in a plane), 155.3 (gate at the top), 420 items passed | 143.8, 174.0 | A-05 |
| Top DRC with the kit's extra rules | no marker | no marker: drc 3 of 3 passed, the planes as black boxes | not run on 1.1 | E-08 |
| Clamped VDD_PL outputs | every one | 920 of 920, each straight to its own clamp | 920 of 920 | `make checks` |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes | passes | `make netsim` |
| Scan shift | every chain | 20 chains (650 in the top, 584, 584, 583 and 583 in a plane; spare flip-flops stay off the chains) | 20 chains | `make netsim` |
| Spare cells | about 1.5% of each level, in ECO 1's kinds | 200 in each plane (1.3%), 260 at the top (1.5%) | none | `make cell-kinds` |
| Mutants, default draw | 26 of 30, 14 of 20 | plane 29 of 30, 20 of 20; top 28 of 30, 20 of 20 | 30, 20; 29, 20 | S-20, S-21 |
| Coverage | 90% of lines and branches | plane 100% and 99.4%; top 99.4% and 99.3% | the same | S-20, S-21 |

S-20 and S-21 are the sign-off runs of the plane and the top on the layouts P-20 and T-31 of the clean build of db3eaf7 (figures in `runs/signoff.csv`); R-11 and R-12 the release runs on them, E-08 the top's extra-rule DRC and A-05 the strict antenna reading of the top's merged GDS. `make checks` and `make netsim` ran in the same build. The power by group and unit was measured on release 1.2 (M-03, `runs/m03_release_1_2.rst`) and not again. Release 1.1's figures are those of S-09, S-10 and M-02. All are recorded in `runs/`.

## Issues

Issue 15 (release 1.2) is resolved with release 1.2.2. Every item has landed, and the targets that three attempts missed stay listed under Open with their best figures and causes, as the issue allows:

- Closed: the mainline and lock (release 1.1's patches applied, one pending list), the measure of release 1.1 (M-02), clock gating, the repair limits and aims, shared ties, port buffers only where needed, the top's AXI path fixed at its cause, spare cells, the derived outline, the power goals of both levels, setup and hold at both levels' sign-off, the review table (DR-33 to DR-56), the clean run and release runs, the flat hold bound and the plane's south links (release 1.2.1, kept in S-20 and S-21), and the plane's register spread (release 1.2.2, `make checks` in the build of S-20 and S-21).
- Open and listed: cell area at both levels, and the skew of plane-top pairs of planes 2 and 3, each after three attempts.
- Wrong for one pair of registers: the 0.22 ns limit on joined pairs cannot hold for the AXI clock's divider, whose clock leads the core registers by the delay through the clock mux and the AXI tree, so that the AXI registers meet the core's mean. That lead is the fix at its cause that the issue asks for on the top's AXI path.

## Open

These items stay open, each with its best figure and cause (`tb/pending` lists the two goals):

- Cell area, both levels (DR-42). The plane is 282,932 um2 in release 1.2.2, 6.2% below release 1.1, against 10%. Three attempts went further and were undone: the kit's own slew limit (274,539 to 277,385 um2, which missed setup by 0.144 ns at sign-off and Liberty's slew limit), other core growths and repair aims, and 4.5 ns south links (296,981 um2). The 2,334 scan flip-flops take about 148,000 um2 that no change touches, the kit's fanout limit of 8 buffers the gated design's wide fan-outs, and the gates, gated subtrees and spares add about 10,000 um2. The top reached 317,037 um2 in release 1.2, 9.6% below, against 10%; its links of up to 2 mm keep their repeaters under the 0.75 ns slew limit, and the kit's limit left them too slow (T-18), a longer wire limit and a wider center added repair (T-16, T-17). Release 1.2.1's hold and link ECO added 2,484 um2 to meet the flat bounds. In release 1.2.2 the top is 323,792 um2 (7.7% below): against release 1.2.1 its setup and design repair grew by 2,951 um2 and its port buffers by 3,088 um2, most of them north port buffers that hold repair turned into delay cells for the north ports' 0.12 ns margin (296 of them `sg13g2_dlygate4sd1_1` to `sd3_1`, none before), and the synthesized logic shrank by 2,299 um2 in sizing. Records: `runs/p06_t19_release_1_2_closure.rst`, `runs/s16_s17_release_1_2_1.rst`, `runs/s20_s21_release_1_2_2.rst`.
- Skew between registers joined by a path, planes 2 and 3 against the top: +0.248 and +0.269 ns against 0.22 ns at the slow corner, through `cmd_col[0]` (+0.299 and +0.345 ns in release 1.2.1; planes 0 and 1 now pass at +0.207 and +0.209 ns, and every pair passes at the fast corner). The cause, measured on T-29: the top's registers spread from 3.99 to 4.40 ns at the slow corner, while the planes' lie from 4.10 to 4.32 ns. The two cells ahead of the largest branch of ungated top registers align its 403 registers with the planes' (4.21 against their mean of 4.22 ns), and the other 755 ungated top registers, among them the sequencer's column registers that launch `cmd_col` at 3.99 to 4.02 ns, arrive up to 0.23 ns earlier. Three attempts: those two cells (release 1.2); the plane's clock branch round the banks with the top's north fixes (release 1.2.2, which brought planes 0 and 1 under the limit); and the two cells ahead of each of the 16 ungated branches with 1,160 registers (T-30), whose global routing stopped on congestion by plane 3's north pins (GRT-0232). A tree estimate at the clock tree stage foretells the routed arrivals of the top's registers poorly (on T-29 a correlation of 0.49 and 0.09 ns of scatter), so a finer alignment would have to follow the routed layout.
- The AXI divider's pairs (the item that the issue's limit states wrongly, under Issues): +1.258 ns at the slow corner (capture less launch) from the divider to the crossbar's write registers.

These weaknesses are known:

- Layout results move by several thousand um2 and a few tenths of a ns between runs that differ by one gate of the netlist (T-15 against T-19 and T-20) or one step of the flow (T-27 to T-29). Every figure here is that of the one build of record, which a second build reproduced byte for byte (T-31 in the work tree and in the clean run).
- The hold and link ECO judges its delay cells and sizes with the top's own timing, on placement estimates of the new wires, and the flat timing check judges the result. It routes the changed nets incrementally from the global routes of the grt stage, so it converges only where those leave room: on P-20 it did not until the north rows' repair cells were fenced and the north ports padded (T-22 to T-28). In release 1.2.2 it adds 116 delay cells and sizes up 16 cells.
- The tree builder keeps its buffers out of the planes' north fences, so a branch to a register in the north rows between two fences runs round them. The flow moves only registers that the tree reaches more than 0.25 ns after the mean, judged on placement estimates at the tree stage (three in release 1.2.2).
- The top's hold at the typical corner on the north inputs is repaired only through the fast corner's; a partial run of release 1.2 read +0.044 ns there, and the whole run of S-21 +0.077 ns over all corners.
- Three mutants survive: a remap entry's gate clock inverted (the entry is written half a cycle early with the same value), the plane reset's term lost from the fail count's gate in plane 2 (no locked case resets plane 2 in mid-verify), and the acknowledge synchronizer's unreset second flop of release 1.0.
- The spare flip-flops are clock sinks that toggle every cycle (about 0.14 mW a plane), and they stay off the scan chains.
- Density rules were not run, and the kit's banks and the planes are black boxes in the DRC and LVS of the level above.
- Release 1.0's and 1.1's own weaknesses are in their release notes and their commits' README.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | release 1.2.2: both levels to GDS and every hand-off view, under `build/handoff` |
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
| `make signoff` | both layouts, the whole sign-off of both levels, the project's checks and the hand-off views (25 minutes to an hour); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-drc-extra` | the top's DRC with the kit's extra rules (about 40 minutes), after the plane's whole sign-off on the same GDS |
| `make eco-source`, `make eco-plan`, `make eco-plane`, `make eco-top` | a functional ECO on these layouts from the patches in `eco/` (none now; see `eco/README.rst`) |

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, clock gating, resets, power sequences, floorplan, layout repair, budgets, spare cells and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: how to place, supply, time and test the block from its hand-off views, and where the spare cells stand
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan, of the closure runs, of release 1.2's plan and of its later layout runs
- `doc/release_notes.rst`: what releases 1.0, 1.1, 1.2, 1.2.1 and 1.2.2 hold
- `eco/README.rst`: how a functional ECO is made on these layouts
- `tb/README.rst`: the testbench's runs and the mutants that survive
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
