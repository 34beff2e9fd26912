#!/usr/bin/env python3
"""SLVT share of each level and of the whole block"""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL_", "FILLER", "DECAP")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(pnc_lane|pnc_est)\s+(\S+)\s*\(", re.M)


def count(path):
    """Count the kit's logic cells of one netlist by threshold flavour"""
    with open(path) as handle:
        text = handle.read()
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for match in CELL.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    if sum(counts.values()) == 0:
        sys.exit(f"slvt share: FAIL, no cell of the kit in {path}")
    return counts, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="final netlist of mullano_pnc")
    parser.add_argument("lane", help="final netlist of pnc_lane")
    parser.add_argument("estimator", help="final netlist of pnc_est")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count each level and the partition instances in the top
    levels = {}
    for name, path in (("mullano_pnc", args.top), ("pnc_lane", args.lane), ("pnc_est", args.estimator)):
        levels[name], text = count(path)
        print(f"slvt share: read {path}")
        if name == "mullano_pnc":
            instances = {"pnc_lane": 0, "pnc_est": 0}
            for match in INSTANCE.finditer(text):
                instances[match.group(1)] += 1
    if instances != {"pnc_lane": 4, "pnc_est": 1}:
        sys.exit(f"slvt share: FAIL, the top holds {instances}, not four lanes and one estimator")

    # Report each level, then the whole with every partition instance counted
    whole = {flavour: 0 for flavour in FLAVOURS.values()}
    failed = False
    for name, counts in levels.items():
        copies = 1 if name == "mullano_pnc" else instances[name]
        for flavour, number in counts.items():
            whole[flavour] += copies * number
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total
        failed |= share > args.limit
        print(f"slvt share: {name:12s} {counts['SLVT']:6d} of {total:6d} cells, {share:5.1f}%, {copies} in the block")
    total = sum(whole.values())
    share = 100.0 * whole["SLVT"] / total
    failed |= share > args.limit
    print(f"slvt share: {'whole':12s} {whole['SLVT']:6d} of {total:6d} cells, {share:5.1f}%")
    if failed:
        sys.exit(f"slvt share: FAIL, a share is above {args.limit}%")
    print(f"slvt share: PASS, every share at most {args.limit}%")


if __name__ == "__main__":
    main()
