#!/usr/bin/env python3
"""Wide top-level case: many channels, short reads, from the case generator's mixed preset."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'gen'))
import casegen  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--channels', type=int, default=40)
    parser.add_argument('--reads', type=int, default=2, help='reads per channel')
    parser.add_argument('--shortest', type=int, default=30, help='fewest events of a read')
    parser.add_argument('--longest', type=int, default=140, help='most events of a read')
    parser.add_argument('--dwell', type=int, help='samples per event, random from 5 up if none')
    parser.add_argument('--trace', type=int, help='channel whose first read is traced, the second channel if none')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    command = ('tests/scripts/wide_case.py --seed %d --channels %d --reads %d --shortest %d --longest %d'
               % (options.seed, options.channels, options.reads, options.shortest, options.longest))
    if options.dwell is not None:
        command += ' --dwell %d' % options.dwell
    if options.trace is not None:
        command += ' --trace %d' % options.trace
    command += ' --out %s' % options.out

    # give every event the same dwell, so that reads reach their chunks sooner
    if options.dwell is not None:
        events = casegen.Stream.events

        def fixed_dwell(stream, levels, dwell=None, noise=True):
            return events(stream, levels, dwell or (lambda: options.dwell), noise)

        casegen.Stream.events = fixed_dwell

    # spread the channels over the row, first and last included
    rng = random.Random(options.seed)
    writer = casegen.CaseWriter(command)
    channels = sorted(set([0, casegen.CHANNELS - 1] + rng.sample(range(1, casegen.CHANNELS - 1),
                                                                options.channels - 2)))
    trace = channels[1] if options.trace is None else options.trace
    if trace not in channels:
        raise SystemExit('wide_case: channel %d is not in the case' % trace)
    setups, bank_of = casegen.preset_mixed(rng, writer, channels, options.reads,
                                           (options.shortest, options.longest), trace=trace)
    casegen.add_expects(writer, setups, bank_of, 0)
    dwell = '%d samples' % options.dwell if options.dwell else 'a random number of samples'
    rows = writer.write(options.out, ['mixed preset on %d channels, %d reads each of %d to %d events of %s'
                                      % (len(channels), options.reads, options.shortest, options.longest, dwell)])
    print('wide_case: %s: %d rows, %d channels, %d expected records' % (options.out, rows, len(channels),
                                                                      len(writer.expects)))


if __name__ == '__main__':
    main()
