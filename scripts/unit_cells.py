#!/usr/bin/env python3
# Cells of each unit in a synthesized netlist

import re
import sys

USAGE = """usage: unit_cells.py NETLIST=UNIT,UNIT,... [NETLIST=UNIT,...]

Counts the cells of a flat synthesized netlist by the unit (RTL instance of
the level's module) named at the start of each cell's hierarchical name.
Standard cells are split into logic, registers and clock gates. SRAM macros
and partitions held as black boxes are counted apart and left out of the
totals. Cells inside an SRAM or clock-gate wrapper get a row of their own.
Cells without a unit name are the level's own RTL and logic that synthesis
optimised across units. A cell named after a unit that is not listed stops
the script, as does an unreadable file or a line that it cannot parse.

Exit status: 0 on success, 1 on a bad netlist, 2 on bad arguments."""

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

NO_UNIT = "(no unit)"
SRAM_WRAPPERS = "SRAM wrappers"
GATE_WRAPPERS = "clock-gate wrappers"


class NetlistError(Exception):
    pass


def fail(message, status=1):
    print(f"unit-cells: {message}", file=sys.stderr)
    sys.exit(status)


def parse_arguments(arguments):
    if not arguments or any(a in ("-h", "--help") for a in arguments):
        print(USAGE, file=sys.stderr)
        sys.exit(2 if not arguments else 0)
    jobs = []
    for argument in arguments:
        path, separator, names = argument.partition("=")
        units = [name for name in names.split(",") if name]
        if not separator or not path or not units:
            print(USAGE, file=sys.stderr)
            fail(f"'{argument}' is not NETLIST=UNIT,UNIT,...", 2)
        jobs.append((path, units))
    return jobs


def strip_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")

    module = None
    ended = False
    cells = []
    cell = None
    in_header = False
    in_declaration = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{path}:{number}"

        # Skip blank lines and comments
        if not text or text.startswith("//") or (text.startswith("/*") and text.endswith("*/")):
            continue

        # Collect the pins of an open instance
        if cell is not None:
            if text == ");":
                cells.append(cell)
                cell = None
                continue
            pin = re.fullmatch(r"\.(\w+)\((.*)\),?", text)
            if not pin:
                raise NetlistError(f"{where}: cannot parse a pin of {cell['name']}: {text}")
            cell["pins"].append((pin.group(1), pin.group(2).strip()))
            continue

        # Follow statements that span lines
        if in_header:
            in_header = not text.endswith(");")
            continue
        if in_declaration:
            in_declaration = not text.endswith(";")
            continue

        if text.startswith("module "):
            if module is not None:
                raise NetlistError(f"{where}: a second module, {text.split()[1]}; the netlist must be flat")
            module = re.match(r"module\s+([\w$]+)", text).group(1)
            in_header = not text.endswith(");")
            continue
        if text == "endmodule":
            ended = True
            continue
        if ended:
            raise NetlistError(f"{where}: text after endmodule: {text}")
        if re.match(r"(input|output|inout|wire|assign)\b", text):
            in_declaration = not text.endswith(";")
            continue

        # Open an instance
        start = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text)
        if start and module is not None:
            cell = {"type": start.group(1), "name": strip_name(start.group(2)), "pins": []}
            continue
        raise NetlistError(f"{where}: cannot parse: {text}")

    if cell is not None:
        raise NetlistError(f"{path}: ends inside instance {cell['name']}")
    if module is None:
        raise NetlistError(f"{path}: no module")
    if not ended:
        raise NetlistError(f"{path}: no endmodule, the file is cut short")
    if not cells:
        raise NetlistError(f"{path}: no cells")
    return module, cells


def kind_of(cell_type):
    if not STANDARD_CELL.search(cell_type):
        return "macro"
    if CLOCK_GATE.match(cell_type):
        return "gate"
    if REGISTER.match(cell_type):
        return "register"
    return "logic"


def wrapper_paths(cells):
    # Find the wrappers by what they hold: an SRAM macro or a clock gate as u_macro or u_icg
    sram, gate = set(), set()
    for cell in cells:
        path, _, leaf = cell["name"].rpartition(".")
        if not path:
            continue
        kind = kind_of(cell["type"])
        if kind == "macro" and leaf == "u_macro":
            sram.add(path)
        elif kind == "gate" and leaf == "u_icg":
            gate.add(path)
    return sram, gate


def row_of(name, units, sram, gate):
    head = name.split(".", 1)[0]
    if "." not in name:
        return NO_UNIT, None
    if head not in units:
        return None, head
    path = name
    while "." in path:
        path = path.rpartition(".")[0]
        if path in sram:
            return SRAM_WRAPPERS, head
        if path in gate:
            return GATE_WRAPPERS, head
    return head, head


def count(path, units):
    print(f"unit-cells: reading {path}")
    module, cells = read_netlist(path)
    print(f"unit-cells: {module}, {len(cells)} cells")
    sram, gate = wrapper_paths(cells)

    rows = {name: {"logic": 0, "register": 0, "gate": 0, "macro": 0} for name in
            units + [SRAM_WRAPPERS, GATE_WRAPPERS, NO_UNIT]}
    unit_of = {}
    unknown = []
    for cell in cells:
        row, head = row_of(cell["name"], units, sram, gate)
        if row is None:
            unknown.append(cell["name"])
            continue
        rows[row][kind_of(cell["type"])] += 1
        unit_of[cell["name"]] = head
    if unknown:
        heads = sorted({name.split(".", 1)[0] for name in unknown})
        raise NetlistError(f"{path}: cells that match no unit of {module}: {len(unknown)}, "
                           f"first {unknown[0]}, prefixes {' '.join(heads[:8])}")
    empty = [unit for unit in units if not any(rows[unit].values())]
    if empty:
        raise NetlistError(f"{path}: no cells for unit {', '.join(empty)} of {module}")

    # Trace each unnamed cell to the units that drive its inputs
    driver = {}
    for cell in cells:
        for pin, net in cell["pins"]:
            if pin in OUTPUT_PINS:
                driver[strip_name(net)] = cell["name"]
    kind = {cell["name"]: kind_of(cell["type"]) for cell in cells}
    fed = {}
    for cell in cells:
        if cell["name"] not in unit_of or unit_of[cell["name"]] is not None:
            continue
        drivers = [driver.get(strip_name(net)) for pin, net in cell["pins"] if pin not in OUTPUT_PINS]
        sources = {unit_of.get(name) for name in drivers} - {None}
        if len(sources) == 1:
            key = sources.pop()
        else:
            key = "several units" if sources else "no unit"
        if cell["type"].startswith("INV") and all(kind.get(name) == "register" for name in drivers):
            key += ", inverters on registers"
        else:
            key += ", other"
        fed[key] = fed.get(key, 0) + 1
    return module, rows, fed


def show(module, rows, fed):
    print(f"\n{module}")
    print(f"  {'Unit':<22}{'Logic':>8}{'Registers':>11}{'Gates':>7}{'Total':>8}{'Macros':>8}")
    sums = {"logic": 0, "register": 0, "gate": 0, "macro": 0}
    for name, row in rows.items():
        total = row["logic"] + row["register"] + row["gate"]
        if not total and not row["macro"]:
            continue
        for key in sums:
            sums[key] += row[key]
        print(f"  {name:<22}{row['logic']:>8,}{row['register']:>11,}{row['gate']:>7,}{total:>8,}{row['macro']:>8,}")
    total = sums["logic"] + sums["register"] + sums["gate"]
    print(f"  {'level':<22}{sums['logic']:>8,}{sums['register']:>11,}{sums['gate']:>7,}{total:>8,}{sums['macro']:>8,}")
    if fed:
        print("  cells without a unit name, by the unit that drives their inputs:")
        for key in sorted(fed, key=lambda k: -fed[k]):
            print(f"    {key:<42}{fed[key]:>6,}")


def main():
    jobs = parse_arguments(sys.argv[1:])
    try:
        results = [count(path, units) for path, units in jobs]
    except NetlistError as error:
        fail(str(error))
    for result in results:
        show(*result)
    print(f"\nunit-cells: {len(results)} netlists counted")


if __name__ == "__main__":
    main()
