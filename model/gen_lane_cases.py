#!/usr/bin/env python3
# Lane test case generator

import argparse
import os
import sys

import gen_cases as gc
import pnc_model as pm

SYMBOL = pm.SUBCARRIERS
HERE = os.path.dirname(os.path.abspath(__file__))
OUTPUT = os.path.join(os.path.dirname(HERE), "tests", "lane_cases")
COMMAND = "python3 model/gen_lane_cases.py"

# Bench event kinds, as the testbench decodes them
EVENT_CONFIG = 1
EVENT_SPURIOUS = 2
EVENT_RESET = 3
EVENT_HOLD = 4

# Tap plan modes
TAPS_SEND = 0
TAPS_MISSING = 1

DEFAULT_DELAY = 60
DEFAULT_WAIT = 0x400

# A tap delay must stay this far from the wait limit, because the bench counts
# it from the end-of-symbol word and the lane from the acceptance of subcarrier 791
WAIT_MARGIN = 24


class Recorder(pm.Lane):
    """Reference lane that also records the gather words and framing errors."""

    def __init__(self, plan, **config):
        self.gather = []
        self.plan = plan
        self.wait = DEFAULT_WAIT
        self.symbol_wait = DEFAULT_WAIT
        self.timeouts = 0
        self.late = 0
        self.taps = []
        super().__init__(**config)

    def push(self, tuser, tlast, data):
        """Take one beat and return the bench's flags for it."""
        before = self.framing
        subcarrier = self.subcarrier
        enabled = self.enabled
        if enabled and subcarrier == 0:
            self.symbol_wait = self.wait
            if tuser and self.slot_open:
                self.gather.append((3, self.parity, self.half, 0, 0b010, "close"))
        super().push(tuser, tlast, data)
        pads = 0
        if enabled and self.enabled and self.receiving and tlast and subcarrier != SYMBOL - 1:
            pads = SYMBOL - 1 - subcarrier
        boundary = 1 if (enabled and tuser and subcarrier == 0) else 0
        return pads << 4 | boundary << 3 | (self.framing - before)

    def partial_gather(self):
        """Gather words of the symbol in progress, for a segment that a reset ends."""
        if not (self.enabled and self.receiving and self.subcarrier):
            return []
        received = len(self.buffer)
        samples = self.buffer + [((0, 0), (0, 0))] * (SYMBOL - received)
        words = []
        positions = pm.ptrs_positions(self.slot_config["density"], self.slot_config["offset"])
        for m, pos, final, y0, y1 in pm.gather_words(samples, self.slot_config["density"],
                                                     self.slot_config["offset"]):
            if positions[m] + pos - 1 < received:
                words.append((pos, self.parity, self.half, final,
                              pm.pack_sample(y0, y1), "partial"))
        return words

    def _finish_symbol(self):
        padding = SYMBOL - len(self.buffer)
        samples = self.buffer + [((0, 0), (0, 0))] * padding
        density = self.slot_config["density"]
        offset = self.slot_config["offset"]
        for m, pos, final, y0, y1 in pm.gather_words(samples, density, offset):
            self.gather.append((pos, self.parity, self.half, final,
                                pm.pack_sample(y0, y1), "word"))
        last = 1 if self.index == pm.SYMBOLS_PER_SLOT - 1 else 0
        self.gather.append((3, self.parity, self.half, 0, last, "end"))

        # decide the taps of this symbol from the plan
        mode, delay = self.plan.get(self.symbols, (TAPS_SEND, DEFAULT_DELAY))
        if not self.bypass:
            pm.check(abs(delay - self.symbol_wait) >= WAIT_MARGIN,
                     "symbol %d: tap delay %d too close to wait %d"
                     % (self.symbols, delay, self.symbol_wait))
            if mode == TAPS_MISSING or delay > self.symbol_wait:
                self.unity_symbols.add(self.symbols)
                self.timeouts += 1
                mode |= 4
                if mode & TAPS_MISSING == 0:
                    self.late += 1
                    mode |= 2
        super()._finish_symbol()
        self.taps.append((mode, delay, self.trace[-1]["taps"]))

    def _apply_slot_fields(self):
        was = self.enabled
        super()._apply_slot_fields()
        if was and not self.enabled:
            self.gather.append((3, 0, 0, 0, 0b100, "disable"))


class LaneCase:
    """One run: a list of segments, each started by a reset."""

    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.source = gc.Case(name, seed, summary)
        self.segments = []
        self.new_segment()

    def new_segment(self, **config):
        settings = dict(gc.DEFAULT)
        settings.update(config)
        wait = settings.pop("wait", DEFAULT_WAIT)
        self.segment = {"config": settings, "wait": wait, "cin": [], "chw": [],
                        "events": [], "plan": {}, "reset": 0}
        self.segments.append(self.segment)
        return self.segment

    @property
    def line(self):
        return len(self.segment["cin"])

    # stimulus

    def channel(self, **fields):
        return self.source.channel(0, **fields)

    def load(self, parity, channel, extra=(), noise_first=False):
        words = [(last, addr, data) for last, _, addr, data in channel.lane_words(0, parity)]
        if noise_first:
            # the noise variance leads, and the last channel word carries tlast
            noise = words[-1]
            words = [(0, noise[1], noise[2])] + words[:-2] + [(1,) + words[-2][1:]]
        if extra:
            words = words[:-1] + list(extra) + words[-1:]
        for last, addr, data in words:
            self.segment["chw"].append((self.line, 0, last, addr, data))
        self.segment["chw"].append((self.line, 1, 1, parity << 8, 0))
        self.event("load", (parity, channel))

    def symbols(self, slot, count, first=True, tlast_at=None):
        beats = self.source.cin[0]
        start = len(beats)
        self.source.symbols(0, slot, count, first=first, tlast_at=tlast_at)
        self.segment["cin"].extend(beats[start:])

    def constant(self, value, count=1, first=True, tlast_at=SYMBOL - 1, start=0, length=None):
        """Symbols whose samples all equal value, (y0, y1), compressed in the files.

        A piece of a symbol runs from subcarrier start for length beats.
        """
        data = pm.pack_sample(*value)
        if length is None:
            length = SYMBOL - start
        for n in range(count):
            for index in range(start, start + length):
                tuser = 1 if (first and n == 0 and index == 0) else 0
                tlast = 1 if index == tlast_at else 0
                self.segment["cin"].append((tuser, tlast, data))

    def beat(self, tuser, tlast, value):
        self.segment["cin"].append((tuser, tlast, pm.pack_sample(*value)))

    def configure(self, **fields):
        self.event("config", fields)

    def event(self, kind, payload):
        self.segment["events"].append((self.line, len(self.segment["events"]), kind, payload))

    def taps(self, symbol, mode=TAPS_SEND, delay=DEFAULT_DELAY):
        self.segment["plan"][symbol] = (mode, delay)

    def reset(self, cycles):
        """End the segment with a reset of the given length at the current line."""
        self.segment["reset"] = cycles
        config = dict(self.segment["config"])
        config["wait"] = self.segment["wait"]
        return config

    # model run

    def run(self):
        for segment in self.segments:
            config = segment["config"]
            lane = Recorder(segment["plan"], **config)
            lane.wait = segment["wait"]
            events = sorted(segment["events"], key=lambda item: (item[0], item[1]))
            flags = []
            bench_events = []
            cursor = 0
            beats = segment["cin"]
            for line in range(len(beats) + 1):
                while cursor < len(events) and events[cursor][0] == line:
                    _, _, kind, payload = events[cursor]
                    cursor += 1
                    if kind == "config":
                        fields = dict(payload)
                        if "wait" in fields:
                            lane.wait = fields.pop("wait")
                        lane.configure(**fields)
                        bench_events.append((line, EVENT_CONFIG, cfg_value(lane)))
                    elif kind == "load":
                        lane.load(*payload)
                    elif kind == "spurious":
                        half = lane.half
                        bench_events.append((line, EVENT_SPURIOUS, half))
                        lane.late += 1
                    elif kind == "hold":
                        bench_events.append((line, EVENT_HOLD, payload))
                if line < len(beats):
                    flags.append(lane.push(*beats[line]))
            if segment["reset"]:
                bench_events.append((len(beats), EVENT_RESET, segment["reset"]))
                lane.gather.extend(lane.partial_gather())
            segment["lane"] = lane
            segment["flags"] = flags
            segment["bench_events"] = bench_events


def cfg_value(lane):
    pending = lane.pending
    return (pending["enable"] | pending["bypass"] << 1 | pending["density"] << 2
            | pending["offset"] << 4 | lane.wait << 8)


# Cases

def case_workload():
    case = LaneCase("workload", 1201, "Six symbols of slot 0 at full rate with default "
                    "configuration, then the next slot.")
    zero = case.channel()
    one = case.channel()
    case.load(0, zero)
    case.load(1, one)
    case.symbols(zero, 6)
    case.symbols(one, 1)
    return case


def case_stalls():
    case = LaneCase("stalls", 1202, "Five symbols with random gaps on cin_tvalid and a "
                    "slow dout_tready, so that the writer catches the reader.")
    zero = case.channel()
    case.load(0, zero)
    case.symbols(zero, 5)
    return case


def case_rst_mid():
    case = LaneCase("rst_mid", 1203, "Resets in mid-traffic: a long one during readout "
                    "and a one-cycle pulse while the weight unit runs.")
    first = case.segment
    first["config"].update(density=1, offset=0)
    first["wait"] = 0x300
    zero = case.channel(density=1, offset=0)
    case.load(0, zero)
    case.symbols(zero, 2)
    case.constant(((300, -200), (-150, 90)), first=False, length=400)
    case.reset(6)

    case.new_segment(offset=11)
    one = case.channel(offset=11)
    case.load(0, one)
    case.symbols(one, 1)
    case.constant(((-40, 500), (700, -20)), first=False, length=100)
    case.reset(1)

    case.new_segment(bypass=1)
    two = case.channel()
    case.load(0, two)
    case.constant(((120, 120), (-300, 10)), count=2)
    return case


def case_cfg_midslot():
    case = LaneCase("cfg_midslot", 1204, "Density, offset, bypass and wait written in "
                    "mid-slot, with slots closed early by tuser.")
    zero = case.channel()
    one = case.channel(offset=9)
    case.load(0, zero)
    case.load(1, one)
    case.symbols(zero, 1)
    case.configure(density=1, offset=9, bypass=1, wait=0x200)
    case.symbols(zero, 1, first=False)
    case.configure(bypass=0)
    case.constant(((800, -800), (-640, 320)), first=False)
    case.symbols(one, 1)
    case.configure(enable=1, density=0, offset=2)
    case.constant(((-512, 256), (100, 700)), first=False)
    case.load(0, case.channel(offset=2))
    case.constant(((64, -64), (900, 0)))
    return case


def case_late_taps():
    case = LaneCase("late_taps", 1205, "Late, missing and unexpected taps, and taps in bypass.")
    zero = case.channel()
    case.load(0, zero)
    case.segment["wait"] = 0x100
    case.symbols(zero, 1)
    case.taps(1, delay=0x100 + 200)
    case.constant(((500, 200), (-300, -100)), first=False)
    case.taps(2, mode=TAPS_MISSING)
    case.symbols(zero, 1, first=False)
    case.configure(bypass=1)
    case.taps(3, delay=30)
    case.constant(((-700, 50), (20, 640)), first=False, length=300)
    case.configure(bypass=0, wait=40)
    case.constant(((-700, 50), (20, 640)), first=False, start=300)
    case.taps(4, delay=12)
    case.constant(((350, 350), (-350, 350)), first=False, length=200)
    case.event("spurious", None)
    case.constant(((350, 350), (-350, 350)), first=False, start=200)
    case.taps(5, delay=0x400 + 300)
    case.configure(wait=0x7FF)
    case.constant(((-100, -900), (600, 60)), first=False)
    return case


def case_disable():
    case = LaneCase("disable", 1206, "Disable in mid-slot with the detector stalled, "
                    "a preload while disabled, and enable again. Then a disable at the "
                    "end of a parity 1 slot, a parity 0 load that ends while that slot "
                    "is still detected and opens the slot after enable, and a disable "
                    "that clears an unused parity 1 preload.")
    zero = case.channel()
    case.load(0, zero)
    case.symbols(zero, 2)
    case.configure(enable=0)
    case.event("hold", 4000)
    case.constant(((200, 400), (-600, 800)), first=True)
    again = case.channel()
    case.load(0, again)
    case.constant(((0, 0), (0, 0)), first=False)
    case.configure(enable=1)
    case.symbols(again, 1)

    # disable in a parity 1 slot, which tuser closes while dout is held
    case.new_segment()
    first = case.channel()
    second = case.channel()
    case.load(0, first)
    case.load(1, second)
    case.symbols(first, 1)
    case.symbols(second, 2)
    case.configure(enable=0)
    case.symbols(second, 1, first=False)
    case.event("hold", 4000)
    value = ((-350, 700), (450, -150))
    case.constant(value, first=True, length=1)

    # load parity 0 once the disable has applied, and enable before the detector is empty
    kept = case.channel()
    case.load(0, kept)
    case.constant(value, first=False, start=1)
    case.configure(enable=1)

    # preload parity 1, which the disable at the end of this slot clears
    case.load(1, case.channel())
    case.symbols(kept, 1)
    case.configure(enable=0)
    case.constant(value, first=True)
    return case


def case_channel():
    case = LaneCase("channel", 1207, "Channel words that arrive after the slot's first "
                    "beat, discarded addresses, and loads that meet the detector's reads.")
    zero = case.channel()
    one = case.channel()
    junk = [(0, 1 << 8 | 0 << 7 | 66, 0x1234), (0, 1 << 8 | 1 << 7 | 127, 0xFFFF),
            (0, 1 << 8 | 0 << 7 | 100, 0x5555)]
    case.load(0, zero)
    case.symbols(zero, 2)
    case.load(1, one, extra=junk, noise_first=True)
    case.constant(((1000, -1000), (0, 1500)), first=False, length=200)
    case.constant(((1000, -1000), (0, 1500)), first=False, start=200)
    case.symbols(one, 1)
    two = case.channel(gains=gc.gain_sweep(case.source.rng))
    case.load(0, two)
    case.constant(((-1500, 10), (30, -1200)), first=False)
    case.symbols(two, 1)
    return case


def case_framing():
    case = LaneCase("framing", 1208, "Discarded beats, short and long symbols, a one-beat "
                    "symbol, a full slot and the discards after it, and an enable cycle.")
    zero = case.channel()
    one = case.channel()
    case.load(0, zero)
    value = ((400, -300), (-250, 600))

    # discarded before the first slot, tlast early and missing
    case.constant(value, first=False, length=10, tlast_at=4)
    case.constant(value, first=False, start=5, length=5)
    case.constant(value, first=False, start=10)
    case.constant(value, first=False, tlast_at=None)

    # full slot: short, missing tlast, one beat, then plain symbols
    case.constant(value, first=True, tlast_at=500, length=501)
    case.constant(((-20, 30), (1800, -1900)), first=False, tlast_at=None)
    case.segment["cin"][-1] = (0, 0, case.segment["cin"][-1][2])
    case.beat(0, 1, ((7, -7), (100, 200)))
    for n in range(11):
        case.constant(((60 * n - 300, 500 - 40 * n), (-80 * n, 25 * n)), first=False)

    # after the full slot: two discarded symbols, one error
    case.constant(value, first=False, count=2)

    # a second full slot, then disable and enable while no slot is open:
    # the discards after the enable count no error
    case.load(1, one)
    for n in range(14):
        case.constant(((-30 * n, 17 * n - 100), (900 - 60 * n, 45)), first=(n == 0))
    case.configure(enable=0)
    case.constant(value, first=False)
    case.configure(enable=1)
    case.constant(value, first=False)

    # a one-beat symbol with tuser and tlast starts a slot
    case.load(0, case.channel())
    case.beat(1, 1, ((-900, 100), (5, 5)))
    case.constant(value, first=False, count=1)
    return case


def case_enable_count():
    case = LaneCase("enable_count", 1210, "The subcarrier counter restarts at an enable "
                    "in mid-symbol.")
    value = ((100, 200), (300, 400))
    case.constant(value, first=False, length=100)
    case.configure(enable=0)
    case.constant(value, first=False, start=100, length=40)
    case.configure(enable=1)
    case.constant(value, first=False)
    return case


def case_passthrough():
    case = LaneCase("passthrough", 1209, "Pass-through bus with random data every cycle, "
                    "through two resets, with the carrier disabled.")
    case.segment["config"].update(enable=0)
    case.constant(((1, 2), (3, 4)), first=False, length=200)
    case.reset(3)
    case.new_segment(enable=0)
    case.constant(((5, 6), (7, 8)), first=True, length=150)
    case.reset(1)
    case.new_segment(enable=0)
    case.constant(((9, 10), (11, 12)), first=True, length=100)
    return case


CASES = [case_workload, case_stalls, case_rst_mid, case_cfg_midslot, case_late_taps,
         case_disable, case_channel, case_framing, case_passthrough, case_enable_count]


# Output

def compress(lines):
    """Run-length code lines as (count, value), count up to 4095."""
    out = []
    for value in lines:
        if out and out[-1][1] == value and out[-1][0] < 4095:
            out[-1][0] += 1
        else:
            out.append([1, value])
    return out


def write_hex(path, title, values):
    with open(path, "w") as handle:
        handle.write("// %s, generated by %s\n" % (title, COMMAND))
        for value in values:
            handle.write(value + "\n")
    return len(values)


def write_segment(folder, number, segment):
    lane = segment["lane"]
    prefix = os.path.join(folder, "s%d_" % number)

    cin = compress([(flags >> 4) << 52 | (flags >> 3 & 1) << 51 | (flags & 1) << 50
                    | tuser << 49 | tlast << 48 | data
                    for (tuser, tlast, data), flags in zip(segment["cin"], segment["flags"])])
    cin_lines = write_hex(prefix + "cin.hex", "cin beats {count[11:0], pads[9:0], boundary, "
                          "error, tuser, tlast, tdata}",
                          ["%019x" % (count << 62 | value) for count, value in cin])

    chw_lines = write_hex(prefix + "chw.hex", "channel words {cin line[19:0], estimator, last, "
                          "addr, data}, each sent once that cin line is offered",
                          ["%024x" % (line << 76 | est << 74 | last << 73 | addr << 64 | data)
                           for line, est, last, addr, data in segment["chw"]])

    dout = compress(lane.beats)
    dout_lines = write_hex(prefix + "dout.hex", "expected dout {count[11:0], tuser, tlast, tdata}",
                           ["%020x" % (count << 66 | value) for count, value in dout])

    kinds = {"word": 0, "end": 0, "close": 1, "disable": 2, "partial": 3}
    gth_lines = write_hex(prefix + "gth.hex",
                          "expected gather words {kind[1:0], pos, parity, half, final, data}",
                          ["%014x" % (kinds[kind] << 53 | pos << 51 | parity << 50 | half << 49
                                      | final << 48 | data)
                           for pos, parity, half, final, data, kind in lane.gather])

    taps_lines = write_hex(prefix + "taps.hex", "taps of each symbol {timeout, late, missing, "
                           "delay[15:0], taps}",
                           ["%029x" % (mode << 112 | delay << 96 | pack_taps(taps))
                            for mode, delay, taps in lane.taps])

    events = write_hex(prefix + "events.hex", "bench events {line[19:0], kind[3:0], value[31:0]}",
                       ["%014x" % (line << 36 | kind << 32 | value)
                        for line, kind, value in segment["bench_events"]])

    config = dict(segment["config"])
    config_word = (config["enable"] | config["bypass"] << 1 | config["density"] << 2
                   | config["offset"] << 4 | segment["wait"] << 8)
    counts = [cin_lines, chw_lines, dout_lines, gth_lines, taps_lines, events,
              len(segment["cin"]), len(lane.beats), lane.symbols, lane.framing,
              lane.timeouts, lane.late, config_word, 1 if segment["reset"] else 0]
    write_hex(prefix + "counts.hex", "lines of cin, chw, dout, gth, taps, events; beats of cin "
              "and dout; symbols, framing, timeouts, late; configuration; reset at the end",
              ["%08x" % n for n in counts])
    return counts


def pack_taps(taps):
    word = 0
    for n, (re, im) in enumerate(taps):
        word |= pm.field(re, 16) << (32 * n) | pm.field(im, 16) << (32 * n + 16)
    return word


def main():
    parser = argparse.ArgumentParser(description="Write the lane test cases.")
    parser.add_argument("--out", default=OUTPUT, help="case folder root")
    parser.add_argument("--only", nargs="*", help="case names to write")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for build in CASES:
        case = build()
        if args.only and case.name not in args.only:
            continue
        case.run()
        folder = os.path.join(args.out, case.name)
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            os.remove(os.path.join(folder, name))
        with open(os.path.join(folder, "segments.hex"), "w") as handle:
            handle.write("// segments, generated by %s\n%08x\n" % (COMMAND, len(case.segments)))
        for number, segment in enumerate(case.segments):
            counts = write_segment(folder, number, segment)
            print("%-12s s%d  beats %5d  dout %5d  symbols %2d  framing %2d  timeouts %d  "
                  "late %d" % (case.name, number, counts[6], counts[7], counts[8], counts[9],
                               counts[10], counts[11]), flush=True)


if __name__ == "__main__":
    sys.exit(main())
