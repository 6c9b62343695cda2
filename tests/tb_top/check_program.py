#!/usr/bin/env python3
"""Compare the host program's files with the model."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'scripts'))
sys.path.insert(0, HERE)
from compare_records import FIELDS, read_model, read_timeline  # noqa: E402
from host_program import ADDRESS, STATION, Case, number  # noqa: E402

RECORD = ('number', 'channel', 'read', 'decision', 'reason', 'candidate', 'valid', 'cost', 'count', 'bank', 'sent',
          'time')
EJECT = 2


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print('check_program: %s %s %s' % ('ok' if ok else 'FAILED', name, detail))


def read_lines(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def read_records(path, checks):
    lines = read_lines(path)
    if lines is None:
        checks.result(False, 'records', 'no record file %s' % path)
        return None
    records, gaps, epochs = [], [], []
    for words in lines:
        if words[0] == 'record' and len(words) == 13:
            records.append(dict(zip(RECORD, map(int, words[1:]))))
        elif words[0] == 'gap' and len(words) == 3:
            gaps.append((int(words[1]), int(words[2])))
        elif words[0] == 'epoch' and len(words) == 2:
            epochs.append(int(words[1]))
        else:
            checks.result(False, 'records', 'cannot parse %r in %s' % (' '.join(words), path))
            return None
    return records, gaps, epochs


def check_records(options, model_reads, checks):
    parsed = read_records(os.path.join(options.program, 'records.txt'), checks)
    if parsed is None:
        return
    records, gaps, epochs = parsed
    checks.result(not gaps and not epochs, 'no gap', '%d gaps, %d epoch markers' % (len(gaps), len(epochs)))

    seen = {}
    wrong = []
    for record in records:
        key = (record['channel'], record['read'])
        expected = model_reads.get(key)
        if key in seen:
            wrong.append('read %d of channel %d twice' % (key[1], key[0]))
        elif expected is None:
            wrong.append('read %d of channel %d has no model line' % (key[1], key[0]))
        else:
            for field in FIELDS:
                if (field != 'candidate' or expected['valid']) and record[field] != expected[field]:
                    wrong.append('read %d of channel %d: %s %d, model %d' % (key[1], key[0], field, record[field],
                                                                             expected[field]))
            if record['sent'] and record['decision'] != EJECT:
                wrong.append('read %d of channel %d: eject sent for decision %d' % (key[1], key[0],
                                                                                    record['decision']))
        seen[key] = record
    missing = [key for key in model_reads if key not in seen]
    checks.result(not wrong and not missing, 'records', '%d of %d model records, %d missing%s' % (
        len(seen), len(model_reads), len(missing), '; ' + '; '.join(wrong[:5]) if wrong else ''))

    # the program's records are the ones that the bridge passed on
    if options.log:
        bridged = {}
        for words in read_lines(options.log) or []:
            if words[0] == 'record':
                bridged[int(words[1])] = (int(words[3]), int(words[2]))
        differ = [r['number'] for r in records if bridged.get(r['number']) != (r['channel'], r['read'])]
        checks.result(not differ and len(records) == len(bridged), 'records as sent',
                      '%d records in the file, %d seen on the wire, %d differ' % (len(records), len(bridged),
                                                                                  len(differ)))


def check_trace(options, model_trace, checks):
    lines = read_lines(os.path.join(options.program, 'trace.txt'))
    if lines is None:
        checks.result(False, 'trace', 'no trace file')
        return
    entries = {}
    for words in lines:
        if words[0] != 'trace' or len(words) != 3:
            checks.result(False, 'trace', 'cannot parse %r' % ' '.join(words))
            return
        entries[int(words[1])] = int(words[2], 16)
    expected = {address: value for address, value in model_trace.items() if value}
    differ = sorted(address for address in set(expected) | set(entries) if entries.get(address) != expected.get(address))
    checks.result(bool(expected) and not differ, 'trace', '%d entries read, %d in the model, %d differ%s' % (
        len(entries), len(expected), len(differ), ', first at %d' % differ[0] if differ else ''))


def check_state(options, case, refused, checks):
    lines = read_lines(os.path.join(options.program, 'state.txt'))
    if lines is None:
        checks.result(False, 'channel states', 'no state file')
        return
    channels = {int(w[1]): int(w[2]) for w in lines if w[0] == 'channel'}
    registers = {w[1]: int(w[2]) for w in lines if w[0] == 'register'}
    wrong = ['%d reads %d' % (c, channels.get(c, -1) & 3) for c, (enable, action) in sorted(case.controls.items())
             if channels.get(c, -1) & 3 != enable | action << 1]
    checks.result(not wrong, 'channel states', '%d channels%s' % (len(case.controls), ', ' + ', '.join(wrong)
                                                                  if wrong else ' as the case sets them'))
    name = 'TARGET_MASK_%s' % refused[1]
    checks.result(registers.get(name) == number(refused[2]), 'bound bank write',
                  '%s reads %s after the retries, written 0x%x' % (name, registers.get(name), number(refused[2])))
    checks.result(registers.get('REFUSED_WRITES', 0) > 0, 'bound bank refusals',
                  'REFUSED_WRITES %s' % registers.get('REFUSED_WRITES'))


def check_scenario(options, case, model_lines, timeline, checks):
    # the model refuses the write too, so the bank is bound when it comes
    refused = [w for w in model_lines if w[0] == 'refused' and w[2] == 'mask']
    checks.result(len(refused) == 1, 'model refuses the bound bank write', '%d refused lines' % len(refused))

    log = read_lines(options.log) if options.log else None
    if log is None:
        checks.result(False, 'testbench log', 'no log')
        return
    device = [w for w in log if w[0] == 'bridge_device']
    wanted = (STATION.replace(':', ''), ''.join('%02x' % int(b) for b in ADDRESS.split('.')))
    checks.result(bool(device) and tuple(device[0][1:3]) == wanted, 'addresses set',
                  'the design answers from %s' % (' '.join(device[0][1:3]) if device else 'nowhere'))

    # A dropped arm echo must be followed up while the traced read is
    # being captured, which is when a second arm would clear the trace.
    start = min((read['start'] for (channel, _), read in timeline.items() if channel == case.traced), default=None)
    for kind in options.drop_echo:
        dropped = [int(w[3]) for w in log if w[0] == 'echo_dropped' and w[1] == kind]
        after = [int(w[2]) for w in log if w[0] == 'command_after_drop' and w[1] == kind]
        checks.result(len(dropped) == 1 and len(after) == 1, '%s echo dropped' % kind,
                      'dropped with %s rows sent, next command with %s' % (dropped, after))
        if kind == 'arm' and dropped and after:
            ok = start is not None and dropped[0] == case.arm_row and after[0] >= start + 3
            checks.result(ok, 'arm echo dropped before the capture',
                          'the traced read starts in row %s, arm answered with %d rows sent, next command with %d'
                          % (start, dropped[0], after[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--case', required=True)
    parser.add_argument('--model', required=True)
    parser.add_argument('--timeline', required=True)
    parser.add_argument('--program', required=True, help='folder of the program files')
    parser.add_argument('--log', help='testbench log')
    parser.add_argument('--drop-echo', default='', help='echoes that the host model dropped, arm and enable')
    options = parser.parse_args()
    options.drop_echo = [kind for kind in options.drop_echo.split(',') if kind]

    checks = Checks()
    case = Case(options.case)
    model_reads, _, model_trace, _ = read_model(options.model)
    model_lines = read_lines(options.model)
    steps = read_lines(os.path.join(options.program, 'steps.txt')) or []
    checks.result(bool(steps), 'program steps', '%d steps' % len(steps))
    for words in steps:
        checks.result(words[2] == 'passed', 'step ' + words[1], '%s s' % words[3])
    check_scenario(options, case, model_lines, read_timeline(options.timeline), checks)
    check_records(options, model_reads, checks)
    check_trace(options, model_trace, checks)
    check_state(options, case, case.refused[0], checks)
    print('%d passed, %d failed' % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == '__main__':
    sys.exit(main())
