#!/usr/bin/env python3
"""Pin table of the top's abstract for the integration notes."""

import argparse
import collections
import pathlib
import re
import sys

BEGIN = ".. Begin of the pin table written by scripts/pin_table.py"
END = ".. End of the pin table"
EDGES = ("west", "south", "notch, vertical edge", "notch, horizontal edge", "east", "north", "over the L")


def read_lef(path):
    size = None
    pins = {}
    name = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": "", "use": "", "shapes": []}
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1].lower()
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
    if size is None or not pins:
        sys.exit(f"{path}: no SIZE or no pins")
    return size, pins


def edge(shape, width, height):
    layer, left, bottom, right, top = shape
    if left == 0:
        return "west", (bottom + top) / 2
    if bottom == 0:
        return "south", (left + right) / 2
    if abs(right - width / 2) < 1e-6 and bottom >= height / 2:
        return "notch, vertical edge", (bottom + top) / 2
    if abs(top - height / 2) < 1e-6 and left >= width / 2:
        return "notch, horizontal edge", (left + right) / 2
    if abs(right - width) < 1e-6:
        return "east", (bottom + top) / 2
    if abs(top - height) < 1e-6:
        return "north", (left + right) / 2
    return "over the L", (left + right) / 2


def bits_text(bits, width):
    if not bits:
        return ""
    if len(bits) == width:
        return f"{bits[0]} to {bits[-1]}, all"
    for step, word in ((1, ""), (2, "even" if bits[0] % 2 == 0 else "odd")):
        if bits == list(range(bits[0], bits[-1] + 1, step)):
            return f"{bits[0]} to {bits[-1]}" + (f", {word}" if word else "")
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in runs)


def table(size, pins):
    width, height = size
    widths = collections.Counter()
    rows = collections.defaultdict(lambda: {"bits": [], "places": [], "shapes": 0})
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        widths[port] += 1
        for shape in pin["shapes"]:
            side, place = edge(shape, width, height)
            row = rows[(side, shape[0], port, pin["direction"] if pin["use"] == "signal" else pin["use"])]
            if bit is not None and bit not in row["bits"]:
                row["bits"].append(bit)
            row["places"].append(place)
            row["shapes"] += 1

    lines = [BEGIN, "", ".. list-table::", "   :header-rows: 1", ""]
    lines += [f"   * - {heading}" if index == 0 else f"     - {heading}"
              for index, heading in enumerate(("Edge", "Layer", "Port", "Direction", "Bits", "Shapes", "Along the edge (um)"))]
    order = {side: index for index, side in enumerate(EDGES)}
    for (side, layer, port, direction), row in sorted(
            rows.items(), key=lambda item: (order[item[0][0]], item[0][1], min(item[1]["places"]))):
        axis = "y" if side in ("west", "east", "notch, vertical edge") else "x"
        cells = (side, layer, f"``{port}``", direction, bits_text(sorted(row["bits"]), widths[port]), str(row["shapes"]),
                 f"{axis} {min(row['places']):.3f}" + (f" to {max(row['places']):.3f}" if len(row["places"]) > 1 else ""))
        lines += [f"   * - {cell}" if index == 0 else f"     - {cell}" for index, cell in enumerate(cells)]
    lines += ["", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("document", type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="fail if the document's table differs")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    text = args.document.read_text()
    if BEGIN not in text or END not in text:
        sys.exit(f"{args.document}: no pin table block")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1].lstrip("\n")
    updated = head + table(size, pins) + "\n" + tail
    if args.check:
        if updated != text:
            sys.exit(f"{args.document}: pin table differs from {args.lef}")
        print(f"{args.document}: pin table matches {args.lef}")
        return
    args.document.write_text(updated)
    print(f"{args.document}: pin table written from {args.lef}, {len(pins)} pins")


if __name__ == "__main__":
    main()
