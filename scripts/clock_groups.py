#!/usr/bin/env python3
"""Clock latency by clock gate group, from the sink tables of scripts/clock_latency.tcl."""

import argparse
import csv
import statistics
import sys


def read_sinks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"clock groups: {path} has no rows")
    for row in rows:
        row["arrival_ps"] = float(row["arrival_ps"])
        row["levels"] = int(row["levels"])
        row["x_um"] = float(row["x_um"])
        row["y_um"] = float(row["y_um"])
    return rows


def group_of(row, kinds):
    """Group name of a sink: its gate, or the clock for the free-running registers."""
    branch = row["branch"]
    if branch == row["clock"]:
        return f"{branch} ungated"
    if kinds.get(branch) == "spare_gate":
        return "spare gates"
    return branch


def summarize(rows):
    kinds = {row["sink"]: row["kind"] for row in rows}
    groups = {}
    for row in rows:
        if row["kind"] == "buffer":
            continue
        kind = "register" if row["kind"] in ("register", "spare_register") else row["kind"]
        key = (row["clock"], group_of(row, kinds), kind)
        groups.setdefault(key, []).append(row)
    return groups


def skew(rows, clock):
    """Latest minus earliest arrival over every register of one clock."""
    times = [row["arrival_ps"] for row in rows
             if row["clock"] == clock and row["kind"] in ("register", "spare_register")]
    return max(times) - min(times), statistics.fmean(times)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="CORNER=clock_sinks_CORNER.csv")
    parser.add_argument("--out", required=True, help="summary table (csv)")
    args = parser.parse_args()

    corners = {}
    for item in args.tables:
        corner, path = item.split("=", 1)
        corners[corner] = summarize(read_sinks(path))
        rows = read_sinks(path)
        for clock in ("core_clk", "cfg_clk"):
            spread, mean = skew(rows, clock)
            print(f"clock groups: {corner} {clock} registers mean {mean:.1f} ps, skew {spread:.1f} ps")

    first = next(iter(corners.values()))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["clock", "group", "kind", "sinks", "levels_min", "levels_max"]
        for corner in corners:
            header += [f"{corner}_earliest_ps", f"{corner}_mean_ps", f"{corner}_latest_ps"]
        writer.writerow(header)
        for key in sorted(first, key=lambda key: statistics.fmean(r["arrival_ps"] for r in first[key])):
            rows = first[key]
            line = [*key, len(rows), min(r["levels"] for r in rows), max(r["levels"] for r in rows)]
            for groups in corners.values():
                times = [r["arrival_ps"] for r in groups.get(key, [])]
                if not times:
                    sys.exit(f"clock groups: {key} is missing at one corner")
                line += [f"{min(times):.1f}", f"{statistics.fmean(times):.1f}", f"{max(times):.1f}"]
            writer.writerow(line)


if __name__ == "__main__":
    main()
