# Kasama-NIF

Kasama-NIF is the separate command-address NAND interface of a four-plane 3D NAND die, in IHP SG13G2 at 133.3 MHz. It takes program data from an x8 DQ bus at 1,066 MT/s as one 64-bit word per cycle, decodes 16-bit command-address words into an eight-entry command queue, checks each command against the planes' live column pointers and joins DQ to the four planes' page buffers through a crossbar. Each plane partition (`nif_plane`, four copies on the switched supply VDD_PL) holds a column cache of two 256x64 SRAM banks, a bad-column remap table of 54 entries and a fail-bit counter. The always-on top (`nif_top`) holds the command path, the crossbar, the AXI4-Lite registers, the power controller and one clamp for each of the 920 plane outputs.

![nif_top layout](runs/nif_top.png)

The block is 5,187.84 x 1,031.94 um, with the four planes in a row and the top's logic at the center.

## Status

Both levels are signed off. The whole runs of the sign-off command give SIGNOFF PASS for `nif_plane` (run S-03) and for `nif_top` (run S-04), and the project's own checks of what the command does not measure pass (`make netsim`, `make checks`, `make model`). The top's DRC ran the kit's main rules, as a release does above 10,000 cells; with the extra rules it passed on the previous layout (S-02).

The RTL is frozen at commit 9faa30a. A later RTL change needs a reason from a report, a review row or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode, slow and fast corners | 7.5 ns | plane setup +0.079 ns, hold +0.042 ns; top setup +0.517 ns, hold +0.072 ns (sign-off, extracted) | S-03, S-04 |
| Flat timing of both levels | no negative slack | func slow +0.045 ns, worst hold +0.015 ns (shift, fast) | `make check-flat-timing` on T-06 |
| Hazard check in one cycle | registered head and pointers | one cycle, +0.947 ns at the slow corner | flat timing on T-06 |
| DQ throughput | 1 beat per cycle | 1.0 (workload and readstream runs) | bench |
| Data-out latency | at most 12 cycles | 11 cycles | bench, latency run |
| Plane utilization | 52% | 51.68% (cells and banks over the core, routed) | P-03 |
| Channels between partitions | at most 40 um | 39.84 um | T-06 |
| Aspect ratio | 5:1 | 5.03:1 | T-06 |
| Static IR drop, both levels added | at most 24 mV at 1.25 x workload power | VSS 13.5 mV, VDD_PL 10.9 mV, VDD_AON 3.6 mV | `make check-ir` on S-03 and S-04 |
| Clamped VDD_PL outputs | every one | 920 of 920, each straight to its own clamp | `make check-clamps` |
| Off/on cycle, four states | no unknown past a clamp, traffic resumes | passes, 549 clamped cycles | `make netsim-power` |
| Scan shift | every chain | 20 chains (650 in the top, 571 or 570 in a plane) | `make netsim-scan` |
| Cells a plane | about 14,000 | 14,070 synthesized (REMAP_ENTRIES 54) | synthesis |
| Cells at the top | about 15,000 | 12,281 synthesized | synthesis |
| Mutants | 26 of 30, 14 of 20 | plane 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | plane 100% and 99.4%; top 99.4% and 99.3% | sign-off |

Run P-03 is the plane layout of commit 806c7e7, and T-06 the top layout of commit 88a933f on the RTL of 9faa30a, rebuilt at 8444aa1 to the same DEF. The S runs are whole runs of the sign-off command, recorded in `runs/`.

## Open

Nothing fails, and `signoff/pending` is empty. These weaknesses are known:

- One top mutant survives in the default draw: the acknowledge synchronizer's second flop loses its reset, which no port can see. With `--seed 2` the top's draw of all modules reaches 24 of 30, below the bar of 26.
- The flat timing of both levels has 0.045 ns to spare at the slow corner, on `dqo_ready` into the crossbar's output list.
- The ordering cases of the rejected tag and pointer choices pass on the RTL but were not run on RTL built with those choices.
- DRC density rules were not run at either level, and the kit's banks are black boxes in DRC and LVS.

## Building

Every result is rebuilt from committed files with make, from the repository's root:

| Command | Result |
|---|---|
| `make` | both levels to GDS, with the LEF and Liberty views of both |
| `make synth-plane`, `make synth-top` | synthesized netlists |
| `make plane-place`, `make top-place` | placed databases (other stages: floorplan, pdn, cts, grt, drt, final, gds) |
| `make netsim` | scan shift, four-state reset and off/on netlist simulations |
| `make checks` | flat timing, clamp, UPF, IR total and floorplan checks |
| `make model` | the ordering models |
| `make signoff` | the whole sign-off of the plane, then the top, then the project's own checks |

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the plane's flow through placement with its floorplan check (and that check on a broken layout), equivalence of the placed plane netlist with the RTL, and the early constraint checks of both levels. It ends with a line `N passed, N failed`.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: behaviour, ordering rules, clocks, resets, power sequences, floorplan, budgets and sizes
- `doc/interface.rst`: every port and register, and the outcome where requests meet
- `doc/integration.rst`: what the block needs from the die and what it hands over
- `doc/ordering_models.rst`: the Murphi models of command ordering and their counterexamples
- `doc/design_review.rst`: the review table of the plan
- `runs/runs.rst`: the table of layout and sign-off runs, and a record of each run that decided something
- `upf/`: power intent of both levels
