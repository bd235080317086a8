#!/usr/bin/env python3
# BIST sequence in SVF

import argparse
import math
import re
import sys

IR_LENGTH = 4
IR_CAPTURE = 0b0001
IDCODE = 0x15E01001
IR_IDCODE = 0b0001
IR_BIST_CTRL = 0b1000
IR_BIST_STATUS = 0b1001
CTRL_START = 0b01
CTRL_CLEAR = 0b10
COUNT_BITS = 16

# Core cycles from the start edge to the freeze with every port idle: the
# March's 10 operations on each of 2,048 words, then closing, settling and draining.
MARCH_CYCLES = 10 * 2048
IDLE_START_CYCLES = 20496
COUNT_LIMIT = 24999

# Ones shifted behind BIST_STATUS, which must come out after its last bit
LENGTH_PROBE = 16


def macro_instances(antennas):
    # The fail bits in BIST_STATUS order, as rtl/spex.sv wires them
    names = [f"g_ring[{ring}].u_ring_channel.u_sram.g_2048x39.u_macro" for ring in range(antennas)]
    names.append("u_descriptor_table.u_sram.g_128x64.u_macro")
    for queue in ("prach", "srs", "pusch"):
        for half in ("low", "high"):
            names.append(f"u_queue_{queue}.u_{half}.g_256x64.u_macro")
    return names


def rtl_antennas(path):
    with open(path) as source:
        match = re.search(r"parameter\s+int\s+NUM_ANTENNAS\s*=\s*(\d+)", source.read())
    if not match:
        sys.exit(f"bist_svf: no NUM_ANTENNAS default in {path}")
    return int(match.group(1))


def netlist_macros(path):
    # Every SRAM instance of the netlist, with its escaped name made plain
    pattern = re.compile(r"^\s*fakeram\w*\s+(\\\S+|\S+)\s*\(")
    found = set()
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                found.add(match.group(1).lstrip("\\"))
    return found


def hex_value(value, length):
    return format(value, "0{}X".format(max(1, math.ceil(length / 4))))


def scan(kind, length, tdi, tdo=None, mask=None):
    text = f"{kind} {length} TDI ({hex_value(tdi, length)})"
    if tdo is not None:
        text += f" TDO ({hex_value(tdo, length)}) MASK ({hex_value(mask, length)})"
    return text + ";"


def main():
    parser = argparse.ArgumentParser(description="Write the BIST sequence of spex as SVF.")
    parser.add_argument("output", help="SVF file to write")
    parser.add_argument("--antennas", type=int, help="NUM_ANTENNAS (default: the RTL's)")
    parser.add_argument("--rtl", default="rtl/spex.sv", help="top RTL that gives NUM_ANTENNAS")
    parser.add_argument("--netlist", help="final netlist whose SRAM instances must be the fail bits' macros")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="INSTANCE",
                        help="macro instance (or its BIST_STATUS bit number) expected to fail, for a fault run")
    parser.add_argument("--count", type=int, default=IDLE_START_CYCLES,
                        help="expected cycle count with every port idle at the start")
    parser.add_argument("--mask-count", action="store_true",
                        help="leave the cycle count out of the compare, for a start with transfers open")
    parser.add_argument("--tck-mhz", type=float, default=50.0, help="fastest TCK of the test program")
    parser.add_argument("--core-mhz", type=float, default=1125.0, help="core_clk frequency")
    parser.add_argument("--wait-margin", type=float, default=0.10,
                        help="share added to the longest BIST time for the wait")
    arguments = parser.parse_args()

    antennas = arguments.antennas if arguments.antennas else rtl_antennas(arguments.rtl)
    macros = macro_instances(antennas)
    status_length = 1 + len(macros) + COUNT_BITS

    # Check the macros against the netlist
    if arguments.netlist:
        found = netlist_macros(arguments.netlist)
        if found != set(macros):
            missing = sorted(set(macros) - found)
            extra = sorted(found - set(macros))
            sys.exit(f"bist_svf: the netlist's SRAMs differ from {len(macros)} fail bits: "
                     f"missing {missing}, not in BIST_STATUS {extra}")
        print(f"bist_svf: {len(found)} SRAM instances of {arguments.netlist} match the fail bits")

    # Build the expected BIST_STATUS
    fails = 0
    for name in arguments.expect_fail:
        if name.isdigit() and 1 <= int(name) <= len(macros):
            # Fail bits follow the done bit, so bit 1 is the first macro
            index = int(name) - 1
        elif name in macros:
            index = macros.index(name)
        else:
            sys.exit(f"bist_svf: {name} is no macro of BIST_STATUS")
        fails |= 1 << index
    if not MARCH_CYCLES <= arguments.count <= COUNT_LIMIT:
        sys.exit(f"bist_svf: a count of {arguments.count} lies outside {MARCH_CYCLES} to {COUNT_LIMIT}")
    status = 1 | fails << 1 | arguments.count << (1 + len(macros))
    status_mask = (1 << status_length) - 1
    if arguments.mask_count:
        status_mask = (1 << (1 + len(macros))) - 1

    # Read BIST_STATUS with ones behind it: they come out after its last bit
    # only if the register has exactly its length.
    probe_length = status_length + LENGTH_PROBE
    probe_tdi = (1 << probe_length) - 1
    probe_tdo = status | ((1 << LENGTH_PROBE) - 1) << status_length
    probe_mask = status_mask | ((1 << LENGTH_PROBE) - 1) << status_length

    # Wait for the longest BIST, with margin, at the fastest TCK
    wait_seconds = COUNT_LIMIT / (arguments.core_mhz * 1e6) * (1 + arguments.wait_margin)
    wait_tck = math.ceil(wait_seconds * arguments.tck_mhz * 1e6)

    fail_names = ", ".join(macros[index] for index in range(len(macros)) if fails >> index & 1) or "none"
    lines = [
        "! BIST of spex through its TAP",
        "! Generated by scripts/bist_svf.py. Change the script, not this file.",
        f"! {antennas} antennas, {len(macros)} macros, BIST_STATUS of {status_length} bits",
        f"! Expected fail bits: {fail_names}",
        "!",
        "! Before the first statement, core_clk and reg_clk must run at speed, test_mode",
        "! and scan_en must be 0, core_rst_n and reg_rst_n must be released, and the",
        "! FFT engine, PUSCH source and MAC must be quiet.",
        "!",
        "! BIST_STATUS, least significant bit first:",
        "!   bit 0 done",
    ]
    for index, name in enumerate(macros):
        lines.append(f"!   bit {index + 1} fail of {name}")
    lines += [
        f"!   bits {status_length - 1}:{len(macros) + 1} cycle count",
        "",
        f"FREQUENCY {arguments.tck_mhz * 1e6:.2E} HZ;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "HIR 0;",
        "TIR 0;",
        "HDR 0;",
        "TDR 0;",
        "",
        "! Reset the TAP with tms high while trst_n rises",
        "TRST ON;",
        "RUNTEST RESET 4 TCK ENDSTATE RESET;",
        "TRST OFF;",
        "RUNTEST RESET 2 TCK ENDSTATE RESET;",
        "STATE IDLE;",
        "",
        "! Read IDCODE, and check the instruction register's capture value",
        scan("SIR", IR_LENGTH, IR_IDCODE, IR_CAPTURE, (1 << IR_LENGTH) - 1),
        scan("SDR", 32, 0, IDCODE, 0xFFFFFFFF),
        "",
        "! Clear the results, then start BIST",
        scan("SIR", IR_LENGTH, IR_BIST_CTRL, IR_CAPTURE, (1 << IR_LENGTH) - 1),
        scan("SDR", 2, CTRL_CLEAR),
        scan("SDR", 2, CTRL_START),
        "",
        f"! Wait {wait_seconds * 1e6:.1f} us, the longest BIST ({COUNT_LIMIT} core cycles) "
        f"and {arguments.wait_margin:.0%} more",
        f"RUNTEST IDLE {wait_tck} TCK {wait_seconds:.2E} SEC ENDSTATE IDLE;",
        "",
        f"! Read BIST_STATUS with {LENGTH_PROBE} ones behind it: done 1, fail bits "
        f"{format(fails, '0{}b'.format(len(macros)))}, count "
        + ("not compared" if arguments.mask_count else str(arguments.count)),
        scan("SIR", IR_LENGTH, IR_BIST_STATUS, IR_CAPTURE, (1 << IR_LENGTH) - 1),
        scan("SDR", probe_length, probe_tdi, probe_tdo, probe_mask),
        "",
        "! Release the core; the results must stay",
        scan("SIR", IR_LENGTH, IR_BIST_CTRL, IR_CAPTURE, (1 << IR_LENGTH) - 1),
        scan("SDR", 2, 0),
        "RUNTEST IDLE 16 TCK ENDSTATE IDLE;",
        scan("SIR", IR_LENGTH, IR_BIST_STATUS, IR_CAPTURE, (1 << IR_LENGTH) - 1),
        scan("SDR", probe_length, probe_tdi, probe_tdo, probe_mask),
        "",
    ]
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines))

    print(f"bist_svf: wrote {arguments.output}: {antennas} antennas, BIST_STATUS {hex_value(status, status_length)} "
          f"of {status_length} bits, fail bits {format(fails, '0{}b'.format(len(macros)))}, "
          f"count {'masked' if arguments.mask_count else arguments.count}, wait {wait_tck} TCK")
    return 0


if __name__ == "__main__":
    sys.exit(main())
