Runs
====

Each row is one flow run. P1 to T3 stop at placement, at THREADS=4 with
ideal clocks, and their slack comes from the placement parasitics of the
platform's wire RC at the slow corner (1.08 V, 125 C). From P3 on the runs go
through clock trees and routing at THREADS=8, and their WNS, TNS and hold come
from the sign-off command's whole run (extracted parasitics, every mode, slow
and fast corners) or, where the run stopped earlier, from the flow's own
report of that stage. Overflow is global routing's total; DRC counts the
router's markers and the kit's deck. The commit is the one whose flow files
produced the run. P4's sign-off read the constraints of commit 1220897,
whose mode files changed only outside the flow's stages.

=======  ================  ===============  ========  =========  ======  ========  =====  ==========  ==========
run      level             stage reached    WNS (ns)  TNS (ns)   hold    overflow  DRC    cell area   commit
=======  ================  ===============  ========  =========  ======  ========  =====  ==========  ==========
P1       khojak_lane_pair  global place     -0.797    -10.3      n/a     n/a       n/a    381,664     10e99df
P2       khojak_lane_pair  detail place     -0.201    -1.77      n/a     n/a       n/a    393,571     10e99df
T1       khojak_phy        detail place     -5.093    -2,653.6   n/a     n/a       n/a    472,571     10e99df
T2       khojak_phy        detail place     +0.122    0          n/a     n/a       n/a    526,735     472526a
T3       khojak_phy        detail place     +0.014    0          n/a     n/a       n/a    531,235     d6f8d9e
P3       khojak_lane_pair  GDS, sign-off    -19.538   -153.1     -1.930  0         0      426,290     bfc1648
P4       khojak_lane_pair  GDS, sign-off    -0.544    -2.63      -0.036  0         0      426,290     ad18a53
T4       khojak_phy        global route     -0.076    -0.133     +0.048  2,439     n/a    602,836     d012662
T5       khojak_phy        global route     -0.973    -17.5      -0.128  0         n/a    620,900     ad18a53
T6       khojak_phy        GDS, sign-off    -1.831    -67.3      -0.157  0         0      650,730     6c6d8a1
P5a      khojak_lane_pair  GDS, sign-off    -0.850    -2.25      -0.019  0         n/a    n/a         6c6d8a1+
P5b      khojak_lane_pair  GDS, sign-off    -0.128    -0.66      -0.091  0         n/a    n/a         6c6d8a1+
=======  ================  ===============  ========  =========  ======  ========  =====  ==========  ==========

Cell area is in um2 and leaves out the macros. P5a and P5b ran at
THREADS=4 on commit 6c6d8a1 with changes that the flow did not adopt
(``partition_routing.rst``); their sign-off runs were stopped before DRC, so
their DRC is not known, and P5a's hold figure is a removal check. T6's cell
area is the sign-off command's, with fill. The records:

- ``first_synthesis.rst``: cell and flop counts of both levels against the plan.
- ``partition_placement.rst``: P1 and P2.
- ``top_placement.rst``: T1, T2 and T3.
- ``partition_routing.rst``: P3 and P4, the clock trees, routing and the
  first whole sign-off runs of the partition.
- ``partition_routing.rst`` also holds P5a and P5b.
- ``top_routing.rst``: T4, T5 and T6, the top's clock trees, routing, GDS,
  its first whole sign-off run and the own scripts on it.
- ``make_signoff.rst``: the run of ``make signoff`` from a clean checkout.
- ``khojak_phy_signoff.txt``: the check lines of T6's sign-off run.

The pictures ``khojak_lane_pair_placed.png`` and ``khojak_phy_placed.png``
come from ``make image`` on P2 and T3, ``khojak_lane_pair_routed.png`` and
``khojak_phy_clock_tree.png`` from ``make image IMAGE_STAGE=6_final.odb`` on
P4 and ``IMAGE_STAGE=5_1_clock_tree.odb`` on T5 (the 302 um west strip, the
four partitions by their abstracts, and the TopMetal2 straps).
``khojak_phy_routed.png`` comes from ``make image LEVEL=khojak_phy
IMAGE_STAGE=6_final.odb`` on T6.
