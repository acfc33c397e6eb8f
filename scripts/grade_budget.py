#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys


class BudgetError(Exception):
    pass


# REPORT LINES
NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([v^])\s+(\S+)\s+\((\S+)\)\s*$")
EDGE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)\s*$")
STEP_LINE = re.compile(
    rf"^\s*({NUMBER})\s+({NUMBER})\s+(clock source latency|clock uncertainty|inter-clock uncertainty|"
    rf"clock reconvergence pessimism|library setup time|library recovery time|output external delay|max_delay)\s*$")
INPUT_DELAY_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[v^] input external delay\s*$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$")
DETAIL_LINE = re.compile(r"^\s+\((.*)\)\s*$")
HEADER_LINE = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
RULE_LINE = re.compile(r"^-+\s*$")
GROUP_LINE = re.compile(r"^Path Group: (.+?)\s*$")
TYPE_LINE = re.compile(r"^Path Type: (\S+)\s*$")

REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")

# Each line's time is the one before it plus its delay, both to four digits.
ROUNDING = 0.00025


class Path:
    def __init__(self, source, line):
        self.source = source
        self.line = line
        self.start = self.end = None
        self.start_detail = self.end_detail = ""
        self.group = self.kind = None
        self.phase = "header"
        self.launch_edge = self.capture_edge = None
        self.launch_clock = self.capture_clock = None
        self.launch_latency = self.capture_latency = None
        self.external_in = self.external_out = 0.0
        self.data_pins = []
        self.capture_pins = []
        self.clock_pins = []
        self.time = None
        self.offset = 0.0
        self.data = False
        self.uncertainty = self.crpr = self.setup = 0.0
        self.arrival = self.required = self.slack = None
        self.totals = []
        self.done = False

    def fail(self, number, message):
        raise BudgetError(f"{self.source}:{number}: {message}")

    def step(self, number, delay, time):
        if self.time is not None and abs(self.time + delay - time) > ROUNDING:
            self.fail(number, f"time {time} is not {self.time} plus {delay}")
        self.time = time

    def instance(self, pin):
        return pin.rsplit("/", 1)[0] if "/" in pin else pin

    def add_pin(self, number, values, pin, cell):
        if len(values) not in (3, 5):
            self.fail(number, f"a pin line with {len(values)} numbers")
        delay, time = values[-2], values[-1]
        driver = len(values) == 5
        fanout = int(values[0]) if driver else 0
        # An input delay with a reference pin prints that pin's clock path from
        # time zero, whatever the launch edge.
        if (self.phase == "launch" and not self.data and not self.clock_pins and "input port" in self.start_detail
                and self.launch_edge and abs(delay - time) <= ROUNDING):
            self.offset = self.launch_edge
            self.time = self.launch_edge
        time += self.offset
        self.step(number, delay, time)
        entry = {"pin": pin, "cell": cell, "delay": delay, "time": time, "driver": driver, "fanout": fanout}
        if self.phase == "launch":
            if self.data:
                self.data_pins.append(entry)
            elif self.launch_edge is None:
                # No launch clock, as on a bounded reset pin.
                self.data = True
                self.launch_latency = 0.0
                self.data_pins.append(entry)
            elif self.instance(pin) == self.start:
                self.launch_latency = time - self.launch_edge
                self.clock_pins.append(entry)
                self.data = True
                self.data_start = time
            else:
                self.clock_pins.append(entry)
        elif self.phase == "capture":
            self.capture_pins.append(entry)
        else:
            self.fail(number, "a pin line outside the launch and capture paths")

    def feed(self, number, text):
        if RULE_LINE.match(text) or HEADER_LINE.match(text):
            return
        if not text.strip():
            if self.phase == "launch" and self.arrival is not None:
                self.phase = "capture"
                self.time = None
            return
        match = GROUP_LINE.match(text)
        if match and self.phase == "header":
            self.group = match.group(1)
            return
        match = TYPE_LINE.match(text)
        if match and self.phase == "header":
            self.kind = match.group(1)
            if self.kind != "max":
                self.fail(number, f"path type {self.kind}, not max")
            self.phase = "launch"
            return
        match = EDGE_LINE.match(text)
        if match:
            delay, time = float(match.group(1)), float(match.group(2))
            self.time = time
            if self.phase == "launch" and self.launch_edge is None and not self.data:
                self.launch_edge, self.launch_clock = time, match.group(3)
            elif self.phase == "capture" and self.capture_edge is None:
                self.capture_edge, self.capture_clock = time, match.group(3)
            else:
                self.fail(number, "a clock edge out of place")
            return
        match = INPUT_DELAY_LINE.match(text)
        if match and self.phase == "launch" and not self.data:
            delay, time = float(match.group(1)), float(match.group(2))
            self.launch_latency = (self.time - self.launch_edge) if self.time is not None else 0.0
            self.offset = 0.0
            self.step(number, delay, time)
            self.external_in = delay
            self.data = True
            self.data_start = time - delay
            return
        match = STEP_LINE.match(text)
        if match:
            delay, time, label = float(match.group(1)), float(match.group(2)), match.group(3)
            if label == "clock source latency":
                self.step(number, delay, time)
                if delay != 0.0:
                    self.fail(number, "a clock source latency, which the budget does not split")
                return
            if self.phase != "capture":
                self.fail(number, f"{label} outside the capture path")
            if label == "max_delay":
                self.time = time
                self.capture_edge = time
                self.capture_latency = 0.0
                return
            if self.capture_latency is None:
                last = self.capture_pins[-1]["time"] if self.capture_pins else self.capture_edge
                self.capture_latency = last - self.capture_edge
            self.step(number, delay, time)
            if label in ("clock uncertainty", "inter-clock uncertainty"):
                self.uncertainty = -delay
            elif label == "clock reconvergence pessimism":
                self.crpr = delay
            elif label == "output external delay":
                self.external_out = -delay
            else:
                self.setup = -delay
            return
        match = PIN_LINE.match(text)
        if match:
            values = [float(value) for value in match.group(1).split()]
            self.add_pin(number, values, match.group(3), match.group(4))
            return
        match = TOTAL_LINE.match(text)
        if match:
            value, label = float(match.group(1)), match.group(2)
            if label == "data arrival time" and self.phase == "launch":
                if not self.data or not self.data_pins:
                    self.fail(number, "a data arrival before any data path")
                self.arrival = value
            elif label == "data required time" and self.phase == "capture" and self.required is None:
                self.required = value
            elif label.startswith("slack"):
                if self.arrival is None or self.required is None:
                    self.fail(number, "a slack before the arrival and required times")
                self.slack = value
                if abs(self.required - self.arrival - value) > ROUNDING:
                    self.fail(number, f"slack {value} is not {self.required} less {self.arrival}")
                self.done = True
            return
        self.fail(number, f"unparsed line: {text.rstrip()}")

    # SPLIT
    def finish(self):
        self.start_pin = self.data_pins[0]["pin"]
        self.end_pin = self.data_pins[-1]["pin"]
        self.start_cell = self.data_pins[0]["cell"]
        self.end_cell = self.data_pins[-1]["cell"]
        self.cell = sum(pin["delay"] for pin in self.data_pins if pin["driver"])
        self.wire = sum(pin["delay"] for pin in self.data_pins if not pin["driver"])
        self.stages = sum(1 for pin in self.data_pins if pin["driver"])
        repeaters = [pin for pin in self.data_pins if pin["driver"] and REPEATER.match(pin["cell"])]
        self.repeaters = len(repeaters)
        self.repeater_delay = sum(pin["delay"] for pin in repeaters)
        self.fanout = max(pin["fanout"] for pin in self.data_pins)
        wires = [pin for pin in self.data_pins if not pin["driver"]]
        self.longest_wire = max(wires, key=lambda pin: pin["delay"]) if wires else None
        drivers = [pin for pin in self.data_pins if pin["driver"]]
        self.slowest_cell = max(drivers, key=lambda pin: pin["delay"]) if drivers else None
        if self.capture_latency is None:
            self.capture_latency = 0.0
        self.skew = self.capture_latency - self.launch_latency + self.crpr
        data = self.arrival - self.data_start - self.external_in
        if abs(self.cell + self.wire - data) > ROUNDING * (len(self.data_pins) + 1):
            raise BudgetError(f"{self.source}:{self.line}: cell and wire delay do not add up to the data path")
        self.period = self.capture_edge - (self.launch_edge or 0.0)


def read_paths(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no report {path}")
    paths = []
    current = None
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            match = POINT_LINE.match(text)
            if match:
                if match.group(1) == "Startpoint":
                    if current is not None and not current.done:
                        current.fail(number, "a path begins inside another")
                    current = Path(path, number)
                    paths.append(current)
                    current.start, current.start_detail = match.group(2), match.group(3) or ""
                    current.last_point = "start"
                elif current is None or current.end is not None:
                    raise BudgetError(f"{path}:{number}: an endpoint without its startpoint")
                else:
                    current.end, current.end_detail = match.group(2), match.group(3) or ""
                    current.last_point = "end"
                continue
            match = DETAIL_LINE.match(text)
            if match and current is not None and current.phase == "header":
                if current.last_point == "start":
                    current.start_detail = match.group(1)
                else:
                    current.end_detail = match.group(1)
                continue
            if current is None:
                if text.strip():
                    raise BudgetError(f"{path}:{number}: unparsed line before the first path: {text.rstrip()}")
                continue
            if current.done:
                if text.strip():
                    raise BudgetError(f"{path}:{number}: unparsed line after a path's slack: {text.rstrip()}")
                continue
            current.feed(number, text)
    if current is not None and not current.done:
        raise BudgetError(f"{path}: ends inside a path (line {current.line} on)")
    for entry in paths:
        entry.finish()
    return paths


def read_table(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no table {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "startpoint", "slack_ns", "distance_um"]:
        raise BudgetError(f"{path}: not a path table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise BudgetError(f"{path}:{number}: unparsed line: {line}")
        rows[fields[0]] = {"start": fields[1], "slack": float(fields[2]),
                           "distance": None if fields[3] == "-" else float(fields[3])}
    return rows


def read_summary(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no summary {path}")
    found = {}
    patterns = {
        "sdc": re.compile(r"^sdc (\S+)$"),
        "database": re.compile(r"^database (\S+)$"),
        "setup": re.compile(rf"^setup wns ({NUMBER}) ns tns ({NUMBER}) ns$"),
        "hold": re.compile(rf"^hold wns ({NUMBER}) ns$"),
        "count": re.compile(rf"^endpoints below ({NUMBER}) ns (\d+)$"),
        "count_no_shadows": re.compile(rf"^endpoints below ({NUMBER}) ns without shadow starts (\d+)$"),
    }
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            for key, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    found[key] = match.groups()
                    break
            else:
                raise BudgetError(f"{path}:{number}: unparsed line: {line}")
    return found


def derate(sdc):
    """The OCV derate of the constraints, one figure for cells and nets."""
    if not os.path.isfile(sdc):
        raise BudgetError(f"no constraints {sdc}")
    values = {}
    with open(sdc) as stream:
        for line in stream:
            match = re.match(r"^\s*set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay\s*$", line)
            if match:
                values[(match.group(1), match.group(3))] = float(match.group(2))
    if len(values) != 4:
        raise BudgetError(f"{sdc}: the early and late derates of cells and nets are not all set")
    spread = {round(1.0 - values[("early", kind)], 6) for kind in ("cell", "net")} | \
             {round(values[("late", kind)] - 1.0, 6) for kind in ("cell", "net")}
    if len(spread) != 1:
        raise BudgetError(f"{sdc}: the derates differ between early and late or cells and nets")
    return spread.pop()


def read_sinks(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no clock table {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "pin", "early_ns", "late_ns"]:
        raise BudgetError(f"{path}: not a clock table")
    sinks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise BudgetError(f"{path}:{number}: unparsed line: {line}")
        sinks.setdefault(fields[0], []).append((float(fields[2]), float(fields[3])))
    for clock in ("clk_core", "clk_axil"):
        if not sinks.get(clock):
            raise BudgetError(f"{path}: no register of {clock}")
    return sinks


# CLASSES
# The first class that takes a path holds it. Every class names what it takes,
# and a path that none takes fails the budget.
def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def is_port(path, side):
    detail = path.start_detail if side == "start" else path.end_detail
    return "port" in detail


def ends_at(pattern):
    return lambda path: re.search(pattern, instance(path.end_pin)) is not None


def starts_at(pattern):
    return lambda path: re.search(pattern, instance(path.start_pin)) is not None


CLASSES = [
    ("reset release", "recovery check of an asynchronous reset",
     lambda path: "recovery" in path.end_detail or "removal" in path.end_detail),
    ("core-bus crossing", "launch and capture on different clocks",
     lambda path: path.launch_clock is not None and path.capture_clock is not None
     and path.launch_clock != path.capture_clock),
    ("ports", "input or output port",
     lambda path: is_port(path, "start") or is_port(path, "end")),
    ("SRAM", "SRAM pin as start or end",
     lambda path: path.start_cell.startswith("RM_") or path.end_cell.startswith("RM_")),
    ("gate enable", "enable pin of a clock gate",
     lambda path: "lgcp" in path.end_cell and path.end_pin.endswith("/GATE")),
    ("shadow start", "starts at a shadow register", starts_at(r"^u_shadows\.")),
    ("noise table read", "starts or ends at the noise table",
     lambda path: starts_at(r"^u_noise_table\.")(path) or ends_at(r"^u_noise_table\.")(path)),
    ("divider", "ends in a divider stage", ends_at(r"\.g_divider\[\d+\]\.")),
    ("c*G multiply", "ends at the normalizer product", ends_at(r"\.u_(front|back)_eval\.r2_scaled")),
    ("K*d, K*P products", "ends at the update products", ends_at(r"\.u_gain_update\.r10_")),
    ("innovation test", "ends at the square, bounds or level", ends_at(r"\.u_innovation\.(r4_|level)")),
    ("S and first bit", "ends at S, d or the first quotient bit", ends_at(r"\.u_lane\.(u_innovation\.)?r3_")),
    ("frame control", "ends in the frame control", ends_at(r"^u_frame_ctrl\.")),
]


def classify(paths):
    found = {}
    for path in paths:
        for name, _, takes in CLASSES:
            if takes(path):
                found.setdefault(name, []).append(path)
                path.klass = name
                break
        else:
            raise BudgetError(f"no class takes endpoint {path.end_pin} (from {path.start_pin}, "
                              f"{path.source}:{path.line})")
    return found


# REPORT
def cause(path):
    parts = [f"{path.stages} cells ({path.repeaters} buffers and inverters, {path.repeater_delay:.3f} ns)"]
    if path.longest_wire is not None:
        parts.append(f"wire {path.longest_wire['delay']:.3f} at {path.longest_wire['pin']}")
    if path.slowest_cell is not None:
        parts.append(f"cell {path.slowest_cell['delay']:.3f} {path.slowest_cell['cell']}")
    parts.append(f"fanout {path.fanout}")
    if path.external_in or path.external_out:
        parts.append(f"port budget {path.external_in + path.external_out:.3f}")
    if path.distance is not None:
        parts.append(f"{path.distance:.0f} um start to end")
    return ", ".join(parts)


def ranking(title, classes, margin, lines):
    lines.append(title)
    lines.append(f"{'class':<20} {'below':>5} {'slack':>7} {'skew':>7} {'cell':>7} {'wire':>7}  start -> end")
    order = sorted(classes.items(), key=lambda item: min(path.slack for path in item[1]))
    for name, members in order:
        worst = min(members, key=lambda path: path.slack)
        lines.append(f"{name:<20} {len(members):>5} {worst.slack:>7.3f} {worst.skew:>7.3f} {worst.cell:>7.3f} "
                     f"{worst.wire:>7.3f}  {worst.start_pin} -> {worst.end_pin}")
        lines.append(f"{'':<20} {'':>5} {'':>7} setup {worst.setup:.3f}, uncertainty {worst.uncertainty:.3f}, "
                     f"period {worst.period:.3f}; {cause(worst)}")
    lines.append("")


def ocv_cost(path, share):
    """What the derate takes from the clock paths once the common part is credited."""
    launch = path.launch_latency * (1.0 - 1.0 / (1.0 + share))
    capture = path.capture_latency * (1.0 / (1.0 - share) - 1.0)
    return launch + capture - path.crpr


def budget(options):
    folder = options.dir
    summary = read_summary(os.path.join(folder, "summary_slow.rpt"))
    for key in ("sdc", "setup", "count", "count_no_shadows"):
        if key not in summary:
            raise BudgetError(f"{folder}/summary_slow.rpt: no {key} line")
    share = derate(summary["sdc"][0])
    lines = [f"GRADE BUDGET {summary['sdc'][0]} on {summary['database'][0]}",
             f"setup wns {float(summary['setup'][0]):.3f} ns, tns {float(summary['setup'][1]):.3f} ns (slow)",
             f"kept margin {options.margin:.3f} ns, OCV derate {share * 100:.1f} %", ""]
    results = {}
    for label, name, key in (("all paths", "paths_slow", "count"),
                             ("without shadow starts", "paths_slow_no_shadows", "count_no_shadows")):
        paths = read_paths(os.path.join(folder, name + ".rpt"))
        table = read_table(os.path.join(folder, name + ".tsv"))
        if abs(float(summary[key][0]) - options.margin) > 1e-6:
            raise BudgetError(f"{folder}: the report was cut at {summary[key][0]} ns, not {options.margin}")
        if len(paths) != int(summary[key][1]) or len(paths) != len(table):
            raise BudgetError(f"{name}.rpt holds {len(paths)} paths, the summary {summary[key][1]} and "
                              f"the table {len(table)}")
        for path in paths:
            row = table.get(path.end_pin) or table.get(path.end)
            if row is None:
                raise BudgetError(f"{name}.rpt: endpoint {path.end_pin} is missing from {name}.tsv")
            if abs(row["slack"] - path.slack) > ROUNDING:
                raise BudgetError(f"{name}: {path.end_pin} has slack {path.slack} in the report, {row['slack']} "
                                  f"in the table")
            path.distance = row["distance"]
            if path.slack > options.margin + ROUNDING:
                raise BudgetError(f"{name}.rpt: {path.end_pin} at {path.slack} ns is above the margin")
        classes = classify(paths)
        results[label] = (paths, classes)
        ranking(f"ENDPOINTS BELOW {options.margin:.3f} NS, {label.upper()} ({len(paths)})", classes,
                options.margin, lines)

    # CLOCK TREES
    lines.append("CLOCK TREES (register clock pins, late arrival without derates)")
    lines.append(f"{'clock':<9} {'corner':<6} {'sinks':>5} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    means = {}
    for corner in ("slow", "fast"):
        sinks = read_sinks(os.path.join(folder, f"sinks_{corner}.tsv"))
        for clock in ("clk_core", "clk_axil"):
            late = [value[1] for value in sinks[clock]]
            means[(clock, corner)] = statistics.mean(late)
            lines.append(f"{clock:<9} {corner:<6} {len(late):>5} {min(late):>7.3f} {statistics.mean(late):>7.3f} "
                         f"{max(late):>7.3f} {max(late) - min(late):>7.3f}")
    lines.append("")
    lines.append(f"OCV COST AT SLOW ({share * 100:.0f} % on the clock paths past their common part)")
    lines.append(f"{'launch > capture':<20} {'paths':>5} {'worst':>7} {'min':>7} {'median':>7} {'max':>7}")
    for launch in ("clk_core", "clk_axil"):
        for capture in ("clk_core", "clk_axil"):
            relation = read_paths(os.path.join(folder, f"relation_slow_{launch}_{capture}.rpt"))
            if not relation:
                raise BudgetError(f"relation_slow_{launch}_{capture}.rpt holds no path")
            costs = [ocv_cost(path, share) for path in relation]
            worst = min(path.slack for path in relation)
            lines.append(f"{launch + ' > ' + capture:<20} {len(costs):>5} {worst:>7.3f} {min(costs):>7.3f} "
                         f"{statistics.median(costs):>7.3f} {max(costs):>7.3f}")
    for clock in ("clk_core", "clk_axil"):
        mean = means[(clock, "slow")]
        lines.append(f"{clock}: {share * 200:.0f} % of the mean insertion {mean:.3f} ns, no common part: "
                     f"{2 * share * mean:.3f} ns")
    lines.append("")
    lines.append("OCV COST OF EACH CLASS'S WORST PATH")
    for name, members in sorted(results["all paths"][1].items(), key=lambda item: min(p.slack for p in item[1])):
        worst = min(members, key=lambda path: path.slack)
        lines.append(f"{name:<20} launch {worst.launch_latency:.3f} capture {worst.capture_latency:.3f} "
                     f"crpr {worst.crpr:.3f} ocv {ocv_cost(worst, share):.3f}")
    lines.append("")
    lines.append(f"PASS grade budget: {len(results['all paths'][0])} endpoints below {options.margin:.3f} ns, every one in a class")
    print("\n".join(lines))
    return 0


def reference(options):
    summary = read_summary(options.reference)
    if "setup" not in summary:
        raise BudgetError(f"{options.reference}: no setup line")
    measured = float(summary["setup"][0])
    if not os.path.isfile(options.signoff):
        raise BudgetError(f"no sign-off table {options.signoff}")
    signed = None
    with open(options.signoff) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["worst", "max"]:
                signed = float(fields[2])
    if signed is None:
        raise BudgetError(f"{options.signoff}: no worst setup slack")
    difference = measured - signed
    verdict = "PASS" if abs(difference) <= options.tolerance else "FAIL"
    print(f"{verdict} grade budget reference: worst setup slack {measured:.4f} ns against the sign-off's "
          f"{signed:.6f} ns, {difference * 1000:+.2f} ps (within {options.tolerance * 1000:.0f} ps)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir")
    parser.add_argument("--margin", type=float, default=0.417)
    parser.add_argument("--reference")
    parser.add_argument("--signoff")
    parser.add_argument("--tolerance", type=float, default=0.005)
    options = parser.parse_args()
    try:
        if options.reference:
            return reference(options)
        if not options.dir:
            raise BudgetError("name the folder of the timing reports with --dir")
        return budget(options)
    except BudgetError as error:
        print(f"FAIL grade budget: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
