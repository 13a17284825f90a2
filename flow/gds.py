#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


class GdsError(Exception):
    pass


# DEF CONTENTS

def def_sections(path):
    """Text of each top-level section of a DEF, by keyword."""
    sections = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if name is None:
                if words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    name = words[0]
                    lines = []
            elif words[:2] == ["END", name]:
                sections[name] = "".join(lines)
                name = None
            else:
                lines.append(line)
    return sections


def def_masters(sections):
    """Instance count of each master in the COMPONENTS section."""
    masters = Counter()
    for found in re.finditer(r"^\s*-\s+\S+\s+(\S+)", sections.get("COMPONENTS", ""), re.M):
        masters[found.group(1)] += 1
    return masters


ROUTING_WORDS = {"(", ")", "NEW", "+", "-", ";", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP"}


def def_via_counts(sections):
    """Vias placed in the routing of the DEF, by name, arrays counted out.
    A name that follows a point, or a mask after a point, is a via, whether
    the DEF or a LEF defines it."""
    counts = Counter()
    for section in ("SPECIALNETS", "NETS"):
        words = sections.get(section, "").split()
        for index in range(1, len(words)):
            word = words[index]
            before = index - 1
            if before >= 2 and words[before - 1] == "MASK":
                before -= 2
            if words[before] != ")" or word in ROUTING_WORDS or re.fullmatch(r"-?\d+", word):
                continue
            repeat = 1
            if words[index + 1:index + 2] == ["DO"] and words[index + 3:index + 4] == ["BY"]:
                repeat = int(words[index + 2]) * int(words[index + 4])
            counts[word] += repeat
    return counts


# LAYOUT READING

def layer_numbers(config):
    """Layer and datatype of each name in the technology's layer map."""
    numbers = {}
    for name, layer, datatype in re.findall(r"([\w.]+)\s*:\s*(\d+)/(\d+)", config.layer_map.to_string()):
        numbers[name] = (int(layer), int(datatype))
    return numbers


def read_def(def_path, lyt_path, lef_paths):
    technology = db.Technology.technology_from_xml(Path(lyt_path).read_text())
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's LEF paths count from the DEF's folder, and a DEF read
    # without the technology LEF loses its vias with only a warning, so the
    # LEFs are given here in full.
    config.lef_files = [str(Path(path).resolve()) for path in lef_paths]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout, layer_numbers(config), config.via_cellname_prefix


def read_gds(path, dbu):
    layout = db.Layout()
    layout.read(str(path))
    if abs(layout.dbu - dbu) > 1e-12:
        raise GdsError(f"{path} has a database unit of {layout.dbu} um, the design {dbu} um")
    return layout


# MERGE
# Every master of the DEF is emptied of its LEF geometry and filled from the
# first GDS that has it. A block's own cells that are no library cells (its
# vias) are copied under their names, or under the block's name where the
# top already has a different cell of that name.

class Merger:
    def __init__(self, target, libraries, blocks):
        self.target = target
        self.library = {}
        for layout in libraries:
            for cell in layout.each_cell():
                self.library.setdefault(cell.name, (layout, cell))
        self.blocks = blocks
        self.filled = set()
        self.private = {}

    def fill(self, name):
        cell = self.target.cell(name)
        if cell is None:
            cell = self.target.create_cell(name)
        if name in self.filled:
            return cell
        self.filled.add(name)
        cell.clear()
        if name in self.blocks:
            source = self.blocks[name]
            self.copy(source, source.cell(name), cell)
        elif name in self.library:
            self.copy(*self.library[name], cell)
        return cell

    def copy(self, source, source_cell, cell):
        cell.copy_shapes(source_cell)
        for instance in source_cell.each_inst():
            child = self.child(source, instance.cell)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            properties = instance.properties()
            if properties:
                cell.insert(array, self.target.properties_id(properties))
            else:
                cell.insert(array)

    def child(self, source, source_cell):
        name = source_cell.name
        if name in self.blocks or name in self.library:
            return self.fill(name)
        key = (id(source), source_cell.cell_index())
        if key in self.private:
            return self.private[key]
        existing = self.target.cell(name)
        if existing is not None and same_geometry(self.target, existing, source, source_cell):
            self.private[key] = existing
            return existing
        if existing is not None:
            name = f"{source.top_cell().name}_{name}"
        cell = self.target.create_cell(name)
        self.private[key] = cell
        self.copy(source, source_cell, cell)
        return cell


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    layers = {}
    for layout, cell, side in ((layout_a, cell_a, 0), (layout_b, cell_b, 1)):
        for index in layout.layer_indexes():
            region = db.Region(cell.begin_shapes_rec(index))
            if not region.is_empty():
                info = layout.get_info(index)
                layers.setdefault((info.layer, info.datatype), [db.Region(), db.Region()])[side] = region
    return all((a ^ b).is_empty() for a, b in layers.values())


# PINS
# The DEF's pins come in on the pin datatype alone. They are copied to the
# drawn metal of their layer, since the router treats them as metal and a
# wire from the level above may end on any part of them.

def draw_pins(layout, cell, numbers):
    copied = 0
    for name, (layer, datatype) in numbers.items():
        if not name.endswith(".PIN"):
            continue
        metal = numbers.get(name[:-len(".PIN")])
        if metal is None:
            continue
        source = layout.find_layer(layer, datatype)
        if source is None:
            continue
        target = layout.layer(*metal)
        for shape in cell.shapes(source).each():
            if not shape.is_text():
                cell.shapes(target).insert(shape)
                copied += 1
    return copied


# CHECKS

def tree_cells(layout, top):
    return [layout.cell(index) for index in [top.cell_index()] + list(top.called_cells())]


def instance_counts(cell):
    counts = Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


def check(layout, top, masters, via_counts, prefix, allowed_empty):
    faults = []
    empty = [cell.name for cell in tree_cells(layout, top)
             if cell.is_empty() and not any(re.fullmatch(pattern, cell.name) for pattern in allowed_empty)]
    for name in sorted(empty):
        faults.append(f"cell {name} has no layout")

    placed = instance_counts(top)
    for name, count in sorted(masters.items()):
        if placed.get(name, 0) != count:
            faults.append(f"{name}: {count} instances in the DEF, {placed.get(name, 0)} in the GDS")

    vias = Counter({name[len(prefix):]: count for name, count in placed.items() if name.startswith(prefix)})
    for name in sorted(set(vias) | set(via_counts)):
        if vias.get(name, 0) != via_counts.get(name, 0):
            faults.append(f"via {name}: {via_counts.get(name, 0)} in the DEF, {vias.get(name, 0)} in the GDS")
    return faults, sum(vias.values())


def main():
    parser = argparse.ArgumentParser(description="Stream a final DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="library GDS, first match wins")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS", help="a hardened block's own GDS")
    parser.add_argument("--empty", action="append", default=[], metavar="REGEX",
                        help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_path, args.lyt] + args.lef + args.gds + [item.split("=", 1)[-1] for item in args.block]:
        if not Path(path).is_file():
            raise GdsError(f"missing input {path}")

    layout, numbers, via_prefix = read_def(args.def_path, args.lyt, args.lef)
    top = layout.cell(args.top)
    if top is None:
        raise GdsError(f"the DEF has no design {args.top}")

    sections = def_sections(args.def_path)
    masters = def_masters(sections)
    via_counts = def_via_counts(sections)

    libraries = [read_gds(path, layout.dbu) for path in args.gds]
    blocks = {}
    for item in args.block:
        name, path = item.split("=", 1)
        blocks[name] = read_gds(path, layout.dbu)
        if blocks[name].cell(name) is None:
            raise GdsError(f"{path} has no cell {name}")

    merger = Merger(layout, libraries, blocks)
    for name in masters:
        merger.fill(name)
    pins = draw_pins(layout, top, numbers)

    faults, via_total = check(layout, top, masters, via_counts, via_prefix, args.empty)
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        raise GdsError(f"{len(faults)} faults, GDS not written")

    options = db.Technology.technology_from_xml(Path(args.lyt).read_text()).save_layout_options
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"{args.out}: {sum(masters.values())} instances of {len(masters)} masters, "
          f"{via_total} vias, {pins} pin shapes drawn, {len(tree_cells(layout, top))} cells")


if __name__ == "__main__":
    try:
        main()
    except GdsError as error:
        print(f"gds.py: {error}", file=sys.stderr)
        sys.exit(1)
