#!/usr/bin/env python3
"""Top-level testbench stimulus from a model case."""

import argparse
import sys

CHANNELS = 2048
LEVELS = 384
MAX_WORDS = 256
CHUNK = 64
MAX_EVENTS = 512
MIN_EVENT = 5
MAX_EVENT = 255

# register map
EVENT_THRESHOLD = 0x00000C
READ_TIMEOUT = 0x000010
TARGET_MASK = 0x000014
TRACE_CONTROL = 0x00001C
TEST_CONTROL = 0x000024
DISPATCH_LIMIT = 0x000028
CHANNEL_BASE = 0x010000
LEVEL_BASE = 0x100000
THRESHOLD_BASE = 0x110000
TRACE_BASE = 0x120000

# TEST_CONTROL bits
LANE_ONE_FIRST = 1
HOLD_CHUNKS = 2

# A held chunk waits in the model until this many rows have passed.
HOLD_LATENCY = 1000000

# scenario actions placed before a chosen row
ACTIONS = {
    'link_stop': 'link_stop',
    'link_reset': 'link_reset',
    'memory_reset_store': 'memory_reset_store',
    'memory_reset_load': 'memory_reset_load',
    'core_reset': 'core_reset',
    'core_reset_load': 'core_reset_load',
    'transmit_reset': 'transmit_reset',
    'memory_reset_held': 'memory_reset_now',
    'memory_reset_now': 'memory_reset_now',
    'host_errors': 'host_errors',
    'link_reset_short': 'link_reset_short',
    'start_in_flight': 'start_in_flight',
    'start_in_flight_disable': 'start_in_flight_disable',
    'receive_reset': 'receive_reset',
    'transmit_reset_now': 'transmit_reset_now',
    'core_reset_now': 'core_reset_now',
    'records_held': 'records_held',
    'link_loss_burst': 'link_loss_burst',
    'memory_reset_burst': 'memory_reset_burst',
    'trace_ready': 'trace_ready',
    'trace_rearm': 'trace_rearm',
    'memory_reset_full': 'memory_reset_full',
    'lock_loss': 'lock_loss',
    'read_count': 'read_count',
}

# actions that go ahead of the directives placed before their row
EARLY = {'records_held', 'link_loss_burst', 'memory_reset_burst'}

# actions that cut the row they hit, which the model then sees as dropped
CUTTING = {'link_stop', 'link_reset'}


def number(text):
    return int(text, 0)


def fail(message):
    print('make_stimulus: ' + message, file=sys.stderr)
    sys.exit(1)


def read_case(path):
    with open(path) as handle:
        return handle.read().splitlines()


def is_row(words):
    return bool(words) and words[0] in ('row', 'drop')


def cut_case(lines, rows, crc_every):
    """Keep directives and rows up to a row count, without expect lines."""
    kept = []
    seen = 0
    for line in lines:
        words = line.split()
        if not words or words[0].startswith('#'):
            kept.append(line)
            continue
        if words[0] in ('expect', 'expect_width'):
            continue
        # the hardware serves chunks at once, so a case latency is replaced by holds
        if words[0] == 'latency':
            kept.append('# case latency dropped: ' + line)
            continue
        if is_row(words):
            if rows is not None and seen >= rows:
                break
            # turn every n-th row into a row with a bad CRC
            if crc_every and words[0] == 'row' and seen % crc_every == crc_every - 1:
                line = 'drop ' + ' '.join(words[1:])
            seen += 1
        kept.append(line)
    return kept, seen


def mirror_tables(lines):
    """Copy the bank 1 tables of the setup into bank 0, after the setup's commit of bank 1."""
    copies = []
    for line in lines:
        words = line.split()
        if is_row(words):
            break
        if words and words[0] in ('levels', 'thresholds', 'mask') and words[1] == '1':
            copies.append(' '.join([words[0], '0'] + words[2:]))
    if not copies:
        fail('the case has no bank 1 tables to copy')
    return copies


def enabled_before(lines, row):
    """Channels enabled before a row, with their match actions."""
    enabled = {}
    seen = 0
    for line in lines:
        words = line.split()
        if is_row(words):
            if seen == row:
                break
            seen += 1
        elif words and words[0] == 'control':
            channel, enable, action = (number(w) for w in words[1:4])
            if enable:
                enabled[channel] = action
            else:
                enabled.pop(channel, None)
    return enabled


def loss_lines(lines, row):
    """Put every enabled channel in phase unknown before a row, as a link loss does, for the model only.

    The model has no link, so it sees the loss as a disable and an enable of
    every channel. The stimulus leaves these lines out.
    """
    enabled = enabled_before(lines, row)
    if not enabled:
        fail('no channel is enabled before the link loss at row %d' % row)
    out = ['# link_loss']
    for channel, action in sorted(enabled.items()):
        out += ['control %d 0 %d' % (channel, action), 'control %d 1 %d' % (channel, action)]
    return out + ['# link_loss_end']


def insert_lines(lines, inserts, lanes):
    """Place directives before rows, with holds as model latency and TEST_CONTROL writes.

    inserts maps a row index to a list of directives. A directive 'hold 1' or
    'hold 0' sets the hold bit, 'lanes 1' or 'lanes 0' the lane order bit,
    'limit N' writes DISPATCH_LIMIT, and 'expect_status S' marks the next
    directive with the reply status it needs.
    """
    control = LANE_ONE_FIRST if lanes else 0
    out = []
    seen = 0
    first_row = True

    def place(directives):
        nonlocal control
        for directive in directives:
            words = directive.split()
            if words[0] == 'hold':
                control = (control & ~HOLD_CHUNKS) | (HOLD_CHUNKS if number(words[1]) else 0)
                out.append('# test_control %d' % control)
                out.append('latency %d' % (HOLD_LATENCY if number(words[1]) else 0))
            elif words[0] == 'lanes':
                control = (control & ~LANE_ONE_FIRST) | (LANE_ONE_FIRST if number(words[1]) else 0)
                out.append('# test_control %d' % control)
            elif words[0] == 'limit':
                out.append('# dispatch_limit %d' % number(words[1]))
            elif words[0] == 'expect_status':
                out.append('# expect_status %d' % number(words[1]))
            else:
                out.append(directive)

    for line in lines:
        words = line.split()
        if is_row(words):
            if first_row and control:
                out.append('# test_control %d' % control)
            first_row = False
            place(inserts.get(seen, []))
            seen += 1
        out.append(line)
    place(inserts.get(seen, []))
    for row in inserts:
        if row > seen:
            fail('an insert at row %d lies past the last row %d' % (row, seen))
    return out


def timeline(lines):
    """Run the segmenter rules over the case and list each read's rows.

    Returns the reads in start order with channel, read number, start row,
    end row and kind, event count, and for every full chunk the row in which
    it becomes ready and the row in which the model serves it. Rows count
    from 0.
    """
    threshold = 0x100
    timeout = 0
    idle = 0
    active = []
    latency = 0
    enabled = {}
    open_level = {}
    phase = {}
    state = {}
    read_number = {}
    current = {}
    reads = []
    fifo = []
    disables = []
    commits = []
    row_index = -1
    counts = dict(rows=0, dropped=0, events=0)

    def bank_at(row):
        active = 0
        for commit_row, bank in commits:
            if commit_row <= row:
                active = bank
        return active

    def emit(channel):
        counts['events'] += 1
        read = current.get(channel)
        if read is None:
            return
        k = read['events']
        read['events'] += 1
        if k < MAX_EVENTS and k % CHUNK == CHUNK - 1:
            chunk = dict(read=read, index=k // CHUNK, ready=row_index, served=None)
            read['chunks'].append(chunk)
            fifo.append(chunk)

    def end(channel, kind):
        n, total, samples = state[channel]
        if n >= MIN_EVENT:
            emit(channel)
        read = current.pop(channel, None)
        if read is not None:
            read['end'] = row_index
            read['kind'] = kind

    for line in lines:
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        key = words[0]
        if key == 'event_threshold':
            threshold = number(words[1])
        elif key == 'read_timeout':
            timeout = number(words[1])
        elif key == 'idle':
            idle = number(words[1])
        elif key == 'active':
            active = [number(w) for w in words[1:]]
        elif key == 'latency':
            latency = number(words[1])
        elif key == 'commit':
            commits.append((row_index + 1, number(words[1])))
        elif key == 'settings':
            channel = number(words[1])
            if not enabled.get(channel):
                open_level[channel] = number(words[2])
        elif key == 'control':
            channel, enable = number(words[1]), number(words[2])
            if enabled.get(channel, 0) and not enable:
                disables.append((row_index + 1, channel))
                # the model reports the open read at the disable, after the row before it
                read = current.pop(channel, None)
                if read is not None:
                    read['end'] = row_index
                    read['kind'] = 'disabled'
            if enabled.get(channel, 0) != enable:
                phase[channel] = 'unknown'
            enabled[channel] = enable
        elif is_row(words):
            row_index += 1
            counts['dropped' if key == 'drop' else 'rows'] += 1
            if key == 'row':
                values = dict(zip(active, (number(w) for w in words[1:])))
                for channel in sorted(c for c in enabled if enabled[c]):
                    x = values.get(channel, idle)
                    level = open_level.get(channel, 0xFFFF)
                    if phase.get(channel, 'unknown') == 'unknown':
                        if x >= level:
                            phase[channel] = 'open'
                        continue
                    if phase[channel] == 'open':
                        if x < level:
                            read_number[channel] = (read_number.get(channel, 0) + 1) & 0xFFFF
                            read = dict(channel=channel, read=read_number[channel], start=row_index, end=None,
                                        kind='open', events=0, chunks=[], bank=bank_at(row_index))
                            reads.append(read)
                            current[channel] = read
                            state[channel] = (1, x, 1)
                            phase[channel] = 'read'
                        continue
                    n, total, samples = state[channel]
                    if x >= level:
                        end(channel, 'end')
                        phase[channel] = 'open'
                        continue
                    if timeout and samples >= timeout:
                        end(channel, 'timeout')
                        phase[channel] = 'unknown'
                        continue
                    samples += 1
                    if (n >= MIN_EVENT and abs(x * n - total) > threshold * n) or n == MAX_EVENT:
                        emit(channel)
                        state[channel] = (1, x, samples)
                    else:
                        state[channel] = (n + 1, total + x, samples)
            # the model serves ready chunks at the end of the row once their latency has passed
            while fifo and fifo[0]['ready'] + latency <= row_index:
                fifo.pop(0)['served'] = row_index
    counts['reads'] = len(reads)
    counts['chunks'] = sum(len(read['chunks']) for read in reads)
    return reads, disables, counts


def describe(reads, channel=None):
    out = []
    for read in reads:
        if channel is not None and read['channel'] != channel:
            continue
        chunks = ' '.join('%d:%d>%s' % (c['index'], c['ready'], c['served']) for c in read['chunks'])
        out.append('channel %d read %d rows %d to %s (%s), %d events, bank %d, chunks %s'
                   % (read['channel'], read['read'], read['start'], read['end'], read['kind'], read['events'],
                      read['bank'], chunks or 'none'))
    return out


def find_read(reads, channel, read_number):
    for read in reads:
        if read['channel'] == channel and read['read'] == read_number:
            return read
    fail('no read %d on channel %d in the case' % (read_number, channel))


def held_at_end(read):
    """The read ended while its last full chunk still waited."""
    if read['end'] is None or not read['chunks']:
        return None
    last = read['chunks'][-1]
    if last['served'] is None or last['served'] > read['end'] or (last['served'] == read['end']
                                                                  and last['ready'] < read['end']):
        return last
    return None


def check_no_reads(condition, offending):
    """Fail the scenario unless no read breaks the condition."""
    print('make_stimulus: condition %s: %s' % (condition, 'does NOT hold' if offending else 'holds'))
    if offending:
        print('\n'.join('make_stimulus:   ' + line for line in describe(offending)))
        fail('the scenario does not reach the state it tests')


def check_conditions(reads, disables, conditions):
    """Confirm that the scenario puts the design in the state it is meant to test."""
    for condition in conditions:
        words = condition.split()
        kind = words[0]
        if kind == 'no_start':
            # no read starts in these rows, which a link loss leaves unseen
            first, last = number(words[1]), number(words[2])
            check_no_reads(condition, [r for r in reads if first <= r['start'] <= last])
            continue
        if kind == 'idle_at_loss':
            # The model sees a loss as a disable, which aborts with another reason than the design's,
            # so no read may be open or wait for a chunk at it.
            row = number(words[1])
            check_no_reads(condition, [r for r in reads if r['start'] < row and (
                r['end'] is None or r['end'] >= row - 1
                or any(c['served'] is None or c['served'] >= row - 1 for c in r['chunks']))])
            continue
        if kind == 'open_across':
            # a read of the channel is open from before the row to after it
            row, channel = number(words[1]), number(words[2])
            ok = any(r['channel'] == channel and r['start'] < row - 1
                     and (r['end'] is None or r['end'] > row + 1 or (r['kind'] == 'disabled' and r['end'] == row - 1))
                     for r in reads)
            print('make_stimulus: condition %s: %s' % (condition, 'holds' if ok else 'does NOT hold'))
            if not ok:
                print('\n'.join('make_stimulus:   ' + line for line in describe(reads, channel)))
                fail('the scenario does not reach the state it tests')
            continue
        channel, read_number = number(words[1]), number(words[2])
        read = find_read(reads, channel, read_number)
        ok = False
        if kind == 'ended_held':
            ok = held_at_end(read) is not None
        elif kind == 'behind':
            last = held_at_end(read)
            ahead = [r for r in reads if r is not read for c in r['chunks']
                     if last and c['ready'] <= last['ready'] and c['served'] is not None
                     and c['served'] >= last['served']]
            ok = last is not None and len(ahead) > 0
        elif kind == 'two_unresolved':
            last = held_at_end(read)
            following = find_read(reads, channel, read_number + 1)
            ok = last is not None and last['served'] is not None and following['start'] <= last['served']
        elif kind == 'timeout_boundary':
            ok = (read['kind'] == 'timeout' and read['events'] % CHUNK == 0 and read['chunks']
                  and read['chunks'][-1]['ready'] == read['end'] and held_at_end(read) is not None)
        elif kind == 'disabled_held':
            ok = any(c == channel and any(ch['ready'] < row and (ch['served'] is None or ch['served'] >= row)
                                          for ch in read['chunks']) for row, c in disables)
        elif kind == 'no_chunks':
            ok = all(not r['chunks'] for r in reads)

        else:
            fail('unknown condition ' + kind)
        print('make_stimulus: condition %s: %s' % (condition, 'holds' if ok else 'does NOT hold'))
        if not ok:
            print('\n'.join('make_stimulus:   ' + line for line in describe(reads, channel)))
            fail('the scenario does not reach the state it tests')


def write_command(out, address, values, status):
    for start in range(0, len(values), MAX_WORDS):
        part = values[start:start + MAX_WORDS]
        out.append('write 0x%06x %d %d %s' % (address + 4 * start, len(part), status,
                                                ' '.join('0x%x' % v for v in part)))


def program_stimulus(lines, counters):
    """Rows only, for a run in which a host program makes every host access through the bridge."""
    out = ['bridge_open']
    active = []
    idle = 0
    for line in lines:
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'active':
            active = [number(w) for w in words[1:]]
        elif words[0] == 'idle':
            idle = number(words[1])
        elif is_row(words):
            if len(words) - 1 != len(active):
                fail('%d samples for %d active channels' % (len(words) - 1, len(active)))
            pairs = ' '.join('%d %d' % (c, number(v)) for c, v in zip(active, words[1:]))
            out.append('row %d %d %d %s' % (words[0] == 'drop', idle, len(active), pairs))
        else:
            out.append('# the host program: ' + ' '.join(words[:3]))
    out.append('bridge_close')
    if counters:
        out.append('counters')
    out.append('end')
    return out


def stimulus(lines, refused, trace_entries, actions, counters, retry_disables=False, trace_all=False, rings=()):
    out = ['subscribe']
    model_only = False
    early_done = set()

    def early_actions():
        if row_index in early_done:
            return
        early_done.add(row_index)
        for action in actions.get(row_index, []):
            if action.split()[0] in EARLY:
                out.append('action ' + action)

    def rearm_channel(row):
        for action in actions.get(row, []):
            if action.split()[0] == 'trace_rearm':
                return number(action.split()[1])
        return None

    active = []
    idle = 0
    row_index = 0
    wanted_status = None
    status_marks = []
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        # test controls and status marks ride on comment lines, which the model skips
        if key == '#' and len(words) == 3 and words[1] == 'test_control':
            write_command(out, TEST_CONTROL, [number(words[2])], 0)
            continue
        if key == '#' and len(words) == 3 and words[1] == 'dispatch_limit':
            write_command(out, DISPATCH_LIMIT, [number(words[2])], 0)
            continue
        if key == '#' and len(words) == 3 and words[1] == 'expect_status':
            wanted_status = number(words[2])
            continue
        if key == '#' and len(words) == 2 and words[1] in ('link_loss', 'link_loss_end'):
            model_only = words[1] == 'link_loss'
            continue
        if key.startswith('#'):
            continue
        if model_only:
            out.append('# model only: ' + line)
            continue
        if not is_row(words):
            early_actions()
        status = 1 if line_number in refused else 0
        if wanted_status is not None:
            status_marks.append((line_number, wanted_status, status))
            wanted_status = None
        if key == 'idle':
            idle = number(words[1])
        elif key == 'active':
            active = [number(w) for w in words[1:]]
        elif key == 'event_threshold':
            write_command(out, EVENT_THRESHOLD, [number(words[1])], status)
        elif key == 'read_timeout':
            write_command(out, READ_TIMEOUT, [number(words[1])], status)
        elif key == 'control':
            channel, enable, action = (number(w) for w in words[1:4])
            # the action that disables a channel with a start in flight makes this write itself
            if not enable and ('start_in_flight_disable %d' % (channel | action << 11)) in actions.get(row_index, []):
                out.append('# written by the action: ' + line)
                continue
            # so does the action that ends a capture with jobs of the traced read still to run
            if not enable and rearm_channel(row_index) == channel:
                if action:
                    fail('line %d: the trace_rearm action disables with match action 0 only' % line_number)
                out.append('# written by the action: ' + line)
                continue
            # the host repeats a refused disable until it is taken
            if not enable and retry_disables:
                out.append('retry_write 0x%06x 1 %d 0x%x' % (CHANNEL_BASE + 16 * channel, status, action << 1))
                continue
            write_command(out, CHANNEL_BASE + 16 * channel, [enable | action << 1], status)
        elif key == 'settings':
            channel = number(words[1])
            write_command(out, CHANNEL_BASE + 16 * channel + 4, [number(w) for w in words[2:5]], status)
        elif key == 'levels':
            bank, target = number(words[1]), number(words[2])
            values = []
            for token in words[3:]:
                level, weight = token.split(':')
                values.append(number(level) | number(weight) << 8)
            if len(values) != LEVELS:
                fail('line %d: %d levels' % (line_number, len(values)))
            write_command(out, LEVEL_BASE + 0x8000 * bank + 0x800 * target, values, status)
        elif key == 'thresholds':
            bank, first, last, pass_level, bound = (number(w) for w in words[1:6])
            values = [pass_level | bound << 16] * (last - first + 1)
            write_command(out, THRESHOLD_BASE + 0x800 * bank + 4 * (first - 1), values, status)
        elif key == 'mask':
            write_command(out, TARGET_MASK + 4 * number(words[1]), [number(words[2])], status)
        elif key == 'commit':
            out.append('commit %d' % number(words[1]))
        elif key == 'trace':
            # the trace_ready action arms the channel itself at the moment that it needs
            if any(a.startswith('trace_ready ') and number(a.split()[1]) % CHANNELS == number(words[1])
                   for a in actions.get(row_index, [])):
                out.append('# written by the action: ' + line)
                continue
            write_command(out, TRACE_CONTROL, [number(words[1]) | 1 << 16], status)
        elif is_row(words):
            samples = [number(w) for w in words[1:]]
            if len(samples) != len(active):
                fail('line %d: %d samples for %d active channels' % (line_number, len(samples), len(active)))
            early_actions()
            for action in actions.get(row_index, []):
                if action.split()[0] not in EARLY:
                    out.append('action ' + action)
            bad = 1 if key == 'drop' else 0
            pairs = ' '.join('%d %d' % (c, v) for c, v in zip(active, samples))
            out.append('row %d %d %d %s' % (bad, idle, len(active), pairs))
            row_index += 1
        elif key in ('latency', 'fifo_depth'):
            out.append('# model only: ' + line)
        else:
            fail('line %d: unknown directive %s' % (line_number, key))

    # the writes that a scenario places to be refused or taken must get that status from the model too
    for line_number, wanted, status in status_marks:
        print('make_stimulus: line %d: the model gives status %d, the scenario needs %d'
              % (line_number, status, wanted))
        if status != wanted:
            fail('the model does not give line %d the status that the scenario tests' % line_number)

    # read back the trace entries that the model wrote, or all of them, one run of addresses at a time
    out.append('drain')
    addresses = list(range(16 * 1024)) if trace_all else sorted(trace_entries)
    run = []
    for address in addresses + [None]:
        if run and (address is None or address != run[-1] + 1 or len(run) == MAX_WORDS // 2):
            out.append('trace_read 0x%06x %d' % (TRACE_BASE + 8 * run[0], 2 * len(run)))
            run = []
        if address is not None:
            run.append(address)
    out += ['ring_read %d %d %d %d' % ring for ring in rings]
    if counters:
        out.append('counters')
    out.append('end')
    return out


def ring_reads(path, items):
    """Channel, read, entry and event count of each read whose event ring is read back from the SDRAM.

    Events are written in groups of four, so only the complete groups are
    read. A later read on the same entry would overwrite them.
    """
    events = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6 or words[0] != 'event':
                fail('%s: unknown events line %r' % (path, line.strip()))
            channel, read, entry, k, _ = (int(w) for w in words[1:])
            events.setdefault((channel, read), [entry, 0])[1] = k + 1
    rings = []
    for item in items:
        channel, read = (int(w) for w in item.split(':'))
        if (channel, read) not in events:
            fail('the model queues no event of read %d of channel %d' % (read, channel))
        entry, count = events[(channel, read)]
        later = [r for (c, r), (e, _) in events.items() if c == channel and r > read and e == entry]
        if later:
            fail('read %d of channel %d overwrites the ring of read %d' % (later[0], channel, read))
        if count < 4:
            fail('read %d of channel %d writes no group of four events' % (read, channel))
        rings.append((channel, read, entry, count // 4 * 4))
    return rings


def match_actions(lines):
    actions = {}
    for line in lines:
        words = line.split()
        if words and words[0] == 'control':
            actions[number(words[1])] = number(words[3])
    return actions


def parse_inserts(items):
    inserts = {}
    for item in items:
        row, _, directive = item.partition(':')
        if not directive:
            fail('an insert is ROW:DIRECTIVE, not %r' % item)
        inserts.setdefault(int(row), []).append(directive.strip())
    return inserts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest='command', required=True)
    case_parser = sub.add_parser('case', help='write the case that the model runs')
    case_parser.add_argument('case')
    case_parser.add_argument('--rows', type=int)
    case_parser.add_argument('--crc-every', type=int, default=0)
    case_parser.add_argument('--cut-row', type=int, action='append', default=[],
                             help='row that the scenario cuts or sends in a link hold, seen as dropped')
    case_parser.add_argument('--after-row', type=int, help='write the case seen after a core reset at this row')
    case_parser.add_argument('--insert', action='append', default=[], metavar='ROW:DIRECTIVE',
                             help='place a directive before a row (hold 0/1, lanes 0/1, limit N, '
                                  'expect_status S, or a case directive)')
    case_parser.add_argument('--mirror', action='store_true', help='copy the bank 1 tables into bank 0 at row 0')
    case_parser.add_argument('--lanes', type=int, default=0, help='start with lane 1 first')
    case_parser.add_argument('--condition', action='append', default=[],
                             help='state that the scenario must reach, checked on the case timeline')
    case_parser.add_argument('--disable', action='append', default=[], metavar='ROW:CHANNEL,...',
                             help='disable channels before a row, each of which must have a read open across it')
    case_parser.add_argument('--disable-idle', action='append', default=[], metavar='ROW:CHANNEL,...',
                             help='disable channels before a row, whether or not a read is open')
    case_parser.add_argument('--link-loss', type=int, action='append', default=[], metavar='ROW',
                             help='the link is lost before this row, which puts every channel in phase unknown')
    case_parser.add_argument('--timeline', help='write every read and chunk row to this file')
    case_parser.add_argument('--counts', help='write the rows, drops, events, reads and chunks to this file')
    case_parser.add_argument('--out', required=True)
    stim_parser = sub.add_parser('stim', help='write the testbench stimulus')
    stim_parser.add_argument('case')
    stim_parser.add_argument('model')
    stim_parser.add_argument('--action', help='scenario action')
    stim_parser.add_argument('--action-row', type=int, default=0)
    stim_parser.add_argument('--at', action='append', default=[], metavar='ROW:ACTION[:ARGUMENT]',
                             help='place a scenario action before a row, any number of times')
    stim_parser.add_argument('--counters', action='store_true', help='read the counters at the end')
    stim_parser.add_argument('--retry-disables', action='store_true',
                             help='repeat every disable that the design refuses until it is taken')
    stim_parser.add_argument('--host-program', action='store_true',
                             help='rows only, with the host accesses left to a program on the UDP bridge')
    stim_parser.add_argument('--trace-all', action='store_true',
                             help='read back every trace entry, not only those that the model wrote')
    stim_parser.add_argument('--events', help='events that lvmodel run --events wrote')
    stim_parser.add_argument('--ring', action='append', default=[], metavar='CHANNEL:READ',
                             help='read back the event ring of this read from the SDRAM at the end')
    stim_parser.add_argument('--out', required=True)
    options = parser.parse_args()

    if options.command == 'case':
        lines, rows = cut_case(read_case(options.case), options.rows, options.crc_every)
        # a cut row reaches no channel, as a dropped row does
        if options.cut_row:
            seen = 0
            for index, line in enumerate(lines):
                words = line.split()
                if is_row(words):
                    if seen in options.cut_row:
                        lines[index] = 'drop ' + ' '.join(words[1:])
                    seen += 1
        inserts = parse_inserts(options.insert)
        actions = match_actions(lines)
        for item in options.disable + options.disable_idle:
            row, _, channels = item.partition(':')
            for channel in channels.split(','):
                inserts.setdefault(int(row), []).append('control %d 0 %d' % (int(channel), actions[int(channel)]))
                if item in options.disable:
                    options.condition.append('open_across %s %s' % (row, channel))
        if options.mirror:
            inserts[0] = mirror_tables(lines) + inserts.get(0, [])
        for row in options.link_loss:
            inserts[row] = loss_lines(lines, row) + inserts.get(row, [])
            options.condition.append('idle_at_loss %d' % row)
        lines = insert_lines(lines, inserts, options.lanes)
        # after a core reset the setup is loaded again and the rows go on
        if options.after_row is not None:
            setup = []
            after = []
            seen = 0
            for line in lines:
                words = line.split()
                if is_row(words):
                    seen += 1
                if seen > options.after_row:
                    after.append(line)
                elif not is_row(words):
                    setup.append(line)
            lines = setup + after
            rows -= options.after_row
        reads, disables, counts = timeline(lines)
        if options.counts:
            with open(options.counts, 'w') as handle:
                handle.write(' '.join('%s %d' % item for item in sorted(counts.items())) + '\n')
        if options.timeline:
            with open(options.timeline, 'w') as handle:
                handle.write('\n'.join(describe(reads)) + '\n')
        check_conditions(reads, disables, options.condition)
        with open(options.out, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        print('make_stimulus: %s: %d rows, %d reads, %d full chunks'
              % (options.out, rows, len(reads), sum(len(r['chunks']) for r in reads)))
        return

    refused = set()
    trace_entries = set()
    trace_values = []
    records = 0
    with open(options.model) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'refused':
                refused.add(int(words[1]))
            elif words[0] == 'trace':
                trace_entries.add(int(words[3]))
                trace_values.append((int(words[1]), int(words[2]), int(words[3]), int(words[4], 16)))
            elif words[0] == 'read':
                records += 1
            else:
                fail('unknown model line: ' + line.strip())
    actions = {}
    if options.action:
        options.at.insert(0, '%d:%s' % (options.action_row, options.action))
    for item in options.at:
        row, _, rest = item.partition(':')
        name, _, argument = rest.partition(':')
        if name not in ACTIONS:
            fail('unknown action ' + name)
        argument = number(argument or '0')
        # trace_ready reads back the entry of the first trace that the clear reaches last
        if name == 'trace_ready':
            first = [t for t in trace_values if t[:2] == trace_values[0][:2] and t[3]] if trace_values else []
            if not first:
                fail('trace_ready needs an earlier trace with a non-zero entry')
            entry = max(first, key=lambda t: (t[2] % 1024, t[2]))[2]
            print('make_stimulus: trace_ready arms channel %d and reads entry %d of the trace of read %d of'
                  ' channel %d' % (argument, entry, first[0][1], first[0][0]))
            argument += CHANNELS * entry
        actions.setdefault(int(row), []).append('%s %d' % (ACTIONS[name], argument))
    if options.host_program:
        if actions:
            fail('a host program run takes no scenario action')
        out = program_stimulus(read_case(options.case), options.counters)
    else:
        if options.ring and not options.events:
            fail('--ring needs the model\'s --events file')
        rings = ring_reads(options.events, options.ring) if options.ring else []
        out = stimulus(read_case(options.case), refused, trace_entries, actions, options.counters,
                       options.retry_disables, options.trace_all, rings)
    with open(options.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print('make_stimulus: %s: %d lines, %d model records, %d refused directives, %d trace entries'
          % (options.out, len(out), records, len(refused), len(trace_entries)))


if __name__ == '__main__':
    main()
