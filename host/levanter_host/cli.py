# Bench host front end

import argparse
import logging
import socket
import sys
import time

from .client import Board, BoardError, log
from .protocol import EPOCH, trace_entry_value
from .registers import (BY_NAME, CHANNELS, COUNTERS, LEVELS_PER_TARGET, TARGETS, THRESHOLDS_PER_BANK, TRACE_ENTRIES,
                        channel_address, describe, find_register, level_address, parse_location, register_address,
                        threshold_address, trace_address)

TRACE_PART = 2048
ACTIONS = ("keep", "eject")
CASE_KEYWORDS = ("event_threshold", "read_timeout", "settings", "control", "levels", "thresholds", "mask", "commit")


class Incomplete(Exception):
    pass


def progress(text, *arguments):
    print("levanter: " + (text % arguments if arguments else text), file=sys.stderr, flush=True)


def parse_number(text):
    return int(text, 0)


def parse_mac(text):
    parts = text.replace("-", ":").split(":")
    if len(parts) != 6 or not all(len(part) == 2 for part in parts):
        raise argparse.ArgumentTypeError("station address %r is not six bytes" % text)
    return int("".join(parts), 16)


def parse_ip(text):
    try:
        return int.from_bytes(socket.inet_aton(text), "big")
    except OSError:
        raise argparse.ArgumentTypeError("IPv4 address %r" % text) from None


def parse_channels(texts):
    channels = []
    for text in texts:
        first, _, last = text.partition("-")
        try:
            channels += range(int(first, 10), int(last or first, 10) + 1)
        except ValueError:
            raise Incomplete("channel %r is neither a number nor a range" % text) from None
    for channel in channels:
        if not 0 <= channel < CHANNELS:
            raise Incomplete("channel %d is outside 0 to %d" % (channel, CHANNELS - 1))
    return channels


def field_text(address, value):
    entry, _ = find_register(address)
    if entry is None or len(entry.fields) < 2:
        return ""
    return " " + " ".join("%s=%d" % pair for pair in entry.decode(value))


def print_words(address, words):
    for index, value in enumerate(words):
        location = address + 4 * index
        print("0x%06X %-22s 0x%08X%s" % (location, describe(location), value, field_text(location, value)))


def report_failed(failed):
    for address, value in failed:
        progress("word 0x%08X at %s never took effect", value, describe(address))
    if failed:
        raise Incomplete("%d words never took effect" % len(failed))


# Register commands

def command_set_address(board, options):
    board.set_address(options.mac, options.ip)
    progress("station address %012X and IPv4 address %s set, the board answers from %s", options.mac,
             socket.inet_ntoa(options.ip.to_bytes(4, "big")), board.address)


def command_read(board, options):
    address = parse_location(options.location)
    print_words(address, board.read_retrying(address, options.count))


def command_write(board, options):
    address = parse_location(options.location)
    values = options.values
    entry, indices = find_register(address)
    name = entry.name if entry else None

    # route an arm or an enable through its read-back check
    if len(values) == 1 and name == "TRACE_CONTROL" and values[0] >> 16 & 1:
        generation = board.arm_trace(values[0] & 0x7FF)
        progress("trace armed on channel %d, generation %d", values[0] & 0x7FF, generation)
        return
    if len(values) == 1 and name == "CHANNEL_CONTROL" and values[0] & 1:
        board.enable(indices[0], values[0] >> 1 & 1)
        progress("channel %d enabled", indices[0])
        return

    report_failed(board.write_retrying(address, values))
    progress("%d words written from %s", len(values), describe(address))


def command_status(board, options):
    failures = 0
    for first, last in (("ID", "TRACE_CONTROL"), ("TEST_CONTROL", "DISPATCH_LIMIT"),
                        ("DOMAIN_RESET", "HOST_COUNTERS")):
        address = register_address(first)
        count = (register_address(last) - address) // 4 + 1
        try:
            words = board.read_retrying(address, count)
        except BoardError as error:
            progress("%s", error)
            failures += 1
            continue
        print_words(address, words)
    if failures:
        raise Incomplete("%d register groups not read" % failures)


def command_counters(board, options):
    first = COUNTERS[0].address
    words = board.read_retrying(first, len(COUNTERS))
    for entry, value in zip(COUNTERS, words):
        print("%-16s %10d" % (entry.name, value))
    host = board.read(register_address("HOST_COUNTERS"))[0]
    print("%-16s %10d" % ("FRAMES_DROPPED", host & 0xFFFF))
    print("%-16s %10d" % ("RECORDS_DROPPED", host >> 16))


# Case file load

def case_number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def read_case(path, bank):
    levels = [[0] * LEVELS_PER_TARGET for _ in range(TARGETS)]
    thresholds = [0] * THRESHOLDS_PER_BANK
    mask = 0
    host_settings = []
    channel_settings = []
    controls = []
    rows_started = bank_committed = False
    with open(path) as case:
        for number, line in enumerate(case, 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] in ("row", "drop"):
                rows_started = rows_started or bool(words)
                continue
            keyword = words[0]
            try:
                if keyword == "levels":
                    pairs = [pair.split(":") for pair in words[3:]]
                    values = [case_number(words[1]), case_number(words[2])]
                    values += [case_number(level) | case_number(weight) << 8 for level, weight in pairs]
                else:
                    values = [case_number(word) for word in words[1:]]
            except ValueError:
                if keyword in CASE_KEYWORDS:
                    raise Incomplete("%s line %d: cannot read %s" % (path, number, line.strip()[:60])) from None
                continue

            # take host settings before the first row
            if not rows_started:
                if keyword in ("event_threshold", "read_timeout"):
                    host_settings.append((register_address(keyword.upper()), values[:1]))
                elif keyword == "settings":
                    channel_settings.append((channel_address("OPEN_LEVEL", values[0]), values[1:4]))
                elif keyword == "control":
                    controls.append(tuple(values[:3]))

            # take the bank's tables up to its first commit
            if bank_committed or not values or values[0] != bank:
                continue
            where = "%s line %d" % (path, number)
            if keyword == "commit":
                bank_committed = True
            elif keyword == "levels":
                if len(values) != 2 + LEVELS_PER_TARGET or not 0 <= values[1] < TARGETS:
                    raise Incomplete("%s: %d levels for target %d" % (where, len(values) - 2, values[1]))
                levels[values[1]] = values[2:]
            elif keyword == "thresholds":
                first, last, passed, bound = values[1:5]
                if not 1 <= first <= last <= THRESHOLDS_PER_BANK:
                    raise Incomplete("%s: thresholds %d to %d" % (where, first, last))
                for n in range(first, last + 1):
                    thresholds[n - 1] = passed | bound << 16
            elif keyword == "mask":
                mask = values[1]
    return levels, thresholds, mask, host_settings, channel_settings, controls


def wait_for_bank(board, bank):
    status = BY_NAME["STATUS"]
    started = time.monotonic()
    while True:
        value = board.read(status.address)[0]
        if value & 1 == bank:
            raise Incomplete("bank %d is the active bank, load the other one" % bank)
        if not value >> (1 + bank) & 1:
            return
        if time.monotonic() - started >= board.refusal_time:
            raise Incomplete("bank %d is still bound to reads after %.1f s" % (bank, board.refusal_time))
        time.sleep(min(0.01, board.refusal_time / 20))


def command_load(board, options):
    bank = options.bank
    levels, thresholds, mask, host_settings, channel_settings, controls = read_case(options.case, bank)
    wait_for_bank(board, bank)

    # write the tables, then the settings
    blocks = [(level_address(bank, target, 0), levels[target]) for target in range(TARGETS)]
    blocks.append((threshold_address(bank, 1), thresholds))
    blocks.append((register_address("TARGET_MASK_%d" % bank), [mask]))
    progress("loading 16 targets, 512 thresholds and mask 0x%04X into bank %d", mask, bank)
    report_failed(board.write_blocks(blocks))

    # Channel settings are refused while a channel is enabled, so a bank
    # loaded beside running channels leaves them out.
    if options.tables_only:
        progress("leaving the host and channel settings as they are")
    else:
        progress("writing %d host and %d channel settings", len(host_settings), len(channel_settings))
        report_failed(board.write_blocks(host_settings + channel_settings))
    enabled = ["%d:%s" % (channel, ACTIONS[action & 1]) for channel, enable, action in controls if enable]
    if enabled:
        progress("the case enables %s", " ".join(enabled))


def command_commit(board, options):
    board.commit(options.bank)
    progress("bank %d committed", options.bank)


# Channels

def command_enable(board, options):
    for channel in parse_channels(options.channels):
        board.enable(channel, options.action)
        progress("channel %d enabled (%s)", channel, options.action)


def command_disable(board, options):
    failed = []
    for channel in parse_channels(options.channels):
        words = board.write_retrying(channel_address("CHANNEL_CONTROL", channel), [0])
        failed += words
        if not words:
            progress("channel %d disabled", channel)
    report_failed(failed)


# Decision stream

class RecordLog:
    def __init__(self, out):
        self.out = out
        self.expected = None
        self.records = self.gaps = self.missing = self.epochs = 0

    def add(self, record):
        number = record.record_number
        if record.decision == EPOCH:
            self.out.write("epoch %d\n" % number)
            self.epochs += 1
            self.expected = (number + 1) & 0xFFFFFFFF
            return
        if self.expected is not None and number != self.expected:
            if number < self.expected:
                progress("record numbers restart at %d without an epoch marker", number)
                self.expected = 0
            if number > self.expected:
                self.out.write("gap %d %d\n" % (self.expected, number - self.expected))
                self.gaps += 1
                self.missing += number - self.expected
        self.out.write("record %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
            number, record.channel, record.read_number, record.decision, record.reason, record.candidate,
            record.candidate_valid, record.cost, record.event_count, record.bank, record.eject_sent,
            record.timestamp))
        self.records += 1
        self.expected = (number + 1) & 0xFFFFFFFF

    def summary(self):
        return "%d records, %d epoch markers, %d gaps of %d records" % (self.records, self.epochs, self.gaps,
                                                                        self.missing)


def command_subscribe(board, options):
    with open(options.out, "w") as out:
        board.subscribe()
        progress("subscribed, writing records to %s", options.out)
        records = RecordLog(out)
        started = last_report = time.monotonic()
        try:
            while options.records is None or records.records < options.records:
                now = time.monotonic()
                if options.seconds is not None and now - started >= options.seconds:
                    break
                wait = 0.5 if options.seconds is None else min(0.5, started + options.seconds - now)
                for decisions in board.receive_decisions(wait):
                    for record in decisions.records:
                        records.add(record)
                out.flush()
                if time.monotonic() - last_report >= 1.0:
                    last_report = time.monotonic()
                    progress("%s", records.summary())
        except KeyboardInterrupt:
            progress("stopped")
        progress("%s", records.summary())
    if options.records is not None and records.records < options.records:
        raise Incomplete("%d of %d records received" % (records.records, options.records))


# Trace

def command_trace_arm(board, options):
    generation = board.arm_trace(options.channel)
    progress("trace armed on channel %d, generation %d", options.channel, generation)


def trace_state(board):
    control = BY_NAME["TRACE_CONTROL"]
    return dict(control.decode(board.read(control.address)[0]))


def command_trace_read(board, options):

    # wait for the done flag
    started = time.monotonic()
    while True:
        state = trace_state(board)
        if state["DONE"] and not state["CLEARING"]:
            break
        if time.monotonic() - started >= options.wait:
            raise Incomplete("trace of channel %d not done after %.1f s (armed %d, clearing %d)"
                             % (state["CHANNEL"], options.wait, state["ARMED"], state["CLEARING"]))
        time.sleep(min(0.05, max(options.wait / 20, 0.001)))
    progress("trace of channel %d done, generation %d", state["CHANNEL"], state["GENERATION"])

    # read every entry
    entries = []
    for first in range(0, TRACE_ENTRIES, TRACE_PART):
        words = board.read_retrying(trace_address(first), 2 * TRACE_PART)
        entries += [trace_entry_value(words[index], words[index + 1]) for index in range(0, len(words), 2)]
        progress("read trace entries %d to %d", first, first + TRACE_PART - 1)

    # check that no arm cleared the entries under the reads
    after = trace_state(board)
    if after["GENERATION"] != state["GENERATION"] or not after["DONE"]:
        raise Incomplete("the trace was armed again while it was read (generation %d, now %d)"
                         % (state["GENERATION"], after["GENERATION"]))

    # keep the nonzero entries
    written = 0
    with open(options.out, "w") as out:
        for address, entry in enumerate(entries):
            if entry:
                out.write("trace %d %09x\n" % (address, entry))
                written += 1
    progress("%d nonzero entries written to %s", written, options.out)


# Options

def build_parser():
    parser = argparse.ArgumentParser(prog="levanter", description="Drive the Levanter read filter over its host port.")
    parser.add_argument("--board", default="192.168.10.2", help="IPv4 address of the board (default %(default)s)")
    parser.add_argument("--port", type=int, default=5000, help="command UDP port (default %(default)s)")
    parser.add_argument("--local-port", type=int, default=0, help="own UDP port, 0 for any (default %(default)s)")
    parser.add_argument("--timeout", type=float, default=0.2, help="reply timeout in seconds (default %(default)s)")
    parser.add_argument("--retries", type=int, default=5, help="resends of a command whose reply is lost "
                                                               "(default %(default)s)")
    parser.add_argument("--refusal-time", type=float, default=2.0,
                        help="seconds a refused word is sent again before it counts as failed (default %(default)s)")
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND")

    def add(name, handler, text):
        command = commands.add_parser(name, help=text, description=text)
        command.set_defaults(handler=handler)
        return command

    command = add("set-address", command_set_address, "set the station and IPv4 address of the host port")
    command.add_argument("--mac", type=parse_mac, required=True, help="station address, such as 02:4C:56:4E:54:02")
    command.add_argument("--ip", type=parse_ip, required=True, help="IPv4 address, such as 192.168.10.3")

    command = add("read", command_read, "read registers by name or address")
    command.add_argument("location", metavar="NAME_OR_ADDRESS", help="such as STATUS, CHANNEL_CONTROL:12 or 0x000040")
    command.add_argument("--count", type=int, default=1, help="consecutive words (default %(default)s)")

    command = add("write", command_write, "write registers by name or address")
    command.add_argument("location", metavar="NAME_OR_ADDRESS")
    command.add_argument("values", metavar="VALUE", type=parse_number, nargs="+")

    command = add("load", command_load, "load a bank and the host settings from a case file")
    command.add_argument("case", metavar="CASE_FILE")
    command.add_argument("--bank", type=int, choices=(0, 1), required=True)
    command.add_argument("--tables-only", action="store_true",
                         help="load the bank's targets, thresholds and mask alone, for a bank loaded while channels run")

    command = add("commit", command_commit, "make a bank active")
    command.add_argument("bank", metavar="BANK", type=int, choices=(0, 1))

    command = add("enable", command_enable, "enable channels")
    command.add_argument("channels", metavar="CHANNEL", nargs="+", help="a channel or a range such as 0-39")
    command.add_argument("--action", choices=ACTIONS, default="keep", help="match action (default %(default)s)")

    command = add("disable", command_disable, "disable channels")
    command.add_argument("channels", metavar="CHANNEL", nargs="+", help="a channel or a range such as 0-39")

    command = add("subscribe", command_subscribe, "subscribe to decisions and write them to a file")
    command.add_argument("--out", required=True, metavar="FILE")
    command.add_argument("--records", type=int, help="stop after this many records")
    command.add_argument("--seconds", type=float, help="stop after this many seconds")

    add("counters", command_counters, "read the counters")

    command = add("trace-arm", command_trace_arm, "arm the trace on a channel")
    command.add_argument("channel", metavar="CHANNEL", type=int)

    command = add("trace-read", command_trace_read, "read the trace once it is done and write it to a file")
    command.add_argument("--out", required=True, metavar="FILE")
    command.add_argument("--wait", type=float, default=10.0, help="seconds to wait for the trace (default %(default)s)")

    add("status", command_status, "read the configuration, status and host-port registers")
    return parser


def main(arguments=None):
    options = build_parser().parse_args(arguments)
    logging.basicConfig(format="levanter: %(message)s", level=logging.INFO, stream=sys.stderr)
    try:
        with Board(options.board, options.port, options.local_port, options.timeout, options.retries,
                   options.refusal_time) as board:
            options.handler(board, options)
            if board.resent or board.refused:
                progress("%d commands resent, %d refusals answered", board.resent, board.refused)
    except (BoardError, Incomplete, KeyError, OSError, ValueError) as error:
        log.error("%s: %s", options.command, error.args[0] if isinstance(error, KeyError) else error)
        return 1
    return 0
