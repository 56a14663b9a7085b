S-20 and S-21: the plane's clock branch and the top's north rows (release 1.2.2)
=================================================================================

Release 1.2.1 left the plane's register spread open at 0.348 ns against 0.20 ns, and the plane-top pairs at up to +0.345 ns against 0.22 ns, both at the slow corner. The cause of the spread was known (``s16_s17_release_1_2_1.rst``): one gated subtree in the plane, ``u_cache.u_gate_hold``, whose 64 registers north of the upper bank the router reached round the bank. A branch of their own round the banks' east end (P-20) brought the plane alone to 0.188 ns, but the top built on P-20 failed its hold and link ECO's detailed routing (T-22, T-23). This record follows that failure to its cause, the two faults that the fix then showed, and the clean run of the result.

The ECO's routing on P-20 (T-24 to T-29)
----------------------------------------

Two changes of the ECO's routing alone did not converge on T-22:

- A full global route in the ECO stage, in place of the incremental one (T-24), left 2,493 violations, all in the north rows over the west ends of planes 0 and 1's pin spans.
- Taking up every signal wire but the clock tree's and routing the top anew (T-25) started from 1,042 overflowed gcells and 16,897 violations and was stopped.

The ECO's legalizer had put 147 of its 322 delay cells more than 12 rows from where they were placed, ``eco_hold27063`` 401 um away. Those for the page-buffer data inputs of plane 0 (pins at x 819 to 1,048 um) stood at x 665 um, and those of plane 1 (pins at x 1,990 to 2,094 um) at x 1,820 to 1,860 um. The north rows are a fence for each plane's clamps and north port buffers, from 100 um west of its pins to the plane's edge, and a cell that is no member is kept out of it. So every repair cell on a north net went beyond the fence's west end, and its two wires ran back along the 30 um of the north rows. The rows themselves were no more than 39% full over any 200 um. The grt stage's hold cells had gone the same way: 885 um2 of hold cells stood west of plane 0's fence on T-22, against 428 um2 on T-21, which is why T-22's global routes overflowed there and T-21's did not.

- Fencing every repair cell on a north pin's or north port's net with the plane's north fence, before each legalization of the place, tree, grt and ECO stages (T-26), brought the ECO's farthest cell to 82 um and its violations to 1,041, still in the north rows, now over plane 3's pins too.
- The ECO's flat timing then found every page-buffer data input of the four planes under its 0.07 ns target, down to -0.023 ns, so the ECO put some 250 delay cells into those rows. Repairing the north ports to 0.12 ns more hold margin in the tree and grt stages, as the PHY strip's outputs are repaired to 0.15 ns (the worst shortfall of 0.093 ns and the ECO's 0.02 ns for routed wires, rounded up), left the ECO 92 delay cells, and its routing ended with no violation (T-27). At 0.08 ns the ECO still added 174 cells and ended with 651 violations (T-28).
- On T-27 flat setup fell to +0.048 ns, on ``pbN_tx_ready`` into the planes' cache reservation registers: the hold cells on that input lay on a path with little setup to spare. With the ready and busy inputs left out of the margin (T-29, commit 51805f4), flat timing passed every item (setup +0.427 ns, hold +0.067, +0.061 and +0.067 ns), the plane's registers spread 0.187 ns, and planes 0 and 1 met the 0.22 ns limit on plane-top pairs.

The first clean run (S-18 and S-19)
-----------------------------------

A clean ``make signoff SIGNOFF_ARGS=--record`` of 51805f4 rebuilt P-20 and T-29 byte for byte. The plane gave ``SIGNOFF OPEN nif_plane (not signed off): 28 passed; open: goals`` (S-18). The top failed one item of the clocks check (S-19):

::

    FAIL  clocks       20 of 21 items passed, 112 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.53078 ns (at most 0.5), u_power_ctrl.iso_q[0]$_DFFE_PP1P_/CLK at 4.819, mean 4.289; 1 of 320 port registers over

The isolation register of plane 0 stood in the north rows at (1,862.9, 994.1) um, between the fences of planes 0 and 1. Its branch of the clock tree ran from x 1,877 to 2,306 um and back four times, 450 um each way, through buffers that the tree builder had put at both ends of plane 1's north fence, since it keeps its buffers out of fences (on T-21 the same register stood at x 1,348 um, and the last 15 buffers of its branch ran west without a turn). Fencing the tree's buffers found none inside a fence. The tree-stage estimate showed the register 0.650 ns after the top registers' mean, and two others (``u_power_ctrl.iso_q[1]`` and ``u_sequencer.issue_pulse_q``) 0.382 ns after it, far outside the scatter of 0.077 ns. The top's tree stage now clocks every register over 0.25 ns after the mean from the latest tree buffer within 300 um that arrives by the mean and drives fewer than 8 pins, pads it with ``sg13g2_buf_4`` up to the mean, and removes the tree buffers left driving nothing (11 on this layout). The three registers moved to 4.472 to 4.528 ns against the mean of 4.526 ns. A partial sign-off of that layout (``--only clocks,slack,electrical``) passed all three checks.

Setting the ungated top registers late (T-30)
---------------------------------------------

On T-29 the plane-top pairs of planes 2 and 3 missed the limit through ``cmd_col`` (+0.247 and +0.261 ns). The top's ungated registers under the two cells ahead of the largest such branch (403 registers) arrived at 4.21 ns at the slow corner, with the planes' mean at 4.22 ns, and the other 755 ungated registers at 3.99 to 4.17 ns, among them the sequencer's ``cmd_col_q`` registers at 3.99 to 4.02 ns. Two cells ahead of each of the 16 branches of ungated registers (1,160 registers) stopped the grt stage on congestion by plane 3's north pins (``GRT-0232``, 4% of the die over), with and without the fence of tree buffers. A tree-stage estimate foretells the routed arrivals of the top's registers poorly (correlation 0.49 and 0.093 ns of scatter between them on T-29), so a finer alignment at the tree stage was not tried. Building the top's gated subtrees first, as the plane does, spread the gated groups' estimated arrivals wider (0.22 against 0.11 ns) and was dropped at the tree stage.

Run
---

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of db3eaf7 with an empty build folder, in a place where the command found the specification's lock (about 25 minutes). It rebuilt the plane as P-20 (DEF 971df174, the same as the work tree's) and the top as T-31 (DEF 90818cd6, the same as the work tree's). Excerpts are in ``signoff_s20_s21.txt``.

::

    SIGNOFF OPEN nif_plane (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN nif_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

The goals lines of that run still quote release 1.2.1's figures in the pending list's reasons, which de95390 then brought up to these layouts; the release runs below read the new text. The netlist simulations and the flat timing, clamp, UPF, IR total and floorplan checks pass in the same build. The clock skew check passes the plane's spread at both corners and the plane-top pairs of planes 0 and 1, and fails those of planes 2 and 3 and the AXI divider's pairs:

::

    PASS plane/u_plane0/slow: 2374 registers from 4.094 to 4.282 ns, spread 0.187 ns against 0.200 ns
    PASS crossing/u_plane0/slow: ... worst pair +0.207 ns (capture less launch) through u_plane0/cmd_page[12], against 0.220 ns
    PASS crossing/u_plane1/slow: ... worst pair +0.209 ns (capture less launch) through u_plane1/cmd_page[12], against 0.220 ns
    FAIL crossing/u_plane2/slow: ... worst pair +0.248 ns (capture less launch) through u_plane2/cmd_col[0], against 0.220 ns
    FAIL crossing/u_plane3/slow: ... worst pair +0.269 ns (capture less launch) through u_plane3/cmd_col[0], against 0.220 ns

The top's hold and link ECO on T-31 sized up 16 cells on 11 south links and added 116 delay cells, and routed the 261 changed nets with no router or antenna violation. The top's global routes had no overflow, and the plane's 288 overflowed gcells all have free tracks, which the detailed router used with no violation. No buffer of the top's final layout drives nothing.

Before and after
----------------

=================================== ============================= =============================
Figure                              Release 1.2.1 (S-16, S-17)    Release 1.2.2 (S-20, S-21)
=================================== ============================= =============================
plane cell area                     283,402 um2                   282,932 um2
top cell area                       319,521 um2                   323,792 um2 (+4,271)
plane placed cells                  15,582                        15,515
top placed cells                    18,143                        18,535
block placed cells                  80,471                        80,595
plane power                         9.11 mW                       9.23 mW
top power (less four planes)        54.62 mW (18.18)              55.29 mW (18.37)
plane setup, hold (sign-off)        +0.613, +0.059 ns             +0.692, +0.063 ns
top setup, hold (sign-off)          +0.323, +0.094 ns             +0.471, +0.077 ns
flat setup (slow)                   +0.412 ns                     +0.309 ns
flat hold (fast): func, pl_off,     +0.076, +0.078, +0.072 ns     +0.067, +0.072, +0.067 ns
shift
longest south link in, out          3.469, 3.491 ns               3.472, 3.465 ns
plane register spread, slow, fast   0.348, 0.196 ns               0.187, 0.076 ns
plane-top pairs, worst (slow)       +0.345 ns                     +0.269 ns
plane wire length                   1,292,270 um                  1,288,190 um
top wire length                     2,195,766 um                  2,096,030 um
IR drop, both levels added          VSS 7.45, VDD_PL 5.69,        VSS 7.60, VDD_PL 5.22,
                                    VDD_AON 2.82 mV               VDD_AON 2.97 mV
plane global-route overflow         141 gcells                    288 gcells (all with free
                                                                  tracks)
=================================== ============================= =============================

Against release 1.2.1 the top's setup and design repair grew by 2,951 um2 and its port buffers by 3,088 um2, most of them north port buffers that hold repair turned into delay cells for the 0.12 ns margin (296 of the 676 north port buffers are ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, against none on T-21), the tree by 732 um2, and its synthesized logic shrank by 2,299 um2 in sizing (``make cell-kinds``). The ECO's cells fell from 2,484 um2 of delay cells and sizing to those of 116 cells and 16 sizings.

Release runs and other checks
-----------------------------

The release runs R-11 and R-12 ran on the same build after de95390 (``release_nif_plane_1_2_2.txt`` and ``release_nif_top_1_2_2.txt``):

::

    SIGNOFF FAIL nif_plane (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL nif_top (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults

A release run counts every open item as failed. The only ones are the cell area goals of ``tb/pending``, and the top's levels check fails because the plane's verdict does. The lock check passed in both.

The strict antenna reading of the top's merged GDS (A-05, ``make check-antenna-strict``, 15 minutes) passed 420 items, with a highest ratio of 192.5 on a plane pin with the gate inside the plane (``u_plane3/pb_rx_data[2]``) and 155.3 with the gate at the top, against the rule's 200, and 195.7 on a top net (``scan_in[5]``).

The top's DRC with the kit's extra rules (E-08, ``make signoff-drc-extra`` after the plane's whole sign-off on the same GDS) ended ``PASS drc 3 of 3 items passed, 1282 s``, with the planes as black boxes and density not checked (``drc_extra_nif_top_1_2_2.txt``).

What was not run: density rules at either level, and the power measure by group and unit (M-03 holds release 1.2's).
