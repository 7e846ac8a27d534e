Top placement
=============

Run T1 placed ``khojak_phy`` with the partition's abstract and timing model at
-5.093 ns, with 1,405 failing endpoints. The top's logic lies in a west strip
190 um wide and 3.86 mm tall, and every decision that combined the eight lanes
in one cycle crossed it. The worst path ran from the destriper's look-ahead
register up to y = 3,546 um and back down to ``ll_rx_data`` through weak gates
on long wires:

::

    1    0.076    1.413    1.938    2.872 v _17001_/Y (sg13g2_nand4_1)
    ...
                                    -5.093   slack (VIOLATED)

The striper chose its rows from ``carry_count`` in the same stage that muxed
the data, through five levels of ``sg13g2_buf_2`` (9.7 ns). The link-layer pins
put byte 7 opposite lane 7, while in the shifted alignment it travels on
lane 0.

The fix, in one run (T2, commit 472526a):

- The striper's packer control stores its row choices in registers, and the
  select and framing stage reads only registers.
- The destriper reduces each lane pair's PAD flags beside its partition, so
  42 nets cross the strip instead of the characters of all lanes.
- Link training registers the TS1-in-ACTIVE term.
- The link-layer pins of byte j face lane (j+1) mod 8.
- The top's flow limits slew to 0.8 ns, so long nets get buffers.

::

    wns max 0.000
    tns max 0.000
    cells 22316 buffers 7020 flops 3977 macros 4

=====================  ===========  ==========
run                    WNS (ns)     TNS (ns)
=====================  ===========  ==========
T1                     -5.093       -2,653.6
old RTL, new pins      -2.127       -1,375.6
T2 with the old pins   -0.660       -31.2
T2 without slew limit  -0.398       -9.5
T2                     +0.122       0
=====================  ===========  ==========

The eight chains hold 496 or 497 flops. Not measured: hold, clock trees and
timing through the partitions in the test modes, because the partition's
timing model is written in functional mode only.

Run T3 (commit d6f8d9e) places the packer's fix for the held byte: when a
word's rows run out while a shifted packet is open, the held-byte row now
follows in the same word. The stage-2 logic shrank, and the worst path moved to
the destriper's look-ahead into ``ll_rx_end`` at +0.014 ns, TNS 0, with 3,973
flops in chains of 495 and 496. Three other ways of writing the same packer
logic placed at -0.436, -2.102 and -1.160 ns, each failing in the destriper,
so the top's slack is fragile: the next change in the top can move it past
the goal. The lasting fix lies in the destriper's look-ahead or in placement
guides for the lane slices, not in the packer.
