#!/usr/bin/env python3
"""Testbench logs of a link loss for the record-check self-test, one correct and one per broken rule."""

import sys

import compare_records as compare

MARGIN = 12


def main():
    if len(sys.argv) != 5:
        raise SystemExit('usage: abort_logs.py MODEL TIMELINE ROW FOLDER')
    reads, _, _, _ = compare.read_model(sys.argv[1])
    timeline = compare.read_timeline(sys.argv[2])
    row = int(sys.argv[3])
    folder = sys.argv[4]

    # the records that a correct design gives, in start order
    records = []
    kinds = []
    for key, read in sorted(timeline.items(), key=lambda item: (item[1]['start'], item[0])):
        model = reads.get(key)
        decided = compare.resolution_row(read, model)
        if read['start'] >= row or (decided is not None and decided <= row):
            if model is None:
                continue
            kind = 'model' if read['start'] >= row or decided < row - MARGIN else 'either'
            fields = [model['decision'], model['reason'], model['candidate'], model['valid'], model['bank'],
                      1 if model['decision'] == 2 else 0, model['count'], model['cost']]
        else:
            kind = 'lost'
            fields = [0, 7, 0, 0, read['bank'], 0, 0, 4095]
        records.append([key[1], key[0]] + fields)
        kinds.append(kind)

    def write(name, chosen, extra=()):
        with open('%s/%s.log.in' % (folder, name), 'w') as log:
            log.write('check arp passed\n')
            log.write('abort link %d\n' % row)
            for line in extra:
                log.write(line + '\n')
            for number, fields in enumerate(chosen):
                log.write('record %d %s %d\n' % (number, ' '.join(str(v) for v in fields), number))
                if fields[7]:
                    log.write('eject %d %d %d\n' % (fields[1], fields[0], number))
            log.write('summary rows 0\n')

    def first(kind):
        if kind not in kinds:
            raise SystemExit('abort_logs: no %s read around row %d' % (kind, row))
        return kinds.index(kind)

    def changed(index, **values):
        copy = [list(fields) for fields in records]
        names = ('read', 'channel', 'decision', 'reason', 'candidate', 'valid', 'bank', 'sent', 'count', 'cost')
        for name, value in values.items():
            copy[index][names.index(name)] = value
        return copy

    lost = first('lost')
    before = first('model')
    after = kinds.index('model', lost) if 'model' in kinds[lost:] else before
    bank = records[lost][6]
    write('abort', records)
    write('abort_lost_count', changed(lost, count=5))
    write('abort_lost_reason', changed(lost, reason=3))
    write('abort_lost_bank', changed(lost, bank=1 - bank))
    write('abort_lost_missing', records[:lost] + records[lost + 1:])
    write('abort_decided_before', changed(before, decision=0, reason=7, candidate=0, valid=0, sent=0, count=0,
                                          cost=4095))

    # a read that must be lost, given a decision
    model = reads.get((records[lost][1], records[lost][0]))
    if model is not None:
        write('abort_decided_after', changed(lost, decision=model['decision'], reason=model['reason'],
                                             candidate=model['candidate'], valid=model['valid'],
                                             count=model['count'], cost=model['cost']))
    else:
        write('abort_decided_after', changed(lost, decision=1, reason=0, candidate=3, valid=1, count=64, cost=20))

    # a start in flight at the loss, lost or ended with count 0
    channel, read_number = records[lost][1], records[lost][0]
    start = timeline[(channel, read_number)]['start']
    in_flight = ['start_in_flight %d %d 7' % (channel, start + 1)]
    write('abort_in_flight', records, in_flight)
    write('abort_in_flight_end', changed(lost, reason=3), in_flight)
    print('abort_logs: %d records around a link loss in row %d: %d lost, %d either, first model read %d, next %d'
          % (len(records), row, kinds.count('lost'), kinds.count('either'), before, after))


if __name__ == '__main__':
    main()
