#!/usr/bin/env python3
"""Compare the top-level testbench log with the model's result lines."""

import argparse
import re
import sys

FIELDS = ('decision', 'reason', 'candidate', 'valid', 'cost', 'count', 'bank')
REASON_LOST = 7
REASON_END = 3
REASON_TIMEOUT = 4
REASON_STOP = 1
REASON_LATE = 8
CHUNK = 64
TIMELINE = re.compile(r'channel (\d+) read (\d+) rows (\d+) to (\S+) \((\w+)\), (\d+) events, bank (\d+), chunks (.*)')
COUNTERS = ('rows', 'dropped', 'events', 'reads', 'chunks', 'jobs', 'decisions', 'overruns', 'refused_writes',
            'link_losses', 'ejects_sent', 'ejects_dropped', 'late_reads')


def read_timeline(path):
    """Every read of the case timeline: start and end rows, bank, and the ready and served rows of its chunks."""
    reads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = TIMELINE.match(line.strip())
            if not match:
                raise SystemExit('compare: %s line %d: cannot parse %r' % (path, number, line.strip()))
            channel, read, start, end, kind, events, bank, chunks = match.groups()
            served = {}
            if chunks != 'none':
                for item in chunks.split():
                    index, rows = item.split(':')
                    ready, done = rows.split('>')
                    served[int(index)] = None if done == 'None' else int(done)
            reads[(int(channel), int(read))] = dict(start=int(start), end=None if end == 'None' else int(end),
                                                    kind=kind, events=int(events), bank=int(bank), served=served)
    return reads


def resolution_row(read, model):
    """Row at whose end the model decides a read, or None if it never does."""
    if model is None:
        return None
    count = model['count']
    if count == 0:
        if model['reason'] == REASON_STOP and 0 in read['served']:
            return read['served'][0]
        return read['end']
    served = read['served'].get((count - 1) // CHUNK)
    if model['reason'] in (REASON_END, REASON_TIMEOUT) and read['end'] is not None:
        return max(read['end'], served if served is not None else read['end'])
    return served


def lost_fields(record, bank):
    """The specification's record of an aborted read: undecided, lost, no candidate, cost 4,095, count 0."""
    wrong = []
    for field, value in (('decision', 0), ('reason', REASON_LOST), ('valid', 0), ('cost', 4095), ('count', 0),
                         ('sent', 0)):
        if record[field] != value:
            wrong.append('%s %d, lost needs %d' % (field, record[field], value))
    if bank is not None and record['bank'] != bank:
        wrong.append('bank %d, the read bound %d' % (record['bank'], bank))
    return wrong


def late_rule(record, read, model, requests):
    """Why a late record breaks the late rule, or an empty list.

    The record must be the specification's record of an aborted read, its
    read must have exactly one chunk request with the late flag, and the
    model must still need that chunk, so the read was open or ended and had
    no record when the chunk was taken.
    """
    wrong = []
    for field, value in (('decision', 0), ('valid', 0), ('cost', 4095), ('count', 0), ('sent', 0)):
        if record[field] != value:
            wrong.append('%s %d, late needs %d' % (field, record[field], value))
    if read is None:
        return wrong + ['no read of the case']
    if record['bank'] != read['bank']:
        wrong.append('bank %d, the read bound %d' % (record['bank'], read['bank']))
    late = [request for request in requests if request['late']]
    if len(late) != 1:
        return wrong + ['%d late chunk requests' % len(late)]
    index = late[0]['index']
    if index not in read['served']:
        wrong.append('chunk %d is not a full chunk of the read' % index)
    if model is not None:
        count, reason = model['count'], model['reason']
        if reason in (0, 1, 2):
            needed = (count - 1) // CHUNK
        elif reason in (REASON_END, 4) and count > 0:
            needed = count // CHUNK - 1
        else:
            needed = -1
        if index > needed:
            wrong.append('chunk %d, but the model decides the read with reason %d at count %d' % (index, reason, count))
    return wrong


def late_requests(log, records, limit):
    """Why the late flags of the chunk requests disagree with the chunks' ages, or an empty list.

    A chunk is late when more than the limit has passed from its entry into
    the ready-chunk FIFO to its request. The design counts whole
    microseconds and the log times are taken half a core cycle off the
    clock edges, so a late chunk must be older than the limit and a chunk
    that is not late younger than the limit plus 1 µs and a cycle.
    """
    wrong = []
    for request in log['requests']:
        key = (request['channel'], request['read'], request['index'])
        ready = [time for time in log['ready'].get(key, []) if time <= request['time']]
        if not ready:
            wrong.append('request of chunk %d of %d/%d with no ready chunk' % (key[2], key[0], key[1]))
            continue
        age = request['time'] - ready[-1]
        if request['late'] and age <= 1000 * limit:
            wrong.append('chunk %d of %d/%d late at %d ns' % (key[2], key[0], key[1], age))
        if not request['late'] and age >= 1000 * (limit + 1) + 20:
            wrong.append('chunk %d of %d/%d not late at %d ns' % (key[2], key[0], key[1], age))
        # a late chunk whose read got another record must come after that record
        record = records.get((request['channel'], request['read']))
        if request['late'] and record is not None and record['reason'] != REASON_LATE \
                and record['time'] > request['microseconds']:
            wrong.append('late chunk %d of %d/%d, whose open read got reason %d after it'
                         % (key[2], key[0], key[1], record['reason']))
    return wrong


def read_counts(case_counts, model_log):
    """Counter values that the case and the model give."""
    expected = {}
    with open(case_counts) as handle:
        words = handle.read().split()
    for name, value in zip(words[0::2], words[1::2]):
        expected[name] = int(value)
    with open(model_log) as handle:
        text = handle.read().split()
    # A read decided before its next chunk completes raises no such chunk, so
    # the served chunks come from the model and not from the case.
    served = {}
    for index, word in enumerate(text):
        if word.startswith(('jobs', 'chunks')):
            served[word.rstrip(',')] = int(text[index - 1])
    if set(served) != {'jobs', 'chunks'}:
        raise SystemExit('compare: %s gives no job or chunk count' % model_log)
    expected.update(served)
    return expected


def read_model(path):
    reads = {}
    order = []
    trace = {}
    traced = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'read':
                channel, read, decision, reason, candidate, valid, cost, count, bank = map(int, words[1:10])
                key = (channel, read)
                if key in reads:
                    raise SystemExit('compare: model gives two lines for read %d of channel %d' % (read, channel))
                reads[key] = dict(decision=decision, reason=reason, candidate=candidate, valid=valid,
                                  cost=cost, count=count, bank=bank)
                order.append(key)
            elif words[0] == 'trace':
                # an arm clears the memory, so only the last traced read's entries stay
                if traced != (int(words[1]), int(words[2])):
                    trace = {}
                trace[int(words[3])] = int(words[4], 16)
                traced = (int(words[1]), int(words[2]))
            elif words[0] == 'refused':
                pass
            else:
                raise SystemExit('compare: %s line %d: cannot parse %r' % (path, number, line.strip()))
    return reads, order, trace, traced


def read_events(path):
    """Levels of every event that the model queues, by channel and read."""
    levels = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 6 or words[0] != 'event':
                raise SystemExit('compare: %s line %d: cannot parse %r' % (path, number, line.strip()))
            channel, read, _, k, level = map(int, words[1:])
            levels.setdefault((channel, read), {})[k] = level
    return levels


def read_log(path):
    log = dict(records=[], ejects=[], checks=[], trace={}, gaps=[], epochs=0, errors=[], summary=None, counters=None,
               aborts=[], memory_up=[], in_flight=[], core_reset_row=None, ready={}, requests=[], ring={},
               reads_at=[], read_counts=0, lock_losses=[])
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == 'record':
                values = list(map(int, words[1:13]))
                names = ('number', 'read', 'channel', 'decision', 'reason', 'candidate', 'valid', 'bank',
                         'sent', 'count', 'cost', 'time')
                record = dict(zip(names, values))
                record['epoch'] = log['epochs']
                log['records'].append(record)
            elif key == 'eject':
                log['ejects'].append(tuple(map(int, words[1:4])))
            elif key == 'check':
                log['checks'].append((words[1], words[2] == 'passed', ' '.join(words[3:])))
            elif key == 'trace_entry':
                log['trace'][int(words[1])] = int(words[2]) | (int(words[3]) & 0xF) << 32
            elif key == 'gap':
                log['gaps'].append((int(words[1]), int(words[2])))
            elif key == 'epoch':
                log['epochs'] += 1
            elif key in ('host_error', 'eject_error', 'trace_error', 'command_mismatch'):
                log['errors'].append(line.strip())
            elif key == 'summary':
                log['summary'] = line.strip()
            elif key == 'counters':
                log['counters'] = dict(zip(COUNTERS, map(int, words[1:])))
            elif key == 'memory_reset':
                log['memory_reset_row'] = int(words[3])
            elif key == 'abort':
                log['aborts'].append((words[1], int(words[2])))
            elif key == 'memory_up':
                log['memory_up'].append(int(words[1]))
            elif key == 'start_in_flight':
                log['in_flight'].append((int(words[1]), int(words[2]), int(words[3])))
            elif key == 'core_reset_row':
                log['core_reset_row'] = int(words[1])
            elif key == 'chunk_ready':
                channel, read, index, time = map(int, words[1:5])
                log['ready'].setdefault((channel, read, index), []).append(time)
            elif key == 'chunk_request':
                values = list(map(int, words[1:7]))
                log['requests'].append(dict(zip(('channel', 'read', 'index', 'late', 'time', 'microseconds'),
                                                values)))
            elif key == 'ring_entry':
                channel, read, k, value, written = map(int, words[1:6])
                log['ring'].setdefault((channel, read), {})[k] = (value, written)
            elif key == 'reads_at':
                log['reads_at'].append((int(words[1]), int(words[2])))
            elif key == 'lock_loss':
                log['lock_losses'].append(tuple(map(int, words[1:5])))
            elif key == 'action' and words[1] == 'read_count':
                log['read_counts'] += 1
            elif key in ('action', 'link_hold_row', 'link_loss', 'row_dropped_after_loss', 'state_loads',
                         'refused_write', 'trace_ready_read', 'trace_ready_status', 'bridge', 'bridge_end',
                         'bridge_device', 'echo_dropped', 'command_after_drop', 'decisions_dropped', 'trace_rearm',
                         'memory_reset_full', 'chunk_overrun'):
                pass
            else:
                raise SystemExit('compare: %s line %d: cannot parse %r' % (path, number, line.strip()))
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('model', help='result lines of lvmodel run for the first epoch')
    parser.add_argument('log', help='log of the testbench')
    parser.add_argument('--after-reset', help='result lines for the epoch after a core reset')
    parser.add_argument('--allow-gap', action='store_true', help='accept records lost in a gap')
    parser.add_argument('--expect-gap', action='store_true', help='fail unless a gap is seen')
    parser.add_argument('--expect-epoch', action='store_true', help='fail unless an epoch marker is seen')
    parser.add_argument('--no-trace', action='store_true', help='do not compare the trace')
    parser.add_argument('--timeline', help='reads of the case from make_stimulus.py case --timeline')
    parser.add_argument('--decision-rows', type=int, default=12,
                        help='rows that the design may take beyond the model to decide a read')
    parser.add_argument('--expect-lost', action='append', default=[], metavar='CHANNEL:READ',
                        help='this read must be reported lost')
    parser.add_argument('--counts', help='counter values from make_stimulus.py case --counts')
    parser.add_argument('--model-log', help='standard error of lvmodel run, for the job count')
    parser.add_argument('--overruns', type=int, default=0, help='overruns that the case gives')
    parser.add_argument('--late', type=int, metavar='LIMIT',
                        help='DISPATCH_LIMIT of the run in microseconds: late records are checked against the late '
                             'rule and the chunk requests that the log holds, every other record against the model')
    parser.add_argument('--model-events', help='events that lvmodel run --events wrote, for the event rings')
    parser.add_argument('--levels', action='append', default=[], metavar='CHANNEL:READ:LEVEL,...',
                        help='levels that the specification gives for the first events of a read, which the model '
                             'and the event ring read back from the SDRAM must both hold')
    parser.add_argument('--link-losses', type=int, help='link losses that the scenario makes')
    parser.add_argument('--rows-only', type=int, metavar='UNSEEN',
                        help='compare only the row counters, with this many dropped rows of the case cut by a link '
                             'loss or sent in its hold, which the design does not count')
    options = parser.parse_args()

    log = read_log(options.log)
    timeline = read_timeline(options.timeline) if options.timeline else {}
    if (log['aborts'] or log['core_reset_row'] is not None) and not timeline:
        raise SystemExit('compare: a run with a reset needs the case timeline')
    models = [read_model(options.model)]
    if options.after_reset:
        models.append(read_model(options.after_reset))
    margin = options.decision_rows
    passed = 0
    failed = 0
    # the first 80 failures are shown even after many passes
    shown = {True: 0, False: 0}

    def result(ok, name, detail=''):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        if not ok or detail:
            if shown[ok] < 80:
                print('compare: %s %s %s' % ('ok' if ok else 'FAILED', name, detail))
            shown[ok] += 1

    # checks reported by the testbench itself
    if not log['checks']:
        result(False, 'testbench', 'the log holds no check')
    for name, ok, detail in log['checks']:
        result(ok, 'testbench ' + name, detail)
    for line in log['errors'][:20]:
        print('compare: log: ' + line)
    if log['summary'] is None:
        result(False, 'testbench', 'the run did not reach its end')

    # event rings read back from the SDRAM against the model, the first event flagged in bit 15
    model_events = read_events(options.model_events) if options.model_events else None
    if (log['ring'] or options.levels) and model_events is None:
        raise SystemExit('compare: event rings need --model-events')
    for (channel, read), ring in sorted(log['ring'].items()):
        model_levels = model_events.get((channel, read), {})
        wrong = ['event %d %s' % (k, 'unwritten' if not written else '%04x, model %04x'
                                  % (value, model_levels.get(k, -1) | (k == 0) << 15))
                 for k, (value, written) in sorted(ring.items())
                 if not written or value != model_levels.get(k, -1) | (k == 0) << 15]
        result(not wrong, 'event ring of read %d of channel %d' % (read, channel),
               'levels %s, model %s%s' % (' '.join(str(value & 0xFF) for _, (value, _) in sorted(ring.items())),
                                          ' '.join(str(model_levels.get(k, -1)) for k in sorted(ring)),
                                          ': ' + '; '.join(wrong[:4]) if wrong else ''))
    for item in options.levels:
        channel, read, text = item.split(':')
        key = (int(channel), int(read))
        stated = [int(w) for w in text.split(',')]
        model_levels = model_events.get(key, {})
        modelled = [model_levels.get(k) for k in range(len(stated))]
        result(modelled == stated, 'model levels of read %d of channel %d' % (key[1], key[0]),
               '%s, stated %s' % (modelled, stated))
        ring = log['ring'].get(key, {})
        seen_levels = [ring[k][0] & 0xFF if k in ring and ring[k][1] else None for k in range(len(stated))]
        result(seen_levels == stated, 'levels of read %d of channel %d' % (key[1], key[0]),
               'event ring %s, stated %s' % (seen_levels, stated))

    # READS before chosen rows against the read starts of the case timeline
    if log['read_counts'] and not timeline:
        raise SystemExit('compare: READS checks need the case timeline')
    if log['read_counts'] or log['reads_at']:
        result(len(log['reads_at']) == log['read_counts'], 'read counts',
               '%d READS values logged for %d read_count actions' % (len(log['reads_at']), log['read_counts']))
    # each value after the first is judged by its rise, so that one fault is not counted again later
    previous = None
    for row, value in log['reads_at']:
        started = sum(1 for read in timeline.values() if read['start'] < row)
        if previous is None:
            result(value == started, 'READS before row %d' % row, '%d, the case starts %d reads before it'
                   % (value, started))
        else:
            rise, starts = value - previous[1], started - previous[2]
            result(rise == starts, 'READS before row %d' % row, '%d, up %d from row %d, the case starts %d reads '
                   'in rows %d to %d' % (value, rise, previous[0], starts, previous[0], row - 1))
        previous = (row, value, started)
    for row, reached, delay, cycles in log['lock_losses']:
        print('compare: link lost at channel %d of row %d, %d cycles after its last word, lock lost for %d cycles'
              % (reached, row, delay, cycles))

    # A link loss or memory reset aborts every read that the model has not
    # decided by then. A read decided more than the margin before the reset
    # must match the model, a read decided later or never must be lost, and
    # in between either is accepted. A read that starts while the memory
    # port is down is lost too, and one that starts as it comes up may be.
    def expected_kind(key, model):
        read = timeline.get(key)
        if read is None:
            return 'model'
        for kind, row in sorted(log['aborts'], key=lambda item: item[1]):
            boundary = row
            either_until = None
            if kind == 'memory':
                ups = [up for up in log['memory_up'] if up >= row]
                if not ups:
                    return 'lost'
                boundary = ups[0] - 1
                either_until = ups[0]
            if read['start'] >= boundary:
                if either_until is not None and read['start'] <= either_until:
                    return 'either'
                continue
            decided = resolution_row(read, model)
            if decided is not None and decided < row - margin:
                return 'model'
            if decided is not None and decided <= row:
                return 'either'
            return 'lost'
        return 'model'

    # one record per read, compared field by field
    epochs = log['epochs'] + 1
    if options.after_reset and epochs < 2:
        result(False, 'epoch', 'no epoch marker after the core reset')
    if options.expect_epoch:
        result(log['epochs'] > 0, 'epoch marker', '%d seen' % log['epochs'])
    elif not options.after_reset:
        result(log['epochs'] == 0, 'no epoch marker', '%d seen' % log['epochs'])
    seen = [dict() for _ in range(epochs)]
    kinds = {}
    late_records = 0
    late_unmodelled = 0
    requests = {}
    for request in log['requests']:
        requests.setdefault((request['channel'], request['read']), []).append(request)
    for record in log['records']:
        epoch = min(record['epoch'], len(models) - 1)
        key = (record['channel'], record['read'])
        name = 'read %d of channel %d' % (key[1], key[0])
        if key in seen[record['epoch']]:
            result(False, name, 'two records')
            continue
        seen[record['epoch']][key] = record
        model_reads = models[epoch][0]
        expected = model_reads.get(key)
        kind = expected_kind(key, expected) if epoch == 0 else 'model'
        kinds[key] = kind
        if record['reason'] == REASON_LOST and kind in ('lost', 'either'):
            bank = timeline[key]['bank'] if key in timeline else None
            wrong = lost_fields(record, bank)
            result(not wrong, name, '; '.join(wrong) or 'lost as the specification gives')
            continue
        if kind == 'lost':
            result(False, name, 'reason %d, but the read was open at a reset and must be lost' % record['reason'])
            continue
        if options.late is not None and record['reason'] == REASON_LATE:
            late_records += 1
            late_unmodelled += expected is None
            wrong = late_rule(record, timeline.get(key), expected, requests.get(key, []))
            result(not wrong, name, '; '.join(wrong) or 'late by the rule')
            continue
        if expected is None:
            result(False, name, 'record with no model line: %s' % record)
            continue
        wrong = []
        for field in FIELDS:
            if field == 'candidate' and expected['valid'] == 0:
                continue
            if record[field] != expected[field]:
                wrong.append('%s %d, model %d' % (field, record[field], expected[field]))
        if record['sent'] and record['decision'] != 2:
            wrong.append('eject sent for decision %d' % record['decision'])
        result(not wrong, name, '; '.join(wrong) or 'matches the model')

    # Every read that must be lost needs its record, whether or not the
    # model decides it later.
    if log['aborts']:
        model_reads = models[0][0]
        unrecorded = [key for key in timeline if key not in seen[0]
                      and expected_kind(key, model_reads.get(key)) == 'lost']
        result(not unrecorded, 'lost records', '%d reads open at a reset without a record%s'
               % (len(unrecorded), ', first %s' % (unrecorded[:4],) if unrecorded else ''))
        counted = {}
        for key in seen[0]:
            counted[kinds.get(key, 'model')] = counted.get(kinds.get(key, 'model'), 0) + 1
        print('compare: records by the reset rule: %s' % ', '.join('%s %d' % item for item in sorted(counted.items())))

    # the late flag of every chunk request against the chunk's age
    if options.late is not None:
        if not timeline:
            raise SystemExit('compare: --late needs the case timeline')
        flagged = sum(1 for request in log['requests'] if request['late'])
        wrong = late_requests(log, seen[0], options.late)
        result(not wrong, 'late flags', '%d chunk requests, %d late, limit %d us%s'
               % (len(log['requests']), flagged, options.late, ': ' + '; '.join(wrong[:5]) if wrong else ''))
        result(late_records > 0 and flagged >= late_records and len(log['requests']) > flagged, 'late chunks seen',
               '%d late records, %d late and %d timely chunk requests' % (late_records, flagged,
                                                                       len(log['requests']) - flagged))

    # every model read must have its record, except records lost in a gap,
    # an epoch, or a reset
    gap_records = sum(end - start for start, end in log['gaps'])
    for epoch, (model_reads, order, _, _) in enumerate(models):
        missing = [key for key in order if key not in seen[epoch]] if epoch < len(seen) else list(order)
        allowed = 0
        if epoch == 0 and log['aborts']:
            missing = [key for key in missing if expected_kind(key, model_reads[key]) != 'lost']
        if options.allow_gap:
            allowed = gap_records
        if options.after_reset and epoch == 0:
            # reads decided well before the core reset must have their records
            first_row = log['core_reset_row']
            if first_row is None:
                raise SystemExit('compare: the log names no core reset row')
            before = [key for key in missing if key in timeline
                      and (resolution_row(timeline[key], model_reads[key]) or first_row) < first_row - margin]
            result(not before, 'records decided before the core reset', '%d missing%s' % (
                len(before), ', first %s' % (before[:4],) if before else ''))
            allowed = len(missing)
        ok = len(missing) <= allowed
        result(ok, 'records of epoch %d' % epoch,
               '%d of %d model reads received, %d missing, %d allowed' % (len(order) - len(missing), len(order),
                                                                         len(missing), allowed))
    if options.expect_gap:
        result(len(log['gaps']) > 0, 'gap', '%d gaps, %d records' % (len(log['gaps']), gap_records))
    elif not options.allow_gap:
        result(not log['gaps'], 'no gap', '%d gaps' % len(log['gaps']))

    # a read start in flight at a link loss or disable is aborted like an open read
    for channel, row, reason in log['in_flight']:
        reads = [key for key, read in timeline.items() if key[0] == channel and read['start'] == row - 1]
        if len(reads) != 1:
            result(False, 'start in flight on channel %d' % channel, 'no read of the channel starts in row %d'
                   % (row - 1))
            continue
        record = seen[0].get(reads[0])
        detail = 'no record'
        ok = False
        if record is not None:
            ok = record['reason'] == reason and record['count'] == 0 and record['decision'] == 0
            detail = 'reason %d, count %d, decision %d' % (record['reason'], record['count'], record['decision'])
        result(ok, 'start in flight, read %d of channel %d' % (reads[0][1], channel),
               '%s, the specification gives reason %d and count 0' % (detail, reason))

    # every eject belongs to one record with eject-sent set, and no other
    sent = {}
    for epoch_records in seen:
        for key, record in epoch_records.items():
            if record['sent']:
                sent[key] = sent.get(key, 0) + 1
    ejected = {}
    for channel, read, _ in log['ejects']:
        ejected[(channel, read)] = ejected.get((channel, read), 0) + 1
    stray = [key for key in ejected if key not in sent or ejected[key] > 1]
    unsent = [key for key in sent if key not in ejected]
    # a record lost in a gap may still have sent its eject
    if options.allow_gap:
        stray = [key for key in stray if ejected[key] == 1]
    result(not stray, 'ejects', '%d ejects, %d records with eject sent, stray %s' % (len(log['ejects']), len(sent),
                                                                                  stray[:5]))
    result(not unsent, 'eject records', 'records with eject sent and no eject: %s' % unsent[:5])

    # trace entries of the armed read
    traced = models[0][3]
    lost_trace = any((r['channel'], r['read']) == traced and r['reason'] == REASON_LOST and r['epoch'] == 0
                     for r in log['records'])
    if lost_trace:
        print('compare: the traced read %d of channel %d was lost, so its trace is not compared'
              % (traced[1], traced[0]))
    if not options.no_trace and not lost_trace:
        model_trace = models[0][2]
        wrong = [address for address, entry in model_trace.items() if log['trace'].get(address) != entry]
        result(not wrong, 'trace', '%d entries, %d differ%s' % (len(model_trace), len(wrong),
                                                               ', first at %d' % min(wrong) if wrong else ''))

        # every other entry read back must be 0, so none is left from an earlier trace
        stale = sorted(address for address, entry in log['trace'].items() if entry and address not in model_trace)
        result(not stale, 'trace outside the traced read', '%d entries read back, %d of them non-zero outside the'
               ' model\'s %d%s' % (len(log['trace']), len(stale), len(model_trace),
                                  ', first %s' % ', '.join('%d (%09x)' % (a, log['trace'][a]) for a in stale[:4])
                                  if stale else ''))

    # reads that must be reported lost, once
    for item in options.expect_lost:
        channel, read = (int(w) for w in item.split(':'))
        records = [r for r in log['records'] if (r['channel'], r['read']) == (channel, read)]
        ok = len(records) == 1 and records[0]['reason'] == REASON_LOST and records[0]['decision'] == 0
        result(ok, 'lost read %d of channel %d' % (read, channel),
               '%d records, reasons %s' % (len(records), [r['reason'] for r in records]))

    # counters against the case and the model
    if options.counts:
        if not options.model_log:
            raise SystemExit('compare: --counts needs --model-log')
        expected = read_counts(options.counts, options.model_log)
        # a read that the model leaves open at the end of the case can still be aborted late
        expected['decisions'] = len(models[0][1]) + late_unmodelled
        expected['overruns'] = options.overruns
        expected['late_reads'] = late_records
        if options.link_losses is not None:
            expected['link_losses'] = options.link_losses
        # a read aborted late takes no later chunk, so the chunks and jobs are at most the model's
        at_most = {}
        if options.late is not None:
            at_most = dict(chunks=expected.pop('chunks'), jobs=expected.pop('jobs'))
        if options.rows_only is not None:
            expected = dict(rows=expected['rows'], dropped=expected['dropped'] - options.rows_only)
            at_most = {}
        counters = log['counters']
        if counters is None or len(counters) != len(COUNTERS):
            result(False, 'counters', 'the log holds no complete counters line')
        else:
            for name in sorted(expected):
                result(counters[name] == expected[name], 'counter ' + name,
                       '%d, expected %d' % (counters[name], expected[name]))
            for name in sorted(at_most):
                result(counters[name] <= at_most[name], 'counter ' + name,
                       '%d, at most %d' % (counters[name], at_most[name]))
            if options.rows_only is None:
                result(counters['ejects_sent'] == len(log['ejects']), 'counter ejects_sent',
                       '%d, %d ejects decoded' % (counters['ejects_sent'], len(log['ejects'])))

    print('compare: %d records, %d ejects, %d gaps, %d epoch markers' % (len(log['records']), len(log['ejects']),
                                                                     len(log['gaps']), log['epochs']))
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
