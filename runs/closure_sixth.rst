Closure, sixth round
====================

This round found why a cell that the ECO stage's legalization moves keeps
the timing of its old place, changed the stage to repair those nets, and
built both levels again in one ``make signoff`` from a clean checkout.

Moved cells keep their old wires in the timer
---------------------------------------------

T15's two slew pins sit on net ``_04669_``: the nand4_1 ``_22973_`` drives
the nor4 ``_22974_``, which the second ECO pass upsized and whose
legalization, with every unchanged cell locked, moved 113 um north. The
stage's repair had run before the legalization, so nothing judged the
longer net. Probes on T15's final database (OpenROAD on 4 threads, the
extracted wires read and the estimates set to placement as the top's ECO
preparation sets them):

- Moving ``_22974_`` back by 113.4 um, next to its driver, left the net at
  0.050 pF of wire and 1.017 ns of slew, and ``repair_design`` then
  buffered the net for the length of its extracted wire, which the move had
  shortened (``wire11376``). With ``global_route`` run first, as in the
  stage, a load moved 250 um kept its 0.019 pF, and the repair left it.
- Swapping the cell's master and back (``replace_cell``) changed nothing.
- ``est::estimate_parasitic_net`` on the moved cell's nets, after a
  ``repair_design`` of the same session, gave the net 0.056 pF from the
  new place, and the next ``repair_design`` resized its driver. Called
  before any repair of the session, it crashed
  (``computeAverageCutResistance``).

So a legalization move is never seen by the estimator: the nets of every
cell that the stage's legalization moves are timed at the old place until
the level is routed again.

First change: three rounds in both passes (b4e1481, T16a)
---------------------------------------------------------

The stage recorded where the repair put each new and resized cell and,
after the legalization, estimated again the nets of each cell moved over
10 um, repaired slew and legalized the new cells again, up to three
rounds. On the partition one round found 15 moved cells and changed
nothing, and the database came out byte for byte as P9's. On the top
(T16a, in a copy of T15's build folder, THREADS=8) the first pass moved
1,277 cells over 10 um; the three rounds added 80, 37 and 30 buffers, and
the first pass's new route read setup -0.256 ns and hold -0.047 ns where
T14's read -0.038 ns: the worst path ran through five ``wire`` buffers in
series behind an a221oi_1 at 0.662 ns of slew. In the second pass rounds 2
and 3 each found 25 slew violations and buffered 25 nets again, since the
legalization moved the new buffers far once more (up to 136 um), and the
pass's global route ended congested (GRT-0116) around y = 2,600 um, west
of the destriper.

Second change: one round, last pass only (d951798)
--------------------------------------------------

The stage now repairs the moved cells' nets once, in the last pass only;
a first pass of two leaves it to the second, which repairs on the first's
extracted route. The first pass is then the same as before, and so is the
partition's database (checked byte for byte on a rerun of its ECO stage).
A window that freed the unchanged cells within 10 um of the changed ones
for the legalizer (T16c, 4 threads) made it worse: 1,003 cells moved over
10 um instead of 235, and it was stopped; the option stays in the stage,
unset.

T16b: the second pass of d951798 on T14's first pass
-----------------------------------------------------

T16b ran the second pass of d951798 at THREADS=8 on T14's first pass
(``5_4_eco_routed.odb`` of the clean run of e656476, the input of T15's
second pass), in a copy of T15's build folder whose earlier stamps were
rewritten to the commit (their stages' inputs differ from e656476's in
the ECO stage only). The legalization moved 235 cells over 10 um; their
499 nets, estimated again, gave 15 resized cells and 42 buffers in 38
nets; the second legalization moved 50 of its 57 cells over 10 um. The
stage took 2,962 s. Its sign-off run (SIGNOFF FAIL, 27 passed):

- slew: T15's net is gone; 2 pins over, ``_22969_/Y`` and ``wire11341/A``
  at 0.807 ns against 0.8 ns. ``_22969_`` is another nand4_1 of the same
  flag logic at (319.7, 2460.8) um, and ``wire11341``, the buffer that the
  repair put on its net, sits at (319.7, 2581.7) um: the legalization moved
  it about 110 um north, as it moved T15's nor4.
- setup -0.019 ns on one endpoint, ``word_pad[1]`` to ``send_kind[16]`` in
  the striper, launched at 3.390 ns through the gated trunk and captured
  at 2.933 ns; T14 read -0.038 ns and T15 +0.042 ns on the same path, each
  repaired to 0.1 ns before the level was routed again.
- hold +0.074 ns; DRC, LVS, routing, antennas, parasitics and IR pass.

The west strip is full where these cells sit. On T16b's database the
standard cells (fill left out) cover 85 to 100% of each 20 by 20 um bin
from x = 200 to 320 um and y = 2,400 to 2,640 um, beside the partition
``u_lane_pair_1`` whose receive flags the nand4 cells combine; every new
or larger cell there goes to the nearest gap, about 110 um north. The ECO
stage can estimate the moved nets again but cannot make room; that needs
placement to leave space in the strip beside the partitions' flag pins
(a density bound or padding for that logic), which no run has tried.

Third change: 0.2 ns of setup in the second pass (1739c31)
----------------------------------------------------------

T15 and T16b repaired the second pass to 0.1 ns of setup and read +0.042
and -0.019 ns on the same path after the new route, so the top's
preparation asked for 0.2 ns in the second pass. The repair then reached
+0.221 ns on its estimates (T16b: +0.120 ns), and the new route of T17
read -0.038 ns on the same path: the route took 0.26 ns from it, against
0.14 ns in T16b. A larger margin did not buy slack on this path; the loss
to the new route varies more than the margin. The path is 27 cells long
with two long wires across the strip, and it starts on the gated trunk
0.45 ns after its capture clock, so its fix is the trunks' balance or the
logic, not the ECO stage's margin.

P11 and T17: make signoff from a clean clone
--------------------------------------------

``make signoff`` ran in a fresh clone of b4e1481 with an empty build
folder (``make_signoff.rst``). The clone was moved to d951798 while the
top was being built, before its ECO stage began, and to 1739c31 during
the ECO stage's first pass, before its second began; make reran the
partition's ECO stage for the changed script when the top's GDS stage
asked for the partition's GDS. So each stage ran the code that 1739c31
gives it, and the results are those of that commit:

- the partition's ECO stage ran at b4e1481 and again at 1739c31, and both
  databases equal P9's byte for byte, as does a rerun at d951798 on 4
  threads in a scratch folder; P11 is SIGNOFF PASS with P9's figures;
- the top's stages up to the detailed route equal T14's byte for byte
  (from the synthesized netlist to ``5_3_detail_route.odb``), its first
  ECO pass ran the code of d951798, whose first pass is that of 1739c31,
  and equals T14's first pass byte for byte; its second pass ran at
  1739c31.

T17's second pass moved 242 cells over 10 um at its legalization, and
their 516 nets, estimated again, gave 15 resized cells and 43 buffers; the
second legalization moved 51 of its 58 cells over 10 um. Sign-off on T17
(SIGNOFF FAIL, 26 passed):

- slew: no pin over the limit in any mode. The three pending rows of
  T15's slew pins failed as stale and are removed.
- setup: -0.038 ns on one endpoint, ``word_pad[1]`` to ``send_kind[16]``,
  launched at 3.385 ns and captured at 2.938 ns (above).
- hold +0.027 ns; DRC, LVS, routing, antennas and parasitics pass; IR
  drop 0.94% VDD and 0.82% VSS functional, 0.88% and 0.77% in the shift
  workload, as T15.
- record: ``excepted_endpoints`` 4,880 against T15's 4,876; the record
  is written again from T17.

With the setup miss listed and the record written, a whole run from the
main checkout with the locked limits gave SIGNOFF OPEN with 29 checks
passed, the lock check among them (``khojak_phy_signoff.txt``).

Where this leaves the top
-------------------------

T17 is the first top whose sign-off shows no slew miss, and its one miss
is the path that T14, T15 and T16b also ended on, within 0.04 ns either
side of zero. Two causes stay open, both in the placement and the clock
tree rather than the ECO stage:

- The strip beside each partition's receive flags is full: the global
  placement stage puts every flag register and its whole input cone at
  one point by the partition's pins (``place_flag_registers``), and the
  bins around them are 50 to 100% full at placement and 85 to 100% after
  the ECO stage (T16b, above). A bound on the density there, or spreading
  the cones over an area set by their size, would leave the ECO stage room
  near the flags.
- ``word_pad[1]`` is clocked from the gated trunk, 0.45 ns after the free
  trunk that clocks ``send_kind``. The trunk rebalance of the first ECO
  pass does not reach this pair.

Neither has been tried, and no run has been built after this round.
