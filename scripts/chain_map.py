#!/usr/bin/env python3
# Scan chain map for the gate-level flush

import argparse
import re
import sys

CHAINS = 16
TREES = ("core", "reg")

# Cells that a scan path may pass through, with the pins that carry it
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLL\w*_ASAP7_75t_\w+$")
MAX_DEPTH = 32

# DLLx1 is the ASAP7 latch that is open while CLK is low
LOCKUP = re.compile(r"^DLLx1_ASAP7_75t_\w+$")


def read_report(path):
    chains = {chain: {"flops": [], "lockups": []} for chain in range(CHAINS)}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or fields[2] not in ("flop", "lockup"):
                sys.exit(f"chain_map: {path}:{number}: unexpected line: {line.strip()}")
            chain, position, kind, name, tree = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
            if chain not in chains:
                sys.exit(f"chain_map: {path}:{number}: no chain {chain}")
            if kind == "flop":
                if tree not in TREES:
                    sys.exit(f"chain_map: {path}:{number}: clock tree {tree} is neither core nor reg")
                if position != len(chains[chain]["flops"]):
                    sys.exit(f"chain_map: {path}:{number}: chain {chain} skips to position {position}")
                chains[chain]["flops"].append((name, tree))
            else:
                chains[chain]["lockups"].append((position, name, tree))
    return chains


def check_lockups(chains):
    # Every change of clock tree along a chain needs a latch just ahead of the flop
    for chain, entry in chains.items():
        flops = entry["flops"]
        if not flops:
            sys.exit(f"chain_map: chain {chain} is empty")
        crossings = [position for position in range(1, len(flops)) if flops[position][1] != flops[position - 1][1]]
        latched = sorted(position for position, _, _ in entry["lockups"])
        if crossings != latched:
            sys.exit(f"chain_map: chain {chain} changes tree at {crossings} but has lockup latches at {latched}")

        # Allow one change, from the core tree to the register-port tree
        if len(crossings) > 1:
            sys.exit(f"chain_map: chain {chain} changes tree {len(crossings)} times, at {crossings}, "
                     f"but may change once at most")
        for position, latch, label in entry["lockups"]:
            passage = f"{flops[position - 1][1]}-{flops[position][1]}"
            if passage != "core-reg":
                sys.exit(f"chain_map: chain {chain}: lockup latch {latch} passes from {flops[position - 1][1]} "
                         f"to {flops[position][1]}, not from core to reg")
            if label != passage:
                sys.exit(f"chain_map: chain {chain}: lockup latch {latch} is labelled {label}, "
                         f"but its flops are {passage}")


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


def next_stops(net, cells, loads, scan_out=None):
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


def check_lockup_cells(chains, cells, loads):
    # Check that every lockup latch sits between its two flops, clocked with the flop ahead
    checked = 0
    for chain, entry in chains.items():
        flops = entry["flops"]
        for position, latch, _ in entry["lockups"]:
            ahead, behind = flops[position - 1][0], flops[position][0]
            for name in (latch, ahead, behind):
                if name not in cells:
                    sys.exit(f"chain_map: chain {chain}: {name} is not in the netlist")
            master, pins = cells[latch]
            if not LOCKUP.match(master):
                sys.exit(f"chain_map: chain {chain}: lockup latch {latch} is a {master}, not a DLLx1")

            # Compare nets rather than trees, because the layout puts the latch on the
            # leaf net of the flop ahead, and another leaf would add its skew to the passage
            latch_clock = pins.get("CLK")
            ahead_clock = cells[ahead][1].get("CLK")
            if latch_clock is None or latch_clock != ahead_clock:
                sys.exit(f"chain_map: chain {chain}: lockup latch {latch} is clocked from {latch_clock}, "
                         f"but the flop ahead, {ahead}, from {ahead_clock}")

            # Trace the flop ahead into the latch and the latch into the flop behind
            feeds = next_stops(cells[ahead][1].get("QN"), cells, loads)
            if [(kind, name) for kind, name, _ in feeds] != [("lockup", latch)]:
                sys.exit(f"chain_map: chain {chain}: the flop ahead, {ahead}, feeds {feeds[:4]}, "
                         f"not the D of lockup latch {latch} alone")
            feeds = next_stops(pins.get("Q"), cells, loads)
            if [(kind, name) for kind, name, _ in feeds] != [("flop", behind)]:
                sys.exit(f"chain_map: chain {chain}: lockup latch {latch} feeds {feeds[:4]}, "
                         f"not the scan input of the flop behind, {behind}, alone")
            checked += 1
    return checked


def count_scan_flops(netlist):
    cell = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s")
    with open(netlist) as source:
        return sum(1 for line in source if cell.match(line))


def escaped(name):
    return "\\" + name + " "


def write_map(chains, scan_flops, path):
    lengths = [len(chains[chain]["flops"]) for chain in range(CHAINS)]
    lockups = [len(chains[chain]["lockups"]) for chain in range(CHAINS)]
    lines = [
        "// Scan chain map, written by scripts/chain_map.py",
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int CHAIN_LOCKUPS [{CHAINS}] = '{{{', '.join(map(str, lockups))}}};",
        f"localparam int NETLIST_SCAN_FLOPS = {scan_flops};",
        "",
        "// Watch the scan input of every flop behind a lockup latch",
    ]
    for chain in range(CHAINS):
        flops = chains[chain]["flops"]
        for position, latch, tree in sorted(chains[chain]["lockups"]):
            flop = escaped(flops[position][0])
            lines.append(f"always @(dut.{flop}.SI) lockup_input_changed({chain}, {position});")

    # Compare every flop with the bit the flush should have left in it
    lines += ["", "task automatic check_positions(int shift);"]
    for chain in range(CHAINS):
        for position, (name, tree) in enumerate(chains[chain]["flops"]):
            lines.append(f"  check_flop({chain}, {position}, dut.{escaped(name)}.QN, shift);")
    lines.append("endtask")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return lengths, lockups


def expect_failure(tool, check, because):
    # Pass only if the check stops with a message that holds the reason
    try:
        check()
    except SystemExit as stop:
        if not isinstance(stop.code, str):
            raise
        print(stop.code)
        failed = because in stop.code
    else:
        failed = False
    print(f"{tool}: the case was expected to fail with '{because}', and {'did' if failed else 'did not'}")
    return 0 if failed else 1


def write_checked_map(arguments):
    chains = read_report(arguments.report)
    check_lockups(chains)
    cells, loads = read_netlist(arguments.netlist)
    checked = check_lockup_cells(chains, cells, loads)
    print(f"chain_map: {checked} lockup latches pass from core to reg, each a DLLx1 on the clock net of the flop ahead")
    scan_flops = count_scan_flops(arguments.netlist)
    lengths, lockups = write_map(chains, scan_flops, arguments.output)

    # Report the chains as read
    print(f"chain_map: {CHAINS} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lockups)} lockup latches, {sum(lengths)} flops in chains, {scan_flops} scan flops in the netlist")
    if sum(lengths) != scan_flops:
        sys.exit(f"chain_map: the report chains {sum(lengths)} flops but the netlist has {scan_flops} scan flops")


def main():
    parser = argparse.ArgumentParser(description="Turn the stitching report into an include for the scan flush bench.")
    parser.add_argument("report", help="scan_chains.txt from stitching")
    parser.add_argument("output", help="include file to write")
    parser.add_argument("--netlist", required=True, help="netlist whose scan flops are counted")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--because", help="with --expect-fail, text that the failure must contain")
    arguments = parser.parse_args()
    if arguments.expect_fail and not arguments.because:
        parser.error("--expect-fail needs --because")

    if arguments.expect_fail:
        return expect_failure("chain_map", lambda: write_checked_map(arguments), arguments.because)
    write_checked_map(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
