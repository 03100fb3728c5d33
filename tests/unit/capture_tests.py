#!/usr/bin/env python3
"""Unit tests of the capture path: compressor, packer and trace buffer.

Each capture test writes a stimulus, runs tb_capture in the simulator, and checks the rows it dumps in two
independent ways: a cycle-level model of the packer must give the same line writes and status, and a
decoder that knows only the trace format must find the captured records in the lines, with whole groups
missing only where overflow items count them. The trace buffer bench checks itself.

Verilator is used unless --command gives another simulator's command line, to which the defines, the
sources, the option naming the top module and the bench's plusargs are added. The trace buffer bench runs
on the base (trace_buffer) and on the derivative `wide` (trace_buffer_wide, define TCU_WIDE).
"""

import argparse
import hashlib
import os
import random
import shlex
import subprocess
import sys

SLOTS = 6
LINE_NIBBLES = 64
BACKLOG = 192
LINES = 2048
SYNC = 32
FULL = 0xE
OVERFLOW = 0x3
PAD = 0xF

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCHES = {
    "tb_capture": ["rtl/tcu_pkg.sv", "rtl/tcu_clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv", "rtl/tcu_compressor.sv",
                   "rtl/tcu_packer.sv", "tests/unit/tb_capture.sv"],
    "tb_trace_buffer": ["rtl/tcu_pkg.sv", "rtl/tcu_sram.sv", "rtl/tcu_clock_gate.sv", "tb/cells/fakeram_256x64.sv",
                        "tb/cells/ICGx1_ASAP7_75t_R.sv", "rtl/tcu_trace_buffer.sv", "tests/unit/tb_trace_buffer.sv"],
    "tb_trace_buffer_wide": ["rtl/tcu_pkg.sv", "rtl/tcu_sram.sv", "rtl/tcu_clock_gate.sv",
                             "tb/cells/fakeram7_256x256.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv", "rtl/tcu_trace_buffer.sv",
                             "tests/unit/tb_trace_buffer.sv"],
}

# Trace buffer runs: bench, top module, defines and macros a bank
TRACE_BUFFERS = {
    "trace_buffer": ("tb_trace_buffer", "tb_trace_buffer", [], 4),
    "trace_buffer_wide": ("tb_trace_buffer_wide", "tb_trace_buffer", ["-DTCU_WIDE"], 1),
}

# Codes by item length
CLASSES = {1: [(0, 0, 0)], 2: [(0, 0, 1)], 5: [(0, 0, 2), (1, 0, 0)], 6: [(1, 0, 1)],
           9: [(1, 0, 2), (0, 1, 0)], 10: [(0, 1, 1)], 13: [(0, 1, 2), (1, 1, 0)], 14: [(1, 1, 1)],
           17: [(1, 1, 2)]}
LENGTHS = sorted(CLASSES)


# ------------------------------------------------------------------------------------------------
# Stimulus

class Records:
    """Makes records that code to a chosen length against the previous captured record."""

    def __init__(self, rng):
        self.rng = rng
        self.previous = rng.getrandbits(64)

    def make(self, length):
        rng = self.rng
        u, k, d = rng.choice(CLASSES[length])
        pc = self.previous >> 48
        control = (self.previous >> 16) & 0xFFFFFFFF
        data = self.previous & 0xFFFF
        new_pc = (pc + 1) & 0xFFFF
        if u:
            while new_pc == (pc + 1) & 0xFFFF:
                new_pc = rng.getrandbits(16)
        new_control = control
        if k:
            while new_control == control:
                new_control = rng.getrandbits(32)
        if d == 0:
            new_data = data
        elif d == 1:
            new_data = (data + rng.choice([-8, -7, -6, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7])) & 0xFFFF
        else:
            step = rng.choice([rng.randint(8, 0xFFF0), rng.randint(-0xFFF0, -9),
                               rng.choice([8, 9, 15, 16, 0x7FFF, 0x8000, -9, -10, -16, -17, -0x7FFF])])
            new_data = (data + step) & 0xFFFF
        record = (new_pc << 48) | (new_control << 16) | new_data
        self.previous = record
        return record


def group_lengths(total, rng):
    """Six item lengths that add up to total."""
    while True:
        choice = [rng.choice(LENGTHS) for _ in range(SLOTS - 1)]
        rest = total - sum(choice)
        if rest in CLASSES:
            choice.append(rest)
            rng.shuffle(choice)
            return choice


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.records = Records(self.rng)
        self.rows = []
        self.groups = []
        self.clears = []
        self.preload = None

    def row(self, capture=0, capture_on=0, lengths=None, trace_clear=0, loss_clear=0, rst=0):
        records = []
        captured = []
        for slot in range(SLOTS):
            if capture >> slot & 1:
                length = lengths[slot] if lengths else self.rng.choice(LENGTHS)
                record = self.records.make(length)
                captured.append(record)
            else:
                record = self.rng.getrandbits(64)
            records.append(record)
        self.rows.append((rst, trace_clear, loss_clear, capture_on, capture, records))
        self.groups.append(captured)

    def reset(self, cycles=4):
        for _ in range(cycles):
            self.row(rst=1)

    def idle(self, cycles, **kw):
        for _ in range(cycles):
            self.row(**kw)

    def write(self, path):
        with open(path, "w") as out:
            for rst, trace_clear, loss_clear, capture_on, capture, records in self.rows:
                value = 0
                for slot in range(SLOTS):
                    value |= records[slot] << (64 * slot)
                value |= capture << 384
                value |= capture_on << 390
                value |= loss_clear << 391
                value |= trace_clear << 392
                value |= rst << 393
                out.write("%099x\n" % value)


def test_sustained(stimulus, groups=6000):
    """Every slot captured, 63 nibbles (42 bits a record) in every group."""
    stimulus.reset()
    stimulus.idle(2)
    for index in range(groups):
        stimulus.row(capture=0x3F, capture_on=int(index < groups - 1), lengths=group_lengths(63, stimulus.rng))
    stimulus.idle(40)


def test_long_group(stimulus, groups=6000):
    """The sustained load with a group of six full records every 40 groups, made up by three short ones."""
    stimulus.reset()
    stimulus.idle(2)
    for index in range(groups):
        phase = index % 40
        total = 102 if phase == 0 else (50 if phase <= 3 else 63)
        lengths = [17] * SLOTS if total == 102 else group_lengths(total, stimulus.rng)
        stimulus.row(capture=0x3F, capture_on=int(index < groups - 1), lengths=lengths)
    stimulus.idle(40)


def test_sustained_random(stimulus, groups=6000):
    """Every slot captured, lengths drawn one by one with a mean of 10.5 nibbles."""
    stimulus.reset()
    stimulus.idle(2)
    for index in range(groups):
        lengths = [stimulus.rng.choice([9, 9, 9, 10, 13, 13]) for _ in range(SLOTS)]
        stimulus.row(capture=0x3F, capture_on=int(index < groups - 1), lengths=lengths)
    stimulus.idle(40)


def test_short_first(stimulus, groups=6000):
    """Every slot captured, 63 nibbles a group, led by a record of one nibble and then 14, 14, 14, 10 and 10
    nibbles in a random order. A sync point stores the one-nibble record full and adds its pointer, 18
    nibbles that the spare nibble of each line must make up."""
    stimulus.reset()
    stimulus.idle(2)
    for index in range(groups):
        rest = [14, 14, 14, 10, 10]
        stimulus.rng.shuffle(rest)
        stimulus.row(capture=0x3F, capture_on=int(index < groups - 1), lengths=[1] + rest)
    stimulus.idle(40)


def test_arm_stop(stimulus, groups=3000):
    """Each group arms and stops again, all six slots captured, capture off after every group."""
    stimulus.reset()
    stimulus.idle(2)
    for _ in range(groups):
        stimulus.row(capture=0x3F, capture_on=0, lengths=group_lengths(63, stimulus.rng))
    stimulus.idle(40)


def test_overload(stimulus, groups=1500):
    """Full records in every slot: about a third of the groups are dropped."""
    stimulus.reset()
    stimulus.idle(2)
    for index in range(groups):
        stimulus.row(capture=0x3F, capture_on=int(index < groups - 1), lengths=[17] * SLOTS)
    stimulus.idle(40)


def test_flush(stimulus, bursts=400):
    """Short bursts with idle gaps of 0 to 6 cycles, so lines are padded at many fills."""
    rng = stimulus.rng
    stimulus.reset()
    stimulus.idle(2)
    for _ in range(bursts):
        length = rng.randint(1, 4)
        for index in range(length):
            stimulus.row(capture=rng.randint(1, 63), capture_on=int(index < length - 1))
        stimulus.idle(rng.randint(0, 6))
    stimulus.idle(40)


def test_random(stimulus, cycles=8000):
    """Random captures, capture state, heavy bursts, clears and loss clears."""
    rng = stimulus.rng
    stimulus.reset()
    stimulus.idle(2)
    capture_on = 0
    heavy = 0
    for _ in range(cycles):
        if rng.random() < 0.02:
            heavy = rng.randint(5, 40)
            capture_on = 1
        if rng.random() < 0.1:
            capture_on ^= 1
        valid = rng.getrandbits(6)
        capture = valid if (capture_on or rng.random() < 0.2) else 0
        lengths = None
        if heavy:
            heavy -= 1
            capture = 0x3F if rng.random() < 0.7 else valid
            lengths = [rng.choice([13, 14, 17, 17]) for _ in range(SLOTS)]
        stimulus.row(capture=capture, capture_on=capture_on, lengths=lengths,
                     trace_clear=int(rng.random() < 0.03), loss_clear=int(rng.random() < 0.05))
    stimulus.idle(40)


def test_clear(stimulus, rounds=30):
    """Capture, stop, wait, clear, capture again. A clear after a long wait must restart at line 0."""
    rng = stimulus.rng
    stimulus.reset()
    stimulus.idle(2)
    for _ in range(rounds):
        for index in range(rng.randint(20, 300)):
            stimulus.row(capture=0x3F if rng.random() < 0.8 else rng.getrandbits(6), capture_on=1,
                         trace_clear=int(rng.random() < 0.05))
        stimulus.row(capture=0x3F, capture_on=0)
        wait = rng.choice([0, 1, 2, 3, 5, 12, 12, 12])
        stimulus.idle(wait)
        if wait >= 12:
            stimulus.clears.append(len(stimulus.rows))
        stimulus.row(trace_clear=1)
        stimulus.idle(rng.randint(0, 3))
    stimulus.idle(40)


def test_lost_saturation(stimulus, groups=400):
    """Overload with the lost-record count preloaded near its top, a deposit by the simulator: the count
    saturates at all ones and holds there."""
    rng = stimulus.rng
    stimulus.reset()
    stimulus.idle(2)
    stimulus.preload = (len(stimulus.rows), 0xFFFFFFE9)
    for index in range(groups):
        capture = 0x3F if rng.random() < 0.7 else rng.choice([0x01, 0x03, 0x07, 0x0F, 0x1F])
        stimulus.row(capture=capture, capture_on=int(index < groups - 1), lengths=[17] * SLOTS)
    stimulus.idle(40)


# Tests that fail for a reason written down in the documents; each stays in and is run.
LISTED_MISSES = {
    "sustained_random": "a 42-bit mean with per-record variance loses about 0.008% of records (run 020); the "
                        "loss-free bound is per group of 252 bits (interface, Acceptance, loss and flush)",
}

TESTS = {
    "sustained": (test_sustained, {"lost": 0}),
    "long_group": (test_long_group, {"lost": 0}),
    "sustained_random": (test_sustained_random, {"lost": 0}),
    "short_first": (test_short_first, {"lost": 0}),
    "arm_stop": (test_arm_stop, {"lost": 0, "pads": 1}),
    "overload": (test_overload, {"lossy": True}),
    "flush": (test_flush, {}),
    "random": (test_random, {"lossy": True}),
    "clear": (test_clear, {"clears": True}),
    "lost_saturation": (test_lost_saturation, {"lossy": True, "lost": 0xFFFFFFFF}),
}


# ------------------------------------------------------------------------------------------------
# Reference model of the packer

class Group:
    def __init__(self, valid, capture_on, lengths, data, records):
        self.valid = valid
        self.capture_on = capture_on
        self.lengths = lengths
        self.data = data
        self.records = records

    @property
    def any(self):
        return self.valid != 0

    @property
    def count(self):
        return bin(self.valid).count("1")


EMPTY = Group(0, 0, [0] * SLOTS, [0] * SLOTS, [0] * SLOTS)


def item_nibbles(value, length, width=17):
    return [(value >> (4 * (width - 1 - index))) & 0xF for index in range(length)]


class Packer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.image = []
        self.line = 0
        self.force = True
        self.loss_count = 0
        self.loss_wait = False
        self.lost = 0
        self.stored = 0
        self.loss_flag = False
        self.capture_before = False
        self.clear_pending = False
        self.pointers = {}
        self.history = [False, False, False]
        self.next_line = 0
        self.wrapped = False
        self.session = 0
        self.writes = []
        self.events = []
        self.status_line = []

    def flush_waiting(self):
        return bool(self.image) or self.loss_wait or any(self.history)

    def is_sync(self, line):
        return line % SYNC == 0

    def append(self, nibbles):
        first = True
        for nibble in nibbles:
            position = len(self.image)
            line = (self.line + position // LINE_NIBBLES) % LINES
            if position % LINE_NIBBLES == 0 and self.is_sync(line):
                self.image += [0, 0]
                position += 2
            if first and self.is_sync(line) and line not in self.pointers:
                self.pointers[line] = position % LINE_NIBBLES
            first = False
            self.image.append(nibble)

    def reached(self, start, end):
        for position in range(start + 1, end + 1):
            if position % LINE_NIBBLES == 0:
                if self.is_sync((self.line + position // LINE_NIBBLES) % LINES):
                    return True
        return False

    def write(self, row, nibbles, pointer):
        data = 0
        for index, nibble in enumerate(nibbles):
            data |= nibble << (4 * index)
        if self.is_sync(self.line):
            assert pointer is not None and data & 0xFF == 0
            data |= pointer
        self.writes.append((row + 3, self.line, data, self.session))
        self.wrapped = self.wrapped or self.line == LINES - 1
        self.line = (self.line + 1) % LINES
        self.next_line = self.line

    def decide(self, row, group, trace_clear, loss_clear):
        # A clear waits, held, until capture is off around an empty group and no flush waits.
        clear_request = trace_clear or self.clear_pending
        clear_now = (clear_request and not self.capture_before and not group.any and not group.capture_on
                     and not self.flush_waiting())
        self.clear_pending = clear_request and not clear_now
        if clear_now:
            assert not self.image and not self.loss_wait and self.loss_count == 0
            self.line = 0
            self.force = True
            self.lost = 0
            self.stored = 0
            self.pointers = {}
            self.next_line = 0
            self.wrapped = False
            self.session += 1
        wrote = False
        if len(self.image) >= LINE_NIBBLES:
            pointer = self.pointers.pop(self.line, None) if self.is_sync(self.line) else None
            self.write(row, self.image[:LINE_NIBBLES], pointer)
            self.image = self.image[LINE_NIBBLES:]
            wrote = True
        elif self.image and not group.any and not group.capture_on and not self.loss_wait:
            pointer = None
            if self.is_sync(self.line):
                pointer = self.pointers.pop(self.line, len(self.image))
            self.write(row, self.image + [PAD] * (LINE_NIBBLES - len(self.image)), pointer)
            self.image = []
            wrote = True
            if self.is_sync(self.line):
                self.force = True
        if self.loss_wait and len(self.image) + 5 + 2 <= BACKLOG:
            self.append([OVERFLOW] + item_nibbles(self.loss_count, 4, 4))
            self.events.append(("overflow", self.session, self.loss_count))
            self.loss_count = 0
            self.loss_wait = False
            self.force = True
        dropped = False
        if group.any:
            items = []
            for slot in range(SLOTS):
                if group.valid >> slot & 1:
                    if not items and self.force:
                        items.append([FULL] + item_nibbles(group.records[slot], 16, 16))
                    else:
                        items.append(item_nibbles(group.data[slot], group.lengths[slot]))
            total = sum(len(item) for item in items)
            if not self.loss_wait and len(self.image) + total + 2 <= BACKLOG:
                start = len(self.image)
                self.force = False
                for item in items:
                    self.append(item)
                self.stored = (self.stored + group.count) & 0xFFFFFFFF
                if self.reached(start, len(self.image)):
                    self.force = True
                self.events.append(("accept", self.session, group.count))
            else:
                dropped = True
                self.loss_count = min(self.loss_count + group.count, 0xFFFF)
                self.loss_wait = True
                self.lost = min(self.lost + group.count, 0xFFFFFFFF)
                self.events.append(("drop", self.session, group.count))
        if dropped:
            self.loss_flag = True
        elif loss_clear:
            self.loss_flag = False
        self.capture_before = bool(group.capture_on)
        self.history = [wrote] + self.history[:2]
        return clear_now


# ------------------------------------------------------------------------------------------------
# Decoder of the trace format

class DecodeError(Exception):
    pass


def decode(lines):
    """Items of one session's lines, in order, with the line and nibble where each starts."""
    stream = []
    pointers = []
    for index, (number, data) in enumerate(lines):
        start = 0
        if number % SYNC == 0:
            pointers.append((index, data & 0xFF))
            start = 2
        for position in range(start, LINE_NIBBLES):
            stream.append(((data >> (4 * position)) & 0xF, index, position))
    items = []
    cursor = 0
    while cursor < len(stream):
        code, line, position = stream[cursor]
        if code == PAD:
            end = cursor
            while end < len(stream) and stream[end][1] == line:
                if stream[end][0] != PAD:
                    raise DecodeError("line %d: item after pad at nibble %d" % (line, stream[end][2]))
                end += 1
            items.append(("pad", line, position, None))
            cursor = end
            continue
        if code in (0x7, 0xB):
            raise DecodeError("line %d nibble %d: reserved code %x" % (line, position, code))
        if code == OVERFLOW:
            length = 5
        else:
            u, k, d = code >> 3, (code >> 2) & 1, code & 3
            length = 1 + 4 * u + 8 * k + (0, 1, 4)[d]
        if cursor + length > len(stream):
            raise DecodeError("line %d nibble %d: item cut by the end of the trace" % (line, position))
        body = [stream[cursor + index][0] for index in range(1, length)]
        items.append(("overflow" if code == OVERFLOW else "record", line, position, (code, body)))
        cursor += length
    return items, pointers


def records_of(items, check):
    """Events (records and overflow counts) of a decoded session, checking where full records stand."""
    events = []
    previous = None
    need_full = True
    for kind, line, position, value in items:
        if kind == "overflow":
            count = 0
            for nibble in value[1]:
                count = count << 4 | nibble
            events.append(("overflow", count))
            need_full = True
            continue
        if kind != "record":
            continue
        code, body = value
        if need_full:
            check(code == FULL, "line %d nibble %d: record after start or overflow is not full" % (line, position))
        need_full = False
        fields = iter(body)

        def take(count):
            value = 0
            for _ in range(count):
                value = value << 4 | next(fields)
            return value
        u, k, d = code >> 3, (code >> 2) & 1, code & 3
        if previous is None and code != FULL:
            return events
        pc = take(4) if u else ((previous >> 48) + 1) & 0xFFFF
        control = take(8) if k else (previous >> 16) & 0xFFFFFFFF
        if d == 0:
            data = previous & 0xFFFF
        elif d == 1:
            step = take(1)
            step = step - 16 if step >= 8 else step
            data = ((previous & 0xFFFF) + step) & 0xFFFF
        else:
            data = take(4)
        record = pc << 48 | control << 16 | data
        previous = record
        events.append(("record", record))
    return events


# ------------------------------------------------------------------------------------------------
# Run and check

class Checker:
    def __init__(self, name):
        self.name = name
        self.errors = []

    def __call__(self, condition, message):
        if not condition:
            self.errors.append(message)
        return condition


def hex_value(text):
    return None if any(c in "xXzZ" for c in text) else int(text, 16)


def parse_row(text):
    fields = text.split()
    if len(fields) != 19:
        raise ValueError("row has %d fields" % len(fields))
    row = int(fields[0])
    control = int(fields[1], 16)
    values = [hex_value(field) for field in fields[2:]]
    if control & 4:
        return {"row": row, "rst": 1}
    names = ("item_valid", "item_capture_on", "item_length", "line_valid", "next_line", "wrapped", "lost",
             "stored", "loss_flag", "flush_waiting")
    unknown = [name for name, value in zip(names, [values[0], values[1], values[2]] + values[5:6] + values[8:14])
               if value is None]
    if unknown:
        raise ValueError("row %d: unknown %s" % (row, ", ".join(unknown)))
    if values[5] and (values[6] is None or values[7] is None):
        raise ValueError("row %d: unknown line number or data on a write" % row)
    (valid, capture_on, lengths, data, records, line_valid, line_number, line_data, next_line, wrapped,
     lost, stored, loss_flag, flush_waiting, capture, walk_capture_on, walk_record) = values
    group = Group(valid, capture_on,
                  [(lengths >> (5 * slot)) & 0x1F for slot in range(SLOTS)],
                  [((data or 0) >> (68 * slot)) & ((1 << 68) - 1) for slot in range(SLOTS)],
                  [((records or 0) >> (64 * slot)) & ((1 << 64) - 1) for slot in range(SLOTS)])
    return {"row": row, "rst": control >> 2 & 1, "trace_clear": control >> 1 & 1, "loss_clear": control & 1,
            "group": group, "line_valid": line_valid, "line_number": line_number, "line_data": line_data,
            "next_line": next_line, "wrapped": wrapped, "lost": lost, "stored": stored,
            "loss_flag": loss_flag, "flush_waiting": flush_waiting}


def run_bench(top, sources, args, command, work, name=None, defines=(), failing=False):
    """Runs a bench and returns its printed output. A run that ends with an error status raises, unless
    failing allows it and the output is returned for the bench's own lines."""
    if command:
        line = shlex.split(command) + list(defines) + ["--top", top] + sources + args
    else:
        build = os.path.join(work, "verilator_" + (name or top))
        binary = os.path.join(build, "V" + top)
        compile_line = ["verilator", "--binary", "--timing", "-j", "2", "-O2", "-Wno-fatal", "-Wno-lint",
                        "--top-module", top, "--Mdir", build] + list(defines) + sources
        # The build is redone when the command or a source changes, so that --use never runs an old binary.
        digest = hashlib.sha256(" ".join(compile_line).encode())
        for source in sources:
            with open(os.path.join(ROOT, source), "rb") as text:
                digest.update(text.read())
        stamp = os.path.join(build, "sources.sha256")
        current = None
        if os.path.exists(binary) and os.path.exists(stamp):
            with open(stamp) as saved:
                current = saved.read().strip()
        if current != digest.hexdigest():
            result = subprocess.run(compile_line, cwd=ROOT, capture_output=True, text=True)
            if result.returncode != 0:
                raise RuntimeError("verilator build failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
            with open(stamp, "w") as saved:
                saved.write(digest.hexdigest() + "\n")
        line = [binary] + args
    result = subprocess.run(line, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 and not failing:
        raise RuntimeError("simulation failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    return result.stdout


def simulate(name, stimulus, command, work, sources):
    os.makedirs(work, exist_ok=True)
    stimulus_file = os.path.join(work, name + ".hex")
    dump_file = os.path.join(work, name + ".rows")
    stimulus.write(stimulus_file)
    if os.path.exists(dump_file):
        os.remove(dump_file)
    args = ["+stimulus=" + stimulus_file, "+dump=" + dump_file, "+cycles=%d" % len(stimulus.rows)]
    if stimulus.preload:
        args += ["+preload_row=%d" % stimulus.preload[0], "+preload_lost=%x" % stimulus.preload[1]]
    run_bench("tb_capture", sources, args, command, work)
    with open(dump_file) as rows:
        table = [parse_row(line) for line in rows]
    if len(table) != len(stimulus.rows):
        raise RuntimeError("dump has %d rows for %d cycles" % (len(table), len(stimulus.rows)))
    return table


def trace_buffer(name, command, work, benches, test):
    """The trace buffer bench checks itself, prints a line for each of its tests and closes with BENCH PASS.
    It also prints the macros of a bank, which tells that the configuration's define took effect."""
    bench, top, defines, slices = TRACE_BUFFERS[name]
    os.makedirs(work, exist_ok=True)
    output = run_bench(top, benches[bench], ["+test=" + test], command, work, bench, defines,
                       failing=True).splitlines()
    names = ["random", "rotation"] if test == "all" else [test]
    tests = [line for line in output if line.split(":")[0] in names]
    summary = "; ".join(tests) or "did not run"
    errors = []
    if "trace buffer: banks of %d macros" % slices not in output:
        errors.append("the bench does not report banks of %d macros" % slices)
    if len(tests) != len(names):
        errors.append("%d of the %d test lines" % (len(tests), len(names)))
    if [line for line in output if line.startswith("BENCH")] != ["BENCH PASS"]:
        errors += [line for line in output if "error:" in line.lower() or line.startswith("BENCH")][:10] \
            or ["no result line"]
    return errors, summary


def check(name, stimulus, table, expect):
    check = Checker(name)
    model = Packer()
    pending = EMPTY
    status = {}
    for entry in table:
        row = entry["row"]
        if stimulus.preload and row == stimulus.preload[0]:
            model.lost = stimulus.preload[1]
        if entry["rst"]:
            model.reset()
            pending = EMPTY
        else:
            model.decide(row, pending, entry["trace_clear"], entry["loss_clear"])
            pending = entry["group"]
        status[row + 1] = (model.lost, model.stored, int(model.loss_flag), int(model.flush_waiting()))
        status.setdefault("line", {})[row + 3] = (model.next_line, int(model.wrapped))

    # Lines, row by row
    expected = {write[0]: write for write in model.writes}
    observed = []
    for entry in table:
        row = entry["row"]
        if entry["rst"]:
            continue
        if entry["line_valid"]:
            observed.append(row)
            want = expected.get(row)
            if check(want is not None, "row %d: unexpected line %d" % (row, entry["line_number"])):
                check(entry["line_number"] == want[1], "row %d: line number %d, expected %d"
                      % (row, entry["line_number"], want[1]))
                check(entry["line_data"] == want[2], "row %d: line %d data\n  got      %064x\n  expected %064x"
                      % (row, want[1], entry["line_data"], want[2]))
        if row in status and not any(e["rst"] for e in table[max(0, row - 4):row + 1]):
            lost, stored, loss_flag, flush_waiting = status[row]
            got = (entry["lost"], entry["stored"], entry["loss_flag"], entry["flush_waiting"])
            check(got == (lost, stored, loss_flag, flush_waiting),
                  "row %d: lost, stored, loss, flush waiting %s, expected %s" % (row, got, status[row]))
            line_status = status["line"].get(row)
            if line_status is not None:
                check((entry["next_line"], entry["wrapped"]) == line_status,
                      "row %d: next line, wrapped %s, expected %s"
                      % (row, (entry["next_line"], entry["wrapped"]), line_status))
        if len(check.errors) > 10:
            break
    missing = sorted(set(expected) - set(observed))
    check(not missing, "%d expected lines not written, first at row %s" % (len(missing), missing[:1]))

    # Decoder, session by session
    sessions = {}
    for write in model.writes:
        sessions.setdefault(write[3], []).append((write[1], write[2]))
    group_rows = {}
    session_of_row = {}
    session = 0
    clear_rows = set()
    # Group of stimulus row r reaches the decide stage in row r + 2.
    replay = Packer()
    pending = EMPTY
    for entry in table:
        row = entry["row"]
        if entry["rst"]:
            replay.reset()
            pending = EMPTY
            continue
        if replay.decide(row, pending, entry["trace_clear"], entry["loss_clear"]):
            clear_rows.add(row)
        session_of_row[row] = replay.session
        pending = entry["group"]
    for index, records in enumerate(stimulus.groups):
        if records and index + 2 in session_of_row:
            group_rows.setdefault(session_of_row[index + 2], []).append(records)
    stored_total = 0
    lost_total = 0
    pad_lines = 0
    for session, lines in sessions.items():
        try:
            items, pointers = decode(lines)
        except DecodeError as error:
            check(False, "session %d: %s" % (session, error))
            continue
        pad_lines += sum(1 for item in items if item[0] == "pad")
        starts = {}
        for position, item in enumerate(items):
            starts.setdefault(item[1], position)
        for line, pointer in pointers:
            first = starts.get(line)
            if check(first is not None, "session %d line %d: sync line with no item start" % (session, line)):
                check(items[first][2] == pointer, "session %d line %d: pointer %d, first item at %d"
                      % (session, line, pointer, items[first][2]))
                records = 0
                for item in items[first:]:
                    if item[0] == "record":
                        if item[3][0] == FULL:
                            break
                        records += 1
                check(records <= SLOTS - 1, "session %d line %d: %d records before a full one"
                      % (session, line, records))
        events = records_of(items, check)
        position = 0
        loss = 0
        for records in group_rows.get(session, []):
            # An overflow item ahead of a group counts the groups before it; when its count does not
            # match yet, it also counts this group, which must then be missing.
            if (position < len(events) and events[position][0] == "overflow" and loss > 0
                    and events[position][1] == min(loss, 0xFFFF)):
                loss = 0
                position += 1
            stored = events[position:position + len(records)]
            if stored == [("record", record) for record in records]:
                position += len(records)
                stored_total += len(records)
            else:
                loss += len(records)
                lost_total += len(records)
        while position < len(events) and events[position][0] == "overflow":
            check(loss > 0 and events[position][1] == min(loss, 0xFFFF),
                  "session %d: overflow count %d, expected %d" % (session, events[position][1], loss))
            loss = 0
            position += 1
        check(position == len(events), "session %d: %d decoded events left unmatched at event %d"
              % (session, len(events) - position, position))
        check(loss == 0, "session %d: %d lost records never reported" % (session, loss))

    # Test goals, listed ahead of the other errors
    goal = Checker(name)
    final = table[-1]
    cycles = sum(1 for entry in table if not entry["rst"])
    if "lost" in expect:
        goal(final["lost"] == expect["lost"], "%d records lost" % final["lost"])
    if expect.get("lossy"):
        goal(max(entry.get("lost", 0) for entry in table) > 0, "the overload lost no record")
    if "pads" in expect:
        goal(pad_lines == expect["pads"], "%d padded lines, expected %d" % (pad_lines, expect["pads"]))
    if expect.get("clears"):
        missed = [row for row in stimulus.clears if row not in clear_rows]
        goal(stimulus.clears and not missed, "clears after a long wait ignored at rows %s" % missed[:5])
    goal(final["flush_waiting"] == 0, "flush still waiting at the end")
    summary = ("%d cycles, %d lines, %d records stored, %d lost, %d padded lines, %d sessions"
               % (cycles, len(model.writes), stored_total, lost_total, pad_lines, len(sessions)))
    if clear_rows:
        summary += ", %d clears taken (%d required)" % (len(clear_rows), len(stimulus.clears))
    if name.startswith("sustained") or name in ("arm_stop", "long_group", "short_first"):
        window = [entry for entry in table if not entry["rst"] and entry["group"].any]
        nibbles = sum(sum(entry["group"].lengths) for entry in window)
        summary += ", %.1f coded bits a captured group" % (4.0 * nibbles / max(1, len(window)))
    return goal.errors + check.errors, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tests", nargs="*", default=list(TESTS) + list(TRACE_BUFFERS))
    parser.add_argument("--command", help="simulator command line to run instead of Verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-buffer-test", default="all", choices=["all", "random", "rotation"],
                        help="the test that the trace buffer bench runs")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "capture"))
    parser.add_argument("--use", action="append", default=[], metavar="FILE=PATH",
                        help="simulate PATH in place of the source FILE, to see the checks fail on a changed design")
    options = parser.parse_args()
    benches = {top: list(sources) for top, sources in BENCHES.items()}
    for swap in options.use:
        original, replacement = swap.split("=", 1)
        found = False
        for sources in benches.values():
            if original in sources:
                sources[sources.index(original)] = os.path.abspath(replacement)
                found = True
        if not found:
            parser.error("%s is not a source of the benches" % original)
    passed = 0
    failed = 0
    missed = 0
    for name in options.tests:
        try:
            if name in TRACE_BUFFERS:
                errors, summary = trace_buffer(name, options.command, options.work, benches,
                                               options.trace_buffer_test)
            elif name in TESTS:
                generator, expect = TESTS[name]
                stimulus = Stimulus(options.seed)
                generator(stimulus)
                table = simulate(name, stimulus, options.command, options.work, benches["tb_capture"])
                errors, summary = check(name, stimulus, table, expect)
            else:
                errors, summary = ["no such test"], "did not run"
        except (RuntimeError, ValueError, OSError) as error:
            errors, summary = [str(error)], "did not run"
        if errors and name in LISTED_MISSES:
            missed += 1
            print("LISTED MISS %s: %s (%s)" % (name, summary, LISTED_MISSES[name]))
            for error in errors[:3]:
                print("    " + error)
        elif errors:
            failed += 1
            print("FAIL %s: %s" % (name, summary))
            for error in errors[:10]:
                print("    " + error)
        elif name in LISTED_MISSES:
            failed += 1
            print("FAIL %s: passes but is listed as a miss; take it off LISTED_MISSES" % name)
        else:
            passed += 1
            print("PASS %s: %s" % (name, summary))
    if missed:
        print("%d listed misses ran and failed as written down" % missed)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
