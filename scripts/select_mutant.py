#!/usr/bin/env python3
"""Fix the mutant choice of a mutated netlist"""

import argparse
import re
import sys


def fail(message):
    print(f"select_mutant: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--mutant", required=True, help="a mutant number, or 'none'")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # find the one module that reads the choice from a plusarg
    modules = list(re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule\s*$", text, re.M | re.S))
    if not modules:
        fail(f"no module in {args.netlist}")
    selectors = [match for match in modules if "$value$plusargs" in match.group(3)]
    if len(selectors) != 1:
        fail(f"{len(selectors)} modules read a plusarg, expected exactly 1")
    selector = selectors[0]
    port = re.fullmatch(r"\s*output\s+(?:wire\s+)?\[(\d+):0\]\s+(\w+)\s*", selector.group(2))
    if not port:
        fail(f"module {selector.group(1)} does not have one output bus: '{selector.group(2).strip()}'")
    width = int(port.group(1)) + 1

    # find its one instance
    instance_pattern = re.compile(
        r"^\s*" + re.escape(selector.group(1)) + r"\s+(\S+)\s*\(\s*\." + re.escape(port.group(2))
        + r"\s*\(\s*([\w\\\[\]:.]+)\s*\)\s*\);\s*$", re.M)
    instances = list(instance_pattern.finditer(text))
    if len(instances) != 1:
        fail(f"{len(instances)} instances of {selector.group(1)}, expected exactly 1")
    net = instances[0].group(2)

    # tie the choice to the mutant's bit, or to zero
    if args.mutant == "none":
        value = f"{width}'b0"
    else:
        number = int(args.mutant)
        if not 0 <= number < width:
            fail(f"mutant {number} is outside 0 to {width - 1}")
        value = f"{width}'b1 << {number}"
    tie = f"  assign {net} = {value};\n"

    # cut the selector module first, because it lies after the instance
    start, end = selector.span()
    text = text[:start] + text[end:]
    start, end = instances[0].span()
    text = text[:start] + tie + text[end:].lstrip("\n")
    if "$value$plusargs" in text:
        fail("a plusarg is still read after the edit")

    with open(args.output, "w") as handle:
        handle.write(text)
    label = "no mutant" if args.mutant == "none" else f"mutant {args.mutant}"
    print(f"select_mutant: {args.output}: {label}, {net} = {value}")


if __name__ == "__main__":
    main()
