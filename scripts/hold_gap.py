"""Compare two tables of scripts/hold_gap.tcl: hold slack per endpoint, by class.

Run as: python3 scripts/hold_gap.py ESTIMATE.tsv EXTRACTION.tsv [--limit PS]

Endpoints are matched by mode and name. The difference is the extraction's
slack less the estimate's, so a negative figure is hold lost between the two.
For each mode and class it prints the count, the distribution of the
difference and the mean moves of the capturing and launching clock arrivals
(the reference register's for port paths). Only endpoints under --limit in
both tables are compared, since each table lists endpoints up to its own
slack bound. Any line that can't be read, or no endpoint to compare, is an
error.
"""

import argparse
import statistics
import sys

COLUMNS = ["mode", "endpoint", "class", "slack_ps", "startpoint", "capture_late_ps", "launch_early_ps"]


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit(f"hold_gap: {path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"hold_gap: {path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                row["slack_ps"] = float(row["slack_ps"])
                for key in ("capture_late_ps", "launch_early_ps"):
                    row[key] = float(row[key]) if row[key] else None
            except ValueError as error:
                raise SystemExit(f"hold_gap: {path}:{number}: {error}")
            rows[(row["mode"], row["endpoint"])] = row
    if not rows:
        raise SystemExit(f"hold_gap: {path}: no endpoint")
    return rows


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def mean_move(pairs, key):
    moves = [b[key] - a[key] for a, b in pairs if a[key] is not None and b[key] is not None]
    return f"{statistics.mean(moves):+.1f}" if moves else "--"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("extraction")
    parser.add_argument("--limit", type=float, default=40.0,
                        help="compare endpoints under this slack in both tables (ps)")
    args = parser.parse_args()
    estimate = read_table(args.estimate)
    extraction = read_table(args.extraction)
    groups = {}
    for key, after in extraction.items():
        before = estimate.get(key)
        if before is None or before["slack_ps"] >= args.limit or after["slack_ps"] >= args.limit:
            continue
        groups.setdefault((after["mode"], after["class"]), []).append((before, after))
    if not groups:
        raise SystemExit("hold_gap: no endpoint under the limit in both tables")
    print(f"hold slack at FF, extraction less estimate, endpoints under {args.limit:g} ps in both (ps)")
    print(f"{'mode':6} {'class':9} {'count':>6} {'worst':>7} {'p10':>7} {'median':>7} {'p90':>7} {'best':>7}"
          f" {'capture':>8} {'launch':>8} {'worst est':>9} {'worst ext':>9}")
    for (mode, kind), pairs in sorted(groups.items()):
        gaps = [after["slack_ps"] - before["slack_ps"] for before, after in pairs]
        print(f"{mode:6} {kind:9} {len(pairs):6d} {min(gaps):+7.1f} {quantile(gaps, 0.1):+7.1f}"
              f" {statistics.median(gaps):+7.1f} {quantile(gaps, 0.9):+7.1f} {max(gaps):+7.1f}"
              f" {mean_move(pairs, 'capture_late_ps'):>8} {mean_move(pairs, 'launch_early_ps'):>8}"
              f" {min(b['slack_ps'] for b, a in pairs):+9.1f} {min(a['slack_ps'] for b, a in pairs):+9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
