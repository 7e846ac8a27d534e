#!/usr/bin/env python3
"""Khojak-PHY transmit packer cycle model"""

import argparse
import itertools
import random
import sys
import time
from collections import deque

import khojak_model as km

LATENCY_LIMIT = 8
MIN_PACKET_ROWS = 4
MAX_PACKET_ROWS = 528
ZERO_ROW = (0,) * 8


def fixed_stages(boundaries_per_cycle):
    return 6 if boundaries_per_cycle == 2 else 5


def packet_rows(rows):
    """Return the link-layer rows (data, start, end, pad) of one packet."""
    return [(ZERO_ROW, k == 0, k == rows - 1, False) for k in range(rows)]


PAD_ROW = (None, False, False, True)


def build_words(lengths, start_row=0, pads_between=None):
    """Pack packets of the given row counts into words of seven rows."""
    rows = [PAD_ROW] * start_row
    for index, length in enumerate(lengths):
        if pads_between and index:
            rows.extend([PAD_ROW] * pads_between[index])
        rows.extend(packet_rows(length))
    while len(rows) % km.ROWS:
        rows.append(PAD_ROW)
    return [rows[k:k + km.ROWS] for k in range(0, len(rows), km.ROWS)]


class Source:
    """Link-layer side of ll_tx_*: a list of words and the cycles of valid gaps."""

    def __init__(self, words, gaps=()):
        self.words = words
        self.gaps = set(gaps)
        self.index = 0

    def word(self, cycle):
        if cycle in self.gaps or self.index >= len(self.words):
            return None
        return self.words[self.index]

    def take(self):
        self.index += 1

    def done(self):
        return self.index >= len(self.words)


class Packer:
    """Cycle model of the packer in khojak_tx_striper.

    ready_lag 0 evaluates ll_tx_ready from the carry that the current cycle
    leaves, as the specification describes. ready_lag 1 evaluates it from the
    carry of the cycle before, which is what a ready flop fed from the packer
    stage behind the input register sees.
    """

    def __init__(self, boundaries_per_cycle=2, stages=None, ready_lag=0,
                 skip_interval=None, skip_phase=0, flush_at=(), trace=False):
        if boundaries_per_cycle not in (1, 2):
            raise ValueError("BOUNDARIES_PER_CYCLE must be 1 or 2")
        if ready_lag and boundaries_per_cycle == 1:
            raise ValueError("a second pass needs ready from the current cycle")
        self.boundaries = boundaries_per_cycle
        self.stages = fixed_stages(boundaries_per_cycle) if stages is None else stages
        self.ready_lag = ready_lag
        self.skip_interval = skip_interval
        self.next_flush = skip_phase if skip_interval else None
        self.flush_at = set(flush_at)
        self.framer = km.Framer()
        self.queue = deque()
        self.second_pass = []
        self.heavy = deque([False] * ready_lag)
        self.ready = True
        self.flushing = False
        self.flush_cycles = 0
        self.set_index = None
        self.cycle = 0
        self.worst = 0
        self.worst_cycle = None
        self.max_carry = 0
        self.max_flush = 0
        self.accepted = 0
        self.last_accepted = None
        self.trace = [] if trace else None

    def busy(self):
        return bool(self.queue or self.second_pass or self.framer.open
                    or self.flushing or self.set_index is not None)

    def step(self, source, flush_next=None):
        """Run one cycle and return (word type, lane rows)."""
        t = self.cycle
        self.cycle += 1
        if flush_next is None:
            flush_next = self.next_flush == t + 1 or t + 1 in self.flush_at

        # Send the SKIP set
        if self.set_index is not None:
            index = self.set_index
            if index == 0 and self.skip_interval:
                self.next_flush = t + self.skip_interval - 1
            self.set_index = index + 1 if index < 3 else None
            self.ready = self.set_index is None
            word_type = km.SKIP if index < 3 else km.MARKER
            self._record(t, 0, [], word_type)
            return word_type, None

        # Take this cycle's rows
        word = source.word(t)
        accepted = self.ready and word is not None
        if self.second_pass:
            rows, self.second_pass = self.second_pass, []
        elif accepted:
            source.take()
            self.accepted += 1
            self.last_accepted = t
            rows = [(row, t) for row in word if not row[3]]
            if self.boundaries == 1:
                ends = [k for k, (row, tag) in enumerate(rows) if row[2]]
                if len(ends) == 2:
                    rows, self.second_pass = rows[:ends[1]], rows[ends[1]:]
        else:
            rows = []
        for row, tag in rows:
            self.queue.extend(self.framer.add_row(row[0], row[1], row[2], tag))

        # Decide ready for the next cycle
        heavy = len(self.queue) - km.ROWS >= km.ROWS
        self.heavy.append(heavy)
        heavy = self.heavy.popleft()
        ready_next = not (self.second_pass or flush_next or self.flushing or heavy)

        # Send the held byte right after the last row when the word has room.
        # A full word leaves it for the first row of the next word, which is
        # the held-byte row itself when nothing else comes.
        if len(self.queue) < km.ROWS:
            self.queue.extend(self.framer.release_held())

        # Send up to seven rows, oldest first
        count = min(km.ROWS, len(self.queue))
        sent = [self.queue.popleft() for k in range(count)]
        for chars, tag in sent:
            latency = t - tag + self.stages
            if latency > self.worst:
                self.worst = latency
                self.worst_cycle = t
        self.max_carry = max(self.max_carry, len(self.queue))

        # Move through flush and SKIP set
        # A flush that ends on a full word still owes the held byte, so it
        # runs one more cycle to send the byte before the set.
        if self.flushing:
            self.flush_cycles += 1
            if not (self.queue or self.second_pass or self.framer.held is not None):
                self.flushing = False
                self.set_index = 0
                self.max_flush = max(self.max_flush, self.flush_cycles)
        elif flush_next:
            self.flushing = True
            self.flush_cycles = 0
        self.ready = ready_next

        if sent or self.framer.open:
            word_type = km.DATA
            lane_rows = [chars for chars, tag in sent]
            lane_rows += [km.FILLER_ROW] * (km.ROWS - count)
        else:
            word_type = km.IDLE
            lane_rows = None
        self._record(t, len(rows), sent, word_type)
        return word_type, lane_rows

    def _record(self, t, rows, sent, word_type):
        if self.trace is None:
            return
        oldest = min((tag for chars, tag in sent), default=None)
        self.trace.append({
            "cycle": t, "rows": rows, "sent": len(sent),
            "oldest": oldest, "carry": len(self.queue),
            "held": self.framer.held is not None, "ready_next": self.ready,
            "type": word_type, "flush": self.flushing,
        })


def run(words, boundaries=2, gaps=(), skip_interval=None, skip_phase=0,
        flush_at=(), ready_lag=0, stages=None, trace=False, cycles=None):
    """Run a word list through the packer and return the packer and its output."""
    packer = Packer(boundaries, stages=stages, ready_lag=ready_lag,
                    skip_interval=skip_interval, skip_phase=skip_phase,
                    flush_at=flush_at, trace=trace)
    source = Source(words, gaps)
    output = []
    if cycles is not None:
        for k in range(cycles):
            output.append(packer.step(source))
        return packer, output
    limit = 4 * len(words) + 64
    while not source.done() or packer.busy():
        output.append(packer.step(source))
        if packer.cycle > limit:
            raise RuntimeError("packer did not drain")
    return packer, output


class Result:
    def __init__(self, name):
        self.name = name
        self.runs = 0
        self.worst = 0
        self.case = None
        self.max_carry = 0
        self.max_flush = 0

    def add(self, packer, case):
        self.runs += 1
        self.max_carry = max(self.max_carry, packer.max_carry)
        self.max_flush = max(self.max_flush, packer.max_flush)
        if packer.worst > self.worst:
            self.worst = packer.worst
            self.case = case

    def merge(self, other):
        self.runs += other.runs
        self.max_carry = max(self.max_carry, other.max_carry)
        self.max_flush = max(self.max_flush, other.max_flush)
        if other.worst > self.worst:
            self.worst = other.worst
            self.case = other.case


def describe(case):
    if "path" in case:
        return "word sequence " + " ".join(case["path"])
    parts = ["lengths %s" % list(case["lengths"])
             if len(case["lengths"]) <= 12 else
             "%d packets of %d to %d rows" % (
                 len(case["lengths"]), min(case["lengths"]), max(case["lengths"]))]
    parts.append("start row %d" % case.get("start_row", 0))
    if case.get("gaps"):
        parts.append("valid low in cycles %s" % sorted(case["gaps"])[:8])
    if case.get("skip_interval"):
        parts.append("SKIP_INTERVAL %d, first flush in cycle %d" % (
            case["skip_interval"], case["skip_phase"]))
    return ", ".join(parts)


def run_case(case, boundaries, ready_lag=0, stages=None, trace=False):
    words = case.get("words")
    if words is None:
        words = build_words(case["lengths"], case.get("start_row", 0),
                            case.get("pads_between"))
    return run(words, boundaries, gaps=case.get("gaps", ()),
               skip_interval=case.get("skip_interval"),
               skip_phase=case.get("skip_phase", 0),
               flush_at=case.get("flush_at", ()), ready_lag=ready_lag,
               stages=stages, trace=trace, cycles=case.get("cycles"))


def sweep_lengths(boundaries, max_packets, ready_lag=0, stages=None,
                  lengths=range(4, 13)):
    result = Result("1 to %d packets of %d to %d rows in every start row" % (
        max_packets, lengths[0], lengths[-1]))
    for count in range(1, max_packets + 1):
        for sequence in itertools.product(lengths, repeat=count):
            for start_row in range(km.ROWS):
                case = {"lengths": sequence, "start_row": start_row}
                packer, output = run_case(case, boundaries, ready_lag, stages)
                result.add(packer, case)
    return result


def sweep_gaps(boundaries, max_packets, ready_lag=0, stages=None,
               lengths=range(4, 13)):
    result = Result("1 to %d packets with a valid gap of 1 or 2 cycles at every "
                    "cycle" % max_packets)
    for count in range(1, max_packets + 1):
        for sequence in itertools.product(lengths, repeat=count):
            words = (sum(sequence) + km.ROWS - 1) // km.ROWS + 1
            for start_row in range(km.ROWS):
                for gap in range(words + 1):
                    for width in (1, 2):
                        case = {"lengths": sequence, "start_row": start_row,
                                "gaps": set(range(gap, gap + width))}
                        packer, output = run_case(case, boundaries, ready_lag, stages)
                        result.add(packer, case)
    return result


def sweep_skip_phase(boundaries, max_packets, ready_lag=0, stages=None,
                     lengths=range(4, 13)):
    result = Result("1 to %d packets with a SKIP set at every phase" % max_packets)
    for count in range(1, max_packets + 1):
        for sequence in itertools.product(lengths, repeat=count):
            words = (sum(sequence) + km.ROWS - 1) // km.ROWS + 2
            for start_row in range(km.ROWS):
                for phase in range(1, words + 2):
                    case = {"lengths": sequence, "start_row": start_row,
                            "skip_interval": 1000, "skip_phase": phase}
                    packer, output = run_case(case, boundaries, ready_lag, stages)
                    result.add(packer, case)
    return result


def sweep_back_to_back(boundaries, rows, packets, skip_interval=32, ready_lag=0,
                       stages=None):
    result = Result("back-to-back %d-byte packets, SKIP_INTERVAL %d at every phase"
                    % (8 * rows, skip_interval))
    for phase in range(1, skip_interval + 1):
        case = {"lengths": (rows,) * packets, "skip_interval": skip_interval,
                "skip_phase": phase}
        packer, output = run_case(case, boundaries, ready_lag, stages)
        result.add(packer, case)
    return result


def throughput(boundaries, rows, words=1500, skip_interval=1024, ready_lag=0):
    """Return link-layer words taken per cycle for back-to-back packets."""
    packets = words * km.ROWS // rows
    case = {"lengths": (rows,) * packets, "skip_interval": skip_interval,
            "skip_phase": skip_interval // 2}
    packer, output = run_case(case, boundaries, ready_lag)
    return packer.accepted / (packer.last_accepted + 1)


def random_case(rng, max_rows=MAX_PACKET_ROWS):
    count = rng.randint(2, 24)
    short = rng.random() < 0.5
    lengths = [rng.randint(MIN_PACKET_ROWS, 12 if short and rng.random() < 0.8
                           else max_rows) for k in range(count)]
    pads = [rng.choice((0, 0, 0, 1, 2, 5)) for k in range(count)]
    words = (sum(lengths) + sum(pads)) // km.ROWS + 2
    gaps = {rng.randrange(words * 2) for k in range(rng.randint(0, words // 3 + 1))}
    interval = rng.choice((32, 33, 40, 64, 1024))
    return {"lengths": tuple(lengths), "start_row": rng.randrange(km.ROWS),
            "pads_between": pads, "gaps": gaps, "skip_interval": interval,
            "skip_phase": rng.randrange(interval)}


def sweep_random(boundaries, runs, seed=1, ready_lag=0, stages=None):
    rng = random.Random(seed)
    result = Result("%d random mixes of 4 to 528 rows with pads, gaps and SKIP sets"
                    % runs)
    for k in range(runs):
        case = random_case(rng)
        packer, output = run_case(case, boundaries, ready_lag, stages)
        result.add(packer, case)
    return result


class FixedSource:
    def __init__(self, word):
        self.current = word

    def word(self, cycle):
        return self.current

    def take(self):
        pass


def word_choices(rows_so_far):
    """Every non-pad row sequence of one word for a packet state.

    rows_so_far is 0 between packets and otherwise the rows of the open
    packet, counted up to 3. Pad rows only change where the sequence sits in
    the word, which the packer does not see, so they are left out.
    """
    choices = []

    def extend(sequence, rows, closed_seen):
        if closed_seen or len(sequence) == km.ROWS:
            choices.append((tuple(sequence), rows))
        if len(sequence) == km.ROWS:
            return
        if rows == 0:
            extend(sequence + [(ZERO_ROW, True, False, False)], 1, closed_seen)
            return
        extend(sequence + [(ZERO_ROW, False, False, False)], min(rows + 1, 3),
               closed_seen)
        if rows >= 3:
            extend(sequence + [(ZERO_ROW, False, True, False)], 0, True)

    extend([], rows_so_far, rows_so_far == 0)
    return choices


def word_name(rows):
    """Spell a word with its pad rows where the interface allows them."""
    letters = "".join("S" if row[1] else "E" if row[2] else "M" for row in rows)
    pads = "." * (km.ROWS - len(letters))
    if letters.startswith("S"):
        return pads + letters
    split = letters.find("E") + 1
    return letters[:split] + pads + letters[split:]


ZERO_CHARS = (0,) * km.LANES


def packer_key(packer, rows_so_far):
    now = packer.cycle
    framer = packer.framer
    return (
        tuple(now - tag for chars, tag in packer.queue),
        framer.open, framer.shifted,
        None if framer.held is None else now - framer.held_tag,
        rows_so_far, packer.ready, packer.flushing, packer.flush_cycles,
        packer.set_index,
        tuple((row[1], row[2], now - tag) for row, tag in packer.second_pass),
        tuple(packer.heavy),
    )


def packer_from_key(key, boundaries, ready_lag, stages=None):
    (ages, is_open, shifted, held_age, rows_so_far, ready, flushing,
     flush_cycles, set_index, second_pass, heavy) = key
    packer = Packer(boundaries, stages, ready_lag)
    packer.queue = deque((ZERO_CHARS, -age) for age in ages)
    packer.framer.open = is_open
    packer.framer.shifted = shifted
    if held_age is not None:
        packer.framer.held = 0
        packer.framer.held_tag = -held_age
    packer.ready = ready
    packer.flushing = flushing
    packer.flush_cycles = flush_cycles
    packer.set_index = set_index
    packer.second_pass = [((ZERO_ROW, start, end, False), -age)
                          for start, end, age in second_pass]
    packer.heavy = deque(heavy)
    return packer


class Exploration:
    def __init__(self):
        self.states = 0
        self.transitions = 0
        self.worst = 0
        self.path = None
        self.max_carry = 0
        self.max_flush = 0
        self.stranded = 0
        self.stranded_path = None


def explore(boundaries=2, ready_lag=0, stages=None, age_limit=12):
    """Search every reachable packer state under every input.

    The inputs of a cycle are ll_tx_valid with any word allowed by the packet
    state, and whether a flush starts in the next cycle. Flushes may come as
    soon as the previous SKIP set has ended, which is more often than
    SKIP_INTERVAL allows and so covers every real schedule.
    """
    result = Exploration()
    choices = {rows: [(None, rows)] + word_choices(rows) for rows in range(4)}
    key = packer_key(Packer(boundaries, ready_lag=ready_lag), 0)
    parents = {key: None}
    pending = deque([key])

    while pending:
        key = pending.popleft()
        result.states += 1
        rows_so_far = key[4]
        for rows, rows_after in choices[rows_so_far]:
            for flush_next in (False, True):
                packer = packer_from_key(key, boundaries, ready_lag, stages)
                word_type, lane_rows = packer.step(FixedSource(rows), flush_next)
                result.transitions += 1
                accepted = packer.accepted > 0
                new_key = packer_key(packer, rows_after if accepted else rows_so_far)
                result.max_carry = max(result.max_carry, packer.max_carry)
                result.max_flush = max(result.max_flush, packer.max_flush)
                step = (rows if accepted else None, rows is not None, flush_next)

                # Count held bytes left behind a word that is not a full DATA word
                full = word_type == km.DATA and km.FILLER_ROW not in lane_rows
                if packer.framer.held is not None and not full:
                    result.stranded += 1
                    if result.stranded_path is None:
                        result.stranded_path = _path(parents, key) + [step]

                if packer.worst > result.worst:
                    result.worst = packer.worst
                    result.path = _path(parents, key) + [step]
                if new_key in parents:
                    continue
                if max(new_key[0], default=0) > age_limit:
                    raise RuntimeError("carry grows without bound")
                parents[new_key] = (key, step)
                pending.append(new_key)
    return result


def _path(parents, key):
    steps = []
    while parents[key] is not None:
        key, step = parents[key]
        steps.append(step)
    return steps[::-1]


def path_case(path):
    """Turn a path of the search into a case that run_case replays."""
    words = []
    gaps = set()
    flush_at = set()
    names = []
    for cycle, (rows, valid, flush_next) in enumerate(path):
        if rows is not None:
            words.append(list(rows))
            names.append(word_name(rows))
        elif not valid:
            gaps.add(cycle)
            names.append("-")
        else:
            names.append("x")
        if flush_next:
            flush_at.add(cycle + 1)
            names[-1] += "/F"
    return {"words": words, "gaps": gaps, "flush_at": flush_at, "path": names,
            "cycles": len(path)}


def print_trace(case, boundaries, ready_lag=0, stages=None, out=sys.stdout):
    packer, output = run_case(case, boundaries, ready_lag, stages, trace=True)
    names = {km.DATA: "DATA", km.IDLE: "IDLE", km.SKIP: "SKIP", km.MARKER: "MARKER"}
    out.write("  cycle  rows in  sent  oldest  carry  held  ready  word\n")
    for entry in packer.trace:
        oldest = "-" if entry["oldest"] is None else str(entry["oldest"])
        mark = "  <- worst" if entry["cycle"] == packer.worst_cycle else ""
        out.write("  %5d  %7d  %4d  %6s  %5d  %4s  %5s  %s%s\n" % (
            entry["cycle"], entry["rows"], entry["sent"], oldest, entry["carry"],
            "yes" if entry["held"] else "no", "high" if entry["ready_next"] else "low",
            names[entry["type"]] + (" flush" if entry["flush"] else ""), mark))


def report(boundaries, depth, randoms, ready_lag=0, stages=None, seed=1,
           out=sys.stdout):
    """Run every sweep and the state search for one parameter value."""
    out.write("BOUNDARIES_PER_CYCLE = %d, fixed pipeline %d stages%s\n" % (
        boundaries, fixed_stages(boundaries) if stages is None else stages,
        ", ready one cycle late" if ready_lag else ""))
    overall = Result("all")
    sweeps = [
        lambda: sweep_lengths(boundaries, depth, ready_lag, stages),
        lambda: sweep_gaps(boundaries, max(1, depth - 1), ready_lag, stages),
        lambda: sweep_skip_phase(boundaries, max(1, depth - 1), ready_lag, stages),
        lambda: sweep_back_to_back(boundaries, 4, 64, 32, ready_lag, stages),
        lambda: sweep_back_to_back(boundaries, 35, 16, 32, ready_lag, stages),
        lambda: sweep_random(boundaries, randoms, seed, ready_lag, stages),
    ]
    for sweep in sweeps:
        start = time.time()
        result = sweep()
        out.write("  %-70s %6d runs  worst %d  carry %2d  flush %d  (%.1f s)\n" % (
            result.name, result.runs, result.worst, result.max_carry,
            result.max_flush, time.time() - start))
        out.flush()
        overall.merge(result)

    start = time.time()
    search = explore(boundaries, ready_lag, stages)
    out.write("  %-70s %6d states worst %d  carry %2d  flush %d  (%.1f s)\n" % (
        "state search over every input, %d transitions" % search.transitions,
        search.states, search.worst,
        search.max_carry, search.max_flush, time.time() - start))
    if search.stranded:
        out.write("  %d transitions leave a held byte behind a word that is not "
                  "full, first after %s\n" % (
                      search.stranded, describe(path_case(search.stranded_path))))
    for rows in (4, 35):
        out.write("  back-to-back %d-byte packets at SKIP_INTERVAL 1024 take "
                  "%.3f words per cycle\n" % (8 * rows, throughput(boundaries, rows,
                                                                 ready_lag=ready_lag)))
    return overall, search


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boundaries", type=int, choices=(1, 2), action="append",
                        help="BOUNDARIES_PER_CYCLE values to run (default both)")
    parser.add_argument("--stages", type=int,
                        help="fixed pipeline stages (default 6 for 2, 5 for 1)")
    parser.add_argument("--depth", type=int, default=4,
                        help="longest packet sequence of the exhaustive sweep")
    parser.add_argument("--random", type=int, default=300,
                        help="number of random mixes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ready-lag", type=int, choices=(0, 1), default=0,
                        help="1 evaluates ll_tx_ready from the carry one cycle late")
    parser.add_argument("--trace", action="store_true",
                        help="print the cycles of the worst cases")
    args = parser.parse_args()

    failed = False
    for boundaries in args.boundaries or (2, 1):
        if args.ready_lag and boundaries == 1:
            print("BOUNDARIES_PER_CYCLE = 1 skipped: its second pass needs ready "
                  "from the current cycle")
            continue
        overall, search = report(boundaries, args.depth, args.random,
                                 args.ready_lag, args.stages, args.seed)
        worst = max(overall.worst, search.worst)
        print("  worst latency %d cycles (limit %d), largest carry %d rows, "
              "longest flush %d cycles" % (
                  worst, LATENCY_LIMIT, max(overall.max_carry, search.max_carry),
                  max(overall.max_flush, search.max_flush)))
        print("  worst sweep case: %s" % describe(overall.case))
        if args.trace:
            print_trace(overall.case, boundaries, args.ready_lag, args.stages)
        case = path_case(search.path)
        print("  worst searched case: %s" % describe(case))
        print("    (S start row, M middle row, E end row, . pad row, - valid low,"
              " x not taken, /F flush next cycle)")
        print_trace(case, boundaries, args.ready_lag, args.stages)
        if worst > LATENCY_LIMIT:
            print("  LATENCY LIMIT EXCEEDED")
            failed = True
        if search.stranded:
            print("  HELD BYTE NOT IN THE NEXT ROW")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
