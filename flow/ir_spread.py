#!/usr/bin/env python3

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class SpreadError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise SpreadError(f"missing or empty input {path}")
    return path.read_text()


# LEF

def lef_sizes(texts):
    sizes = {}
    for text in texts:
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def supply_pins(text, layer):
    """Shapes of each supply pin on the block's pin layer, by pin name."""
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found.groups()
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        net = "VDD" if "POWER" in re.search(r"USE\s+(POWER|GROUND)", body).group(1) else "VSS"
        rects = []
        for port in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
            if port.group(1) != layer:
                continue
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(2)):
                rects.append(tuple(float(value) for value in rect))
        if rects:
            pins[name] = (net, rects)
    if not pins:
        raise SpreadError(f"the block's LEF has no supply pin shapes on {layer}")
    return pins


# DEF

def components(text):
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SpreadError("a DEF has no COMPONENTS section")
    units = int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    placed = {}
    pattern = r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for found in re.finditer(pattern, text[start:end]):
        name, master, x, y, orient = found.groups()
        placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return placed


def to_block(x, y, origin_x, origin_y, orient, width, height):
    """A point of the top in the coordinates of a block placed there."""
    local_x, local_y = x - origin_x, y - origin_y
    if orient == "N":
        return local_x, local_y
    if orient == "FS":
        return local_x, height - local_y
    if orient == "FN":
        return width - local_x, local_y
    if orient == "S":
        return width - local_x, height - local_y
    raise SpreadError(f"orientation {orient} is not handled")


# DRAWN POWER

def drawn_points(bank_def, power_tsv, sizes, steps, macro_watts):
    """Power points of the block: a cell at its origin, a macro spread over its outline."""
    power = {}
    cells = {}
    lines = read(power_tsv).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise SpreadError(f"{power_tsv} is not an instance power table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise SpreadError(f"{power_tsv}: unparsed line {line!r}")
        name = fields[0].replace("\\", "")
        power[name] = float(fields[5]) + macro_watts.get(fields[1], 0.0)
        cells[fields[1]] = cells.get(fields[1], 0) + 1
    for master in macro_watts:
        if master not in cells:
            raise SpreadError(f"{power_tsv} has no instance of {master}, whose power the configuration adds to")
    placed = components(read(bank_def))
    points = []
    for name, watts in power.items():
        if watts == 0.0:
            continue
        if name not in placed:
            raise SpreadError(f"{name} has power but no place in the block's DEF")
        master, x, y, _ = placed[name]
        if master in sizes:
            width, height = sizes[master]
            share = watts / (steps * steps)
            for i in range(steps):
                for j in range(steps):
                    points.append((x + width * (i + 0.5) / steps, y + height * (j + 0.5) / steps, share))
        else:
            points.append((x, y, watts))
    return points


def pin_shares(points, pins, net):
    """Each supply pin's share of the drawn power, every point going to its nearest shape."""
    shapes = [(name, rect) for name, (pin_net, rects) in pins.items() if pin_net == net for rect in rects]
    shares = defaultdict(float)
    for x, y, watts in points:
        best, distance = None, None
        for name, (x0, y0, x1, y1) in shapes:
            dx = max(x0 - x, 0.0, x - x1)
            dy = max(y0 - y, 0.0, y - y1)
            if distance is None or dx * dx + dy * dy < distance:
                best, distance = name, dx * dx + dy * dy
        shares[best] += watts
    total = sum(shares.values())
    names = sorted(name for name, (pin_net, _) in pins.items() if pin_net == net)
    return {name: shares[name] / total for name in names}


def region_of(x, y, width, height, columns, bands):
    column = min(columns - 1, max(0, int(x / width * columns)))
    band = min(bands - 1, max(0, int(y / height * bands)))
    return column, band


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--bank-power", required=True, help="the bank's instance power table")
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--bank-config", required=True,
                        help="the bank's sign-off configuration, whose power.macro_mw the IR analysis adds")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the bank's macros")
    parser.add_argument("--master", default="rf_bank")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--cut-layers", default="M6,M7", help="the layers of the vias on the pins")
    parser.add_argument("--regions", default="4x4")
    parser.add_argument("--share-limit", type=float, default=0.25)
    parser.add_argument("--region-limit", type=float, default=10.0, help="points")
    args = parser.parse_args()

    columns, bands = (int(value) for value in args.regions.split("x"))
    bank_lef = read(args.bank_lef)
    sizes = lef_sizes([read(path) for path in args.lef] + [bank_lef])
    if args.master not in sizes:
        raise SpreadError(f"no size for {args.master}")
    width, height = sizes[args.master]
    pins = supply_pins(bank_lef, args.pin_layer)
    # The IR analysis counts each macro at its Liberty power plus the
    # configuration's adder, so the drawn power does too.
    config = tomllib.loads(read(args.bank_config))
    macro_watts = {master: milliwatts / 1000.0
                   for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items()}
    points = drawn_points(args.bank_def, args.bank_power, sizes, 20, macro_watts)
    banks = {name: place for name, place in components(read(args.top_def)).items() if place[0] == args.master}
    if not banks:
        raise SpreadError(f"the top's DEF places no {args.master}")

    drawn = defaultdict(float)
    for x, y, watts in points:
        drawn[region_of(x, y, width, height, columns, bands)] += watts
    total = sum(drawn.values())
    drawn = {region: watts / total for region, watts in drawn.items()}

    failed = 0
    for net in ("VDD", "VSS"):
        shares = pin_shares(points, pins, net)
        equal = 1.0 / len(shares)
        ratios = [share / equal for share in shares.values()]
        verdict = "pass" if max(abs(ratio - 1.0) for ratio in ratios) <= args.share_limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{net}: {len(shares)} pins, drawn share {min(ratios):.2f} to {max(ratios):.2f} "
              f"of the equal share that the analysis gives (limit {args.share_limit:.2f}) {verdict}")

        path = Path(args.ir) / f"{net}.current.csv"
        rows = list(csv.reader(read(path).splitlines()))
        if rows[0] != CURRENT_HEADER:
            raise SpreadError(f"{path}: unexpected header {rows[0]}")
        cuts = set(args.cut_layers.split(","))
        currents = defaultdict(lambda: defaultdict(float))
        for row in rows[1:]:
            if len(row) != 7:
                raise SpreadError(f"{path}: unparsed line {row}")
            if {row[0], row[3]} != cuts:
                continue
            x, y, amps = float(row[1]), float(row[2]), abs(float(row[6]))
            for name, (_, origin_x, origin_y, orient) in banks.items():
                if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height:
                    local = to_block(x, y, origin_x, origin_y, orient, width, height)
                    currents[name][region_of(*local, width, height, columns, bands)] += amps
        for name in sorted(banks):
            joined = sum(currents[name].values())
            if joined == 0.0:
                raise SpreadError(f"{net}: no current joins {name} on {args.cut_layers}")
            regions = set(drawn) | set(currents[name])
            deviation = max(abs(currents[name][region] / joined - drawn.get(region, 0.0)) for region in regions)
            verdict = "pass" if 100 * deviation <= args.region_limit else "FAIL"
            failed += verdict == "FAIL"
            print(f"{net} {name}: {1000 * joined:.2f} mA, widest gap between the joined and the drawn "
                  f"share of a region {100 * deviation:.1f} points (limit {args.region_limit:.0f}) {verdict}")

    if failed:
        print(f"IR SPREAD FAIL: {failed} items")
        return 1
    print("IR SPREAD PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpreadError, ValueError, KeyError, IndexError) as error:
        print(f"IR SPREAD FAIL: {error}")
        sys.exit(1)
