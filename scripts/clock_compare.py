#!/usr/bin/env python3
# Clock nets and clock arrivals of two releases

import argparse
import collections
import re
import sys


def clock_nets(def_file):
    """Names of the nets that a DEF marks USE CLOCK."""
    names = []
    net = None
    in_nets = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                if net and "+ USE CLOCK" in line:
                    names.append(net)
                    net = None
    return names


def net_caps(spef_file):
    """Total capacitance of every net of a SPEF, in fF."""
    names = {}
    caps = {}
    scale = None
    with open(spef_file) as stream:
        in_map = False
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                caps[names.get(name, name).replace("\\", "")] = float(cap)
    if scale is None:
        raise ValueError(f"no *C_UNIT in {spef_file}")
    return {name: cap * scale for name, cap in caps.items()}


def arrivals(skew_file):
    """Clock arrival of every port register in a flat timing port skew list."""
    result = {}
    with open(skew_file) as stream:
        for line in stream:
            parts = line.split()
            if len(parts) == 4:
                result[parts[3]] = float(parts[1])
    return result


def main():
    parser = argparse.ArgumentParser(description="clock nets and arrivals, one release against another")
    parser.add_argument("--def", dest="def_files", nargs=2, action="append", metavar=("BEFORE", "AFTER"),
                        default=[], help="DEF files whose clock nets are compared")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("BEFORE", "AFTER"), default=[],
                        help="SPEF files of the same level, in the order of --def")
    parser.add_argument("--skew", nargs=2, metavar=("BEFORE", "AFTER"), required=True,
                        help="port skew lists of flat timing")
    parser.add_argument("--limit", type=float, default=2.0, help="largest arrival change in ps")
    arguments = parser.parse_args()
    if len(arguments.def_files) != len(arguments.spef):
        parser.error("give one --spef pair for each --def pair")

    status = 0

    # Clock net capacitance of each level
    for (def_before, def_after), (spef_before, spef_after) in zip(arguments.def_files, arguments.spef):
        names = clock_nets(def_before)
        if not names or sorted(names) != sorted(clock_nets(def_after)):
            print(f"clock_compare: FAIL: the clock nets of {def_before} and {def_after} differ or are none")
            return 1
        before = net_caps(spef_before)
        after = net_caps(spef_after)
        missing = [name for name in names if name not in before or name not in after]
        if missing:
            print(f"clock_compare: FAIL: {len(missing)} clock nets without parasitics, first {missing[0]}")
            return 1
        changes = sorted(names, key=lambda name: -abs(after[name] - before[name]))
        print(f"\nclock nets of {def_before}: {len(names)}")
        print(f"{'net':48s} {'before fF':>10s} {'after fF':>10s} {'change':>8s}")
        for name in changes[:12]:
            print(f"{name:48s} {before[name]:10.2f} {after[name]:10.2f} {after[name] - before[name]:+8.2f}")
        total = sum(abs(after[name] - before[name]) for name in names)
        print(f"largest change {after[changes[0]] - before[changes[0]]:+.2f} fF, sum of changes {total:.2f} fF")

    # Flat clock arrival at each tile's port registers
    before = arrivals(arguments.skew[0])
    after = arrivals(arguments.skew[1])
    if not before or sorted(before) != sorted(after):
        print("clock_compare: FAIL: the port skew lists name different registers or none")
        return 1
    groups = collections.defaultdict(list)
    for register in before:
        match = re.match(r"(u_tile_\d+)/", register)
        groups[match.group(1) if match else "top"].append(register)
    print(f"\n{'level':10s} {'registers':>9s} {'before ps':>10s} {'after ps':>10s} {'mean change':>12s} "
          f"{'largest':>8s}")
    worst = 0.0
    for group in sorted(groups, key=lambda name: (len(name), name)):
        registers = groups[group]
        mean_before = sum(before[name] for name in registers) / len(registers)
        mean_after = sum(after[name] for name in registers) / len(registers)
        largest = max((after[name] - before[name] for name in registers), key=abs)
        worst = max(worst, abs(largest))
        print(f"{group:10s} {len(registers):9d} {mean_before:10.1f} {mean_after:10.1f} "
              f"{mean_after - mean_before:+12.1f} {largest:+8.1f}")
    if worst > arguments.limit:
        status = 1
    print(f"\nclock_compare: largest arrival change {worst:.1f} ps against {arguments.limit} ps")
    print("clock_compare: PASS" if status == 0 else "clock_compare: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
