import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from gen_vectors import EXPECT_FIELDS, INPUT_FIELDS, MAGIC, expected_fields  # noqa: E402
from tarifa_rf_model import Pins, TarifaRfModel  # noqa: E402

BANKS = 8
SLOTS = 8
MAX_REPORTS = 10

EDGE = re.compile(r"^sram_edge \S*\.u_bank(\d)\.u_memory\.\S+ slot (\d) cycle (-?\d+) scan_en (\S)$")
SUMMARY = re.compile(r"^sram_clock_monitor \S*\.u_bank(\d)\.u_memory\.\S+: (\d+) edges in (\d+) cycles$")


def fail(message):
    sys.exit("sram-clocks: FAIL %s" % message)


# VECTORS

def unpack(word):
    fields = {}
    shift = 0
    for name, width in INPUT_FIELDS + EXPECT_FIELDS:
        fields[name] = (word >> shift) & ((1 << width) - 1)
        shift += width
    return fields


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def read_vectors(path):
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("//")]
    if not lines:
        fail("%s holds no records" % path)
    header = int(lines[0], 16)
    if header & 0xFFFFFFFF != MAGIC:
        fail("%s has no vector header" % path)
    cycles = (header >> 32) & 0xFFFFFFFF
    records = [unpack(int(line, 16)) for line in lines[1:]]
    if len(records) != cycles:
        fail("%s announces %d cycles and holds %d" % (path, cycles, len(records)))
    return records


# MODEL
# The run is replayed from its vectors, and the model's expected outputs
# must give the vectors' own, so that the accesses belong to the same run.

def model_accesses(records):
    model = TarifaRfModel()
    model.sram_accesses = []
    for t, record in enumerate(records):
        expected = expected_fields(model.outputs())
        for name, _ in EXPECT_FIELDS:
            if expected.get(name, 0) != record[name]:
                fail("the model's %s in cycle %d differs from the vectors" % (name, t))
        pins = Pins(**{name: record[name] for name in Pins.__dataclass_fields__})
        model.step(pins)
    accesses = Counter()
    for t, bank, slots, _ in model.sram_accesses:
        for slot in range(SLOTS):
            if (slots >> slot) & 1:
                accesses[(bank, slot, t)] += 1
    return model.sram_accesses, accesses


# SIMULATION

def read_edges(path):
    edges = Counter()
    monitor_scan_en = {}
    summaries = {}
    passed = False
    for line in read_text(path).splitlines():
        if line.startswith("sram_edge"):
            match = EDGE.match(line)
            if match is None:
                fail("unparsed line in %s: %s" % (path, line[:200]))
            bank, slot, cycle = int(match.group(1)), int(match.group(2)), int(match.group(3))
            edges[(bank, slot, cycle)] += 1
            monitor_scan_en[(bank, slot, cycle)] = match.group(4)
        elif line.startswith("sram_clock_monitor"):
            match = SUMMARY.match(line)
            if match is None:
                fail("unparsed line in %s: %s" % (path, line[:200]))
            summaries[int(match.group(1))] = int(match.group(2))
        elif "FAIL" in line or line.startswith("%Error"):
            fail("%s: %s" % (path, line[:200]))
        elif line == "BENCH PASS":
            passed = True
    if not passed:
        fail("%s does not end in BENCH PASS" % path)
    if sorted(summaries) != list(range(BANKS)):
        fail("%s has monitor summaries for banks %s only" % (path, sorted(summaries)))
    for bank in range(BANKS):
        seen = sum(count for (b, _, _), count in edges.items() if b == bank)
        if seen != summaries[bank]:
            fail("bank %d printed %d edges and counted %d" % (bank, seen, summaries[bank]))
    return edges, monitor_scan_en


# COMPARE

def compare(name, records, log):
    row_accesses, accesses = model_accesses(records)
    edges, monitor_scan_en = read_edges(log)
    cycles = len(records)
    shift_cycles = sum(record["scan_en"] for record in records)
    busy = {(bank, t) for bank, _, t in accesses}
    idle_bank_cycles = BANKS * cycles - len(busy)
    idle_slot_cycles = BANKS * SLOTS * cycles - len(accesses)
    writes = sum(1 for _, _, _, write in row_accesses if write)

    misses = []
    for key in sorted(set(edges) | set(accesses)):
        bank, slot, cycle = key
        where = "bank %d slot %d cycle %d" % (bank, slot, cycle)
        if not 0 <= cycle < cycles:
            misses.append("%s: edge outside the run's %d cycles" % (where, cycles))
            continue
        if records[cycle]["scan_en"] and edges[key]:
            misses.append("%s: edge while scan_en is high" % where)
        elif monitor_scan_en.get(key, "0") != "0":
            misses.append("%s: edge while the bank's scan_en is %s" % (where, monitor_scan_en[key]))
        if accesses[key] > 1:
            misses.append("%s: %d accesses in the model" % (where, accesses[key]))
        if edges[key] > 1:
            misses.append("%s: %d edges" % (where, edges[key]))
        if edges[key] and not accesses[key]:
            if (bank, cycle) in busy:
                misses.append("%s: edge in a slot that the access leaves out" % where)
            else:
                misses.append("%s: edge in an idle cycle" % where)
        if accesses[key] and not edges[key]:
            misses.append("%s: access without an edge" % where)

    total_edges = sum(edges.values())
    idle_edges = sum(count for (bank, _, cycle), count in edges.items() if (bank, cycle) not in busy)
    shift_edges = sum(count for (_, _, cycle), count in edges.items()
                      if 0 <= cycle < cycles and records[cycle]["scan_en"])
    print("sram-clocks %s: %d cycles (%d in a shift), %d SRAM edges, %d slot accesses in %d row accesses "
          "(%d reads, %d writes), %d idle bank cycles, %d idle slot cycles, %d edges in idle cycles, "
          "%d in a shift, %d misses"
          % (name, cycles, shift_cycles, total_edges, sum(accesses.values()), len(row_accesses),
             len(row_accesses) - writes,
             writes, idle_bank_cycles, idle_slot_cycles, idle_edges, shift_edges,
             len(misses)))
    for miss in misses[:MAX_REPORTS]:
        print("  MISS %s" % miss)
    if len(misses) > MAX_REPORTS:
        print("  ... %d more" % (len(misses) - MAX_REPORTS))
    return not misses and total_edges > 0


def main():
    parser = argparse.ArgumentParser(description="Compare SRAM clock edges with the model's accesses.")
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()
    if not compare(args.run, read_vectors(args.vectors), args.log):
        fail("run %s" % args.run)
    print("sram-clocks %s: PASS" % args.run)


if __name__ == "__main__":
    main()
