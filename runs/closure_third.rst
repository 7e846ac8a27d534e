Closure, third round
====================

This round measured the top's clock trunk on T9's routed and extracted
wires, found why its ECO stage's repair could not rebuffer, and ran the ECO
stage again on T9's detailed route with both fixed (T10, flow of commit
25e0eb6, and T11, flow of commit b28f2e8, both at THREADS=8). Every stage
before the ECO stage is T9's, since their inputs did not change.

Trunk balance on the routed wires
---------------------------------

The tree stage balances the tap groups on placement estimates. A session
on T9's ``5_3_detail_route.odb``, with the wires extracted and scaled as in
sign-off, gave each group's mean arrival at the slow corner:

=========================  ======  ===============  ================
groups                     count   mean (ns)        note
=========================  ======  ===============  ================
free trunk, core           32      2.863 to 3.153   northern groups last
gated trunk, input         23      2.924 to 3.362   behind the striper's input gate
free trunk, output         28      3.152 to 3.445   aimed 0.25 ns after the rest
partitions' clock pins     4       1.329            1.646 needed
=========================  ======  ===============  ================

The partitions' pins must lead the top's registers by the 1.743 ns of
insertion delay in P9's slow view, so they were 0.317 ns early on the
routed wires, where the tree stage had measured them 0.026 ns late. On
the worst path the gated trunk's three repeaters northward drove 0.125,
0.136 and 0.077 pF, where the free trunk's drove 0.068, 0.079 and 0.078 pF
on the same 775 um run north of the middle. The gated trunk's ten stages
took 1.758 ns as the launch clock against 1.316 ns for the free trunk's
ten as the capture clock. Both trunks ran about 0.25 ns later in the north
than in the south.

The ECO stage now balances the groups again before its repair, on the
extracted wires (``flow/khojak_phy/clock_rebalance.tcl``): each group more
than 0.05 ns early gets a pad buffer in front of its tap buffer, a round at
a time, and the partitions' trunk is then padded to the partitions' target.
On T10 five rounds and three partition pads put in 284 buffers:

::

    rebalance: extracted: 83 groups at 2.863 to 3.445 ns, registers 3.045 on average (0 outside a group), port groups -0.121 to +0.399 from the mean, partition pins 1.329
    rebalance: round 5 padded 24 groups: 83 groups at 3.312 to 3.654 ns, registers 3.389 on average (0 outside a group), port groups -0.074 to +0.265 from the mean, partition pins 1.329
    rebalance: balanced with 284 pad buffers: 83 groups at 3.302 to 3.645 ns, registers 3.379 on average (0 outside a group), port groups -0.074 to +0.265 from the mean, partition pins 1.592

On T9's database this alone took setup from -1.456 ns to -1.254 ns, and
TNS from -28.7 ns to -17.0 ns. The rest of the worst path is logic: about
7.3 ns from ``word_pad[0]`` through some 20 stages to ``send_kind[15]``.

Repair without estimates
------------------------

T9's setup repair resized 49 cells, swapped pins on 38 and inserted no
buffer. Its log shows why:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [WARNING RSZ-0075] makeBufferedNet failed for driver _15456_/Y

With only the extracted wires read, the repair has no estimate for a net it
creates or changes, so every rebuffering failed. The top's ECO preparation
(``flow/khojak_phy/eco_prepare.tcl``) now makes placement the estimate for
changed nets, while every net left alone keeps its extracted wires.

=============================  ==============  ==============  ==============
ECO stage, slow corner         T9              T9's database,  T10
                                               estimates only
=============================  ==============  ==============  ==============
before repair                  -1.456          -1.456          -1.456
after trunk balance            n/a             n/a             -1.254
after repair_design            -1.489          -0.788          -0.525
after setup repair             -0.611          +0.101          +0.093
buffers in setup repair        0               17              7
=============================  ==============  ==============  ==============

The middle column is a trial session on T9's database without the
balance. The slack after repair is read before the level is routed again,
on extracted wires for unchanged nets and placement estimates for the rest.
The partition keeps its ECO stage as in P9, which closed without either
change.

T10's ECO stage
---------------

T10 ran the ECO stage with both changes on T9's detailed route. The repair
added 868 cells (the 284 pads, 559 buffers from ``repair_design``, 7 from
setup repair and 18 hold buffers) and the level was routed again:

=========================================  ==============  ==============
step                                       result          time
=========================================  ==============  ==============
setup repair, before rerouting             +0.093 ns       about 5 min
hold repair, before rerouting              +0.051 ns
detailed route of the whole level          0 violations    2 h 02 min
antenna round 1                            147 nets        27 min
antenna round 2                            13 nets         stopped
=========================================  ==============  ==============

The routing took more than three times T9's first detailed route of the
same level (37 min before its antenna rounds). Its last iterations ran on
one thread for 5 to 12 minutes each, with 54, 22, 9 and 4 violations left,
which points at a small crowded area. The pads stand beside the tap
buffers in the trunk's column, between the TopMetal1 straps' via stacks,
and are the likely cause; this was not confirmed from the router's
markers, which the stage keeps only for the last route.

In the second antenna round six nets had violated in two rounds and got
buffers at their gates. Legalizing those buffers moved their neighbours by
903.8 um in all, and the nets of the moved cells kept their wires on the
old pin places. The router then stopped:

::

    Error: _09879_ 1 pin not visited #guides = 8
    Error: checkConnectivity break, net _04688_
    Error: checkConnectivity break, net ll_tx_data[122]

and the stage ended with a crash (exit 139), so T10 has no database after
its ECO stage, no GDS and no sign-off run. ``_04688_`` is a net of the
``nor4_2`` beside ``_22882_``, one of the buffered gates. The stage now
unroutes every net on a cell that a round's legalization moved, so that
the router joins it again from its global route.

A session on T9's detailed route checked the change: it buffered the
gates of three of the six nets (``ll_tx_data[336]``, ``ll_tx_data[122]``
and ``rx_data\[472\]``, four pins), which moved 36 cells, unrouted the 52
nets on them, and routed the level in 2 minutes to no violation. One net
(``net6000``, rerouted because a neighbour moved) then broke the antenna
rule, which a later round would repair.

T11: pads at the leaves
-----------------------

T11 ran the ECO stage of commit b28f2e8 on T9's detailed route. Its pads
stand in front of each group buffer's sinks, the roots of the group's
leaves among its registers, rather than beside the group buffer in the
trunk's column:

=========================================  ==============  ==============
figure                                     T10             T11
=========================================  ==============  ==============
pads                                       284             279
setup before repair                        -1.254          -1.188
setup after repair, before rerouting       +0.093          +0.125
hold after repair, before rerouting        +0.051          +0.051
cells added by the stage                   868             860
detailed route of the whole level          2 h 02 min      1 h 20 min
antenna round 1                            147 nets        155 nets
=========================================  ==============  ==============

The setup figures before repair are sessions on T9's database with the
balance alone. T11's route went through about the same number of
violations in each of its first iterations, and its last ones took 1 to 7
minutes each where T10's took 5 to 12. T10 shared the machine with
another run for its first iterations. When this record was written T11
was in its first antenna round, whose legalization moved no cell.

Not run
-------

Neither T10 nor T11 has an ECO database, so nothing after the ECO stage
ran on them: no GDS, sign-off run, shift-workload IR drop, flat timing,
scan shift, clock report, picture or hand-off views of the top. The
routed slack after the balance and repair is not known, since the figures
above are read before the level was routed again. The next run of the ECO
stage on T9's detailed route takes about two hours at THREADS=8 on this
machine, going by T11.
