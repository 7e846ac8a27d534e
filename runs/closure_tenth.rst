Closure, tenth round
====================

This round lays out the receive FIFO's new SKIP word rule (29df9fc: a word
with SKP in five or more of its seven characters is a SKIP word) and the
ECO stage's removal of buffer chains (44233a2). The partition of this code,
P19, passes every check of the sign-off command but the record. The top,
T30, has no routed layout: its global route ends with 15,938 overflowing
gcells.

The ECO stage's buffer chains (44233a2)
---------------------------------------

T29's second ECO pass put 14 ``sg13g2_buf_2`` in series between
``_14792_`` and ``_14797_``, 6 um apart, on the side branch of the
striper's ``word_pad[2]`` to ``carry_kind[9]``. Each of the setup repair's
rebuffering moves isolated the critical load from a branch that a buffer
of an earlier move already isolated, so every new buffer became the only
load of the buffer before it. Such a buffer adds only its own delay.
Legalized into the strip, which was 96% full, the chain took 1.9 ns and
the path routed at -1.056 ns. Since 44233a2 the stage removes each new
``rebuffer*`` buffer that is the only sink of a net driven by a buffer at
least its size (``remove_buffers`` with the names, never empty), then
repairs setup once more by sizing and pin swaps alone.

A copy of T29's build ran that second pass: it found 22 such buffers,
removed them with no loss of worst slack (+0.191 ns on the repair's
estimates), and the sizing-only repair reached +0.206 ns. The copy was lost
with its machine before its new route ended, so no routed figure of the
change exists. The partitions' ECO stages of P19 found no chain (0 in each
pass).

P19: the partition of this code
-------------------------------

The thirteenth ``make signoff`` (a fresh clone of 4ce27b4) built P19 in
3,215 s; its final database equals that of the twelfth run (c21e299) byte
for byte. The sign-off run gave SIGNOFF FAIL, 28 passed, failed: record,
on one more excepted endpoint than P18's record (14,059 against 14,058).
Setup +0.276 ns and hold +0.027 ns in every mode and corner, DRC, LVS,
antennas, IR drop, power (104.1 mW) and the bench, coverage, mutants and
gate-level simulation passed; its shift-workload IR drop, floorplan and
scan targets, scan shift and clock report passed too.

The top's clock tree needs nine pad buffers (4ce27b4)
-----------------------------------------------------

P19's slow view puts 1.954 ns of insertion delay inside the partition,
midway between its ``min_clock_tree_path`` of 1.694 ns and
``max_clock_tree_path`` of 2.213 ns. The top's trunk script delays the
top's registers with pad buffers ahead of the mux until the partitions'
pins lead them by that much. The pins started 0.807 ns late, each pad moved
the registers by 0.094 ns, and after the eight rounds that the flow allowed
the pins were still 0.058 ns off, so the twelfth run stopped in the top's
clock tree stage (T30a). 4ce27b4 allows 12 rounds; in the thirteenth run
the ninth pad brought the pins to -0.036 ns from their target, with 210 pad
buffers in all.

T30: the top's global route overflows
-------------------------------------

In the thirteenth run the top's global route stopped with GRT-0116:

::

  Metal2   310045   134804   43.48%   2 /  7 / 9194
  Metal3   379887   145242   38.23%   6 /  2 / 5620
  Metal4   398130   146953   36.91%   1 /  6 /  842
  Metal5   485272    42103    8.68%   3 /  2 /  282
  Total                                12 / 17 / 15938

T29 had no overflow at this stage. The congestion report puts every
overflow over partitions 0 and 3 (y = 0 to 700 um and 2,750 to 3,900 um,
x = 900 to 1,800 um), in gcells of no capacity under the partitions'
abstracts, on the nets between the SerDes ports and the partitions' pins:
the east strip between the partitions and the die's edge, 40 um wide, is
full there. The clock tree stage's hold repair inserted 2,407 buffers
(T26: 2,149). In the east strip it put four ``sg13g2_dlygate4sd3_1`` on
each SerDes input of partitions 0 and 3 (266 to 283 for each 70-bit bus)
and two on each of partitions 1 and 2 (279 and 285 for the two partitions'
buses together). On the saved clock tree database, partition 0's
``serdes_rx_data_0[10]`` has hold slack +0.821 ns at fast against
+0.351 ns for partition 1's, and the two further delay cells
(``hold9169``, ``hold9170``, 0.47 ns at fast) are not needed there; which
path the repair met while it inserted them has not been found. No further
run was made.

T30 placed at +0.143 ns (T29 +0.353 ns, against the bar of +0.35 ns), and
read +0.214 ns after its clock tree with hold +0.050 ns, on P19's views.
