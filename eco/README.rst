ECO 1
=====

ECO 1 makes release 1.1 of the plane. The die's firmware wants a pass or fail for each verify against its error-correction budget, so that it need not read and compare FAIL_COUNT itself. The plane therefore compares the page's fail-bit count with a new register, FAIL_LIMIT (offset 0x410 of each plane window), when a verify ends, and gives the result as VERIFY_FAIL in FAIL_PAGE bit 30. The rules are in the Kasama-NIF specification (Fail-bit count) and the registers in the Kasama-NIF interface (Plane registers). Neither level changes its ports.

Release 1.0 is signed off and its RTL is frozen, so the change is made as an ECO on the routed 1.0 layouts. ``rtl/``, ``tb/`` and the layout scripts stay as they were for 1.0, and the change is kept as two patches:

============== ========================================================================
Patch          Contents
============== ========================================================================
``rtl.patch``  FAIL_LIMIT and VERIFY_FAIL in ``fail_counter.sv``, ``plane_regs.sv`` and
               ``nif_plane.sv``, the access data register widened to 20 bits, and
               answer registers for the two new fields
``tb.patch``   directed cases for the new register and flag in the testbench's
               ``failcount``, ``registers`` and ``reset_core`` runs
============== ========================================================================

``make eco-source`` applies both patches (``patch -p1``) to a copy of ``rtl/`` and ``tb/`` under ``build/eco1/src`` and writes each level's design file for that copy under ``build/eco1/designs``. The copy is made again whenever a patch or a source file changes.

The layouts of release 1.1 are not placed and routed afresh. The ECO flow in ``flow/eco/`` derives them from the routed 1.0 layouts. It compares the synthesized netlists of the frozen and the patched RTL, finds the registers that are new or changed, and brings in their fan-in cones down to logic that the routed database already holds. The top keeps its 1.0 layout with the changed plane in it. Each level is signed off with its own configuration, ``signoff/nif_plane_eco1.toml`` and ``signoff/nif_top_eco1.toml``, which keep the limits of release 1.0.

The patch is written for an ECO. VERIFY_FAIL is judged a cycle after the count, from the registered FAIL_COUNT, so the compare does not follow the counter's adder, and FAIL_LIMIT and VERIFY_FAIL answer from registers of their own that are ORed onto ``reg_rdata`` after release 1.0's answer registers. The fan-in cones of those registers and of the rest of the read path are then left as they are, and the only changed cone of release 1.0 is that of ``reg_rerr``. A first form that muxed the new fields into the answer registers' cones left the plane 0.34 ns short of its release 1.0 setup slack.

The change's size is derived in the Sizes section of the specification. It adds about 214 cells to each plane, and its sign-off target allows 428. In the clean run of release 1.1 (S-09) the ECO added 259 cells, among them 39 of repair and 15 tie cells and port buffers, removed 1 and moved none.

The ECO flow is written to serve a later change with another patch. Its steps find what changed from the netlists and the layout alone, and ``ECO`` names the build folder and the prefix of the new cells and nets. A later change keeps its own patches, named in ``flow/eco/eco.mk``, and sign-off configurations of its own.
