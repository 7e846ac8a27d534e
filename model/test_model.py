"""Khojak-PHY reference model checks"""

import itertools
import random
import sys
import unittest

import khojak_model as km
import packer_model as pm


def say(text):
    sys.stdout.write("  %s\n" % text)
    sys.stdout.flush()


def group(text):
    """Return a code group written as abcdei fghj as an integer, bit a in bit 0."""
    bits = text.replace(" ", "")
    return sum(1 << k for k, bit in enumerate(bits) if bit == "1")


def group_disparity(code):
    ones = bin(code & 0x3FF).count("1")
    return ones - (10 - ones)


# Excerpt of IEEE 802.3 tables 36-1 and 36-2 as (character, RD-, RD+)
STANDARD_GROUPS = [
    (0x000, "100111 0100", "011000 1011"),  # D0.0
    (0x003, "110001 1011", "110001 0100"),  # D3.0
    (0x045, "101001 0101", "101001 0101"),  # D5.2
    (0x04A, "010101 0101", "010101 0101"),  # D10.2
    (0x0B5, "101010 1010", "101010 1010"),  # D21.5
    (0x0E7, "111000 1110", "000111 0001"),  # D7.7
    (0x0EB, "110100 1110", "110100 1000"),  # D11.7
    (0x0F1, "100011 0111", "100011 0001"),  # D17.7
    (0x0FF, "101011 0001", "010100 1110"),  # D31.7
    (0x11C, "001111 0100", "110000 1011"),  # K28.0
    (0x15C, "001111 0101", "110000 1010"),  # K28.2
    (0x1BC, "001111 1010", "110000 0101"),  # K28.5
    (0x1F7, "111010 1000", "000101 0111"),  # K23.7
    (0x1FB, "110110 1000", "001001 0111"),  # K27.7
    (0x1FD, "101110 1000", "010001 0111"),  # K29.7
    (0x1FE, "011110 1000", "100001 0111"),  # K30.7
]

SENT_CHARS = tuple(range(256)) + (km.COM, km.SKP, km.MRK, km.SDP, km.EGP,
                                  km.EBP, km.PAD)


class CodeGroupTest(unittest.TestCase):

    def test_encoder_against_decoder(self):
        count = 0
        for char in km.VALID_CHARS:
            for rd in (0, 1):
                code, after = km.encode(char, rd)
                decoded, code_error, disparity_error, rd_after = km.decode(code, rd)
                self.assertEqual(decoded, char)
                self.assertFalse(code_error or disparity_error, hex(char))
                self.assertEqual(rd_after, after, hex(char))
                self.assertIn(group_disparity(code), (-2, 0, 2))
                count += 1
        self.assertEqual(count, 2 * 268)
        say("%d encodings decode back to their character" % count)

    def test_standard_excerpt(self):
        for char, negative, positive in STANDARD_GROUPS:
            self.assertEqual(km.encode(char, 0)[0], group(negative),
                             "%03X at RD-" % char)
            self.assertEqual(km.encode(char, 1)[0], group(positive),
                             "%03X at RD+" % char)
        say("%d code groups match the standard at both disparities"
            % len(STANDARD_GROUPS))

    def test_runs_and_commas_across_pairs(self):
        pairs = 0
        low = (1 << 15) - 1
        comma_positions = (1 << 14) - 1
        for first in SENT_CHARS:
            for rd in (0, 1):
                code, middle = km.encode(first, rd)
                for second in SENT_CHARS:
                    pair = code | km.encode(second, middle)[0] << 10
                    inverse = ~pair
                    ones = pair & pair >> 1 & pair >> 2 & pair >> 3 & pair >> 4 & pair >> 5
                    zeros = (inverse & inverse >> 1 & inverse >> 2 & inverse >> 3
                             & inverse >> 4 & inverse >> 5)
                    self.assertFalse((ones | zeros) & low, "run of six in %03X %03X"
                                     % (first, second))
                    comma = (inverse & inverse >> 1 & pair >> 2 & pair >> 3
                             & pair >> 4 & pair >> 5 & pair >> 6)
                    comma |= (pair & pair >> 1 & inverse >> 2 & inverse >> 3
                              & inverse >> 4 & inverse >> 5 & inverse >> 6)
                    comma &= comma_positions
                    allowed = (first == km.COM) | (second == km.COM) << 10
                    self.assertEqual(comma & ~allowed, 0, "comma in %03X %03X"
                                     % (first, second))
                    pairs += 1
        say("%d character pairs have no run over five and no stray comma" % pairs)


class ErrorTest(unittest.TestCase):

    def stream(self, seed, words=6):
        rng = random.Random(seed)
        chars = [[rng.choice(SENT_CHARS) for c in range(km.CHARS)]
                 for w in range(words)]
        codes = []
        rd = 0
        for word in chars:
            for char in word:
                code, rd = km.encode(char, rd)
                codes.append(code)
        return chars, codes

    @staticmethod
    def lines(codes):
        return [sum(codes[km.CHARS * w + c] << (10 * c) for c in range(km.CHARS))
                for w in range(len(codes) // km.CHARS)]

    @staticmethod
    def decode_lines(lines):
        decoder = km.Decoder()
        return [decoder.decode_word(line) for line in lines]

    @staticmethod
    def next_unbalanced_word(codes, index):
        for k in range(index + 1, len(codes)):
            if group_disparity(codes[k]):
                return k // km.CHARS
        return len(codes) // km.CHARS

    def check_flags(self, result, error_word, last_word, label):
        flags = [error for chars, error in result]
        self.assertTrue(any(flags[error_word:last_word + 1]), label)
        self.assertFalse(any(flags[:error_word]), label)
        self.assertFalse(any(flags[last_word + 1:]), label)

    def test_invalid_groups(self):
        invalid = 0
        for six in ("111111", "000000", "111100", "110000", "001111"):
            for four in ("1111", "0000", "1011"):
                code = group(six + four)
                if code in km.CODE_GROUPS:
                    continue
                for rd in (0, 1):
                    char, code_error, disparity_error, after = km.decode(code, rd)
                    self.assertTrue(code_error, six + " " + four)
                    self.assertEqual(char, 0x000)
                invalid += 1
        self.assertGreater(invalid, 10)
        wrong = 0
        for code, (char, rds) in km.CODE_GROUPS.items():
            for rd in (0, 1):
                decoded, code_error, disparity_error, after = km.decode(code, rd)
                self.assertEqual(decoded, char)
                self.assertFalse(code_error)
                self.assertEqual(disparity_error, rd not in rds, hex(code))
                wrong += disparity_error
        say("%d invalid groups give code errors, %d wrong-disparity cases give "
            "disparity errors" % (invalid, wrong))

    def test_disparity_error_in_stream(self):
        cases = 0
        for seed in range(40):
            chars, codes = self.stream(seed)
            for index in range(len(codes)):
                char = chars[index // km.CHARS][index % km.CHARS]
                other = km.encode(char, 1 - self.rd_before(codes, index))[0]
                if other == codes[index]:
                    continue
                bad = list(codes)
                bad[index] = other
                result = self.decode_lines(self.lines(bad))
                self.assertEqual([c for word, e in result for c in word],
                                 [c for word in chars for c in word])
                self.check_flags(result, index // km.CHARS,
                                 self.next_unbalanced_word(codes, index),
                                 "seed %d group %d" % (seed, index))
                cases += 1
        say("%d groups sent at the wrong disparity are flagged and do not spread"
            % cases)

    def rd_before(self, codes, index):
        rd = 0
        for code in codes[:index]:
            rd = km.decode(code, rd)[3]
        return rd

    def test_code_error_in_stream(self):
        cases = 0
        for seed in range(40):
            chars, codes = self.stream(seed)
            index = seed % len(codes)
            bad = list(codes)
            bad[index] = group("111111 0000")
            result = self.decode_lines(self.lines(bad))
            decoded = [c for word, e in result for c in word]
            expected = [c for word in chars for c in word]
            expected[index] = 0x000
            self.assertEqual(decoded, expected)
            self.check_flags(result, index // km.CHARS,
                             self.next_unbalanced_word(codes, index),
                             "seed %d group %d" % (seed, index))
            cases += 1
        say("%d invalid groups decode as 000 and are flagged" % cases)

    def test_single_bit_errors(self):
        cases = 0
        for seed in range(10):
            chars, codes = self.stream(100 + seed)
            lines = self.lines(codes)
            for bit in range(km.LINE_BITS):
                bad = list(lines)
                bad[2] ^= 1 << bit
                result = self.decode_lines(bad)
                index = 2 * km.CHARS + bit // 10
                self.check_flags(result, 2, self.next_unbalanced_word(codes, index),
                                 "seed %d bit %d" % (seed, bit))
                cases += 1
        say("%d single-bit errors are flagged by the next unbalanced group" % cases)


class ScramblerTest(unittest.TestCase):

    def test_sequence(self):
        scrambler = km.Scrambler(0)
        first = scrambler.advance(8)
        self.assertEqual(first, 0xFF)
        seen = 8
        while True:
            scrambler.advance(1)
            seen += 1
            if scrambler.state == 0xFFFF:
                break
            self.assertLess(seen, 70000)
        self.assertEqual(seen, 65535)
        say("lane 0 scrambler repeats after %d steps" % seen)

    def test_advances_every_cycle(self):
        for lane in range(km.LANES):
            reference = km.Scrambler(lane)
            self.assertEqual(reference.state, 0xFFFF ^ lane)
            transmit = km.TransmitLane(lane)
            transmit.send(km.SKIP)
            reference.advance()
            expected = reference.advance()
            line = transmit.send(km.IDLE)
            chars = [km.decode(line >> (10 * c), 0)[0] for c in range(km.CHARS)]
            self.assertEqual(chars, [expected >> (8 * c) & 0xFF
                                     for c in range(km.CHARS)])
        say("IDLE words take 56 scrambler bits per cycle on all lanes")


def lane_stream(lane, rng, words=40):
    """Return the SerDes words of a mixed stream for one lane."""
    transmit = km.TransmitLane(lane)
    lines = []
    types = [km.TS1_0, km.TS1_1] * 4 + [km.SKIP] * 3 + [km.MARKER]
    types += [rng.choice((km.DATA, km.IDLE, km.TS2_0, km.TS2_1, km.SKIP))
              for k in range(words - len(types))]
    for word_type in types:
        data = None
        if word_type == km.DATA:
            data = [rng.choice(SENT_CHARS[:256] + (km.PAD, km.SDP, km.EGP))
                    for c in range(km.CHARS)]
        lines.append(transmit.send(word_type, data))
    return lines


def slip(lines, offset, delay=0):
    """Cut a lane's bit stream into SerDes words starting offset bits later."""
    stream = [0] * delay + lines + [0]
    return [(stream[k] >> offset | stream[k + 1] << (km.LINE_BITS - offset))
            & km.LINE_MASK for k in range(len(stream) - 1)]


class AlignerTest(unittest.TestCase):

    def test_every_offset(self):
        rng = random.Random(7)
        for offset in range(km.LINE_BITS):
            lines = lane_stream(offset % km.LANES, rng)
            aligner = km.Aligner()
            aligned = [aligner.receive(line) for line in slip(lines, offset)]
            first = next(k for k, line in enumerate(aligned) if line is not None)
            self.assertLessEqual(first, 3, "offset %d" % offset)
            self.assertEqual(aligner.position, (km.LINE_BITS - offset) % km.LINE_BITS)
            lag = 1 if offset == 0 else 0
            for k in range(first, len(lines)):
                self.assertEqual(aligned[k], lines[k - lag],
                                 "offset %d word %d" % (offset, k))
        say("aligner locks and restores the words at all %d bit offsets"
            % km.LINE_BITS)

    def test_loses_and_regains_lock(self):
        rng = random.Random(8)
        lines = lane_stream(0, rng, 80)
        received = slip(lines[:40], 3) + slip(lines[40:], 9)
        aligner = km.Aligner()
        positions = []
        for line in received:
            aligner.receive(line)
            positions.append(aligner.position if aligner.locked else None)
        self.assertIn(67, positions)
        self.assertIn(61, positions)
        self.assertIn(None, positions[positions.index(67):positions.index(61)])
        say("aligner drops lock after a slip and locks again at the new offset")


def random_packets(rng, count, short=0.7):
    packets = []
    for k in range(count):
        if rng.random() < short:
            rows = rng.randint(pm.MIN_PACKET_ROWS, 12)
        else:
            rows = rng.randint(pm.MIN_PACKET_ROWS, pm.MAX_PACKET_ROWS)
        packets.append([tuple(rng.randrange(256) for j in range(8))
                        for r in range(rows)])
    return packets


def packet_words(rng, packets):
    """Pack packets into link-layer words with random pad rows between them."""
    rows = [pm.PAD_ROW] * rng.randrange(km.ROWS)
    for packet in packets:
        rows.extend([pm.PAD_ROW] * rng.choice((0, 0, 0, 1, 3, 9)))
        for k, data in enumerate(packet):
            rows.append((data, k == 0, k == len(packet) - 1, False))
    while len(rows) % km.ROWS:
        rows.append(pm.PAD_ROW)
    return [rows[k:k + km.ROWS] for k in range(0, len(rows), km.ROWS)]


def random_gaps(rng, words):
    gaps = set()
    for k in range(rng.randint(0, words // 4 + 1)):
        start = rng.randrange(2 * words + 8)
        gaps.update(range(start, start + rng.choice((1, 1, 2, 5))))
    return gaps


def destripe(output):
    destriper = km.Destriper()
    link_words = []
    for word_type, rows in output:
        words = km.rows_to_lane_words(rows) if word_type == km.DATA else None
        if word_type in (km.SKIP, km.MARKER):
            words = None
        finished = destriper.cycle(words)
        if finished is not None:
            link_words.append(finished)
    finished = destriper.finish()
    if finished is not None:
        link_words.append(finished)
    return destriper, link_words


HELD_TAIL = (km.PAD,) * 7
END_TAIL = (km.EGP,) + (km.PAD,) * 6


def held_byte_misses(output, packets):
    """Return (cycle, row) of every shifted row whose next row lacks its byte 7.

    A word other than DATA breaks the row sequence, so a shifted row that
    ends a word followed by an IDLE, SKIP or MARKER word counts as a miss.
    """
    misses = []
    remaining = iter(packets)
    expected = None
    for cycle, (word_type, rows) in enumerate(output):
        for index, row in enumerate(rows if word_type == km.DATA else [None]):
            if expected is not None:
                tail = None if row is None else row[1:]
                if row is None or row[0] != expected:
                    misses.append(shifted)
                    expected = None
                elif tail in (HELD_TAIL, END_TAIL):
                    expected = None
                elif any(km.is_control(char) for char in tail):
                    misses.append(shifted)
                    expected = None
                else:
                    position += 1
                    expected = packet[position][7]
                    shifted = (cycle, index)
            elif row is not None and row[0] == km.SDP:
                packet = next(remaining)
                position = 0
                expected = packet[0][7]
                shifted = (cycle, index)
    if expected is not None:
        misses.append(shifted)
    return misses


def words_from_row(packets, start_row):
    rows = [pm.PAD_ROW] * start_row
    for packet in packets:
        for k, data in enumerate(packet):
            rows.append((data, k == 0, k == len(packet) - 1, False))
    rows += [pm.PAD_ROW] * (-len(rows) % km.ROWS)
    return [rows[k:k + km.ROWS] for k in range(0, len(rows), km.ROWS)]


class ReceiveFifoTest(unittest.TestCase):

    def read_sets(self, position, damage, drop):
        """Read four SKIP sets through one FIFO, one SKIP word of the third damaged."""
        fifo = km.ReceiveFifo()
        idle = (0x055,) * km.CHARS
        for index in range(4):
            for _ in range(30):
                fifo.write(idle, False)
            last = idle[-1]
            for word in range(3):
                chars, error = km.SKIP_WORD, False
                if index == 2 and word == position:
                    chars, error = damage(chars, last)
                fifo.write(chars, error)
                last = chars[-1]
            fifo.write(km.MARKER_WORD, False)
        markers = 0
        data_words = 0
        for _ in range(200):
            popped, marker = fifo.read_cycle(True, drop)
            markers += marker
            data_words += popped is not None and popped[2] is None
        return markers, data_words, fifo.drops

    def test_damaged_skip_words(self):
        damages = [("code error in character %d" % c,
                    lambda chars, last, c=c: (chars[:c] + (0,) + chars[c + 1:], True))
                   for c in range(km.CHARS)]
        damages.append(("slip by one character",
                        lambda chars, last: ((last,) + chars[:-1], False)))
        damages.append(("MRK in character 6",
                        lambda chars, last: (chars[:-1] + (km.MRK,), False)))
        cases = 0
        for name, damage in damages:
            for position in range(3):
                for drop in (False, True):
                    label = "%s of SKIP word %d, drop %s" % (name, position, drop)
                    markers, data_words, drops = self.read_sets(position, damage, drop)
                    self.assertEqual(markers, 4, label)
                    self.assertEqual(data_words, 120, label)
                    self.assertEqual(drops, 4 if drop else 0, label)
                    cases += 1
        say("%d damaged SKIP words kept their set's MARKER, drop and data words" % cases)

    def test_skip_word_threshold(self):
        for count in range(km.CHARS + 1):
            chars = (km.SKP,) * count + (0x055,) * (km.CHARS - count)
            self.assertEqual(km.is_damaged_skip_word(chars),
                             count >= km.SKIP_WORD_SKP_MINIMUM, "%d SKP" % count)
        say("a word is a SKIP word with SKP in %d or more characters"
            % km.SKIP_WORD_SKP_MINIMUM)


class StripingTest(unittest.TestCase):

    def test_round_trip_through_packer(self):
        rng = random.Random(11)
        total = 0
        for run in range(60):
            boundaries = 2 if run % 3 else 1
            packets = random_packets(rng, rng.randint(1, 30))
            words = packet_words(rng, packets)
            interval = rng.choice((32, 37, 64, 1024))
            packer, output = pm.run(words, boundaries,
                                    gaps=random_gaps(rng, len(words)),
                                    skip_interval=interval,
                                    skip_phase=rng.randrange(1, interval))
            destriper, link_words = destripe(output)
            received = km.packets_from_link_words(link_words)
            self.assertEqual([rows for rows, bad in received], packets,
                             "run %d" % run)
            self.assertEqual(destriper.framing_errors, 0)
            self.assertEqual(destriper.lookahead_misses, 0)
            for word_type, rows in output:
                if word_type == km.IDLE:
                    self.assertIsNone(rows)
            total += len(packets)
        say("%d random packets survive striping and destriping with gaps and "
            "SKIP sets" % total)

    def test_ebp_fillers_and_idle(self):
        filler = km.FILLER_ROW
        data = [tuple(range(8 * k, 8 * k + 8)) for k in range(5)]
        shifted = [(km.SDP,) + data[0][:7], (data[0][7],) + data[1][:7],
                   (data[1][7],) + data[2][:7], (data[2][7],) + data[3][:7]]
        rows = [
            (km.SDP,) + data[0][:7], filler, (data[0][7],) + data[1][:7],
            ((data[1][7],) + (km.PAD,) * 7), filler, data[2], data[3],
            filler, data[4], (km.EBP,) + (km.PAD,) * 7, filler, filler,
        ]
        rows += shifted + [(data[3][7], km.EBP) + (km.PAD,) * 6]
        rows += shifted[:2] + [filler] + shifted[2:]
        rows += [(data[3][7], km.EGP) + (km.PAD,) * 6]
        rows += [filler] * (-len(rows) % km.ROWS)
        output = [(km.IDLE, None)]
        for k in range(0, len(rows), km.ROWS):
            output.append((km.DATA, rows[k:k + km.ROWS]))
        destriper, link_words = destripe(output)
        received = km.packets_from_link_words(link_words)
        self.assertEqual(received, [(data, True), (data[:4], True), (data[:4], False)])
        self.assertEqual(destriper.bad_packets, 2)
        say("EBP in both alignments and filler rows inside packets are accepted")

    def test_port_packing(self):
        chars = [km.SDP, 0x012, 0x0FF, km.PAD, 0x000, 0x080, km.EGP]
        value = km.pack_chars(chars)
        self.assertEqual(value & 0x1FF, km.SDP)
        self.assertEqual(value >> 9 & 0x1FF, 0x012)
        self.assertEqual(value >> 54 & 0x1FF, km.EGP)
        self.assertLess(value, 1 << km.WORD_BITS)
        self.assertEqual(km.unpack_chars(value), chars)
        rows = [tuple((16 * r + j) & 0xFF for j in range(8)) for r in range(km.ROWS)]
        data = km.pack_link_data(rows)
        self.assertEqual(data >> (64 * 3 + 8 * 5) & 0xFF, 16 * 3 + 5)
        self.assertEqual(data & 0xFF, 0)
        self.assertEqual(km.unpack_link_data(data), rows)
        say("characters and link-layer bytes sit at the interface bit positions")

    def test_lookahead_miss_is_seen(self):
        rows = [(km.SDP,) + (1,) * 7] + [km.FILLER_ROW] * 6
        output = [(km.DATA, rows), (km.IDLE, None)]
        destriper, link_words = destripe(output)
        self.assertEqual(destriper.lookahead_misses, 1)
        say("a shifted row without its next row in the next word is reported")


class HeldByteTest(unittest.TestCase):

    def test_bad_streams_are_flagged(self):
        data = [tuple(range(8 * k, 8 * k + 8)) for k in range(4)]
        start = (km.SDP,) + data[0][:7]
        middle = (data[0][7],) + data[1][:7]
        filler = km.FILLER_ROW

        # Break the row sequence with a filler row, a SKIP word and a stray byte
        cases = [
            [(km.DATA, [start, middle, filler, (data[1][7],) + HELD_TAIL]
              + [filler] * 3)],
            [(km.DATA, [filler] * 5 + [start, middle]), (km.SKIP, None)],
            [(km.DATA, [start, (0x55,) + data[1][:7]] + [filler] * 5)],
        ]
        for output in cases:
            self.assertEqual(len(held_byte_misses(output, [data])), 1)
        good = [(km.DATA, [filler] * 6 + [start]),
                (km.DATA, [middle, (data[1][7],) + END_TAIL] + [filler] * 5)]
        self.assertEqual(held_byte_misses(good, [data[:2]]), [])
        say("%d streams without byte 7 in the next row are flagged" % len(cases))

    def run_checked(self, packets, start_row, boundaries, **options):
        words = words_from_row(packets, start_row)
        packer, output = pm.run(words, boundaries, **options)
        misses = held_byte_misses(output, packets)
        self.assertEqual(misses, [], "BOUNDARIES_PER_CYCLE %d, lengths %s, start "
                         "row %d, %s" % (boundaries, [len(p) for p in packets],
                                         start_row, options))

    def test_every_short_mix(self):
        rng = random.Random(12)
        for boundaries in (2, 1):
            runs = 0
            for count in (1, 2):
                for lengths in itertools.product(range(4, 13), repeat=count):
                    packets = [[tuple(rng.randrange(256) for j in range(8))
                                for r in range(rows)] for rows in lengths]
                    words = (sum(lengths) + km.ROWS - 1) // km.ROWS + 1
                    for start_row in range(km.ROWS):
                        for gap in range(words + 1):
                            for width in (1, 2):
                                self.run_checked(packets, start_row, boundaries,
                                                 gaps=range(gap, gap + width))
                                runs += 1
                        for phase in range(1, words + 2):
                            self.run_checked(packets, start_row, boundaries,
                                             skip_interval=1000, skip_phase=phase)
                            runs += 1
            say("BOUNDARIES_PER_CYCLE %d: byte 7 follows every shifted row in %d "
                "runs with a valid gap or SKIP set at every cycle"
                % (boundaries, runs))

    def test_random_traffic(self):
        rng = random.Random(13)
        rows = 0
        for run in range(80):
            boundaries = 2 if run % 3 else 1
            packets = random_packets(rng, rng.randint(1, 30))
            words = packet_words(rng, packets)
            interval = rng.choice((32, 37, 64, 1024))
            packer, output = pm.run(words, boundaries,
                                    gaps=random_gaps(rng, len(words)),
                                    skip_interval=interval,
                                    skip_phase=rng.randrange(1, interval))
            self.assertEqual(held_byte_misses(output, packets), [], "run %d" % run)
            rows += sum(len(packet) for packet in packets)
        say("byte 7 follows every shifted row of %d random packet rows with gaps "
            "and SKIP sets" % rows)


class LinkTest(unittest.TestCase):
    """Packets through encoders, skewed lanes, aligners, FIFOs and deskew."""

    def run_link(self, seed, rate, preamble, skip_interval=256, skews=None,
                 first_set=150, restart=False, traffic=True):
        rng = random.Random(seed)
        if skews is None:
            skews = [rng.randrange(km.LARGEST_SKEW + 1) for lane in range(km.LANES)]
            lanes = rng.sample(range(km.LANES), 2)
            skews[lanes[0]] = 0
            skews[lanes[1]] = km.LARGEST_SKEW
        offsets = [rng.randrange(km.LINE_BITS) for lane in range(km.LANES)]

        # Build the word types of training and then traffic. The default first
        # SKIP set comes after every lane reads its FIFO, because an earlier set
        # can leave the lanes a set apart at a cold start.
        cycles = []
        next_set = first_set
        while len(cycles) < preamble:
            if len(cycles) == next_set:
                next_set = len(cycles) + skip_interval
                cycles += [(km.SKIP, None)] * 3 + [(km.MARKER, None)]
            else:
                cycles.append((km.TS1_1 if len(cycles) % 2 else km.TS1_0, None))
        packets = []
        if traffic:
            packets = random_packets(rng, 30, short=0.8)
            words = packet_words(rng, packets)
            packer, output = pm.run(words, 2, gaps=random_gaps(rng, len(words)),
                                    skip_interval=skip_interval,
                                    skip_phase=next_set - len(cycles) - 1)
            cycles += output + [(km.IDLE, None)] * 400

        # Send every lane and cut its bit stream at the receiver
        transmit = [km.TransmitLane(lane) for lane in range(km.LANES)]
        lines = [[] for lane in range(km.LANES)]
        for word_type, rows in cycles:
            lane_words = km.rows_to_lane_words(rows) if rows else [None] * km.LANES
            for lane in range(km.LANES):
                lines[lane].append(transmit[lane].send(word_type, lane_words[lane]))
        received = [slip(lines[lane], offsets[lane], skews[lane])[:len(cycles)]
                    for lane in range(km.LANES)]

        # Deliver words at the far-end rate against the core clock
        path = km.ReceivePath(restart_on_timeout=restart)
        delivered = 0
        cycle = 0
        while delivered < len(cycles):
            due = min(len(cycles), int((cycle + 1) * rate))
            path.cycle([stream[delivered:due] for stream in received])
            delivered = due
            cycle += 1
        return path, packets

    def check_link(self, path, packets, label):
        received = km.packets_from_link_words(path.link_words)
        self.assertTrue(path.link_up, label)
        self.assertEqual([rows for rows, bad in received], packets, label)
        self.assertEqual(path.lane_mismatches, 0, label)
        self.assertEqual(path.errors_after_link_up, 0, label)
        self.assertEqual(path.destriper.framing_errors, 0, label)
        self.assertEqual(path.destriper.lookahead_misses, 0, label)
        self.assertEqual(path.deskew_errors_after_link_up, 0, label)
        for lane in path.lanes:
            self.assertEqual(lane.fifo.overflows, 0, label)

    def test_fast_far_end_drops(self):
        path, packets = self.run_link(21, 1 + 1 / 400, 1200)
        self.check_link(path, packets, "fast far end")
        drops = path.lanes[0].fifo.drops
        self.assertGreater(drops, 0)
        self.assertTrue(all(lane.fifo.drops == drops for lane in path.lanes))
        say("%d packets through skewed lanes with a fast far end, %d SKIP words "
            "dropped per lane" % (len(packets), drops))

    def test_slow_far_end_inserts(self):
        path, packets = self.run_link(22, 1 - 1 / 400, 3200)
        self.check_link(path, packets, "slow far end")
        self.assertGreater(path.deskew.inserts, 0)
        say("%d packets through skewed lanes with a slow far end, %d releases "
            "delayed to insert a word" % (len(packets), path.deskew.inserts))

    def test_cold_start_with_early_lane(self):
        # Check the FIFO restart after a deskew timeout, which the specification lacks
        skews = [0, 60, 70, 80, 90, 96, 96, 96]
        path, packets = self.run_link(23, 1, 5200, 1024, skews, first_set=30,
                                      restart=True, traffic=False)
        self.assertTrue(path.link_up)
        self.assertEqual(path.deskew_errors_after_link_up, 0)
        for lane in path.lanes:
            self.assertEqual(lane.fifo.overflows, 0)
            self.assertLessEqual(lane.fifo.fill(), km.FIFO_START_MARK + km.LARGEST_SKEW + 2)
        say("a lane released alone before the others lock is recovered by "
            "restarting the FIFOs after the timeout (%d timeout)" % path.deskew.errors)


class PackerLatencyTest(unittest.TestCase):

    def test_state_search(self):
        search = pm.explore(2)
        say("BOUNDARIES_PER_CYCLE 2: %d states searched, worst latency %d, "
            "largest carry %d" % (search.states, search.worst, search.max_carry))
        self.assertLessEqual(search.worst, pm.LATENCY_LIMIT)
        self.assertLessEqual(search.max_flush, 2)
        self.assertEqual(search.stranded, 0, "held byte left behind a word that "
                         "is not full")
        search = pm.explore(1)
        say("BOUNDARIES_PER_CYCLE 1: %d states searched, worst latency %d"
            % (search.states, search.worst))
        self.assertLessEqual(search.worst, pm.LATENCY_LIMIT)
        self.assertEqual(search.stranded, 0, "held byte left behind a word that "
                         "is not full")

    def test_sweeps(self):
        results = [
            pm.sweep_lengths(2, 2),
            pm.sweep_gaps(2, 1),
            pm.sweep_skip_phase(2, 2),
            pm.sweep_back_to_back(2, 4, 48),
            pm.sweep_back_to_back(2, 35, 12),
            pm.sweep_random(2, 60),
        ]
        for result in results:
            say("%s: %d runs, worst %d" % (result.name, result.runs, result.worst))
            self.assertLessEqual(result.worst, pm.LATENCY_LIMIT, pm.describe(result.case))
            self.assertLessEqual(result.max_flush, 2)


if __name__ == "__main__":
    unittest.main()
