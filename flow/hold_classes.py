#!/usr/bin/env python3
"""Count a level's hold buffers by the class of path that they serve.

Method: a hold buffer is an instance that the layout tool's hold repair
inserted, which it names "hold" and a number; they are counted in the
level's final netlist. Each buffer belongs to a chain of hold buffers, and
each buffer's class is decided from the end points that it reaches
forwards through combinational cells (its sinks) and from the start points of the logic in front of it (the
registers, macros and ports reached backwards through combinational cells).
The classes, in order of precedence:

  scan        a sink is a scan input (a register's SI or SE pin, a
              partition's scan_in or scan_en pin, or the scan_out port)
  into_sram   a sink is a pin of the SRAM macro
  bank_to_top a start point is a partition's op_data pin (top only)
  inputs      a start point is an input port of the level
  outputs     a sink is an output port of the level
  into_bank   a sink is a partition's input pin (top only)
  other       anything else

A register is a standard cell with a pin of use CLOCK in its LEF, and a
macro is a LEF macro of class BLOCK; no cell name is assumed. The script
stops with an error on a netlist line or pin that it cannot place, on a
cell that no LEF defines, and on a netlist without hold buffers.
"""

import argparse
import collections
import json
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
CLASSES = ["scan", "into_sram", "bank_to_top", "inputs", "outputs", "into_bank", "other"]
SCAN_PINS = {"SI", "SE", "scan_in", "scan_en"}


class ClassError(Exception):
    pass


def read_lefs(paths):
    """Master name -> (is_block, {pin: direction}, set of clock pins)."""
    masters = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
            pins, clocks = {}, set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction is None:
                    raise ClassError(f"{path}: pin {pin.group(1)} of {name} has no direction")
                pins[pin.group(1)] = direction.group(1).upper()
                if re.search(r"USE\s+CLOCK", pin.group(2)):
                    clocks.add(pin.group(1))
            masters[name] = (block, pins, clocks)
    if not masters:
        raise ClassError("no LEF macro read")
    return masters


def split_bits(expression):
    """Bits of a connection: a net, a bus slice, a concatenation or a constant."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ClassError(f"unparsed concatenation {expression[:60]}")
        bits = []
        for part in re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1]):
            bits.extend(split_bits(part))
        return bits
    if re.match(r"^\d+'[bh][0-9a-fA-Fxz]+$", expression):
        return [None]
    if expression.startswith("\\"):
        return [expression.strip()]
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", expression):
        return [expression]
    raise ClassError(f"unparsed connection {expression[:60]}")


def read_netlist(path, masters):
    with open(path, errors="replace") as handle:
        text = handle.read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise ClassError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if not ports:
        raise ClassError(f"{path}: no ports")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        if master not in masters:
            raise ClassError(f"{path}: instance {name} of {master}, which no LEF defines")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
            pins[pin] = split_bits(expression)
        instances[name.strip()] = (master, pins)
    if not instances:
        raise ClassError(f"{path}: no instances")
    # A continuous assignment joins two nets, such as an output port to the
    # net that drives it.
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        left_bits, right_bits = split_bits(left), split_bits(right)
        if len(left_bits) != 1 or len(right_bits) != 1 or left_bits[0] is None:
            raise ClassError(f"{path}: assign statement not handled: {left} = {right}")
        aliases[left_bits[0]] = right_bits[0]
    return module.group(1), ports, instances, aliases


def build_graph(ports, instances, masters, aliases):
    drivers = {}
    loads = collections.defaultdict(list)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("port", port)
        elif kind == "output":
            net = aliases.get(port, port)
            if net is not None:
                loads[net].append(("port", port))
    for name, (master, pins) in instances.items():
        block, directions, _clocks = masters[master]
        for pin, bits in pins.items():
            many = len(bits) > 1
            for index, bit in enumerate(bits):
                # Buses are written from the most significant bit down.
                label = f"{pin}[{len(bits) - 1 - index}]" if many else pin
                direction = directions.get(label, directions.get(pin))
                if direction is None:
                    raise ClassError(f"pin {label} of {name} ({master}) is not in the LEF")
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    drivers[bit] = (name, label)
                elif direction == "INPUT":
                    loads[bit].append((name, label))
    return drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", required=True, help="master name of the SRAM macro")
    parser.add_argument("--partition", default="", help="master name of the hardened partition (top only)")
    parser.add_argument("--json", help="write the counts and per-buffer classes here")
    parser.add_argument("--tcl", help="write buffer and class pairs here, one pair a line")
    parser.add_argument("--sinks", help="write class and end point pairs here, one pair a line")
    parser.add_argument("--groups", action="store_true",
                        help="also count each class's buffers by the registers that they serve")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    if args.sram not in masters:
        raise ClassError(f"SRAM master {args.sram} is not in the LEFs")
    if args.partition and args.partition not in masters:
        raise ClassError(f"partition master {args.partition} is not in the LEFs")
    design, ports, instances, aliases = read_netlist(args.netlist, masters)
    drivers, loads = build_graph(ports, instances, masters, aliases)

    def sequential(name):
        if name == "port":
            return True
        block, _directions, clocks = masters[instances[name][0]]
        return block or bool(clocks)

    holds = sorted(name for name in instances if HOLD_NAME.match(name))
    if not holds:
        raise ClassError(f"{args.netlist}: no hold buffers named hold<number>")

    def single(name, direction):
        master, pins = instances[name]
        nets = [bits[0] for pin, bits in pins.items()
                if masters[master][1].get(pin) == direction and len(bits) == 1 and bits[0] is not None]
        if len(nets) != 1:
            raise ClassError(f"hold buffer {name} ({master}) has {len(nets)} {direction.lower()} nets")
        return nets[0]

    def chain_root(name):
        """Walk back through hold buffers to the net that feeds the chain."""
        net = single(name, "INPUT")
        seen = set()
        while True:
            driver = drivers.get(net)
            if driver is None:
                raise ClassError(f"net {net} in front of {name} has no driver")
            if driver[0] == "port" or not HOLD_NAME.match(driver[0]) or driver[0] in seen:
                return net
            seen.add(driver[0])
            net = single(driver[0], "INPUT")

    def sinks(net, seen=None, depth=0):
        """End points behind a net, forwards through hold buffers and combinational cells."""
        seen = set() if seen is None else seen
        if depth > 200:
            raise ClassError(f"combinational depth above 200 behind {net}")
        found = []
        for inst, pin in loads.get(net, []):
            if sequential(inst):
                found.append((inst, pin))
            elif inst not in seen:
                seen.add(inst)
                master, pins = instances[inst]
                for output_pin, bits in pins.items():
                    if masters[master][1].get(output_pin) == "OUTPUT":
                        for bit in bits:
                            if bit is not None:
                                found.extend(sinks(bit, seen, depth + 1))
        return found

    start_cache = {}

    def starts(net, depth=0):
        """Start points in front of a net, backwards through combinational cells."""
        if net in start_cache:
            return start_cache[net]
        if depth > 200:
            raise ClassError(f"combinational depth above 200 in front of {net}")
        driver = drivers.get(net)
        if driver is None:
            raise ClassError(f"net {net} has no driver")
        inst, pin = driver
        if sequential(inst):
            result = {(inst, pin)}
        else:
            result = set()
            master, pins = instances[inst]
            for input_pin, bits in pins.items():
                if masters[master][1].get(input_pin) == "INPUT":
                    for bit in bits:
                        if bit is not None:
                            result |= starts(bit, depth + 1)
        start_cache[net] = frozenset(result)
        return start_cache[net]

    def master_of(inst):
        return "port" if inst == "port" else instances[inst][0]

    chains = set()
    classes = {}
    groups = collections.defaultdict(collections.Counter)
    class_sinks = collections.defaultdict(set)
    for name in holds:
        root = chain_root(name)
        chains.add(root)
        buffer_sinks = sinks(single(name, "OUTPUT"))
        if not buffer_sinks:
            raise ClassError(f"hold buffer {name} drives no pin")
        buffer_starts = starts(root)
        sink_masters = {master_of(inst) for inst, _pin in buffer_sinks}
        if any(pin.split("[")[0] in SCAN_PINS and inst != "port" for inst, pin in buffer_sinks) \
                or any(inst == "port" and pin.startswith("scan_out") for inst, pin in buffer_sinks):
            kind = "scan"
        elif args.sram in sink_masters:
            kind = "into_sram"
        elif args.partition and any(master_of(inst) == args.partition and pin.startswith("op_data")
                                    for inst, pin in buffer_starts):
            kind = "bank_to_top"
        elif any(inst == "port" for inst, _pin in buffer_starts):
            kind = "inputs"
        elif any(inst == "port" for inst, _pin in buffer_sinks):
            kind = "outputs"
        elif args.partition and args.partition in sink_masters:
            kind = "into_bank"
        else:
            kind = "other"
        classes[name] = kind
        class_sinks[kind].update(f"{inst.lstrip(chr(92))}/{pin}" for inst, pin in buffer_sinks if inst != "port")
        sink = sorted(f"{inst}/{pin}" for inst, pin in buffer_sinks)[0]
        groups[kind][re.sub(r"\\?\[\d+\]|\d+", "*", sink)] += 1

    counts = collections.Counter(classes.values())
    cells = collections.defaultdict(collections.Counter)
    for name, kind in classes.items():
        cells[kind][instances[name][0]] += 1
    print(f"hold buffers of {design}: {len(holds)} in {len(chains)} chains ({args.netlist})")
    for kind in CLASSES:
        detail = ", ".join(f"{master} {count}" for master, count in sorted(cells[kind].items()))
        print(f"  {kind:<12} {counts.get(kind, 0):6d}  {detail}")
    if args.groups:
        for kind in CLASSES:
            for group, count in groups[kind].most_common(6):
                print(f"    {kind:<12} {count:6d}  {group}")
    if sum(counts.values()) != len(holds):
        raise ClassError("class counts do not add up")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"design": design, "total": len(holds),
                       "counts": {kind: counts.get(kind, 0) for kind in CLASSES},
                       "buffers": classes}, handle, indent=1, sort_keys=True)
    if args.sinks:
        with open(args.sinks, "w") as handle:
            for kind in CLASSES:
                for pin in sorted(class_sinks[kind]):
                    handle.write(f"{kind} {{{pin}}}\n")
    if args.tcl:
        with open(args.tcl, "w") as handle:
            for name in holds:
                handle.write(f"{{{name}}} {classes[name]}\n")


if __name__ == "__main__":
    try:
        main()
    except (ClassError, OSError) as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        sys.exit(1)
