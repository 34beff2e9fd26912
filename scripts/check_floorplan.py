# Floorplan and scan check

import os
import re
import sys

import odb

PARTITION_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
HALO_PIN_EDGE = 2.0
HALO_OTHER_EDGE = 1.0
MAX_CHAIN_LENGTH = 800
MAX_CHANNEL = 12.0
MAX_SLVT_SHARE = 28.0
CLOCK_PIN_TOLERANCE = 1.0
ROW_ORDER = ["u_lane0", "u_lane1", "u_est", "u_lane2", "u_lane3"]
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1(\[[0-9]+\])?([$_].*)?$")
PHYSICAL_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"}
LEVEL_LAYERS = {
    "pnc_lane": ("M2", "M6", {"M6"}),
    "pnc_est": ("M2", "M6", {"M6"}),
    "mullano_pnc": ("M2", "M7", {"M9"}),
}
SECTIONS = {
    "mullano_pnc": "Top level ``mullano_pnc``",
    "pnc_lane": "Lane partition ``pnc_lane``",
    "pnc_est": "Estimator partition ``pnc_est``",
}
CHAIN_PARAMETERS = {"pnc_lane": "LANE_CHAINS", "pnc_est": "EST_CHAINS", "mullano_pnc": "TOP_CHAINS"}

failures = []
HALOS = {}


def report(check, passed, text):
    print(f"check_floorplan: {check}: {'pass' if passed else 'FAIL'}: {text}", flush=True)
    if not passed:
        failures.append(f"{check}: {text}")


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def read_halos(path):
    # Read halos from the DEF text, because the reader keeps them as a box and swaps
    # a left margin that is wider than the right one
    halos = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s.*\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
    with open(path) as design:
        for line in design:
            match = pattern.match(line)
            if match:
                halos[match.group(1)] = [int(v) for v in match.group(2, 3, 4, 5)]
    return halos


def read_design(level, layout_dir, block_lefs, def_name):
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("R", "L", "SL"):
        odb.read_lef(db, f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for memory in ("fakeram_256x128", "fakeram_256x64"):
        odb.read_lef(db, f"{platform}/lef/{memory}.lef")
    for lef in block_lefs:
        odb.read_lef(db, lef)
    path = os.path.join(layout_dir, def_name)
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    chip = odb.read_def(db.getTech(), path)
    if chip is None or chip.getBlock().getName() != level:
        raise RuntimeError(f"{path} holds no design {level}")
    HALOS.clear()
    HALOS.update(read_halos(path))
    return chip.getBlock()


def is_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in PHYSICAL_TYPES


def cell_area(block):
    return sum(microns(i.getMaster().getWidth(), block) * microns(i.getMaster().getHeight(), block)
               for i in block.getInsts() if is_cell(i))


def box_of(box, block):
    return [microns(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def keepout(inst, block):
    box = box_of(inst.getBBox(), block)
    margins = [microns(v, block) for v in HALOS.get(inst.getName(), [0, 0, 0, 0])]
    return [box[0] - margins[0], box[1] - margins[1], box[2] + margins[2], box[3] + margins[3]], margins


def pin_edges(inst, block):
    box = box_of(inst.getBBox(), block)
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        pin = box_of(iterm.getBBox(), block)
        for index, edge in enumerate("WSEN"):
            if abs(pin[index] - box[index]) < 1e-3:
                edges.add(edge)
    return edges


def bterm_edge(bterm, block):
    die = box_of(block.getDieArea(), block)
    pin = box_of(bterm.getBBox(), block)
    for index, edge in enumerate("WSEN"):
        if abs(pin[index] - die[index]) < 1e-3:
            return edge
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(level, layout_dir, block_lefs):
    block = read_design(level, layout_dir, block_lefs, "1_floorplan.def")
    core = box_of(block.getCoreArea(), block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    taken = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box, _ = keepout(inst, block)
            width = min(box[2], core[2]) - max(box[0], core[0])
            height = min(box[3], core[3]) - max(box[1], core[1])
            taken += max(0.0, width) * max(0.0, height)
    utilization = 100.0 * cell_area(block) / (core_area - taken)
    text = f"{utilization:.1f}% of the {core_area - taken:.0f} um2 that macros and halos leave free"
    if level == "mullano_pnc":
        report("utilization", True, text + " (the top's own cells; no target)")
    else:
        report("utilization", abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
               text + f", target {PARTITION_UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")


def check_halos(level, block):
    cells = [(box_of(i.getBBox(), block), i.getName()) for i in block.getInsts() if is_cell(i)]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() or level == "mullano_pnc":
            continue
        box = box_of(inst.getBBox(), block)
        edges = pin_edges(inst, block)
        needed = [HALO_PIN_EDGE if edge in edges else HALO_OTHER_EDGE for edge in "WSEN"]
        _, halo = keepout(inst, block)
        short = [edge for edge, have, need in zip("WSEN", halo, needed) if have < need - 1e-3]
        zone = [box[0] - needed[0], box[1] - needed[1], box[2] + needed[2], box[3] + needed[3]]
        intruders = [name for cell, name in cells if overlaps(cell, zone)]
        report("halo", not short and not intruders,
               f"{inst.getName()} pins {''.join(sorted(edges))}, halo W S E N {' '.join(f'{h:g}' for h in halo)}"
               + (f", short on {''.join(short)}" if short else "")
               + (f", {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))


def spec_edges(level):
    text = open("doc/interface.rst").read().splitlines()
    start = text.index(SECTIONS[level])
    edges = {}
    line = start
    while line < len(text) and not (text[line].startswith("===") and "Edge" in text[line + 1]):
        line += 1
    if line >= len(text):
        raise RuntimeError(f"no port table under {SECTIONS[level]}")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", text[line])]
    header = [text[line + 1][a:b + 1].strip() for a, b in columns]
    port_column = header.index("Port")
    edge_column = header.index("Edge")
    row = line + 3
    while not text[row].startswith("==="):
        cells = [text[row][a:b + 1].strip() if a < len(text[row]) else "" for a, b in columns]
        if cells[edge_column]:
            for name in re.findall(r"``([^`]+)``", cells[port_column]):
                edges[name] = cells[edge_column]
        row += 1
    patterns = {}
    for name, edge in edges.items():
        pattern = "^" + re.escape(name).replace(re.escape("<c>"), "[0-9]+") + "$"
        patterns[pattern] = edge
    return patterns


def check_pins(level, block):
    patterns = spec_edges(level)
    wrong = []
    unknown = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[[0-9]+\]$", "", bterm.getName())
        edge = [e for p, e in patterns.items() if re.match(p, base)]
        if not edge:
            unknown.append(bterm.getName())
            continue
        counted += 1
        if bterm_edge(bterm, block) != edge[0]:
            wrong.append(f"{bterm.getName()} on {bterm_edge(bterm, block)}, not {edge[0]}")
    report("pin sides", not wrong and not unknown,
           f"{counted} ports on their edges" + (f", {len(wrong)} wrong, such as {wrong[:3]}" if wrong else "")
           + (f", {len(unknown)} not in the specification, such as {unknown[:3]}" if unknown else ""))
    die = box_of(block.getDieArea(), block)
    clock = box_of(block.findBTerm("clk").getBBox(), block)
    offset = (clock[0] + clock[2]) / 2 - (die[0] + die[2]) / 2
    report("clock pin", bterm_edge(block.findBTerm("clk"), block) == "S" and abs(offset) <= CLOCK_PIN_TOLERANCE,
           f"clk {offset:+.2f} um from the middle of the south edge")
    bus = [b for b in block.getBTerms() if b.getName().startswith("rsb_in[")]
    crooked = []
    for bterm in bus:
        partner = block.findBTerm(bterm.getName().replace("rsb_in", "rsb_out"))
        if partner is None or abs(box_of(bterm.getBBox(), block)[1] - box_of(partner.getBBox(), block)[1]) > 1e-3:
            crooked.append(bterm.getName())
    report("bus pins", bool(bus) and not crooked,
           f"{len(bus)} rsb_in pins level with their rsb_out" + (f", {len(crooked)} not, such as {crooked[:3]}" if crooked else ""))


def check_macros(level, block):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    if level == "mullano_pnc":
        order = [i.getName() for i in sorted(macros, key=lambda i: i.getBBox().xMin())]
        turned = [i.getName() for i in macros if i.getOrient() != "R0"]
        levels = {i.getBBox().yMin() for i in macros}
        report("macro orientation", order == ROW_ORDER and not turned and len(levels) == 1,
               f"row {' '.join(order)}" + (f", turned {turned}" if turned else "") + f", {len(levels)} row heights")
        bus_rows = {}
        for inst in macros:
            for iterm in inst.getITerms():
                name = iterm.getMTerm().getName()
                if name.startswith("rsb_"):
                    bus_rows.setdefault(name, set()).add(iterm.getBBox().yMin())
        uneven = [name for name, rows in bus_rows.items() if len(rows) > 1]
        report("bus pins", bool(bus_rows) and not uneven,
               f"{len(bus_rows)} bus pins at one height in every partition" + (f", {len(uneven)} not" if uneven else ""))
        return
    groups = [("fakeram_256x128", 4)] if level == "pnc_lane" else []
    groups.append(("fakeram_256x64", 2))
    for master, count in groups:
        insts = sorted(by_master.get(master, []), key=lambda i: i.getBBox().xMin())
        orients = [i.getOrient() for i in insts]
        edges = ["".join(sorted(pin_edges(i, block))) for i in insts]
        levels = {i.getBBox().yMin() for i in insts}
        expected = ["MY", "R0"] * (count // 2)
        facing = ["E", "W"] * (count // 2)
        report("macro orientation", len(insts) == count and orients == expected and edges == facing and len(levels) == 1,
               f"{master}: {' '.join(orients)} west to east, pins {' '.join(edges)}, {len(levels)} row heights")


def is_repeater(inst):
    # Buffers, inverters and delay cells, also the clock flavours that repair may use on data
    master = inst.getMaster()
    inputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and re.search(r"(BUF|INV|HB)", master.getName()) is not None


def scan_loads(net, scan_flops):
    # Find the scan inputs and scan outputs that a net reaches, also through the buffers
    # and inverters that repair put on it
    loads = []
    ends = []
    pending = [net]
    seen = set()
    while pending and len(seen) < 256:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ends += [b.getName() for b in current.getBTerms() if b.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                loads.append(iterm)
            elif is_repeater(inst):
                pending += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
    return loads, ends


def partition_pins(net):
    # Find the partition pins that a net reaches, also through buffers and inverters
    pending = [net]
    seen = set()
    pins = []
    while pending and len(seen) < 64:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                pins.append(iterm)
            elif iterm.isInputSignal() and is_repeater(inst):
                pending += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
    return pins


def check_chains(level, block):
    expected = None
    for line in open("rtl/pnc_params.vh"):
        match = re.match(rf"\s*localparam\s+integer\s+{CHAIN_PARAMETERS[level]}\s*=\s*([0-9]+)", line)
        if match:
            expected = int(match.group(1))
    if expected is None:
        raise RuntimeError(f"no {CHAIN_PARAMETERS[level]} in rtl/pnc_params.vh")
    scan_flops = {i.getName() for i in block.getInsts() if i.findITerm("SI") is not None and not i.getMaster().isBlock()}
    plain_flops = [i.getName() for i in block.getInsts()
                   if re.match(r"^(DFF|DHL|DLL)", i.getMaster().getName())]
    report("scan swap", not plain_flops and bool(scan_flops),
           f"{len(scan_flops)} scan flops" + (f", {len(plain_flops)} flops without scan, such as {plain_flops[:3]}" if plain_flops else ""))
    visited = set()
    chains = []
    problems = []
    through_partitions = 0
    for bterm in block.getBTerms():
        match = re.match(r"^scan_in\[([0-9]+)\]$", bterm.getName())
        net = bterm.getNet()
        if not match or net is None:
            continue
        if partition_pins(net):
            through_partitions += 1
            continue
        length = 0
        last = None
        while True:
            loads, ends = scan_loads(net, scan_flops)
            if len(loads) > 1:
                problems.append(f"{bterm.getName()} branches at {net.getName()}")
                break
            if not loads:
                if ends:
                    chains.append((int(match.group(1)), length, ends[0], last))
                else:
                    problems.append(f"{bterm.getName()} stops at {net.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getName() in visited:
                problems.append(f"{inst.getName()} is on two chains")
                break
            visited.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"{inst.getName()} has no QN net")
                break
    if level == "mullano_pnc":
        partition_chains = sum(len([b for b in i.getMaster().getMTerms() if b.getName().startswith("scan_in[")])
                               for i in block.getInsts() if i.getMaster().isBlock())
        report("partition chains", through_partitions == partition_chains,
               f"{through_partitions} scan inputs reach the partitions' {partition_chains} chains")
    left_out = scan_flops - visited
    lengths = [length for _, length, _, _ in chains]
    report("scan chains", len(chains) == expected and not problems and not left_out,
           f"{len(chains)} chains of {expected}, {len(visited)} of {len(scan_flops)} scan flops"
           + (f", {problems[:3]}" if problems else "") + (f", {len(left_out)} left out" if left_out else ""))
    longest = max(lengths) if lengths else 0
    report("chain length", bool(lengths) and longest <= MAX_CHAIN_LENGTH,
           f"{min(lengths) if lengths else 0} to {longest} flops, limit {MAX_CHAIN_LENGTH}")
    mismatched = [f"scan_in[{bit}] to {end}" for bit, _, end, _ in chains if end != f"scan_out[{bit}]"]
    report("chain ports", not mismatched, "each chain ends at the scan output of its own index"
           + (f", not {mismatched[:3]}" if mismatched else ""))
    first_stages = [last.getName() for _, _, _, last in chains if last is not None and SYNC_FIRST_STAGE.search(last.getName())]
    report("chain ends", not first_stages, "no chain ends on a synchronizer's first stage"
           + (f", {first_stages}" if first_stages else ""))


def check_layers(level, layout_dir, block):
    low, high, supply = LEVEL_LAYERS[level]
    settings = {}
    with open(os.path.join(layout_dir, "reports", "summary_layout.txt")) as summary:
        for line in summary:
            key, _, value = line.strip().partition(" ")
            settings[key] = value
    if "min_signal_layer" not in settings or "max_signal_layer" not in settings:
        raise RuntimeError("summary_layout.txt has no routing layers")
    report("routing layers", settings["min_signal_layer"] == low and settings["max_signal_layer"] == high,
           f"signals on {settings['min_signal_layer']} to {settings['max_signal_layer']}, plan {low} to {high}")
    tech = block.getTech()
    top_level = tech.findLayer(high).getRoutingLevel()
    supply_layers = set()
    signal_high = []
    for bterm in block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= layers
        elif any(tech.findLayer(name).getRoutingLevel() > top_level for name in layers):
            signal_high.append(bterm.getName())
    report("supply pins", supply_layers == supply, f"supply pins on {' '.join(sorted(supply_layers))}, plan {' '.join(sorted(supply))}")
    report("signal pins", not signal_high, f"no signal pin above {high}" + (f", {signal_high[:3]}" if signal_high else ""))


def check_channels(level, block):
    if level != "mullano_pnc":
        return
    die = box_of(block.getDieArea(), block)
    parts = sorted((box_of(i.getBBox(), block) for i in block.getInsts() if i.getMaster().isBlock()), key=lambda b: b[0])
    widths = [("gap", b[0] - a[2]) for a, b in zip(parts, parts[1:])]
    widths.append(("south channel", min(p[1] for p in parts) - die[1]))
    widths.append(("north channel", die[3] - max(p[3] for p in parts)))
    wide = [f"{name} {width:.2f}" for name, width in widths if width > MAX_CHANNEL]
    report("channels", not wide, ", ".join(f"{name} {width:.2f}" for name, width in widths) + f" um, limit {MAX_CHANNEL:g}")
    strips = f"west strip {parts[0][0] - die[0]:.2f} um, east strip {die[2] - parts[-1][2]:.2f} um"
    cells = [box_of(i.getBBox(), block) for i in block.getInsts() if is_cell(i)]
    in_gaps = sum(1 for cell in cells for a, b in zip(parts, parts[1:])
                  if overlaps(cell, [a[2], a[1], b[0], a[3]]))
    report("gaps", in_gaps == 0, f"{in_gaps} cells in the gaps between partitions; {strips}")


def check_slvt(block):
    cells = [i.getMaster().getName() for i in block.getInsts() if is_cell(i)]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report("SLVT share", bool(cells) and share <= MAX_SLVT_SHARE, f"{slvt} of {len(cells)} cells, {share:.1f}%, limit {MAX_SLVT_SHARE:g}%")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in LEVEL_LAYERS:
        print("usage: check_floorplan.py LEVEL LAYOUT_DIR [BLOCK_LEF ...]")
        return 2
    level, layout_dir, block_lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    print(f"check_floorplan: {level} from {layout_dir}", flush=True)
    try:
        check_utilization(level, layout_dir, block_lefs)
        block = read_design(level, layout_dir, block_lefs, "6_placed.def")
        check_halos(level, block)
        check_pins(level, block)
        check_macros(level, block)
        check_chains(level, block)
        check_layers(level, layout_dir, block)
        check_channels(level, block)
        check_slvt(block)
    except Exception as error:
        report("run", False, f"the check could not run: {type(error).__name__}: {error}")
    if failures:
        print(f"check_floorplan: {level}: {len(failures)} failed")
        return 1
    print(f"check_floorplan: {level}: all passed")
    return 0


sys.exit(main())
