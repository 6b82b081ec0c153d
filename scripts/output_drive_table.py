#!/usr/bin/env python3
"""Output drive tables, before and after."""

import argparse
import csv
import pathlib
import statistics
import sys

COLUMNS = ("port", "corner", "load_ff", "transition_ps")
CORNERS = ("SS", "TT", "FF")
BOUNDS = (100, 200, 320)


def read_figures(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    reader = csv.DictReader(text.splitlines())
    missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        sys.exit(f"{path}: no column {', '.join(missing)}")
    figures = {}
    for number, row in enumerate(reader, 2):
        try:
            key = (row["corner"], float(row["load_ff"]), row["port"])
            transition = float(row["transition_ps"])
        except (TypeError, ValueError):
            sys.exit(f"{path}, line {number}: cannot read {row}")
        if key in figures:
            sys.exit(f"{path}, line {number}: {row['port']} at {row['corner']} with {row['load_ff']} fF twice")
        figures[key] = transition
    if not figures:
        sys.exit(f"{path}: no figures")
    return figures


def group(figures, corner, load):
    return {port: value for (each_corner, each_load, port), value in figures.items()
            if each_corner == corner and each_load == load}


# Take a percentile between the nearest ranks

def percentile(values, share):
    values = sorted(values)
    position = (len(values) - 1) * share
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def load_text(load):
    return f"{load:g}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


# Rank the pins by the worse of the two figures

def worst_table(before, after, corner, load, count, labels):
    first = group(before, corner, load)
    second = group(after, corner, load)
    if not first or not second:
        sys.exit(f"no figures at {corner} with {load_text(load)} fF in {'the first' if not first else 'the second'} file")
    ports = sorted(set(first) | set(second),
                   key=lambda port: (-max(first.get(port, 0.0), second.get(port, 0.0)), port))
    rows = []
    for port in ports[:count]:
        cells = [f"``{port}``"]
        for figures in (first, second):
            cells.append(f"{figures[port]:.1f}" if port in figures else "none")
        if port in first and port in second:
            cells.append(f"{second[port] - first[port]:+.1f}")
        else:
            cells.append("")
        rows.append(cells)
    header = ["Output", f"{labels[0]} (ps)", f"{labels[1]} (ps)", "Change (ps)"]
    return list_table(f"Worst {count} output transitions at {corner} with {load_text(load)} fF", header, rows)


def distribution_table(before, after, labels):
    groups = {(corner, load) for corner, load, port in list(before) + list(after)}
    order = {corner: index for index, corner in enumerate(CORNERS)}
    rows = []
    for corner, load in sorted(groups, key=lambda item: (order.get(item[0], len(order)), item[0], item[1])):
        for label, figures in zip(labels, (before, after)):
            values = list(group(figures, corner, load).values())
            cells = [corner, load_text(load), label]
            if not values:
                rows.append(cells + ["none"] * (6 + len(BOUNDS)))
                continue
            cells += [str(len(values)), f"{min(values):.1f}", f"{statistics.median(values):.1f}",
                      f"{percentile(values, 0.9):.1f}", f"{max(values):.1f}"]
            cells += [str(sum(value > bound for value in values)) for bound in BOUNDS]
            rows.append(cells)
    header = ["Corner", "Load (fF)", "Database", "Outputs", "Min (ps)", "Median (ps)", "90th percentile (ps)",
              "Max (ps)"] + [f"Over {bound} ps" for bound in BOUNDS]
    return list_table("Output transitions", header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="figures of the first database, output_drive.csv")
    parser.add_argument("after", help="figures of the second database")
    parser.add_argument("--labels", nargs=2, default=("Before", "After"), metavar=("FIRST", "SECOND"))
    parser.add_argument("--corner", default="SS", help="corner of the worst pins")
    parser.add_argument("--loads", nargs="+", type=float, default=(5.0, 10.0), help="loads of the worst pins, fF")
    parser.add_argument("--count", type=int, default=10, help="pins in each table of the worst")
    arguments = parser.parse_args()

    before = read_figures(arguments.before)
    after = read_figures(arguments.after)
    tables = [worst_table(before, after, arguments.corner, load, arguments.count, arguments.labels)
              for load in arguments.loads]
    tables.append(distribution_table(before, after, arguments.labels))
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
