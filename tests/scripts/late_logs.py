#!/usr/bin/env python3
"""Testbench logs of late chunks for the record-check self-test, one correct and one per broken rule."""

import sys

import compare_records as compare

LIMIT_NS = 1000 * 1000
TIMELY_NS = 500 * 1000
LATE_NS = 1500 * 1000
AFTER_EVERY_RECORD = 1 << 22


def main():
    if len(sys.argv) != 5:
        raise SystemExit('usage: late_logs.py MODEL TIMELINE GOOD_LOG FOLDER')
    reads, _, _, _ = compare.read_model(sys.argv[1])
    timeline = compare.read_timeline(sys.argv[2])
    with open(sys.argv[3]) as handle:
        good = handle.read().splitlines()
    folder = sys.argv[4]

    # the chunk that the model still needs, and whether the read has a later one
    def needed(key):
        model = reads.get(key)
        if model is None or model['count'] == 0:
            return -1
        if model['reason'] in (compare.REASON_END, 4):
            return model['count'] // compare.CHUNK - 1
        return (model['count'] - 1) // compare.CHUNK

    chunked = sorted(key for key, read in timeline.items() if read['served'])
    late = next((key for key in chunked if needed(key) >= 0 and 0 in timeline[key]['served']), None)
    needless = next((key for key in chunked if key != late and needed(key) == 0), None)
    if late is None or needless is None or len(chunked) < 3:
        raise SystemExit('late_logs: the case has no read to make late')

    # A second full chunk for a read that the model decides in its first, in
    # a timeline of its own, so that only the model can rule that chunk out.
    with open(sys.argv[2]) as source, open('%s/late_timeline.txt' % folder, 'w') as out:
        for line in source:
            if line.startswith('channel %d read %d ' % needless):
                row = timeline[needless]['served'][0]
                line = '%s 1:%d>%d\n' % (line.rstrip('\n'), row + 1, row + 1)
            out.write(line)
    timeline[needless]['served'][1] = timeline[needless]['served'][0] + 1
    numbers = {}
    for line in good:
        words = line.split()
        if words[0] == 'record':
            numbers[(int(words[3]), int(words[2]))] = int(words[1])
    other = next((key for key in chunked if key not in (late, needless) and numbers.get(key, 0) > 0), None)
    if other is None:
        raise SystemExit('late_logs: no other read with a chunk has a record after the first')

    # A correct run: every full chunk requested in time, except chunk 0 of
    # one read, whose record becomes the late record.
    def requests(late_key, index, age, flag, microseconds=AFTER_EVERY_RECORD, extra=()):
        lines = []
        time = 10 * 1000 * 1000
        for key in chunked:
            for chunk in sorted(timeline[key]['served']):
                if key == late_key and chunk > index:
                    break
                time += 1000
                lines.append('chunk_ready %d %d %d %d' % (key + (chunk, time)))
                if key == late_key and chunk == index:
                    lines.append('chunk_request %d %d %d %d %d %d' % (key + (chunk, flag, time + age, microseconds)))
                else:
                    lines.append('chunk_request %d %d %d 0 %d %d' % (key + (chunk, time + TIMELY_NS, microseconds)))
        return lines + list(extra)

    def write(name, late_key, records='late', counter=1, chunk_lines=None):
        chunk_lines = requests(late_key, 0, LATE_NS, 1) if chunk_lines is None else chunk_lines
        with open('%s/%s.log.in' % (folder, name), 'w') as log:
            for line in good:
                words = line.split()
                key = (int(words[3]), int(words[2])) if words[0] == 'record' else None
                if words[0] == 'eject' and (int(words[1]), int(words[2])) == late_key and records != 'twice':
                    continue
                if key == late_key and records in ('late', 'twice', 'count'):
                    if records == 'twice':
                        log.write(line + '\n')
                    fields = words[1:4] + ['0', '8', '0', '0', words[8], '0', '64' if records == 'count' else '0',
                                           '4095', words[12]]
                    log.write(' '.join(['record'] + fields) + '\n')
                    continue
                if words[0] == 'counters':
                    words[13] = str(counter)
                    line = ' '.join(words)
                if words[0] == 'summary':
                    log.write('\n'.join(chunk_lines) + '\n')
                log.write(line + '\n')

    write('late', late)
    write('late_none', None, records='none', counter=0, chunk_lines=requests(None, 0, 0, 0))
    write('late_count', late, records='count')
    write('late_twice', late, records='twice')
    write('late_counter', late, counter=0)
    write('late_young', late, chunk_lines=requests(late, 0, LIMIT_NS - 1000, 1))
    write('late_unflagged', late, chunk_lines=requests(late, 0, LATE_NS, 1)
          + ['chunk_request %d %d 0 0 %d %d' % (other + (10 * 1000 * 1000 + LATE_NS, AFTER_EVERY_RECORD))])
    write('late_needless', needless, chunk_lines=requests(needless, 1, LATE_NS, 1))
    write('late_after_record', late, chunk_lines=requests(late, 0, LATE_NS, 1)
          + ['chunk_request %d %d 0 1 %d 0' % (other + (10 * 1000 * 1000 + LATE_NS,))])
    print('late_logs: read %d/%d late at chunk 0, %d/%d needless at chunk 1, %d/%d decided before a late chunk'
          % (late + needless + other))


if __name__ == '__main__':
    main()
