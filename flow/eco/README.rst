Metal-only ECO
==============

A functional change to a signed-off release can be made in the metal layers alone, on the spare cells that each level places. This flow starts from the routed layouts that ``make`` builds (``build/nif_plane`` and ``build/nif_top``) and changes no cell. It moves the spare inputs that the change needs off their ties, moves the cell pins that the change rewires, and routes the changed nets again. Every cell keeps its master, place and orientation, and inputs that the change does not use stay tied. The plane is placed four times in the top, so a change made in the plane's layout holds for all four planes. The spares, their groups and their ties are described in ``doc/integration.rst`` (section Spare cells).

The base must be the released layout itself. You therefore keep ``rtl/`` and ``tb/`` as released while the ECO is made, and the change lives only in the files below. Without a patch in ``eco/`` every ECO target stops at once with ``eco: no patch in eco/``.

Preparing an ECO
----------------

You describe the change in three places:

========================================= ==========================================================
File                                      Contents
========================================= ==========================================================
``eco/*.patch``                           the RTL patch and the testbench patch, each for ``patch -p1``
                                          from the project's root
``flow/eco/spare_plan.py``                ``plan_plane`` and ``plan_top``, which find the nets of the
                                          routed netlist that the change needs and return the new logic
                                          as spare cells of the kit's kinds
``signoff/nif_plane_ECO.toml``,           the sign-off configurations of the changed layouts, with
``signoff/nif_top_ECO.toml``              their runs named ``nif_plane-ECO`` and ``nif_top-ECO``
========================================= ==========================================================

``ECO`` names the build folder (``build/ECO``) and the prefix of the new nets. It is ``eco`` unless you set it, and you give the same value to every command of one ECO (for example ``make eco ECO=eco3``).

The plan finds each net by its function over named registers and ports, or by its place in a named register's cone. A plan returns four things: the nets that it found, the new registers (their pins, and their names in the patched RTL), the new gates (kind and inputs) and the existing cell pins that move to new nets. New registers can only be ``sg13g2_sdfrbpq_1`` spares. The functions now in the file are those of ECO 2 (release 1.3) and serve as an example.

Each configuration names the ECO's design file (``build/ECO/designs/LEVEL.json``), the reference netlist (``build/ECO/synth/LEVEL_ref/synth.v``) as its synthesized netlist, and the ECO layout (``build/ECO/LEVEL/final.def`` and ``final.gds``). Its ``[frozen]`` table starts from the release's routed DEF and keeps the base layers, ports, pins, pin order, outline and clock tree, with TopMetal1 and TopMetal2 as frozen layers. The top's configuration reads the changed plane's LEF, GDS and Liberty views from ``build/ECO/nif_plane``. ECO 2's configurations at tag ``v1.3`` are a good start.

Every new test must fail on the released RTL and pass on the patched copy. The testbench patch must leave ``rtl/`` alone, so that you can apply it on its own and see the new tests fail. Add the tests to the existing runs of the design files, because the sign-off command takes at most twelve runs.

Running the flow
----------------

``make eco-source`` applies the patches to a copy of ``rtl/`` and ``tb/`` under ``build/ECO/src`` and writes each level's design file for that copy under ``build/ECO/designs``. The function checks of the patched copy run on those files:

.. code-block:: sh

   make eco-source ECO=eco3
   signoff run signoff/nif_plane_eco3.toml --only lock,design,bench,mutants,coverage
   signoff run signoff/nif_top_eco3.toml --only lock,design,bench,mutants,coverage

``make eco`` then makes the change on both levels. ``make eco-plane`` and ``make eco-top`` make one level each, and the top reads the changed plane. Each step is keyed by its inputs' content, so a step runs again only when one of them changes.

============= =================================================================
Step          What it does
============= =================================================================
reference     synthesizes the patched RTL as the release was synthesized, only
              as the reference netlist for equivalence (``make eco-reference``,
              see ``tools/README.rst``)
plan          ``spare_plan.py`` writes the new logic as spare cells
              (``plan.tcl``)
arrivals      clock arrival at every register, at the slow and the fast corner,
              each in a session of its own
edit          picks each spare register by its clock arrival against every
              register that it joins, then by distance, gives each gate the
              nearest free spare of its kind, moves the needed inputs off their
              ties, and stops if any cell is added, removed, moved or resized
equiv         proves the edited netlist equal to the reference before the
              layout is routed, with the spare registers under the reference's
              names in a copy
route         takes up the wires of the changed nets and their ties, and routes
              them incrementally from the routed database
final         extraction, timing at both corners, the GDS, the views and, for
              the top, the merge with the changed plane
============= =================================================================

A spare register is only taken when the skew of every pair that it joins stays within the pair limit of 0.22 ns less a margin of 0.05 ns at both corners, because the clock tree is frozen and a bad pick cannot be mended later. The edit stops when no spare meets that bound and names the best one found.

The results of each level are in ``build/ECO/LEVEL``:

============================== ==================================================
File                           Contents
============================== ==================================================
``reports/eco_spares.txt``     the spares used, with use, kind, cell, group and
                               place
``reports/eco_nets.txt``       the nets that the change rewired
``reports/congestion.txt``     (plane) the changed nets' wires through the
                               release's congested global-route cells
``reports/abstract.txt``       (plane) the changed plane's LEF compared with the
                               release's
``equiv.txt``                  the proof of the edited netlist
============================== ==================================================

The changed plane's abstract must equal the release's, because the top's routes reach its pins, and the flow stops otherwise. The spare registers keep ``SCD`` and ``SCE`` tied and stay off the scan chains, so the chains are the release's. The flow stops if a scan pin of a spare moved.

Signing off
-----------

Sign off both levels of the ECO, the plane first, and then run the project's checks on the ECO layouts:

.. code-block:: sh

   signoff run signoff/nif_plane_eco3.toml
   signoff run signoff/nif_top_eco3.toml
   make eco-checks ECO=eco3

``make eco-checks`` runs the netlist simulations and the project's checks on the ECO layouts (under ``build/netsim/ECO`` and ``build/checks/ECO``) and writes the ECO's hand-off views under ``build/handoff/ECO``. The drop maps of those views come from the sign-off runs in ``build/signoff``.

Note that ``make``, ``make signoff`` and CI build and check the release alone, and never run an ECO target. These further checks are run by hand where they apply:

- ``make check-eco-pairs`` judges the pairs that the top's new registers join on the clock skew check's arrivals, against the pair limit. ``make check-eco-pairs-bad`` must fail the same pairs at 0.05 ns. Both need a new register at the top and the skew results of ``make eco-checks``.
- ``make check-antenna-strict-eco`` runs the strict antenna reading on the ECO's merged GDS.
- ``make signoff-drc-extra`` checks the ECO's merged top with the kit's extra rules when you point it at the ECO (``SIGNOFF_EXTRA_DIR=build/signoff_extra/ECO``, ``SIGNOFF_EXTRA_CONFIG=signoff/nif_top_ECO.toml``, ``SIGNOFF_EXTRA_PLANE_GDS=build/ECO/nif_plane/final.gds`` and ``SIGNOFF_PLANE_REPORT=build/signoff/nif_plane-ECO/report.json``).

After the release
-----------------

For the next full release, apply the patches to ``rtl/`` and ``tb/``, and remove them with the ECO's configurations. ECO 1 (release 1.1) went into the RTL of release 1.2 in this way, and ECO 2 (release 1.3) into that of release 2.0. ECO 2's patches, configurations and notes stay at tag ``v1.3``. ECO 1 was made by an earlier flow that placed new cells, which is kept at commit bdb6745.
