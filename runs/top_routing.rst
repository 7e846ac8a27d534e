Top routing
===========

Runs T4 and T5 took ``khojak_phy`` from placement through clock trees and
routing on the routed partition's views, at THREADS=8.

Strip width
-----------

T4 placed the top's logic in a west strip 205 um wide, sized at 53% of its
synthesized area. After the clock trees its setup missed by only 0.076 ns, but
global routing could not remove overflow. With the flow's reserves (65% of
Metal2, 50% of Metal3) it was still iterating after 28 rounds, and with light
reserves (15% and 5%) it ended at 2,439 overflowing gcells:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          300817        134955           44.86%             0 /  3 / 1038
    Metal3          372864        131839           35.36%             2 /  1 / 686
    Metal4          342832        133478           38.93%             0 /  4 / 576
    Metal5          411520         32674            7.94%             2 /  1 / 139

The congestion map put the overflow at x = 200 to 600 um and y = 2,000 to
2,600 um, inside the outline of ``u_lane_pair_1``, where the top has no
tracks ("capacity:0 usage:1"). A net listed there, ``net2536``, joins two
buffers at x = 142 um, 967 um apart in y: the strip's vertical buses had run
out of Metal2 and Metal4 and were pushed sideways over the partition. The
link-layer rows reach every lane, so each row's bytes run the height of the
strip.

The strip is now sized at 36% (302 um), and the top reserves 30% of Metal2
and Metal3 and 10% above. T5's global routing ended without overflow after
ten rounds.

T5
--

T5 ran its stages through the clock trees with the files of commit ad18a53.
Its global routing was started again with commit 1220897's single antenna
round in a checkout of its own, on the same clock-tree database, since the
earlier stages do not read that setting. It kept setup at -0.208 ns and hold at +0.048 ns after the
clock trees. Before repair at global routing its worst paths were
-0.973 ns of setup in the destriper's look-ahead and -0.128 ns of hold from
the partitions' status outputs into the top's registers:

::

   1.002    1.002   clock network delay (propagated)
   0.000    1.002 ^ u_lane_pair_1/core_clk (khojak_lane_pair)
   0.849    1.851 v u_lane_pair_1/sts_fill_0[7] (khojak_lane_pair)
   0.026    1.877 v u_registers.fill[23]_reg/D (sg13g2_sdfrbpq_1)
   ...
   2.071    2.071   clock network delay (propagated)
           -0.128   slack (VIOLATED)

The top's tree reaches its own registers about 1 ns after the partitions'
clock pins, and the partitions' views add their own insertion delay inside
the clock-to-output arcs, so the top's registers see the partitions' outputs
early. Repair at global routing adds hold buffers there.

Antenna repair then took over 40 minutes a round on the strip's crowded
buses (348 violations after the first round, 268 after the second, 416
diodes), so the top now repairs once at global routing and again after
detailed routing. A stack sample of the repair showed the time in the global router's
rerouting of the nets that the diodes touched
(``GlobalRouter::repairAntennas``, ``updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``), so even one round costs most of that time.
Detailed routing, the GDS and the top's sign-off run had not finished when
this record was written, and are the next step. The violations sit on the
strip's long vertical nets, so buffering them at a bounded wire length
before global routing would cut both the antenna ratios and the reroute.
