Partition routing and first sign-off
====================================

Runs P3 and P4 took ``khojak_lane_pair`` from the placed netlist through
clock trees, global and detailed routing, antenna repair, fill and GDS, and
then through a whole ``signoff run``. Both ran at THREADS=8.

Clock trees
-----------

The first tree (P3, before commit bfc1648) had a mean ``core_clk`` latency of
4.8 ns and missed hold by 9.8 ns. The clock path showed a chain of 35 buffers
between the core clock mux and the FIFO's clock gate:

::

     1    0.017    0.098    0.226    0.818 ^ u_core_clock_mux.u_mux/X (sg13g2_mux2_2)
     2    0.058    0.044    0.149    0.967 ^ rebuffer4247/X (sg13g2_buf_16)
     1    0.009    0.030    0.132    1.100 ^ rebuffer4280/X (sg13g2_buf_8)
    ...
     1    0.010    0.080    0.174    4.525 ^ u_rx_fifo_0.u_queue_clock_gate.u_gate/GCLK (sg13g2_slgcp_1)

The placement stage's ``repair_timing`` had buffered and cloned the clock
nets while the clocks were still ideal, and the tree builder then balanced
every other branch against them (1,004 delay buffers). The placement stage
now marks every net of the clock network as untouchable during repair. The
tree builder's non-default rule stopped the repair after the tree with
ODB-0445, so the trees are built without one.

Routing
-------

Global routing of the partition had no overflow with 65% of Metal2 and 50% of
Metal3 reserved. Detailed routing converged in four passes (55, 3, 9 and 0
violations) in about 12 minutes, and two antenna violations were repaired in
one round.

First sign-off
--------------

The first whole run (P3) stopped in every netlist check, because the scan
stitch named each lockup latch's tie cell like its net, which no Verilog
reader accepts:

::

    ERROR: Cannot add cell `\scan_tie_0' because a signal with the same name was already created

Once the names were apart, the slack check failed in every mode on paths that
the mode never uses: scan inputs timed against ``test_phase_clk`` in
functional mode (-19.5 ns), and the SerDes and west ports timed against the
stopped functional clocks in the test modes (-2.6 ns setup, -1.9 ns hold).
Each mode now defines only the clocks that run in it, and the test modes
time every port against ``test_phase_clk`` with the scan ports' budget.

=========================  =============  =============
check                      P3             P4
=========================  =============  =============
setup, func, slow          -19.538 ns     -0.544 ns
hold, func, fast           -0.729 ns      -0.021 ns
setup, shift, slow         -2.640 ns      met
hold, shift, fast          -0.882 ns      -0.036 ns
crossings                  68 unlisted    pass
drc, lvs                   pass           pass
=========================  =============  =============

P4's first pass missed functional setup by 0.68 ns on the lockup latches'
paths into scan inputs, which the functional mode never shifts. Those are
now bounded like the other crossings through the latch outputs (commits
c0b91e5 and 1220897). The whole run on the same layout then ended OPEN with
28 checks passed, DRC, LVS, IR drop (0.21% functional, 0.12% in the shift
workload, against 0.6%), crossings, equivalence, gate-level simulation,
coverage and mutants among them. ``khojak_lane_pair_signoff.txt`` holds its
check lines. The worst setup path is the SRAM read data into its first flop:

::

    fail setup/func/slow_1p08V_125C: -0.54447 ns (at least 0),
      u_rx_fifo_0.u_sram_low.u_macro/B_DOUT[31] to u_rx_fifo_0.data_q[31]_reg/D;
      17 of 6853 endpoints miss

Still open after P4: two hold misses of 21 ps at the fast corner on SRAM
write addresses, and 13 hold misses of up to 36 ps in the test modes from
``tx_data_1`` inputs. The flow repairs hold against the functional clocks on
the west ports only, so the test modes' port paths get no hold repair.

Experiments P5a and P5b (not adopted)
-------------------------------------

Two changes against P4's misses were each run from the floorplan through
GDS and a sign-off run in a checkout of their own at THREADS=4, on commit
6c6d8a1 with the changes below applied. Neither closed the partition, so the
flow keeps P4's settings, and both are the starting point of the next round.
The sign-off runs were stopped after the slack, clocks and electrical checks
had reported, so their DRC, gate-level simulation and mutant results are not
known.

The cause of P4's setup miss, read from its worst path: the tree builder
delays each memory's clock to the registers' latency (a chain of ten
``delaybuf_*`` cells, 1.4 ns, so ``B_CLK`` arrives at 2.24 ns while
``data_q`` is clocked at 1.93 ns), and the memory's read access takes
5.57 ns at the slow corner. The mux behind ``B_DOUT[31]`` stands at the
memory pin (x = 1,464 um) but drives 317 fF of wire to its flop
``data_q[31]`` at x = 153 um, where the placer put it by its loads: 0.81 ns
in the mux, 1.04 ns of slew and 0.57 ns of setup time at the flop.

=============================  ==============  ==============  ==============
check                          P4              P5a             P5b
=============================  ==============  ==============  ==============
setup, func, slow              -0.544 ns       -0.850 ns       -0.128 ns
hold, func, slow               met             met             -0.028 ns
hold, func, fast               -0.021 ns       met             -0.050 ns
hold, shift and capture, fast  -0.036 ns       met             -0.091 ns
removal, func, fast            met             -0.019 ns       met
port skew, core_clk            within 0.5 ns   0.758 ns        within 0.5 ns
capacitance                    met             met             345 fF (300)
=============================  ==============  ==============  ==============

- P5a built the trees with ``clock_tree_synthesis -no_insertion_delay``
  and added the test modes' port budgets against ``test_phase_clk`` to the
  flow's all-mode constraints (``-add_delay``). The delay chain went away and
  every hold miss with it, but the memory clocks still arrived 0.75 ns
  before ``data_q``'s, hold repair put a ``dlygate4sd3_1`` (1.57 ns at the
  slow corner, driving 150 fF) behind the read-data mux, and setup fell to
  -0.850 ns. The port registers' clock spread grew to 0.758 ns, over the
  0.5 ns limit.
- P5b kept the stock trees and the port budgets of P5a, and moved each
  read-data mux and its ``data_q`` flop to the memory pin after global
  placement (256 cells). The read path met; the long wire now hangs on the
  flop's output (345 fF against the kit's 300 fF), and the worst setup path
  runs from ``data_q[59]`` into ``read_pointer_plus_q[8]`` (-0.128 ns). The
  test modes' hold misses grew to 91 ps, so the port budgets of P5a are not
  what removed them there.

Next: the pin placement of P5b with a buffer tree on ``data_q``'s outputs
(repair of the flop's load at the pin), and hold repair on the test modes'
port paths read from a run that loads the test-mode constraints themselves.
