#!/usr/bin/env python3
# Bump sources of the supply grid

import argparse
import re
import sys

RAILS = ("VDD", "VSS")
LAYERS = ("M8", "M9")
TOKEN = re.compile(r"[()]|[^\s()]+")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)
SPECIALNETS = re.compile(r"^SPECIALNETS\b.*?;(.*?)^END SPECIALNETS", re.M | re.S)


def route_points(tokens, index):
    # Points and vias of one route from index on. A '*' repeats the previous
    # point's coordinate, as DEF allows.
    points = []
    vias = []
    while index < len(tokens) and tokens[index] not in ("+", "NEW"):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"a point of {len(values)} values: {' '.join(values)}")
            point = []
            for axis, value in enumerate(values[:2]):
                if value == "*":
                    if not points:
                        raise ValueError("a route starts with '*'")
                    point.append(points[-1][axis])
                else:
                    point.append(int(value))
            points.append(tuple(point))
            index = close + 1
        else:
            vias.append(tokens[index])
            index += 1
    return points, vias, index


def read_grid(path):
    """Read the die and the M8 and M9 strap centres of each rail."""
    with open(path) as source:
        text = source.read()
    units = UNITS.search(text)
    die = DIEAREA.search(text)
    section = SPECIALNETS.search(text)
    if not units or not die or not section:
        sys.exit(f"error: {path} has no UNITS, DIEAREA or SPECIALNETS section")
    dbu = int(units.group(1))
    die = [int(value) for value in die.groups()]
    straps = {rail: {layer: set() for layer in LAYERS} for rail in RAILS}

    # Walk each rail's routes. A route of one point is a via; every other
    # route on M8 or M9 must parse as straps, and M9 runs north to south,
    # M8 east to west.
    for statement in section.group(1).split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in RAILS:
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens):
            if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW") or index + 2 >= len(tokens):
                index += 1
                continue
            layer = tokens[index + 1]
            index += 3
            while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            try:
                points, vias, index = route_points(tokens, index)
            except ValueError as error:
                sys.exit(f"error: {path}: a {layer} route of {net} does not parse: {error}")
            if layer not in LAYERS:
                continue
            if len(points) == 1 and vias:
                continue
            if len(points) < 2:
                sys.exit(f"error: {path}: a {layer} route of {net} has {len(points)} points and no via")
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if layer == "M9" and x0 != x1:
                    sys.exit(f"error: {net} M9 strap is not vertical: ({x0} {y0}) ({x1} {y1})")
                if layer == "M8" and y0 != y1:
                    sys.exit(f"error: {net} M8 strap is not horizontal: ({x0} {y0}) ({x1} {y1})")
                straps[net][layer].add(x0 if layer == "M9" else y0)

    for rail in RAILS:
        for layer in LAYERS:
            if not straps[rail][layer]:
                sys.exit(f"error: {path} has no {layer} strap of {rail}")
    return dbu, die, straps


def lattice(low, high, pitch, margin):
    """Positions on a half-pitch lattice, centred in [low, high], kept margin from each end."""
    step = pitch / 2
    count = int((high - low - 2 * margin) // step) + 1
    if count < 2:
        sys.exit("error: the die is too small for two bumps")
    start = low + (high - low - (count - 1) * step) / 2
    return [start + index * step for index in range(count)]


def nearest(value, candidates):
    return min(candidates, key=lambda candidate: (abs(candidate - value), candidate))


def generate(path, pitch, margin):
    dbu, die, straps = read_grid(path)
    x_low, y_low, x_high, y_high = (value / dbu for value in die)

    # Lay a lattice of half the bump pitch over the die, VDD on even places
    # and VSS on odd ones in both directions, then move each bump onto the
    # nearest crossing of its rail's M9 and M8 straps.
    xs = lattice(x_low, x_high, pitch, margin)
    ys = lattice(y_low, y_high, pitch, margin)
    sources = {rail: [] for rail in RAILS}
    for rail, parity in (("VDD", 0), ("VSS", 1)):
        columns = [nearest(x * dbu, straps[rail]["M9"]) / dbu for x in xs[parity::2]]
        rows = [nearest(y * dbu, straps[rail]["M8"]) / dbu for y in ys[parity::2]]
        for y in rows:
            for x in columns:
                sources[rail].append((x, y))

    # Check that every bump lies within a quarter pitch of its lattice place,
    # and still the margin from each die edge once it is on its straps
    for rail, parity in (("VDD", 0), ("VSS", 1)):
        for (x, y), ideal in zip(sources[rail], [(x, y) for y in ys[parity::2] for x in xs[parity::2]]):
            if abs(x - ideal[0]) > pitch / 4 or abs(y - ideal[1]) > pitch / 4:
                sys.exit(f"error: {rail} bump at ({x:.3f}, {y:.3f}) lies far from its place "
                         f"({ideal[0]:.3f}, {ideal[1]:.3f}); the straps do not match the bump pitch")
            edge = min(x - x_low, x_high - x, y - y_low, y_high - y)
            if edge < margin:
                sys.exit(f"error: {rail} bump at ({x:.3f}, {y:.3f}) lies {edge:.3f} um from the die edge, "
                         f"less than the margin of {margin:g} um")
    return (x_high - x_low, y_high - y_low), sources


def render(die, sources, pitch, generator):
    lines = [
        f"# Generated by {generator} from the layout's supply grid. Do not edit:",
        "# make bumps writes it again, and make check-layout fails when it is stale.",
        f"# Each point is where the rail's M9 strap crosses its M8 strap under a bump,",
        f"# on a {pitch:g} um pitch for each rail with VSS {pitch / 2:g} um off VDD in x and y,",
        f"# in the {die[0]:.3f} x {die[1]:.3f} um die.",
        "[power]",
    ]
    for rail in RAILS:
        points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
        lines.append(f"sources.{rail} = [{points}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the bump sources of the static drop check")
    parser.add_argument("def_file", help="DEF with the supply grid")
    parser.add_argument("toml_file", help="sign-off file of the bump sources")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--margin", type=float, default=10.0, help="least distance of a bump from the die edge, um")
    parser.add_argument("--check", action="store_true", help="fail when the file differs from what the grid gives")
    arguments = parser.parse_args()

    print(f"Reading the supply grid of {arguments.def_file}")
    die, sources = generate(arguments.def_file, arguments.pitch, arguments.margin)
    text = render(die, sources, arguments.pitch, "scripts/bump_sources.py")
    counts = ", ".join(f"{len(sources[rail])} {rail}" for rail in RAILS)
    if arguments.check:
        try:
            with open(arguments.toml_file) as committed:
                current = committed.read()
        except OSError as error:
            sys.exit(f"FAIL: {error}")
        if current != text:
            sys.exit(f"FAIL: {arguments.toml_file} does not match the grid of {arguments.def_file} "
                     f"({die[0]:.3f} x {die[1]:.3f} um die); run make bumps and commit it")
        print(f"PASS: {arguments.toml_file} matches the grid ({counts} bumps)")
    else:
        with open(arguments.toml_file, "w") as output:
            output.write(text)
        print(f"Wrote {arguments.toml_file}: {counts} bumps on the {die[0]:.3f} x {die[1]:.3f} um die")


if __name__ == "__main__":
    main()
