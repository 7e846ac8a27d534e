Closure, second round
=====================

This round found why the flow's timing and sign-off's disagreed, fixed the
top's clock trunk names and fanout, and rebuilt both levels (P9, T9) from
the flow of commit c12273b, at THREADS=8.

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
