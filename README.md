# Khojak-PHY

Khojak-PHY is the transmit and receive physical layer of an 8x QDR InfiniBand
host adapter port, in IHP SG13G2 at 142.86 MHz. It moves 56 bytes per core
clock cycle each way between the link layer and eight 10 Gb/s SerDes lanes:
it stripes packets across the lanes, trains the link, encodes and decodes
8b/10b with running disparity across each 70-bit word, aligns each lane to its
comma, absorbs clock differences and lane skew in SRAM FIFOs, and releases
all eight lanes together. The top, `khojak_phy`, holds four hardened copies of
the two-lane partition `khojak_lane_pair` and its own logic in a west strip.

![Routed partition khojak_lane_pair](runs/khojak_lane_pair_routed.png)

The routed partition (P20): the four receive FIFO memories along the north and
south edges, the standard-cell band between them with its Metal4 and Metal5
wiring, and the TopMetal1 straps of the grid.

## Status

Version 1.1 is commit 2de5eb5 (P14 and T24, `runs/make_signoff.rst`, sixth
run). Since then the RTL mends seven faults of link training, disable,
link-up, the SKIP interval, the receive FIFO's MARKER and first SKIP word,
and the bad-packet count (the design review's section on the fault mends
after layout), and takes a word with SKP in five or more of its seven
characters as a SKIP word, so one line error in any character of a lane's
SKIP word, COM included, or that word a character out of place, keeps the
set's MARKER and its drop. Each mend has a bench run that fails on the old
RTL and passes on the new, and `make mutant-cases` holds the receive FIFO
of 83d4d71 as a case that `test=errors` must fail.

No layout of this RTL has signed off at both levels. The last layout
that did is version 1.1 (2de5eb5, P14 and T24), whose RTL has the seven
faults above; its hand-off views and the integration notes' figures are
that layout's, and its GDS was built before the flow put diodes at the
hardened blocks' pins and has not been measured by `make strict-antennas`.

Of this RTL's layouts: P19 passed the sign-off command, but its GDS, built
again from an empty build folder of 71eee6f, breaks the kit's antenna rule
on three memory address nets (cumulative ratios 238 to 254 at Metal3
against 200), which the sign-off command's antenna check cannot see
(`runs/partition_antennas.rst`). T31, the top on P19's views, is SIGNOFF
OPEN: it misses setup by 0.306 ns at one endpoint and its record. P20, the
partition with the diodes, gives SIGNOFF PASS with 30 checks and passes
the strict check, but was built with the ECO stage that routed the whole
level again.

That ECO stage lost the margin of its repair on the new route, because
every net got a new route: on P20 1,401 nets that the repair did not touch
changed their wire capacitance by over 5 fF, and a pass repaired to
+0.081 ns routed at -0.271 ns. Its extraction also rewrote every wire of
the session, so a route after it stopped (`DRT-1010`). The ECO stage of
this checkout keeps the wires of every net whose pins are unchanged,
routes the others, and extracts in a session of its own; the partition's
repair now has estimates for the nets that it changes
(`runs/closure_thirteenth.rst`). On P20's detailed route its first pass repaired
to +0.132 ns and routed at +0.143 ns, its two passes in 461 and 733 s against P20's 1,159 and 1,355 s. At the top,
trials on P20's views showed that the legalization of the repair's cells
in the full west strip still costs about 0.35 ns on the estimates (T34a,
which routed at -0.645 ns through a chain of 13 buffers that the repair
after the legalization had strung; that repair now adds no buffers), and
the stage of 3e9fe8a routed its first pass at -0.147 ns on one endpoint
(T34b). The sixteenth `make signoff` of this code, from an empty build
folder, gave the partition P21: every check but the record passes
(setup +0.143 ns, hold +0.039 ns, no gate over an antenna limit); the
record fails by one excepted endpoint, the input of a diode that the ECO
stage put on `scan_in[4]`. Its top T35 routed its first ECO pass at
-0.193 ns, and its second pass stopped in its global route (GRT-0116), so
no top of this code has reached GDS and the run ended with 9 steps passed
and 8 failed.

![Routed top khojak_phy](runs/khojak_phy_routed.png)

The routed top (T31): the west strip with its Metal4 buses, the four
partitions by their abstracts under the TopMetal2 straps, and the SerDes
buffers along the east edge. The routed partition is in
`runs/khojak_lane_pair_routed.png`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 7.0 ns at slow, 1.08 V, 125 C | setup +0.143 ns | P21 |
| core clock, top | 7.0 ns at slow, 1.08 V, 125 C | setup -0.306 ns against the partitions' timing models, one endpoint of 9,161 (the striper's `word_pad[0]` to `carry_kind[12]`); the next endpoint +0.160 ns | T31 |
| hold, partition | clean at fast, all modes | clean in every mode and corner, worst +0.039 ns | P21 |
| hold, top | clean at every corner, all modes | clean in every mode and corner, worst +0.049 ns | T31 |
| flat timing, both levels | clean | setup -0.306 ns at slow in func on the same striper path, and clean in the test modes (+1.911 ns); hold clean, +0.049 ns at fast | T31 with P19, `make flat-timing` |
| transmit throughput | 56 bytes per cycle | 56.0 bytes per cycle | bench `test=workload` |
| receive throughput | 56 bytes per cycle | 56.0 bytes per cycle | bench `test=workload` |
| transmit latency | at most 8 cycles | 8 cycles | bench `test=workload` |
| transmit lane skew | 0 cycles | 0 cycles | bench `test=workload` |
| receive latency | at most 7 cycles | 4 cycles from pop to `ll_rx_data`; the sign-off bench cannot see a pop and gives no figure | `make rx-latency`, a step of `make signoff` |
| scan chains | 8 per level, at most 500 flops | partition 8 of 429 to 430; top 8 of 498 to 499; all 8 chains of P21 and all 40 chains of T31 and its partitions shift their full length | P21, T31 with P19, `make scan-shift` |
| die area | partition at most 1,390,000 um2, top at most 7,330,000 um2 | partition 1,384,805 um2 (1,483.2 x 933.66 um), top 7,319,400 um2 (1,876.3 x 3,901.0 um), the outlines of RTL freeze | P21, T31 |
| scan_en settling | within the 50 ns of the integration notes | 5.33 ns at slow, 2.03 ns at fast | T31 with P19, `make flat-timing` |
| clock tree, top | port registers within 0.5 ns | core_clk 3,986 sinks, insertion 3.36 to 3.81 ns (mean 3.48 ns), 0.45 ns of spread (the output groups 0.25 ns late on purpose); port skew 0.33 ns at most | T31, `make report-clocks` |
| IR drop, partition | 0.35% of its share | 0.19% functional, 0.13% in the shift workload | P21 |
| IR drop, top | 1.25% of its share | 0.94% VDD and 0.82% VSS functional, 0.87% and 0.77% in the shift workload, from the five taps per rail on the west edge | T31 |
| slew, top | 0.8 ns (the top's own limit) | no pin over in any mode, worst 0.685 ns at slow (`u_test_clocks.u_phase_buffer_1/A`) | T31 |
| DRC, LVS | clean | clean at both levels, with routing and parasitics | P21, T31 |
| antennas | clean | `check_antennas` clean at both levels; on the GDS by `make strict-antennas`: P21 and P20 no gate over a limit, P19 six gates on three memory address nets at 238 to 254 against 200; no top GDS measured | P21, P20, P19, T31 |
| partition size | 14,000 cells planned | 16,430 cells without buffers, 3,478 flops | P8 synthesis |
| top size | 15,000 cells planned | 15,300 cells without buffers, 3,973 flops | first synthesis |
| starting utilization | 53% | partition 53.6% in the outline of RTL freeze; top strip sized at 36% for routing | P8, T6 |

## RTL freeze

The RTL froze at commit d6f8d9e. Two changes followed it, each for a
routed setup miss and each worked through by a review before it was
written (the design review's section on the changes after RTL freeze):
the SRAM read data captured at the macro pins in the partition (0803bfe)
and the destriper's pad and delimiter flags registered beside each
partition at the top (0803bfe, 3c34fc9, 06b4a14), with `link_up_next`
decided from the link-training state directly (a72e7be). `ll_rx_*` and the
deskew timing between the levels are unchanged. A third change (f07f0df)
computes the striper's row places and the destriper's row states in
parallel, for the top's placed slack, and changes no port's behaviour and
no register. It was reviewed after it was written (the design review's
section on the packer and destriper restructuring). T14 to T26 are built
from it. A fourth change mends seven faults found at the ports after the
layout of b3f18a6 (d92baf2, with the bad-packet count placed again in
81bbebb; the design review's section on the fault mends after layout). It
changes the link training's rules, the receive FIFO's recognition of SKIP
and MARKER words and the destriper's count of bad packets, with the new
rules in the specification and the interface. P17 to P21 and T27 to T35 are
built from it. Both levels keep the outline of freeze:

| level | die (um) | core (um) | macros |
|---|---|---|---|
| `khojak_lane_pair` | 1483.2 x 933.7 | 1478.4 x 926.1 | four 2-port 256x32 SRAMs |
| `khojak_phy` | 1876.3 x 3901.0 | 1836.0 x 3855.6 | four partitions |

## What is closed and what is open

Closed: the specification, interface, integration and design review
documents; the reference model and the packer cycle model; the RTL of every
unit with the four changes after freeze; the testbench, which passes both
mutant bars and the coverage bar at both levels; the flow from synthesis
through an ECO stage on the routed database to GDS at both levels, with the
outlines of RTL freeze; the constraints of every mode, with hold repaired
against every mode's port budgets; the own scripts (scan shift, reset
simulation, clock report, flat timing, receive latency, mutant cases,
floorplan and scan targets, hand-off checks, strict antennas), each seen to fail on a bad
input; the CI checks. The partition of this code with the last ECO stage
(P21, sixteenth `make signoff`) passes every check of the sign-off command
but the record, its own scripts and the strict antenna check; P20, with the
earlier ECO stage, is signed off. The last finished top, T31 (on P19),
passes every check but setup and the record, and every own script but the
flat timing, which misses on the same path.

Open, each with its figure in `signoff/pending` or `runs/`:

- Top setup: T31 misses by 0.306 ns at one endpoint, the striper's
  `word_pad[0]` to `carry_kind[12]`. The two registers' clocks arrive
  within 9 ps of each other; the 0.338 ns between them in the path report
  is the specification's 5% OCV derate on clock paths that share only the
  trunk's first part. The rest was lost in the ECO stage between its
  repair's estimate and its new route, which routed the whole level
  again; the ECO stage now routes only the changed nets
  (`runs/closure_thirteenth.rst`). Its legalization still moves new
  buffers up to 176 um, because the west strip has no free sites near the
  logic, which cost 0.35 ns on the estimates in a trial on P20's views
  (T34a); that trial's repair after the legalization routed at -0.645 ns
  through a buffer chain that it had made. The stage of 3e9fe8a, which
  adds no buffers there, routed its first pass on the same database at
  -0.147 ns on T31's path (+0.106 ns estimated; the next endpoint
  +0.122 ns), where c042af8's first pass went from +0.075 to -0.403 ns
  (T34b). Its second pass and a GDS of it have not been run. `make
  eco-wires` fails on T34b: the router took up 1,740 of the 26,040 nets
  with unchanged pins (6.7%, against the check's 1%) around the changed
  nets in the full strip. Room in the strip has not been found:
  a two-site placement padding (T32p) spread the striper's cones and its
  clock tree stage read -3.280 ns (`runs/closure_twelfth.rst`).
- Antennas on the GDS: the sign-off command's antenna check reads a
  memory by its LEF and a partition by its abstract, so it cannot see the
  nets that broke the kit's rule in P19's GDS; `make strict-antennas`, a
  step of `make signoff` at both levels, stands in (`signoff/pending`,
  `strict_antennas`). P20 and P21 pass it. No top of this flow has
  reached GDS, so no top GDS has been measured by it.
- Top record: `runs/signoff.csv` holds T26's figures for the top, and a
  record of a top of this code waits for one that meets setup.
- Partition record: P21's sign-off run fails its record on 14,059
  excepted endpoints against P20's 14,058 in `runs/signoff.csv`; the one
  more is the input of the diode `ANTENNA_6` that the ECO stage's antenna
  round put on `scan_in[4]`, under the `set_max_delay` from `scan_in*`.
  The record has not been written again.
- No `make signoff` from an empty build folder has finished on this code:
  the sixteenth run's top T35 stopped in its second ECO pass's global route
  (GRT-0116, with the layer adjustments at 0), after a first pass routed at
  -0.193 ns. `make
  handoff` and the integration notes' figures come from P14 and T24
  (version 1.1), whose RTL has the faults that this RTL mends.
- Placed slack at the top: T31 places at +0.143 ns, under the flow's bar of
  +0.35 ns. The worst placed path ends at the striper's `send_kind[19]`,
  whose last gate (an `sg13g2_and2_1`) drives 0.098 pF, and the detailed
  placement stage's repair made no move on it. That repair reports 3,989
  violating endpoints where the timer finds one under its margin, for a
  reason not yet found.
- The lane clocks and test phases 0 to 3 reach no register of the top, so
  the sign-off command's `at_mean_arrival` counts the SerDes inputs'
  budgets from the clock port and not from the partitions' aligner
  registers, which is about 1.3 ns optimistic for setup and 0.5 to 0.9 ns
  pessimistic for hold on these inputs. The command's sdc check holds each
  budget as written, so it cannot time these inputs as the specification
  states, and `make flat-timing` stands in for them. The ECO stage's hold
  repair counts these inputs' setup budgets from the aligner registers with
  figures of P13 and T21 kept as constants in
  `flow/khojak_phy/eco_prepare.tcl` (their clock arrival at slow, 1.285
  and 1.299 ns, and the 0.4 ns by which the partitions' models read those
  paths faster than flat timing). Nothing checks them against the build.
- The flow's results follow the process's environment, not only its
  inputs: one more variable in the partition's environment flipped the
  mirroring of one register in its detailed placement and cost 0.25 ns of
  setup (`runs/closure_eighth.rst`). A level's closure holds for the
  environment in which `make signoff` built it.
- The ECO stage estimates the nets that its repair changes at 1.5 times
  the kit's wire capacitance at the top, measured by `make rc-calibration`
  on T13 (`runs/closure_fifth.rst`), and 1.12 times in the partition,
  measured on P20. The stages before it use the kit's values, which read a
  routed top about 1 ns too fast.
- The sign-off bench may not reach inside the design, so it cannot see a
  receive FIFO pop and prints no receive latency figure, and the locked
  limits hold no receive latency goal. `make rx-latency`, a step of `make
  signoff` before the top's sign-off run, builds the same bench with a
  probe of the pops, pairs every popped word with its output row by content
  and measures 4 cycles from pop to `ll_rx_data`.
- The packer's cycle model and the RTL disagree on one case: when the
  flush's first cycle sends exactly seven rows that end on a held byte, the
  model gives six cycles of `ll_tx_ready` low and the RTL five. The
  specification follows the RTL, and the model was not changed.
- A fall-back that meets the flush gives SKIP sets SKIP_INTERVAL + 3 cycles
  apart, as the specification states. The farewell TS1 sets at `ENABLE`
  low very likely do the same, which no bench run simulates.
- The bench's twelve runs took 57 s together in T31's sign-off run and 41
  to 45 s in earlier ones, against the sign-off command's advice of 40 s,
  since every training sends at least 512 TS1 sets. Gate-level simulation
  and mutants repeat them, which makes those checks slower, and no check
  fails on it.
- Four mutants survive the bench, three equivalent in legal use (the
  striper's last-byte bit, the partition number bit, and the aligner's
  `aligned_valid` without reset) and one that holds at 0 a term of the
  striper's `add_counts` that only a word with four packet ends in rows 0
  to 3 sets, which legal traffic never sends (the design review's section
  on the restructuring). The draw catches 26 of 30 (86.7% against the bar
  of 85%, with no survivor to spare) and 20 of 20. `make mutant-cases`
  applies each patch in `tests/cases/` to a copy of the tracked files and
  requires its named bench run to end in BENCH FAIL, and a patch that only
  rewords a comment (`tests/cases/deskew_comment_only.patch`) must be
  reported as a survivor.
- A lane whose FIFO runs empty while the other lanes' do not falls a word
  behind them with no counter and `ll_link_up` high. With `SKIP_INTERVAL`
  bounded at 4,096 only a lane clock beyond the 200 ppm of the integration
  notes can do that, and an empty read on every lane at once, which keeps
  the lanes in step, is what `test=lanes` holds harmless, so the read side
  has no check of its own.

## Running it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3. The machine's `signoff` command is the
project's sign-off tool and is required.

The test command, which CI runs:

    make ci

It runs the model's unit tests, the reader of `make signoff`'s
shift-workload verdicts on a bad input, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition through
detailed placement with the flow's own checks, each flow check on its bad
input, the floorplan and scan target check, the scan shift simulation of the placed partition, the strict
antenna check on two small layouts from `tests/cases/strict_antenna_layouts.py`
(one passes, one has two gates over the limit and must fail), the ECO
stage on a small routed block from `tests/cases/eco_route_build.tcl` with
`make extraction-wires` and `make eco-wires` (each also on the block's
wires rewritten by an extraction in the session, or the block routed again
as a whole, which it must fail), the four-state
reset simulation of both levels, the mutant patch cases of the top's bench
(each own check also on a bad input, which it must stop), and `signoff run
--early` on the placed partition and on the synthesized top. It prints `N
passed, N failed` at the end.

Other targets:

| command | result |
|---|---|
| `make gds LEVEL=khojak_lane_pair` | the partition through clock trees, routing and GDS |
| `make gds-top` | the partition's views, then the top through GDS |
| `make signoff` | both levels from scratch, the sign-off command at both levels with the shift-workload variant, and every own script, `make rx-latency` among them before the top's sign-off run and `make strict-antennas` on each level's GDS; the partition's checks run beside the top's build |
| `make scan-shift LEVEL=...` | a pattern shifted through every chain of the level's netlist |
| `make reset-sim` | the four-state reset simulation of both levels |
| `make rx-latency` | the receive latency from pop to `ll_rx_data`, with a probe of the pops |
| `make mutant-cases` | each mutant patch case applied to a copy of the tracked files, whose named run of the top's bench must fail |
| `make report-clocks LEVEL=...` | skew and insertion delay of each clock |
| `make strict-antennas LEVEL=...` | the antenna ratios of the level's GDS by a copy of the kit's antenna deck, made at run time, that counts each driver and diode only from the metal that joins it (over half an hour for the partition) |
| `make flat-timing` | both levels timed flat in sta from their sign-off netlists and parasitics |
| `make handoff` | the hand-off views of both levels, the SerDes view and the shift phase map |
| `make test-handoff` | each hand-off check on a bad input, which it must stop |
| `make check-targets LEVEL=...` | the floorplan and scan targets of a placed level |
| `make test-checks LEVEL=...` | each flow check on a bad input |
| `make image LEVEL=... IMAGE_STAGE=6_final.odb` | a picture of a level |
| `make rc-calibration LEVEL=... RC_STAGE=6_final.odb` | a routed stage's setup slack on its extracted wires and on placement estimates at scaled wire capacitance |
| `make eco-wires LEVEL=...` | whether the nets whose pins an ECO pass left alone keep their wires (at most 1% routed anew by the router's repair) |
| `make extraction-wires LEVEL=...` | whether the ECO stage's extraction leaves the session's wires as read |
| `python3 model/packer_model.py` | the packer's worst transmit latency |

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh checkout. Stages rerun when the content of their inputs
changes.

## Hand-off views

Chip integration places `khojak_phy` from the views that `make handoff`
writes into `build/handoff/`. It reads each level's routed database
(`build/<level>/6_final.odb` and `6_final.gds`), so both levels must have
been taken to GDS first, and the phase map reads the output of `make
flat-timing`. A step stops when one of its inputs is missing, and a step
whose inputs have not changed is not run again. `make test-handoff` feeds
each of the hand-off checks a bad input from `tests/cases/`.

| file in `build/handoff/<level>/` | contents |
|---|---|
| `<level>.gds` | the routed layout, the top with the partitions' layout in it |
| `<level>.lef` | abstract: signal pins, VDD and VSS on their supply layer, every occupied layer blocked |
| `<level>_slow.lib`, `_typ.lib`, `_fast.lib` | timing model of one corner, each written by an OpenROAD session that loaded only that corner |
| `<level>.v`, `<level>_power.v` | netlist without and with the supply pins |
| `<level>_slow.spef`, `_typ.spef`, `_fast.spef` | parasitics extracted by OpenROAD with the kit's rules |
| `<level>.func.sdc`, `.shift.sdc`, `.capture.sdc` | the constraints of each mode, written out with the clock-tree reference pins resolved |
| `checked.txt` | the results of the consistency checks and of reading each mode back in sta |

`build/handoff/serdes/` holds a black-box Verilog module and two Liberty
views (max and min) of the SerDes as the block sees it, and
`build/handoff/phase_map/` the shift phase map as JSON and as a table. What
each view models and leaves out is given in *Khojak-PHY integration*.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, in reStructuredText |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the scan shift bench and the reset bench |
| `model/` | reference model, packer cycle model and their tests |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings and constraints |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the runs table, run records, pictures and report excerpts |
| `tests/cases/` | bad inputs for the project's own checks |
