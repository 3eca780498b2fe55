#!/usr/bin/env python3
# =============================================================================
# merge_record.py  Merge each level's sign-off record into runs/signoff.csv
# =============================================================================

"""make signoff runs each level's sign-off into a copy of runs/signoff.csv as it
stood at the start. This script writes the record again from the start copy,
with each named level's rows taken from that level's own copy. A level whose
copy is missing or holds none of its rows, or whose sign-off report is older
than the start copy, is an error, so that a run that did not finish is never
taken for one that recorded.
"""

import argparse
import csv
import os
import sys


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["name", "figure", "value"]:
            raise ValueError(f"{path}: header is {header}, not name,figure,value")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != 3:
                raise ValueError(f"{path} line {number}: {len(row)} fields instead of 3")
            rows.append(row)
        return rows


def merge(start, levels):
    """start: rows; levels: {level: rows of its copy}. Returns the merged rows,
    the levels in the order of their first row in start, new levels last."""
    order = []
    by_level = {}
    for row in start:
        if row[0] not in by_level:
            order.append(row[0])
            by_level[row[0]] = []
        by_level[row[0]].append(row)
    for level, rows in levels.items():
        own = [row for row in rows if row[0] == level]
        if not own:
            raise ValueError(f"level {level}: its record holds none of its rows")
        if level not in by_level:
            order.append(level)
        by_level[level] = own
    return [row for level in order for row in by_level[level]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="record to write")
    parser.add_argument("--start", required=True, help="copy of the record from before the runs")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=CSV=REPORT",
                        help="a level, the record that its run wrote and its report.json")
    args = parser.parse_args()
    try:
        levels = {}
        started = os.path.getmtime(args.start)
        for item in args.level:
            parts = item.split("=")
            if len(parts) != 3 or not all(parts):
                raise ValueError(f"--level {item}: give LEVEL=CSV=REPORT")
            level, path, report = parts
            if not os.path.isfile(report) or os.path.getmtime(report) < started:
                raise ValueError(f"level {level}: no sign-off report from this run at {report}")
            levels[level] = read_rows(path)
        rows = merge(read_rows(args.start), levels)
    except (OSError, ValueError) as error:
        print(f"merge_record: {error}", file=sys.stderr)
        return 1
    with open(args.into, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"merge_record: {len(rows)} rows into {args.into}, levels {', '.join(levels)} from their runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
