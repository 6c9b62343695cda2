# Host port datagrams

import struct
from dataclasses import dataclass

COMMAND_MAGIC = 0x4C43
DECISION_MAGIC = 0x4C44

OP_READ = 1
OP_WRITE = 2
OP_SUBSCRIBE = 3
OP_COMMIT = 4

STATUS_DONE = 0
STATUS_REFUSED = 1
STATUS_NO_REGISTER = 2
STATUS_CORE_RESET = 3
STATUS_MALFORMED = 4

STATUS_NAMES = ("done", "refused", "no register", "core reset", "malformed")

UNDECIDED, KEEP, EJECT, EPOCH = 0, 1, 2, 3
DECISIONS = ("undecided", "keep", "eject", "epoch")
REASONS = ("pass", "stop", "limit", "end", "timeout", "overrun", "disabled", "lost", "late")

HEADER = struct.Struct(">HBBIII")
DECISION_HEADER = struct.Struct(">HHI")
RECORD = struct.Struct(">IIII")
MAX_WORDS = 256


class ProtocolError(ValueError):
    pass


@dataclass(frozen=True)
class Reply:
    opcode: int
    status: int
    sequence: int
    address: int
    count: int
    words: tuple = ()


@dataclass(frozen=True)
class Record:
    record_number: int
    read_number: int
    channel: int
    decision: int
    reason: int
    candidate: int
    candidate_valid: int
    bank: int
    eject_sent: int
    event_count: int
    cost: int
    timestamp: int


@dataclass(frozen=True)
class Decisions:
    count: int
    first_record: int
    records: tuple


@dataclass(frozen=True)
class TraceEntry:
    a: int
    b: int
    move: int
    minimum: int
    status: int


def check_field(name, value, bits):
    if not isinstance(value, int) or value < 0 or value >> bits:
        raise ProtocolError("%s %r does not fit in %d bits" % (name, value, bits))


def status_name(status):
    return STATUS_NAMES[status] if 0 <= status < len(STATUS_NAMES) else "status %d" % status


# Commands and replies

def encode_command(opcode, sequence, address, count, words=()):
    check_field("opcode", opcode, 8)
    check_field("sequence", sequence, 32)
    check_field("address", address, 32)
    check_field("count", count, 32)
    words = tuple(words)
    for word in words:
        check_field("word", word, 32)
    header = HEADER.pack(COMMAND_MAGIC, opcode, 0, sequence, address, count)
    return header + struct.pack(">%dI" % len(words), *words)


def decode_reply(datagram):
    if len(datagram) < HEADER.size:
        raise ProtocolError("reply of %d bytes is shorter than its header" % len(datagram))
    magic, opcode, status, sequence, address, count = HEADER.unpack_from(datagram)
    if magic != COMMAND_MAGIC:
        raise ProtocolError("reply magic 0x%04X" % magic)
    words = ()
    if opcode == OP_READ:
        data = datagram[HEADER.size:]
        if len(data) != 4 * count:
            raise ProtocolError("read reply of count %d carries %d data bytes" % (count, len(data)))
        words = struct.unpack(">%dI" % count, data)
    return Reply(opcode, status, sequence, address, count, words)


# Decision records

RECORD_WIDTHS = (("record_number", 32), ("read_number", 16), ("channel", 11), ("decision", 2), ("reason", 4),
                 ("candidate", 4), ("candidate_valid", 1), ("bank", 1), ("eject_sent", 1), ("event_count", 10),
                 ("cost", 12), ("timestamp", 32))


def encode_record(record):
    for name, bits in RECORD_WIDTHS:
        check_field(name.replace("_", " "), getattr(record, name), bits)
    word1 = record.read_number << 16 | record.channel << 5 | record.decision << 3 | record.reason & 7
    word2 = (record.candidate << 28 | record.candidate_valid << 27 | record.bank << 26
             | record.eject_sent << 25 | record.event_count << 15 | record.cost << 3 | record.reason >> 3)
    return RECORD.pack(record.record_number, word1, word2, record.timestamp)


def decode_record(data):
    if len(data) != RECORD.size:
        raise ProtocolError("record of %d bytes" % len(data))
    number, word1, word2, timestamp = RECORD.unpack(data)
    if word2 & 0x6:
        raise ProtocolError("record %d has word 2 bits 2:1 set (0x%08X)" % (number, word2))
    return Record(
        record_number=number,
        read_number=word1 >> 16,
        channel=word1 >> 5 & 0x7FF,
        decision=word1 >> 3 & 3,
        reason=(word2 & 1) << 3 | word1 & 7,
        candidate=word2 >> 28,
        candidate_valid=word2 >> 27 & 1,
        bank=word2 >> 26 & 1,
        eject_sent=word2 >> 25 & 1,
        event_count=word2 >> 15 & 0x3FF,
        cost=word2 >> 3 & 0xFFF,
        timestamp=timestamp)


def decode_decisions(datagram):
    if len(datagram) < DECISION_HEADER.size:
        raise ProtocolError("decision datagram of %d bytes is shorter than its header" % len(datagram))
    magic, count, first = DECISION_HEADER.unpack_from(datagram)
    if magic != DECISION_MAGIC:
        raise ProtocolError("decision datagram magic 0x%04X" % magic)
    if len(datagram) != DECISION_HEADER.size + RECORD.size * count:
        raise ProtocolError("decision datagram of %d records in %d bytes" % (count, len(datagram)))
    # A core reset restarts the record numbers at its epoch marker, and the
    # host port can send that marker behind records from before the reset.
    records = []
    expected = first
    for index in range(count):
        offset = DECISION_HEADER.size + RECORD.size * index
        record = decode_record(datagram[offset:offset + RECORD.size])
        if index > 0 and record.decision == EPOCH and record.record_number == 0:
            expected = 0
        if record.record_number != expected:
            raise ProtocolError("record %d at position %d of a datagram that starts at record %d"
                                % (record.record_number, index, first))
        expected = (expected + 1) & 0xFFFFFFFF
        records.append(record)
    return Decisions(count, first, tuple(records))


# Trace entries

def trace_entry_value(low, high):
    return (high & 0xF) << 32 | low & 0xFFFFFFFF


def decode_trace_entry(low, high):
    value = trace_entry_value(low, high)
    b = value >> 10 & 0x3FF
    if b & 0x200:
        b -= 0x400
    return TraceEntry(a=value & 0x3FF, b=b, move=value >> 20 & 1, minimum=value >> 21 & 0xFFF,
                      status=value >> 33 & 7)
