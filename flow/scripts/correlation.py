import json
import math
import os
import re
import sys
from pathlib import Path

import numpy
import odb
from openroad import Design, Tech


class CheckError(Exception):
    pass


def setting(name):
    value = os.environ.get(name, "")
    if value == "":
        raise CheckError(f"{name} is not set")
    return value


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    return path.read_text()


level = setting("CHECK_LEVEL")
out_dir = Path(setting("CHECK_OUT"))
out_dir.mkdir(parents=True, exist_ok=True)
path_count = int(setting("CHECK_PATHS"))
cap_limit = float(setting("CHECK_CAP_LIMIT"))
delay_limit = float(setting("CHECK_DELAY_LIMIT"))
margin_limit = float(setting("CHECK_MARGIN_LIMIT"))

tech = Tech()
design = Design(tech)


# The interpreter hands back no error of its own, so each command runs
# under catch and a failure is raised here.
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::check_result")
    result = design.evalTclString("set ::check_result")
    if status != "0":
        raise CheckError(f"{command.split()[0]}: {result}")
    return result


def tcl_word(text):
    if re.search(r"[{}]|\\$", text):
        raise CheckError(f"cannot quote {text} for the timer")
    return "{" + text + "}"


def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signed(value, digits=1):
    return "n/a" if value is None else f"{value:+.{digits}f}".replace("-", "−")


# DESIGN
tcl("set_thread_count 4")
for lef in setting("LEF_FILES").split():
    tcl(f"read_lef {lef}")
for lib in setting("LIB_FILES").split():
    tcl(f"read_liberty {lib}")
tcl(f"read_verilog {setting('CHECK_NETLIST')}")
tcl(f"link_design {level}")
tcl(f"source {setting('TECH_TCL')}")
tcl(f"source {setting('LEVEL_TCL')}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


# PLACEMENT AND WIRES
# The DEF keeps a bare '/' in the names of the merges' cells and nets, where
# the netlist escapes it, and a timer that reads it takes such a name for
# hierarchy and finds no parasitics for it. A copy in the netlist's names is
# read into the linked netlist instead. The netlist has no supply nets, so
# they are made first to carry the grid's wires.
def netlist_names_def(source, target):
    components = {}
    nets = set()
    clock_nets = set()
    supplies = {}
    section = ""
    net = None
    special = None
    with open(source) as text, open(target, "w") as copy:
        for line in text:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "GROUPS", "PINS"):
                section = words[0]
            elif words and words[0] == "END":
                section = ""
            if section in ("COMPONENTS", "NETS", "GROUPS"):
                line = re.sub(r"(?<!\\)/", r"\\/", line)
                words = line.split()
            if len(words) >= 2 and words[0] == "-":
                if section == "COMPONENTS":
                    components[words[1]] = words[2]
                elif section == "NETS":
                    net = words[1]
                    nets.add(net)
                elif section == "SPECIALNETS":
                    special = words[1]
                    supplies[special] = None
            if section == "NETS" and "+ USE CLOCK" in line:
                clock_nets.add(net)
            use = re.search(r"\+ USE (POWER|GROUND)", line)
            if section == "SPECIALNETS" and use and supplies.get(special) is None:
                supplies[special] = use.group(1)
            copy.write(line)
    if not components or not nets or not supplies or not clock_nets:
        raise CheckError(f"{source} has no components, nets, clock nets or supply nets")
    for name, use in supplies.items():
        if use is None:
            raise CheckError(f"special net {name} of {source} is not a supply")
    return components, nets, clock_nets, supplies


def_copy = out_dir / "6_final.netlist_names.def"
def_components, def_nets, def_clock_nets, supplies = netlist_names_def(setting("CHECK_DEF"), def_copy)
for name, use in supplies.items():
    supply = odb.dbNet_create(block, name)
    supply.setSpecial()
    supply.setSigType(use)
tcl(f"read_def -floorplan_initialize {def_copy}")

# Only fill cells, which the netlist leaves out, may be missing from it.
fill_masters = set(tcl("set tech_fill_cells").split())
missing_cells = [name for name, master in def_components.items()
                 if master not in fill_masters and block.findInst(name) is None]
missing_nets = [name for name in def_nets if block.findNet(name) is None]
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
if missing_cells or missing_nets or unplaced:
    raise CheckError(f"{setting('CHECK_NETLIST')} and {setting('CHECK_DEF')} differ: {len(missing_cells)} cells"
                     f" and {len(missing_nets)} nets of the DEF are not in the netlist, {len(unplaced)} cells of"
                     f" the netlist are not placed (first {(missing_cells + missing_nets + unplaced)[0]})")


# EXTRACTED PARASITICS
tcl(f"read_spef {setting('CHECK_SPEF')}")

# A driver without parasitics is timed as if it had no wire, so every one
# that drives a load must be annotated. An output that drives nothing (a
# half adder's unused carry) is let through.
annotation_file = out_dir / "annotation.rpt"
annotation_file.unlink(missing_ok=True)
tcl(f"report_parasitic_annotation -report_unannotated > {annotation_file}")
annotation = read_text(annotation_file)
if not re.search(r"^Found [0-9]+ unannotated drivers", annotation, re.MULTILINE):
    raise CheckError(f"the parasitic annotation report {annotation_file} was not understood")
unannotated = []
for line in annotation.splitlines():
    found = re.match(r"^ +(\S+)$", line)
    if not found:
        continue
    name = tcl_word(found.group(1))
    loads = tcl(f"set pin [get_pins -quiet {name}]\n"
                f"if {{[llength $pin]}} {{ set net [get_nets -quiet -of_objects $pin] }}"
                f" else {{ set net [get_nets -quiet {name}] }}\n"
                f"if {{[llength $net] == 0}} {{ expr -1 }}"
                f" else {{ llength [get_pins -quiet -of_objects $net -filter \"direction == input\"] }}")
    if loads != "0":
        unannotated.append(found.group(1))
print(f"correlation of {level}: {len(unannotated)} drivers of a load without parasitics")
if unannotated:
    raise CheckError(f"{len(unannotated)} drivers of a load have no parasitics in {setting('CHECK_SPEF')}"
                     f" (first {unannotated[0]}), see {annotation_file}")


# SET-UP VALUES
# The values are in the Liberty units, kilohm and fF per um, and resistance
# is taken to ohm here, as the SPEF gives it.
rc_file = tcl("set tech_rc_tcl")
setup_r = {}
setup_c = {}
setup_wire = {}
for line in read_text(rc_file).splitlines():
    found = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
    if found:
        name, resistance, capacitance = found.groups()
        setup_r[name] = float(resistance) * 1000.0
        if capacitance is not None:
            setup_c[name] = float(capacitance)
    found = re.match(r"set_wire_rc -(signal|clock) (.*)$", line)
    if found:
        setup_wire[found.group(1)] = found.group(2)

# The level's fitted values take the place of the set-up's, as in the layout.
fitted = tcl("set layer_rc").split()
if len(fitted) % 3:
    raise CheckError(f"the level's layer_rc is not a list of layer, resistance and capacitance: {fitted}")
for index in range(0, len(fitted), 3):
    name, resistance, capacitance = fitted[index:index + 3]
    setup_r[name] = float(resistance) * 1000.0
    setup_c[name] = float(capacitance)
for kind in ("signal", "clock"):
    values = tcl(f"set {kind}_wire_rc").split()
    if len(values) == 2:
        setup_wire[kind] = f"-resistance {values[0]} -capacitance {values[1]}"
    elif values:
        raise CheckError(f"the level's {kind}_wire_rc is not a resistance and a capacitance: {values}")

# A wire model names its layers, whose resistance is taken as their mean,
# or its values.
def wire_model_resistance(kind):
    if kind not in setup_wire:
        raise CheckError(f"{rc_file} gives no {kind} wire model")
    words = setup_wire[kind]
    layers = re.fullmatch(r"-layers? \{?([M0-9 ]+)\}?", words)
    values = re.fullmatch(r"-resistance (\S+) -capacitance (\S+)", words)
    if layers:
        names = layers.group(1).split()
        return sum(setup_r[name] for name in names) / len(names)
    if values:
        return float(values.group(1)) * 1000.0
    raise CheckError(f"cannot read the {kind} wire model of {rc_file}: {words}")


low, high = tcl(f"set tech_signal_layers({level})").split("-")
layer_names = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
checked_layers = layer_names[layer_names.index(low):layer_names.index(high) + 1]
for name in checked_layers:
    if name not in setup_c:
        raise CheckError(f"the set-up gives no capacitance for {name}")


# ROUTED WIRE
# Length on each layer and vias on each cut of every routed net, from the
# centre lines of the router's segments.
def wire_lengths(wire):
    lengths = {}
    vias = {}
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    while path_itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while path_itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                bottom = via.getBottomLayer().getName()
                vias[bottom] = vias.get(bottom, 0) + 1
            else:
                name = shape.layer.getName()
                dx, dy = box.getDX(), box.getDY()
                lengths[name] = lengths.get(name, 0.0) + (max(dx, dy) - min(dx, dy)) / dbu
    return lengths, vias


# Names are compared without their escapes, which the netlist and the SPEF
# place differently.
def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


routed = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths, vias = wire_lengths(wire)
    if sum(lengths.values()) > 0:
        routed[plain_name(net.getName())] = (lengths, vias)
if not routed:
    raise CheckError(f"{setting('CHECK_DEF')} holds no routed net")


# EXTRACTED NETS
# Total capacitance from each net's header and the sum of its resistors,
# which for a tree is the resistance of all its wire and vias.
def read_spef(path):
    name_map = {}
    nets = {}
    section = ""
    current = None
    cap_unit = res_unit = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = name_map.get(words[1], words[1])
                name = plain_name(name)
                current = [float(words[2]) * cap_unit, 0.0]
                nets[name] = current
                section = ""
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = ""
                current = None
            elif section == "map" and key.startswith("*") and len(words) == 2:
                name_map[key] = words[1]
            elif section == "res" and current is not None and len(words) == 4:
                current[1] += float(words[3]) * res_unit
    if cap_unit is None or res_unit is None:
        raise CheckError(f"{path} gives no capacitance or resistance unit")
    return nets


extracted = read_spef(setting("CHECK_SPEF"))
matched = [name for name in routed if name in extracted]
unmatched = [name for name in routed if name not in extracted]
if unmatched:
    raise CheckError(f"{len(unmatched)} routed nets are missing from the SPEF, first {unmatched[0]}")


# PER-LAYER CAPACITANCE
# Every net is estimated with the set-up's values from its routed length on
# each layer. Nets are grouped by the layer that holds most of their wire,
# and each group's summed estimate is set against its summed extraction.
# A least-squares fit of all layers at once moved M2 by 10 to 18 points
# when via capacitance was added to it, so the groups are what is judged.
dominant_share = 0.8
minimum_group_wire = 100.0
wire_layers = sorted({name for lengths, _ in routed.values() for name in lengths}, key=layer_names.index)
cuts = sorted({name for _, vias in routed.values() for name in vias}, key=layer_names.index)
lengths_matrix = numpy.array([[routed[name][0].get(layer, 0.0) for layer in wire_layers] for name in matched])
vias_matrix = numpy.array([[routed[name][1].get(cut, 0) for cut in cuts] for name in matched], dtype=float)
net_length = lengths_matrix.sum(axis=1)
cap_vector = numpy.array([extracted[name][0] for name in matched])
cap_estimate = lengths_matrix @ numpy.array([setup_c.get(layer, math.nan) for layer in wire_layers])

# Resistance is shown beside it from a least-squares fit with one value for
# each via cut, which the resistors of a net add up to.
res_vector = numpy.array([extracted[name][1] for name in matched])
res_fit, _, _, _ = numpy.linalg.lstsq(numpy.hstack([lengths_matrix, vias_matrix]), res_vector, rcond=None)

layer_rows = []
for index, name in enumerate(wire_layers):
    group = (lengths_matrix[:, index] >= dominant_share * net_length) & (net_length > 0)
    row = {"layer": name, "length_um": float(lengths_matrix[:, index].sum()), "checked": name in checked_layers,
           "group_nets": int(group.sum()), "group_wire_um": float(net_length[group].sum()),
           "fit_r_ohm_per_um": float(res_fit[index])}
    if name in setup_c and row["group_wire_um"] >= minimum_group_wire:
        error = float(cap_estimate[group].sum() / cap_vector[group].sum() - 1.0)
        row["setup_c_ff_per_um"] = setup_c[name]
        row["c_error_pct"] = 100.0 * error
        row["proposed_c_ff_per_um"] = setup_c[name] / (1.0 + error)
    if name in setup_r:
        row["setup_r_ohm_per_um"] = setup_r[name]
        row["r_error_pct"] = 100.0 * (setup_r[name] / res_fit[index] - 1.0)
    layer_rows.append(row)
via_rows = [{"bottom": name, "count": int(vias_matrix[:, index].sum()),
             "fit_r_ohm": float(res_fit[len(wire_layers) + index])} for index, name in enumerate(cuts)]

layer_faults = []
for name in checked_layers:
    row = next((row for row in layer_rows if row["layer"] == name), None)
    if row is None or "c_error_pct" not in row:
        layer_faults.append(f"{name} has under {minimum_group_wire:g} um in nets that run mostly on it,"
                            " and is not measured")
    elif abs(row["c_error_pct"]) > cap_limit:
        layer_faults.append(f"{name} capacitance {row['c_error_pct']:+.1f}% (set-up {row['setup_c_ff_per_um']:.4g},"
                            f" extraction fits {row['proposed_c_ff_per_um']:.4g} fF/um)")
total_error = 100.0 * (cap_estimate.sum() / cap_vector.sum() - 1.0)


def optional(row, key, digits):
    return f"{row[key]:.{digits}f}" if key in row else "n/a"


layer_table = rst_table(
    ["Layer", "Wire (um)", "Nets", "Set-up C", "C error", "Fitting C", "Set-up R", "Extracted R", "R error"],
    [[row["layer"], f"{row['length_um']:,.0f}", row["group_nets"], optional(row, "setup_c_ff_per_um", 4),
      signed(row.get("c_error_pct")) + "%" if "c_error_pct" in row else "n/a",
      optional(row, "proposed_c_ff_per_um", 4), optional(row, "setup_r_ohm_per_um", 1),
      f"{row['fit_r_ohm_per_um']:.1f}", signed(row.get("r_error_pct")) + "%" if "r_error_pct" in row else "n/a"]
     for row in layer_rows])
print(f"correlation of {level}: {len(matched)} nets, set-up capacitance of all wire {signed(total_error)}%")
print(layer_table)


# PATH TIMING
# One reading of the constraints serves all three parasitic sets, so the
# port budgets keep the same reference register throughout.
def read_paths(file):
    text = read_text(file)
    if not text.strip():
        return []
    checks = json.loads(text)["checks"]
    paths = []
    for check in checks:
        clock_path = check.get("source_clock_path") or [{"arrival": 0.0}]
        nets = {plain_name(point["net"]) for point in clock_path + check["source_path"] if "net" in point}
        paths.append({"start": check["startpoint"], "end": check["endpoint"], "type": check["type"],
                      "arrival": check["data_arrival_time"] * 1e12, "launch": clock_path[-1]["arrival"] * 1e12,
                      "slack": check["slack"] * 1e12, "nets": nets})
    return paths


def path_options(path):
    options = []
    for key, flag in (("start", "-through"), ("end", "-to")):
        name = path[key]
        if tcl(f"llength [get_ports -quiet {tcl_word(name)}]") == "1":
            kind = "get_ports"
            if key == "start":
                flag = "-from"
        else:
            kind = "get_pins"
        options.append(f"{flag} [{kind} {tcl_word(name)}]")
    return " ".join(options)


def retime(paths, label, covered):
    file = out_dir / "path.json"
    for path in paths:
        file.unlink(missing_ok=True)
        tcl(f"report_checks -path_delay max {path['options']} -format json > {file}")
        found = read_paths(file)
        if len(found) != 1:
            raise CheckError(f"{label}: {len(found)} paths from {path['start']} to {path['end']}")
        uncovered = sorted(found[0]["nets"] - covered)
        if uncovered:
            raise CheckError(f"{label}: the path from {path['start']} to {path['end']} crosses {uncovered[0]},"
                             " which the estimate lacks")
        path[label] = found[0]["arrival"]
        path[label + "_launch"] = found[0]["launch"]


tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {setting('SDC_FILE')}")
tcl("set_propagated_clock [all_clocks]")

worst_file = out_dir / "worst_paths.json"
worst_file.unlink(missing_ok=True)
tcl(f"report_checks -path_delay max -group_path_count {path_count} -endpoint_path_count 1 -format json > {worst_file}")
paths = sorted(read_paths(worst_file), key=lambda path: path["slack"])[:path_count]
if len(paths) < path_count:
    raise CheckError(f"the timer gave {len(paths)} setup paths, {path_count} wanted")
for path in paths:
    path["options"] = path_options(path)
    path["extracted"] = path["arrival"]
    path["extracted_launch"] = path["launch"]
timer_wns = float(tcl("worst_slack -max"))

# The stages' own estimates of the same netlist replace the extracted
# wires in turn: the global routes as the global-route stage left them, and
# the placement estimate of the final placement. A SPEF that is read over
# another replaces only the nets it holds, so each must hold every net of
# the paths. The placement estimate leaves out nets held constant by the
# constraints (the scan enable tree), which no path crosses.
path_nets = set().union(*(path["nets"] for path in paths))
estimates = {}
for label, variable in (("global_routing", "CHECK_GROUTE_SPEF"), ("placement", "CHECK_PLACEMENT_SPEF")):
    estimate_spef = setting(variable)
    estimated = read_spef(estimate_spef)
    missing = sorted(name for name in path_nets if name not in estimated)
    if missing:
        raise CheckError(f"{estimate_spef} lacks {len(missing)} nets of the paths (first {missing[0]}),"
                         " so the stage's netlist is not the final one")
    tcl(f"read_spef {estimate_spef}")
    retime(paths, label, set(estimated))
    estimates[label] = estimated
placement_estimate = estimated

delay_rows = []
delay_faults = []
for label in ("global_routing", "placement"):
    errors = [100.0 * (path[label] / path["extracted"] - 1.0) for path in paths]
    worst = max(range(len(paths)), key=lambda index: abs(errors[index]))
    row = {"estimate": label, "paths": len(paths), "mean_error_pct": sum(errors) / len(errors),
           "mean_abs_error_pct": sum(abs(error) for error in errors) / len(errors),
           "worst_error_pct": errors[worst], "worst_path": f"{paths[worst]['start']} -> {paths[worst]['end']}",
           "worst_extracted_ps": paths[worst]["extracted"], "worst_estimate_ps": paths[worst][label],
           "over_limit": sum(abs(error) > delay_limit for error in errors),
           "mean_launch_shift_ps": sum(path[label + "_launch"] - path["extracted_launch"] for path in paths) / len(paths),
           "mean_data_error_pct": 100.0 * (sum(path[label] - path[label + "_launch"] for path in paths)
                                           / sum(path["extracted"] - path["extracted_launch"] for path in paths) - 1.0)}
    delay_rows.append(row)
    if abs(row["worst_error_pct"]) > delay_limit:
        delay_faults.append(f"{label} estimate misses a path by {row['worst_error_pct']:+.1f}% ({row['worst_path']})")

with open(out_dir / "paths.tsv", "w") as table:
    table.write("slack\textracted\tglobal_routing\tplacement\tlaunch_extracted\tlaunch_global_routing\t"
                "launch_placement\tstartpoint\tendpoint\n")
    for path in paths:
        table.write(f"{path['slack']:.1f}\t{path['extracted']:.1f}\t{path['global_routing']:.1f}\t"
                    f"{path['placement']:.1f}\t{path['extracted_launch']:.1f}\t{path['global_routing_launch']:.1f}\t"
                    f"{path['placement_launch']:.1f}\t{path['start']}\t{path['end']}\n")


delay_table = rst_table(
    ["Estimate", "Paths", "Mean error", "Worst error", f"Over {delay_limit:g}%", "Launch clock (ps)",
     "Data path", "Worst path (extracted, estimated ps)"],
    [[row["estimate"], row["paths"], signed(row["mean_error_pct"], 2) + "%", signed(row["worst_error_pct"], 2) + "%",
      row["over_limit"], signed(row["mean_launch_shift_ps"]), signed(row["mean_data_error_pct"], 2) + "%",
      f"{row['worst_path']} ({row['worst_extracted_ps']:.1f}, {row['worst_estimate_ps']:.1f})"] for row in delay_rows])
print(delay_table)


# WIRE MODELS
# The estimate session writes each net's Steiner length as its capacitance
# at 1 fF/um. For each kind of net, the set-up's capacitance is the one its
# placement estimate gives over that length, which need not be what rc.tcl
# names, and the fitting capacitance the extracted one over that length.
# The fitting resistance is that of the fitted layers over the routed wire
# of the nets of 30 um and more, over their Steiner length, since
# resistance tells on long nets alone.
steiner_lengths = read_spef(setting("CHECK_STEINER_SPEF"))
fitted_r = {name: float(res_fit[index]) for index, name in enumerate(wire_layers)}
clock_names = {plain_name(name) for name in def_clock_nets}
resistive_length = 30.0
model_rows = []
for kind in ("signal", "clock"):
    model_r = wire_model_resistance(kind)
    names = [name for name in matched if (name in clock_names) == (kind == "clock")
             and steiner_lengths.get(name, [0.0])[0] > 0]
    if not names:
        raise CheckError(f"the placement estimate holds no {kind} net")
    steiner = {name: steiner_lengths[name][0] for name in names}
    long_names = [name for name in names if steiner[name] >= resistive_length]
    if not long_names:
        raise CheckError(f"no {kind} net is {resistive_length:g} um long")
    fit_c = sum(extracted[name][0] for name in names) / sum(steiner.values())
    model_c = sum(placement_estimate.get(name, [0.0])[0] for name in names) / sum(steiner.values())
    fit_r = (sum(fitted_r[layer] * length for name in long_names for layer, length in routed[name][0].items())
             / sum(steiner[name] for name in long_names))
    model_rows.append({"kind": kind, "nets": len(names), "steiner_um": sum(steiner.values()),
                       "routed_um": sum(sum(routed[name][0].values()) for name in names),
                       "setup_r_ohm_per_um": model_r, "fit_r_ohm_per_um": fit_r,
                       "setup_c_ff_per_um": model_c, "fit_c_ff_per_um": fit_c,
                       "c_error_pct": 100.0 * (model_c / fit_c - 1.0), "r_error_pct": 100.0 * (model_r / fit_r - 1.0)})

model_table = rst_table(
    ["Nets", "Count", "Steiner (um)", "Routed (um)", "Set-up R", "Fitting R", "R error", "Set-up C", "Fitting C",
     "C error"],
    [[row["kind"], row["nets"], f"{row['steiner_um']:,.0f}", f"{row['routed_um']:,.0f}",
      f"{row['setup_r_ohm_per_um']:.1f}", f"{row['fit_r_ohm_per_um']:.1f}", signed(row["r_error_pct"]) + "%",
      f"{row['setup_c_ff_per_um']:.4f}", f"{row['fit_c_ff_per_um']:.4f}", signed(row["c_error_pct"]) + "%"]
     for row in model_rows])
print(model_table)


# LONG NETS ON THE PATHS
# A wire model or a layer value gives every net the mean capacitance per um,
# while a long net's own depends on its neighbours. For the signal nets of
# the paths that are 30 um long or more, the spread of the extracted capacitance over the Steiner
# length and of each estimate's error on the net's capacitance (5th
# percentile, median and 95th percentile). Reported, not judged.
def percentiles(values):
    ordered = sorted(values)
    return [ordered[round(share * (len(ordered) - 1))] for share in (0.05, 0.5, 0.95)]


long_path_nets = sorted(name for name in path_nets if name in extracted and name not in clock_names
                        and steiner_lengths.get(name, [0.0])[0] >= resistive_length)
if not long_path_nets:
    raise CheckError(f"no signal net of the paths is {resistive_length:g} um long")
extracted_per_um = percentiles(extracted[name][0] / steiner_lengths[name][0] for name in long_path_nets)
spread_rows = []
for label in ("global_routing", "placement"):
    errors = percentiles(100.0 * (estimates[label][name][0] / extracted[name][0] - 1.0) for name in long_path_nets)
    spread_rows.append({"estimate": label, "nets": len(long_path_nets), "min_length_um": resistive_length,
                        "extracted_c_ff_per_um": extracted_per_um, "c_error_pct": errors})
spread_table = rst_table(
    ["Estimate", f"Nets of {resistive_length:g} um and more", "Extracted C per um (5%, median, 95%)",
     "C error (5%, median, 95%)"],
    [[row["estimate"], row["nets"], ", ".join(f"{value:.3f}" for value in row["extracted_c_ff_per_um"]),
      ", ".join(signed(value) + "%" for value in row["c_error_pct"])] for row in spread_rows])
print(spread_table)


# STAGE MARGINS
# Predicted setup WNS of each stage against the signed-off one.
def first_number(file, pattern):
    found = re.search(pattern, read_text(file), re.MULTILINE)
    if not found:
        raise CheckError(f"{file} has no line matching {pattern}")
    return float(found.group(1))


stage_dir = Path(setting("CHECK_STAGE_DIR"))
stages = [
    ("placement", first_number(stage_dir / "4_place.log", r"worst slack (-?[0-9.]+), total negative slack"),
     "setup_margin"),
    ("clock tree", first_number(stage_dir / "5_cts.rpt", r"^after the tree: setup ss (-?[0-9.]+)"), "cts_setup_margin"),
    ("global route", first_number(stage_dir / "6_groute.rpt", r"^global route: setup ss (-?[0-9.]+)"),
     "groute_setup_margin"),
    ("detailed route", first_number(stage_dir / "7_route.rpt", r"^detailed route[a-z ]*: setup ss (-?[0-9.]+)"), ""),
]

report = json.loads(read_text(setting("CHECK_SIGNOFF_REPORT")))
figures = report.get("figures", {})
signoff_keys = sorted(key for key in figures if re.fullmatch(r"setup_slack_func_ss.*_ns", key, re.IGNORECASE))
if not signoff_keys:
    signoff_keys = [key for key in ("setup_slack_ns",) if key in figures]
if not signoff_keys or figures[signoff_keys[0]] is None:
    raise CheckError(f"{setting('CHECK_SIGNOFF_REPORT')} has no setup slack figure")
signoff_key = signoff_keys[0]
signoff_wns = float(figures[signoff_key]) * 1000.0
if report.get("top") != level:
    raise CheckError(f"{setting('CHECK_SIGNOFF_REPORT')} is a report of {report.get('top')}")

stage_rows = []
for name, predicted, variable in stages:
    margin = float(tcl(f"set {variable}")) if variable else None
    stage_rows.append({"stage": name, "predicted_wns_ps": predicted, "over_prediction_ps": predicted - signoff_wns,
                       "needed_margin_ps": max(0.0, math.ceil(predicted - signoff_wns)), "flow_margin_ps": margin})
groute_gap = stages[2][1] - signoff_wns
margin_faults = []
if groute_gap > margin_limit:
    margin_faults.append(f"signed-off WNS {signoff_wns:.1f} ps lies {groute_gap:.1f} ps below the global-route"
                         f" prediction ({margin_limit:g} ps allowed)")


stage_table = rst_table(
    ["Stage", "Predicted WNS (ps)", "Over sign-off (ps)", "Margin needed (ps)", "Flow margin (ps)"],
    [[row["stage"], f"{row['predicted_wns_ps']:.1f}", signed(row["over_prediction_ps"]),
      f"{row['needed_margin_ps']:.0f}", "n/a" if row["flow_margin_ps"] is None else f"{row['flow_margin_ps']:g}"]
     for row in stage_rows] + [["extracted, this timer", f"{timer_wns:.1f}", signed(timer_wns - signoff_wns), "", ""],
                               ["sign-off", f"{signoff_wns:.1f}", "", "", ""]])
print(stage_table)


# RESULTS
results = {"level": level, "def": setting("CHECK_DEF"), "spef": setting("CHECK_SPEF"),
           "nets": len(matched), "total_c_error_pct": total_error, "layers": layer_rows, "vias": via_rows,
           "paths": delay_rows, "wire_models": model_rows, "long_path_nets": spread_rows,
           "timer_wns_extracted_ps": timer_wns,
           "signoff_figure": signoff_key, "signoff_wns_ps": signoff_wns, "stages": stage_rows,
           "faults": layer_faults + delay_faults + margin_faults}
(out_dir / "correlation.json").write_text(json.dumps(results, indent=1) + "\n")
(out_dir / "correlation.rst").write_text("\n\n".join([layer_table, delay_table, model_table, spread_table, stage_table]) + "\n")

if results["faults"]:
    for fault in results["faults"]:
        print(f"CORRELATION FAIL: {fault}")
    sys.exit(1)
print("CORRELATION PASS")
sys.exit(0)
