#!/usr/bin/env python3
# Delays of the fast timing model against the slow one

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_timing import children, lookup, numbers, pins_of, read_liberty, templates_of  # noqa: E402

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def delay_tables(path):
    # Every delay and transition table of the model's one cell, keyed by arc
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
                if table["type"] in DELAY_TABLES:
                    tables[arc + (seen[arc], table["type"])] = table
    return tables, templates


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="timing model of the slow corner")
    parser.add_argument("--fast", required=True, help="timing model of the fast corner")
    parser.add_argument("--report", help="file for the worst ratio of each arc")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--because", help="with --expect-fail, text that a miss or problem must contain")
    arguments = parser.parse_args()

    print(f"view_corners: reading {arguments.slow} and {arguments.fast}")
    slow_tables, slow_templates = delay_tables(arguments.slow)
    fast_tables, fast_templates = delay_tables(arguments.fast)
    problems = []
    for key in sorted(set(slow_tables) ^ set(fast_tables)):
        where = "slow" if key in slow_tables else "fast"
        problems.append(f"table {key[-1]} of {key[0]} from {key[1] or 'no pin'} ({key[2]}) is only in the {where} model")

    # Every point of every delay table must be faster in the fast model
    rows = []
    misses = []
    for key in sorted(set(slow_tables) & set(fast_tables)):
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
            problems.append(f"table {key[-1]} of {key[0]} has no point with a positive slow delay")
            continue
        rows.append((key, worst))
        if worst[0] >= 1.0:
            misses.append((key, worst))

    if not rows:
        problems.append("no delay table was compared")
    rows.sort(key=lambda row: -row[1][0])
    for (pin, related, kind, _, condition, _, table), (ratio, slow, fast) in rows[:5]:
        print(f"view_corners: highest ratio {ratio:.3f}: {table} of {pin} from {related or 'no pin'} ({kind}"
              f"{', ' + condition if condition else ''}), slow {slow:.1f} ps, fast {fast:.1f} ps")
    if arguments.report:
        with open(arguments.report, "w") as target:
            target.write("# pin related_pin timing_type table fast_over_slow slow_ps fast_ps\n")
            for (pin, related, kind, _, condition, _, table), (ratio, slow, fast) in rows:
                target.write(f"{pin} {related or '-'} {kind}{'/early' if condition else ''} {table} "
                             f"{ratio:.3f} {slow:.2f} {fast:.2f}\n")
    messages = []
    for (pin, related, kind, _, _, _, table), (ratio, slow, fast) in misses:
        messages.append(f"miss: {table} of {pin} from {related or 'no pin'} ({kind}) is {fast:.1f} ps "
                        f"in the fast model against {slow:.1f} ps in the slow one")
    messages += [f"problem: {problem}" for problem in problems]
    for message in messages[:40]:
        print(f"view_corners: {message}")

    failed = bool(misses or problems)
    if failed:
        print(f"view_corners: FAIL: {len(misses)} of {len(rows)} tables not faster in the fast model, "
              f"{len(problems)} problems")
    else:
        print(f"view_corners: PASS: {len(rows)} tables faster at every point in the fast model")
    if arguments.expect_fail:
        reason = not arguments.because or any(arguments.because in message for message in messages)
        print("view_corners: the case was expected to fail" +
              (f" with '{arguments.because}'" if arguments.because else "") + ", and " +
              ("did" if failed and reason else "did not"))
        return 0 if failed and reason else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
