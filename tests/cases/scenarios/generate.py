#!/usr/bin/env python3
# ===========================================================================
# generate.py : testbench scenario and expected-record generator
# ===========================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import ctcdec_model as cm  # noqa: E402
import lexicon as lx  # noqa: E402
import posteriors as po  # noqa: E402
from scenario import *  # noqa: E402,F401,F403

COMMAND = "python3 tests/cases/scenarios/generate.py"
SEED = 7

# Words with shared stems and words that split into other words, so that
# prefixes disagree on word boundaries for many frames.
SMALL_WORDS = """
at cat cats scat sat as is his this hiss an and ban band bandit it ten tent tents
ant ants pant pants on one ton tone stone no not note notes to toe toes so son sons
sonnet net nets sun shine sunshine the then hen tan tans stan
""".split()

TINY_WORDS = "at cat cats sat an ant ants tan".split()


# ---------------------------------------------------------------------------
# Lexicons
# ---------------------------------------------------------------------------

class WordList(lx.Lexicon):
    """A lexicon over a given word list, built with the project's compiler.
    The root's child list is placed at slot 0, so ROOT_START keeps its reset
    value and decoding is defined in the first cycle after rst_n."""

    def __init__(self, words, pairs, seed=lx.SEED):
        self.words = sorted(set(words))
        self.number = {word: n for n, word in enumerate(self.words)}
        (self.costs, self.backoffs, ways, unigram,
         self.stored_pairs, self.dropped_pairs) = lx.make_language_model(self.words, seed, pairs)
        image, root_start, self.statistics = lx.compile_trie(self.words, self.costs,
                                                             root_at_end=False)
        self.tables = cm.Tables(image, ways[0], ways[1], unigram, root_start)
        self.root = lx.build_trie(self.words, self.costs)


HARD = po.Style(target=(0, 4), competitor=(2, 8), blank=(10, 30), space=(8, 30),
                other=(30, 80), hold=0.4, extra_blank=0.3, near_miss=0.9)


# ---------------------------------------------------------------------------
# Case probe
# ---------------------------------------------------------------------------

class Probe(cm.Model):
    """The reference model, noting which of the hard cases each frame meets."""

    def __init__(self, tables):
        super().__init__(tables)
        self.cases = []
        self.birth = {}
        self.pushes = [0] * cm.CHANNELS
        self.emptied = [False] * cm.CHANNELS
        self.current = {}

    def _decode(self, frame):
        self.current = {"merge": 0, "merge_word": 0, "forced": 0, "forced_no_entry": 0,
                        "released": 0,
                        "emptied": 0, "bigram_after_empty": 0, "oldest_live": 0}
        self.frame_channel = frame[0] & 0x1F
        record = super()._decode(frame)
        self.cases.append(self.current)
        return record

    def _write_back(self, state, channel, ranked, trace):
        texts = [(c.start, c.sym, tuple(self._words_of(channel, c))) for c in ranked]
        for index, candidate in enumerate(ranked):
            if candidate.new_word is not None and texts[index] in texts[:index]:
                self.current["merge_word"] += 1
        self.ranked_count = len(ranked)
        self.released_now = 0
        released = super()._write_back(state, channel, ranked, trace)
        self.emptied[channel] = self.current["emptied"] == 1
        return released

    def _release(self, *args, **keywords):
        self.released_now += 1
        self.current["released"] += 1
        return super()._release(*args, **keywords)

    # A bigram hit in the frame after a release that left every survivor
    # without entries, so its context is the last released word.
    def term(self, context, backoff, word):
        if context is not None and self.emptied[self.frame_channel]:
            cost, _ = self.tables.bigram_lookup(context, word)
            if cost is not None:
                self.current["bigram_after_empty"] += 1
        return super().term(context, backoff, word)

    def _step(self, trace, name, channel, survivors):
        current = self.current
        if name == "merge":
            if len(survivors) < self.ranked_count:
                current["merge"] += self.ranked_count - len(survivors)
            overfull = [c for c in survivors if len(c.entries) == 2 and c.new_word is not None]
            if overfull:
                current["forced"] = 1
                current["forced_no_entry"] = int(not survivors[0].entries)
        elif name == "push":
            for candidate in survivors:
                for entry in candidate.entries:
                    if (channel, entry) not in self.birth:
                        self.birth[(channel, entry)] = self.pushes[channel]
                        self.pushes[channel] += 1
        elif name == "release":
            live = {entry for candidate in survivors for entry in candidate.entries}
            for key in [key for key in self.birth if key[0] == channel and key[1] not in live]:
                del self.birth[key]
            ages = [self.pushes[channel] - self.birth[(channel, entry)] for entry in live]
            current["oldest_live"] = max(ages, default=0)
            if self.released_now and survivors and not live:
                current["emptied"] = 1
        super()._step(trace, name, channel, survivors)


class BackoffChanged(cm.Model):
    """The reference model with bit 5 of the back-off of the context word of
    the prefix in one beam slot cleared, in every third frame from a given
    phase, or in the last frame alone, to find utterances whose records
    depend on the back-off that the beam holds for that slot."""

    def __init__(self, tables, slot, phase, last=None):
        super().__init__(tables)
        self.slot = slot
        self.phase = phase
        self.last = last
        self.index = -1
        self.old = []

    def _decode(self, frame):
        self.index += 1
        return super()._decode(frame)

    def _candidates(self, state, channel, old, *args):
        self.old = old
        return super()._candidates(state, channel, old, *args)

    def _context(self, state, channel, prefix):
        context, backoff = super()._context(state, channel, prefix)
        if self.last is None:
            chosen = self.index % 3 == self.phase
        else:
            chosen = self.index == self.last
        if chosen and prefix.entries and prefix is self.old[self.slot]:
            backoff &= ~32
        return context, backoff


def backoff_matters(lexicon, frames, slot):
    normal = cm.Model(lexicon.tables)
    records = [normal.frame(frame) for frame in frames]
    for phase in range(3):
        changed = BackoffChanged(lexicon.tables, slot, phase)
        if records == [changed.frame(frame) for frame in frames]:
            return False
    return True


def last_backoff_matters(lexicon, frames, slot):
    """The end-of-utterance record changes with the back-off of the slot."""
    normal = cm.Model(lexicon.tables)
    records = [normal.frame(frame) for frame in frames]
    changed = BackoffChanged(lexicon.tables, slot, 0, last=len(frames) - 1)
    return records != [changed.frame(frame) for frame in frames]


class FillChanged(cm.Model):
    """The reference model with the back-off of a two-entry prefix in one
    beam slot taken from the highest entry that any prefix of the beam
    names, as a working beam would hold it if every history fill of a load
    wrote that slot's back-off."""

    def __init__(self, tables, slot):
        super().__init__(tables)
        self.slot = slot
        self.old = []

    def _candidates(self, state, channel, old, *args):
        self.old = old
        return super()._candidates(state, channel, old, *args)

    def _context(self, state, channel, prefix):
        context, backoff = super()._context(state, channel, prefix)
        if len(prefix.entries) == 2 and prefix is self.old[self.slot]:
            highest = max(entry for other in self.old if other is not None
                          for entry in other.entries)
            backoff = (self.history[cm.ENTRIES * channel + highest] >> 10) & 0xFF
        return context, backoff


def fill_matters(lexicon, frames, slot):
    normal = cm.Model(lexicon.tables)
    records = [normal.frame(frame) for frame in frames]
    changed = FillChanged(lexicon.tables, slot)
    return records != [changed.frame(frame) for frame in frames]


class PendingChanged(cm.Model):
    """The reference model with bit 6 of the back-off cleared for the word
    that a frame with a forced release pushed for the prefix of beam slot
    0, when the next frame of the channel, an end of utterance, takes it as
    the context of that prefix's word-end child."""

    def __init__(self, tables):
        super().__init__(tables)
        self.fresh = {}
        self.eou = False
        self.old = []

    def _decode(self, frame):
        self.eou = bool(frame[0] & 0x40)
        return super()._decode(frame)

    def _candidates(self, state, channel, old, *args):
        self.old = old
        return super()._candidates(state, channel, old, *args)

    def _write_back(self, state, channel, ranked, trace):
        best = ranked[0] if ranked and ranked[0].new_word is not None else None
        forced = self.read_reg(cm.FORCED)
        released = super()._write_back(state, channel, ranked, trace)
        self.fresh[channel] = set()
        if self.read_reg(cm.FORCED) != forced and best is not None and best.entries:
            self.fresh[channel] = {best.entries[-1]}
        return released

    def _context(self, state, channel, prefix):
        context, backoff = super()._context(state, channel, prefix)
        if self.eou and prefix is self.old[0] and prefix.entries \
                and prefix.entries[-1] in self.fresh.get(channel, ()):
            backoff &= ~64
        return context, backoff


def pending_case(tables, rng, channel, tries=20000):
    """Frames of cost lists whose end-of-utterance record changes with bit 6
    of the back-off of the word that the frame before it pushed for its best
    prefix with a forced release. The tables must raise that back-off to 64
    or more."""
    for _ in range(tries):
        count = rng.randint(3, 6)
        frames = [cost_frame(channel, blank=rng.randrange(0, 256, 8),
                             letters=rng.choice((100, 200, 255)),
                             space=rng.randrange(0, 128, 8), sou=index == 0)
                  for index in range(count - 1)]
        frames.append(cost_frame(channel, blank=rng.randrange(0, 256, 4), letters=255,
                                 space=255, eou=True))
        model = Probe(tables)
        records = [model.frame(frame) for frame in frames]
        forced = model.cases[-2]
        if not forced["forced"] or forced["forced_no_entry"]:
            continue
        pending = PendingChanged(tables)
        changed = [pending.frame(frame) for frame in frames]
        if records[:-1] == changed[:-1] and records[-1] != changed[-1]:
            return frames
    raise RuntimeError("no utterance found for a required case")


def child_list(tables, text):
    """Trie slot of the child list of the node that spells text."""
    start = tables.root_start
    for letter in text:
        symbol = lx.letter_symbol(letter)
        slot = start
        while tables.trie[slot] & 0x1F != symbol:
            if (tables.trie[slot] >> 5) & 1:
                raise ValueError(f"{text!r} is not in the trie")
            slot += 1
        start = (tables.trie[slot] >> 12) & 0xFFF
    return start


def interleave(run, utterances):
    for index in range(max(len(frames) for frames in utterances)):
        for frames in utterances:
            if index < len(frames):
                run.frame(frames[index])


def probe(lexicon, frames):
    model = Probe(lexicon.tables)
    records = [model.frame(frame) for frame in frames]
    return model, records


def search(lexicon, rng, predicate, words=(2, 4), style=None, tries=4000, channel=0):
    """First utterance, over random texts and seeds, whose probe satisfies
    predicate(model, records, frames)."""
    for _ in range(tries):
        text = po.random_text(lexicon, rng, rng.randint(*words))
        seed = rng.randrange(1 << 20)
        frames = po.utterance(lexicon, channel, text, seed=seed, style=style or HARD)
        model, records = probe(lexicon, frames)
        if predicate(model, records, frames):
            return text, seed, frames
    raise RuntimeError("no utterance found for a required case")


def retag(frames, channel):
    return [bytes([(frame[0] & 0xE0) | channel]) + frame[1:] for frame in frames]


def stream(lexicon, rng, channel, count, words=(1, 3), style=None):
    """count frames of back-to-back utterances on one channel."""
    frames = []
    while len(frames) < count:
        text = po.random_text(lexicon, rng, rng.randint(*words))
        frames += po.utterance(lexicon, channel, text, seed=rng.randrange(1 << 20), style=style)
    return frames[:count]


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def workload_frames(full, rng):
    per_channel = 10
    streams = [stream(full, rng, channel, per_channel, words=(1, 2))
               for channel in range(cm.CHANNELS)]
    return [streams[channel][index] for index in range(per_channel)
            for channel in range(cm.CHANNELS)]


def workload_tables(full, frames, registers):
    """The rows of the full lexicon's tables that the workload can read.
    Decoding with only these rows must give the same records and beams."""
    def decode(model):
        for address, value in registers.items():
            model.write_reg(address, value)
        return [(model.frame(frame), list(model.channels[frame[0] & 0x1F].beam))
                for frame in frames]

    model = ReadRows(full.tables)
    expected = decode(model)
    tables = model.rows_read()
    if decode(cm.Model(tables)) != expected:
        raise RuntimeError("workload decoding depends on rows it does not load")
    return tables


WORKLOAD_REGISTERS = {cm.WORD_PENALTY: 2}


def decode_workload(run, full, rng, stress=False):
    frames = workload_frames(full, rng)
    tables = workload_tables(full, frames, WORKLOAD_REGISTERS)
    run.load_tables(tables, TABLE_WORKLOAD, WORKLOAD_REGISTERS)
    run.frames(frames)
    run.settle()
    run.step(OP_FIGURE_RATE, 0, 16, len(frames) - 16)
    run.read_counters()

    # Stress frames after the sustained window, so that frame_cycles_max
    # covers them. They need the 50-word lexicon and the reset weights.
    if stress:
        run.require_measured(1)
        workload_count = run.settled_count
        small = WordList(SMALL_WORDS, pairs=120)
        run.load_tables(small.tables, TABLE_SMALL, {cm.WORD_PENALTY: 0})
        stress_frames(run, small, utterances=1, merge_count=12, turns=(4, 8))
        run.settle()
        run.require_measured(run.settled_count - workload_count)
        run.read_counters()
    run.flush_ring()
    run.end()
    return run


def run_workload(full, rng):
    run = Run("workload", watchdog_us=6000)
    run.note("32 channels in turn, sustained, full lexicon, rows read by the decoder, "
             "then stress frames with the 50-word lexicon")
    return decode_workload(run, full, rng, stress=True)


def run_power(full, rng):
    # The workload with every clock at its sign-off period for the whole
    # run, so the tables take about 5.7 ms to load over the ring. Its frames
    # are the workload's, whose rows tables_workload.hex holds.
    run = Run("power", ring_ns=50.0, watchdog_us=9000)
    run.note("the workload with ring_clk at 50 ns, for the power analysis")
    return decode_workload(run, full, random.Random(f"{SEED}-workload"))


def run_same_channel(small, rng):
    run = Run("same_channel", watchdog_us=1500)
    run.note("back-to-back frames of channel 9")
    run.load_tables(small.tables, TABLE_SMALL)
    frames = stream(small, rng, 9, 28, words=(2, 3))
    run.frames(frames)
    run.settle()
    run.step(OP_FIGURE_RATE, 1, 4, len(frames) - 4)
    run.read_counters()
    run.flush_ring()
    run.end()
    return run


# ---------------------------------------------------------------------------
# Stress frames
# ---------------------------------------------------------------------------

class StressProbe(Probe):
    """The case probe, also counting the new words that reach the push."""

    def _step(self, trace, name, channel, survivors):
        if name in ("merge", "forced"):
            self.current["pushed"] = sum(c.new_word is not None for c in survivors)
            self.current["survivors"] = len(survivors)
        super()._step(trace, name, channel, survivors)


def cost_frame(channel, cheap="", blank=0, letters=200, space=200, sou=False, eou=False):
    """One frame with the given letters at cost 0."""
    costs = [letters] * cm.SYMBOLS
    costs[cm.BLANK] = blank
    costs[cm.SPACE] = space
    for letter in cheap:
        costs[lx.letter_symbol(letter)] = 0
    return bytes([po.header(channel, sou, eou)] + costs)


# Two-letter words of the 50-word lexicon from a first letter of "aio" and
# a second of "tsn", then a frame that only a space passes. The second
# space frame pushes a word for each of the 16 survivors, and the third
# forces a release.
def push_utterance(channel, cycles=3):
    frames = []
    for cycle in range(cycles):
        frames.append(cost_frame(channel, "aio", blank=255, sou=cycle == 0))
        frames.append(cost_frame(channel, "tsn", blank=255))
        frames.append(cost_frame(channel, blank=255, letters=255, space=0))
    frames.append(cost_frame(channel, blank=0, eou=True))
    return frames


# Blank and a few letters at equal cost, after a frame of blank alone, so
# that the prefixes grow in chains whose stays meet the children of their
# parents. From the sixth frame on, 6 or 7 of the 16 ranked candidates merge.
def merge_stream(channel, count):
    frames = [cost_frame(channel, "aio", blank=60, sou=True), cost_frame(channel)]
    while len(frames) < count - 1:
        frames.append(cost_frame(channel, "aiot" if len(frames) % 2 == 0 else "aot"))
    frames.append(cost_frame(channel, eou=True))
    return frames


def stress_counts(small, frames):
    model = StressProbe(small.tables)
    for frame in frames:
        model.frame(frame)
    return model.cases


def stress_frames(run, small, utterances, merge_count, turns):
    """Word pushes and text merges, first back to back on one channel each,
    then on several channels in turn. turns: (channels, frames each)."""
    push = [frame for _ in range(utterances) for frame in push_utterance(3)]
    pushed = [case.get("pushed", 0) for case in stress_counts(small, push)]
    if max(pushed) < cm.BEAM_SIZE:
        raise RuntimeError("no stress frame pushes a word for every survivor")
    merge = merge_stream(5, merge_count)
    merged = [case["merge"] for case in stress_counts(small, merge)]
    if min(merged[5:-1]) < 6:
        raise RuntimeError("stress frames merge fewer than 6 candidates")
    run.note(f"pushes per frame on channel 3: {' '.join(map(str, pushed))}")
    run.note(f"merges per frame on channel 5: {' '.join(map(str, merged))}")
    run.frames(push)
    run.frames(merge)

    channels, length = turns
    streams = []
    for index in range(channels):
        channel = 10 + index
        if index % 2 == 0:
            frames = push_utterance(channel)
            frames = (frames * (length // len(frames) + 1))[:length - 1]
            frames.append(cost_frame(channel, blank=0, eou=True))
        else:
            frames = merge_stream(channel, length)
        streams.append(frames)
    interleave(run, streams)


def run_stress(small, rng):
    run = Run("stress", watchdog_us=1500, idle_ring_ns=50.0)
    run.note("back-to-back word pushes, then text merges, then both on channels in turn")
    run.load_tables(small.tables, TABLE_SMALL)
    stress_frames(run, small, utterances=3, merge_count=30, turns=(6, 12))
    run.settle()
    run.require_measured(run.settled_count)
    run.read_counters()
    run.flush_ring()
    run.end()
    return run


# Cost frames whose last frame forces the release of the best prefix's
# first word and then releases its other two words. In the first, 16
# candidates are ranked and the 15 with another first word are dropped. In
# the second, the best candidate comes from the last of 16 live slots, which
# only a prune threshold of 80 allows. Each entry: letter costs, blank,
# space, and the cost of the other letters.
FORCED_WIDE = [({"i": 0, "t": 5}, 60, 200, 200), ({"o": 5, "s": 5}, 30, 200, 200),
               ({}, 40, 0, 255), ({"a": 0, "o": 5, "t": 2}, 30, 200, 200),
               ({"e": 0, "n": 2, "o": 0, "s": 10}, 60, 200, 200), ({}, 255, 0, 255),
               ({"o": 5, "s": 5, "t": 2}, 30, 200, 200), ({"o": 2, "t": 2}, 60, 200, 200),
               ({}, 255, 0, 255)]

FORCED_NARROW = [({"c": 0, "t": 0}, 0, 200, 200), ({"a": 0, "i": 0}, 255, 200, 200),
                 ({"i": 0, "t": 0}, 40, 200, 200), ({}, 40, 0, 255),
                 ({"a": 0, "b": 0, "e": 0}, 0, 200, 200), ({"e": 0, "h": 0, "t": 0}, 40, 200, 200),
                 ({"i": 0, "t": 0, "u": 0}, 0, 200, 200), ({}, 255, 0, 255),
                 ({"a": 0, "i": 0}, 0, 200, 200), ({"b": 0, "c": 0, "t": 0}, 0, 200, 200),
                 ({}, 255, 0, 255)]
NARROW_THRESHOLD = 80


def plan_frames(channel, plan):
    frames = []
    for index, (letters, blank, space, other) in enumerate(plan):
        costs = [other] * cm.SYMBOLS
        costs[cm.BLANK] = blank
        costs[cm.SPACE] = space
        for letter, cost in letters.items():
            costs[lx.letter_symbol(letter)] = cost
        frames.append(bytes([po.header(channel, index == 0)] + costs))
    return frames


class ReleaseProbe(Probe):
    """The case probe, also counting forced and plain releases and noting
    the old slot of the best candidate."""

    def _decode(self, frame):
        state = self.channels[frame[0] & 0x1F]
        self.old_live = [0] if frame[0] & 0x20 else \
            [slot for slot, word in enumerate(state.beam) if cm.Prefix.from_word(word) is not None]
        self.best_source = None
        return super()._decode(frame)

    def _write_back(self, state, channel, ranked, trace):
        self.best_source = ranked[0].source if ranked else None
        return super()._write_back(state, channel, ranked, trace)

    def _release(self, state, entry, released, forced):
        key = "forced_release" if forced else "plain_release"
        self.current[key] = self.current.get(key, 0) + 1
        return super()._release(state, entry, released, forced)

    def _step(self, trace, name, channel, survivors):
        if name == "release":
            self.current["word_left"] = bool(survivors) and bool(survivors[0].entries)
        super()._step(trace, name, channel, survivors)


def check_forced_frames(small, frames, threshold, ranked, last_slot):
    model = ReleaseProbe(small.tables)
    model.write_reg(cm.PRUNE_THRESHOLD, threshold)
    for frame in frames:
        model.frame(frame)
    case = model.cases[-1]
    if (case.get("forced_release"), case.get("plain_release")) != (1, 2) \
            or model.ranked_count < ranked or len(model.old_live) != 16 \
            or (last_slot and model.best_source != model.old_live[-1]):
        raise RuntimeError("a forced latency frame has lost its case")



# ---------------------------------------------------------------------------
# Forced releases at an idle decoder
# ---------------------------------------------------------------------------

SHORT_LETTERS = "abcdefghij"
SHORT_CHANNEL = 30
UTTERANCE_FRAMES = 14
IDLE_CYCLES = 200
ZERO_SHARES = (0.5, 0.6, 0.7)
SPARSE_SHARES = (0.15, 0.2, 0.3)

# The measured frame of a sparse utterance is sent 19 cycles late, which
# puts its last byte at the worst rx_clk phase for the pointer synchronizer
# and the tx_clk phase. Any change ahead of it in the run moves that phase.
LAST_SLOT_DELAY = 19


class ShortWords(lx.Lexicon):
    """Every one- and two-letter word over the given letters, with unigram
    costs of 0 to 12 and no bigrams. Prefixes then split the same letters
    into different words, so they seldom agree on a word, and words pile
    up until a release is forced."""

    def __init__(self, letters, seed=lx.SEED):
        self.words = sorted(set(letters) | {a + b for a in letters for b in letters})
        self.number = {word: n for n, word in enumerate(self.words)}
        (_, self.backoffs, ways, _, self.stored_pairs,
         self.dropped_pairs) = lx.make_language_model(self.words, seed, 0)
        rng = random.Random(seed)
        self.costs = [rng.randint(0, 12) for _ in self.words]
        unigram = [cm.unigram_entry(cost, backoff) for cost, backoff in zip(self.costs, self.backoffs)]
        unigram += [0] * (cm.LM_ROWS - len(unigram))
        image, root_start, self.statistics = lx.compile_trie(self.words, self.costs,
                                                             root_at_end=False)
        self.tables = cm.Tables(image, ways[0], ways[1], unigram, root_start)
        self.root = lx.build_trie(self.words, self.costs)


def forced_words(record):
    """Word count of a record whose first word was forced out, else 0."""
    count = record[0] >> 6
    return count if count and record[1] >> 7 else 0


def zero_utterance(rng, channel, shares=ZERO_SHARES):
    """Frames whose posteriors are each 0 with a probability drawn from
    shares, and otherwise 20 to 255."""
    share = rng.choice(shares)
    frames = []
    for index in range(UTTERANCE_FRAMES):
        costs = [0 if rng.random() < share else rng.randint(20, 255) for _ in range(cm.SYMBOLS)]
        header = po.header(channel, index == 0, index == UTTERANCE_FRAMES - 1)
        frames.append(bytes([header] + costs))
    return frames


def forced_utterances(short, rng, count, shares=ZERO_SHARES, words=(2,)):
    """The first count utterances, at LM_SCALE 0, 1 and 2 in turn, in which
    some record carries a forced release and a word count in words."""
    found = []
    while len(found) < count:
        scale = len(found) % 3
        frames = zero_utterance(rng, SHORT_CHANNEL, shares)
        model = cm.Model(short.tables)
        model.write_reg(cm.LM_SCALE, scale)
        if any(forced_words(model.frame(frame)) in words for frame in frames):
            found.append((scale, frames))
    return found


def last_slot_utterances(short, utterances):
    """The utterances with a forced two-word record whose best candidate
    comes from the last of 16 live slots, with no word left behind."""
    kept = []
    for scale, frames in utterances:
        probe = ReleaseProbe(short.tables)
        probe.write_reg(cm.LM_SCALE, scale)
        for frame in frames:
            record = probe.frame(frame)
            if forced_words(record) == 2 and len(probe.old_live) == 16 \
                    and probe.best_source == probe.old_live[-1] \
                    and not probe.cases[-1].get("word_left"):
                kept.append((scale, frames, len(probe.cases) - 1))
                break
    return kept


# First words of five letters and their two-letter extensions, a second
# word of one letter and a third of two, each closed by a frame that only
# a space passes. At the third space every survivor holds two words and
# completes a third, so the best survivor's first word is forced out, the
# other survivors are dropped, and the second and third words are released
# with it.
def three_word_utterance(rng, channel):
    letters = SHORT_LETTERS
    third = rng.sample(letters, 2)
    space = ({}, 255, 0, 255)
    plan = [({letter: 0 for letter in rng.sample(letters, 5)}, 255, 255, 255),
            ({letter: 0 for letter in rng.sample(letters, 4)}, 0, 255, 255), space,
            ({rng.choice(letters): 0}, 255, 255, 255), space,
            ({third[0]: 0}, 255, 255, 255), ({third[1]: 0}, 255, 255, 255), space]
    while len(plan) < UTTERANCE_FRAMES - 1:
        plan.append(({letter: 0 for letter in rng.sample(letters, 3)}, 255, 0, 255))
    plan.append(({}, 0, 255, 255))
    frames = plan_frames(channel, plan)
    frames[-1] = bytes([frames[-1][0] | 0x40]) + frames[-1][1:]
    return frames


def three_word_utterances(short, rng, count):
    found = []
    while len(found) < count:
        scale = len(found) % 3
        frames = three_word_utterance(rng, SHORT_CHANNEL)
        model = cm.Model(short.tables)
        model.write_reg(cm.LM_SCALE, scale)
        if forced_words([model.frame(frame) for frame in frames][7]) != 3:
            raise RuntimeError("a three-word utterance of the latency run has lost its case")
        found.append((scale, frames))
    return found


def idle_utterances(run, utterances, late=(None, 0)):
    """Each frame alone, then its record, then IDLE_CYCLES, so the decoder
    is idle at every last byte, and each frame's latency is measured.
    late names a frame and the cycles by which it is sent later.
    ring_clk slows down meanwhile, because the ring is idle."""
    for scale, frames in utterances:
        run.write_reg(cm.LM_SCALE, scale)
        run.clocks(50.0)
        for position, frame in enumerate(frames):
            index = run.frame(frame)
            run.rx_sync()
            run.wait_records()
            run.step(OP_FIGURE_LATENCY, 0, index, run.records_expected - 1)
            run.wait_clk(IDLE_CYCLES + (late[1] if position + 1 == late[0] else 0))
        run.clocks(8.2)


# Another channel's two-frame utterance takes the two banks that a channel
# decoded alone alternates between, so the next frame of that channel loads
# its beam and the words of its entries again.
LOAD_CHANNEL = 1
LOAD_PHASES = range(0, 25, 3)
MERGED_SEEDS = (2009, 4420, 5149, 5962, 7752, 8502, 13614)


def take_banks(run):
    for frame in (cost_frame(LOAD_CHANNEL, "ab", blank=60, sou=True), cost_frame(LOAD_CHANNEL, eou=True)):
        run.frame(frame)
        run.rx_sync()
        run.wait_records()
        run.wait_clk(IDLE_CYCLES)


def target_frames(run, utterances, phases=(0,), load=False):
    """Each utterance up to its target frame, one frame at a time, with the
    target sent later by each of phases in clk cycles, after the banks were
    taken if load is set. Only the target is measured, and an end of
    utterance follows it."""
    for scale, frames, target in utterances:
        for late in phases:
            run.write_reg(cm.LM_SCALE, scale)
            run.clocks(50.0)
            for position, frame in enumerate(frames[:target + 1]):
                if position == target and load:
                    take_banks(run)
                if position == target:
                    run.wait_clk(late)
                index = run.frame(frame)
                run.rx_sync()
                run.wait_records()
                if position == target:
                    run.step(OP_FIGURE_LATENCY, 0, index, run.records_expected - 1)
                run.wait_clk(IDLE_CYCLES)
            run.frame(cost_frame(SHORT_CHANNEL, eou=True))
            run.rx_sync()
            run.wait_records()
            run.wait_clk(IDLE_CYCLES)
            run.clocks(8.2)


def merged_forced_utterances(lexicon):
    """Utterances with a frame of 16 live slots whose record is a forced
    release of two words after a text merge, with that frame. The seeds are
    those of such utterances whose copy restarts after the last fetch."""
    found = []
    for seed in MERGED_SEEDS:
        rng = random.Random(f"{SEED}-latency-merged-{seed}")
        shares = rng.choice([ZERO_SHARES, SPARSE_SHARES])
        frames = zero_utterance(rng, SHORT_CHANNEL, shares)
        probe = ReleaseProbe(lexicon.tables)
        probe.write_reg(cm.LM_SCALE, seed % 3)
        for position, frame in enumerate(frames):
            record = probe.frame(frame)
            if forced_words(record) == 2 and probe.cases[-1]["merge"] >= 1 and len(probe.old_live) == 16:
                found.append((seed % 3, frames, position))
                break
        else:
            raise RuntimeError("a merged forced release of the latency run has lost its case")
    return found


def run_latency(small, rng):
    run = Run("latency", watchdog_us=3500)
    run.note("idle decoder, three-word end-of-utterance record, a frame with a forced "
             "release and two releases, a frame with six merges and a one-slot frame behind it, "
             "then utterances of one- and two-letter words with forced releases of two and "
             "three words and one with sparse posteriors, one frame at a time, the sparse one "
             "again with its beam loaded at nine rx_clk phases, and forced releases of two "
             "words after a text merge, with and without a beam load")
    run.load_tables(small.tables, TABLE_SMALL)

    def three_words(model, records, frames):
        return records[-1] is not None and records[-1][0] >> 6 == 3

    text, seed, frames = search(small, rng, three_words, words=(3, 5))
    run.note(f"utterance '{text}' seed {seed}")
    frames = retag(frames, 4)
    run.frames(frames[:-1])
    run.settle(600)
    last = run.frame(frames[-1])
    run.settle()
    run.step(OP_FIGURE_LATENCY, 0, last, run.records_expected - 1)
    run.read_counters()

    # The longest write-backs of a frame that is not the last: a forced
    # release, the floor of the kept survivors and two releases.
    for plan, threshold, ranked, last_slot in ((FORCED_WIDE, 0x1FFF, 16, False),
                                               (FORCED_NARROW, NARROW_THRESHOLD, 1, True)):
        run.write_reg(cm.PRUNE_THRESHOLD, threshold)
        frames = plan_frames(4, plan)
        check_forced_frames(small, frames, threshold, ranked, last_slot)
        run.frames(frames[:-1])
        run.settle(600)
        last = run.frame(frames[-1])
        run.settle()
        run.step(OP_FIGURE_LATENCY, 0, last, run.records_expected - 1)
    run.write_reg(cm.PRUNE_THRESHOLD, 0x1FFF)
    run.read_counters()

    # A frame with six merges, followed at once by a one-slot frame of
    # another channel, whose last fetch falls before the first frame's
    # record may leave.
    merge = merge_stream(6, 8)
    merged = [case["merge"] for case in stress_counts(small, merge)]
    if merged[6] < 6:
        raise RuntimeError("the merge frame of the latency run merges fewer than 6 candidates")
    run.frames(merge[:6])
    run.settle(600)
    last = run.frame(merge[6])
    run.frame(cost_frame(7, "aio", blank=60, sou=True))
    run.settle()
    run.step(OP_FIGURE_LATENCY, 0, last, run.records_expected - 2)
    run.read_counters()

    # forced releases of two and three words, one frame at a time
    short = ShortWords(SHORT_LETTERS)
    run.load_tables(short.tables, None)
    idle_utterances(run, forced_utterances(short, random.Random(f"{SEED}-latency-forced"), 6))
    idle_utterances(run, three_word_utterances(short, random.Random(f"{SEED}-latency-three"), 2))

    # sparse posteriors, best candidate from the last slot
    sparse = ShortWords(SHORT_LETTERS, seed=1)
    run.load_tables(sparse.tables, None)
    found = forced_utterances(sparse, random.Random(5), 30, SPARSE_SHARES, words=(2, 3))
    kept = last_slot_utterances(sparse, found)
    if not kept:
        raise RuntimeError("the sparse utterances of the latency run have lost their last-slot frame")
    for scale, frames, position in kept:
        idle_utterances(run, [(scale, frames)], (position, LAST_SLOT_DELAY))

    # the last-slot frames again with their beam loaded, over the rx_clk phase
    target_frames(run, kept, LOAD_PHASES, load=True)

    # forced releases of two words after a text merge, as decoded alone and
    # with the beam loaded
    merged = merged_forced_utterances(sparse)
    target_frames(run, merged)
    target_frames(run, merged, load=True)
    run.write_reg(cm.LM_SCALE, cm.REGISTER_RESET[cm.LM_SCALE])
    run.read_counters()
    run.flush_ring()
    run.end()
    return run


def bist_mode(run, on, start=False):
    run.tap_ir(IR_TEST_CTRL)
    run.tap_dr(2, data_in=0b10 if on else 0, mode=1 if start else 0)


def bist_words(name):
    """The 16 words of bist/NAME.asm from the project's assembler."""
    root = os.path.join(HERE, "..", "..", "..")
    if "bist_asm" not in sys.modules:
        sys.path.insert(0, os.path.join(root, "scripts"))
    import bist_asm
    return bist_asm.assemble(os.path.join(root, "bist", name + ".asm")).words


def bist_program(run, new, old=None):
    """Shifts bist/NEW.asm into BIST_PROG. The program captured before it
    is compared with bist/OLD.asm, or left unchecked when old is None."""
    run.tap_ir(IR_BIST_PROG)
    if old is None:
        run.tap_dr(144, data_in=program_bits(bist_words(new)))
    else:
        run.tap_dr(144, data_in=program_bits(bist_words(new)),
                   expected=program_bits(bist_words(old)), mask=(1 << 144) - 1)


def bist_wait(run, cycles=None, fail=False, figure=False, window=False):
    """Polls STATUS until done. cycles: (lowest, highest) count expected.
    window prints the start and done times that bound the power window."""
    lowest, highest = cycles or (0, 0)
    run.step(OP_BIST_WAIT, int(figure) | (2 if fail else 0) | (4 if window else 0),
             BIST_LIMIT_CYCLES & 0xFFFF, BIST_LIMIT_CYCLES >> 16,
             lowest.to_bytes(4, "big") + highest.to_bytes(4, "big"))


def bist_diagnosis(run, expected=BIST_PASS):
    run.tap_ir(IR_BIST_DIAG)
    run.tap_dr(BIST_DIAG_LENGTH, expected=expected, mask=(1 << BIST_DIAG_LENGTH) - 1)


# Cycle counts with the decoder idle (ctcdec memory BIST, sections 6 and 10),
# with room for the ring polling, which reports done up to 42 cycles late.
BUILTIN_CYCLES = (20480, 20600)
SHORT_CYCLES = (4080, 4250)

# A STATUS poll takes 50 ring cycles at 50 ns (about 260 clk cycles), so
# done is seen up to one poll later than with the 8.2 ns polling above.
POWER_CYCLES = (20480, 20850)


# clk cycles from the end of the IR scan to the start of the DR scan that
# sets BIST mode while a forced release is written back
BIST_FORCED_WAIT = 60


def run_bist(small, rng):
    run = Run("bist", watchdog_us=1800)
    run.note("memory BIST through the TAP, idle and with frames in flight")
    bist_diagnosis(run, expected=0)
    run.load_tables(small.tables, TABLE_SMALL)

    # decoding before, the last frames held in the buffer
    opened = []
    for channel, text in ((1, "the cat sat"), (2, "ten ants")):
        frames = po.utterance(small, channel, text, seed=channel, eou=False)
        run.frames(frames)
        opened.append(frames[-1])
    held = stream(small, rng, 5, 11, words=(3, 3))
    run.frames(held[:6])
    opened.append(held[5])
    run.settle()
    run.write_reg(cm.CONTROL, 1)
    run.frames(held[6:11])
    run.rx_sync()
    run.wait_clk(100)

    # Built-in March C- with the decoder idle. Buffered frames are discarded
    # and counted, table access is refused, and the program register is
    # rewritten while BIST runs, which must not reach the engines, because
    # the program is copied when BIST starts. The new program fails every
    # read, so a copy that reaches any engine shows as a failure.
    bist_program(run, "march_c_minus", "march_c_minus")
    bist_mode(run, True, start=True)
    run.model.bist()
    run.wait_clk(20)
    run.step(OP_READY_LOW, arg=1)
    run.ring_rejected(cm.OP_READ_TRIE, 0x010)
    run.ring_rejected(cm.OP_WRITE_UNIGRAM, 0x010, 0x1234)
    bist_program(run, "all_fail", "march_c_minus")
    bist_wait(run, BUILTIN_CYCLES, figure=True)
    run.step(OP_READY_LOW, arg=0)
    bist_mode(run, False)
    bist_diagnosis(run)
    run.read_counters()
    bist_program(run, "short", "all_fail")

    # ring_clk slows in settle() only from here, because earlier it would
    # move the polls that bist_cycles counts
    run.idle_ring_ns = 50.0

    # a passing BIST leaves every table at zero
    run.model.tables.clear()
    for op, address in ((cm.OP_READ_TRIE, 0x000), (cm.OP_READ_TRIE, 0xFFF),
                        (cm.OP_READ_BIGRAM, 0x000), (cm.OP_READ_BIGRAM, 0x7FF),
                        (cm.OP_READ_UNIGRAM, 0x3FF)):
        run.ring(op, address)

    # the short program abandoned half way: done stays low
    bist_mode(run, True, start=True)
    run.model.bist()
    run.wait_clk(1500)
    bist_mode(run, False)
    run.model.bist_state["done"] = 0
    run.wait_clk(100)
    run.read_reg(cm.STATUS)

    # The short program stopped by trst_n. The table clear that follows is
    # accepted only once BIST has stopped. The program register is rewritten
    # without a check, because trst_n may restore the built-in program.
    bist_mode(run, True, start=True)
    run.model.bist()
    run.wait_clk(1500)
    run.step(OP_TAP_RESET, arg=3)
    run.model.bist_state["done"] = 0
    run.tap_dr(32, expected=IDCODE, mask=0xFFFFFFFF)
    run.wait_clk(100)
    run.read_reg(cm.STATUS)
    bist_program(run, "short")
    run.load_tables(small.tables, TABLE_SMALL)

    # channels closed by BIST
    for frame in opened:
        run.frame(bytes([frame[0] & 0x1F]) + frame[1:])
    run.settle()
    run.read_counters()

    # BIST while a frame is decoded and another arrives. Records are not
    # judged until rx_ready returns, and the arriving frame is counted once
    # in RX_DROPS.
    # The frame being decoded forces a release, and the hold falls between
    # the forced release and the end of the compaction that follows it.
    flight = stream(small, rng, 6, 11, words=(3, 3))
    run.frames(flight[:4])
    run.settle()
    push = push_utterance(6)
    run.frames(push[:8])
    run.rx_sync()
    run.wait_records()
    run.loose_window(True)
    run.frame(push[8])
    run.rx_sync()
    run.tap_ir(IR_TEST_CTRL)
    run.wait_clk(BIST_FORCED_WAIT)
    run.frame(flight[9], gap=28)
    run.tap_dr(2, data_in=0b10, mode=1)
    run.model.receiver.cycle(1, 1, flight[9][0], True)
    run.model.bist()
    run.wait_clk(20)
    run.step(OP_READY_LOW, arg=1)
    bist_wait(run)
    run.step(OP_READY_LOW, arg=0)
    run.step(OP_LOOSE, arg=2)
    bist_mode(run, False)
    run.wait_clk(100)
    run.loose_window(False)
    bist_diagnosis(run)
    run.load_tables(small.tables, TABLE_SMALL)
    run.frame(bytes([6]) + flight[10][1:])
    run.frames(po.utterance(small, 6, "not so", seed=16))
    run.settle()
    run.read_counters((cm.RX_DROPS, cm.CLOSED_DROPS))

    # a program whose reads expect the opposite data fails every macro
    bist_program(run, "all_fail", "short")
    bist_mode(run, True, start=True)
    run.model.bist(fail=True)
    bist_wait(run, SHORT_CYCLES, fail=True)
    bist_mode(run, False)
    bist_diagnosis(run, BIST_ALL_FAIL)
    run.read_reg(cm.STATUS)

    # Reads fail on frame buffer port A alone, which the frame buffer field
    # reports with address bit 8 set. Port A's first failure is its first
    # read of the upper half, at 0x080.
    bist_program(run, "port_a_fail", "all_fail")
    bist_mode(run, True, start=True)
    run.model.bist(fail=True)
    bist_wait(run, SHORT_CYCLES, fail=True)

    # rx_clk stopped from just after BIST mode is cleared until just after
    # it is set again, so that the rx_clk mode control sees no idle cycle
    # with BIST mode clear in between. The next BIST writes only, so a
    # failure of port A carried over from the run above shows in STATUS.
    bist_mode(run, False)
    run.rx_clock(False, edges=2)
    bist_diagnosis(run, BIST_PORT_A_FAIL)
    run.read_reg(cm.STATUS)
    bist_program(run, "write_only", "port_a_fail")

    # Back-to-back runs of {up(w0)}, each started 13 clk cycles later than
    # the one before against the mode controller's free-running step count.
    # Every start must clear the done flag of the run before, so done is seen
    # no earlier than the program's writes allow. Steps of 13 cycles (about
    # 2.5 TCK periods) reach a phase where an early done would show from any
    # starting time, where steps of 7 missed it from about 30% of them.
    # The first start restarts rx_clk. The last meets a header in the first
    # rx_clk cycle of the BIST hold, while rx_ready is still high, which is
    # refused and counted once.
    for index in range(5):
        run.wait_clk(100 + 13 * index)
        run.tap_ir(IR_TEST_CTRL)
        if index == 4:
            run.frame(bytes([9]) + bytes(range(1, 30)), mode=FRAME_AT_HOLD)
        run.tap_dr(2, data_in=0b10, mode=1)
        if index == 0:
            run.rx_clock(True)
        run.model.bist()
        bist_wait(run, (WRITE_LEAST_CYCLES, BIST_LIMIT_CYCLES))
        bist_mode(run, False)
    run.read_reg(cm.STATUS)
    run.read_counters((cm.RX_DROPS, cm.CLOSED_DROPS))

    bist_record_sweep(run)
    run.flush_ring()
    run.end()
    return run


# BIST mode set around the load of a one-word end-of-utterance record. The
# header of the frame waits a number of rx_clk cycles from the sweep, and
# Update-DR of TEST_CTRL falls a fixed time after the IR scan, so each step
# moves the record about one clk cycle against the BIST hold.
BIST_RECORD_GAPS = range(4, 11)
BIST_RECORD_WAIT = 108


def bist_record_sweep(run):
    """Each step decodes the first three frames of channel 14 with the eou
    tables, then sends the end-of-utterance frame and sets BIST mode as its
    record is loaded. The record is either sent whole or not at all, so
    FRAMES must count the records received in the window. Once BIST has
    passed and its mode is cleared, STATUS.idle rises with hold set, and
    decoding goes on with the next step."""
    tables = eou_tables()
    frames = eou_frames(14)
    expected = cm.Model(tables)
    if len([expected.frame(frame) for frame in frames][-1]) != 3:
        raise RuntimeError("the end-of-utterance record of the BIST sweep is not one word")
    run.note(f"BIST at a record load: eou tables on channel 14, header gaps of "
             f"{BIST_RECORD_GAPS.start} to {BIST_RECORD_GAPS.stop - 1} rx_clk cycles, "
             f"Update-DR {BIST_RECORD_WAIT} clk cycles after the IR scan")
    run.ring(cm.OP_CORE_RESET)
    run.wait_clk(200)
    for gap in BIST_RECORD_GAPS:
        run.load_tables(tables, TABLE_EOU)
        run.frames(frames[:3])
        run.settle()
        run.loose_window(True)
        run.tap_ir(IR_TEST_CTRL)
        run.frame(frames[3], gap=gap)
        run.wait_clk(BIST_RECORD_WAIT)
        run.tap_dr(2, data_in=0b10, mode=1)
        run.model.bist()
        bist_wait(run, (WRITE_LEAST_CYCLES, BIST_LIMIT_CYCLES))
        run.step(OP_LOOSE, arg=2)
        bist_mode(run, False)
        run.wait_clk(100)
        run.loose_window(False)
        run.read_reg(cm.FRAMES, checks=CHECK_ALL | ADD_LOOSE_RECORDS)
        run.write_reg(cm.CONTROL, 1)
        run.read_reg(cm.STATUS)
    run.load_tables(tables, TABLE_EOU)
    run.frames(frames)
    run.settle()
    run.read_reg(cm.FRAMES, checks=CHECK_ALL | ADD_LOOSE_RECORDS)


def run_bist_power(small, rng):
    # The watchdog lies beyond the BIST limit of 30,000 cycles (about 300 us
    # into the run), so a BIST that never finishes fails on that limit.
    run = Run("bist_power", ring_ns=50.0, watchdog_us=400)
    run.note("built-in March C- of all ten macros, every clock at its sign-off period")
    bist_program(run, "march_c_minus", "march_c_minus")
    bist_mode(run, True, start=True)
    run.model.bist()
    run.wait_clk(20)
    run.step(OP_READY_LOW, arg=1)
    bist_wait(run, POWER_CYCLES, window=True)
    run.step(OP_READY_LOW, arg=0)
    bist_mode(run, False)
    bist_diagnosis(run)
    run.read_counters()
    run.flush_ring()
    run.end()
    return run


def run_resets(small, rng):
    run = Run("resets", watchdog_us=450, idle_ring_ns=50.0)
    run.note("rst_n, trst_n and CORE_RESET each alone in mid-traffic")
    run.load_tables(small.tables, TABLE_SMALL)
    streams = {channel: stream(small, rng, channel, 40, words=(2, 3)) for channel in (0, 1, 2, 3)}
    position = {channel: 0 for channel in streams}

    def send(channels, count):
        frames = []
        for _ in range(count):
            for channel in channels:
                frames.append(streams[channel][position[channel]])
                position[channel] += 1
        return frames

    # rst_n in mid-traffic
    run.frames(send((0, 1, 2, 3), 3))
    run.settle()
    run.loose_window(True)
    run.frames(send((0, 1, 2, 3), 2))
    run.wait_clk(100)
    run.reset(20)
    run.loose_window(False)
    restart = po.utterance(small, 2, "sun", seed=21, eou=False)
    run.frame(restart[0], mode=FRAME_AFTER_RESET)
    run.ring(cm.OP_READ_REG, cm.PRUNE_THRESHOLD, delay=2)
    run.frames(restart[1:])
    run.settle()
    run.read_counters()

    # CORE_RESET with frames buffered under hold
    run.write_reg(cm.CONTROL, 1)
    run.frames(send((0, 1, 3), 1) + po.utterance(small, 8, "ants", seed=23)[:2])
    run.rx_sync()
    run.wait_clk(100)
    run.ring(cm.OP_CORE_RESET)
    run.ring_rejected(cm.OP_READ_TRIE, 0x020)
    run.wait_clk(200)
    run.write_reg(cm.CONTROL, 0)
    run.read_counters()
    run.frame(streams[0][position[0]])
    run.frames(po.utterance(small, 8, "ants", seed=23))
    run.settle()
    run.read_counters()

    core_reset_arrivals(run, small)

    # CORE_RESET in mid-traffic. RESET_DROPS then depends on how far the
    # decoder had come, and only rst_n clears it, so it is not read again.
    exact = [address for address in cm.COUNTERS if address != cm.RESET_DROPS]
    for channel in (0, 1, 3):
        streams[channel] = stream(small, rng, channel, 40, words=(2, 3))
        position[channel] = 0
    run.frames(send((0, 1, 3), 2))
    run.settle()
    run.loose_window(True)
    run.frames(send((0, 1, 3), 2))
    run.rx_sync()
    run.wait_clk(20)
    run.ring(cm.OP_CORE_RESET)
    run.step(OP_LOOSE, arg=2)
    after = po.utterance(small, 7, "the hen", seed=22, eou=False)
    run.frame(after[0], mode=FRAME_AFTER_RESET, feed=False)
    run.read_reg(cm.FRAMES)
    run.wait_clk(100)
    run.loose_window(False)
    run.feed(after[0])
    run.frames(after[1:])
    run.settle()
    run.read_counters(exact)

    # CORE_RESET while a forced release is written back, then a new
    # utterance of the same channel
    forced_reset_sweep(run, small)
    run.read_counters(exact)

    # trst_n in mid-traffic, IDCODE in the first TCK cycle after it
    run.tap_ir(IR_BYPASS)
    run.frames(po.utterance(small, 10, "his band", seed=24))
    run.wait_clk(300)
    run.step(OP_TAP_RESET, arg=3)
    run.tap_dr(32, expected=IDCODE, mask=0xFFFFFFFF)
    run.settle()
    run.read_counters(exact)

    # rst_n released while BIST runs, at 40 phases over one rx_clk period.
    # BIST mode is kept through it, so rx_ready stays low, and a header
    # sampled on the sixth rising rx_clk edge after each release is refused.
    # The bench takes a queued frame 4.5 ns after a rising edge, so a
    # release later than that in the period needs one cycle less of gap.
    bist_mode(run, True, start=True)
    run.model.bist()
    run.wait_clk(20)
    run.step(OP_READY_LOW, arg=1)
    for index in range(40):
        phase = 0.125 + 0.25 * index
        run.reset(30, phase_ns=phase)
        run.frame(bytes([po.header(9, sou=True)]) + bytes(29), mode=FRAME_NOT_READY,
                  gap=5 if phase < 4.5 else 4)
        run.rx_sync()
    run.read_reg(cm.RX_DROPS)
    run.flush_ring()
    run.step(OP_READY_LOW, arg=0)
    bist_mode(run, False)
    run.end()
    return run


# Last byte of a frame in clk cycles after the ring_load edge of a
# CORE_RESET: with hold set, with the decoder idle, and with the decoder idle
# and rx_clk at 25 MHz. A frame complete when the reset begins is discarded,
# and one still arriving is decoded after it. Every frame ends at least 6
# cycles from the edge, because the command and the frame's write pointer
# each take a few cycles to cross. A header that rx_ready refuses waits for
# the end of the reset, which moves the last byte later.
ARRIVALS_HELD = (-30, -18, -7, 14)
ARRIVALS_IDLE = (6, 22, 30, 34, 45)
ARRIVALS_SLOW = (45, 90)
CLK_NS = 9.615

# A frame's record has left by this many clk cycles after its last byte,
# with the decoder idle. The wait is fixed, so that a lost record shows as
# the wrong record rather than as a watchdog.
RECORD_WAIT = 250


def arrival_timing(offset, rx_ns, ring_ns):
    """Gap before the header in rx_clk cycles, and delay before the ring
    shift in ring_clk edges, that put the last byte of a frame sent with a
    CORE_RESET about offset clk cycles after that command's ring_load edge."""
    lead = offset * CLK_NS - (30 * rx_ns - 49 * ring_ns)
    if lead >= 0:
        return round(lead / rx_ns), 0
    return 0, round(-lead / ring_ns)


def core_reset_arrivals(run, small):
    channels = iter(range(12, 32))
    utterances = []

    def arrival(offset, rx_ns=10.0):
        channel = next(channels)
        frames = po.utterance(small, channel, "ten", seed=70 + channel, eou=False)
        gap, delay = arrival_timing(offset, rx_ns, run.ring_ns)
        kept = offset > 0
        run.frame(frames[0], gap=gap, feed=not kept)
        run.ring(cm.OP_CORE_RESET, delay=delay)
        if kept:
            run.feed(frames[0])
        run.rx_sync()
        run.wait_clk(RECORD_WAIT)
        utterances.append(frames)

    run.write_reg(cm.CONTROL, 1)
    for offset in ARRIVALS_HELD:
        arrival(offset)
    run.write_reg(cm.CONTROL, 0)
    run.wait_clk(RECORD_WAIT)
    for offset in ARRIVALS_IDLE:
        arrival(offset)
    run.rx_period(40.0)
    for offset in ARRIVALS_SLOW:
        arrival(offset, rx_ns=40.0)
    run.rx_period(10.0)

    # the channel of a discarded frame stays closed
    run.frames(frames[1] for frames in utterances)
    run.settle()
    run.read_counters()


# Waits in clk cycles from the last byte of the forcing frame to the start
# of the CORE_RESET command. The core sees the command about 45 cycles
# after it starts, and the forced release is reached about 140 cycles
# after the last byte, so the resets fall from about 3 to 32 cycles after
# it, while its compaction is pending and just after.
FORCED_RESET_WAITS = range(96, 128, 4)


def forced_reset_sweep(run, small):
    push = push_utterance(3)
    forced = [case.get("forced", 0) for case in stress_counts(small, push)]
    if forced[8] != 1:
        raise RuntimeError("the ninth word-push frame no longer forces a release")
    after = [cost_frame(3, "aio", blank=60, sou=True), cost_frame(3, "tsn"),
             cost_frame(3, blank=0, eou=True)]
    for wait in FORCED_RESET_WAITS:
        run.frames(push[:8])
        run.rx_sync()
        run.wait_records()
        run.loose_window(True)
        run.frame(push[8])
        run.rx_sync()
        run.wait_clk(wait)
        run.ring(cm.OP_CORE_RESET)
        run.step(OP_LOOSE, arg=2)
        run.wait_clk(100)
        run.loose_window(False)
        run.frames(after)
        run.rx_sync()
        run.wait_records()


def run_rx_errors(small, rng):
    run = Run("rx_errors", watchdog_us=300, idle_ring_ns=50.0)
    run.note("malformed frames, full buffer, aborts after publication")
    run.load_tables(small.tables, TABLE_SMALL)
    zero = stream(small, rng, 0, 30, words=(2, 3))
    one = stream(small, rng, 1, 30, words=(2, 3))
    run.frames(zero[:3] + one[:3])
    run.settle()

    # early header, after and before the first slot word
    run.frame(zero[3], mode=FRAME_EARLY, length=10)
    run.frame(zero[4])
    run.frame(one[3], mode=FRAME_EARLY, length=3)
    run.frame(one[4])
    run.settle()

    # gap, at the publication boundary and later
    run.frame(zero[5], mode=FRAME_GAP, length=4, gap=3)
    run.frame(zero[6], gap=2)
    run.frame(one[5], mode=FRAME_GAP, length=20)
    run.frame(one[6], gap=1)

    # stray bytes
    run.frame(bytes([0x55] + [0] * 29), mode=FRAME_STRAY, gap=2)
    run.frame(bytes([0x20] + [0] * 29), mode=FRAME_STRAY, gap=1)

    # an aborted frame of the channel being decoded
    run.frame(zero[7])
    run.frame(zero[8], mode=FRAME_GAP, length=18)
    run.frame(zero[9], gap=1)
    run.frame(zero[10])

    # closed channel without sou
    run.frame(bytes([12]) + zero[11][1:])
    run.settle()
    run.read_counters()

    # 32 frames fill the buffer under hold, the 33rd header is dropped
    run.write_reg(cm.CONTROL, 1)
    fill = [bytes([(16 + n) | 0x20]) + zero[12 + n % 10][1:] for n in range(16)]
    fill += [bytes([16 + n]) + zero[12 + n % 10][1:] for n in range(16)]
    run.frames(fill)
    run.rx_sync()
    run.frame(bytes([0x33]) + zero[20][1:], mode=FRAME_NOT_READY)
    run.rx_sync()
    run.wait_clk(100)
    run.write_reg(cm.CONTROL, 0)
    run.settle()
    run.read_counters()

    run.frames(zero[11:16] + one[7:12])
    run.settle()
    run.read_counters()

    # Table access with hold set while a frame is decoded is refused. The
    # read is executed about 1 us after the header, while the decoder is
    # still busy with the frame.
    run.frame(one[12])
    run.write_reg(cm.CONTROL, 1)
    run.ring_rejected(cm.OP_READ_TRIE, 0x004)
    run.settle()
    run.write_reg(cm.CONTROL, 0)
    run.read_counters()
    run.flush_ring()
    run.end()
    return run


def run_ring(tiny, rng):
    run = Run("ring", ring_ns=50.0, watchdog_us=300)
    run.note("registers, counters, table access rules, unknown ops, CLEAR_TABLES")

    # reset values and unlisted addresses
    for address in (cm.CONTROL, cm.STATUS, cm.LM_SCALE, cm.WORD_PENALTY, cm.PRUNE_THRESHOLD,
                    cm.ROOT_START, 0x06, 0x0F, 0x16, 0x80, 0xFF):
        run.read_reg(address)
    run.read_counters()

    def write_and_read(value):
        for address in (cm.CONTROL, cm.LM_SCALE, cm.WORD_PENALTY, cm.PRUNE_THRESHOLD,
                        cm.ROOT_START):
            run.write_reg(address, value)
        for address in (cm.CONTROL, cm.STATUS, cm.LM_SCALE, cm.WORD_PENALTY,
                        cm.PRUNE_THRESHOLD, cm.ROOT_START):
            run.read_reg(address)

    # write and read back
    write_and_read(0xFFFFFFFF)

    # Commands loaded while CLEAR_TABLES runs. The clear is answered at once,
    # table accesses and a second clear are refused with their own
    # addresses, and register commands execute. The bench loads back-to-back
    # commands 50 ring_clk cycles apart, so ring_clk runs at 49 ns here to
    # load them 2,450 ns apart, as a host that starts each shift on the edge
    # after the previous load does at 20 MHz. The second clear then falls
    # about 1,020 clk cycles after the first.
    run.clocks(49.0)
    run.write_reg(cm.CONTROL, 1)
    run.ring(cm.OP_CLEAR_TABLES, 0x123)
    run.write_reg(cm.WORD_PENALTY, 77)
    run.ring_rejected(cm.OP_READ_TRIE, 0xFFF)
    run.ring_rejected(cm.OP_WRITE_TRIE, 0x009, 0x55AA55AA)
    run.ring_rejected(cm.OP_CLEAR_TABLES, 0x456)
    run.read_reg(cm.WORD_PENALTY)
    run.wait_clk(1200)
    run.read_reg(cm.WORD_PENALTY)
    run.ring(cm.OP_READ_TRIE, 0x009)

    # The rest goes faster, at the ring_clk of the other runs.
    run.clocks(8.2)
    for value in (0xA5A5A5A5, 0x5A5A5A5A):
        write_and_read(value)
    for address in (cm.STATUS, cm.FRAMES, cm.RX_DROPS, cm.ABORTED, 0x06, 0x80, 0xFF):
        run.write_reg(address, 0xFFFFFFFF)
        run.read_reg(address)
    run.write_reg(cm.CONTROL, 0)
    run.write_reg(cm.LM_SCALE, 8)
    run.write_reg(cm.WORD_PENALTY, 0)
    run.write_reg(cm.PRUNE_THRESHOLD, 0x1FFF)
    run.write_reg(cm.ROOT_START, 0)

    # table access while hold is low
    for op, address, data in ((cm.OP_WRITE_TRIE, 0x005, 0x12345), (cm.OP_READ_TRIE, 0x005, 0),
                              (cm.OP_WRITE_BIGRAM, 0x423, 0x80001234), (cm.OP_READ_BIGRAM, 0x423, 0),
                              (cm.OP_WRITE_UNIGRAM, 0x011, 0x1234), (cm.OP_READ_UNIGRAM, 0x011, 0),
                              (cm.OP_CLEAR_TABLES, 0, 0)):
        run.ring(op, address, data)

    # unknown ops
    for op in range(11, 16):
        run.ring(op, 0x100 + op, 0xDEADBEEF)

    # load the tables row by row
    run.write_reg(cm.CONTROL, 1)
    run.ring(cm.OP_CLEAR_TABLES)
    run.wait_clk(CLEAR_TABLES_CYCLES + 100)
    writes = tiny.tables.nonzero_writes()
    for op, address, data in writes:
        run.ring(op, address, data)
    for op, address, data in writes[::3] + [(cm.OP_WRITE_TRIE, 4095, 0),
                                            (cm.OP_WRITE_BIGRAM, 0x7FF, 0),
                                            (cm.OP_WRITE_UNIGRAM, 1023, 0)]:
        run.ring(op + 1, address)

    # a rejected write leaves the row unchanged
    op, address, data = writes[0]
    run.write_reg(cm.CONTROL, 0)
    run.ring(op, address, data ^ 0x00FF00FF)
    run.write_reg(cm.CONTROL, 1)
    run.ring(op + 1, address)
    run.read_reg(cm.STATUS)

    # CLEAR_TABLES empties every table, and STATUS.idle is low while it runs
    run.ring(cm.OP_CLEAR_TABLES)
    run.ring_answered(cm.OP_READ_REG, cm.STATUS, read=0)
    run.wait_clk(CLEAR_TABLES_CYCLES + 100)
    run.read_reg(cm.STATUS)
    for op, address, data in writes[::5]:
        run.ring(op + 1, address)

    # decode with the registers away from their reset values
    for op, address, data in writes:
        run.ring(op, address, data)
    run.write_reg(cm.ROOT_START, tiny.tables.root_start)
    run.write_reg(cm.LM_SCALE, 12)
    run.write_reg(cm.WORD_PENALTY, 5)
    run.write_reg(cm.PRUNE_THRESHOLD, 300)
    run.write_reg(cm.CONTROL, 0)
    run.frames(po.utterance(tiny, 30, "cat sat", seed=31))
    run.frames(po.utterance(tiny, 31, "ants", seed=32))
    run.settle()
    run.read_counters()
    run.read_reg(cm.STATUS)
    run.flush_ring()
    run.end()
    return run


def run_tap(small, rng):
    run = Run("tap", watchdog_us=200, idle_ring_ns=50.0)
    run.note("IDCODE, BYPASS, IR capture, SAMPLE/PRELOAD, EXTEST")

    # IDCODE after Test-Logic-Reset, then through the IR, with pauses
    run.tap_dr(32, expected=IDCODE, mask=0xFFFFFFFF)
    run.tap_ir(IR_IDCODE, pause=True)
    run.tap_dr(32, data_in=0xFFFFFFFF, expected=IDCODE, mask=0xFFFFFFFF, pause=True)

    # BYPASS and unlisted codes
    pattern = 0b10110011
    for code in (IR_BYPASS, 0x3, 0x5, 0x7, 0xC, 0xE):
        run.tap_ir(code)
        run.tap_dr(9, data_in=pattern, expected=pattern << 1, mask=0x1FF)

    # SAMPLE: twelve input pins change, so twelve captured cells change
    inputs_high = 0b1111111111111000   # rx_valid rx_first rx_data rst_n ring_din ring_load
    inputs_low = 0b0000000000100000    # rst_n stays high, clocks stay low
    run.step(OP_PINS, 1, payload=inputs_high.to_bytes(2, "big"))
    run.tap_ir(IR_SAMPLE)
    run.tap_dr(BSR_LENGTH, mode=2)
    run.step(OP_PINS, 1, payload=inputs_low.to_bytes(2, "big"))
    run.tap_dr(BSR_LENGTH, mode=6, changed=12)
    run.step(OP_PINS, 1, payload=(inputs_low | 1 << 6).to_bytes(2, "big"))
    run.tap_dr(BSR_LENGTH, mode=4, changed=1)

    # EXTEST drives every output pin from the register
    ones = (1 << BSR_LENGTH) - 1
    run.tap_dr(BSR_LENGTH, data_in=ones)
    run.tap_ir(IR_EXTEST)
    run.expect_pins(PINS_ALL)
    run.tap_dr(BSR_LENGTH, data_in=0)
    run.expect_pins(0)
    run.tap_dr(BSR_LENGTH, data_in=ones)
    run.expect_pins(PINS_ALL)
    run.step(OP_TAP_TLR)
    run.step(OP_PINS, 0)
    run.model.reset()
    run.tap_dr(32, expected=IDCODE, mask=0xFFFFFFFF)

    # Test mode with scan enable low leaves the functional pins working.
    # tx_data carries the chain outputs and is not compared. On the
    # stitched netlist tx_data changes to the chain outputs at the TAP's
    # update, between tx_clk edges, so the east pins are left unchecked
    # from before test mode is entered (the bench's check of steady east
    # pins failed here on the final netlist of run 35).
    functional = PIN_RX_READY | PIN_TX_VALID | PIN_TX_FIRST
    run.loose_window(True)
    run.tap_ir(IR_TEST_CTRL)
    run.tap_dr(2, data_in=0b01, expected=0b00, mask=0b11)
    run.wait_clk(50)
    run.expect_pins(PIN_RX_READY, functional)
    run.read_reg(cm.PRUNE_THRESHOLD)
    run.tap_dr(2, data_in=0b01, expected=0b01, mask=0b11)
    run.expect_pins(PIN_RX_READY, functional)

    # rst_n in test mode. The ring command waits four edges, because the
    # reset bypass of test mode has no stated timing. The east pins stay
    # unchecked until test mode is left, because the stitched netlist
    # drives tx_data from the chains there and the reset clears them
    # between tx_clk edges.
    run.reset(20)
    run.wait_clk(50)
    run.expect_pins(PIN_RX_READY, functional)
    run.ring(cm.OP_READ_REG, cm.LM_SCALE, delay=4)
    run.tap_dr(2, data_in=0b00, expected=0b01, mask=0b11)
    run.tap_dr(2, data_in=0b00, expected=0b00, mask=0b11)
    # tx_data returns to the transmitter at that update, between tx_clk
    # edges; the check resumes after two tx_clk periods.
    run.wait_clk(4)
    run.loose_window(False)

    # decoding is undisturbed after test
    run.load_tables(small.tables, TABLE_SMALL)
    run.frames(po.utterance(small, 17, "note", seed=41))
    run.settle()
    run.read_counters()

    # Scan enable raised in test mode for 32 rx_clk cycles with a pattern on
    # rx_data, as in a shift, then rst_n. The RTL has no chains, so the shift
    # only opens the clock gates, whose registers load their functional
    # inputs. The pins are not compared until rst_n has cleared the state.
    run.loose_window(True)
    run.tap_ir(IR_TEST_CTRL)
    run.tap_dr(2, data_in=0b01, expected=0b00, mask=0b11)
    for value in range(32):
        run.frame(bytes([(0x5A + 37 * value) & 0xFF]) + bytes(29), mode=FRAME_STRAY)
    run.rx_sync()
    run.reset(20)
    run.wait_clk(50)
    run.expect_pins(PIN_RX_READY, functional)
    run.tap_dr(2, data_in=0b00, expected=0b01, mask=0b11)
    run.wait_clk(4)
    run.loose_window(False)
    run.read_counters()
    run.flush_ring()
    run.end()
    return run


class InheritedContext(cm.Model):
    """The reference model with a start of utterance that keeps the given
    word as the context of words scored before the first release."""

    def __init__(self, tables, word, backoff):
        super().__init__(tables)
        self.inherited = (word, backoff)
        self.bigram_hits = 0

    def _context(self, state, channel, prefix):
        if not prefix.entries and state.last_word is None:
            return self.inherited
        return super()._context(state, channel, prefix)

    def term(self, context, backoff, word):
        if context == self.inherited[0] and self.tables.bigram_lookup(context, word)[0] is not None:
            self.bigram_hits += 1
        return super().term(context, backoff, word)


def restart_case(small, rng):
    """A frame k that ends with a release whose back-off must be read, and
    a second utterance whose records change when it inherits that word
    through a bigram of the tables."""
    for _ in range(400):
        text = po.random_text(small, rng, rng.randint(3, 5))
        seed = rng.randrange(1 << 20)
        model = ReleaseProbe(small.tables)
        frames = po.utterance(small, 25, text, seed=seed, style=HARD)
        for index, frame in enumerate(frames[:-1]):
            model.frame(frame)
            case = model.cases[-1]
            if case.get("plain_release") and case["word_left"]:
                break
        else:
            continue
        state = model.channels[25]
        for _ in range(400):
            second = po.random_text(small, rng, rng.randint(2, 4))
            second_seed = rng.randrange(1 << 20)
            after = po.utterance(small, 25, second, seed=second_seed, style=HARD)
            normal = cm.Model(small.tables)
            inherited = InheritedContext(small.tables, state.last_word, state.last_backoff)
            records = [normal.frame(frame) for frame in after]
            if records != [inherited.frame(frame) for frame in after] and inherited.bigram_hits:
                return (text, seed, index), (second, second_seed)
    raise RuntimeError("no utterance found for the restart case")


def run_release(small, rng):
    run = Run("release", watchdog_us=350, idle_ring_ns=50.0)
    run.note("release then the same channel at once, duplicate after a lost parent, "
             "bigram context after an emptying release, start of utterance behind a read release")
    run.load_tables(small.tables, TABLE_SMALL)

    def released_early(model, records, frames):
        return any(case["released"] and not case["forced"] for case in model.cases[:-1])

    def text_merge(model, records, frames):
        return any(case["merge"] for case in model.cases)

    def word_merge(model, records, frames):
        return any(case["merge_word"] for case in model.cases)

    def emptied(model, records, frames):
        return any(case["bigram_after_empty"] for case in model.cases)

    for channel, (name, predicate) in enumerate((("release", released_early),
                                                 ("merge", text_merge),
                                                 ("merge of a new word", word_merge),
                                                 ("empty", emptied))):
        text, seed, frames = search(small, rng, predicate, words=(3, 5))
        run.note(f"{name}: utterance '{text}' seed {seed} on channel {channel + 20}")
        run.frames(retag(frames, channel + 20))
    run.settle()
    run.read_counters()

    # A frame whose last release is not the best prefix's newest word, so
    # the word's back-off is read after the hand-over, with a start of
    # utterance of the same channel waiting behind it. The new utterance
    # must not take the released word as its context.
    (text, seed, index), (second, second_seed) = restart_case(small, rng)
    run.note(f"restart after a read release: frames 0 to {index} of '{text}' seed {seed}, "
             f"then '{second}' seed {second_seed}, on channel 25")
    run.frames(po.utterance(small, 25, text, seed=seed, style=HARD)[:index + 1])
    run.frames(po.utterance(small, 25, second, seed=second_seed, style=HARD))
    run.settle()
    run.read_counters()

    # A bigram back-off taken from a word that still waits for its push.
    # The root list is moved to the list of "so", which opens with its
    # word-end child, so a prefix just past a word end reaches a word end at
    # its first fetch, and the back-off of "so" is raised to 95 (bit 6 set).
    # A forced release that keeps an entry of the best prefix shifts every
    # record, a cycle a slot, before the pushes start, so the
    # end-of-utterance frame that is taken at the hand-over fetches slot 0
    # while its word is still pending. Slot 0 is fetched first, so it alone
    # is changed in the model. The frames wait under hold and then follow
    # each other at once.
    word = small.number["so"]
    tables = small.tables.copy()
    tables.unigram[word] = cm.unigram_entry(small.tables.unigram_cost(word), 95)
    tables.root_start = child_list(small.tables, "so")
    run.write_reg(cm.CONTROL, 1)
    run.ring(cm.OP_WRITE_UNIGRAM, word, tables.unigram[word])
    run.write_reg(cm.ROOT_START, tables.root_start)
    for channel in (26, 27):
        frames = pending_case(tables, rng, channel)
        run.note(f"pending back-off: blank costs {' '.join(str(frame[1]) for frame in frames)} "
                 f"on channel {channel}")
        run.frames(frames)
    run.write_reg(cm.CONTROL, 0)
    run.settle()
    run.read_counters()
    run.flush_ring()
    run.end()
    return run


def run_utterance(small, rng):
    run = Run("utterance", watchdog_us=550, idle_ring_ns=50.0)
    run.note("reset mid-utterance, no trailing space, one-frame utterance, sou restart")
    run.load_tables(small.tables, TABLE_SMALL)

    # CORE_RESET in mid-utterance, then a frame without sou is dropped
    frames = po.utterance(small, 11, "the stone", seed=51)
    run.frames(frames[:8])
    run.settle()
    run.ring(cm.OP_CORE_RESET)
    run.wait_clk(200)
    run.frames(frames[8:10])
    run.settle()
    run.read_counters()

    # rst_n in mid-utterance, then a frame without sou is dropped
    frames = po.utterance(small, 12, "ten nets", seed=52)
    run.frames(frames[:8])
    run.settle()
    run.reset(20)
    first_edge_command(run)
    run.loose_window(False)
    run.read_reg(cm.PRUNE_THRESHOLD)
    run.write_reg(cm.PRUNE_THRESHOLD, 0x1FFF)
    run.wait_clk(100)
    run.frames(frames[8:9])
    run.settle()
    run.read_counters()

    # an utterance that ends without a space, and one that ends on a space
    run.frames(po.utterance(small, 13, "his pants", seed=53))
    run.frames(po.utterance(small, 14, "so then", seed=54, trailing_space=True))

    # one frame with sou and eou, on a closed and on an open channel
    run.frame(bytes([15 | 0x60]) + po.utterance(small, 15, "at", seed=55)[1][1:])
    run.frames(po.utterance(small, 16, "sun", seed=56, eou=False)[:5])
    run.frame(bytes([16 | 0x60]) + po.utterance(small, 16, "at", seed=57)[2][1:])

    # sou on an open channel restarts the utterance
    run.frames(po.utterance(small, 17, "band", seed=58, eou=False)[:6])
    run.frames(po.utterance(small, 17, "tan", seed=59))
    run.settle()
    run.read_counters()

    # A tight threshold leaves part of the beam empty, and one below every
    # key empties it. The channel then stays open without words.
    for threshold, channel in ((40, 18), (6, 19)):
        run.write_reg(cm.PRUNE_THRESHOLD, threshold)
        run.frames(stream(small, rng, channel, 24, words=(2, 3), style=HARD))
        run.settle()
    run.write_reg(cm.PRUNE_THRESHOLD, 0x1FFF)

    # language-model weights at their extremes, with saturating costs
    for scale, penalty, channel in ((0, 0, 20), (31, 255, 21)):
        run.write_reg(cm.LM_SCALE, scale)
        run.write_reg(cm.WORD_PENALTY, penalty)
        run.frames(stream(small, rng, channel, 24, words=(2, 3), style=HARD))
        run.settle()
    run.write_reg(cm.LM_SCALE, 8)
    run.write_reg(cm.WORD_PENALTY, 0)

    # A register write while a frame is decoded. The write is loaded in the
    # middle of frame k, and frame k+1 is sent after it, so only frames from
    # k+1 on take the new threshold.
    text, seed, frames, index = register_case(small, rng)
    run.note(f"register write in frame {index} of '{text}' seed {seed} on channel 22")
    run.frames(frames[:index])
    run.settle()
    run.frame(frames[index])
    run.ring(cm.OP_WRITE_REG, cm.PRUNE_THRESHOLD, REGISTER_CASE_THRESHOLD,
             delay=REGISTER_WRITE_DELAY)
    run.frames(frames[index + 1:])
    run.settle()
    run.write_reg(cm.PRUNE_THRESHOLD, 0x1FFF)
    run.read_counters()

    empty_beam_case(run)
    eou_word_case(run)
    run.flush_ring()
    run.end()
    return run


# ---------------------------------------------------------------------------
# Empty beam and end-of-utterance word cases
# ---------------------------------------------------------------------------

EMPTY_CASE_THRESHOLD = 51


def empty_beam_case(run):
    """Channel 13 decodes four frames and then ranks nothing, so its beam
    stays empty. Channel 19 opens with one live prefix, and the two channels
    then follow each other back to back. Every frame of channel 13 is then
    finished as it is taken, while the frame of channel 19 before it may
    still wait for its own finish."""
    thirteen = [cost_frame(13, "aio", sou=True), cost_frame(13, "tsn"), cost_frame(13, "aio"),
                cost_frame(13, "tsn"), cost_frame(13, blank=255, letters=255, space=255)]
    frames = thirteen + [cost_frame(19, sou=True), cost_frame(13), cost_frame(19), cost_frame(13)]

    # CORE_RESET clears FRAMES, so that it counts the frames of this case
    run.note(f"empty beam: channel 13 ranks nothing in its fifth frame at a threshold of "
             f"{EMPTY_CASE_THRESHOLD}, then channels 19 and 13 in turn")
    run.ring(cm.OP_CORE_RESET)
    run.wait_clk(200)
    run.write_reg(cm.PRUNE_THRESHOLD, EMPTY_CASE_THRESHOLD)
    first = len(run.records)
    run.frames(frames)
    if any(word != cm.EMPTY_RECORD for word in run.model.channels[13].beam):
        raise RuntimeError("the empty-beam case left channel 13 with a live prefix")
    live = [word for word in run.model.channels[19].beam if word != cm.EMPTY_RECORD]
    if len(live) != 1:
        raise RuntimeError("the empty-beam case gives channel 19 more than one live prefix")
    if len(run.records) - first != len(frames) or run.model.counters[cm.FRAMES] != len(frames):
        raise RuntimeError("the empty-beam case does not give a record for every frame")
    run.settle()
    run.read_counters()
    run.write_reg(cm.PRUNE_THRESHOLD, 0x1FFF)


# Words 5 and 6 are the single symbols 1 and 2, and word 7 spells 1 2 at a
# unigram cost of 40. The root list is at slot 0, and the back-offs and
# bigram ways are zero.
EOU_WORDS = {5: 0, 6: 0, 7: 40}
TABLE_EOU = 2


def eou_tables():
    tables = cm.Tables()
    tables.trie[0] = cm.trie_letter(1, False, 0, 8)
    tables.trie[1] = cm.trie_letter(2, True, 0, 12)
    tables.trie[8] = cm.trie_word_end(5, False)
    tables.trie[9] = cm.trie_letter(2, True, 20, 16)
    tables.trie[12] = cm.trie_word_end(6, True)
    tables.trie[16] = cm.trie_word_end(7, True)
    for word, cost in EOU_WORDS.items():
        tables.unigram[word] = cm.unigram_entry(cost, 0)
    return tables


def eou_frames(channel):
    """Symbols 1, 2, 2 and then blank with eou, each at cost 0 and every
    other symbol at 200."""
    frames = []
    for index, symbol in enumerate((1, 2, 2, cm.BLANK)):
        costs = [200] * cm.SYMBOLS
        costs[symbol] = 0
        frames.append(bytes([po.header(channel, sou=index == 0, eou=index == 3)] + costs))
    return frames


def eou_word_case(run):
    """The path 1 2 blank completes word 7 in the end-of-utterance frame, for
    its unigram cost of 40 alone, because p(28) is waived there. Any other
    reading costs at least 200."""
    run.note("word at the end of utterance: eou tables, symbols 1 2 2 and blank on channel 0")
    run.load_tables(eou_tables(), TABLE_EOU)
    run.frames(eou_frames(0))
    if run.records[-1] != cm.record_bytes(0, 1, [(7, 0)]):
        raise RuntimeError("the end-of-utterance record of the eou tables is not word 7")
    run.settle()
    run.read_counters()


def first_edge_command(run):
    """A command shifted from the first ring_clk edge after rst_n rises.
    The ring side leaves reset through a synchronizer, so its first one to
    three edges are lost with the top bits of the command. CORE_RESET (9)
    then arrives as WRITE_REG (1)."""
    shifted = ring_command(cm.OP_CORE_RESET, cm.PRUNE_THRESHOLD, 0x1FFE)
    run.ring_shifted(shifted, cm.OP_WRITE_REG, cm.PRUNE_THRESHOLD, 0x1FFE)


# The write of the register case is loaded about 900 ns after the header of
# frame k, well inside the frame's decoding.
REGISTER_CASE_THRESHOLD = 60
REGISTER_WRITE_DELAY = 60


def register_case(small, rng):
    """An utterance and a frame k whose record changes when the threshold
    changes with k, and whose later records change when it changes after
    k+1."""
    def records(frames, switch):
        model = cm.Model(small.tables)
        result = []
        for index, frame in enumerate(frames):
            if index == switch:
                model.write_reg(cm.PRUNE_THRESHOLD, REGISTER_CASE_THRESHOLD)
            result.append(model.frame(frame))
        return result

    for _ in range(400):
        text = po.random_text(small, rng, rng.randint(2, 3))
        seed = rng.randrange(1 << 20)
        frames = po.utterance(small, 22, text, seed=seed, style=HARD)
        for index in range(2, len(frames) - 3):
            early, exact, late = (records(frames, index + step) for step in range(3))
            if early[index] != exact[index] and exact[index + 1:] != late[index + 1:]:
                return text, seed, frames, index
    raise RuntimeError("no utterance found for the register case")


FILL_GAP = 110


def run_history(small, rng):
    run = Run("history", watchdog_us=1100, idle_ring_ns=50.0)
    run.note("forced releases, long-lived entries, forced release without a best entry")
    run.load_tables(small.tables, TABLE_SMALL)

    def forced(model, records, frames):
        return sum(case["forced"] for case in model.cases) >= 2

    def long_lived(model, records, frames):
        return max(case["oldest_live"] for case in model.cases) >= cm.ENTRIES

    def forced_no_entry(model, records, frames):
        return any(case["forced_no_entry"] for case in model.cases)

    cases = (("forced", forced, (4, 6)), ("long-lived entry", long_lived, (8, 12)),
             ("forced without a best entry", forced_no_entry, (4, 6)))
    for channel, (name, predicate, words) in enumerate(cases):
        try:
            text, seed, frames = search(small, rng, predicate, words=words, tries=1500)
        except RuntimeError:
            run.note(f"{name}: no utterance found")
            run.unchecked(f"no case: {name}")
            continue
        run.note(f"{name}: utterance '{text}' seed {seed} on channel {channel + 24}")
        run.frames(retag(frames, channel + 24))

    # Records that depend on the back-off of a context word held in the beam.
    # The utterances are interleaved, so that every working-beam bank holds
    # them in turn.
    utterances = []
    for channel, slot in zip(range(27, 31), (4, 4, 4, 2)):
        text, seed, frames = search(small, rng, lambda model, records, frames:
                                    backoff_matters(small, frames, slot), words=(3, 6))
        run.note(f"back-off of slot {slot}: utterance '{text}' seed {seed} on channel {channel}")
        utterances.append(retag(frames, channel))
    interleave(run, utterances)
    run.settle()

    # End-of-utterance records that depend on bit 5 of the back-off held for
    # beam slot 4. Two channels in turn keep their beams in the working beam
    # and cycle through its three banks. The first utterance of each pair is
    # the shorter, and their lengths differ modulo 3, so the last frame of one
    # of them falls on each bank.
    for pair in range(3):
        first = search(small, rng, lambda model, records, frames: len(frames) % 3 == pair
                       and last_backoff_matters(small, frames, 4), words=(2, 4))
        second = search(small, rng, lambda model, records, frames:
                        len(first[2]) < len(frames) <= len(first[2]) + 3
                        and last_backoff_matters(small, frames, 4), words=(2, 4))
        utterances = []
        for channel, (text, seed, frames) in zip((2 * pair, 2 * pair + 1), (first, second)):
            run.note(f"back-off of slot 4 at the end: utterance '{text}' seed {seed} "
                     f"on channel {channel}")
            utterances.append(retag(frames, channel))
        interleave(run, utterances)
        run.settle()

    # Records that depend on the back-off that a history fill writes for
    # beam slot 6 when the slot holds two entries and a later fill names
    # another entry. Three channels in turn load their beams from the beam
    # store at almost every frame. Each frame waits 110 rx_clk cycles before
    # its header, so it often arrives while the previous frame still holds
    # its old bank and its write-back bank, and is then loaded into bank 2,
    # which frames sent back to back never reach.
    utterances = []
    for channel in (6, 7, 8):
        text, seed, frames = search(small, rng, lambda model, records, frames:
                                    fill_matters(small, frames, 6), words=(3, 5))
        run.note(f"fill of slot 6: utterance '{text}' seed {seed} on channel {channel}")
        utterances.append(retag(frames, channel))
    for index in range(max(len(frames) for frames in utterances)):
        for frames in utterances:
            if index < len(frames):
                run.frame(frames[index], gap=FILL_GAP)
    run.settle()
    run.read_counters()
    run.flush_ring()
    run.end()
    return run


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

RUNS = {
    "workload": ("full", run_workload),
    "power": ("full", run_power),
    "same_channel": ("small", run_same_channel),
    "latency": ("small", run_latency),
    "bist": ("small", run_bist),
    "bist_power": ("small", run_bist_power),
    "resets": ("small", run_resets),
    "rx_errors": ("small", run_rx_errors),
    "ring": ("tiny", run_ring),
    "tap": ("small", run_tap),
    "release": ("small", run_release),
    "utterance": ("small", run_utterance),
    "history": ("small", run_history),
    "stress": ("small", run_stress),
}


# Runs whose table loads write only the rows that their decoding reads
# before the next load, because a whole load of the small lexicon takes
# 126 us of each run. The same steps and records with whole loads show that
# no other row matters.
PARTIAL_LOADS = ("bist", "resets", "rx_errors", "tap", "release", "utterance", "history",
                 "stress", "workload")

# Loads that stay whole in those runs, by run name and load number. The
# workload's first load already holds only the rows that it reads. The
# release run's restart case fails on a design that reads a bigram row
# that the model does not read, so its load stays whole.
WHOLE_LOADS = {"workload": (0,), "release": (0,)}


def build(name, lexicon, builder):
    run = builder(lexicon, random.Random(f"{SEED}-{name}"))
    if name not in PARTIAL_LOADS:
        return run
    loads = run.rows_read()
    for index in WHOLE_LOADS.get(name, ()):
        loads[index] = None
    Run.partial_loads[name] = loads
    partial = builder(lexicon, random.Random(f"{SEED}-{name}"))
    if partial.steps_without_loads() != run.steps_without_loads() or partial.records != run.records:
        raise RuntimeError(f"run {name} depends on table rows that it does not load")
    return partial


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench scenarios")
    parser.add_argument("--out", default=HERE)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args(argv)

    lexicons = {
        "full": lx.Lexicon(),
        "small": WordList(SMALL_WORDS, pairs=120),
        "tiny": WordList(TINY_WORDS, pairs=12),
    }
    frames = workload_frames(lexicons["full"], random.Random(f"{SEED}-workload"))
    tables = workload_tables(lexicons["full"], frames, WORKLOAD_REGISTERS)
    count = write_table_file(os.path.join(args.out, "tables_workload.hex"), tables,
                             COMMAND, "full 1,024-word lexicon, rows read by the workload")
    print(f"tables_workload {count} rows")
    count = write_table_file(os.path.join(args.out, "tables_small.hex"), lexicons["small"].tables,
                             COMMAND, f"{len(lexicons['small'].words)}-word lexicon")
    print(f"tables_small    {count} rows")
    count = write_table_file(os.path.join(args.out, "tables_eou.hex"), eou_tables(),
                             COMMAND, "three-word lexicon of the end-of-utterance cases")
    print(f"tables_eou      {count} rows")

    for name, (which, builder) in RUNS.items():
        if args.only and name not in args.only:
            continue
        run = build(name, lexicons[which], builder)
        run.write(args.out, COMMAND)
        print(f"{name:14s} {len(run.steps):5d} steps {run.frames_queued:4d} frames "
              f"{len(run.records):4d} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
