#!/usr/bin/env python3
"""Write the top's bump feed points into the [power] table of its sign-off configuration."""
import argparse
import collections
import re
import sys


def read_points(path):
    points = collections.defaultdict(list)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("VDD", "VSS"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            net, layer, x, y = fields
            points[net].append((layer, float(x), float(y)))
    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit(f"{path}: no feed point for {net}")
    return points


def number(value):
    return f"{value:g}"


def table(net, points):
    rows = collections.OrderedDict()
    for layer, x, y in sorted(points, key=lambda point: (point[1], point[2])):
        rows.setdefault(x, []).append(f'["{layer}", {number(x)}, {number(y)}]')
    lines = [f"sources.{net} = ["]
    columns = list(rows.values())
    for index, column in enumerate(columns):
        lines.append("  " + ", ".join(column) + ("," if index < len(columns) - 1 else ""))
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing", help="reports/power_sources.txt of the top's ECO stage")
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    arguments = parser.parse_args()

    points = read_points(arguments.listing)
    text = open(arguments.config).read()
    updated = text
    for net in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{net} = \[\n(?:  .*\n)*\]", re.MULTILINE)
        if len(pattern.findall(updated)) != 1:
            sys.exit(f"{arguments.config}: no single sources.{net} table")
        updated = pattern.sub(lambda match: table(net, points[net]), updated)
    if arguments.check:
        if updated != text:
            sys.exit(f"{arguments.config}: the power sources differ from {arguments.listing}")
        print(f"{arguments.config}: power sources match {arguments.listing}")
        return
    with open(arguments.config, "w") as config:
        config.write(updated)
    print(f"{arguments.config}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
