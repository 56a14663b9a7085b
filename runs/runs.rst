Runs
====

Each row is one layout run of a level. Setup slack (WNS, TNS) is at the slow corner and hold at the fast corner, both as the flow reports them at the stage reached. Overflow is the global router's count of gcells over the adjusted capacity after repair, and the DRC count is the detailed router's. Area is the standard-cell area at the stage reached.

====== ========== ======== =========== ============ ========== ============== ========== ============= =============================
Run    Level      Commit   Stage       WNS ns       TNS ns     Hold ns        Overflow   Router DRC    Cell area um2
====== ========== ======== =========== ============ ========== ============== ========== ============= =============================
P-01   nif_plane  (work)   final       0 (+0.70)    0          +0.091         647        0             REMAP_ENTRIES 64, see record
P-02   nif_plane  4ea10f3  final       0 (+0.249)   0          +0.099         366        0             301,477 (place 281,519)
T-01   nif_top    (work)   place       -0.314       n/a        n/a            n/a        n/a           stand-in planes
T-02   nif_top    4ea10f3  final       0 (+0.807)   0          -0.055         490        0             331,311 (place 302,491)
====== ========== ======== =========== ============ ========== ============== ========== ============= =============================

The worst setup slack is given in parentheses where WNS is 0. P-01 and T-01 ran on files that were not yet committed and are kept for their findings only. Every figure in the README comes from P-02 and T-02.
