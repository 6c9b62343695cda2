# Board client

import collections
import logging
import random
import socket
import time
from dataclasses import dataclass

from .protocol import (MAX_WORDS, OP_COMMIT, OP_READ, OP_SUBSCRIBE, OP_WRITE, STATUS_DONE, STATUS_REFUSED,
                       ProtocolError, decode_decisions, decode_reply, encode_command, status_name)
from .registers import BY_NAME, channel_address, describe, register_address

log = logging.getLogger("levanter_host")

TRACE_CONTROL = register_address("TRACE_CONTROL")
TRACE_ARM = 1 << 16
ADDRESS_REGISTERS = {register_address(name) for name in ("MAC_ADDRESS_HIGH", "MAC_ADDRESS_LOW", "IP_ADDRESS")}
OPCODE_NAMES = {OP_READ: "read", OP_WRITE: "write", OP_SUBSCRIBE: "subscribe", OP_COMMIT: "commit"}


class BoardError(Exception):
    pass


class NoReply(BoardError):
    pass


class CommandFailed(BoardError):
    def __init__(self, message, reply=None):
        super().__init__(message)
        self.reply = reply


@dataclass
class Request:
    opcode: int
    address: int
    count: int
    words: tuple = ()
    not_before: float = 0.0
    sequence: int = 0
    datagram: bytes = b""
    sent: float = 0.0
    attempts: int = 0

    def describe(self):
        if self.opcode == OP_COMMIT:
            return "commit of bank %d" % (self.address & 1)
        if self.opcode == OP_SUBSCRIBE:
            return "subscribe"
        return "%s of %d at %s" % (OPCODE_NAMES[self.opcode], self.count, describe(self.address))


class Board:
    # three full-size commands fit the port's 4 KiB receive FIFO
    window = 3

    def __init__(self, address="192.168.10.2", port=5000, local_port=0, timeout=0.2, retries=5, refusal_time=2.0):
        self.address = address
        self.port = port
        self.timeout = timeout
        self.retries = retries
        self.refusal_time = refusal_time
        self.sequence = random.getrandbits(32)
        self.decisions = collections.deque()
        self.resent = 0
        self.refused = 0
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", local_port))

    def close(self):
        self.socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()

    # Datagram exchange

    def _next_sequence(self):
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        return self.sequence

    def _send(self, request, new_sequence=True):
        if new_sequence:
            request.sequence = self._next_sequence()
            request.datagram = encode_command(request.opcode, request.sequence, request.address, request.count,
                                              request.words)
        self.socket.sendto(request.datagram, (self.address, self.port))
        request.sent = time.monotonic()
        request.attempts += 1

    def _receive(self, deadline):
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                return None, None
            self.socket.settimeout(remaining)
            try:
                datagram, source = self.socket.recvfrom(65536)
            except socket.timeout:
                return None, None
            try:
                if datagram[:2] == b"LD":
                    self.decisions.append(decode_decisions(datagram))
                    continue
                return decode_reply(datagram), source
            except ProtocolError as error:
                log.warning("ignored a datagram from %s:%d: %s", source[0], source[1], error)

    def _matches(self, request, reply):
        return reply.opcode == request.opcode and reply.address == request.address

    def _await(self, request):
        deadline = request.sent + self.timeout
        while True:
            reply, source = self._receive(deadline)
            if reply is None:
                return None, None
            if reply.sequence == request.sequence and self._matches(request, reply):
                return reply, source
            log.debug("ignored a stale reply, sequence %d", reply.sequence)

    def _follow(self, request, source):
        written = set(range(request.address, request.address + 4 * request.count, 4))
        if request.opcode == OP_WRITE and written & ADDRESS_REGISTERS and source[0] != self.address:
            log.info("the board answers from %s now", source[0])
            self.address = source[0]

    def _transact(self, items, handle):
        waiting = collections.deque(items)
        outstanding = {}
        while waiting or outstanding:

            # fill the window
            now = time.monotonic()
            while waiting and len(outstanding) < self.window and waiting[0][1].not_before <= now:
                context, request = waiting.popleft()
                self._send(request)
                outstanding[request.sequence] = context, request

            # wait for a reply or the next deadline
            deadlines = [request.sent + self.timeout for _, request in outstanding.values()]
            if waiting and len(outstanding) < self.window:
                deadlines.append(waiting[0][1].not_before)
            reply, source = self._receive(min(deadlines))

            # hand the reply to its command
            if reply is not None:
                context, request = outstanding.get(reply.sequence, (None, None))
                if request is not None and self._matches(request, reply):
                    del outstanding[reply.sequence]
                    self._follow(request, source)
                    waiting.extendleft(reversed(handle(context, request, reply)))
                else:
                    log.debug("ignored a stale reply, sequence %d", reply.sequence)

            # resend commands whose reply is overdue
            now = time.monotonic()
            for _, request in list(outstanding.values()):
                if now < request.sent + self.timeout:
                    continue
                if request.attempts > self.retries:
                    raise NoReply("no reply to the %s after %d attempts" % (request.describe(), request.attempts))
                log.info("no reply to the %s, resending sequence %d", request.describe(), request.sequence)
                self.resent += 1
                self._send(request, new_sequence=False)

    def _command(self, opcode, address, count, words=()):
        replies = []
        self._transact([(None, Request(opcode, address, count, tuple(words)))],
                       lambda context, request, reply: replies.append(reply) or [])
        return replies[0]

    def _pause(self, refusals):
        return min(0.001 * 2 ** min(refusals, 10), max(self.refusal_time / 20, 0.001))

    # Register access

    def _done(self, reply, what):
        if reply.status != STATUS_DONE:
            raise CommandFailed("%s: %s after %d words" % (what, status_name(reply.status), reply.count), reply)
        return reply

    def read(self, address, count=1):
        reply = self._command(OP_READ, address, count)
        return self._done(reply, "read of %d at %s" % (count, describe(address))).words

    def write(self, address, words):
        words = tuple(words)
        reply = self._command(OP_WRITE, address, len(words), words)
        return self._done(reply, "write of %d at %s" % (len(words), describe(address)))

    def _refusal_retrying(self, opcode, blocks):
        results = {}
        failed = []
        refusals = {}

        def split(base, words, start, end, not_before=0.0):
            return [Request(opcode, base + 4 * index, min(MAX_WORDS, end - index),
                            tuple(words[index:min(end, index + MAX_WORDS)]) if opcode == OP_WRITE else (),
                            not_before)
                    for index in range(start, end, MAX_WORDS)]

        # A refused word is sent again with the rest of its command. Commands
        # already in flight carry on meanwhile, so a refusal can reorder the
        # words of a long block.
        def handle(block, request, reply):
            base, words = block
            start = (request.address - base) // 4
            end = start + request.count
            for offset, word in enumerate(reply.words):
                results[request.address + 4 * offset] = word
            refused = start + reply.count
            if reply.status == STATUS_DONE:
                return []
            address = base + 4 * refused
            if reply.status != STATUS_REFUSED:
                raise CommandFailed("%s: %s at %s" % (request.describe(), status_name(reply.status),
                                                      describe(address)), reply)
            self.refused += 1
            now = time.monotonic()
            since, times = refusals.get(address, (now, 0))
            refusals[address] = (since, times + 1)
            if now - since >= self.refusal_time:
                log.warning("%s still refused after %.3f s, giving up on it", describe(address), now - since)
                failed.append((address, words[refused] if opcode == OP_WRITE else None))
                return [(block, follow) for follow in split(base, words, refused + 1, end)]
            return [(block, follow) for follow in split(base, words, refused, end, now + self._pause(times))]

        requests = []
        for base, words in blocks:
            count = len(words) if opcode == OP_WRITE else words
            requests += [((base, words), request) for request in split(base, words, 0, count)]
        self._transact(requests, handle)
        return results, failed

    def write_blocks(self, blocks):
        return self._refusal_retrying(OP_WRITE, [(address, tuple(words)) for address, words in blocks])[1]

    def write_retrying(self, address, words):
        return self.write_blocks([(address, words)])

    def read_retrying(self, address, count):
        results, failed = self._refusal_retrying(OP_READ, [(address, count)])
        if failed:
            raise CommandFailed("%d words from %s never read" % (len(failed), describe(failed[0][0])))
        return [results[address + 4 * index] for index in range(count)]

    # Commands

    def set_address(self, mac, ip):
        address = register_address("MAC_ADDRESS_HIGH")
        words = (mac >> 32 & 0xFFFF, mac & 0xFFFFFFFF, ip)
        try:
            self.write(address, words)
            return
        except NoReply:
            previous = self.address
            self.address = socket.inet_ntoa(ip.to_bytes(4, "big"))
            log.info("no reply from %s, asking %s instead", previous, self.address)

        # A lost reply leaves the board at its new address.
        try:
            if tuple(self.read(address, 3)) == words:
                return
            self.write(address, words)
        except NoReply:
            self.address = previous
            raise

    def subscribe(self):
        self._done(self._command(OP_SUBSCRIBE, 0, 1), "subscribe")

    def commit(self, bank):
        started = time.monotonic()
        refusals = 0
        while True:
            reply = self._command(OP_COMMIT, bank & 1, 1)
            if reply.status == STATUS_DONE:
                return
            if reply.status != STATUS_REFUSED or time.monotonic() - started >= self.refusal_time:
                raise CommandFailed("commit of bank %d: %s" % (bank, status_name(reply.status)), reply)
            self.refused += 1
            time.sleep(self._pause(refusals))
            refusals += 1

    # An arm or enable is sent again only after a read-back shows that the
    # first one did not take effect, because a second arm clears the trace
    # again.
    def _checked_write(self, address, value, took_effect):
        request = Request(OP_WRITE, address, 1, (value,))
        refused_since = None
        refusals = 0
        lost = 0
        self._send(request)
        while True:
            reply, _ = self._await(request)

            # check the state before a resend
            if reply is None:
                lost += 1
                if took_effect():
                    log.info("no reply to the %s, but it took effect", request.describe())
                    return
                if lost > self.retries:
                    raise NoReply("no reply to the %s after %d attempts" % (request.describe(), request.attempts))
                log.info("no reply to the %s and it did not take effect, resending sequence %d",
                         request.describe(), request.sequence)
                self.resent += 1
                self._send(request, new_sequence=False)
                continue
            if reply.status == STATUS_DONE:
                return

            # send a refused write again
            now = time.monotonic()
            refused_since = refused_since if refused_since is not None else now
            if reply.status != STATUS_REFUSED or now - refused_since >= self.refusal_time:
                raise CommandFailed("%s: %s" % (request.describe(), status_name(reply.status)), reply)
            self.refused += 1
            time.sleep(self._pause(refusals))
            refusals += 1
            self._send(request)

    # Only an accepted arm moves the generation, sets a new channel or raises
    # the armed or clear bits of a trace that was not armed. The last two
    # also show an arm on a design whose generation reads 0.
    def arm_trace(self, channel):
        fields = dict(BY_NAME["TRACE_CONTROL"].decode(self.read(TRACE_CONTROL)[0]))

        def took_effect():
            now = dict(BY_NAME["TRACE_CONTROL"].decode(self.read(TRACE_CONTROL)[0]))
            if now["CHANNEL"] != channel:
                return False
            armed = not fields["ARMED"] and (now["ARMED"] or now["CLEARING"])
            return now["GENERATION"] != fields["GENERATION"] or fields["CHANNEL"] != channel or armed

        self._checked_write(TRACE_CONTROL, TRACE_ARM | channel, took_effect)
        return (fields["GENERATION"] + 1) & 0xFF

    def enable(self, channel, action):
        if isinstance(action, str):
            action = ("keep", "eject").index(action)
        address = channel_address("CHANNEL_CONTROL", channel)
        value = 1 | (action & 1) << 1

        def took_effect():
            return self.read(address)[0] & 3 == value

        self._checked_write(address, value, took_effect)

    def receive_decisions(self, timeout):
        if not self.decisions:
            deadline = time.monotonic() + timeout
            while not self.decisions:
                reply, _ = self._receive(deadline)
                if reply is None:
                    break
                log.debug("ignored a stale reply, sequence %d", reply.sequence)
        received = list(self.decisions)
        self.decisions.clear()
        return received
