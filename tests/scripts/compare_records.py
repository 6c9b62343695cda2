#!/usr/bin/env python3
"""Compare the top-level testbench log with the model's result lines."""

import argparse
import sys

FIELDS = ('decision', 'reason', 'candidate', 'valid', 'cost', 'count', 'bank')
REASON_LOST = 7
COUNTERS = ('rows', 'dropped', 'events', 'reads', 'chunks', 'jobs', 'decisions', 'overruns', 'refused_writes',
            'link_losses', 'ejects_sent', 'ejects_dropped')


def read_timeline(path):
    """Start row of every read, from the case timeline."""
    starts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == 'channel':
                starts[(int(words[1]), int(words[3]))] = int(words[5])
    return starts


def read_counts(case_counts, model_log):
    """Counter values that the case and the model give."""
    expected = {}
    with open(case_counts) as handle:
        words = handle.read().split()
    for name, value in zip(words[0::2], words[1::2]):
        expected[name] = int(value)
    with open(model_log) as handle:
        text = handle.read().split()
    for index, word in enumerate(text):
        if word.startswith('jobs'):
            expected['jobs'] = int(text[index - 1])
    if 'jobs' not in expected:
        raise SystemExit('compare: %s gives no job count' % model_log)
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
                trace[int(words[3])] = int(words[4], 16)
                traced = (int(words[1]), int(words[2]))
            elif words[0] == 'refused':
                pass
            else:
                raise SystemExit('compare: %s line %d: cannot parse %r' % (path, number, line.strip()))
    return reads, order, trace, traced


def read_log(path):
    log = dict(records=[], ejects=[], checks=[], trace={}, gaps=[], epochs=0, errors=[], summary=None, counters=None)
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
            elif key in ('action', 'core_reset_row'):
                pass
            else:
                raise SystemExit('compare: %s line %d: cannot parse %r' % (path, number, line.strip()))
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('model', help='result lines of lvmodel run for the first epoch')
    parser.add_argument('log', help='log of the testbench')
    parser.add_argument('--after-reset', help='result lines for the epoch after a core reset')
    parser.add_argument('--allow-lost', action='store_true',
                        help='accept a lost-link or memory abort in place of the model record')
    parser.add_argument('--allow-gap', action='store_true', help='accept records lost in a gap')
    parser.add_argument('--expect-gap', action='store_true', help='fail unless a gap is seen')
    parser.add_argument('--expect-epoch', action='store_true', help='fail unless an epoch marker is seen')
    parser.add_argument('--no-trace', action='store_true', help='do not compare the trace')
    parser.add_argument('--timeline', help='read start rows from make_stimulus.py case --timeline')
    parser.add_argument('--lost-before-row', type=int,
                        help='accept a lost record only for a read that started before this row, -1 for the '
                             'row of the memory reset in the log')
    parser.add_argument('--expect-lost', action='append', default=[], metavar='CHANNEL:READ',
                        help='this read must be reported lost')
    parser.add_argument('--counts', help='counter values from make_stimulus.py case --counts')
    parser.add_argument('--model-log', help='standard error of lvmodel run, for the job count')
    parser.add_argument('--overruns', type=int, default=0, help='overruns that the case gives')
    options = parser.parse_args()

    log = read_log(options.log)
    # a reset that waits for a memory transfer names its row in the log
    if options.lost_before_row == -1:
        if 'memory_reset_row' not in log:
            raise SystemExit('compare: the log names no memory reset row')
        options.lost_before_row = log['memory_reset_row'] + 1
    starts = read_timeline(options.timeline) if options.timeline else {}
    if options.lost_before_row is not None and not starts:
        raise SystemExit('compare: --lost-before-row needs a timeline with reads')
    models = [read_model(options.model)]
    if options.after_reset:
        models.append(read_model(options.after_reset))
    passed = 0
    failed = 0
    shown = 0

    def result(ok, name, detail=''):
        nonlocal passed, failed, shown
        if ok:
            passed += 1
        else:
            failed += 1
        if not ok or detail:
            if shown < 60:
                print('compare: %s %s %s' % ('ok' if ok else 'FAILED', name, detail))
            shown += 1

    # checks reported by the testbench itself
    if not log['checks']:
        result(False, 'testbench', 'the log holds no check')
    for name, ok, detail in log['checks']:
        result(ok, 'testbench ' + name, detail)
    for line in log['errors'][:20]:
        print('compare: log: ' + line)
    if log['summary'] is None:
        result(False, 'testbench', 'the run did not reach its end')

    # one record per read, compared field by field
    epochs = log['epochs'] + 1
    if options.after_reset and epochs < 2:
        result(False, 'epoch', 'no epoch marker after the core reset')
    if options.expect_epoch:
        result(log['epochs'] > 0, 'epoch marker', '%d seen' % log['epochs'])
    seen = [dict() for _ in range(epochs)]
    for record in log['records']:
        epoch = min(record['epoch'], len(models) - 1)
        key = (record['channel'], record['read'])
        if key in seen[record['epoch']]:
            result(False, 'read %d of channel %d' % (key[1], key[0]), 'two records')
            continue
        seen[record['epoch']][key] = record
        model_reads = models[epoch][0]
        # a read still open at the end of the case has no model line, but can be lost
        if options.allow_lost and record['reason'] == REASON_LOST:
            ok = record['decision'] == 0 and record['valid'] == 0 and record['sent'] == 0
            detail = 'lost, checked by the rules only'
            if options.lost_before_row is not None:
                start = starts.get(key)
                if start is None or start >= options.lost_before_row:
                    ok = False
                    detail = 'lost, but the read started at row %s, after the reset' % start
            result(ok, 'read %d of channel %d' % (key[1], key[0]), detail)
            continue
        if key not in model_reads:
            result(False, 'read %d of channel %d' % (key[1], key[0]), 'record with no model line: %s' % record)
            continue
        expected = model_reads[key]
        wrong = []
        for field in FIELDS:
            if field == 'candidate' and expected['valid'] == 0:
                continue
            if record[field] != expected[field]:
                wrong.append('%s %d, model %d' % (field, record[field], expected[field]))
        if record['sent'] and record['decision'] != 2:
            wrong.append('eject sent for decision %d' % record['decision'])
        result(not wrong, 'read %d of channel %d' % (key[1], key[0]), '; '.join(wrong) or 'matches the model')

    # every model read must have its record, except records lost in a gap or an epoch
    gap_records = sum(end - start for start, end in log['gaps'])
    for epoch, (model_reads, order, _, _) in enumerate(models):
        missing = [key for key in order if key not in seen[epoch]] if epoch < len(seen) else list(order)
        allowed = 0
        if options.allow_gap:
            allowed = gap_records
        if options.after_reset and epoch == 0:
            allowed = len(missing)
        ok = len(missing) <= allowed
        result(ok, 'records of epoch %d' % epoch,
               '%d of %d model reads received, %d missing, %d allowed' % (len(order) - len(missing), len(order),
                                                                         len(missing), allowed))
    if options.expect_gap:
        result(len(log['gaps']) > 0, 'gap', '%d gaps, %d records' % (len(log['gaps']), gap_records))
    elif not options.allow_gap:
        result(not log['gaps'], 'no gap', '%d gaps' % len(log['gaps']))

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
        expected['decisions'] = len(models[0][1])
        expected['overruns'] = options.overruns
        counters = log['counters']
        if counters is None or len(counters) != len(COUNTERS):
            result(False, 'counters', 'the log holds no complete counters line')
        else:
            for name in sorted(expected):
                result(counters[name] == expected[name], 'counter ' + name,
                       '%d, expected %d' % (counters[name], expected[name]))
            result(counters['ejects_sent'] == len(log['ejects']), 'counter ejects_sent',
                   '%d, %d ejects decoded' % (counters['ejects_sent'], len(log['ejects'])))

    print('compare: %d records, %d ejects, %d gaps, %d epoch markers' % (len(log['records']), len(log['ejects']),
                                                                     len(log['gaps']), log['epochs']))
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
