# Top-level buses: wire by layer and station places, from the final DEF

import argparse
import fnmatch
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Each bus by the partition pins that its hops reach
BUSES = {
    "gather": ["u_lane*/gth_*", "u_est/gth*"],
    "broadcast": ["u_est/bc_*", "u_lane*/bc_*"],
    "channel_write": ["u_lane*/chw_valid", "u_lane*/chw_addr*", "u_lane*/chw_data*", "u_lane*/chw_last",
                      "u_est/chw_valid", "u_est/chw_addr*", "u_est/chw_data*", "u_est/chw_last"],
    "free_flags": ["u_lane*/chw_free*", "u_lane*/chw_ready*", "u_est/chw_free*"],
    "configuration": ["u_lane*/cfg_*"],
    "status": ["u_lane*/sts_*", "u_est/sts_solved*"],
    "pass_through": ["u_lane*/rsb_*", "u_est/rsb_*"],
    "reset": ["u_lane*/rst_n", "u_est/rst_n"],
    "clock": ["u_lane*/clk", "u_est/clk"],
}


STATIONS = ["u_gather0", "u_gather1", "u_gather2", "u_gather3", "u_bcast", "u_chs", "u_chw_west", "u_chw_east",
            "u_rsb_west", "u_rsb_east", "u_rst", "u_cdc", "u_ahb"]


def fail(message):
    sys.exit(f"bus report: {message}")


def section_of(def_text, name, def_path):
    start = def_text.find(f"\n{name} ")
    end = def_text.find(f"\nEND {name}")
    if start < 0 or end < start:
        fail(f"no {name} section in {def_path}")
    return def_text[start:end]


def station_places(def_text, dbu, def_path):
    section = section_of(def_text, "COMPONENTS", def_path)
    places = {station: [] for station in STATIONS}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        station = name.split(".")[0]
        if station in places:
            places[station].append((int(x) / dbu, int(y) / dbu))
    return places


def nets_of(def_text, def_path):
    section = section_of(def_text, "NETS", def_path)
    for block in section.split(";\n"):
        match = re.search(r"^\s*- (\S+)", block, re.M)
        if match:
            yield match.group(1), block


def wire_lengths(block, dbu):
    lengths = dict.fromkeys(LAYERS, 0.0)
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", block):
        last = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            elif x == "*" or y == "*":
                raise ValueError("a route starts at a point with *")
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return lengths


def parse_args():
    parser = argparse.ArgumentParser(
        prog="bus_report.py",
        description="Wire length by layer of each top-level bus and the place of each station, "
                    "from the top's routed DEF.")
    parser.add_argument("def_path", metavar="DEF", help="routed DEF of mullano_pnc")
    parser.add_argument("out_path", metavar="REPORT", help="report file to write")
    return parser.parse_args()


def main():
    args = parse_args()
    def_path, out_path = args.def_path, args.out_path
    try:
        with open(def_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{def_path} is not a text DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or int(units.group(1)) == 0:
        fail(f"no UNITS DISTANCE MICRONS in {def_path}")
    dbu = int(units.group(1))
    totals = {bus: [0, dict.fromkeys(LAYERS, 0.0)] for bus in BUSES}
    for name, block in nets_of(text, def_path):
        pins = ["/".join(pin) for pin in re.findall(r"\(\s*(u_lane\d|u_est)\s+(\S+)\s*\)", block)]
        for bus, patterns in BUSES.items():
            if any(fnmatch.fnmatchcase(pin, pattern) for pin in pins for pattern in patterns):
                totals[bus][0] += 1
                try:
                    lengths = wire_lengths(block, dbu)
                except ValueError as error:
                    fail(f"net {name} in {def_path}: {error}")
                for layer, length in lengths.items():
                    totals[bus][1][layer] += length
                break
    try:
        out = open(out_path, "w")
    except OSError as error:
        fail(f"cannot write {out_path}: {error.strerror}")
    with out:
        out.write("bus nets " + " ".join(f"{layer}_um" for layer in LAYERS) + "\n")
        for bus, (count, lengths) in totals.items():
            if count == 0:
                fail(f"no nets for {bus} in {def_path}")
            out.write(f"{bus} {count} " + " ".join(f"{lengths[layer]:.0f}" for layer in LAYERS) + "\n")
            print(f"bus report: {bus}, {count} nets", flush=True)
        out.write("station cells x_min_um x_max_um y_min_um y_max_um\n")
        for station, points in station_places(text, dbu, def_path).items():
            if not points:
                fail(f"no cells of {station} in {def_path}")
            xs = sorted(x for x, _ in points)
            ys = sorted(y for _, y in points)
            low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
            out.write(f"{station} {len(points)} {xs[low]:.1f} {xs[high]:.1f} {ys[low]:.1f} {ys[high]:.1f}\n")


if __name__ == "__main__":
    main()
