#!/usr/bin/env python3
"""Host program run against the simulated design."""

import argparse
import os
import signal
import socket
import subprocess
import sys
import threading
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'host'))
from levanter_host.client import Board  # noqa: E402
from levanter_host.registers import channel_address, register_address  # noqa: E402

STATION = '02:4c:56:4e:54:2a'
ADDRESS = '192.168.10.42'
ALL_ROWS = 1 << 30


# one write per line, since the testbench's output shares the terminal
def note(text):
    sys.stdout.write('host_program: %s\n' % text)
    sys.stdout.flush()


def number(text):
    return int(text, 0)


# A process that has ended stays a zombie until the run script waits for it.
def running(process):
    try:
        with open('/proc/%d/stat' % process) as handle:
            state = handle.read().rsplit(')', 1)[1].split()[0]
    except OSError:
        return False
    return state != 'Z'


class Case:
    """Host directives of the case, grouped by the row that they precede."""

    def __init__(self, path):
        self.path = path
        self.before = {}
        self.rows = 0
        with open(path) as handle:
            for line in handle:
                words = line.split('#', 1)[0].split()
                if not words:
                    continue
                if words[0] in ('row', 'drop'):
                    self.rows += 1
                elif words[0] not in ('active', 'idle', 'latency', 'fifo_depth'):
                    self.before.setdefault(self.rows, []).append(words)

        setup = self.before.get(0, [])
        self.controls = {}
        for words in setup:
            if words[0] == 'control':
                self.controls[number(words[1])] = (number(words[2]), number(words[3]))
        later = [row for row in self.before if row > 0]
        arms = [row for row in later if any(words[0] == 'trace' for words in self.before[row])]
        switches = [row for row in later if any(words[0] == 'commit' for words in self.before[row])]
        if len(arms) != 1 or len(switches) != 1 or len(later) != 2:
            raise SystemExit('host_program: the case needs one arm and one bank switch after its setup, and no '
                             'other host directive')
        self.arm_row = arms[0]
        self.traced = [number(words[1]) for words in self.before[self.arm_row] if words[0] == 'trace'][0]
        self.switch_row = switches[0]
        switch = self.before[self.switch_row]
        self.bank = [number(words[1]) for words in switch if words[0] == 'commit'][0]
        self.tables = [words for words in switch if words[0] in ('levels', 'thresholds', 'mask')
                       and number(words[1]) == self.bank]
        self.refused = [words for words in switch if words[0] == 'mask' and number(words[1]) != self.bank]
        if len(self.refused) != 1 or switch.index(self.refused[0]) < len(switch) - 1:
            raise SystemExit('host_program: the bank switch must end with one mask write to the other bank')


class Control:
    """Rows are sent only as far as the program asks, through the bridge's control port."""

    def __init__(self, port, limit, simulation=None):
        self.port = port
        self.limit = limit
        self.simulation = simulation
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(('127.0.0.1', 0))

    def rows(self, count, total):
        wanted = min(count, total)
        note('rows up to %d' % wanted)
        started = time.monotonic()
        self.socket.sendto(b'rows %d' % count, ('127.0.0.1', self.port))
        while True:
            remaining = self.limit - (time.monotonic() - started)
            if remaining <= 0:
                raise SystemExit('host_program: the testbench did not reach row %d in %d s' % (wanted, self.limit))
            if self.simulation and not running(self.simulation):
                raise SystemExit('host_program: the simulation ended before row %d' % wanted)
            self.socket.settimeout(min(remaining, 5.0))
            try:
                text = self.socket.recv(64).decode()
            except socket.timeout:
                continue
            words = text.split()
            if len(words) == 2 and words[0] == 'at' and int(words[1]) == wanted:
                note('%d rows sent, after %.1f s' % (wanted, time.monotonic() - started))
                return

    def end(self):
        self.socket.sendto(b'end', ('127.0.0.1', self.port))


class Program:
    def __init__(self, command, options):
        self.command = command
        self.folder = options.out
        self.base = ['--board', '127.0.0.1', '--port', str(options.data_port), '--timeout', str(options.timeout)]
        self.steps = []
        self.running = {}
        self.ended = {}

    def start(self, name, *arguments, refusal_time=None):
        extra = ['--refusal-time', str(refusal_time)] if refusal_time else []
        command = self.command + self.base + extra + [str(a) for a in arguments]
        note('%s: %s' % (name, ' '.join(command)))
        log = open(os.path.join(self.folder, name + '.log'), 'w')
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        self.running[name] = (process, time.monotonic(), log)

        # note when it ends, which may be long before it is waited for
        def watch():
            process.wait()
            self.ended[name] = time.monotonic()
        threading.Thread(target=watch, daemon=True).start()
        return name

    def wait(self, name, limit, interrupt=False):
        process, started, log = self.running.pop(name)
        try:
            status = process.wait(limit)
        except subprocess.TimeoutExpired:
            # an interrupted program still writes what it has
            process.send_signal(signal.SIGINT if interrupt else signal.SIGTERM)
            note('%s still running after %d s, stopped' % (name, limit))
            try:
                process.wait(30)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
            status = 'stopped'
        log.close()
        took = self.ended.get(name, time.monotonic()) - started
        self.steps.append((name, status, took))
        note('%s %s after %.1f s' % (name, 'done' if status == 0 else 'FAILED (%s)' % status, took))
        return status == 0

    def run(self, name, *arguments, limit=600, refusal_time=None):
        return self.wait(self.start(name, *arguments, refusal_time=refusal_time), limit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--case', required=True, help='case of the run, as the model sees it')
    parser.add_argument('--model', required=True, help='result lines of the model for the case')
    parser.add_argument('--data-port', type=int, required=True)
    parser.add_argument('--control-port', type=int, required=True)
    parser.add_argument('--out', required=True, help='folder for the program files and logs')
    parser.add_argument('--program', default=os.path.join(ROOT, 'host', 'levanter'),
                        help='program to run, with any leading arguments')
    parser.add_argument('--timeout', type=float, default=10.0, help='reply timeout, in wall seconds')
    parser.add_argument('--refusal-time', type=float, default=600.0,
                        help='wall seconds that the refused mask write is retried')
    parser.add_argument('--limit', type=int, default=1200, help='wall seconds allowed for the rows to be sent')
    parser.add_argument('--settle', type=float, default=3.0,
                        help='wall seconds between starting the arm and letting the rows go on')
    parser.add_argument('--simulation', type=int, help='process of the simulation, to stop waiting if it ends')
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    case = Case(options.case)
    with open(options.model) as handle:
        records = sum(1 for line in handle if line.startswith('read '))
    control = Control(options.control_port, options.limit, options.simulation)
    program = Program(options.program.split(), options)
    records_path = os.path.join(options.out, 'records.txt')
    trace_path = os.path.join(options.out, 'trace.txt')
    note('%d rows, arm of channel %d before row %d, switch to bank %d before row %d, %d model records'
         % (case.rows, case.traced, case.arm_row, case.bank, case.switch_row, records))

    try:
        # addresses, tables and settings, channels
        program.run('set_address', 'set-address', '--mac', STATION, '--ip', ADDRESS)
        program.run('load', 'load', options.case, '--bank', 1 - case.bank)
        program.run('commit', 'commit', 1 - case.bank)
        for action, label in ((0, 'keep'), (1, 'eject')):
            channels = sorted(c for c, (enable, match) in case.controls.items() if enable and match == action)
            if channels:
                program.run('enable_' + label, 'enable', *channels, '--action', label)

        # The subscriber waits for the model's records while the rows go on.
        program.start('subscribe', 'subscribe', '--out', records_path, '--records', records,
                      '--seconds', options.limit + 300)
        time.sleep(options.settle)

        # Arm just before the traced read starts. The rows go on while the
        # arm's reply may be lost, so that a resent arm lands in the capture.
        control.rows(case.arm_row, case.rows)
        program.start('trace_arm', 'trace-arm', case.traced)
        time.sleep(options.settle)
        control.rows(case.switch_row, case.rows)
        program.wait('trace_arm', 300)

        # Load and commit the other bank, then write the bank that open reads
        # still hold, which is refused until they end.
        bank_path = os.path.join(options.out, 'bank%d.lvc' % case.bank)
        with open(bank_path, 'w') as handle:
            handle.write(''.join(' '.join(words) + '\n' for words in case.tables))
        program.run('load_switch', 'load', bank_path, '--bank', case.bank)
        program.run('commit_switch', 'commit', case.bank)
        refused = case.refused[0]
        program.start('bound_write', 'write', 'TARGET_MASK_%d' % number(refused[1]), refused[2],
                      refusal_time=options.refusal_time)
        control.rows(ALL_ROWS, case.rows)
        program.wait('bound_write', options.refusal_time + 60)
        program.wait('subscribe', 120, interrupt=True)

        # trace, counters and channel states
        program.run('trace_read', 'trace-read', '--out', trace_path, '--wait', 120)
        program.run('counters', 'counters')
        with Board('127.0.0.1', options.data_port, timeout=options.timeout) as board:
            with open(os.path.join(options.out, 'state.txt'), 'w') as out:
                for channel in sorted(case.controls):
                    out.write('channel %d %d\n' % (channel, board.read(channel_address('CHANNEL_CONTROL',
                                                                                        channel))[0]))
                name = 'TARGET_MASK_%d' % number(refused[1])
                out.write('register %s %d\n' % (name, board.read(register_address(name))[0]))
                out.write('register REFUSED_WRITES %d\n' % board.read(register_address('REFUSED_WRITES'))[0])
    finally:
        for name in list(program.running):
            program.wait(name, 0)
        control.end()
        with open(os.path.join(options.out, 'steps.txt'), 'w') as out:
            for name, status, took in program.steps:
                out.write('step %s %s %.1f\n' % (name, 'passed' if status == 0 else 'failed', took))
    failed = [name for name, status, _ in program.steps if status != 0]
    note('%d program steps, %d failed%s' % (len(program.steps), len(failed), ': ' + ' '.join(failed) if failed else ''))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
