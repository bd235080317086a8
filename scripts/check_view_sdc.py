#!/usr/bin/env python3
# Timing of the resolved constraints against the modes' own

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
GROUP_LINE = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S.*)$")
END_LINE = re.compile(rf"^(\S+) \([^()]*\)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((?:MET|VIOLATED)\)$")
HEADER_LINES = (
    re.compile(r"^\s*Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
)
SLACK_VALUE = rf"({NUMBER}|---)"
SLACK_LINE = re.compile(rf"^(\(\S+ [v^]\))? r {SLACK_VALUE}:{SLACK_VALUE} f {SLACK_VALUE}:{SLACK_VALUE}$")
GROUP_KIND = {"max": "max_delay/setup", "min": "min_delay/hold"}
CHECK_NAME = {"max": "setup", "min": "hold"}
SOURCING = re.compile(r"^\s*source\b|\bat_mean_arrival\b|\bmean_clock_arrival\b|sdc\.tcl")
PORT_DELAY = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]"
                        r"(?:.* -reference_pin \[get_pins \{([^}]*)\}\])?")


class ReportError(Exception):
    pass


def read_timing(path, mode, side):
    # Ends by scene, check and group, and slacks by scene, port and clock edge
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"== mode {mode} {side}":
        raise ReportError(f"{path}: does not begin with '== mode {mode} {side}'")
    if lines[-1] != "== end":
        raise ReportError(f"{path}: cut short, no '== end'")
    ends = {}
    ports = {}
    section = None
    group = None
    port = None
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        if line.startswith("== "):
            group = None
            port = None
            if len(words) == 4 and words[1] == "timing" and words[3] in GROUP_KIND:
                section = ("timing", words[2], words[3])
                ends[(words[2], words[3])] = {}
            elif len(words) == 3 and words[1] == "ports":
                section = ("ports", words[2])
                ports[words[2]] = {}
            elif len(words) == 3 and words[1] == "port" and section and section[0] == "ports":
                port = words[2]
                ports[section[1]][port] = {}
            else:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
            continue
        if section is None:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        if section[0] == "timing":
            if not line.strip() or any(header.match(line) for header in HEADER_LINES):
                continue
            match = GROUP_LINE.match(line)
            if match and match.group(1) == GROUP_KIND[section[2]]:
                group = match.group(2)
                ends[section[1:]].setdefault(group, {})
                continue
            match = END_LINE.match(line)
            if match and group is not None:
                ends[section[1:]][group][match.group(1)] = tuple(float(value) for value in match.groups()[1:])
                continue
        else:
            match = SLACK_LINE.match(line)
            if match and port is not None:
                edge = match.group(1) or "(unclocked)"
                ports[section[1]][port][edge] = match.groups()[1:]
                continue
        raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if not ends or not ports:
        raise ReportError(f"{path}: no timing or no port section")
    for (scene, check), groups in ends.items():
        if not any(groups.values()):
            raise ReportError(f"{path}: no {CHECK_NAME[check]} end timed at {scene}")
    return ends, ports


def slack_difference(first, second):
    # Largest difference of two slack tuples, or None where one is timed and the other not
    largest = 0.0
    for one, other in zip(first, second):
        if (one == "---") != (other == "---"):
            return None
        if one != "---":
            largest = max(largest, abs(float(one) - float(other)))
    return largest


def compare_mode(mode, source_path, written_path, tolerance):
    # Rows of the group and port tables, and every difference found
    source_ends, source_ports = read_timing(source_path, mode, "source")
    written_ends, written_ports = read_timing(written_path, mode, "written")
    problems = []
    group_rows = []
    port_rows = []
    for scene in ("slow", "fast"):
        for check in ("max", "min"):
            if (scene, check) not in source_ends:
                problems.append(f"{mode}: no {scene} {CHECK_NAME[check]} timing in {source_path}")
        if scene not in source_ports:
            problems.append(f"{mode}: no {scene} port slacks in {source_path}")
    if set(source_ends) != set(written_ends):
        problems.append(f"{mode}: scenes and checks differ: {sorted(source_ends)} against {sorted(written_ends)}")
    for key in [key for key in source_ends if key in written_ends]:
        scene, check = key
        source_groups = source_ends[key]
        written_groups = written_ends[key]
        for group in sorted(set(source_groups) ^ set(written_groups)):
            side = "source" if group in source_groups else "written"
            problems.append(f"{mode} {scene} {CHECK_NAME[check]}: group {group} only in the {side} timing")
        for group in sorted(set(source_groups) & set(written_groups)):
            source = source_groups[group]
            written = written_groups[group]
            for end in sorted(set(source) ^ set(written)):
                side = "source" if end in source else "written"
                problems.append(f"{mode} {scene} {CHECK_NAME[check]} {group}: end {end} only in the {side} timing")
            largest = 0.0
            for end in set(source) & set(written):
                difference = max(abs(one - other) for one, other in zip(source[end], written[end]))
                if difference > tolerance:
                    problems.append(f"{mode} {scene} {CHECK_NAME[check]} {group}: {end} required, arrival, slack "
                                    f"{source[end]} against {written[end]}")
                largest = max(largest, difference)
            worst_source = min((values[2] for values in source.values()), default=None)
            worst_written = min((values[2] for values in written.values()), default=None)
            group_rows.append((mode, scene, CHECK_NAME[check], group, len(source), len(written),
                               worst_source, worst_written, largest))
    if set(source_ports) != set(written_ports):
        problems.append(f"{mode}: port sections differ: {sorted(source_ports)} against {sorted(written_ports)}")
    for scene in [scene for scene in source_ports if scene in written_ports]:
        source = source_ports[scene]
        written = written_ports[scene]
        for port in sorted(set(source) ^ set(written)):
            side = "source" if port in source else "written"
            problems.append(f"{mode} {scene}: port {port} only in the {side} timing")
        largest = 0.0
        timed = 0
        for port in sorted(set(source) & set(written)):
            if source[port]:
                timed += 1
            if set(source[port]) != set(written[port]):
                problems.append(f"{mode} {scene}: port {port} slacks of {sorted(source[port])} "
                                f"against {sorted(written[port])}")
                continue
            for edge, values in source[port].items():
                difference = slack_difference(values, written[port][edge])
                if difference is None or difference > tolerance:
                    problems.append(f"{mode} {scene}: port {port} {edge} slacks {values} against "
                                    f"{written[port][edge]}")
                else:
                    largest = max(largest, difference)
        port_rows.append((mode, scene, len(source), timed, largest))
    return group_rows, port_rows, problems


def read_written(path):
    # Lines of a written file that call on the flow or on another file, and
    # the port delays of each clock by reference pin
    if not path.is_file():
        return [f"{path}: missing"], {}
    sourcing = []
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if SOURCING.search(line):
            sourcing.append(f"{path}:{number}: {line.strip()}")
        match = PORT_DELAY.match(line)
        if match:
            pins = references.setdefault(match.group(1), {})
            pins[match.group(2) or "none"] = pins.get(match.group(2) or "none", 0) + 1
    return sourcing, references


def number(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the timing of resolved constraints with that of the modes' own.")
    parser.add_argument("--timing", required=True, help="folder of the MODE_source.txt and MODE_written.txt timings")
    parser.add_argument("--constraints", required=True, help="folder of the written TOP_MODE.sdc files")
    parser.add_argument("--top", default="spex")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.0015,
                        help="largest difference in ps, one unit of the reports' third decimal and float noise")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    timing = Path(arguments.timing)
    group_rows = []
    port_rows = []
    reference_rows = []
    problems = []
    for mode in arguments.modes:
        sdc = Path(arguments.constraints) / f"{arguments.top}_{mode}.sdc"
        print(f"check_view_sdc: {mode}: reading {sdc}")
        found, references = read_written(sdc)
        problems += [f"{mode}: not self-contained: {line}" for line in found]
        reference_rows += [(mode, clock, count, pin) for clock, pins in references.items()
                           for pin, count in pins.items()]
        print(f"check_view_sdc: {mode}: comparing {timing / (mode + '_source.txt')} "
              f"with {timing / (mode + '_written.txt')}")
        try:
            groups, ports, differences = compare_mode(mode, timing / f"{mode}_source.txt",
                                                      timing / f"{mode}_written.txt", arguments.tolerance)
        except ReportError as error:
            problems.append(f"{mode}: {error}")
            print(f"check_view_sdc: {mode}: {error}")
            continue
        group_rows += groups
        port_rows += ports
        problems += differences
        ends = sum(row[4] for row in groups)
        print(f"check_view_sdc: {mode}: {len(groups)} path groups with {ends} ends, "
              f"{sum(row[3] for row in ports)} timed port slacks, {len(differences) + len(found)} problems")

    lines = [f"{'mode':12s}  {'scene':5s}  {'check':5s}  {'group':14s}  {'ends':>6s}  {'ends':>6s}  "
             f"{'worst':>10s}  {'worst':>10s}  {'largest':>8s}",
             f"{'':12s}  {'':5s}  {'':5s}  {'':14s}  {'source':>6s}  {'written':>6s}  "
             f"{'source':>10s}  {'written':>10s}  {'change':>8s}"]
    for mode, scene, check, group, count, written_count, worst, written_worst, largest in group_rows:
        lines.append(f"{mode:12s}  {scene:5s}  {check:5s}  {group:14s}  {count:6d}  {written_count:6d}  "
                     f"{number(worst):>10s}  {number(written_worst):>10s}  {largest:8.3f}")
    lines.append("")
    lines.append(f"{'mode':12s}  {'scene':5s}  {'ports':>5s}  {'timed':>5s}  {'largest change':>14s}")
    for mode, scene, count, timed, largest in port_rows:
        lines.append(f"{mode:12s}  {scene:5s}  {count:5d}  {timed:5d}  {largest:14.3f}")
    lines.append("")
    lines.append(f"{'mode':12s}  {'clock':8s}  {'delays':>6s}  reference pin")
    for mode, clock, count, pin in reference_rows:
        lines.append(f"{mode:12s}  {clock:8s}  {count:6d}  {pin}")
    lines.append("")
    lines += [f"problem: {problem}" for problem in problems]
    if problems:
        lines.append(f"check_view_sdc: FAIL: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
    else:
        lines.append(f"check_view_sdc: PASS: {' '.join(arguments.modes)} time alike within {arguments.tolerance} ps")
    Path(arguments.report).write_text("\n".join(lines) + "\n")

    # Print the tables and the first problems, which the report holds in full
    shown = [line for line in lines if not line.startswith("problem: ")]
    for problem in problems[:40]:
        print(f"check_view_sdc: problem: {problem}")
    if len(problems) > 40:
        print(f"check_view_sdc: and {len(problems) - 40} more problems in {arguments.report}")
    print("\n".join(shown))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
