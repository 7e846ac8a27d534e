Partition placement
===================

Run P1 placed ``khojak_lane_pair`` globally at -0.797 ns. The worst paths were
fanout trees that repair built from ``sg13g2_buf_1`` under the kit's fanout
limit of 8 (0.5 ns on the aligner's select nets), and transmit paths from the
merged ``tx_type`` register.

::

    wns max -0.797
    tns max -10.348
    cells 20318 buffers 4216 flops 3344 macros 4

The fix barred ``sg13g2_buf_1`` from repair and added a second repair round in
detailed placement without buffer removal. In trial runs the first took the
WNS from -0.82 to about -0.33 ns and the second from -0.42 to -0.11 ns.

Run P2 (detailed placement, commit 10e99df):

::

    wns max -0.201
    tns max -1.772
    cells 20651 buffers 4542 flops 3344 macros 4
    cell_area 393571 um2 macro_area 385067 um2 core_area 1369146 um2 utilization 56.9 %

===========  ==========  ==========
             P1          P2
===========  ==========  ==========
WNS          -0.797 ns   -0.201 ns
TNS          -10.3 ns    -1.77 ns
buffers      4,216       4,542
===========  ==========  ==========

The remaining worst paths run from the SRAM's read data (5.54 ns after its
clock) through the wrapper's test bypass mux into ``data_q``. They need
``data_q`` placed at the macro pins, which the flow does not yet force. The
eight chains hold 412 or 413 flops, with two lockup latches where a chain
changes clock. The floorplan and scan target check passes on P2. Hold was not
measured, because the clock trees are not built.
