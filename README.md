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

The routed partition: the four receive FIFO memories along the north and
south edges, the standard-cell band between them with its Metal4 and Metal5
wiring, and the TopMetal1 straps of the grid.

## Status

Both levels have been taken to GDS and through a whole `signoff run` in
every mode. Nothing is signed off. The partition's run (P4) is OPEN: its
setup and hold misses are listed in `signoff/pending`, and every other
check passes, DRC and LVS included. The top's run (T6) is OPEN with 22
checks passed, DRC, LVS, routing, crossings, equivalence, gate-level
simulation, bench, coverage and mutants among them; setup, slew, test-mode
hold, IR drop, one antenna net and port skew stay open, each listed with
its figure. The RTL is frozen (see below). The
figures below come from the runs named in the table, whose commits
`runs/README.rst` gives: P4 from the flow files of ad18a53, T6 from those of
6c6d8a1 on P4's views.

![Routed top khojak_phy](runs/khojak_phy_routed.png)

The routed top (T6): the west strip with its Metal4 buses, the four
partitions by their abstracts under the TopMetal2 straps, and the SerDes
buffers along the east edge. The routed partition is in
`runs/khojak_lane_pair_routed.png`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 7.0 ns at slow, 1.08 V, 125 C | setup -0.544 ns, 17 endpoints, worst path the SRAM read data into its first flop | P4 |
| core clock, top | 7.0 ns at slow, 1.08 V, 125 C | setup -1.831 ns, 106 endpoints, worst path the destriper's look-ahead into `ll_rx_end` | T6 |
| hold, partition | clean at fast, all modes | -0.021 ns func, -0.036 ns shift and capture | P4 |
| hold, top | clean at every corner, all modes | -0.013 ns func; -0.157 ns shift and capture on the SerDes inputs into the partitions | T6 |
| flat timing, both levels | clean | setup -1.831 ns; hold -0.042 ns func at fast, from the top's `tx_data` registers into the partitions | T6 with P4, `make flat-timing` |
| transmit throughput | 56 bytes per cycle | 56.0 bytes per cycle | bench `test=workload` |
| receive throughput | 56 bytes per cycle | 56.0 bytes per cycle | bench `test=workload` |
| transmit latency | at most 8 cycles | 8 cycles | bench `test=workload` |
| transmit lane skew | 0 cycles | 0 cycles | bench `test=workload` |
| receive latency | at most 7 cycles | 4 cycles from pop to `ll_rx_data`; the sign-off bench cannot see a pop and gives no figure | `make rx-latency` |
| scan chains | 8 per level, at most 500 flops | partition 8 of 412 to 413, top 8 of 495 to 496; every chain of both routed levels shifts its full length | P4, T6, `make scan-shift` |
| scan_en settling | within the 50 ns of the integration notes | 7.02 ns at slow, 2.44 ns at fast | T6 with P4, `make flat-timing` |
| clock tree, top | port registers within 0.5 ns | core_clk 3,968 sinks, insertion 2.62 to 3.53 ns, 0.92 ns of spread; 6 port registers 0.68 ns late | T6, `make report-clocks` |
| IR drop, partition | 0.6% of its share | 0.21% functional, 0.12% shift | P4 |
| IR drop, top | 1.0% of its share | 2.11% VDD and 1.96% VSS functional, 1.93% and 1.80% in the shift workload: the supply enters at five taps on the west edge only | T6 |
| slew, top | 0.8 ns (the top's own limit) | 866 pins over at slow, worst 1.80 ns | T6 |
| DRC, LVS | clean | clean at both levels | P4, T6 |
| antennas | clean | partition clean; top one net (ratio 381 against 200) | P4, T6 |
| partition size | 14,000 cells planned | 16,102 cells without buffers, 3,344 flops | first synthesis |
| top size | 15,000 cells planned | 15,300 cells without buffers, 3,973 flops | first synthesis |
| starting utilization | 53% | partition 52.9%; top strip sized at 36% for routing | P4, T6 |

## RTL freeze

The RTL is frozen as of commit d6f8d9e, its last change. Later changes go in
as ECOs on the routed databases. The outline of each level at freeze:

| level | die (um) | core (um) | macros |
|---|---|---|---|
| `khojak_lane_pair` | 1483.2 x 933.7 | 1478.4 x 926.1 | four 2-port 256x32 SRAMs |
| `khojak_phy` | 1876.3 x 3901.0 | 1836.0 x 3855.6 | four partitions |

## What is closed and what is open

Closed: the specification, interface and design review documents; the
reference model and the packer cycle model; the RTL of every unit; the
testbench with twelve runs, which passes both mutant bars and the coverage
bar at both levels; the flow from synthesis to GDS at both levels; the
constraints of every mode; one whole sign-off run of each level in every
mode, with the shift-workload IR variant; the own scripts (scan shift, the
four-state reset simulation, the clock report, flat timing with the
scan_en settling time, the floorplan and scan targets), each run on the
routed levels and each seen to fail on a bad input; the CI checks.

Open, each with its figure in `signoff/pending` or `runs/`:

- Partition timing (P4): the SRAM read path misses setup by 0.544 ns at the
  slow corner, and hold misses of up to 36 ps remain. Two attempts (P5a, a
  memory clock without the tree's insertion delay, and P5b, the read-data
  flops at the memory pins) moved the misses but did not close them, and
  are not in the flow; `runs/partition_routing.rst` gives their figures.
- Top timing (T6): setup -1.831 ns in the destriper's look-ahead; 866 pins
  over the top's 0.8 ns slew limit once extracted; hold -0.157 ns on the
  SerDes inputs in the test modes; 6 port registers 0.68 ns late on
  core_clk; one antenna net.
- Top IR drop of 2.1% against 1%: the grid needs supply taps beyond the
  west edge.
- Flat timing finds a 42 ps hold miss into the partitions that the views
  hide.
- Each antenna round after detailed routing at the top took 30 to 40
  minutes because the repair ran five iterations on routed wires, where it
  asks for one.
- The sign-off bench may not reach inside the design, so it cannot see a
  receive FIFO pop and prints no receive latency figure, and the goal stays
  open. `make rx-latency` builds the same bench with a probe of the pops,
  pairs every popped word with its output row by content and measures 4
  cycles from pop to `ll_rx_data`.
- Six mutants survived the bench in the top's run (T6). Two now fail a run:
  the write-pointer synchronizer bit (the lanes run steps the lane clocks
  word by word up to the start mark and checks every fill) and the FIFO's
  `data_valid_q` set while not running (the errors run resets the lanes over
  stored errors). Three are equivalent in legal use: the striper's
  last-byte bit, the partition number bit, and the aligner's
  `aligned_valid` without reset, which clears in the two lane clock edges
  that the reset synchronizer takes to release. The deskew control's
  `starting` stuck at 1 shows only as a release one cycle late when every
  lane repeats its MARKER in one set, which no run checks.
- `make signoff` ran once from a clean checkout of 6c6d8a1 in 4 h 04 min
  and rebuilt P4 and T6 exactly: 9 steps passed and 5 failed, on the listed
  misses and on two faults of the own scripts that have been fixed since
  (`runs/make_signoff.rst`).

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
detailed placement with the flow's own checks, the floorplan and scan target
check, the scan shift simulation of the placed partition, the four-state
reset simulation of both levels (each own check also on a bad input, which it
must stop), and `signoff run --early` on the placed partition and on the
synthesized top. It prints `N passed, N failed` at the end.

Other targets:

| command | result |
|---|---|
| `make gds LEVEL=khojak_lane_pair` | the partition through clock trees, routing and GDS |
| `make gds-top` | the partition's views, then the top through GDS |
| `make signoff` | both levels from scratch, the sign-off command at both levels with the shift-workload variant, and every own script |
| `make scan-shift LEVEL=...` | a pattern shifted through every chain of the level's netlist |
| `make reset-sim` | the four-state reset simulation of both levels |
| `make rx-latency` | the receive latency from pop to `ll_rx_data`, with a probe of the pops |
| `make report-clocks LEVEL=...` | skew and insertion delay of each clock |
| `make flat-timing` | both levels timed flat in sta from their sign-off netlists and parasitics |
| `make handoff` | the hand-off views of both levels, the SerDes view and the shift phase map |
| `make test-handoff` | each hand-off check on a bad input, which it must stop |
| `make check-targets LEVEL=...` | the floorplan and scan targets of a placed level |
| `make test-checks LEVEL=...` | each flow check on a bad input |
| `make image LEVEL=... IMAGE_STAGE=6_final.odb` | a picture of a level |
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
