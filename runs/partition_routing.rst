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
