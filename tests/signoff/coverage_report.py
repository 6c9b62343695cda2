#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage info file."""

import argparse
import os
import sys


def read_info(path, root):
    """Hit count of every line with a coverage point, per RTL file."""
    lines = {}
    current = None
    records = 0
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith('SF:'):
                name = os.path.relpath(os.path.abspath(os.path.join(root, text[3:])), root)
                current = lines.setdefault(name, {}) if name.startswith('rtl/') else None
                records += 1
            elif text.startswith('DA:'):
                line, count = text[3:].split(',')[:2]
                if current is not None:
                    current[int(line)] = max(current.get(int(line), 0), int(count))
            elif text == 'end_of_record' or text.startswith(('TN:', 'BRDA:', 'BRF:', 'BRH:', 'LF:', 'LH:',
                                                              'FN', 'FNDA:', 'FNF:', 'FNH:')):
                pass
            elif text:
                raise SystemExit('coverage_report: %s line %d: cannot parse %r' % (path, number, text))
    if records == 0:
        raise SystemExit('coverage_report: %s holds no source file' % path)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('info', help='output of verilator_coverage --write-info')
    parser.add_argument('--root', default='.', help='repository root')
    parser.add_argument('--target', type=float, default=90.0, help='percentage of RTL lines to reach')
    parser.add_argument('--uncovered', help='write the uncovered lines with their text to this file')
    parser.add_argument('--name', default='coverage', help='name of this figure in the output')
    options = parser.parse_args()

    lines = read_info(options.info, options.root)
    sources = sorted(name for name in lines if lines[name])
    if not sources:
        raise SystemExit('coverage_report: no RTL file in %s' % options.info)

    # Every RTL file with procedural code must appear, or the filter is
    # wrong. Files of instances and assignments alone carry no line point.
    missing = []
    structural = []
    for folder in ('rtl/read_filter', 'rtl/shell', 'rtl/shell/eth'):
        for name in sorted(os.listdir(os.path.join(options.root, folder))):
            path = os.path.join(folder, name)
            if not name.endswith('.sv') or name.endswith('_pkg.sv') or lines.get(path):
                continue
            text = open(os.path.join(options.root, path)).read()
            (missing if 'always' in text else structural).append(path)

    total = hit = 0
    folders = {}
    print('%-44s %7s %7s %7s' % ('file', 'lines', 'hit', '%'))
    for name in sources:
        points = lines[name]
        covered = sum(1 for count in points.values() if count > 0)
        total += len(points)
        hit += covered
        folder = os.path.dirname(name)
        folders.setdefault(folder, [0, 0])
        folders[folder][0] += len(points)
        folders[folder][1] += covered
        print('%-44s %7d %7d %6.1f%%' % (name, len(points), covered, 100.0 * covered / len(points)))
    for folder, (count, covered) in sorted(folders.items()):
        print('%-44s %7d %7d %6.1f%%' % (folder + '/', count, covered, 100.0 * covered / count))

    if options.uncovered:
        with open(options.uncovered, 'w') as handle:
            for name in sources:
                text = open(os.path.join(options.root, name)).read().split('\n')
                misses = sorted(line for line, count in lines[name].items() if count == 0)
                if not misses:
                    continue
                handle.write('%s: %d uncovered\n' % (name, len(misses)))
                for line in misses:
                    handle.write('  %5d  %s\n' % (line, text[line - 1].rstrip() if line <= len(text) else '?'))

    percent = 100.0 * hit / total
    for name in structural:
        print('coverage_report: %s has no procedural code and no coverage point' % name)
    for name in missing:
        print('coverage_report: %s has procedural code but no coverage point' % name)
    ok = percent >= options.target and not missing
    print('coverage_report: %s %d of %d RTL lines, %.1f%%, target %.1f%%, %s'
          % (options.name, hit, total, percent, options.target, 'met' if ok else 'NOT met'))
    sys.exit(0 if ok else 1)


if __name__ == '__main__':
    main()
