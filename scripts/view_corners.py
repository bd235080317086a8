#!/usr/bin/env python3
# Fast timing model against the slow one

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_timing import children, lookup, numbers, pins_of, read_liberty, templates_of  # noqa: E402

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")

# Pulse width and period are made of internal path delays and the registers'
# minimum widths, which all shorten at FF, so they are held like the delays.
SHORTENING_CONSTRAINTS = ("min_pulse_width", "minimum_period")

# The models print two decimals of a ps
SAME_PS = 0.01


def timing_tables(path):
    # Every delay, transition and constraint table of the model's one cell, keyed by arc
    library = read_liberty(path)
    templates = templates_of(library)
    cells = children(library, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    tables = {}
    for name, pin in pins_of(cells[0]).items():
        seen = {}
        for timing in children(pin, "timing"):
            attributes = timing["attributes"]
            arc = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), attributes.get("sdf_cond", ""))
            seen[arc] = seen.get(arc, 0) + 1
            for table in timing["groups"]:
                if table["type"] in DELAY_TABLES + CONSTRAINT_TABLES:
                    tables[arc + (seen[arc], table["type"])] = table
    return tables, templates


def shortens(key):
    return key[-1] in DELAY_TABLES or key[2] in SHORTENING_CONSTRAINTS


def index_points(table, templates):
    # The slow table's own index points, as values of its template's variables
    template = templates.get(table["arguments"][0] if table["arguments"] else "scalar", {})
    axes = []
    for axis in (1, 2):
        variable = template.get("variables", {}).get(axis)
        if variable is None:
            continue
        index = table["complex"].get(f"index_{axis}") or template.get("indices", {}).get(axis)
        if index is None:
            raise ValueError(f"no index {axis} for {variable}")
        axes.append((variable, numbers(index[0])))
    points = [{}]
    for variable, values in axes:
        points = [dict(point, **{variable: value}) for point in points for value in values]
    return points


def index_lines(points):
    # Rows and columns of a table's index points by number, or its one point
    if len(points) == 1:
        return [[0]]
    lines = {}
    for variable in points[0]:
        for number, point in enumerate(points):
            rest = tuple(value for name, value in point.items() if name != variable)
            lines.setdefault((variable, rest), []).append(number)
    return [line for line in lines.values() if len(line) > 1]


def arc_name(key):
    pin, related, kind, _, condition, _, table = key
    return f"{table} of {pin} from {related or 'no pin'} ({kind}{', ' + condition if condition else ''})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="timing model of the slow corner")
    parser.add_argument("--fast", required=True, help="timing model of the fast corner")
    parser.add_argument("--report", help="file for the worst point of each table")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--because", help="with --expect-fail, text that a miss or problem must contain")
    arguments = parser.parse_args()

    print(f"view_corners: reading {arguments.slow} and {arguments.fast}")
    slow_tables, slow_templates = timing_tables(arguments.slow)
    fast_tables, fast_templates = timing_tables(arguments.fast)
    problems = []
    for key in sorted(set(slow_tables) ^ set(fast_tables)):
        where = "slow" if key in slow_tables else "fast"
        problems.append(f"table {key[-1]} of {key[0]} from {key[1] or 'no pin'} ({key[2]}) is only in the {where} model")
    common = sorted(set(slow_tables) & set(fast_tables))

    # Check delays, transitions, pulse widths and periods are shorter at every point
    rows = []
    misses = []
    for key in [key for key in common if shortens(key)]:
        worst = None
        for point in index_points(slow_tables[key], slow_templates):
            slow = lookup(slow_tables[key], slow_templates, point)
            fast = lookup(fast_tables[key], fast_templates, point)
            if slow <= 0.0:
                continue
            ratio = fast / slow
            if worst is None or ratio > worst[0]:
                worst = (ratio, slow, fast)
        if worst is None:
            problems.append(f"table {key[-1]} of {key[0]} has no point with a positive slow value")
            continue
        rows.append((key, worst))
        if worst[0] >= 1.0:
            misses.append(f"miss: {arc_name(key)} is {worst[2]:.1f} ps in the fast model "
                          f"against {worst[1]:.1f} ps in the slow one")

    # Check setup and hold tables differ from the slow ones along every row and column.
    # They are differences of the data and clock paths, so at FF they can grow or
    # change sign and no bound on their size holds. A correct fast table meets the
    # slow one at isolated points at most, while a carried table or row repeats it.
    constraint_rows = []
    carried = []
    kinds = {}
    for key in [key for key in common if not shortens(key)]:
        points = index_points(slow_tables[key], slow_templates)
        pairs = [(lookup(slow_tables[key], slow_templates, point), lookup(fast_tables[key], fast_templates, point))
                 for point in points]
        same = [abs(fast - slow) <= SAME_PS for slow, fast in pairs]
        nearest = min(pairs, key=lambda pair: abs(pair[1] - pair[0]))
        constraint_rows.append((key, nearest, sum(same), len(pairs)))
        figures = kinds.setdefault(key[2], {"tables": 0, "points": 0, "smaller": 0, "sign": 0, "same": 0})
        figures["tables"] += 1
        figures["points"] += len(pairs)
        figures["smaller"] += sum(abs(fast) < abs(slow) for slow, fast in pairs)
        figures["sign"] += sum((fast > 0.0) != (slow > 0.0) for slow, fast in pairs)
        figures["same"] += sum(same)
        if any(all(same[number] for number in line) for line in index_lines(points)):
            carried.append(f"miss: {arc_name(key)} equals the slow model's within {SAME_PS} ps along a "
                           f"whole row or column ({sum(same)} of {len(pairs)} points)")

    # Check no table is the slow one times a single factor. A real fast corner
    # moves each point by its own ratio, since slew and load weigh differently
    # in each corner, while a scaled copy keeps one ratio to the last digit.
    scaled = []
    for key in common:
        points = index_points(slow_tables[key], slow_templates)
        if len(points) < 2:
            continue
        pairs = [(lookup(slow_tables[key], slow_templates, point), lookup(fast_tables[key], fast_templates, point))
                 for point in points]
        largest_slow, largest_fast = max(pairs, key=lambda pair: abs(pair[0]))
        if largest_slow == 0.0:
            continue
        factor = largest_fast / largest_slow
        if all(abs(fast - factor * slow) <= SAME_PS for slow, fast in pairs):
            scaled.append(f"miss: {arc_name(key)} is the slow model's table times {factor:.4f} within "
                          f"{SAME_PS} ps at all {len(pairs)} points")

    # Report the figures
    if not rows:
        problems.append("no delay table was compared")
    if not constraint_rows:
        problems.append("no setup or hold table was compared")
    rows.sort(key=lambda row: -row[1][0])
    for key, (ratio, slow, fast) in rows[:5]:
        print(f"view_corners: highest ratio {ratio:.3f}: {arc_name(key)}, slow {slow:.1f} ps, fast {fast:.1f} ps")
    for kind, figures in sorted(kinds.items()):
        print(f"view_corners: {kind}: {figures['tables']} tables, {figures['points']} points, "
              f"{figures['smaller']} smaller in magnitude at FF, {figures['sign']} of changed sign, "
              f"{figures['same']} within {SAME_PS} ps of the slow model")
    constraint_rows.sort(key=lambda row: (-row[2], abs(row[1][1] - row[1][0])))
    for key, (slow, fast), same, total in constraint_rows[:3]:
        print(f"view_corners: nearest to the slow model: {arc_name(key)}, slow {slow:.2f} ps, fast {fast:.2f} ps, "
              f"{same} of {total} points within {SAME_PS} ps")
    if arguments.report:
        with open(arguments.report, "w") as target:
            target.write("# pin related_pin timing_type table fast_over_slow slow_ps fast_ps\n")
            for (pin, related, kind, _, condition, _, table), (ratio, slow, fast) in rows:
                target.write(f"{pin} {related or '-'} {kind}{'/early' if condition else ''} {table} "
                             f"{ratio:.3f} {slow:.2f} {fast:.2f}\n")
            target.write("# pin related_pin timing_type table slow_ps fast_ps same_points points\n")
            for (pin, related, kind, _, condition, _, table), (slow, fast), same, total in constraint_rows:
                target.write(f"{pin} {related or '-'} {kind}{'/early' if condition else ''} {table} "
                             f"{slow:.2f} {fast:.2f} {same} {total}\n")
    messages = misses + carried + scaled + [f"problem: {problem}" for problem in problems]
    for message in messages[:40]:
        print(f"view_corners: {message}")

    failed = bool(messages)
    if failed:
        print(f"view_corners: FAIL: {len(misses)} of {len(rows)} delay and pulse tables not shorter in the fast "
              f"model, {len(carried)} of {len(constraint_rows)} setup and hold tables carried from the slow one, "
              f"{len(scaled)} tables scaled from the slow one, {len(problems)} problems")
    else:
        print(f"view_corners: PASS: {len(rows)} delay and pulse tables shorter at every point in the fast model, "
              f"{len(constraint_rows)} setup and hold tables apart from the slow ones on every row and column, "
              f"no table a scaled copy of the slow one")
    if arguments.expect_fail:
        reason = not arguments.because or any(arguments.because in message for message in messages)
        print("view_corners: the case was expected to fail" +
              (f" with '{arguments.because}'" if arguments.because else "") + ", and " +
              ("did" if failed and reason else "did not"))
        return 0 if failed and reason else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
