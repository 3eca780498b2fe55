#!/usr/bin/env python3
# =============================================================================
# merge_record.py  Merge each level's sign-off record into runs/signoff.csv
# =============================================================================

"""make signoff runs its levels side by side, each recording into a copy of
runs/signoff.csv as it stood at the start. This script writes the record
again from the start copy, with each named level's rows taken from that
level's own copy. A level whose copy is missing or holds none of its rows is
an error, so that a run that did not record is never taken for one that did.
"""

import argparse
import csv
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
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=CSV",
                        help="a level and the record that its run wrote")
    args = parser.parse_args()
    try:
        levels = {}
        for item in args.level:
            level, _, path = item.partition("=")
            if not level or not path:
                raise ValueError(f"--level {item}: give LEVEL=CSV")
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
