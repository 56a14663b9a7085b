Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each fault below was shown by a failing case worked through the plan. A second set of cases (DR-13 to DR-18) came later from a reading of the plan and the requirements, a third (DR-19 to DR-27) from the closure runs of the layout, and a fourth (DR-28 to DR-32) from the change of release 1.1 (ECO 1), which judges every verify against a fail-bit limit. Every fix is in the Kasama-NIF specification. The last column names the testbench run (``+test=NAME``), model or flow run that covers the row, and its state.

======= ============================================ ======== =============================================== ==================================== ==========
ID      Failing case                                 Severity Fix                                             Covered by                           State
======= ============================================ ======== =============================================== ==================================== ==========
DR-01   Links registered at both ends with a         high     Register at the sender, two-entry buffer at     ``random`` (backpressure on every    closed
        two-entry receive buffer lose three words                 the receiver, ready registered once and         link, no beat dropped or
        at each plane switch, or run at 0.5 to 0.67               driving the sender's hold                       duplicated), ``readstream``
        beat per cycle with a grant-only ready
DR-02   Cut-through reads on a single-port bank      high     Segment interleaved by word over two banks,     ``readstream`` with ``dqo_ready``    closed
        still being filled idle DQ for about 190              a holding register and a bypass                 stalls
        cycles after a stall
DR-03   A program at the queue head waits for its    high     The program is issued at once and waits in the  ``workload`` (1.0 beat per cycle)    closed
        plane's drain and holds the next plane's              plane's array command register
        data in behind it (0.885 to 0.97 beat per
        cycle)
DR-04   Read page then data out on one plane: the    medium   Array busy in the pointer bundle, array         ``hazards``, ordering models         closed
        data out is issued during the array read              commands in flight until reported busy, the
        and returns the old page buffer                       plane executes in order
DR-05   The hazard check compares logical head       medium   Pointers carry logical columns                  ``hazards`` and ``remap`` (a bad     closed
        columns with remapped pointers and passes                                                             run below the compared range)
        a data in over an undrained range
DR-06   After power-up a queued program issues       high     Ready bit per plane in the top, set by          ``power_cycle``, netlist off/on      closed
        before software has reloaded the remap                software after the reload                       simulation
        table
DR-07   Power state in flops that one domain's       high     ``por_n`` alone resets the switch request and   ``reset_core``, ``reset_axi``        closed
        reset clears: a core reset drops ``iso_en``           requested state, PWR_CTRL lives in the power
        with VDD_PL off, an AXI reset undoes a                controller
        power-down
DR-08   Register bus across resets and isolation     high     One outstanding plane access with a tag,        ``registers``, ``reset_core``,       closed
        hangs the AXI port or returns stale data              SLVERR for a plane that is off, in reset or in  ``reset_axi``, ``power_cycle``
                                                              a sequence, drain waits for the register bus
DR-09   Scan shift shifts ``pwr_sw_req``, ``iso_en`` high     Forced after their registers in test mode,      scan shift simulation of every       closed
        and the reset synchronizers                           resets bypass the synchronizers                 chain at both levels
DR-10   A 300 um center for 15,000 cells is 111%     high     Center at least 550 um wide, block about        first synthesis counts, placed       closed
        full                                                  5,110 x 1,022 um, size table for                utilization of both levels
                                                              ``REMAP_ENTRIES``
DR-11   North ports wired straight from plane pins   high     Clamp and buffer in a strip of top rows, the    top sign-off electrical and slack,   closed
        fail the port-buffer check and miss hold              top's tree clocks each plane pin early by its   flat timing at the fast corner
        by about 0.3 ns                                       insertion delay
DR-12   A 40 um bank channel with 692 macro pins is  medium   80 um bank channel with capture registers,      plane global route, hold at the      closed
        67% full and fails global route                       ties and hold cells only                        fast corner on the bank inputs
DR-13   A core reset during power-down reads the     high     After a core reset the controller decides from  ``reset_core`` (reset during a        closed
        acknowledge alone and opens the clamps                ``pwr_sw_req`` and the acknowledge together     power-down, switch still on)
        while VDD_PL collapses
DR-14   Power-down loses an array command that a     high     Power-down also waits for every plane's         ``power_cycle`` (program waiting     closed
        plane has accepted but not yet sent                   ``sts_idle``                                    in the array command register)
DR-15   After a core reset in mid-read, old page     high     ``pbN_flush`` with the plane reset, ``iso_en``  ``reset_core`` (page buffer model    closed
        buffer words enter the next read                      lowered before the plane reset is released      keeps its words unless flushed)
DR-16   Asynchronous assertion of one domain's       medium   ``rst_n`` and ``axi_rst_n`` synchronized in     crossings check of the top,          closed
        reset corrupts the other, running domain              assertion and release, ``por_n`` alone          ``reset_axi``
                                                              asynchronous
DR-17   A core reset cuts the AXI clock short and    medium   The divider and its phase are reset by          ``reset_core`` (an AXI access        closed
        stops it                                              ``por_n`` only                                  outstanding across the reset)
DR-18   One tag per plane cannot tell the fill and   medium   Each transfer retires on its own done event,    ``hazards``, ordering models         closed
        drain sides apart                                     the drain pointer carries its own tag
DR-19   The plane's tree joins sinks on both sides   medium   A tap for each region that a bank bounds, a     ``check-clock-skew`` (0.070 ns at    closed
        of a bank, whose clock nets the router takes          trunk balanced against the taps, no skew spent  the slow corner), S-05
        round the bank, and spreads the registers by          on purpose
        0.34 ns
DR-20   Every reset pin of a register without a      low      A tie cell for each pin before placement,       ``make cell-kinds`` (no buffer on a  closed
        reset is tied through one cell, whose net             merged by repair up to the fanout limit         tie net), S-05, S-06
        placement buffers across the level
DR-21   The top's tree leads the planes' clock pins  medium   Two cells ahead of the top registers' branch,   ``check-flat-timing`` (hold +0.056   closed
        0.1 ns short of their insertion delay, and            0.15 ns more hold margin at the PHY strip's     ns), ``check-clock-skew``
        flat hold at the PHY strip's outputs fails            outputs
        by 0.065 ns
DR-22   Global routes start detailed routing with up low      The top counts every track; the plane keeps its T-07 and P-04 global routes, run     closed
        to 1,266 gcells over a capacity reduced for           reservation, with its 118 gcells recorded as    record
        the detailed router                                   having free tracks
DR-23   A clamp input whose plane side runs long     medium   A diode beside each plane output whose wires    top antenna check, S-06, strict      closed
        below the driver's diffusion breaks the               inside the plane hold more than 7.2 um2 there   antenna check
        antenna rule, and the router cannot mend it
        in the clamp rows
DR-24   The sign-off command's antenna check sees    medium   A strict reading of the top's merged GDS at run ``check-antenna-strict`` on T-07     closed
        neither level's nets across a plane's edge            time, each marker placed on a plane pin
        whole
DR-25   The top's extra DRC rules last ran on T-05,  low      The extra rules run once on the layout that     E-03 (``make signoff-drc-extra``) on  closed
        before the grid changed                               ships, the release setting kept for release     T-07
                                                              runs
DR-26   Mutant draws at other seeds leave the top    medium   Directed cases for every survivor that a port   mutants at seeds 1 to 3 (27, 30, 27  closed
        below the bar (24 of 30)                              can see, the rest argued in the testbench's     of 30), S-05, S-06
                                                              report
DR-27   The outer planes' command links take up to   low      None: the top times the links against the       S-06 slack, flat timing              open
        3.56 ns at the top, against the 3.0 ns input          planes' own timing views, which carry the inner
        budget the plane was closed to                        paths
DR-28   A FAIL_LIMIT write that takes effect in the  medium   A verify ends in the cycle after its last word  ``failcount`` (a write taking effect closed
        cycle in which a verify ends leaves open              is counted, and is judged at the end of that    in each cycle around a verify's end,
        which limit judges that verify, and a write           cycle against the limit held before it, so a    and one in mid-verify)
        while the plane is busy could be refused              write in that cycle applies only to later
        like a REMAP write                                    verifies. A write is never refused, and one
                                                              that takes effect earlier applies to the
                                                              verify
DR-29   A verify on a new page after a failing one   medium   Every verify end writes VERIFY_FAIL with 1 or   ``failcount`` (a passing verify on a closed
        reads VERIFY_FAIL 1 beside the new page               0, FAIL_COUNT restarts at zero on a new page,   new page after a failing one, and
        until it ends, and would keep 1 if the flag           and software reads the flag only after the      the reverse)
        were only ever set, or judge a count that             verify has ended
        still held the old page's bits
DR-30   A plane reset in mid-verify keeps            medium   The plane reset clears VERIFY_FAIL and the      ``reset_core`` (core reset in        closed
        VERIFY_FAIL or FAIL_LIMIT from before the             counter's stage valids and sets FAIL_LIMIT to   mid-verify with a limit below the
        reset, or lets words still in the counter's           0xFFFFF, and ``pbN_flush`` drops the verify     count)
        pipeline write them after it                          answers in flight
DR-31   A partial-strobe write to FAIL_LIMIT loses   medium   The merge reads the current limit, which only   ``registers`` (byte writes to        closed
        its unstrobed bytes if the top's merge reads          register writes change. The AXI port takes one  FAIL_LIMIT, back to back)
        a stale limit, or if another write lands              transaction at a time, so a second write waits
        between the merge's read and its full write           until the first's full write has completed and
                                                              merges with the new limit
DR-32   Software written for release 1.0 never       low      FAIL_LIMIT resets to 0xFFFFF, which FAIL_COUNT  ``registers`` (register map after a  closed
        writes FAIL_LIMIT and must see the behaviour          cannot exceed, so VERIFY_FAIL stays 0. Only     plane reset)
        of release 1.0                                        offset 0x410 changes, from SLVERR to OKAY
======= ============================================ ======== =============================================== ==================================== ==========

The state is that of the runs named in the README. Each testbench run passes at both levels, the ordering models pass and each of their counterexamples is a passing test case, the scan shift and off/on netlist simulations pass, and the top's sign-off passes the electrical, slack and crossings checks. DR-11's flat timing passes at both corners in every mode, and both levels pass their whole sign-off runs (S-05 and S-06 in the runs table). DR-25 is closed by E-03, in which the top's DRC with the extra rules passed with the planes kept as black boxes. DR-27 stays open as a listed weakness. DR-28 to DR-32 are closed by their directed cases in the testbench's ``failcount``, ``registers`` and ``reset_core`` runs, which pass on the RTL of ECO 1 in the bench, gatesim, coverage and mutants checks of S-09 and S-10. The cases were seen failing on 18 copies of the first form of the patched RTL, each with one planted fault, among them a verify judged against the new limit at its end, a reset that leaves VERIFY_FAIL set, another FAIL_LIMIT reset value and a narrower limit register. On the form that ships, ``failcount`` fails when a verify is judged against a FAIL_LIMIT write that takes effect on its judging edge (a copy that forwards the write's data to the compare), and the sign-off command's mutants of it are caught as in release 1.0.

Not changed by the review: the targets, the limits and the levels.
