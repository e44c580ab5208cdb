#!/usr/bin/env python3
# ===========================================================================
# scenario.py : testbench step writer and chip expectations
# ===========================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import ctcdec_model as cm  # noqa: E402

# ---------------------------------------------------------------------------
# Step codes, as decoded by tb/ctcdec_tb.sv
# ---------------------------------------------------------------------------

OP_END = 0x00
OP_FRAME = 0x01
OP_WAIT_CLK = 0x02
OP_RX_SYNC = 0x03
OP_WAIT_RECORDS = 0x04
OP_RING = 0x05
OP_LOAD_TABLES = 0x06
OP_RESET = 0x07
OP_TAP_RESET = 0x08
OP_TAP_TLR = 0x09
OP_TAP_IR = 0x0A
OP_TAP_DR = 0x0B
OP_LOOSE = 0x0C
OP_BIST_WAIT = 0x0D
OP_READY_LOW = 0x0E
OP_FIGURE_RATE = 0x0F
OP_FIGURE_LATENCY = 0x10
OP_CLOCKS = 0x11
OP_WATCHDOG = 0x12
OP_PINS = 0x13
OP_EXPECT_PINS = 0x14
OP_UNCHECKED = 0x15
OP_FIGURE_FRAMES = 0x16
OP_RX_CLOCK = 0x17
OP_EXTENSION = 0xFF

FRAME_NORMAL = 0
FRAME_GAP = 1
FRAME_EARLY = 2
FRAME_NOT_READY = 3
FRAME_STRAY = 4
FRAME_AFTER_RESET = 5
FRAME_AT_HOLD = 6

CHECK_STATUS = 1
CHECK_ADDR = 2
CHECK_DATA = 4
BIST_POLL = 8
# read data compared with the model's value plus the records received in
# loose windows since the last CORE_RESET or rst_n
ADD_LOOSE_RECORDS = 16
CHECK_ALL = CHECK_STATUS | CHECK_ADDR | CHECK_DATA

# output pins as OP_EXPECT_PINS orders them
PIN_RX_READY = 1 << 12
PIN_TX_VALID = 1 << 10
PIN_TX_FIRST = 1 << 9
PINS_ALL = 0x1FFF

TABLE_SMALL = 0
TABLE_WORKLOAD = 1

# TAP instructions (interface reference, section 6)
IR_EXTEST = 0x0
IR_IDCODE = 0x1
IR_SAMPLE = 0x2
IR_TEST_CTRL = 0x8
IR_BIST_PROG = 0xA
IR_BIST_DIAG = 0xB
IR_BYPASS = 0xF
IR_LENGTH = 4
IDCODE = 0x1C7CD001
BSR_LENGTH = 29
BIST_DIAG_LENGTH = 252

# Steps that leave the decoder's timing alone. Any other step between two
# records keeps the spacing of those records out of frame_cycles_max.
QUIET_OPS = (OP_FRAME, OP_WAIT_CLK, OP_CLOCKS, OP_FIGURE_RATE, OP_FIGURE_LATENCY,
             OP_FIGURE_FRAMES)
NO_FRAME = 0xFFFF

# tags that the bench checks, because a missing file reads as zeros or as
# random words
SCENARIO_TAG = b"ctcdec scenario"
RECORD_TAG = 0x524543
TABLE_TAG = 0x544142

CLEAR_TABLES_CYCLES = 1100
BIST_LIMIT_CYCLES = 30000

# March C- as built in, and {up(w0); up(r0)} (ctcdec memory BIST, section 3)
BUILTIN_PROGRAM = [0x094, 0x000, 0x0BC, 0x100, 0x040, 0x0FC, 0x100, 0x083] + [0] * 8
SHORT_PROGRAM = [0x094, 0x083] + [0] * 14

# {up(w0)} alone, which cannot finish before its 2 x 1,024 writes
WRITE_PROGRAM = [0x097] + [0] * 15
WRITE_LEAST_CYCLES = 2048
BIST_PASS = (1 << 250) | (1 << 251)

# {up(w0); up(r1)}: every read fails, so each macro's field holds fail, a
# saturated count of 255, first address 0 and first bit 0
FAILING_PROGRAM = [0x094, 0x0AB] + [0] * 14
BIST_ALL_FAIL = sum(0x1FF << (25 * macro) for macro in range(10)) | (1 << 250)

# reads failing on frame buffer port A and the single-port macros: the frame
# buffer field names port A's first failure at 0x080 with address bit 8 set
BIST_PORT_A_FAIL = sum(0x1FF << (25 * macro) for macro in range(9)) \
    | ((0x1FF | (0x180 << 9)) << 225) | (1 << 250)


def program_bits(words):
    return sum(word << (9 * index) for index, word in enumerate(words))


def ring_command(op, address=0, data=0):
    return ((op & 0xF) << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def encode(op, mode=0, arg=0, arg2=0, payload=b""):
    if len(payload) > 30:
        raise ValueError("payload over 30 bytes")
    value = ((op & 0xFF) << 280) | ((mode & 0xFF) << 272) | ((arg & 0xFFFF) << 256) \
        | ((arg2 & 0xFFFF) << 240) | int.from_bytes(bytes(payload).ljust(30, b"\0"), "big")
    return f"{value:072x}"


# ---------------------------------------------------------------------------
# Table rows that decoding reads
# ---------------------------------------------------------------------------

class ReadRows(cm.Model):
    """The reference model, noting every table row that the decoder can
    read: the 28 trie slots that the lanes fetch for each prefix, both
    bigram ways of each lookup and the unigram row of each word scored."""

    def __init__(self, tables=None, load_root=True):
        super().__init__(tables, load_root)
        self.forget_rows()

    def forget_rows(self):
        self.trie_rows = set()
        self.bigram_rows = set()
        self.unigram_rows = set()

    def _candidates(self, state, channel, old, *args):
        for prefix in old:
            if prefix is not None:
                self.trie_rows.update((prefix.start + index) % cm.TRIE_SLOTS
                                      for index in range(cm.MAX_CHILDREN + 1))
        return super()._candidates(state, channel, old, *args)

    def term(self, context, backoff, word):
        self.unigram_rows.add(word)
        if context is not None:
            self.bigram_rows.add(cm.bigram_row(context, word))
        return super().term(context, backoff, word)

    def rows_read(self, tables=None):
        """The given tables, or the model's own, with every row that was not
        read since forget_rows() set to zero."""
        if tables is None:
            tables = self.tables
        return cm.Tables(
            [value if slot in self.trie_rows else 0 for slot, value in enumerate(tables.trie)],
            [value if row in self.bigram_rows else 0 for row, value in enumerate(tables.bigram[0])],
            [value if row in self.bigram_rows else 0 for row, value in enumerate(tables.bigram[1])],
            [value if row in self.unigram_rows else 0 for row, value in enumerate(tables.unigram)],
            tables.root_start)


# ---------------------------------------------------------------------------
# One run: steps for the bench and the expected records
# ---------------------------------------------------------------------------

class Run:
    """Writes the steps of one bench run and keeps the chip's expected
    state with the reference model. Frames go through the model's receiver
    rules; frames sent inside a reset window are not given to the model."""

    # Tables that each load of a run writes, by run name, in place of the
    # whole tables that load_tables() is given. None keeps a load whole.
    partial_loads = {}

    def __init__(self, name, ring_ns=8.2, tck_ns=50.0, watchdog_us=2000, idle_ring_ns=None):
        self.name = name
        self.steps = []
        self.notes = []
        self.records = []
        self.record_frames = []
        self.measurable = []
        self.current_frame = NO_FRAME
        self.queued_frames = []
        self.quiet = False
        self.frames_since_record = 0
        self.burst = 0
        self.settled_count = 0
        self.model = ReadRows(cm.Tables(), load_root=False)
        self.loads = []
        self.frames_queued = 0
        self.records_expected = 0
        self.loose = False
        self.ring_ns = ring_ns
        self.tck_ns = tck_ns
        self.idle_ring_ns = idle_ring_ns
        self.step(OP_CLOCKS, arg=round(ring_ns * 10), arg2=round(tck_ns * 10),
                  payload=SCENARIO_TAG)
        self.step(OP_WATCHDOG, arg=watchdog_us)

    # low level

    def step(self, op, mode=0, arg=0, arg2=0, payload=b""):
        self.steps.append(encode(op, mode, arg, arg2, payload))
        if op not in QUIET_OPS:
            self.quiet = False
            self.burst = 0
        if op == OP_FRAME:
            self.frames_since_record += 1
            self.burst += 1

    def note(self, text):
        self.notes.append(text)

    @property
    def hold(self):
        return bool(self.model.registers[cm.CONTROL] & 1)

    # configuration ring

    def ring(self, op, address=0, data=0, checks=CHECK_ALL, delay=0):
        """delay: rising ring_clk edges to wait before the shift starts."""
        command = ring_command(op, address, data)
        self.model.ring(command)
        reply = self.model.reply
        self.step(OP_RING, checks, delay, 0,
                  command.to_bytes(6, "big") + reply.to_bytes(6, "big"))
        if op == cm.OP_WRITE_REG and (address & 0xFF) == cm.CONTROL:
            self._release_hold()
        return reply

    def ring_shifted(self, shifted, op, address=0, data=0, checks=CHECK_ALL, delay=0):
        """Shifts one command and gives the model another, for a command
        whose first bits the chip must lose while its ring side leaves reset."""
        command = ring_command(op, address, data)
        self.model.ring(command)
        reply = self.model.reply
        self.step(OP_RING, checks, delay, 0,
                  shifted.to_bytes(6, "big") + reply.to_bytes(6, "big"))
        return reply

    def ring_rejected(self, op, address=0, data=0):
        """A table access that the chip must refuse for a reason the model
        does not track (core reset held, BIST running)."""
        command = ring_command(op, address, data)
        reply = (cm.STATUS_REJECTED << 44) | ((address & 0xFFF) << 32)
        self.model.reply = reply
        self.step(OP_RING, CHECK_ALL, 0, 0, command.to_bytes(6, "big") + reply.to_bytes(6, "big"))

    def ring_answered(self, op, address=0, data=0, read=0, status=cm.STATUS_DONE):
        """A command whose reply rests on timing that the model does not
        track (a clear still running). The model does not execute it."""
        command = ring_command(op, address, data)
        reply = (status << 44) | ((address & 0xFFF) << 32) | (read & 0xFFFFFFFF)
        self.model.reply = reply
        self.step(OP_RING, CHECK_ALL, 0, 0, command.to_bytes(6, "big") + reply.to_bytes(6, "big"))

    def write_reg(self, address, value):
        return self.ring(cm.OP_WRITE_REG, address, value)

    def read_reg(self, address, checks=CHECK_ALL):
        return self.ring(cm.OP_READ_REG, address, 0, checks)

    def read_counters(self, addresses=cm.COUNTERS):
        for address in addresses:
            self.read_reg(address)

    def flush_ring(self):
        """Two commands bring out the replies of the two before them."""
        self.ring(cm.OP_NOP)
        self.ring(cm.OP_NOP)

    def load_tables(self, tables, which, registers=None):
        """hold, CLEAR_TABLES, the non-zero rows, ROOT_START and registers.
        A partial load, or a load of tables without a table file (which
        None), writes its rows as ring steps, one command each."""
        self._close_load()
        self.write_reg(cm.CONTROL, 1)
        self.ring(cm.OP_CLEAR_TABLES)
        self.wait_clk(CLEAR_TABLES_CYCLES + 100)
        first = len(self.steps)
        partial = self.partial_loads.get(self.name, [])
        partial = partial[len(self.loads)] if len(self.loads) < len(partial) else None
        if partial is None and which is None:
            for op, address, data in tables.nonzero_writes():
                self.ring(op, address, data)
        elif partial is None:
            for op, address, data in tables.nonzero_writes():
                self.model.ring(ring_command(op, address, data))
            self.step(OP_LOAD_TABLES, arg=which)
        else:
            writes = partial.nonzero_writes()
            self.note(f"table load {len(self.loads) + 1}: {len(writes)} of "
                      f"{len(tables.nonzero_writes())} rows, those read before the next load")
            for op, address, data in writes:
                self.ring(op, address, data)
        self.loads.append({"tables": tables, "steps": (first, len(self.steps)), "read": None})
        self.model.forget_rows()
        self.write_reg(cm.ROOT_START, tables.root_start)
        for address, value in (registers or {}).items():
            self.write_reg(address, value)
        self.write_reg(cm.CONTROL, 0)

    def _close_load(self):
        if self.loads and self.loads[-1]["read"] is None:
            self.loads[-1]["read"] = self.model.rows_read(self.loads[-1]["tables"])

    def rows_read(self):
        """For each table load, its tables with only the rows that decoding
        read before the next load."""
        self._close_load()
        return [load["read"] for load in self.loads]

    def steps_without_loads(self):
        """The steps with the row writes of every table load taken out."""
        kept = []
        start = 0
        for load in self.loads:
            first, end = load["steps"]
            kept += self.steps[start:first]
            start = end
        return kept + self.steps[start:]

    # frames

    def _decode(self, kind, payload):
        if kind == "aborted":
            self.model._count(cm.ABORTED)
            self.quiet = False
            return
        if self.hold or self.model.queue:
            self.model.accept(payload)
            self.queued_frames.append(self.current_frame)
            return
        self._record(self.model.frame(payload), self.current_frame)

    # A record is marked measurable when the decoder had nothing else to do
    # since the previous record: no step but its own frame and plain waits,
    # and no frame dropped or aborted in between. The bench adds the check
    # on the frame's arrival time, which the first frames of a group sent to
    # an idle decoder can miss, so only marked records from the fifth frame
    # of a group on are counted as certain to qualify.
    def _record(self, record, frame=NO_FRAME):
        if record is None:
            self.quiet = False
            return
        measurable = bool(self.records) and self.quiet and self.frames_since_record <= 1 \
            and frame != NO_FRAME
        if measurable and self.burst > 4:
            self.settled_count += 1
        self.records.append(record)
        self.record_frames.append(frame)
        self.measurable.append(measurable)
        self.records_expected += 1
        self.quiet = True
        self.frames_since_record = 0

    def _release_hold(self):
        if self.hold:
            return
        # discarded frames leave the queue from its head
        if len(self.queued_frames) != len(self.model.queue):
            self.queued_frames = self.queued_frames[len(self.queued_frames) - len(self.model.queue):]
        while self.model.queue:
            self._record(self.model.frame(self.model.queue.pop(0)), self.queued_frames.pop(0))

    def require_measured(self, count):
        """The bench fails unless at least count frames have qualified for
        frame_cycles_max since the previous such step."""
        self.step(OP_FIGURE_FRAMES, arg=count)

    def _rx(self, cycles):
        if self.loose:
            return
        for valid, first, data, ready in cycles:
            for kind, payload in self.model.receiver.cycle(valid, first, data, ready):
                self._decode(kind, payload)

    def frame(self, data, mode=FRAME_NORMAL, length=30, gap=0, feed=True):
        """Queues one frame for the west driver and returns its index. With
        feed cleared, the model gets the frame later through feed()."""
        data = bytes(data)
        if len(data) != 30:
            raise ValueError("a frame is 30 bytes")
        index = self.frames_queued
        self.frames_queued += 1
        self.step(OP_FRAME, mode, length, gap, data)
        if feed:
            normal = mode in (FRAME_NORMAL, FRAME_AFTER_RESET)
            self.current_frame = index if normal else NO_FRAME
            self.feed(data, mode, length)
            self.current_frame = NO_FRAME
        return index

    def feed(self, data, mode=FRAME_NORMAL, length=30):
        if mode == FRAME_STRAY:
            self._rx([(1, 0, data[0], True)])
        elif mode == FRAME_GAP:
            self._rx([(1, i == 0, data[i], True) for i in range(length)] + [(0, 0, 0, True)])
        elif mode == FRAME_EARLY:
            self._rx([(1, i == 0, data[i], True) for i in range(length)])
        elif mode in (FRAME_NOT_READY, FRAME_AT_HOLD):
            self._rx([(1, i == 0, data[i], i != 0) for i in range(30)])
        else:
            self._rx([(1, i == 0, data[i], True) for i in range(30)])

    def frames(self, frames, **keywords):
        return [self.frame(data, **keywords) for data in frames]

    # waits

    def wait_clk(self, cycles):
        self.step(OP_WAIT_CLK, arg=cycles & 0xFFFF, arg2=cycles >> 16)

    def rx_sync(self):
        self.step(OP_RX_SYNC)

    def rx_clock(self, running, edges=0):
        """Stops rx_clk low after a number of rising edges, or starts it."""
        self.step(OP_RX_CLOCK, int(running), edges)

    def rx_period(self, period_ns):
        self.step(OP_RX_CLOCK, 2, round(period_ns * 10))

    def wait_records(self, count=None):
        self.step(OP_WAIT_RECORDS, arg=self.records_expected if count is None else count)

    def clocks(self, ring_ns):
        self.ring_ns = ring_ns
        self.step(OP_CLOCKS, arg=round(ring_ns * 10), arg2=round(self.tck_ns * 10))

    def settle(self, cycles=400):
        """All frames sent, all records out, and time for dropped frames.
        With idle_ring_ns set, ring_clk takes that period meanwhile, because
        the ring is idle and each ring_clk edge costs simulation time."""
        ring_ns = self.ring_ns
        if self.idle_ring_ns is not None:
            self.clocks(self.idle_ring_ns)
        self.rx_sync()
        self.wait_records()
        self.wait_clk(cycles)
        if self.idle_ring_ns is not None:
            self.clocks(ring_ns)

    # resets

    def reset(self, cycles=20, phase_ns=None):
        """rst_n low for a number of clk cycles. With phase_ns given, it is
        released that long after the next rising rx_clk edge."""
        if phase_ns is None:
            self.step(OP_RESET, arg=cycles)
        else:
            self.step(OP_RESET, 1, cycles, round(phase_ns * 100))
        self.model.reset()

    def loose_window(self, on):
        self.step(OP_LOOSE, arg=int(on))
        self.loose = on

    # TAP

    def tap_ir(self, instruction, capture=0x1, mask=0x3, pause=False):
        self.step(OP_TAP_IR, 8 if pause else 0, instruction, IR_LENGTH, bytes([capture, mask]))

    def tap_dr(self, length, data_in=0, expected=0, mask=0, mode=0, changed=0, pause=False):
        self.step(OP_TAP_DR, mode | (8 if pause else 0), length, changed)
        for chunk in range((length + 63) // 64):
            field = lambda value: ((value >> (64 * chunk)) & ((1 << 64) - 1)).to_bytes(8, "big")
            self.step(OP_EXTENSION, payload=field(data_in) + field(expected) + field(mask))

    def expect_pins(self, pins, mask=PINS_ALL):
        """Output pins {rx_ready, tx_clk, tx_valid, tx_first, tx_data,
        ring_dout}, compared where mask is set."""
        self.step(OP_EXPECT_PINS, int(mask != PINS_ALL), payload=(pins << 3).to_bytes(2, "big")
                  + (mask << 3).to_bytes(2, "big"))

    def unchecked(self, text):
        self.step(OP_UNCHECKED, payload=text.encode()[:30])

    # end

    def end(self):
        self.step(OP_END)

    def write(self, folder, command):
        banner = f"// generated by tests/cases/scenarios/generate.py ({command})\n"
        with open(os.path.join(folder, f"{self.name}.stim.hex"), "w") as handle:
            handle.write(banner)
            handle.write(f"// run {self.name}: {len(self.steps)} steps, "
                         f"{self.frames_queued} frames, {len(self.records)} records\n")
            for text in self.notes:
                handle.write(f"// {text}\n")
            for value in self.steps:
                handle.write(value + "\n")
        with open(os.path.join(folder, f"{self.name}.rec.hex"), "w") as handle:
            handle.write(banner)
            handle.write(f"{RECORD_TAG:06x}{len(self.records):010x}\n")
            for record, frame, measurable in zip(self.records, self.record_frames, self.measurable):
                value = (frame << 64) | (int(measurable) << 56) \
                    | int.from_bytes(record.ljust(7, bytes(1)), "big")
                handle.write(f"{value:020x}  // {record.hex()}\n")


def write_table_file(path, tables, command, note):
    rows = [ring_command(op, address, data) for op, address, data in tables.nonzero_writes()]
    with open(path, "w") as handle:
        handle.write(f"// generated by tests/cases/scenarios/generate.py ({command})\n")
        handle.write(f"// {note}: row count, then one ring write per non-zero row\n")
        handle.write(f"{TABLE_TAG:06x}{len(rows):06x}\n")
        for row in rows:
            handle.write(f"{row:012x}\n")
    return len(rows)
