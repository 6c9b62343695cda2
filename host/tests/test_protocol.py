# Host protocol encoding tests

import dataclasses
import os
import struct
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from levanter_host import protocol, registers  # noqa: E402
from levanter_host.protocol import ProtocolError, Record, TraceEntry  # noqa: E402


def words(*values):
    return struct.pack('>%dI' % len(values), *values)


def record(**fields):
    values = dict(record_number=0, read_number=0, channel=0, decision=0, reason=0, candidate=0,
                  candidate_valid=0, bank=0, eject_sent=0, event_count=0, cost=0, timestamp=0)
    values.update(fields)
    return Record(**values)


class Constants(unittest.TestCase):

    def test_magics(self):
        self.assertEqual(protocol.COMMAND_MAGIC, 0x4C43)
        self.assertEqual(protocol.DECISION_MAGIC, 0x4C44)

    def test_opcodes(self):
        self.assertEqual((protocol.OP_READ, protocol.OP_WRITE, protocol.OP_SUBSCRIBE, protocol.OP_COMMIT),
                         (1, 2, 3, 4))

    def test_statuses(self):
        self.assertEqual((protocol.STATUS_DONE, protocol.STATUS_REFUSED, protocol.STATUS_NO_REGISTER,
                          protocol.STATUS_CORE_RESET, protocol.STATUS_MALFORMED), (0, 1, 2, 3, 4))

    def test_decisions(self):
        self.assertEqual((protocol.UNDECIDED, protocol.KEEP, protocol.EJECT, protocol.EPOCH), (0, 1, 2, 3))

    def test_reasons(self):
        self.assertEqual(protocol.REASONS, ('pass', 'stop', 'limit', 'end', 'timeout', 'overrun', 'disabled',
                                            'lost', 'late'))

    def test_error_is_value_error(self):
        self.assertTrue(issubclass(ProtocolError, ValueError))


# Commands with a distinct value in one field each, and the bytes they give
COMMANDS = (
    ('read', (1, 0x01020304, 0x00010010, 1), '4c43 01 00 01020304 00010010 00000001'),
    ('sequence', (1, 0x89ABCDEF, 0, 1), '4c43 01 00 89abcdef 00000000 00000001'),
    ('address', (1, 0, 0x0020000C, 1), '4c43 01 00 00000000 0020000c 00000001'),
    ('count', (1, 0, 0x120000, 256), '4c43 01 00 00000000 00120000 00000100'),
    ('write words', (2, 7, 0x100000, 2, [0x0000017F, 0xA1B2C3D4]),
     '4c43 02 00 00000007 00100000 00000002 0000017f a1b2c3d4'),
    ('subscribe', (3, 0x00000100, 0, 1), '4c43 03 00 00000100 00000000 00000001'),
    ('commit bank 1', (4, 0x00000101, 1, 1), '4c43 04 00 00000101 00000001 00000001'),
)


class CommandEncoding(unittest.TestCase):

    def test_commands(self):
        for name, arguments, text in COMMANDS:
            with self.subTest(name):
                self.assertEqual(protocol.encode_command(*arguments), bytes.fromhex(text))

    def test_magic_bytes(self):
        data = protocol.encode_command(protocol.OP_READ, 0, 0, 1)
        self.assertEqual(data[0:2], b'LC')

    def test_opcode_byte(self):
        for opcode in (1, 2, 3, 4):
            with self.subTest(opcode=opcode):
                data = protocol.encode_command(opcode, 0, 0x20, 1, [0] if opcode == 2 else ())
                self.assertEqual(data[2], opcode)

    def test_status_byte_zero(self):
        data = protocol.encode_command(protocol.OP_WRITE, 0xFFFFFFFF, 0x00FFFFFC, 1, [0xFFFFFFFF])
        self.assertEqual(data[3], 0)

    def test_lengths(self):
        self.assertEqual(len(protocol.encode_command(protocol.OP_WRITE, 1, 0x110000, 3, [1, 2, 3])), 16 + 12)
        self.assertEqual(len(protocol.encode_command(protocol.OP_READ, 1, 0x40, 13)), 16)

    def test_fields_out_of_range(self):
        cases = {
            'opcode 256': (256, 0, 0, 1, ()),
            'opcode -1': (-1, 0, 0, 1, ()),
            'sequence 2**32': (1, 1 << 32, 0, 1, ()),
            'sequence -1': (1, -1, 0, 1, ()),
            'address 2**32': (1, 0, 1 << 32, 1, ()),
            'address -4': (1, 0, -4, 1, ()),
            'count 2**32': (1, 0, 0, 1 << 32, ()),
            'count -1': (1, 0, 0, -1, ()),
            'word 2**32': (2, 0, 0, 1, [1 << 32]),
            'word -1': (2, 0, 0, 1, [-1]),
        }
        for name, arguments in cases.items():
            with self.subTest(name):
                with self.assertRaises(ProtocolError):
                    protocol.encode_command(*arguments)


class ReplyDecoding(unittest.TestCase):

    def test_write_reply(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 02 00 89abcdef 00010030 00000001'))
        self.assertEqual((reply.opcode, reply.status, reply.sequence, reply.address, reply.count, reply.words),
                         (2, 0, 0x89ABCDEF, 0x00010030, 1, ()))

    def test_opcode_and_status_bytes(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 04 03 00000000 00000001 00000001'))
        self.assertEqual((reply.opcode, reply.status), (4, 3))

    def test_each_status(self):
        for status in range(5):
            with self.subTest(status=status):
                datagram = bytes.fromhex('4c43 02') + bytes([status]) + bytes.fromhex('00000005 00000020 00000000')
                self.assertEqual(protocol.decode_reply(datagram).status, status)

    def test_address_and_count(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 02 01 00000000 0010fdfc 000000ff'))
        self.assertEqual((reply.address, reply.count), (0x0010FDFC, 255))

    def test_read_words(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 01 00 00000002 00000000 00000003'
                                                    '4c564e54 00021046 00000019'))
        self.assertEqual(reply.words, (0x4C564E54, 0x00021046, 0x00000019))

    def test_read_word_order(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 01 00 00000002 00000040 00000001 01020304'))
        self.assertEqual(reply.words, (0x01020304,))

    def test_words_are_a_tuple(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 01 00 00000002 00000040 00000002 00000001 00000002'))
        self.assertIsInstance(reply.words, tuple)

    def test_refused_read_stops_at_word(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 01 01 00000009 00120000 00000001 0000abcd'))
        self.assertEqual((reply.status, reply.count, reply.words), (1, 1, (0xABCD,)))

    def test_malformed_reply(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 09 04 00000011 00000003 00000000'))
        self.assertEqual((reply.opcode, reply.status, reply.count, reply.words), (9, 4, 0, ()))

    def test_reply_is_frozen(self):
        reply = protocol.decode_reply(bytes.fromhex('4c43 02 00 00000000 00000000 00000001'))
        with self.assertRaises(dataclasses.FrozenInstanceError):
            reply.status = 1

    def test_wrong_magic(self):
        for magic in ('4c44', '434c', '0000'):
            with self.subTest(magic=magic):
                with self.assertRaises(ProtocolError):
                    protocol.decode_reply(bytes.fromhex(magic + '02 00 00000000 00000000 00000001'))

    def test_short_datagram(self):
        for length in (0, 2, 15):
            with self.subTest(length=length):
                datagram = bytes.fromhex('4c43 02 00 00000000 00000000 00000001')[:length]
                with self.assertRaises(ProtocolError):
                    protocol.decode_reply(datagram)

    def test_read_data_length(self):
        cases = {
            'one word short': '4c43 01 00 00000000 00000040 00000002 00000001',
            'one word over': '4c43 01 00 00000000 00000040 00000001 00000001 00000002',
            'odd bytes': '4c43 01 00 00000000 00000040 00000001 000001',
            'no data': '4c43 01 00 00000000 00000040 00000001',
        }
        for name, text in cases.items():
            with self.subTest(name):
                with self.assertRaises(ProtocolError):
                    protocol.decode_reply(bytes.fromhex(text))


# Each field alone, at its widest value and at 1, with the four words it gives
RECORD_FIELDS = (
    ('record_number', 0xFFFFFFFF, (0xFFFFFFFF, 0, 0, 0)),
    ('record_number', 1, (0x00000001, 0, 0, 0)),
    ('read_number', 0xFFFF, (0, 0xFFFF0000, 0, 0)),
    ('read_number', 1, (0, 0x00010000, 0, 0)),
    ('channel', 2047, (0, 0x0000FFE0, 0, 0)),
    ('channel', 1, (0, 0x00000020, 0, 0)),
    ('decision', 3, (0, 0x00000018, 0, 0)),
    ('decision', 1, (0, 0x00000008, 0, 0)),
    ('reason', 7, (0, 0x00000007, 0, 0)),
    ('reason', 1, (0, 0x00000001, 0, 0)),
    ('reason', 8, (0, 0, 0x00000001, 0)),
    ('candidate', 15, (0, 0, 0xF0000000, 0)),
    ('candidate', 1, (0, 0, 0x10000000, 0)),
    ('candidate_valid', 1, (0, 0, 0x08000000, 0)),
    ('bank', 1, (0, 0, 0x04000000, 0)),
    ('eject_sent', 1, (0, 0, 0x02000000, 0)),
    ('event_count', 1023, (0, 0, 0x01FF8000, 0)),
    ('event_count', 1, (0, 0, 0x00008000, 0)),
    ('cost', 4095, (0, 0, 0x00007FF8, 0)),
    ('cost', 1, (0, 0, 0x00000008, 0)),
    ('timestamp', 0xFFFFFFFF, (0, 0, 0, 0xFFFFFFFF)),
    ('timestamp', 1, (0, 0, 0, 0x00000001)),
)

# Eject of channel 1445, read 258, target 9, 192 events at cost 935, record 1234 at 123,456 us
EJECT_RECORD = record(record_number=1234, read_number=258, channel=1445, decision=2, reason=0, candidate=9,
                      candidate_valid=1, bank=1, eject_sent=1, event_count=192, cost=935, timestamp=123456)
EJECT_BYTES = bytes.fromhex('000004d2 0102b4b0 9e601d38 0001e240')

# Late abort of channel 300, read 17, bank 1
LATE_RECORD = record(record_number=77, read_number=17, channel=300, decision=0, reason=8, cost=4095, bank=1,
                     timestamp=19800)
LATE_BYTES = bytes.fromhex('0000004d 00112580 04007ff9 00004d58')

EPOCH_BYTES = bytes.fromhex('00000000 00000018 00000000 00000000')


class RecordEncoding(unittest.TestCase):

    def test_each_field(self):
        for name, value, expected in RECORD_FIELDS:
            with self.subTest(field=name, value=value):
                self.assertEqual(protocol.encode_record(record(**{name: value})), words(*expected))

    def test_eject_record(self):
        self.assertEqual(protocol.encode_record(EJECT_RECORD), EJECT_BYTES)

    def test_late_reason(self):
        self.assertEqual(protocol.encode_record(LATE_RECORD), LATE_BYTES)

    def test_epoch_marker(self):
        self.assertEqual(protocol.encode_record(record(decision=protocol.EPOCH)), EPOCH_BYTES)

    def test_length(self):
        self.assertEqual(len(protocol.encode_record(record())), 16)


class RecordDecoding(unittest.TestCase):

    def test_each_field(self):
        for name, value, expected in RECORD_FIELDS:
            with self.subTest(field=name, value=value):
                self.assertEqual(protocol.decode_record(words(*expected)), record(**{name: value}))

    def test_eject_record(self):
        self.assertEqual(protocol.decode_record(EJECT_BYTES), EJECT_RECORD)

    def test_late_reason(self):
        decoded = protocol.decode_record(LATE_BYTES)
        self.assertEqual(decoded, LATE_RECORD)
        self.assertEqual(protocol.REASONS[decoded.reason], 'late')

    def test_reason_bit_3_beside_low_bits(self):
        decoded = protocol.decode_record(words(0, 0x00000007, 0x00000001, 0))
        self.assertEqual(decoded.reason, 15)

    def test_epoch_marker(self):
        decoded = protocol.decode_record(EPOCH_BYTES)
        self.assertEqual(decoded, record(decision=3))
        self.assertEqual(decoded.decision, protocol.EPOCH)

    def test_record_is_frozen(self):
        decoded = protocol.decode_record(EJECT_BYTES)
        with self.assertRaises(dataclasses.FrozenInstanceError):
            decoded.cost = 0

    def test_zero_bits(self):
        for bits in (0x2, 0x4, 0x6):
            with self.subTest(word_2=hex(bits)):
                with self.assertRaises(ProtocolError):
                    protocol.decode_record(words(5, 0x00010020, bits, 100))

    def test_length(self):
        for length in (0, 15, 17, 32):
            with self.subTest(length=length):
                with self.assertRaises(ProtocolError):
                    protocol.decode_record((EJECT_BYTES * 3)[:length])


def datagram(count, first, *records):
    return bytes.fromhex('4c44') + struct.pack('>HI', count, first) + b''.join(records)


class DecisionDecoding(unittest.TestCase):

    def test_header_and_records(self):
        second = bytes.fromhex('000004d3 00112580 04007ff9 00004d58')
        decisions = protocol.decode_decisions(bytes.fromhex('4c44 0002 000004d2') + EJECT_BYTES + second)
        self.assertEqual((decisions.count, decisions.first_record), (2, 1234))
        self.assertEqual(decisions.records, (EJECT_RECORD, dataclasses.replace(LATE_RECORD, record_number=1235)))

    def test_header_byte_order(self):
        records = [words(0x00ABCDEF + index, 0x00010020, 0x00007FF8, index) for index in range(3)]
        decisions = protocol.decode_decisions(bytes.fromhex('4c44 0003 00abcdef') + b''.join(records))
        self.assertEqual((decisions.count, decisions.first_record), (3, 0x00ABCDEF))
        self.assertEqual([entry.record_number for entry in decisions.records], [0x00ABCDEF, 0x00ABCDF0, 0x00ABCDF1])

    def test_full_datagram(self):
        records = [words(4096 + index, 0x00010020, 0x00007FF8, index) for index in range(64)]
        decisions = protocol.decode_decisions(bytes.fromhex('4c44 0040 00001000') + b''.join(records))
        self.assertEqual(decisions.count, 64)
        self.assertEqual(len(decisions.records), 64)
        self.assertEqual(decisions.records[63].timestamp, 63)

    def test_epoch_marker_first(self):
        first = bytes.fromhex('00000001 00010020 00007ff8 00000010')
        decisions = protocol.decode_decisions(bytes.fromhex('4c44 0002 00000000') + EPOCH_BYTES + first)
        self.assertEqual(decisions.records[0].decision, protocol.EPOCH)
        self.assertEqual(decisions.records[1].record_number, 1)

    def test_records_are_a_tuple(self):
        decisions = protocol.decode_decisions(bytes.fromhex('4c44 0001 000004d2') + EJECT_BYTES)
        self.assertIsInstance(decisions.records, tuple)

    def test_wrong_magic(self):
        for magic in ('4c43', '444c'):
            with self.subTest(magic=magic):
                with self.assertRaises(ProtocolError):
                    protocol.decode_decisions(bytes.fromhex(magic + '0001 000004d2') + EJECT_BYTES)

    def test_length(self):
        cases = {
            'record missing': bytes.fromhex('4c44 0002 000004d2') + EJECT_BYTES,
            'record extra': bytes.fromhex('4c44 0001 000004d2') + EJECT_BYTES + EJECT_BYTES,
            'byte short': bytes.fromhex('4c44 0001 000004d2') + EJECT_BYTES[:15],
            'byte over': bytes.fromhex('4c44 0001 000004d2') + EJECT_BYTES + b'\0',
            'header only': bytes.fromhex('4c44 0001 000004d2'),
            'header cut': bytes.fromhex('4c44 0001 00'),
            'empty': b'',
        }
        for name, data in cases.items():
            with self.subTest(name):
                with self.assertRaises(ProtocolError):
                    protocol.decode_decisions(data)

    def test_number_does_not_follow(self):
        cases = {
            'gap': (10, (10, 12)),
            'repeat': (10, (10, 10)),
            'backwards': (10, (11, 10)),
            'first not in header': (10, (11, 12)),
        }
        for name, (first, numbers) in cases.items():
            with self.subTest(name):
                records = [words(number, 0x00010020, 0x00007FF8, 0) for number in numbers]
                with self.assertRaises(ProtocolError):
                    protocol.decode_decisions(datagram(len(records), first, *records))

    def test_epoch_marker_restarts_numbers(self):
        records = [words(41, 0x00010020, 0x00007FF8, 0), words(0, 0x00000018, 0, 0),
                   words(1, 0x00010020, 0x00007FF8, 0)]
        decisions = protocol.decode_decisions(datagram(3, 41, *records))
        self.assertEqual([record.record_number for record in decisions.records], [41, 0, 1])
        self.assertEqual(decisions.records[1].decision, protocol.EPOCH)

    def test_record_zero_that_is_no_marker(self):
        records = [words(41, 0x00010020, 0x00007FF8, 0), words(0, 0x00010020, 0x00007FF8, 0)]
        with self.assertRaises(ProtocolError):
            protocol.decode_decisions(datagram(2, 41, *records))

    def test_bad_record_in_datagram(self):
        records = [words(20, 0x00010020, 0x00007FF8, 0), words(21, 0x00010020, 0x00007FFA, 0)]
        with self.assertRaises(ProtocolError):
            protocol.decode_decisions(datagram(2, 20, *records))


# Entry fields one at a time, as TRACE_LOW, TRACE_HIGH and the fields they give
TRACE_FIELDS = (
    ('a 1023', 0x000003FF, 0x0, dict(a=1023)),
    ('a 1', 0x00000001, 0x0, dict(a=1)),
    ('b 1', 0x00000400, 0x0, dict(b=1)),
    ('b -1', 0x000FFC00, 0x0, dict(b=-1)),
    ('b 511', 0x0007FC00, 0x0, dict(b=511)),
    ('b -512', 0x00080000, 0x0, dict(b=-512)),
    ('move', 0x00100000, 0x0, dict(move=1)),
    ('minimum 1', 0x00200000, 0x0, dict(minimum=1)),
    ('minimum bit 32', 0x00000000, 0x1, dict(minimum=2048)),
    ('minimum 4095', 0xFFE00000, 0x1, dict(minimum=4095)),
    ('status passed', 0x00000000, 0x2, dict(status=1)),
    ('status stopped', 0x00000000, 0x4, dict(status=2)),
    ('status 7', 0x00000000, 0xE, dict(status=7)),
)


def entry(**fields):
    values = dict(a=0, b=0, move=0, minimum=0, status=0)
    values.update(fields)
    return TraceEntry(**values)


class TraceEntries(unittest.TestCase):

    def test_each_field(self):
        for name, low, high, fields in TRACE_FIELDS:
            with self.subTest(name):
                self.assertEqual(protocol.decode_trace_entry(low, high), entry(**fields))

    def test_step(self):
        decoded = protocol.decode_trace_entry(0x9A5FEC25, 0x2)
        self.assertEqual(decoded, entry(a=37, b=-5, move=1, minimum=1234, status=1))

    def test_step_with_high_minimum(self):
        decoded = protocol.decode_trace_entry(0x7707FC00, 0x5)
        self.assertEqual(decoded, entry(a=0, b=511, move=0, minimum=3000, status=2))

    def test_entry_value(self):
        self.assertEqual(protocol.trace_entry_value(0x9A5FEC25, 0x2), 0x29A5FEC25)
        self.assertEqual('%09x' % protocol.trace_entry_value(0x9A5FEC25, 0x2), '29a5fec25')

    def test_entry_value_high_bits(self):
        self.assertEqual(protocol.trace_entry_value(0x00000000, 0xF), 0xF00000000)
        self.assertEqual(protocol.trace_entry_value(0xFFFFFFFF, 0x0), 0x0FFFFFFFF)


FIXED_REGISTERS = {
    'ID': 0x000000,
    'CONFIG': 0x000004,
    'STATUS': 0x000008,
    'EVENT_THRESHOLD': 0x00000C,
    'READ_TIMEOUT': 0x000010,
    'TARGET_MASK_0': 0x000014,
    'TARGET_MASK_1': 0x000018,
    'TRACE_CONTROL': 0x00001C,
    'BANK_COMMIT': 0x000020,
    'TEST_CONTROL': 0x000024,
    'DISPATCH_LIMIT': 0x000028,
    'ROWS_RECEIVED': 0x000040,
    'ROWS_DROPPED': 0x000044,
    'EVENTS': 0x000048,
    'READS': 0x00004C,
    'CHUNKS': 0x000050,
    'JOBS': 0x000054,
    'DECISIONS': 0x000058,
    'OVERRUNS': 0x00005C,
    'REFUSED_WRITES': 0x000060,
    'LINK_LOSSES': 0x000064,
    'EJECTS_SENT': 0x000068,
    'EJECTS_DROPPED': 0x00006C,
    'LATE_READS': 0x000070,
    'DOMAIN_RESET': 0x200000,
    'MAC_ADDRESS_HIGH': 0x200004,
    'MAC_ADDRESS_LOW': 0x200008,
    'IP_ADDRESS': 0x20000C,
    'MDIO': 0x200010,
    'HOST_COUNTERS': 0x200014,
}


class RegisterAddresses(unittest.TestCase):

    def test_fixed_registers(self):
        for name, address in FIXED_REGISTERS.items():
            with self.subTest(name):
                self.assertEqual(registers.register_address(name), address)

    def test_channel_registers(self):
        cases = (
            ('CHANNEL_CONTROL', 0, 0x010000),
            ('CHANNEL_CONTROL', 1, 0x010010),
            ('CHANNEL_CONTROL', 2047, 0x017FF0),
            ('OPEN_LEVEL', 5, 0x010054),
            ('OFFSET', 5, 0x010058),
            ('SCALE', 5, 0x01005C),
            ('SCALE', 2047, 0x017FFC),
        )
        for name, channel, address in cases:
            with self.subTest(name=name, channel=channel):
                self.assertEqual(registers.channel_address(name, channel), address)

    def test_level(self):
        cases = (
            ((0, 0, 0), 0x100000),
            ((0, 0, 1), 0x100004),
            ((0, 1, 0), 0x100800),
            ((1, 0, 0), 0x108000),
            ((0, 15, 383), 0x107DFC),
            ((1, 15, 383), 0x10FDFC),
        )
        for (bank, target, index), address in cases:
            with self.subTest(bank=bank, target=target, index=index):
                self.assertEqual(registers.level_address(bank, target, index), address)

    def test_threshold(self):
        cases = (((0, 1), 0x110000), ((0, 2), 0x110004), ((0, 512), 0x1107FC), ((1, 1), 0x110800),
                 ((1, 512), 0x110FFC))
        for (bank, count), address in cases:
            with self.subTest(bank=bank, n=count):
                self.assertEqual(registers.threshold_address(bank, count), address)

    def test_trace(self):
        cases = ((0, 0x120000), (1, 0x120008), (5 * 1024 + 10, 0x12A050), (16383, 0x13FFF8))
        for index, address in cases:
            with self.subTest(entry=index):
                self.assertEqual(registers.trace_address(index), address)


if __name__ == '__main__':
    unittest.main()
