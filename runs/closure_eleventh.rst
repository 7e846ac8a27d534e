Closure, eleventh round
=======================

This round finds why T30's clock tree stage put four delay cells on every
SerDes input of partitions 0 and 3, mends it in global placement
(c7be134), and lays out the top of that code on P19's views (T31).

The SerDes inputs' delay cells
------------------------------

The tenth round had read the hold slack of partition 0's
``serdes_rx_data_0[10]`` in its ``rx_clk_0`` group alone (+0.864 ns at
fast with the four cells) and taken two of them for unneeded. The
``test_phase_0`` group of the same input, which the flow times together
with the functional clocks, has +0.207 ns with all four, so each cell was
needed. On T30's clock tree database, one corner loaded (fast):

::

  Startpoint: serdes_rx_data_0[10] (input port clocked by test_phase_0)
     0.359    0.359   clock network delay (propagated)
     0.000    0.359 v input external delay
     ...      (four sg13g2_dlygate4sd3_1 and the port buffer)
              1.406   data arrival time
     0.966    0.966   clock network delay (propagated)
     0.978 ^ u_lane_pair_0/test_phase_clk (khojak_lane_pair)
     0.221    1.199   library hold time
              0.207   slack (MET)

Partition 1's input of the same bit sees its clock 0.506 ns after the
phase's edge, and needs two cells. The 0.359 ns on the launch side is
``test_phase_0``'s source latency, from ``test_clk`` through the ring flop
to the phase buffer's output, where the generated clock is defined. The
test modes' port budgets count from there, since ``at_mean_arrival``
finds no register of the top on phases 0 to 3 (their flops are inside the
partitions, whose timing models it leaves out). Everything after the phase
buffer counts on the capture side only. The placer had put the phase
buffers of phases 0, 1 and 3 beside the ring in the middle of the west
strip:

=============  ================  ==================  ==================
phase buffer   T30 place (um)    partition pin (um)  wire after buffer
=============  ================  ==================  ==================
0              (306.7, 2090.3)   (333.3, 3448.2)     1.36 mm
1              (313.0, 2090.3)   (333.3, 2474.5)     0.39 mm
2              (312.5, 1504.4)   (333.3, 1500.9)     0.02 mm
3              (313.4, 2063.9)   (333.3, 527.2)      1.55 mm
=============  ================  ==================  ==================

The same holds for the partitions' ``scan_in`` pins, where the repair
began at -2.072 ns (``u_lane_pair_0/scan_in[5]``).

The fix (c7be134)
-----------------

Global placement now moves each generated clock's source cell, after the
placer and ahead of ``repair_design``, to the mean place of the pins that
it drives, 10 um outside a macro's edge where they lie on one. The long
wire then falls on the ring flop's output, a data net that
``repair_design`` buffers, and counts into the source latency on both
sides of the check. The rule is general and finds the cells from the
constraints' generated clocks. The partition has none, and its global
stage wrote the same database as before.

The fix was first tried in a copy of T30's build folder, from global
placement to global route. The fourteenth ``make signoff`` then built the
same stages byte for byte.

======================================  ==============  ==============
clock tree stage and global route       T30             T31
======================================  ==============  ==============
phase buffers moved (um)                n/a             1,364, 390, 14,
                                                        1,547, 1
hold repair start                       -2.072 ns       -1.408 ns
delay cells inserted                    2,407           1,827
delay cells on each SerDes input        4 (p0, p3),     2
                                        2 (p1, p2)
``serdes_rx_data_0[10]``, test phase    +0.207 ns       +0.268 ns
global route overflow                   15,938          0
setup at global route (estimate)        n/a             -0.004 ns
======================================  ==============  ==============

The hold repair still starts at -1.408 ns, on ``u_lane_pair_1/scan_in[5]``,
because the partition's view gives that pin a hold time of 0.711 ns at
fast. That is the partition's own clock insertion ahead of its first chain
flop, and the top's delay cells on the scan inputs cover it.

T31: the top of c7be134
-----------------------

The fourteenth ``make signoff`` ran in a fresh clone of c7be134 whose
build folder held the thirteenth run's partition build (P19) and the top's
synthesis, floorplan and power grid. The partition's global stage ran again
and wrote the same database, so P19 was not rebuilt. The top's stages from
global placement to global route equal those of the trial copy byte for
byte. The top took 12,506 s to GDS, 4,685 s of it in detailed routing and
7,136 s in the ECO stage's two passes.

=====================================  ==========  ==========  ==========
stage                                  setup (ns)  hold (ns)   cells
=====================================  ==========  ==========  ==========
detailed placement                     +0.143                  22,661
clock trees                            +0.214      +0.050      26,016
global route                           -0.004      +0.049      29,366
detailed route                         met         -0.137      29,761
ECO pass 1, extracted, before repair   -0.642      +0.010
ECO pass 1, repaired (estimate)        +0.075      +0.100
ECO pass 1, routed                     -0.401      +0.046      31,243
ECO pass 2, repaired (estimate)        +0.200      +0.100
ECO pass 2, routed                     -0.306      +0.049      31,677
sign-off                               -0.306      +0.049
=====================================  ==========  ==========  ==========

The sign-off run gave SIGNOFF OPEN, 28 passed, open: slack and record
(``khojak_phy_t31_signoff.txt``). Hold +0.049 ns at fast, no pin over the
0.8 ns slew limit (worst ``u_test_clocks.u_phase_buffer_1/A``, 0.685 ns at
slow, on the ring flop's net that now runs to the partition), port skew
0.328 ns at most, IR drop 0.94% (VDD) and 0.82% (VSS), DRC, LVS, antennas,
power (523.2 mW) and the bench, coverage, mutants and gate-level simulation
passed. The record fails on T26's figures, which ``runs/signoff.csv``
still holds for the top.

One endpoint misses setup::

  fail setup/func/slow_1p08V_125C: -0.30626 ns (at least 0),
  u_tx_striper.word_pad[0]_reg/Q to u_tx_striper.carry_kind[12]_reg/D;
  1 of 9161 endpoints miss, by 0.3063 ns in all

The next endpoint has +0.160 ns. Two things make the miss. The capture
register's clock arrives at 3.305 ns at slow, 0.338 ns before the launch
register's (3.643 ns) and below the range of the tap groups after the
first pass's reroute (3.389 to 3.827 ns); why it lies outside that range
has not been found. The launch register hangs on the gated trunk's tap
group ``clock_gated_trunk_1_17_input`` (3.641 ns, behind ``clock_pad_68``),
the capture register on ``clock_trunk_19_core`` through the leaf
``clkbuf_5_8__f_clock_trunk_19_core_net`` (3.304 ns). The second pass
weighed taking ``clock_pad_68`` out and kept it::

  rebalance: clock_gated_trunk_1_17_input, 19 registers: pad clock_pad_68
    0.103 ns, setup into them 2.096 ns, hold out of them 0.144 ns
  rebalance: took 0 pads out of 1 launching groups

The net from ``_15211_`` to ``_15212_``,
about 80 um apart, runs through four ``sg13g2_buf_2`` (``wire11038``, ``wire10769``,
``wire10768``, ``wire9420``) that the ECO passes' slew repair put on it and
that the second pass's legalization left at x = 150, 141, 73 and 21 um,
so the wire runs east and back again (0.79 ns from ``_15211_/Y`` to
``_15212_/A``). Each pass lost about 0.5 ns between its repair's estimate
and its new route on this path, as the second pass did on the striper in
earlier rounds. No run after T31 was made.
