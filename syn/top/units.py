"""Design units of levanter_top by cell name."""
import re

# unit, name prefixes in the flattened netlist, picture colour
UNITS = [
    ("lane0", [r"filter\.g_lane\[0\]\."], (40, 90, 200)),
    ("lane1", [r"filter\.g_lane\[1\]\."], (110, 170, 240)),
    ("scheduler", [r"filter\.u_(chunk_scheduler|event_queue|memory_port)\."], (40, 160, 70)),
    ("read_table", [r"filter\.u_read_table\."], (20, 110, 50)),
    ("target_store", [r"filter\.u_target_store\."], (150, 210, 110)),
    ("trace", [r"filter\.u_trace_capture\."], (190, 230, 160)),
    ("link", [r"filter\.u_(link_receiver|link_monitor|event_segmenter|event_normalizer|eject_transmitter)\.",
              r"link_pads\."], (40, 170, 170)),
    ("control", [r"filter\.u_(register_block|channel_settings)\."], (230, 200, 40)),
    ("host", [r"host\."], (200, 90, 160)),
    ("memory", [r"(sdram|sdram_io|bridge)\."], (120, 70, 40)),
]

# Cells of the top module are named after the net they drive, so the
# source file decides for those that carry no unit prefix.
SOURCES = [
    ("host", r"rtl/shell/eth/"),
    ("memory", r"rtl/shell/(sdram_controller|sdram_pads|memory_bridge)\.sv"),
]

COLOURS = {name: colour for name, _, colour in UNITS}
_NAMES = [(name, re.compile("|".join(patterns))) for name, patterns, _ in UNITS]
_SOURCES = [(name, re.compile(pattern)) for name, pattern in SOURCES]


def unit_of(name, source=""):
    """Return the unit of a cell, or None for a cell that stays free."""
    for unit, pattern in _NAMES:
        if pattern.match(name):
            return unit
    if "." not in name:
        first = source.split("|")[0]
        for unit, pattern in _SOURCES:
            if pattern.search(first):
                return unit
    return None
