#!/usr/bin/env python3
"""Check that the kit cells which the RTL places by name reach the final netlist unchanged"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def instances(path):
    """Map each kit cell instance of a netlist to its master"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"kept cells: FAIL, cannot read {path}: {error.strerror}")
    found = {}
    for master, name in INSTANCE.findall(text):
        found[name.lstrip("\\")] = master
    if not found:
        sys.exit(f"kept cells: FAIL, no kit cell in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesized", help="netlist from synthesis")
    parser.add_argument("final", help="netlist of the final layout")
    parser.add_argument("patterns", nargs="+", help="instance name endings of the RTL's kit cells, such as u_bypass_gate")
    args = parser.parse_args()

    # Collect the kept cells as synthesis wrote them
    synthesized = instances(args.synthesized)
    final = instances(args.final)
    kept = {name: master for name, master in synthesized.items()
            if any(name == pattern or name.endswith("." + pattern) for pattern in args.patterns)}
    print(f"kept cells: {len(kept)} in {args.synthesized}")
    if not kept:
        sys.exit("kept cells: FAIL, no instance matches " + " ".join(args.patterns))

    # Look each one up in the final netlist
    failed = 0
    for name, master in sorted(kept.items()):
        if name not in final:
            print(f"kept cells: FAIL, {name} ({master}) is missing from {args.final}")
            failed += 1
        elif final[name] != master:
            print(f"kept cells: FAIL, {name} is {final[name]} in {args.final}, {master} after synthesis")
            failed += 1
        else:
            print(f"kept cells: {name} {master} kept")
    if failed:
        sys.exit(f"kept cells: FAIL, {failed} of {len(kept)} not kept")
    print(f"kept cells: PASS, {len(kept)} kept")


if __name__ == "__main__":
    main()
