#!/usr/bin/env python3
"""Count the copies of duplicated registers in a synthesized netlist."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='Yosys JSON netlist')
    parser.add_argument('--top', help='module, the netlist\'s top by default')
    parser.add_argument('--register', action='append', default=[], metavar='PATTERN=COPIES',
                        help='regular expression of the copies\' net names and the copies needed')
    options = parser.parse_args()

    with open(options.netlist) as handle:
        modules = json.load(handle)['modules']
    top = options.top or next(name for name, module in modules.items()
                              if module.get('attributes', {}).get('top'))
    module = modules[top]

    # flip-flop driving each bit, and the cell inputs that each bit reaches
    driver = {}
    sinks = {}
    for name, cell in module['cells'].items():
        directions = cell.get('port_directions', {})
        for port, bits in cell['connections'].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == 'output' and cell['type'] == 'TRELLIS_FF' and port == 'Q':
                    driver[bit] = name
                elif directions.get(port) == 'input':
                    sinks[bit] = sinks.get(bit, 0) + 1

    failed = 0
    for item in options.register:
        pattern, _, needed = item.rpartition('=')
        expression = re.compile(pattern)
        copies = {}
        for name, net in module['netnames'].items():
            match = expression.fullmatch(name)
            if not match:
                continue
            cells = {driver[bit] for bit in net['bits'] if bit in driver}
            if cells:
                copies[name] = (cells, max(sinks.get(bit, 0) for bit in net['bits']))
        flops = len(set().union(*(cells for cells, _ in copies.values()))) if copies else 0
        most = max((fanout for _, fanout in copies.values()), default=0)
        ok = len(copies) >= int(needed) and flops == sum(len(cells) for cells, _ in copies.values())
        failed += not ok
        print('copies: %s: %d copies of %s needed, %d flip-flops, at most %d sinks a bit: %s'
              % (pattern, len(copies), needed, flops, most, 'ok' if ok else 'FAILED'))

    print('copies: %d passed, %d failed' % (len(options.register) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
