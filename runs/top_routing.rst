Top routing
===========

Runs T4, T5 and T6 took ``khojak_phy`` from placement through clock trees
and routing on the routed partition's views (P4), at THREADS=8. T6 is the
first to reach GDS and a whole sign-off run.

Strip width
-----------

T4 placed the top's logic in a west strip 205 um wide, sized at 53% of its
synthesized area. After the clock trees its setup missed by only 0.076 ns, but
global routing could not remove overflow. With the flow's reserves (65% of
Metal2, 50% of Metal3) it was still iterating after 28 rounds, and with light
reserves (15% and 5%) it ended at 2,439 overflowing gcells:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          300817        134955           44.86%             0 /  3 / 1038
    Metal3          372864        131839           35.36%             2 /  1 / 686
    Metal4          342832        133478           38.93%             0 /  4 / 576
    Metal5          411520         32674            7.94%             2 /  1 / 139

The congestion map put the overflow at x = 200 to 600 um and y = 2,000 to
2,600 um, inside the outline of ``u_lane_pair_1``, where the top has no
tracks ("capacity:0 usage:1"). A net listed there, ``net2536``, joins two
buffers at x = 142 um, 967 um apart in y: the strip's vertical buses had run
out of Metal2 and Metal4 and were pushed sideways over the partition. The
link-layer rows reach every lane, so each row's bytes run the height of the
strip.

The strip is now sized at 36% (302 um), and the top reserves 30% of Metal2
and Metal3 and 10% above. T5's global routing ended without overflow after
ten rounds.

T5
--

T5 ran its stages through the clock trees with the files of commit ad18a53.
Its global routing was started again with commit 1220897's single antenna
round in a checkout of its own, on the same clock-tree database, since the
earlier stages do not read that setting. It kept setup at -0.208 ns and hold at +0.048 ns after the
clock trees. Before repair at global routing its worst paths were
-0.973 ns of setup in the destriper's look-ahead and -0.128 ns of hold from
the partitions' status outputs into the top's registers:

::

   1.002    1.002   clock network delay (propagated)
   0.000    1.002 ^ u_lane_pair_1/core_clk (khojak_lane_pair)
   0.849    1.851 v u_lane_pair_1/sts_fill_0[7] (khojak_lane_pair)
   0.026    1.877 v u_registers.fill[23]_reg/D (sg13g2_sdfrbpq_1)
   ...
   2.071    2.071   clock network delay (propagated)
           -0.128   slack (VIOLATED)

The top's tree reaches its own registers about 1 ns after the partitions'
clock pins, and the partitions' views add their own insertion delay inside
the clock-to-output arcs, so the top's registers see the partitions' outputs
early. Repair at global routing adds hold buffers there.

Antenna repair then took over 40 minutes a round on the strip's crowded
buses (348 violations after the first round, 268 after the second, 416
diodes), so the top now repairs once at global routing and again after
detailed routing. A stack sample of the repair showed the time in the global router's
rerouting of the nets that the diodes touched
(``GlobalRouter::repairAntennas``, ``updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``), so even one round costs most of that time.
T5's detailed routing, GDS and sign-off run did not finish; T6 took its
place.

T6
--

T6 ran with the flow files of commit 6c6d8a1, which leaves the top's
antenna repair to the rounds after detailed routing
(``ANTENNA_ITERATIONS = 0``). Its stages up to the clock trees have the
same inputs as T5's and were taken from T5's database; global routing,
detailed routing, the final database and the GDS ran in a checkout of their
own. ``make signoff`` in a clean checkout of the same commit rebuilt the
same top from RTL: its DEF and netlist came out byte for byte equal to T6's
(``make_signoff.rst``).

==========================  ==========  ====================================
stage                       time        result
==========================  ==========  ====================================
global route and repair     1,612 s     no overflow; setup -0.899 ns, hold
                                        -0.025 ns (global-route estimates)
detailed route              1,583 s     0 violations
antenna rounds 1 to 3       6,005 s     333, 25 and 6 nets with violations
                                        before each round, 1 after the last
final, GDS                  39 s
==========================  ==========  ====================================

Each antenna round after detailed routing took 30 to 40 minutes, not the few
minutes a diode's own net would need: the flow's repair ran five
iterations, and on routed wires the repair warns that it should run one
(GRT-0121); its later iterations rerouted nets in the global router with
jumpers, and the detailed router then started again from 20,846
violations. One iteration a round is the next change.

The whole sign-off run of T6 (``signoff run signoff/khojak_phy.toml -j 6``)
took 24 minutes and ended FAIL with 20 checks passed, DRC, LVS, routing,
grid, equivalence, RTL, gate-level simulation, bench, power, coverage and
mutants among them. Its misses:

::

    FAIL  antenna      1 net: rx_data[34] on Metal2 at hold10683/A (ratio 380.80, at most 200.00)
    FAIL  structure    16 unread inputs not listed: reg_wdata[16] ... reg_wdata[31]
    FAIL  crossings    unlisted/func: 40 crossings, unlisted/capture: 8; reset/core_rst_n
                       reaches u_lane_pair_0.core_rst_n, which is no flip-flop
    FAIL  electrical   slew/func/slow: 866 pins over 0.8 ns, worst load_slew3598/A 1.798 ns
    FAIL  slack        setup/func/slow: -1.8305 ns, lane_data[193]_reg/Q to ll_rx_end[2]_reg/D,
                       106 of 9119 endpoints; hold/shift/fast: -0.157 ns, serdes_rx_data_0[46]
                       to u_lane_pair_0/serdes_rx_data_0[46], 213 endpoints
    FAIL  clocks       port_skew/func/slow/core_clk: 0.679 ns (at most 0.5), 6 of 1005 port registers
    FAIL  ir           drop/VSS 1.958 %, drop/VDD 2.112 % (at most 1), over 5 pin shapes on TopMetal2
    OPEN  levels       khojak_lane_pair: its own run is OPEN
    OPEN  goals        bench_rx_latency_cycles: 8 (at most 7)

Structure and crossings were configuration: ``reg_wdata[31:16]`` is
unread because no register holds more than bits 15 to 0, and the raw resets
and chain inputs that enter the partitions are synchronized or shifted
inside them, where the partition's own run checks them. Commit 49489e6
lists both, and a run of those two checks on T6 then passed. With those
entries and the pending rows of commit 02ea7f5, a second whole run on T6
(``-j 4 --record``, 27 minutes beside other runs) ended ``SIGNOFF OPEN
khojak_phy (not signed off): 22 passed; open: antenna, ir, slack, clocks,
electrical, levels, goals`` and recorded the top's figures in
``signoff.csv``; ``khojak_phy_signoff.txt`` holds its check lines. The rest
stand in ``signoff/pending`` with their figures:

- Setup: the destriper's look-ahead into the link-layer output registers,
  which global-route repair had left at -0.899 ns by its estimate.
- Slew: the top's constraints limit slew to 0.8 ns; repair ran on
  global-route estimates, and the extracted strip nets, with their 2,376
  partition diodes and 462 repair diodes as load, reach 1.8 ns. The kit
  notes report the same at a top with diodes, cured by a larger slew margin
  in repair.
- Hold in the test modes: the SerDes inputs enter the partitions within the
  test modes' port budget of the top (0 ns early), and the flow repairs
  hold at the top against the functional budgets only.
- IR drop: the grid takes its supply from five taps on the west edge, so
  the drop builds across the 1.5 mm of the partitions. The top needs taps
  on more edges, or bumps over the partitions.
- The last antenna net and the clock spread of six port registers.

Own scripts on T6: ``make scan-shift LEVEL=khojak_phy`` shifted all 40
chains (8 in each partition of 412 or 413 flops, 8 in the top of 495 or 496)
their full length in the routed netlist. ``make report-clocks
LEVEL=khojak_phy`` gives core_clk 3,968 sinks, insertion 2.619 to 3.534 ns
(mean 3.020) and 0.915 ns of spread at the slow corner, and test_phase_4
the same sinks at 2.692 to 3.608 ns. ``make flat-timing``:

::

    mode     corner   setup_ns    hold_ns verdict
    func     slow      -1.831     -0.012 MISS
    func     fast       2.224     -0.042 MISS
    shift    slow       1.919     -0.012 MISS
    shift    fast       4.896     -0.021 MISS
    capture  slow       1.919     -0.012 MISS
    capture  fast       4.896     -0.021 MISS
    scan_en settling, slow: 7.020 ns against 50.0 ns, ok
    scan_en settling, fast: 2.440 ns against 50.0 ns, ok

Flat timing finds what neither level's own run does: hold -0.042 ns at the
fast corner from the top's ``tx_data`` registers into the partitions'
``data_characters`` registers, against -0.013 ns at the top's own run on
the partition's views. Its first run stopped on 963 drivers without
parasitics; all of them drive nets with no other pin (unused memory read
ports, dangling outputs, the unread ``reg_wdata`` bits), and the script now
counts those apart and fails only on a driver whose net has a load. With
``FLAT_FAULT=tests/cases/flat_timing_fast_clock.tcl`` (core_clk at 2 ns)
setup fell to -6.831 ns in func at the slow corner and the run failed, and
with ``FLAT_FAULT=tests/cases/flat_timing_slow_scan_en.tcl`` (scan_en driven
45 ns after test_clk) scan_en settled in 52.020 ns at the slow corner, over
the 50 ns, and the run failed on it.

The picture ``khojak_phy_routed.png`` comes from ``make image
LEVEL=khojak_phy IMAGE_STAGE=6_final.odb`` on T6: the west strip with its
Metal4 buses, the four partitions as their abstracts, and the SerDes
buffers in the east strip.
