Khojak-PHY specification
========================

Khojak-PHY is the transmit and receive physical layer of an 8x QDR InfiniBand
host adapter port. It moves 56 bytes per core clock cycle in each direction
between the link layer and eight SerDes lanes of 10 Gb/s. It is built in IHP
SG13G2 for a core clock of 142.86 MHz (7.0 ns).

The design has two levels. The top, ``khojak_phy``, holds the striper, link
training, deskew control, destriper, registers and test clock generator. It
contains four hardened copies of the two-lane partition ``khojak_lane_pair``,
named ``u_lane_pair_0`` to ``u_lane_pair_3``, which serve lanes 0-1, 2-3, 4-5
and 6-7. Each partition holds two transmit lanes, two receive aligners and
decoders, and two receive FIFOs of two SRAMs each.

The ports and registers are specified in the interface document. This document
gives the line format, the behaviour of every unit, the sizes and margins that
the implementation is built to, and the floorplan, clocking and power plan.

Line format
-----------

Characters
~~~~~~~~~~

A character is 9 bits. Bits 7 to 0 are a byte and bit 8 is set for a control
character. Every character is sent as one 8b/10b code group with the standard
running disparity rules (IEEE 802.3 clause 36). The control characters are:

=======  =======  ========  ==========================================
name     code     value     use
=======  =======  ========  ==========================================
COM      K28.5    ``1BC``   character 0 of every ordered-set word
SKP      K28.0    ``11C``   SKIP and MARKER words
MRK      K28.2    ``15C``   character 6 of the MARKER word
SDP      K27.7    ``1FB``   start of packet, lane 0 of a lane row
EGP      K29.7    ``1FD``   end of good packet
EBP      K30.7    ``1FE``   end of bad packet (received only)
PAD      K23.7    ``1F7``   padding after EGP, filler rows
=======  =======  ========  ==========================================

No other control character is sent. Only COM contains the comma sequence, so
the comma search has one answer.

A code group is placed in the 70-bit SerDes word with bit ``a`` of the group in
the lowest bit. Character c of a word occupies bits ``10c+9`` to ``10c``, and
bit 0 of the word is sent first. Character 0 is the first character of the word.

Running disparity is negative after a reset. It runs from character 0 to
character 6 within a word and on into character 0 of the next word, on every
lane separately. The transmitter resolves it for all seven characters in one
cycle (see the transmit lane).

Words
~~~~~

A lane word is seven characters. Every cycle the top chooses one word type,
which is the same on all eight lanes:

==========  ==================================================================
type        characters 0 to 6
==========  ==================================================================
DATA        seven characters from the striper
IDLE        seven data characters from the lane's scrambler
SKIP        COM, SKP, SKP, SKP, SKP, SKP, SKP
MARKER      COM, SKP, SKP, SKP, SKP, SKP, MRK
TS1 word 0  COM, T1, LANE, T1, T1, T1, T1
TS1 word 1  COM, T1, T1, T1, T1, T1, T1
TS2 word 0  COM, T2, LANE, T2, T2, T2, T2
TS2 word 1  COM, T2, T2, T2, T2, T2, T2
==========  ==================================================================

T1 is the data character D10.2 (``04A``), T2 is D5.2 (``045``) and LANE is the
lane number 0 to 7 as a data character. A TS1 set is TS1 word 0 followed by TS1
word 1, and a TS2 set likewise. A SKIP set is three SKIP words followed by one
MARKER word. The MARKER is the deskew marker.

Scrambler
~~~~~~~~~

Each lane has its own scrambler, a 16-bit linear feedback shift register with
the polynomial x^16 + x^5 + x^4 + x^3 + 1. With state ``s[15:0]`` one step
outputs ``s[15]`` and loads ``{s[14:0], s[15]^s[4]^s[3]^s[2]}``. The register
advances 56 steps in every core clock cycle, whatever word is sent. An IDLE
word takes the 56 output bits of its cycle, the first bit into bit 0 of
character 0 and eight bits to a character. A core reset loads lane n's state
with ``16'hFFFF ^ n``. The receiver does not check IDLE content.

Striping
~~~~~~~~

Character slot r of the eight lane words of one cycle forms lane row r, so a
cycle carries seven lane rows. Row r of a link-layer word corresponds to lane
row r. Byte j of a link-layer row is ``data[64r+8j+7:64r+8j]``, and packet byte
``8k+j`` is byte j of the packet's row k.

A packet starts on lane 0 of a new lane row with SDP, and its bytes follow from
lane 1 in order. Each lane row then holds the last byte of one link-layer row
and the first seven bytes of the next, which is called the shifted alignment.
EGP follows the last byte and PAD fills the rest of that row. A packet of N
link-layer rows therefore takes N + 1 lane rows, or N + 2 when it changes to
the unshifted alignment and sends its held-byte row.

The transmitter holds byte 7 of the latest row of an open packet until the next
row arrives. When a word's rows run out while a shifted packet is open, because
``ll_tx_valid`` was low, the packer stalled, a SKIP set is due or the word was
short, the held byte is sent at once, right after the last row, in lane 0 of a
row whose lanes 1 to 7 are PAD. After a full word that ends on a shifted row,
the first row of the next word carries the byte. The rest of the
packet is then sent unshifted, eight bytes to a lane row from lane 0, and ends
with a row of EGP in lane 0 and PAD in lanes 1 to 7. A packet changes from the
shifted to the unshifted alignment at most once, and never back.

A row of eight PAD characters is a filler row. It carries nothing and may
stand between packets and inside a packet, with one limit: between a shifted
row and the row that carries its byte 7, and between a packet's last row and
its end row, only filler rows may stand, to the end of that word and at the
start of the next. No whole filler word and no SKIP set may stand there,
because the receiver looks only one word ahead. DATA words are sent while a
packet is open or rows are waiting, with filler rows where no row is ready.
IDLE words are sent only between packets, because their data characters would
otherwise be taken as payload.

The receiver accepts both alignments, EBP in place of EGP, and filler rows
wherever they may stand. A received packet, one ended by EBP too, has at least
two rows. Between packets the receiver ignores every row that does not start
with SDP.

Link-layer interface
--------------------

Transmit words are taken in each cycle in which ``ll_tx_valid`` and
``ll_tx_ready`` are both high. Each of the seven rows carries a ``start``,
``end`` and ``pad`` flag. A pad row carries no packet data and is dropped. A
packet is 4 to 528 rows (32 to 4,224 bytes), so a word holds at most two packet
ends. Rows of one packet are contiguous among the non-pad rows. Pad rows may
stand only between packets, and ``ll_tx_valid`` may fall anywhere, inside a
packet too.

Receive words come out in each cycle in which ``ll_rx_valid`` is high, which is
every cycle in which at least one row of the word carries packet data. Rows
without packet data in such a word have ``pad`` set. The start and end flags
mark a packet's first and last rows. Receive has no back pressure.

Throughput is 56 bytes per cycle in each direction on long packets, apart from
the SKIP sets and the flush before each. Every packet takes one lane row more
than its link-layer rows, or two when it sends a held-byte row, so back-to-back packets of 32 bytes use 80% of the
lane rows for payload (about 0.8 link-layer words per cycle), and 280-byte
packets about 97%.

Transmit path
-------------

Pipeline
~~~~~~~~

Every signal between the levels leaves a register and enters a register. The
transmit path has six fixed stages:

=====  ==========  ===========================================================
stage  level       work
=====  ==========  ===========================================================
1      top         input register of ``ll_tx_*``
2      top         packer control: row counts, carry and held byte update
3      top         row select and framing into the top's output register
4      partition   input register of ``tx_type`` and ``tx_data_N``
5      partition   merge by word type, scrambler, code table look-up
6      partition   disparity prefix, encoding select and output register
=====  ==========  ===========================================================

A byte taken in cycle t is driven on ``serdes_tx_data_N`` from cycle t + 6 at
the earliest. The carry can delay a row by up to two cycles, so the transmit
latency is 6 to 8 cycles. Every lane row goes out in one cycle on all eight
lanes, so the transmit lane skew is zero.

Packer
~~~~~~

The packer in ``khojak_tx_striper`` turns link-layer rows into lane rows. Each
non-pad row makes one lane row, and each packet end and each held-byte row
makes one more. Each cycle
the packer sends up to seven lane rows, oldest first, and keeps the rest in a
carry register. The parameter ``BOUNDARIES_PER_CYCLE`` is the number of packet
ends that one pass handles. It is 2, which covers every word, so every word is
taken in one pass. A value of 1 is not built. It would need a second pass for
some words, which the packer model shows still meets 8 cycles, but it halves
the rate of back-to-back short packets and makes the top smaller, while the
first synthesis already put the top at about 15,300 cells against the planned
15,000.

``ll_tx_ready`` is a register. It is low while the link is down, and low for
one cycle after a cycle that leaves seven rows or more in the carry. That
cycle sends seven carried rows. A row therefore waits at most two cycles. Six
rows carried and a word with two packet ends make 15 rows, of which seven leave
at once, seven in the stall cycle and the last in the cycle after. A held-byte
row never joins a stream of seven rows or more, so the carry holds at most
eight rows. A word taken in the cycle before a stall waits in the input
register, whose clock is gated by ``ll_tx_ready``.

In a DATA word the row after a shifted row always carries that row's byte 7:
the packet's next row, its held-byte row or its end row. When the packer runs
out of rows for a word while a shifted packet is open, it sends the held-byte
row in the next row slot of the same word, and the packet goes on unshifted.
When the shifted row is the last of a word, the first row of the next word
carries the byte. The receiver therefore finds byte 7 within one row, looking
into the next word only for row 6.

Before every SKIP set ``ll_tx_ready`` drops for a flush, which sends every
carried row and any held byte, with filler rows where the carry runs out. The
SKIP set's four words follow, and ``ll_tx_ready`` stays low during them. It is
low for the set's four cycles plus one cycle for every seven rows still to be
sent, carried or in the input register, and at least one. A held byte after
seven carried rows goes out in the word right before the set, and a stall in
the flush's first cycle sends the flush's rows itself, so neither adds a cycle.
A stall in the cycle before the flush drops ``ll_tx_ready`` a cycle early, and
the flush still takes a cycle of its own, so the count is then at least two.
With seven rows to be sent that gives six cycles, and a held byte goes out in
a word of its own, followed by a filler word. That makes five to seven cycles
around each set, and no accepted row waits behind a set.

A cycle model of the packer (``model/packer_model.py``) runs every packet-length
mix from 4 to 12 rows and random longer ones, with valid gaps and SKIP sets,
and searches every packer state. It reports a worst latency of 8 cycles at
``BOUNDARIES_PER_CYCLE`` = 2 (back-to-back 32-byte packets followed by a valid
gap), with up to eight rows carried and flushes of at most two cycles.

Transmit lane
~~~~~~~~~~~~~

``khojak_tx_lane`` registers the top's word type and characters, builds the
word by type (DATA characters, scrambler bytes for IDLE, fixed SKIP, MARKER and
TS words with the lane number), and looks up both code groups of every
character together with its disparity flip (set for a code group that is not
neutral). The flip does not depend on the running disparity, so in the next
stage the disparity ahead of each character is the running disparity XOR the
prefix XOR of the earlier characters' flips. The flips are taken from each
source of the merge, so the prefix is registered beside the code groups. The
matching code groups are selected into the output register, and the running
disparity register takes the value after character 6.

After a core reset the partition's ``tx_type`` register holds DATA with all
characters zero until link training drives its first word, so the line carries
a few D0.0 words outside any packet, which the receiver ignores. The seed's
bits fall on a D0.0 word, and the first IDLE word, a cycle later, takes the
seed advanced 56 steps.

Receive path
------------

Aligner
~~~~~~~

``khojak_rx_aligner`` runs on ``rx_clk_N``. It registers ``serdes_rx_data_N``
and searches the last two words for the comma sequence (``0011111`` or
``1100000`` in bits a, b, c, d, e, i and f of a code group) at all 70 bit
positions. A comma at bit position p
gives a bit offset of p mod 10 and a character slot of p div 10. The aligner
locks when three ordered sets in a row show their comma at the same position,
and from then on outputs the 70 bits that put that comma in character 0: a
ten-way bit select followed by a seven-way character rotate, each in its own
stage. Words without a comma are not counted. It loses lock when two ordered
sets in a row show their comma at another position, and on a lane reset, and
then counts again from the new position. When a lane loses lock, its read side
discards its stored words and waits for the start mark again.

Decoder
~~~~~~~

``khojak_rx_decoder`` decodes seven code groups per cycle. A group that is not
valid for either running disparity is a code error and decodes as ``000``. A
valid group that is not valid for the current running disparity is a disparity
error. The running disparity after each group follows the group itself, so that
one error does not propagate. A word with any error carries an error flag.

Receive FIFO
~~~~~~~~~~~~

``khojak_rx_fifo`` stores 64-bit words, seven characters and the error flag,
in two ``khojak_sram_2p_256x32`` (256 words). The write side runs on
``rx_clk_N`` and writes every decoded word once the aligner is locked. It keeps
a Gray-coded write pointer, synchronized to the core clock by two flops, and
flags a full FIFO as an overflow (the word is then not written).

The read side runs on the core clock. After lock it waits until the fill
reaches the start mark, then reads one word per cycle from the SRAM into a
read-ahead queue of eight flop stages and pops one word per cycle from the
queue head. The SRAM read data goes into a capture register at the macro's
pins with no logic in front, because the read access takes 5.6 ns of the 7.0
ns cycle at the slow corner. A data register follows it, and the queue has
eight stages after that. The test-mode bypass, which lets scan capture see the
write data, selects between the capture register and the write data in front
of the data register. SKIP and MARKER words are recognized at the capture
register. A word with SKP in at least five of its seven characters, whatever
its other characters and its error flag, is a SKIP word. A SKIP word that one
line error hit in any character, COM included, or that the lane received one
character out of place, keeps five or six SKP characters and so still counts as
a SKIP word; no other word holds SKP at all. A MARKER word is the set's
MARKER only when the three words read before it were SKIP words, a third SKIP
word skipped by a drop included, or when nothing but SKIP words has been read
since the read side started. Any other MARKER word, such as a SKIP word whose
character 6 a line error turned into MRK, counts as a SKIP word, so it never
pairs its lane with the other lanes' MARKERs early. A pop of a SKIP or MARKER
word sends nothing to the top, but its error flag still goes out on
``rx_error_N``. Every other popped word goes to the top with ``rx_valid_N``.
While a lane holds, its SRAM output keeps the last word read, which the
macro's model does and its datasheet's one-cycle read implies.

The fill is the synchronized write pointer less the SRAM read pointer, so it
counts the words stored in the SRAM and not those in the queue.

============  =====  ================================================
mark          words  use
============  =====  ================================================
start         24     the read side starts reading once the fill reaches it
low           16     below it, the next SKIP set gets an extra cycle
high          120    above it, the next SKIP set loses a SKIP word
largest skew  96     lane-to-lane skew absorbed, in words
============  =====  ================================================

Deskew
~~~~~~

The read side reports each MARKER on ``sts_marker_N`` in cycle m, when the
MARKER enters queue stage 0. Its SRAM read was issued in cycle m - 4, its data
reached the capture register in m - 2 and the data register in m - 1. The
MARKER reaches the queue head in m + 7. A lane holds at its MARKER, without
popping it and without reading the SRAM, until ``ctl_release`` arrives. A
release at the partition port in cycle r, with r at least m + 6, pops the
MARKER in cycle r + 1.

``khojak_deskew_control`` collects the MARKER reports of all eight lanes. Once
all eight have been seen it sends ``ctl_release`` so that it arrives exactly
when the last lane's MARKER reaches its queue head. Aligned lanes therefore pass
their MARKER without stopping, and a lane that is ahead holds by its lead. After
the release all lanes pop in the same cycles.

Insert. When any lane's fill is below the low mark, the release comes one cycle
later, so every lane holds one extra cycle at the MARKER and gains one word.

Drop. When any lane's fill is above the high mark, ``ctl_drop`` is set, and at
the next SKIP set every lane skips the SRAM address of the third SKIP word. A
lane recognizes the first SKIP word of a set when it leaves the SRAM, two reads
ahead of the third, as a SKIP word, damaged or not (Receive FIFO), that
follows a word read before it which is not one. The first word read after the read side starts is
never a first SKIP word, so a restart that begins reading inside a set drops
nothing at that set, and a damaged first SKIP word still gives the drop of the
third. The drop
needs the previous read to have been issued and two more words stored, and
takes ``ctl_drop`` from the cycle in which the first SKIP word leaves the
macro. No read slot is spent, so every lane sheds one stored word.
``ctl_drop`` changes only in the cycle after a release, so all lanes take the
same decision at the same set.

Timeout. If the eight MARKERs have not all been seen within 96 cycles of the
first, the lanes are released anyway, a deskew error is counted, and link
training falls back to polling. One corrupted MARKER therefore cannot stall the
FIFOs. When all eight lanes are locked, a timeout also restarts every lane's
read side (``ctl_restart``): the lane discards its stored words and waits for
the start mark again. Without the restart, a lane that locked late and missed a
round could leave the lanes more than the largest skew apart, so that every
later round timed out and each timeout added up to 96 words to the FIFOs.

The 96-cycle window includes its last cycle. The fill-low flags are sampled
when the round's last report arrives, and reports are ignored while a release
is pending. Each run of words that a full FIFO drops counts as one overflow.

One SKIP word per set every 1,024 cycles compensates about 977 ppm, and every
4,096 cycles, the longest interval, about 244 ppm, against a worst difference
of 200 ppm between the core clock and a lane clock.

The status registers (``sts_*``) in the partition, the top's input register,
the release register in ``khojak_deskew_control`` and the partition's input
register of ``ctl_release`` make a round trip of four cycles, which is less than
the eight-stage queue. The status and release paths have the same register depth
to and from every partition.

Destriper
~~~~~~~~~

``khojak_rx_destriper`` takes the eight lanes' popped words, which arrive in
the same cycle once the lanes are released, and rebuilds link-layer rows with
one word of look-ahead: the last row of a word in the shifted alignment needs
lane 0 of the next word's first row. The transmitter sends the held byte before
every gap and SKIP set, so the next word always follows in the next cycle.
Lane row r of a word gives row r of the output word, so no packing is needed.
Each row of ``ll_rx_*`` stands at the lane row that carries its bytes 0 to 6.
A word is taken only when all eight lanes popped one. SDP starts a packet in any
state. Inside an open packet it cuts that packet, whose last row then comes out
without an end flag and with byte 7 undefined. EGP or EBP in either alignment
closes an open packet. A packet ended by EBP comes out with its end flag like
any other and counts in ``BAD_PACKETS`` under the link state of the cycle in
which that flag comes out, also when the EBP row follows in the next word.
``BAD_PACKETS`` can count up to three packets in one cycle.

=====  ==========  ========================================================
stage  level       work
=====  ==========  ========================================================
1      partition   output register of ``rx_data_N`` after the pop
2      top         input register, and each partition's pad and delimiter
                   flags registered beside it
3      top         look-ahead register
4      top         destripe into the output register of ``ll_rx_*``
=====  ==========  ========================================================

The receive latency from a pop to ``ll_rx_data`` is four cycles, within the
limit of seven.

The look-ahead into the newest word crosses the 3.9 mm strip, so each
partition's flags are computed from its ``rx_data_N`` and registered beside
it in stage 2, in step with the input register. For each pair of lanes 2 to
7 they are the PAD flags of its rows, and for lanes 0 and 1 the
first row that is not PAD in both lanes, whether that row ends a packet and
whether it ends it by EBP. A further register holds that all eight lanes
popped a word. The compares in front of these registers fall in the top's
4.0 ns of the west interface. Stage 4 combines the flags beside the
mid-height flag pins. The 27 registers change no output.

Link training
-------------

``khojak_link_training`` chooses the word type sent on all lanes each cycle
and schedules the SKIP sets. Its states are:

===========  ============================================================
state        sends and leaves when
===========  ============================================================
DISABLED     IDLE, after four TS1 sets when it is entered from another
             state; ``CONTROL.ENABLE`` is low
POLLING      TS1 sets; to CONFIG when every lane is locked and has received
             eight TS1 or TS2 sets in a row with its own lane number, and at
             least 512 TS1 sets have been sent
CONFIG       TS2 sets; to ACTIVE when every lane has received eight TS2 sets
             in a row, 16 TS2 sets have been sent since the first TS2 set
             was received, and the lanes are aligned; back to POLLING after
             8,192 cycles
ACTIVE       IDLE and DATA; ``ll_link_up`` is high from the cycle after every
             lane has received a word without COM in the same cycle in this
             state
===========  ============================================================

Only the sets received in the current visit of a state count, and the 16 TS2
sets of CONFIG count from the first TS2 set received in the visit. Once a
lane's run reaches eight sets, it stays complete for the rest of the visit,
whatever follows. A set is counted by its word 0 alone, from characters 0 to 2
(COM, T1 or T2, and a lane number 0 to 7), and its other characters and word 1
are not checked. A code error in character 2 reads as lane number 0. Until a
run is complete any word without COM breaks it, and a word with COM that is not
a TS word 0 by these three characters leaves it unchanged, such as word 1 or a
word 0 whose character 1 or 2 a line error turned into a character that no TS
word 0 holds there. In POLLING, a TS word 0 with another lane number breaks the
run. In CONFIG, TS2 sets count whatever their lane number, and a TS1 set breaks
the run. The lanes are aligned from a SKIP set released without a timeout until
the next deskew timeout, lane losing lock or FIFO overflow. The CONFIG timeout
counts as a retrain.

The 512 TS1 sets of POLLING take 1,024 cycles, so that the partner's answer
to the TS1 sets of this visit arrives while the block is still polling. An
end that left POLLING on sets from the partner's earlier visit would reach
ACTIVE before the partner heard its TS1 sets, which would then send the
partner back to POLLING, and two ends could retrain each other without end.
The round trip from the block's transmitter through the partner and back to
the block's training, line delays included, must therefore be less than
1,024 cycles.

Words without COM come from a partner in ACTIVE, and also from a partner in its
core reset and in the few words after it (all-zero words, which are code
errors, then D0.0 words and one IDLE word). ``ll_link_up`` therefore rises once
the partner is ACTIVE, and the partner is ACTIVE only with its lanes aligned. A
partner's reset can also raise it, while the reset lasts and for a few cycles
after it, until the partner's TS1 sets make the block fall back, and packets
that the block sends in that time are lost. The partner sends IDLE words before
its first packet, so the block takes every packet that the partner sends after
its own ``ll_link_up`` has risen. ``ll_tx_ready`` and ``ll_rx_valid`` are
registered from the same next state as ``ll_link_up``, so they rise no earlier
than in the same cycle as ``ll_link_up`` and fall in the same cycle as it.

When ``CONTROL.ENABLE`` falls in POLLING, CONFIG or ACTIVE, the four TS1
sets go out before the IDLE words, so that a partner in ACTIVE falls back on
them and never takes the IDLE words as packet data. A packet that is open at
that moment, or at a fall-back, is cut without an end row, and the partner's
``ll_rx`` ends with the last row sent, whose byte 7 is undefined when it was
still held.

After a core reset the lanes send D0.0 words, one IDLE word, two TS1 sets and
then the first SKIP set. A SKIP set is sent every ``SKIP_INTERVAL`` cycles in
every state, between ordered sets and at any word boundary of the data that the
striping rules allow. ``SKIP_INTERVAL`` must be more than twice the largest
skew, so that a deskew round never pairs the MARKERs of two different sets.
Values below 256 act as 256 and values above 4,096 act as 4,096. In 4,096
cycles a lane clock 200 ppm from the core clock drifts by 0.82 words, less than
the one word that each set drops or inserts, so the compensation holds the
highest fill at the high mark, or the lowest at the low mark, to within a few
words (the drift of a set and the lag of the synchronized write pointer). The
marks lie further apart than the largest skew (120 - 16 = 104 against 96
words), so no lane needs an insert while another needs a drop, and every fill
stays inside the 256 words of the FIFO. The first words of two sets lie
``SKIP_INTERVAL`` to ``SKIP_INTERVAL`` + 3 cycles apart, since a flush can take
two cycles, and a fall-back that meets the flush can delay the set by one more
cycle, because the set then waits for the second word of a TS1 set.

From CONFIG or ACTIVE, training falls back to POLLING on a lane losing lock, a
lane reset, a deskew timeout, a FIFO overflow, a write of ``CONTROL.RETRAIN``,
or, in ACTIVE, a TS1 set received on any lane. Each fall-back counts in
``RETRAINS``.

Resets
------

``core_rst_n`` and each ``rx_rst_n_N`` are asynchronous and active low. Each
clock domain releases its reset through a ``khojak_reset_synchronizer`` of two
flops, which is bypassed in test mode so that the reset pins act directly.

A core reset clears both levels' core domains. It also clears every lane's
write side through a reset synchronizer on ``rx_clk_N``, so that no write
pointer runs on against a cleared read pointer. A lane reset clears that lane's
aligner, decoder and write side, and also that lane's read side, directly
through a reset synchronizer on the core clock and never through the pointer
synchronizers. The lane's FIFO is discarded and training falls back to polling.

Each reset must be held low for at least 8 cycles of the core clock (56 ns).
That covers the two-flop synchronizers of both clocks, which assert at once and
release two edges after the reset pin rises.

While a reset is asserted and until its synchronizer releases, no port accepts a
transfer: ``ll_tx_ready``, ``ll_rx_valid``, ``ll_link_up`` and ``reg_ack`` are
low.

Test modes
----------

===========  ==============  ==================================================
mode         pins            clocks
===========  ==============  ==================================================
func         test_mode 0     core_clk, rx_clk_0 to rx_clk_7
shift        test_mode 1,    every flop of u_lane_pair_K on test_phase_K,
             scan_en 1       the top's flops on test_phase_4
capture      test_mode 1,    as in shift
             scan_en 0
===========  ==============  ==================================================

``khojak_test_clocks`` divides ``test_clk`` (100 MHz) by a five-flop one-hot
ring. Phase K is the output of ring flop K, so it rises 10K ns after phase 0,
stays high for 10 ns and has a period of 50 ns. While ``test_mode`` is low the
ring is held with flop 4 set, so the first ``test_clk`` edge after ``test_mode``
rises gives the rising edge of phase 0. The tester runs ``test_clk`` for at
least five cycles before it raises ``test_mode``, which also brings a ring that
powered up in another state to the held state.

Scan shift and capture run at 20 MHz on every phase. To change ``scan_en``, the
tester stops ``test_clk`` after a rising edge of phase 4, changes ``scan_en``,
and waits the settling time given in *Khojak-PHY interface*, section
Integration notes (50 ns), which is checked against the routed ``scan_en``
delay, before it starts ``test_clk`` again.

Scan chains are inserted by the flow: eight in each partition and eight in the
top, at most 500 flops each, stitched by placement. A chain never crosses a
level or a phase. The ring flops and the first stage of every synchronizer are
not scanned. The scan ports stand in the RTL with their outputs tied low.
The receive FIFOs' capture registers take the SRAM read data, which scan
cannot set, so their 128 flops in each partition capture an unknown value and
must be masked in the patterns.

Sizes and budgets
-----------------

The planned sizes come from the first synthesis (Yosys, flat, mapped at 7.0 ns
to the slow library, buffers not counted):

================  =================  ======  ==========================================
level             cells              flops   largest flop groups
================  =================  ======  ==========================================
khojak_lane_pair  16,100             3,344   FIFO data register and queue 2 x 576,
                                             aligners 2 x 364, transmit lanes 2 x 357
khojak_phy        15,300             3,977   striper 2,050, destriper input 512,
                                             look-ahead 470, output 470, registers 354
================  =================  ======  ==========================================

The partition is above the first estimate of 14,000 cells, mainly because the
read-ahead queue and the SRAM data register take nine 64-bit stages per lane.
Each level's scan flops fit eight chains of 500: the partition's eight chains
held 412 or 413 flops and the top's 495 or 496 in the first routed runs. The
changes after those runs add 134 flops to each partition (the capture
register, its valid bit and two registered flags in each lane, so ten 64-bit
stages a lane) and 26 to the top (the destriper's flag registers). In the
next builds the partition's 3,433 scan flops fill chains of 429 or 430, and
the top's 3,973 chains of 496 or 497, with 27 to spare.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between the levels leaves a register on one level and enters one
on the other, across up to 2 mm of the top's wiring. The partition keeps 3.0 ns
of the 7.0 ns cycle for its side of the west interface, so its input and output
delays there are 4.0 ns, and the top has the rest. On the east side the
partition adds 0.4 ns for the top's port buffer and wire to the top's budgets,
which gives 3.2 ns for ``serdes_tx_data_N`` and 2.85 ns for
``serdes_rx_data_N``. In the test modes the tester takes 10 ns of the 50 ns
phase at the top's pins, and the partition's scan ports have 20 ns outside
the partition.

Floorplan
~~~~~~~~~

The partition's core holds its cells after the scan swap and its four SRAMs at
53% utilization, with a width of about 1.6 times its height. With 338,900 um2
of cells and 385,100 um2 of SRAMs this gives a core of 1,478.4 x 926.1 um. Lane
0's two SRAMs stand side by side along the north edge (R0) and lane 1's along
the south edge (MX), so all pins face the band of standard cells between them,
and each SRAM has a 20 um halo. The SerDes and lane clock pins are on the east
edge along the band, lane 0's in its north half, and the top interface is on
the west edge along the band.

The top's core is four partition heights and three 40 um channels tall, about
3.86 mm. The partitions stand in one column near the east edge, with
``u_lane_pair_0`` at the north and a hard placement blockage in each channel.
A 30 um strip east of them holds the SerDes port buffers. The west strip for
the top's logic is sized from its cell area at 36% over the core height, about
300 um. At 53% (205 um) its vertical buses overflowed Metal2 and Metal4 at
global routing and spilled over the partitions, which leave the top no
routing tracks. Link-layer byte j of every row faces lane (j + 1) mod 8, the lane that
carries it in the shifted alignment, so partition K faces bytes 2K - 1 and 2K
(byte 7 faces lane 0). The flags, the register port, the clocks and the test
pins are at mid-height.

The outlines were fixed at RTL freeze, and closure works inside them:

=================  ==================  ==================  =================
level              die (um)            core (um)           die area (um2)
=================  ==================  ==================  =================
khojak_lane_pair   1,483.2 x 933.7     1,478.4 x 926.1     at most 1,390,000
khojak_phy         1,876.3 x 3,901.0   1,836.0 x 3,855.6   at most 7,330,000
=================  ==================  ==================  =================

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

One supply pair, VDD and VSS, feeds both levels. In the partition the Metal1
rails are fed by TopMetal1 straps, which are its supply pins, and Metal5 straps
tie them together and cross the SRAMs' Metal4 supply pins. The top adds
TopMetal2 straps over the whole die, fed at five taps per rail along the west
edge, and TopMetal1 straps over the west and east strips that reach the rails.
TopMetal1 trunks along the west edge join every TopMetal2 strap of a rail to
its taps, and have no vias down to the rails. The partitions are joined from
TopMetal2 to their TopMetal1 pins.

The limit of 2% static drop holds at 1.25 times the workload power, so the drop
at the measured power may be 1.6%. It is shared between the levels, because
their drops add: the top's grid may drop 1.25% and the partition's 0.35%, in the
functional workload and in the shift workload with random fill.
