"""Sums up checks/hold_estimates.tcl: for the tree stage's and the route stage's wire model, the
difference between its hold slack and that of extraction on the same pins (estimate minus
extracted, so a negative figure is a pessimistic estimate), as the median and the 10th and 90th
percentiles, and the pins that the model puts below zero while extraction leaves them at or above
it. An empty or broken table stops the run."""

import argparse
import csv
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    args = parser.parse_args()
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold estimates: {args.table} has no rows")
    print(f"hold slack at FF, {len(rows)} register inputs under the limit on extracted wires")
    for model in ("placement", "global"):
        diffs = sorted(float(row[model]) - float(row["extracted"]) for row in rows)
        false_misses = sum(1 for row in rows if float(row[model]) < 0 <= float(row["extracted"]))
        deciles = statistics.quantiles(diffs, n=10)
        print(f"{model:9} minus extracted: median {statistics.median(diffs):+.1f} ps, "
              f"10% {deciles[0]:+.1f} ps, 90% {deciles[-1]:+.1f} ps; "
              f"{false_misses} pins below zero there but not when extracted")


if __name__ == "__main__":
    main()
