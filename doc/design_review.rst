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
     - SKIP sets may fall at any word boundary that the striping rules allow,
       inside packets too, because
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

Review of the changes after RTL freeze
--------------------------------------

Two changes were reviewed before they were written, each against a routed
setup miss. Change A registers the SRAM read data in ``capture_q`` at the
macro pins and moves the test-mode bypass behind it, for the partition's miss
of 0.544 ns on the read data into ``data_q``. Change B registers the
destriper's pad and delimiter flags beside each partition, in the same cycle as
``lane_data``, for the top's miss of 1.831 ns into ``ll_rx_end``. Cycles are
counted from m, the cycle in which ``sts_marker`` is high. Where a row gives a
fix, the change must include it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A, deskew. The MARKER is read in m-4, driven by the macro in m-3, in
       ``capture_q`` and recognized in m-2, in ``data_q`` in m-1 and in queue
       stage 0 in m. The top registers the report in m+1, counts down over
       m+2 to m+5 and drives ``ctl_release`` in m+6, so ``release_q`` is high
       in m+7 with the MARKER at the head and nothing stops. A release in
       r > m+6 pops it in r+1. The round trip stays four cycles against eight
       queue stages.
     - none
     - None.
     - ``test=compensation_fast`` and ``test=compensation_slow``: 90 words of
       lane skew, lane 0 holding at every MARKER.
   * - A, latency. A pop in p still reaches ``rx_data`` in p+1 and
       ``ll_rx_*`` in p+4. The read-to-pop delay grows from 10 to 11 cycles,
       which the bench's latency estimate subtracts as a constant, so
       ``bench_rx_latency_cycles`` would rise from 8 to 9 with no change in the
       pop-to-output latency.
     - medium
     - Change the read-to-pop constant of the receive monitor's estimate, and
       its message in the workload run, from 10 to 11 in the same commit.
     - ``test=workload``: the latency figure must not rise.
   * - A, fill. The claim that the steady fill drops by one word fails. A lane
       starts at a fill of 24, then reads and writes one word a cycle, so its
       fill stays at 24 whatever the depth behind the SRAM. The latest lane
       never holds, and an early lane holds by its lead, which the change does
       not alter. Every fill is as before, the end-to-end latency grows by one
       cycle, and start 24, low 16, high 120 = 24 + 96 and depth 256 keep their
       reasons.
     - low
     - Describe the effect as one cycle more from the line to the pop, with
       the fills unchanged.
     - ``test=workload``: fills within 24 + 8 + 16. ``test=compensation_fast``:
       fills below 130.
   * - A, hold. At a hold in h the head holds the MARKER, ``capture_q`` word
       k, and the macro drives word k+1, read in h-1. With no read and the
       queue clock stopped, both stay until the release. In the first cycle
       that advances, ``capture_q`` takes k+1 and the read of k+2 is issued,
       so no word is lost or doubled. When the FIFO runs empty with the queue
       moving, ``capture_q`` takes the same word again with
       ``capture_valid_q`` low.
     - none
     - None, provided ``capture_q`` and ``capture_valid_q`` are clocked by the
       gated queue clock.
     - ``test=compensation_fast``: lane 0 holding about 90 cycles at every
       MARKER. ``test=receive``.
   * - A, drop. The first SKIP word is read in t, the second in t+1. In t+2
       the first is in ``capture_q`` after a word that is not SKIP in
       ``data_q``, ``macro_valid_q`` is high and the read pointer is at the
       third, so the drop reads the MARKER's address instead. ``drop_q`` holds
       ``ctl_drop`` of t+1, when the first word left the macro, as before. The
       decision now starts at ``capture_q`` and passes the test-mode mux ahead
       of the 63-bit compare, on the path into ``read_pointer_plus_q`` that P5b
       left at -0.128 ns with its flop at the same pin.
     - medium
     - Recognize SKIP and MARKER on ``capture_q`` itself. In the functional
       mode it equals ``read_word``, and in the test modes the compare is
       driven from scan.
     - ``test=compensation_fast`` and ``test=receive``: every lane drops at
       the same set. The partition's next routed run.
   * - A, test mode. In capture, ``data_q`` takes ``{write_error,
       write_data}`` through ``read_word`` as it took them through the
       wrapper's mux. ``capture_q`` now takes the macro's output, which scan
       cannot set, so 128 flops per partition capture an unknown value.
     - low
     - Keep ``capture_q`` in the chains, since the compare reads it, and mask
       its 128 cells per partition in the patterns. State this in the
       section Test modes. Remove the wrapper's unused ``test_mode`` port.
     - ``test=shift``. Pattern masks at pattern generation.
   * - A, restart and lock loss. The lane loses lock with words in the macro,
       ``capture_q``, ``data_q`` and the queue. ``running`` falls, the queue
       clock runs and every valid bit clears at the next edge, so no old word
       follows the restart. A stale ``capture_valid_q`` would put one old word
       into ``data_q``.
     - none
     - None, provided ``capture_valid_q`` clears with the other valid bits.
     - ``test=errors``: a lane losing lock in mid-traffic. ``test=resets``.
   * - A, drop after a release. ``ctl_drop`` changes in m+7 and reaches
       ``drop_q`` in m+8. The next set's first SKIP word leaves any lane's
       macro more than 150 cycles later at a set interval of 256 and a skew of
       96, so every lane takes the same value. The change moves that cycle one
       earlier, which does not matter.
     - none
     - None.
     - ``test=compensation_fast``. Reference model.
   * - A, restart inside a set, as before the change. After a restart, a lane that starts reading at the
       second SKIP word of a set takes it for a first one, because the word
       before it is not valid. With ``ctl_drop`` set it drops the MARKER, and
       the next round times out. Starting at the third SKIP word drops one
       word on that lane alone.
     - low
     - Take a first SKIP word only after a valid word that is not SKIP
       (``data_valid_q && !data_skip_q``), in the RTL and the reference
       model. Not applied: the model keeps the last word read across a gap
       in reads, which the RTL's data stage does not, so the two need a
       common rule first. The case stays open.
     - Reference model with restarts at every position in a set (not yet
       written).
   * - A, flops. Each lane adds 64 bits of ``capture_q``, its valid bit and
       the two registered flags, 134 flops per partition rather than 128. The
       chains go from 412 or 413 to 429 or 430.
     - low
     - Count 134, and bring the partition's flops and its ten 64-bit stages
       a lane into the section Sizes and budgets.
     - Chain lengths in the scan report.
   * - B, equivalence. ``lane_data`` and the flag registers load from the same
       ``rx_data`` at the same edge without enable, so ``pair_pad_q`` in t
       equals ``pair_pad`` of ``lane_data`` in t. For lanes 0 and 1 the index
       and end bit give the old terms, for instance a filler row 0 and a row 1
       of EGP and seven PAD give index 1, end 1, ``next_first_end`` 1 and the
       EGP byte. Index 7 gives no end and a PAD byte. ``lane_data`` and the
       latency of four cycles from a pop stay as they are.
     - none
     - None. Give the flag registers no reset, as ``lane_data`` has none, so
       that every internal register matches as well.
     - Equivalence of ``ll_rx_*`` between the two destripers. All bench runs.
   * - B, timing. The registers remove only the PAD compares from the failing
       path. The running AND over rows, the crossing of up to 1.9 mm,
       ``tail_prefix``, ``next_first_end``, ``follow_end`` and ``row_last``
       stay in one cycle. Routing added 1.85 ns to this path against placement,
       while the compares are a few cells beside the partition.
     - medium
     - Register the running AND ``pair_prefix_q`` instead of ``pair_pad_q``,
       with the same 21 flops. ``next_kind`` keeps the combinational PAD
       flags from ``lane_data`` on its full-cycle path.
     - Equivalence of ``ll_rx_*``. The top's next routed run.
   * - B, port budget. The claim names the top's side as 3.0 ns. The partition
       keeps 3.0 ns and the top has 4.0 ns from the partition's pin to its
       register. Registers beside the pins leave the compares, and for lane 0
       and 1 the seven-row priority, a short wire.
     - low
     - Cite the top's 4.0 ns.
     - The top's routed run, inputs from the partition's model.
   * - B, flops. 21 + 4 flops take the top from 3,967 to 3,992 scan flops,
       chains of 499, leaving 8. The section Sizes and budgets still gives 13
       to spare.
     - low
     - State 3,992 flops, chains of 499 and 8 to spare there.
     - Chain lengths in the scan report.

Review of the packer and destriper restructuring
------------------------------------------------

This change shortens two cones of the top for placement and claims no change
at any port. In the striper's packer control, the place of each row in the
stream was a one-hot value moved on row by row from ``1 << carry_count``. It is
now the row's rank, the one-hot count of the new entries before it, summed in a
tree of one-hot adders (``add_counts``), and ``carry_count`` shifts the ranked
entries only at the end. The kind of the held-byte row is merged into
``stream_kind`` by an OR instead of replacing it. In the destriper's stage 4 the
packet state was carried through the seven rows in order. It is now found for
all rows at once, from the last START or END row before each row for an open
packet and from the last START, END or HELD row for the shifted alignment,
joined in a tree (``rows_before``). The search for the next row that is not a
filler is written as an OR over the later rows. No register is added, removed
or renamed.

The specification (sections Striping, Link-layer interface, Packer, Destriper
and Sizes and budgets) and both versions of ``khojak_tx_striper`` and
``khojak_rx_destriper`` (c40f040 and a8c8331) were read, and each signal that
the new code computes differently was compared with the old one. The claim
holds. Both modules give the same value at every port and in the next value of
all their flops for all inputs and register states, including states that only
scan can load, so the specification, the reference model and the benches need
no change.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Case
     - Severity
     - Fix
     - Covered by
   * - Striper, row places. A new entry now goes to ``carry_count`` plus its
       rank, which is where the old place ended up. ``carry_at`` covers a
       ``carry_count`` of 0 to 6 only, but at 7 and more ``stall`` is high and
       ``consume`` low, so neither version adds a new row and the carried rows
       keep their unchanged select. Entries past position 14 are dropped by
       both.
     - none
     - None.
     - Equivalence proof. ``test=short``: six rows carried into a word with
       two packet ends.
   * - Striper, held byte and flush. Without ``consume``, ``stream_end``
       marks ``carry_count`` and nothing at 7 or 8, as ``1 << carry_count``
       did, so a stall cycle sends no held byte. With ``consume`` it marks
       ``carry_count`` plus the word's entries. That slot is the first after
       all entries, so its ``stream_kind`` is NONE and the OR gives
       ``KIND_HELD``. ``held_at`` takes ``word_open`` and ``word_shifted``
       with ``consume`` and ``packet_open`` and ``!packet_unshifted``
       without, which are ``open_next`` and ``shifted_next``. A low
       ``link_up`` still clears ``send_kind_next``.
     - none
     - None.
     - Equivalence proof. ``test=gaps`` and ``test=short``: valid gaps and
       flushes inside packets.
   * - Striper, counts and packet state. ``word_entries`` counts the used and
       closed rows with two population counts, at most 14 in four bits.
       ``open_next`` follows the last used row, and a word of pad rows keeps
       ``packet_open``. ``shifted_next`` is the old expression with
       ``consume`` taken out as a select. ``carry_count_next``,
       ``ll_tx_ready``, ``send_data``, the reset values and the clock gate
       that ``scan_en`` drives are unchanged.
     - none
     - None.
     - Equivalence proof. ``test=resets`` and ``test=training``: link losses
       with traffic.
   * - Destriper, look-ahead. ``ahead_found``, ``ahead_follow_end`` and
       ``ahead_follow_byte`` take the first later row that is not a filler,
       one-hot among the later rows, and row 6 finds none and uses
       ``next_first_end`` and ``next_first_byte``, as before, with filler
       rows in any position.
     - none
     - None.
     - Equivalence proof. ``test=gaps``: filler rows at the start of a word.
   * - Destriper, framing. A HELD row turns SHIFTED into UNSHIFTED and leaves
       the other states alone, so it never opens, closes or shifts a packet,
       and the two trees give the old state before each row. Row kinds 6 and
       7 and ``packet_state`` 3, which only scan can load, act as before.
       Kinds 6 and 7 change nothing, and state 3 counts as open and unshifted
       and is kept.
     - none
     - None.
     - Equivalence proof. ``test=gaps``: both alignments and filler rows
       from the far end.
   * - Destriper, END_BAD, ``ahead_valid`` and ``link_up_next``.
       ``bad_count`` counts END_BAD rows with an open packet ahead of them in
       row order and saturates at 3, as before. A low ``ahead_valid`` clears
       every row flag and keeps ``packet_state``. The ``link_up_next`` gates
       are unchanged, and the keep attribute on ``bad_count`` acts in
       synthesis only.
     - none
     - None.
     - Equivalence proof. ``test=errors``: bad packets counted.
   * - Flops and names. The top's synthesis holds 3,979 flops before and
       after with identical instance names. Six are not scanned (the first
       stage of the core reset synchronizer and the five ring flops), which
       leaves 3,973 in chains of 496 or 497 and 27 to spare. The names that
       the change removes (``row_place``, ``end_place`` and local variables)
       are used nowhere in the flow, the constraints or the sign-off
       configuration, and the flag registers that placement finds by name
       are untouched.
     - none
     - None.
     - Synthesis of both versions. Chain lengths in the scan report.
   * - Mutant survivor in ``add_counts``, described below.
     - low
     - None in the RTL. Pruning the terms that no legal word reaches is
       possible, but the equivalence with c40f040 would then hold for legal
       words only.
     - The argument below and an enumeration of all row patterns.

The equivalence proof builds each module twice in Yosys, old and new, matches
the two at their ports and flops by name (``equiv_make``) and proves each
matched bit from the flops and inputs of the same cycle (``equiv_simple -seq
1`` and ``equiv_status -assert``). The kit's clock gate cell is replaced on
both sides by the same AND with the test enable. The co-simulation runs both
versions of both modules in one Verilator testbench and compares all outputs
each cycle. Both were also run on a copy of the new RTL with two faults
inserted, with ``!packet_unshifted`` removed from ``held_at`` and with row 4
left out of ``rows_before[6]``, and failed on it. The scripts are not part of
the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Check
     - Result on a8c8331
     - Result on the faulty copy
   * - Equivalence proof, striper
     - 2,553 of 2,553 matched bits proven
     - 14 bits of ``send_kind`` unproven
   * - Equivalence proof, destriper
     - 1,482 of 1,482 matched bits proven
     - 69 bits unproven, ``ll_rx_data`` among them
   * - Co-simulation, 200,000 cycles of random flags (illegal words too),
       link drops, SKIP requests, ``scan_en`` pulses, a reset and receive rows
       of all kinds
     - no difference, with 6,436 stall cycles, 1,856 of them with eight rows
       carried, and 48,053 held-byte rows
     - 42,254 cycles differ
   * - Co-simulation, 200,000 cycles of legal transmit traffic
     - no difference, 66,084 packet ends taken
     - not run
   * - Bench of the top, 12 runs
     - 24 of 24 items pass, transmit latency 8 cycles
     - not run
   * - Reset simulation of both levels
     - passed
     - not run
   * - Coverage of the top
     - 99.3 % of lines, 98.4 % of branches
     - not run
   * - Mutants of the top
     - 26 of 30 and 20 of 20 caught (27 of 30 and 20 of 20 on c40f040)
     - not run

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis of the top
     - c40f040
     - a8c8331
   * - Cells without buffers
     - 15,465
     - 15,539
   * - Buffers
     - 2,634
     - 2,688
   * - Flops, of which in chains
     - 3,979, 3,973
     - 3,979, 3,973

Surviving mutant
~~~~~~~~~~~~~~~~

The top's mutants check draws a stuck-at-0 on the term
``first[first_count] && second[second_count]`` of ``add_counts``, which no run
catches. In the mutated netlist the stuck value is the term of ``first_four``
for counts 4 and 4, which is set only when rows 0 to 3 of the word all end a
packet, and it reaches one pin, the term of ``rank[6]`` for counts 8 and 3.
That term gives row 6 its rank of 11, and so its select and kind at stream
position ``carry_count`` + 11, when rows 0 to 3 end packets and one of rows 4
and 5 ends a packet too.

No legal link-layer sequence reaches it. A packet is 4 to 528 rows, so a word
holds at most two packet ends, and two ends in one word stand at least four
rows apart. The ranks act only through ``consume``, which needs
``word_valid``, so only a word taken with ``ll_tx_valid`` and ``ll_tx_ready``
high counts, and flags driven while ``ll_tx_valid`` is low never act. After
a reset the input register holds no ends, and only scan can load other flags
into it. Of the 2,187 patterns of pad,
used and closed rows in a word, 61 can occur in legal traffic, and none sets
the term. With the stuck term inserted, the co-simulation differs in 328
cycles on random flags and in none of 200,000 cycles of legal traffic. A bench
test can therefore reach the term only with one-row packets, which the
specification excludes. Such a word makes 12 or 13 entries, so with rows
carried it overruns the 15 stream positions and drops rows in both versions,
and a test of it would fix behaviour that nothing relies on.

The check passes at 26 of 30 against its bar of 85 %, one caught mutant fewer
than on c40f040, so one more survivor in a later draw will fail it. The rank
adders contain many such terms. Of the 139 terms of the seven adders in front
of ``rank_kind`` that some word can set, 68 are set by no legal word. Removing
them would also remove the survivor and shorten the adders further, at the
cost of an equivalence that holds for legal words only.

Open
~~~~

The setup gain that the change is made for is not checked here, because
this review builds no placement. Neither gate-level simulation nor an
equivalence of the synthesized netlist was run. The other three survivors of
the mutants check (in ``khojak_tx_lane_slice``, ``khojak_lane_pair`` and
``khojak_rx_aligner``) lie outside this change, survive on c40f040 as well
and were not examined.

Review of the fault mends after layout
--------------------------------------

Seven faults were found at the top's ports after the layout of b3f18a6, each
with a far end or a line that the documents allow. Their mends change the
link training and the destriper at the top and the receive FIFO in the
partition, and the specification states each new rule. The table gives the
case, the mend and the bench run that fails on the RTL before the mend and
passes after it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - CONFIG cleared a lane's run on any word without COM, also after the
       run had reached eight, so a partner that reached CONFIG later, sent
       its 16 TS2 sets and went ACTIVE left the block in CONFIG until its
       8,192-cycle timeout.
     - high
     - A run of eight stays complete for the rest of the visit, in POLLING
       and in CONFIG.
     - ``test=late_partner``: a far end that reaches CONFIG 20 to
       300 cycles later and leaves it after 16 TS2 sets.
   * - With complete runs kept, an end could pass POLLING and CONFIG in
       about 64 cycles on sets from the partner's earlier visit, so its TS1
       sets reached the partner in ACTIVE. With a delay of a few hundred
       cycles both ends then retrained each other without end.
     - high
     - POLLING sends at least 512 TS1 sets (1,024 cycles), longer than the
       round trip, so CONFIG only hears the partner's answer to this visit.
     - ``test=late_partner``: bursts of RETRAIN writes with the far
       end 30 to 250 cycles away.
   * - ENABLE written low inside a packet sent IDLE words at once, and a far
       receiver in ACTIVE took their scrambler bytes as the packet's data.
     - high
     - DISABLED, entered from another state, sends four TS1 sets before its
       IDLE words, so the far end falls back first.
     - ``test=disable_packet``: ENABLE written low inside a packet
       of 100 to 400 rows.
   * - Each end's ``ll_link_up`` waited for a SKIP set of the other end, so
       the two rose up to a SKIP interval apart, and the later end dropped
       the packets that the earlier end sent in between.
     - high
     - ``ll_link_up`` rises once every lane hears a word without COM in
       ACTIVE, and CONFIG moves to ACTIVE only with the lanes aligned. The
       partner's first words in ACTIVE are IDLE, so its packets always
       follow this end's rise.
     - ``test=bring_up``: six trainings, far-end packets from its
       own link-up on.
   * - ``SKIP_INTERVAL`` had no upper bound. At 0xFFFF a lane clock 200 ppm
       off drifts 13 words a set against the one that a set corrects, so the
       FIFOs overflowed or ran empty.
     - high
     - Values above 4,096 act as 4,096, where the drift is 0.82 words a set.
     - ``test=skip_bound``: SKIP_INTERVAL written with 0xFFFF.
   * - Any word equal to the MARKER counted as the set's MARKER, so a line
       error that turned a SKIP word into one paired its lane early, and the
       lane ran about 131 words behind with ``ll_link_up`` high.
     - high
     - A MARKER counts only after three SKIP words, a dropped third one
       included; any other MARKER word counts as a SKIP word.
     - ``test=marker_skip``: MRK in character 6 of SKIP word 0, 1 or
       2 on one lane, nine times.
   * - A damaged first SKIP word made the lane take the second for the
       first, and a drop then skipped the MARKER's address; a restart that
       began reading at the second SKIP word did the same.
     - medium
     - A damaged SKIP word counts as a SKIP word, and the first SKIP word
       needs a word read before it.
     - ``test=damaged_skip``: a code error in SKIP word 0 of every
       second set on one lane, lanes 200 ppm fast.
   * - An EBP row in row 0 of a word, after a last row in row 6 of the word
       before, counted a cycle after the end flag came out, under that later
       cycle's link state, so a fall-back in between lost the count.
     - low
     - Such an EBP row counts under ``link_up``, the link state of the cycle
       whose output carried the end flag.
     - ``test=bad_packets``: bad packets of two and three rows across
       retrains at scattered moments.

A lane whose FIFO runs empty while the others do not still falls a word
behind with no counter. Only a lane clock beyond the 200 ppm of the
integration notes can do that once the interval is bounded, and an empty read
on every lane at once keeps the lanes in step, which ``test=lanes`` holds.
