#!/usr/bin/env python3
"""Host program with a planted fault."""

import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'host'))
from levanter_host import cli, client  # noqa: E402


# The plain write resends a lost reply with its sequence number and checks nothing.
def blind_arm(board, channel):
    board.write(client.TRACE_CONTROL, [client.TRACE_ARM | channel])
    return 0


FAULTS = {'blind_arm': ('arm_trace', blind_arm)}


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in FAULTS:
        raise SystemExit('planted_program: give a fault (%s) and the program arguments' % ', '.join(FAULTS))
    attribute, replacement = FAULTS[sys.argv[1]]
    setattr(client.Board, attribute, replacement)
    return cli.main(sys.argv[2:])


if __name__ == '__main__':
    sys.exit(main())
