#!/usr/bin/env python3
# Tile timing view comparison

import argparse
import re
import sys


def read_view(path):
    """Every number of every timing table and pin capacitance, by key."""
    with open(path) as stream:
        text = stream.read()
    values = {}
    pin = None
    group = None
    table = None
    depth = 0
    pin_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match and pin is None:
            pin = match.group(1)
            pin_depth = depth
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            group = {"related_pin": "", "timing_type": "", "timing_sense": ""}
        elif group is not None and re.match(r"(related_pin|timing_type|timing_sense)\s*:", stripped):
            key, value = stripped.split(":", 1)
            group[key.strip()] = value.strip().strip(';').strip().strip('"')
        elif group is not None and re.match(r"\w+\s*\(\s*\w*\s*\)\s*\{", stripped):
            table = stripped.split("(")[0].strip()
        elif pin is not None and group is None and re.match(r"capacitance\s*:", stripped):
            values[(pin, "", "", "", "capacitance", 0)] = float(stripped.split(":")[1].strip(" ;"))
        if table is not None and stripped.startswith("values"):
            numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", stripped[6:])]
            for index, number in enumerate(numbers):
                key = (pin, group["related_pin"], group["timing_type"], group["timing_sense"], table, index)
                values[key] = number
        depth += line.count("{") - line.count("}")
        if table is not None and "}" in line:
            table = None
        if group is not None and depth <= pin_depth + 1:
            group = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return values


def main():
    parser = argparse.ArgumentParser(description="compare two timing views of the tile")
    parser.add_argument("released")
    parser.add_argument("new")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps or fF")
    arguments = parser.parse_args()

    print(f"compare_views: {arguments.released} against {arguments.new}")
    released = read_view(arguments.released)
    new = read_view(arguments.new)
    if not released or not new:
        print("compare_views: FAIL: no timing tables read")
        return 1
    missing = sorted(set(released) ^ set(new))
    worst = {}
    for key in set(released) & set(new):
        difference = new[key] - released[key]
        kind = key[2] or key[4]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)

    status = 0
    print(f"{'arc or table':28s} {'worst change':>12s}  where")
    for kind in sorted(worst):
        difference, key = worst[kind]
        verdict = "" if abs(difference) <= arguments.tolerance else "  over"
        print(f"{kind:28s} {difference:12.3f}  {key[0]} from {key[1] or '-'} ({key[4]}){verdict}")
        if verdict:
            status = 1
    if missing:
        print(f"compare_views: {len(missing)} entries in one view only, first {missing[0]}")
        status = 1
    print(f"compare_views: {len(released)} numbers compared, tolerance {arguments.tolerance}")
    print("compare_views: PASS" if status == 0 else "compare_views: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
