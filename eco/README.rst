Functional ECOs
===============

A functional change to a released layout is made as an ECO when the release's RTL is frozen and its layouts are signed off. The change is kept as two patches in this folder, an RTL patch and a testbench patch, each for ``patch -p1`` from the project's root. ``make eco-source`` applies them to a copy of ``rtl/`` and ``tb/`` under ``build/ECO/src`` and writes each level's design file for that copy under ``build/ECO/designs``. ``ECO`` names the build folder and the prefix of the new cells and nets (``eco2`` unless you set it). Without a patch in this folder the ECO targets stop at once.

The ECO flow in ``flow/eco/`` starts from the routed layouts that ``make`` builds, which are those of release 1.2. It synthesizes the patched RTL as the release was synthesized, compares the two netlists by their registers and outputs, and brings the changed fan-in cones into the routed database down to nets that it already holds, each reuse proved by the equivalence checker. New cells are placed with every existing cell held, new registers are stitched into their nearest scan chains, repair works on the new logic only, and the router reroutes the changed nets. The steps are ``make eco-plan``, ``make eco-plane`` and ``make eco-top``, and each saves its database. A change needs sign-off configurations of its own, with a ``[frozen]`` section naming the release's layout as its start and ``[[goal]]`` entries for the cells added, moved and removed.

Release 1.2 places spare cells in both levels for the metal-only change that may follow it. Their kinds, places and ties are given in the Kasama-NIF integration notes (Spare cells). A metal-only change uses only those spares and the metal layers: it disconnects a spare's inputs from their ties, wires them to the logic, and reroutes the changed nets, with no cell added, moved or resized.

Release 1.1 was made by this flow from release 1.0 (ECO 1, FAIL_LIMIT and VERIFY_FAIL). Its patches were applied to ``rtl/`` and ``tb/`` for release 1.2 and are kept at commit bdb6745, with the configurations that signed it off.
