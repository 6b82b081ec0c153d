#!/usr/bin/env python3
"""Power breakdown tables."""

import argparse
import collections
import csv
import pathlib
import re
import sys

COLUMNS = ("instance", "level", "master", "drive", "vt", "internal_mw", "switching_mw", "leakage_mw",
           "total_mw", "unit", "class", "clock_pin_mw")
NUMBERS = ("internal_mw", "switching_mw", "leakage_mw", "total_mw", "clock_pin_mw")
TILES = 16
CLASSES = ("clock network", "register clock pins", "register data", "combinational internal",
           "combinational switching", "leakage")
FAMILIES = (("XNOR2", "XNOR"), ("XOR2", "XOR"), ("MAJ and MAJI", "MAJ"), ("NAND", "NAND"),
            ("NOR", "NOR"), ("INV", "INV|CKINV"), ("BUF and HB", "BUF|HB"), ("AND", "AND"),
            ("OR", "OR"), ("AOI", "AOI"), ("AO", "AO"), ("OAI", "OAI"), ("OA", "OA"))


def read_rows(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    reader = csv.DictReader(text.splitlines())
    if tuple(reader.fieldnames or ()) != COLUMNS:
        sys.exit(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
    rows = []
    for number, row in enumerate(reader, 2):
        try:
            for column in NUMBERS:
                row[column] = float(row[column])
        except ValueError:
            sys.exit(f"{path}, line {number}: cannot read {row}")
        if row["class"] not in ("clock network", "register", "combinational"):
            sys.exit(f"{path}, line {number}: unknown class {row['class']}")
        rows.append(row)
    tiles = {row["level"] for row in rows if row["level"] != "top"}
    if tiles != {str(index) for index in range(TILES)}:
        sys.exit(f"{path}: tiles {sorted(tiles)}, expected 0 to {TILES - 1}")
    return rows


# Split one cell's power into the classes

def classes(row):
    split = dict.fromkeys(CLASSES, 0.0)
    dynamic = row["internal_mw"] + row["switching_mw"]
    if row["class"] == "combinational":
        split["combinational internal"] = row["internal_mw"]
        split["combinational switching"] = row["switching_mw"]
    else:
        name = "clock network" if row["class"] == "clock network" else "register data"
        split[name] = dynamic - row["clock_pin_mw"]
        split["register clock pins"] = row["clock_pin_mw"]
    split["leakage"] = row["leakage_mw"]
    return split


def family(master):
    base = re.sub(r"x[0-9p]+f?_ASAP7_75t_(L|SL|R)$", "", master)
    for name, pattern in FAMILIES:
        if re.match(pattern, base):
            return name
    return "other"


def total(rows, key="total_mw"):
    return sum(row[key] for row in rows)


def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def level_table(rows, whole):
    table = []
    levels = ["top"] + [str(index) for index in range(TILES)]
    groups = {level: [row for row in rows if row["level"] == level] for level in levels}
    tiles = [row for row in rows if row["level"] != "top"]
    for name, group in [("top", groups["top"])] + [(f"tile {level}", groups[level]) for level in levels[1:]] \
            + [("16 tiles", tiles), ("total", rows)]:
        table.append([name, str(len(group))] + [mw(total(group, key)) for key in NUMBERS[:4]]
                     + [share(total(group), whole)])
    return list_table("Power by level", ["Level", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                                         "Total (mW)", "Share"], table)


def unit_table(rows, whole, level):
    units = collections.defaultdict(list)
    for row in rows:
        units[row["unit"]].append(row)
    ordered = sorted(units, key=lambda name: -total(units[name]))
    if level == "tile":
        header = ["Unit", "Cells per tile", "Per tile (mW)", "16 tiles (mW)", "Clock pins (mW)", "Share"]
        table = [[name, str(len(units[name]) // TILES), mw(total(units[name]) / TILES), mw(total(units[name])),
                  mw(sum(classes(row)["register clock pins"] for row in units[name])),
                  share(total(units[name]), whole)] for name in ordered]
        return list_table("Tile power by unit", header, table)
    header = ["Unit", "Cells", "Total (mW)", "Clock pins (mW)", "Share"]
    table = [[name, str(len(units[name])), mw(total(units[name])),
              mw(sum(classes(row)["register clock pins"] for row in units[name])),
              share(total(units[name]), whole)] for name in ordered]
    return list_table("Top power by unit", header, table)


def class_sums(rows):
    sums = dict.fromkeys(CLASSES, 0.0)
    for row in rows:
        for name, value in classes(row).items():
            sums[name] += value
    return sums


def class_table(rows, whole):
    tiles = class_sums([row for row in rows if row["level"] != "top"])
    top = class_sums([row for row in rows if row["level"] == "top"])
    table = [[name, mw(tiles[name]), mw(top[name]), mw(tiles[name] + top[name]),
              share(tiles[name] + top[name], whole)] for name in CLASSES]
    table.append(["total", mw(sum(tiles.values())), mw(sum(top.values())),
                  mw(sum(tiles.values()) + sum(top.values())), share(whole, whole)])
    return list_table("Power by class", ["Class", "16 tiles (mW)", "Top (mW)", "Total (mW)", "Share"], table)


def clock_pin_note(rows):
    internal = sum(row["clock_pin_mw"] for row in rows if row["class"] == "register")
    nets = sum(row["clock_pin_mw"] for row in rows if row["class"] == "clock network")
    return (f"Register clock pins hold {mw(internal)} mW of register internal power and {mw(nets)} mW of "
            "switching power of the leaf clock nets.\n")


def master_table(rows, level, count=25):
    masters = collections.defaultdict(list)
    for row in rows:
        masters[row["master"]].append(row)
    whole = total(rows)
    ordered = sorted(masters, key=lambda name: -total(masters[name]))[:count]
    scale = TILES if level == "tile" else 1
    title = "Tile masters by power, 16 tiles" if level == "tile" else "Top masters by power"
    header = ["Master", "Drive", "Vt", "Cells per tile" if level == "tile" else "Cells", "Total (mW)",
              "Share of level"]
    table = [[name, masters[name][0]["drive"], masters[name][0]["vt"], str(len(masters[name]) // scale),
              mw(total(masters[name])), share(total(masters[name]), whole)] for name in ordered]
    return list_table(title, header, table)


def family_table(rows):
    logic = [row for row in rows if row["level"] != "top" and row["class"] == "combinational"]
    families = collections.defaultdict(list)
    for row in logic:
        families[family(row["master"])].append(row)
    whole = total(logic)
    names = [name for name, _ in FAMILIES] + ["other"]
    table = [[name, str(len(families[name]) // TILES), mw(total(families[name], "internal_mw")),
              mw(total(families[name], "switching_mw")), mw(total(families[name])), share(total(families[name]), whole)]
             for name in names if families[name]]
    table.append(["total", str(len(logic) // TILES), mw(total(logic, "internal_mw")),
                  mw(total(logic, "switching_mw")), mw(whole), share(whole, whole)])
    return list_table("Tile combinational power by cell family, 16 tiles",
                      ["Family", "Cells per tile", "Internal (mW)", "Switching (mW)", "Total (mW)", "Share"], table)


def workload_table(runs):
    header = ["Class"] + [f"{name} (mW)" for name in runs]
    sums = {name: class_sums(rows) for name, rows in runs.items()}
    table = [[name] + [mw(sums[run][name]) for run in runs] for name in CLASSES]
    for level, test in (("16 tiles", lambda row: row["level"] != "top"), ("top", lambda row: row["level"] == "top")):
        table.append([level] + [mw(total([row for row in rows if test(row)])) for rows in runs.values()])
    table.append(["total"] + [mw(total(rows)) for rows in runs.values()])
    return list_table("Power by class for each workload", header, table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="workload=instances.csv, the first one in full")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    runs = {}
    for run in arguments.runs:
        name, separator, path = run.partition("=")
        if not separator:
            sys.exit(f"{run}: expected workload=instances.csv")
        runs[name] = read_rows(path)
    name, rows = next(iter(runs.items()))
    whole = total(rows)
    tiles = [row for row in rows if row["level"] != "top"]
    top = [row for row in rows if row["level"] == "top"]

    # write the tables
    title = f"Power breakdown, {name} run"
    parts = [f"{title}\n{'=' * len(title)}\n",
             f"Generated by scripts/power_breakdown.sh from {arguments.runs[0].partition('=')[2]}. "
             f"Total {mw(whole)} mW over {len(rows):,} cells.\n",
             level_table(rows, whole), class_table(rows, whole), clock_pin_note(rows),
             unit_table(tiles, whole, "tile"), unit_table(top, whole, "top"),
             master_table(tiles, "tile"), master_table(top, "top"), family_table(rows)]
    if len(runs) > 1:
        parts.append(workload_table(runs))
    text = "\n".join(parts)
    pathlib.Path(arguments.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
