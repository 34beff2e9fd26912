#!/usr/bin/env python3
"""Drift of endpoint slacks from one stage to a later one"""

import argparse
import sys

CHECKS = (("fast", "min", "hold at FF"), ("slow", "max", "setup at SS"))


def read_ends(path):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("fast", "slow") or fields[1] not in ("min", "max"):
                sys.exit(f"slack drift: FAIL, {path}:{number}: unreadable line '{line.rstrip()}'")
            try:
                ends[tuple(fields[:3])] = float(fields[3])
            except ValueError:
                sys.exit(f"slack drift: FAIL, {path}:{number}: slack '{fields[3]}' is no number")
    if not ends:
        sys.exit(f"slack drift: FAIL, {path} holds no end")
    return ends


def main():
    parser = argparse.ArgumentParser(description="Compare the endpoint slacks of a stage with a later stage's.")
    parser.add_argument("stage", help="ends of the earlier stage, from flow/endpoint_slack.tcl")
    parser.add_argument("later", help="ends of the later stage")
    parser.add_argument("--below", type=float, default=20.0, help="take ends under this slack at the earlier stage, in ps")
    args = parser.parse_args()

    stage = read_ends(args.stage)
    later = read_ends(args.later)
    print(f"slack drift: {args.stage} to {args.later}, ends under {args.below} ps at the first")
    for corner, side, title in CHECKS:
        drops = sorted(later[key] - value for key, value in stage.items()
                       if key[:2] == (corner, side) and key in later and value < args.below)
        if not drops:
            sys.exit(f"slack drift: FAIL, no {title} end in both files")
        count = len(drops)
        print(f"  {title}: {count} ends, change worst {drops[0]:.1f} ps, 1st percentile {drops[count // 100]:.1f} ps, "
              f"median {drops[count // 2]:.1f} ps")


if __name__ == "__main__":
    main()
