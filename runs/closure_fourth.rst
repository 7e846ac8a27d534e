Closure, fourth round
=====================

This round ran T11's ECO stage on T9's detailed route again, found why
its second antenna round stopped the router, and ran the stage with the
fix (T13, flow of commit ffadd3d). It also shortened the two logic cones
that kept the top's placement short of the +0.35 ns that routing asks for
(T12a to T12j).

T11 and T13: the ECO stage
--------------------------

T11's ECO stage (flow of commit b28f2e8) ran again on T9's detailed route,
since the build folder's stamps restarted it from there. Its repair gave
the same figures as in the third round (setup +0.125 ns, hold +0.051 ns
before rerouting, 860 cells), and then:

==================================  ===================  ==============
step                                result               time
==================================  ===================  ==============
detailed route of the whole level   0 violations         1 h 17 min
antenna round 1                     155 nets, 213 diodes 48 min
antenna round 2                     5 nets               stopped
==================================  ===================  ==============

In the second round two nets (``net5554`` and ``net5659``) had broken the
rule in both rounds, so their gates got buffers of their own (8 pins), and
three nets got diodes. Legalizing the buffers moved 10 cells, and the
stage unrouted their 25 nets. Three iterations into the round's route the
router stopped:

::

    Error: _01863_ 1 pin not visited #guides = 2
    Error: checkConnectivity break, net _01863_
    INSTTERM: (INST/CELL/TERM/NET) _19355_ sg13g2_mux4_1 X _01863_
    [ERROR DRT-0206] checkConnectivity error.

On T9's database ``_19355_`` stands 12 um west of ``_20206_``, the mux4
whose ``S1`` pin on ``net5554`` got a buffer, so it was most likely among
the moved cells. Its wire was unrouted with the rest, but its two route
guides kept the old place, and the router could not reach the moved pin.
That could not be confirmed from the database, since the stage saves it
only at its end, so T11 has no database after its ECO stage. The log also shows that
``repair_antennas`` legalizes its diodes itself (``DPL-0005`` with 45 cells
in round 1 and 1 in round 2) before the stage recorded the places.

Commit ffadd3d locks every placed cell around each round's legalization,
so that only the round's buffers and diodes move, and writes
``5_4_eco_routed.odb`` after the reroute, so that a failure in a round no
longer loses the route. The partition's ECO stage never enters the
rounds, so P9 is unchanged.

T13 runs the ECO stage of ffadd3d on T9's detailed route at THREADS=8.
When this record was written it was rerouting the level, so it has no
routed figure yet.

Shorter cones at placement
--------------------------

At placement (T9, ideal clocks, slow corner) the top's worst paths ran
from the destriper's look-ahead register into the output byte muxes:

::

    u_rx_destriper.ahead_valid_reg/Q   0.340
    _13892_/Y (o21ai_1)                3.861   packet state through the rows
    fanout2226/X (buf_2)               6.414   row_shifted to 448 byte muxes
    ll_rx_data[424]_reg/D              6.855   slack -0.465

The packet state was carried through the seven rows of the word in order,
so each row's shift select waited for every row before it, and then fanned
out to the 64 byte muxes of its row. Once the tree was built the striper's
packer came first (``word_pad`` to ``send_kind``, about 20 stages), where
the place of each row was a one-hot value shifted on row by row by the
rows before it.

Commit f07f0df computes both in parallel. The striper sums the rows'
entry counts as one-hot values in a tree and shifts the ranked entries
past the carried rows only at the end. The destriper finds the packet
state ahead of each row from the last START, HELD or END row before it,
in a tree, and gates the result with ``ahead_valid`` last. No register is
added, removed or renamed, so the flops (3,979) and the scan chains (496
to 497 flops) stay as they were, and every port behaves as before. The
design review's section on the packer and destriper restructuring gives
the case-by-case argument. An equivalence proof in Yosys (ports and flops
matched by name) and co-simulations of old against new RTL (10 million
cycles of random link-layer packets with stalls, link drops, resets and
SKIP flushes, the destriper fed from the striper and from random lane
words, and 200,000 cycles of random flags with resets and scan enable
pulses) found no difference, and each failed on a
copy with a fault put in. These checks ran outside the repository and are
not committed. The top's bench passes (24 of 24), ``make rx-latency``
gives 4 cycles and ``make reset-sim`` passes at both levels.

Placement trials ran from synthesis to detailed placement with make's
THREADS=8 and OpenROAD on 4 threads, on P9's views. T12a is the
unchanged RTL, T12f the committed change, and the others variants that
were not kept:

=====  =========================================  =================================  ========
run    RTL                                        worst endpoint                     slack
=====  =========================================  =================================  ========
T12a   c40f040                                    ``ll_rx_data[424]``                -0.465
T12b   row states flat, striper rank tree         ``ll_rx_data[251]``                -0.156
T12c   ``ahead_valid`` last, follow byte one-hot  ``bad_packets[0]``                 +0.244
T12d   keep on ``bad_count``                      ``run_count[26]``                  +0.222
T12e   T12d tidied                                ``ll_rx_data[442]``                +0.234
T12f   row states in a join tree (f07f0df)        ``send_kind[16]``                  +0.341
T12g   T12f, carried rows placed first            ``ll_rx_data[443]``                +0.270
T12h   T12g, keep on ``row_shifted``              ``ll_rx_data[61]``                 +0.049
T12i   T12g, byte 7 split out with keeps          ``ll_rx_data[443]``                -0.180
T12j   T12e destriper, T12g striper               ``ll_rx_data[191]``                -0.565
=====  =========================================  =================================  ========

On T12f the destriper's cone reads +0.772 ns (from -0.465) and the
striper's +0.341 ns (+0.21 on T12a). After the clock tree T12f's setup is
+0.313 ns (``word_pad[1]`` to ``send_kind[20]``, launched at 3.088 ns
through the gated trunk and captured at 2.747 ns) and hold +0.047 ns. At
global route (OpenROAD on 4 threads) it read -0.147 ns before the stage's
repair and +0.107 ns after it, on ``word_pad[1]`` to ``send_kind[16]``,
with hold +0.044 ns and no overflow, where T9 read -0.642 and -0.313 ns.
The placed slack is 9 ps short of the +0.35 ns target. Variants of equal
logic spread from -0.565 to +0.341 ns, so the figure at the edge is set by
placement as much as by logic: the paths that come next are long wires
(byte 7 of each row, which takes lane 0's byte of the newest word from
across the strip, the link training's ``run_count``, and ``overflow`` into
``bad_packets``).

The change added 74 cells and 54 buffers to the top's synthesis. The
mutation check of the top's bench now catches 26 of 30 (27 of 30 before,
since the draw follows the RTL) and 20 of 20 in control logic. The new
survivor holds one term of ``add_counts`` at 0, the term set when rows 0
to 3 of a word all end a packet. A legal word holds at most two packet
ends, at least four rows apart, so no legal traffic sets it, and the
design review gives the argument. The mutation check then passes at 86.7%
against its 85% bar, with no survivor to spare.

Not run
-------

No detailed routing has run on f07f0df: T11 and T13 are built from the
RTL of commit c40f040, and the top must be built again from synthesis for
the change to reach a routed database. Scan shift, flat timing and the
sign-off run were not run on T12f.
