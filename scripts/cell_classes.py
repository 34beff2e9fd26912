#!/usr/bin/env python3
"""Placed cells by class and hold buffers by path class"""

import argparse
import collections
import re
import sys

KIT = "_ASAP7_75t_"
PARTITIONS = ("pnc_lane", "pnc_est")
LEVELS = ("mullano_pnc", "pnc_lane", "pnc_est")
COPIES = {"mullano_pnc": 1, "pnc_lane": 4, "pnc_est": 1}

KIT_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
MACRO_OUTPUTS = {"rd_out"}
SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFERING = re.compile(r"^(BUF|INV|CKINV|HB)")

BIT = re.compile(r"\[\d+\]$")
REGISTER = re.compile(r"(\[\d+\])*\$.*$")

CLASSES = ("logic", "registers", "clock tree", "repair", "hold", "physical", "macros", "partitions")
CELL_CLASSES = ("logic", "registers", "clock tree", "repair", "hold")

# Names that the layout flow gives the cells it adds, with the class and the kind
INSERTED = (
    (re.compile(r"^hold\d+$"), "hold", "hold buffers"),
    (re.compile(r"^clkbuf_memory_"), "clock tree", "memory clock buffers"),
    (re.compile(r"^clk(buf|load)_"), "clock tree", "tree buffers"),
    (re.compile(r"^clk_buf_"), "clock tree", "top trunk"),
    (re.compile(r"^clk_pad_"), "clock tree", "top trunk pads"),
    (re.compile(r"^clk_trim_"), "clock tree", "top trunk pads added on the extracted wires"),
    (re.compile(r"^(input|output)\d+$"), "repair", "port buffers"),
    (re.compile(r"^(load_slew|max_length|wire)\d+$"), "repair", "slew, load and wire buffers"),
    (re.compile(r"^rebuffer\d+$"), "repair", "setup rebuffering"),
    (re.compile(r"^remap\d+$"), "repair", "remapped gates"),
)


def fail(message):
    sys.exit(f"cell classes: FAIL, {message}")


# Netlist reading

TOKEN = re.compile(r"\\\S+|\d+'[bhdo][0-9a-fA-FxzXZ_]+|[A-Za-z_$][\w$]*(?:\[\d+\])?|\[\d+\]|[.(){},=:\[\]]|\S")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = []
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.M)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, expected one flat module")
        self.module = modules[0]
        body = text[text.index(";", text.index("module")) + 1:]
        if "endmodule" not in body:
            fail(f"{path} has no endmodule")
        body = body[:body.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                self.read_statement(statement)

    def read_statement(self, statement):
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if not match:
                fail(f"{self.path}: cannot read '{statement[:60]}'")
            if keyword == "wire":
                return
            for name in match.group(4).split(","):
                name = clean(name)
                msb = match.group(2)
                bits = [name] if msb is None else [f"{name}[{bit}]" for bit in self.bit_range(int(msb), int(match.group(3)))]
                self.ports[name] = (keyword, bits)
            return
        if keyword == "assign":
            match = re.match(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s?|\S+)$", statement)
            if not match:
                fail(f"{self.path}: cannot read '{statement[:60]}'")
            self.aliases.append((clean(match.group(1)), clean(match.group(2))))
            return
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{self.path}: cannot read '{statement[:60]}'")
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if name in self.instances:
            fail(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, self.read_pins(pins, name))

    @staticmethod
    def bit_range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def read_pins(self, text, name):
        tokens = TOKEN.findall(text)
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                fail(f"{self.path}: cannot read the pins of {name}")
            pin = clean(tokens[index + 1])
            index += 3
            nets = []
            depth = 0
            while True:
                token = tokens[index]
                index += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token in "{},":
                    continue
                elif token.startswith("["):
                    nets[-1] = nets[-1] + token
                else:
                    nets.append(clean(token))
            pins[pin] = nets
        return pins


def read_def(path):
    components = {}
    in_components = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("-"):
                fields = line.split()
                name = fields[1].replace("\\", "")
                status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", line)
                components[name] = (fields[2], status.group(1) if status else "UNPLACED")
    if not components:
        fail(f"{path} has no COMPONENTS section")
    return components


# Classification

def classify(name, master, reference):
    """Return (class, kind) of one instance, or None when no rule matches"""
    if master in PARTITIONS:
        return "partitions", master
    if master.startswith("fakeram_"):
        return "macros", "memories"
    if KIT not in master:
        return None
    cell = master.split(KIT)[0]
    if PHYSICAL.match(cell):
        return "physical", "taps" if cell.startswith("TAPCELL") else "fill"
    for pattern, group, kind in INSERTED:
        if pattern.match(name):
            if group in ("hold", "clock tree") and not BUFFERING.match(cell):
                return None
            return group, kind
    if name in reference:
        if cell.startswith("ICG"):
            return "clock tree", "clock gates (RTL)"
        if SEQUENTIAL.match(cell):
            scan = cell.startswith("SDF") and not reference[name].split(KIT)[0].startswith("SDF")
            return "registers", "scan flops (swapped)" if scan else "flip-flops"
        resized = reference[name] != master
        return "logic", "resized" if resized else "as synthesized"
    # A tie cell is named after the cell whose input it holds, a synthesized cell or a repair buffer
    tie = re.match(r"^(.+)_\d+$", name)
    if cell.startswith("TIE") and tie:
        load = tie.group(1)
        if load in reference or re.match(r"^(load_slew|max_length|wire|rebuffer|input|output)\d+$", load):
            return "repair", "tie cells"
    return None


class Level:
    def __init__(self, level, netlist, def_path, reference):
        self.level = level
        self.netlist = netlist
        self.counts = collections.Counter()
        self.kinds = collections.Counter()
        self.classes = {}
        self.def_only = 0
        unknown = []
        for name, (master, _) in netlist.instances.items():
            found = classify(name, master, reference)
            if found is None:
                unknown.append(f"{name} ({master})")
                continue
            self.classes[name] = found[0]
            self.counts[found[0]] += 1
            self.kinds[found] += 1
        if def_path:
            self.check_def(read_def(def_path), unknown)
        if unknown:
            listed = "\n".join(f"  {entry}" for entry in unknown[:40])
            fail(f"{len(unknown)} instances of {level} in {netlist.path} match no rule:\n{listed}")
        if level == "mullano_pnc" and self.counts["partitions"] != 5:
            fail(f"{netlist.path} holds {self.counts['partitions']} partitions, expected five")
        if level != "mullano_pnc" and self.counts["partitions"]:
            fail(f"{netlist.path} holds partitions, so it is no partition's netlist")
        total = sum(self.counts.values())
        if total != len(netlist.instances) + self.def_only:
            fail(f"{level}: the classes sum to {total}, not to the {len(netlist.instances) + self.def_only} instances")

    def check_def(self, components, unknown):
        """Hold the DEF to the netlist: the same cells, plus taps and fill"""
        missing = [name for name in self.netlist.instances if name not in components]
        if missing:
            fail(f"{len(missing)} instances of {self.netlist.path} are not in the DEF, such as {missing[:3]}")
        for name, (master, status) in components.items():
            if status == "UNPLACED":
                unknown.append(f"{name} ({master}, unplaced)")
            if name in self.netlist.instances:
                if self.netlist.instances[name][0] != master:
                    fail(f"{name} is {self.netlist.instances[name][0]} in the netlist and {master} in the DEF")
                continue
            cell = master.split(KIT)[0]
            if KIT not in master or not PHYSICAL.match(cell):
                unknown.append(f"{name} ({master}, in the DEF only)")
                continue
            kind = "taps" if cell.startswith("TAPCELL") else "fill"
            self.counts["physical"] += 1
            self.kinds[("physical", kind)] += 1
            self.def_only += 1

    def cells(self):
        return sum(self.counts[name] for name in CELL_CLASSES)


def print_table(title, counts, kinds):
    cells = sum(counts[name] for name in CELL_CLASSES)
    print(f"cell classes: {title}")
    print(f"  {'class':34s} {'count':>8s} {'share':>7s}")
    for name in CLASSES:
        if not counts[name] and name in ("partitions", "macros", "physical"):
            continue
        share = f"{100.0 * counts[name] / cells:6.1f}%" if name in CELL_CLASSES and cells else "      -"
        print(f"  {name:34s} {counts[name]:8,d} {share}")
        for (group, kind), number in sorted(kinds.items()):
            if group == name and len([k for k in kinds if k[0] == name]) > 1:
                print(f"    {kind:32s} {number:8,d}")
    print(f"  {'cells (no taps, fill, macros)':34s} {cells:8,d}  100.0%")
    print(f"  {'cells with taps and fill':34s} {cells + counts['physical']:8,d}")


# Hold chains

class Graph:
    """Drivers and loads of every net of one level"""

    def __init__(self, netlist, directions):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for port, (direction, bits) in netlist.ports.items():
            for bit in bits:
                node = ("port", bit)
                if direction == "input":
                    self.drivers[find(bit)].append(node)
                else:
                    self.loads[find(bit)].append(node)
        for name, (master, pins) in netlist.instances.items():
            outputs = directions(master)
            self.pins[name] = {}
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    if re.match(r"^\d+'", net):
                        continue
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    net = find(net)
                    node = ("pin", name, pin_bit, pin)
                    if outputs(pin):
                        self.drivers[net].append(node)
                    else:
                        self.loads[net].append(node)
                    self.pins[name][pin_bit] = net


def pin_directions(partition_ports):
    def directions(master):
        if master in partition_ports:
            outputs = {port for port, (direction, _) in partition_ports[master].items() if direction == "output"}
            return lambda pin: pin in outputs
        if master.startswith("fakeram_"):
            return lambda pin: pin in MACRO_OUTPUTS
        return lambda pin: pin in KIT_OUTPUTS
    return directions


class HoldChains:
    def __init__(self, level, graph):
        self.level = level
        self.graph = graph
        self.netlist = level.netlist
        self.domain_cache = {}

    def through(self, name):
        """Whether a path passes through this cell: inserted buffers and inverters of one input"""
        master = self.netlist.instances[name][0]
        return self.level.classes[name] in ("hold", "repair") and BUFFERING.match(master.split(KIT)[0])

    def source(self, net):
        """Driver of a net, back through inserted buffers, and the hold buffers passed"""
        passed = 0
        for _ in range(10000):
            drivers = self.graph.drivers.get(net, [])
            if len(drivers) != 1:
                return ("none", net), passed
            node = drivers[0]
            if node[0] == "port" or not self.through(node[1]):
                return node, passed
            if self.level.classes[node[1]] == "hold":
                passed += 1
            net = self.graph.pins[node[1]]["A"]
        fail(f"{self.level.level}: a loop of buffers at {net}")

    def sinks(self, net, depth=0, found=None):
        """Loads of a net, forward through inserted buffers, with the hold buffers passed"""
        if found is None:
            found = []
        for node in self.graph.loads.get(net, []):
            if node[0] == "pin" and self.through(node[1]):
                step = 1 if self.level.classes[node[1]] == "hold" else 0
                self.sinks(self.graph.pins[node[1]]["Y"], depth + step, found)
            else:
                found.append((node, depth))
        return found

    def domain(self, name):
        """Clock port that reaches a register's clock pin"""
        if name in self.domain_cache:
            return self.domain_cache[name]
        master, _ = self.netlist.instances[name]
        if master in PARTITIONS:
            return "clk"
        pins = self.graph.pins[name]
        net = pins.get("CLK", pins.get("clk"))
        result = "none"
        for _ in range(200):
            if net is None:
                break
            drivers = self.graph.drivers.get(net, [])
            if len(drivers) != 1:
                break
            node = drivers[0]
            if node[0] == "port":
                result = node[1]
                break
            pins = self.graph.pins[node[1]]
            net = pins.get("CLK", pins.get("A"))
        self.domain_cache[name] = result
        return result

    def describe(self, node):
        if node[0] == "port":
            return f"port {node[1]}"
        if node[0] == "none":
            return f"net {node[1]} (no single driver)"
        return f"{node[1]}/{node[2]}"

    def kind(self, node):
        """What a chain end is: port, partition pin, memory pin, register pin or logic pin"""
        if node[0] != "pin":
            return node[0]
        group = self.level.classes[node[1]]
        if group in ("partitions", "macros"):
            return group
        if group == "registers":
            return "registers"
        return "logic"

    def path_class(self, driver, loads):
        top = self.level.level == "mullano_pnc"
        names = [driver] + loads

        def is_scan(node):
            if node[0] == "port":
                return node[1].startswith(("scan_in", "scan_out"))
            return node[0] == "pin" and (node[3] == "SI" or node[3] in ("scan_in", "scan_out"))

        if any(is_scan(node) for node in names):
            return "scan"
        inputs = driver[0] == "port"
        outputs = any(node[0] == "port" for node in loads)
        if inputs or outputs:
            return "pads"
        if not top:
            if any(self.kind(node) == "macros" for node in names):
                return "memories"
            return "register to register"
        ends = [node for node in names if node[0] == "pin" and self.kind(node) in ("registers", "partitions")]
        if len({self.domain(node[1]) for node in ends}) > 1:
            return "crossings"
        if any(node[0] == "pin" and (node[3].startswith("rsb_") or node[1].startswith(("u_rsb_west.", "u_rsb_east.")))
               for node in names):
            return "pass-through"
        if any(self.kind(node) == "partitions" for node in loads):
            return "partition inputs"
        if self.kind(driver) == "partitions":
            return "partition outputs"
        return "other"

    def group_name(self, node):
        """A chain end without its bit index, for the summary by bus"""
        if node[0] != "pin":
            return f"port {BIT.sub('', node[1])}"
        group = self.level.classes[node[1]]
        if group == "partitions":
            return f"{node[1]}/{BIT.sub('', node[2])}"
        if group == "registers":
            return f"{REGISTER.sub('', node[1])}/{node[3]}"
        if group == "macros":
            return f"{node[1]}/{node[3]}"
        return "logic"

    def run(self):
        counts = collections.Counter()
        buses = collections.defaultdict(collections.Counter)
        chains = collections.defaultdict(list)
        seen_chains = set()
        buffers = [name for name, group in self.level.classes.items() if group == "hold"]
        for name in buffers:
            pins = self.graph.pins[name]
            if "A" not in pins or "Y" not in pins:
                fail(f"{self.level.level}: hold buffer {name} has no A and Y pins")
            driver, before = self.source(pins["A"])
            reached = self.sinks(pins["Y"])
            if not reached:
                fail(f"{self.level.level}: hold buffer {name} drives nothing")
            group = self.path_class(driver, [node for node, _ in reached])
            counts[group] += 1
            ends = sorted({self.group_name(node) for node, _ in reached})
            buses[group][f"{self.group_name(driver)} -> {', '.join(ends[:2])}{' ...' if len(ends) > 2 else ''}"] += 1
            for node, after in reached:
                key = (driver, node)
                if key in seen_chains:
                    continue
                seen_chains.add(key)
                chains[group].append((before + 1 + after, self.describe(driver), self.describe(node)))
        if sum(counts.values()) != len(buffers):
            fail(f"{self.level.level}: {sum(counts.values())} hold buffers classed of {len(buffers)}")
        return counts, chains, buses


def print_hold(level, counts, chains, buses, cells, worst):
    total = sum(counts.values())
    print(f"cell classes: hold buffers of {level} by path class ({total:,d} buffers)")
    print(f"  {'path class':24s} {'buffers':>8s} {'of cells':>9s} {'chains':>7s} {'longest':>8s} {'mean':>6s}")
    for group, number in counts.most_common():
        lengths = [entry[0] for entry in chains[group]]
        print(f"  {group:24s} {number:8,d} {100.0 * number / cells:8.1f}% {len(lengths):7,d} "
              f"{max(lengths):8d} {sum(lengths) / len(lengths):6.1f}")
    for group, _ in counts.most_common():
        print(f"  buffers by driver and load, {group}:")
        for ends, number in buses[group].most_common(worst + 3):
            print(f"    {number:6,d}  {ends}")
        print(f"  worst chains, {group}:")
        for length, driver, load in sorted(chains[group], key=lambda entry: -entry[0])[:worst]:
            print(f"    {length:3d} buffers  {driver}  ->  {load}")


# Stages

def read_stage(label, files, references):
    levels = {}
    netlists = {}
    for level, entry in zip(LEVELS, files):
        netlist_path, _, def_path = entry.partition(":")
        print(f"cell classes: {label}: reading {netlist_path}" + (f" and {def_path}" if def_path else ""))
        netlist = Netlist(netlist_path)
        if netlist.module != level:
            fail(f"{netlist_path} holds module {netlist.module}, expected {level}")
        netlists[level] = netlist
        reference = references.get(level) or {name: master for name, (master, _) in netlist.instances.items()}
        levels[level] = Level(level, netlist, def_path, reference)
    return levels, netlists


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", nargs=3, metavar=("TOP", "LANE", "EST"), required=True,
                        help="synthesized netlists, which name the cells that synthesis made")
    parser.add_argument("--stage", nargs=4, action="append", metavar=("LABEL", "TOP", "LANE", "EST"), default=[],
                        help="a stage's netlists, each as NETLIST or NETLIST:DEF; may be repeated")
    parser.add_argument("--hold", action="store_true", help="class the hold buffers of the last stage by path")
    parser.add_argument("--worst", type=int, default=5, help="chains listed for each path class")
    args = parser.parse_args()

    # Read synthesis, which every later stage is held to
    synth_levels, synth_netlists = read_stage("synth", args.synth, {})
    references = {level: {name: master for name, (master, _) in netlist.instances.items()}
                  for level, netlist in synth_netlists.items()}
    stages = [("synth", synth_levels, synth_netlists)]
    for label, *files in args.stage:
        levels, netlists = read_stage(label, files, references)
        stages.append((label, levels, netlists))

    # Report each stage by level and for the whole block
    for label, levels, _ in stages:
        whole = collections.Counter()
        whole_kinds = collections.Counter()
        for level in LEVELS:
            print_table(f"{label}, {level}", levels[level].counts, levels[level].kinds)
            for name, number in levels[level].counts.items():
                if name != "partitions":
                    whole[name] += COPIES[level] * number
            for key, number in levels[level].kinds.items():
                if key[0] != "partitions":
                    whole_kinds[key] += COPIES[level] * number
        print_table(f"{label}, whole block (lane counted four times)", whole, whole_kinds)

    # Show the growth of each class from stage to stage
    print("cell classes: growth of the whole block by class")
    print("  " + f"{'class':14s}" + "".join(f"{label:>12s}" for label, _, _ in stages))
    for name in CELL_CLASSES + ("physical",):
        row = [sum(COPIES[level] * levels[level].counts[name] for level in LEVELS) for _, levels, _ in stages]
        print("  " + f"{name:14s}" + "".join(f"{number:12,d}" for number in row))
    row = [sum(COPIES[level] * levels[level].cells() for level in LEVELS) for _, levels, _ in stages]
    print("  " + f"{'cells':14s}" + "".join(f"{number:12,d}" for number in row))

    # Trace the hold buffers of the last stage
    if args.hold:
        label, levels, netlists = stages[-1]
        partition_ports = {netlists[name].module: netlists[name].ports for name in PARTITIONS}
        directions = pin_directions(partition_ports)
        for level in LEVELS:
            print(f"cell classes: {label}: tracing the hold buffers of {level}")
            graph = Graph(netlists[level], directions)
            counts, chains, buses = HoldChains(levels[level], graph).run()
            print_hold(level, counts, chains, buses, levels[level].cells(), args.worst)
    print("cell classes: PASS, every instance in exactly one class")


if __name__ == "__main__":
    main()
