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

The partition has been taken to GDS and through a whole `signoff run` in
every mode, and its run is OPEN: one setup miss and small hold misses are
listed in `signoff/pending`, and every other check passes, DRC and LVS
included. The top has reached global routing without overflow (run T5) and
has no GDS or sign-off run yet. The RTL is frozen (see below). Nothing is
signed off. The figures below come from the runs named in the table, whose
commits `runs/README.rst` gives.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 7.0 ns at slow, 1.08 V, 125 C | setup -0.544 ns, 17 endpoints, worst path the SRAM read data into its first flop | P4 |
| core clock, top | 7.0 ns at slow, 1.08 V, 125 C | -0.208 ns after the clock trees, -0.973 ns at global routing before repair (flow estimates, not sign-off) | T5 |
| hold, partition | clean at fast, all modes | -0.021 ns func, -0.036 ns shift and capture | P4 |
| hold, top | clean at fast, all modes | +0.048 ns after the clock trees, -0.128 ns at global routing before repair (flow estimates) | T5 |
| transmit throughput | 56 bytes per cycle | 56.0 bytes per cycle | bench `test=workload` |
| receive throughput | 56 bytes per cycle | 56.0 bytes per cycle | bench `test=workload` |
| transmit latency | at most 8 cycles | 8 cycles | bench `test=workload` |
| transmit lane skew | 0 cycles | 0 cycles | bench `test=workload` |
| receive latency | at most 7 cycles | 8 (an upper bound derived at the ports; 4 by the stage count) | bench `test=workload` |
| scan chains | 8 per level, at most 500 flops | partition 8 of 412 to 413, top 8 of 495 to 496; every chain shifts its full length in the routed partition and the placed top | P4, T5, `make scan-shift` |
| IR drop, partition | 0.6% of its share | 0.21% functional, 0.12% shift | P4 |
| IR drop, top | 1.0% of its share | not measured yet | |
| DRC, LVS, antennas | clean | partition clean; top not run yet | P4 |
| partition size | 14,000 cells planned | 16,102 cells without buffers, 3,344 flops | first synthesis |
| top size | 15,000 cells planned | 15,300 cells without buffers, 3,973 flops | first synthesis |
| starting utilization | 53% | partition 52.9%; top strip sized at 36% for routing | P4, T5 |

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
bar at both levels; the flow from synthesis to GDS, run to GDS at the
partition; the constraints of every mode; the scan shift simulation and the
four-state reset simulation; the CI checks. The clock report and the flat
timing script are written, and the list below says where they have run.

Open, each with its figure in `signoff/pending` or `runs/`:

- The partition's SRAM read path misses setup by 0.544 ns at the slow corner:
  the read data flops are not yet placed at the macro pins.
- Small hold misses remain in the partition (21 ps on two SRAM write
  addresses, up to 36 ps on `tx_data` inputs in the test modes). The flow
  repairs hold on the west ports against the functional clocks only.
- The top has no detailed routing, GDS or sign-off run yet. Its first
  routed pass (T4, a 205 um strip) overflowed global routing; the strip is
  now 302 um, which routed globally without overflow (T5). Antenna repair
  at the top takes over 40 minutes a round, so the flow repairs once at
  global routing and again after detailed routing.
- Flat timing across both levels (`make flat-timing`) needs the top's
  sign-off netlist and parasitics, so it has not run yet. The clock report
  has run at the partition only.
- The receive latency figure of the bench is an upper bound derived at the
  ports (8 against at most 7). By the stage count the latency from a pop to
  `ll_rx_data` is 4 cycles, but the bench cannot see a pop.
- The settling time that the tester leaves after `scan_en` changes is not
  checked yet.
- `make signoff` has not yet been run from a clean checkout. Its partition
  steps have each been run on their own (see `runs/`); the top stops after
  global routing.

## Running it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3. The machine's `signoff` command is the
project's sign-off tool and is required.

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only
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
| `make report-clocks LEVEL=...` | skew and insertion delay of each clock |
| `make flat-timing` | both levels timed flat in sta from their sign-off netlists and parasitics |
| `make check-targets LEVEL=...` | the floorplan and scan targets of a placed level |
| `make test-checks LEVEL=...` | each flow check on a bad input |
| `make image LEVEL=... IMAGE_STAGE=6_final.odb` | a picture of a level |
| `python3 model/packer_model.py` | the packer's worst transmit latency |

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh checkout. Stages rerun when the content of their inputs
changes.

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
