Release 2.0.3, repair of release 2.0.2 (S-34, S-35)
===================================================

Release 2.0.3 mends one fault of release 2.0.2: a stream of 4-column data ins to one plane that lost one DQ cycle in every two transfers. The RTL change went into one new layout of both levels, and the new netlist brought a change of the skew trim. The run of record is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of d171ae4 with an empty build folder and the lock present (27 minutes). It built the layouts P-48 and T-79, signed both levels off (S-34 and S-35), and ran the project's checks, the netlist simulations and the hand-off views on them. The release runs R-23 and R-24 and the top's extra-rule DRC E-14 ran on the same build, one at a time. The strict antenna reading A-11 ran on the build of the clean run of fc6b87e, whose GDS of both levels equals the record's byte for byte.

Two clean runs came before it. The run of 5c23dbe signed both levels off but for the die area goals, which still held release 2.0.2's outline (948,503 um2 against 948,108 in the plane); fc6b87e sets them to the derived outline and moves the IR check's supply taps to the new straps. The run of fc6b87e passed, but the top's mutants check let through ``take_in_handoff`` stuck at 0 in plane 3, because ``in_stream`` streamed to plane 0 alone; 0466846 runs every size on each plane, and the run of record catches that mutant with ``in_stream``.

Sign-off
--------

::

    SIGNOFF PASS nif_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nif_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both levels, the project's checks and the hand-off views of release 2.0 passed
    SIGNOFF PASS nif_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (R-23, --release)
    SIGNOFF PASS nif_top: 31 passed; not applicable: frozen, rebuilt, faults   (R-24, --release)

The clean run found the lock and passed it at both levels. The project's checks passed flat timing (setup +0.231 ns in the functional mode and +0.444 ns with VDD_PL off, hold +0.065 ns at least, every link and the hazard check in every mode), the clock skew check (20 of 20 items: plane spread 0.139 ns at the slow corner and 0.069 ns at the fast one, pairs across the plane edges -0.148, -0.106, -0.102 and -0.119 ns, the top's pairs +0.147 ns), the clamps (920 of 920), the UPF, the IR total (VSS 10.68 mV) and the floorplan. The netlist simulations passed: 20 chains shifted after exactly their length, and no unknown passed a clamp while the rail was off. The strict antenna reading A-11 passed 554 items, highest on a plane pin 179.6 with the gate at the top and 182.2 with the gate in a plane. The top's extra-rule DRC E-14 found no marker (1,040 s).

Excerpts of the logs are in ``runs/``: ``signoff_s34_s35.txt`` (the clean run and the project's checks), ``release_nif_plane_2_0_3.txt`` and ``release_nif_top_2_0_3.txt`` (R-23, R-24), ``drc_extra_nif_top_2_0_3.txt`` (E-14) and ``antenna_strict_2_0_3.txt`` (A-11). ``extra_bench_before_after_2_0_3.txt`` holds the extra bench on release 2.0.2's RTL and on the mended RTL.

The fault and its test
----------------------

Data ins of 4 columns streamed to one plane (``in_stream``). The fill side passed to a data in behind a data in with the last DQ word only once ``drain_started``, the register that the drain's start sets, was high. Where the drain of the data in on the fill side began in the very cycle of its last DQ word, which a 4-word data in does at every other boundary, the next data in took the fill side a cycle later through ``fill_release``. The plane now also takes a data in in that cycle (``take_in_handoff`` in ``plane_ctrl``). The term computes the drain's start without the fill side's turn on ``pb_tx``, since neither data in reads the page buffer then, and the read terms use the takes without it, so ``pb_tx_ready`` does not reach the fill side's first read through the next command's take. An assertion checks the term against ``drain_begin`` under a data in's handoff; it stops six runs of the locked bench on a copy whose term is ``drain_next`` alone.

A first version (0ced835) counted a same-cycle drain for both kinds in one term. Its layout P-45 read the plane's worst setup at cts +0.045 ns on ``pb_tx_ready`` to ``u_cache.reserved[9]`` (+0.428 ns on release 2.0.2), and the plane's synthesis gave 10,982 cells (10,754 with the term for data ins alone). The data-out half was dropped: a probe of the extra bench with 40 data outs of 1 to 4 columns to one plane moved the same beats in the same cycles with it and without it, since CA sends one command in four cycles.

The run sends 192 words to each plane in turn in back-to-back data ins of 4 columns, then of 8, 16, 32 and 64, each group at its own columns, checks that ``dqi`` takes one word in every cycle from the second data in's first word, and reads every word back. On the RTL of cce1ae1 the 4-column group gives 188 beats in 210 cycles on every plane (``dqi of 4-word data ins to plane 0 from the second: 1 idle cycles before word 1 of transfer 4``); on the mended RTL all 20 groups move one beat a cycle. The locked bench passes 12 of 12 on the mended RTL.

Clock skew
----------

On the new netlist the skew trim of release 2.0.2 kept its first pass at the top (T-75) or left the top's registers spread over 0.314 ns with a pair at +0.315 ns and plane 2's crossing at +0.230 ns (T-76). Its moves hung long wires on weak tree points, whose other sinks came 0.036 to 0.080 ns later behind an ``sg13g2_buf_2`` for 58 to 120 um and 0.16 ns behind an ``sg13g2_buf_4`` for 528 um, and it predicted a moved branch 0.0004 ns per um after its point. Timed again on the passes of a trial, 19 moved branches came within 0.03 ns (rms) of the point's arrival plus a load delay per um over the point's drive, with no term for the wire's length. The trim now adds that load delay to the prediction, takes no point whose other sinks it would move by more than the window or past it, and moves a branch whose sinks are late and none early past the window as a whole. At the top, whose tree's levels stand 150 to 360 um apart, it reaches 300 um, with 0.001 ns per um and no wire term. The plane keeps its wire term with 0.0012 ns per um. T-77, with the plane's estimate at the top too, left one plane's clock pin 0.14 ns late and the crossings at -0.257 and +0.264 ns; T-78 has the top's own.

Layouts
-------

========= ================================================================ ===================================================================
Run       Change                                                           Result
========= ================================================================ ===================================================================
P-45 T-75 the mended RTL (0ced835), a same-cycle handoff for both kinds    plane synthesis 10,982 cells (10,711); plane final setup +0.089 ns
                                                                           on ``cmd_col`` paths; top trim kept its first pass, setup +0.070 ns
P-46 T-76 the handoff term for data ins alone (a97f795)                    plane setup +0.265 ns, spread 0.162 ns; top trim best 0.314 ns,
                                                                           clock skew check failed (top +0.315 ns, plane 2 +0.230 ns)
P-47 T-77 the trim's load delay and limits, the plane's estimate at both   plane spread 0.139 ns; a plane pin +0.14 ns late, crossings
                                                                           -0.257 and +0.264 ns, flat hold +0.012 ns
T-78      the top without the wire term, reach 300 um (5c23dbe)            top 0.165 ns, plane pins within 0.05 ns; every project check passes
P-48 T-79 the clean run of d171ae4                                         S-34, S-35; GDS equal to P-47 and T-78 byte for byte
========= ================================================================ ===================================================================

Before and after
----------------

================================== ================================================ ================================================
Figure                             Release 2.0.2 (S-32, S-33)                       Release 2.0.3 (S-34, S-35)
================================== ================================================ ================================================
plane setup / hold at sign-off     +0.401 / +0.075 ns                               +0.345 / +0.064 ns
top setup / hold at sign-off       +0.256 / +0.090 ns                               +0.238 / +0.089 ns
flat setup, slow                   +0.219 ns (func), +0.221 ns (VDD_PL off)         +0.231 ns (func), +0.444 ns (VDD_PL off)
flat hold, func / pl_off / shift   +0.083 / +0.093 / +0.068 ns                      +0.065 / +0.094 / +0.065 ns
hazard check                       +1.026 ns                                        +0.927 ns
south links, least room            in +0.176, out +0.497 ns                         in +0.212 ns (``cmd_col[6]``, plane 3), out +0.383 ns
plane register spread, slow / fast 0.156 / 0.096 ns                                 0.139 / 0.069 ns
plane-top pairs, planes 0 to 3     +0.176, -0.138, +0.131, +0.179 ns                -0.148, -0.106, -0.102, -0.119 ns
top pairs                          -0.206 ns                                        +0.147 ns
DQ beats per cycle, 4-column ins   188 in 210 cycles                                188 in 188 cycles, each plane
synthesized cells, plane / top     10,711 / 9,335                                   10,754 / 9,335
cells placed, plane / top          16,997 / 19,667                                  17,254 / 18,883
cell area, plane / top             298,456 / 335,114 um2                            298,485 / 328,421 um2
plane utilization, routed          52.04%                                           52.02%
outline, plane / block             1,150.56 x 824.04 / 5,110.56 x 1,028.16 um       1,151.04 x 824.04 / 5,112.48 x 1,028.16 um
wire length, plane / top           1,317,127 / 2,152,436 um                         1,306,237 / 2,218,124 um
power, plane / top                 10.57 / 63.83 mW                                 10.75 / 63.46 mW
plane global-route overflow        503 gcells by 722 tracks                         1,449 gcells by 2,820 tracks
antennas, strict reading           521 items, 183.3 and 180.3                       554 items, 179.6 and 182.2
================================== ================================================ ================================================
