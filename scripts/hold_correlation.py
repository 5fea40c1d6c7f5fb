#!/usr/bin/env python3
"""Hold slack of the flow's extraction against sign-off's, endpoint by endpoint, at FF in both modes."""
import argparse
import csv
import statistics
import sys


def signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "min":
                endpoint = fields[5]
                value = float(fields[4])
                slacks[endpoint] = min(value, slacks.get(endpoint, value))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="mode, slack_ns, endpoint from hold_classes.tcl")
    parser.add_argument("--signoff", required=True, nargs=2, metavar=("FUNC_TSV", "SHIFT_TSV"))
    parser.add_argument("--below-ns", type=float, default=0.020)
    args = parser.parse_args()

    signoff = {"func": signoff_slacks(args.signoff[0]), "shift": signoff_slacks(args.signoff[1])}
    for mode, table in signoff.items():
        if not table:
            sys.exit(f"hold_correlation: no hold slacks read for {mode}")
    pairs = {"func": [], "shift": []}
    untimed = {"func": [], "shift": []}
    with open(args.flow) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            flow_slack = float(row["slack_ns"])
            if flow_slack > args.below_ns:
                continue
            other = signoff[row["mode"]].get(row["endpoint"])
            if other is None:
                untimed[row["mode"]].append(row["endpoint"])
                continue
            pairs[row["mode"]].append((flow_slack, other, row["endpoint"]))

    print(f"Endpoints with the flow's hold slack under {1000 * args.below_ns:.0f} ps at FF")
    print(f"{'mode':6} {'endpoints':>9} {'mean (ps)':>10} {'sd (ps)':>8} {'flow high by, max (ps)':>23}  endpoint")
    for mode, rows in pairs.items():
        if not rows:
            sys.exit(f"hold_correlation: no endpoints to compare in {mode}")
        differences = [1000 * (flow - other) for flow, other, _ in rows]
        worst = max(range(len(rows)), key=lambda index: differences[index])
        print(f"{mode:6} {len(rows):9d} {statistics.mean(differences):10.2f} {statistics.pstdev(differences):8.2f} "
              f"{differences[worst]:23.2f}  {rows[worst][2]}")
        flow_worst = min(rows)
        print(f"{'':6} worst by the flow {1000 * flow_worst[0]:.2f} ps, by sign-off {1000 * min(r[1] for r in rows):.2f} ps")
        if untimed[mode]:
            print(f"{'':6} {len(untimed[mode])} endpoints that sign-off does not time for hold, such as {untimed[mode][0]}")


if __name__ == "__main__":
    main()
