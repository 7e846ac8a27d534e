Closure, twelfth round
======================

This round looks for the causes of T31's setup miss in the top's ECO
stage: the capture clock that arrives early, the slew-repair buffers off
the line between the cells that they join, and the loss of about 0.5 ns
from the repair's estimate to the new route. It changes the ECO stage
(c042af8) and starts the fifteenth ``make signoff`` from an empty build
folder, whose top (T32) had not finished when this record was written.

The fifteenth make signoff
--------------------------

``make signoff`` ran at THREADS=8 in a fresh clone of 67978ef with an empty
build folder. The partition took 5,056 s to GDS and its sign-off run gave
SIGNOFF PASS with 29 checks, the record included, at P19's figures (setup
+0.27627 ns, hold +0.026829 ns, 32,731 timed endpoints, 14,059 excepted);
its shift-workload IR drop, targets, scan shift and clock report passed.
So P19 is now built from an empty build folder.

The clone was moved to c042af8 during the top's detailed route, before the
top's ECO stage. The partition's ECO stage of c042af8 had first been run
in a copy of that build folder (both passes, THREADS=8): it wrote
``5_4_eco_routed.odb`` and ``5_4_eco.odb`` equal to P19's byte for byte.
The clone's partition stamps of the two passes were set to those of the
copy, so the partition was not built again. The top's stages up to the
detailed route are c7be134's and gave T31's figures: placed +0.143 ns,
clock trees +0.214 ns (hold +0.050 ns), global route -0.004 ns.

The capture clock
-----------------

The capture clock is not early. The top's constraints derate every clock
and data delay by 5% (0.95 early, 1.05 late), as the specification's 5% OCV
asks, and a setup check takes the capture clock early and the launch clock
late, giving back only the common part of the two clock paths (clock
reconvergence pessimism). The tap groups' ranges that the ECO stage
reports (``rebalance:`` lines) and the probe below read the arrivals
without the derates. On T32's first pass, routed and extracted (slow
corner), the path report and a probe with one corner loaded give:

==========================================  ===========  ===========
clock pin                                   path report  probe
==========================================  ===========  ===========
``word_pad[2]_reg/CLK`` (launch, late)      3.592 ns     3.421 ns
``carry_kind[12]_reg/CLK`` (capture, early) 3.237 ns     3.408 ns
==========================================  ===========  ===========

3.421 x 1.05 = 3.592 and 3.408 x 0.95 = 3.238, and the path gets 0.126 ns
back as common path. The capture register's group ``clock_trunk_19_core``
lies at 3.388 to 3.423 ns (139 registers) and its leaf
``clkbuf_5_8__f_clock_trunk_19_core_net`` at 3.409 ns, inside the range.
T31's figures read the same way: 3.643 / 1.05 = 3.470 ns at the launch and
3.305 / 0.95 = 3.479 ns at the capture, so the two registers' clocks
arrived within 9 ps of each other and the 0.338 ns between them in the
path report is the derate. Every path between two registers on different
tap groups pays it, about 0.1 times the part of the insertion delay that
the two clock paths don't share; the repairs time with the derates, so
they see it.

The ECO stage's new route gave every clock net a new global route through
c7be134. On P19's first pass that moved the partition's 3,484 register
clock arrivals at slow by 19 ps on average and up to 48 ps (probe on the
extracted wires of ``5_3_detail_route.odb`` and ``5_4_eco_routed.odb``).
c042af8 reads each clock net's guides before the stage's own global route
and, where the level's preparation asks for it (the top), gives every
clock net whose pins, cells and places are unchanged those guides again
before the detailed route. On P19's first pass the arrivals then moved by
11 ps on average and up to 45 ps. Keeping the clock nets' wires instead,
tried first on the same pass, stopped the router on 42 pins beside them
without an access point (DRT-1231). On the top, the first pass balances
its groups to 3.377 to 3.718 ns on the detailed route's wires (T32's log;
T31's stage was the same code and inputs up to there); after the
new route they lay at 3.389 to 3.827 ns in T31 and at 3.363 to 3.769 ns in
T32 (149 pads in both; 1,358 clock nets kept their guides, 183 had
changed).

The loss from estimate to route
-------------------------------

T32's first pass repaired setup to +0.075 ns on its estimates (the
extracted wires, and the changed nets estimated from placement at 1.5
times the kit's wire capacitance) and routed at -0.403 ns, T31's first
pass at -0.401 ns, on the same endpoint ``carry_kind[12]``. Its path ends
in ``_15211_`` (an a221oi_1 driving 25 fF at 0.564 ns of slew, 0.582 ns),
the pass's buffer ``wire9420`` and ``_15212_``. The clock guides did not
change this. Which of the path's nets lost the time between the estimate
and the route has not been traced, since the stage keeps no timing of its
repaired database before the route.

The buffers off the line
------------------------

The stage now lists the legalization's ten farthest moves. In T32's first
pass the legalization moved 1,336 of its 2,144 new and resized cells over
10 um, the farthest by 198.5 um, and slew-repair buffers by up to 175.7 um
(``wire9946`` from (45.4, 837.1) to (45.6, 661.5) um, ``wire9938`` from
(48.3, 836.9) to (219.4, 835.4) um). With the unchanged cells locked, a new
cell goes to the nearest free sites, and the strip has none near the
logic: on the detailed route, the standard-cell area in most 20 um
squares of the west strip between y = 680 and 940 um and between 2,260
and 2,460 um is 60% to over 100% of the square (a cell counted in the
square of its lower left corner; the fill cells left out), and the free
sites lie in pockets such as y = 560 to 660 um. The four buffers between
``_15211_`` and ``_15212_`` in T31 fit this. On T32's first pass the
same path runs, in x, from ``_14782_`` at 78.7 um through the new
buffers ``wire9438`` (105.1), ``load_slew9014`` (54.2) and ``wire9013``
(131.0) to ``_15211_`` (96.0), then through ``wire9420`` (21.1) to
``_15212_`` (24.5), all between y = 2,230 and 2,298 um: each buffer stands
25 to 80 um off the line between the cells that it joins (places read from
``5_4_eco_routed.odb``).

A trial (T32p, not adopted) reserved room at placement: a padding of two
sites on the right of every cell in every stage before the ECO stage, in a
copy of the fifteenth run's top at THREADS=4. It placed at +0.006 ns
(against +0.143 ns) and its clock tree stage read -3.280 ns, the
legalization having spread the striper's cones (``_15985_``, an a221oi_1,
drove 53 fF at 1.1 ns of slew). It was stopped there. The die is at
7,319,400 um2 against the limit of 7,330,000 um2, so the strip can't be
made wider. What this round has not done is find room for the ECO's cells
in the strip, or keep the repair from buffers that the legalization moves
far; both stay open.

The placement repair
--------------------

The detailed placement stage's setup repair, at its margin of 0.45 ns,
reports 3,989 violating endpoints, while the timer in a session on the
same database finds one endpoint under 0.45 ns (``send_kind[19]``, at
+0.143 ns) and no recovery or partition input pin under it. With a margin of
0 the repair still reports 3,986. It makes two pin swaps and inserts two
buffers, and no move on the worst path. Why the repair counts those
endpoints has not been found.

T32: where the fifteenth run stood
----------------------------------

T32 is the top of the fifteenth run: c7be134's stages to the detailed
route (T31's figures), then c042af8's ECO stage. Its detailed route took
8,195 s, beside the copies above, and its first ECO pass 4,149 s:

=====================================  ==========  ==========  ==========
stage                                  setup (ns)  hold (ns)   cells
=====================================  ==========  ==========  ==========
ECO pass 1, repaired (estimate)        +0.075
ECO pass 1, routed                     -0.403      +0.049      31,243
ECO pass 2, repaired (estimate)        +0.230      +0.100
ECO pass 2, routed, before antennas    -0.412
=====================================  ==========  ==========  ==========

The second pass kept the launching group's pad, as T31's did::

  rebalance: clock_gated_trunk_1_17_input, 19 registers: pad clock_pad_68
    0.101 ns, setup into them 1.965 ns, hold out of them 0.131 ns
  rebalance: took 0 pads out of 1 launching groups

The second pass repaired setup to +0.230 ns on its estimates. Its
legalization moved 164 of 253 cells over 10 um, among them resized port
registers (``ll_rx_data[43]_reg`` by 189.0 um) and hold buffers (up to
236.0 um); the 381 nets of those cells, estimated again, took 6 more
buffers. Its new route (``5_4_eco2_routed.odb``, before the antenna
rounds, extracted, one corner loaded) reads -0.412 ns at slow on the same
endpoint, the only one below zero. That pass put three more slew-repair
buffers (``wire10945``, ``wire10770``, ``wire10769``) between ``_15211_``
and ``wire9420``, so the hop from ``_15211_`` to ``_15212_`` now runs
through four buffers (1.068 ns from ``_15211_/Y`` to ``_15212_/Y``), as in
T31. So c042af8's clock guides do not mend the miss: T32 routes its second
pass 0.64 ns below that pass's estimate. The antenna rounds of the second
pass were running when this record was written, so T32 has no final
database or sign-off run.
