# Pin tables of the top from its DEF

import argparse
import re
import sys

INTERFACES = [
    ("Main clock", r"^clk$"),
    ("Fabric clock", r"^hclk$"),
    ("Reset and test", r"^(rst_n|test_mode)$"),
    ("Scan", r"^scan_(en|in|out)"),
    ("Carrier 0 in", r"^cin0_"),
    ("Carrier 1 in", r"^cin1_"),
    ("Carrier 2 in", r"^cin2_"),
    ("Carrier 3 in", r"^cin3_"),
    ("Carrier 0 out", r"^dout0_"),
    ("Carrier 1 out", r"^dout1_"),
    ("Carrier 2 out", r"^dout2_"),
    ("Carrier 3 out", r"^dout3_"),
    ("Channel stream", r"^chs_"),
    ("Register bus", r"^ahb_"),
    ("Pass-through in", r"^rsb_in"),
    ("Pass-through out", r"^rsb_out"),
]
BEGIN = ".. begin pin tables"
END = ".. end pin tables"


def read_def_pins(path):
    """Return the die box and {pin: (direction, layer, box)} in um; supply pins get every box."""
    pins = {}
    scale = None
    die = None
    with open(path) as design:
        text = design.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        scale = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        die = [int(value) / scale for value in match.groups()] if scale else None
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if scale is None or die is None or section is None:
        raise ValueError(f"{path}: no units, die area or PINS section")
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not head or not place or not shapes:
            raise ValueError(f"{path}: unreadable pin entry '{entry[:80]}'")
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {head.group(1)} has orientation {place.group(3)}, which is not read")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, [(x + int(a)) / scale, (y + int(b)) / scale, (x + int(c)) / scale, (y + int(d)) / scale])
                 for layer, a, b, c, d in shapes]
        pins[head.group(1)] = (head.group(2), boxes)
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins read, {section.group(1)} declared")
    return die, pins


def side(box, die):
    for index, name in enumerate("WSEN"):
        if abs(box[index] - die[index]) < 1e-3:
            return name
    return "inside"


def centre(box, edge):
    return (box[1] + box[3]) / 2 if edge in "WE" else (box[0] + box[2]) / 2


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def interface_rows(die, pins):
    rows = []
    taken = set()
    for title, pattern in INTERFACES:
        names = sorted((name for name in pins if re.match(pattern, name)))
        if not names:
            raise ValueError(f"no pin of interface {title}")
        taken.update(names)
        boxes = [(name, pins[name][1][0]) for name in names]
        edges = sorted({side(box, die) for _, (_, box) in boxes})
        layers = sorted({layer for _, (layer, _) in boxes})
        spots = [centre(box, side(box, die)) for _, (_, box) in boxes]
        axis = "y" if edges[0] in "WE" else "x"
        rows.append([title, len(names), "".join(edges), ", ".join(layers),
                     f"{axis} {min(spots):.3f} to {max(spots):.3f}"])
    others = sorted(name for name in pins if name not in taken and pins[name][0] != "INOUT")
    if others:
        raise ValueError(f"pins in no interface: {' '.join(others[:5])}")
    return rows


def bus_runs(die, pins, prefix):
    """Group the bus bits into runs of equal pitch along their edge."""
    bits = sorted((bit_index(name), pins[name][1][0][1]) for name in pins if name.startswith(prefix + "["))
    spots = [(index, centre(box, side(box, die))) for index, box in bits]
    runs = []
    for index, spot in spots:
        if runs:
            run = runs[-1]
            pitch = spot - run["last"]
            if index == run["high"] + 1 and (run["pitch"] is None or abs(pitch - run["pitch"]) < 1e-4):
                run.update(high=index, last=spot, pitch=pitch)
                continue
        runs.append({"low": index, "high": index, "first": spot, "last": spot, "pitch": None})
    return [[f"{run['low']} to {run['high']}" if run["high"] > run["low"] else str(run["low"]),
             f"{run['first']:.3f}", f"{run['last']:.3f}", f"{run['pitch']:.3f}" if run["pitch"] else "-"]
            for run in runs]


def supply_rows(die, pins):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            raise ValueError(f"no supply pin {name}")
        boxes = pins[name][1]
        layers = sorted({layer for layer, _ in boxes})
        spots = sorted((box[0] + box[2]) / 2 for _, box in boxes)
        widths = sorted({round(box[2] - box[0], 3) for _, box in boxes})
        steps = sorted({round(b - a, 3) for a, b in zip(spots, spots[1:])})
        rows.append([name, ", ".join(layers), len(boxes), " ".join(f"{w:g}" for w in widths),
                     " ".join(f"{s:g}" for s in steps), f"{spots[0]:.3f} to {spots[-1]:.3f}"])
    return rows


def render(path):
    die, pins = read_def_pins(path)
    lines = [f".. Generated by scripts/pin_table.py from the top's final DEF; do not edit by hand.", ""]
    lines += table(["Interface", "Pins", "Edge", "Layer", "Centres (um)"], interface_rows(die, pins))
    lines += ["", "Pass-through bus, ``rsb_in`` on the west edge:", ""]
    lines += table(["Bits", "First y (um)", "Last y (um)", "Pitch (um)"], bus_runs(die, pins, "rsb_in"))
    lines += ["", "Pass-through bus, ``rsb_out`` on the east edge:", ""]
    lines += table(["Bits", "First y (um)", "Last y (um)", "Pitch (um)"], bus_runs(die, pins, "rsb_out"))
    lines += ["", "Supply pins:", ""]
    lines += table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)"], supply_rows(die, pins))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--update", help="document whose generated pin tables are replaced")
    args = parser.parse_args()

    try:
        lines = render(args.def_path)
    except (OSError, ValueError) as error:
        print(f"pin_table: FAIL: {error}", file=sys.stderr)
        return 1
    if not args.update:
        print("\n".join(lines))
        return 0

    with open(args.update) as document:
        text = document.read()
    start, stop = text.find(BEGIN + "\n"), text.find(END + "\n")
    if start < 0 or stop < start:
        print(f"pin_table: FAIL: no '{BEGIN}' and '{END}' lines in {args.update}", file=sys.stderr)
        return 1
    text = text[:start + len(BEGIN) + 1] + "\n" + "\n".join(lines) + "\n\n" + text[stop:]
    with open(args.update, "w") as document:
        document.write(text)
    print(f"pin_table: tables of {args.def_path} written into {args.update}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
