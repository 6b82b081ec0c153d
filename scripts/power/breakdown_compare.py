#!/usr/bin/env python3
"""Power of two releases by level, unit and class."""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from breakdown_table import CLASSES, classes, read_rows  # noqa: E402


def sums(rows):
    """Totals by level, by unit within each level, and by class."""
    level = collections.Counter()
    unit = collections.Counter()
    kind = collections.Counter()
    for row in rows:
        side = "top" if row["level"] == "top" else "16 tiles"
        level[side] += row["total_mw"]
        unit[(side, row["unit"])] += row["total_mw"]
        for name, value in classes(row).items():
            kind[name] += value
    return level, unit, kind


def table(title, keys, before, after, labels):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - " + labels, "     - Release 1.1 (mW)", "     - Release 1.2 (mW)", "     - Change"]
    for key in keys:
        old = before.get(key, 0.0)
        new = after.get(key, 0.0)
        change = f"{100 * (new - old) / old:+.1f}%" if old else "new"
        name = " / ".join(key) if isinstance(key, tuple) else key
        lines += [f"   * - {name}", f"     - {old:.3f}", f"     - {new:.3f}", f"     - {change}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power of two releases, level by level")
    parser.add_argument("before", help="instances.csv of release 1.1")
    parser.add_argument("after", help="instances.csv of release 1.2")
    arguments = parser.parse_args()

    before = sums(read_rows(arguments.before))
    after = sums(read_rows(arguments.after))
    total_before = sum(before[0].values())
    total_after = sum(after[0].values())
    levels = ["16 tiles", "top"]
    units = sorted(set(before[1]) | set(after[1]), key=lambda key: (key[0] != "16 tiles", -before[1].get(key, 0)))
    print(table("Power by level", levels, before[0], after[0], "Level"))
    print(table("Power by unit", units, before[1], after[1], "Level / unit"))
    print(table("Power by class", list(CLASSES), before[2], after[2], "Class"))
    print(f"Total {total_before:.3f} mW before, {total_after:.3f} mW after, "
          f"{100 * (total_after - total_before) / total_before:+.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
