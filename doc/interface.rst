Khojak-PHY interface
====================

This document gives what you see at the ports and registers of ``khojak_phy``
and at the ports of the partition ``khojak_lane_pair``. The line format, the
striping rules and link training are in the specification.

Top-level ports
---------------

All link-layer and register ports are timed to ``core_clk``. Each
``serdes_rx_data_N`` is timed to ``rx_clk_N``. Budgets count from the mean
clock arrival at the port registers, with 0 ns as the hold side.

===================  =========  =====  ============  ==============  ==========================================================
port                 direction  width  clock         budget          meaning
===================  =========  =====  ============  ==============  ==========================================================
ll_tx_data           in         448    core_clk      3.15 ns         seven 64-bit rows, row r in bits 64r+63 to 64r
ll_tx_start          in         7      core_clk      3.15 ns         bit r: row r is the first row of a packet
ll_tx_end            in         7      core_clk      3.15 ns         bit r: row r is the last row of a packet
ll_tx_pad            in         7      core_clk      3.15 ns         bit r: row r carries no packet data and is dropped
ll_tx_valid          in         1      core_clk      3.15 ns         a word is offered
ll_tx_ready          out        1      core_clk      3.15 ns         the offered word is taken in this cycle
ll_rx_data           out        448    core_clk      3.15 ns         seven 64-bit rows, as on the transmit side
ll_rx_start          out        7      core_clk      3.15 ns         bit r: row r is the first row of a packet
ll_rx_end            out        7      core_clk      3.15 ns         bit r: row r is the last row of a packet
ll_rx_pad            out        7      core_clk      3.15 ns         bit r: row r carries no packet data
ll_rx_valid          out        1      core_clk      3.15 ns         a receive word is on ``ll_rx_*`` in this cycle
ll_link_up           out        1      core_clk      3.15 ns         the link is ACTIVE and hears words without COM
serdes_tx_data_N     out        70     core_clk      2.8 ns          line word of lane N, bit 0 sent first
serdes_rx_data_N     in         70     rx_clk_N      2.45 ns         received bits of lane N, in any alignment
reg_req              in         1      core_clk      3.5 ns          register access request
reg_write            in         1      core_clk      3.5 ns          the access is a write
reg_addr             in         12     core_clk      3.5 ns          register address
reg_wdata            in         32     core_clk      3.5 ns          write data, bits 15 to 0 used
reg_ack              out        1      core_clk      3.5 ns          the access completes in this cycle
reg_rdata            out        32     core_clk      3.5 ns          read data in the cycle of ``reg_ack``, zero otherwise
core_clk             in         1                    7.0 ns period   core clock of both levels
core_rst_n           in         1                    asynchronous    core reset of both levels, active low
rx_clk_N             in         1                    6.999 ns        recovered clock of lane N from the SerDes
                                                     period,
                                                     asynchronous
rx_rst_n_N           in         1                    asynchronous    reset of lane N's receive side, active low
test_clk             in         1                    10 ns period    tester clock, divided into the five test phases
test_mode            in         1                    static in each  selects the test phases at every clock mux and
                                                     mode            bypasses the reset synchronizers
scan_en              in         1                    static in each  selects the scan input of every scan flop
                                                     mode
scan_in_K            in         8      test_phase_K                  chain inputs of phase K
scan_out_K           out        8      test_phase_K                  chain outputs of phase K
===================  =========  =====  ============  ==============  ==========================================================

N is 0 to 7 and K is 0 to 4. ``scan_in_K`` and ``scan_out_K`` for K = 0 to 3 are
the chain ends of ``u_lane_pair_K``, and K = 4 those of the top.

Port behaviour
~~~~~~~~~~~~~~

A transmit word is taken in each cycle in which ``ll_tx_valid`` and
``ll_tx_ready`` are both high. ``ll_tx_ready`` is a register and does not
depend on ``ll_tx_valid`` in the same cycle. It is low while the link is not
ACTIVE, in the cycle after a cycle that leaves seven rows or more in the
carry, and for five to seven cycles around each SKIP set (see the
specification, section Packer).

``ll_rx_data``, ``ll_rx_start``, ``ll_rx_end`` and ``ll_rx_pad`` are
meaningful only in a cycle in which ``ll_rx_valid`` is high. ``ll_rx_data``
has no reset and follows the destriper in every cycle, so it may hold any
value while ``ll_rx_valid`` is low. ``ll_rx_valid`` is high in every cycle in
which at least one row carries packet data, and only while ``ll_link_up`` is
high. A packet whose SDP came before ``ll_link_up`` rose comes out as pad
rows, so it is dropped whole. ``ll_link_up`` rises in ACTIVE in the cycle
after all eight lanes have received a word without COM in the same cycle, and
falls in the cycle in which the link leaves ACTIVE. A partner in ACTIVE sends
such words, and so does a partner in its core reset and in the few words after
it, so ``ll_link_up`` can also rise while the partner's reset lasts and for a
few cycles after it, until the partner's TS1 sets make the link fall back.
``ll_tx_ready`` and ``ll_rx_valid`` rise no earlier than in the same cycle as
``ll_link_up`` and fall in the same cycle as it. The link layer may send from
the cycle in which ``ll_link_up`` rises. A partner in ACTIVE takes every such
packet, and packets sent while a partner's reset keeps ``ll_link_up`` high are
lost.

``serdes_tx_data_N`` is all zero while the core reset is asserted and then
carries one line word every cycle, with character c in bits ``10c+9`` to
``10c``. ``serdes_rx_data_N`` may arrive in any bit and character
alignment; the aligner finds the comma.

In the functional mode ``scan_in_K`` is ignored, and ``scan_out_K`` follows
the last flop of its chain, so it toggles with the traffic.

While ``core_rst_n`` is low and until its synchronizer releases,
``ll_tx_ready``, ``ll_rx_valid``, ``ll_link_up`` and ``reg_ack`` are low and
``serdes_tx_data_N`` is zero. A lane reset leaves the transmit side and every
other lane running. In test mode the reset synchronizers are bypassed, so
``core_rst_n`` and ``rx_rst_n_N`` act on the flops at once.

Integration notes
~~~~~~~~~~~~~~~~~

The tester changes ``scan_en`` only with ``test_clk`` stopped after a rising
edge of phase 4, and then waits at least 50 ns, five ``test_clk`` periods,
before it starts ``test_clk`` again. ``make flat-timing`` checks this
settling time against the routed delay from ``scan_en`` to the last scan
flop of either level, at the slow and the fast corner, and fails when the
delay exceeds it.

The placement, supply, clocks, resets and test procedure of the block are
given in *Khojak-PHY integration*.

Register port
-------------

A requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds them until it sees ``reg_ack`` high. An access
completes in the cycle in which ``reg_ack`` is high, and for a read
``reg_rdata`` is valid in that cycle. ``reg_ack`` is high for exactly one cycle,
two or three cycles after ``reg_req`` rises. In the cycle after ``reg_ack`` the
requester may drop ``reg_req`` or present the next access. ``reg_rdata`` is zero
when ``reg_ack`` is low.

Addresses count 32-bit registers. An address that no register uses reads zero,
and a write to it has no effect. While ``core_rst_n`` is low and until its
synchronizer releases, ``reg_ack`` stays low and requests are not taken. A
request that is still held when the reset ends is served then.

The block registers ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
and decides on the access in the next cycle, the cycle before ``reg_ack``. A
read returns the register as it stands in that cycle, and a write takes
effect at its end, so the new value is in place in the cycle of ``reg_ack``.
An access is taken once ``reg_req`` has been seen high, so dropping
``reg_req`` before ``reg_ack`` does not cancel it. After an access, the block
takes no new one in the cycle of ``reg_ack`` and in the cycle after it.

Registers
---------

=======  ===============  ======  ===========  =================================================
address  name             access  reset        fields
=======  ===============  ======  ===========  =================================================
0x000    ID               RO      0x4B4A5001   design identifier
0x001    CONTROL          RW      0x00000001   bit 0 ENABLE, bit 1 RETRAIN (reads 0)
0x002    SKIP_INTERVAL    RW      0x00000400   bits 15 to 0: cycles between SKIP sets, 256 to 4,096
0x003    STATUS           RO                   bits 1 to 0 state, bit 4 LINK_UP,
                                               bits 15 to 8 LOCKED for lanes 0 to 7
0x004    FILL_0           RO                   fill of lanes 0 to 3, 8 bits each
0x005    FILL_1           RO                   fill of lanes 4 to 7, 8 bits each
0x010    ERRORS_0         RC                   bits 15 to 0: words with an error on lane 0
...      ...              RC                   ... lanes 1 to 6
0x017    ERRORS_7         RC                   bits 15 to 0: words with an error on lane 7
0x018    DESKEW_ERRORS    RC                   bits 15 to 0: deskew timeouts
0x019    OVERFLOWS        RC                   bits 15 to 0: FIFO overflows on any lane
0x01A    RETRAINS         RC                   bits 15 to 0: falls back to POLLING
0x01B    BAD_PACKETS      RC                   bits 15 to 0: packets ended by EBP
=======  ===============  ======  ===========  =================================================

FILL_0 holds lane 0 in bits 7 to 0, lane 1 in bits 15 to 8 and so on, and
FILL_1 lanes 4 to 7 likewise. Each field is the number of words in the lane's
SRAMs (not in its read-ahead queue), and reads 0xFF for a fill of 255 or 256.
CONTROL reads back bit 0 only, and SKIP_INTERVAL reads back bits 15 to 0 as
written, with bits 31 to 16 zero. Bits that no field uses read zero, and
writes to the RO registers have no effect. The ack delay counts from the first
cycle in which each access is on the port.

STATUS.LOCKED, FILL_0 and FILL_1 pass through one register of the top, so a
read shows the partitions' status outputs of the cycle before the access is
decided.

Access RC means that a read returns the count and leaves it, and a write of any
value clears it. Reading never clears a counter. Every counter holds at
0xFFFF and is 0 after a core reset. The counters count these events:

=============  ==================================================================
counter        one count for
=============  ==================================================================
ERRORS_n       each cycle in which ``rx_error`` of lane n is high, that is every
               popped word with an error, SKIP and MARKER words included
DESKEW_ERRORS  each deskew round that timed out while all eight lanes were locked
OVERFLOWS      each cycle in which any lane reports an overflow, so overflows on
               several lanes in the same cycle count once, and each run of words
               that a full FIFO drops is one overflow of that lane
RETRAINS       each fall-back from CONFIG or ACTIVE to POLLING, however many
               causes meet in its cycle
BAD_PACKETS    each packet ended by EBP, up to three in one cycle, counted under
               the link state of the cycle in which its last row comes out with
               the end flag. A received packet, one ended by EBP too, has at
               least two rows.
=============  ==================================================================

STATUS state is 0 for DISABLED, 1 for POLLING, 2 for CONFIG and 3 for ACTIVE.
LOCKED bit n is set while lane n's aligner is locked and its read side runs,
that is from the cycle in which its fill first reaches the start mark.

Every write to CONTROL sets ENABLE from bit 0, so a write that sets RETRAIN
must also keep bit 0 set (0x3), or it disables the link. Writing
``CONTROL.ENABLE`` low sends the link to DISABLED at once, without counting a
retrain, and writing it high again starts POLLING in the next cycle. From
POLLING, CONFIG or ACTIVE the lanes send four TS1 sets before the IDLE words
of DISABLED, so that a partner in ACTIVE falls back rather than take the IDLE
words as packet data. Writing
``CONTROL.RETRAIN`` high sends the link from CONFIG or ACTIVE to POLLING in the
next cycle and counts one retrain. The SKIP set timer is loaded from
``SKIP_INTERVAL`` when each set starts, so a new value sets the distance from
the next set that starts to the one after it. Values below 256 act as 256,
and values above 4,096 act as 4,096 (the specification, section Link
training, derives the bound).

Order of concurrent events
~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================================  ==========================================================
case                                                  outcome
====================================================  ==========================================================
counter write in the cycle of an event                the counter holds the events of that cycle afterwards (1,
                                                      or up to 3 for BAD_PACKETS), so none is lost
counter read decided in the cycle of an event         the read returns the count before the event, and the next
                                                      read includes it
event while a counter holds 0xFFFF                    the counter stays at 0xFFFF
register access during a core reset                   not taken; no ack until the reset ends
core reset during an access                           the access is lost and gets no ack; a request still held
                                                      after the reset is served then
register access during a lane reset                   served normally
CONTROL written with ENABLE low and RETRAIN high      the link goes to DISABLED and no retrain is counted
RETRAIN written while DISABLED or already POLLING     no effect, not counted
RETRAIN in the cycle of another cause of a fall-back  one fall-back, counted once
RETRAIN acked as POLLING moves to CONFIG              the write acts on the state of the cycle of ``reg_ack``, so
                                                      the link goes back to POLLING and one retrain is counted
ENABLE written low in any state                       DISABLED from the cycle after ``reg_ack``, ``ll_link_up``
                                                      falls, not counted as a retrain; from POLLING, CONFIG or
                                                      ACTIVE four TS1 sets go out before the IDLE words
SKIP_INTERVAL written while a set is due              the due set keeps its time; the new value counts from it
SKIP set due during a packet                          flush, then the set; the packet resumes after it
last MARKER report 96 cycles after a round's first    the round completes with a normal release; no timeout and
                                                      no deskew error
MARKER report while a release is pending              ignored; the next round starts after the release
``ctl_release`` as a lane's hold reaches 128 cycles   the MARKER pops once, as for either alone
``ctl_restart`` with ``ctl_release``                  the restart wins: the lane empties its queue, the MARKER
                                                      is discarded, and the lane waits for the start mark
lane reset during traffic                             that lane's FIFO is discarded, training falls back to
                                                      POLLING and ``ll_link_up`` falls
core reset during traffic                             every word in flight is lost, both levels restart, and the
                                                      first SKIP set follows the reset at once
lane loses lock while the link is ACTIVE              as a lane reset, without clearing the lane's aligner
====================================================  ==========================================================

Partition ports
---------------

The partition's west edge faces the top and its east edge the SerDes. All west
signals except the test pins are timed to ``core_clk`` and leave and enter a
register on both levels.

===================  =========  =====  ============  ====================================================
port                 direction  width  clock         meaning
===================  =========  =====  ============  ====================================================
core_clk             in         1                    core clock
core_rst_n           in         1                    core reset, asynchronous, active low
rx_clk_N             in         1                    recovered clock of lane N (N = 0, 1)
rx_rst_n_N           in         1                    lane reset, asynchronous, active low
test_phase_clk       in         1                    this partition's shift phase, test_phase_K
test_mode            in         1      static        selects test_phase_clk at every clock mux
scan_en              in         1      static        selects the scan input of every scan flop
scan_in              in         8      test_phase    chain inputs
scan_out             out        8      test_phase    chain outputs
serdes_tx_data_N     out        70     core_clk      SerDes transmit word
serdes_rx_data_N     in         70     rx_clk_N      SerDes receive word
tx_type              in         3      core_clk      word type of this cycle
tx_data_N            in         63     core_clk      DATA characters of lane N
ctl_lane_pair        in         2      static        partition number K, lanes 2K and 2K+1
ctl_release          in         1      core_clk      deskew release
ctl_drop             in         1      core_clk      drop a SKIP word at the next set
ctl_restart          in         1      core_clk      discard the stored words, wait for the start mark
rx_data_N            out        63     core_clk      characters of the popped word
rx_valid_N           out        1      core_clk      a word other than SKIP or MARKER was popped
rx_error_N           out        1      core_clk      the popped word, of any type, has an error
sts_marker_N         out        1      core_clk      lane N read a MARKER from its SRAM
sts_locked_N         out        1      core_clk      aligned, and the read side runs
sts_fill_low_N       out        1      core_clk      fill below the low mark
sts_fill_high_N      out        1      core_clk      fill above the high mark
sts_overflow_N       out        1      core_clk      one-cycle pulse per overflow
sts_fill_N           out        8      core_clk      fill in words, 255 for 255 or 256
===================  =========  =====  ============  ====================================================

``tx_type`` codes: 0 DATA, 1 IDLE, 2 SKIP, 3 MARKER, 4 TS1 word 0, 5 TS1 word 1,
6 TS2 word 0, 7 TS2 word 1. Character c of a 63-bit word is bits ``9c+8`` to
``9c``.

Deskew timing at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deskew control in the top and the read side in the partition meet on these
rules, counted in core clock cycles at the partition ports:

- ``sts_marker_N`` is high for one cycle, cycle m, for each MARKER that lane N
  reads from its SRAM.
- The release slot of that MARKER is cycle m + 6. If ``ctl_release`` is high in
  the release slot, the lane passes the MARKER without holding.
- If ``ctl_release`` is first high in a cycle r after the release slot, the lane
  holds for r - (m + 6) cycles: its pops, SRAM reads and ``rx_valid_N`` stop
  for that many cycles, and then go on. A ``ctl_release`` while a lane has no
  MARKER waiting has no effect on that lane.
- A lane that has held for 128 cycles pops its MARKER without a release.
- ``ctl_drop`` is sampled by each lane when the first SKIP word of a set leaves
  its SRAM. When it is high, the lane skips the SRAM address of the third SKIP
  word of that set.

The top sends ``ctl_release`` in cycle m_last + 6, where m_last is the latest
``sts_marker`` of the round among the lanes whose ``sts_locked`` is high, or in
cycle m_last + 7 when any such lane has ``sts_fill_low`` set. A round starts at
its first MARKER report. When not every locked lane has reported within 96
cycles of the first, the top releases in cycle m_first + 96 + 6, and counts a
deskew error if all eight lanes are locked. ``ctl_drop`` is set in the cycle
after a release when any lane has ``sts_fill_high`` set, and cleared in the
cycle after a release otherwise. ``ctl_restart`` is high for one cycle with the
release of a round that timed out while all eight lanes were locked. A lane
that sees it empties its queue, sets its SRAM read pointer to its synchronized
write pointer and waits for the start mark, as after lock.
