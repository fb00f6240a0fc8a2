from collections import deque, namedtuple

from . import lattice
from .decoder import WindowDecoder

STREAMS = 4
SLOTS = 3
TAGS = 256
QUEUE_DEPTH = 8
FORCE_WAITING = 4
CYCLES_MAX = 4095

ClosedRound = namedtuple("ClosedRound", "cycle tag words missing forced")
Drop = namedtuple("Drop", "cycle x_word z_word volume tag tag_valid forced")
HubResult = namedtuple(
    "HubResult",
    "drops frame_x frame_z flags round_cycles_max rounds stats drop_count commits",
)


def pack_word(x_raw40, z_raw40, b, tag):
    x_bits = (x_raw40 >> (lattice.DETECTORS * b)) & 0x3FF
    z_bits = (z_raw40 >> (lattice.DETECTORS * b)) & 0x3FF
    return x_bits | (z_bits << 10) | ((tag % TAGS) << 20)


def word_tag(word):
    return (word >> 20) & 0xFF


def first_tag(tags):
    """Base tag from the first words: the oldest modulo 256, else the lowest stream's."""
    for tag in tags:
        if all((other - tag) % TAGS < TAGS // 2 for other in tags):
            return tag
    return tags[0]


def unpack_round(words):
    """Raw X and Z stabilizer bits (40 bits each) of four stream words."""
    x_raw40 = 0
    z_raw40 = 0
    for b, word in enumerate(words):
        x_raw40 |= (word & 0x3FF) << (lattice.DETECTORS * b)
        z_raw40 |= ((word >> 10) & 0x3FF) << (lattice.DETECTORS * b)
    return x_raw40, z_raw40


class _Slot:
    def __init__(self, opened):
        self.opened = opened
        self.words = [None] * STREAMS

    def complete(self):
        return all(word is not None for word in self.words)


class RoundAssembler:
    """Three round slots matched by tag; closed rounds carry the words as used."""

    def __init__(self, deadline=2000):
        self.deadline = deadline
        self.reset()

    def reset(self):
        self.oldest = None
        self.slots = [None] * SLOTS
        self.previous = [0] * STREAMS
        self.last_close = None
        self.now = None
        self.closed = []
        self.flags = {"missing_word": False, "late_word": False, "forced_close": False}

    # CLOSING

    def _close(self, ready, forced):
        cycle = ready if self.last_close is None else max(ready, self.last_close + 1)
        slot = self.slots[0] or _Slot(None)
        used = []
        missing = 0
        for b, word in enumerate(slot.words):
            if word is None:
                missing |= 1 << b
                used.append(self.previous[b])
            else:
                used.append(word)
        forced = forced and missing != 0
        if missing:
            self.flags["missing_word"] = True
        if forced:
            self.flags["forced_close"] = True
        self.closed.append(ClosedRound(cycle, self.oldest, tuple(used), missing, forced))
        self.previous = used
        self.last_close = cycle
        self.slots = self.slots[1:] + [None]
        self.oldest = (self.oldest + 1) % TAGS

    def _settle(self, ready):
        while self.slots[0] is not None and self.slots[0].complete():
            self._close(ready, False)

    def advance(self, cycle):
        """Close the rounds whose deadline falls before cycle."""
        while self.slots[0] is not None:
            expiry = self.slots[0].opened + self.deadline
            if expiry > cycle:
                break
            self._close(expiry, False)
            self._settle(self.last_close + 1)
        self.now = cycle

    # WORDS

    def _fill(self, offset, stream, word, cycle):
        if self.slots[offset] is None:
            self.slots[offset] = _Slot(cycle)
        slot = self.slots[offset]
        if slot.words[stream] is not None:
            self.flags["late_word"] = True
            return
        slot.words[stream] = word

    def accept(self, cycle, words):
        """Take the (stream, word) pairs held in the input registers in one cycle."""
        self.advance(cycle)
        words = sorted(words)
        if not words:
            return
        if self.oldest is None:
            self.oldest = first_tag([word_tag(word) for _, word in words])

        ahead = []
        for stream, word in words:
            offset = (word_tag(word) - self.oldest) % TAGS
            if offset >= TAGS // 2:
                self.flags["late_word"] = True
            elif offset < SLOTS:
                self._fill(offset, stream, word, cycle)
            else:
                ahead.append((stream, word))

        # Words taken together: every fill happens before the forced closes. The slots below the
        # furthest word's place close as rounds, at most the three as they stand, and the tags beyond
        # them are passed over without a round.
        if ahead:
            furthest = max((word_tag(word) - self.oldest) % TAGS for _, word in ahead)
            target = (self.oldest + furthest) % TAGS
            for _ in range(min(SLOTS, furthest - SLOTS + 1)):
                self._close(cycle + 1, True)
            while (target - self.oldest) % TAGS >= SLOTS:
                self.slots = self.slots[1:] + [None]
                self.oldest = (self.oldest + 1) % TAGS
            for stream, word in ahead:
                offset = (word_tag(word) - self.oldest) % TAGS
                if offset >= TAGS // 2:
                    self.flags["late_word"] = True
                else:
                    self._fill(offset, stream, word, cycle)
        self._settle(cycle + 1)

    def run(self, arrivals, until=None):
        """Feed (cycle, stream, word) arrivals and return the closed rounds."""
        by_cycle = {}
        for cycle, stream, word in arrivals:
            by_cycle.setdefault(cycle, []).append((stream, word))
        for cycle in sorted(by_cycle):
            if until is not None and cycle >= until:
                break
            self.accept(cycle, by_cycle[cycle])
        self.advance(float("inf") if until is None else until)
        if until is not None:
            return [r for r in self.closed if r.cycle < until]
        return list(self.closed)


class Hub:
    """Behavioural model of the top: assembler, detector path, queue, sequencer and frame.

    Cycle conventions (the RTL may differ by a few cycles): an arrival's
    cycle is the cycle its word sits in the stream input register; a round
    closes one cycle after its last word; the sequencer may drop it from the
    cycle after the close.
    """

    def __init__(self, depth=9, deadline=2000, ready_delay=0):
        self.depth = depth
        self.deadline = deadline
        self.ready_delay = ready_delay

    def run(self, arrivals, resets=()):
        """arrivals: (cycle, stream, word); resets: (first, last) cycles of core reset."""
        arrivals = sorted(arrivals, key=lambda a: a[0])
        epochs = []
        start = None
        for first, last in sorted(resets):
            epochs.append((start, first))
            start = last + 1 + self.ready_delay
        epochs.append((start, None))

        drops = []
        rounds = []
        stats = []
        commits = []
        for begin, end in epochs:
            taken = [
                a for a in arrivals
                if (begin is None or a[0] >= begin) and (end is None or a[0] < end)
            ]
            epoch = self._epoch(taken, begin, end)
            drops.extend(epoch["drops"])
            rounds.extend(epoch["rounds"])
            stats.extend(epoch["stats"])
            commits.extend(epoch["commits"])
        return HubResult(
            drops,
            epoch["frame_x"],
            epoch["frame_z"],
            epoch["flags"],
            epoch["round_cycles_max"],
            rounds,
            stats,
            len(epoch["drops"]),
            commits,
        )

    def _epoch(self, arrivals, begin, end):
        assembler = RoundAssembler(self.deadline)
        closed = assembler.run(arrivals, until=end)
        decoder = WindowDecoder(self.depth)

        # DETECTOR PATH
        detectors = []
        previous = (0, 0)
        for r in closed:
            raw = unpack_round(r.words)
            detectors.append((raw[0] ^ previous[0], raw[1] ^ previous[1]))
            previous = raw
        ready = [r.cycle + 1 for r in closed]

        flags = dict(assembler.flags)
        flags["overrun"] = False
        flags["queue_overflow"] = False
        queue = deque()
        following = 0

        def take_rounds(cycle):
            nonlocal following
            while following < len(closed) and ready[following] <= cycle:
                if len(queue) >= QUEUE_DEPTH:
                    flags["queue_overflow"] = True
                else:
                    queue.append(following)
                following += 1

        window = [None] * self.depth
        drops = []
        commits = []
        stats = []
        cycles_max = 0
        now = begin if begin is not None else 0
        forced = False
        while True:
            take_rounds(now)
            if not queue:
                if following >= len(closed):
                    break
                now = max(now, ready[following])
                continue
            if end is not None and now >= end:
                break

            r = queue.popleft()
            drop_cycle = now
            commit = decoder.drop(*detectors[r])
            commits.append(commit)
            committed = window[0]
            window = window[1:] + [closed[r].tag]
            if forced:
                flags["overrun"] = True
            drops.append(Drop(
                drop_cycle,
                commit.x_word,
                commit.z_word,
                commit.volume,
                committed if committed is not None else 0,
                committed is not None,
                forced,
            ))

            def overrun(cycle):
                take_rounds(drop_cycle + cycle)
                return len(queue) >= FORCE_WAITING

            result = decoder.converge(stop=overrun)
            stats.append(result)
            now = drop_cycle + result.cycles
            forced = not result.converged
            if result.converged:
                cycles_max = min(CYCLES_MAX, max(cycles_max, result.cycles))

        return {
            "drops": drops,
            "commits": commits,
            "rounds": closed,
            "stats": stats,
            "frame_x": decoder.frame_x,
            "frame_z": decoder.frame_z,
            "flags": flags,
            "round_cycles_max": cycles_max,
        }
