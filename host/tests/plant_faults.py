#!/usr/bin/env python3
# Planted faults in the host program

import os
import re
import shutil
import subprocess
import sys
import tempfile

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT = re.compile(r'^(FAIL|ERROR): (.*)$', re.MULTILINE)

# Name, file, text as written, text with the fault
FAULTS = (
    ('command header little-endian', 'protocol.py', 'HEADER = struct.Struct(">HBBIII")',
     'HEADER = struct.Struct("<HBBIII")'),
    ('data words little-endian', 'protocol.py', 'struct.pack(">%dI" % len(words), *words)',
     'struct.pack("<%dI" % len(words), *words)'),
    ('command magic bytes swapped', 'protocol.py', 'COMMAND_MAGIC = 0x4C43', 'COMMAND_MAGIC = 0x434C'),
    ('decision magic wrong', 'protocol.py', 'DECISION_MAGIC = 0x4C44', 'DECISION_MAGIC = 0x4C45'),
    ('status byte 1 in a command', 'protocol.py', 'HEADER.pack(COMMAND_MAGIC, opcode, 0,',
     'HEADER.pack(COMMAND_MAGIC, opcode, 1,'),
    ('opcode range 9 bits', 'protocol.py', 'check_field("opcode", opcode, 8)', 'check_field("opcode", opcode, 9)'),
    ('sequence range check dropped', 'protocol.py', 'check_field("sequence", sequence, 32)', 'pass'),
    ('word range check dropped', 'protocol.py', 'check_field("word", word, 32)', 'pass'),
    ('short reply accepted', 'protocol.py', 'if len(datagram) < HEADER.size:', 'if len(datagram) < 2:'),
    ('reply magic unchecked', 'protocol.py', 'if magic != COMMAND_MAGIC:', 'if magic == 0:'),
    ('reply status and opcode swapped', 'protocol.py',
     'magic, opcode, status, sequence, address, count = HEADER.unpack_from(datagram)',
     'magic, status, opcode, sequence, address, count = HEADER.unpack_from(datagram)'),
    ('read reply data too long accepted', 'protocol.py', 'if len(data) != 4 * count:',
     'if len(data) < 4 * count:'),
    ('record channel one bit up', 'protocol.py', 'record.channel << 5', 'record.channel << 6'),
    ('record reason bits 1:0 only', 'protocol.py', 'record.reason & 7', 'record.reason & 3'),
    ('record reason bit 3 dropped', 'protocol.py', '| record.reason >> 3)', '| 0)'),
    ('record valid on the bank bit', 'protocol.py', 'record.candidate_valid << 27', 'record.candidate_valid << 26'),
    ('record eject sent one bit down', 'protocol.py', 'record.eject_sent << 25', 'record.eject_sent << 24'),
    ('record cost one bit down', 'protocol.py', 'record.cost << 3', 'record.cost << 2'),
    ('decoded read number one bit off', 'protocol.py', 'read_number=word1 >> 16,', 'read_number=word1 >> 15,'),
    ('decoded channel one bit off', 'protocol.py', 'channel=word1 >> 5 & 0x7FF', 'channel=word1 >> 4 & 0x7FF'),
    ('decoded decision one bit wide', 'protocol.py', 'decision=word1 >> 3 & 3', 'decision=word1 >> 3 & 1'),
    ('decoded reason bit 3 from bit 1', 'protocol.py', 'reason=(word2 & 1) << 3', 'reason=(word2 & 2) << 2'),
    ('decoded candidate one bit off', 'protocol.py', 'candidate=word2 >> 28,', 'candidate=word2 >> 27 & 0xF,'),
    ('decoded bank one bit off', 'protocol.py', 'bank=word2 >> 26 & 1', 'bank=word2 >> 25 & 1'),
    ('decoded event count 9 bits', 'protocol.py', 'event_count=word2 >> 15 & 0x3FF',
     'event_count=word2 >> 15 & 0x1FF'),
    ('decoded timestamp 24 bits', 'protocol.py', 'timestamp=timestamp)', 'timestamp=timestamp & 0xFFFFFF)'),
    ('zero bit 1 unchecked', 'protocol.py', 'if word2 & 0x6:', 'if word2 & 0x4:'),
    ('long record accepted', 'protocol.py', 'if len(data) != RECORD.size:', 'if len(data) < RECORD.size:'),
    ('decision header little-endian', 'protocol.py', 'DECISION_HEADER = struct.Struct(">HHI")',
     'DECISION_HEADER = struct.Struct("<HHI")'),
    ('decision magic unchecked', 'protocol.py', 'if magic != DECISION_MAGIC:',
     'if magic not in (COMMAND_MAGIC, DECISION_MAGIC):'),
    ('extra records accepted', 'protocol.py',
     'if len(datagram) != DECISION_HEADER.size + RECORD.size * count:',
     'if len(datagram) < DECISION_HEADER.size + RECORD.size * count:'),
    ('only the first record number checked', 'protocol.py',
     'if record.record_number != expected:',
     'if index == 0 and record.record_number != expected:'),
    ('epoch marker restarts nothing', 'protocol.py',
     'if index > 0 and record.decision == EPOCH and record.record_number == 0:',
     'if False:'),
    ('any record 0 restarts the numbers', 'protocol.py',
     'if index > 0 and record.decision == EPOCH and record.record_number == 0:',
     'if index > 0 and record.record_number == 0:'),
    ('trace b unsigned', 'protocol.py', 'if b & 0x200:', 'if b & 0x400:'),
    ('trace a 9 bits', 'protocol.py', 'a=value & 0x3FF', 'a=value & 0x1FF'),
    ('trace move one bit down', 'protocol.py', 'move=value >> 20 & 1', 'move=value >> 19 & 1'),
    ('trace minimum 11 bits', 'protocol.py', 'minimum=value >> 21 & 0xFFF', 'minimum=value >> 21 & 0x7FF'),
    ('trace status one bit down', 'protocol.py', 'status=value >> 33 & 7', 'status=value >> 32 & 7'),
    ('trace high word 3 bits', 'protocol.py', '(high & 0xF) << 32', '(high & 0x7) << 32'),
    ('TRACE_CONTROL address', 'registers.py', 'Register("TRACE_CONTROL", 0x00001C',
     'Register("TRACE_CONTROL", 0x000020'),
    ('DISPATCH_LIMIT address', 'registers.py', 'Register("DISPATCH_LIMIT", 0x000028',
     'Register("DISPATCH_LIMIT", 0x00002C'),
    ('counters one word up', 'registers.py', 'counter(name, 0x000040 + 4 * index)',
     'counter(name, 0x000044 + 4 * index)'),
    ('ejects counters swapped', 'registers.py', '"EJECTS_SENT", "EJECTS_DROPPED", "LATE_READS"',
     '"EJECTS_DROPPED", "EJECTS_SENT", "LATE_READS"'),
    ('channel stride 12', 'registers.py', '(Field("P", 15, 0),), (("channel", 0, 2048, 16),)',
     '(Field("P", 15, 0),), (("channel", 0, 2048, 12),)'),
    ('level bank stride', 'registers.py', '("bank", 0, 2, 0x8000)', '("bank", 0, 2, 0x4000)'),
    ('level target stride', 'registers.py', '("target", 0, 16, 0x800)', '("target", 0, 16, 0x400)'),
    ('threshold n from 0', 'registers.py', '("n", 1, 512, 4)', '("n", 0, 512, 4)'),
    ('threshold bank stride', 'registers.py', '(("bank", 0, 2, 0x800),', '(("bank", 0, 2, 0x1000),'),
    ('trace entry stride 4', 'registers.py', 'whole("ENTRY_LOW"), (("entry", 0, 16384, 8),)',
     'whole("ENTRY_LOW"), (("entry", 0, 16384, 4),)'),
    ('IP_ADDRESS address', 'registers.py', 'Register("IP_ADDRESS", 0x20000C', 'Register("IP_ADDRESS", 0x200010'),
    ('HOST_COUNTERS address', 'registers.py', 'Register("HOST_COUNTERS", 0x200014',
     'Register("HOST_COUNTERS", 0x200018'),
)


def run_tests(folder):
    command = [sys.executable, '-m', 'unittest', 'discover', '-s', os.path.join(folder, 'tests')]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return None, 'timed out'
    failed = set(RESULT.findall(result.stderr))
    if 'Ran 0 tests' in result.stderr or any('_FailedTest' in name for _, name in failed):
        return None, result.stderr.strip().splitlines()[-1] if result.stderr.strip() else 'no output'
    return {name for _, name in failed}, None


def copy_program(folder):
    ignore = shutil.ignore_patterns('__pycache__', '*.pyc')
    shutil.copytree(os.path.join(HOST, 'levanter_host'), os.path.join(folder, 'levanter_host'), ignore=ignore)
    os.mkdir(os.path.join(folder, 'tests'))
    shutil.copy(os.path.join(HOST, 'tests', 'test_protocol.py'), os.path.join(folder, 'tests'))


def plant(folder, path, original, faulty):
    target = os.path.join(folder, 'levanter_host', path)
    with open(target) as handle:
        text = handle.read()
    found = text.count(original)
    if found != 1:
        return 'line found %d times in %s' % (found, path)
    with open(target, 'w') as handle:
        handle.write(text.replace(original, faulty))
    return None


def main():
    if not FAULTS:
        print('faults: no fault listed')
        return 1

    # Run the unchanged copy first, so that a test failing there catches no fault
    with tempfile.TemporaryDirectory(prefix='levanter_faults_') as folder:
        copy_program(folder)
        clean, problem = run_tests(folder)
    if clean is None:
        print('faults: the unchanged program cannot be tested: %s' % problem)
        return 1
    print('faults: unchanged program, %d failing test%s' % (len(clean), '' if len(clean) == 1 else 's'))
    for name in sorted(clean):
        print('faults:   already failing %s' % name)

    caught = 0
    for name, path, original, faulty in FAULTS:
        with tempfile.TemporaryDirectory(prefix='levanter_faults_') as folder:
            copy_program(folder)
            problem = plant(folder, path, original, faulty)
            if problem is None:
                failed, problem = run_tests(folder)
        if problem is not None:
            print('faults: %-38s NOT RUN, %s' % (name, problem))
            continue
        new = sorted(failed - clean)
        if new:
            caught += 1
            print('faults: %-38s caught by %s%s' % (name, new[0], ' and %d more' % (len(new) - 1) if len(new) > 1
                                                    else ''))
        else:
            print('faults: %-38s NOT CAUGHT' % name)

    print('faults: %d of %d caught' % (caught, len(FAULTS)))
    return 0 if caught == len(FAULTS) else 1


if __name__ == '__main__':
    sys.exit(main())
