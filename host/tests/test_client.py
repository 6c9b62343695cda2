# Client against a fake board

import contextlib
import io
import os
import selectors
import socket
import struct
import sys
import tempfile
import threading
import time
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, HOST)

from levanter_host import cli, protocol  # noqa: E402
from levanter_host.client import Board, CommandFailed  # noqa: E402
from levanter_host.protocol import (OP_COMMIT, OP_READ, OP_SUBSCRIBE, OP_WRITE, STATUS_DONE,  # noqa: E402
                                    STATUS_NO_REGISTER, STATUS_REFUSED, Record)
from levanter_host.registers import (REGISTERS, channel_address, find_register, level_address,  # noqa: E402
                                     register_address, threshold_address, trace_address)

CASE = os.path.join(os.path.dirname(HOST), "tests", "cases", "ci.lvc")
TRACE_CONTROL = register_address("TRACE_CONTROL")
STATUS = register_address("STATUS")
IP_ADDRESS = register_address("IP_ADDRESS")


class FakeBoard:
    def __init__(self):
        self.sockets = {}
        for address in ("127.0.0.1", "127.0.0.2"):
            endpoint = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            endpoint.bind((address, self.sockets["127.0.0.1"].getsockname()[1] if self.sockets else 0))
            self.sockets[address] = endpoint
        self.port = self.sockets["127.0.0.1"].getsockname()[1]
        self.ip = "127.0.0.1"
        self.stream = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.stream.bind(("127.0.0.1", 0))

        self.registers = {entry.address: entry.reset for entry in REGISTERS
                          if not entry.dimensions and entry.reset is not None}
        self.registers[register_address("CONFIG")] = 70 | 16 << 8 | 2 << 16
        self.registers[IP_ADDRESS] = 0x7F000001
        self.tables = {}
        self.active_bank = 0
        self.bound = set()
        self.trace = {"channel": 0, "armed": 0, "done": 0, "clearing": 0, "generation": 0}
        self.trace_entries = {}
        self.clearing_reads = 0
        self.generation_shown = True

        # faults
        self.refuse = {}
        self.drop_reply = {}
        self.drop_command = {}
        self.hold = 0.0

        self.commands = []
        self.most_waiting = 0
        self.subscriber = None
        self.lock = threading.Lock()
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def stop(self):
        self.running = False
        self.thread.join()
        for endpoint in list(self.sockets.values()) + [self.stream]:
            endpoint.close()

    def board(self, **options):
        settings = dict(address="127.0.0.1", port=self.port, timeout=0.05, retries=3, refusal_time=0.3)
        settings.update(options)
        return Board(**settings)

    def arguments(self, *command, refusal_time=0.3):
        return ["--board", "127.0.0.1", "--port", str(self.port), "--timeout", "0.05", "--retries", "3",
                "--refusal-time", str(refusal_time)] + list(command)

    # Serving

    def serve(self):
        selector = selectors.DefaultSelector()
        for endpoint in self.sockets.values():
            endpoint.setblocking(False)
            selector.register(endpoint, selectors.EVENT_READ)
        while self.running:
            ready = selector.select(0.02)
            if not ready:
                continue
            if self.hold:
                time.sleep(self.hold)
            batch = []
            for key, _ in ready:
                while True:
                    try:
                        datagram, source = key.fileobj.recvfrom(65536)
                    except BlockingIOError:
                        break
                    batch.append((key.fileobj, datagram, source))
            self.most_waiting = max(self.most_waiting, len(batch))
            for endpoint, datagram, source in batch:
                if endpoint is self.sockets[self.ip]:
                    with self.lock:
                        self.answer(datagram, source)

    def take_fault(self, faults, key):
        if faults.get(key, 0) == 0:
            return False
        faults[key] -= 1
        return True

    def answer(self, datagram, source):
        magic, opcode, _, sequence, address, count = struct.unpack_from(">HBBIII", datagram)
        words = struct.unpack_from(">%dI" % ((len(datagram) - 16) // 4), datagram, 16)
        kind = self.kind(opcode, address, words)
        if self.take_fault(self.drop_command, kind):
            return
        self.commands.append((opcode, sequence, address, count, words))

        status, done, data = STATUS_DONE, 0, []
        if opcode == OP_SUBSCRIBE:
            self.subscriber = source
            done = count
        elif opcode == OP_COMMIT:
            self.active_bank = address & 1
            done = count
        else:
            for index in range(count):
                location = address + 4 * index
                if opcode == OP_READ:
                    status, value = self.read(location)
                    if status == STATUS_DONE:
                        data.append(value)
                else:
                    status = self.write(location, words[index])
                if status != STATUS_DONE:
                    break
                done += 1

        reply = struct.pack(">HBBIII", magic, opcode, status, sequence, address, done)
        reply += struct.pack(">%dI" % len(data), *data)
        if not self.take_fault(self.drop_reply, kind):
            self.sockets[self.ip].sendto(reply, source)

    def kind(self, opcode, address, words):
        entry, _ = find_register(address)
        if opcode == OP_WRITE and entry and entry.name == "TRACE_CONTROL" and words[0] >> 16 & 1:
            return "arm"
        if opcode == OP_WRITE and entry and entry.name == "CHANNEL_CONTROL" and words[0] & 1:
            return "enable"
        return (opcode, address)

    # Register model

    def read(self, address):
        entry, indices = find_register(address)
        if entry is None or entry.access == "WO":
            return STATUS_NO_REGISTER, 0
        if entry.name == "STATUS":
            value = self.active_bank | sum(1 << (1 + bank) for bank in self.bound)
            return STATUS_DONE, value | self.trace["armed"] << 5 | self.trace["done"] << 6
        if entry.name == "TRACE_CONTROL":
            trace = self.trace
            if trace["clearing"] and self.clearing_reads:
                self.clearing_reads -= 1
                if not self.clearing_reads:
                    trace.update(clearing=0, armed=0, done=1)
            generation = trace["generation"] if self.generation_shown else 0
            return STATUS_DONE, (trace["channel"] | trace["armed"] << 16 | trace["done"] << 17
                                 | trace["clearing"] << 18 | generation << 24)
        if entry.name in ("TRACE_LOW", "TRACE_HIGH"):
            if self.trace["clearing"] or self.take_fault(self.refuse, address):
                return STATUS_REFUSED, 0
            value = self.trace_entries.get(indices[0], 0) if self.trace["done"] else 0
            return STATUS_DONE, value & 0xFFFFFFFF if entry.name == "TRACE_LOW" else value >> 32
        if indices:
            return STATUS_DONE, self.tables.get(address, entry.reset)
        return STATUS_DONE, self.registers.get(address, 0)

    def write(self, address, value):
        entry, indices = find_register(address)
        if entry is None or entry.access == "RO":
            return STATUS_NO_REGISTER
        if self.take_fault(self.refuse, address):
            return STATUS_REFUSED
        name = entry.name
        if name in ("LEVEL", "THRESHOLD") or name.startswith("TARGET_MASK"):
            bank = indices[0] if indices else int(name[-1])
            if bank == self.active_bank or bank in self.bound:
                return STATUS_REFUSED
        if name == "TRACE_CONTROL":
            if value >> 16 & 1:
                self.trace.update(channel=value & 0x7FF, armed=1, done=0, clearing=1,
                                  generation=(self.trace["generation"] + 1) & 0xFF)
                self.clearing_reads = 2
            return STATUS_DONE
        if entry.dimensions and name.startswith(("CHANNEL", "OPEN", "OFFSET", "SCALE")):
            control = channel_address("CHANNEL_CONTROL", indices[0])
            enabled = self.tables.get(control, 0) & 1
            if enabled and (name != "CHANNEL_CONTROL" or value & 1):
                return STATUS_REFUSED
        if entry.dimensions:
            self.tables[address] = value
        else:
            self.registers[address] = value
        if name == "IP_ADDRESS":
            self.ip = socket.inet_ntoa(value.to_bytes(4, "big"))
        return STATUS_DONE

    # Decision stream

    def send_records(self, records):
        datagram = struct.pack(">HHI", protocol.DECISION_MAGIC, len(records), records[0].record_number)
        datagram += b"".join(protocol.encode_record(record) for record in records)
        self.stream.sendto(datagram, self.subscriber)

    def writes_to(self, address):
        return [command for command in self.commands if command[0] == OP_WRITE and command[2] == address]


def record(number, channel=3, decision=1, reason=0):
    return Record(record_number=number, read_number=number & 0xFFFF, channel=channel, decision=decision,
                  reason=reason, candidate=5, candidate_valid=1, bank=1, eject_sent=0, event_count=55, cost=12,
                  timestamp=1000 + number)


def epoch():
    return Record(0, 0, 0, protocol.EPOCH, 0, 0, 0, 0, 0, 0, 0, 0)


def run_cli(arguments, seconds=15):
    out, err = io.StringIO(), io.StringIO()
    result = []

    # run in a thread so that a command that never ends fails the test
    def run():
        with contextlib.redirect_stdout(out), contextlib.redirect_stderr(err):
            result.append(cli.main(arguments))

    worker = threading.Thread(target=run, daemon=True)
    worker.start()
    worker.join(seconds)
    sys.stderr.write(err.getvalue())
    if not result:
        raise AssertionError("%s did not end within %d s" % (" ".join(arguments[8:]), seconds))
    return result[0], out.getvalue()


class ClientTest(unittest.TestCase):
    def setUp(self):
        self.fake = FakeBoard()
        self.board = self.fake.board()
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.board.close()
        self.fake.stop()
        self.folder.cleanup()

    def path(self, name):
        return os.path.join(self.folder.name, name)

    # Register access

    def test_read_and_write(self):
        address = register_address("EVENT_THRESHOLD")
        self.board.write(address, [5])
        self.assertEqual(self.board.read(address), (5,))
        self.assertEqual(self.board.read(register_address("ID"))[0], 0x4C564E54)
        with self.assertRaises(CommandFailed) as failure:
            self.board.read(register_address("BANK_COMMIT"))
        self.assertEqual(failure.exception.reply.status, STATUS_NO_REGISTER)

    def test_lost_reply_resent_with_its_sequence(self):
        address = register_address("READ_TIMEOUT")
        self.fake.drop_reply[(OP_READ, address)] = 2
        self.assertEqual(self.board.read(address), (0,))
        sequences = [command[1] for command in self.fake.commands if command[2] == address]
        self.assertEqual(len(sequences), 3)
        self.assertEqual(len(set(sequences)), 1)
        self.board.read(address)
        self.assertNotEqual(self.fake.commands[-1][1], sequences[0])

    def test_refused_word_retried(self):
        first = channel_address("OPEN_LEVEL", 5)
        self.fake.refuse[first + 4] = 3
        self.assertEqual(self.board.write_retrying(first, [100, 200, 300]), [])
        self.assertEqual([self.fake.tables.get(first + 4 * index) for index in range(3)], [100, 200, 300])
        self.assertEqual(self.board.refused, 3)

    def test_refusal_time_bounds_a_word(self):
        first = channel_address("OPEN_LEVEL", 6)
        self.fake.refuse[first + 4] = 1000
        started = time.monotonic()
        failed = self.board.write_retrying(first, [100, 200, 300])
        elapsed = time.monotonic() - started
        self.assertEqual(failed, [(first + 4, 200)])
        self.assertGreaterEqual(elapsed, 0.3)
        self.assertLess(elapsed, 1.5)
        self.assertEqual(self.fake.tables.get(first + 8), 300)

    def test_at_most_three_commands_outstanding(self):
        self.fake.hold = 0.01
        self.fake.active_bank = 1
        blocks = [(level_address(0, target, 0), range(384)) for target in range(4)]
        self.assertEqual(self.board.write_blocks(blocks), [])
        self.assertLessEqual(self.fake.most_waiting, 3)
        self.assertGreaterEqual(self.fake.most_waiting, 2)
        self.assertEqual(self.fake.tables[level_address(0, 3, 383)], 383)

    # Arm and enable

    def test_arm_with_lost_reply_is_not_resent(self):
        self.fake.drop_reply["arm"] = 1
        self.assertEqual(self.board.arm_trace(700), 1)
        self.assertEqual(len(self.fake.writes_to(TRACE_CONTROL)), 1)
        self.assertEqual(self.fake.trace["generation"], 1)
        self.assertEqual(self.fake.trace["channel"], 700)

    def test_arm_checked_without_generation(self):
        self.fake.generation_shown = False
        self.fake.trace.update(channel=700, done=1)
        self.fake.drop_reply["arm"] = 1
        self.board.arm_trace(700)
        self.assertEqual(len(self.fake.writes_to(TRACE_CONTROL)), 1)
        self.fake.drop_command["arm"] = 1
        self.fake.trace.update(armed=0, clearing=0, done=1)
        self.board.arm_trace(700)
        self.assertEqual(len(self.fake.writes_to(TRACE_CONTROL)), 2)
        self.assertEqual(self.board.resent, 1)

    def test_arm_lost_on_the_way_is_resent(self):
        self.fake.drop_command["arm"] = 1
        self.board.arm_trace(12)
        self.assertEqual(len(self.fake.writes_to(TRACE_CONTROL)), 1)
        self.assertEqual(self.fake.trace["generation"], 1)
        self.assertEqual(self.board.resent, 1)

    def test_enable_with_lost_reply_is_not_resent(self):
        address = channel_address("CHANNEL_CONTROL", 1500)
        self.fake.drop_reply["enable"] = 1
        self.board.enable(1500, "eject")
        self.assertEqual(len(self.fake.writes_to(address)), 1)
        self.assertEqual(self.fake.tables[address], 3)

    def test_enable_lost_on_the_way_is_resent(self):
        address = channel_address("CHANNEL_CONTROL", 3)
        self.fake.drop_command["enable"] = 2
        self.board.enable(3, 0)
        self.assertEqual(len(self.fake.writes_to(address)), 1)
        self.assertEqual(self.fake.tables[address], 1)

    # Command line

    def test_load_case_into_inactive_bank(self):
        self.fake.active_bank = 0
        code, _ = run_cli(self.fake.arguments("load", CASE, "--bank", "1"))
        self.assertEqual(code, 0)
        tables = self.fake.tables
        self.assertEqual(tables[level_address(1, 0, 0)], 86 | 1 << 8)
        self.assertEqual(tables[level_address(1, 0, 1)], 127)
        self.assertEqual(tables[threshold_address(1, 51)], 4095 << 16)
        self.assertEqual(tables[threshold_address(1, 52)], 8 | 584 << 16)
        self.assertEqual(self.fake.registers[register_address("TARGET_MASK_1")], 0xFFFF)
        self.assertEqual(self.fake.registers[register_address("EVENT_THRESHOLD")], 5)
        self.assertEqual(self.fake.tables[channel_address("SCALE", 1500)], 3974)
        self.assertFalse(any(level_address(0, 0, 0) <= address < level_address(1, 0, 0) for address in tables))

        code, _ = run_cli(self.fake.arguments("commit", "1"))
        self.assertEqual((code, self.fake.active_bank), (0, 1))
        code, _ = run_cli(self.fake.arguments("load", CASE, "--bank", "0"))
        self.assertEqual(code, 0)
        self.assertEqual(self.fake.registers[register_address("TARGET_MASK_0")], 0x0FF0)

    def test_load_tables_only_leaves_the_settings(self):
        self.fake.active_bank = 0
        code, _ = run_cli(self.fake.arguments("load", CASE, "--bank", "1", "--tables-only"))
        self.assertEqual(code, 0)
        self.assertEqual(self.fake.tables[level_address(1, 0, 0)], 86 | 1 << 8)
        self.assertEqual(self.fake.registers[register_address("TARGET_MASK_1")], 0xFFFF)
        self.assertNotIn(channel_address("SCALE", 1500), self.fake.tables)
        self.assertNotEqual(self.fake.registers.get(register_address("EVENT_THRESHOLD")), 5)

    def test_load_refuses_the_active_bank(self):
        self.fake.active_bank = 1
        code, _ = run_cli(self.fake.arguments("load", CASE, "--bank", "1"))
        self.assertEqual(code, 1)
        self.assertEqual([command for command in self.fake.commands if command[0] == OP_WRITE], [])

    def test_failed_word_gives_exit_status(self):
        address = channel_address("OFFSET", 9)
        self.fake.refuse[address] = 1000
        code, _ = run_cli(self.fake.arguments("write", "OFFSET:9", "77", refusal_time=0.1))
        self.assertEqual(code, 1)
        code, _ = run_cli(self.fake.arguments("write", "OFFSET:10", "77"))
        self.assertEqual(code, 0)
        code, out = run_cli(self.fake.arguments("read", "OFFSET:10"))
        self.assertIn("0x0100A8 OFFSET:10              0x0000004D", out)

    def test_write_routes_an_arm_through_its_check(self):
        self.fake.drop_reply["arm"] = 1
        code, _ = run_cli(self.fake.arguments("write", "TRACE_CONTROL", "0x102BC"))
        self.assertEqual(code, 0)
        self.assertEqual(len(self.fake.writes_to(TRACE_CONTROL)), 1)

    def test_enable_and_disable_channels(self):
        self.fake.drop_reply["enable"] = 1
        code, _ = run_cli(self.fake.arguments("enable", "10-12", "40", "--action", "eject"))
        self.assertEqual(code, 0)
        self.assertEqual([self.fake.tables[channel_address("CHANNEL_CONTROL", c)] for c in (10, 11, 12, 40)],
                         [3, 3, 3, 3])
        self.fake.refuse[channel_address("CHANNEL_CONTROL", 11)] = 4
        code, _ = run_cli(self.fake.arguments("disable", "10-12"))
        self.assertEqual(code, 0)
        self.assertEqual([self.fake.tables[channel_address("CHANNEL_CONTROL", c)] for c in (10, 11, 12)],
                         [0, 0, 0])

    def test_subscribe_writes_gaps_and_epochs(self):
        out = self.path("records.txt")
        worker = threading.Thread(target=lambda: setattr(self, "result", run_cli(
            self.fake.arguments("subscribe", "--out", out, "--records", "6", "--seconds", "5"))), daemon=True)
        worker.start()
        while self.fake.subscriber is None:
            time.sleep(0.01)
        self.fake.send_records([record(40), record(41)])
        self.fake.send_records([record(44, reason=8, decision=0)])
        self.fake.send_records([epoch(), record(1)])
        self.fake.send_records([record(2)])
        self.fake.send_records([record(9)])
        worker.join()
        self.assertEqual(self.result[0], 0)
        with open(out) as lines:
            text = lines.read().splitlines()
        self.assertEqual(text, [
            "record 40 3 40 1 0 5 1 12 55 1 0 1040",
            "record 41 3 41 1 0 5 1 12 55 1 0 1041",
            "gap 42 2",
            "record 44 3 44 0 8 5 1 12 55 1 0 1044",
            "epoch 0",
            "record 1 3 1 1 0 5 1 12 55 1 0 1001",
            "record 2 3 2 1 0 5 1 12 55 1 0 1002",
            "gap 3 6",
            "record 9 3 9 1 0 5 1 12 55 1 0 1009"])

    def test_subscribe_short_of_records_fails(self):
        code, _ = run_cli(self.fake.arguments("subscribe", "--out", self.path("records.txt"), "--records", "1",
                                              "--seconds", "0.2"))
        self.assertEqual(code, 1)

    def test_trace_read_after_done(self):
        self.fake.trace_entries = {0: 0x012345678, 1023: 0xF00000001, 16383: 0x800000000}
        self.fake.refuse[trace_address(1024)] = 2
        code, _ = run_cli(self.fake.arguments("trace-arm", "700"))
        self.assertEqual(code, 0)
        code, _ = run_cli(self.fake.arguments("trace-read", "--out", self.path("trace.txt"), "--wait", "2"))
        self.assertEqual(code, 0)
        self.assertLessEqual(self.fake.clearing_reads, 0)
        with open(self.path("trace.txt")) as lines:
            self.assertEqual(lines.read().splitlines(),
                             ["trace 0 012345678", "trace 1023 f00000001", "trace 16383 800000000"])
        entry_reads = [command for command in self.fake.commands
                       if command[0] == OP_READ and command[2] >= trace_address(0)]
        self.assertGreaterEqual(sum(command[3] for command in entry_reads), 2 * 16384)

    def test_trace_read_waits_for_done(self):
        self.fake.trace.update(armed=1, done=0, clearing=0)
        code, _ = run_cli(self.fake.arguments("trace-read", "--out", self.path("trace.txt"), "--wait", "0.2"))
        self.assertEqual(code, 1)
        self.assertFalse(any(command[2] >= trace_address(0) for command in self.fake.commands))

    def test_set_address_follows_the_reply(self):
        self.board.set_address(0x024C564E5402, 0x7F000002)
        self.assertEqual(self.board.address, "127.0.0.2")
        self.assertEqual(self.board.read(IP_ADDRESS), (0x7F000002,))
        self.assertEqual(self.fake.registers[register_address("MAC_ADDRESS_LOW")], 0x564E5402)

    def test_set_address_with_lost_reply(self):
        self.fake.drop_reply[(OP_WRITE, register_address("MAC_ADDRESS_HIGH"))] = 1
        self.board.set_address(0x024C564E5403, 0x7F000002)
        self.assertEqual(self.board.address, "127.0.0.2")
        self.assertEqual(self.fake.ip, "127.0.0.2")

    def test_counters_and_status(self):
        self.fake.registers[register_address("LATE_READS")] = 17
        code, out = run_cli(self.fake.arguments("counters"))
        self.assertEqual(code, 0)
        self.assertIn("LATE_READS               17", out)
        code, out = run_cli(self.fake.arguments("status"))
        self.assertEqual(code, 0)
        self.assertIn("DISPATCH_LIMIT", out)
        self.assertIn("GENERATION=0", out)


if __name__ == "__main__":
    unittest.main()
