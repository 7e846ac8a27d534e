Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault below was shown with its failing
case and fixed in the specification. A second reading of the plan found the
cases marked as the second review. The table names the run or check that
covers each case. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - SKIP words dropped from the read-ahead queue after the SRAM read spend a
       read slot, so with a lane clock 100 to 200 ppm fast the stored fill
       still rises and the FIFO overflows within milliseconds.
     - high
     - The read side skips the SRAM address of the third SKIP word, which it
       knows from the first SKIP word two reads ahead. A SKIP set is three
       SKIP words and a MARKER.
     - ``test=compensation_fast``: far end fast by a compressed offset over many sets,
       every fill checked against 256.
   * - Holding every lane at every MARKER until a registered release returns
       stops reads for four cycles or more while writes go on, so the fill
       gains about three words per set with equal clocks.
     - high
     - An eight-stage read-ahead queue, deeper than the four-cycle round trip.
       The release is timed to the latest lane's MARKER, so aligned lanes pass
       without stopping and only a lane that is ahead holds, by its lead.
       Insertion is one cycle on all lanes, decided before the set.
     - ``test=compensation_fast``, ``test=compensation_slow``: idle link over many sets at
       both signs of offset, fills checked.
   * - A bit error in one lane's MARKER means that lane never holds, the other
       seven wait for ever and their FIFOs overflow.
     - high
     - Release after 96 cycles, the largest skew, even if a MARKER is missing,
       count a deskew error and fall back to polling. The write side flags a
       full FIFO. A lane also releases itself after 128 cycles of holding.
     - ``test=errors``: a corrupted MARKER on each lane, and a lane losing
       lock in mid-traffic.
   * - With SKIP sets only between packets, back-to-back 280-byte packets end
       on row 0 of a word, and the next packet's rows accepted with that word
       wait behind the set for 9 or 10 cycles.
     - high
     - SKIP sets may fall at any word boundary, inside packets too, because
       the receive FIFO removes them. ``ll_tx_ready`` drops for the flush and
       the set, so no accepted row waits behind a set.
     - ``test=short``: 280-byte back-to-back packets with per-byte latency
       across SKIP sets.
   * - A ready signal fixed a cycle ahead cannot see the word it accepts, so
       six carried rows and a word with two packet ends send one row 9 cycles
       late.
     - high
     - ``ll_tx_ready`` is a register computed from the accepted word's end
       flags and the carry. It drops for one cycle once seven rows or more are
       carried, so a row waits at most two cycles.
     - ``test=short``: mixed lengths of 32 bytes and more, every byte's
       latency checked. Packer cycle model.
   * - Seven one-row packets in one word need four packer passes, 10 cycles of
       transmit latency.
     - medium
     - Packets are 4 to 528 rows, so a word holds at most two packet ends. The
       fixed pipeline is six stages, which leaves two cycles for the carry.
     - Packer cycle model over all length mixes. ``test=short``.
   * - Nothing can fill a lane row inside a packet, so a gap in
       ``ll_tx_valid`` made the far end take IDLE characters as payload.
     - medium
     - A row of eight PAD characters is a filler row, allowed anywhere and
       dropped by the destriper. IDLE words are sent only between packets.
     - ``test=gaps``: valid gaps inside packets.
   * - The top's planned full-width stages needed about 3,800 flops, 4,100 to
       4,400 with control, against eight chains of 500.
     - medium
     - Three transmit and three receive full-width stages in the top, about
       3,400 flops.
     - Flop count at the first synthesis. Chain lengths in the scan report.
   * - Metal1 rails and TopMetal2 straps are both horizontal, so top-level
       cells in the east port-buffer strip and in the channels had no path to
       a tap.
     - medium
     - TopMetal1 vertical straps over every top-level row area. Hard placement
       blockage in the channels.
     - The flow's unconnected-supply check at the top. IR-drop runs.
   * - A lane reset clears the Gray write pointer asynchronously, so the
       core-side synchronizer can capture any value before the reset reaches
       the read side.
     - medium
     - The lane reset's assertion clears the lane's read side directly,
       through a reset synchronizer on the core clock.
     - ``test=resets``: lane resets in mid-traffic at varied phases.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - SDP takes lane 0, so byte 7 of each link-layer row travels with the
       next row. Across a SKIP set or a valid gap that byte waited for the next
       word, 12 cycles on transmit and 9 on receive, and without limit across
       a long gap.
     - high
     - Before any cycle in which no next row can follow, the held byte is sent
       in lane 0 of a row with PAD in lanes 1 to 7, and the packet goes on
       unshifted. The destriper follows both alignments.
     - ``test=gaps`` and ``test=short``, per-byte latency on both paths.
       Packer cycle model counting bytes.
   * - A SKIP drop on one early lane alone sheds nothing, because that lane's
       MARKER then holds one cycle longer. With large lane skew the early lane
       overflows on a healthy link.
     - high
     - The deskew control decides the drop for all lanes. When any lane is
       above the high mark, every lane drops the third SKIP word of the same
       set.
     - ``test=compensation_fast``: 90 words of lane skew, lane 0 early.
   * - A core reset alone clears the read pointer while the write pointer runs
       on, so the reader returns words 256 positions old with a legal fill.
     - high
     - A core reset also clears every lane's write side, through a reset
       synchronizer on that lane's clock. Each reset lasts at least 8 core
       cycles.
     - ``test=resets``: core reset alone in mid-traffic.
   * - One flush cycle cannot empty an eight-row carry before a SKIP set, so
       one row waits through the set, 12 cycles.
     - high
     - The flush lasts until the carry and the held byte are empty, one or two
       cycles, and the set follows.
     - Packer cycle model with sets at every phase. ``test=short``.
   * - ``scan_en`` must change within the 10 ns between phase 4 and the next
       phase 0 edge, which no mode times.
     - medium
     - The phase generator starts from a defined state. The tester stops
       ``test_clk`` after a phase 4 edge, changes ``scan_en`` and waits a
       settling time before restarting it.
     - Open: the settling time is to be checked against the routed
       ``scan_en`` delay once the layout is routed.
