Closure, thirteenth round
=========================

This round looks for the cause of the ECO stage's loss between its
repair's estimate and its new route (about 0.5 ns on T31 and T32), mends
it in the stage at both levels (e9b2a26, 50b38cf, 3e9fe8a), and starts the
sixteenth ``make signoff`` from an empty build folder. Its runs are P21
(the sixteenth run's partition), T34a and T34b (trials of the top's ECO
stage on P20's views) and T35 (the sixteenth run's top), in ``runs/README.rst``.

The whole level routed again
----------------------------

The ECO stage of 4286729 took up every signal wire after its repair and
routed the level again from a new global route. Every net then got a new
route, not only the ones that the repair changed. On P20 the first pass's
repair ended at +0.081 ns on its estimates and the pass routed at
-0.271 ns. A probe extracted P20's detailed route and the first pass's new
route and compared each net's wire capacitance at slow: of 22,905 nets with
the same driver and pin count in both, 1,401 moved by over 5 fF (up to
95 fF), with the total nearly the same (263.5 and 262.5 pF). The new worst
path runs through ``_11163_``, which the repair did not touch: the
o21ai_1 ``_18568_`` drives it from x = 388.6 um to two buffers at 587 and
598 um, and its wire went from 71 to 109 fF (1.44 ns of delay at 1.71 ns of
slew in the new route). The repair had balanced the level on wires that the
route then replaced.

The stage now keeps the wires and guides of every net whose pins, cells and
places are as routed, and routes the others (e9b2a26). ``make eco-wires``
compares the two databases net by net. On P20's first pass the stage of
4286729 fails it (15,504 of 22,958 nets with unchanged pins routed anew);
the stage of e9b2a26 routes 25 of 23,013 anew, those that the router's
repair takes up beside changed nets, under the check's 1%.

The extraction rewrites the wires
---------------------------------

The first try of the new stage kept the wires but stopped in the detailed
route on ``DRT-1010`` (non-orthogonal wires) on 21 nets of memory pins and
ports, with 193,997 violations after the first iteration, 59,827 of them
Metal2 minimum-area. The stage extracts its input at the start, in the
same session. On P20's detailed route read from disk, a detailed route with
nothing to do ended with 0 violations; after ``extract_parasitics`` in the
same session it stopped on ``DRT-1010``. A probe compared the session's
wires op by op: the extraction rewrote all 23,090 wires and dropped all
46,996 patch shapes. This is also why the flow writes a database before its
final extraction (``runs/closure.rst``), and it fits the ``DRT-1010``
stops of the earlier stages that routed only the changed nets after an
extraction in the same session (``runs/closure.rst``,
``runs/closure_fifth.rst``).

The stage now extracts its input database in a session of its own
(``read_saved_parasitics``, ``flow/common/extract.tcl``) and reads the
written parasitics. ``make extraction-wires`` checks that the stage's
extraction leaves the session's wires as read, and fails on an extraction
in the session (CI, on a small routed block).

The partition's estimates
-------------------------

The partition's repair ran without estimates for the nets that it changed
(``EST-0027``), so its rebuffering failed (45 ``RSZ-0075`` in P20's first
pass) and the nets that it changed were timed without wire; only the top
set placement estimates. Both levels now estimate changed nets from their
placement, with a factor per level (``ECO_WIRE_CAP_SCALE``). ``make
rc-calibration`` on P20's ``5_4_eco.odb``: extracted +0.166 ns; placement
estimates +0.438 ns at 1.0, +0.152 ns at 1.12, -0.271 ns at 1.3 and
-0.740 ns at 1.5. The partition takes 1.12; the top keeps 1.5 (T13's
calibration, ``runs/closure_fifth.rst``).

On P20's detailed route at 6 threads, the first pass of e9b2a26 repaired to
+0.132 ns, kept +0.132 ns on its legalized places, routed 114 nets again
and kept 23,013, and read +0.143 ns on its new route, in about 8 minutes.
The sixteenth run's partition (P21, THREADS=8) repeats it: +0.132 ns after
the repair and the legalization, 114 nets routed again, the pass in 461 s;
its second pass found nothing to repair (+0.143 ns) and took 733 s, where
P20's passes took 1,159 and 1,355 s.

The top: the global route of the changed nets
---------------------------------------------

The global router takes the kept nets' wires as blockages and routes only
the nets without wires: on P20's detailed route with every tenth wire taken
up, it routed those 1,987 nets and reported 9,976 blockages. At the top, the
first pass of e9b2a26 on T34's detailed route (the top of 91282f2 on P20's
views, one pass of one at 6 threads) stopped with ``GRT-0116``: 812 gcells
over, most at capacity 0 in the channel between the strip and the
partitions, where the layer adjustments (0.3 on Metal2 and Metal3) stood on
top of the blockages. The top's preparation now sets the adjustments to 0
for the stage's global route (50b38cf). The same pass then routed globally
without overflow, and its detailed route went from 23,407 violations after
the first iteration to 0.

The top: the legalization
-------------------------

The same pass reports its setup on its estimates at each step:

==============================================  ===========
step (T34a, one pass of one, 50b38cf)          setup (ns)
==============================================  ===========
extracted, before repair                        -0.511
after the repair                                +0.093
after the legalization and the slew repair      -0.258
of the moved cells
after the setup repair on the legalized         +0.009
places (with buffering)
new route, antenna rounds, extracted            -0.645
==============================================  ===========

The legalization moved 1,340 of 2,150 new and resized cells over 10 um
(``wire9954`` by 175.7 um), as in T32, and took 0.35 ns on the estimates.
The setup repair on the legalized places, with buffering, strung 13
``sg13g2_buf_2`` (``rebuffer10843`` to ``rebuffer10855``) in series at one
place, at (80.4, 2,242 to 2,249) um; the legalization spread them over up
to 64 um, and the worst routed path ran through all of them
(1.88 ns of the path, ``word_pad[2]`` to ``send_kind[19]``), and so did
eight of the nine failing endpoints (all but ``carry_kind[18]``, at
-0.560 ns). How much of the loss from +0.009 ns lies on the chain's nets
and how much on others has not been traced. Its repair now sizes, swaps pins and
takes buffers out without new buffers (3e9fe8a). The partition's passes
never reach it: their legalized estimates keep the 0.1 ns margin.

T34b: the first pass of 3e9fe8a
-------------------------------

The first pass of two of 3e9fe8a on the same detailed route (6 threads):

==============================================  ===========
step (T34b)                                     setup (ns)
==============================================  ===========
extracted, before repair                        -0.511
after the repair                                +0.093
after the legalization (no slew repair of the   +0.093
moved cells in a first pass of two)
after the repair on the legalized places,       +0.106
without new buffers
new route, extracted                            -0.147
==============================================  ===========

The pass added 1,498 cells, routed 4,233 nets again and kept 26,040; its
detailed route went from 23,364 violations after the first iteration to 0.
The one failing endpoint is T31's, ``word_pad[2]`` to ``carry_kind[12]``,
through ``_15211_`` (an a221oi_1 at 0.493 ns of slew), the slew buffer
``wire9436`` and ``_15212_``; the next endpoint has +0.122 ns, and hold is
+0.080 ns. The first pass of T32 (c042af8's stage, whole level routed
again) went from +0.075 to -0.403 ns; this one from +0.106 to -0.147 ns.
Its second pass, which repairs on this route with 0.2 ns of margin, was
running when this record was written.

``make eco-wires`` fails on T34b: the router took up 1,740 of the 26,040
nets with unchanged pins (6.68%, against the check's 1%) while it cleared
the violations around the changed nets in the full strip. So at the top
the stage keeps most but not all of the wires that its repair worked on;
the partition's first pass kept all but 25 of 23,013.

The legalization's far moves are not mended: with the unchanged
cells locked, a new cell goes to the nearest free sites, and the west strip
has none near the logic (``runs/closure_twelfth.rst``).

The sixteenth make signoff
--------------------------

``make signoff`` started at 21:07 in a fresh clone of e9b2a26 with an
empty build folder. The clone was moved to 50b38cf and then to 3e9fe8a
while the top was built and before its ECO stage; those commits change the
top's preparation and the branch of the ECO stage that the partition's
passes do not take (their logs show no repair on the legalized places), and
the tests and documents.

The partition (P21) took 3,146 s to GDS. Its sign-off run gave SIGNOFF
FAIL with 28 checks passed and one failed, the record: 14,059 excepted
endpoints against the 14,058 of P20. The sign-off command's timing audit
of the func mode, compared line by line with P20's, differs in one timed
endpoint, ``ANTENNA_6/A``, and in the count of the ``set_max_delay`` from
``scan_in*``, 9 against 8. ``ANTENNA_6`` is the diode that the second
pass's antenna round put on ``scan_in[4]``, beside the hold buffer
``hold5461`` that the first pass put there (Metal3 ratio 230.8 against
200). A diode's input is an endpoint, and on a net under an exception it is
an excepted one. P20's one fewer than P19 was not traced in the same
way, since P19's sign-off folder is gone. Its other figures:
setup +0.143 ns, hold +0.039 ns (shift, fast), IR drop 0.19%, cell area
457,220 um2. Its shift-workload IR drop, targets, scan shift, clock report
and strict antenna check (no gate over a limit) passed.

The top (T35) was in its detailed route's antenna rounds when this record
was written, three hours into the run; on this machine its
ECO stage, sign-off run and strict antenna check take about three hours
more, so the run cannot end within this session.
