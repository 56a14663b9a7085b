Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each fault below was shown by a failing case worked through the plan. A second set of cases (DR-13 to DR-18) came later from a reading of the plan and the requirements, a third (DR-19 to DR-27) from the closure runs of the layout, a fourth (DR-28 to DR-32) from the change of release 1.1 (ECO 1), which judges every verify against a fail-bit limit, and a fifth (DR-33 to DR-52) from the plan of release 1.2, which recovers area and power on a new base. DR-53 came from the flat timing of release 1.2's first clean run, and DR-54 to DR-56 from the layout runs of release 1.2.2. DR-33 to DR-37 are the faults that the plan's first review found (its rows RR-01 to RR-05), DR-38 to DR-51 came from a second review by one reviewer who had no part in the plan and had only the requirements and the plan, and DR-52 holds a case that the release asks the table to cover, beside DR-34 (a gated group read in the first cycle after each reset), DR-41 (a plane link against its budget) and DR-50 (a clock gate in shift and at the change to capture). A sixth set (DR-57 to DR-63) comes from the plan of release 1.3 (ECO 2), a metal-only change on release 1.2.2's layouts: DR-57 to DR-60 are the faults that one reviewer, who had no part in the plan and had the requirements, the plan and the design of record, found by working cases through it (its rows RR-06 to RR-09), and DR-61 to DR-63 are cases of the metal-only change itself. A seventh set (DR-64 to DR-76) comes from release 2.0, the 1,200 MT/s grade at a 6.666 ns core clock: DR-64 to DR-70 are the rows of the plan's review (RR-10 to RR-16), and DR-71 to DR-76 are the project's own findings on the trial layouts P-22, T-33, P-23 and T-34 at 6.666 ns. Release 2.0's rows stand in a table of their own after the first. Every fix is in the Kasama-NIF specification, and DR-57's firmware procedure is also in the interface document. The last column names the testbench run (``+test=NAME``), model or flow run that covers the row, and its state.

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
DR-27   The outer planes' command links take up to   low      The plane's south budget is 3.6 ns (DR-41), and flat timing check, top sign-off      closed
        3.56 ns at the top, against the 3.0 ns input          the top's hold and link ECO closes every link   slack
        budget the plane was closed to                        to it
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
DR-33   A plane tree built on the four region taps   high     Every gated net gets a subtree of its own,      clock skew check (plane spread, top  closed 
        alone leaves a clock gate's output with no            built before the region trees, which take each  pairs, plane-top pairs), sign-off
        tree, so one gate drives 12 to 98 clock pins          gate's clock pin as a sink as late as its       clocks and electrical
        against the kit's fanout limit of 8, and              subtree, so the builder balances gated and
        gated branches left unbalanced reach 0.27 to          ungated leaves. The top's tree builder balances
        0.33 ns of skew (plan review RR-01)                   its 26 gated nets by itself, and the top's
                                                              gates were kept once the skew check passed on
                                                              the routed top
DR-34   A gated group with a synchronous reset sees  medium   A gated group with a synchronous reset takes    ``reset_core``, ``power_cycle``      closed 
        no edge during reset: FAIL_LIMIT not 0xFFFFF          load or reset as its enable and keeps the reset (reads of FAIL_LIMIT and the table
        after a plane reset, a remap table not empty          in its gated block, so the first cycle after    in the first cycle after reset),
        after power-up, an unknown reg_rtag at the            each reset reads the reset value. reg_rtag and  four-state reset and off/on netlist
        clamps (RR-02)                                        the other groups under 8 bits stay ungated      simulations
DR-35   Keeping the plane's 1,129.92 um width at the medium   The floorplan solves both plane sides from the  floorplan check (aspect,             closed 
        area goal gives a 790 um tall plane and a             cell area at 52% and the block's 5 to 1, with   utilization, channels, pin sides) on
        block of 5.30 to 1, outside the 5% band               the top's center derived from its own cells     both levels
        (RR-03)
DR-36   A dont_touch spare flop stops the tree       medium   Spares are made after global placement. Spare   clock tree report (spare flops as    closed 
        builder, and a spare made after the tree              flops are fixed clock sinks without dont_touch  sinks), sign-off clocks and
        sits on no leaf, so a metal-only change               (in the plane on their region's tap), held from structure, cell kinds
        cannot clock it (RR-04)                               repair by name only while repair runs. Only
                                                              combinational spares are dont_touch
DR-37   Sign-off read the plane 0.30 ns below the    medium   Repair aims at the target plus each level's     sign-off slack and goals at both     closed 
        flow in release 1.1, so repair aimed at               measured gap. The flat bounds are judged by the levels, flat timing check
        +0.15 ns ends near -0.15 ns, and a goal on            project's flat timing check
        flat slack names no figure of the run
        (RR-05)
DR-38   A plane path repaired to a 0.05 ns hold      high     The plane's hold margin is 0.08 ns, the target  plane sign-off slack (hold)          closed 
        margin reads 0.037 ns at sign-off, since the          plus the loss measured from global route to
        flow read hold 0.013 ns high                          sign-off on the gated plane
DR-39   The plan leaves the top's worst path (AXI to high     The AXI divider, and the clock mux's test       top sign-off slack, flat timing      closed 
        core, +0.208 ns) as it is, and a gate on the          input, take the clock from the core tree at the
        register file's fields would cost it the              point at which the AXI registers come out at
        gate's delay                                          the core registers' mean arrival. The register
                                                              file's gates were kept only as the AXI and core
                                                              paths met +0.15 ns with them built
DR-40   Plane gating lengthens the plane's insertion medium   The top's tree balances its registers against   clock skew check (plane-top pairs)   closed 
        delay, which shifts every pair across the             the planes' views of this release, and the
        plane boundary                                        pairs are judged again
DR-41   A plane link at the new outline may take     medium   The plane's south budget is 3.6 ns, the top's   flat timing check (links of each     closed
        longer than the budget to which the plane is          longest link of release 1.1 rounded up, and the plane), top sign-off slack
        closed (DR-27); a budget read on the placed           minimum stays 0 ns. The flat timing check
        top can read low, and one used as a minimum           measures every plane's longest south link at
        hides hold at the plane's ports                       the slow corner against it. The top's hold and
                                                              link ECO sizes up the top's cells on every link
                                                              within 0.05 ns of the budget (longest 3.837 ns
                                                              in and 3.607 ns out before it)
DR-42   Gating alone cannot reach the plane's area   medium   Release 1.1 was measured first (M-02), and each cell kinds and sign-off cell area at open   
        target once spares, their ties and the gates          change names the figure it moves: placement     both levels
        are counted                                           keeps no buffers, ties are shared, gated
                                                              subtrees start from middle-sized buffers on
                                                              wider leaf clusters
DR-43   Slew and capacitance margins of 35% in the   medium   Margins of 1 - 1/detour: 27% in the plane and   sign-off electrical                  closed 
        plane do not follow from the routed detours           18% at the top
        quoted (1.36 and 1.22)
DR-44   With the planes at their target the top's    medium   The top gates 896 of its registers, and each    sign-off power at both levels        closed 
        own power must fall by 4 mW, which the                level's power is measured by group (M-02 and
        ungated fallback does not give                        the release record)
DR-45   A center of 480 um does not follow from the  medium   The top's floorplan derives the center from its floorplan check (aspect)             closed 
        stated formula at the top's area goal                 own cells, and the plane's floorplan takes that
                                                              center to solve the block's 5 to 1
DR-46   A register field gated on its write strobe   medium   No top field behind a gate has a synchronous    ``reset_core``, ``reset_axi``,       closed 
        alone keeps its value through a reset of its          reset; ISSUE_COUNT's reset is asynchronous and  ``registers``
        own domain                                            acts without an edge. Every plane group with a
                                                              reset takes load or reset
DR-47   Hold repaired after the tree with buffers    medium   The gated subtrees are balanced into the region hold repair counts in the cell kinds closed 
        alone, as in release 1.1, gave the top 1,272          trees, the AXI registers are aligned with the   of both levels
        hold buffers                                          core registers, and hold margins follow the
                                                              measured gaps before buffers are added
DR-48   224 and 272 spares are not 1.5% of release   low      Groups of 20 cells in ECO 1's kinds (4 flops, 4 cell kinds (spare cells, ties)       closed 
        1.1's placed cells, and their mix and ties            inverters, 3 buffers, 3 AOI, 1 OAI, 3 NOR or
        are not counted                                       OR, 1 NAND, 1 multiplexer), 10 in the plane and
                                                              13 at the top, their ties shared and counted
DR-49   The gate cell is dont_use in the kit, exists low      The clock_gate wrapper instantiates it,         cell kinds (75 and 19 gates),        closed 
        only at drive 1, and a step that drops                synthesis keeps instantiated gates, the flow    equivalence
        dont_use instances would lose the gates               keeps it in DONT_USE_CELLS so repair never adds
                                                              one, and every gated subtree starts from a
                                                              buffer
DR-50   A clock gate in scan shift and at the change low      scan_en drives every gate's test enable, so     scan shift netlist simulation        closed 
        from shift to capture: the bench holds                every gate is open in shift, and at capture the through every chain, sign-off shift
        scan_en low, so mutants of the test enable            gates follow enables from scanned registers.    mode timing
        pass every functional test                            The sign-off command sets test-enable mutants
                                                              aside as scan-mode only
DR-51   The plan names a cache row without registers low      The gated groups are listed with their          review of the tables                 closed 
        and conflicting link-buffer gate counts               registers and gates in the specification (Clock
                                                              gating)
DR-52   A spare cell's tied inputs through LVS and   low      Every spare input is tied by a shared tie cell, sign-off lvs and antenna at both     closed 
        antenna                                               whose diffusion protects the gates, and every   levels, strict antenna reading
                                                              output is left open
DR-53   Flat timing of both levels reads the hold of medium   The top's hold and link ECO times the routed    flat timing check (hold in every     closed
        the top's ports and plane links up to 0.19            top flat with the planes in every mode and puts mode at the fast corner)
        ns below the top alone, because the block's           a delay cell ahead of each load under 0.07 ns
        mean clock arrival is set by a plane                  (Layout repair)
        register that shares less of the tree with
        the launching registers, and three paths
        miss the 0.05 ns bound at the fast corner
DR-54   A gated subtree joins registers on both      medium   A gated net whose registers lie across a bank   clock skew check (plane register     closed
        sides of a bank: u_cache.u_gate_hold's 64             from its gate takes a branch of its own round   spread at both corners)
        registers north of the upper bank came 0.235          the banks' east end, built before the gated
        ns late, and the plane's registers spread             subtrees (Clock trees)
        0.348 ns against 0.20 ns
DR-55   Repair cells on the north rows' nets are     medium   Every repair cell on a north pin's or north     the top's ECO routing (no router     closed
        legalized outside the north fence, up to 400          port's net joins the plane's north fence, and   violation), flat timing check
        um from their pins, and the ECO's delay               the north ports are repaired to 0.12 ns more
        cells then crowd the north rows until its             hold margin, the page-buffer ready and busy
        routing does not converge (T-22 to T-28)              inputs left out (Clock trees, top flow notes)
DR-56   The tree builder keeps its buffers out of    medium   A top register that the tree reaches over 0.25  sign-off clocks (port skew)          closed
        the north fences, and a branch to a register          ns after the mean is clocked from an earlier
        in the north rows crosses a fence four                tree point nearby, and idle tree buffers are
        times, so the isolation register of plane 0           removed (Clock trees)
        runs 0.53 ns late and fails the port skew
        limit of 0.5 ns (S-19)
DR-57   The first plan of release 1.3 read           high     PLANE_STATUS bits [5:4], VERIFY_ENDS, count the ECO 2 testbench cases: reads in the  closed
        PLANE_STATUS idle as the end of a verify,             verifies ended since the plane reset, modulo 4, end cycle and the two after, after a
        with bits 4 and 5 mirroring VERIFY_FAIL and           on the edge that writes VERIFY_FAIL, and bit 6  passing and a failing verify, a wrap
        FAIL_PAGE bit 31. While plane 0's ready bit           reads VERIFY_FAIL. Firmware polls for a change  of the count, a verify held behind
        is clear for its table load (about 1,000              of the count, and idle is stated to be no sign  another plane's clear ready bit, a
        cycles) with a data out to plane 0 at the             of a verify's end. Two spare flip-flops in each plane reset in mid-verify
        head, a verify of page Q to plane 1 waits             plane, reset through D by the synchronous plane
        behind it, and every read of plane 1 shows            reset (Verify ends, and the interface's Reading
        idle with the last verify's passing result,           a verify's result)
        so firmware takes Q as ended and passed.
        Without a hold, idle also reads 1 for cycles
        0 to 5 after the verify's last CA word (plan
        review RR-06)
DR-58   FAIL_PAGE bit 31 is set when the plane takes medium   Removed with DR-57: the count moves only at a   As DR-57, with reads during the      closed
        a verify, not when it ends. After a plane             verify's end, never at its start                first verify after a plane reset
        reset, every read from the take to the end
        of the first verify (about 2,050 cycles on a
        full page) showed bit 5 at 1 and bit 4 at 0
        under the first plan, which read as ended
        and passed, also for a verify that then
        fails (RR-07)
DR-59   The first plan's cases could not see the new medium   Reference model and compare masks widened to    ECO 2 testbench cases on release     closed
        clear path. With the clear unwired, or wired          CA_ERROR bit 2 and PLANE_STATUS bits [6:4].     1.2.2's RTL (each must fail), on the
        to write data bit 1, every listed top case            Added cases: a write of 1 to bit 2 after the    patched RTL and on the netlists of
        passed, and the CA_ERROR checks masked bit 2          hold has ended, writes of 0x1, 0x2 and one      both ECO layouts (all must pass)
        out (mask 0x3). The plane's listed reads              without byte 0's strobe while bit 2 is set,
        (the end cycle and the one after) both had            reads two cycles after a verify's end, and
        idle 0, and the reset cases read 0 on                 every reset case reads the bit set first
        release 1.2.2 too, so none of them could
        fail there (RR-08)
DR-60   A spare flip-flop picked by distance alone   medium   A spare flip-flop is picked first by its routed clock skew check with the new pairs  closed
        joins new register pairs (hold_ready_q and            clock arrival at the slow and fast corners,     and flat timing check on the ECO
        the register engine's request into CA_ERROR           within the pair limit less a margin against     layouts, S-24 and S-25 sign-off
        bit 2, the bit into the read data register).          every register that it joins, and only then by  clocks
        The top's registers arrive from 3.99 to 4.40          distance to its fan-in (Metal-only changes)
        ns at the slow corner, so a spare on a 4.30
        ns leaf fed from a register at 4.00 ns makes
        a 0.30 ns pair against the 0.22 ns limit,
        and the frozen clock tree offers no later
        fix (RR-09)
DR-61   A spare input moved off its shared tie net:  high     Only the needed inputs leave their ties, each   S-24 and S-25 sign-off LVS, antenna  closed
        a tie cell drives up to eight loads, so an            tie keeps its other loads, and every unneeded   and equivalence with the patched
        edit that deletes the tie net or wires the            input of a used spare stays tied. An antenna    RTL, the strict antenna reading of
        logic onto it leaves the reset pins and               violation on a changed net is repaired by a     the top's GDS, the four-state reset
        spare inputs on that tie floating or driven           change of layer (Metal-only changes)            netlist simulation on the ECO
        by the new logic, and a needed input left on                                                          layouts
        neither net floats. A new net of up to 300
        um on a spare's gate can break the antenna
        rule, and a metal-only change cannot add a
        diode
DR-62   The new flip-flops are scan cells that stay  medium   SCE and SCD of the used spare flip-flops stay   scan shift netlist simulation        closed
        off the chains, with SCE and SCD tied low,            on their ties and no chain is touched, so the   through every chain on both ECO
        so scan test loses the two VERIFY_ENDS                chains and chain files stay those of release    layouts, with each chain's length
        registers of each plane and CA_ERROR bit 2            1.2.2. The registers that scan test does not    and order as in release 1.2.2, S-24
        of the top. An edit that stitched them into           cover are named (Metal-only changes)            and S-25 sign-off shift mode
        the nearest chain, as ECO 1's flow did with
        its new registers, would change a chain's
        length and order, and release 1.2.2's chain
        files and patterns would no longer match
DR-63   Hold of the new nets at the fast corner: the medium   Hold of every new path is judged at the fast    S-24 and S-25 sign-off hold at the   closed
        registers of a pair may arrive up to 0.22 ns          corner in every mode and repaired only with     fast corner in every mode, with the
        apart, more than one gate and a short wire            spare buffers and inverters, an inverter pair   goal of +0.05 ns, and the flat
        take at the fast corner, so a new path from           where the polarity must stay. The pick by clock timing check on the ECO layouts
        a register next to the spare (verify_end              arrival (DR-60) keeps each pair's difference
        into VERIFY_ENDS, hold_ready_q into CA_ERROR          small
        bit 2) can miss hold, and a metal-only
        change cannot place the delay cells that
        hold repair uses
======= ============================================ ======== =============================================== ==================================== ==========

The state of DR-01 to DR-63 is that of the runs named here. Each testbench run passes at both levels, the ordering models pass and each of their counterexamples is a passing test case, the scan shift and off/on netlist simulations pass, and the top's sign-off passes the electrical, slack and crossings checks. DR-11's flat timing passes at both corners in every mode, and both levels pass their whole sign-off runs (S-05 and S-06 in the runs table). DR-25 is closed by E-03, in which the top's DRC with the extra rules passed with the planes kept as black boxes. DR-27 stays open as a listed weakness. DR-28 to DR-32 are closed by their directed cases in the testbench's ``failcount``, ``registers`` and ``reset_core`` runs, which pass on the RTL of ECO 1 in the bench, gatesim, coverage and mutants checks of S-09 and S-10. The cases were seen failing on 18 copies of the first form of the patched RTL, each with one planted fault, among them a verify judged against the new limit at its end, a reset that leaves VERIFY_FAIL set, another FAIL_LIMIT reset value and a narrower limit register. On the form that ships, ``failcount`` fails when a verify is judged against a FAIL_LIMIT write that takes effect on its judging edge (a copy that forwards the write's data to the compare), and the sign-off command's mutants of it are caught as in release 1.0.

DR-33 to DR-52 are closed by the sign-off runs of release 1.2 (S-13 and S-14) and the project's checks on the same layouts, except DR-41 and DR-42. DR-27, DR-41 and DR-53 are closed by the top's hold and link ECO of release 1.2.1, whose flat timing passes on the layouts of S-16 and S-17. DR-42 stayed open through release 1.3, because both levels' cell area stayed above its goal, as release 1.3's README lists with the best figures and causes. Release 2.0 does not carry release 1.2's area goals over, so the row is left as it stood. DR-54 to DR-56 are closed by release 1.2.2's clean run (S-20 and S-21) and the project's checks in its build; DR-55's row names no state column of its own beyond that, since the ECO's routing is a stage of the flow.

DR-57 to DR-63 are closed by release 1.3's clean run: the ECO 2 testbench cases, each seen failing on release 1.2.2's RTL, pass in the bench and gate-level runs of S-24 and S-25; sign-off's LVS, antenna, equivalence, frozen, slack and clocks checks pass there; the release runs R-13 and R-14 ran on the same layouts; and the project's checks, the new register pairs and the netlist simulations pass on the ECO layouts. DR-60's pick is the edit step's (worst pair at the pick +0.134 ns at the top and +0.040 ns in a plane, slow corner), and DR-63 needed no hold repair: the hold slack of both levels is that of release 1.2.2.

Release 2.0's rows follow.

.. list-table::
   :header-rows: 1
   :widths: 7 28 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-64
     - A rule that a spare reach the logic that its group serves within 0.1 ns cannot hold at about 1.5% of spares. On an earlier layout of release 2.0 the plane's groups served cells up to 340 um away, where a net from an ``sg13g2_nand2_1`` takes 0.62 ns at the slow corner and one from an ``sg13g2_buf_4`` 0.29 ns, and groups of drive-1 gates leave a metal-only change at 6.666 ns with slow long nets (plan review RR-10)
     - medium
     - The 0.1 ns rule is dropped. Spares stay at about 1.5%, in groups of 23 that add a drive-2 NAND and NOR and a drive-4 buffer, and the specification gives the measured delay of a net from a group's spare to the farthest logic cell that the group serves (Spare cells, Reach)
     - the cell-kind table with the spare counts (``make cell-kinds``) and the specification's reach figure from ``make spare-reach`` on the placed layouts of record, P-32 and T-50
     - closed
   * - DR-65
     - A gate's latch closes at the gate's own clock pin, which the tree reaches ahead of its registers. An enable that met 7.5 ns can miss at 6.666 ns, the top's queue entries behind the decoder's column range adder first, and the tree built behind the gate cannot give the time back (RR-11)
     - high
     - Every gate is screened before the tree against the period less the setup uncertainty, the 0.15 ns margin, its early clock and the latch's setup. A group over the bound takes its enable from a register where the RTL has the term a cycle early, or stays ungated (Clock gating)
     - the gating slack of every gate at placement and routed in the trial record (at least +0.167 ns on T-33 and +0.193 ns on T-34, no group changed), and sign-off's gating slack at both levels in S-26 and S-27
     - closed
   * - DR-66
     - Taken from release 1.3's delays at 7.5 ns, the plane's south links miss 6.666 ns by a predicted -0.53 ns. A new split of the 3.6 ns budget between the levels only picks which level fails (RR-12)
     - high
     - Each link gets a budget by stage, and only cuts that change no cycle are made, proven at placement first. A pointer link near the worst is budgeted together with the hazard check (Port budgets)
     - the trial record with the links by stage (T-34), the flat timing check against the new south budgets at placement and at sign-off in S-26 and S-27, and ``make model`` if a pointer delay changes
     - closed
   * - DR-67
     - The plan took the data-out latency from the specification's table of 10 steps, while the RTL takes 11 cycles with the start compare's cycle and the locked testbench checks exactly 11. A stage moved to meet 6.666 ns changes the count and fails the locked testbench (RR-13)
     - medium
     - The specification gives 11 cycles beside its table of 10 steps, with the reason, and the RTL is kept stage for stage (Data-out latency)
     - the locked testbench's ``latency`` run in S-26 and S-27
     - closed
   * - DR-68
     - No integer divide of 150 MHz gives the 66.7 MHz of earlier releases. Divided by two, ``axi_clk`` runs at 75 MHz, 12.5% faster, and an AXI fabric closed at 66.7 MHz behind the forwarded clock fails on the die while nothing in the block's documents says so (RR-14)
     - high
     - The AXI clock stays ``clk`` divided by two (13.332 ns), with its budgets of 7.5 ns from the ``axi_clk`` pin, and the interface and integration notes state 75 MHz and the faster fabric (Clocks)
     - sign-off timing of the AXI ports against 13.332 ns in S-26 and S-27, and the integration notes (Clocks and port budgets)
     - closed
   * - DR-69
     - The testbench runs at 7.5 ns unless it is given ``+period_ns``, so a sign-off workload, a netlist simulation or a rejected-design run without it simulates release 1.3's clock, and the power window in ns and the power at sign-off are those of 133.3 MHz (RR-15)
     - medium
     - Sign-off adds ``+period_ns`` from the level's design file, and the project's netlist simulations and rejected-design runs set it in their make files (Testbench, Runs)
     - the bench logs' clock period line at 6.666 ns, and the power window in ns of the sign-off workload (22,878 to 115,022 ns)
     - closed
   * - DR-70
     - At placement the floorplan check accepted a plane under 52% with the clock tree and repair still to come. A plane that grows by 1.29 from its synthesized and scan cells passes there, in CI, and overfills its core once routed (RR-16)
     - medium
     - The outline is derived with the growth of 1.29 measured at 6.666 ns, and the check judges utilization at placement with the growth still to come and again on the routed plane (Floorplan)
     - the floorplan check at placement in CI and on the routed plane in P-32 and T-50
     - closed
   * - DR-71
     - With the south budget scaled with the period to 3.2 ns, the top's side of a link on T-34 ran to 3.345 ns behind ``cmd_col`` and 3.500 ns on the ports that meet a register alone, over the budget, while the plane's side was 2.911 ns behind ``cmd_col``, 2.548 ns behind the handshake inputs and 1.493 ns behind the rest
     - medium
     - Budgets by group instead of cuts: 3.35 ns for ``cmd_col``, 3.6 ns for ``cmd_valid``, ``xw_valid`` and ``xr_ready`` and 4.4 ns for every other south port, each leaving the plane at least +0.15 ns on its own side. The flat timing check holds each port's link against its group's budget, and the top's link ECO takes the same budgets from the plane's sign-off configuration (Port budgets)
     - the trial record (T-34), and the flat timing check of the links by group in S-26 and S-27
     - closed
   * - DR-72
     - The north ports' 0.12 ns hold margin also covered the page buffers' valid inputs, which the planes' handshake logic reads. Hold repair put two delay cells on each, and flat setup fell to -0.114 ns
     - high
     - The margin covers the data and kind inputs (``pbN_rx_data``, ``pbN_rx_kind``) and the ``pbN_`` and ``acN_`` outputs, and the valid, ready and busy inputs are left out (Clock trees)
     - the flat timing check at the slow corner and the north classes of ``make path-classes`` in S-26 and S-27
     - closed
   * - DR-73
     - Release 1.2's ``sg13g2_buf_8`` and ``sg13g2_buf_16`` ahead of the largest branch of top registers overshoot at 6.666 ns. On the trial they put its 470 registers 0.30 ns after the planes' mean of 5.70 ns at the slow corner, past the 0.22 ns pair limit, while the other top registers came within 0.05 ns of that mean
     - medium
     - The two cells are removed, and the tree reaches that branch with the planes' registers (Clock trees)
     - the clock skew check (top and plane-top pairs) in S-26 and S-27
     - closed
   * - DR-74
     - At 6.666 ns hold repair put 598 and then 857 cells on the north nets, against 468 at 7.5 ns. With eight north rows global routing overflowed by 337 gcells on Metal3 and Metal5 at the ends of the pin spans of planes 0, 1 and 3 (T-33), and with nine rows by 698 gcells, up to 251% over plane 3's pins (GRT-0232)
     - high
     - Eleven north rows (41.58 um), with the plane's outline derived for them (Floorplan)
     - the top's global route with no overflow before detailed routing, and the floorplan check, in P-32 and T-50
     - closed
   * - DR-75
     - Each ``iso_q`` register drives about 230 clamps round its plane through a tree of about 20 cells, and the north ports' hold margin had turned the north outputs' buffers into delay cells (``sg13g2_dlygate4sd3_1``, 0.77 ns at the slow corner). On T-34 flat setup from ``u_power_ctrl.iso_q[0]`` to ``scan_out[7]`` was -0.440 ns, with 46 endpoints under 0
     - high
     - The enable changes only while its plane is drained or held in reset, so its paths through the clamps take two cycles, and an assertion in ``nif_top`` checks in every testbench run that in the cycle after a change no qualifier of the plane is active and no transfer into it is offered (``make bench-iso-bad`` shows it failing). The north outputs take 0.07 ns of hold margin, not 0.12 ns (Isolation enable, Clock trees)
     - the flat timing check and the isolation-enable class of ``make path-classes`` in S-26 and S-27
     - closed
   * - DR-76
     - Synthesis keeps no margin of its own. Built for the full 6.666 ns, the deepest paths of both levels (the plane's register answer, the top's register file and output list) met the clock by synthesis's estimate and missed it after layout by up to 0.55 ns in flat timing
     - medium
     - Synthesis aims at 0.9 of the period, which keeps 0.53 ns in the plane's estimate for 0.5% more cell area (Synthesis target)
     - synthesis's estimate at both levels, and the flat timing check in S-26 and S-27
     - closed
   * - DR-77
     - Sign-off extracts the slow corner with 1.12 times the rules' capacitance and the fast corner with 0.88 times, while the flows estimated and timed every corner at 1.0. On T-41 the top's own final timing read +0.168 ns and sign-off -0.159 ns on one path, and the flat checks read hold better than sign-off too
     - high
     - The flows scale the capacitance of their estimates at each corner, and their final timing, the planes' timing views, the top's ECO and the project's flat checks read the extracted parasitics with sign-off's unit (Layout repair)
     - the flows' final slack beside sign-off's at both levels in S-26 and S-27
     - closed
   * - DR-78
     - Hold repair resized the top's port input buffers into delay cells, which slowed every path from the port (``dqi_valid`` behind 0.63 ns, CA and DQ flat setup -0.151 ns on T-36)
     - medium
     - The input buffers are kept through hold repair, so that the delay goes on the short branches behind them (Clock trees)
     - the CA and DQ class of ``make path-classes`` and the flat timing check in S-26 and S-27
     - closed
   * - DR-79
     - A bank moved to an earlier tree point hangs its clock pin's load on that point, which delayed the ``bank_wdata`` registers on it and spread the plane's registers over 0.229 ns, and a pad placed at the bank's corner, far from its clock pin, went 0.4 ns past its target
     - medium
     - Each bank takes its clock through an ``sg13g2_buf_4`` of its own beside its clock pin, with no pads (Clock trees)
     - the bank read class and the plane spread of the clock skew check in S-26 and S-27
     - closed
   * - DR-80
     - Plane 0's scan chain ends on a register that also drives a bank input, and the plane's hold repair turned the buffer ahead of that fork into a delay cell of 0.73 ns, so the functional mode's path to ``scan_out[6]`` missed the flat setup bound at -0.109 ns under the remaining ports' 40% budget (S-26, S-27)
     - low
     - The plane's hold repair leaves the cells from each chain's last register to its scan output at their size, so the delay goes on the bank's branch (Layout repair)
     - the flat timing check in S-28 and S-29 (setup +0.163 ns)
     - closed
   * - DR-81
     - The planes' registers spread over 0.248 ns against 0.20 ns and pairs joined by a path reached 0.267 ns across the plane edge and 0.308 ns at the top, against 0.22 ns, at the slow corner (S-26, S-27)
     - medium
     - Three trees for the top were tried (the tree builder's own bound, kept; no skew; a bound of 0.15 ns). Clock wires are now estimated at the routed layers' resistance, and the top's late clock gates are clocked from earlier tree points (Clock trees). The spread and the pairs of planes 0 to 2 pass; plane 3's pairs (+0.246 ns) and one top pair (+0.225 ns) do not, and a move of the planes' clock pins on the tree stage's estimates made nothing better (closure record)
     - the clock skew check in S-28 and S-29
     - open
   * - DR-82
     - The project's flat timing, clock skew and path class checks and the top's ECO lists read the kit's libs.ref timing views (revision 0.1.4 of the standard cells), while the flows and the sign-off command read the flow's copy (0.1.3); 0.1.4 reads the plane's deepest paths about 0.15 ns slower, so the checks judged other views than sign-off
     - medium
     - The checks read the views that the flows and sign-off read (``checks/views.mk``), and the README lists the flat figures on 0.1.4 as a weakness
     - the flat timing check in S-28 and S-29, and a reading of the same layouts with 0.1.4 (setup +0.008 ns, hold +0.037 ns)
     - closed
   * - DR-83
     - After the top's ECO routed its own changes, flat timing read a shift-mode output's hold up to 0.03 ns below the routed layout's list, and the ECO, aiming at 0.07 ns, left it at +0.049 ns (T-58)
     - low
     - The ECO aims hold at 0.09 ns, and its lists depend on their views and settings (Hold and link ECO)
     - the flat timing check in S-28 and S-29 (hold +0.085 ns)
     - closed
   * - DR-84
     - After a core reset during a program or erase, the plane read idle and array not busy while ``acN_busy`` was still high, took a data in onto the page buffer under the operation, and a power-down did not wait for it
     - high
     - The plane registers ``ac_busy`` and counts it as array busy in the transfer start, ``sts_idle`` and PLANE_STATUS bit 3 (Plane execution)
     - the extra bench's ``array_busy`` run, failing on release 2.0's RTL, in S-30 and S-31
     - closed
   * - DR-85
     - A core reset of 1 to 3 cycles just after the AXI port accepted an access left the access unanswered and the port closed until an AXI reset
     - high
     - The port sets ``core_reset_q`` as the core reset asserts and answers a waiting access SLVERR (Resets)
     - the extra bench's ``core_reset_pulse`` run in S-30 and S-31
     - closed
   * - DR-86
     - ``axi_rst_n`` low over a single ``axi_clk`` edge gave a response after the release for the access that the reset dropped
     - medium
     - The port's handshake and response registers also clear as ``axi_rst_n`` falls and release with the synchronized reset; the crossings check lists that input into the port with its reason (Resets)
     - the extra bench's ``axi_reset_edge`` run and sign-off's crossings check in S-30 and S-31
     - closed
   * - DR-87
     - Back-to-back transfers to one plane lost 3 to 4 DQ cycles at every data-out boundary and one at every data-in boundary
     - medium
     - A transfer of the same kind takes the fill side at the last read or DQ word of the one before, with the walker loaded in that cycle, and its drain begins at the last take (Plane execution); the ordering models follow
     - the extra bench's ``one_plane_stream`` run, ``make model`` and ``make model-variants``
     - closed
   * - DR-88
     - ``axi_clk`` came from a register output, so simulations of the RTL and of netlists without delays clocked the AXI registers after the core registers had changed and showed every answer one ``axi_clk`` cycle early
     - medium
     - The AXI registers run on ``clk`` through a clock gate open in every other cycle; the divider drives only the ``axi_clk`` port (Clocks, Clock trees)
     - the extra bench's ``answer_timing`` run, and sign-off's bench and gate-level checks in S-30 and S-31
     - closed
   * - DR-89
     - A core reset changed the north clamps' enable through its preset, on no timed path, while the plane still drove a live valid
     - medium
     - The north clamps and ``pbN_flush`` have registers of their own, set by the core reset through their data input, and the north ports are timed in one cycle (Isolation enable)
     - sign-off's slack check and the flat timing check in S-30 and S-31
     - closed
   * - DR-90
     - With the streaming change, the plane's global route failed at the mouth of its 80 um bank channel (263 tracks for 428 nets)
     - medium
     - The banks stand 96 um apart (Floorplan)
     - the plane's routing in P-39 and sign-off's routing check in S-30
     - closed
   * - DR-91
     - With the banks 96 um apart the planes' registers spread over 0.440 ns at the slow corner, the pairs across the plane edge reach +0.398 ns and the top's pairs -0.372 ns (S-30, S-31)
     - medium
     - A clock skew trim stage on each level's routed layout moves late and early branches of the tree, timed with extracted parasitics, into 0.06 ns of their target, the planes' clock pins ahead of the top's registers by the plane's insertion (Clock trees)
     - the clock skew check in S-32 and S-33, 20 of 20 items
     - closed
   * - DR-92
     - A long stream of data ins to one plane moved 0.76 of a DQ beat per cycle with 8-word transfers: the cache's read latency fell between two transfers, since the drain side read the cache only as its drain began
     - medium
     - The cache counts the words of the transfer that drains next into its reads while the drain before it runs (Plane execution)
     - the extra bench's ``in_stream`` run, failing on release 2.0.1's RTL, in S-32 and S-33
     - closed
   * - DR-93
     - A core reset lowered AWREADY, WREADY and ARREADY through an asynchronous clear on a ``clk`` edge that was no ``axi_clk`` edge, so a master could count a beat that the port had not taken
     - high
     - The ready registers are cleared by the AXI reset alone and fall through ``core_active`` on the first ``axi_clk`` edge after the core reset asserts; a beat taken on that edge waits for the end of the reset (Resets)
     - the extra bench's ``axi_ready_edges`` run, failing on release 2.0.1's RTL, in S-32 and S-33
     - closed
   * - DR-94
     - A stream of 4-column data ins to one plane lost one DQ cycle in every two transfers: the fill side passed to the next data in only once the register of the drain's start was set, a cycle late where the drain began with the last DQ word
     - medium
     - A data in behind a data in also takes the fill side in the cycle in which the drain of the one before begins, kept off the fill side's read terms (Plane execution)
     - the extra bench's ``in_stream`` run, failing on release 2.0.2's RTL, in S-34 and S-35
     - closed
   * - DR-95
     - On the mended netlist the top's skew trim did not converge: its moves put long wires on weak tree points, which came later with all their other sinks, and it estimated a moved branch 0.0004 ns per um after its point (top pairs +0.315 ns, T-76)
     - medium
     - A point serves a branch only where the branch's wire load, per um over the point's drive, keeps its other sinks within the window; a late branch that fits no point within its gate domain moves whole; the top's estimate has no wire term and a reach of 300 um (Clock trees)
     - the clock skew check in S-34 and S-35, 20 of 20 items
     - closed
   * - DR-96
     - The specification answered SLVERR to every access accepted before ``rst_n`` fell and outstanding at a core reset, where the port holds a second access behind the one it serves and runs it after the reset
     - low
     - Resets states the answer of the access served and of the one held
     - a reading of ``axi_port`` and ``reg_file`` against the section: the core-reset note clears as the served access leaves its wait, and a held access starts only once the engine is idle, which waits for the end of the core reset
     - closed
   * - DR-97
     - The top's TopMetal2 straps were 7 um wide and 3 um apart over the whole strip, which broke the kit's recommended rule TM2.bR (5 um of space beside a line wider than 5 um over a run of more than 50 um) at 89 places; the sign-off's DRC reported none, and no project check judged the rule
     - medium
     - No TopMetal2 strap is wider than 5 um: 4.8 um straps 3.2 um apart, in groups every 24 um (Power grid and IR drop); the project's wide-space check judges TM2.bR on the top's merged GDS, with a bad case that the kit's deck does not mark
     - ``make check-wide-space``: 89 markers on release 2.0.3's top GDS, none on release 2.0.4's, in the checks of S-36 and S-37
     - closed
   * - DR-98
     - A stream of 4-column data ins to one plane lost two DQ cycles for a run of three bad columns crossed inside a data in, where the specification allows one, and k + 1 for a stall of ``pb_tx_ready`` of k cycles: where the drain of the data in on the fill side began after its last DQ word, because the drain before it ended late, the next data in took the fill side only through the release that waits for the register of the drain's start
     - medium
     - A data in behind a data in also takes the fill side in the cycle in which that drain begins when the fill side's words are all in, kept off the fill side's read terms (Plane execution)
     - the extra bench's ``in_stream_loss`` run, failing on release 2.0.4's RTL, in S-38 and S-39
     - closed
   * - DR-99
     - On the mended netlist placement put the plane's four drain queue gates south of the banks with their registers north of them; the branches round the banks behind the gates put their clock pins 1.8 ns ahead of the registers' mean arrival, and the enables from ``pb_tx_ready`` missed the gating check by 0.130 ns
     - medium
     - The plane's tree stage moves a gate whose registers all lie in one other region to them before the trees are built (Clock trees)
     - the plane's slack check in S-38
     - closed

DR-64 to DR-79 are fixed in the flow, the constraints, the RTL's isolation check and the documents of release 2.0 and were closed by its first clean run (records ``runs/p32_t50_release_2_0_closure.rst`` and ``runs/s26_s27_release_2_0.rst``); their runs S-26 and S-27 are repeated in S-28 and S-29 with the same results. DR-80, DR-82 and DR-83 are closed by S-28 and S-29 (``runs/s28_s29_release_2_0.rst``), and DR-81 stays open. The trial figures in them are those of ``runs/t34_release_2_0_trial.rst``.

DR-84 to DR-90 are the faults mended in release 2.0.1 and are closed by its clean run (record ``runs/s30_s31_release_2_0_1.rst``). DR-81 stays open. DR-91 to DR-93 are the faults of release 2.0.1 mended in release 2.0.2 and are closed by its clean run (record ``runs/s32_s33_release_2_0_2.rst``). DR-94 to DR-96 are the faults of release 2.0.2 mended in release 2.0.3 and are closed by its clean run (record ``runs/s34_s35_release_2_0_3.rst``). DR-97 is the fault of release 2.0.3 mended in release 2.0.4 and is closed by its clean run (record ``runs/s36_s37_release_2_0_4.rst``). DR-98 is the fault of release 2.0.4 mended in release 2.0.5, and DR-99 the fault of the first layout of that mend; both are closed by release 2.0.5's clean run (record ``runs/s38_s39_release_2_0_5.rst``).

Not changed by the review: the targets, the limits and the levels.
