#!/usr/bin/env python3
# Netlist edits for equivalence jobs

import argparse
import re
import sys

CELL = re.compile(r"\b(INV|BUF)x(\w+?)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\()([^;]*?\.Y\(\s*(\w+)[^)]*\)[^;]*;)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.M)


def drop_output(text, name):
    # Take the port out of the module header and keep its net as a wire
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, removed = re.subn(r"\b%s\b\s*,?\s*" % re.escape(name), "", header, count=1)
    declaration = re.compile(r"^(\s*)output(\s+\[[^]]*\])?\s+%s\s*;" % re.escape(name), re.M)
    body, declared = declaration.subn(r"\1wire\2 %s;" % name, body, count=1)
    if not removed or not declared:
        sys.exit("edit_netlist: no output %s" % name)
    header = re.sub(r",(\s*)$", r"\1", header)
    print("edit_netlist: output %s is now a wire" % name)
    return header + body


def invert_output(text):
    # Swap the inverter or buffer that drives the first output port it finds
    outputs = set(OUTPUT.findall(text))
    for cell in CELL.finditer(text):
        if cell.group(6) in outputs:
            swap = ("BUFx2" if cell.group(1) == "INV" else "INVx2") + "_ASAP7_75t_" + cell.group(3)
            print("edit_netlist: %sx%s_ASAP7_75t_%s drives %s and becomes %s"
                  % (cell.group(1), cell.group(2), cell.group(3), cell.group(6), swap))
            return text[:cell.start()] + swap + cell.group(4) + cell.group(5) + text[cell.end():]
    sys.exit("edit_netlist: no inverter or buffer drives an output")


def main():
    parser = argparse.ArgumentParser(description="Change a flat netlist in place.")
    parser.add_argument("netlist")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="turn an output port into a wire")
    parser.add_argument("--invert-output", action="store_true",
                        help="invert one output by swapping its driving inverter or buffer")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    for name in args.drop_output:
        text = drop_output(text, name)
    if args.invert_output:
        text = invert_output(text)
    with open(args.netlist, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
