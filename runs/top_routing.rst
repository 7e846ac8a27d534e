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

T5_TEXT
