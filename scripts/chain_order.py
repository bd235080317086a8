#!/usr/bin/env python3
# Scan chain order of the final netlist

import argparse
import re
import sys

from chain_map import CHAINS, check_lockups, read_report

# Cells that a scan path may pass through, with the pins that carry it
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLL\w*_ASAP7_75t_\w+$")
MAX_DEPTH = 32


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    # Map every net to the cell pins that it feeds, and every cell to its own pins
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    loads = {}
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin_name: plain(net) for pin_name, net in pin.findall(connections)}
        cells[name] = (master, pins)
        for pin_name, net in pins.items():
            loads.setdefault(net, []).append((name, pin_name))
    return cells, loads


def next_stops(net, cells, loads, scan_out):
    # Follow buffers and inverters from a net to the chain elements that it feeds
    stops = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inversions, depth = pending.pop()
        if current in seen or depth > MAX_DEPTH:
            continue
        seen.add(current)
        if current == scan_out:
            stops.append(("port", current, inversions))
        for name, pin_name in loads.get(current, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin_name == "SI":
                stops.append(("flop", name, inversions))
            elif LATCH.match(master) and pin_name == "D" and name.startswith("scan_lockup"):
                stops.append(("lockup", name, inversions))
            elif BUFFER.match(master) and pin_name == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions, depth + 1))
            elif INVERTER.match(master) and pin_name == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + 1, depth + 1))
    return stops


def trace_chain(chain, cells, loads):
    # Walk from scan_in to scan_out, counting the inversions ahead of each element
    scan_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    inversions = 0
    elements = []
    while True:
        stops = next_stops(net, cells, loads, scan_out)
        if len(stops) != 1:
            sys.exit(f"chain_order: chain {chain}: after {len(elements)} elements, net {net} reaches "
                     f"{len(stops)} chain elements: {stops[:4]}")
        kind, name, more = stops[0]
        inversions += more
        if kind == "port":
            return elements, inversions
        elements.append((kind, name, inversions))
        master, pins = cells[name]
        if kind == "flop":
            net = pins.get("QN")
            inversions += 1
        else:
            net = pins.get("Q")
        if net is None:
            sys.exit(f"chain_order: chain {chain}: {name} ({master}) has no output on the chain")


def polarity(inversions):
    return "inverted" if inversions % 2 else "true"


def main():
    parser = argparse.ArgumentParser(description="Write each scan chain's order from scan_in, with its inversions.")
    parser.add_argument("report", help="scan_chains.txt from stitching")
    parser.add_argument("output", help="chain order view to write")
    parser.add_argument("--netlist", required=True, help="final netlist, whose connections are traced")
    arguments = parser.parse_args()

    chains = read_report(arguments.report)
    check_lockups(chains)
    cells, loads = read_netlist(arguments.netlist)
    scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    print(f"chain_order: {len(cells)} cells in {arguments.netlist}, {scan_flops} scan flops")

    # Trace every chain and hold it against the report
    summary = []
    element_lines = []
    for chain in range(CHAINS):
        elements, total = trace_chain(chain, cells, loads)
        flops = [name for kind, name, _ in elements if kind == "flop"]
        reported = [name for name, _ in chains[chain]["flops"]]
        if flops != reported:
            first = next((index for index, (a, b) in enumerate(zip(flops, reported)) if a != b),
                         min(len(flops), len(reported)))
            sys.exit(f"chain_order: chain {chain}: the netlist has {len(flops)} flops and the report "
                     f"{len(reported)}, first differing at position {first}")
        latches = [name for kind, name, _ in elements if kind == "lockup"]
        reported_latches = [name for _, name, _ in sorted(chains[chain]["lockups"])]
        if latches != reported_latches:
            sys.exit(f"chain_order: chain {chain}: lockup latches {latches} in the netlist, {reported_latches} "
                     f"in the report")
        trees = dict(chains[chain]["flops"])
        length = len(flops)
        position = 0
        for kind, name, inversions in elements:
            if kind == "flop":
                unload = total - inversions
                element_lines.append(f"{chain} {position} flop {name} {trees[name]} {polarity(inversions)} "
                                     f"{polarity(unload)}")
                position += 1
            else:
                tree = next(tree for at, latch, tree in chains[chain]["lockups"] if latch == name)
                element_lines.append(f"{chain} {position} lockup {name} {tree} - -")
        first_tree = chains[chain]["flops"][0][1]
        last_tree = chains[chain]["flops"][-1][1]
        summary.append((chain, length, len(latches), first_tree, last_tree, polarity(total)))

    total_flops = sum(entry[1] for entry in summary)
    if total_flops != scan_flops:
        sys.exit(f"chain_order: the chains hold {total_flops} flops but the netlist has {scan_flops} scan flops")

    lines = [
        "# Scan chain order of spex",
        f"# Generated by scripts/chain_order.py from {arguments.report} and {arguments.netlist}.",
        "# Change the script, not this file.",
        "#",
        "# Chain lines: chain, scan input, scan output, flops, lockup latches, clock tree of the",
        "# first and of the last flop, and scan_out against scan_in after as many shifts as flops.",
        "# Element lines, in order from scan_in: chain, position of the flop (a lockup latch takes",
        "# the position of the flop behind it), kind, instance, clock tree, load and unload.",
        "# Load is the bit that the flop holds against the bit shifted in at scan_in, and unload",
        "# the bit that comes out at scan_out against the bit that the flop held.",
        "",
    ]
    for chain, length, latches, first_tree, last_tree, through in summary:
        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {length} {latches} {first_tree} "
                     f"{last_tree} {through}")
    lines.append("")
    lines += element_lines
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")

    # Report the lengths as written
    print("chain  flops  lockups  trees       scan_out")
    for chain, length, latches, first_tree, last_tree, through in summary:
        print(f"{chain:5d}  {length:5d}  {latches:7d}  {first_tree + '-' + last_tree:10s}  {through}")
    print(f"chain_order: wrote {arguments.output}: {CHAINS} chains, {total_flops} flops, "
          f"{sum(entry[2] for entry in summary)} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
