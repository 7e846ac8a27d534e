Closure, second round
=====================

This round found why the flow's timing and sign-off's disagreed, fixed the
top's clock trunk names and fanout, and rebuilt both levels from the flow
of commit c12273b at THREADS=8: the partition (P9) to SIGNOFF PASS and the
top (T9) into its ECO stage.

Flow against sign-off
---------------------

P8's ECO stage saw no setup miss on its own extracted wires, and its
sign-off run read -0.047 ns on the same path. Three differences were found.

=================================  =====================================  ==================================
item                               flow up to P8                          flow from P9, as sign-off
=================================  =====================================  ==================================
cut resistance                     platform RC script: Via1 to Via4       technology LEF: 20 ohm, TopVia1
                                   2 ohm, TopVia1 0.4, TopVia2 0.22       4, TopVia2 2.2, Cont 22
wire capacitance by corner         nominal at every corner                1.12 at slow, 0.88 at fast
extracted wires in the timer       only in the ECO stage (written and     every routed session: ECO, views,
                                   read back); views and report-clocks    report-clocks, hand-off views
                                   had no wires at all
=================================  =====================================  ==================================

``extract_parasitics`` alone fills the database and leaves the timer
without the wires: on P8's ``6_final.odb`` a net of the SKIP compare read
0.0000 pF of wire after it and 0.0735 pF after ``write_spef`` and
``read_spef``. The partition's timing views for the top, the hand-off views
and ``make report-clocks`` had all been written or measured that way. A
procedure in ``flow/common/parasitics.tcl`` now writes the extracted wires
and reads them back for each corner, with the capacitance scaled as in
sign-off's parasitics files (their ``*C_UNIT`` lines read 1.12 PF at the
slow corner and 0.88 PF at the fast one). With the three fixed, P9's ECO
stage read -0.362 ns on 29 endpoints before its repair, where P8's had read
no miss.

The ECO stage also changed in three ways:

- Its setup repair crashed in the global router's callback
  (``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``) in a session
  that had no global routes, so the stage now routes globally before it
  repairs, and again after it has removed every signal wire.
- After the repair met its 0.1 ns margin, routing the level again left
  -0.112 ns: the SKIP compare's ``nand4_1`` (the kit has no larger nand4)
  drove 78 fF of wire to a single buffer at a slew of 1.45 ns, and
  repair_timing rebuffers only nets with more than one load. The stage's
  ``repair_design`` now works to half the slew limit, which put 11 buffers
  on 10 nets.
- A net that a round's diodes leave violating gets a buffer in front of
  each gate instead. On P8's ``net4544`` (one buffer to the two restart
  registers 340 um apart, ratio 297 against 200 on Metal2 after three
  diode rounds) a trial session did that and routed it clean. The stage
  also repairs antennas on its new global routes, as the global-route stage
  does, where the level allows it (the partition).

Partition P9
------------

=========================  ==========  ==========  =========  ==========
stage                      WNS (ns)    TNS (ns)    hold (ns)  time (s)
=========================  ==========  ==========  =========  ==========
detail placement           -0.986      -6.23       n/a        25
clock tree                 0.000       0           +0.049     58
global route               0.000       0           -0.017     65
detailed route             0.000       0           -0.180     1,200
ECO, before repair         -0.362      -3.14       0.000
ECO                        0.000       0           +0.032     723
=========================  ==========  ==========  =========  ==========

The first two ECO attempts are not in the table: one crashed in the
repair, the other ended at -0.112 ns as described above. Detailed routing
had two antenna nets, fixed in two rounds, and the ECO stage's reroute
one, fixed in one round.

P9's first sign-off run passed every check. Its only failures were the two
pending rows for P8's setup and antenna misses, which no longer failed, so
the rows were removed and the run repeated (``khojak_lane_pair_signoff.txt``):

::

    PASS  antenna      1 of 1 items passed, 29 s
    PASS  lvs          10 of 10 items passed, 546 s
    PASS  electrical   28 of 28 items passed, 569 s
    PASS  slack        57 of 57 items passed, 569 s
    PASS  ir           2 of 2 items passed, 793 s
    PASS  drc          3 of 3 items passed, 929 s
    SIGNOFF PASS khojak_lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The shift-workload variant (``--only power,ir -D workload=shift -D
power_mode=shift``) passed with 0.13% of drop. ``make scan-shift`` shifted
all eight chains (seven of 429 flops, one of 430) their full length.
``make report-clocks``, which now times the routed wires, measured:

==========  ==============  =====  =====  =====  =====  ======
mode        clock           sinks  min    mean   max    spread
==========  ==============  =====  =====  =====  =====  ======
func        core_clk        2357   1.770  1.992  2.107  0.338
func        rx_clk_0        562    1.230  1.251  1.327  0.097
func        rx_clk_1        561    1.119  1.265  1.289  0.170
shift       test_phase_clk  3480   1.403  2.032  2.378  0.975
==========  ==============  =====  =====  =====  =====  ======

P8's figures in the first round's record (core_clk spread 0.259 ns) were
measured without wires. Times are in ns at the slow corner.

======================  ==========  ==========
figure                  P8          P9
======================  ==========  ==========
setup slack (ns)        -0.047      +0.195
hold slack (ns)         +0.033      +0.032
antenna nets            1           0
cell area (um2)         444,510     444,750
power (mW)              105.0       105.0
======================  ==========  ==========

Top T9
------

T9 is the top on P9's views, from the same flow. The tree step split the
seven tap-group roots that the builder had left at a fanout of 16 (each
into two nets of 8), and the trunk's nets now carry names of their own.
The partitions' clock pins, with P9's views now timed on their wires,
sit 1.743 ns ahead of the partitions' registers, so the trunk delayed the
top's registers (seven pads ahead of the mux) to a mean of 2.915 ns.

=========================  ==========  ==========  =========  ==========
stage                      WNS (ns)    TNS (ns)    hold (ns)  time (s)
=========================  ==========  ==========  =========  ==========
detail placement           -0.465      -5.48       n/a        33
clock tree                 0.000       0           +0.049     196
global route, before       -0.642      -8.63       -0.104
global route, repaired     -0.313      -0.86       -0.047     210
detailed route             -0.048      -0.16       -0.054     5,277
ECO, before repair         -1.456      -28.7       -0.053
ECO, after repair          -0.611      n/a         n/a
=========================  ==========  ==========  =========  ==========

Global routing had no overflow. Detailed routing's antenna rounds took the
nets from 254 to 30, 6 and 0. On the extracted wires, scaled as sign-off
scales them, the ECO stage read -1.456 ns before its repair, against the
-0.048 ns of the router's own estimate. Its ``repair_design`` found 1,267
slew and 7 fanout misses at half the slew limit (686 cells resized, 563
buffers on 600 nets), and its setup repair resized 49 cells and ended at
-0.611 ns on 10 endpoints, all in the striper's packer.

The worst path, ``u_tx_striper.word_pad[0]_reg`` to
``u_tx_striper.send_kind[15]_reg``, starts on the gated trunk behind the
striper's input clock gate and ends on the main trunk:

::

    0.247    1.286 ^ u_tx_striper.u_input_gate.u_gate/GCLK (sg13g2_slgcp_1)
    0.178    1.465 ^ clock_gated_trunk_1/X (sg13g2_buf_16)
    0.213    1.830 ^ clock_gated_trunk_1n_repeater_2/X (sg13g2_buf_16)
    0.245    2.799 ^ clock_gated_trunk_1nss/X (sg13g2_buf_16)
    0.114    3.159 ^ clock_pad_62/X (sg13g2_buf_8)
    0.003    3.486 ^ u_tx_striper.word_pad[0]_reg/CLK (sg13g2_sdfrbpq_1)
    ...
    0.133    8.486 ^ clock_trunkn_repeater_3/X (sg13g2_buf_16)
    0.001    9.901 ^ u_tx_striper.send_kind[15]_reg/CLK (sg13g2_sdfrbpq_1)

The launch clock arrives at 3.486 ns and the capture clock at 2.901 ns, so
0.585 ns of the 1.456 ns is skew. The gated trunk's stages take 0.16 to
0.25 ns on the routed wires against 0.11 to 0.15 ns on the main trunk, and
the trunk was balanced at the clock-tree step on placement estimates,
where this group was early enough to get a pad (``clock_pad_62``). The
balance therefore has to be measured again on the routed wires, or the
gated trunk built to the main trunk's stage delay, before the packer's
logic (about 20 stages from ``word_pad`` to ``send_kind``) can be judged
on its own.

When this record was written, the ECO stage was in its antenna rounds after
routing the level again (171 nets in its first round), so T9 has no GDS
and no sign-off run, and the top's rows in ``signoff/pending`` keep T6's
figures. Flat timing, the top's scan shift and clock report and the
hand-off views did not run on T9.
