# Register map

from dataclasses import dataclass


@dataclass(frozen=True)
class Field:
    name: str
    high: int
    low: int

    def extract(self, value):
        return value >> self.low & ((1 << (self.high - self.low + 1)) - 1)


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: object
    fields: tuple
    dimensions: tuple = ()

    def element(self, indices):
        if len(indices) != len(self.dimensions):
            raise KeyError("%s takes %d indices, not %d" % (self.name, len(self.dimensions), len(indices)))
        address = self.address
        for index, (label, first, count, stride) in zip(indices, self.dimensions):
            if not first <= index < first + count:
                raise KeyError("%s %s %d is outside %d to %d" % (self.name, label, index, first, first + count - 1))
            address += (index - first) * stride
        return address

    def decode(self, value):
        return [(field.name, field.extract(value)) for field in self.fields]


def whole(name="VALUE"):
    return (Field(name, 31, 0),)


def counter(name, address):
    return Register(name, address, "RO", 0, whole("COUNT"))


# Core registers

CORE = (
    Register("ID", 0x000000, "RO", 0x4C564E54, whole("ID")),
    Register("CONFIG", 0x000004, "RO", None,
             (Field("BAND_WIDTH", 7, 0), Field("TARGETS", 15, 8), Field("LANES", 23, 16))),
    Register("STATUS", 0x000008, "RO", 0,
             (Field("ACTIVE_BANK", 0, 0), Field("BANK_0_BOUND", 1, 1), Field("BANK_1_BOUND", 2, 2),
              Field("LINK_UP", 3, 3), Field("MEMORY_UP", 4, 4), Field("TRACE_ARMED", 5, 5),
              Field("TRACE_DONE", 6, 6))),
    Register("EVENT_THRESHOLD", 0x00000C, "RW", 0x0100, (Field("T", 15, 0),)),
    Register("READ_TIMEOUT", 0x000010, "RW", 0, (Field("SAMPLES", 23, 0),)),
    Register("TARGET_MASK_0", 0x000014, "RW", 0, (Field("LIVE", 15, 0),)),
    Register("TARGET_MASK_1", 0x000018, "RW", 0, (Field("LIVE", 15, 0),)),
    Register("TRACE_CONTROL", 0x00001C, "RW", 0,
             (Field("CHANNEL", 10, 0), Field("ARMED", 16, 16), Field("DONE", 17, 17),
              Field("CLEARING", 18, 18), Field("GENERATION", 31, 24))),
    Register("BANK_COMMIT", 0x000020, "WO", 0, (Field("BANK", 0, 0),)),
    Register("TEST_CONTROL", 0x000024, "RW", 0, (Field("LANE_1_FIRST", 0, 0), Field("HOLD_CHUNKS", 1, 1))),
    Register("DISPATCH_LIMIT", 0x000028, "RW", 19275, (Field("MICROSECONDS", 23, 0),)),
)

COUNTERS = tuple(counter(name, 0x000040 + 4 * index) for index, name in enumerate((
    "ROWS_RECEIVED", "ROWS_DROPPED", "EVENTS", "READS", "CHUNKS", "JOBS", "DECISIONS", "OVERRUNS",
    "REFUSED_WRITES", "LINK_LOSSES", "EJECTS_SENT", "EJECTS_DROPPED", "LATE_READS")))

TABLES = (
    Register("SPARE", 0x000074, "RO", 0, whole(), (("word", 0, 3, 4),)),
    Register("CHANNEL_CONTROL", 0x010000, "RW", 0, (Field("ENABLE", 0, 0), Field("ACTION", 1, 1)),
             (("channel", 0, 2048, 16),)),
    Register("OPEN_LEVEL", 0x010004, "RW", 0xFFFF, (Field("P", 15, 0),), (("channel", 0, 2048, 16),)),
    Register("OFFSET", 0x010008, "RW", 0, (Field("O", 15, 0),), (("channel", 0, 2048, 16),)),
    Register("SCALE", 0x01000C, "RW", 0x1000, (Field("K", 15, 0),), (("channel", 0, 2048, 16),)),
    Register("LEVEL", 0x100000, "WO", 0, (Field("LEVEL", 7, 0), Field("WEIGHT", 9, 8)),
             (("bank", 0, 2, 0x8000), ("target", 0, 16, 0x800), ("index", 0, 384, 4))),
    Register("THRESHOLD", 0x110000, "WO", 0, (Field("PASS", 11, 0), Field("BOUND", 27, 16)),
             (("bank", 0, 2, 0x800), ("n", 1, 512, 4))),
    Register("TRACE_LOW", 0x120000, "RO", 0, whole("ENTRY_LOW"), (("entry", 0, 16384, 8),)),
    Register("TRACE_HIGH", 0x120004, "RO", 0, (Field("ENTRY_HIGH", 3, 0),), (("entry", 0, 16384, 8),)),
)

# Host-port registers

HOST_PORT = (
    Register("DOMAIN_RESET", 0x200000, "RW", 0,
             (Field("LINK", 0, 0), Field("CORE", 1, 1), Field("MEMORY", 2, 2), Field("ETHERNET_RECEIVE", 3, 3),
              Field("ETHERNET_TRANSMIT", 4, 4))),
    Register("MAC_ADDRESS_HIGH", 0x200004, "RW", 0x0000024C, (Field("BYTES_0_1", 15, 0),)),
    Register("MAC_ADDRESS_LOW", 0x200008, "RW", 0x564E5401, whole("BYTES_2_5")),
    Register("IP_ADDRESS", 0x20000C, "RW", 0xC0A80A02, whole("ADDRESS")),
    Register("MDIO", 0x200010, "RW", 0,
             (Field("DATA", 15, 0), Field("REGISTER", 20, 16), Field("PHY", 25, 21), Field("WRITE", 26, 26),
              Field("START", 27, 27))),
    Register("HOST_COUNTERS", 0x200014, "RO", 0, (Field("FRAMES_DROPPED", 15, 0), Field("RECORDS_DROPPED", 31, 16))),
)

REGISTERS = CORE + COUNTERS + TABLES + HOST_PORT
BY_NAME = {register.name: register for register in REGISTERS}

TRACE_ENTRIES = 16384
LEVELS_PER_TARGET = 384
THRESHOLDS_PER_BANK = 512
TARGETS = 16
CHANNELS = 2048


def register(name):
    try:
        return BY_NAME[name.upper()]
    except KeyError:
        raise KeyError("no register named %s" % name) from None


def register_address(name):
    entry = register(name)
    if entry.dimensions:
        raise KeyError("%s needs %s" % (entry.name, ", ".join(label for label, *_ in entry.dimensions)))
    return entry.address


def channel_address(name, channel):
    return register(name).element((channel,))


def level_address(bank, target, index):
    return BY_NAME["LEVEL"].element((bank, target, index))


def threshold_address(bank, n):
    return BY_NAME["THRESHOLD"].element((bank, n))


def trace_address(entry):
    return BY_NAME["TRACE_LOW"].element((entry,))


def find_register(address):
    for entry in REGISTERS:
        if not entry.dimensions:
            if entry.address == address:
                return entry, ()
            continue
        offset = address - entry.address
        indices = []
        for label, first, count, stride in entry.dimensions:
            index, offset = divmod(offset, stride) if stride else (0, offset)
            indices.append(index + first)
        if offset == 0 and all(first <= index < first + count
                               for index, (label, first, count, stride) in zip(indices, entry.dimensions)):
            return entry, tuple(indices)
    return None, ()


def parse_location(text):
    name, *indices = text.split(":")
    try:
        address = int(name, 0)
    except ValueError:
        return register(name).element(tuple(int(index, 0) for index in indices))
    if indices:
        raise KeyError("an address takes no index: %s" % text)
    return address


def describe(address):
    entry, indices = find_register(address)
    if entry is None:
        return "0x%06X" % address
    return ":".join([entry.name] + [str(index) for index in indices])
