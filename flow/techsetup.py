#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
MACROS = ["fakeram7_256x32"]
SIGNAL_LAYERS = {"rf_bank": ("M2", "M6"), "tarifa_rf": ("M2", "M7")}
CLOCK_LAYERS = {"rf_bank": ("M4", "M6"), "tarifa_rf": ("M4", "M7")}
POWER_LAYERS = {"rf_bank": ("M1", "M6"), "tarifa_rf": ("M1", "M9")}
TRACK_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
RC_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_RC_LAYERS = ["M8", "M9"]

# Flops without a scan twin of the same output. The scan swap after the
# floorplan needs every register on DFFHQN, whose twin is SDFH.
NO_SCAN_TWIN = ["DFFHQx4_ASAP7_75t_*", "DFFLQx4_ASAP7_75t_*", "DFFASRHQNx1_ASAP7_75t_*"]

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L"]
CLOCK_ROOT_BUFFER = "BUFx12_ASAP7_75t_L"

# The delay cells are barred by the platform's *xp* pattern. The hold step
# frees exactly this list while it runs.
HOLD_CELLS = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R",
              "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]

# Kinds of cell that the layout scripts tell apart, by the kit's names:
# buffers and delay cells, inverters, registers and clock gates. Each list
# written out holds the kit's cells of that kind, so that no stage script
# matches a cell name.
CELL_KINDS = {
    "buffer": ["BUF*", "HB*"],
    "inverter": ["INV*"],
    "register": ["DFF*", "SDF*"],
    "clock_gate": ["ICG*"],
}

TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")
FILL_STEMS = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


class SetupError(Exception):
    pass


def fail(message):
    raise SetupError(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing kit file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


# PLATFORM MAKE FILE

def make_variables(config_mk):
    """Plain and appended assignments of the platform's config.mk, joined lines."""
    text = read_text(config_mk).replace("\\\n", " ")
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*(\+=|\?=|:=|=)\s*(.*)$")
    for line in text.splitlines():
        found = pattern.match(line)
        if not found:
            continue
        name, operator, value = found.groups()
        value = value.split("#", 1)[0].strip()
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        elif operator == "?=":
            values.setdefault(name, value)
        else:
            values[name] = value
    return values


def expand(value, variables, platform_dir):
    def replace(found):
        name = found.group(1)
        if name in ("PLATFORM_DIR",):
            return str(platform_dir)
        if name == "LIB_DIR":
            return str(platform_dir / "lib" / "NLDM")
        if name in variables:
            return expand(variables[name], variables, platform_dir)
        fail(f"config.mk refers to $({name}), which it does not set")
    return re.sub(r"\$\(([A-Z0-9_]+)\)", replace, value)


def platform_files(variables, name, platform_dir, vt_tag=None):
    if name not in variables:
        fail(f"config.mk has no {name}")
    value = expand(variables[name], variables, platform_dir)
    if vt_tag is not None:
        if "PLACEHOLDER" not in value:
            fail(f"{name} has no Vt placeholder")
        value = value.replace("PLACEHOLDER", vt_tag)
    files = value.split()
    if not files:
        fail(f"{name} is empty")
    for path in files:
        if not Path(path).is_file():
            fail(f"{name} names {path}, which does not exist")
    return files


# LIBERTY AND LEF

def liberty_cells(path):
    text = read_text(path)
    names = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)
    if not names:
        fail(f"no cells found in {path}")
    return names


def lef_macros(path):
    names = re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M)
    if not names:
        fail(f"no macros found in {path}")
    return names


def lef_statements(block):
    """Statements of a LEF block, without comments, joined across lines."""
    text = re.sub(r"#[^\n]*", "", block)
    return [" ".join(part.split()) for part in text.split(";") if part.strip()]


def tech_layers(tech_lef):
    text = read_text(tech_lef)
    layers = {}
    for found in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = found.groups()
        layer = {"name": name}
        for statement in lef_statements(body):
            words = statement.split()
            keyword = words[0]
            if keyword in ("TYPE", "DIRECTION") and len(words) >= 2:
                layer[keyword.lower()] = words[1]
            elif keyword in ("PITCH", "WIDTH", "OFFSET") and keyword.lower() not in layer:
                try:
                    layer[keyword.lower()] = [float(word) for word in words[1:]]
                except ValueError:
                    continue
            elif keyword == "PROPERTY" and len(words) > 1 and words[1] == "LEF58_PITCH":
                pitch = re.search(r"PITCH\s+([\d.]+)\s+FIRSTLASTPITCH\s+([\d.]+)", statement)
                if not pitch:
                    fail(f"cannot read LEF58_PITCH of {name}")
                layer["row_pitch"] = (float(pitch.group(1)), float(pitch.group(2)))
        layers[name] = layer
    for name in TRACK_LAYERS:
        layer = layers.get(name)
        if layer is None:
            fail(f"{tech_lef} has no layer {name}")
        if layer.get("type") != "ROUTING":
            fail(f"{name} is not a routing layer")
        for key in ("direction", "pitch", "width"):
            if key not in layer:
                fail(f"{name} has no {key.upper()}")
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL"):
            fail(f"{name} has direction {layer['direction']}")
    return layers


def site_size(cell_lef, site):
    text = read_text(cell_lef)
    found = re.search(rf"^SITE\s+{site}\b(.*?)^END\s+{site}\b", text, re.M | re.S)
    if not found:
        fail(f"{cell_lef} has no site {site}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
    if not size:
        fail(f"site {site} has no SIZE")
    return float(size.group(1)), float(size.group(2))


# TRACKS

def preferred_pitch(layer):
    pitch = layer["pitch"]
    if len(pitch) == 1:
        return pitch[0]
    return pitch[1] if layer["direction"] == "HORIZONTAL" else pitch[0]


def track_commands(layers, row_height):
    """make_tracks for each layer.

    The preferred direction takes the layer's own pitch, the other direction
    the pitch and offset of the layer below, so that vias between the two
    land on both grids. Every offset is half the minimum width, so a minimum
    wire starts on the die origin. M2 follows the cell rows: the LEF58_PITCH
    rule puts the first and last track of each row at the wider pitch.
    """
    commands = []
    grid = {}
    for name in TRACK_LAYERS:
        layer = layers[name]
        grid[name] = (preferred_pitch(layer), round(layer["width"][0] / 2, 4))
    for index, name in enumerate(TRACK_LAYERS):
        layer = layers[name]
        pitch, offset = grid[name]
        below = grid[TRACK_LAYERS[index - 1]] if index else grid[name]
        horizontal = layer["direction"] == "HORIZONTAL"
        if "row_pitch" in layer:
            if not horizontal:
                fail(f"{name} has a row pitch but runs vertically")
            inner, edge = layer["row_pitch"]
            positions = []
            position = edge
            while position < row_height - edge + 1e-6:
                positions.append(round(position, 4))
                position += inner
            if abs(positions[-1] + edge - row_height) > 1e-6:
                fail(f"{name} row pitch {inner}/{edge} does not fill a row of {row_height}")
            positions.append(round(row_height, 4))
            for start in positions:
                commands.append(f"make_tracks {name} -x_offset {below[1]:g} -x_pitch {below[0]:g}"
                                f" -y_offset {start:g} -y_pitch {row_height:g}")
            continue
        if horizontal:
            x_pitch, x_offset, y_pitch, y_offset = below[0], below[1], pitch, offset
        else:
            x_pitch, x_offset, y_pitch, y_offset = pitch, offset, below[0], below[1]
        commands.append(f"make_tracks {name} -x_offset {x_offset:g} -x_pitch {x_pitch:g}"
                        f" -y_offset {y_offset:g} -y_pitch {y_pitch:g}")
    return commands


# PARASITICS

def platform_rc(set_rc):
    text = read_text(set_rc)
    layer_rc = {}
    for found in re.finditer(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)$", text, re.M):
        kind, name, rest = found.groups()
        values = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", rest))
        layer_rc[name] = {key: float(value) for key, value in values.items()}
    wire_rc = {}
    for found in re.finditer(r"^\s*set_wire_rc\s+-(signal|clock)\s+(.*)$", text, re.M):
        kind, rest = found.groups()
        values = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", rest))
        wire_rc[kind] = {key: float(value) for key, value in values.items()}
    for name in RC_LAYERS:
        if not {"resistance", "capacitance"} <= set(layer_rc.get(name, {})):
            fail(f"{set_rc} gives no resistance and capacitance for {name}")
    return layer_rc, wire_rc


def rules_resistance(rules, layer_number):
    """Sheet resistance per um of a minimum wire, from the RESOVER table."""
    text = read_text(rules)
    found = re.search(rf"^Metal {layer_number} RESOVER 0\s*\n.*?\n(\S+\s+\S+\s+\S+\s+(\S+))",
                      text, re.M)
    if not found:
        fail(f"{rules} has no RESOVER table for metal {layer_number}")
    try:
        return float(found.group(2))
    except ValueError:
        fail(f"cannot read the resistance of metal {layer_number} in {rules}")


def tap_distance(tapcell_tcl):
    found = re.search(r"-distance\s+([\d.]+)", read_text(tapcell_tcl))
    if not found:
        fail(f"{tapcell_tcl} gives no tap distance")
    return float(found.group(1))


# OUTPUT

def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_if_changed(path, text):
    path = Path(path)
    if path.is_file() and path.read_text() == text:
        return False
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text(text)
    os.replace(temporary, path)
    return True


def build(platform_dir, out_dir):
    platform_dir = Path(platform_dir).resolve()
    if not platform_dir.is_dir():
        fail(f"platform folder {platform_dir} does not exist")
    variables = make_variables(platform_dir / "config.mk")

    # libraries per corner and Vt
    libraries = {}
    cells_by_vt = {}
    for corner, prefix in CORNERS.items():
        for vt, tag in VT_TAGS.items():
            files = platform_files(variables, f"{prefix}_NLDM_LIB_FILES_T", platform_dir, tag)
            libraries[(corner, vt)] = files
            if corner == "SS":
                names = []
                for path in files:
                    names += liberty_cells(path)
                cells_by_vt[vt] = sorted(set(names))
    macro_libs = {}
    macro_lefs = {}
    for macro in MACROS:
        lib = platform_dir / "lib" / "NLDM" / f"{macro}.lib"
        lef = platform_dir / "lef" / f"{macro}.lef"
        if macro not in liberty_cells(lib):
            fail(f"{lib} does not define {macro}")
        if macro not in lef_macros(lef):
            fail(f"{lef} does not define {macro}")
        macro_libs[macro] = str(lib)
        macro_lefs[macro] = str(lef)

    tech_lef = platform_files(variables, "TECH_LEF", platform_dir)[0]
    cell_lefs = {}
    lef_cells = {}
    for vt, tag in VT_TAGS.items():
        path = platform_dir / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        lef_cells[vt] = lef_macros(path)
        cell_lefs[vt] = str(path)
    site = variables.get("PLACE_SITE")
    if not site:
        fail("config.mk has no PLACE_SITE")
    site_width, row_height = site_size(cell_lefs["LVT"], site)

    all_cells = set()
    for names in cells_by_vt.values():
        all_cells.update(names)
    every_macro = set()
    for names in lef_cells.values():
        every_macro.update(names)

    def require(names, pool, what):
        for name in names:
            if name not in pool:
                fail(f"{what} {name} is not in the kit")

    # don't-use list
    platform_dont_use = variables.get("DONT_USE_CELLS", "").split()
    if not platform_dont_use:
        fail("config.mk has no DONT_USE_CELLS")
    dont_use = platform_dont_use + NO_SCAN_TWIN
    for pattern in dont_use:
        if not fnmatch.filter(all_cells, pattern):
            fail(f"don't-use pattern {pattern} matches no cell")

    kinds = {}
    for kind, patterns in CELL_KINDS.items():
        names = sorted(set(name for pattern in patterns for name in fnmatch.filter(all_cells, pattern)))
        if not names:
            fail(f"no {kind} cell in the kit")
        kinds[kind] = names

    require(CLOCK_BUFFERS, all_cells, "clock buffer")
    require(HOLD_CELLS, all_cells, "hold cell")
    require([TIE_HIGH[0], TIE_LOW[0]], all_cells, "tie cell")
    tap_name = variables.get("TAP_CELL_NAME", "").replace("$(PRIMARY_VT_TAG)", "L")
    if not tap_name:
        fail("config.mk has no TAP_CELL_NAME")
    require([tap_name], every_macro, "tap cell")
    fillers = [f"{stem}_ASAP7_75t_{tag}" for tag in VT_TAGS.values() for stem in FILL_STEMS]
    require(fillers, every_macro, "filler")

    layers = tech_layers(tech_lef)
    tracks = track_commands(layers, row_height)
    layer_rc, wire_rc = platform_rc(platform_dir / "setRC.tcl")
    vias = sorted(name for name in layer_rc if name.startswith("V"))
    if not vias:
        fail("setRC.tcl gives no via resistance")
    rules = platform_dir / "rcx_patterns.rules"
    power_rc = {name: rules_resistance(rules, int(name[1:])) for name in POWER_RC_LAYERS}
    distance = tap_distance(platform_dir / "openRoad" / "tapcell.tcl")

    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    changed = []

    # rc.tcl
    lines = ["# LAYERS BEFORE DETAILED ROUTING"]
    for name in RC_LAYERS:
        values = layer_rc[name]
        lines.append(f"set_layer_rc -layer {name} -resistance {values['resistance']:.6g}"
                     f" -capacitance {values['capacitance']:.6g}")
    lines += ["", "# VIAS"]
    for name in vias:
        lines.append(f"set_layer_rc -via {name} -resistance {layer_rc[name]['resistance']:.6g}")
    lines += ["", "# POWER LAYERS",
              "# The platform leaves M8 and M9 without resistance, which stops the power",
              "# analysis. The values are the extraction rules' minimum-width wires."]
    for name in POWER_RC_LAYERS:
        lines.append(f"set_layer_rc -layer {name} -resistance {power_rc[name]:.6g}")
    lines += ["", "# ESTIMATED WIRES",
              "# Signals average the layers that carry most of the wire. Clocks are",
              "# estimated on M5, where the tree is routed, instead of the platform's",
              "# blended figure, which is close to three times too resistive for it."]
    lines.append("set_wire_rc -signal -layers {M2 M3 M4 M5}")
    lines.append("set_wire_rc -clock -layer M5")
    changed += [write_if_changed(out_dir / "rc.tcl", "\n".join(lines) + "\n")]

    # tracks.tcl
    changed += [write_if_changed(out_dir / "tracks.tcl", "\n".join(tracks) + "\n")]

    # tech.tcl
    lines = ["# FILES",
             f"set tech_dir {out_dir.resolve()}",
             f"set tech_rc_tcl {(out_dir / 'rc.tcl').resolve()}",
             f"set tech_tracks_tcl {(out_dir / 'tracks.tcl').resolve()}",
             "",
             "# SITE AND ROWS",
             f"set tech_site {site}",
             f"set tech_site_width {site_width:g}",
             f"set tech_row_height {row_height:g}",
             "",
             "# ROUTING LAYERS"]
    for level in SIGNAL_LAYERS:
        low, high = SIGNAL_LAYERS[level]
        lines.append(f"set tech_signal_layers({level}) {low}-{high}")
        low, high = CLOCK_LAYERS[level]
        lines.append(f"set tech_clock_layers({level}) {low}-{high}")
        low, high = POWER_LAYERS[level]
        lines.append(f"set tech_power_layers({level}) {low}-{high}")
    lines += ["", "# THRESHOLD GROUPS",
              "# LVT is the first choice and takes the flops and the clock tree. SLVT is",
              "# limited to a quarter of the instances, which the flow checks."]
    for vt in VT_TAGS:
        lines.append(f"set tech_vt_cells({vt}) {tcl_list(cells_by_vt[vt])}")
    lines += ["", "# CELL LISTS",
              f"set tech_dont_use {tcl_list(dont_use)}",
              f"set tech_clock_buffers {tcl_list(CLOCK_BUFFERS)}",
              f"set tech_clock_root_buffer {CLOCK_ROOT_BUFFER}",
              f"set tech_hold_cells {tcl_list(HOLD_CELLS)}",
              f"set tech_tie_high {tcl_list(TIE_HIGH)}",
              f"set tech_tie_low {tcl_list(TIE_LOW)}",
              f"set tech_tap_cell {tap_name}",
              f"set tech_endcap_cell {tap_name}",
              f"set tech_tap_distance {distance:g}",
              f"set tech_fill_cells {tcl_list(fillers)}",
              "",
              "# CELL KINDS"] + [f"set tech_{kind}_cells {tcl_list(names)}" for kind, names in kinds.items()] + [
              "",
              "# LIBERTY AND LEF"]
    for (corner, vt), files in libraries.items():
        lines.append(f"set tech_lib({corner},{vt}) {tcl_list(files)}")
    for macro in MACROS:
        lines.append(f"set tech_macro_lib({macro}) {macro_libs[macro]}")
        lines.append(f"set tech_macro_lef({macro}) {macro_lefs[macro]}")
    lines.append(f"set tech_lef {tech_lef}")
    lines.append(f"set tech_cell_lefs {tcl_list(cell_lefs[vt] for vt in VT_TAGS)}")
    changed += [write_if_changed(out_dir / "tech.tcl", "\n".join(lines) + "\n")]

    # tech.mk
    lines = ["# LIBERTY BY CORNER"]
    for corner in CORNERS:
        for vt in VT_TAGS:
            lines.append(f"TECH_LIB_{corner}_{vt} := {' '.join(libraries[(corner, vt)])}")
        cells = " ".join(f"$(TECH_LIB_{corner}_{vt})" for vt in VT_TAGS)
        lines.append(f"TECH_LIB_{corner} := {cells}")
    lines += ["", "# MACROS",
              f"TECH_MACRO_LIBS := {' '.join(macro_libs.values())}",
              f"TECH_MACRO_LEFS := {' '.join(macro_lefs.values())}",
              "", "# LEF",
              f"TECH_LEF := {tech_lef}",
              f"TECH_CELL_LEFS := {' '.join(cell_lefs[vt] for vt in VT_TAGS)}",
              "TECH_LEFS := $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)",
              "", "# CELLS",
              f"TECH_DONT_USE := {' '.join(dont_use)}",
              f"TECH_TIE_HIGH := {' '.join(TIE_HIGH)}",
              f"TECH_TIE_LOW := {' '.join(TIE_LOW)}",
              f"TECH_TAP_CELLS := {tap_name}",
              f"TECH_FILL_CELLS := {' '.join(fillers)}",
              "", "# SET-UP FILES",
              f"TECH_TCL := {(out_dir / 'tech.tcl').resolve()}",
              f"TECH_RC_TCL := {(out_dir / 'rc.tcl').resolve()}",
              f"TECH_TRACKS_TCL := {(out_dir / 'tracks.tcl').resolve()}",
              "", "# EXTRACTION",
              f"TECH_RCX_RULES := {rules}"]
    changed += [write_if_changed(out_dir / "tech.mk", "\n".join(lines) + "\n")]
    return any(changed)


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 set-up files of Tarifa-RF.")
    default_platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", str(default_platform)))
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()
    try:
        changed = build(args.platform, args.out)
    except (SetupError, OSError) as error:
        print(f"techsetup: {error}", file=sys.stderr)
        return 1
    print(f"techsetup: {args.out} {'written' if changed else 'unchanged'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
