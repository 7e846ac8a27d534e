Closure, seventh round
======================

This round traced T17's last setup miss through the ECO stage's second
pass step by step, found that it was launched from a tap group that the
route had made late and that the repair's gains on it went with the cells
that the legalization moved out of the full strip, and took the tree
stage's pad out of that group in the second pass (825b558).

Where T17's second pass lost the path
-------------------------------------

T17 misses setup by 0.038 ns from ``u_tx_striper.word_pad[1]_reg`` to
``send_kind[16]_reg``: 27 cells and 6.13 ns of logic and wire, launched at
3.385 ns and captured at 2.938 ns. A copy of the ECO stage's second pass,
run on T17's first-pass database (``5_4_eco_routed.odb``) with OpenROAD on
8 threads and stopped before the new route, reported the path after each
step:

=====================================  ============  =====================
step                                   slack (ns)    arrival at D (ns)
=====================================  ============  =====================
extracted first-pass route             -0.016        9.491
slew repair to half the limit          -0.016        9.491
setup repair (margin 0.2 ns)           +0.311        9.164
hold repair                            +0.311        9.164
legalization of new and resized cells  +0.311        9.164
moved nets re-estimated, slew repair   +0.035        9.440
new route (T17's sign-off)             -0.038        9.511
=====================================  ============  =====================

The setup repair gained 0.33 ns on the path by moving loads off its nets
(5 buffers, 8 resized cells, 4 pin swaps), and the path's own cells kept
their masters. The legalization moved 242 of the 331 new and resized cells
over 10 um, and once their nets were estimated from the new places the
gain was gone. A density map of T17's databases (cell area in 40 x 40 um
bins, x 0 to 520 um) shows why: the west strip is 55 to 90% full after
placement and 80 to 105% full after the first ECO pass along its whole
height, not only beside the receive flags, so a new or larger cell finds
room only far away.

The clock half of the miss: the launch register sits in the gated trunk's
tap group ``clock_gated_trunk_1_17_input`` (16 registers, 3.220 ns mean on
the extracted first-pass route at slow), the capture register in
``clock_trunk_25_core`` (3.083 ns), and the clock derating of the
constraints turns 0.14 ns of skew on 2.2 ns of unshared trunk into 0.45
ns. The group is fed through ``clock_pad_70``, a pad that the tree stage's
balance put there on placement estimates (0.103 ns); the first pass's
balance only adds pads, so a group that the route made late keeps the pads
of its early days.

Change: the second pass takes that pad out (825b558)
----------------------------------------------------

Before its repair, the second pass now finds the tap groups that launch a
path of the trunk's clock with negative slack and, for each that has a
single pad of either balance in front of it, takes the pad out when every
path into the group's registers keeps 0.2 ns of setup and every path out
of them keeps 0.1 ns of hold without the pad's delay (paths that start and
end in the group are left out, since the change moves both ends). On
T17's first-pass route it found one group: ``clock_gated_trunk_1_17_input``
with setup 1.956 ns into it and hold 0.243 ns out of it, and took
``clock_pad_70`` out; the level's worst setup then read +0.089 ns before
any repair, where it had read -0.026 ns.

T18: the second pass of 825b558 on T17's first pass
---------------------------------------------------

T18 ran the second pass of 825b558 in a copy of T17's build folder, its
first pass's stamp rewritten to the commit, at THREADS=8, then the final
stage, GDS and a whole sign-off run:

- the pass took ``clock_pad_70`` out (setup 1.956 ns into the group and
  hold 0.243 ns out of it), and its setup repair started at +0.091 ns and
  reached +0.236 ns (5 resized cells, 2 buffers, 3 pin swaps); hold repair
  added 15 buffers;
- the legalization moved 234 of 324 new and resized cells over 10 um, the
  moved cells' round estimated 497 nets again, and the second legalization
  moved 50 of 57 cells over 10 um;
- sign-off: setup +0.098 ns on ``word_pad[1]`` to ``send_kind[16]``, hold
  +0.049 ns, DRC, LVS, routing, antennas, parasitics, IR and every other
  check passed; 2 pins over the slew limit in each mode, ``_22972_/Y`` and
  ``wire11322/A`` at 0.949 ns against 0.8 ns.

``_22972_`` is a nand4_1 (the kit's only nand4) of partition 1's flag
cone at (315.8, 2457.0) um; it drives 98 um of wire north to
``wire11322``, a buffer that the second pass added (its number is among
the last 30 that the pass gave, so most likely in the moved cells' round)
and that stands 98 um from the driver, which did not move. T16b's two pins (0.807 ns) were the same
mechanism on the same cone (``_22969_`` and ``wire11341``, 110 um). The
slew miss comes back whenever the second legalization moves a weak
driver's new load out of the full strip beside the flags.

P12 and T19: make signoff of 825b558
------------------------------------

``make signoff`` ran in a fresh clone of 825b558 with an empty build
folder (``make_signoff.rst``), started before T18 ended. P12's final
database equals P11's, and so P9's, byte for byte. T19's detailed route
and first ECO pass equal T17's byte for byte, and its second pass took the
same pad out, so its final database equals T18's and its sign-off run
gives T18's figures: setup +0.098 ns, hold +0.049 ns, IR 0.94% VDD and
0.82% VSS functional and 0.88% and 0.77% in the shift workload, and the
same 2 slew pins at 0.949 ns in each mode. Flat timing of T19 with P12
passes in every mode and corner for the first time (func at slow
+0.098 ns, hold +0.032 ns at fast), and so does every own script.
``make report-clocks`` on T19: core_clk at 3.037 to 3.448 ns over 3,974
sinks (mean 3.154 ns), where T17 read 3.017 to 3.438 ns.

The slew miss stays listed in ``signoff/pending`` with its figure and
cause. It has had three attempts in the ECO stage that did not close it:
three rounds on the moved cells in both passes (T16a), a legalization
window (T16c), and one round in the last pass (d951798: T16b 2 pins at
0.807 ns, T17 none, T19 2 pins at 0.949 ns). What remains is room in the
strip beside the flags, which only the placement can give.

T20: the flag cones spread at placement (3fc2027)
-------------------------------------------------

The global placement stage put each flag register with its whole input
cone at one point, 10 um west of its partition's pins, after the placer
had filled the strip there to about 65%, and left the spreading to the
legalization. 3fc2027 gathers each partition's flag registers and cones
(132 cells and 1,707 um2 for partition 0, 48 cells and 838 um2 for each of
the others; each cell once, where the old count of 553 moved some cone
cells several times), lays them out row by row over a square box at the
density ``FLAG_DENSITY`` (0.5) whose east side stands at the pins' place
and whose middle is at their mean height, and fixes them while the second
global placement places the other cells around the boxes. T20 ran it on
P11's views in a copy of T17's build folder at THREADS=8, with 825b558's
ECO stage:

=====================================  ============================  ============================
stage                                  T17 (1739c31)                 T20 (3fc2027)
=====================================  ============================  ============================
placed, strip beside partition 1's     82 to 98%                     67 to 72%
flags, x 280-320, y 2,400-2,480 um
placed WNS                             +0.341 ns                     +0.231 ns
clock tree WNS, hold                   +0.313 ns, +0.047 ns          +0.221 ns, +0.047 ns
global route WNS, hold                 +0.107 ns, +0.044 ns          +0.226 ns, +0.040 ns
global route overflow, wire length     0, 3.682 m                    0, 3.620 m
first ECO pass routed, WNS and hold    -0.026 ns, -0.008 ns          +0.089 ns, -0.008 ns
=====================================  ============================  ============================

The bins are the cell area in 40 x 40 um bins of the placed database. The
worst path at every stage is the same striper path (``word_pad[1]`` to
``send_kind[16]`` or ``[17]``). The first pass's legalization still moved
1,284 of 2,093 new and resized cells over 10 um, since the rest of the
strip is as full as before (T17: 1,277 of 2,109).

The second pass found no path of core_clk with negative slack on the
first pass's route and took no pad out; its legalization moved 274 of 369
new and resized cells over 10 um and the second legalization 28 of 32
(T18: 234 of 324 and 50 of 57). On its new route the ECO stage read setup
+0.076 ns (``word_pad[1]`` to ``send_kind[17]``) and hold +0.068 ns. A
whole sign-off run of T20 (``-j 8``, with the pending rows of 825b558 and
P12's sign-off report for the partition's black box):

- slew: no pin over 0.8 ns in any mode (electrical, 28 of 28 items);
- slack: every mode and corner meets setup and hold; the check failed only
  on 825b558's pending row for T17's setup miss, under which nothing
  fails;
- lock, design, size, placement, structure, antenna, crossings, grid,
  equiv, bench, macros, parasitics, corners, routing, coverage, power, ir,
  gatesim, exceptions, clocks, constrained, sdc, rtl and mutants passed;
- lvs ended in an error: the partition's sign-off report in that build
  folder had not judged the partition's GDS that the folder held (a copy
  with rewritten stamps), so its black box was not taken as clean; drc
  (with the kit's extra decks) had not ended when the run was stopped.
  T21, below, passes both.

So the spread cones close the slew miss where the ECO stage's rounds did
not, and setup and hold hold. T20 comes from a build folder with rewritten
stamps, not from ``make signoff``; a clean run of the flow with 3fc2027
must build it before a release rests on it.

T21: the clean run, and the flat timing of the SerDes inputs
------------------------------------------------------------

The record of T20 (``signoff run --record --only
size,placement,routing,power,slack,exceptions`` on T20's build) and the
slew row's removal went into fe1767a, and ``make signoff`` built it from a
clean clone (``make_signoff.rst``, fifth run). P13's final database
equals P9's and T21's equals T20's, byte for byte. The top's sign-off run
gives SIGNOFF OPEN with 29 checks passed and only the receive latency goal
open: setup +0.076 ns, hold +0.068 ns, no pin over the slew limit
(worst 0.666 ns), DRC and LVS clean, IR 0.95% VDD and 0.83% VSS
functional and 0.88% and 0.77% in the shift workload.

``make flat-timing`` on T21 with P13 fails in func at the slow corner
(``build/flat_timing/func_slow_setup.txt``)::

    Startpoint: serdes_rx_data_1[23] (input port clocked by rx_clk_1)
    Endpoint: u_lane_pair_0/u_rx_aligner_1.input_q[23]_reg
       1.364    1.364   clock network delay (propagated)
       2.450    3.814 v input external delay
       0.783    4.629 v hold11187/X (sg13g2_dlygate4sd3_1)
       0.710    5.339 v hold9131/X (sg13g2_dlygate4sd3_1)
       0.656    5.996 v hold7359/X (sg13g2_dlygate4sd3_1)
       0.136    6.131 v input628/X (sg13g2_buf_4)
       0.677    6.808 v hold7360/X (sg13g2_dlygate4sd3_1)
       0.733    7.541 v u_lane_pair_0/hold5020/X (sg13g2_dlygate4sd3_1)
       0.166    7.708 v u_lane_pair_0/input95/X (sg13g2_buf_4)
       1.233    8.232   clock network delay (propagated)  [capture]
      -0.342    7.680   library setup time
                -0.029   slack (VIOLATED)

``serdes_rx_data_1[52]`` follows at -0.016 ns; every other mode and
corner and both scan_en settling times pass. The top's own sign-off timing
(``timing/func/slow_1p08V_125C/setup.rpt`` of its run) has the same path at
+1.421 ns: there the input delay counts from 0, since rx_clk_1 reaches no
register of the top and ``at_mean_arrival``, the sign-off's procedure that
places a port budget at the mean clock arrival, finds none, while the flat run finds the aligner registers
inside the partition, 1.25 ns (slow) and 0.53 ns (fast) behind the clock
pin, as the partition's own clock report gives. So the top's view of every
SerDes input is about 1.3 ns optimistic for setup at the slow corner and
0.5 ns pessimistic for hold at the fast corner, and its hold repair, which
works in that view, put the four delay cells above (2.83 ns at the slow
corner) in front of the partition's own hold cell. A probe of the flat run
(the flat timing script with a report of this input as its fault file)
gives the path's hold at the fast corner as +1.417 ns: none of the four
cells is needed. T19's flat run had passed (its worst path was the
striper's, +0.098 ns), so T21's build leaves these inputs at least 0.13 ns
slower than T19's; which wires and cells make that difference has not
been traced.

T22: the budgets counted from the partitions' registers
-------------------------------------------------------

Commit 8c95a78 (branch closure-20, not merged) timed every SerDes and scan
input whose registers sit in a partition from that partition's clock pin,
with the partition's mean insertion at its port registers (its own clocks
check: lane 0 1.251 and 0.533 ns, lane 1 1.265 and 0.541 ns,
test_phase_clk 2.032 and 0.876 ns at the slow and fast corners) added to
the budgets, the slow corner's to the setup budget and the fast corner's
to the hold budget. On T21's routed top, in an sta session of the top with
the partitions' models, ``serdes_rx_data_1[23]`` then read -0.003 ns of
setup at slow (flat -0.029 ns) and +1.519 ns of hold at fast (flat
+1.417 ns), where the old constraints read +1.267 ns and +0.979 ns in the
same session. T22, the top of 8c95a78 on P13's views in a build folder
holding only P13, placed as T21 (the global placement's database is the
same) and inserted 642 hold buffers at the clock tree stage against T21's
2,149 (cell area 600,697 against 625,306 um2), with setup +0.221 ns there
and +0.164 ns at global route (T21 +0.226 ns), overflow 0, wire length
3.548 m against 3.620 m.

The sign-off command refuses those constraints. An early run on T22's
placement::

    FAIL  sdc          35 of 38 items passed
          fail input_delay/func: serdes_rx_data_0[0], ... [0.53, 3.71] ns as
          written at slow_1p08V_125C (min at most 0, max at least 2.45)
          fail input_delay/shift: scan_in_0[0], ... [0.87, 12.04] ns as
          written at slow_1p08V_125C (min at most 0, max at least 10)

The command holds each budget as written against ``at_mean_arrival``'s reference,
and ``at_mean_arrival``, which leaves hardened blocks out of a clock's sinks, finds
no register of the lane clocks or of test phases 0 to 3 at the top and
counts from the clock's edge at the port. The specification counts the
budgets from the mean arrival at the port registers, which sit in the
partitions, and only the flat timing can see them. So the command cannot
time these inputs as the specification states, and the constraints may
not correct it: the top's sign-off view of them stays 1.3 ns optimistic
for setup and 0.5 to 0.9 ns pessimistic for hold, and ``make flat-timing``
stands in for their setup. T22 was stopped in its detailed route, and the
commit is not taken.

What remains is a design that meets both views: the sign-off's hold at
the fast corner, from the clock port, and the flat setup at the slow
corner, from the aligner registers. The four delay cells on
``serdes_rx_data_1[23]`` give 1.03 ns at the fast corner and 2.83 ns at
the slow corner. Three of them (``hold7359``, ``hold7360``, ``hold9131``)
are in the clock tree stage's database, and the fourth (``hold11187``)
came from the ECO stage's second pass, whose hold repair to 0.1 ns found
174 endpoints under that margin on the first pass's route. On T21's final
database the top's own view, read in OpenROAD with the partitions as
blocks and the constraints of every mode (the flow's merged set gives the
same), has this input's hold at the fast corner at +0.484 ns in the test
modes and +0.930 ns in func, so about two of the cells are more than that
view needs at the end, and each costs about 0.7 ns of setup at the slow
corner. A copy of the second pass's session up to its hold repair, on
T21's first-pass route with its extracted wires at both corners, read this
input's hold in the test modes at +0.092 ns and +0.605 ns in func before
the repair, under the pass's hold margin of 0.1 ns, and +0.344 ns after
the one delay cell it added; the final route in the top's own view gives
+0.484 ns. The hold repair keeps setup slack, but the top's view gives
these inputs 1.42 ns of setup at the slow corner, so nothing stopped it.
The next fix follows from that: the constraints that the flow alone reads
(the merged set of every mode, which the sign-off modes never read) can
count these inputs' setup budgets from the partitions' registers, as the
flat timing does, which is only more pessimistic than the sign-off's view,
and leave their hold budgets as the sign-off holds them. Hold repair then
keeps the flat setup when it adds delay; on T21 three of the four cells
would have left about +0.20 ns of hold in the top's view and +0.75 ns of
flat setup.

A second copy of that session, with only the flow's merged constraints
changed to add the setup budget of each SerDes input counted from its
partition's clock pin with the partition's insertion (1.26 or 1.27 ns),
shows that this alone is not enough: before the hold repair the input
read +0.911 ns of setup at slow in that view (flat, with the same three
cells, about +0.75 ns), the repair still added its cell, and the view read
+0.246 ns after it, above the pass's setup margin, where the flat run
gives -0.029 ns. The partitions' timing models read the path about
0.27 ns faster than the flat run once the cell is in; the part of it that
the clock derating inside the partition takes has not been measured. So a
flow-only setup budget must carry that difference too before the hold
repair's setup guard can stop the cell; nothing of it has been built.
Until then the miss is listed in ``signoff/pending`` with its figure.


T23: the hold repair keeps the flat setup (2de5eb5)
---------------------------------------------------

The ECO stage's hold repair now works with the SerDes inputs' setup
budgets counted as the flat timing counts them, and every other step of
the stage keeps the constraints as they were. ``eco.tcl`` calls a level's
``::eco_hold_guard`` with 1 before the hold repair and with 0 after it;
the top's ``eco_prepare.tcl`` then raises each ``serdes_rx_data_N`` input's
setup budget for ``rx_clk_N`` from 2.45 ns to 2.45 ns plus the clock's
arrival at the aligner registers at slow (1.285 ns for lanes 2K, 1.299 ns
for lanes 2K+1: T21's flat launch, 0.034 ns of it in the top), plus
0.4 ns, plus a margin of 0.1 ns for the new route, and sets it back to
2.45 ns after the repair. The repair keeps setup slack where it adds delay,
so it now leaves out a cell that would take such an input's flat setup
under that margin. The budget carries no reference pin, as in the SDC,
so the hold budgets stay as they are, and the sign-off modes never read
these constraints.

The 0.4 ns comes from copies of T21's second pass up to its hold repair,
on T21's first-pass route with its extracted wires at both corners
(OpenROAD on 4 threads; T22's section has the first of them). Each gives
``serdes_rx_data_1[23]``'s setup at slow in the view that the hold repair
works in::

    extra setup budget                           before   after the repair
    partition clock pin + insertion, whole pass  +0.911   +0.246 (cell added)
    the same + 0.3 ns, whole pass                +0.616   +0.616 (no cell)
    the same + 0.3 ns, hold repair only          +0.616   +0.616 (no cell)
    arrival + 0.3 ns, no reference pin           +0.736   +0.071 (cell added)
    arrival + 0.4 + 0.1 ns (2de5eb5)             +0.536   +0.536 (no cell)
    flat timing of T21, with the cell                     -0.029

With the arrival alone the fourth row's view would read the path at
+0.371 ns after the cell, where the flat timing gives -0.029 ns, so the
partitions' models read it 0.4 ns faster than the flat run. The rows with
a reference pin read 0.12 ns less than the fourth row for nearly the same
budget; that difference has not been traced. The other trials show why
the adopted form has no reference pin and covers the hold repair alone.
With the budget over the whole pass, the setup repair removed 33 buffers
on partition 0's SerDes inputs. An input delay with the partition's clock
pin as reference moved the reference of the input's existing budget for
that clock, hold budget included (the input's hold for rx_clk_1 read
+0.654 ns instead of +0.605 ns), and setting it back left it there, while
the sign-off's SDC procedures refuse to unset an input delay that has a
reference pin. In the adopted form the second pass inserted 7 hold
buffers instead of 10, and the worst hold in its view after the repair
was +0.065 ns; ``serdes_rx_data_1[23]`` and ``[52]`` kept their three
delay cells at the top, at +0.092 ns and +0.098 ns of hold in the test
modes' view, under the repair's 0.1 ns margin.

T23 is the top of 2de5eb5 in a copy of T21's build folder at THREADS=8:
the partition's ECO stage ran again (``eco.tcl`` changed) and gave P13's
database byte for byte, so the top's earlier stages stayed, and the
top's first ECO pass equals T21's byte for byte (its hold repair inserted
30 buffers as T21's did). The second pass ended with no setup miss (WNS 0.000) and
hold +0.047 ns in the flow's view. Its sign-off run (``signoff run
signoff/khojak_phy.toml``) gives setup +0.156 ns and hold +0.047 ns, and
every check passes but the goals (receive latency, as before) and the
record, whose excepted endpoints were still T21's (4,908 against
4,905). ``make flat-timing`` on T23 with P13 passes::

    mode     corner   setup_ns    hold_ns verdict
    func     slow        0.156      0.150 ok
    func     fast        2.545      0.032 ok
    shift    slow        1.889      0.150 ok
    shift    fast        4.927      0.032 ok
    capture  slow        1.889      0.150 ok
    capture  fast        4.927      0.032 ok
    scan_en settling, slow: 5.191 ns against 50.0 ns, ok
    scan_en settling, fast: 1.973 ns against 50.0 ns, ok

The worst path at slow is the striper's ``word_pad[1]`` to
``send_kind[17]`` (+0.156 ns); the worst SerDes input is now
``serdes_rx_data_1[2]`` at +0.159 ns, and ``serdes_rx_data_1[23]`` has
no fourth delay cell in the final netlist.

``make signoff`` from a clean clone of 2de5eb5 (``make_signoff.rst``,
sixth run) built P14, equal to P13 byte for byte, and T24, whose final
database, DEF and netlist equal T23's; its flat timing step passes with
the figures above, and the top's sign-off run gives T23's figures
(setup +0.156 ns, hold +0.047 ns). The flat timing miss is closed, and
its row leaves ``signoff/pending``. What stays of it: the sign-off
command still times these inputs from the clock port, so the top's
sign-off view of them remains 1.3 ns optimistic for setup at slow and
``make flat-timing`` is the check that covers their setup; the 0.4 ns
for the partitions' models and the aligner registers' arrival are
figures of P13 and T21 written into ``eco_prepare.tcl``, which a changed
partition would have to measure again.
