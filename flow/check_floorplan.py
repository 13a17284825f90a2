import os
import re
import sys

import odb

# SETTINGS
level = os.environ["CHECK_LEVEL"]
floorplan_def = os.environ["CHECK_FLOORPLAN_DEF"]
placed_def = os.environ["CHECK_PLACED_DEF"]
lef_files = os.environ["CHECK_LEFS"].split()
tech_tcl = os.environ["CHECK_TECH_TCL"]

utilization_target = 0.54
utilization_tolerance = 0.02
channel_min_um = 14.0
channel_max_um = 12.0
top_aspect_range = (1.6, 2.4)
bank_aspect_range = (0.7, 1.4)
routing_layers = {"rf_bank": "M2-M6", "tarifa_rf": "M2-M7"}
pin_sides = {
    "rf_bank": [
        (r"^(rd_|wb_|clk$|rst_n$|scan_)", "south"),
        (r"^op_data", "east"),
    ],
    "tarifa_rf": [
        (r"^(iss_|wb_)", "west"),
        (r"^op_", "east"),
    ],
}
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def read_layout(def_file):
    db = odb.dbDatabase.create()
    for lef in lef_files:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise SystemExit("FAIL cannot read " + def_file)
    return chip.getBlock()


def is_tap(inst):
    return inst.getMaster().getType() == "CORE_WELLTAP"


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# ROUTING LAYERS
layer_text = open(tech_tcl).read()
match = re.search(r"set tech_signal_layers\(%s\) (\S+)" % level, layer_text)
if match is None:
    fail("no signal layer range for %s in %s" % (level, tech_tcl))
elif match.group(1) != routing_layers[level]:
    fail("signal layers %s, expected %s" % (match.group(1), routing_layers[level]))

# UTILIZATION AT THE FLOORPLAN
block = read_layout(floorplan_def)
# A DEF holds no core box, and the rows alone stop short where a macro stands
# against the core edge, so the core is taken as the box around rows and macros.
boxes = [row.getBBox() for row in block.getRows()] + [inst.getBBox() for inst in macros(block)]
core_width = um(max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes), block)
core_height = um(max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes), block)
core_area = core_width * core_height
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER",):
        continue
    # A scan flop counts as the plain flop that synthesis gave, because the
    # starting utilization is taken before the swap.
    plain = re.sub(r"^SDFHx([123])_", r"DFFHQNx\1_", master.getName())
    if plain != master.getName():
        master = block.getDataBase().findMaster(plain) or master
    cell_area += um(master.getWidth(), block) * um(master.getHeight(), block)
utilization = cell_area / core_area
print("utilization at the floorplan %.1f%% (core %.1f um2)" % (100 * utilization, core_area))
if level == "rf_bank" and abs(utilization - utilization_target) > utilization_tolerance:
    fail("utilization %.1f%% is not within %.0f +- %.0f%%"
         % (100 * utilization, 100 * utilization_target, 100 * utilization_tolerance))

# PLACED DESIGN
block = read_layout(placed_def)
die = block.getDieArea()
die_width = um(die.dx(), block)
die_height = um(die.dy(), block)
aspect = die_width / die_height
print("die %.2f x %.2f um, aspect %.2f" % (die_width, die_height, aspect))
low, high = top_aspect_range if level == "tarifa_rf" else bank_aspect_range
if not low <= aspect <= high:
    fail("aspect %.2f is outside %.1f to %.1f" % (aspect, low, high))

unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
if unplaced:
    fail("%d instances are not placed, e.g. %s" % (len(unplaced), unplaced[0]))

# PIN SIDES
for bterm in block.getBTerms():
    name = bterm.getName()
    rule = next((side for pattern, side in pin_sides[level] if re.search(pattern, name)), None)
    if rule is None:
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail("pin %s has no shape" % name)
        continue
    box = boxes[0]
    on_side = {
        "south": box.yMin() == die.yMin(),
        "north": box.yMax() == die.yMax(),
        "west": box.xMin() == die.xMin(),
        "east": box.xMax() == die.xMax(),
    }[rule]
    if not on_side:
        fail("pin %s is not on the %s edge" % (name, rule))

# MACROS AND KEEP-OUTS
if level == "rf_bank":
    halo = int(0.9 * block.getDbUnitsPerMicron())
    srams = [inst for inst in macros(block) if inst.getMaster().getName() == "fakeram7_256x32"]
    if len(srams) != 8:
        fail("%d SRAMs placed, expected 8" % len(srams))
    for sram in srams:
        if sram.getOrient() not in ("R0", "MY"):
            fail("SRAM %s has orientation %s" % (sram.getName(), sram.getOrient()))
        box = sram.getBBox()
        for row in block.getRows():
            row_box = row.getBBox()
            overlap_x = min(row_box.xMax(), box.xMax() + halo) - max(row_box.xMin(), box.xMin() - halo)
            overlap_y = min(row_box.yMax(), box.yMax() + halo) - max(row_box.yMin(), box.yMin() - halo)
            if overlap_x > 0 and overlap_y > 0:
                fail("row %s reaches into the keep-out of %s" % (row.getName(), sram.getName()))
                break
    # Every MY macro faces an R0 macro across a channel of at least 14 um.
    for left in srams:
        if left.getOrient() != "MY":
            continue
        box = left.getBBox()
        partners = [right for right in srams
                    if right.getOrient() == "R0"
                    and right.getBBox().yMin() == box.yMin()
                    and right.getBBox().xMin() > box.xMax()]
        if not partners:
            fail("SRAM %s has no facing partner" % left.getName())
            continue
        right = min(partners, key=lambda inst: inst.getBBox().xMin())
        gap = um(right.getBBox().xMin() - box.xMax(), block)
        print("channel %s to %s: %.2f um" % (left.getName(), right.getName(), gap))
        if gap < channel_min_um:
            fail("channel between %s and %s is %.2f um" % (left.getName(), right.getName(), gap))
else:
    banks = [inst for inst in macros(block) if inst.getMaster().getName() == "rf_bank"]
    if len(banks) != 8:
        fail("%d banks placed, expected 8" % len(banks))
    middle = (die.yMin() + die.yMax()) / 2
    rows = {"north": [], "south": []}
    for bank in banks:
        row = "north" if bank.getBBox().yMin() > middle else "south"
        rows[row].append(bank)
        expected = "R0" if row == "north" else "MX"
        if bank.getOrient() != expected:
            fail("bank %s in the %s row has orientation %s" % (bank.getName(), row, bank.getOrient()))
    for row, members in rows.items():
        members.sort(key=lambda inst: inst.getBBox().xMin())
        edges = [die.xMin()] + [edge for bank in members
                                for edge in (bank.getBBox().xMin(), bank.getBBox().xMax())] + [die.xMax()]
        for index in range(0, len(edges), 2):
            width = um(edges[index + 1] - edges[index], block)
            print("%s row channel %d: %.2f um" % (row, index // 2, width))
            if width > channel_max_um:
                fail("%s row channel %d is %.2f um wide" % (row, index // 2, width))
    if rows["north"] and rows["south"]:
        gaps = [
            ("middle channel", min(b.getBBox().yMin() for b in rows["north"])
             - max(b.getBBox().yMax() for b in rows["south"])),
            ("north strip", die.yMax() - max(b.getBBox().yMax() for b in rows["north"])),
            ("south strip", min(b.getBBox().yMin() for b in rows["south"]) - die.yMin()),
        ]
        for name, gap in gaps:
            print("%s: %.2f um" % (name, um(gap, block)))
            if um(gap, block) > channel_max_um:
                fail("%s is %.2f um wide" % (name, um(gap, block)))

# TAPS IN EVERY ROW SEGMENT
taps_by_row = {}
tap_boxes = [inst.getBBox() for inst in block.getInsts() if is_tap(inst)]
bare_rows = 0
for row in block.getRows():
    box = row.getBBox()
    covered = any(tap.yMin() == box.yMin() and tap.xMin() >= box.xMin() and tap.xMax() <= box.xMax()
                  for tap in tap_boxes)
    if not covered:
        bare_rows += 1
        if bare_rows <= 5:
            fail("row %s (%.2f to %.2f um at y %.2f) has no tap"
                 % (row.getName(), um(box.xMin(), block), um(box.xMax(), block), um(box.yMin(), block)))
print("rows %d, taps %d, rows without a tap %d" % (len(block.getRows()), len(tap_boxes), bare_rows))
if bare_rows > 5:
    fail("%d more rows have no tap" % (bare_rows - 5))

# SCAN CHAIN
# Spare flops stay off the chain and are passed over by name.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and inst.getMaster().getType() == "CORE"
         and not inst.getMaster().getName().startswith("ICG") and not inst.getName().startswith("spare_")]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
if plain:
    fail("%d flops are not scan flops, e.g. %s" % (len(plain), plain[0]))


def net_of_port(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail("port %s is not connected" % name)
        return None
    return bterm.getNet()


def next_scan_input(net, depth=0):
    # The chain follows SI pins through the buffers and inverters that repair
    # put on a flop's output, and crosses a bank through its scan ports.
    targets = [iterm for iterm in net.getITerms()
               if iterm.getMTerm().getName() in ("SI", "scan_in")]
    if targets or depth > 40:
        return targets
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "A" and re.match(r"^(BUF|INV|HB)", master):
            output = iterm.getInst().findITerm("Y")
            if output is not None and output.getNet() is not None:
                targets += next_scan_input(output.getNet(), depth + 1)
    return targets


def reaches(net, goal, depth=0):
    if net == goal:
        return True
    if depth > 40:
        return False
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "A" and re.match(r"^(BUF|INV|HB)", master):
            output = iterm.getInst().findITerm("Y")
            if output is not None and output.getNet() is not None and reaches(output.getNet(), goal, depth + 1):
                return True
    return False


stitched = 0
if level == "tarifa_rf":
    print("scan chain across banks is followed through their scan_in and scan_out pins")
net = net_of_port("scan_in")
visited = set()
while net is not None:
    if block.findBTerm("scan_out") is not None and reaches(net, block.findBTerm("scan_out").getNet()):
        break
    targets = next_scan_input(net)
    if len(targets) != 1:
        fail("scan net %s feeds %d scan inputs" % (net.getName(), len(targets)))
        break
    inst = targets[0].getInst()
    if inst.getName() in visited:
        fail("scan chain loops at %s" % inst.getName())
        break
    visited.add(inst.getName())
    output_name = "scan_out" if inst.getMaster().isBlock() else "QN"
    output = inst.findITerm(output_name)
    net = output.getNet() if output is not None else None
    if net is None:
        fail("scan output of %s is not connected" % inst.getName())
    stitched += 0 if inst.getMaster().isBlock() else 1
print("scan chain: %d of %d flops from scan_in to scan_out" % (stitched, len(flops)))
if stitched != len(flops):
    fail("the chain holds %d of %d flops" % (stitched, len(flops)))

if failures:
    print("FLOORPLAN CHECK FAIL %s: %d failures" % (level, len(failures)))
    sys.exit(1)
print("FLOORPLAN CHECK PASS %s" % level)
