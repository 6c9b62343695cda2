#!/usr/bin/env python3
"""Stimulus marks, overrun and relock views, and the figures of the full-load runs."""

import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
import compare_records as compare  # noqa: E402

CHANNELS = 2048
CHUNK = 64
TRACE_BASE = 0x120000
TRACE_ENTRIES = 16384
CORE_HZ = 50.0e6
REASON_TIMEOUT = 4
REASON_OVERRUN = 5
REASON_DISABLED = 6
REASON_LOST = 7
REASON_LATE = 8
COUNTERS = ('rows', 'dropped', 'events', 'reads', 'chunks', 'jobs', 'decisions', 'overruns', 'refused_writes',
            'link_losses', 'ejects_sent', 'ejects_dropped', 'late_reads')
RECORD_FIELDS = ('number', 'read', 'channel', 'decision', 'reason', 'candidate', 'valid', 'bank', 'sent', 'count',
                 'cost', 'time')

# limits and budgets
SAMPLE_RATE = 2048 * 5000.0
EVENT_RATE = SAMPLE_RATE / 5
STEP_DEMAND = 57.3e6
LATENCY_LIMIT_MS = 20.0
SWITCH_LIMIT = 10
MEMORY_LIMIT_MB = 373.0
RELOCK_LIMIT_MS = 10.0
DISPATCH_LIMIT_US = 19275
MEMORY_HOLD_MS = 25.0
OVERLOAD_RUNS = ('overload', 'overload_races', 'overload_reset')

# budgets of the specification's sizes and margins at each band width
BUDGETS = {
    70: dict(steps='103.25', cycles='113.25', memory='242', sdram='56%'),
    64: dict(steps='104', cycles='114', memory='225', sdram='52%'),
}


class Missing(Exception):
    pass


def fail(message):
    print('analyze: ' + message, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------
# reading
# ----------------------------------------------------------------------

def read_probes(path):
    probes = dict(snapshots={}, final=None, arrivals=[], row_end={}, received=[], dropped=[], relock={},
                  stop=None, first_row=None, switches=[], switch_after={}, switch_traces=[], fifo=[], lanes=[],
                  bridge=[])
    if not os.path.exists(path):
        raise Missing('no probe file %s' % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == 'snapshot':
                values = dict(row=int(words[2]), time=int(words[3]))
                values.update(zip(COUNTERS, map(int, words[4:4 + len(COUNTERS)])))
                values.update(pair_values(words[4 + len(COUNTERS):]))
                probes['snapshots'][words[1]] = values
            elif key == 'final':
                values = dict(time=int(words[1]))
                values.update(pair_values(words[2:]))
                probes['final'] = values
            elif key == 'arrival':
                probes['arrivals'].append((int(words[1]), int(words[2])))
            elif key == 'row_end':
                probes['row_end'][int(words[1])] = (int(words[2]), int(words[3]))
            elif key == 'received':
                probes['received'].append(int(words[1]))
            elif key == 'dropped':
                probes['dropped'].append(int(words[1]))
            elif key == 'first_row':
                probes['first_row'] = int(words[1])
            elif key == 'switch':
                causes = pair_values(words[5:])
                probes['switches'].append((words[1], words[2], int(words[3]), int(words[4]), causes))
            elif key == 'switch_after':
                steps = int(words[2])
                probes['switch_after'][steps] = probes['switch_after'].get(steps, 0) + int(words[3])
            elif key == 'switch_trace':
                probes['switch_traces'].append((words[1], int(words[2]), int(words[3]), int(words[4]),
                                                int(words[5]), words[6:]))
            elif key in ('fifo', 'lanes'):
                probes[key].append((words[1], int(words[2])))
            elif key == 'bridge':
                probes['bridge'].append((words[1], int(words[2]), int(words[3])))
            elif key == 'relock':
                if words[1] == 'stop':
                    probes['stop'] = (int(words[2]), int(words[3]))
                else:
                    probes['relock'].setdefault(words[1], []).append(int(words[2]))
            else:
                fail('%s line %d: cannot parse %r' % (path, number, line.strip()))
    return probes


def pair_values(words):
    values = {}
    for word in words:
        name, _, value = word.partition('=')
        if not value:
            fail('probe value %r has no =' % word)
        values[name] = int(value)
    return values


def read_log(path, trace=None):
    records = []
    counters = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'record':
                records.append(dict(zip(RECORD_FIELDS, map(int, words[1:13]))))
            elif words[0] == 'counters':
                counters = dict(zip(COUNTERS, map(int, words[1:])))
            elif words[0] == 'trace_entry' and trace is not None:
                trace[int(words[1])] = int(words[2]) | (int(words[3]) & 0xF) << 32
    return records, counters


def read_timeline(path):
    """Start and end rows and chunk ready rows of every read."""
    reads = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != 'channel':
                continue
            key = (int(words[1]), int(words[3]))
            end = None if words[7] == 'None' else int(words[7])
            chunks = {}
            if words[-1] != 'none':
                for token in words[words.index('chunks') + 1:]:
                    index, _, rest = token.partition(':')
                    ready = rest.partition('>')[0]
                    chunks[int(index)] = int(ready)
            reads[key] = dict(start=int(words[5]), end=end, chunks=chunks)
    return reads


def read_model(path):
    lines = {}
    trace = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == 'read':
                lines[(int(words[1]), int(words[2]))] = line
            elif words and words[0] == 'trace':
                trace[int(words[3])] = int(words[4], 16)
    return lines, trace


# ----------------------------------------------------------------------
# stimulus marks
# ----------------------------------------------------------------------

def marks(options):
    wanted = {}
    for item in options.mark:
        row, _, name = item.partition(':')
        wanted.setdefault(int(row), []).append(name)
    row = 0
    placed = 0
    swept = False
    with open(options.stim) as source, open(options.out, 'w') as out:
        for line in source:
            # read back every trace entry, so that entries the model leaves empty are seen to be 0
            if options.full_trace and line.startswith(('trace_read ', 'counters')):
                if not swept:
                    for first in range(0, TRACE_ENTRIES, 128):
                        out.write('trace_read 0x%06x 256\n' % (TRACE_BASE + 8 * first))
                    swept = True
                if line.startswith('trace_read '):
                    continue
            if line.startswith('row '):
                for name in wanted.get(row, []):
                    out.write('snapshot %s\n' % name)
                    placed += 1
                row += 1
            out.write(line)
    if placed != len(options.mark):
        fail('placed %d of %d snapshots in %d rows' % (placed, len(options.mark), row))
    print('analyze: %d snapshots placed in %d rows' % (placed, row))


# ----------------------------------------------------------------------
# overload: overrun and late records apart
# ----------------------------------------------------------------------

def overruns(options):
    directory = options.dir
    model, _ = read_model(os.path.join(directory, options.model))
    records, counters = read_log(os.path.join(directory, 'top.log'))
    if counters is None:
        fail('the log holds no counters line')
    overrun = []
    late = []
    wrong = []
    for record in records:
        if record['reason'] not in (REASON_OVERRUN, REASON_LATE):
            continue
        (overrun if record['reason'] == REASON_OVERRUN else late).append((record['channel'], record['read']))
        if (record['decision'], record['valid'], record['cost'], record['count'], record['sent']) != (0, 0, 4095, 0, 0):
            wrong.append(record)
    dropped = set(overrun) | set(late)
    with open(os.path.join(directory, 'top.log')) as source, open(os.path.join(directory, 'top.kept'), 'w') as out:
        for line in source:
            words = line.split()
            if words and words[0] == 'record' and (int(words[3]), int(words[2])) in dropped:
                continue
            out.write(line)
    with open(os.path.join(directory, options.model)) as source, \
            open(os.path.join(directory, 'model.kept'), 'w') as out:
        for line in source:
            words = line.split()
            if words and words[0] == 'read' and (int(words[1]), int(words[2])) in dropped:
                continue
            out.write(line)
    counts = {}
    with open(os.path.join(directory, options.counts)) as handle:
        words = handle.read().split()
        counts = dict((name, int(value)) for name, value in zip(words[0::2], words[1::2]))
    ejects = 0
    with open(os.path.join(directory, 'top.log')) as handle:
        ejects = sum(1 for line in handle if line.startswith('eject '))
    checks = [
        ('overrun and late records follow the rules', not wrong,
         '%d of %d do not' % (len(wrong), len(overrun) + len(late))),
        ('overruns seen', len(overrun) > 0, '%d overrun records' % len(overrun)),
        ('OVERRUNS counts every overrun record', counters['overruns'] == len(overrun),
         'counter %d, records %d' % (counters['overruns'], len(overrun))),
        ('LATE_READS counts every late record', counters['late_reads'] == len(late),
         'counter %d, records %d' % (counters['late_reads'], len(late))),
        ('overrun reads are model reads', dropped <= set(model), '%d not in the model' % len(dropped - set(model))),
        ('ROWS_RECEIVED', counters['rows'] == counts['rows'], '%d, case %d' % (counters['rows'], counts['rows'])),
        ('ROWS_DROPPED', counters['dropped'] == counts['dropped'],
         '%d, case %d' % (counters['dropped'], counts['dropped'])),
        ('EVENTS', counters['events'] == counts['events'], '%d, case %d' % (counters['events'], counts['events'])),
        ('READS', counters['reads'] == counts['reads'], '%d, case %d' % (counters['reads'], counts['reads'])),
        ('DECISIONS', counters['decisions'] == len(records),
         '%d, %d records received' % (counters['decisions'], len(records))),
        ('EJECTS_SENT', counters['ejects_sent'] == ejects, '%d, %d decoded' % (counters['ejects_sent'], ejects)),
    ]
    bad = 0
    for name, ok, detail in checks:
        print('report overload check %s: %s (%s)' % (name, 'ok' if ok else 'FAILED', detail))
        bad += not ok
    for record in wrong[:5]:
        print('analyze: overrun record against the rules: %s' % record)
    sys.exit(1 if bad else 0)


# ----------------------------------------------------------------------
# races: one record for every read of a wave with disables, timeouts or a memory reset
# ----------------------------------------------------------------------

def reset_kind(read, model, aborts, ups):
    """What the memory reset leaves a read: its model record, lost, or either near a boundary."""
    if not aborts:
        return 'model'
    reset, up = aborts[0], ups[0] if ups else None
    if up is not None and read['start'] > up:
        return 'model'
    if up is not None and read['start'] >= up - 1:
        return 'either'
    if read['start'] >= reset - 1:
        return 'lost' if read['start'] > reset else 'either'
    decided = compare.resolution_row(read, model)
    if decided is not None and decided < reset - 12:
        return 'model'
    if decided is not None and decided <= reset:
        return 'either'
    return 'lost'


def races(options):
    directory = options.dir
    run = os.path.basename(os.path.normpath(directory))
    log = compare.read_log(os.path.join(directory, 'top.log'))
    timeline = compare.read_timeline(os.path.join(directory, options.timeline))
    model, _, _, _ = compare.read_model(os.path.join(directory, options.model))
    with open(os.path.join(directory, options.counts)) as handle:
        words = handle.read().split()
    counts = dict((name, int(value)) for name, value in zip(words[0::2], words[1::2]))
    counters = log['counters']
    checks = []

    def check(name, ok, detail):
        checks.append((name, ok, detail))

    # exactly one record per read
    records = {}
    twice = []
    for record in log['records']:
        key = (record['channel'], record['read'])
        if key in records:
            twice.append(key)
        records[key] = record
    missing = sorted(key for key in timeline if key not in records)
    stray = sorted(key for key in records if key not in timeline)
    check('no read reported twice', not twice, '%d reads with a second record%s' % (len(twice), first(twice)))
    check('no read without its record', not missing, '%d of %d reads started in the case have none%s'
          % (len(missing), len(timeline), first(missing)))
    check('no record of a read the case does not start', not stray, '%d records%s' % (len(stray), first(stray)))
    if counters is None:
        raise SystemExit('analyze: the log holds no counters line')
    check('READS counts the reads of the case', counters['reads'] == counts['reads'] == len(timeline),
          'counter %d, case %d, timeline %d' % (counters['reads'], counts['reads'], len(timeline)))

    # memory reset: the FIFO full at the write, the hold, and the row of the port coming up
    resets = [line.split() for line in open(os.path.join(directory, 'top.log')) if line.startswith('memory_reset_full ')]
    aborts = sorted(row for kind, row in log['aborts'] if kind == 'memory')
    ups = [line.split() for line in open(os.path.join(directory, 'top.log')) if line.startswith('memory_up ')]
    if options.memory_reset:
        if len(resets) != 1 or len(ups) != 1 or len(aborts) != 1:
            raise SystemExit('analyze: %d memory resets, %d aborts and %d port-up lines in the log, 1 each expected'
                             % (len(resets), len(aborts), len(ups)))
        held = int(resets[0][1])
        hold_ms = (int(ups[0][2]) - int(resets[0][2])) / 1e6
        check('ready-chunk FIFO full at the memory reset', held == 1024, '%d chunks held' % held)
        check('memory side down for the hold', hold_ms >= MEMORY_HOLD_MS,
              '%.3f ms from the reset write in row %s to the port up in row %s' % (hold_ms, resets[0][3], ups[0][1]))
    elif resets or aborts:
        raise SystemExit('analyze: a memory reset in a run that has none')
    ups = [int(words[1]) for words in ups]

    # each record by its rule, or equal to the model
    kinds = {}
    wrong = []
    requests = {}
    for request in log['requests']:
        requests.setdefault((request['channel'], request['read']), []).append(request)
    for key, record in sorted(records.items()):
        read = timeline.get(key)
        if read is None:
            continue
        expected = model.get(key)
        kind = reset_kind(read, expected, aborts, ups)
        reason = record['reason']
        if reason == REASON_OVERRUN:
            problems = [name for name in ('decision', 'valid', 'sent', 'count') if record[name] != 0]
            problems += ['cost %d' % record['cost']] if record['cost'] != 4095 else []
            problems += ['started after the reset'] if kind == 'model' and aborts and read['start'] > aborts[0] else []
            label = 'overrun'
        elif reason == compare.REASON_LATE:
            problems = compare.late_rule(record, read, expected, requests.get(key, []))
            label = 'late'
        elif reason == REASON_LOST and kind in ('lost', 'either'):
            problems = compare.lost_fields(record, read['bank'])
            label = 'lost at the start' if aborts and read['start'] >= aborts[0] else 'lost'
        elif kind == 'lost':
            problems = ['reason %d, but the read meets the memory reset' % reason]
            label = 'lost'
        elif expected is None:
            problems = ['no model line']
            label = 'model'
        else:
            problems = ['%s %d, model %d' % (name, record[name], expected[name]) for name in compare.FIELDS
                        if record[name] != expected[name] and (name != 'candidate' or expected['valid'])]
            problems += ['eject sent for decision %d' % record['decision']] if record['sent'] and \
                record['decision'] != 2 else []
            label = {REASON_DISABLED: 'disabled', REASON_TIMEOUT: 'timeout'}.get(reason, 'model')
            if aborts and kind == 'model' and read['start'] > aborts[0]:
                label = 'model, started after the reset'
        kinds[label] = kinds.get(label, 0) + 1
        if problems:
            wrong.append('%d/%d %s: %s' % (key[0], key[1], label, '; '.join(problems)))
    check('every record by its rule or equal to the model', not wrong, '%d of %d do not (%s)'
          % (len(wrong), len(records), ', '.join('%s %d' % item for item in sorted(kinds.items()))))
    for line in wrong[:10]:
        print('analyze: %s' % line)
    late_wrong = compare.late_requests(log, records, options.limit)
    flagged = [request for request in log['requests'] if request['late']]
    check('late flags against the chunk ages', log['requests'] and not late_wrong,
          '%d chunk requests, %d late, limit %d us%s' % (len(log['requests']), len(flagged), options.limit,
                                                      ': ' + '; '.join(late_wrong[:4]) if late_wrong else ''))

    # the races that the run is for
    late_keys = set((request['channel'], request['read']) for request in flagged)
    for kind, reason in (('disabled', REASON_DISABLED), ('timeout', REASON_TIMEOUT)):
        reads = sorted(key for key, read in timeline.items() if read['kind'] == kind)
        if not reads:
            continue
        beyond = [key for key in reads if key in late_keys]
        given = dict((key, records[key]['reason']) for key in reads if key in records)
        # a timed-out read is ended, not decided, until its chunks are through
        wanted = compare.REASON_LATE if kind == 'timeout' else reason
        odd = [key for key in beyond if given.get(key) != wanted]
        odd += [key for key in reads if key not in beyond and given.get(key) != reason]
        check('%s reads with a chunk beyond the limit' % kind, beyond and len(beyond) < len(reads),
              '%d of %d had their chunk taken late, the others in time' % (len(beyond), len(reads)))
        check('%s reads each with one record of the right reason' % kind, not odd,
              'reasons %s' % ' '.join('%d/%d:%s' % (key + (given.get(key),)) for key in reads))
    if options.memory_reset:
        after = [key for key, record in records.items() if key in timeline and aborts
                 and timeline[key]['start'] > ups[0] and record['count'] > 0 and record['reason'] != REASON_LOST]
        check('reads after the reset aligned as the model aligns them', after,
              '%d records with a chunk from reads started after the port came up' % len(after))

    # OVERRUNS counts every chunk overrun that the table takes, and one that
    # meets the memory reset leaves its read to the reset's lost record
    taken = [line.split() for line in open(os.path.join(directory, 'top.log')) if line.startswith('chunk_overrun ')]
    overrun_keys = set(key for key, record in records.items() if record['reason'] == REASON_OVERRUN)
    taken_keys = set((int(words[1]), int(words[2])) for words in taken)
    unrecorded = [words for words in taken if (int(words[1]), int(words[2])) not in overrun_keys]
    odd = [words for words in unrecorded if words[3] == '1' and words[4] == '1']
    # an overrun record with no chunk overrun must be a start that found both entries of its channel held
    odd += [['start'] + ['%d' % number for number in key] for key in sorted(overrun_keys - taken_keys)
            if sum(1 for other in timeline if other[0] == key[0] and other[1] < key[1]) < 2]
    check('chunk overruns and overrun records', taken and not odd,
          '%d taken by the table, %d without an overrun record, all with the memory side down or the read '
          'gone%s' % (len(taken), len(unrecorded), ': not so for ' + ' '.join('/'.join(w[1:3]) for w in odd[:4])
                      if odd else ''))

    # counters against the records and the case
    overruns = len(taken) + len(overrun_keys - taken_keys)
    late = sum(1 for record in records.values() if record['reason'] == compare.REASON_LATE)
    ejects = len(log['ejects'])
    for name, value, wanted, detail in (
            ('ROWS_RECEIVED', counters['rows'], counts['rows'], 'case'),
            ('ROWS_DROPPED', counters['dropped'], 0, 'limit'),
            ('EVENTS', counters['events'], counts['events'], 'case'),
            ('DECISIONS', counters['decisions'], len(log['records']), 'records'),
            ('OVERRUNS', counters['overruns'], overruns, 'chunk overruns and start overruns'),
            ('LATE_READS', counters['late_reads'], late, 'late records'),
            ('EJECTS_SENT', counters['ejects_sent'], ejects, 'ejects decoded')):
        check(name, value == wanted, '%d, %s %d' % (value, detail, wanted))

    bad = 0
    for name, ok, detail in checks:
        print('report %s check %s: %s (%s)' % (run, name, 'ok' if ok else 'FAILED', detail))
        bad += not ok
    print('report %s %d checks, %d failed' % (run, len(checks), bad))
    sys.exit(1 if bad else 0)


def first(keys):
    return ', first %s' % ' '.join('%d/%d' % key for key in keys[:4]) if keys else ''


# ----------------------------------------------------------------------
# relock: the case as the design saw it
# ----------------------------------------------------------------------

ROW_NS = 2049 * 40        # a row and its CRC word on the link
STALL_NS = 2000000       # longest time a complete row may wait in the link bridge


def received_rows(probes):
    """Rows that the core took.

    A drop is counted within its own row, at a row start that finds the
    bridge full or at a failed CRC. The core takes the other rows in order,
    each at or after its end, later when the segmenter holds it back.
    """
    rows = sorted(probes['row_end'].items())
    dropped = set()
    for pulse in probes['dropped']:
        owner = [row for row, (end, cut) in rows if end - ROW_NS - 1000 <= pulse <= end + 1000]
        if len(owner) != 1:
            fail('the row dropped at %d ns belongs to %d rows' % (pulse, len(owner)))
        dropped.add(owner[0])
    pulses = sorted(probes['received'])
    taken = set()
    used = 0
    for row, (end, cut) in rows:
        if cut or row in dropped:
            continue
        if used == len(pulses):
            fail('row %d, ended at %d ns, was never taken' % (row, end))
        pulse = pulses[used]
        if not end <= pulse < end + STALL_NS:
            fail('row %d ended at %d ns but the next row was taken at %d ns' % (row, end, pulse))
        taken.add(row)
        used += 1
    if used != len(pulses):
        fail('%d rows taken that no row matches' % (len(pulses) - used))
    return taken


def design_case(options):
    directory = options.dir
    probes = read_probes(os.path.join(directory, 'probes.txt'))
    taken = received_rows(probes)
    with open(os.path.join(directory, 'case.lvc')) as handle:
        lines = handle.read().splitlines()
    controls = []
    for line in lines:
        words = line.split()
        if words and words[0] == 'control':
            controls.append((int(words[1]), int(words[3])))
        if words and words[0] in ('row', 'drop'):
            break
    out = []
    row = 0
    dropped = 0
    for line in lines:
        words = line.split()
        if words and words[0] in ('row', 'drop'):
            if options.stop_row is not None and row == options.stop_row:
                out.append('# link loss: every channel cleared as the design clears it')
                for channel, action in controls:
                    out.append('control %d 0 %d' % (channel, action))
                    out.append('control %d 1 %d' % (channel, action))
            if row not in taken:
                line = 'drop ' + ' '.join(words[1:])
                dropped += 1
            row += 1
        out.append(line)
    with open(options.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    lost = sorted(set(range(row)) - taken)
    print('analyze: %d rows, %d not taken by the design (%s)%s'
          % (row, dropped, ' '.join(map(str, lost[:12])),
             '' if options.stop_row is None else ', every channel cleared at row %d' % options.stop_row))


# ----------------------------------------------------------------------
# figures
# ----------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def trigger_row(record, read):
    """Row of the event whose chunk, or end, the decision waited for."""
    reason, count = record['reason'], record['count']
    # a disable is written after the row that the timeline gives as the read's end
    if reason == REASON_DISABLED:
        return read['end']
    if reason in (0, 1, 2):
        return read['chunks'].get((count - 1) // CHUNK)
    if reason in (3, 4):
        if read['end'] is None:
            return None
        if count == 0:
            return read['end']
        ready = read['chunks'].get(count // CHUNK - 1)
        return None if ready is None else max(ready, read['end'])
    return None


def latencies(probes, records, timeline):
    """Decision latency of every record from the end of its trigger row to its datagram on the pins."""
    arrivals = probes['arrivals']
    if not arrivals:
        raise Missing('no record arrivals in the probe file')
    result = []
    unmatched = 0
    position = 0
    for index, record in enumerate(records):
        while position < len(arrivals) and arrivals[position][0] < index + 1:
            position += 1
        if position == len(arrivals):
            raise Missing('record %d has no arrival time' % index)
        arrival = arrivals[position][1]
        read = timeline.get((record['channel'], record['read']))
        row = trigger_row(record, read) if read else None
        if row is None:
            if record['reason'] not in (REASON_OVERRUN, REASON_LOST, 6, REASON_LATE):
                unmatched += 1
            continue
        if row not in probes['row_end']:
            raise Missing('row %d has no end time' % row)
        result.append(((arrival - probes['row_end'][row][0]) / 1.0e6, record, row))
    return result, unmatched


def model_jobs(path):
    words = open(path).read().split()
    for index, word in enumerate(words):
        if word.startswith('jobs') and index > 0:
            return int(words[index - 1])
    raise Missing('%s gives no job count' % path)


def full_chunks(timeline):
    return sum(len(read['chunks']) for read in timeline.values())


def delta(snapshots, name):
    return snapshots['window_end'][name] - snapshots['window_start'][name]


class Report:
    def __init__(self, run):
        self.run = run
        self.misses = []

    def line(self, text):
        print('report %s %s' % (self.run, text))

    def figure(self, name, value, unit, limit=None, ok=None, budget=None):
        text = '%-34s %14s %-5s' % (name, value, unit)
        if budget is not None:
            text += '  budget %s' % budget
        if limit is not None:
            text += '  limit %s: %s' % (limit, 'met' if ok else 'MISSED')
            if not ok:
                self.misses.append(name)
        self.line(text)


def report_rates(report, probes, judge, band_width):
    snapshots = probes['snapshots']
    budgets = BUDGETS[band_width]

    def figure(name, value, unit, limit=None, ok=None, budget=None):
        report.figure(name, value, unit, limit if judge else None, ok, budget)

    for name in ('window_start', 'window_end'):
        if name not in snapshots:
            raise Missing('no %s snapshot' % name)
    seconds = delta(snapshots, 'time') / 1.0e9
    rows = snapshots['window_end']['row'] - snapshots['window_start']['row']
    report.line('window rows %d to %d, %.3f ms of sensor time' % (snapshots['window_start']['row'],
                                                                  snapshots['window_end']['row'], seconds * 1e3))
    samples = delta(snapshots, 'rows') * CHANNELS / seconds
    events = delta(snapshots, 'events') / seconds
    figure('samples/s (ROWS_RECEIVED)', '%.4f M' % (samples / 1e6), '/s', '>= 10.24 M (the load)',
                  samples >= SAMPLE_RATE * 0.999)
    figure('events/s (EVENTS)', '%.4f M' % (events / 1e6), '/s', '>= 99% of 2.048 M (the load)',
                  events >= EVENT_RATE * 0.99)
    figure('chunks/s (CHUNKS)', '%.0f' % (delta(snapshots, 'chunks') / seconds), '/s', budget='32,000')
    figure('jobs/s (JOBS)', '%.0f' % (delta(snapshots, 'jobs') / seconds), '/s', budget='512,000')

    cycles = delta(snapshots, 'lane0_cycles')
    steps = delta(snapshots, 'lane0_steps') + delta(snapshots, 'lane1_steps')
    busy = delta(snapshots, 'lane0_busy') + delta(snapshots, 'lane1_busy')
    jobs = delta(snapshots, 'lane0_jobs') + delta(snapshots, 'lane1_jobs')
    if cycles <= 0 or busy <= 0 or jobs <= 0:
        raise Missing('the lanes did no work in the window')
    core_seconds = cycles / CORE_HZ

    # the lane probes must see the jobs that the design counts, less those in flight
    counted = delta(snapshots, 'jobs')
    report.figure('jobs seen by the lane probes', '%d' % jobs, '', 'JOBS %d +- 8' % counted,
                  abs(jobs - counted) <= 8)
    served = steps / seconds
    utilization = busy / (2.0 * cycles)
    capacity = served / utilization
    figure('band steps/s served (lane probes)', '%.2f M' % (served / 1e6), '/s', budget='57.3 M demand')
    figure('band steps/s at full lanes', '%.2f M' % (capacity / 1e6), '/s', '>= 57.3 M', capacity >= STEP_DEMAND)
    for lane in (0, 1):
        figure('lane %d utilization (busy/cycles)' % lane,
                      '%.1f' % (100.0 * delta(snapshots, 'lane%d_busy' % lane) / cycles), '%',
                      budget='58%')
    figure('lane utilization, both', '%.1f' % (100 * utilization), '%', '< 100%', utilization < 1.0,
                  budget='58%')
    figure('steps per job, mean', '%.1f' % (steps / jobs), '', budget=budgets['steps'])
    figure('cycles per job, mean (busy/jobs)', '%.1f' % (busy / jobs), '', budget=budgets['cycles'])
    switches = delta(snapshots, 'lane0_switches') + delta(snapshots, 'lane1_switches')
    switch_sum = delta(snapshots, 'lane0_switch_sum') + delta(snapshots, 'lane1_switch_sum')
    final = probes['final']
    if final is None:
        raise Missing('no final probe line')
    worst = max(final['lane0_switch_max'], final['lane1_switch_max'])
    if switches <= 0 and judge:
        raise Missing('no preloaded job switch in the window')
    figure('job switch, preloaded, mean', '%.2f' % (switch_sum / max(switches, 1)), 'cyc')
    figure('job switch, preloaded, worst', '%d' % worst, 'cyc', '<= 10', worst <= SWITCH_LIMIT)
    if 'lane0_first_switches' not in final:
        raise Missing('the final probe line has no first_switches')
    report.line('preloaded switches after a first-chunk job are apart, as memory-bound: %d, worst %d cycles'
                % (final['lane0_first_switches'] + final['lane1_first_switches'],
                   max(final['lane0_first_switch_max'], final['lane1_first_switch_max'])))
    gaps = delta(snapshots, 'lane0_gaps') + delta(snapshots, 'lane1_gaps')
    gap_sum = delta(snapshots, 'lane0_gap_sum') + delta(snapshots, 'lane1_gap_sum')
    report.line('job switches measured: %d preloaded, %d waiting for the next job (mean %.1f, worst %d cycles)'
                % (switches, gaps, gap_sum / gaps if gaps else 0.0,
                   max(final['lane0_gap_max'], final['lane1_gap_max'])))

    read_bytes = delta(snapshots, 'memory_read_beats') * 16
    write_bytes = delta(snapshots, 'memory_write_bytes')
    port_bytes = read_bytes + delta(snapshots, 'memory_write_beats') * 16
    traffic = (read_bytes + write_bytes) / seconds / 1e6
    figure('memory traffic (bytes moved)', '%.1f' % traffic, 'MB/s', '<= 373 usable',
                  traffic <= MEMORY_LIMIT_MB, budget=budgets['memory'])
    figure('memory port traffic (whole beats)', '%.1f' % (port_bytes / seconds / 1e6), 'MB/s')
    figure('state loads/s', '%.0f' % (delta(snapshots, 'state_loads') / seconds), '/s')
    figure('state stores/s', '%.0f' % (delta(snapshots, 'state_stores') / seconds), '/s')
    sdram_cycles = delta(snapshots, 'sdram_cycles')
    sdram_busy = delta(snapshots, 'sdram_busy') / sdram_cycles
    figure('SDRAM busy cycles', '%.1f' % (100 * sdram_busy), '%', '< 100%', sdram_busy < 1.0,
                  budget=budgets['sdram'] + ' of 133.3 M')
    figure('SDRAM data words/s', '%.1f M' % (delta(snapshots, 'sdram_words') / seconds / 1e6), '/s')
    figure('ready-chunk FIFO, most held', '%d' % final['fifo_max'], 'chunks', budget='1,024')
    figure('longest sample wait (segmenter)', '%d' % final['sample_wait_max'], 'cyc')
    figure('longest event write wait', '%d' % final['event_write_wait_max'], 'cyc')
    report.line('cycles held back: samples %d, table events %d, event stores %d, event writes %d, records %d'
                % (final['sample_stall'], final['event_stall'], final['store_stall'], final['write_stall'],
                   final['record_stall']))
    report.line('core cycles in the window %d (%.3f ms), SDRAM cycles %d' % (cycles, core_seconds * 1e3,
                                                                         sdram_cycles))


def report_latency(report, probes, records, timeline, judge):
    measured, unmatched = latencies(probes, records, timeline)
    if not measured:
        raise Missing('no decision latency measured')
    values = [value for value, _, _ in measured]
    worst_value, worst_record, worst_row = max(measured, key=lambda item: item[0])
    report.line('decision latency over %d records (%d without a trigger row)' % (len(values), unmatched))
    limit = '<= 20 ms' if judge else None
    report.figure('decision latency, worst', '%.3f' % worst_value, 'ms', limit, worst_value <= LATENCY_LIMIT_MS)
    report.figure('decision latency, 99.9th percentile', '%.3f' % percentile(values, 0.999), 'ms', limit,
                  percentile(values, 0.999) <= LATENCY_LIMIT_MS)
    report.figure('decision latency, median', '%.3f' % percentile(values, 0.5), 'ms')
    report.line('worst: channel %d read %d, reason %d, count %d, trigger row %d'
                % (worst_record['channel'], worst_record['read'], worst_record['reason'], worst_record['count'],
                   worst_row))
    if unmatched:
        report.misses.append('records without a trigger row')


def spread(values):
    """Count, least, median, 90th, 99th and 99.9th percentiles and most of a list."""
    return 'n %d, least %.3f, median %.3f, 90%% %.3f, 99%% %.3f, 99.9%% %.3f, most %.3f' % (
        len(values), min(values), percentile(values, 0.5), percentile(values, 0.9), percentile(values, 0.99),
        percentile(values, 0.999), max(values))


def histogram(values, edges):
    counts = [0] * (len(edges) + 1)
    for value in values:
        counts[bisect.bisect_right(edges, value)] += 1
    names = ['< %g' % edges[0]] + ['%g to %g' % pair for pair in zip(edges, edges[1:])] + ['>= %g' % edges[-1]]
    return ', '.join('%s: %d' % item for item in zip(names, counts) if item[1])


def report_switches(report, probes, judge):
    """Every job switch of both lanes over the whole run, by length and by what held it."""
    if not probes['switches']:
        raise Missing('no job switch lengths in the probe file')
    for kind in ('preloaded', 'after_first', 'other'):
        lengths = {}
        causes = {}
        for lane, seen, length, count, cycles in probes['switches']:
            if seen != kind:
                continue
            lengths[length] = lengths.get(length, 0) + count
            for name, value in cycles.items():
                causes.setdefault(length, {})
                causes[length][name] = causes[length].get(name, 0) + value
        total = sum(lengths.values())
        report.line('job switches, %s, both lanes, whole run: %d' % (kind, total))
        if not total:
            continue
        report.line('  length (cycles, bucketed above 100): count  ' + ', '.join(
            '%d: %d' % item for item in sorted(lengths.items())))
        for length in sorted(lengths):
            if kind != 'other' and length <= 2:
                continue
            if kind == 'other' and length > 12:
                continue
            held = ', '.join('%s %d' % (name, value) for name, value in sorted(causes[length].items(),
                                                                              key=lambda item: -item[1]) if value)
            report.line('  %s switches of %d cycles (%d), cycles by cause: %s' % (kind, length, lengths[length], held))
        final = probes['final']
        if final is None:
            raise Missing('no final probe line')
        field = dict(preloaded='switch_max', after_first='first_switch_max', other='gap_max')[kind]
        if 'lane0_' + field not in final:
            raise Missing('the final probe line has no %s' % field)
        worst = max(final['lane0_' + field], final['lane1_' + field])
        if kind == 'preloaded':
            report.figure('job switch, preloaded, worst (whole run)', '%d' % worst, 'cyc',
                          '<= 10' if judge else None, worst <= SWITCH_LIMIT)
        elif kind == 'after_first':
            report.figure('job switch after a first chunk, preloaded, worst', '%d' % worst, 'cyc',
                          budget='memory-bound')
        else:
            report.figure('job switch, not preloaded, worst (whole run)', '%d' % worst, 'cyc')
    if probes['switch_after']:
        report.line('steps of the job before a preloaded switch above 2 cycles: ' + ', '.join(
            '%d: %d' % item for item in sorted(probes['switch_after'].items())))
    for lane, length, time, steps, first, labels in probes['switch_traces']:
        report.line('  worst switch %s, %d cycles at %.6f ms after a %sjob of %d steps: %s'
                    % (lane, length, time / 1e6, 'first-chunk ' if first else '', steps, ' '.join(labels)))


def report_bridge(report, probes):
    """How long each row waits in the two-row link bridge, against what the bridge can hold."""
    starts = [time for kind, time, _ in probes['bridge'] if kind == 'start']
    full = [time for kind, time, flag in probes['bridge'] if kind == 'start' and flag]
    written = [time for kind, time, _ in probes['bridge'] if kind == 'written']
    read = [time for kind, time, _ in probes['bridge'] if kind == 'read']
    if not starts or not written or not read:
        raise Missing('no link bridge events in the probe file')
    waits = []
    slack = []
    for index, (done, taken) in enumerate(zip(written, read)):
        # the slot of a row is needed again at the second row start after it was written
        later = bisect.bisect_right(starts, done) + 1
        waits.append((taken - done) / 1e3)
        if later < len(starts):
            slack.append(((starts[later] - done) / 1e3, (starts[later] - taken) / 1e3, index))
    worst = max(waits)
    report.line('link bridge: %d row starts, %d rows written, %d rows read out' % (len(starts), len(written),
                                                                                  len(read)))
    report.figure('row held in the bridge, longest', '%.1f' % worst, 'us')
    report.figure('row held in the bridge, median', '%.1f' % percentile(waits, 0.5), 'us')
    if slack:
        allowance, margin, index = min(slack, key=lambda item: item[1])
        report.figure('bridge allowance (written to the row two later)', '%.1f' % min(s[0] for s in slack), 'us')
        report.figure('bridge margin, least (last sample out to the row two later)', '%.1f' % margin, 'us',
                      '> 0', margin > 0)
    report.figure('row starts that found the bridge full', '%d' % len(full), '', '0', not full)


def busy_periods(events, start, stop, gap_ns):
    """Periods between start and stop events, joined across gaps shorter than gap_ns."""
    periods = []
    began = None
    for kind, time in events:
        if kind == start and began is None:
            began = time
        elif kind == stop and began is not None:
            if periods and began - periods[-1][1] < gap_ns:
                periods[-1] = (periods[-1][0], time)
            else:
                periods.append((began, time))
            began = None
    return periods


def report_clear(report, probes, timeline):
    """Time from the row in which most chunks became ready until the FIFO and the lanes are clear."""
    ready = {}
    for read in timeline.values():
        for index, row in read['chunks'].items():
            ready[row] = ready.get(row, 0) + 1
    if not ready:
        raise Missing('the timeline has no chunks')
    bursts = [(row, count) for row, count in sorted(ready.items()) if count >= 1024]
    if not bursts:
        raise Missing('no row in which 1,024 or more chunks became ready')
    for row, count in bursts:
        if row not in probes['row_end']:
            raise Missing('row %d has no end time' % row)
        end = probes['row_end'][row][0]
        # a burst is one busy period, whose short empty spells at its start are joined to it
        fifo = [period for period in busy_periods(probes['fifo'], 'filled', 'empty', 100000) if period[1] > end]
        lanes = [period for period in busy_periods(probes['lanes'], 'working', 'idle', 100000) if period[1] > end]
        if not fifo or not lanes:
            raise Missing('the ready-chunk FIFO or the lanes never cleared after row %d' % row)
        report.figure('chunks ready in row %d (case)' % row, '%d' % count, '')
        report.figure('  row end to ready-chunk FIFO empty', '%.3f' % ((fifo[0][1] - end) / 1e6), 'ms')
        report.figure('  row end to both lanes idle', '%.3f' % ((lanes[0][1] - end) / 1e6), 'ms')


def report_latency_all(report, probes, records, timeline, late_reads):
    """Latency of every record, overrun and late records included, its distribution, and the aborts by chunk.

    Lost records are counted apart. A memory reset gives them all at once,
    more than a datagram holds, so the 20 ms bound does not cover them.
    """
    arrivals = probes['arrivals']
    groups = {'overrun': [], 'late': [], 'other': []}
    by_chunk = {}
    lost = 0
    missing = 0
    position = 0
    for index, record in enumerate(records):
        while position < len(arrivals) and arrivals[position][0] < index + 1:
            position += 1
        if position == len(arrivals):
            raise Missing('record %d has no arrival time' % index)
        arrival = arrivals[position][1]
        read = timeline.get((record['channel'], record['read']))
        if read is None:
            missing += 1
            continue
        if record['reason'] == REASON_LOST:
            lost += 1
            continue
        # the trigger of an overrun or late abort is the last chunk or end of its read before the record
        rows = [row for row in list(read['chunks'].values()) + [read['end']] if row is not None]
        rows = [row for row in rows if row in probes['row_end'] and probes['row_end'][row][0] <= arrival]
        if record['reason'] in (REASON_OVERRUN, REASON_LATE):
            if not rows:
                missing += 1
                continue
            row = max(rows)
            chunks = [index for index, ready in read['chunks'].items() if ready in rows]
            kind = (record['reason'], max(chunks) if chunks else 'start')
            by_chunk[kind] = by_chunk.get(kind, 0) + 1
        else:
            row = trigger_row(record, read)
            if row is None:
                missing += 1
                continue
        latency = (arrival - probes['row_end'][row][0]) / 1.0e6
        groups[{REASON_OVERRUN: 'overrun', REASON_LATE: 'late'}.get(record['reason'], 'other')].append(latency)
    everything = groups['overrun'] + groups['late'] + groups['other']
    if not everything:
        raise Missing('no record latency measured')
    edges = (1, 2, 5, 10, 20, 40)
    for name, values in (('every record', everything), ('overrun records', groups['overrun']),
                         ('late records', groups['late']), ('other records', groups['other'])):
        if values:
            report.line('latency of %s (ms): %s' % (name, spread(values)))
            report.line('  histogram (ms): %s' % histogram(values, edges))
    report.figure('latency of every record, worst', '%.3f' % max(everything), 'ms', '<= 20 ms',
                  max(everything) <= LATENCY_LIMIT_MS)
    report.figure('latency of every record, 99.9th percentile', '%.3f' % percentile(everything, 0.999), 'ms')
    if lost:
        report.line('%d lost records apart, outside the 20 ms bound' % lost)
    for reason, name in ((REASON_OVERRUN, 'overrun'), (REASON_LATE, 'late')):
        counts = sorted((str(index), count) for (kind, index), count in by_chunk.items() if kind == reason)
        report.line('%s records by the last chunk ready before them: %s'
                    % (name, ' '.join('%s:%d' % item for item in counts) or 'none'))
    report.figure('late aborts (LATE_READS)', '%d' % late_reads, '', '= %d late records' % len(groups['late']),
                  late_reads == len(groups['late']))
    if missing:
        report.figure('records without a trigger row', '%d' % missing, '', '0', False)


def report_relock(report, probes):
    if probes['stop'] is None:
        raise Missing('no link stop in the probe file')
    events = probes['relock']
    needed = ('pll_unlocked', 'link_lost', 'restart', 'pll_locked', 'link_reset_released', 'first_sample',
              'first_read_start', 'first_chunk_go', 'first_chunk_aligned')
    for name in needed:
        if name not in events:
            raise Missing('relock step %s not seen' % name)
    stop_time, stop_row = probes['stop']
    first_sample = events['first_sample'][0]
    locks = [t for t in events['pll_locked'] if t <= first_sample]
    if not locks:
        raise Missing('no lock before the first sample')
    lock = locks[-1]
    report.line('link stopped in row %d at %.3f ms' % (stop_row, stop_time / 1e6))
    for name in ('pll_unlocked', 'link_lost', 'restart', 'pll_locked', 'link_reset', 'link_reset_released',
                 'link_up', 'row_received', 'first_sample', 'first_read_start', 'first_chunk_go',
                 'first_chunk_aligned'):
        for time in events.get(name, [])[:3]:
            report.line('  %-22s %10.3f ms, %+10.3f ms from lock' % (name, time / 1e6, (time - lock) / 1e6))
    sample_ms = (first_sample - lock) / 1e6
    aligned_ms = (events['first_chunk_aligned'][0] - lock) / 1e6
    start_ms = (events['first_read_start'][0] - lock) / 1e6
    report.figure('relock, lock to first sample', '%.3f' % sample_ms, 'ms', '<= 10 ms', sample_ms <= RELOCK_LIMIT_MS)
    report.figure('relock, lock to first read start', '%.3f' % start_ms, 'ms')
    report.figure('relock, lock to first chunk aligned', '%.3f' % aligned_ms, 'ms', '<= 10 ms',
                  aligned_ms <= RELOCK_LIMIT_MS)
    report.line('a read needs 64 events of at least 5 samples (64 ms) after its start before its first chunk')


def report_trace(report, model, read):
    """Every entry read back over UDP: the model's equal, every other one 0."""
    if len(read) != TRACE_ENTRIES:
        raise Missing('%d of %d trace entries read back' % (len(read), TRACE_ENTRIES))
    if not model:
        raise Missing('the model traced no read')
    differ = [address for address, entry in model.items() if read.get(address) != entry]
    stray = [address for address, entry in read.items() if address not in model and entry != 0]
    targets = len(set(address // 1024 for address in model))
    report.figure('trace entries equal to the model', '%d of %d' % (len(model) - len(differ), len(model)), '',
                  'all', not differ)
    report.figure('trace entries the model leaves 0', '%d of %d' % (TRACE_ENTRIES - len(model) - len(stray),
                                                                    TRACE_ENTRIES - len(model)), '', 'all 0',
                  not stray)
    report.line('trace spans %d targets' % targets)


def run_band_width(path):
    """Band width that the testbench read back from GLOBAL."""
    if not os.path.exists(path):
        raise Missing('no simulation log %s' % path)
    with open(path) as handle:
        for line in handle:
            match = re.match(r'tb_full_load: check band_width passed .*band width (\d+)', line)
            if match:
                return int(match.group(1))
    raise Missing('no passed band_width check in %s' % path)


def report(options):
    directory = options.dir
    report = Report(options.run)
    try:
        probes = read_probes(os.path.join(directory, 'probes.txt'))
        trace_read = {}
        records, counters = read_log(os.path.join(directory, 'top.log'), trace_read)
        if counters is None:
            raise Missing('the log holds no counters line')
        timeline = read_timeline(os.path.join(directory, options.timeline))
        model, trace = read_model(os.path.join(directory, options.model))
        wall = open(os.path.join(directory, 'wall.txt')).read().strip() if os.path.exists(
            os.path.join(directory, 'wall.txt')) else 'unknown'
        report.line('%d records, %d model reads, %d trace entries in the model, %s'
                    % (len(records), len(model), len(trace), wall))
        reasons = {}
        for record in records:
            reasons[record['reason']] = reasons.get(record['reason'], 0) + 1
        report.line('records by reason (0 pass, 1 stop, 2 limit, 3 end, 5 overrun, 7 lost, 8 late): %s'
                    % ' '.join('%d:%d' % item for item in sorted(reasons.items())))
        report.line('counters at the end: %s' % ' '.join('%s %d' % (name, counters[name]) for name in COUNTERS))
        band_width = run_band_width(os.path.join(directory, 'sim.log'))
        if band_width != options.band_width:
            raise Missing('the run is at band width %d, not %d' % (band_width, options.band_width))
        report.line('budgets at band width %d' % band_width)
        if options.run == 'full_load':
            report_rates(report, probes, judge=True, band_width=band_width)
            report_latency(report, probes, records, timeline, judge=True)
            report.figure('overruns (OVERRUNS)', '%d' % counters['overruns'], '', '0', counters['overruns'] == 0)
            report_switches(report, probes, judge=True)
            report_bridge(report, probes)
            report.figure('rows dropped (ROWS_DROPPED)', '%d' % counters['dropped'], '', '0', counters['dropped'] == 0)
            report_trace(report, trace, trace_read)
        elif options.run in OVERLOAD_RUNS:
            # the load figures of an overload run are reported, not judged
            report_rates(report, probes, judge=False, band_width=band_width)
            report_latency(report, probes, records, timeline, judge=False)
            report_latency_all(report, probes, records, timeline, counters['late_reads'])
            report.line('the full stream of the synchronized wave is a known miss: 2,048 x 16 x 122 / 2 / 50 MHz = '
                        '40 ms of jobs for two lanes, so reads are aborted as overruns and late chunks')
            # the memory reset empties the FIFO that would overflow
            if options.run == 'overload_reset':
                report.figure('overruns (OVERRUNS)', '%d' % counters['overruns'], '')
            else:
                report.figure('overruns (OVERRUNS)', '%d' % counters['overruns'], '', '> 0 (overload)',
                              counters['overruns'] > 0)
            report_clear(report, probes, timeline)
            report_switches(report, probes, judge=False)
            report_bridge(report, probes)
            report.figure('rows dropped (ROWS_DROPPED)', '%d' % counters['dropped'], '', '0', counters['dropped'] == 0)
        elif options.run == 'flood':
            report_rates(report, probes, judge=False, band_width=band_width)
            snapshots = probes['snapshots']
            seconds = delta(snapshots, 'time') / 1.0e9
            jobs = delta(snapshots, 'jobs') / seconds
            reads = delta(snapshots, 'reads') / seconds
            report.figure('reads/s (READS)', '%.0f' % reads, '/s')
            report.figure('job rate (JOBS)', '%.0f' % jobs, '/s', '<= 512,000 budget', jobs <= 512000)
            traffic = (delta(snapshots, 'memory_read_beats') * 16 + delta(snapshots, 'memory_write_bytes')) \
                / seconds / 1e6
            report.figure('SDRAM traffic (bytes moved)', '%.1f' % traffic, 'MB/s', '<= 373 usable',
                          traffic <= MEMORY_LIMIT_MB)
            busy = delta(snapshots, 'sdram_busy') / delta(snapshots, 'sdram_cycles')
            report.figure('SDRAM busy', '%.1f' % (100 * busy), '%', '< 100%', busy < 1.0)
            # jobs of partial chunks would show as lane loads above the model's full-chunk jobs
            final = probes['final']
            loads = final['lane0_jobs'] + final['lane1_jobs']
            expected = model_jobs(os.path.join(directory, 'model.log'))
            report.figure('jobs loaded by the lanes, whole run', '%d' % loads, '', '= %d model jobs' % expected,
                          loads == expected)
            report.figure('chunks (CHUNKS), whole run', '%d' % counters['chunks'], '',
                          '= %d full chunks' % full_chunks(timeline), counters['chunks'] == full_chunks(timeline))
            report_latency(report, probes, records, timeline, judge=True)
            report.figure('overruns (OVERRUNS)', '%d' % counters['overruns'], '', '0', counters['overruns'] == 0)
            report_switches(report, probes, judge=False)
            report_bridge(report, probes)
            report.figure('rows dropped (ROWS_DROPPED)', '%d' % counters['dropped'], '', '0', counters['dropped'] == 0)
        elif options.run == 'relock':
            report_relock(report, probes)
            report.figure('rows dropped (ROWS_DROPPED)', '%d' % counters['dropped'], '', '0', counters['dropped'] == 0)
    except Missing as error:
        report.line('section missing: %s' % error)
        report.line('FAILED')
        sys.exit(1)
    if report.misses:
        report.line('missed: %s' % ', '.join(report.misses))
        report.line('FAILED')
        sys.exit(1)
    report.line('every judged figure within its limit')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest='command', required=True)
    marks_parser = sub.add_parser('marks', help='place counter snapshots before rows of a stimulus')
    marks_parser.add_argument('stim')
    marks_parser.add_argument('--mark', action='append', default=[], metavar='ROW:NAME')
    marks_parser.add_argument('--full-trace', action='store_true', help='read back all 16,384 trace entries')
    marks_parser.add_argument('--out', required=True)
    overrun_parser = sub.add_parser('overruns', help='check overrun records and set them apart')
    overrun_parser.add_argument('dir')
    overrun_parser.add_argument('--model', default='model.txt', help='model result lines in the run folder')
    overrun_parser.add_argument('--counts', default='counts.txt', help='case counts in the run folder')
    design_parser = sub.add_parser('design-case', help='write the case with the rows that the design took')
    design_parser.add_argument('dir')
    design_parser.add_argument('--stop-row', type=int, help='clear every channel before this row, as a link loss does')
    design_parser.add_argument('--out', required=True)
    races_parser = sub.add_parser('races', help='one record for every read of a wave with disables, timeouts or a '
                                  'memory reset, each by its rule or equal to the model')
    races_parser.add_argument('dir')
    races_parser.add_argument('--model', default='model.txt', help='model result lines in the run folder')
    races_parser.add_argument('--counts', default='counts.txt', help='case counts in the run folder')
    races_parser.add_argument('--timeline', default='timeline.txt', help='case timeline in the run folder')
    races_parser.add_argument('--limit', type=int, default=DISPATCH_LIMIT_US, help='DISPATCH_LIMIT in microseconds')
    races_parser.add_argument('--memory-reset', action='store_true', help='the run holds one memory reset')
    report_parser = sub.add_parser('report', help='figures of one run against their limits')
    report_parser.add_argument('run', choices=('full_load', 'flood', 'relock') + OVERLOAD_RUNS)
    report_parser.add_argument('dir')
    report_parser.add_argument('--band-width', type=int, choices=sorted(BUDGETS), required=True)
    report_parser.add_argument('--model', default='model.txt', help='model result lines in the run folder')
    report_parser.add_argument('--timeline', default='timeline.txt', help='case timeline in the run folder')
    options = parser.parse_args()
    {'marks': marks, 'overruns': overruns, 'design-case': design_case, 'races': races,
     'report': report}[options.command](options)


if __name__ == '__main__':
    main()
