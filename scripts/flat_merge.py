#!/usr/bin/env python3
"""Join the two corners' flat timing reports into one"""

import argparse
import sys

SECTIONS = ("totals", "hops", "clock", "worst")


def fail(message):
    sys.exit(f"flat merge: FAIL, {message}")


def read_part(path, corner):
    sections = {}
    mode = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("mode "):
                mode = line
            elif line.startswith("[") and line.endswith("]"):
                current = line[1:-1]
                if current != "end":
                    sections[current] = []
            elif current in SECTIONS and line:
                if current != "hops" and not line.startswith(corner + " "):
                    fail(f"{path}:{number}: line of another corner than {corner}: '{line}'")
                sections[current].append(line)
            elif line:
                fail(f"{path}:{number}: unreadable line '{line}'")
    missing = [name for name in SECTIONS if not sections.get(name)]
    if mode is None or current != "end" or missing:
        fail(f"{path} lacks {', '.join(missing) or 'its mode or end'}")
    return mode, sections


def main():
    parser = argparse.ArgumentParser(description="Join the SS and FF flat timing reports of one mode.")
    parser.add_argument("slow", help="report of the SS session")
    parser.add_argument("fast", help="report of the FF session")
    parser.add_argument("out", help="joined report")
    args = parser.parse_args()

    slow_mode, slow = read_part(args.slow, "ss")
    fast_mode, fast = read_part(args.fast, "ff")
    if slow_mode != fast_mode:
        fail(f"the reports are of two modes, '{slow_mode}' and '{fast_mode}'")

    # Join each hop's figures, SS first
    fast_hops = {line.split()[0]: line.split(None, 1)[1] for line in fast["hops"]}
    hops = []
    for line in slow["hops"]:
        name, figures = line.split(None, 1)
        if name not in fast_hops:
            fail(f"hop {name} is missing from {args.fast}")
        hops.append(f"{name} {figures} {fast_hops.pop(name)}")
    if fast_hops:
        fail(f"hops {', '.join(sorted(fast_hops))} are missing from {args.slow}")

    with open(args.out, "w") as out:
        out.write(slow_mode + "\n")
        for name in SECTIONS:
            out.write(f"[{name}]\n")
            lines = hops if name == "hops" else slow[name] + fast[name]
            out.write("".join(line + "\n" for line in lines))
        out.write("[end]\n")
    print(f"flat merge: {args.out} from {args.slow} and {args.fast}, {len(hops)} hops")


if __name__ == "__main__":
    main()
