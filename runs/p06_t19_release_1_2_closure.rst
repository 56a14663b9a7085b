P-06 to P-19, T-09 to T-20: closure of release 1.2
===================================================

These runs took release 1.2 from the gated RTL to the layouts that ship, P-14 and T-20. Each ran the whole flow of its level from the synthesized netlist in the work tree (about three minutes a level), and the runs that looked good were timed by the sign-off command's slack, electrical, clocks and power checks alone. Figures are the flow's own, at the slow corner for setup and the fast corner for hold, unless marked as the sign-off command's.

Plane
-----

The first gated plane (P-06) built the region trees and the 75 gated nets in one call of the tree builder. The gated branches came out 0.5 to 1.0 ns behind the ungated leaves, and hold repair put 1,118 buffers behind the tree. Building the gated subtrees first, so that each region tree takes a gate's clock pin as a sink as late as its subtree, brought that to about 360 (P-07), but the core sized for a growth of 1.12 ended at 55.5% and failed global routing (``GRT-0116``). With the growth measured on the gated plane (1.26) and the registers priced by their clocks in placement, P-08 routed. P-09 tried power recovery after the tree and the smallest port buffer: both made it worse (287,227 um2, WNS -0.071 ns, 1,715 gcells over), and were taken out. P-10 reached the sign-off command at 9.37 mW, setup +0.395 ns and hold +0.045 ns, short of the +0.05 ns target, so hold repair now aims at 0.08 ns.

The clock tree was the largest cost of gating, 971 buffers and 16,417 um2 with leaf clusters of 50 um. Subtrees started from ``sg13g2_buf_4`` in place of the root cell, and leaf clusters of 100 um, took it to 716 buffers and 14,878 um2 with every register's clock slew under 85 ps (P-11, 279,995 um2). Shared ties into the banks then broke the banks' slew limit on their BIST pins (``u_cache.g_bank[0].u_bank.u_macro/A_BIST_DIN[5]`` at 0.4651 ns against 0.38 ns, fast corner, P-12), so each macro pin keeps its own tie again (P-13). P-14 is P-13 in the block whose north rows grew to eight: 283,402 um2, and at the sign-off command 9.11 mW, setup +0.613 ns, hold +0.059 ns, with electrical and clocks passing.

Three attempts went further on area and were undone:

- P-15: the kit's slew limit (2.51 ns) in place of the flow's 0.75 ns, 274,539 um2. Utilization 50.7%, outside 52% +- 1.
- P-16: the same with the core sized for a growth of 1.21, repair aimed at the gated plane's own gap (0.33 ns), 275,852 um2. Flow setup +0.074 ns.
- P-17: the same with the 0.45 ns aim, 279,340 um2. Flow setup +0.108 ns.
- P-18: the same with a growth of 1.24 and the 0.45 ns aim, 277,385 um2. Sign-off setup -0.144 ns, slew 2.539 ns over Liberty's 2.507 ns.
- P-19: P-14 closed to 4.5 ns south links, 296,981 um2. The input paths took 13,600 um2 of repair.

Top
---

In the first gated top (T-09) the AXI divider took the latest tree buffer within 300 um that arrived before its target, which was 1.6 ns early, and the AXI registers missed hold by 0.55 ns. A buffer 1,500 um away met the target (T-11) but slowed its whole branch with a 364 ps clock edge, which broke the clock slew limit and the port-register skew. The divider now takes the nearest buffer that arrives before the target and is padded up to it, which met the target within 0.02 ns with no padding needed. T-12 then overflowed global routing in the seven north rows by plane 3's pins (``GRT-0232``, 173% near (4190, 965) um), so the top has eight. T-13 passed every check of the sign-off command but shift-mode hold at the AXI inputs (-0.025 ns): the shift mode times those inputs from the core registers' mean, which the functional hold repair does not see. A shift-mode hold pass (T-14) cured it for 10,600 um2 and 0.49 ns of setup, so the clock mux's test input leads the divided clock by 0.15 ns instead (T-15): 316,981 um2, and at the sign-off command setup +0.243 ns, hold +0.056 ns, 18.40 mW of its own, with electrical and clocks passing.

- T-16: long wires cut at 1,000 um in place of 600 um, 331,282 um2 at global route, with more setup and design repair.
- T-17: the center sized from the measured growth (504 um), 328,615 um2. More hold and setup repair.
- T-18: the kit's slew limit at the top, 302,020 um2. The links kept buf_1 repeaters with 1.4 ns edges, and flow setup was -0.078 ns.
- T-19: the tree buffers that the moved test input left idle removed, 320,062 um2. Sign-off setup +0.030 ns.

T-19's two idle buffers stay, and the flat timing check reads an output that drives nothing as having no wire to annotate.

The first clean run of T-15 (S-11 and S-12, commit d2395c8) failed the plane's gate-level runs, which simulate the top from its RTL: from the third random start ISSUE_COUNT read its power-up value (``ISSUE_COUNT at 0018 reads 9552513b, expected 00000010``), because with the core reset held from power-up there was no edge, and its gate stayed closed. The gate now opens in reset too. The top built from that RTL missed setup on the AXI-to-core paths into the register file's gated response (flow -0.088 to -0.224 ns, with and without the register delay cells and with a larger setup aim), so the response went back to its clock, as the plan's review had asked (DR-39). T-20 is that top: 317,037 um2, and at the sign-off command setup +0.428 ns, hold +0.044 ns (on a north input into plane 0 at the typical corner, which the flow does not repair) and 18.16 mW of its own.

Plane links
-----------

The flat timing check of P-14 and T-15 (S-12's clean run) measured the plane's south links from each plane's own mean clock arrival: up to 4.44 ns into plane 0 (``xw_data[30]``) and 4.23 ns out of plane 3 (``xw_ready``), against the 3.6 ns to which the plane is closed. Closing the plane to 4.5 ns (P-19) cost 13,600 um2, so the budget stays and the links over it stay open. The top times them against the planes' views, and the flat timing of setup and hold passes.

What was not run: the whole sign-off of any of these layouts but those of the two clean runs (S-11 and S-12 on P-14 and T-15, S-13 and S-14 on P-14 and T-20), and the project's netlist simulations outside them.
