#!/usr/bin/env python3
# Port timing of the Liberty views against the port budgets

import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


# Liberty reading
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, index):
    # A group's body up to its closing brace: attributes, complex attributes and groups
    group = {"attributes": {}, "complex": {}, "groups": []}
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return group, index + 1
        name = token
        index += 1
        if tokens[index] == ":":
            value = []
            index += 1
            while tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            group["attributes"][name] = " ".join(value).strip('"')
            index += 1
        elif tokens[index] == "(":
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = parse_group(tokens, index + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["complex"][name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected token {tokens[index]!r} after {name!r}")
    return group, index


def read_liberty(path):
    with open(path) as source:
        tokens = tokenize(source.read())
    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path} does not start with a library group")
    index = tokens.index("{") + 1
    library, _ = parse_group(tokens, index)
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def lookup(table, templates, point):
    # Interpolate a table at the named variables, holding the ends outside the index
    template = templates.get(table["arguments"][0] if table["arguments"] else "scalar", {})
    values = [numbers(row) for row in table["complex"]["values"]]
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    axes = []
    for axis in (1, 2):
        variable = template.get("variables", {}).get(axis)
        if variable is None:
            continue
        index = table["complex"].get(f"index_{axis}") or template.get("indices", {}).get(axis)
        if variable not in point:
            raise ValueError(f"no value for {variable} in {point}")
        axes.append((numbers(index[0]), point[variable]))
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(axes[0][0], row, axes[0][1])
    first_index, first_value = axes[0]
    second_index, second_value = axes[1]
    column = [interpolate(second_index, row, second_value) for row in values]
    return interpolate(first_index, column, first_value)


def interpolate(index, row, value):
    value = min(max(value, index[0]), index[-1])
    at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    share = 0.0 if high == low else (value - low) / (high - low)
    return row[at] + share * (row[at + 1] - row[at])


def templates_of(library):
    templates = {}
    for template in children(library, "lu_table_template"):
        variables = {axis: template["attributes"][f"variable_{axis}"] for axis in (1, 2)
                     if f"variable_{axis}" in template["attributes"]}
        indices = {axis: template["complex"][f"index_{axis}"] for axis in (1, 2)
                   if f"index_{axis}" in template["complex"]}
        templates[template["arguments"][0]] = {"variables": variables, "indices": indices}
    return templates


def pins_of(cell):
    pins = children(cell, "pin")
    for bus in children(cell, "bus"):
        pins += children(bus, "pin")
    return {pin["arguments"][0]: pin for pin in pins}


def arcs(pin, templates, slew, load):
    # Worst of rise and fall for each timing type and related clock, in ps
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    found = {}
    for timing in children(pin, "timing"):
        kind = timing["attributes"].get("timing_type", "combinational")
        clock = timing["attributes"].get("related_pin")
        values = [lookup(table, templates, point) for table in timing["groups"]
                  if table["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        if not values:
            continue
        # A hold constraint binds at its larger edge, as a setup one does
        key = (kind, clock)
        found[key] = max(values + ([found[key]] if key in found else []))
    return found


# Budgets
def read_budgets(config):
    # Entries of [[timing.port]] and [[timing.clock]] from the configuration and its includes
    with open(config, "rb") as source:
        top = tomllib.load(source)
    includes = top.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    documents = []
    for include in includes:
        if not os.path.exists(include):
            print(f"port_timing: note: {include} is missing and was not read")
            continue
        with open(include, "rb") as source:
            documents.append(tomllib.load(source))
    documents.append(top)
    ports = []
    clocks = []
    for document in documents:
        ports += document.get("timing", {}).get("port", [])
        clocks += document.get("timing", {}).get("clock", [])
    return ports, clocks


def untimed_ports(config, sdc):
    # Ports that the model may leave without arcs: held by case analysis in the
    # mode, unread inputs and constant outputs
    with open(config, "rb") as source:
        allowed = tomllib.load(source).get("allow", [])
    names = set()
    for entry in allowed:
        if entry.get("what") in ("unread_input", "constant_output"):
            names.update(entry.get("names", []))
    with open(sdc) as source:
        for match in re.finditer(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\S+?)\]", source.read(), re.M):
            names.add(match.group(1))
    return names


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def names_of(entry):
    names = entry["name"]
    return [names] if isinstance(names, str) else names


def port_budget(port, entries, mode):
    # The first entry that matches binds, for each key
    budget = {}
    for entry in entries:
        if not in_mode(entry, mode) or not any(fnmatch.fnmatchcase(port, name) for name in names_of(entry)):
            continue
        for key in ("input_ns", "output_ns", "load_ff", "driver"):
            if key in entry and key not in budget:
                budget[key] = entry[key]
                if key in ("input_ns", "output_ns"):
                    budget["group"] = ", ".join(names_of(entry))
    return budget


def clock_value(clock, entries, mode, key):
    for entry in entries:
        if in_mode(entry, mode) and key in entry and any(fnmatch.fnmatchcase(clock, name) for name in names_of(entry)):
            return entry[key]
    return None


def clock_period(clock, entries, mode):
    period = clock_value(clock, entries, mode, "period_ns")
    return None if period is None else period * 1000.0


def clock_uncertainty(clock, entries, mode):
    # Hold and setup uncertainty in ps, which the model leaves out
    uncertainty = clock_value(clock, entries, mode, "uncertainty_ns")
    return None if uncertainty is None else tuple(value * 1000.0 for value in uncertainty)


def tree_paths(pin, templates, slew):
    # Shortest and longest tree path to the registers that the rising edge at
    # the pin clocks. The falling tables and the negative unate arcs belong to
    # the other edge, and would widen the range that the mean arrival must lie in.
    point = {"input_net_transition": slew, "total_output_net_capacitance": 0.0}
    found = {}
    for timing in children(pin, "timing"):
        kind = timing["attributes"].get("timing_type")
        sense = timing["attributes"].get("timing_sense", "positive_unate")
        if kind not in ("min_clock_tree_path", "max_clock_tree_path") or sense != "positive_unate":
            continue
        for table in timing["groups"]:
            if table["type"] == "cell_rise":
                value = lookup(table, templates, point)
                if kind in found:
                    value = min(value, found[kind]) if kind.startswith("min") else max(value, found[kind])
                found[kind] = value
    return found


def read_abstract_pins(path):
    # Signal pins of the LEF abstract
    text = open(path).read()
    pins = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", match.group(2), re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            pins.add(match.group(1))
    if not pins:
        raise ValueError(f"{path} has no signal pin")
    return pins


def read_arrival(path):
    arrival = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unexpected line: {line.strip()}")
            arrival[fields[0]] = float(fields[1])
    return arrival


# Checks of one corner
def check_corner(corner, library_path, arrival_path, port_entries, clock_entries, mode, slew, untimed,
                 abstract_pins):
    library = read_liberty(library_path)
    arrival = read_arrival(arrival_path)
    templates = templates_of(library)
    cells = children(library, "cell")
    if len(cells) != 1:
        raise ValueError(f"{library_path} holds {len(cells)} cells, not one")
    pins = pins_of(cells[0])
    rows = []
    problems = []
    unbudgeted = []
    untimed_seen = []

    # Every figure here is in ps and fF
    time_unit = library["attributes"].get("time_unit", "").replace(" ", "").lower()
    load_unit = [value.lower() for value in library["complex"].get("capacitive_load_unit", [])]
    if time_unit != "1ps" or load_unit != ["1", "ff"]:
        problems.append(f"{corner}: the model's units are {time_unit or 'unset'} and "
                        f"{','.join(load_unit) or 'unset'}, not 1ps and 1,ff")

    # Every signal pin of the abstract must be a pin of the model
    for name in sorted(abstract_pins - set(pins)):
        problems.append(f"{corner}: {name} is a pin of the abstract but not of the model")

    # Each clock's mean arrival, taken with an ideal clock edge at the pin, must
    # lie within the model's own tree paths at that edge. It then moves with the
    # middle of the tree paths to the slew of the checks.
    for clock, mean in list(arrival.items()):
        if clock not in pins:
            problems.append(f"{corner}: clock {clock} of the arrival file is no pin of the model")
            continue
        ideal = tree_paths(pins[clock], templates, 0.0)
        sloped = tree_paths(pins[clock], templates, slew)
        paths = ["min_clock_tree_path", "max_clock_tree_path"]
        if any(path not in ideal for path in paths):
            problems.append(f"{corner}: the model gives {clock} no clock tree path at the rising edge")
            continue
        shortest, longest = (ideal[path] for path in paths)
        if not shortest <= mean <= longest:
            problems.append(f"{corner}: the mean arrival {mean:.1f} ps of {clock} lies outside the model's "
                            f"tree paths {shortest:.1f} to {longest:.1f} ps")
        arrival[clock] = mean + sum(sloped[path] - ideal[path] for path in paths) / 2
        print(f"port_timing: {corner}: {clock} arrives {mean:.1f} ps after an ideal edge, {arrival[clock]:.1f} ps "
              f"after one of {slew:.0f} ps, within tree paths of {shortest:.1f} to {longest:.1f} ps")

    for name, pin in sorted(pins.items()):
        if pin["attributes"].get("clock") == "true":
            continue
        direction = pin["attributes"].get("direction")
        budget = port_budget(name, port_entries, mode)
        key = "input_ns" if direction == "input" else "output_ns"
        if key not in budget:
            unbudgeted.append(name)
            continue
        least, most = (value * 1000.0 for value in budget[key])
        load = budget.get("load_ff")
        if load is None:
            if direction == "output":
                problems.append(f"{corner}: {name} has no load in the budgets")
                continue
            load = 0.0
        found = arcs(pin, templates, slew, load)
        checks = 0
        kinds = set()
        for (kind, clock), value in found.items():
            if clock not in arrival:
                problems.append(f"{corner}: {name} is timed to {clock}, which has no mean arrival")
                continue
            period = clock_period(clock, clock_entries, mode)
            if period is None:
                problems.append(f"{corner}: no period for {clock}")
                continue
            mean = arrival[clock]
            uncertainty = clock_uncertainty(clock, clock_entries, mode)
            if uncertainty is None:
                problems.append(f"{corner}: no uncertainty for {clock}")
                continue
            hold_uncertainty, setup_uncertainty = uncertainty
            edge = period / 2 if kind.endswith("falling") or kind == "falling_edge" else 0.0
            if direction == "input" and kind.startswith("setup"):
                # Data may arrive until the budget after the mean arrival, and
                # must meet the model's setup and the uncertainty before the capturing edge.
                limit = period + edge - mean - most - setup_uncertainty
                rows.append((budget["group"], "input setup", name, value, limit, limit - value))
                kinds.add("input setup")
            elif direction == "input" and kind.startswith("hold"):
                limit = edge + mean + least - hold_uncertainty
                rows.append((budget["group"], "input hold", name, value, limit, limit - value))
                kinds.add("input hold")
            elif direction == "output" and kind in ("rising_edge", "falling_edge"):
                limit = period + mean - most - edge - setup_uncertainty
                rows.append((budget["group"], "output max", name, value, limit, limit - value))
                kinds.add("output max")
            else:
                continue
            checks += 1
        if direction == "output":
            # The earliest change must come after the mean arrival less the hold budget
            for (kind, clock), value in earliest_outputs(pin, templates, slew, load).items():
                period = clock_period(clock, clock_entries, mode)
                uncertainty = clock_uncertainty(clock, clock_entries, mode)
                if clock not in arrival or period is None or uncertainty is None:
                    continue
                edge = period / 2 if kind == "falling_edge" else 0.0
                limit = arrival[clock] - least - edge + uncertainty[0]
                rows.append((budget["group"], "output min", name, value, limit, value - limit))
                kinds.add("output min")
                checks += 1
        # A bus name stands for every bit
        held = name in untimed or name.split("[")[0] in untimed
        if checks == 0 and not held:
            problems.append(f"{corner}: {name} has a budget but no arc in the model")
        elif checks and not held:
            needed = ("input setup", "input hold") if direction == "input" else ("output max", "output min")
            for kind in needed:
                if kind not in kinds:
                    problems.append(f"{corner}: {name} has no {kind} arc in the model")
        elif checks and held:
            problems.append(f"{corner}: {name} is held or unused but has {checks} arcs in the model")
        elif held:
            untimed_seen.append(name)
    return rows, problems, unbudgeted, untimed_seen


def earliest_outputs(pin, templates, slew, load):
    # Earliest clock-to-output of each edge and clock, in ps
    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
    found = {}
    for timing in children(pin, "timing"):
        kind = timing["attributes"].get("timing_type")
        if kind not in ("rising_edge", "falling_edge"):
            continue
        key = (kind, timing["attributes"].get("related_pin"))
        values = [lookup(table, templates, point) for table in timing["groups"]
                  if table["type"] in ("cell_rise", "cell_fall")]
        if values:
            found[key] = min(values + ([found[key]] if key in found else []))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing of Liberty views with the port budgets.")
    parser.add_argument("--config", default="signoff/spex.toml", help="sign-off configuration with its includes")
    parser.add_argument("--views", required=True, help="folder of spex_CORNER.lib and spex_CORNER_clock_arrival.txt")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--top", default="spex")
    parser.add_argument("--mode", default="func", help="mode whose budgets the models were written for")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="that mode's constraints")
    parser.add_argument("--slew-ps", type=float, default=20.0,
                        help="transition at the clock and data pins, about what the budgets' driver gives")
    parser.add_argument("--report", help="file to write the per-port rows to")
    parser.add_argument("--lef", help="abstract whose signal pins the model must have (default: TOP.lef of the views)")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--because", help="with --expect-fail, text that a miss or problem must contain")
    arguments = parser.parse_args()

    port_entries, clock_entries = read_budgets(arguments.config)
    untimed = untimed_ports(arguments.config, arguments.sdc)
    lef = arguments.lef or os.path.join(arguments.views, f"{arguments.top}.lef")
    if not os.path.exists(lef):
        sys.exit(f"port_timing: FAIL: {lef} is missing")
    abstract_pins = read_abstract_pins(lef)
    print(f"port_timing: {len(abstract_pins)} signal pins in {lef}")
    all_rows = []
    all_problems = []
    for corner in arguments.corners:
        library = os.path.join(arguments.views, f"{arguments.top}_{corner}.lib")
        arrival = os.path.join(arguments.views, f"{arguments.top}_{corner}_clock_arrival.txt")
        for path in (library, arrival):
            if not os.path.exists(path):
                sys.exit(f"port_timing: FAIL: {path} is missing")
        print(f"port_timing: {corner}: reading {library}")
        rows, problems, unbudgeted, untimed_seen = check_corner(corner, library, arrival, port_entries,
                                                                clock_entries, arguments.mode, arguments.slew_ps,
                                                                untimed, abstract_pins)
        all_rows += [(corner,) + row for row in rows]
        all_problems += problems
        print(f"port_timing: {corner}: {len(rows)} arcs against a budget, "
              f"{len(unbudgeted)} ports without one ({', '.join(unbudgeted[:8])}"
              f"{', ...' if len(unbudgeted) > 8 else ''}), {len(untimed_seen)} held or unused ports "
              f"without arcs ({', '.join(untimed_seen)})")

    # Worst margin of each group and check
    print(f"{'corner':6s}  {'ports':28s}  {'check':11s}  {'arcs':>4s}  {'worst port':24s}  "
          f"{'model':>8s}  {'limit':>8s}  {'margin':>8s}")
    groups = {}
    for corner, group, check, name, value, limit, margin in all_rows:
        key = (corner, group, check)
        if key not in groups or margin < groups[key][3]:
            groups[key] = (name, value, limit, margin, groups.get(key, (0, 0, 0, 0, 0))[4] + 1)
        else:
            groups[key] = groups[key][:4] + (groups[key][4] + 1,)
    for (corner, group, check), (name, value, limit, margin, count) in sorted(groups.items()):
        print(f"{corner:6s}  {group:28s}  {check:11s}  {count:4d}  {name:24s}  {value:8.1f}  {limit:8.1f}  "
              f"{margin:8.1f}")
    if arguments.report:
        with open(arguments.report, "w") as target:
            target.write("# corner group check port model_ps limit_ps margin_ps\n")
            for row in sorted(all_rows):
                corner, group, check, name, value, limit, margin = row
                target.write(f"{corner} {group.replace(' ', '')} {check.replace(' ', '_')} {name} "
                             f"{value:.2f} {limit:.2f} {margin:.2f}\n")

    misses = [row for row in all_rows if row[6] < 0]
    messages = []
    for corner, group, check, name, value, limit, margin in sorted(misses, key=lambda row: row[6])[:20]:
        messages.append(f"miss: {corner} {check} {name}: model {value:.1f} ps against {limit:.1f} ps "
                        f"({margin:.1f} ps)")
    messages += [f"problem: {problem}" for problem in all_problems]
    for message in messages:
        print(f"port_timing: {message}")
    if not all_rows:
        all_problems.append("no arc was compared")
    failed = bool(misses or all_problems)
    if failed:
        print(f"port_timing: FAIL: {len(misses)} arcs miss their budget, {len(all_problems)} problems")
    else:
        print(f"port_timing: PASS: {len(all_rows)} arcs within their budgets at {', '.join(arguments.corners)}")
    if arguments.expect_fail:
        reason = not arguments.because or any(arguments.because in message for message in messages)
        print("port_timing: the case was expected to fail" +
              (f" with '{arguments.because}'" if arguments.because else "") + ", and " +
              ("did" if failed and reason else "did not"))
        return 0 if failed and reason else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
