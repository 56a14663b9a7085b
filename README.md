# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 150 MHz. It takes program data from an x8 DQ bus at 1,200 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter that judges every verify against FAIL_LIMIT and counts the verifies that have ended. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,095.68 x 1,024.38 um, with the four planes in a row and the top's logic at the center. In release 2.0 it places 86,234 standard cells and eight SRAM banks, of which 51,204 come from synthesis.

## Status

Release 2.0 is commit ac4b5a6, tagged `v2.0`. It is the 1,200 MT/s speed grade: the function of release 1.3 at a 150 MHz core clock, with the same cycle behaviour at every port and register, built again from the RTL as a new base with every layer new. Its layouts and sign-off of record come from one `make signoff SIGNOFF_ARGS=--record` from a fresh clone of d117e3a with an empty build folder (records `runs/s28_s29_release_2_0.rst` and `runs/p32_t50_release_2_0_closure.rst`). The later commits change documents, run records and a comment in `checks/views.mk` alone, and every figure here comes from that run unless a row names another. Commits after ac4b5a6 change only the text that names it. A first run of record, of 76b9416 (S-26 and S-27, `runs/s26_s27_release_2_0.rst`), signed both levels off too but left flat setup at -0.109 ns and the planes' register spread at 0.248 ns; the five changes after it are listed below. The trial that set its budgets and fixes is recorded in `runs/t34_release_2_0_trial.rst` (P-22, T-33, P-23 and T-34).

- The core clock is 6.666 ns (150 MHz, rounded down) in every functional mode at the slow and fast corners, and scan shift stays at 40 ns. DQ moves one 64-bit beat a cycle, 9.6 Gb/s. The AXI clock is still `clk` divided by two, now 13.332 ns (75 MHz). No integer divide of 150 MHz gives the 66.7 MHz of earlier releases, so the forwarded `axi_clk` and the AXI fabric behind it run 12.5% faster than in release 1.3 (integration notes, Clocks and port budgets).
- Release 1.3's change of function (VERIFY_ENDS and VERIFY_FAIL in PLANE_STATUS, CA_ERROR bit 2) is now ordinary RTL, so its registers are on the scan chains. The testbench is release 1.3's with ECO 2's tests, and it is locked for this release.
- The plane's south budgets are split by what stands behind each port: 3.35 ns for `cmd_col` (the start compare), 3.6 ns for the handshake inputs and 4.4 ns for every other south port, which meets a register alone (specification, Port budgets). No link needed a cut.
- Each bank is clocked 0.25 ns ahead of its read data's capture registers, and the top's tree no longer has release 1.2's two cells ahead of its largest register branch (specification, Clock trees).
- The flows estimate and time each corner at sign-off's capacitance (1.12 times the rules' at the slow corner, 0.88 times at the fast one), which had read up to 0.33 ns of setup better than sign-off (specification, Layout repair).
- The isolation enable's paths through the clamps take two cycles, and an assertion in ``nif_top`` checks in every testbench run that each clamp enable changes only with its plane quiet (specification, Isolation enable).
- The top has 11 north rows where release 1.3 had 8, and the plane's outline is derived with a cell growth of 1.29 (specification, Floorplan). Synthesis aims at 0.9 of the period, the plane's hold repair margin is 0.11 ns, and the north valid inputs are left out of the north ports' hold margin.
- Clock wires are estimated at the resistance of the layers that the routed clock nets take, 1.14 ohm per um where the platform's estimate takes 2.49 ohm, so that trees balanced at the tree stage stay balanced when routed: the planes' registers now spread over 0.160 ns (0.248 ns before) (specification, Clock trees).
- The top's clock gates whose registers came more than 0.06 ns after the mean are clocked from earlier tree points, and the plane's scan outputs' buffers keep their size through hold repair, which had put a delay cell of 0.73 ns on a scan output (specification, Clock trees and Layout repair).
- The top's ECO may size up buffers that hold repair added on setup paths, and aims hold at 0.09 ns (specification, Layout repair).
- The project's timing checks read the timing views that the flows and the sign-off command read, the flow's copy of the kit (revision 0.1.3 of the standard cells), where they had read the kit's libs.ref (revision 0.1.4) (checks/views.mk).
- The spare cells stand in groups of 23 with drive-2 NAND and NOR cells and a drive-4 buffer, 11 groups in each plane and 13 at the top over five regions, and `make spare-reach` measures how far they reach (specification, Spare cells).

Release 1.2's cell area and power goals (plane at most 271,400 um2 and 17.39 mW, top at most 315,650 um2 and 92.23 mW) are not carried over. Release 1.2 ended with both area goals listed as open after three attempts, and a faster clock costs area. Release 2.0's area is held by the 52% utilization of its outline under the specification's ceilings of 973,000 um2 for a plane and 5,420,000 um2 for the block, and its power is reported beside release 1.3's.

Release 1.3 is commit aa1124a, tagged `v1.3`: release 1.2.2 with ECO 2, a change of function made in the metal layers alone on its spare cells (record `runs/s24_s25_release_1_3.rst`). Release 1.2.2 is commit 31cb6bb (`v1.2.2`), release 1.2.1 commit b1e7dfe (`v1.2.1`), release 1.2 commit ad9731a (`v1.2`), and releases 1.0 and 1.1 commits d2d6e49 and bdb6745 (`v1.0` and `v1.1`). Each release's record is in `runs/`, with a before-and-after table against the release before it, and the release notes give the history.

| Target | Specification | Measured, release 2.0 | Release 1.3 | Run |
|---|---|---|---|---|
| Core clock, every mode, slow and fast corners | 6.666 ns, setup at least +0.15 ns, hold at least +0.05 ns | plane setup +0.232, hold +0.089; top setup +0.440, hold +0.063 | at 7.5 ns: plane +0.587, +0.063; top +0.471, +0.077 | S-28, S-29 |
| AXI ports | 13.332 ns, 7.5 ns budgets from the `axi_clk` pin | worst AXI setup within the top's +0.440 ns; the AXI class of ``make path-classes`` +1.277 ns flat at the final stage | 15 ns, within the top's +0.471 ns | S-29 |
| Flat timing of both levels | setup at least +0.15 ns, hold at least +0.05 ns | setup +0.163 ns; hold +0.092, +0.089, +0.085 ns | +0.302; +0.067, +0.072, +0.067 | checks of S-28, S-29 |
| Plane south links at the top | within the budget of each port's group: 3.35 ns (`cmd_col`), 3.6 ns (handshake), 4.4 ns (other south ports) | least room input +0.231 ns (xw_data[46], u_plane3); output +0.141 ns (xw_ready, u_plane0) | up to 3.472 ns in and 3.466 ns out, against 3.6 ns | checks of S-28, S-29 |
| Hazard check in one cycle | registered head and pointers | one cycle, +1.333 ns | one cycle, +1.179 ns | checks of S-28, S-29 |
| Register spread inside a plane | at most 0.2 ns | 0.160 ns slow, 0.075 ns fast | 0.186 ns slow, 0.075 ns fast | checks of S-28, S-29 |
| Skew between registers joined by a path | at most 0.22 ns, the AXI divider's pairs a written exception | planes 0 to 3 +0.189, -0.181, +0.194, +0.246 ns, top +0.225 ns; divider exception -1.259 ns (3 pairs) | planes 0 to 3 +0.208, +0.210, +0.249, +0.270 (planes 2 and 3 open); divider +1.258 | checks of S-28, S-29 |
| Clock gates | every gate's enable within the period less the margins | sign-off's slack check, which includes the gating checks, passes at both levels; flat gating slack at least +0.548 ns in the planes and +0.741 ns at the top (``make path-classes`` at the final stage) | (not listed) | S-28, S-29, `make path-classes` |
| Power at the sign-off workload | reported beside release 1.3 | plane 10.89 mW, top 64.69 mW | plane 9.23 mW, top 55.30 mW | S-28, S-29 |
| Cell area | held by the outline's 52% utilization (no goal) | plane 295,891 um2, top 334,309 um2 | 282,932 um2, 323,792 um2 | S-28, S-29 |
| Wire length | (a figure) | plane 1,317,300 um, top 2,243,597 um | 1,292,280 um, 2,097,680 um | S-28, S-29 |
| Outline | derived at 52% and 5:1 within 5%, under 973,000 and 5,420,000 um2 | plane 1,146.72 x 820.26 um, block 5,095.68 x 1,024.38 um, 4.974:1 | plane 1,133.28 x 816.48 um, block 5,046.72 x 1,009.26 um, 5.000:1 | S-28, S-29, checks |
| Plane utilization | 52%, judged at placement with the growth to come and routed | 52.18% routed | 51.63% routed | CI, checks of S-28, S-29 |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | checks of S-28, S-29 |
| Global-route overflow before detailed routing | none, or a written reason | plane 369 over the adjusted capacity, all with free tracks, and no router violation; top 0 | plane 288, top 0 (release 1.2.2's base) | P-34, T-61 |
| DQ throughput | 1 beat per cycle, 9.6 Gb/s | 1.0 | 1.0 | bench, S-28, S-29 |
| Data-out latency | at most 12 cycles; the testbench checks exactly 11 | 11 cycles | 11 cycles | bench, S-28, S-29 |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 9.28 mV, VDD_PL 6.60 mV, VDD_AON 3.51 mV | VSS 7.60 mV, VDD_PL 5.22 mV, VDD_AON 2.97 mV | checks of S-28, S-29 |
| Antennas | no violation; across the plane edge at most 220 (rule 200) | sign-off's antenna check passes at both levels; strict reading 491 items passed, highest on a plane pin 194.4 (gate at the top) and 191.6 (gate in a plane) (A-08) | 423 items, highest 192.5 and 155.3 | S-28, S-29, A-08 (`make check-antenna-strict`) |
| Top DRC with the kit's extra rules | no marker | no marker (E-11) | no marker (E-09) | E-11 (`make signoff-drc-extra`) |
| Clamped VDD_PL outputs | every one | 920 of 920 | 920 of 920 | checks of S-28, S-29 |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes on the layouts of record | passes | netsim of S-28, S-29 |
| Scan shift | every chain, every register of the RTL on a chain | 20 chains, 651, 650, 650 and 650 at the top and 584 in each chain of a plane, every register of the RTL on a chain; shift passes | 20 chains; ECO 2's three registers off them | netsim of S-28, S-29 |
| Spare cells | about 1.5% of each level, 11 groups of 23 in each plane and 13 at the top | 253 in each plane (1.5%), 299 at the top (1.6%) | 200 in each plane (1.3%), 260 at the top (1.5%) | `make cell-kinds` on P-34, T-61 |
| Spare reach | the delay of a net from a group's spare to the farthest logic it serves, given in the specification | plane 0.648 ns (nand2_1), top 1.893 ns (nand2_1) | (not measured) | `make spare-reach` on P-34, T-61 |
| Mutants, default draw | 26 of 30, 14 of 20 | plane 29 of 30, 20 of 20; top 29 of 30, 20 of 20 | plane 29 of 30, 20 of 20; top 29 of 30, 20 of 20 | S-28, S-29 |
| Coverage | 90% of lines and branches | plane 100.0% and 99.4%; top 99.4% and 99.3% | plane 100% and 99.4%; top 99.4% and 99.3% | S-28, S-29 |

The sign-off runs of record are S-28 and S-29, on the layouts P-34 and T-61 (figures in `runs/signoff.csv`). The project's checks and the netlist simulations are those of the same `make signoff`, and the strict antenna reading and the top's extra-rule DRC ran on the same layouts (A-08 and E-11). The release 1.3 column gives the sign-off runs S-24 and S-25 on the ECO layouts P-21 and T-32, with the checks of that build. All are recorded in `runs/`.

## Open

Both levels are signed off (`tb/pending` is empty), and every project check passes but one, so `make signoff` ends with `signoff: failed: checks`:

- Clock skew, two of its twenty items, both at the slow corner: the pairs across plane 3's edge reach +0.246 ns and one pair of top registers +0.225 ns, against 0.22 ns. Every other item passes, the planes' register spread (0.160 ns) and the pairs of planes 0 to 2 (+0.189, -0.181, +0.194 ns) among them, and every item passes at the fast corner. The plane-3 pairs run from the sequencer's `cmd_col_q` registers, 0.08 ns before the top registers' mean, to plane 3's command buffer, whose registers come 0.10 ns after it: the top's tree reaches plane 3's clock pin up to 0.07 ns later when routed than its tree stage estimates, and a move of the planes' pins at the tree stage or at global routing, on those estimates, was tried and made nothing better (closure record). The top pair runs from a free sequencer register 0.10 ns early to a crossbar register behind a clock gate 0.13 ns late. The attempts on this check were the tree builder's own bound (kept), no skew, a bound of 0.15 ns, the clock wires' resistance, the planes' pins and the late clock gates; the last two closed the planes' spread and three of the four planes' pairs. What is left needs the planes' clock pins balanced on the routed layout, as a step of the top's ECO.

These weaknesses are known:

- The kit's libs.ref holds a newer revision (0.1.4) of the standard cells' timing views than the flow's copy (0.1.3), which the flows, the sign-off command and now the project's checks read. Read with 0.1.4, the plane's deepest paths are about 0.15 ns slower: flat timing of the layouts of record reads setup +0.008 ns on the plane's fill pointer and hold +0.037 ns at the fast corner with 0.1.4, against +0.163 and +0.085 ns with 0.1.3, and the first run of record's -0.109 ns reads +0.073 ns with 0.1.3. Synthesis reads 0.1.4. Sign-off decides which revision the project times with; this release is closed on 0.1.3.
- The top's tree stage estimates the planes' clock pins up to 0.07 ns earlier than the routed layout gives them, so the top's registers and the planes' are balanced only to about 0.1 ns.
- The testbench cannot show that a hold wins over a write-1 clear of CA_ERROR bit 2 in the same cycle. A hold lasts until a later PLANE_READY write, so the bit is set again on the next edge whichever wins, and no read falls between two edges. A copy of the RTL in which the clear wins passes every run.
- CA_ERROR bit 2 is also set while a command waits through a power-down or for a ready bit that software has not set yet. Software of release 1.2.2 that compares the whole register with 0 takes that as an error.
- Two mutants survive, listed in `tb/README.rst`: a remap entry's gate clock inverted in the plane, which writes the entry half a cycle early with the same value, so that no beat, register answer or register read differs (only `pb_tx_col` while `pb_tx_valid` is low, which the interface leaves undefined, can differ); and the acknowledge synchronizer's unreset second flop, which differs only for one cycle after a test-mode `por_n` pulse, four edges before any read.
- The AXI fabric behind `axi_clk` must meet 75 MHz. A fabric timed for release 1.3's 66.7 MHz is not known to do so.
- The isolation enable's two-cycle paths rest on an assertion that every testbench run checks, not on a formal proof.
- The flows take sign-off's capacitance scale (1.12 slow, 0.88 fast) as read from its SPEF files. If sign-off changes it, `CORNER_CAP_SCALE` and the checks' table must follow.
- The top's spare groups in the south channel and the north rows each serve a strip over 2 mm long, so a new net from one of them to the far end takes well over a nanosecond from a drive-1 gate (specification, Spare cells).
- The top's hold and link ECO adds delay cells after routing (23 on the layout of record, 245 on the first), and the top's layout moves by tenths of a ns with any change of the plane's views.
- Layout results move by several thousand um2 and a few tenths of a ns between runs that differ by one gate of the netlist or one step of the flow (T-15 against T-19 and T-20, T-27 to T-29). Every figure here is that of the one build of record.
- The hold and link ECO judges its delay cells with the top's own timing on placement estimates, and the flat timing check judges the result. The tree builder keeps its buffers out of the planes' north fences. The top's hold at the typical corner on the north inputs is repaired only through the fast corner's.
- The spare flip-flops are clock sinks that toggle every cycle, 44 in each plane and 52 at the top.
- Density rules were not run, and the kit's banks and the planes are black boxes in the DRC and LVS of the level above.
- Earlier releases' own weaknesses are in their release notes and their commits' README.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | release 2.0's hand-off views of both levels, under `build/handoff` |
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
| `make bench-rejected` | the ordering cases on RTL built with each rejected design of the ordering models, which must fail |
| `make check-kit-markers`, `make check-plane-fragments` | place and measure the markers of a top extra-rule DRC run |
| `make cell-kinds` | placed cells of both levels by kind, spares and clock gates included |
| `make measure` | power by group and unit, area by kind and unit and inserted cells by reason, from the layouts and a sign-off run |

The metal-only ECO targets (`make eco-source`, `make eco`, `make eco-checks` and the others) are described in `flow/eco/README.rst`. They need patches in `eco/`, which release 2.0 does not hold.

Releases 1.0 to 1.3 build from their own commits: check out the commit and run `make` or `make signoff` there. Each is signed off against the limits in its own commit.

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff` and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, clock gating, resets, power sequences, floorplan, budgets, layout repair, spare cells and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: how to place, supply, time and test the block from its hand-off views, and where the spare cells stand
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan, of the closure runs and of the plans of releases 1.2, 1.3 and 2.0
- `doc/release_notes.rst`: what releases 1.0, 1.1, 1.2, 1.2.1, 1.2.2, 1.3 and 2.0 hold
- `flow/eco/README.rst`: how a metal-only ECO is made on the spare cells, and its tests
- `tb/README.rst`: the testbench's runs and the mutants that survive
- `runs/t34_release_2_0_trial.rst`: the trial of release 2.0 at 6.666 ns, by class of path
- `runs/p32_t50_release_2_0_closure.rst`: the closure of release 2.0 by class, each fix with its paths before and after, and what stayed open
- `runs/s28_s29_release_2_0.rst`: release 2.0's run of record, with its before-and-after table against release 1.3
- `runs/s26_s27_release_2_0.rst`: release 2.0's first run of record, which the changes after it replaced
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
