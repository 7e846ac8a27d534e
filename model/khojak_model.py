"""Khojak-PHY line format reference model"""

from collections import deque

LANES = 8
CHARS = 7
ROWS = 7
WORD_BITS = 63
LINE_BITS = 70
LINE_MASK = (1 << LINE_BITS) - 1

# Control characters
COM = 0x1BC
SKP = 0x11C
MRK = 0x15C
SDP = 0x1FB
EGP = 0x1FD
EBP = 0x1FE
PAD = 0x1F7

# Training characters
T1 = 0x04A
T2 = 0x045

# Word types on tx_type
DATA, IDLE, SKIP, MARKER, TS1_0, TS1_1, TS2_0, TS2_1 = range(8)

FILLER_ROW = (PAD,) * LANES
SKIP_WORD = (COM,) + (SKP,) * 6
MARKER_WORD = (COM,) + (SKP,) * 5 + (MRK,)
SKIP_WORD_SKP_MINIMUM = 5

# Receive FIFO marks in words
FIFO_DEPTH = 256
FIFO_START_MARK = 24
FIFO_LOW_MARK = 16
FIFO_HIGH_MARK = 120
LARGEST_SKEW = 96

# Deskew timing in core cycles
RELEASE_DELAY = 6
HOLD_LIMIT = 128


def is_control(char):
    return bool(char & 0x100)


# 8b/10b sub-blocks, abcdei and fghj, columns for RD- and RD+
SIX_BIT = {
    0: ("100111", "011000"), 1: ("011101", "100010"),
    2: ("101101", "010010"), 3: ("110001", "110001"),
    4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"),
    8: ("111001", "000110"), 9: ("100101", "100101"),
    10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"),
    14: ("011100", "011100"), 15: ("010111", "101000"),
    16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"),
    20: ("001011", "001011"), 21: ("101010", "101010"),
    22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"),
    26: ("010110", "010110"), 27: ("110110", "001001"),
    28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
SIX_BIT_K28 = ("001111", "110000")

FOUR_BIT_DATA = {
    0: ("1011", "0100"), 1: ("1001", "1001"),
    2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"),
    6: ("0110", "0110"), 7: ("1110", "0001"),
}
FOUR_BIT_A7 = ("0111", "1000")

FOUR_BIT_CONTROL = {
    0: ("1011", "0100"), 1: ("0110", "1001"),
    2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"),
    6: ("1001", "0110"), 7: ("0111", "1000"),
}

# Use the alternate D.x.7 where the primary one would make a run of five
A7_AFTER_NEGATIVE = (17, 18, 20)
A7_AFTER_POSITIVE = (11, 13, 14)

CONTROL_CHARS = tuple(0x100 | (y << 5) | 28 for y in range(8)) + (
    0x1F7, 0x1FB, 0x1FD, 0x1FE)
VALID_CHARS = tuple(range(256)) + CONTROL_CHARS


def _disparity_after(block, rd):
    ones = block.count("1")
    zeros = len(block) - ones
    if ones > zeros or block in ("000111", "0011"):
        return 1
    if ones < zeros or block in ("111000", "1100"):
        return 0
    return rd


def _group_value(text):
    return sum(1 << k for k, bit in enumerate(text) if bit == "1")


def _group_text(code):
    return "".join("1" if code >> k & 1 else "0" for k in range(10))


def _encode_text(char, rd):
    x = char & 0x1F
    y = (char >> 5) & 0x7
    control = is_control(char)
    if control and x == 28:
        six = SIX_BIT_K28[rd]
    else:
        six = SIX_BIT[x][rd]
    middle = _disparity_after(six, rd)
    if control:
        four = FOUR_BIT_CONTROL[y][middle]
    elif y == 7 and ((middle == 0 and x in A7_AFTER_NEGATIVE)
                     or (middle == 1 and x in A7_AFTER_POSITIVE)):
        four = FOUR_BIT_A7[middle]
    else:
        four = FOUR_BIT_DATA[y][middle]
    return six + four


def _build_tables():
    encode = {}
    groups = {}
    for char in VALID_CHARS:
        for rd in (0, 1):
            text = _encode_text(char, rd)
            after = _disparity_after(text[6:], _disparity_after(text[:6], rd))
            code = _group_value(text)
            encode[(char, rd)] = (code, after)
            owner, rds = groups.get(code, (char, set()))
            if owner != char:
                raise AssertionError("code group %s used twice" % text)
            rds.add(rd)
            groups[code] = (char, rds)

    # Decode every 10-bit pattern at both running disparities
    decode = ([], [])
    for code in range(1024):
        text = _group_text(code)
        for rd in (0, 1):
            after = _disparity_after(text[6:], _disparity_after(text[:6], rd))
            if code in groups:
                char, rds = groups[code]
                decode[rd].append((char, False, rd not in rds, after))
            else:
                decode[rd].append((0x000, True, False, after))
    return encode, groups, decode


ENCODE, CODE_GROUPS, DECODE = _build_tables()


def encode(char, rd):
    """Return (code group, running disparity after) with bit a in bit 0."""
    try:
        return ENCODE[(char, rd)]
    except KeyError:
        raise ValueError("character %03X is not sent" % char) from None


def decode(code, rd):
    """Return (character, code error, disparity error, running disparity after)."""
    return DECODE[rd][code & 0x3FF]


class Encoder:
    def __init__(self):
        self.rd = 0

    def encode_word(self, chars):
        line = 0
        rd = self.rd
        for position, char in enumerate(chars):
            code, rd = encode(char, rd)
            line |= code << (10 * position)
        self.rd = rd
        return line


class Decoder:
    def __init__(self):
        self.rd = 0

    def decode_word(self, line):
        chars = []
        error = False
        rd = self.rd
        for position in range(CHARS):
            char, code_error, disparity_error, rd = decode(
                line >> (10 * position), rd)
            chars.append(char)
            error = error or code_error or disparity_error
        self.rd = rd
        return chars, error


class Scrambler:
    def __init__(self, lane):
        self.state = 0xFFFF ^ lane

    def advance(self, steps=56):
        """Step the register and return its output bits, the first in bit 0."""
        state = self.state
        bits = 0
        for step in range(steps):
            top = state >> 15 & 1
            bits |= top << step
            feedback = top ^ (state >> 4 & 1) ^ (state >> 3 & 1) ^ (state >> 2 & 1)
            state = ((state << 1) & 0xFFFF) | feedback
        self.state = state
        return bits


def ordered_set_word(word_type, lane):
    if word_type == SKIP:
        return SKIP_WORD
    if word_type == MARKER:
        return MARKER_WORD
    if word_type in (TS1_0, TS1_1):
        fill = T1
    elif word_type in (TS2_0, TS2_1):
        fill = T2
    else:
        raise ValueError("word type %d is not an ordered set" % word_type)
    word = [COM] + [fill] * 6
    if word_type in (TS1_0, TS2_0):
        word[2] = lane
    return tuple(word)


def is_skip_word(chars):
    return tuple(chars) == SKIP_WORD


def is_marker_word(chars):
    return tuple(chars) == MARKER_WORD


def is_damaged_skip_word(chars):
    """A word with SKP in five or more characters, whatever the others and the error flag."""
    return sum(char == SKP for char in chars) >= SKIP_WORD_SKP_MINIMUM


class TransmitLane:
    def __init__(self, lane):
        self.lane = lane
        self.scrambler = Scrambler(lane)
        self.encoder = Encoder()

    def send(self, word_type, data=None):
        """Return the 70-bit SerDes word for one cycle."""
        scrambled = self.scrambler.advance()
        if word_type == DATA:
            chars = data
        elif word_type == IDLE:
            chars = [scrambled >> (8 * c) & 0xFF for c in range(CHARS)]
        else:
            chars = ordered_set_word(word_type, self.lane)
        return self.encoder.encode_word(chars)


# Stripe lane rows across the eight lane words of one cycle
def rows_to_lane_words(rows):
    return [[rows[r][lane] for r in range(ROWS)] for lane in range(LANES)]


def lane_words_to_rows(words):
    return [tuple(words[lane][r] for lane in range(LANES)) for r in range(ROWS)]


# Pack characters into tx_data_N and rx_data_N
def pack_chars(chars):
    return sum((char & 0x1FF) << (9 * c) for c, char in enumerate(chars))


def unpack_chars(value):
    return [value >> (9 * c) & 0x1FF for c in range(CHARS)]


# Pack link-layer rows into ll_tx_data and ll_rx_data
def pack_link_data(rows):
    value = 0
    for r, row in enumerate(rows):
        for j, byte in enumerate(row or ()):
            value |= byte << (64 * r + 8 * j)
    return value


def unpack_link_data(value):
    return [tuple(value >> (64 * r + 8 * j) & 0xFF for j in range(8))
            for r in range(ROWS)]


class Framer:
    """Transmit framing of link-layer rows into lane rows.

    Every lane row is returned with the tag of its oldest byte, which the
    packer model uses to measure latency.
    """

    def __init__(self):
        self.open = False
        self.shifted = False
        self.held = None
        self.held_tag = None

    def add_row(self, data, start, end, tag=0):
        if start:
            if self.open:
                raise ValueError("start inside an open packet")
            self.open = True
            self.shifted = True
            rows = [((SDP,) + tuple(data[:7]), tag)]
        elif not self.open:
            raise ValueError("packet row outside a packet")
        elif self.shifted:
            rows = [((self.held,) + tuple(data[:7]), self.held_tag)]
        else:
            rows = [(tuple(data), tag)]

        if self.shifted:
            self.held = data[7]
            self.held_tag = tag
        if end:
            if self.shifted:
                rows.append(((self.held, EGP) + (PAD,) * 6, tag))
            else:
                rows.append(((EGP,) + (PAD,) * 7, tag))
            self.open = False
            self.held = None
        return rows

    def release_held(self):
        """Send the held byte alone and continue the packet unshifted."""
        if not (self.open and self.shifted):
            return []
        self.shifted = False
        row = ((self.held,) + (PAD,) * 7, self.held_tag)
        self.held = None
        return [row]


class Aligner:
    def __init__(self):
        self.reset()

    def reset(self):
        self.previous = 0
        self.locked = False
        self.position = None
        self.candidate = None
        self.count = 0
        self.misses = 0

    @staticmethod
    def find_comma(window):
        """Return the lowest bit position 0 to 69 where a comma starts."""
        ones = [window >> k for k in range(7)]
        zeros = [~value for value in ones]
        negative = zeros[0] & zeros[1] & ones[2] & ones[3] & ones[4] & ones[5] & ones[6]
        positive = ones[0] & ones[1] & zeros[2] & zeros[3] & zeros[4] & zeros[5] & zeros[6]
        found = (negative | positive) & LINE_MASK
        if not found:
            return None
        return (found & -found).bit_length() - 1

    def receive(self, line):
        """Take one SerDes word and return the aligned word once locked."""
        window = self.previous | (line << LINE_BITS)
        self.previous = line
        position = self.find_comma(window)
        if position is not None:
            self._count_comma(position)
        if self.locked:
            return window >> self.position & LINE_MASK
        return None

    def _count_comma(self, position):
        if not self.locked:
            if position == self.candidate:
                self.count += 1
            else:
                self.candidate = position
                self.count = 1
            if self.count == 3:
                self.locked = True
                self.position = position
                self.misses = 0
        elif position == self.position:
            self.misses = 0
        else:
            self.misses += 1
            if self.misses == 2:
                self.locked = False
                self.candidate = position
                self.count = 1


class ReceiveLane:
    """Aligner, decoder and FIFO write side on rx_clk_N."""

    def __init__(self):
        self.aligner = Aligner()
        self.decoder = Decoder()
        self.fifo = ReceiveFifo()

    def receive(self, line):
        aligned = self.aligner.receive(line)
        if aligned is None:
            return
        chars, error = self.decoder.decode_word(aligned)
        self.fifo.write(chars, error)


class ReceiveFifo:
    def __init__(self):
        self.memory = [None] * FIFO_DEPTH
        self.write_pointer = 0
        self.synchronized = deque([0, 0])
        self.read_pointer = 0
        self.running = False
        self.pipeline = deque([None] * RELEASE_DELAY)
        self.held = 0
        self.previous_read = None
        self.skip_run = 3
        self.skip_address = None
        self.overflows = 0
        self.underflows = 0
        self.drops = 0

    def write(self, chars, error):
        if self.write_pointer - self.read_pointer >= FIFO_DEPTH:
            self.overflows += 1
            return
        self.memory[self.write_pointer % FIFO_DEPTH] = (tuple(chars), error)
        self.write_pointer += 1

    def fill(self):
        return self.synchronized[0] - self.read_pointer

    def restart(self):
        """Discard the stored words and wait for the start mark again."""
        self.read_pointer = self.synchronized[0]
        self.running = False
        self.pipeline = deque([None] * RELEASE_DELAY)
        self.held = 0
        self.previous_read = None
        self.skip_run = 3
        self.skip_address = None

    def read_cycle(self, release, drop):
        """Run one core cycle and return (popped word, MARKER read)."""
        fill = self.fill()
        popped = None
        marker = False
        if not self.running and fill >= FIFO_START_MARK:
            self.running = True

        if self.running:
            head = self.pipeline[0]
            waiting = head is not None and head[2] == "marker"
            if waiting and not release and self.held < HOLD_LIMIT:
                self.held += 1
            else:
                self.held = 0
                popped = self.pipeline.popleft()
                self.pipeline.append(self._read(fill, drop))
                marker = (self.pipeline[-1] is not None
                          and self.pipeline[-1][2] == "marker")

        # Clock the write pointer through the two synchronizer flops
        self.synchronized.append(self.write_pointer)
        self.synchronized.popleft()
        return popped, marker

    def _read(self, fill, drop):
        if fill <= 0:
            self.underflows += 1
            return None
        chars, error = self.memory[self.read_pointer % FIFO_DEPTH]

        # A MARKER counts only after three SKIP words, a dropped one included
        if is_marker_word(chars) and self.skip_run >= 3:
            kind = "marker"
        elif is_damaged_skip_word(chars):
            kind = "skip"
        else:
            kind = None
        word = (chars, error, kind)
        first_skip = (kind == "skip" and self.previous_read is not None
                      and self.previous_read[2] != "skip")
        if first_skip and drop:
            self.skip_address = self.read_pointer + 2
        if kind == "skip":
            self.skip_run = min(3, self.skip_run + 1 + (first_skip and drop))
        else:
            self.skip_run = 0
        self.previous_read = word
        self.read_pointer += 1
        if self.read_pointer == self.skip_address:
            self.read_pointer += 1
            self.skip_address = None
            self.drops += 1
        return word


class DeskewControl:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.release_cycle = None
        self.first = None
        self.seen = set()
        self.drop = False
        self.errors = 0
        self.inserts = 0
        self.timed_out = False
        self.releases = []

    def outputs(self, cycle):
        """Return (ctl_release, ctl_drop) for this cycle."""
        return cycle == self.release_cycle, self.drop

    def observe(self, cycle, markers, locked, fill_low, fill_high):
        release = cycle == self.release_cycle
        if release:
            self.drop = any(fill_high)
            self.releases.append(cycle)

        expected = {n for n in range(self.lanes) if locked[n]}
        for lane in range(self.lanes):
            if markers[lane] and lane in expected:
                if self.first is None:
                    self.first = cycle
                    self.seen = set()
                self.seen.add(lane)
        if self.first is None:
            return
        if expected <= self.seen:
            late = any(fill_low[n] for n in expected)
            self.inserts += late
            self.release_cycle = cycle + RELEASE_DELAY + late
            self.timed_out = False
            self.first = None
        elif cycle >= self.first + LARGEST_SKEW:
            self.release_cycle = self.first + LARGEST_SKEW + RELEASE_DELAY
            self.timed_out = True
            if len(expected) == self.lanes:
                self.errors += 1
            self.first = None


class LinkRow:
    __slots__ = ("data", "start", "end", "bad", "word")

    def __init__(self, word):
        self.data = None
        self.start = False
        self.end = False
        self.bad = False
        self.word = word

    @property
    def pad(self):
        return self.data is None


class Destriper:
    """Rebuild link-layer words from the lane rows of released words."""

    def __init__(self):
        self.in_packet = False
        self.shifted = False
        self.pending = None
        self.last = None
        self.previous = None
        self.index = 0
        self.framing_errors = 0
        self.lookahead_misses = 0
        self.bad_packets = 0

    def cycle(self, words):
        """Take the popped words of one cycle (None if none) and return the
        finished link-layer word of the cycle before, or None."""
        index = self.index
        self.index += 1
        finished = self.previous
        self.previous = None
        if words is not None:
            current = [LinkRow(index) for r in range(ROWS)]
            for r, row in enumerate(lane_words_to_rows(words)):
                self._row(row, current[r], index)
            self.previous = current
        if self.pending is not None and self.pending[0].word < index:
            self.lookahead_misses += 1
            self._abandon()
        if finished is None or all(row.pad for row in finished):
            return None
        return finished

    def finish(self):
        return self.cycle(None)

    def _row(self, row, slot, index):
        if row == FILLER_ROW:
            return
        if not self.in_packet:
            if row[0] != SDP:
                return
            if any(is_control(char) for char in row[1:]):
                self.framing_errors += 1
                return
            self.in_packet = True
            self.shifted = True
            slot.start = True
            self.pending = (slot, row[1:])
            return

        if self.shifted:
            pending, first = self.pending
            if is_control(row[0]):
                self._framing_error()
                return
            pending.data = tuple(first) + (row[0],)
            rest = row[1:]
            if not any(is_control(char) for char in rest):
                self.pending = (slot, rest)
            elif rest[0] in (EGP, EBP) and all(char == PAD for char in rest[1:]):
                self._end(pending, rest[0] == EBP)
            elif all(char == PAD for char in rest):
                self.shifted = False
                self.pending = None
                self.last = pending
            else:
                self._framing_error()
            return

        if not any(is_control(char) for char in row):
            slot.data = tuple(row)
            self.last = slot
        elif row[0] in (EGP, EBP) and all(char == PAD for char in row[1:]):
            if self.last is None or self.last.word < index - 1:
                self.lookahead_misses += 1
            if self.last is not None:
                self._end(self.last, row[0] == EBP)
        else:
            self._framing_error()

    def _end(self, slot, bad):
        slot.end = True
        slot.bad = bad
        self.bad_packets += bad
        self.in_packet = False
        self.pending = None
        self.last = None

    def _framing_error(self):
        self.framing_errors += 1
        self._abandon()

    def _abandon(self):
        self.in_packet = False
        self.pending = None
        self.last = None


def packets_from_link_words(words):
    """Collect packets from link-layer words as a receiver would, by the flags."""
    packets = []
    current = None
    for word in words:
        for row in word:
            if row.pad:
                continue
            if row.start:
                current = []
            if current is None:
                continue
            current.append(row.data)
            if row.end:
                packets.append((current, row.bad))
                current = None
    return packets


class ReceivePath:
    """Receive lanes, FIFO read sides, deskew control and destriper.

    restart_on_timeout discards every FIFO after a deskew timeout with all
    lanes locked. The specification does not do this, and the option is kept
    to compare cold starts with and without it.
    """

    def __init__(self, lanes=LANES, restart_on_timeout=False):
        self.restart_on_timeout = restart_on_timeout
        self.lanes = [ReceiveLane() for lane in range(lanes)]
        self.deskew = DeskewControl(lanes)
        self.destriper = Destriper()
        self.cycle_count = 0
        self.link_up = False
        self.deskew_errors_after_link_up = 0
        self.lane_mismatches = 0
        self.errors_after_link_up = 0
        self.link_words = []

    def cycle(self, lines):
        """Run one core cycle. lines holds, for every lane, the SerDes words
        that its rx_clk_N delivered since the last core cycle."""
        for lane, group in zip(self.lanes, lines):
            for line in group:
                lane.receive(line)

        t = self.cycle_count
        self.cycle_count += 1
        release, drop = self.deskew.outputs(t)
        popped = []
        markers = []
        for lane in self.lanes:
            word, marker = lane.fifo.read_cycle(release, drop)
            popped.append(word)
            markers.append(marker)
        locked = [lane.aligner.locked and lane.fifo.running for lane in self.lanes]
        fills = [lane.fifo.fill() for lane in self.lanes]
        self.deskew.observe(t, markers, locked,
                            [fill < FIFO_LOW_MARK for fill in fills],
                            [fill > FIFO_HIGH_MARK for fill in fills])
        if release and self.link_up and self.deskew.timed_out:
            self.deskew_errors_after_link_up += 1
        if release and not self.link_up:
            self.link_up = all(locked) and not self.deskew.timed_out
        if (release and self.deskew.timed_out and self.restart_on_timeout
                and all(locked)):
            for lane in self.lanes:
                lane.fifo.restart()

        # Pass words other than SKIP and MARKER on to the destriper
        valid = [word is not None and word[2] is None for word in popped]
        words = None
        if self.link_up:
            if all(valid):
                words = [word[0] for word in popped]
                self.errors_after_link_up += any(word[1] for word in popped)
            elif any(valid):
                self.lane_mismatches += 1
        finished = self.destriper.cycle(words)
        if finished is not None:
            self.link_words.append(finished)
        return finished
