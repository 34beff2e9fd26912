# Wire of the nets that carry a non-default rule, from a routed DEF
#
# For each net with a NONDEFAULTRULE, the length of its routed wire that keeps the rule and of
# the wire that the detailed router wrote as TAPER, at the default width and spacing. Prints the
# totals, the nets whose wire is mostly taper and the nets with the most taper.

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"rule wire: {message}")


def nets_section(def_text, def_path):
    start = def_text.find("\nNETS ")
    end = def_text.find("\nEND NETS", start)
    if start < 0 or end < start:
        fail(f"no NETS section in {def_path}")
    return def_text[start:end]


def statement_length(statement, net, dbu):
    """Length in um of one ROUTED or NEW statement; a via or a patch has none."""
    words = statement.split()
    if not words or not re.fullmatch(r"M\d+", words[0]):
        fail(f"net {net}: no routing layer in '{statement.strip()[:80]}'")
    rest = statement[statement.index(words[0]) + len(words[0]):]
    taper = bool(re.match(r"\s*TAPER\b", rest))
    if "RECT" in rest or "VIRTUAL" in rest:
        return taper, 0.0
    points = POINT.findall(rest)
    if not points:
        fail(f"net {net}: no point in '{statement.strip()[:80]}'")
    length = 0.0
    x0, y0 = points[0]
    if "*" in (x0, y0):
        fail(f"net {net}: a path starts at '*' in '{statement.strip()[:80]}'")
    for x, y in points[1:]:
        x = x0 if x == "*" else x
        y = y0 if y == "*" else y
        try:
            length += abs(int(x) - int(x0)) + abs(int(y) - int(y0))
        except ValueError:
            fail(f"net {net}: unparsed point in '{statement.strip()[:80]}'")
        x0, y0 = x, y
    return taper, length / dbu


def main():
    parser = argparse.ArgumentParser(description="wire of the nets with a non-default rule")
    parser.add_argument("def_path")
    parser.add_argument("--top", type=int, default=10, help="nets with the most taper to list")
    args = parser.parse_args()
    try:
        def_text = open(args.def_path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {args.def_path}")
    dbu = int(units.group(1))
    nets = []
    for entry in nets_section(def_text, args.def_path).split(";"):
        head = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if not head or "+ NONDEFAULTRULE" not in entry:
            continue
        net = head.group(1)
        routed = entry.find("+ ROUTED")
        if routed < 0:
            fail(f"net {net} carries a rule but has no routed wire")
        rule = taper = 0.0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry[routed:])[1:]:
            is_taper, length = statement_length(statement, net, dbu)
            if is_taper:
                taper += length
            else:
                rule += length
        nets.append((taper, rule, net))
    if not nets:
        fail(f"no net with a non-default rule in {args.def_path}")
    total_rule = sum(rule for _, rule, _ in nets)
    total_taper = sum(taper for taper, _, _ in nets)
    total = total_rule + total_taper
    print(f"{args.def_path}: {len(nets)} nets with a non-default rule, {total:.1f} um of wire")
    print(f"  with the rule {total_rule:.1f} um, written as taper {total_taper:.1f} um "
          f"({100 * total_taper / total:.1f}%)")
    mostly = sorted((n for n in nets if n[0] > n[1]), reverse=True)
    print(f"  nets with more taper than wire at the rule: {len(mostly)}")
    for taper, rule, net in mostly:
        print(f"    {net}: taper {taper:.1f} um, rule {rule:.1f} um")
    print(f"  the {args.top} nets with the most taper:")
    for taper, rule, net in sorted(nets, reverse=True)[:args.top]:
        print(f"    {net}: taper {taper:.1f} um, rule {rule:.1f} um")


if __name__ == "__main__":
    main()
