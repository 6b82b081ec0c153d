#!/usr/bin/env python3
# Stage times of a build folder

import argparse
import datetime
import pathlib
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def elapsed_seconds(log):
    """Sum of the flow's elapsed-time lines in one log, or None."""
    total = None
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.search(line)
        if match:
            hours, minutes, seconds = match.groups()
            total = (total or 0) + int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return total


def main():
    parser = argparse.ArgumentParser(description="start, end and length of every stage in a build folder")
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--csv", type=pathlib.Path, help="write the table here too")
    arguments = parser.parse_args()

    # Collect the flow's logs and the sign-off runs
    rows = []
    unread = []
    for log in sorted(arguments.build.glob("*/logs/asap7/*/base/*.log")) + \
            sorted(arguments.build.glob("orfs/*/logs/asap7/*/base/*.log")):
        end = log.stat().st_mtime
        seconds = elapsed_seconds(log)
        if seconds is None:
            unread.append(log)
            continue
        folder = log.parts[len(arguments.build.parts)]
        if folder == "orfs":
            folder = log.parts[len(arguments.build.parts) + 1]
        rows.append((end - seconds, end, seconds, folder, log.stem))
    for report in sorted(arguments.build.glob("signoff/*/report.json")):
        logs = [path.stat().st_mtime for path in report.parent.rglob("*") if path.is_file()]
        start = min(logs)
        end = report.stat().st_mtime
        rows.append((start, end, end - start, "signoff", report.parent.name))
    if not rows:
        print(f"stage_times: FAIL: no stage found under {arguments.build}")
        return 1

    # Print them in order of their start
    rows.sort()
    lines = ["start,end,minutes,folder,stage"]
    first = rows[0][0]
    last = max(row[1] for row in rows)
    for start, end, seconds, folder, stage in rows:
        lines.append(",".join([
            datetime.datetime.fromtimestamp(start, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
            datetime.datetime.fromtimestamp(end, datetime.timezone.utc).strftime("%H:%M:%S"),
            f"{seconds / 60:.1f}", folder, stage]))
    print("\n".join(lines))
    busy = sum(row[2] for row in rows)
    print(f"stage_times: {len(rows)} stages, first start to last end {(last - first) / 3600:.2f} h, "
          f"sum of stages {busy / 3600:.2f} h")
    if unread:
        print(f"stage_times: {len(unread)} logs without an elapsed time, not counted: "
              + " ".join(str(path.relative_to(arguments.build)) for path in unread[:8]))
    if arguments.csv:
        arguments.csv.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
