Closure, fifth round
====================

This round found why T13's second antenna round left two nets open and
changed the ECO stage for it, measured how far the flow's wire estimates
fall short of the extracted wires, and built the top from the RTL of
f07f0df through GDS for the first time (T14), in one ``make signoff``
from a clean checkout of commit e656476.

The open nets of T13
--------------------

On T13's final database ``net5554`` has 25 route guides that reach its
driver, its four antenna buffers and its diode, but its wire joins only
the driver (``fanout5554/X``, Metal1 at 228.48, 1762.32 um) to the diode
``ANTENNA_549`` (231.36, 1792.56 um), over Metal2 to Metal4; the four
buffers' inputs have no wire. ``net5659`` is the same. The second antenna
round had buffered the gates of both nets and, in the same round, given
three nets diodes by ``repair_antennas``, which routes globally on its own
and put a diode on ``net5554`` as well. The round's detailed route then
joined each driver to its diode alone and reported no violation. Why the
router took only the diode is not known; the database shows only the
result.

The ECO stage (commits 06be31e and e656476) now gives a round either
buffers or diodes: the nets that a round's diodes left violating get
buffers in the next round, and the others get diodes in the round after
that, up to six rounds. After the rounds and once ``5_4_eco.odb`` is
written, ``flow/common/opens.tcl`` lists every signal net with two pins or
more and no wire, then extracts the wires and reads the timer's list of
drivers that reach only some of their loads (``report_parasitic_annotation
-report_unannotated``), and the stage stops if any net is open. On T13's
final database the check gives::

    flow: open-net check of 30255 nets: 2 open
    flow:   open net net5554, partly extracted from fanout5554/X
    flow:   open net net5659, partly extracted from fanout5659/X

and on P9's, 0 of 22,858 nets open. ``make test-checks`` stops it on an
unrouted database (16,841 nets without a wire).

The first version of the check (06be31e) ran before the stage wrote its
database and, inside the stage, routed open nets once more. Both were
wrong. The extraction drops the router's patches from the session, and a
clean rebuild of the partition from 06be31e then failed sign-off on 7,453
Metal2, 1,576 Metal3 and 691 Metal4 minimum-area misses (routing and DRC),
where P9 had passed. The in-stage route of open nets was never seen to
work: tried on T13's final database read back from disk, the detailed
route stopped at once on the ports' off-grid jogs (``DRT-1010``, for
example ``ll_rx_data[370]`` from 0.48, 639.66 to 0.96, 639.24 um on
Metal3). Commit e656476 checks after the write and stops the stage on an
open net.

Estimates against extracted wires
---------------------------------

Every stage before the ECO stage times its nets on estimates from the
kit's wire RC, and every routed top so far lost 1 to 1.8 ns from global
route to its extracted wires. ``make rc-calibration`` (commit 5a0b39c)
times a routed stage on its extracted wires, with the capacitance scaled
as sign-off scales it at the slow corner, and then on placement estimates
with the kit's capacitance of every layer scaled by each of a list of
factors. On T13's final database:

=========================  ============  ============
parasitics                 worst (ns)    total (ns)
=========================  ============  ============
extracted                  -1.164        -12.855
placement, x 1.0           +0.215        0
placement, x 1.12          -0.078        -0.127
placement, x 1.3           -0.512        -2.619
placement, x 1.5           -0.991        -11.474
placement, x 1.7           -1.466        -43.039
=========================  ============  ============

Scaling the resistance by 1.3 as well moved the worst slack by 0.03 ns
only. So the kit's capacitance underestimates this level's routed wires by
about half. T13's ECO repair, which estimated its new and changed nets at
the kit's values, reached +0.125 ns and lost all of it to the new route.
The top's ECO preparation now estimates those nets at 1.5 times the kit's
capacitance, and repairs hold to 0.1 ns rather than 0.05 ns, since T13's
hold went from +0.051 to -0.014 ns in the new route. The stages before the
ECO stage still use the kit's values.

T14: make signoff from a clean checkout
---------------------------------------

T14 is the top of ``make signoff`` from a clean checkout of e656476 at
THREADS=8, which ran in 2 h 41 min (9,689 s): the RTL of f07f0df, on the
partition that the same run rebuilt. The partition reproduced P9 figure
for figure (SIGNOFF PASS with 29 checks, setup +0.195 ns, hold +0.032 ns,
444,750 um2 of cells), and its shift-workload IR drop, targets, scan shift
and clock report passed. The top's stages took 10 min to global route,
whose figures equal T12f's (+0.107 ns after repair, hold +0.044 ns, 29,666
cells), 36 min in detailed route and 53 min in the ECO stage.

On the extracted wires of the detailed route the top read -0.357 ns and
-1.294 ns in all (T9: -1.456 and -28.7). The ECO stage's repair, with the
estimates at 1.5 times the kit's capacitance, reached setup +0.050 ns
(RSZ-0062 on one endpoint short of the 0.1 ns margin) and hold +0.089 ns
with 1,420 cells; the new route read setup -0.026 ns at slow and hold
-0.009 ns at fast. Three antenna rounds followed: diodes for 137 nets,
buffers at the gates of five (10 pins), and diodes for 6, with no cell
moved, and the open-net check found 0 of 30,515 nets open.

``make signoff`` then failed two of its 14 steps:

==========================  ==========================  ==========================
check                       T13                         T14
==========================  ==========================  ==========================
setup, func, slow           -1.164 ns, 31 endpoints     -0.038 ns, 3 endpoints
hold, fast, every mode      -0.014 ns, 4 endpoints      -0.010 ns, 3 endpoints
slew                        clean                       4 pins over, 0.942 ns
routing, LVS, parasitics    2 nets open                 clean
IR drop, functional         0.95% VDD, 0.83% VSS        0.94% VDD, 0.82% VSS
IR drop, shift workload     0.88% VDD, 0.77% VSS        0.88% VDD, 0.77% VSS
DRC, antennas, port skew    pass                        pass
==========================  ==========================  ==========================

The setup miss is the packer's again (``word_pad[1]`` to
``send_kind[17]``), now with 6.05 ns of data: the launch clock comes at
3.421 ns through the gated trunk and the capture clock at 2.927 ns, so
0.49 ns of the period goes to skew between the trunks. The hold miss is a
scan path at the fast corner, ``send_row_source[15]`` of the lane 0 slice
into ``word_end[1]``'s ``SCD``, launched at 1.250 ns from the free trunk
and captured at 1.531 ns through the gated one. The slew miss is
``_22974_/Y`` into ``u_rx_destriper.pair_pad_q[3]_reg/D`` (0.942 ns against
0.8 ns, in every mode at slow). The routing, LVS and parasitics checks
fail only on signoff/pending's rows for T13's open nets, which have
nothing left to list, and the record check on runs/signoff.csv, which
held T13's figures. ``make report-clocks`` gives core_clk 3,974 sinks at
3.008 to 3.448 ns (0.439 ns of spread), ``make scan-shift`` passes all 40
chains, and ``make flat-timing`` with the rebuilt partition fails on the
top's own misses only (setup -0.038 ns, hold -0.010 ns at fast in every
mode), with scan_en settling in 5.52 ns at slow and 2.13 ns at fast
against 50 ns.

T15: a second ECO pass
----------------------

T14's ECO stage lost its repair's margins to the new route: setup +0.050
to -0.026 ns and hold +0.089 to -0.009 ns before the antenna rounds, and
-0.038 and -0.010 ns at sign-off. Commit 3ae2599 runs the top's ECO stage
in two passes. The first is T14's up to its new route, and writes
``5_4_eco_routed.odb``; the second (``eco2``) repairs that route's
extracted wires in the same way, without balancing the trunks again,
legalizes, routes the whole level again, and then runs the antenna rounds,
fill and the open-net check. The partition keeps one pass.

T15 is that second pass on T14's first pass, at THREADS=8 in T14's build
folder: the first pass's database came from the first run of the ECO stage
of 06be31e, which was stopped in its first antenna round when the fault of
the open-net check was found, and whose steps up to that database are the
same as e656476's and 3ae2599's first pass (its log matches T14's line for
line there). The stamps of that stage were rewritten without running it
again, so T15 has not been built from a clean checkout.

The second pass took 44 min. On the first pass's route it read setup
-0.026 ns and hold -0.009 ns; repair_design buffered 137 nets with slew or
capacitance over half the limit (159 buffers, 72 resized cells), setup
repair reached +0.120 ns and hold +0.090 ns on the estimates (248 cells in
all). The new route was followed by three antenna rounds (diodes for 147
nets, buffers at 4 gates of ``u_rx_destriper.ahead_bytes[170]`` and
``net10430``, diodes for 4 nets) and the open-net check passed (0 of
30,757 nets). On its own extraction the level read setup positive and hold
+0.047 ns.

The whole sign-off run on T15 (``signoff run signoff/khojak_phy.toml -j 8
--record``, 16 minutes, after the partition's own run in the same build
folder, which gave SIGNOFF PASS) gives SIGNOFF OPEN with 28 checks passed;
its check lines are in ``khojak_phy_signoff.txt``:

==========================  ==========================  ==========================
check                       T14                         T15
==========================  ==========================  ==========================
setup, every mode           -0.038 ns, 3 endpoints      +0.042 ns
hold, every mode            -0.010 ns, 3 endpoints      +0.047 ns
slew                        4 pins over, 0.942 ns       2 pins over, 1.017 ns
routing, LVS, parasitics    pass                        pass
IR drop, functional         0.94% VDD, 0.82% VSS        0.94% VDD, 0.82% VSS
IR drop, shift workload     0.88% VDD, 0.77% VSS        0.88% VDD, 0.77% VSS
DRC, antennas, port skew    pass                        pass
cell area (with fill)       682,030 um2                 686,630 um2
==========================  ==========================  ==========================

The open items are the slew check and the receive latency goal, which
the sign-off bench cannot measure (signoff/pending). The 2 pins are one
net of the destriper's ``pair_pad[3]``: the second pass upsized the nor4
``_22974_`` (nor4_1 to nor4_2), and its legalization, with every other
cell locked, moved it from (316.8, 2460.8) to (312.5, 2574.2) um, 113 um
north, so that the nand4_1 ``_22973_`` at (285.1, 2445.7) um now drives
130 um of wire (55 fF) to it, 1.017 ns against 0.8 ns. Nothing repaired
the net after the move, since the repair ran before the legalization. T14's
slew miss was the same cone one gate later (``_22974_/Y`` into
``pair_pad_q[3]``), which the second pass buffered.

The own scripts on T15: ``make scan-shift`` shifts all 40 chains,
``make report-clocks`` gives core_clk 3,974 sinks at 3.045 to 3.532 ns
(0.487 ns of spread), ``make check-targets`` meets every floorplan and scan
target, and ``make flat-timing`` with P9 passes in every mode at both
corners (setup +0.042 ns, hold +0.032 ns at fast, scan_en settling in 5.53
ns at slow and 2.13 ns at fast against 50 ns). The first sign-off run on
T15, started before the partition's sign-off run in that folder, stopped
LVS with an error for want of the partition's report and counted the
partitions without their power (52.78 mW in the shift workload against
472.85 mW); it was stopped and its figures are not used. The routed
picture ``khojak_phy_routed.png`` is T15's, and ``make phase-map`` wrote
the integration notes' phase map from P9, T15 and T15's flat timing.

Not run
-------

``make signoff`` from a clean checkout with the two-pass ECO stage, and so
``signoff run --release``. The ECO stage does not yet repair the nets of
the cells that its legalization moves; the next change is a repair of
those nets after the legalization, with the new buffers legalized in turn.
The stages before the ECO stage still estimate wires at the kit's values.
