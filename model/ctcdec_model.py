#!/usr/bin/env python3
# ===========================================================================
# ctcdec_model.py : bit-accurate reference model of the decoder
# ===========================================================================

import argparse
import os
import sys

INF = 4095
KEY_LIMIT = 8191
BLANK = 0
SPACE = 28
SYMBOLS = 29
FRAME_BYTES = 30
BEAM_SIZE = 16
CHANNELS = 32
ENTRIES = 32
MAX_CHILDREN = 27
TRIE_SLOTS = 4096
LM_ROWS = 1024
MAX_WORDS = 3

# floor(8 ln(1 + exp(-d/8)) + 0.5) for d = 0 to 21
CORRECTION = (6, 5, 5, 4, 4, 3, 3, 3, 3, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1)

# register addresses
CONTROL = 0x00
STATUS = 0x01
LM_SCALE = 0x02
WORD_PENALTY = 0x03
PRUNE_THRESHOLD = 0x04
ROOT_START = 0x05
FRAMES = 0x10
RX_DROPS = 0x11
CLOSED_DROPS = 0x12
RESET_DROPS = 0x13
FORCED = 0x14
ABORTED = 0x15

REGISTER_RESET = {
    CONTROL: 0x0,
    LM_SCALE: 0x08,
    WORD_PENALTY: 0x00,
    PRUNE_THRESHOLD: 0x1FFF,
    ROOT_START: 0x000,
}
REGISTER_MASK = {
    CONTROL: 0x1,
    LM_SCALE: 0x1F,
    WORD_PENALTY: 0xFF,
    PRUNE_THRESHOLD: 0x1FFF,
    ROOT_START: 0xFFF,
}
COUNTERS = (FRAMES, RX_DROPS, CLOSED_DROPS, RESET_DROPS, FORCED, ABORTED)
COUNTER_MAX = 0xFFFF

# ring op codes and reply status
OP_NOP = 0
OP_WRITE_REG = 1
OP_READ_REG = 2
OP_WRITE_TRIE = 3
OP_READ_TRIE = 4
OP_WRITE_BIGRAM = 5
OP_READ_BIGRAM = 6
OP_WRITE_UNIGRAM = 7
OP_READ_UNIGRAM = 8
OP_CORE_RESET = 9
OP_CLEAR_TABLES = 10

STATUS_NONE = 0
STATUS_DONE = 1
STATUS_REJECTED = 2
STATUS_UNKNOWN = 3


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def add(a, b):
    return min(a + b, INF)


def lse(a, b):
    if a == INF:
        return b
    if b == INF:
        return a
    difference = abs(a - b)
    correction = CORRECTION[difference] if difference < len(CORRECTION) else 0
    return max(0, min(a, b) - correction)


def prefix_key(pb, pnb, look):
    total = lse(pb, pnb)
    if total == INF:
        return KEY_LIMIT
    return min(total + look, KEY_LIMIT)


def bigram_row(context, word):
    swapped = ((word & 0x1F) << 5) | ((word >> 5) & 0x1F)
    return (context ^ swapped) & 0x3FF


# ---------------------------------------------------------------------------
# Table words
# ---------------------------------------------------------------------------

def trie_letter(symbol, last, look, start):
    return (symbol & 0x1F) | (int(last) << 5) | ((look & 0x3F) << 6) | ((start & 0xFFF) << 12)


def trie_word_end(word, last):
    return SPACE | (int(last) << 5) | ((word & 0x3FF) << 12)


def bigram_entry(context, word, cost):
    return (1 << 31) | ((context & 0x3FF) << 21) | ((word & 0x3FF) << 11) | (cost & 0xFF)


def unigram_entry(cost, backoff):
    return (cost & 0xFF) | ((backoff & 0xFF) << 8)


def read_hex(path, width_bits):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            for token in text.split():
                if token.startswith("@"):
                    raise ValueError(f"{path}: address records are not supported")
                values.append(int(token, 16) & ((1 << width_bits) - 1))
    return values


class Tables:
    """Contents of the trie banks, bigram ways and unigram table."""

    def __init__(self, trie=None, bigram0=None, bigram1=None, unigram=None, root_start=0):
        self.trie = list(trie) if trie is not None else [0] * TRIE_SLOTS
        self.bigram = [
            list(bigram0) if bigram0 is not None else [0] * LM_ROWS,
            list(bigram1) if bigram1 is not None else [0] * LM_ROWS,
        ]
        self.unigram = list(unigram) if unigram is not None else [0] * LM_ROWS
        self.root_start = root_start
        if len(self.trie) != TRIE_SLOTS:
            raise ValueError("trie image must hold 4096 slots")
        for way in self.bigram:
            if len(way) != LM_ROWS:
                raise ValueError("bigram way must hold 1024 rows")
        if len(self.unigram) != LM_ROWS:
            raise ValueError("unigram table must hold 1024 rows")

    @classmethod
    def load(cls, folder):
        root_start = read_hex(os.path.join(folder, "root_start.hex"), 12)[0]
        return cls(
            trie=read_hex(os.path.join(folder, "trie.hex"), 32),
            bigram0=read_hex(os.path.join(folder, "bigram0.hex"), 32),
            bigram1=read_hex(os.path.join(folder, "bigram1.hex"), 32),
            unigram=read_hex(os.path.join(folder, "unigram.hex"), 16),
            root_start=root_start,
        )

    def copy(self):
        return Tables(self.trie, self.bigram[0], self.bigram[1], self.unigram, self.root_start)

    def clear(self):
        self.trie = [0] * TRIE_SLOTS
        self.bigram = [[0] * LM_ROWS, [0] * LM_ROWS]
        self.unigram = [0] * LM_ROWS

    def unigram_cost(self, word):
        return self.unigram[word] & 0xFF

    def unigram_backoff(self, word):
        return (self.unigram[word] >> 8) & 0xFF

    def bigram_lookup(self, context, word):
        """Returns (cost, way) on a hit, (None, None) on a miss."""
        row = bigram_row(context, word)
        for way in (0, 1):
            entry = self.bigram[way][row]
            valid = (entry >> 31) & 1
            entry_context = (entry >> 21) & 0x3FF
            entry_word = (entry >> 11) & 0x3FF
            if valid and entry_context == context and entry_word == word:
                return entry & 0xFF, way
        return None, None

    def nonzero_writes(self):
        """Ring commands (op, addr, data) for every non-zero row, after CLEAR_TABLES."""
        commands = []
        for slot, value in enumerate(self.trie):
            if value:
                commands.append((OP_WRITE_TRIE, slot, value))
        for way in (0, 1):
            for row, value in enumerate(self.bigram[way]):
                if value:
                    commands.append((OP_WRITE_BIGRAM, (way << 10) | row, value))
        for row, value in enumerate(self.unigram):
            if value:
                commands.append((OP_WRITE_UNIGRAM, row, value))
        return commands


# ---------------------------------------------------------------------------
# Beam record and history entry
# ---------------------------------------------------------------------------

class Prefix:
    """One beam record (64 bits) or one candidate with its pending word."""

    __slots__ = ("pb", "pnb", "start", "look", "sym", "parent", "stay", "entries",
                 "new_word", "kind", "source", "key")

    def __init__(self, pb=INF, pnb=INF, start=0, look=0, sym=0, parent=0, stay=0,
                 entries=(), new_word=None, kind="", source=0):
        self.pb = pb
        self.pnb = pnb
        self.start = start
        self.look = look
        self.sym = sym
        self.parent = parent
        self.stay = stay
        self.entries = list(entries)
        self.new_word = new_word
        self.kind = kind
        self.source = source
        self.key = prefix_key(pb, pnb, look)

    @property
    def total(self):
        return lse(self.pb, self.pnb)

    def to_word(self):
        count = len(self.entries)
        entry0 = self.entries[0] if count > 0 else 0
        entry1 = self.entries[1] if count > 1 else 0
        return (self.pb
                | (self.pnb << 12)
                | (self.start << 24)
                | (self.look << 36)
                | (self.sym << 42)
                | (self.parent << 47)
                | (self.stay << 51)
                | (count << 52)
                | (entry0 << 54)
                | (entry1 << 59))

    @classmethod
    def from_word(cls, word):
        """Returns None for an empty slot (count 3)."""
        count = (word >> 52) & 0x3
        if count == 3:
            return None
        entries = [(word >> 54) & 0x1F, (word >> 59) & 0x1F][:count]
        return cls(pb=word & 0xFFF,
                   pnb=(word >> 12) & 0xFFF,
                   start=(word >> 24) & 0xFFF,
                   look=(word >> 36) & 0x3F,
                   sym=(word >> 42) & 0x1F,
                   parent=(word >> 47) & 0xF,
                   stay=(word >> 51) & 0x1,
                   entries=entries)


# An empty slot is a record with count 3. Only the count is defined, the
# model writes the other bits as zero.
EMPTY_RECORD = 3 << 52


def history_word(word, backoff):
    return (word & 0x3FF) | ((backoff & 0xFF) << 10)


# ---------------------------------------------------------------------------
# Channel state
# ---------------------------------------------------------------------------

class Channel:
    def __init__(self):
        self.open = False
        self.beam = [EMPTY_RECORD] * BEAM_SIZE
        self.last_word = None
        self.last_backoff = 0


def root_prefix(root_start):
    return Prefix(pb=0, pnb=INF, start=root_start, look=0, sym=0, parent=0, stay=1)


def record_bytes(channel, eou, words):
    """words: list of (word, forced) in output order."""
    if len(words) > MAX_WORDS:
        raise AssertionError("a record carries at most three words")
    out = [(channel & 0x1F) | (int(eou) << 5) | (len(words) << 6)]
    for word, forced in words:
        out.append((int(forced) << 7) | ((word >> 8) & 0x3))
        out.append(word & 0xFF)
    return bytes(out)


def parse_record(data):
    """Splits record bytes into (channel, eou, [(word, forced), ...])."""
    channel = data[0] & 0x1F
    eou = (data[0] >> 5) & 1
    count = data[0] >> 6
    words = []
    for n in range(count):
        high = data[1 + 2 * n]
        low = data[2 + 2 * n]
        words.append((((high & 0x3) << 8) | low, (high >> 7) & 1))
    return channel, eou, words


# ---------------------------------------------------------------------------
# Receiver (interface sections 2.3 and 2.4)
# ---------------------------------------------------------------------------

class Receiver:
    """West input byte rules, one call per rx_clk cycle.

    The caller gives rx_ready as seen at each header, because it depends on
    the decoder's timing. Events returned: ("frame", bytes) for a complete
    frame, ("aborted", header) for a frame cut short after its first slot
    word was written, which the decoder discards and counts in ABORTED.
    """

    PUBLISH_BYTES = 4

    def __init__(self):
        self.drops = 0
        self.reset()

    def reset(self):
        self.frame = None
        self.discarding = False

    def bist_abort(self):
        """BIST cuts a frame short: counted once, the rest of it is discarded.
        Returns True when the frame had kept its slot."""
        kept = False
        if self.frame is not None and not self.discarding:
            self.drops += 1
            self.discarding = True
            kept = len(self.frame) >= self.PUBLISH_BYTES
        return kept

    def _cut(self, events):
        if self.frame is not None and not self.discarding:
            self.drops += 1
            if len(self.frame) >= self.PUBLISH_BYTES:
                events.append(("aborted", self.frame[0]))
        self.frame = None
        self.discarding = False

    def cycle(self, valid, first, data, ready=True):
        events = []
        if not valid:
            if self.frame is not None:
                self._cut(events)
            return events

        if first:
            if self.frame is not None:
                self._cut(events)
            self.frame = [data & 0xFF]
            self.discarding = not ready
            if not ready:
                self.drops += 1
            return events

        if self.frame is None:
            self.drops += 1
            return events
        self.frame.append(data & 0xFF)
        if len(self.frame) == FRAME_BYTES:
            if not self.discarding:
                events.append(("frame", bytes(self.frame)))
            self.frame = None
            self.discarding = False
        return events


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

class Model:
    """The chip at its ports, at frame granularity.

    With load_root set, ROOT_START is taken from the tables, as a testbench
    does after loading them.
    """

    def __init__(self, tables=None, load_root=True, trace=False):
        self.tables = tables.copy() if tables is not None else Tables()
        self.tables_lost = False
        self.trace_enabled = trace
        self.trace_log = []
        self.records = []
        self.reset()
        if load_root and tables is not None:
            self.registers[ROOT_START] = tables.root_start

    # resets and BIST

    def reset(self):
        """rst_n: everything but the TAP and the memory contents."""
        self.registers = dict(REGISTER_RESET)
        self.counters = {address: 0 for address in COUNTERS}
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.history = [0] * (CHANNELS * ENTRIES)
        self.queue = []
        self.receiver = Receiver()
        self.reply = (STATUS_NONE << 44)
        self.bist_state = {"active": 0, "done": 0, "fail": 0}

    def _close_all(self):
        for channel in self.channels:
            channel.open = False
            channel.last_word = None
            channel.last_backoff = 0

    def _discard_queue(self):
        for _ in self.queue:
            self._count(RESET_DROPS)
        self.queue = []

    def core_reset(self):
        """CORE_RESET: channels closed, buffered frames dropped, counters cleared."""
        for address in (FRAMES, CLOSED_DROPS, FORCED, ABORTED):
            self.counters[address] = 0
        self._close_all()
        self._discard_queue()

    def bist(self, fail=False):
        """BIST mode set and cleared: channels closed, frames dropped, tables
        lost. Decoding raises an error until clear_tables or CLEAR_TABLES."""
        self._close_all()
        self._discard_queue()
        if self.receiver.bist_abort():
            self._count(RESET_DROPS)
        self.tables_lost = True
        self.bist_state = {"active": 0, "done": 1, "fail": int(fail)}

    # registers and tables

    def _count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    def write_reg(self, address, value):
        address &= 0xFF
        if address in REGISTER_MASK:
            self.registers[address] = value & REGISTER_MASK[address]

    def read_reg(self, address):
        address &= 0xFF
        if address in self.registers:
            return self.registers[address]
        if address == STATUS:
            idle = int(bool(self.registers[CONTROL] & 1))
            return (idle
                    | (self.bist_state["active"] << 1)
                    | (self.bist_state["done"] << 2)
                    | (self.bist_state["fail"] << 3))
        if address == RX_DROPS:
            return min(self.receiver.drops, COUNTER_MAX)
        if address in self.counters:
            return self.counters[address]
        return 0

    def clear_tables(self):
        self.tables.clear()
        self.tables_lost = False

    def ring(self, command):
        """One ring_load edge: executes a 48-bit command, returns the register
        content it leaves, which is the reply to the previous command."""
        op = (command >> 44) & 0xF
        address = (command >> 32) & 0xFFF
        data = command & 0xFFFFFFFF
        hold = self.registers[CONTROL] & 1
        status = STATUS_DONE
        read = 0

        if op in (OP_WRITE_TRIE, OP_READ_TRIE, OP_WRITE_BIGRAM, OP_READ_BIGRAM,
                  OP_WRITE_UNIGRAM, OP_READ_UNIGRAM, OP_CLEAR_TABLES) and not hold:
            status = STATUS_REJECTED
        elif op == OP_NOP:
            pass
        elif op == OP_WRITE_REG:
            self.write_reg(address, data)
        elif op == OP_READ_REG:
            read = self.read_reg(address)
        elif op == OP_WRITE_TRIE:
            self.tables.trie[address] = data
        elif op == OP_READ_TRIE:
            read = self.tables.trie[address]
        elif op == OP_WRITE_BIGRAM:
            self.tables.bigram[(address >> 10) & 1][address & 0x3FF] = data
        elif op == OP_READ_BIGRAM:
            read = self.tables.bigram[(address >> 10) & 1][address & 0x3FF]
        elif op == OP_WRITE_UNIGRAM:
            self.tables.unigram[address & 0x3FF] = data & 0xFFFF
        elif op == OP_READ_UNIGRAM:
            read = self.tables.unigram[address & 0x3FF]
        elif op == OP_CORE_RESET:
            self.core_reset()
        elif op == OP_CLEAR_TABLES:
            self.clear_tables()
        else:
            status = STATUS_UNKNOWN

        previous = self.reply
        self.reply = (status << 44) | (address << 32) | read
        return previous

    # frame input

    def rx_cycle(self, valid, first, data, ready=True):
        """One rx_clk cycle at the west pins. Returns the records produced."""
        produced = []
        for kind, payload in self.receiver.cycle(valid, first, data, ready):
            if kind == "aborted":
                self._count(ABORTED)
            else:
                record = self.frame(payload)
                if record is not None:
                    produced.append(record)
        return produced

    def rx_stream(self, cycles):
        """cycles: iterable of (valid, first, data) or (valid, first, data, ready)."""
        produced = []
        for cycle in cycles:
            produced.extend(self.rx_cycle(*cycle))
        return produced

    def accept(self, frame):
        """Buffers a frame without decoding it (see drain and core_reset)."""
        self.queue.append(bytes(frame))

    def drain(self):
        """Decodes buffered frames in order unless CONTROL.hold is set."""
        produced = []
        while self.queue and not (self.registers[CONTROL] & 1):
            record = self._decode(self.queue.pop(0))
            if record is not None:
                produced.append(record)
        return produced

    def frame(self, frame):
        """Decodes one 30-byte frame now. Returns the record bytes, or None
        when the frame is dropped for a closed channel."""
        return self._decode(bytes(frame))

    # decoding

    def _context(self, state, channel, prefix):
        if prefix.entries:
            entry = self.history[ENTRIES * channel + prefix.entries[-1]]
            return entry & 0x3FF, (entry >> 10) & 0xFF
        if state.last_word is not None:
            return state.last_word, state.last_backoff
        return None, 0

    def term(self, context, backoff, word):
        """Language-model term of word after context (None for no context)."""
        if context is None:
            cost = self.tables.unigram_cost(word)
        else:
            cost, _ = self.tables.bigram_lookup(context, word)
            if cost is None:
                cost = self.tables.unigram_cost(word) + backoff
        return ((cost * self.registers[LM_SCALE]) >> 3) + self.registers[WORD_PENALTY]

    def _words_of(self, channel, prefix):
        words = [self.history[ENTRIES * channel + entry] & 0x3FF for entry in prefix.entries]
        if prefix.new_word is not None:
            words.append(prefix.new_word)
        return words

    def _decode(self, frame):
        if len(frame) != FRAME_BYTES:
            raise ValueError("a frame is 30 bytes")
        if self.tables_lost:
            raise RuntimeError("tables were destroyed by BIST and not cleared and reloaded")
        header = frame[0]
        post = frame[1:]
        channel = header & 0x1F
        sou = (header >> 5) & 1
        eou = (header >> 6) & 1
        state = self.channels[channel]
        root_start = self.registers[ROOT_START]

        if not state.open and not sou:
            self._count(CLOSED_DROPS)
            return None
        if sou:
            state.open = True
            state.beam = [root_prefix(root_start).to_word()] + [EMPTY_RECORD] * (BEAM_SIZE - 1)
            state.last_word = None
            state.last_backoff = 0

        old = [Prefix.from_word(word) for word in state.beam]
        trace = {"channel": channel, "sou": sou, "eou": eou,
                 "old_beam": list(state.beam)} if self.trace_enabled else None

        # merge table
        stay_slot = {}
        for slot, prefix in enumerate(old):
            if prefix is not None and prefix.stay:
                stay_slot[prefix.parent] = slot
        merge_parent = [None] * BEAM_SIZE
        suppressed = set()
        for slot, prefix in enumerate(old):
            if prefix is None or prefix.stay:
                continue
            parent = stay_slot.get(prefix.parent)
            if parent is not None:
                merge_parent[slot] = parent
                suppressed.add((parent, prefix.sym))

        candidates = self._candidates(state, channel, old, merge_parent, suppressed,
                                      post, eou, root_start)

        # ranking
        threshold = self.registers[PRUNE_THRESHOLD]
        ranked = []
        for candidate in candidates:
            if candidate.key >= KEY_LIMIT or candidate.key > threshold:
                continue
            if eou and candidate.start != root_start:
                continue
            position = sum(1 for entry in ranked if entry.key <= candidate.key)
            if position >= BEAM_SIZE:
                continue
            ranked.insert(position, candidate)
            if len(ranked) > BEAM_SIZE:
                ranked.pop()

        if trace is not None:
            trace["candidates"] = [self._describe(candidate) for candidate in candidates]
            trace["ranked"] = [self._describe(candidate) for candidate in ranked]
            trace["steps"] = []

        self._count(FRAMES)
        if eou:
            words = []
            if ranked:
                words = [(word, 0) for word in self._words_of(channel, ranked[0])]
            state.open = False
            record = record_bytes(channel, 1, words)
        else:
            released = self._write_back(state, channel, ranked, trace)
            record = record_bytes(channel, 0, released)

        if trace is not None:
            trace["record"] = record.hex()
            self.trace_log.append(trace)
        self.records.append(record)
        return record

    def _candidates(self, state, channel, old, merge_parent, suppressed, post, eou, root_start):
        blank = post[BLANK]
        candidates = []
        for slot, prefix in enumerate(old):
            if prefix is None:
                continue
            total = prefix.total

            # stay candidate
            pb = add(total, blank)
            pnb = add(prefix.pnb, post[prefix.sym]) if prefix.sym != 0 else INF
            merge = merge_parent[slot]
            if merge is not None:
                parent = old[merge]
                base = parent.pb if prefix.sym == parent.sym else parent.total
                # p(28) is waived at end of utterance, as for a word-end child
                waived = eou and prefix.sym == SPACE
                contribution = base if waived else add(base, post[prefix.sym])
                if prefix.sym == SPACE:
                    context, backoff = self._context(state, channel, parent)
                    newest = self.history[ENTRIES * channel + prefix.entries[-1]] & 0x3FF
                    contribution = add(contribution, self.term(context, backoff, newest))
                pnb = lse(pnb, contribution)
            candidates.append(Prefix(pb=pb, pnb=pnb, start=prefix.start, look=prefix.look,
                                     sym=prefix.sym, parent=slot, stay=1,
                                     entries=prefix.entries, kind="stay", source=slot))

            # children
            for index in range(MAX_CHILDREN):
                address = (prefix.start + index) % TRIE_SLOTS
                node = self.tables.trie[address]
                symbol = node & 0x1F
                last = (node >> 5) & 1
                if (slot, symbol) not in suppressed:
                    if symbol == SPACE:
                        word = (node >> 12) & 0x3FF
                        context, backoff = self._context(state, channel, prefix)
                        cost = total if eou else add(total, post[SPACE])
                        pnb = add(cost, self.term(context, backoff, word))
                        candidates.append(Prefix(pb=INF, pnb=pnb, start=root_start, look=0,
                                                 sym=SPACE, parent=slot, stay=0,
                                                 entries=prefix.entries, new_word=word,
                                                 kind="word", source=slot))
                    else:
                        base = prefix.pb if symbol == prefix.sym else total
                        pnb = add(base, post[symbol]) if symbol < SYMBOLS else INF
                        candidates.append(Prefix(pb=INF, pnb=pnb, start=(node >> 12) & 0xFFF,
                                                 look=(node >> 6) & 0x3F, sym=symbol,
                                                 parent=slot, stay=0, entries=prefix.entries,
                                                 kind="letter", source=slot))
                if last:
                    break
        return candidates

    def _write_back(self, state, channel, ranked, trace):
        survivors = list(ranked)
        released = []

        # text merge
        kept = []
        for candidate in survivors:
            text = (candidate.start, candidate.sym, self._words_of(channel, candidate))
            for earlier in kept:
                if (earlier.start, earlier.sym, self._words_of(channel, earlier)) == text:
                    earlier.pb = lse(earlier.pb, candidate.pb)
                    earlier.pnb = lse(earlier.pnb, candidate.pnb)
                    break
            else:
                kept.append(candidate)
        survivors = kept
        self._step(trace, "merge", channel, survivors)

        # forced release
        overfull = [c for c in survivors if len(c.entries) == 2 and c.new_word is not None]
        if overfull:
            self._count(FORCED)
            best = survivors[0]
            if best.entries:
                entry = self.history[ENTRIES * channel + best.entries[0]]
                word = entry & 0x3FF
                kept = []
                for candidate in survivors:
                    if candidate.entries and \
                            self.history[ENTRIES * channel + candidate.entries[0]] & 0x3FF == word:
                        candidate.entries = candidate.entries[1:]
                        kept.append(candidate)
                self._release(state, entry, released, forced=1)
                survivors = kept
            else:
                survivors = [c for c in survivors if c not in overfull]
            self._step(trace, "forced", channel, survivors)

        # push
        named = set()
        for candidate in survivors:
            named.update(candidate.entries)
        for candidate in survivors:
            if candidate.new_word is None:
                continue
            entry = min(set(range(ENTRIES)) - named)
            named.add(entry)
            word = candidate.new_word
            self.history[ENTRIES * channel + entry] = history_word(
                word, self.tables.unigram_backoff(word))
            candidate.entries = candidate.entries + [entry]
            candidate.new_word = None
        self._step(trace, "push", channel, survivors)

        # release
        while survivors and all(candidate.entries for candidate in survivors):
            words = {self.history[ENTRIES * channel + c.entries[0]] & 0x3FF for c in survivors}
            if len(words) != 1:
                break
            entry = self.history[ENTRIES * channel + survivors[0].entries[0]]
            for candidate in survivors:
                candidate.entries = candidate.entries[1:]
            self._release(state, entry, released, forced=0)
        self._step(trace, "release", channel, survivors)

        # renormalize
        if survivors:
            floor = min(min(c.pb, c.pnb) for c in survivors)
            for candidate in survivors:
                if candidate.pb != INF:
                    candidate.pb -= floor
                if candidate.pnb != INF:
                    candidate.pnb -= floor
        beam = [candidate.to_word() for candidate in survivors]
        state.beam = beam + [EMPTY_RECORD] * (BEAM_SIZE - len(beam))
        if trace is not None:
            trace["steps"].append(("final", [f"{word:016x}" for word in state.beam]))
        return released

    def _release(self, state, entry, released, forced):
        released.append((entry & 0x3FF, forced))
        state.last_word = entry & 0x3FF
        state.last_backoff = (entry >> 10) & 0xFF

    # trace

    def _describe(self, candidate):
        return {"kind": candidate.kind, "source": candidate.source, "sym": candidate.sym,
                "key": candidate.key, "pb": candidate.pb, "pnb": candidate.pnb,
                "start": candidate.start, "entries": list(candidate.entries),
                "new_word": candidate.new_word, "record": candidate.to_word()}

    def _step(self, trace, name, channel, survivors):
        if trace is None:
            return
        trace["steps"].append((name, [
            (candidate.kind, candidate.source, candidate.sym, candidate.pb, candidate.pnb,
             self._words_of(channel, candidate)) for candidate in survivors]))

    def format_trace(self, entry):
        lines = [f"frame ch {entry['channel']} sou {entry['sou']} eou {entry['eou']}"]
        lines.append("  old beam")
        for slot, word in enumerate(entry["old_beam"]):
            lines.append(f"    {slot:2d} {word:016x}")
        lines.append("  candidates")
        for n, item in enumerate(entry["candidates"]):
            lines.append(f"    {n:3d} {item['kind']:6s} from {item['source']:2d} "
                         f"sym {item['sym']:2d} key {item['key']:4d} "
                         f"pb {item['pb']:4d} pnb {item['pnb']:4d} word {item['new_word']}")
        lines.append("  ranked")
        for n, item in enumerate(entry["ranked"]):
            lines.append(f"    {n:2d} {item['kind']:6s} from {item['source']:2d} "
                         f"sym {item['sym']:2d} key {item['key']:4d}")
        for name, content in entry["steps"]:
            lines.append(f"  after {name}")
            for item in content:
                lines.append(f"    {item}")
        lines.append(f"  record {entry['record']}")
        return "\n".join(lines)


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def read_frames(path):
    frames = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].split("#")[0].strip().replace(" ", "")
            if text:
                frames.append(bytes.fromhex(text))
    return frames


def write_frames(path, frames, note="frames"):
    with open(path, "w") as handle:
        handle.write(f"// {os.path.basename(path)}: {note}\n")
        for frame in frames:
            handle.write(bytes(frame).hex() + "\n")


def write_records(path, records, note="expected result records"):
    """One record a line, header byte first."""
    with open(path, "w") as handle:
        handle.write(f"// {os.path.basename(path)}: {note}\n")
        for record in records:
            handle.write(record.hex() + "\n")


def read_cycles(path):
    """Lines of "valid first data" or "valid first data ready", data in hex."""
    cycles = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("//")[0].split()
            if fields:
                cycle = [int(fields[0]), int(fields[1]), int(fields[2], 16)]
                cycle.append(int(fields[3]) if len(fields) > 3 else 1)
                cycles.append(tuple(cycle))
    return cycles


def main(argv=None):
    parser = argparse.ArgumentParser(description="ctcdec reference model")
    parser.add_argument("frames", help="file of frames, 60 hex digits a line")
    parser.add_argument("--cycles", action="store_true",
                        help="the file holds rx_clk cycles instead of frames")
    parser.add_argument("--tables", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "tables"))
    parser.add_argument("--reg", action="append", default=[], metavar="ADDR=VALUE",
                        help="register write before the first frame")
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args(argv)

    model = Model(Tables.load(args.tables), trace=args.trace)
    for setting in args.reg:
        address, value = setting.split("=")
        model.write_reg(int(address, 0), int(value, 0))
    if args.cycles:
        for record in model.rx_stream(read_cycles(args.frames)):
            print(record.hex())
    else:
        for frame in read_frames(args.frames):
            record = model.frame(frame)
            if args.trace and record is not None:
                print(model.format_trace(model.trace_log[-1]))
            print(record.hex() if record is not None else "-")
    for address in COUNTERS:
        print(f"// register 0x{address:02x} = {model.read_reg(address)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
