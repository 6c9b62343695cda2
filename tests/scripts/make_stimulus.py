#!/usr/bin/env python3
"""Top-level testbench stimulus from a model case."""

import argparse
import sys

CHANNELS = 2048
LEVELS = 384
MAX_WORDS = 256

# register map
EVENT_THRESHOLD = 0x00000C
READ_TIMEOUT = 0x000010
TARGET_MASK = 0x000014
TRACE_CONTROL = 0x00001C
CHANNEL_BASE = 0x010000
LEVEL_BASE = 0x100000
THRESHOLD_BASE = 0x110000
TRACE_BASE = 0x120000

# scenario actions placed before a chosen row
SCENARIOS = {
    'ci': [],
    'crc_errors': [],
    'link_stop': ['link_stop'],
    'link_reset': ['link_reset'],
    'memory_reset_store': ['memory_reset_store'],
    'memory_reset_load': ['memory_reset_load'],
    'core_reset': ['core_reset'],
    'transmit_reset': ['transmit_reset'],
}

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
        if words[0] in ('row', 'drop'):
            if rows is not None and seen >= rows:
                break
            # turn every n-th row into a row with a bad CRC
            if crc_every and words[0] == 'row' and seen % crc_every == crc_every - 1:
                line = 'drop ' + ' '.join(words[1:])
            seen += 1
        kept.append(line)
    return kept, seen


def write_command(out, address, values, status):
    for start in range(0, len(values), MAX_WORDS):
        part = values[start:start + MAX_WORDS]
        out.append('write 0x%06x %d %d %s' % (address + 4 * start, len(part), status,
                                                ' '.join('0x%x' % v for v in part)))


def stimulus(lines, refused, trace_entries, actions):
    out = ['subscribe']
    active = []
    idle = 0
    row_index = 0
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        key = words[0]
        status = 1 if line_number in refused else 0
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
            write_command(out, TRACE_CONTROL, [number(words[1]) | 1 << 16], status)
        elif key in ('row', 'drop'):
            samples = [number(w) for w in words[1:]]
            if len(samples) != len(active):
                fail('line %d: %d samples for %d active channels' % (line_number, len(samples), len(active)))
            for action in actions.get(row_index, []):
                out.append('action ' + action)
            bad = 1 if key == 'drop' else 0
            pairs = ' '.join('%d %d' % (c, v) for c, v in zip(active, samples))
            out.append('row %d %d %d %s' % (bad, idle, len(active), pairs))
            row_index += 1
        elif key in ('latency', 'fifo_depth'):
            out.append('# model only: ' + line)
        else:
            fail('line %d: unknown directive %s' % (line_number, key))

    # read back the trace entries that the model wrote, one run of addresses at a time
    out.append('drain')
    addresses = sorted(trace_entries)
    run = []
    for address in addresses + [None]:
        if run and (address is None or address != run[-1] + 1 or len(run) == MAX_WORDS // 2):
            out.append('trace_read 0x%06x %d' % (TRACE_BASE + 8 * run[0], 2 * len(run)))
            run = []
        if address is not None:
            run.append(address)
    out.append('end')
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest='command', required=True)
    case_parser = sub.add_parser('case', help='write the case that the model runs')
    case_parser.add_argument('case')
    case_parser.add_argument('--rows', type=int)
    case_parser.add_argument('--scenario', default='ci', choices=sorted(SCENARIOS))
    case_parser.add_argument('--crc-every', type=int, default=0)
    case_parser.add_argument('--action-row', type=int, default=0)
    case_parser.add_argument('--after-row', type=int, help='write the case seen after a core reset at this row')
    case_parser.add_argument('--out', required=True)
    stim_parser = sub.add_parser('stim', help='write the testbench stimulus')
    stim_parser.add_argument('case')
    stim_parser.add_argument('model')
    stim_parser.add_argument('--scenario', default='ci', choices=sorted(SCENARIOS))
    stim_parser.add_argument('--action-row', type=int, default=0)
    stim_parser.add_argument('--out', required=True)
    options = parser.parse_args()

    actions = {}
    if SCENARIOS[options.scenario]:
        if options.action_row <= 0:
            fail('scenario %s needs --action-row' % options.scenario)
        actions[options.action_row] = SCENARIOS[options.scenario]

    if options.command == 'case':
        lines, rows = cut_case(read_case(options.case), options.rows, options.crc_every)
        # a cut row reaches no channel, as a dropped row does
        if any(a in CUTTING for a in SCENARIOS[options.scenario]):
            seen = 0
            for index, line in enumerate(lines):
                words = line.split()
                if words and words[0] in ('row', 'drop'):
                    if seen == options.action_row:
                        lines[index] = 'drop ' + ' '.join(words[1:])
                    seen += 1
        # after a core reset the setup is loaded again and the rows go on
        if options.after_row is not None:
            setup = []
            after = []
            seen = 0
            for line in lines:
                words = line.split()
                if words and words[0] in ('row', 'drop'):
                    seen += 1
                if seen > options.after_row:
                    after.append(line)
                elif not words or words[0] not in ('row', 'drop'):
                    setup.append(line)
            lines = setup + after
            rows -= options.after_row
        with open(options.out, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        print('make_stimulus: %s: %d rows' % (options.out, rows))
        return

    refused = set()
    trace_entries = set()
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
            elif words[0] == 'read':
                records += 1
            else:
                fail('unknown model line: ' + line.strip())
    out = stimulus(read_case(options.case), refused, trace_entries, actions)
    with open(options.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print('make_stimulus: %s: %d lines, %d model records, %d refused directives, %d trace entries'
          % (options.out, len(out), records, len(refused), len(trace_entries)))


if __name__ == '__main__':
    main()
