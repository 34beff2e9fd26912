# Check of the top's Liberty and LEF views

import argparse
import os
import re
import sys
import tomllib

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import read_def_pins  # noqa: E402

CLOCKS = {"clk", "hclk"}
# rst_n is asynchronous in func (interface specification, section Top level, and the
# constraints' main reset), so it needs no hold arc.
ASYNCHRONOUS = {"rst_n"}
PIN_TOLERANCE = 0.001
SPECIFICATION = "doc/interface.rst"
SIGNOFF_CONFIG = "signoff/{level}.toml"

failures = []

ARCS = """
set cell [get_lib_cells {%s/%s}]
set out {}
foreach pin [get_lib_pins {%s/%s/*}] {
  lappend out "port [get_name $pin] [get_property $pin direction]"
}
foreach arcs [$cell timing_arc_sets] {
  set from [$arcs from]
  set to [$arcs to]
  if {$from eq "NULL"} { set from - } else { set from [$from name] }
  if {$to eq "NULL"} { set to - } else { set to [$to name] }
  set early [expr {[$arcs sdf_cond] eq "" ? "late" : "early"}]
  lappend out "arc $from $to [string map {{ } _} [$arcs role]] $early"
}
join $out \\n
"""


def spec_edges(level):
    """Return {port pattern: edge} from the port table of the level in the interface specification."""
    titles = {"mullano_pnc": "Top level ``mullano_pnc``", "pnc_lane": "Lane partition ``pnc_lane``",
              "pnc_est": "Estimator partition ``pnc_est``"}
    lines = open(SPECIFICATION).read().splitlines()
    row = lines.index(titles[level])
    while not (lines[row].startswith("===") and "Edge" in lines[row + 1]):
        row += 1
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[row])]
    header = [lines[row + 1][a:b + 1].strip() for a, b in columns]
    port, edge = header.index("Port"), header.index("Edge")
    edges = {}
    row += 3
    while not lines[row].startswith("==="):
        cells = [lines[row][a:b + 1].strip() for a, b in columns]
        if cells[edge]:
            for name in re.findall(r"``([^`]+)``", cells[port]):
                edges["^" + re.escape(name).replace(re.escape("<c>"), "[0-9]+") + "$"] = cells[edge]
        row += 1
    if not edges:
        raise RuntimeError(f"no port edges under {titles[level]} in {SPECIFICATION}")
    return edges


def unused_ports(level):
    """Return the constant outputs and unread inputs that the sign-off configuration lists with their reason."""
    with open(SIGNOFF_CONFIG.format(level=level), "rb") as config:
        entries = tomllib.load(config).get("allow", [])
    listed = {"constant_output": set(), "unread_input": set()}
    for entry in entries:
        if entry.get("what") in listed:
            listed[entry["what"]].update(entry["names"])
    return listed["constant_output"], listed["unread_input"]


def listed(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return name in patterns or base in patterns


def report(check, passed, text):
    print(f"check_views: {check}: {'pass' if passed else 'FAIL'}: {text}", flush=True)
    if not passed:
        failures.append(f"{check}: {text}")


def read_liberty(design, path, level):
    if design.evalTclString(f"read_liberty {{{path}}}") in ("", "0"):
        raise RuntimeError(f"{path} was not read")
    text = open(path).read(4000)
    match = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not match:
        raise RuntimeError(f"no library name in {path}")
    library = match.group(1)
    ports = {}
    arcs = {}
    for line in design.evalTclString(ARCS % (library, level, library, level)).splitlines():
        fields = line.split()
        if fields[0] == "port":
            ports[fields[1]] = fields[2]
        elif fields[0] == "arc" and len(fields) == 5:
            arcs.setdefault(fields[2], set()).add((fields[1], fields[3]))
            if fields[3] == "Reg_Clk_to_Q":
                arcs.setdefault(fields[2], set()).add((fields[1], f"Reg_Clk_to_Q_{fields[4]}"))
        else:
            raise RuntimeError(f"unreadable line '{line}' from {path}")
    # Keep the bits of a bus, not the bus itself
    buses = {re.sub(r"\[\d+\]$", "", name) for name in ports if name.endswith("]")}
    ports = {name: direction for name, direction in ports.items() if name not in buses}
    return library, ports, arcs


def check_liberty(design, path, level, def_pins):
    library, ports, arcs = read_liberty(design, path, level)
    constant, unread = unused_ports(level)
    signal = {name: direction for name, (direction, _) in def_pins.items() if direction != "INOUT"}
    missing = sorted(set(signal) - set(ports))
    extra = sorted(set(ports) - set(signal))
    wrong = sorted(name for name in set(signal) & set(ports) if ports[name] != signal[name].lower())
    report(f"{library} ports", not missing and not extra and not wrong,
           f"{len(ports)} ports, {len(signal)} in the DEF"
           + (f", missing {missing[:3]}" if missing else "") + (f", not in the DEF {extra[:3]}" if extra else "")
           + (f", direction differs on {wrong[:3]}" if wrong else ""))

    bad_inputs, bad_outputs = [], []
    for name, direction in sorted(ports.items()):
        roles = arcs.get(name, set())
        if name in CLOCKS:
            if not any(role == "period" for _, role in roles):
                bad_inputs.append(f"{name} (no clock arcs)")
            continue
        if name in ASYNCHRONOUS:
            continue
        if direction == "input" and listed(name, unread) or direction == "output" and listed(name, constant):
            continue
        if direction == "input":
            for role in ("setup", "hold"):
                if not any(role == kind and source in CLOCKS for source, kind in roles):
                    bad_inputs.append(f"{name} (no {role} arc)")
        elif direction == "output":
            # The writer gives each output a late group and an early one, marked by an sdf_cond,
            # and hold at the top rests on the early one
            for side in ("late", "early"):
                if not any(kind == f"Reg_Clk_to_Q_{side}" and source in CLOCKS for source, kind in roles):
                    bad_outputs.append(f"{name} (no {side} arc)")
        else:
            bad_inputs.append(f"{name} ({direction})")
    inputs = sum(1 for direction in ports.values() if direction == "input")
    outputs = len(ports) - inputs
    report(f"{library} input arcs", not bad_inputs,
           f"{inputs} inputs, each a clock or with setup and hold arcs to a clock"
           + (f"; {len(bad_inputs)} without, such as {bad_inputs[:4]}" if bad_inputs else ""))
    report(f"{library} output arcs", not bad_outputs,
           f"{outputs} outputs, each with a late and an early clock-to-output arc"
           + (f"; {len(bad_outputs)} without, such as {bad_outputs[:4]}" if bad_outputs else ""))
    for name in sorted(ASYNCHRONOUS):
        kinds = sorted({kind for _, kind in arcs.get(name, set())})
        print(f"check_views: {library} asynchronous port {name}: arcs {', '.join(kinds) or 'none'}", flush=True)
    for title, names, direction in (("unread inputs", unread, "input"), ("constant outputs", constant, "output")):
        bits = sorted(name for name in ports if ports[name] == direction and listed(name, names))
        timed = [name for name in bits if arcs.get(name)]
        print(f"check_views: {library} {title} listed in the sign-off configuration: {len(bits)} bits, "
              f"{len(timed)} with arcs", flush=True)


def read_lef(tech_lef, lef, level):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    odb.read_lef(db, lef)
    master = db.findMaster(level)
    if master is None:
        raise RuntimeError(f"no macro {level} in {lef}")
    scale = db.getTech().getDbUnitsPerMicron()
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                boxes.append((layer.getName() if layer else "-",
                              [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]))
        pins[mterm.getName()] = (mterm.getIoType(), boxes)
    return [0.0, 0.0, master.getWidth() / scale, master.getHeight() / scale], pins


def bounding(boxes):
    return [min(b[0] for _, b in boxes), min(b[1] for _, b in boxes),
            max(b[2] for _, b in boxes), max(b[3] for _, b in boxes)]


def check_lef(tech_lef, lef, level, die, def_pins):
    outline, pins = read_lef(tech_lef, lef, level)
    report("LEF outline", all(abs(a - b) < PIN_TOLERANCE for a, b in zip(outline, die)),
           f"{outline[2]:.3f} x {outline[3]:.3f} um, DEF die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    moved = []
    for name in sorted(set(def_pins) & set(pins)):
        lef_boxes, def_boxes = pins[name][1], def_pins[name][1]
        if not lef_boxes:
            moved.append(f"{name} (no shape)")
            continue
        lef_layers = {layer for layer, _ in lef_boxes}
        def_layers = {layer for layer, _ in def_boxes}
        if lef_layers != def_layers:
            moved.append(f"{name} on {sorted(lef_layers)}, DEF {sorted(def_layers)}")
            continue
        lef_box, def_box = bounding(lef_boxes), bounding(def_boxes)
        if any(abs(a - b) > PIN_TOLERANCE for a, b in zip(lef_box, def_box)):
            moved.append(f"{name} at {', '.join(f'{v:.3f}' for v in lef_box)}, DEF {', '.join(f'{v:.3f}' for v in def_box)}")
    report("LEF pins", not missing and not extra and not moved,
           f"{len(pins)} pins, {len(def_pins)} in the DEF, each on the DEF's layer and box within {PIN_TOLERANCE} um"
           + (f"; missing {missing[:3]}" if missing else "") + (f"; not in the DEF {extra[:3]}" if extra else "")
           + (f"; {len(moved)} differ, such as {moved[:2]}" if moved else ""))

    # Hold every signal pin to the edge that the interface specification gives it
    patterns = spec_edges(level)
    wrong, unknown = [], []
    for name, (_, boxes) in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        base = re.sub(r"\[[0-9]+\]$", "", name)
        edge = [e for pattern, e in patterns.items() if re.match(pattern, base)]
        if not edge:
            unknown.append(name)
            continue
        box = bounding(boxes)
        sides = [side for index, side in enumerate("WSEN") if abs(box[index] - outline[index]) < PIN_TOLERANCE]
        if edge[0] not in sides:
            wrong.append(f"{name} on {''.join(sides) or 'no edge'}, not {edge[0]}")
    report("LEF pin sides", not wrong and not unknown,
           f"{len(pins) - 2} signal pins on the edges of the interface specification"
           + (f"; {len(wrong)} wrong, such as {wrong[:3]}" if wrong else "")
           + (f"; {len(unknown)} not in the specification, such as {unknown[:3]}" if unknown else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="mullano_pnc")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    try:
        die, def_pins = read_def_pins(args.def_path)
        print(f"check_views: {args.def_path}: {len(def_pins)} pins", flush=True)
        tech = openroad.Tech()
        design = openroad.Design(tech)
        for path in args.lib:
            check_liberty(design, path, args.level, def_pins)
        check_lef(args.tech_lef, args.lef, args.level, die, def_pins)
    except Exception as error:  # a check that cannot run fails
        report("read", False, f"{type(error).__name__}: {error}")
    if failures:
        print(f"check_views: FAIL, {len(failures)} failed", flush=True)
        sys.exit(1)
    print("check_views: pass", flush=True)


if __name__ == "__main__":
    main()
