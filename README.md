# Khojak-PHY

Khojak-PHY is the transmit and receive physical layer of an 8x QDR InfiniBand
host adapter port, in IHP SG13G2 at 142.86 MHz. It moves 56 bytes per core
clock cycle each way between the link layer and eight 10 Gb/s SerDes lanes:
it stripes packets across the lanes, trains the link, encodes and decodes
8b/10b with running disparity across each 70-bit word, aligns each lane to its
comma, absorbs clock differences and lane skew in SRAM FIFOs, and releases
all eight lanes together. The top, `khojak_phy`, holds four hardened copies of
the two-lane partition `khojak_lane_pair` and its own logic in a west strip.

![Placed partition khojak_lane_pair](runs/khojak_lane_pair_placed.png)

The partition after detailed placement: the four receive FIFO memories along
the north and south edges, the standard-cell band between them, the
TopMetal1 and Metal5 straps of the grid.

## Status

The design is at the trial-netlist stage: both levels are synthesized and
placed at full size at the real clock. Clock trees, routing, GDS and sign-off
are not done, so nothing is signed off. The figures below come from commit
d6f8d9e and the runs named in the table; runs/ has the records.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.0 ns at slow, 1.08 V, 125 C | partition WNS -0.201 ns, top WNS +0.014 ns, placed, ideal clocks, goal -0.35 ns at placement | P2, T3 |
| transmit throughput | 56 bytes per cycle | 56.0 bytes per cycle | bench `test=workload` |
| receive throughput | 56 bytes per cycle | 56.0 bytes per cycle | bench `test=workload` |
| transmit latency | at most 8 cycles | 8 cycles | bench `test=workload` |
| transmit lane skew | 0 cycles | 0 cycles | bench `test=workload` |
| receive latency | at most 7 cycles | 8 (an upper bound derived at the ports; 4 by the stage count) | bench `test=workload` |
| scan chains | 8 per level, at most 500 flops | partition 8 of 412 to 413, top 8 of 495 to 496 | P2, T3 |
| partition size | 14,000 cells planned | 16,102 cells without buffers, 3,344 flops | first synthesis |
| top size | 15,000 cells planned | 15,300 cells without buffers, 3,973 flops | first synthesis |
| starting utilization | 53% | partition 52.9%, top west strip 53.6% | P2, T3 |
| hold, IR drop, DRC, LVS | clean | not run yet | |

## What is closed and what is open

Closed: the specification, interface and design review documents; the
reference model and the packer cycle model; the RTL of every unit; the
testbench with eleven runs; the flow from synthesis through detailed placement at
both levels; the constraints of every mode; the CI checks.

Open:

- The receive latency figure of the bench is an upper bound derived at the
  ports (8 against at most 7). By the stage count the latency from a pop to
  `ll_rx_data` is 4 cycles, but the bench cannot see a pop and the
  specification does not yet give the write-side and pointer depths that
  would tighten the bound.
- The bench catches 26 of 30 mutants over all modules and 18 of 20 in
  control logic at the top, which passes both bars, but only 23 of 30 and
  13 of 20 in the partition's draw. A single-lane overflow with an exact
  count and sharper aligner and decoder checks are the next bench work.
- The partition's placed worst path is the SRAM read data into its first
  flop (-0.201 ns), which needs that flop placed at the macro pins.
- The top's placed slack (+0.014 ns) swings with small netlist changes: the
  receive destriper's look-ahead across the die is its weak point.
- The partition's timing views are written from the placed partition with
  ideal clocks, so the top's paths through the partitions are not yet timed
  as they will be after the clock trees, and the views cover the functional
  mode only.
- Clock trees, routing, antennas, fill, GDS, LVS, DRC, power and IR drop,
  hold at the fast corner, equivalence, clock-domain crossings, gate-level
  simulation and the scan shift simulation are not done yet.
- The settling time that the tester leaves after `scan_en` changes is not
  checked, because it needs the routed `scan_en` delay.

`signoff/pending` lists the open items that the sign-off command or the
project's own scripts will report.

## Running it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3. The machine's `signoff` command is the
project's sign-off tool and is required.

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench` at
both levels, the partition through detailed placement with the flow's own
checks, the floorplan and scan target check (and the same check on two bad
inputs, which it must stop), and `signoff run --early` on the placed partition
and on the synthesized top. It prints `N passed, N failed` at the end.

Other targets:

| command | result |
|---|---|
| `make place LEVEL=khojak_lane_pair` | the partition through detailed placement |
| `make place-top` | the partition's views, then the top through placement |
| `make check-targets LEVEL=...` | the floorplan and scan targets of a placed level |
| `make test-checks LEVEL=...` | each flow check on a bad input |
| `make image LEVEL=...` | a picture of the placed level |
| `python3 model/packer_model.py` | the packer's worst transmit latency |

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh checkout. Stages rerun when the content of their inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, in reStructuredText |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its list of known misses |
| `model/` | reference model, packer cycle model and their tests |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings and constraints |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the runs table, run records, pictures and report excerpts |
| `tests/cases/` | bad inputs for the project's own checks |
