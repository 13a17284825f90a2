import os
import re
import sys

import odb

# SETTINGS
level = os.environ["CHECK_LEVEL"]
layout_def = os.environ["CHECK_DEF"]
lef_files = os.environ["CHECK_LEFS"].split()
tech_tcl = os.environ["CHECK_TECH_TCL"]
reach_limit = float(os.environ["CHECK_REACH_UM"])
group_cells = int(os.environ["CHECK_GROUP_CELLS"])
group_flops = int(os.environ["CHECK_GROUP_FLOPS"])
spare_list = os.environ.get("CHECK_LIST", "")
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def finish():
    if failures:
        print("SPARE CHECK FAIL %s: %d failures" % (level, len(failures)))
        sys.exit(1)
    print("SPARE CHECK PASS %s" % level)
    sys.exit(0)


def um(value):
    return value / block.getDbUnitsPerMicron()


def centre(box):
    return (um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)


# CELL KINDS
# The technology set-up's lists of buffers, inverters, registers and clock
# gates.
kinds = {}
tech_text = open(tech_tcl).read()
for kind in ("buffer", "inverter", "register", "clock_gate"):
    match = re.search(r"set tech_%s_cells \{([^}]*)\}" % kind, tech_text)
    if match is None or not match.group(1).split():
        raise SystemExit("FAIL no %s cells in %s" % (kind, tech_tcl))
    kinds[kind] = set(match.group(1).split())

# LAYOUT
db = odb.dbDatabase.create()
for lef in lef_files:
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), layout_def)
if chip is None:
    raise SystemExit("FAIL cannot read " + layout_def)
block = chip.getBlock()

spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
registers = [inst for inst in block.getInsts()
             if inst.getMaster().getName() in kinds["register"] and not inst.getName().startswith("spare_")]
if not spares:
    fail("no spare cells in %s" % layout_def)
if not registers:
    fail("no registers in %s" % layout_def)
if failures:
    finish()

# GROUPS
# A group is its tie cell and every spare whose inputs that cell holds.
groups = {}
for inst in spares:
    if inst.getMaster().getType() == "CORE_TIELOW":
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1 or outputs[0].getNet() is None:
            fail("tie cell %s drives no net" % inst.getName())
            continue
        groups[outputs[0].getNet().getName()] = [inst]


def clock_source(net):
    # the cell or port that drives a clock net ahead of any buffers
    for depth in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ("port", ports[0] if ports else None)
        cell = drivers[0].getInst()
        name = cell.getMaster().getName()
        if name in kinds["clock_gate"]:
            return ("gate", cell.getName())
        if name not in kinds["buffer"] and name not in kinds["inverter"]:
            return ("cell", cell.getName())
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not inputs:
            return ("cell", cell.getName())
        net = inputs[0].getNet()
    return ("loop", net.getName())


for inst in spares:
    master = inst.getMaster()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail("%s is not fixed (%s)" % (inst.getName(), inst.getPlacementStatus()))
    if master.getType() == "CORE_TIELOW":
        continue
    tie_nets = set()
    for iterm in inst.getITerms():
        if iterm.isSpecial() or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail("output %s/%s is not open" % (inst.getName(), pin))
        elif iterm.getSigType() == "CLOCK":
            if net is None:
                fail("clock %s/%s is not connected" % (inst.getName(), pin))
                continue
            kind, source = clock_source(net)
            if kind in ("gate", "loop"):
                fail("clock %s/%s comes from %s %s" % (inst.getName(), pin, kind, source))
        elif net is None or net.getName() not in groups:
            fail("input %s/%s is not on a spare tie cell" % (inst.getName(), pin))
        else:
            tie_nets.add(net.getName())
    if len(tie_nets) > 1:
        fail("%s takes inputs from %d tie cells" % (inst.getName(), len(tie_nets)))
    elif tie_nets:
        groups[tie_nets.pop()].append(inst)
    if master.getName() in kinds["register"] and (master.findMTerm("SI") is None or master.findMTerm("SE") is None):
        fail("spare flop %s (%s) is not a scan flop" % (inst.getName(), master.getName()))

spare_area = 0.0
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    area = um(master.getWidth()) * um(master.getHeight())
    cell_area += area
    if inst.getName().startswith("spare_"):
        spare_area += area

centres = []
for net_name, members in sorted(groups.items()):
    flops = sum(inst.getMaster().getName() in kinds["register"] for inst in members)
    boxes = [inst.getBBox() for inst in members]
    x = um(min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
    y = um(min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
    centres.append((x, y, members[0].getName()))
    print("group %s: %d cells, %d flops, centre %.2f %.2f um" % (members[0].getName(), len(members), flops, x, y))
    if len(members) != group_cells or flops != group_flops:
        fail("group %s has %d cells and %d flops, not %d and %d"
             % (members[0].getName(), len(members), flops, group_cells, group_flops))
if not centres:
    fail("no spare group has a tie cell")
    finish()
if spare_list:
    with open(spare_list, "w") as out:
        out.write("# spare cells of %s, written by flow/spare_check.py from %s\n" % (level, os.path.basename(layout_def)))
        out.write("group,instance,cell,x_um,y_um,orientation\n")
        for members in sorted(groups.values(), key=lambda group: group[0].getName()):
            label = members[0].getName()[len("spare_"):-len("_tie")]
            for inst in sorted(members, key=lambda inst: inst.getName()):
                x, y = inst.getLocation()
                out.write("%s,%s,%s,%.3f,%.3f,%s\n" % (label, inst.getName(), inst.getMaster().getName(),
                                                       um(x), um(y), inst.getOrient()))
grouped = sum(len(members) for members in groups.values())
if grouped != len(spares):
    fail("%d spare cells belong to no group" % (len(spares) - grouped))
print("spares: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells"
      % (len(groups), len(spares), spare_area, 100 * spare_area / cell_area, cell_area))

# REACH
# Every functional register lies within the limit of a group's centre,
# centre to centre and Manhattan.
worst = (-1.0, None, None)
far = 0
for inst in registers:
    x, y = centre(inst.getBBox())
    distance, group = min((abs(x - gx) + abs(y - gy), name) for gx, gy, name in centres)
    if distance > reach_limit:
        far += 1
    if distance > worst[0]:
        worst = (distance, inst.getName(), group)
print("reach: %d registers, largest %.1f um (%s to %s), limit %.1f um"
      % (len(registers), worst[0], worst[1], worst[2], reach_limit))
if far:
    fail("%d registers lie more than %.1f um from a spare group" % (far, reach_limit))
finish()
