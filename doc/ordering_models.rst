Ordering models
===============

Kasama-NIF issues commands to four planes while earlier commands still move columns through the planes' caches, so the order of page-buffer accesses rests on the hazard check, the in-flight table and the planes' own execution rules. Two Murphi models check that order before the RTL is trusted with it. The message model follows the messages between the sequencer and the planes, in any interleaving. The issue-pipeline model follows the same design cycle by cycle, with its registers, its page-buffer port and the bad-column map. Both are checked with Rumur at the smallest size at which requests collide: two planes, two pages, a few columns and transfers of one to three columns.

The behaviour modelled is that of the Kasama-NIF specification (sections Command issue, Hazard check, Plane execution, Column cache and Bad-column skip) and of the Kasama-NIF interface (sections Plane ports and Requests that meet). Where these leave a choice open, the models make one, and the section Decisions lists each.

Running the models
------------------

You need the Debian package ``rumur``. ``make model`` translates each model to C, compiles it with ``cc -O2 -mcx16 -std=c11`` and runs it with two threads. The C source, the verifier and its log go to ``build/model/``. The target fails when a model reports an error or runs past 300 s, and it installs nothing. It is not part of CI. Each compile takes about a minute.

Each model holds constants that switch to a rejected design, all false in the checked-in files. ``make model-variants`` sets them to true one at a time and fails unless every one ends in a counterexample. To read a counterexample, set the constant in a copy of the model and run it; the verifier prints the trace to the error state by state, with only the changed variables in each step.

Checks
------

Both models make the same checks. A failed check stops the run with its trace.

=========== ==========================================================================
Check       Fails when
=========== ==========================================================================
ownership   an in-flight entry is free or holds another command while its command is in
            the issue register, the plane's command buffer, a cache side or the array
            command register; a cache word belongs to no transfer of its plane, or lies
            behind a word of a younger transfer; a page-buffer read or verify request
            names a column that an earlier data in on the plane has not yet drained; a
            page-buffer answer finds no reserved cache word
data        a data-out word, a verify word or the page buffer taken by a program differs
            from a reference that applies every command in CA order; the page buffers
            and arrays differ from the reference once every command has completed
order       a plane starts a command before one accepted earlier on CA; DQ gives or takes
            a word of another transfer than the head of the crossbar's order list; a done
            event or an array busy names a tag held by another command
deadlock    a state short of the end of the workload can never make progress
power-down  the rail goes off while an issued command has not completed
=========== ==========================================================================

The data values are the serial number of the data in that wrote a column, the page that a read page loaded, or the erased value, so a stale word never passes by chance.

Message model
-------------

``model/messages.m`` has the sequencer and crossbar of the top, two planes with their command buffer, cache, array command register and array controller, and a page buffer per plane. Each step of a component is one rule, and the checker tries every interleaving of the enabled steps.

================================= ==========================================================
Message                           Model
================================= ==========================================================
command beat                      issue register of the plane, then the plane's two-entry
                                  command buffer
pointer bundle                    a snapshot of ``ptr_drain_*``, ``ptr_array_*`` and
                                  ``sts_idle`` whenever it changes, queued for the top
                                  behind at most one other, with the done event in it
DQ word                           handed by the crossbar to the plane at the head of its
                                  order list, and taken from it
page-buffer request and answer    applied in order, each read answered once into its
                                  reserved cache word
array command and busy            sent on ``ac_`` only with no transfer on either side; the
                                  operation ends at any later step, and the next command
                                  may move in that same step
================================= ==========================================================

The sizes are two planes, two pages, four columns, transfers of one or two columns, three in-flight entries, two cache words and a pointer lag of two snapshots. Six workloads are checked in one run, each chosen in the first step:

======== ===================================================================================
Workload Commands (plane, page, columns)
======== ===================================================================================
0        every sequence of three commands from read page, program, data in and data out on
         two planes, two pages and columns 0 to 1, planes and pages named in order of use
1        data in A (0, 0, 2..3), data in B (0, 0, 0..0), data out (0, 0, 3..3), data out
         (0, 0, 0..0)
2        as 1, with the data out of 0..0 first and a verify of 3..3 second
3        data in (0, 0, 0..1), read page (0, 0), data out (0, 0, 0..1)
4        data in (0, 0, 0..1), program (0, 0), data in (1, 0, 0..0), read page (0, 0), data
         out (0, 0, 0..1), with a power-down at any step
5        read page (0, 0), erase (0, 1), data out (0, 1, 0..0), with a power-down at any step
======== ===================================================================================

Issue-pipeline model
--------------------

``model/issue_pipeline.m`` has one rule, a clock edge, that computes every register of the top and of both planes from the values before the edge. Its inputs, chosen anew in each cycle, are the arrival of the next CA command, ``pbN_tx_ready`` of each plane, the end of each plane's array operation and the power-down request.

The top holds the registered queue head, the in-flight table, one issue register for the side that both planes sit on, the crossbar order lists and the ready bits. Each plane holds its two-entry command buffer with a registered ready, the transfers on its two cache sides, a cache of four words, the ``pb_tx`` request register with the turn between drain and fill, the page-buffer answer one cycle after a read is accepted, the array command register, ``ptr_array_busy`` and the array controller's ``ac_busy``. The pointer bundle passes three registers, the plane's output, one in the strip and the top's, before the hazard check reads it. Two bad physical columns (0 and 1) sit below every compared range, so logical column L is physical column L + 2, and the pointers carry logical columns.

The sizes are two planes, two pages, four logical and six physical columns, transfers of one to three columns, three in-flight entries and four cache words. A data out can only overtake a data in whose words still wait in the cache, and the ``pb_tx`` register gives the drain a lead of one word, so three-column transfers and four cache words are the smallest that show the hazard. Nine workloads are checked in one run:

======== ===================================================================================
Workload Commands (plane, page, columns)
======== ===================================================================================
0        data in A (0, 0, 2..3), data in B (0, 0, 0..1), data out (0, 0, 3..3), data out
         (0, 0, 0..1)
1        as 0, with the data out of 0..1 first and a verify of 3..3 second
2        data in (0, 0, 0..2), data out (0, 0, 2..2), above the two bad columns
3        data in (0, 0, 0..1), read page (0, 0), data out (0, 0, 0..1)
4        data in (0, 0, 0..1), program (0, 0), data in (1, 0, 0..0), read page (0, 0), data
         out (0, 0, 0..1), with a power-down in any cycle
5        read page (0, 0), erase (0, 1), data out (0, 1, 0..0), with a power-down in any cycle
6        data in (0, 0, 0..1), data in (1, 1, 0..1), data out (0, 0, 1..1), data out (1, 1,
         0..0)
7        data in A (0, 0, 3..3), data in B (0, 0, 0..2), data out (0, 0, 2..2)
8        every sequence of three commands on plane 0 from data in, data out and verify over
         columns 0 to 2 on page 0, and read page and program on either page
======== ===================================================================================

Results
-------

Both models find no error. The figures are from ``make model`` with two threads, and the memory from a second run of the same verifier under ``/usr/bin/time``. The times vary by about 10% with the load of the machine.

================== ========== =========== ====== ====== ===============================
Model              States     Rules fired Time   Memory Deadlock check
================== ========== =========== ====== ====== ===============================
``messages``       2,247,733  6,096,520   38 s   315 MB a state without a successor
``issue_pipeline`` 3,110,673  5,494,500   79 s   446 MB a state that no input changes
================== ========== =========== ====== ====== ===============================

The message model has no cycles, because every step uses up a command, a word or a snapshot, so a state without a successor that is not the end of the workload is a deadlock. Every cycle of the issue-pipeline model has a successor, and none of its inputs counts, so a stuck pipeline repeats one state and is reported when no input changes it. Its end state toggles a flag to stay apart from that case.

Decisions
---------

The specification left these points open. Each model follows the choice given here, and the last column names the constant that selects the rejected alternative, where one was checked.

=================================== ========================================================= ======================
Point                               Choice                                                    Rejected alternative
=================================== ========================================================= ======================
Page in hazard condition 2          A data out or verify is compared with the in-flight data  ``PAGE_IN_DATA_HOLD``
                                    ins of its plane whatever their page, because the page
                                    buffer holds one page for each plane and ``pb_tx``
                                    carries no page. The specification and the RTL follow
                                    this choice.
Busy across two array commands      The next array command may move on ``ac_`` in the cycle   ``NO_TAG_BLOCK``
                                    in which the busy flag of the one before clears, so
                                    ``ptr_array_busy`` can stay high across two tags. An
                                    entry therefore retires on the level of the flag with
                                    its tag, read in every cycle, and not on its rising
                                    edge. This holds only because a tag still shown as
                                    draining or array busy is not handed out.
Delay of ``sts_idle``               ``sts_idle`` reaches the top with the delay of the        ``POWER_DOWN_ON_IDLE``
                                    pointer bundle, so the power-down must wait for the
                                    empty in-flight table as well as for every plane to
                                    read idle.
End of a data out's fill            A data out or verify ends its fill when its last answer
                                    is in the cache, so that the cache takes one fill word
                                    per cycle when the next transfer starts. A data out
                                    behind a data out, and a data in behind a data in, take
                                    the fill side once the last read has been sent or with
                                    the last DQ word, and each answer goes to the oldest
                                    transfer still owed one. A data in's last write keeps
                                    its tag and column in the pointer until it is accepted.
Turns on ``pb_tx``                  In every cycle in which the request register can take a
                                    request and both sides want it, the side whose turn it
                                    is goes first. The turn passes to the fill side after
                                    the drain side wins such a cycle, and returns to the
                                    drain side after the fill side wins or when the sides
                                    do not both request. A stall keeps the turn.
Page buffer order                   Requests take effect in order of acceptance. A read
                                    returns the data of every write accepted before it, and
                                    an array command accepted on ``ac_`` sees every write
                                    accepted on ``pb_tx`` before it.
Tag choice                          Any free tag in the message model. The lowest free tag in
                                    the issue-pipeline model.
Erase                               An erase clears the whole block, which is both pages of
                                    the model, and is compared on its own page.
=================================== ========================================================= ======================

Two findings need no decision but bound the hazard check. Condition 1 of the hazard check is not needed for data order, because a plane never starts a transfer behind an array command before the array is idle, and both models pass with it removed (``NO_ARRAY_HOLD``). It still keeps a command off a busy page, which costs only issue latency. Condition 2 matters only against the transfer that comes just before the data out on its plane, because every earlier transfer has drained before the data out's fill starts. Against that transfer it matters only when the data out starts above the drain pointer, since the turns on ``pb_tx`` and the lead that the request register gives the drain keep a read of the drain pointer's own column behind its write.

What the models leave out
-------------------------

The message model has no clock. It lets either cache side use the page buffer in any order, which is stricter than the turns. It leaves out the ``xw`` and ``xr`` link buffers, physical columns, the register bus, resets and the power-up sequence. The pointer lag is counted in bundle changes, and a plane waits while two snapshots are unread. The free workload has no verify, erase or power-down, and only workloads 4 and 5 power down, once.

The issue-pipeline model keeps DQ always valid and always ready and hands words between the crossbar and the planes without the link buffers. The banks, the holding register and the bypass are reduced to a cache from which a word drains in the cycle after it arrives. The page buffer answers one cycle after it accepts a read. The bad-column map is fixed, so the walker never takes a bubble. Both planes sit on one side. The power sequence is reduced to the rail going off, on in the next cycle, and the ready bits set at once. The free workload uses one plane.

Neither model checks the fail count, the latency or the throughput.

Counterexamples
---------------

Each rejected design ends in a counterexample, found by ``make model-variants``. The test cases ``tests/cases/ordering_NN.txt`` turn each into a CA sequence at full column counts, with the outcome that the design must show. Their format is given in the first line of each file. ``ordering_06`` and ``ordering_07`` follow the last two traces, but the RTL built with those designs passes them, because it reaches the failing state only within a few cycles of an issue. ``ordering_08`` and ``ordering_09`` are the cases that fail on them, the first on the hold behind the erase and the second on a power-down started within two cycles of an issue (Testbench, section Rejected designs).

====================== ============= ==================================================================== ===================
Constant               Model         Shortest failing trace                                               Test case
====================== ============= ==================================================================== ===================
``NO_HAZARD_HOLD``     both          A data out right behind a data in on one plane is issued at once.    ``ordering_01``,
                                     In the issue pipeline (data in 0..2, data out 2..2) a page-buffer    ``ordering_03``
                                     stall keeps three data-in words in the cache when the data out
                                     starts its fill, the drain wins the first contended cycle and the
                                     fill then reads column 2 before it is written. The ownership check
                                     fires, and with it removed the data check reports a stale word.
``ONE_TAG``            both          One tag names the newest transfer and goes with the drain column of  ``ordering_02``,
                                     the oldest. With A (3..3) draining and B (0..2) filling, the top     ``ordering_03``
                                     reads B's range as drained from column 3 and issues a data out of
                                     2..2, which overtakes B's write of column 2.
``PHYSICAL_POINTER``   issue         The drain pointer is sent as a physical column, two above the        ``ordering_04``
                       pipeline      logical one, and a data out of 2..2 behind a data in of 0..2 passes
                                     the check while column 2 is undrained.
``PAGE_IN_DATA_HOLD``  messages      A data in to page 0 and a data out to page 1 of the same plane and   ``ordering_05``
                                     columns: the data out is not held and reads the page buffer before
                                     the data in has written it.
``NO_TAG_BLOCK``       both          A read page retires on its busy, and the next array command of the   ``ordering_06``,
                                     plane is issued with the freed tag while the bundle still shows      ``ordering_08``
                                     that tag busy. The second command retires at once, still in the
                                     issue register, and its tag is free for a third command.
``POWER_DOWN_ON_IDLE`` messages      The rail goes off on the planes' idle alone, while a command sits    ``ordering_07``,
                                     in the issue register and the top still reads the plane idle.        ``ordering_09``
====================== ============= ==================================================================== ===================

The cases raised against the plan
---------------------------------

A data in A draining at column 300 while data in B fills the same page, followed by data outs of 400..410 and then 0..127 (workload 1 of the message model, workload 0 of the issue pipeline), completes with the right data in both models, and it stays correct even without the hold. The data out of 400..410 is held against A, but the plane would have kept it behind A in any case, since A is two transfers before it. The data out of 0..127 follows another data out. With the two data outs the other way round (workload 2 of the message model), the data out of 0..127 comes straight behind B, and the message model shows that the hold against B is what keeps it correct. In the issue pipeline the same order (workload 1) is also kept by the turns on ``pb_tx``, because the data out starts on B's drain pointer, and the hold is needed once a data out starts above it (workloads 2 and 7). The drain tag with a done event for each transfer passes, and a single tag for both sides fails.

A read page followed at once by a data out (workload 3 of both models) completes with the array's data. The data out is held until the read page's busy reaches the top, and the plane then holds it until the array is idle.

A power-down while a program waits in the plane's array command register (workload 4 of both models) completes with the program moved on ``ac_`` before the rail goes off, in every cycle at which the power-down can start. A read page and a data out after the power-up return the data of the data in that the program wrote.
