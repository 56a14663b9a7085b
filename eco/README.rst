Functional ECOs
===============

A functional change to a released layout is made as an ECO when the release's RTL is frozen and its layouts are signed off. The change is kept as two patches in this folder, an RTL patch and a testbench patch, each for ``patch -p1`` from the project's root. ``make eco-source`` applies them to a copy of ``rtl/`` and ``tb/`` under ``build/ECO/src`` and writes each level's design file for that copy under ``build/ECO/designs``. ``ECO`` names the build folder and the prefix of the new nets (``eco2`` unless you set it). Without a patch in this folder the ECO targets stop at once.

Release 1.3 (ECO 2) is a metal-only change on the spare cells of release 1.2.2. Its flow in ``flow/eco/`` starts from the routed layouts that ``make`` builds, which stay release 1.2.2's byte for byte, and changes no cell: it only moves spare inputs off their ties and routes the changed nets again. For each level, ``make eco`` runs these steps, each keyed by its inputs' content and saving what it writes:

============= =================================================================
Step          What it does
============= =================================================================
reference     synthesizes the patched RTL as the release was synthesized, only
              as the reference netlist for equivalence (``make eco-reference``)
plan          ``spare_plan.py`` finds the nets of the routed netlist that the
              change needs, by their function over named registers and ports or
              by their place in a named register's cone, and writes the new
              logic as spare cells of the kit's kinds (``plan.tcl``)
arrivals      clock arrival at every register, slow and fast corners each in a
              session of its own
edit          picks each spare register by its clock arrival against every
              register that it joins, at both corners, within 0.22 ns less a
              0.05 ns margin, and only then by distance; gives each gate the
              nearest free spare of its kind to its pins; moves the needed
              inputs off their ties and leaves the others tied; stops if any
              cell is added, removed, moved or resized
equiv         proves the edited netlist equal to the reference before the
              layout is routed, with the spare registers under the reference's
              names in a copy
route         takes up the wires of the changed nets and their ties and routes
              them incrementally from the routed database
final         extraction, timing of both corners, the GDS, the views and, for
              the top, the merge with the changed plane
============= =================================================================

``reports/eco_spares.txt`` lists the spares used (use, kind, cell, group and place) and ``reports/eco_nets.txt`` the nets changed. The sign-off configurations ``signoff/nif_plane_eco2.toml`` and ``signoff/nif_top_eco2.toml`` freeze the base layers, ports, pins, pin order, outline and clock tree against release 1.2.2's routed DEF, and TopMetal1 and TopMetal2. The plane's abstract must equal release 1.2.2's, because the top's routes reach its pins. ``make signoff`` signs off both releases and runs the project's checks and the netlist simulations on the ECO layouts as well.

The spares of release 1.2 and their ties are described in the Kasama-NIF integration notes (Spare cells), together with the spares that ECO 2 uses.

Release 1.1 was made from release 1.0 by an earlier flow that placed new cells (ECO 1, FAIL_LIMIT and VERIFY_FAIL). Its patches were applied to ``rtl/`` and ``tb/`` for release 1.2, and that flow is kept at commit bdb6745, with the configurations that signed it off.

ECO 2 testbench
---------------

Release 1.3 (ECO 2) adds PLANE_STATUS bits [5:4] VERIFY_ENDS and bit 6 VERIFY_FAIL, and CA_ERROR bit 2 HELD_NOT_READY. Its testbench patch, ``tb.patch``, adds both to the reference model and its tests to four of the twelve runs. The design files keep their run list, because the sign-off command takes at most twelve runs. The patch leaves ``rtl/`` alone, so you can apply it on its own to see the tests fail on release 1.2.2's RTL.

The model keeps VERIFY_ENDS and VERIFY_FAIL for each plane and clears both with the plane's reset. Every compare of PLANE_STATUS now covers bits [6:0] and every compare of CA_ERROR bits [2:0]. The cycles in which a command waits at the queue head for a ready bit are known to the bench only where it causes the wait, so the model keeps CA_ERROR bit 2 in one of three states: set, once the bench has read QUEUE_STATUS bit 17 as 1; clear, after a core reset or a write of 1 with no command waiting; open, once a command may have met a clear PLANE_READY bit. A command is taken to meet one when it is sent to a plane whose ready bit the bench has not set, or when a PLANE_READY write with a clear bit, or a PWR_CTRL write of 0, is seen at the AXI ports while commands are outstanding. While the bit is open and expected clear, compares leave it out.

========== ===========================================================================
Run        ECO 2 tests
========== ===========================================================================
failcount  PLANE_STATUS read from three edges before to three edges after the end of a
           short verify on plane 0, after a failing and after a passing verify in
           turn, in 14 verifies, so that the count wraps three times; a verify of
           plane 3 behind a data out held by plane 2's clear ready bit, read while it
           waits and back to back after its release until the new count shows
registers  CA_ERROR bit 2 set by a held head and kept after the hold; cleared by a
           write of 1 after the hold; a write of 1 swept over the first edges of a
           new hold, which wins; writes of 0x1, 0x2 and of 0x4 without byte 0's
           strobe with all three bits set
reset_core a core reset in mid-verify, with PLANE_STATUS read after a failing verify,
           during the cut verify and after the reset, and polled through the first
           verify after it; a core reset with bit 2 set, and a read of CA_ERROR
           queued during the reset, which is the first access after it
reset_axi  an AXI reset alone with bit 2 set, and a read of CA_ERROR queued during
           the reset, which must still find it set
========== ===========================================================================

Each test reads the new bits as set before it checks a clear or a reset. The placed reads are judged by the edges seen at the ports. The plane takes bits [6:4] two edges after the register engine takes the read, which is four edges after the address beat, and a verify ends four edges after its last answer is taken on ``pb_rx``. A read whose bits are taken on the edge after the end is the one whose ``reg_valid`` is high in the cycle in which the verify ends, and it must return the new count and result. For that read, the one before it and the one after it, idle and filling are judged as well, against the table in the Kasama-NIF interface (section Verify ends). CA_ERROR bit 2 is first set four edges after the last CA word of the held command.

The clears swept over the start of a hold show that bit 2 reads set after a clear taken on the hold's first edge, but they cannot show that the hold won on that edge. A hold lasts until a later PLANE_READY write, so the bit is set again on the next edge whichever wins, and no read can fall between two edges. An RTL in which the clear wins passes every run.

The ECO's function checks run on the design files that ``make eco-source`` writes:

.. code-block:: sh

   make eco-source
   signoff run signoff/nif_plane_eco2.toml --only lock,design,bench,mutants,coverage
   signoff run signoff/nif_top_eco2.toml --only lock,design,bench,mutants,coverage

Run by run, release 1.2.2's RTL and the patched RTL gave these results with the patch applied. The other eight runs pass on both.

========== ================================================================ ========
Run        First failing line on release 1.2.2's RTL                        ECO 2
========== ================================================================ ========
remap      ``PLANE_STATUS while filling and draining at 140c reads          pass
           00003606, expected 00000036 under mask 0000007f``
failcount  ``PLANE_STATUS 00003601 taken 3 edges after the end of a failing pass
           verify, expected 00000040 under mask 00000070``
registers  ``CA_ERROR while the head is held by a ready bit at 0014 reads   pass
           00000000, expected 00000004 under mask 00000007``
reset_core ``PLANE_STATUS after a failing verify at 140c reads 00003601,    pass
           expected 00000051 under mask 00000071``
reset_axi  ``CA_ERROR before an AXI reset at 0014 reads 00000000, expected  pass
           00000004 under mask 00000007``
========== ================================================================ ========
