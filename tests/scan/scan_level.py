#!/usr/bin/env python3
"""Write the scan bench's view of a level: its module, scan port width and chains from the stitch record."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import SCAN_CHAINS  # noqa: E402


def fail(message):
    print(f"scan_level: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 5:
        fail("usage: scan_level.py LEVEL NETLIST CHAIN_RECORD OUTPUT")
    level, netlist, record, output = sys.argv[1:]
    for path in (netlist, record):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    text = open(netlist).read()
    if not re.search(rf"^module {level}\b", text, re.M):
        fail(f"{netlist} has no module {level}")
    ports = {}
    for name in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(input|output)\s+\[(\d+):0\]\s+{name};", text, re.M)
        if not match:
            fail(f"{netlist}: no bus {name}")
        ports[name] = int(match.group(2)) + 1
    if ports["scan_in"] != ports["scan_out"]:
        fail(f"{netlist}: scan_in has {ports['scan_in']} bits, scan_out {ports['scan_out']}")
    has_hclk = re.search(r"^\s*input\s+hclk;", text, re.M) is not None
    flops = {name.lstrip("\\") for name in re.findall(r"^\s*SDF\w+\s+(\S+)\s+\(", text, re.M)}

    chains = []
    for number, line in enumerate(open(record), 1):
        if not line.strip():
            continue
        match = re.match(r"(\d+) (\w+) (\d+) (\{[^}]*\}|\S+) (\{[^}]*\}|\S+)\s*$", line)
        if not match:
            fail(f"{record}:{number}: cannot read '{line.strip()}'")
        chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        # a record from another stitch names flops that this design does not have
        for end in match.group(4, 5):
            if end.strip("{}").replace("\\", "") not in flops:
                fail(f"{record}:{number}: no scan flop {end} in {netlist}")
        if chain >= ports["scan_in"] or length < 1 or clock not in ("clk", "hclk"):
            fail(f"{record}:{number}: chain {chain} on {clock} with {length} flops does not fit {level}")
        if clock == "hclk" and not has_hclk:
            fail(f"{record}:{number}: {level} has no hclk")
        chains.append((chain, clock, length))
    planned = SCAN_CHAINS.get(level)
    if planned is None:
        fail(f"no planned chains for {level}")
    if {chain: clock for chain, clock, _ in chains} != planned or len(chains) != len(planned):
        fail(f"{record} lists chains {[chain[:2] for chain in chains]}, planned {sorted(planned.items())}")

    numbers = ", ".join(str(chain) for chain, _, _ in chains)
    clocks = ", ".join(f'"{clock}"' for _, clock, _ in chains)
    lengths = ", ".join(str(length) for _, _, length in chains)
    with open(output, "w") as handle:
        handle.write(f"`define SCAN_DUT {level}\n")
        if has_hclk:
            handle.write("`define SCAN_HCLK\n")
        handle.write(f"localparam int SCAN_WIDTH = {ports['scan_in']};\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int NUMBER [CHAINS] = '{{{numbers}}};\n")
        handle.write(f"localparam string CLOCK [CHAINS] = '{{{clocks}}};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam int LONGEST = {max(length for _, _, length in chains)};\n")


if __name__ == "__main__":
    main()
