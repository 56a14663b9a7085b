# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 150 MHz. It takes program data from an x8 DQ bus at 1,200 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter that judges every verify against FAIL_LIMIT and counts the verifies that have ended. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,101.44 x 1,028.16 um, with the four planes in a row and the top's logic at the center. In release 2.0.1 it places 89,203 standard cells and eight SRAM banks, of which 52,043 come from synthesis.

## Status

Release 2.0.1 is commit b668cb8, tagged `v2.0.1`: release 2.0 with six faults mended and laid out again at both levels. Its layouts and sign-off of record come from one `make signoff SIGNOFF_ARGS=--record` from a fresh clone of 421fc5b with an empty build folder, which took 29 minutes (records `runs/s30_s31_release_2_0_1.rst` and `runs/extra_bench_before_after.txt`). Every figure here comes from that run unless a row names another. The commits after 421fc5b change documents and run records alone, and those after b668cb8 only the text that names it. Both levels are signed off (S-30, S-31). The project's checks pass but for the clock skew check, which fails further than in release 2.0 (Open).

The repairs, each with a run of the extra bench `nif_top_extra_tb` that fails on release 2.0's RTL and passes here (`tb/README.rst`):

- A plane counts the array controller's `acN_busy` as array busy, so a core reset in the middle of a program or read page no longer lets a transfer start under it, and the plane reads busy and not idle until it ends (specification, Plane execution).
- The AXI port answers SLVERR to an access that a core reset of any width meets, where release 2.0 hung on pulses of 1 to 3 cycles, and a reset of `axi_rst_n` over one `axi_clk` edge gives no response for the access that it dropped (specification, Resets).
- Back-to-back transfers to one plane move one DQ beat per cycle, in both directions (specification, Plane execution and Throughput). The ordering models follow the new rule.
- The AXI registers run on `clk` through a clock gate open in every other cycle, so the RTL and its netlists simulate the edge order of silicon: a top register answers on the fifth `axi_clk` edge after acceptance, a plane access on the seventh and a partial plane write on the ninth (interface, Top registers). The divider only drives the `axi_clk` port.
- A core reset sets the north clamps and `pbN_flush` through the data input of their own registers, on the edge on which the plane reset acts, and the north ports are timed in one cycle with no exception (specification, Isolation enable).
- The banks of a plane stand 96 um apart, where 80 um left the global router 263 tracks for 428 nets at the channel's mouth once the plane's netlist grew.
- The specification, the interface and the integration notes state fourteen rules that they left open or stated wrongly (release notes).

Release 2.0 is commit ac4b5a6, tagged `v2.0`, the 1,200 MT/s grade at a 150 MHz core clock (record `runs/s28_s29_release_2_0.rst`). Release 1.3 is commit aa1124a (`v1.3`), release 1.2.2 commit 31cb6bb (`v1.2.2`), release 1.2.1 commit b1e7dfe (`v1.2.1`), release 1.2 commit ad9731a (`v1.2`), and releases 1.0 and 1.1 commits d2d6e49 and bdb6745 (`v1.0` and `v1.1`). Each release's record is in `runs/`, and the release notes give the history.

| Target | Specification | Measured, release 2.0.1 | Release 2.0 | Run |
|---|---|---|---|---|
| Core clock, every mode, slow and fast corners | 6.666 ns, setup at least +0.15 ns, hold at least +0.05 ns | plane setup +0.299, hold +0.093; top setup +0.181, hold +0.091 | plane +0.232, +0.089; top +0.440, +0.063 | S-30, S-31 |
| AXI ports | 13.332 ns, 7.5 ns budgets from the `axi_clk` pin | worst AXI setup within the top's +0.181 ns | within the top's +0.440 ns | S-31 |
| Flat timing of both levels | setup at least +0.15 ns, hold at least +0.05 ns | setup +0.200 ns; hold +0.088, +0.090, +0.088 ns (func, pl_off, shift) | +0.163; +0.092, +0.089, +0.085 | checks of S-30, S-31 |
| North ports after a core reset | the change that a core reset forces timed in one cycle | one cycle, no exception: from `iso_north_q` to the north ports setup +0.418 ns against the 3.4 ns budget, hold +0.174 ns (isolation enable class, flat) | through the preset, not timed; the two-cycle paths missed one cycle by up to 0.52 ns | S-31, `make path-classes` on P-39, T-68 |
| Plane south links at the top | within the budget of each port's group: 3.35 ns (`cmd_col`), 3.6 ns (handshake), 4.4 ns (other south ports) | least room input +0.229 ns (xw_data[23], u_plane3), `cmd_col` +0.248 ns (u_plane0); output +0.248 ns (xw_ready, u_plane3) | input +0.231, output +0.141 ns | checks of S-30, S-31 |
| Hazard check in one cycle | registered head and pointers | one cycle, +0.702 ns | one cycle, +1.333 ns | checks of S-30, S-31 |
| Register spread inside a plane | at most 0.2 ns | 0.440 ns slow (open), 0.147 ns fast | 0.160 ns slow, 0.075 ns fast | checks of S-30, S-31 |
| Skew between registers joined by a path | at most 0.22 ns, the AXI divider's pairs a written exception | planes 0 to 3 -0.288, +0.354, +0.333, +0.398 ns, top -0.372 ns at the slow corner (open); every pair within 0.22 ns at the fast corner; divider exception -1.138 ns (3 pairs) | planes +0.189, -0.181, +0.194, +0.246 ns, top +0.225 ns | checks of S-30, S-31 |
| Clock gates | every gate's enable within the period less the margins | sign-off's slack check, which includes the gating checks, passes at both levels | the same | S-30, S-31 |
| DQ throughput | 1 beat per cycle, 9.6 Gb/s, also to one plane | 1.0, and 704 beats in 704 cycles on twelve data outs to one plane | 1.0 across planes, 0.945 to one plane | bench, extra bench |
| Data-out latency | at most 12 cycles; the testbench checks exactly 11 | 11 cycles | 11 cycles | bench, S-30, S-31 |
| Power at the sign-off workload | reported beside release 2.0 | plane 11.07 mW, top 65.00 mW | plane 10.89 mW, top 64.69 mW | S-30, S-31 |
| Cell area | held by the outline's 52% utilization (no goal) | plane 303,242 um2, top 338,957 um2 | 295,891 um2, 334,309 um2 | S-30, S-31 |
| Wire length | (a figure) | plane 1,356,960 um, top 2,097,690 um | 1,317,300 um, 2,243,597 um | S-30, S-31 |
| Outline | derived at 52% and 5:1 within 5%, under 973,000 and 5,420,000 um2 | plane 1,147.68 x 824.04 um, block 5,101.44 x 1,028.16 um, 4.962:1 | plane 1,146.72 x 820.26 um, block 5,095.68 x 1,024.38 um | S-30, S-31, checks |
| Plane utilization | 52%, judged at placement with the growth to come and routed | 52.7% routed | 52.18% routed | CI, checks of S-30, S-31 |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | checks of S-30, S-31 |
| Global-route overflow before detailed routing | none, or a written reason | plane 1,582 gcells over the adjusted capacity, none short of free tracks, and no router violation; top 0 | plane 369, top 0 | P-39, T-68 |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 10.25 mV, VDD_PL 6.19 mV, VDD_AON 3.34 mV | VSS 9.28, VDD_PL 6.60, VDD_AON 3.51 mV | checks of S-30, S-31 |
| Antennas | no violation; across the plane edge at most 220 (rule 200) | sign-off's antenna check passes at both levels; strict reading 497 items passed, highest on a plane pin 148.5 (gate at the top) and 178.8 (gate in a plane) (A-09) | 491 items, 194.4 and 191.6 (A-08) | S-30, S-31, A-09 (`make check-antenna-strict`) |
| Top DRC with the kit's extra rules | no marker | no marker (E-12) | no marker (E-11) | E-12 (`make signoff-drc-extra`) |
| Clamped VDD_PL outputs | every one | 920 of 920, 99 of each plane's on the north enable | 920 of 920 | checks of S-30, S-31 |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes on the layouts of record | passes | netsim of S-30, S-31 |
| Scan shift | every chain, every register of the RTL on a chain | 20 chains, 652, 652, 651 and 651 at the top and 585, 585, 585 and 584 in a plane; shift passes | 20 chains, 651, 650, 650, 650 and 584 | netsim of S-30, S-31 |
| Spare cells | about 1.5% of each level, 11 groups of 23 in each plane and 13 at the top | 253 in each plane, 299 at the top | the same | `make cell-kinds` on P-39, T-68 |
| Spare reach | the delay of a net from a group's spare to the farthest logic it serves, given in the specification | plane 0.643 ns (nand2_1), top 1.904 ns (nand2_1) | plane 0.648 ns, top 1.893 ns | `make spare-reach` on P-39, T-68 |
| Mutants, default draw | 26 of 30, 14 of 20 | plane 29 of 30, 20 of 20; top 30 of 30, 20 of 20 (with the extra bench) | plane 29 of 30, 20 of 20; top 29 of 30, 20 of 20 | S-30, S-31 |
| Coverage | 90% of lines and branches | plane 100.0% and 99.4%; top 99.4% and 99.3% | the same | S-30, S-31 |

The sign-off runs of record are S-30 and S-31, on the layouts P-39 and T-68 (figures in `runs/signoff.csv`). The clean run stood where the lock could not be found, so its lock check reads not applicable; the release runs R-19 and R-20 on the same layouts check the lock and pass it. The project's checks and the netlist simulations are those of the same `make signoff`. The strict antenna reading and the top's extra-rule DRC ran on the same layouts (A-09 and E-12). The release 2.0 column gives S-28 and S-29 with the checks of that build. All are recorded in `runs/`.

## Open

Both levels are signed off (`tb/pending` is empty), and every project check passes but one, so `make signoff` ends with `signoff: failed: checks`:

- Clock skew, nine of its twenty items, all at the slow corner: the planes' registers spread over 0.440 ns against 0.20 ns, the pairs across the planes' edges reach -0.288, +0.354, +0.333 and +0.398 ns and the top's pairs -0.372 ns, against 0.22 ns. Every item passes at the fast corner. In the plane, the latest are 14 ungated registers at the lower bank's east corner, on two leaves of the south region's tree, 0.14 ns after the mean at the tree stage and about 0.27 ns after it once routed, and the earliest are the cache queue's gated group, about 0.18 ns before it. The 96 um channel moved the banks and the trees with them: release 2.0's plane spread 0.160 ns on the 80 um channel, which no longer routes. A step that clocks late plane registers from earlier tree points closed 0.06 ns of the spread and took flat setup to +0.077 ns elsewhere, so it was dropped. The top's worst pair runs from the sequencer's `drain_active_q` to an in-flight entry register (`entry_first_q`), which arrives 0.372 ns earlier. Setup and hold close with margin in every mode (flat +0.200 and +0.088 ns), so the skew costs no timing on these layouts, but it misses the specification's bounds. What is left needs the plane's trees balanced on routed wires, and the planes' clock pins balanced on the routed layout as a step of the top's ECO.

These weaknesses are known:

- The crossings check takes the raw `axi_rst_n` into the AXI port's registers on its written reason (scheme `other`) and does not verify it. The structure is an AND of the raw reset with the synchronized one into the asynchronous clears of those registers, which the core domain does not read.
- After a core reset an array command that the controller takes on the edge on which the plane reset acts runs to its end, and a page-buffer request taken there is discarded under the flush. This is the behaviour that the north ports' one-cycle timing gives, and the documents state it.
- The plane's global route reports 1,582 gcells over the adjusted capacity, four times release 2.0's count, all with free tracks.
- The kit's libs.ref holds a newer revision (0.1.4) of the standard cells' timing views than the flow's copy (0.1.3), which the flows, the sign-off command and the project's checks read. Read with 0.1.4, release 2.0's layouts were about 0.15 ns slower on the plane's deepest paths. Sign-off decides which revision the project times with; this release is closed on 0.1.3.
- The top's tree stage estimates the planes' clock pins up to 0.07 ns earlier than the routed layout gives them.
- The testbench cannot show that a hold wins over a write-1 clear of CA_ERROR bit 2 in the same cycle. A hold lasts until a later PLANE_READY write, so the bit is set again on the next edge whichever wins, and no read falls between two edges. A copy of the RTL in which the clear wins passes every run.
- CA_ERROR bit 2 is also set while a command waits through a power-down or for a ready bit that software has not set yet. Software of release 1.2.2 that compares the whole register with 0 takes that as an error.
- Mutants that survive are listed in `tb/README.rst`: a remap entry's gate clock inverted in the plane, and, in other draws, the acknowledge synchronizer's unreset second flop. The extra bench catches the streaming handoff held off (`fill_handoff` stuck at 0), which the locked bench alone lets through.
- The AXI fabric behind `axi_clk` must meet 75 MHz. A fabric timed for release 1.3's 66.7 MHz is not known to do so.
- The isolation enable's two-cycle paths into the top rest on an assertion that every testbench run checks and on the core reset's preset of the registers behind them, not on a formal proof.
- The flows take sign-off's capacitance scale (1.12 slow, 0.88 fast) as read from its SPEF files. If sign-off changes it, `CORNER_CAP_SCALE` and the checks' table must follow.
- The top's spare groups in the south channel and the north rows each serve a strip over 2 mm long, so a new net from one of them to the far end takes well over a nanosecond from a drive-1 gate (specification, Spare cells).
- Layout results move by several thousand um2 and a few tenths of a ns between runs that differ by one gate of the netlist or one step of the flow (P-37 against P-38 here, T-15 against T-19 and T-20 before). Every figure here is that of the one build of record, which two clean runs built identically.
- The hold and link ECO judges its delay cells with the top's own timing on placement estimates, and the flat timing check judges the result. The tree builder keeps its buffers out of the planes' north fences. The top's hold at the typical corner on the north inputs is repaired only through the fast corner's.
- The spare flip-flops are clock sinks that toggle every cycle, 44 in each plane and 52 at the top.
- Density rules were not run, and the kit's banks and the planes are black boxes in the DRC and LVS of the level above.
- Earlier releases' own weaknesses are in their release notes and their commits' README.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | release 2.0.1's hand-off views of both levels, under `build/handoff` |
| `make synth-plane`, `make synth-top` | synthesized netlists |
| `make plane-place`, `make top-place` | placed databases (other stages: floorplan, pdn, cts, grt, drt, final, gds, and `top-eco`, the top's hold and link ECO) |
| `make signoff` | both levels' layouts and their whole sign-off (`signoff/nif_plane.toml`, `signoff/nif_top.toml`), the project's checks, the netlist simulations and the hand-off views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | flat timing (with each plane link against its group's budget), clock skew, clamp, UPF, IR total and floorplan checks |
| `make path-classes` | flat paths of both levels by class, split into clock, cells and wires, with the gating slack of every clock gate |
| `make spare-reach` | the delay of a net from each spare group to the farthest logic that it serves, at the slow corner, on both levels |
| `make netsim` | scan shift, four-state reset and off/on netlist simulations |
| `make check-antenna-strict` | the strict antenna reading of the top's GDS (about 25 minutes) |
| `make signoff-drc-extra` | the top's DRC with the kit's extra rules on the merged GDS (about 25 minutes), after the plane's whole sign-off on the same GDS |
| `make model` | the ordering models |
| `make bench-extra` | the extra bench's five runs, which the sign-off also runs in its mutants and coverage checks |
| `make bench-rejected` | the ordering cases on RTL built with each rejected design of the ordering models, which must fail |
| `make check-kit-markers`, `make check-plane-fragments` | place and measure the markers of a top extra-rule DRC run |
| `make cell-kinds` | placed cells of both levels by kind, spares and clock gates included |
| `make measure` | power by group and unit, area by kind and unit and inserted cells by reason, from the layouts and a sign-off run |

The metal-only ECO targets (`make eco-source`, `make eco`, `make eco-checks` and the others) are described in `flow/eco/README.rst`. They need patches in `eco/`, which releases 2.0 and 2.0.1 do not hold, and they last ran at release 1.3's commit aa1124a.

Releases 1.0 to 2.0 build from their own commits: check out the commit and run `make` or `make signoff` there. Each is signed off against the limits in its own commit.

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff` and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, clock gating, resets, power sequences, floorplan, budgets, layout repair, spare cells and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: how to place, supply, time and test the block from its hand-off views, and where the spare cells stand
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan, of the closure runs and of the plans of releases 1.2, 1.3 and 2.0
- `doc/release_notes.rst`: what releases 1.0, 1.1, 1.2, 1.2.1, 1.2.2, 1.3, 2.0 and 2.0.1 hold
- `flow/eco/README.rst`: how a metal-only ECO is made on the spare cells, and its tests
- `tb/README.rst`: the testbench's runs and the mutants that survive
- `runs/t34_release_2_0_trial.rst`: the trial of release 2.0 at 6.666 ns, by class of path
- `runs/p32_t50_release_2_0_closure.rst`: the closure of release 2.0 by class, each fix with its paths before and after, and what stayed open
- `runs/s30_s31_release_2_0_1.rst`: release 2.0.1's run of record, the repairs with their tests, the layouts that led to it and a before-and-after table against release 2.0
- `runs/s28_s29_release_2_0.rst`: release 2.0's run of record, with its before-and-after table against release 1.3
- `runs/s26_s27_release_2_0.rst`: release 2.0's first run of record, which the changes after it replaced
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
