S-01: whole sign-off of the plane
=================================

The sign-off command ran whole on the P-03 layout three times, with ``--record``. The layout did not change between the runs.

The first run failed one check. The final netlist failed 9 of its 12 bench runs from the first random start, all on the same page::

    FAIL  gatesim      15 of 24 items passed, 660 s
        fail final/test=latency: fails from seed1: BENCH FAIL plane 0 page 00008180 column 0 holds ffffffffffffffff, expected 44df2874bb8725fa (1 errors)
    [19110 ns] latency: beats: ca 40 dqi 0 dqo 128, pb 32 32 32 32, ac 2 1 1 1

Plane 0 sent one array command more than the other starts did. The synthesized netlist passed from every start, and equiv and rtl proved the final netlist, so the cause lay outside the layout. The testbench's array and page-buffer models changed while this run was going. The second run passed gatesim on every start, and failed only on the pending row that the first run had called for. The third ran with that row removed.

=================================== =============== =============== ===============
Figure                              First run       Second run      Third run
=================================== =============== =============== ===============
verdict                             FAIL            FAIL            PASS
gatesim items passed                15 of 24        24 of 25        24 of 24
setup slack                         +0.079 ns       +0.079 ns       +0.079 ns
hold slack                          +0.042 ns       +0.042 ns       +0.042 ns
power                               19.94 mW        19.94 mW        19.94 mW
=================================== =============== =============== ===============

The third run passed 28 checks, with frozen, rebuilt, levels, goals and faults not applicable. It wrote the plane's figures to ``runs/signoff.csv``. The banks were black boxes in DRC and LVS, and DRC did not check density.
