Closure, ninth round
====================

This round laid out the RTL that mends the training, disable, link-up,
SKIP interval, MARKER, first SKIP word and BAD_PACKETS faults (d92baf2).
The partition of its first run missed setup by 45 ps on a transmit lane
path that the change does not touch, and a second ECO pass at the
partition closed it.

P17: the partition of d92baf2
-----------------------------

``make signoff`` in a fresh clone of d92baf2 (the ninth run in
``make_signoff.rst``) built the partition P17 in 1,630 s. Its sign-off run
failed setup on one endpoint:

::

  FAIL  slack        56 of 57 items passed, 191 s
          fail setup/func/slow_1p08V_125C: -0.044977 ns (at least 0),
          u_tx_lane_0.type_q[1]_reg/Q to u_tx_lane_0.flip_prefix_q[6]_reg/D;
          1 of 7128 endpoints miss, by 0.04498 ns in all

The receive FIFO's new logic moved the placement, and the transmit lane's
disparity prefix path, from the word type register through the merge and
the code table to ``flip_prefix_q[6]``, came out longest. The ECO stage's
one pass read it on the extracted wires and repaired it with 2 resized
cells and 3 pin swaps to +0.149 ns, on its estimates of the changed nets.
Routed again and extracted, the path read -0.045 ns: the wire from the
``sg13g2_a221oi_1`` ``_20506_`` (the kit's only size) to its load grew from
48 to 56 fF, and that cell alone took 0.995 ns.

==============================================  ==================
step (``build/khojak_lane_pair/logs/eco.log``)  worst setup, slow
==============================================  ==================
detailed route, extracted                       -0.184 ns
repair, on its estimates                        +0.149 ns
routed again, extracted (P17)                   -0.045 ns
==============================================  ==================

Change: the partition's ECO stage runs in two passes (0dab7d5)
--------------------------------------------------------------

The top's ECO stage has run in two passes since T14, the second repairing
on the extracted route of the first. The partition now does the same. A
copy of P17's build ran the two passes of 0dab7d5 in the main checkout:
the first pass gave P17's -0.045 ns again, and the second repaired the one
endpoint with one resized cell and three pin swaps to +0.202 ns on its
estimates and routed it at +0.270 ns, now on the receive FIFO's
``capture_q[35]`` to ``read_gray_q[8]``, with hold at +0.031 ns.

In the tenth run (``make signoff`` in a fresh clone of 0dab7d5) the
partition's detailed route equals P17's byte for byte and its ECO stage's
database equals the copy's, so P18 is that partition:

::

  PASS  slack        57 of 57 items passed

The partition's record then failed on its excepted endpoints (14,058
against 14,045 recorded from P9), and bench, coverage, mutants and
gate-level simulation failed on the bench of that commit, which did not yet
hold the runs of the new rules. ``signoff run --record`` on P18 with the
bench of 42024e1 gives SIGNOFF PASS with 28 checks passed
(``khojak_lane_pair_signoff.txt``).

The top of the fault mends places at -0.355 ns
----------------------------------------------

The top of d92baf2 placed at -0.355 ns in both runs (T27 on P17's views,
T28a on P18's), against +0.501 ns for T26, on
``u_rx_destriper.ahead_kind[1]`` to ``ll_rx_data[254]``. The row select
left the logic after the look-ahead register through 0.9 ns of repeaters
to its fanout tree, and the placement's repair changed no cell. Trials from
synthesis to detailed placement on P18's views, at THREADS=8, each with one
part of the change taken back or done another way, read:

=====  ===============================================  ===================  ====================================
trial  top RTL                                          placed (ns)          worst path
=====  ===============================================  ===================  ====================================
T28a   d92baf2                                          -0.355               ``ahead_kind[1]`` to ``ll_rx_data``
T28b   d92baf2, destriper of e36f260                    +0.322               ``pair_pad_q[19]`` to ``ll_rx_data``
T28c   d92baf2, link-up rule of e36f260                 -0.078               ``overflow[6]`` to ``bad_packets[0]``
T28d   d92baf2, the two sums kept after a select        -0.234               ``ahead_kind[4]`` to ``ll_rx_data``
T28e   the EBP flag beside partition 0, sums not kept   -0.298               ``overflow[6]`` to ``bad_packets[0]``
T28f   T28e with both sums kept and the flag placed     +0.353               ``word_pad[0]`` to ``send_kind[18]``
       beside partition 0 (81bbebb)
=====  ===============================================  ===================  ====================================

The destriper of d92baf2 counted a carried EBP end from the row kinds of
the word ahead, through a three-bit sum after ``link_up_next``. That put an
adder behind the late link state, which had met ``bad_count`` in one gate
beside ``bad_packets``, and loaded the row kinds that select the output
rows. In T28c that path came out worst, and in T28a and T28d the row
selects were drawn away from their registers. 81bbebb takes the EBP end
of the newest word's first row that is not a filler from a flag computed
beside partition 0 (``head_bad_q``, placed with the other flag registers)
and kept in a register for the word ahead, leaves the stage-4 logic on the
row kinds as it was, and lets ``link_up_next`` select between two kept
sums. T28f placed at +0.353 ns, over the bar of +0.35 ns.

T29: the top of 81bbebb
-----------------------

The eleventh run built the top of 81bbebb on P18's views. It placed at
+0.353 ns, as T28f, and read:

======================================  ============  ==========
stage (flow's report, slow)             setup (ns)    hold (ns)
======================================  ============  ==========
detailed placement                      +0.353        n/a
clock tree                              +0.101        +0.048
global route, after repair              +0.037        +0.048
ECO, first pass, before repair          -0.535        +0.050
ECO, first pass, routed                 -0.165        +0.034
ECO, second pass, repair estimate       +0.191        +0.099
ECO, second pass, routed (T29)          -1.056        +0.022
======================================  ============  ==========

T26 read +0.178 ns after global route, -0.106 ns after the first pass and
+0.142 ns at sign-off. T29's worst path after the second pass runs from
``u_tx_striper.word_pad[2]`` to ``carry_kind[9]``. The second pass's setup
repair inserted 29 buffers, 14 of them in one chain on this path
(``rebuffer11381`` to ``rebuffer11394``, 0.10 to 0.18 ns each, about 1.9 ns
in all), and its legalization moved 12 cells over 10 um by the second
legalization without repairing their nets. The strip is 96% full after the
pass, and the path's launch clock arrives 0.55 ns after its capture clock.
The repair's estimate of +0.191 ns did not survive the new route. What made
the repair chain the buffers has not been found, and no further run was
made: T29 is the top's miss that stays open.
