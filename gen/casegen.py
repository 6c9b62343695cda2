#!/usr/bin/env python3
# Read filter case generator

import argparse
import random
import sys

CHANNELS = 2048
TARGETS = 16
LEVELS = 384
MAX_EVENTS = 512
CHUNK = 64
INF = 4095
KMER = 5
WIDTHS = (64, 70)

OPEN_LEVEL = 300        # open-pore current in level units
OPEN_THRESHOLD = 265    # P in level units
EVENT_THRESHOLD = 5     # T in raw units


# Fixed-point arithmetic of the segmenter and normalizer

def reciprocal(n):
    return ((1 << 17) + n) // (2 * n)


def event_mean(total, n):
    return (total * reciprocal(n) + (1 << 15)) >> 16


def normalize(mean, offset, scale):
    return min(max(((mean - offset) * scale + (1 << 11)) >> 12, 0), 255)


def aligned_horizon(events):
    return min(events, MAX_EVENTS) // CHUNK * CHUNK


# Pore model and targets

class PoreModel:
    def __init__(self, rng):
        self.level = [rng.randint(30, 220) for _ in range(4 ** KMER)]
        self.weight = [rng.choices((0, 1, 2, 3), (4, 3, 2, 1))[0] for _ in range(4 ** KMER)]

    def kmers(self, sequence):
        indexes = []
        for start in range(len(sequence) - KMER + 1):
            value = 0
            for base in sequence[start:start + KMER]:
                value = value * 4 + base
            indexes.append(value)
        return indexes


def random_sequence(rng, length):
    return [rng.randrange(4) for _ in range(length)]


class Target:
    def __init__(self, levels, weights):
        self.levels = list(levels)
        self.weights = list(weights)

    @classmethod
    def from_sequence(cls, pore, sequence):
        kmers = pore.kmers(sequence)[:LEVELS]
        return cls([pore.level[k] for k in kmers], [pore.weight[k] for k in kmers])


class Bank:
    def __init__(self, targets, thresholds, mask, index=1):
        self.targets = targets
        self.thresholds = thresholds  # (pass, bound) for n = 1 to 512
        self.mask = mask
        self.index = index


def early_thresholds(first=16, pass_slope=4, pass_base=0, bound_slope=24, bound_base=200, lead=36):
    # The band's event end runs about half a band ahead of the aligned path, so the
    # tables count from n - lead.
    table = []
    for n in range(1, MAX_EVENTS + 1):
        length = n - lead
        if length < first:
            table.append((0, INF))
        else:
            table.append((min(max(pass_slope * length + pass_base, 0), INF),
                          min(bound_slope * length + bound_base, INF - 1)))
    return table


def open_thresholds():
    return [(0, INF)] * MAX_EVENTS


# Channel signal

class ChannelSetup:
    def __init__(self, rng, number, action=0):
        self.number = number
        self.action = action
        self.offset = rng.randint(1000, 3000)
        self.scale = rng.randint(0x0E00, 0x1200)
        self.open_level = round(self.raw(OPEN_THRESHOLD))

    def raw(self, level):
        return self.offset + level * 4096 / self.scale


class Stream:
    def __init__(self, rng, setup, noise=1.0):
        self.rng = rng
        self.setup = setup
        self.noise = noise
        self.samples = []

    def current(self, level, noise=True):
        value = self.setup.raw(level)
        if noise and self.noise:
            value += self.rng.gauss(0.0, self.noise)
        return min(max(round(value), 0), 0xFFFF)

    def open(self, count):
        self.samples += [self.current(OPEN_LEVEL) for _ in range(count)]

    def events(self, levels, dwell=None, noise=True):
        for level in levels:
            count = dwell() if dwell else 5 + min(int(self.rng.expovariate(0.25)), 40)
            self.samples += [self.current(level, noise) for _ in range(count)]


# Reference segmenter, a second reading of the specification

def segment(samples, setup, threshold, timeout):
    reads = []
    phase = 'unknown'
    n = total = held = 0
    read = None

    def emit():
        read['events'].append(normalize(event_mean(total, n), setup.offset, setup.scale))

    for x in samples:
        if x is None:
            continue
        if phase == 'unknown':
            if x >= setup.open_level:
                phase = 'open'
        elif phase == 'open':
            if x < setup.open_level:
                read = {'events': [], 'end': None}
                reads.append(read)
                n, total, held, phase = 1, x, 1, 'read'
        elif x >= setup.open_level:
            if n >= 5:
                emit()
            read['end'] = 'end'
            phase = 'open'
        elif timeout and held >= timeout:
            if n >= 5:
                emit()
            read['end'] = 'timeout'
            phase = 'unknown'
        else:
            held += 1
            if (n >= 5 and abs(x * n - total) > threshold * n) or n == 255:
                emit()
                n, total = 1, x
            else:
                n += 1
                total += x
    return reads


# Reference aligner

def start_band(width):
    half = width // 2
    before = [INF] * width
    before[half] = 0
    return {'a': half, 'b': -half - 1, 'ref': False, 'last': [INF] * width, 'before': before}


def run_job(band, width, events, target, thresholds, horizon, steps=None):
    levels, weights = target.levels, target.weights
    while True:
        last = band['last']
        if band['b'] + width - 1 >= LEVELS - 1:
            ref = False
        else:
            ref = last[width - 1] < last[0]
        if not ref and band['a'] + 1 >= horizon:
            return ('live', horizon, min(last))

        a = band['a'] + (0 if ref else 1)
        b = band['b'] + (1 if ref else 0)
        shift = 1 if band['ref'] else 0
        before = band['before']
        cells = [INF] * width
        for k in range(width):
            i, j = a - k, b + k
            if i < 0 or j < 0 or j >= LEVELS:
                continue
            if ref:
                up = last[k + 1] if k + 1 < width else INF
                left = last[k]
                index = k + shift
            else:
                up = last[k]
                left = last[k - 1] if k >= 1 else INF
                index = k - 1 + shift
            diagonal = before[index] if 0 <= index < width else INF
            cost = abs(events[i] - levels[j]) << weights[j]
            cells[k] = min(min(up, left, diagonal) + cost, INF)
        band.update(a=a, b=b, ref=ref, before=last, last=cells)

        minimum = min(cells)
        n = a + 1
        pass_level, bound = thresholds[n - 1]
        if steps is not None:
            steps.append((n, a, b, minimum))
        if minimum < pass_level:
            return ('passed', n, minimum)
        if minimum > bound:
            return ('stopped', n, minimum)


def predict(read, bank, action, width, number, channel):
    """Record fields of one read, or None while it stays open."""
    events = read['events']
    ended = read['end'] is not None
    horizon = aligned_horizon(len(events))
    match, opposite = (2, 1) if action else (1, 2)
    none = (channel, number, 0, None, 0, 0, INF, 0, bank.index)

    if horizon == 0:
        if not ended:
            return None
        return none[:3] + (4 if read['end'] == 'timeout' else 3,) + none[4:]
    if bank.mask == 0:
        return none[:3] + (1,) + none[4:]

    live = [t for t in range(TARGETS) if bank.mask >> t & 1]
    outcome = {}
    bands = {t: start_band(width) for t in live}
    for chunk in range(horizon // CHUNK):
        end = CHUNK * (chunk + 1)
        for t in list(live):
            result = run_job(bands[t], width, events, bank.targets[t], bank.thresholds, end)
            outcome[t] = result
            if result[0] != 'live':
                live.remove(t)

        passed = [(o[1], o[2], t) for t, o in outcome.items() if o[0] == 'passed']
        if passed:
            count, cost, t = min(passed)
            return (channel, number, match, 0, t, 1, cost, count, bank.index)
        if not live:
            count, cost, t = max((o[1], -o[2], -t) for t, o in outcome.items())
            return (channel, number, opposite, 1, -t, 1, -cost, count, bank.index)
        if end == MAX_EVENTS or (ended and end == horizon):
            cost, t = min((outcome[t][2], t) for t in live)
            reason = 2 if end == MAX_EVENTS else 4 if read['end'] == 'timeout' else 3
            return (channel, number, 0, reason, t, 1, cost, end, bank.index)
    return None


# Case writer

class CaseWriter:
    def __init__(self, command):
        self.command = command
        self.setup_lines = []
        self.host = {}       # row -> directives before that row
        self.streams = {}
        self.dropped = set()
        self.expects = []

    def before_row(self, row, line):
        self.host.setdefault(row, []).append(line)

    def load_bank(self, index, bank, row=None):
        lines = []
        for t, target in enumerate(bank.targets):
            pairs = ' '.join('%d:%d' % pair for pair in zip(target.levels, target.weights))
            lines.append('levels %d %d %s' % (index, t, pairs))
        first = 1
        for n in range(2, MAX_EVENTS + 2):
            if n > MAX_EVENTS or bank.thresholds[n - 1] != bank.thresholds[first - 1]:
                lines.append('thresholds %d %d %d %d %d' % ((index, first, n - 1) + bank.thresholds[first - 1]))
                first = n
        lines.append('mask %d 0x%04x' % (index, bank.mask))
        for line in lines:
            if row is None:
                self.setup_lines.append(line)
            else:
                self.before_row(row, line)

    def write(self, path, comment=()):
        active = sorted(self.streams)
        rows = max(len(stream.samples) for stream in self.streams.values())
        for stream in self.streams.values():
            stream.open(rows - len(stream.samples))
        with open(path, 'w') as out:
            out.write('# generated by %s\n' % self.command)
            for line in comment:
                out.write('# %s\n' % line)
            for line in self.setup_lines:
                out.write(line + '\n')
            out.write('active %s\n' % ' '.join(str(c) for c in active))
            for row in range(rows):
                for line in self.host.get(row, ()):
                    out.write(line + '\n')
                values = ' '.join(str(self.streams[c].samples[row]) for c in active)
                out.write('%s %s\n' % ('drop' if row in self.dropped else 'row', values))
            for line in self.host.get(rows, ()):
                out.write(line + '\n')
            for line in self.expects:
                out.write(line + '\n')
        return rows


def expect_line(fields, width=None):
    text = ' '.join('*' if value is None else str(value) for value in fields)
    return ('expect_width %d %s' % (width, text)) if width else 'expect ' + text


def add_expects(writer, setups, banks_at_start, timeout, skip=()):
    """Expected records of every read that the reference can decide."""
    for number, setup in setups.items():
        stream = writer.streams[number]
        samples = [None if row in writer.dropped else x for row, x in enumerate(stream.samples)]
        reads = segment(samples, setup, EVENT_THRESHOLD, timeout)
        for index, read in enumerate(reads):
            read_number = index + 1
            if (number, read_number) in skip:
                continue
            bank = banks_at_start(number, read_number)
            results = {w: predict(read, bank, setup.action, w, read_number, number) for w in WIDTHS}
            if results[64] is None and results[70] is None:
                continue
            if results[64] == results[70]:
                writer.expects.append(expect_line(results[64]))
            else:
                for w in WIDTHS:
                    if results[w] is not None:
                        writer.expects.append(expect_line(results[w], w))


def add_channel(writer, rng, number, action=0, noise=1.0):
    setup = ChannelSetup(rng, number, action)
    writer.setup_lines.append('settings %d %d %d %d' % (number, setup.open_level, setup.offset, setup.scale))
    writer.setup_lines.append('control %d 1 %d' % (number, action))
    stream = Stream(rng, setup, noise)
    writer.streams[number] = stream
    return setup, stream


def common_setup(writer, bank, timeout=0):
    writer.setup_lines += ['event_threshold %d' % EVENT_THRESHOLD, 'read_timeout %d' % timeout, 'idle 0']
    # Bank 0 is active after reset and cannot be written, so the first tables go to bank 1.
    writer.load_bank(1, bank)
    writer.setup_lines.append('commit 1')


def make_targets(rng, pore):
    return [Target.from_sequence(pore, random_sequence(rng, LEVELS + KMER - 1)) for _ in range(TARGETS)]


def random_levels(rng, pore, count):
    return [pore.level[k] for k in pore.kmers(random_sequence(rng, count + KMER - 1))]


def distinct_levels(rng, count, low=40, high=220, step=3 * EVENT_THRESHOLD):
    levels = [rng.randint(low, high)]
    while len(levels) < count:
        value = rng.randint(low, high)
        if abs(value - levels[-1]) >= step:
            levels.append(value)
    return levels


# Presets

def preset_mixed(rng, writer, channels, reads_per_channel, lengths, trace=None, switch_row=None):
    pore = PoreModel(rng)
    targets = make_targets(rng, pore)

    # targets 12 to 15 start with nearly the levels of targets 0 to 3, so one read can pass two targets
    for t in range(4):
        near = [min(max(v + rng.randint(-1, 1), 0), 255) for v in targets[t].levels[:120]]
        targets[12 + t] = Target(near + targets[12 + t].levels[120:],
                                 targets[t].weights[:120] + targets[12 + t].weights[120:])
    first = Bank(targets, early_thresholds(pass_slope=3, pass_base=-40), 0xFFFF)
    second = Bank(first.targets[::-1], early_thresholds(first=20, pass_slope=3), 0x0FF0, index=0)
    common_setup(writer, first)
    if trace is not None:
        writer.setup_lines.append('trace %d' % trace)

    setups = {}
    for number in channels:
        setup, stream = add_channel(writer, rng, number, action=rng.randrange(2))
        setups[number] = setup
        stream.open(rng.randint(5, 40))
        for _ in range(reads_per_channel):
            # take each read from a target or from random sequence
            length = rng.randint(*lengths)
            if rng.random() < 0.6:
                target = first.targets[rng.randrange(TARGETS)]
                levels = target.levels[:min(length, LEVELS)]
            else:
                levels = random_levels(rng, pore, length)
            stream.events(levels)
            stream.open(rng.randint(10, 120))

    writer.dropped.update(rng.sample(range(50, 400), 2))

    # switch banks once, after a write to the active bank that must be refused
    starts = {}
    if switch_row is not None:
        writer.before_row(switch_row, 'thresholds 1 1 512 0 4095')
        writer.load_bank(0, second, switch_row)
        writer.before_row(switch_row, 'commit 0')
        for number, stream in writer.streams.items():
            samples = [None if row in writer.dropped else x for row, x in enumerate(stream.samples[:switch_row])]
            starts[number] = len(segment(samples, setups[number], EVENT_THRESHOLD, 0))

    def bank_of(number, read_number):
        if switch_row is not None and read_number > starts[number]:
            return second
        return first

    return setups, bank_of


# Full load and overload

LATE_PASS = 500      # first count at which a pass or stop can happen
PASS_LATE = 1800     # pass level from LATE_PASS on, between close and loose reads
TAIL_STEP = 9        # levels above and below the last target level in a read's tail


def family_targets(rng):
    """Sixteen near copies of one window, so that a read that follows one follows them all."""
    base = distinct_levels(rng, LEVELS, step=18)
    weights = [rng.choices((0, 1, 2), (5, 3, 2))[0] for _ in range(LEVELS)]
    # the tail of a long read sits on the last levels, so weight them 0
    weights[-8:] = [0] * 8
    targets = []
    for _ in range(TARGETS):
        targets.append(Target([min(max(v + rng.randint(-2, 2), 0), 255) for v in base], weights))
    return base, targets


def late_thresholds():
    return [(0, INF)] * (LATE_PASS - 1) + [(PASS_LATE, INF - 1)] * (MAX_EVENTS - LATE_PASS + 1)


def family_read(rng, base, kind, length):
    """Levels of one read: close and loose reads follow the window, random ones do not."""
    if kind == 'random':
        return distinct_levels(rng, length, step=18)
    levels = []
    for i in range(length):
        if i < LEVELS:
            level = base[i] + (rng.choice((-3, 3)) if kind == 'loose' else 0)
        else:
            level = base[-1] + (TAIL_STEP if (i - LEVELS) % 2 == 0 else -TAIL_STEP)
        levels.append(level)
    return levels


def preset_full_load(rng, writer, rows, ramp, trace_start):
    base, targets = family_targets(rng)
    bank = Bank(targets, late_thresholds(), 0xFFFF)
    common_setup(writer, bank)
    trace = rng.randrange(CHANNELS)
    writer.setup_lines.append('trace %d' % trace)
    kinds = ('close', 'loose', 'random', 'short')
    mix = (45, 35, 10, 10)
    for number in range(CHANNELS):
        _, stream = add_channel(writer, rng, number, action=rng.randrange(2))
        # the first read starts at a random row of the ramp, every later one after a short open gap
        stream.open(trace_start if number == trace else rng.randint(1, ramp))
        first = True
        while len(stream.samples) < rows:
            kind = rng.choices(kinds, mix)[0]
            if number == trace and first:
                kind = 'loose'
            first = False
            if kind == 'short':
                levels = family_read(rng, base, rng.choice(('close', 'loose')), rng.randint(64, LATE_PASS - 1))
            else:
                levels = family_read(rng, base, kind, rng.randint(MAX_EVENTS, MAX_EVENTS + 28))
            stream.events(levels, dwell=lambda: 5)
            stream.open(rng.randint(1, 4))
        del stream.samples[rows:]
    return trace


WAVE_KINDS = ('close', 'loose', 'random')


def wave_setup(rng, writer):
    base, targets = family_targets(rng)
    common_setup(writer, Bank(targets, late_thresholds(), 0xFFFF))
    return base


def preset_wave(rng, writer, rows, start, length):
    base = wave_setup(rng, writer)
    for number in range(CHANNELS):
        _, stream = add_channel(writer, rng, number, action=rng.randrange(2))
        stream.open(start)
        stream.events(family_read(rng, base, rng.choice(WAVE_KINDS), length), dwell=lambda: 5)
        stream.open(max(rows - len(stream.samples), 1))
        del stream.samples[rows:]
    return base


# Reads of the race wave that go on after their second chunk, to be disabled or timed out while it waits
RACE_CHANNELS = (400, 401) + tuple(range(1000, 1020))
RACE_EVENTS = 40


def preset_wave_races(rng, writer, rows, start, length):
    """The wave, with the reads of RACE_CHANNELS held open beyond their last full chunk.

    The extra events carry no noise, so every other channel draws the same
    numbers as in the plain wave and its read is the same.
    """
    base = preset_wave(rng, writer, rows, start, length)
    end = start + 5 * length
    for number in RACE_CHANNELS:
        stream = writer.streams[number]
        for index in range(RACE_EVENTS):
            level = base[-1] + (TAIL_STEP if index % 2 == 0 else -TAIL_STEP)
            first = end + 5 * index
            stream.samples[first:first + 5] = [stream.current(level, noise=False)] * 5
        del stream.samples[rows:]


# Channels of the reset wave: reads across the reset, reads that start while
# the memory side is down, and reads that start once it is up again
RESET_WAVE = 1280
RESET_DURING = 1536
RESET_DURING_ROWS = (340, 440)
RESET_AFTER_ROW = 470


def preset_wave_reset(rng, writer, rows, start, length):
    base = wave_setup(rng, writer)
    for number in range(CHANNELS):
        _, stream = add_channel(writer, rng, number, action=rng.randrange(2))
        kind = rng.choice(WAVE_KINDS)
        if number < RESET_WAVE:
            # even channels end with their first chunk, odd ones are still open at the reset
            stream.open(start)
            stream.events(family_read(rng, base, kind, length + (number % 2) * CHUNK // 2), dwell=lambda: 5)
        elif number < RESET_DURING:
            stream.open(rng.randint(*RESET_DURING_ROWS))
            stream.events(family_read(rng, base, kind, 20), dwell=lambda: 5)
        else:
            stream.open(RESET_AFTER_ROW)
            stream.events(family_read(rng, base, kind, length), dwell=lambda: 5)
        stream.open(max(rows - len(stream.samples), 1))
        del stream.samples[rows:]


def preset_flood_full(rng, writer, rows, ramp):
    """Blocks of 10-event reads on every channel, between reads that keep the lanes and the SDRAM busy."""
    base, targets = family_targets(rng)
    bank = Bank(targets, late_thresholds(), 0xFFFF)
    common_setup(writer, bank)
    for number in range(CHANNELS):
        _, stream = add_channel(writer, rng, number, action=rng.randrange(2))
        stream.open(rng.randint(1, ramp))
        flood = rng.random() < 0.5
        while len(stream.samples) < rows:
            if flood:
                for _ in range(rng.randint(15, 45)):
                    stream.events(distinct_levels(rng, 10, step=18), dwell=lambda: 5)
                    stream.open(rng.randint(1, 4))
            else:
                kind = rng.choice(('close', 'loose', 'random'))
                length = rng.randint(64, LATE_PASS - 1) if rng.random() < 0.5 else rng.randint(MAX_EVENTS,
                                                                                                MAX_EVENTS + 28)
                stream.events(family_read(rng, base, kind, length), dwell=lambda: 5)
                stream.open(rng.randint(1, 4))
            flood = not flood
        del stream.samples[rows:]


# Host program

HOST_TRACE_START = 12
HOST_SWITCH_ROW = 300


def preset_host_program(rng, writer):
    pore = PoreModel(rng)
    targets = make_targets(rng, pore)
    first = Bank(targets, early_thresholds(pass_slope=10), 0xFFFF)
    second = Bank(targets[::-1], early_thresholds(first=20, pass_slope=3), 0x0FF0, index=0)
    common_setup(writer, first)

    # one aligned read and one short read per channel, every event 5 samples long
    channels = sorted(rng.sample(range(CHANNELS), 5))
    traced = rng.choice(channels)
    setups = {}
    for number in channels:
        setup, stream = add_channel(writer, rng, number, action=rng.randrange(2))
        setups[number] = setup
        stream.open(HOST_TRACE_START if number == traced else rng.randint(3, 20))
        length = rng.randint(66, 76)
        if number == traced or rng.random() < 0.6:
            levels = first.targets[rng.randrange(TARGETS)].levels[:length]
        else:
            levels = distinct_levels(rng, length)
        stream.events(levels, dwell=lambda: 5)
        stream.open(rng.randint(2, 8))
        stream.events(distinct_levels(rng, rng.randint(8, 12)), dwell=lambda: 5)
        stream.open(10)

    # The arm comes one row before the traced read starts. The bank switch
    # comes while every first read is still open, so bank 1 stays bound and
    # the mask write after the commit is refused.
    writer.before_row(HOST_TRACE_START - 1, 'trace %d' % traced)
    writer.load_bank(0, second, HOST_SWITCH_ROW)
    writer.before_row(HOST_SWITCH_ROW, 'commit 0')
    writer.before_row(HOST_SWITCH_ROW, 'mask 1 0x7fff')
    starts = {number: len(segment(stream.samples[:HOST_SWITCH_ROW], setups[number], EVENT_THRESHOLD, 0))
              for number, stream in writer.streams.items()}
    add_expects(writer, setups, lambda number, read: second if read > starts[number] else first, 0)
    return traced


def build(preset, seed, width, command, path, rows=None, events=None):
    rng = random.Random(seed)
    writer = CaseWriter(command)
    comment = []

    if preset in ('ci', 'mixed'):
        if preset == 'ci':
            channels = [3, 700, 1500, 2047]
            setups, bank_of = preset_mixed(rng, writer, channels, 4, (70, 150), trace=700, switch_row=1500)
        else:
            channels = sorted(rng.sample(range(CHANNELS), 8))
            setups, bank_of = preset_mixed(rng, writer, channels, 5, (40, 300), trace=channels[4], switch_row=2500)
        add_expects(writer, setups, bank_of, 0)

    elif preset == 'flood':
        pore = PoreModel(rng)
        bank = Bank(make_targets(rng, pore), early_thresholds(), 0xFFFF)
        common_setup(writer, bank)
        setups = {}
        for number in range(100, 116):
            setup, stream = add_channel(writer, rng, number)
            setups[number] = setup
            stream.open(rng.randint(1, 8))
            while len(stream.samples) < 1800:
                stream.events(distinct_levels(rng, 10), dwell=lambda: rng.randint(5, 7))
                stream.open(rng.randint(1, 6))
        add_expects(writer, setups, lambda c, r: bank, 0)
        comment.append('reads of 10 events at one event per 5 to 7 samples on 16 channels')

    elif preset == 'equal_levels':
        flat = Target([128] * LEVELS, [1] * LEVELS)
        bank = Bank([flat] * TARGETS, open_thresholds(), 0xFFFF)
        common_setup(writer, bank)
        setups = {}
        setup, stream = add_channel(writer, rng, 9, noise=0)
        setups[9] = setup
        stream.open(10)
        stream.events([120, 136] * 70, dwell=lambda: 5, noise=False)
        stream.open(20)
        stream.events([128, 128 + 3 * EVENT_THRESHOLD] * 40, dwell=lambda: 6, noise=False)
        stream.open(20)

        # At scale 1/16 both currents normalize to 128, so every cell costs 0 and every move is a tie.
        writer.setup_lines.append('trace 10')
        setup = ChannelSetup(rng, 10)
        setup.scale = 0x0100
        setup.open_level = round(setup.raw(OPEN_THRESHOLD))
        writer.setup_lines += ['settings 10 %d %d %d' % (setup.open_level, setup.offset, setup.scale),
                               'control 10 1 0']
        stream = Stream(rng, setup, 0)
        writer.streams[10] = stream
        setups[10] = setup
        stream.open(10)
        stream.events([128, 128 + 7 / 16] * 70, dwell=lambda: 5, noise=False)
        stream.open(20)

        add_expects(writer, setups, lambda c, r: bank, 0)
        comment.append('every target level 128, events of channel 9 at 120 and 136, then 128 and 143,'
                       ' events of channel 10 all at 128')

    elif preset == 'band_end':
        pore = PoreModel(rng)
        runs = distinct_levels(rng, LEVELS // 2)
        stair = Target([v for v in runs for _ in range(2)], [1] * LEVELS)
        bank = Bank([stair] + make_targets(rng, pore)[1:], open_thresholds(), 0x0001)
        common_setup(writer, bank)
        writer.setup_lines.append('trace 21')
        setup, stream = add_channel(writer, rng, 21, noise=0.5)
        stream.open(10)
        stream.events(runs + distinct_levels(rng, 80), dwell=lambda: rng.randint(5, 9))
        stream.open(20)
        add_expects(writer, {21: setup}, lambda c, r: bank, 0)
        comment.append('target 0 holds each level twice, the read one event per pair then 80 more')

    elif preset == 'saturation':
        pore = PoreModel(rng)
        targets = make_targets(rng, pore)
        for target in targets:
            target.weights = [3] * LEVELS
        bank = Bank(targets, open_thresholds(), 0xFFFF)
        common_setup(writer, bank)
        setups = {}
        for number in (0, 1):
            setup, stream = add_channel(writer, rng, number)
            setups[number] = setup
            stream.open(10)
            stream.events(distinct_levels(rng, 530), dwell=lambda: rng.randint(5, 6))
            stream.open(20)
        add_expects(writer, setups, lambda c, r: bank, 0)
        comment.append('weight 3 everywhere, random reads past 512 events, no pass and no stop')

    elif preset == 'pass_bound':
        pore = PoreModel(rng)
        targets = make_targets(rng, pore)
        bank = Bank(targets, open_thresholds(), 0x0001)
        setup = ChannelSetup(rng, 40)
        stream = Stream(rng, setup, 1.0)
        stream.open(10)
        stream.events(targets[0].levels[:140])
        stream.open(20)

        # find counts with exactly one step at the chosen band width
        reads = segment(stream.samples, setup, EVENT_THRESHOLD, 0)
        events = reads[0]['events']
        trail = []
        run_job(start_band(width), width, events, targets[0], bank.thresholds, aligned_horizon(len(events)), trail)
        single = []
        for n in range(40, 128):
            costs = [m for (count, _, _, m) in trail if count == n]
            if len(costs) == 1 and costs[0] > 1:
                single.append((n, costs[0]))
        (equal_n, equal_cost), (above_n, above_cost) = single[0], single[3]
        table = list(bank.thresholds)
        table[equal_n - 1] = (equal_cost, equal_cost)
        table[above_n - 1] = (above_cost + 1, above_cost - 1)
        bank.thresholds = table

        common_setup(writer, bank)
        writer.setup_lines += ['settings 40 %d %d %d' % (setup.open_level, setup.offset, setup.scale),
                               'control 40 1 0']
        writer.streams[40] = stream
        add_expects(writer, {40: setup}, lambda c, r: bank, 0)
        comment.append('at band width %d pass and bound are both %d at count %d, where the cost is %d'
                       % (width, equal_cost, equal_n, equal_cost))
        comment.append('pass %d above bound %d at count %d, where the cost is %d'
                       % (above_cost + 1, above_cost - 1, above_n, above_cost))

    elif preset == 'timeout':
        pore = PoreModel(rng)
        bank = Bank(make_targets(rng, pore), open_thresholds(), 0x0003)
        timeout = 64 * 6
        common_setup(writer, bank, timeout)
        setups = {}
        for number, first_dwell in ((5, 6), (6, 11)):
            setup, stream = add_channel(writer, rng, number, noise=0)
            setups[number] = setup
            stream.open(10)
            levels = distinct_levels(rng, 64)
            stream.events(levels[:1], dwell=lambda: first_dwell, noise=False)
            stream.events(levels[1:], dwell=lambda: 6, noise=False)
            stream.events(distinct_levels(rng, 5), dwell=lambda: 6, noise=False)
            stream.open(20)
            stream.events(distinct_levels(rng, 70), dwell=lambda: 6, noise=False)
            stream.open(20)
        add_expects(writer, setups, lambda c, r: bank, timeout)
        comment.append('read timeout %d samples, so the first read of channel 5 times out as its'
                       ' 64th event closes, and that of channel 6 one sample into its 64th event' % timeout)

    elif preset in ('requeue', 'overrun'):
        pore = PoreModel(rng)
        targets = make_targets(rng, pore)
        for t in (3, 7, 9):
            targets[t] = Target(distinct_levels(rng, LEVELS), targets[t].weights)
        bank = Bank(targets, early_thresholds(), 0xFFFF)
        common_setup(writer, bank)
        latency = 20 if preset == 'requeue' else 400
        writer.setup_lines.append('latency %d' % latency)
        setup, stream = add_channel(writer, rng, 12, noise=0.5)
        stream.open(10)
        stream.events(targets[3].levels[:64], dwell=lambda: 6)
        stream.open(2)
        stream.events(random_levels(rng, pore, 70), dwell=lambda: 5)
        stream.open(2)
        stream.events(targets[7].levels[:80], dwell=lambda: 6)
        stream.open(500)
        stream.events(targets[9].levels[:100], dwell=lambda: 6)
        stream.open(20)

        # disable the channel while the first chunk of read 5 is queued, then enable it again
        start = len(stream.samples)
        stream.events(distinct_levels(rng, 70), dwell=lambda: 6, noise=False)
        stream.open(20)
        writer.before_row(start + 64 * 6 + 3, 'control 12 0 0')
        writer.before_row(start + 64 * 6 + 10, 'control 12 1 0')
        writer.expects.append(expect_line((12, 5, 0, 6, 0, 0, INF, 0, 1)))
        skip = ((12, 5),)
        if preset == 'overrun':
            writer.expects.append(expect_line((12, 3, 0, 5, 0, 0, INF, 0, 1)))
            skip += ((12, 3),)
            comment.append('chunks are served %d rows after they are ready, so read 3 finds both entries'
                           ' held' % latency)
        else:
            comment.append('chunks are served %d rows after they are ready, so read 2 starts while the'
                           ' chunk of read 1 is queued' % latency)
        comment.append('the channel is disabled while the first chunk of read 5 is queued')
        add_expects(writer, {12: setup}, lambda c, r: bank, 0, skip)

    elif preset == 'single_target':
        pore = PoreModel(rng)
        targets = make_targets(rng, pore)
        targets[0] = Target(distinct_levels(rng, LEVELS), targets[0].weights)
        bank = Bank(targets, early_thresholds(first=114), 0x0001)
        common_setup(writer, bank)
        setup, stream = add_channel(writer, rng, 5, noise=0.5)
        stream.open(10)
        stream.events(targets[0].levels[:200], dwell=lambda: 5)
        stream.open(40)
        add_expects(writer, {5: setup}, lambda c, r: bank, 0)
        comment.append('one channel with one live target, whose read can pass only from count %d, in its'
                       ' third chunk' % (114 + 36))
        comment.append('every chunk has one job, so each lane is idle after a paused job for about 64 ms')

    elif preset == 'trace_ready':
        pore = PoreModel(rng)
        targets = make_targets(rng, pore)
        for t in (2, 5):
            targets[t] = Target(distinct_levels(rng, LEVELS), targets[t].weights)
        bank = Bank(targets, early_thresholds(), 0x0024)
        common_setup(writer, bank)
        writer.setup_lines.append('trace 100')
        setups = {}
        setup, stream = add_channel(writer, rng, 100, noise=0.5)
        setups[100] = setup
        stream.open(2)
        stream.events(targets[2].levels[:70], dwell=lambda: 5)
        stream.open(20)
        setup, stream = add_channel(writer, rng, 1900, noise=0.5)
        setups[1900] = setup
        stream.open(40)
        for _ in range(2):
            stream.events(distinct_levels(rng, 66), dwell=lambda: 5)
            stream.open(2)
        third = len(stream.samples)
        stream.events(distinct_levels(rng, 20), dwell=lambda: 5)
        stream.open(20)
        add_expects(writer, setups, lambda c, r: bank, 0, skip=((1900, 1), (1900, 2), (1900, 3)))
        comment.append('the first read of channel 100 is traced and passes in its first chunk, and channel 1900'
                       ' starts its third read in row %d' % third)

    elif preset == 'host_program':
        traced = preset_host_program(rng, writer)
        comment.append('5 channels, each with a read of 66 to 76 events and one of 8 to 12 events, every event'
                       ' 5 samples long')
        comment.append('channel %d is armed before row %d and its first read starts in row %d'
                       % (traced, HOST_TRACE_START - 1, HOST_TRACE_START))
        comment.append('bank 0 is loaded and committed before row %d, and the mask write of bank 1 that follows is'
                       ' refused while its first reads are open' % HOST_SWITCH_ROW)
    elif preset == 'trace_rearm':
        pore = PoreModel(rng)
        targets = make_targets(rng, pore)
        wide = Bank(targets, open_thresholds(), 0xFFFF)
        narrow = Bank(targets, early_thresholds(), 0x0001, index=0)
        common_setup(writer, wide)
        writer.setup_lines.append('trace 100')
        setups = {}

        # The traced read's 16 jobs run to the end of its first chunk, which
        # is ready a row after that of an untraced read on channel 99.
        for number, lead in ((99, 1), (100, 2)):
            setup, stream = add_channel(writer, rng, number, noise=0.5)
            setups[number] = setup
            stream.open(lead)
            stream.events(distinct_levels(rng, 70), dwell=lambda: 5)
            stream.open(20)
        ready = 2 + CHUNK * 5

        # bank 0 leaves target 0 alone live, so the next trace fills one bank
        switch = ready + 8
        writer.load_bank(0, narrow, switch)
        writer.before_row(switch, 'commit 0')

        # arm channel 1900 during the capture, then end the capture with a disable
        rearm = ready + 18
        writer.before_row(rearm, 'trace 1900')
        writer.before_row(rearm, 'control 100 0 0')
        setup, stream = add_channel(writer, rng, 1900, noise=0.5)
        setups[1900] = setup
        stream.open(rearm + 10)
        stream.events(targets[0].levels[:70], dwell=lambda: 5)
        stream.open(20)
        writer.expects.append(expect_line((100, 1, 0, 6, 0, 0, INF, 0, 1)))
        add_expects(writer, setups, lambda c, r: narrow if c == 1900 else wide, 0, skip=((100, 1),))
        comment.append('the first read of channel 100 is traced on 16 live targets, and its first chunk is'
                       ' ready in row %d, a row after that of channel 99' % ready)
        comment.append('bank 0 with target 0 alone is committed before row %d, and channel 1900 is armed and'
                       ' channel 100 disabled before row %d' % (switch, rearm))

    elif preset == 'full_load':
        rows = rows or 3200
        trace = preset_full_load(rng, writer, rows, ramp=500, trace_start=250)
        comment.append('%d channels at one event per 5 samples, first reads starting at random in rows 1 to 500,'
                       ' then reads of 512 to 540 events and some of 64 to 499' % CHANNELS)
        comment.append('close reads pass from count %d, loose ones reach the limit, random ones stop at %d'
                       % (LATE_PASS, LATE_PASS))
        comment.append('channel %d is traced, its first read is a loose read from row 250' % trace)
        comment.append('no expect lines, since the reference aligner is too slow for this many reads')

    elif preset in ('wave', 'wave_races', 'wave_reset'):
        rows = rows or dict(wave=700, wave_races=760, wave_reset=820)[preset]
        events = events or (64 if preset == 'wave_reset' else 128)
        if preset == 'wave':
            preset_wave(rng, writer, rows, start=10, length=events)
            comment.append('every channel starts a read of %d events at one event per 5 samples in row 10, so'
                           ' 2,048 chunks become ready in one row' % events)
        elif preset == 'wave_races':
            preset_wave_races(rng, writer, rows, start=10, length=events)
            comment.append('the wave of %d events from row 10, with the reads of channels %s held open for %d more'
                           ' events after their last full chunk' % (events, ' '.join(map(str, RACE_CHANNELS)),
                                                                   RACE_EVENTS))
        else:
            preset_wave_reset(rng, writer, rows, start=10, length=events)
            comment.append('channels 0 to %d start reads of %d or %d events in row 10, so their first chunks become'
                           ' ready in one row' % (RESET_WAVE - 1, events, events + CHUNK // 2))
            comment.append('channels %d to %d start reads of 20 events in rows %d to %d, and channels %d to %d reads'
                           ' of %d events in row %d' % ((RESET_WAVE, RESET_DURING - 1) + RESET_DURING_ROWS
                                                        + (RESET_DURING, CHANNELS - 1, events, RESET_AFTER_ROW)))
        comment.append('no expect lines, since the reference aligner is too slow for this many reads')

    elif preset == 'flood_full':
        rows = rows or 2000
        preset_flood_full(rng, writer, rows, ramp=100)
        comment.append('%d channels at one event per 5 samples, each alternating blocks of 15 to 45 reads of'
                       ' 10 events with one read of 64 to 499 or 512 to 540 events' % CHANNELS)
        comment.append('no expect lines, since the reference aligner is too slow for this many reads')

    else:
        raise SystemExit('casegen: unknown preset %s' % preset)

    rows = writer.write(path, comment)
    print('casegen: %s: %d rows, %d channels, %d expected records' % (path, rows, len(writer.streams),
                                                                   len(writer.expects)))


PRESETS = ('ci', 'mixed', 'flood', 'equal_levels', 'band_end', 'saturation', 'pass_bound', 'timeout',
           'requeue', 'overrun', 'single_target', 'trace_ready', 'host_program', 'trace_rearm', 'full_load', 'wave',
           'wave_races', 'wave_reset', 'flood_full')


def main():
    parser = argparse.ArgumentParser(description='Write a read filter case file.')
    parser.add_argument('--preset', required=True, choices=PRESETS)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--width', type=int, choices=WIDTHS, default=70,
                        help='band width whose costs set the pass_bound table')
    parser.add_argument('--rows', type=int, help='rows of the full_load, flood_full and wave presets')
    parser.add_argument('--events', type=int, help='events per read of the wave presets (128, 64 for wave_reset)')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    command = 'gen/casegen.py --preset %s --seed %d' % (options.preset, options.seed)
    if options.preset == 'pass_bound':
        command += ' --width %d' % options.width
    if options.rows:
        command += ' --rows %d' % options.rows
    if options.events:
        command += ' --events %d' % options.events
    command += ' --out %s' % options.out
    build(options.preset, options.seed, options.width, command, options.out, options.rows, options.events)


if __name__ == '__main__':
    main()
