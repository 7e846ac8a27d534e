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
P6a      khojak_lane_pair  ECO, GDS         0.000     0          +0.040  0         n/a    n/a         3c34fc9
P6       khojak_lane_pair  GDS, sign-off    -1.038    -26.7      0.000   0         9,768  n/a         56438aa
P7       khojak_lane_pair  ECO (stopped)    0.000     0          -0.032  0         n/a    n/a         0f2497c+
P8       khojak_lane_pair  GDS, sign-off    -0.047    -0.100     0.000   0         0      444,510     1b945bb
P9       khojak_lane_pair  GDS, sign-off    +0.195    0          +0.032  0         0      444,750     c12273b
T8       khojak_phy        ECO (stopped)    -0.189    -0.34      +0.050  0         n/a    n/a         1b945bb
T9       khojak_phy        ECO (stopped)    -0.611    n/a        -0.053  0         n/a    n/a         c12273b
T10      khojak_phy        ECO (crashed)    +0.093    n/a        +0.051  n/a       n/a    n/a         25e0eb6
T11      khojak_phy        ECO (stopped)    +0.125    n/a        +0.051  n/a       n/a    n/a         b28f2e8
T12a     khojak_phy        detail place     -0.465    -5.48      n/a     n/a       n/a    n/a         c40f040
T12f     khojak_phy        global route     +0.107    0          +0.044  0         n/a    n/a         f07f0df
T13      khojak_phy        GDS, sign-off    -1.164    -12.85     -0.014  n/a       0      681,285     ffadd3d
P10      khojak_lane_pair  GDS, sign-off    +0.195    0          +0.032  0         0      444,750     e656476
T14      khojak_phy        GDS, sign-off    -0.038    -0.087     -0.010  0         0      682,030     e656476
T15      khojak_phy        GDS, sign-off    +0.042    0          +0.047  0         0      686,630     3ae2599
T16a     khojak_phy        ECO (stopped)    -0.256    -0.638     -0.047  n/a       n/a    n/a         b4e1481
T16b     khojak_phy        GDS, sign-off    -0.019    -0.019     +0.074  0         0      687,040     d951798
T16c     khojak_phy        ECO (stopped)    n/a       n/a        n/a     n/a       n/a    n/a         d951798+
P11      khojak_lane_pair  GDS, sign-off    +0.195    0          +0.032  0         0      444,750     1739c31
T17      khojak_phy        GDS, sign-off    -0.038    -0.038     +0.027  0         0      687,250     1739c31
T18      khojak_phy        GDS, sign-off    +0.098    0          +0.049  0         0      686,906     825b558
P12      khojak_lane_pair  GDS, sign-off    +0.195    0          +0.032  0         0      444,750     825b558
T19      khojak_phy        GDS, sign-off    +0.098    0          +0.049  0         0      686,906     825b558
T20      khojak_phy        GDS, sign-off    +0.076    0          +0.068  0         n/a    689,871     3fc2027
P13      khojak_lane_pair  GDS, sign-off    +0.195    0          +0.032  0         0      444,750     fe1767a
T21      khojak_phy        GDS, sign-off    +0.076    0          +0.068  0         0      689,871     fe1767a
T22      khojak_phy        global route     +0.164    0          +0.034  0         n/a    n/a         8c95a78
T23      khojak_phy        GDS, sign-off    +0.156    0          +0.047  0         0      688,919     2de5eb5
P14      khojak_lane_pair  GDS, sign-off    +0.195    0          +0.032  0         0      444,750     2de5eb5
T24      khojak_phy        GDS, sign-off    +0.156    0          +0.047  0         0      688,919     2de5eb5
P15      khojak_lane_pair  GDS, sign-off    +0.195    0          +0.032  0         0      444,750     ee81940
T25      khojak_phy        GDS, sign-off    +0.156    0          +0.047  0         0      688,919     ee81940
P16      khojak_lane_pair  GDS, sign-off    +0.195    0          +0.032  0         0      444,750     b3f18a6
T26      khojak_phy        GDS, sign-off    +0.142    0          +0.042  0         0      688,675     b3f18a6
P17      khojak_lane_pair  GDS, sign-off    -0.045    -0.045     +0.044  0         0      448,839     d92baf2
T27      khojak_phy        global route     -0.048    n/a        n/a     n/a       n/a    n/a         d92baf2
P18      khojak_lane_pair  GDS, sign-off    +0.270    0          +0.031  0         0      449,033     0dab7d5
T28a     khojak_phy        global route     -0.365    n/a        n/a     n/a       n/a    n/a         0dab7d5
T28b     khojak_phy        detail place     +0.322    0          n/a     n/a       n/a    n/a         0dab7d5+
T28c     khojak_phy        detail place     -0.078    n/a        n/a     n/a       n/a    n/a         0dab7d5+
T28d     khojak_phy        detail place     -0.234    n/a        n/a     n/a       n/a    n/a         0dab7d5+
T28e     khojak_phy        detail place     -0.298    n/a        n/a     n/a       n/a    n/a         0dab7d5+
T28f     khojak_phy        detail place     +0.353    0          n/a     n/a       n/a    n/a         81bbebb
T29      khojak_phy        ECO              -1.056    -1.66      +0.022  0         n/a    n/a         81bbebb
P19      khojak_lane_pair  GDS, sign-off    +0.276    0          +0.027  0         0      449,636     4ce27b4
T30a     khojak_phy        detail place     +0.143    0          n/a     n/a       n/a    n/a         c21e299
T30      khojak_phy        clock tree       +0.214    0          +0.050  15,938    n/a    633,556     4ce27b4
T31      khojak_phy        GDS, sign-off    -0.306    -0.306     +0.049  0         0      689,230     c7be134
T32p     khojak_phy        clock tree       -3.280    -137.37    +0.050  n/a       n/a    n/a         c042af8+
T32      khojak_phy        ECO pass 2       -0.412    -0.412     n/a     n/a       n/a    n/a         c042af8
P20      khojak_lane_pair  GDS, sign-off    +0.166    0          +0.032  0         0      457,360     90cd123
T33      khojak_phy        global route     +0.030    0          +0.050  0         n/a    n/a         90cd123
T34a     khojak_phy        ECO (trial)      -0.645    -2.294     +0.068  0         n/a    n/a         50b38cf
T34b     khojak_phy        ECO pass 1       -0.147    -0.147     +0.080  0         n/a    n/a         3e9fe8a
P21      khojak_lane_pair  GDS, sign-off    +0.143    0          +0.039  0         0      457,220     e9b2a26
T35      khojak_phy        ECO pass 1       -0.193    -0.547     n/a     n/a       n/a    n/a         3e9fe8a
T7a      khojak_phy        detail place     -1.543    n/a        n/a     n/a       n/a    n/a         0803bfe+
T7b      khojak_phy        detail place     -0.547    n/a        n/a     n/a       n/a    n/a         06b4a14+
T7c      khojak_phy        detail place     -1.162    -3.22      n/a     n/a       n/a    n/a         3c34fc9
T7d      khojak_phy        detail place     -0.434    -1.49      n/a     n/a       n/a    n/a         3c34fc9+
T7e      khojak_phy        detail place     -0.823    -13.8      n/a     n/a       n/a    n/a         a72e7be
T7f      khojak_phy        global route     -0.095    -0.37      +0.049  0         n/a    n/a         56438aa
=======  ================  ===============  ========  =========  ======  ========  =====  ==========  ==========

T8's figures are its global route's, since its ECO stage stopped; T9's setup is its ECO stage's on the extracted wires after repair and before the level is routed again, and its hold the detailed route's. T10, T11 and T13 are T9's detailed route with the ECO stages of 25e0eb6, b28f2e8 and ffadd3d; the router crashed in T10's second antenna round and stopped in T11's (DRT-0206), so neither has a database after its ECO stage, and their setup and hold are the repair's, before the level was routed again. T13 went through GDS and a whole sign-off run, whose figures its row gives (cell area with fill, as for T6). P10 and T14 are the two levels of ``make signoff`` from a clean checkout of e656476, and P10 equals P9 figure for figure. T15 is the second ECO pass of 3ae2599 on T14's first pass, in T14's build folder (``closure_fifth.rst``). T16a to T16c ran the top's ECO stage in copies of T15's build folder at THREADS=8 (T16c at 4), with the earlier stages' stamps rewritten to the commit: T16a both passes of b4e1481 from T14's detailed route, stopped when the second pass's global route ended congested, with its first pass's new route in its row; T16b the second pass of d951798 on T14's first pass; T16c the same with a legalization window that the flow did not adopt, stopped after its legalization. P11 and T17 are the two levels of ``make signoff`` from a clean clone moved to 1739c31 before the top's ECO stage (``make_signoff.rst``): P11's routed and final databases equal P9's byte for byte, and T17's first pass equals T14's (``closure_sixth.rst``). T18 is the second ECO pass of 825b558 on T17's first pass, in a copy of T17's build folder with the first pass's stamp rewritten to the commit. P12 and T19 are the two levels of ``make signoff`` from a clean clone of 825b558 (``make_signoff.rst``): P12's final database equals P11's byte for byte, T19's detailed route and first ECO pass equal T17's, and its final database equals T18's. T20 is the top of 3fc2027 (the flag cones spread at placement, with 825b558's ECO stage) on P11's views, built from global placement on at THREADS=8 in a copy of T17's build folder whose synthesis, floorplan and grid stamps were rewritten to the commit; its setup and hold are the ECO stage's report on its extracted wires, and its sign-off run is in ``closure_seventh.rst``, and its cell area the sign-off command's from a run of a few checks. P13 and T21 are the two levels of ``make signoff`` from a clean clone of fe1767a, version 1.0 (``make_signoff.rst``): P13's final database equals P9's byte for byte and T21's equals T20's; T21's flat timing with P13 misses setup by 29 ps on two SerDes inputs (``closure_seventh.rst``). T22 is the top of 8c95a78 (branch closure-20, not merged), its inputs' budgets counted from the partitions' registers, on P13's views, stopped in its detailed route; the sign-off command's sdc check refuses its constraints (``closure_seventh.rst``). T23 is the top of 2de5eb5 (the hold repair of the ECO stage guards the SerDes inputs' flat setup) in a copy of T21's build folder at THREADS=8, where the partition's ECO stage ran again and gave P13's database byte for byte and the top's first ECO pass gave T21's; its cell area is the sign-off command's (``closure_seventh.rst``). P14 and T24 are the two levels of ``make signoff`` from a clean clone of 2de5eb5, version 1.1 (``make_signoff.rst``): P14's final database equals P13's byte for byte and T24's equals T23's; their flat timing passes. P15 and T25 are the two levels of ``make signoff`` from a clean clone of ee81940 (``make_signoff.rst``, seventh run), equal to P14 and T24 byte for byte. P16 and T26 are the two levels of ``make signoff`` from a clean clone of b3f18a6 (``make_signoff.rst``, eighth run; the top's placement repair to 0.45 ns): P16's final database equals P14's byte for byte, and T26 placed at +0.501 ns (``closure_eighth.rst``). P17 and T27 are the two levels of ``make signoff`` from a clean clone of d92baf2, the RTL of the fault mends (``make_signoff.rst``, ninth run): P17 missed setup by 45 ps on a transmit lane path, and T27, on P17's views, was stopped after its global route. P18 and T28a are the two levels of ``make signoff`` from a clean clone of 0dab7d5, the partition's ECO stage in two passes (tenth run): P18's detailed route equals P17's byte for byte, and T28a placed at -0.355 ns and was stopped after its global route. T28b to T28f are placement trials of the top on P18's views at THREADS=8: T28b the destriper of e36f260, T28c the link-up rule of e36f260, T28d the bad-packet sums kept after a select, T28e the EBP flag taken beside partition 0, and T28f that flag among the flag registers that placement puts beside partition 0 with both sums kept, which 81bbebb adopts (``closure_ninth.rst``). T29 is the top of ``make signoff`` from a clean clone of 81bbebb whose build folder held P18's partition build from the tenth run (eleventh run); its figures are the ECO stage's own report on its extracted wires after the second pass. P19 and T30a are the two levels of ``make signoff`` from a clean clone of c21e299 (twelfth run), whose top stopped in its clock tree stage after eight balancing rounds; P19 and T30 those of a clean clone of 4ce27b4 (thirteenth run), where P19 equals the twelfth run's byte for byte and T30's global route ended with 15,938 overflowing gcells, so its row gives the clock tree stage's figures and the route's overflow (``closure_tenth.rst``). T31 is the top of ``make signoff`` in a fresh clone of c7be134 (the generated clocks' source cells placed at their clock pins) whose build folder held the thirteenth run's P19 and the top's synthesis, floorplan and grid (fourteenth run); the partition's global stage ran again and wrote the same database, and T31's cell area is the sign-off command's (``closure_eleventh.rst``). T32 is the top of the fifteenth ``make signoff``, from an empty build folder, with the clone moved from 67978ef to c042af8 during the top's detailed route; P19 there was built again from an empty build folder with the same sign-off figures, and its ECO stage of c042af8 gave P19's databases byte for byte in a copy; T32's row gives its second ECO pass's new route before that pass's antenna rounds, timed at slow on its extracted wires in a session of its own, since the run had not ended when it was recorded (its first pass routed at -0.403 ns, hold +0.049 ns, 31,243 cells). P20 is the partition of 90cd123 (a diode beside every memory input and every gate that a memory drives) at THREADS=8, whose stages up to the clock trees are those of a build of 71eee6f from an empty build folder, unchanged by the commit; T33 is the top of 90cd123 on P20's views at THREADS=8 from synthesis, stopped after its global route, whose setup and hold are the flow's report of that stage (``partition_antennas.rst``). T34a and T34b are the top of 91282f2 on P20's views at THREADS=8 from T33's global route through its detailed route, and then trials of the ECO stage in a copy at 6 threads: T34a the stage of 50b38cf as one pass of one, routed, after its antenna rounds; T34b the first pass of two of 3e9fe8a, routed; each row gives the stage's own report on its extracted wires (``closure_thirteenth.rst``). P21 and T35 are the two levels of the sixteenth ``make signoff``, from an empty build folder, with the clone moved from e9b2a26 to 50b38cf and 3e9fe8a during the top's build, before its ECO stage; P21's sign-off run failed only its record (14,059 excepted endpoints against P20's 14,058), and T35's second ECO pass stopped in its global route (GRT-0116), so its row gives its first pass's new route in the stage's own report. T32p is a trial of a two-site placement padding in every stage before the ECO stage, in a copy of T32's build folder at THREADS=4, stopped after its clock tree stage (``closure_twelfth.rst``). T12a to T12j are placement trials on P9's views with make's THREADS=8 and OpenROAD on 4 threads: T12a the RTL of c40f040, T12f the RTL change of f07f0df (placed at +0.341 ns, and its row gives global route), and the eight variants that were not kept are in ``closure_fourth.rst``. Cell area is in um2 and leaves out the macros. A commit with a + had
changes beside it that the next commit took in or that the run's record
names. P6's DRC count is the sign-off command's routing check (minimum area
and spacing), from an ECO stage that wrote its database after extraction.
T7a to T7f ran at THREADS=4 or 6 on P4's views, and their slack is the
flow's own report (ideal clocks until T7f's clock tree). P5a and P5b ran at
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
- ``closure.rst``: the first closure round, P6a to P8 and T7a to T8.
- ``closure_second.rst``: the second closure round, P9 and T9.
- ``closure_third.rst``: the third closure round, the top's trunk balance
  and repair on T9's routed wires, T10 and T11.
- ``closure_fourth.rst``: the fourth closure round, T11's second antenna
  round, T13, and the placement trials T12a to T12j.
- ``closure_fifth.rst``: the fifth closure round, T13's open nets, the
  wire estimates against the extracted wires, T14 and T15.
- ``closure_sixth.rst``: the sixth closure round, the ECO stage's moved
  cells, T16a to T16c, P11 and T17.
- ``closure_seventh.rst``: the seventh closure round, the second ECO
  pass step by step on T17, the pad taken out of a late launching group,
  T18, P12 and T19, the flag cones spread at placement (T20), the
  flat timing miss of T21 on the SerDes inputs, and its fix (T23).
- ``closure_eighth.rst``: the eighth closure round, the top's placement
  repair margin, the partition's environment, and T26.
- ``closure_ninth.rst``: the ninth closure round, the layout of the fault
  mends: P17's setup miss and the partition's second ECO pass (P18), and
  the top's placement with the bad-packet count (T27 to T28f).
- ``closure_tenth.rst``: the tenth closure round, the ECO stage's buffer
  chains, P19, the top's nine clock pads and T30's overflow.
- ``closure_eleventh.rst``: the eleventh closure round, the delay cells on
  the SerDes inputs and the test phase buffers' place, and T31.
- ``closure_twelfth.rst``: the twelfth closure round, the causes of T31's
  setup miss in the ECO stage (the clock derates, the clock nets' new
  route, the full strip), the fifteenth run's P19 and T32, and T32p.
- ``partition_antennas.rst``: the memory address nets over the kit's
  antenna limit in P19's GDS, the strict antenna check, the diodes at the
  hardened blocks' pins, P20 and T33.
- ``closure_thirteenth.rst``: the thirteenth closure round, the causes of
  the ECO stage's loss from estimate to route (the whole level routed
  again, the extraction in the routing session, the partition's missing
  estimates), the top's global route of the changed nets, T34, and the
  sixteenth run's P21 and T35.
- ``top_clock_tree.rst``: the top's clock trunk, measured on T6's placement.
- ``top_power_grid.rst``: the top's grid with its TopMetal1 trunks, measured
  on T6's routed database with the grid rebuilt.
- ``make_signoff.rst``: the runs of ``make signoff`` from a clean checkout.
- ``khojak_phy_signoff.txt``: the check lines of T24's release run from the main checkout (version 1.1) and of its shift-workload variant.
- ``khojak_lane_pair_signoff.txt``: the check lines of P20's sign-off run with ``--record``.
- ``khojak_phy_t31_signoff.txt``: the check lines of T31's sign-off run in the fourteenth ``make signoff``.
- ``strict_antennas.txt``: the output of ``make strict-antennas`` on the GDS of the partition of 71eee6f (P19's flow) and on P20's.

The pictures ``khojak_lane_pair_placed.png`` and ``khojak_phy_placed.png``
come from ``make image`` on P2 and T3, ``khojak_lane_pair_routed.png`` and
``khojak_phy_clock_tree.png`` from ``make image IMAGE_STAGE=6_final.odb`` on
P9 and ``IMAGE_STAGE=5_1_clock_tree.odb`` on T5 (the 302 um west strip, the
four partitions by their abstracts, and the TopMetal2 straps).
``khojak_phy_routed.png`` comes from ``make image LEVEL=khojak_phy
IMAGE_STAGE=6_final.odb`` on T31, and ``khojak_lane_pair_routed.png``
from ``make image IMAGE_STAGE=6_final.odb`` on P20.
