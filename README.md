# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 133.3 MHz. It takes program data from an x8 DQ bus at 1,066 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,188.80 x 1,031.94 um, with the four planes in a row and the top's logic at the center.

## Status

The figures below come from commit 4ea10f3 (layout runs P-02 and T-02 in `runs/`) and from the testbench and sign-off runs of commit 61af358. The design is not signed off: no whole sign-off run has passed at either level yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns | plane placed WNS 0 (worst +0.888 ns), top placed WNS 0 (worst +0.587 ns) | P-02, T-02 |
| Setup slack after routing (flow extraction) | >= 0 | plane +0.249 ns, top +0.807 ns | P-02, T-02 |
| Hold slack after routing, fast corner | >= 0 | plane +0.099 ns, top -0.055 ns | P-02, T-02 |
| DQ throughput | 1 beat per cycle | 1.0 (workload and readstream runs) | bench |
| Data-out latency | at most 12 cycles | 11 cycles | bench, latency run |
| Plane utilization | 52% | 51.7% (routed) | P-02 |
| Channels between partitions | at most 40 um | 40.32 um (T-02), 39.84 um after the fix in progress | T-02 |
| Aspect ratio | 5:1 | 5.03:1 | T-02 |
| Cells a plane | about 14,000 | 14,070 synthesized (REMAP_ENTRIES 54) | synthesis |
| Cells at the top | about 15,000 | 12,269 synthesized | synthesis |
| Static IR drop | at most 24 mV at 1.25 x workload power | not measured yet | |
| Clamped VDD_PL outputs | every one | 920 of 920, each straight to its own clamp | clamp check |
| Flat timing across the levels | >= 0 | func slow -0.040 ns on `dqo_ready` | flat timing check |

## Open and closed

Open: the whole sign-off of both levels, static IR drop, the fast-corner hold at the top, flat timing on `dqo_ready`, the Murphi ordering models, coverage, and six mutants of the top and two of the plane that survive the testbench. Each open check stands in `signoff/pending` once a whole run has named it.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | both levels to GDS, with the plane's LEF and Liberty views |
| `make synth-plane`, `make synth-top` | synthesized netlists |
| `make plane-place`, `make top-place` | placed databases (other stages: floorplan, pdn, cts, grt, drt, final, gds) |
| `make netsim` | scan shift, four-state reset and off/on netlist simulations |
| `make checks` | flat timing, clamp, UPF, IR total and floorplan checks |
| `make model` | the ordering models |
| `make signoff` | the whole sign-off of the plane, then the top |

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench and mutants checks at both levels, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, clocks, resets, power sequences, floorplan, budgets and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/design_review.rst`: the review table of the plan
- `runs/runs.rst`: the table of layout runs and a record of each run that decided something
- `upf/`: power intent of both levels
