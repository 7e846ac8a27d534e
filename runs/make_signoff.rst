make signoff from a clean checkout
==================================

``make signoff`` ran once in a fresh clone of commit 6c6d8a1 with an empty
build folder, at THREADS=8 and ``SIGNOFF_JOBS=6``, beside other runs on the
same machine (15 cores). It took 14,621 s (4 h 04 min) and ended
``9 passed, 5 failed``. The clone had no locked limits beside it, so each
sign-off run reported the lock check as not applicable.

=====================  ========  ======  =================================================
step                   time (s)  result  what it gave
=====================  ========  ======  =================================================
build-partition        970       passed  the partition from RTL to GDS; its DEF and netlist
                                         equal P4's byte for byte
signoff-partition      960       failed  SIGNOFF OPEN, 27 passed; open: slack (P4's rows)
ir-shift-partition     201       failed  power and ir passed (41.67 mW, 0.12% VDD, 0.08%
                                         VSS), counted as failed, see below
targets-partition      2         passed
scan-shift-partition   8         passed  8 of 8 chains
clocks-partition       22        passed
build-top              10,485    passed  the partition's views and the top from RTL to GDS;
                                         its DEF and netlist equal T6's byte for byte
signoff-top            1,466     failed  SIGNOFF FAIL, 20 passed: T6's first run, before
                                         commit 49489e6 listed its crossings and unread bits
ir-shift-top           249       failed  power passed (458.41 mW), ir failed: 1.934% VDD,
                                         1.801% VSS against 1%
targets-top            1         passed
scan-shift-top         60        passed  40 of 40 chains
clocks-top             49        passed
reset-sim              2         passed
flat-timing            146       failed  stopped on 963 drivers without parasitics
=====================  ========  ======  =================================================

Of the top's build, detailed routing with its three antenna rounds took
7,857 s and global routing 1,719 s.

Two of the failures came from the project's own scripts at that commit and
have been fixed since, each with a bad input:

- The shift-workload runs (``--only power,ir``) end in SIGNOFF PARTIAL,
  never PASS, and the script judged them by a PASS verdict, so the
  partition's variant counted as failed although both checks passed.
  ``flow/partial_verdict.sh`` (commit cfcb81d) now reads each named check's
  line; CI runs it on ``tests/cases/partial_verdict_ir_fail.txt``.
- Flat timing stopped on drivers whose nets reach no other pin, which have
  no wire to annotate. Commit c10886d counts those apart; run on the same
  netlists and parasitics it then timed every mode and corner (figures in
  ``top_routing.rst``) and failed on the timing misses alone.

The other three are the levels' listed misses: the partition's slack, and
at the top the rows of ``signoff/pending`` (its structure and crossings
entries came later, in commit 49489e6). The top's shift-workload IR drop
fails like the functional one, since both take the supply from the same
five taps.

Second run, commit e656476
--------------------------

``make signoff`` ran again in a fresh clone of commit e656476 with an
empty build folder, at THREADS=8 and the default ``SIGNOFF_JOBS`` of 8,
beside other runs on the same machine for part of its time. It took 9,689 s
(2 h 41 min) and ended ``12 passed, 2 failed``. The clone had no locked
limits beside it, so the lock check was not applicable.

=====================  ========  ======  =================================================
step                   time (s)  result  what it gave
=====================  ========  ======  =================================================
build-partition        1,455     passed  the partition from RTL to GDS (P10)
signoff-partition      748       passed  SIGNOFF PASS, 29 passed, P9's figures
ir-shift-partition     191       passed  power and ir passed
targets-partition      1         passed
scan-shift-partition   9         passed  8 of 8 chains
clocks-partition       33        passed
build-top              5,934     passed  the top from RTL to GDS (T14): global route
                                         equal to T12f's, one ECO pass
signoff-top            911       failed  SIGNOFF FAIL, 23 passed: setup -0.038 ns, hold
                                         -0.010 ns, slew 4 pins over, and the pending
                                         rows of T13's open nets and runs/signoff.csv,
                                         which the run found passing or stale
ir-shift-top           179       passed  power passed (472.66 mW), ir 0.88% VDD, 0.77% VSS
targets-top            1         passed
scan-shift-top         50        passed  40 of 40 chains
clocks-top             49        passed  core_clk 3.008 to 3.448 ns
reset-sim              2         passed
flat-timing            126       failed  the top's setup and hold misses; scan_en 5.52 ns
=====================  ========  ======  =================================================

A first clone of 06be31e was stopped after its partition's sign-off run
failed on minimum-area misses, which that commit's open-net check caused
by extracting the wires before the ECO stage wrote its database
(``closure_fifth.rst``). The top of the second ECO pass (T15, commit
3ae2599) has not been built by ``make signoff``.

Third run, commit 1739c31
-------------------------

``make signoff`` ran in a fresh clone of commit b4e1481 with an empty
build folder, at THREADS=8 and the default ``SIGNOFF_JOBS`` of 8, beside
other runs on the same machine. The clone was moved to d951798 before the
top's ECO stage began and to 1739c31 during its first pass; the three
commits differ in the ECO stage alone, and each stage ran the code that
1739c31 gives it (``closure_sixth.rst``). It took 12,482 s (3 h 28 min)
by the steps' times and ended ``12 passed, 2 failed``. The clone had no
locked limits beside it, so the lock check was not applicable.

=====================  ========  ======  =================================================
step                   time (s)  result  what it gave
=====================  ========  ======  =================================================
build-partition        1,556     passed  the partition from RTL to GDS (P11), its routed
                                         and final databases equal to P9's byte for byte
signoff-partition      763       passed  SIGNOFF PASS, 29 passed, P9's figures
ir-shift-partition     185       passed  power and ir passed
targets-partition      1         passed
scan-shift-partition   8         passed  8 of 8 chains
clocks-partition       24        passed
build-top              8,542     passed  the top from RTL to GDS (T17), equal to T14 up to
                                         the ECO stage's first pass, then its second pass;
                                         the partition's ECO stage ran again for the
                                         changed script and gave the same database
signoff-top            947       failed  SIGNOFF FAIL, 26 passed: setup -0.038 ns on one
                                         endpoint, no slew miss (the pending rows of
                                         T15's slew pins failed as stale), and
                                         runs/signoff.csv's excepted endpoints (4,880
                                         against 4,876)
ir-shift-top           209       passed  power passed (472.87 mW), ir 0.88% VDD, 0.77% VSS
targets-top            2         passed
scan-shift-top         56        passed  40 of 40 chains
clocks-top             56        passed  core_clk 3.017 to 3.438 ns
reset-sim              3         passed
flat-timing            130       failed  the top's setup miss in func at slow (-0.038 ns);
                                         every other mode and corner and both scan_en
                                         settling times (5.52 and 2.13 ns) pass
=====================  ========  ======  =================================================

Of the top's build, the ECO stage's two passes took 1,777 s and 3,210 s and
its detailed route 2,399 s. In the same clone, ``make handoff`` then
built every hand-off view of both levels; its first call, made before
``make flat-timing`` had run, stopped at the phase map for want of the
flat timing's output, as it should, and the second call after ``make
signoff`` built the phase map. From the main checkout, with the locked
limits beside it, on the same build folder, ``signoff run --release`` of
the partition gave SIGNOFF PASS with 30 checks passed, and a run of the
top with ``--record`` wrote runs/signoff.csv from T17, and a whole run
after that, with the setup miss listed, gave SIGNOFF OPEN with 29 checks
passed (``khojak_phy_signoff.txt``).

Fourth run, commit 825b558
--------------------------

``make signoff`` ran in a fresh clone of commit 825b558 with an empty
build folder, at THREADS=8 and the default ``SIGNOFF_JOBS`` of 8, beside
other runs on the same machine for most of its time, and the clone stayed
at that commit throughout. It took 12,650 s (3 h 31 min) and ended ``13
passed, 1 failed``. The clone had no locked limits beside it, so the lock
check was not applicable.

=====================  ========  ======  =================================================
step                   time (s)  result  what it gave
=====================  ========  ======  =================================================
build-partition        1,863     passed  the partition from RTL to GDS (P12), its final
                                         database equal to P11's byte for byte
signoff-partition      804       passed  SIGNOFF PASS, 29 passed, P9's figures
ir-shift-partition     217       passed  power and ir passed
targets-partition      1         passed
scan-shift-partition   10        passed  8 of 8 chains
clocks-partition       27        passed
build-top              8,245     passed  the top from RTL to GDS (T19): detailed route and
                                         first ECO pass equal to T17's byte for byte, the
                                         final database equal to T18's
signoff-top            1,006     failed  SIGNOFF FAIL, 26 passed: setup +0.098 ns and hold
                                         +0.049 ns; 2 pins over the slew limit in each
                                         mode (0.949 ns); the pending setup row of T17,
                                         which nothing failed under; runs/signoff.csv's
                                         excepted endpoints (4,885 against 4,880)
ir-shift-top           218       passed  power passed (472.85 mW), ir 0.88% VDD, 0.77% VSS
targets-top            2         passed
scan-shift-top         65        passed  40 of 40 chains
clocks-top             59        passed  core_clk 3.037 to 3.448 ns
reset-sim              3         passed
flat-timing            130       passed  every mode and corner meets setup and hold (func
                                         at slow +0.098 ns, hold +0.032 ns at fast);
                                         scan_en settles in 5.52 ns at slow, 2.14 ns at fast
=====================  ========  ======  =================================================

The top's build took 8,245 s, of which the ECO stage's two passes took
about 32 and 50 minutes by the logs' times, beside T18 and T20. In the
same clone, after ``make signoff`` had ended, ``make handoff`` built every
hand-off view of both levels and the phase map in 325 s, and every check
passed. From the main checkout, with the locked limits beside it, on the
same build folder:

- ``signoff run --release`` of the partition: SIGNOFF PASS, 30 checks
  passed;
- a run of the top with ``--record`` wrote runs/signoff.csv from T19
  (SIGNOFF OPEN, 28 passed, the record check not applicable while it
  writes);
- a whole run of the top after it, with the slew miss listed: SIGNOFF OPEN,
  29 passed, open: electrical, goals (``khojak_phy_signoff.txt``);
- ``signoff run --release`` of the top: SIGNOFF FAIL, 29 passed, failed:
  electrical, goals, since the release bars allow nothing open.

These are the release runs of 825b558's two levels. Version 1.0 is not
released on them, since the top's slew miss has a fix in the flow since
(3fc2027, T20) that a clean run has yet to build.

Fifth run, commit fe1767a: release 1.0
--------------------------------------

``make signoff`` ran in a fresh clone of commit fe1767a (the flow of
3fc2027 and 825b558, the RTL of f07f0df, with T20's sign-off record and
without the slew row) with an empty build folder, at THREADS=8 and the
default ``SIGNOFF_JOBS`` of 8, and the clone stayed at that commit
throughout. It took 11,495 s (3 h 12 min) and ended ``12 passed, 2
failed``. The clone had no locked limits beside it, so the lock check was
not applicable.

=====================  ========  ======  =================================================
step                   time (s)  result  what it gave
=====================  ========  ======  =================================================
build-partition        1,675     passed  the partition from RTL to GDS (P13), its final
                                         database equal to P9's byte for byte
signoff-partition      755       passed  SIGNOFF PASS, 29 passed, P9's figures
ir-shift-partition     194       passed  power and ir passed (42.57 mW, 0.13% VDD, 0.10%
                                         VSS)
targets-partition      2         passed
scan-shift-partition   10        passed  8 of 8 chains
clocks-partition       28        passed
build-top              7,464     passed  the top from RTL to GDS (T21): every stage's
                                         output, the ECO stage's two passes and the final
                                         database among them, equal to T20's byte for
                                         byte but the detailed placement's database,
                                         from which the clock tree stage wrote T20's
signoff-top            885       failed  SIGNOFF OPEN, 29 passed, open: goals (the step
                                         passes only on SIGNOFF PASS): setup +0.076 ns,
                                         hold +0.068 ns, no slew pin, DRC, LVS, IR and
                                         the record (T20's figures) passed
ir-shift-top           221       passed  power passed (473.61 mW), ir 0.88% VDD, 0.77% VSS
targets-top            1         passed
scan-shift-top         65        passed  40 of 40 chains
clocks-top             57        passed  core_clk 3.018 to 3.446 ns, mean 3.136 ns
reset-sim              2         passed
flat-timing            136       failed  func at slow -0.029 ns (``serdes_rx_data_1[23]``
                                         into partition 0's aligner register); every other
                                         mode and corner, and scan_en settling (5.20 ns at
                                         slow, 1.98 ns at fast), pass
=====================  ========  ======  =================================================

Of the top's build, the detailed route took about 2,950 s and the ECO
stage's two passes about 1,530 s and 2,380 s by the logs' times. In the
same clone, after ``make signoff`` had ended, ``make handoff`` built every
hand-off view of both levels and the phase map in 320 s, and every check
passed (top read back at +0.076 ns setup and +0.281 ns hold at slow in
func, partition +0.195 ns and +0.150 ns). From the main checkout, with the
locked limits beside it, on the same build folder:

- ``signoff run --release`` of the partition: SIGNOFF PASS, 30 checks
  passed;
- a run of the top with ``--record`` wrote runs/signoff.csv from T21
  (SIGNOFF OPEN, 29 passed, open: goals; the record check not applicable
  while it writes); against T20's record, power moved from T19's
  526.05 mW, which that record had kept, to 527.48 mW, and the timed
  endpoints from 34,102 to 34,113;
- ``signoff run --release`` of the top: SIGNOFF FAIL, 30 checks passed,
  failed: goals, since the release bars allow nothing open
  (``khojak_phy_signoff.txt``).

These are the release runs of version 1.0. Its misses stand in
``signoff/pending``: the receive latency goal, which the sign-off bench
cannot measure (``make rx-latency``: 4 cycles), and the flat timing's
setup miss on two SerDes inputs, whose cause is in ``closure_seventh.rst``.

Sixth run, commit 2de5eb5: release 1.1
--------------------------------------

``make signoff`` ran in a fresh clone of commit 2de5eb5 (fe1767a's RTL and
flow with the ECO stage's hold repair guarding the SerDes inputs' flat
setup, ``closure_seventh.rst``, T23) with an empty build folder, at
THREADS=8 and the default ``SIGNOFF_JOBS`` of 8, and the clone stayed at
that commit throughout. It took 12,741 s (3 h 32 min), beside a copy of
the top's ECO stage (T23) and a CI run on the same machine, and ended
``13 passed, 1 failed``. The clone had no locked limits beside it, so the
lock check was not applicable.

=====================  ========  ======  =================================================
step                   time (s)  result  what it gave
=====================  ========  ======  =================================================
build-partition        1,547     passed  the partition from RTL to GDS (P14), its final
                                         database equal to P13's (and P9's) byte for byte
signoff-partition      729       passed  SIGNOFF PASS, 29 passed, P9's figures
ir-shift-partition     178       passed  power and ir passed (42.57 mW, 0.13% VDD, 0.10%
                                         VSS)
targets-partition      1         passed
scan-shift-partition   9         passed  8 of 8 chains
clocks-partition       26        passed
build-top              8,581     passed  the top from RTL to GDS (T24): the detailed route
                                         and the ECO stage's first pass equal to T21's
                                         byte for byte, the final database, DEF and
                                         netlist equal to T23's
signoff-top            1,120     failed  SIGNOFF FAIL, 28 passed, failed: record, open:
                                         goals: setup +0.156 ns, hold +0.047 ns, no slew
                                         pin (worst 0.660 ns), DRC, LVS and IR passed;
                                         the record failed on the excepted endpoints
                                         (4,905 against T21's 4,908 in the commit's
                                         runs/signoff.csv)
ir-shift-top           254       passed  power passed (473.53 mW), ir 0.88% VDD, 0.77% VSS
targets-top            2         passed
scan-shift-top         76        passed  40 of 40 chains
clocks-top             63        passed  core_clk 2.976 to 3.385 ns, mean 3.096 ns
reset-sim              3         passed
flat-timing            152       passed  every mode and corner: func at slow +0.156 ns
                                         (the striper's ``word_pad[1]`` to
                                         ``send_kind[17]``), hold +0.032 ns at fast;
                                         scan_en settles in 5.19 ns at slow, 1.97 ns at
                                         fast
=====================  ========  ======  =================================================

Of the top's build, the detailed route took 3,312 s and the ECO stage's
two passes 1,751 s and 2,907 s by the stages' reports, longer than in the
fifth run since the other runs shared the cores. The record that the
clone's commit held was T21's: T23's record (``signoff run --record`` on
T23's build, SIGNOFF OPEN, 29 passed, open: goals) was made while this run
went on, and T23's final database equals T24's byte for byte.

In the same clone, after ``make signoff`` had ended, ``make handoff``
built every hand-off view of both levels and the phase map in 353 s, and
every check passed (top read back at +0.156 ns setup and +0.278 ns hold at
slow in func, partition +0.195 ns and +0.150 ns). From the main checkout,
with the locked limits beside it and T23's record in runs/signoff.csv, on
the same build folder:

- ``signoff run --release`` of the partition: SIGNOFF PASS, 30 checks
  passed;
- ``signoff run --release`` of the top: SIGNOFF FAIL, 30 checks passed,
  the record among them, failed: goals, since the release bars allow
  nothing open (``khojak_phy_signoff.txt``).

These are the release runs of version 1.1. Its one miss stands in
``signoff/pending``: the receive latency goal, which the sign-off bench
cannot measure (``make rx-latency``: 4 cycles). The flat timing miss of
version 1.0 is closed (``closure_seventh.rst``, T23).

Seventh run, commit ee81940: release 1.1 again
----------------------------------------------

``make signoff`` ran in a fresh clone of commit ee81940 (the code of
2de5eb5 with the records of release 1.1, T23's record among them) with an
empty build folder, at THREADS=8 and the default ``SIGNOFF_JOBS`` of 8,
and the clone stayed at that commit throughout. It took 15,611 s (4 h 20
min), beside a second ``make signoff`` of another commit on the same
machine for most of it, and ended ``13 passed, 1 failed``. The clone had
no locked limits beside it, so the lock check was not applicable.

=====================  ========  ======  =================================================
step                   time (s)  result  what it gave
=====================  ========  ======  =================================================
build-partition        1,907     passed  the partition (P15), its final database equal to
                                         P14's (and P9's) byte for byte
signoff-partition      917       passed  SIGNOFF PASS, 29 passed, P9's figures
ir-shift-partition     265       passed  power and ir passed
targets-partition      2         passed
scan-shift-partition   13        passed  8 of 8 chains
clocks-partition       35        passed
build-top              10,346    passed  the top (T25): detailed route, the ECO stage's
                                         first pass and final database, DEF and netlist
                                         equal to T24's byte for byte
signoff-top            1,428     failed  SIGNOFF OPEN, 29 passed, open: goals (the step
                                         passes only on SIGNOFF PASS): setup +0.156 ns,
                                         hold +0.047 ns, power 527.33 mW, IR 0.95%, port
                                         skew 0.29 ns, DRC 0, the record passed
ir-shift-top           310       passed  power and ir passed (473.53 mW, 0.88%)
targets-top            3         passed
scan-shift-top         102       passed  40 of 40 chains
clocks-top             86        passed  core_clk 2.976 to 3.385 ns, mean 3.096 ns
reset-sim              3         passed
flat-timing            194       passed  every mode and corner: func at slow +0.156 ns,
                                         hold +0.032 ns at fast; scan_en settles in
                                         5.191 ns at slow, 1.973 ns at fast
=====================  ========  ======  =================================================

Of the top's build, the detailed route took 3,832 s and the ECO stage's
two passes 2,129 s and 3,581 s by the stages' reports. The fifth run's
top also had only the goal open, but its flat timing failed; in this run
every other check of the sign-off command passes at both levels and every
own script passes. The one failed step is the top's sign-off run, on the
receive latency goal, which the sign-off bench cannot measure (``make
rx-latency``: 4 cycles; ``signoff/pending``).

Eighth run, commit b3f18a6: the top placed at +0.501 ns
-------------------------------------------------------

``make signoff`` ran in a fresh clone of commit b3f18a6 (the code of
ee81940 with the top's placement repair to 0.45 ns, ``closure_eighth.rst``)
with an empty build folder, at THREADS=8 and the default ``SIGNOFF_JOBS``
of 8, and the clone stayed at that commit throughout. It took 15,128 s (4 h
12 min), beside the seventh run for most of it, and ended ``13 passed, 1
failed``. The clone had no locked limits beside it, so the lock check was
not applicable.

=====================  ========  ======  =================================================
step                   time (s)  result  what it gave
=====================  ========  ======  =================================================
build-partition        2,108     passed  the partition (P16), its final database equal to
                                         P14's byte for byte
signoff-partition      924       passed  SIGNOFF PASS, 29 passed, P9's figures
ir-shift-partition     245       passed  power and ir passed
targets-partition      2         passed
scan-shift-partition   12        passed  8 of 8 chains
clocks-partition       37        passed
build-top              10,003    passed  the top (T26), placed at +0.501 ns
signoff-top            1,225     failed  SIGNOFF FAIL, 28 passed, failed: record, open:
                                         goals: setup +0.142 ns, hold +0.042 ns, no slew
                                         pin (worst 0.711 ns), DRC, LVS and IR (0.95%)
                                         passed; the record failed on the excepted
                                         endpoints (4,889 against T24's 4,905 in the
                                         commit's runs/signoff.csv)
ir-shift-top           270       passed  power and ir passed (473.52 mW, 0.88%)
targets-top            1         passed
scan-shift-top         63        passed  40 of 40 chains
clocks-top             65        passed  core_clk 2.992 to 3.427 ns, mean 3.113 ns
reset-sim              4         passed
flat-timing            169       passed  every mode and corner: func at slow +0.142 ns,
                                         hold +0.032 ns at fast; scan_en settles in
                                         5.249 ns at slow, 1.991 ns at fast
=====================  ========  ======  =================================================

Of the top's build, the detailed route took 3,676 s and the ECO stage's
two passes 1,992 s and 3,456 s by the stages' reports. The record that the
clone's commit held was T23's, equal to T24's; ``signoff run --record`` on
T26's build from the checkout of closure-22 then wrote runs/signoff.csv
from T26. A clean run of the commit that holds T26's record has not run.

Ninth run, commit d92baf2: the fault mends
------------------------------------------

``make signoff`` ran in a fresh clone of d92baf2, the RTL of the fault
mends (``closure_ninth.rst``), with an empty build folder at THREADS=8. The
partition P17 was built in 1,630 s. Its sign-off run gave SIGNOFF FAIL, 23
passed: setup missed by 0.045 ns on one endpoint of the transmit lane, the
record failed on that slack and on the excepted endpoints (14,058 against
14,045), and bench, coverage, mutants and gatesim failed because the clone's
bench did not yet hold the runs of the new rules (``test=training`` and
``test=lanes`` failed on the RTL). Its IR drop in the shift workload, floorplan
and scan targets, scan shift and clock report passed. The run was stopped
in the top's build (T27, placed at -0.355 ns, stopped after its global
route) once 0dab7d5 had been tried on a copy of P17.

Tenth run, commit 0dab7d5: the partition's second ECO pass
----------------------------------------------------------

``make signoff`` ran in a fresh clone of 0dab7d5 with an empty build folder
at THREADS=8. The partition P18 was built in 2,832 s; its detailed route
equals P17's byte for byte, and its ECO stage's database equals that of the
trial on a copy of P17. Its sign-off run gave SIGNOFF FAIL, 24 passed:
setup +0.270 ns and hold +0.031 ns passed with every other check of the
layout, and the run failed the record on the excepted endpoints alone
(14,058 against 14,045) and bench, coverage, mutants and gatesim on the
bench of that commit, as in the ninth run. IR drop in the shift workload
(0.13%), floorplan and scan targets, scan shift (8 of 8 chains) and clock
report passed. The top (T28a) placed at -0.355 ns and the run was stopped
after its global route.

Eleventh run, commit 81bbebb: the top of the fault mends
--------------------------------------------------------

``make signoff`` ran in a fresh clone of 81bbebb at THREADS=8, whose build
folder held the partition's build from the tenth run (P18), since the
partition's inputs had not changed. Make found the partition's stages up
to date (2 s), and its sign-off run failed as in the tenth run, on the
bench of that commit and the record. The clone was moved to 42024e1 (the
bench of the new rules and the documents, no flow or RTL file changed)
before the top's sign-off step. ``signoff run --record`` on P18 from the
moved clone gave SIGNOFF PASS, 28 passed. The top's build (T29) passed
as a step in 12,598 s, beside CI checks and sign-off runs of the
partition: detailed route 4,892 s, and the ECO stage's second pass left
setup at -1.056 ns (``closure_ninth.rst``). ``make rx-latency``, now a
step of ``make signoff``, passed in 268 s (``rx latency: 4 cycles from pop
to ll_rx_data, within the limit of 7``). The top's sign-off run took
1,412 s and gave SIGNOFF FAIL, 28 passed, failed: slack and record::

  FAIL  slack        56 of 57 items passed, 185 s
          fail setup/func/slow_1p08V_125C: -1.056 ns (at least 0),
          u_tx_striper.word_pad[2]_reg/Q to u_tx_striper.carry_kind[9]_reg/D;
          3 of 9158 endpoints miss, by 1.663 ns in all
  FAIL  record       17 of 19 items passed, 0 s
          fail excepted_endpoints: 4935, recorded as 4889 (within 0.02)
          fail setup_slack_ns: -1.056, recorded as 0.14177 (within 0.14)

Hold +0.022 ns, slew, DRC, LVS, antennas, IR drop (0.94%), power
(523.1 mW) and the bench, coverage, mutants and gate-level simulation of
the new runs passed. The top's shift-workload IR drop, its own scripts and
the flat timing had not ended when this record was written.

Twelfth run, commit c21e299: the SKIP word rule
-----------------------------------------------

``make signoff`` ran in a fresh clone of c21e299 (the receive FIFO's SKIP
word rule, the ECO stage's removal of buffer chains and the bench's SKIP
error runs) with an empty build folder at THREADS=8. The partition P19 was
built in 2,887 s. The top's build (T30a) failed after 563 s in its clock
tree stage: ``flow: ERROR the partitions' clock pins are still +0.058 ns
off after 8 rounds`` (``closure_tenth.rst``). The run was stopped there.

Thirteenth run, commit 4ce27b4: twelve clock balancing rounds
--------------------------------------------------------------

``make signoff`` ran in a fresh clone of 4ce27b4 with an empty build folder
at THREADS=8. P19 was built in 3,215 s, and its final database equals the
twelfth run's byte for byte. The top's build (T30) failed after 1,027 s
in its global route (GRT-0116, 15,938 overflowing gcells,
``closure_tenth.rst``), so the top has no routed database and every step
that reads one failed. The steps gave:

===================  =======  =================================================
step                 result   figure
===================  =======  =================================================
build-partition      pass     3,215 s
build-top            FAIL     global route overflow
signoff-partition    FAIL     28 passed, failed: record (excepted endpoints
                              14,059 against 14,058 recorded); setup
                              +0.276 ns, hold +0.027 ns, IR drop 0.19%
ir-shift-partition   pass     IR drop 0.13% in the shift workload
targets-partition    pass
scan-shift-partition pass     8 of 8 chains shift their full length
clocks-partition     pass
rx-latency           pass     4 cycles from pop to ``ll_rx_data``
signoff-top          FAIL     no ``build/khojak_phy/6_final.odb``
ir-shift-top         FAIL     no routed top
targets-top          pass     on the placed top
scan-shift-top       FAIL     no routed top
clocks-top           FAIL     no routed top
reset-sim            pass
flat-timing          FAIL     no routed top
===================  =======  =================================================

``make signoff`` ended with 8 passed and 7 failed. ``signoff run
--record`` on P19 in the same clone followed it (``khojak_lane_pair_signoff.txt``).

Fourteenth run, commit c7be134: the test phase buffers at their partitions
--------------------------------------------------------------------------

``make signoff`` ran at THREADS=8 in a fresh clone of c7be134 (each
generated clock's source cell placed at the clock pins that it drives,
``closure_eleventh.rst``). Its build folder held the thirteenth run's
partition build and the top's synthesis, floorplan and power grid, so the
run is not one from an empty build folder. The partition's global stage ran
again, since its script had changed, and wrote the same database, so the
partition was not rebuilt. The steps gave:

===================  =======  =================================================
step                 result   figure
===================  =======  =================================================
build-partition      pass     22 s (global stage only)
build-top            pass     12,506 s (T31)
signoff-partition    pass     SIGNOFF PASS, 29 passed, the record included;
                              setup +0.276 ns, hold +0.027 ns
ir-shift-partition   pass     IR drop 0.13% in the shift workload
targets-partition    pass     8 chains of 429 to 430 flops
scan-shift-partition pass     8 of 8 chains shift their full length
clocks-partition     pass
rx-latency           pass     4 cycles from pop to ``ll_rx_data``
signoff-top          FAIL     SIGNOFF OPEN, 28 passed, open: slack (setup
                              -0.306 ns at one endpoint), record (T26's
                              figures)
ir-shift-top         pass     IR drop 0.87% (VDD), 0.77% (VSS)
targets-top          pass     8 chains of 498 to 499 flops
scan-shift-top       pass     40 of 40 chains shift their full length
clocks-top           pass     core_clk 3,986 sinks, 3.364 to 3.812 ns
reset-sim            pass
flat-timing          FAIL     setup -0.306 ns at slow in func, on the same
                              path; scan_en settles in 5.333 ns at slow
===================  =======  =================================================

``make signoff`` ended with 13 passed and 2 failed.

Fifteenth run, commits 67978ef and c042af8: from an empty build folder
----------------------------------------------------------------------

``make signoff`` ran at THREADS=8 in a fresh clone of 67978ef with an
empty build folder. The clone was moved to c042af8 (the ECO stage's clock
guides) during the top's detailed route; the partition's ECO stage of
c042af8 gave the same databases byte for byte in a copy, and the clone's
partition stamps of that stage were set to the copy's
(``closure_twelfth.rst``). When this record was written the steps had given:

===================  =======  =================================================
step                 result   figure
===================  =======  =================================================
build-partition      pass     5,056 s (P19, from an empty build folder)
signoff-partition    pass     SIGNOFF PASS, 29 passed, the record included;
                              setup +0.276 ns, hold +0.027 ns
ir-shift-partition   pass     in 536 s
targets-partition    pass
scan-shift-partition pass
clocks-partition     pass
build-top            running  T32: detailed route 8,195 s, first ECO pass
                              4,149 s (routed at -0.403 ns), second ECO pass
                              routed at -0.412 ns and in its antenna rounds
===================  =======  =================================================

The top's steps and the checks after them had not run, so the run has no
verdict here.

Sixteenth run, commits e9b2a26, 50b38cf and 3e9fe8a: from an empty build folder
-------------------------------------------------------------------------------

``make signoff`` started at THREADS=8 in a fresh clone of e9b2a26 (the ECO
stage that routes only the changed nets and extracts in a session of its
own) with an empty build folder. The clone was moved to 50b38cf and then to
3e9fe8a during the top's build, before the top's ECO stage: those commits
change the top's preparation for the ECO stage, a branch of the ECO stage
that the partition's passes do not take, the CI checks and the documents
(``closure_thirteenth.rst``). When this record was written the steps had
given:

========================  =======  =================================================
step                      result   figure
========================  =======  =================================================
build-partition           pass     3,146 s (P21); ECO passes 461 and 733 s
signoff-partition         fail     SIGNOFF FAIL, 28 passed, failed: record
                                   (14,059 excepted endpoints against P20's
                                   14,058; the diode ``ANTENNA_6`` on
                                   ``scan_in[4]``); setup +0.143 ns, hold
                                   +0.039 ns, IR drop 0.19%
ir-shift-partition        pass     in 558 s
targets-partition         pass
scan-shift-partition      pass
clocks-partition          pass
strict-antennas-partition pass     no gate of the partition over an antenna limit
                                   (533 s)
build-top                 fail     T35: first ECO pass routed at -0.193 ns
                                   (TNS -0.547 ns); the second pass (repaired to
                                   +0.238 ns on the legalized places, 588 nets to
                                   route again) stopped in its global route,
                                   GRT-0116
========================  =======  =================================================

The top has no ECO database, GDS or sign-off run of its own, so the steps
after build-top failed on missing files, and ``make signoff`` ended with 9
passed and 8 failed.
