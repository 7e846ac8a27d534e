Top clock tree
==============

``khojak_phy`` takes core_clk at a pin at mid-height on the west edge. The
clock drives the four partitions' ``core_clk`` pins directly and, through
the test clock mux, the 3,968 registers of the 302 um wide, 3.9 mm tall
west strip: 3,498 on the mux's own net and 470 behind the striper's input
clock gate. Because the partitions' views put 1.56 ns of insertion delay
(slow corner, midway between ``min_clock_tree_path`` and
``max_clock_tree_path``) behind their clock pins, the pins must be clocked
that much earlier than the top's registers.

The tree before
---------------

T6 built the tree with the tree builder's defaults on the whole strip: an
H-tree of 17 buffers from the mux to each register, with the mux placed by
the placer at the strip's east side. On its placement estimate the
registers spread 0.93 ns at the slow corner, and six ``ll_rx_data``
registers sat up to 0.595 ns after the mean, against the port-skew limit of
0.5 ns.

The stage's setup repair also worked inside the tree. It put 93 buffers
(``rebuffer*``, mostly ``sg13g2_buf_2``) on clock nets, in front of the
clock gate, on the H-tree and on its leaves. Part of T6's spread, and the
late port registers, came from that repair and not from the builder.

The tree now
------------

``flow/khojak_phy/clock_trunk.tcl`` builds the top's tree, and
``flow/clock_tree.tcl`` sources it for a level that has such a script. The
partition has none and keeps the builder's own tree with the same options.
The script finds every object by query: the clock's port, the one cell on
the port's net (the mux), the macros on that net, the registers and gates
on the mux's output and the registers that a timed path joins to an
``ll_*`` port. The steps are:

#. An entry buffer is placed at the clock pin. The mux and the clock gate
   are moved to the middle of the strip.
#. From the mux, a column of ``sg13g2_buf_16`` down the middle of the strip
   (x = 171 um) splits in two at each of five levels. Each branch has
   repeaters at most 250 um apart, so every path to the 32 taps (104 um of
   the strip each) has the same length and the same ten stages. The gate
   gets a column of the same shape beside it, 15 um east.
#. Each tap drives one group buffer for the link-layer input registers,
   one for the output registers and one for the rest of its band. The
   tree builder then builds the leaves below the 78 groups
   (``clock_tree_synthesis -clk_nets``), without dummy loads.
#. A trunk of the same kind, 20 um west of the partitions' clock pins,
   runs from the entry buffer to the four pins. It is built before the
   leaves, because the builder's long-wire repair otherwise left two
   unloaded buffers on the entry net.
#. The groups are measured at the slow corner on the placement estimate.
   Each group more than 0.05 ns before the latest one gets an
   ``sg13g2_buf_8`` in front of its group buffer, one round at a time. The
   shallow leaves of the sparse port and gated groups are the reason,
   since they are 0.3 ns earlier than a dense group's leaves.
#. The partitions' pins are compared with the registers' mean less the
   views' 1.56 ns. When the pins are early, pads go in front of the
   partitions' trunk. When they are late, pads go in front of the mux.
   Here the partitions' trunk (1.13 ns for 1.46 mm of wire) was the longer
   one, so four pads in front of the mux set the registers' mean.
#. Setup and hold repair run with the tree's nets and cells marked
   untouchable, and the marks are cleared at the end of the stage.

The output registers' groups aim at ``CLOCK_OUTPUT_OFFSET`` (0.25 ns) after
the rest. On the balanced tree with no offset, the destriper's paths from
``lane_data`` into ``ll_rx_data`` and ``ll_rx_end`` missed setup by
0.242 ns after repair. Those registers may arrive up to 0.5 ns from the
mean, so half of that goes to the paths into them. Set the offset to 0 if
you want the tree balanced throughout. The settings are under "Clock tree"
in ``flow/khojak_phy/config.mk``.

The script reports its progress. From the final run:

::

    trunk: clock_trunk has 31 taps for 3498 sinks
    trunk: clock_gated_trunk_1 has 22 taps for 470 sinks
    trunk: groups arrive at 2.018 to 2.329 ns at the slow corner
    trunk: round 6 padded 20 groups, now 2.279 to 2.617 ns
    trunk: partition pins at 1.131 ns, needed 0.802 (registers 2.362, view 1.560)
    trunk: partition pins at 1.135 ns, needed 1.177 (registers 2.737, view 1.560)
    trunk: registers 2.737 ns on average, groups 2.654 to 2.993, port groups -0.078 to +0.256 from the mean
    trunk: partition pins 1.135 ns, -0.042 from their target, 208 pad buffers in all

Results
-------

All three columns come from the same placed database, T6's
``4_3_detail.odb`` and its partition views, with the clock-tree stage alone
run by ``make cts LEVEL=khojak_phy`` at THREADS=3. The earlier stages and
the partition's views were passed to make as old files (``-o``), so that
make did not rebuild them. "Before" is T6's own ``5_1_clock_tree.odb``. The
stage run again with the old script at three threads gave the same stage
report (setup -0.208 ns, hold +0.048 ns), so its logs serve for the rest
of that column. "Balanced" is commit f7796e9 (no offset), and "final" is
commit d78096e.

Insertion delay, port registers and partitions are measured in the
functional mode with clocks propagated and the placement estimate, as the
flow's stages time, at the slow and fast corners. Arrivals are midway
between early and late, as the sign-off library measures them. The port
registers are the 1,007 that a path joins to any port other than the
clocks, scan and test ports (942 of them on ``ll_*``). A partition's
offset is its pin's arrival plus its view's delay (1.56 ns slow, 0.68 ns
fast) less the registers' mean. ``make report-clocks`` extracts its
parasitics from the database. On a database without routing that gives pin
loads without wires, so its numbers are lower than the estimate.

==========================================  =================  =================  =================
figure                                      before             balanced           final
==========================================  =================  =================  =================
registers, slow: min / mean / max (ns)      3.431 3.700 4.365  2.719 2.791 2.841  2.643 2.745 3.043
registers, slow: spread (ns)                0.934              0.122              0.400
registers, fast: min / mean / max (ns)      1.693 1.829 2.097  1.282 1.322 1.350  1.223 1.277 1.409
registers, fast: spread (ns)                0.405              0.068              0.185
``make report-clocks``, core_clk (ns)       2.621 to 3.370,    2.237 to 2.358,    2.220 to 2.587,
                                            spread 0.749       spread 0.121       spread 0.367
port registers from the mean, slow (ns)     -0.203 to +0.595   -0.054 to +0.048   -0.083 to +0.297
port registers from the mean, fast (ns)     -0.136 to +0.259   -0.028 to +0.022   -0.040 to +0.132
port registers over 0.5 ns                  6                  0                  0
partitions' flops from the mean, slow (ns)  -0.068 to +0.078   +0.035 to +0.038   -0.052 to -0.049
partitions' flops from the mean, fast (ns)  -0.179 to -0.106   +0.044 to +0.047   -0.014 to -0.012
clock buffers                               972                1,429              1,497
worst register clock slew (ns)              0.177              0.043              0.043
setup WNS / TNS after repair (ns)           -0.208 / -0.577    -0.242 / -1.939    -0.235 / -0.494
hold WNS after repair (ns)                  +0.048             +0.051             +0.051
hold buffers                                2,331              1,165              1,286
cells / cell area (um2)                     25,971 / 607,967   25,224 / 610,123   25,397 / 613,153
==========================================  =================  =================  =================

In the final column the registers' spread is the offset by design. The
other groups lie within about 0.1 ns of each other, as in the balanced
column.
The final tree's 1,497 buffers are 131 in the trunks, 17 in the
partitions' trunk, the entry buffer, 78 group buffers, 208 pads
(``sg13g2_buf_8``) and 1,062 leaves from the tree builder. Before, 93 of
the 972 were repair buffers. The hold buffers fell by half because the
registers no longer see each other up to 0.9 ns apart.

Commit 8b751c8 (the offset, with the partitions' trunk still built after
the leaves) ended its stage with setup and hold met (0.000 ns, +0.051 ns).
Its tree was 0.07 ns slower but otherwise the same. The final run's setup
repair ended at +0.033 ns by its own estimate, and the 1,286 hold buffers
placed after it took four ``ll_rx_data`` endpoints back to -0.235 ns. The
stage repairs setup only once, before hold, so its last setup figure
varies by about that much between equal trees. The remaining paths are the
destriper's, from ``lane_data[297]_reg``:

::

    Startpoint: lane_data[297]_reg
    Endpoint: ll_rx_data[59]_reg
                                        -0.235   slack (VIOLATED)

Not run
-------

- Global and detailed routing, the final database and ``signoff run`` on
  the new tree. Port skew at sign-off, on extracted wires at every corner,
  is therefore not known, and neither is clock slew at the typical corner
  (150 ps limit). The estimate gives 43 ps at slow.
- The global-route stage repairs setup and hold without marking the tree
  untouchable, so it can rebuffer the tree as the clock-tree stage did.
  That was not checked.
- The partition's clock-tree stage was not run again. Its call is the same
  ``clock_tree_synthesis`` with the same options.
- The script was not run on the RTL with the destriper's new registers. It
  finds registers, gates and ports by query, and the column and bands
  follow the registers' placement.
- Balance is set at the slow corner only. The partitions land 0.05 ns
  early at slow and 0.01 ns early at fast, because their views scale
  differently from the top's buffers between corners.
