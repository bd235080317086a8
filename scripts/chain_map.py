#!/usr/bin/env python3
# Scan chain map for the gate-level flush

import argparse
import itertools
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

# Clock inputs and the cells that a clock path may pass through
TREE_CLOCKS = {"core_clk": "core", "reg_clk": "reg"}
TEST_CLOCK = "test_clk"
TEST_MODE = "test_mode"
SCAN_ENABLE = "scan_en"
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = ("Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L")

# Synthesis maps clock_mux onto an OA222, whose third term covers the switch
# between the two clocks
CLOCK_MUXES = (
    (re.compile(r"^OA222x\w+_ASAP7_75t_\w+$"), ("A1", "A2", "B1", "B2", "C1", "C2"),
     lambda pin: (pin["A1"] | pin["A2"]) & (pin["B1"] | pin["B2"]) & (pin["C1"] | pin["C2"])),
)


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
    declaration = re.compile(r"^\s*input\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
    loads = {}
    cells = {}
    inputs = set()
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = declaration.match(statement)
        if match:
            high, low, names = match.groups()
            for name in names.split(","):
                if high is None:
                    inputs.add(plain(name))
                else:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    inputs.update(f"{plain(name)}[{bit}]" for bit in bits)
            continue
        match = instance.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin_name: plain(net) for pin_name, net in pin.findall(connections)}
        cells[name] = (master, pins)
        for pin_name, net in pins.items():
            loads.setdefault(net, []).append((name, pin_name))
    return cells, loads, inputs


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


def clock_driver(net, context, cells, loads):
    if net is None:
        sys.exit(f"chain_map: {context}: the clock path ends at an open pin")
    drivers = [name for name, pin_name in loads.get(net, []) if pin_name in OUTPUT_PINS]
    if len(drivers) != 1:
        sys.exit(f"chain_map: {context}: clock net {net} has {len(drivers)} drivers {drivers[:4]}, not one")
    master, pins = cells[drivers[0]]
    return drivers[0], master, pins


def mux_source(net, context, cells, loads, inputs):
    # Follow buffers and inverters back from a mux input to a block input
    inverted = 0
    for _ in range(MAX_DEPTH):
        if net in inputs:
            return net, inverted
        name, master, pins = clock_driver(net, context, cells, loads)
        if INVERTER.match(master):
            inverted ^= 1
        elif not BUFFER.match(master):
            sys.exit(f"chain_map: {context}: net {net} comes from {name} ({master}), "
                     f"a cell that the trace does not know")
        net = pins.get("A")
    sys.exit(f"chain_map: {context}: no block input within {MAX_DEPTH} cells")


def mux_clock(name, master, pins, context, cells, loads, inputs):
    # Return the functional clock of a test clock mux, or None for another cell
    for pattern, pin_names, function in CLOCK_MUXES:
        if pattern.match(master):
            break
    else:
        return None
    context = f"{context}: clock mux {name}"
    missing = [pin_name for pin_name in pin_names if pin_name not in pins]
    if missing:
        sys.exit(f"chain_map: {context} leaves {missing} open")
    sources = {pin_name: mux_source(pins[pin_name], f"{context} input {pin_name}", cells, loads, inputs)
               for pin_name in pin_names}
    ports = {port for port, _ in sources.values()}
    clocks = ports - {TEST_CLOCK, TEST_MODE}
    if TEST_CLOCK not in ports or TEST_MODE not in ports or len(clocks) != 1 or not clocks <= TREE_CLOCKS.keys():
        sys.exit(f"chain_map: {context} takes {sorted(ports)}, not {TEST_MODE}, {TEST_CLOCK} "
                 f"and one of {' or '.join(TREE_CLOCKS)}")
    clock = clocks.pop()

    # Try every value of the three inputs
    for mode, test, functional in itertools.product((0, 1), repeat=3):
        value = {TEST_MODE: mode, TEST_CLOCK: test, clock: functional}
        output = function({pin_name: value[port] ^ inverted for pin_name, (port, inverted) in sources.items()})
        if output != (test if mode else functional):
            sys.exit(f"chain_map: {context} ({master}) does not give {clock} under {TEST_MODE} 0 "
                     f"and {TEST_CLOCK} under {TEST_MODE} 1")
    return clock


def check_gate_enable(name, master, pins, context, cells, loads, inputs):
    # A clock gate must pass the clock while the chains shift, whatever its
    # functional enable holds, so its test enable must follow scan_en or test_mode
    context = f"{context}: clock gate {name}"
    if "SE" not in pins:
        sys.exit(f"chain_map: {context} ({master}) leaves its test enable SE open")
    port, inverted = mux_source(pins["SE"], f"{context} test enable", cells, loads, inputs)
    if port not in (SCAN_ENABLE, TEST_MODE) or inverted:
        polarity = "inverted " if inverted else ""
        sys.exit(f"chain_map: {context} takes its test enable from {polarity}{port}, "
                 f"not from {SCAN_ENABLE} or {TEST_MODE}, so it may stop the clock while the chains shift")


def trace_clock(net, context, cells, loads, inputs, known, gates):
    # Walk back from a clock pin to the root of its tree, counting inverters
    path = []
    passed_gates = []
    while net not in known:
        if len(path) > MAX_DEPTH:
            sys.exit(f"chain_map: {context}: no clock root within {MAX_DEPTH} cells")
        if net in inputs:
            if TEST_CLOCK in inputs:
                sys.exit(f"chain_map: {context} reaches {net} without passing a test clock mux")
            known[net] = (f"input {net}", TREE_CLOCKS.get(net), 0)
            break
        name, master, pins = clock_driver(net, context, cells, loads)
        clock = mux_clock(name, master, pins, context, cells, loads, inputs)
        if clock:
            known[net] = (f"clock mux {name} on {clock}", TREE_CLOCKS[clock], 0)
            break
        if CLOCK_GATE.match(master):
            check_gate_enable(name, master, pins, context, cells, loads, inputs)
            passed_gates.append(name)
            upstream, inverts = pins.get("CLK"), 0
        elif BUFFER.match(master):
            upstream, inverts = pins.get("A"), 0
        elif INVERTER.match(master):
            upstream, inverts = pins.get("A"), 1
        else:
            sys.exit(f"chain_map: {context}: the clock path meets {name} ({master}) at net {net}, "
                     f"a cell that the trace does not know")
        path.append((net, inverts))
        net = upstream

    # Note the root of every net passed, so that the next pin stops early
    root, tree, inversions = known[net]
    gates.update((gate, tree) for gate in passed_gates)
    for passed, inverts in reversed(path):
        inversions += inverts
        known[passed] = (root, tree, inversions)
    return known[path[0][0]] if path else known[net]


def check_clock_trees(chains, cells, loads, inputs):
    # Take the root of a tree to be the test clock mux at its top, named by its
    # functional input, because in the scan modes test_clk drives both trees and
    # only the muxes tell them apart. A netlist without a test_clk input has no
    # mux, and there the root is core_clk or reg_clk itself.
    known = {}
    gates = {}
    trees = {}
    for chain, entry in chains.items():
        elements = [("flop", f"chain {chain} position {position}: flop {name}", name, tree)
                    for position, (name, tree) in enumerate(entry["flops"])]
        elements += [("latch", f"chain {chain}: lockup latch {latch}", latch, label.split("-")[0])
                     for _, latch, label in entry["lockups"]]
        for kind, context, name, expected in elements:
            if name not in cells:
                sys.exit(f"chain_map: {context} is not in the netlist")
            root, tree, inversions = trace_clock(cells[name][1].get("CLK"), context, cells, loads, inputs, known, gates)
            if tree is None:
                sys.exit(f"chain_map: {context} is clocked from {root}, which is neither "
                         f"{' nor '.join(TREE_CLOCKS)}")
            if tree != expected:
                sys.exit(f"chain_map: {context} is on the {tree} tree, from {root}, "
                         f"but the report puts it on {expected}")

            # An odd count would shift on the other edge than the rest of the chain
            if inversions % 2:
                sys.exit(f"chain_map: {context} is clocked on the other edge, behind an odd number of "
                         f"inverters ({inversions}) from {root}")
            summary = trees.setdefault(tree, {"roots": set(), "flop": 0, "latch": 0, "inverted": 0, "gates": 0})
            summary["roots"].add(root)
            summary[kind] += 1
            summary["inverted"] += inversions > 0

    # Expect one root for each tree
    for tree, summary in trees.items():
        if len(summary["roots"]) != 1:
            sys.exit(f"chain_map: the {tree} tree has {len(summary['roots'])} roots: {sorted(summary['roots'])}")
    for gate, tree in gates.items():
        trees[tree]["gates"] += 1
    return trees


def describe_trees(trees):
    return [f"{tree} tree from {next(iter(trees[tree]['roots']))}: {trees[tree]['flop']} flops, "
            f"{trees[tree]['latch']} lockup latches, {trees[tree]['inverted']} behind pairs of inverters, "
            f"{trees[tree]['gates']} clock gates opened by their test enable"
            for tree in TREES if tree in trees]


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
    cells, loads, inputs = read_netlist(arguments.netlist)
    checked = check_lockup_cells(chains, cells, loads)
    print(f"chain_map: {checked} lockup latches pass from core to reg, each a DLLx1 on the clock net of the flop ahead")
    for line in describe_trees(check_clock_trees(chains, cells, loads, inputs)):
        print(f"chain_map: {line}")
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
