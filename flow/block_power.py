#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


class PowerError(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise PowerError(f"missing or empty input {path}")
    return path.read_text().splitlines()


# SIMULATED WINDOW

WINDOW = re.compile(r"^WINDOW start_ps (\d+) cycles (\d+)$")


def bench_window(log):
    """Start and cycle count of the window, from a run that passed."""
    lines = [line for line in read_lines(log) if not line.startswith("- ")]
    if any(line.startswith(("BENCH FAIL", "%Error")) for line in lines):
        raise PowerError(f"{log} reports a failure")
    window = WINDOW.match(lines[-1]) if len(lines) > 1 else None
    if window is None or lines[-2] != "BENCH PASS":
        raise PowerError(f"{log} does not end on BENCH PASS and the window")
    return int(window.group(1)), int(window.group(2))


# NETLISTS
# Structural Verilog as the router writes it: port and wire declarations,
# assigns and cell instances with named connections.

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, comment, other = match.groups()
        if comment:
            continue
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("number", int(number))
        else:
            yield ("symbol", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            text = Path(path).read_text()
            self.tokens = list(tokenize(text))
            self.position = 0
            self.path = path
            while self.position < len(self.tokens):
                self.module()

    def fail(self, what):
        near = " ".join(str(value) for kind, value in self.tokens[self.position:self.position + 6])
        raise PowerError(f"{self.path}: {what} near '{near}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.position += 1
        return token[1]

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name"))
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            module.ports.append(self.take("name"))
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bits = None
                if self.peek()[1] == "[":
                    self.take()
                    high = self.take("number")
                    self.take("symbol", ":")
                    low = self.take("number")
                    self.take("symbol", "]")
                    bits = (high, low)
                while True:
                    module.ranges[self.take("name")] = bits
                    if self.take("symbol") == ";":
                        break
            elif keyword == "assign":
                while self.take() != ";":
                    pass
            else:
                name = self.take("name")
                self.take("symbol", "(")
                pins = []
                while self.peek()[1] != ")":
                    self.take("symbol", ".")
                    pin = self.take("name")
                    self.take("symbol", "(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take("symbol", ")")
                    pins.append((pin, bits))
                    if self.peek()[1] == ",":
                        self.take()
                self.take("symbol", ")")
                self.take("symbol", ";")
                module.instances.append((keyword, name, pins))
        self.modules[module.name] = module

    def expression(self, module):
        """The bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take("symbol") == "}":
                    return bits
        if kind == "const":
            self.take()
            return [("const", digit) for digit in value.split("'")[1][1:]]
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            high = self.take("number")
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.take("number")
            self.take("symbol", "]")
        elif module.ranges.get(name):
            high, low = module.ranges[name]
        else:
            return [("net", name, None)]
        step = -1 if high >= low else 1
        return [("net", name, index) for index in range(high, low + step, step)]


# SAIF FOR THE TIMER
# Each leaf pin takes the activity of the net on it, read from the net's own
# scope, since the cell models are left out of the record to keep the
# bench's build small. The writer starts every signal low at time 0
# and ends the file at the end of the run, so the window's start is taken
# off DURATION and T0. It counts a signal that is high when recording
# starts as one transition, which is left in: at most one transition a net
# over the window.

HEADER = re.compile(r"^\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b(.*)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)$")
NET_OPEN = re.compile(r"^\s*\(NET$")
CLOSE = re.compile(r"^\s*\)$")
ACTIVITY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
BUS_BIT = re.compile(r"^(.*)\\\[(\d+)\\\]$")
TIMER_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def read_saif(path, start, scopes):
    """Net activity (high time, transitions) in the given scopes, and the run's end."""
    source = Path(path)
    if not source.is_file() or source.stat().st_size == 0:
        raise PowerError(f"missing or empty SAIF {source}")
    activity = {scope: {} for scope in scopes}
    duration = None
    timescale = None
    scope = []
    in_net = False
    with open(source) as saif:
        for number, line in enumerate(saif, 1):
            line = line.rstrip("\n")
            where = f"{source}:{number}"
            if not scope and not in_net and (line.startswith("//") or not line.strip()):
                continue
            header = HEADER.match(line) if not scope else None
            if header:
                key, value = header.group(1), header.group(2).strip()
                if key == "TIMESCALE":
                    timescale = value.rstrip(")").strip()
                    if timescale != "1ps":
                        raise PowerError(f"{where}: timescale {timescale} where 1ps was expected")
                elif key == "DURATION":
                    duration = int(value.rstrip(")"))
                    if duration <= start:
                        raise PowerError(f"{where}: the run ends at {duration} ps, before the window opens")
                continue
            instance = INSTANCE.match(line)
            if instance:
                if duration is None or timescale is None:
                    raise PowerError(f"{where}: an instance comes before TIMESCALE and DURATION")
                scope.append(instance.group(1))
                continue
            if NET_OPEN.match(line):
                if in_net or not scope:
                    raise PowerError(f"{where}: NET out of place")
                in_net = True
                nets = activity.get("/".join(scope))
                continue
            if CLOSE.match(line):
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
                continue
            found = ACTIVITY.match(line)
            if found and in_net:
                name, low, high, transitions = found.groups()
                low, high = int(low), int(high)
                if low + high != duration or low < start:
                    raise PowerError(f"{where}: {name} is low {low} ps and high {high} ps in a run of "
                                     f"{duration} ps with the window from {start} ps")
                if nets is not None:
                    bit = BUS_BIT.match(name)
                    key = (bit.group(1), int(bit.group(2))) if bit else (name, None)
                    nets[key] = (high, int(transitions))
                continue
            raise PowerError(f"{where}: line not understood: {line[:120]}")
    if scope or in_net:
        raise PowerError(f"{source} ends inside an instance")
    if duration is None:
        raise PowerError(f"{source} has no DURATION")
    for name, nets in activity.items():
        if not nets:
            raise PowerError(f"{source} has no nets in {name}")
    return activity, duration


def timer_instance(name):
    """The instance name as the timer's SAIF reader matches it."""
    if TIMER_NAME.match(name):
        return name
    # The reader's plain names stop at '/', and the netlist holds the
    # flattened names of kept modules with '/' in them. A quoted name is
    # read whole, with the divider escaped as the netlist reader stores it.
    escaped = name.replace("\\", "\\\\").replace("/", "\\/")
    return '"%s" cell' % escaped.replace("\\", "\\\\")


def pin_names(pin, bits):
    if len(bits) == 1:
        return [pin]
    return [f"{pin}\\[{len(bits) - 1 - position}\\]" for position in range(len(bits))]


def prepare(args):
    start, cycles = bench_window(args.log)
    netlist = Netlist(args.netlists)
    if args.top not in netlist.modules:
        raise PowerError(f"no module {args.top} in {' '.join(args.netlists)}")
    top = netlist.modules[args.top]
    blocks = [(name, master) for master, name, pins in top.instances if master in netlist.modules]
    scopes = [args.scope] + [f"{args.scope}/{name}" for name, master in blocks]
    activity, duration = read_saif(args.saif, start, scopes)
    length = duration - start

    pins = 0
    missing = []

    def entries(nets, indent, connections, module):
        nonlocal pins
        lines = []
        for pin, bits in connections:
            for name, bit in zip(pin_names(pin, bits), bits):
                if bit[0] == "const":
                    high, transitions = (length if bit[1] == "1" else 0), 0
                elif (bit[1], bit[2]) in nets:
                    high, transitions = nets[(bit[1], bit[2])]
                else:
                    missing.append(f"{module} {bit[1]}{'' if bit[2] is None else f'[{bit[2]}]'}")
                    continue
                lines.append(f"{indent}({name} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) "
                             f"(TC {transitions}))")
                pins += 1
        return lines

    def leaves(module, nets, indent):
        lines = []
        for master, name, connections in module.instances:
            if master in netlist.modules:
                continue
            body = entries(nets, indent + "  ", connections, module.name)
            lines.append(f"{indent}(INSTANCE {timer_instance(name)}")
            if body:
                lines += [f"{indent} (NET"] + body + [f"{indent} )"]
            lines.append(f"{indent})")
        return lines

    top_nets = activity[args.scope]
    levels = args.scope.split("/")
    text = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
            "(TIMESCALE 1ps)", f"(DURATION {length})"]
    for depth, level in enumerate(levels):
        text.append(f"{' ' * depth}(INSTANCE {level}")
    indent = " " * len(levels)
    ports = [(port, [("net", port, index) for index in
                     (range(top.ranges[port][0], top.ranges[port][1] - 1, -1) if top.ranges.get(port) else [None])])
             for port in top.ports]
    text += [f"{indent}(NET"] + entries(top_nets, indent + " ", ports, top.name) + [f"{indent})"]
    text += leaves(top, top_nets, indent)
    for name, master in blocks:
        text.append(f"{indent}(INSTANCE {timer_instance(name)}")
        text += leaves(netlist.modules[master], activity[f"{args.scope}/{name}"], indent + " ")
        text.append(f"{indent})")
    for depth in reversed(range(len(levels))):
        text.append(f"{' ' * depth})")
    text.append(")")
    Path(args.out).write_text("\n".join(text) + "\n")

    clock = top_nets.get((args.clock, None))
    if clock is None:
        raise PowerError(f"{args.saif} has no {args.clock} at {args.scope}")
    # The clock runs through the whole window, two transitions a cycle.
    if abs(clock[1] - 2 * cycles) > 2:
        raise PowerError(f"{args.clock} makes {clock[1]} transitions in a window of {cycles} cycles")
    Path(args.missing).write_text("".join(f"{line}\n" for line in missing))
    # The transitions of each macro output, which the timer cannot carry
    # through the macro from its clock.
    with open(args.macro_outputs, "w") as listing:
        levels = [("", top, top_nets)] + [(f"{name}/", netlist.modules[master], activity[f"{args.scope}/{name}"])
                                          for name, master in blocks]
        for path, module, nets in levels:
            for master, name, connections in module.instances:
                if master != args.macro:
                    continue
                instance = path + name.replace("/", "\\/")
                for pin, bits in connections:
                    if pin not in args.macro_output:
                        continue
                    for position, bit in enumerate(bits):
                        pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                        found = (0, 0) if bit[0] == "const" else nets.get((bit[1], bit[2]))
                        if found is None:
                            raise PowerError(f"no activity for {instance}/{pin_name}")
                        transitions = found[1]
                        listing.write(f"{instance}/{pin_name} {transitions}\n")
    with open(args.window, "w") as window:
        window.write(f"start_ps {start}\nend_ps {duration}\nlength_ps {length}\n"
                     f"cycles {cycles}\nclock_transitions {clock[1]}\n"
                     f"pins {pins}\nnets_without_activity {len(missing)}\n")
    print(f"window {start} to {duration} ps, {cycles} cycles, {pins} pins from the nets on them, "
          f"{len(missing)} pins on nets without activity")


# SUMMARY

def read_table(path, columns):
    lines = read_lines(path)
    rows = list(csv.DictReader(lines, delimiter="\t"))
    missing = [column for column in columns if column not in (rows[0].keys() if rows else [])]
    if not rows or missing:
        raise PowerError(f"{path} has no rows or lacks the columns {' '.join(missing)}")
    return rows


REPORT_TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$")


def report_total(path):
    totals = [REPORT_TOTAL.match(line) for line in read_lines(path)]
    totals = [match for match in totals if match]
    if len(totals) != 1:
        raise PowerError(f"{path} holds {len(totals)} design totals, not one")
    return [float(value) for value in totals[0].groups()]


def mw(watts):
    return 1e3 * watts


def read_counts(path, keys):
    values = {}
    for line in read_lines(path):
        key, value = line.split()
        values[key] = int(value)
    missing = [key for key in keys if key not in values]
    if missing:
        raise PowerError(f"{path} has no {' '.join(missing)}")
    return values


def summarize(args):
    window = read_counts(args.window, ["start_ps", "end_ps", "length_ps", "cycles"])
    activity = read_counts(args.activity, ["recorded_pins", "unrecorded_pins", "sram_read_pins_dropped",
                                           "other_pins_dropped", "sram_outputs_added"])
    instances = read_table(args.instances, ["instance", "master", "group", "bank",
                                            "internal", "switching", "leakage"])
    srams = read_table(args.srams, ["instance", "internal", "switching", "leakage", "read_switching",
                                    "clk_transitions", "clk_origin"])
    design = report_total(args.report)

    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    banks = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = defaultdict(int)
    bank_of = {}
    for row in instances:
        values = [float(row[key]) for key in ("internal", "switching", "leakage")]
        for index, value in enumerate(values):
            groups[row["group"]][index] += value
            if row["bank"] != "-":
                banks[row["bank"]][index] += value
        counts[row["group"]] += 1
        bank_of[row["instance"]] = row["bank"]
    unknown = set(groups) - {"sram", "bank", "top"}
    if unknown or not all(counts[group] for group in ("sram", "bank", "top")):
        raise PowerError(f"{args.instances} has groups {' '.join(sorted(groups))}")
    if len(banks) != args.banks:
        raise PowerError(f"{args.instances} holds {len(banks)} banks, not {args.banks}")
    if len(srams) != counts["sram"] or len(srams) != args.banks * args.srams_per_bank:
        raise PowerError(f"{args.srams} lists {len(srams)} SRAMs, {counts['sram']} in the instance table")
    origins = {row["clk_origin"] for row in srams}
    if origins != {"saif"}:
        raise PowerError(f"SRAM clock pins take their activity from {' '.join(sorted(origins))}, not the simulation")

    # Every leaf instance is in the table, so the sum must give the timer's
    # own design total, which it adds up in single precision.
    timer_total = sum(sum(values) for values in groups.values())
    if abs(timer_total - design[3]) > 1e-4 * design[3]:
        raise PowerError(f"the instances add up to {mw(timer_total):.4f} mW and the design total is "
                         f"{mw(design[3]):.4f} mW")

    read_total = 0.0
    for row in srams:
        read = float(row["read_switching"])
        groups["sram"][1] += read
        banks[bank_of[row["instance"]]][1] += read
        read_total += read
    total = timer_total + read_total

    cycles = window["cycles"]
    lines = []
    lines.append(f"block power of tarifa_rf at TT, {args.test} run: {mw(total):.2f} mW")
    lines.append("")
    lines.append(f"window: rst_n rising at {window['start_ps'] / 1e3:.3f} ns to the end of the run at "
                 f"{window['end_ps'] / 1e3:.3f} ns, {window['length_ps'] / 1e3:.3f} ns, {cycles} cycles of clk")
    lines.append(f"netlists: {args.top_netlist} (top), {args.bank_netlist} (bank)")
    lines.append(f"parasitics: {args.top_spef} (top), {args.bank_spef} (each bank)")
    lines.append(f"activity: {activity['recorded_pins']} pins from the run, {activity['unrecorded_pins']} without; "
                 f"{activity['sram_read_pins_dropped']} pins on SRAM read data not carried by the timer, "
                 f"{activity['other_pins_dropped']} others")
    lines.append("")
    sram = groups["sram"]
    rows = [
        ("SRAM clock energy (SRAM internal)", sram[0]),
        ("SRAM leakage", sram[2]),
        ("SRAM switching (read data)", sram[1]),
        ("bank logic and clock tree", sum(groups["bank"])),
        ("top logic and clock tree", sum(groups["top"])),
        ("total", total),
    ]
    lines.append(f"{'part':<36} {'mW':>9} {'share':>7}")
    for label, value in rows:
        lines.append(f"{label:<36} {mw(value):9.3f} {100 * value / total:6.1f}%")
    lines.append("")
    lines.append(f"{'group':<10} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  (mW)")
    for group in ("sram", "bank", "top"):
        values = groups[group]
        lines.append(f"{group:<10} {counts[group]:7d} {mw(values[0]):10.3f} {mw(values[1]):10.3f} "
                     f"{mw(values[2]):10.3f} {mw(sum(values)):10.3f}")
    lines.append(f"{'timer':<10} {'':>7} {mw(design[0]):10.3f} {mw(design[1]):10.3f} {mw(design[2]):10.3f} "
                 f"{mw(design[3]):10.3f}")
    lines.append(f"{'read data':<10} {activity['sram_outputs_added']:7d} {0:10.3f} {mw(read_total):10.3f} "
                 f"{0:10.3f} {mw(read_total):10.3f}")
    lines.append("")
    lines.append(f"{'bank':<10} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  (mW)")
    for bank in sorted(banks, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        values = banks[bank]
        lines.append(f"{bank:<10} {mw(values[0]):10.3f} {mw(values[1]):10.3f} {mw(values[2]):10.3f} "
                     f"{mw(sum(values)):10.3f}")
    lines.append("")
    lines.append(f"{'SRAM':<46} {'internal':>9} {'switching':>9} {'leakage':>9} {'clk edges':>9} "
                 f"{'per cycle':>9}")
    for row in sorted(srams, key=lambda row: row["instance"]):
        rising = float(row["clk_transitions"]) / 2
        switching = float(row["switching"]) + float(row["read_switching"])
        lines.append(f"{row['instance']:<46} {mw(float(row['internal'])):9.4f} {mw(switching):9.4f} "
                     f"{mw(float(row['leakage'])):9.4f} {rising:9.0f} {rising / cycles:9.3f}")
    lines.append("")
    lines.append("Powers are in mW. The clk edges are the rising edges at each SRAM's clk pin in the window.")
    lines.append("The timer does not carry the run's activity through an SRAM to its read data, so the read")
    lines.append("data's switching is added from the run (read data row) and the internal power of the pins")
    lines.append("on the read data nets is not counted.")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
window_parser = commands.add_parser("saif")
window_parser.add_argument("--log", required=True)
window_parser.add_argument("--top", required=True)
window_parser.add_argument("--netlists", nargs="+", required=True)
window_parser.add_argument("--missing", required=True)
window_parser.add_argument("--macro", required=True)
window_parser.add_argument("--macro-output", action="append", required=True)
window_parser.add_argument("--macro-outputs", required=True)
window_parser.add_argument("--saif", required=True)
window_parser.add_argument("--scope", required=True)
window_parser.add_argument("--clock", default="clk")
window_parser.add_argument("--out", required=True)
window_parser.add_argument("--window", required=True)
window_parser.set_defaults(run=prepare)
summary_parser = commands.add_parser("summary")
summary_parser.add_argument("--window", required=True)
summary_parser.add_argument("--instances", required=True)
summary_parser.add_argument("--srams", required=True)
summary_parser.add_argument("--activity", required=True)
summary_parser.add_argument("--test", default="workload")
summary_parser.add_argument("--report", required=True)
summary_parser.add_argument("--banks", type=int, default=8)
summary_parser.add_argument("--srams-per-bank", type=int, default=8)
summary_parser.add_argument("--top-netlist", required=True)
summary_parser.add_argument("--bank-netlist", required=True)
summary_parser.add_argument("--top-spef", required=True)
summary_parser.add_argument("--bank-spef", required=True)
summary_parser.add_argument("--out", required=True)
summary_parser.set_defaults(run=summarize)
arguments = parser.parse_args()
try:
    arguments.run(arguments)
except PowerError as error:
    print(f"BLOCK POWER FAIL: {error}")
    sys.exit(1)
