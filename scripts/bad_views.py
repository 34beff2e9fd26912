# Broken copies of the hand-off views, for the checks' failure runs

import argparse
import re
import sys


def shift_budget(source, target, report, step):
    # Take the port with the least setup slack in the reference timing, so the change shows
    ports = []
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if fields[:2] == ["setup", "end"] and "/" not in fields[2]:
                ports.append((float(fields[3]), fields[2]))
    if not ports:
        sys.exit(f"bad_views: no port among the setup endpoints of {report}")
    port = min(ports)[1]
    pattern = re.compile(r"^(set_(?:input|output)_delay )(-?[0-9.]+)( .*-max .*\[get_ports \{" + re.escape(port) + r"\}\])$")
    changed = 0
    out = []
    with open(source) as lines:
        for line in lines:
            match = pattern.match(line.rstrip("\n"))
            if match and not changed:
                line = f"{match.group(1)}{float(match.group(2)) + step:.6f}{match.group(3)}\n"
                changed = 1
            out.append(line)
    if not changed:
        sys.exit(f"bad_views: no -max budget of {port} in {source}")
    open(target, "w").writelines(out)
    print(f"bad_views: budget of {port} moved by {step:+g} ps in {target}")


def move_pin(source, target, pin, step):
    text = open(source).read()
    start = text.find(f"  PIN {pin}\n")
    match = re.compile(r"RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;").search(text, start)
    if start < 0 or not match:
        sys.exit(f"bad_views: no shape of pin {pin} in {source}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT  {x0 + step:.3f} {y0:.3f} {x1 + step:.3f} {y1:.3f} ;"
    open(target, "w").write(text[:match.start()] + moved + text[match.end():])
    print(f"bad_views: pin {pin} moved by {step:+g} um in {target}")


def drop_arc(source, target, pin):
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    kind = text.find("timing_type : rising_edge;", start)
    group = text.rfind("timing() {", start, kind)
    if start < 0 or kind < 0 or group < 0:
        sys.exit(f"bad_views: no clock-to-output arc of {pin} in {source}")
    depth = 0
    for end in range(group, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0 and text[end] == "}":
            break
    open(target, "w").write(text[:group] + text[end + 1:])
    print(f"bad_views: clock-to-output arc of {pin} dropped in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["sdc", "lef", "lib"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--report", help="reference timing, for sdc")
    parser.add_argument("--pin", default="dout0_tvalid")
    parser.add_argument("--step", type=float, default=10.0, help="ps for sdc, um for lef")
    args = parser.parse_args()
    if args.kind == "sdc":
        shift_budget(args.source, args.target, args.report, args.step)
    elif args.kind == "lef":
        move_pin(args.source, args.target, args.pin, args.step)
    else:
        drop_arc(args.source, args.target, args.pin)


if __name__ == "__main__":
    main()
