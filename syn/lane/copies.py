#!/usr/bin/env python3
"""Count the replicated control registers in the lane netlist."""
import json
import sys


def expected(width):
    quarters = (width + 3) // 4
    beats = (2 * width * 12 + 64 + 127) // 128
    return {
        "array.enable_group": quarters,
        "array.load_group": quarters,
        "store_load": beats,
        "store_valid_copy": beats,
    }


def main():
    if len(sys.argv) != 3:
        print("usage: copies.py NETLIST.json WIDTH")
        return 1
    try:
        width = int(sys.argv[2])
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"FAIL: expected one top module, found {len(tops)}")
        return 1
    module = tops[0]

    # net bits driven by the Q output of a flip-flop
    flop_outputs = set()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flop_outputs.update(bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int))

    # A copy survives when its bit is a net of its own driven by a flip-flop.
    # Copies that Yosys merged share one net bit.
    failed = False
    for name, count in expected(width).items():
        net = module["netnames"].get(name)
        if net is None:
            print(f"copies: {name} not found")
            failed = True
            continue
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        distinct = len(set(bits))
        driven = len(set(bits) & flop_outputs)
        status = "ok" if len(bits) == count and distinct == count and driven == count else "FAIL"
        failed |= status != "ok"
        print(f"copies: {status} {name}: {len(bits)} bits, {distinct} distinct, {driven} from flip-flops, "
              f"{count} expected")
    print("copies: FAIL" if failed else "copies: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
