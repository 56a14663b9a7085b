# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 150 MHz. It takes program data from an x8 DQ bus at 1,200 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter that judges every verify against FAIL_LIMIT and counts the verifies that have ended. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,110.56 x 1,028.16 um, with the four planes in a row and the top's logic at the center. In release 2.0.5 it places 86,854 standard cells and eight SRAM banks, of which 52,251 come from synthesis.

## Status

Release 2.0.5 is commit 0e4394e, tagged `v2.0.5`: release 2.0.4 with one fault of the plane's control mended in the RTL and both levels laid out again. Its layouts and sign-off of record come from one `make signoff SIGNOFF_ARGS=--record` from a fresh clone of 9676a2f with an empty build folder and the lock present, which took 27 minutes (record `runs/s38_s39_release_2_0_5.rst`). Every figure here comes from that run unless a row names another. The commits after 9676a2f change documents and run records alone, and the one after 0e4394e only the text that names it. Both levels are signed off (S-38, S-39; SIGNOFF PASS, and PASS in the release runs R-27 and R-28), and every check of `make checks` passes. Two test targets fail as they did on release 2.0.4, `make bench-4state` and `make bench-rejected` (Open).

The repair, with a test that fails on release 2.0.4 and passes here:

- In a stream of 4-column data ins to one plane, a run of three bad columns crossed inside a data in costs DQ one cycle, the walker's, and a stall of `pb_tx_ready` no more cycles than it lasts: a data in behind a data in also takes the fill side in the cycle in which the drain of the one before begins after that data in's last DQ word (specification, Plane execution). Release 2.0.4 lost two cycles for such a run (156 beats in 158 cycles) and k + 1 for a stall of k cycles. Test: the extra bench's `in_stream_loss` run (`runs/in_stream_loss_2_0_5.txt`).
- On the mended netlist placement put the plane's four drain queue clock gates south of the banks with their registers north of them, and their enables from `pb_tx_ready` missed the gating check (P-50). The plane's tree stage now moves a gate whose registers all lie in one other region to them before the trees are built (specification, Clock trees).

Release 2.0.4 is commit 7d67b4d, tagged `v2.0.4` (record `runs/s36_s37_release_2_0_4.rst`). Release 2.0.3 is commit 377a172, tagged `v2.0.3` (record `runs/s34_s35_release_2_0_3.rst`). Release 2.0.2 is commit 08d6d63, tagged `v2.0.2` (record `runs/s32_s33_release_2_0_2.rst`), release 2.0.1 commit b668cb8, tagged `v2.0.1` (record `runs/s30_s31_release_2_0_1.rst`), and release 2.0 commit ac4b5a6, tagged `v2.0`, the 1,200 MT/s grade at a 150 MHz core clock (record `runs/s28_s29_release_2_0.rst`). Release 1.3 is commit aa1124a (`v1.3`), release 1.2.2 commit 31cb6bb (`v1.2.2`), release 1.2.1 commit b1e7dfe (`v1.2.1`), release 1.2 commit ad9731a (`v1.2`), and releases 1.0 and 1.1 commits d2d6e49 and bdb6745 (`v1.0` and `v1.1`). Each release's record is in `runs/`, and the release notes give the history.

| Target | Specification | Measured, release 2.0.5 | Release 2.0.4 | Run |
|---|---|---|---|---|
| Core clock, every mode, slow and fast corners | 6.666 ns, setup at least +0.15 ns, hold at least +0.05 ns | plane setup +0.222, hold +0.060; top setup +0.244, hold +0.089 | plane setup +0.345, hold +0.064; top setup +0.295, hold +0.090 | S-38, S-39 |
| AXI ports | 13.332 ns, 7.5 ns budgets from the `axi_clk` pin | worst AXI setup within the top's +0.244 ns | worst AXI setup within the top's +0.295 ns | S-39 |
| Flat timing of both levels | setup at least +0.15 ns, hold at least +0.05 ns | setup +0.219 ns (func), +0.312 ns (VDD_PL off); hold +0.070, +0.094, +0.070 ns (func, pl_off, shift) | setup +0.227 ns (func), +0.354 ns (VDD_PL off); hold +0.065, +0.103, +0.065 ns (func, pl_off, shift) | checks of S-38, S-39 |
| North ports after a core reset | the change that a core reset forces timed in one cycle | one cycle, no exception: from `iso_north_q` to the north ports setup +0.220 ns against the 3.4 ns budget (11 cells); the isolation enable class's hold +0.163 ns (flat) | one cycle, no exception: from `iso_north_q` to the north ports setup +0.579 ns against the 3.4 ns budget (16 cells); the isolation enable class's hold +0.111 ns (flat) | S-39, `make path-classes` on P-51, T-82 |
| Plane south links at the top | within the budget of each port's group: 3.35 ns (`cmd_col`), 3.6 ns (handshake), 4.4 ns (other south ports) | least room input +0.178 ns (`cmd_col[6]`, u_plane3); output +0.034 ns (`xw_ready`, u_plane3) | least room input +0.168 ns (`cmd_col[0]`, u_plane3); output +0.169 ns (`xw_ready`, u_plane3) | checks of S-38, S-39 |
| Hazard check in one cycle | registered head and pointers | one cycle, +1.069 ns | one cycle, +1.158 ns | checks of S-38, S-39 |
| Register spread inside a plane | at most 0.2 ns | 0.146 ns slow, 0.074 ns fast | 0.139 ns slow, 0.069 ns fast | checks of S-38, S-39 |
| Skew between registers joined by a path | at most 0.22 ns, the AXI divider's pairs a written exception | planes 0 to 3 +0.165, -0.146, -0.155, +0.140 ns, top -0.184 ns at the slow corner; within 0.09 ns at the fast corner; divider exception 1.213 ns (3 pairs) | planes 0 to 3 +0.150, +0.122, -0.142, -0.150 ns, top -0.162 ns at the slow corner; within 0.11 ns at the fast corner; divider exception 1.244 ns (3 pairs) | checks of S-38, S-39 |
| Clock gates | every gate's enable within the period less the margins | sign-off's slack check, which includes the gating checks, passes at both levels | sign-off's slack check, which includes the gating checks, passes at both levels | S-38, S-39 |
| DQ throughput | 1 beat per cycle, 9.6 Gb/s, also to one plane | 1.0; to one plane 704 beats in 704 cycles on twelve data outs, and 188 in 188 on 4-column data ins to each plane; across a run of three bad columns inside a 4-column data in 156 beats in 157 cycles, and across a `pb_tx_ready` stall of k cycles k lost | 1.0; to one plane 704 beats in 704 cycles on twelve data outs, and 188 in 188 on 4-column data ins to each plane | bench, extra bench |
| Data-out latency | at most 12 cycles; the testbench checks exactly 11 | 11 cycles | 11 cycles | bench, S-38, S-39 |
| Power at the sign-off workload | reported beside release 2.0.1 | plane 10.97 mW, top 64.72 mW | plane 10.75 mW, top 63.54 mW | S-38, S-39 |
| Cell area | held by the outline's 52% utilization (no goal) | plane 297,179 um2, top 323,301 um2 | plane 298,485 um2, top 324,331 um2 | S-38, S-39 |
| Wire length | (a figure) | plane 1,207,025 um, top 2,119,335 um | plane 1,306,237 um, top 2,210,787 um | S-38, S-39 |
| Outline | derived at 52% and 5:1 within 5%, under 973,000 and 5,420,000 um2 | plane 1,150.56 x 824.04 um, block 5,110.56 x 1,028.16 um, 4.971:1 | plane 1,151.04 x 824.04 um, block 5,112.48 x 1,028.16 um, 4.972:1 | S-38, S-39, checks |
| Plane utilization | 52%, judged at placement with the growth to come and routed | 51.91% routed | 52.02% routed | CI, checks of S-38, S-39 |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | checks of S-38, S-39 |
| Global-route overflow before detailed routing | none, or a written reason | plane 1,000 gcells over the adjusted capacity by 1,411 tracks, all with free tracks by the router's count, and no router violation; top 0 | plane 1,449 gcells over the adjusted capacity by 2,820 tracks, all with free tracks by the router's count, and no router violation; top 0 | P-51, T-82 |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 10.85 mV, VDD_PL 7.76 mV, VDD_AON 3.71 mV | VSS 10.18 mV, VDD_PL 7.94 mV, VDD_AON 3.65 mV | checks of S-38, S-39 |
| TopMetal2 space beside wide lines | the kit's rule TM2.bR: 5 um beside a line wider than 5 um over more than 50 um | no marker; no TopMetal2 line wider than 5 um | no marker; no TopMetal2 line wider than 5 um | checks of S-38, S-39 (`make check-wide-space`) |
| Antennas | no violation; across the plane edge at most 220 (rule 200) | sign-off's antenna check passes at both levels; strict reading 503 items passed, highest on a plane pin 158.5 (gate at the top) and 171.5 (gate in a plane), and 197.2 on a top cell's input (A-13). The router counts 271.3 on the plane pins `u_plane0/pb_rx_data[29]` and `u_plane3/pb_rx_data[29]`, with the gate in the plane, where the strict reading finds nothing of 100 or more | sign-off's antenna check passes at both levels; strict reading 533 items passed, highest on a plane pin 175.5 (gate at the top) and 171.4 (gate in a plane) (A-12). The router counts 202.7 and 209.1 on the plane pins `u_plane2/xw_data[37]` and `u_plane0/pb_rx_data[22]`, with the gate in the plane, where the strict reading finds 137.4 and nothing of 100 or more | S-38, S-39, A-13 (`make check-antenna-strict`) |
| Top DRC with the kit's extra rules | no marker | no marker (E-16) | no marker (E-15) | E-16 (`make signoff-drc-extra`) |
| Clamped VDD_PL outputs | every one | 920 of 920, 99 of each plane's on the north enable | 920 of 920, 99 of each plane's on the north enable | checks of S-38, S-39 |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes on the layouts of record | passes on the layouts of record | netsim of S-38, S-39 |
| Scan shift | every chain, every register of the RTL on a chain | 20 chains, 652, 652, 651 and 651 at the top and 586, 585, 585 and 585 in a plane; shift passes | 20 chains, 652, 652, 651 and 651 at the top and 586, 585, 585 and 585 in a plane; shift passes | netsim of S-38, S-39 |
| Spare cells | about 1.5% of each level, 11 groups of 23 in each plane and 13 at the top | 253 in each plane, 299 at the top | 253 in each plane, 299 at the top | `make cell-kinds` on P-51, T-82 |
| Spare reach | the delay of a net from a group's spare to the farthest logic it serves, given in the specification | plane 0.611 ns (nand2_1), top 1.916 ns (nand2_1) | plane 0.594 ns (nand2_1), top 1.907 ns (nand2_1) | `make spare-reach` on P-51, T-82 |
| Mutants, default draw | 26 of 30, 14 of 20 | plane 29 of 30, 20 of 20; top 30 of 30, 20 of 20 (with the extra bench) | plane 29 of 30, 20 of 20; top 30 of 30, 20 of 20 (with the extra bench) | S-38, S-39 |
| Coverage | 90% of lines and branches | plane 100.0% and 99.5%; top 99.4% and 99.3% | plane 100.0% and 99.5%; top 99.4% and 99.3% | S-38, S-39 |

The sign-off runs of record are S-38 and S-39, on the layouts P-51 and T-82 (figures in `runs/signoff.csv`), and the release runs R-27 and R-28 passed on the same layouts with the lock found. The project's checks and the netlist simulations are those of the same `make signoff`. The top's extra-rule DRC (E-16) and the strict antenna reading (A-13) ran on the same build. The release 2.0.4 column gives S-36 and S-37 with the checks of that build. All are recorded in `runs/`.

## Open

Both levels are signed off (`tb/pending` is empty) and every check of `make checks` passes, so `make signoff` ends with `signoff: both levels, the project's checks and the hand-off views of release 2.0 passed`. Nothing of the specification is open. These weaknesses are known:

- The skew trim's passes still need not settle: its load delay per um of a moved branch's wire over the point's drive (0.001 ns at the top, 0.0012 ns in the plane) was fitted on the moves of one layout, which it came within 0.03 ns (rms) of, and the router's path to a branch can still shift it. The stage keeps its best pass, which here is the plane's fourth of nine and the top's sixth of nine; at the top's own reading its registers with the planes' registers as their clock pins place them spread over 0.194 ns. The plane keeps an estimate of 0.0004 ns per um for the wire's own length, which the top's moves did not bear out, because its passes reach 0.146 ns with it. The trim times the slow corner alone, and the fast corner is judged by the clock skew check only.
- The top aims each plane's clock pin at its registers' median less the plane's median insertion, less an offset of 0.056 ns by which the top reads that insertion shorter, measured on one layout (ebb9d49). A plane whose insertion moved would need the offset measured again; release 2.0.5's plane tree changed and the offset was not measured again, and the pairs across the plane edges read +0.165 ns at most against 0.22 ns.
- The trim can shorten the tree's shared path between two registers, and the derates then weigh more of their clocks: the sequencer's `array_tag_q[1]` to `blocked_q[3]` read +0.140 ns flat with VDD_PL off before the ECO shortened a delay cell on it. Hold repair runs before the trim, so some of its delay cells keep hold they no longer need; the ECO shortens one only where a setup row passes through it.
- The crossings check takes the raw `axi_rst_n` into the AXI port's registers on its written reason (scheme `other`) and does not verify it. The structure is an AND of the raw reset with the synchronized one into the asynchronous clears of those registers, which the core domain does not read.
- After a core reset an array command that the controller takes on the edge on which the plane reset acts runs to its end, and a page-buffer request taken there is discarded under the flush. This is the behaviour that the north ports' one-cycle timing gives, and the documents state it.
- The plane's global route reports 1,000 gcells over the adjusted capacity by 1,411 tracks (1,449 by 2,820 in release 2.0.4); the router counts free tracks on all of them, and the detailed router finished with no violation.
- The kit's libs.ref holds a newer revision (0.1.4) of the standard cells' timing views than the flow's copy (0.1.3), which the flows, the sign-off command and the project's checks read. Read with 0.1.4, release 2.0's layouts were about 0.15 ns slower on the plane's deepest paths. Sign-off decides which revision the project times with; this release is closed on 0.1.3.
- The testbench cannot show that a hold wins over a write-1 clear of CA_ERROR bit 2 in the same cycle. A hold lasts until a later PLANE_READY write, so the bit is set again on the next edge whichever wins, and no read falls between two edges. A copy of the RTL in which the clear wins passes every run.
- CA_ERROR bit 2 is also set while a command waits through a power-down or for a ready bit that software has not set yet. Software of release 1.2.2 that compares the whole register with 0 takes that as an error.
- Mutants that survive are listed in `tb/README.rst`: a remap entry's gate clock inverted in the plane, and, in other draws, the acknowledge synchronizer's unreset second flop. The extra bench catches the streaming handoff held off (`fill_handoff` stuck at 0), which the locked bench alone lets through, and, since it streams to each plane, the data in's same-cycle handoff held off in plane 3 (`take_in_handoff` stuck at 0), which the clean run of fc6b87e let through.
- A data out behind a data out takes the fill side only once the drain of the one before has started, a register, and not in the cycle in which that drain begins, as a data in does. With data outs of 1 or 2 columns offered faster than CA can send them this can cost a plane a cycle; CA sends one command in four cycles, and a probe of the extra bench moved the same beats in the same cycles with a same-cycle term for data outs as without (`runs/extra_bench_before_after_2_0_3.txt`). The term would put `xr_ready` ahead of the fill side's first read.
- `make bench-4state` fails two runs of the locked bench, `failcount` (`no PLANE_STATUS read taken 3 edges after the end of a verify`) and `registers` (`no clear of bit 2 taken on the first edge of a hold`), on this release's RTL and on release 2.0.4's alike (48477c0, run in a fresh clone). Both place an access on an exact edge counted from the two-state build, and the CA words reach the port one cycle later in the four-state run (`tb/README.rst`, Rejected designs). The two-state bench and the sign-off's bench check pass both runs. `make bench-extra-4state` passes all eight runs.
- `make bench-rejected` fails: the patches `rejected_one_tag.patch` and `rejected_physical_pointer.patch` no longer apply to `rtl/plane/plane_ctrl.sv`, whose pointer block holds its fields under `end_hold` since ffbd440 (release 2.0.1), so the results in `tb/README.rst` (Rejected designs) come from the RTL before that commit and were not run again. The other five patches apply to this release's RTL.
- `make bench-4state` and `make bench-extra-4state` judge a run by its `BENCH PASS` and `BENCH FAIL` lines alone. The four-state simulator reports a failed immediate assertion of the RTL and runs on, so an assertion that fails there alone passes; the two-state runs of `make bench` and `make bench-extra`, which the sign-off's bench checks do not replace, stop on it.
- The AXI fabric behind `axi_clk` must meet 75 MHz. A fabric timed for release 1.3's 66.7 MHz is not known to do so.
- The isolation enable's two-cycle paths into the top rest on an assertion that every testbench run checks and on the core reset's preset of the registers behind them, not on a formal proof.
- The flows take sign-off's capacitance scale (1.12 slow, 0.88 fast) as read from its SPEF files. If sign-off changes it, `CORNER_CAP_SCALE` and the checks' table must follow.
- The top's spare groups in the south channel and the north rows each serve a strip over 2 mm long, so a new net from one of them to the far end takes well over a nanosecond from a drive-1 gate (specification, Spare cells).
- Layout results move by several thousand um2 and a few tenths of a ns between runs that differ by one gate of the netlist or one step of the flow: the mended plane netlist, 25 cells fewer, let placement put the drain queue's gates across the banks from their registers (P-50), and with the tree stage's move the plane's sign-off setup went from +0.345 to +0.222 ns and the least room of a south output link from +0.169 to +0.034 ns (`xw_ready` of plane 3, within its budget). Every figure here is that of the one build of record; the work tree's last build gave the same GDS of both levels byte for byte.
- The hold and link ECO judges its delay cells with the top's own timing on placement estimates, and the flat timing check judges the result. The tree builder keeps its buffers out of the planes' north fences. The top's hold at the typical corner on the north inputs is repaired only through the fast corner's.
- The spare flip-flops are clock sinks that toggle every cycle, 44 in each plane and 52 at the top.
- Density rules were not run, and the kit's banks and the planes are black boxes in the DRC and LVS of the level above.
- After the top's ECO the router still counts two nets to plane pins over the rule's 200, `u_plane0/pb_rx_data[29]` and `u_plane3/pb_rx_data[29]` at 271.3 on Metal3 with the gate inside the plane, above the 220 that may stand across the plane edge. It could not repair them, as no rows lie near the wire inside the plane. The router counts the plane pin's gate area from the abstract; the strict reading of the merged GDS (A-13), which counts the real gates, marks no ratio of 100 or more on either net, and the sign-off's antenna check passes. Release 2.0.4's router counted 202.7 and 209.1 on two other pins.
- The sign-off's DRC reports no marker of the kit's recommended rule TM2.bR, and the kit's deck, run by its own runner with the recommended rules on, reports none on a case that breaks it; the project's wide-space check judges that rule instead. The kit's other recommended rules were not judged apart from the sign-off's DRC.
- Earlier releases' own weaknesses are in their release notes and their commits' README.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | release 2.0.5's hand-off views of both levels, under `build/handoff` |
| `make synth-plane`, `make synth-top` | synthesized netlists |
| `make plane-place`, `make top-place` | placed databases (other stages: floorplan, pdn, cts, grt, drt, skew, final, gds, and `top-eco`, the top's hold and link ECO; `skew` is the clock skew trim on the routed layout) |
| `make signoff` | both levels' layouts and their whole sign-off (`signoff/nif_plane.toml`, `signoff/nif_top.toml`), the project's checks, the netlist simulations and the hand-off views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | flat timing (with each plane link against its group's budget), clock skew, clamp, UPF, IR total, floorplan and TopMetal2 wide-space checks |
| `make path-classes` | flat paths of both levels by class, split into clock, cells and wires, with the gating slack of every clock gate |
| `make spare-reach` | the delay of a net from each spare group to the farthest logic that it serves, at the slow corner, on both levels |
| `make netsim` | scan shift, four-state reset and off/on netlist simulations |
| `make check-antenna-strict` | the strict antenna reading of the top's GDS (about 25 minutes) |
| `make signoff-drc-extra` | the top's DRC with the kit's extra rules on the merged GDS (about 25 minutes), after the plane's whole sign-off on the same GDS |
| `make model` | the ordering models |
| `make bench-extra` | the extra bench's eight runs, which the sign-off also runs in its mutants and coverage checks |
| `make bench-rejected` | the ordering cases on RTL built with each rejected design of the ordering models, which must fail |
| `make check-kit-markers`, `make check-plane-fragments` | place and measure the markers of a top extra-rule DRC run |
| `make cell-kinds` | placed cells of both levels by kind, spares and clock gates included |
| `make measure` | power by group and unit, area by kind and unit and inserted cells by reason, from the layouts and a sign-off run |

The metal-only ECO targets (`make eco-source`, `make eco`, `make eco-checks` and the others) are described in `flow/eco/README.rst`. They need patches in `eco/`, which releases 2.0 to 2.0.5 do not hold, and they last ran at release 1.3's commit aa1124a.

Releases 1.0 to 2.0.4 build from their own commits: check out the commit and run `make` or `make signoff` there. Each is signed off against the limits in its own commit.

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff` and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, clock gating, resets, power sequences, floorplan, budgets, layout repair, spare cells and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: how to place, supply, time and test the block from its hand-off views, and where the spare cells stand
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan, of the closure runs and of the plans of releases 1.2, 1.3 and 2.0
- `doc/release_notes.rst`: what releases 1.0, 1.1, 1.2, 1.2.1, 1.2.2, 1.3, 2.0, 2.0.1, 2.0.2, 2.0.3, 2.0.4 and 2.0.5 hold
- `flow/eco/README.rst`: how a metal-only ECO is made on the spare cells, and its tests
- `tb/README.rst`: the testbench's runs and the mutants that survive
- `runs/t34_release_2_0_trial.rst`: the trial of release 2.0 at 6.666 ns, by class of path
- `runs/p32_t50_release_2_0_closure.rst`: the closure of release 2.0 by class, each fix with its paths before and after, and what stayed open
- `runs/s38_s39_release_2_0_5.rst`: release 2.0.5's run of record, the repair with its test, the layout that led to the plane's tree change and a before-and-after table against release 2.0.4
- `runs/s36_s37_release_2_0_4.rst`: release 2.0.4's run of record, the repair of the top's TopMetal2 straps with its check and a before-and-after table against release 2.0.3
- `runs/s34_s35_release_2_0_3.rst`: release 2.0.3's run of record, the repair with its test, the layouts that led to it and a before-and-after table against release 2.0.2
- `runs/s32_s33_release_2_0_2.rst`: release 2.0.2's run of record, the repairs with their tests, the layouts that led to it and a before-and-after table against release 2.0.1
- `runs/s30_s31_release_2_0_1.rst`: release 2.0.1's run of record, the repairs with their tests, the layouts that led to it and a before-and-after table against release 2.0
- `runs/s28_s29_release_2_0.rst`: release 2.0's run of record, with its before-and-after table against release 1.3
- `runs/s26_s27_release_2_0.rst`: release 2.0's first run of record, which the changes after it replaced
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
