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

==================================  ======================  ==============
step                                result                  time
==================================  ======================  ==============
detailed route of the whole level   0 violations            1 h 17 min
antenna round 1                     155 nets, 213 diodes    48 min
antenna round 2                     5 nets                  stopped
==================================  ======================  ==============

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
only at its end, so T11 has no database after its ECO stage. The log
also shows that ``repair_antennas`` legalizes its diodes itself
(``DPL-0005`` with 45 cells in round 1 and 1 in round 2) before the stage
recorded the places.

Commit ffadd3d locks every placed cell around each round's legalization,
so that only the round's buffers and diodes move, and writes
``5_4_eco_routed.odb`` after the reroute, so that a failure in a round no
longer loses the route. The partition's ECO stage never enters the
rounds, so P9 is unchanged.

T13 ran the ECO stage of ffadd3d on T9's detailed route at THREADS=8, in
2 h 14 min (8,046 s). Its repair matched T11's (860 cells, setup +0.125 ns
and hold +0.051 ns before rerouting), the reroute took 1 h 12 min, the
first antenna round 48 min (155 nets, 213 diodes), and the second, with
the cells locked, buffered the gates of ``net5554`` and ``net5659`` (8
pins) and gave three nets diodes without moving any cell, and routed to 0
violations in 5 minutes. The antenna check then found no net, and the
level went through GDS.

On its own extracted wires the routed level reads setup -1.164 ns, from
+0.125 ns before the reroute, on the striper's packer:

::

    u_tx_striper.word_pad[0]_reg/CLK    3.521   gated trunk
    u_tx_striper.word_pad[0]_reg/Q      4.005
    fanout3534/X                        5.072   four fanout buffers
    _15837_/X                          10.626   about 20 stages with 10 repair buffers
    u_tx_striper.send_kind[15]_reg/D   10.891
    required                            9.727   clock 3.214 ns at capture
    slack                              -1.164

The repair judged the nets it changed on placement estimates, and the
packer's cone, spread over the strip with ten wire and rebuffer stages,
lost 1.3 ns to the routed wires. The launch clock also comes 0.307 ns
after the capture clock, through the gated trunk. This is the cone that
f07f0df shortens, and T13 is built from the RTL before it.

T13's sign-off
--------------

The whole sign-off run (``signoff run signoff/khojak_phy.toml -j 8
--record``, 15 minutes) gives SIGNOFF FAIL with 20 checks passed. Its check
lines are in ``khojak_phy_signoff.txt``.

==========================  ==========================  ==========================
check                       T6                          T13
==========================  ==========================  ==========================
setup, func, slow           -1.831 ns, 106 endpoints    -1.164 ns, 31 endpoints
hold, worst                 -0.157 ns, 213 endpoints    -0.014 ns, 4 endpoints
slew                        866 pins over               clean
antennas                    1 net                       clean
port skew                   0.679 ns                    passes
IR drop, functional         2.11% VDD, 1.96% VSS        0.95% VDD, 0.83% VSS
IR drop, shift workload     1.93% VDD, 1.80% VSS        0.88% VDD, 0.77% VSS
DRC                         clean                       clean
routing and LVS             clean                       2 nets open
==========================  ==========================  ==========================

The hold miss is ``word_bytes[52]`` into ``packer_bytes[52]`` in the
striper's lane 5 slice at the fast corner, in every mode. The IR figures
are the first on a top built with the grid of TopMetal1 trunks and 16 um
straps (``top_power_grid.rst``), and DRC passes on it. The two open nets
are the second antenna round's: ``net5554`` is in 5 pieces, the smallest
with ``antenna_buffer_4/A``, and ``net5659`` likewise with
``antenna_buffer_8/A``. The round's route ended with no violation and its
connectivity check passed, so the router most likely did not route these
nets at all, for want of route guides: the buffers were added inside
``buffer_antenna_pins``'s incremental global route, and the diode repair
that followed in the same round (``repair_antennas``, which routes
globally itself) ran before the detailed route. T10's trial on T9's
database, which buffered three nets with no diode repair after, routed
them clean. This was not confirmed.

The own scripts on T13: ``make scan-shift LEVEL=khojak_phy`` shifts all 40
chains of the routed top and its partitions their full length (top 496
to 497 flops, partitions 429 to 430). ``make report-clocks`` gives core_clk
3,974 sinks at 3.268 to 3.811 ns, 0.543 ns of spread, with the output
groups aimed 0.25 ns late (T6: 2.62 to 3.53 ns, 0.92 ns). ``make
flat-timing`` with P9 fails on the top's own misses:

::

    mode     corner   setup_ns    hold_ns verdict
    func     slow      -1.164      0.096 MISS
    func     fast       2.493     -0.014 MISS
    shift    slow       1.519      0.096 ok
    shift    fast       4.690     -0.014 MISS
    capture  slow       1.519      0.096 ok
    capture  fast       4.690     -0.014 MISS
    scan_en settling, slow: 6.357 ns against 50.0 ns, ok
    scan_en settling, fast: 2.388 ns against 50.0 ns, ok

T6's boundary miss (-0.042 ns from the top's ``tx_data`` registers into
the partitions) no longer appears, since the partition now owns hold at
its west inputs. The picture ``khojak_phy_routed.png`` is T13's.

The top's hand-off views were built from T13 afterwards (``make
handoff-level LEVEL=khojak_phy``): every check passes, and the timing read
back gives the level's own setup miss (-1.164 ns in func). ``make
phase-map`` then rewrote the integration notes' phase map from P9, T13 and
T13's flat timing. Not run on T13: the strict antenna deck across the
partitions' edges, and ``make signoff`` from a clean checkout.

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
