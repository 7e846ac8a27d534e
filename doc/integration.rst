Khojak-PHY integration
======================

``khojak_phy`` is placed in the chip as one hard block. It sits between the
link layer, which faces its west edge, and the eight SerDes lanes, which face
its east edge. Inside it, the four hardened partitions ``u_lane_pair_0`` to
``u_lane_pair_3`` stand in one column near the east edge and the top's own
logic fills a strip along the west edge. This document gives what you need
to place and connect the block: its outline and pins, its supply taps, its
clocks and resets, the tester's procedure, the SerDes connection and the
views that ``make handoff`` writes. The ports and registers are specified in
*Khojak-PHY interface*.

Outline and placement
---------------------

The outlines were fixed at RTL freeze and every view is drawn to them. The
origin of each level is its lower left corner.

=================  ===================  ==================  ====================================
level              die (um)             core (um)           contents
=================  ===================  ==================  ====================================
khojak_lane_pair   1,483.2 x 933.66     1,478.4 x 926.1     four 2-port 256x32 SRAMs, two lanes
khojak_phy         1,876.32 x 3,900.96  1,836.0 x 3,855.6   four partitions, top logic
=================  ===================  ==================  ====================================

Place the block in R0, so that its west edge faces the link layer and its
east edge the SerDes. Its abstract blocks every layer from Metal1 to
TopMetal2 over the whole outline, so the chip routes no
wire across the block and connects to it only at its pins. Keep the SerDes
within 100 um of the east edge, because the block's SerDes budgets assume at
most 100 um of wire (17 fF) and one input of about 5 fF on every
``serdes_tx_data_N`` pin, 25 fF in all.

The partitions stand from north to south, ``u_lane_pair_0`` at the top. The
pins of lanes 2K and 2K+1 and the chain ends of phase K lie beside
partition K.

Pins
----

Every signal pin of the top is a 0.72 x 0.2 um Metal3 rectangle on the west
or the east edge, apart from 111 bits of ``ll_tx_data`` and the 8 bits of
``scan_in_3``, which are on Metal5. The ranges below are the lower and upper
y of each group, rounded to 1 um, from the abstract of the routed top (run
T6).

==============================  ====  ======================  ==============
pins                            side  y (um)                  layer
==============================  ====  ======================  ==============
serdes_rx_data_0, _1            east  3,174 to 3,618          Metal3
serdes_tx_data_0, _1            east  3,237 to 3,508          Metal3
rx_clk_0, _1, rx_rst_n_0, _1    east  3,352 to 3,484          Metal3
serdes_*_2, _3, rx_*_2, _3      east  2,200 to 2,644          Metal3
serdes_*_4, _5, rx_*_4, _5      east  1,227 to 1,671          Metal3
serdes_*_6, _7, rx_*_6, _7      east  253 to 697              Metal3
scan_in_0, scan_out_0           west  3,475 to 3,718          Metal3
scan_in_1, scan_out_1           west  2,500 to 2,744          Metal3
scan_in_2, scan_out_2           west  1,527 to 1,772          Metal3
scan_in_3, scan_out_3           west  553 to 796              Metal5, Metal3
ll_tx_data, ll_rx_data          west  643 to 3,243, by byte   Metal3, Metal5
ll_* flags                      west  2,027 to 2,101          Metal3
reg_*                           west  1,977 to 2,101          Metal3
core_clk, core_rst_n            west  1,991 to 2,017          Metal3
test_mode, scan_en              west  2,010 to 2,022          Metal3
scan_in_4, scan_out_4           west  1,800 to 2,021          Metal3
test_clk                        west  1,802                   Metal3
==============================  ====  ======================  ==============

Link-layer byte j of every row faces lane (j + 1) mod 8, so the bytes of
``ll_tx_data`` and ``ll_rx_data`` spread along the west edge beside the
partition that carries them, bytes 7 and 0 beside ``u_lane_pair_0``. Take
the exact pin shapes from the abstract, ``khojak_phy.lef``.

Every signal pin of the partition is on Metal3, the SerDes and lane pins on
its east edge and every other pin on its west edge.

Supply
------

One supply pair, VDD and VSS, feeds both levels. The top's supply enters at
five taps a net, which are its only supply pins: 10 x 10 um squares of
TopMetal2 on the west edge (x 0 to 10 um). From there TopMetal2 straps of
10 um every 50 um a net carry the supply over the whole die. Connect each
tap to the chip's grid on TopMetal2.

========  ===================================================
net       lower y of each tap (um)
========  ===================================================
VDD       402.68, 1,202.68, 1,952.68, 2,702.68, 3,502.68
VSS       377.68, 1,177.68, 1,927.68, 2,677.68, 3,477.68
========  ===================================================

The partitions take their supply from the top's TopMetal2 straps through
their own TopMetal1 straps (19 for VDD and 20 for VSS, 2.2 um wide, running
the height of the partition), which are the partition's supply pins.

The block allows a static drop of 2% at 1.25 times the workload power, which
is 1.6% at the measured power. Because the levels' drops add, the 1.6% is
split between them, and both shares count from the nominal supply at the
top's taps:

================  =====  ==================================================
level             share  measured
================  =====  ==================================================
khojak_phy        1.25%  0.95% VDD and 0.83% VSS functional, 0.88% and
                         0.77% in the shift workload (T24)
khojak_lane_pair  0.35%  0.23% functional, 0.13% shift (P9, P14)
================  =====  ==================================================

The sign-off run counts each partition at the power of its own run
(105 mW) on the top's grid, and the top's worst drops lie on the partitions.
Its 0.95% VDD and 0.83% VSS are within its share of 1.25%.

Clocks
------

==============  ================  ========  ==================================================
clock           source            period    use
==============  ================  ========  ==================================================
core_clk        chip              7.0 ns    every core register of both levels, and the
                                            SerDes transmit words
rx_clk_N        SerDes lane N     6.999 ns  lane N's aligner, decoder and FIFO write side,
                                            asynchronous to core_clk within 200 ppm
test_clk        tester            10 ns     the test phase ring, test modes only
test_phase_K    top, from         50 ns     every flop of ``u_lane_pair_K`` (K = 0 to 3) and of
                test_clk                    the top (K = 4) in the test modes
==============  ================  ========  ==================================================

The lane clocks are the SerDes' recovered clocks, and each is used only for
its own lane's receive side. core_clk reaches 3,974 registers of the top
through its clock tree with an insertion delay of 2.98 to 3.39 ns (mean
3.10 ns) at the slow corner, and the partitions add their own trees. Every
port budget counts from the mean clock arrival at the port registers, so the
chip must deliver core_clk to the SerDes transmit registers with the same
arrival as inside the block (see SerDes connection). Every port register
of the top is within the 0.5 ns port skew of that mean (T24: 0.29 ns at most).

Resets
------

Both resets are asynchronous and active low, and each clock domain
releases through its own two-flop synchronizer.

============  ===================================  ========================================
reset         length                               effect
============  ===================================  ========================================
core_rst_n    at least 8 core_clk cycles (56 ns)   clears both levels, the receive write
                                                   sides through their own synchronizers
rx_rst_n_N    at least 8 core_clk cycles (56 ns)   clears lane N's receive side and
                                                   discards its FIFO
============  ===================================  ========================================

Assert the resets in any order, with or without the clocks running. Release
``core_rst_n`` with core_clk running. Each lane's write side leaves reset two
rx_clk_N edges after the later of ``core_rst_n`` and ``rx_rst_n_N`` rises, so
a lane whose SerDes has no recovered clock yet stays in reset without harm
and joins when its clock starts. ``rx_rst_n_N`` may therefore rise before
lane N's clock starts, and must be held low while the clock runs but is not
yet stable. After the resets the link trains on its own,
because ``CONTROL.ENABLE`` is set by the reset. In test mode the
synchronizers are bypassed, and the tester holds both resets still while it
pulses the phases.

Test procedure
--------------

In the test modes the tester stops core_clk and the lane clocks and drives
``test_clk``. ``khojak_test_clocks`` divides it by a five-flop ring into
``test_phase_0`` to ``test_phase_4``: phase K rises 10K ns after phase 0,
stays high for 10 ns and repeats every 50 ns. Phases 0 to 3 clock the four
partitions and phase 4 the top, so every flop shifts and captures once in
each 50 ns cycle, one level at a time. Every pin belongs to the phase of the
registers behind it: ``scan_in_K``, ``scan_out_K`` and the SerDes pins of
lanes 2K and 2K+1 to phase K, every link-layer and register pin to phase 4.
The block leaves the tester 10 ns of each 50 ns cycle at every pin. An
input may change from the rising edge of its phase until 10 ns after it, and
an output is valid from 10 ns before the next rising edge of its phase.

1. Hold ``test_mode`` low, which holds the ring with flop 4 set, and run
   ``test_clk`` for at least five cycles.
2. Raise ``test_mode``. The first ``test_clk`` edge after it gives the
   rising edge of phase 0.
3. Set ``scan_en`` high as in step 4 and shift: one bit into every chain
   each 50 ns, 496 cycles for the longest chain, about 24.8 us a load.
4. Change ``scan_en`` only with ``test_clk`` stopped after a rising edge of
   phase 4, and wait at least 50 ns before you start ``test_clk`` again.
5. Capture with ``scan_en`` low for one 50 ns cycle of the five phases, then
   change ``scan_en`` back as in step 4 and shift out while the next pattern
   shifts in.

The 50 ns wait of step 4 is the settling time of *Khojak-PHY interface*,
section Integration notes. ``make flat-timing`` measured the routed delay
from ``scan_en`` to the last scan flop of either level at 5.20 ns at the
slow corner and 1.97 ns at the fast corner (T24 with P14).

Shift phase map
~~~~~~~~~~~~~~~

The tables below are written by ``flow/handoff/phase_map.py``
(``make phase-map``) from the routed netlists of P14 and T24 and the output of
``make flat-timing`` on them. The first gives the level and instance that
each phase clocks, with its chain ends and chain lengths in flops. The
second gives the worst setup and hold slack of every phase step that crosses
a partition edge, at either corner, in ns. A phase step from phase 4 to
phase K crosses from the top into partition K and one from phase K to phase
4 back. Steps that stay on phase K are the scan and SerDes ports of
partition K through the top.

.. phase map begin

Generated by ``flow/handoff/phase_map.py`` from the routed netlists of runs P14 and T24 and the output of make flat-timing on them; do not edit.

============  ==========  ================  =============  ==============  ===============  =============  =======
phase         rises (ns)  level             instance       chain inputs    chain outputs    flops a chain  lockups
============  ==========  ================  =============  ==============  ===============  =============  =======
test_phase_0  0           khojak_lane_pair  u_lane_pair_0  scan_in_0[7:0]  scan_out_0[7:0]  429 to 430     2
test_phase_1  10          khojak_lane_pair  u_lane_pair_1  scan_in_1[7:0]  scan_out_1[7:0]  429 to 430     2
test_phase_2  20          khojak_lane_pair  u_lane_pair_2  scan_in_2[7:0]  scan_out_2[7:0]  429 to 430     2
test_phase_3  30          khojak_lane_pair  u_lane_pair_3  scan_in_3[7:0]  scan_out_3[7:0]  429 to 430     2
test_phase_4  40          khojak_phy        khojak_phy     scan_in_4[7:0]  scan_out_4[7:0]  496 to 497     0
============  ==========  ================  =============  ==============  ===============  =============  =======

============  ============  ===========  ==========  =============  ============
launch        capture       shift setup  shift hold  capture setup  capture hold
============  ============  ===========  ==========  =============  ============
test_phase_0  test_phase_0  35.014       0.131       35.014         0.131
test_phase_0  test_phase_4  34.686       10.399      34.686         10.399
test_phase_1  test_phase_1  35.955       0.166       35.955         0.166
test_phase_1  test_phase_4  26.178       20.146      26.178         20.146
test_phase_2  test_phase_2  36.066       0.143       36.066         0.143
test_phase_2  test_phase_4  15.241       30.129      15.241         30.129
test_phase_3  test_phase_3  35.022       0.131       35.022         0.131
test_phase_3  test_phase_4  5.241        40.245      5.241          40.245
test_phase_4  test_phase_0  7.147        40.061      7.147          40.061
test_phase_4  test_phase_1  16.995       30.354      16.995         30.354
test_phase_4  test_phase_2  26.908       20.359      26.908         20.359
test_phase_4  test_phase_3  36.707       10.222      36.707         10.222
============  ============  ===========  ==========  =============  ============

.. phase map end

The tightest steps are the two that have only 10 ns between their edges:
from phase 4 into partition 0, which captures on the next phase 0, and from
partition 3 into the top. Every hold slack is positive, the smallest being
those of the scan ports against the tester's 0 ns hold side.

SerDes connection
-----------------

Each lane connects to the block by four signals. The SerDes takes a 70-bit
transmit word every core_clk cycle and delivers a 70-bit receive word every
rx_clk_N cycle, with bit 0 first on the line.

==================  ==========  ===============================================================
block port          direction   timing at the block's pin
==================  ==========  ===============================================================
serdes_tx_data_N    out         valid 2.8 ns before the next core_clk edge, held 0 ns after it
serdes_rx_data_N    in          arrives at most 2.45 ns after the rx_clk_N edge, held 0 ns
rx_clk_N            in          recovered clock of lane N, 6.999 ns
rx_rst_n_N          in          lane reset, asynchronous
==================  ==========  ===============================================================

``make handoff`` writes a black-box view of the SerDes side into
``build/handoff/serdes/``: ``khojak_serdes.v`` with the 32 lane signals and a
``core_clk`` input for the transmit word, and two Liberty views of its pins.
``khojak_serdes_max.lib`` gives a setup time of 2.8 ns on every
``serdes_tx_data_N`` input against ``core_clk`` and a clock-to-output of
2.45 ns from ``rx_clk_N`` to ``serdes_rx_data_N``. ``khojak_serdes_min.lib``
gives the hold side, 0 ns for both, and is read with ``read_liberty -min``.
The ``serdes_rx_data_N`` outputs drive with the transitions of
``sg13g2_buf_4``, the driver that the block's constraints assume. ``make
handoff`` reads both views in sta and times one flop on each side of lane 0
against them.

The view models the budgets of the block's constraints at the SerDes pins
and nothing else. It leaves out the SerDes' own timing, its serial side, its
analog supply, its clock and data recovery and any relation between rx_clk_N
and core_clk. ``core_clk`` at the view stands for the transmit word clock at
the SerDes register and must arrive there with the same delay as the mean
arrival at the block's port registers. ``rx_clk_N`` is declared
bidirectional in the Liberty views, because sta takes a clock-to-output arc
only from an input or bidirectional pin. Drive it from the SerDes side
only, and define each lane clock on that pin.

Hand-off views
--------------

``make handoff`` writes these views for each level into
``build/handoff/<level>/``, from the level's final database and GDS. The
timing models, parasitics and constraints come from separate OpenROAD
sessions, each with one corner loaded, so that the fast model carries the
fast corner's delays.

===========================  ============================================================
view                         made by
===========================  ============================================================
``<level>.gds``              the flow's GDS, the top's with the partitions' layout in it
``<level>.lef``              ``write_abstract_lef -bloat_occupied_layers``
``<level>_<corner>.lib``     ``write_timing_model`` in all modes at once, without input
                             drivers, on the extracted wires of that corner's session
``<level>_<corner>.spef``    ``extract_parasitics`` with the kit's rules, in the same
                             session as the model
``<level>.v``, ``_power.v``  ``write_verilog``, without and with the supply pins
``<level>.<mode>.sdc``       ``write_sdc`` after reading the mode's constraints on the
                             routed database with the slow parasitics
===========================  ============================================================

Each level is checked before the step ends: the abstract's pins against
the netlist, VDD and VSS on the supply layer of the level's limits, every
model against the netlist's ports and its corner's voltage, the
clock-to-output delays falling from the slow to the fast corner, the GDS
extent against the abstract, and each mode's SDC read back in sta with the
netlist and the slow parasitics.

The SDC files keep the block's own port budgets, input drivers and output
loads, which stand for the chip around the block. Replace the drivers and
loads with the chip's own when you time the block in the chip.

The kit's extraction rules hold one process corner, so the three SPEF files
carry the same resistance and capacitance, and only the cell delays differ
by corner. The models carry no power and list VDD and VSS as plain input
pins. The top's model times the functional clocks only: ``core_clk`` and
``rx_clk_N``. Its scan ports and test phases are timed from the netlist,
the parasitics and the shift and capture constraints.

Estimates
~~~~~~~~~

These figures and views rest on a model rather than on the routed layout
of both levels, and are estimates:

- The top's timing model and its SDC's reference pins read the partitions
  as their timing models. Only ``make flat-timing`` times both levels from
  their netlists and parasitics together. On T6 it found a hold miss of
  42 ps at the fast corner into the partitions that the models hid, since
  closed; on T21 with P13 it found a setup miss of 29 ps at the slow corner
  on two SerDes inputs of lane 1 into partition 0 that the top's view
  passed with 1.42 ns to spare: the lane clocks reach no register of the
  top, so its port budgets count from the clock pins rather than from the
  partitions' aligner registers, 1.25 ns later at the slow corner. The
  flow's hold repair now keeps these inputs' flat setup, and on T24 with
  P14 the flat timing passes (worst SerDes input +0.159 ns), but the
  top's sign-off view of them stays that optimistic, so only the flat
  timing covers their setup.
- Both levels' power and IR drop are computed at the typical corner, with
  the SRAMs' typical model.
- The phase-step slacks come from the flat timing of the sign-off netlists
  and parasitics, not from the hand-off SPEF.

What was not run
~~~~~~~~~~~~~~~~

The hand-off views and every figure of these notes come from version 1.1
(commit 2de5eb5, runs P14 and T24), the last layout signed off at both
levels. Its RTL has the faults of link training, disable, link-up, the
SKIP interval, the receive FIFO's MARKER and first SKIP word, and the
bad-packet count that the RTL of d92baf2 and later mends (the design
review's section on the fault mends after layout), and its GDS was built
before the flow put diodes at the hardened blocks' pins: ``make
strict-antennas`` has not run on it, so it is not known to keep the kit's
antenna rule; a later partition built without those diodes (P19) has
three memory address nets over the limit. No
layout of the mended RTL has signed off at both levels, so there are no
hand-off views of it.

The hand-off views of both levels and the shift phase map of version 1.1
were built by ``make handoff`` in the clean clone of ``make signoff`` that
gave P14 and T24, after that run had ended, in 353 s; every check passes,
and the timing read back gives setup +0.156 ns and hold +0.278 ns at slow
in func for the top, and +0.195 ns and +0.150 ns for the partition. T24 is
not signed off: the sign-off bench gives no receive latency figure (see the
README's list of what is open). The pin table above is from T6's abstract
and was not compared with T24's. The views have not been read by a chip-level flow: no chip floorplan has
placed the abstract and no chip-level timing has read the models, the
SerDes view or the SDC. The GDS has been checked for its extent and top
cell only, and DRC and LVS of the block inside a chip have not run. The
SerDes view has been timed against one flop on each side of lane 0, not
against a SerDes model.
