#!/usr/bin/env python3

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tarifa_rf_model import (  # noqa: E402
    CONFIG_CLEAR_ERROR, CONFIG_DETECT, CONFIG_ROTATION, FIRST_READY_CYCLE, FIRST_WORKING_CYCLE, FULL_MASK,
    MIN_RESET_CYCLES, REGISTERS, WARPS, Pins, TarifaRfModel, beat_cycle, conflict_degree,
    lane_thread)

OUT_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases" / "vectors"
MAX_CYCLES = 8191
MAGIC = 0x7A21F0E5
RECORD_BITS = 608

# RECORD LAYOUT (least significant field first)

INPUT_FIELDS = [
    ("wb_data", 128), ("iss_mask", 32), ("iss_src_a", 5), ("iss_src_b", 5),
    ("iss_src_c", 5), ("iss_src_en", 3), ("iss_dst", 5), ("iss_dst_en", 1),
    ("iss_warp", 4), ("iss_cfg", 1), ("iss_valid", 1), ("wb_valid", 1), ("rst_n", 1),
    ("test_mode", 1), ("scan_en", 1), ("rst_edge", 3),
]
EXPECT_FIELDS = [
    ("op_a_data", 128), ("op_b_data", 128), ("op_c_data", 128), ("lane_care", 12),
    ("op_beat", 3), ("beat_care", 1), ("op_valid", 1), ("valid_care", 1),
    ("iss_ready", 1), ("ready_care", 1), ("wb_error", 1), ("error_care", 1),
    ("uniform", 3),
]

FLAG_FIGURES = 1

# RESET EDGES
# Where a change of rst_n falls within its cycle, which runs from the rising
# edge that closes the cycle before to the rising edge that samples it. The
# other inputs change at the falling edge.
EDGE_AT_FALL = 0
EDGE_BEFORE_RISE = 1    # 1 ps before the sampling edge
EDGE_MID_LOW = 2
EDGE_MID_HIGH = 3
EDGE_AFTER_RISE = 4     # 1 ps after the edge that closes the cycle before
EDGES = (EDGE_AT_FALL, EDGE_BEFORE_RISE, EDGE_MID_LOW, EDGE_MID_HIGH, EDGE_AFTER_RISE)


def pack(values):
    word, shift = 0, 0
    for name, width in INPUT_FIELDS + EXPECT_FIELDS:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << shift
        shift += width
    assert shift <= RECORD_BITS
    return word


def expected_fields(out):
    values = {}
    care = 0
    for bus, name in enumerate(("op_a_data", "op_b_data", "op_c_data")):
        data = 0
        for j, lane in enumerate(out.op_data[bus]):
            if lane is not None:
                data |= lane << (32 * j)
                care |= 1 << (4 * bus + j)
        values[name] = data
    values["lane_care"] = care
    for name, care_name in (("op_beat", "beat_care"), ("op_valid", "valid_care"),
                            ("iss_ready", "ready_care"), ("wb_error", "error_care")):
        value = getattr(out, name)
        values[name] = 0 if value is None else value
        values[care_name] = int(value is not None)
    values["uniform"] = sum(int(u) << i for i, u in enumerate(out.uniform))
    return values


# PACKETS

@dataclass
class Packet:
    cfg: int = 0
    warp: int = 0
    srcs: tuple = (None, None, None)
    dst: object = None
    mask: int = FULL_MASK
    results: list = None
    item: int = 0
    pin_dst: object = None  # iss_dst at the pins of an instruction without a destination


def op(warp, a=None, b=None, c=None, dst=None, mask=FULL_MASK, results=None):
    return Packet(warp=warp, srcs=(a, b, c), dst=dst, mask=mask, results=results)


def cfg_rotation(warp, rotation):
    return Packet(cfg=1, warp=warp, item=CONFIG_ROTATION, mask=rotation)


def cfg_detect(enable):
    return Packet(cfg=1, item=CONFIG_DETECT, mask=enable)


def cfg_item(warp, item, value):
    return Packet(cfg=1, warp=warp, item=item, mask=value)


def cfg_clear(warp=0, value=0):
    """Item 2: clears wb_error; warp and value are ignored."""
    return Packet(cfg=1, warp=warp, item=CONFIG_CLEAR_ERROR, mask=value)


@dataclass
class Pending:
    packet: Packet
    accepted: int
    k: int
    rotation: int
    sent: int = 0


# ALU

class Alu:
    """Returns eight result beats for each instruction with a destination."""

    def __init__(self, rng):
        self.rng = rng
        self.pending = deque()
        self.lag = 2       # cycles from an operand beat to its result; None: any time
        self.rate = 1.0
        self.hold = False

    def clear(self):
        self.pending.clear()

    def earliest(self, entry):
        if self.lag is None:
            return entry.accepted
        return beat_cycle(entry.accepted, entry.k, entry.sent) + self.lag

    def next_beat(self, t, force=False):
        if not self.pending:
            return None
        entry = self.pending[0]
        if not force:
            if self.hold or t < self.earliest(entry):
                return None
            if self.rate < 1.0 and self.rng.random() >= self.rate:
                return None
        b = entry.sent
        data = 0
        for j in range(4):
            data |= entry.packet.results[lane_thread(b, j, entry.rotation)] << (32 * j)
        entry.sent += 1
        if entry.sent == 8:
            self.pending.popleft()
        return data


# STIMULUS

class Stimulus:
    def __init__(self, seed, junk=True):
        self.rng = random.Random(seed)
        self.model = TarifaRfModel()
        self.alu = Alu(self.rng)
        self.junk = junk
        self.records = []
        self.handshakes = []
        self.offer = None
        self.rst_n = 0
        self.rst_edge = EDGE_AT_FALL
        self.power_up_edge = EDGE_AT_FALL
        self.resets = 0
        self.packet_in_reset = False
        self.test_mode = 0
        self.last_test_mode = 0
        self.scan_en = 0
        self.rotation = [0] * WARPS
        self.t = 0
        self.outputs = []       # the model's expected outputs, one a cycle
        self.ghost = None       # a packet at the pins with iss_valid low

    # CYCLES

    def tick(self, beat=None):
        """One cycle. beat: None (ALU decides), 'next' (force the ALU's next beat),
        or an int sent as a stray beat."""
        out = self.model.outputs()
        pins = Pins(rst_n=self.rst_n, scan_en=self.scan_en)
        handshake = False
        # A packet taken from the first low sample of a reset until the reset
        # acts is lost, and the packet stays offered.
        lost = self.model.in_reset() or not self.rst_n
        if self.offer is not None and (self.rst_n or self.packet_in_reset):
            self._drive_packet(pins, self.offer)
            handshake = out.iss_ready == 1 and not lost
        elif self.ghost is not None and self.rst_n:
            self._drive_packet(pins, self.ghost)
            pins.iss_valid = 0
        elif self.junk and self.rst_n:
            self._drive_junk(pins)

        if handshake:
            self._accepted(self.offer)

        if isinstance(beat, int):
            data = beat
        elif not self.rst_n:
            data = None
        elif beat == "next":
            data = self.alu.next_beat(self.t, force=True)
            assert data is not None, f"cycle {self.t}: no result beat to force"
        else:
            data = self.alu.next_beat(self.t)
        if data is not None:
            pins.wb_valid = 1
            pins.wb_data = data
        elif self.junk and self.rst_n:
            pins.wb_data = self.rng.getrandbits(128)

        self.model.step(pins)
        fields = {name: getattr(pins, name) for name, _ in INPUT_FIELDS
                  if name not in ("test_mode", "rst_edge")}
        fields["test_mode"] = self.test_mode
        fields["rst_edge"] = self.rst_edge
        assert self.rst_edge == EDGE_AT_FALL or self.last_test_mode == self.test_mode, \
            f"cycle {self.t}: rst_n edge placed next to a clock change"
        self.rst_edge = EDGE_AT_FALL
        self.last_test_mode = self.test_mode
        fields.update(expected_fields(out))
        self.records.append(pack(fields))
        self.outputs.append(out)
        if handshake:
            self.handshakes.append((self.t, self.offer))
            self.offer = None
        if self.packet_in_reset:
            self.offer = None
            self.packet_in_reset = False
        self.t += 1
        return out

    def _drive_packet(self, pins, packet):
        pins.iss_valid = 1
        pins.iss_cfg = packet.cfg
        pins.iss_warp = packet.warp
        pins.iss_mask = packet.mask
        rng = self.rng
        junk = self.junk
        if packet.cfg:
            pins.iss_dst = packet.item
            if junk:
                pins.iss_src_a, pins.iss_src_b, pins.iss_src_c = (rng.randrange(32) for _ in range(3))
                pins.iss_src_en = rng.randrange(8)
                pins.iss_dst_en = rng.randrange(2)
            return
        enable = 0
        regs = []
        for i, reg in enumerate(packet.srcs):
            if reg is None:
                regs.append(rng.randrange(32) if junk else 0)
            else:
                regs.append(reg)
                enable |= 1 << i
        pins.iss_src_a, pins.iss_src_b, pins.iss_src_c = regs
        pins.iss_src_en = enable
        if packet.dst is None and packet.pin_dst is not None:
            pins.iss_dst = packet.pin_dst
        elif packet.dst is None:
            pins.iss_dst = rng.randrange(32) if junk else 0
        else:
            pins.iss_dst = packet.dst
            pins.iss_dst_en = 1

    def _drive_junk(self, pins):
        rng = self.rng
        pins.iss_cfg = rng.randrange(2)
        pins.iss_warp = rng.randrange(16)
        pins.iss_src_a, pins.iss_src_b, pins.iss_src_c = (rng.randrange(32) for _ in range(3))
        pins.iss_src_en = rng.randrange(8)
        pins.iss_dst = rng.randrange(32)
        pins.iss_dst_en = rng.randrange(2)
        pins.iss_mask = rng.getrandbits(32)

    def _accepted(self, packet):
        if packet.cfg:
            if packet.item == CONFIG_ROTATION:
                self.rotation[packet.warp] = packet.mask & 7
            return
        if packet.dst is None:
            return
        if packet.results is None:
            packet.results = [self.rng.getrandbits(32) for _ in range(32)]
        k = conflict_degree(packet.srcs)
        self.alu.pending.append(Pending(packet, self.t, k, self.rotation[packet.warp]))

    # SEQUENCES

    def idle(self, cycles):
        for _ in range(cycles):
            self.tick()

    def post(self, packet):
        assert self.offer is None
        self.offer = packet

    def issue(self, packet, limit=2000):
        """Offers a packet and waits for its handshake; returns that cycle."""
        self.post(packet)
        for _ in range(limit):
            self.tick()
            if self.offer is None:
                return self.handshakes[-1][0]
        raise RuntimeError(f"cycle {self.t}: packet not accepted")

    def settle(self, limit=5000):
        for _ in range(limit):
            if self.offer is None and not self.alu.pending and not self.model.busy():
                return
            self.tick()
        raise RuntimeError(f"cycle {self.t}: traffic did not drain")

    def reset(self, low=8, fall=EDGE_AT_FALL, rise=None, packet=None):
        """rst_n low for `low` cycles, its edges placed by fall and rise. A packet
        given is offered in the first low cycle, as by a scheduler that has
        not yet seen the reset."""
        self.begin_reset(fall, packet)
        self.idle(low)
        self.end_reset(rise)

    def begin_reset(self, fall=EDGE_AT_FALL, packet=None):
        self.rst_n = 0
        self.rst_edge = fall if self.records else EDGE_AT_FALL
        self.offer = packet
        self.packet_in_reset = packet is not None
        self.alu.clear()
        self.rotation = [0] * WARPS

    def end_reset(self, rise=None):
        if rise is None:
            rise = self.power_up_edge if self.resets == 0 else EDGE_AT_FALL
        self.rst_n = 1
        self.rst_edge = rise
        self.resets += 1

    def select_clock(self, test_mode, quiet=6):
        """Moves the design to scan_clk (1) or clk (0). The model counts cycles of
        whichever clock is selected; the bench switches while both are low."""
        self.settle()
        self.idle(quiet)
        self.test_mode = test_mode
        self.idle(quiet)

    def wait_ready(self, limit=2000):
        """Ticks until the model's iss_ready is high in the current cycle."""
        for _ in range(limit):
            if self.model.outputs().iss_ready == 1:
                return
            self.tick()
        raise RuntimeError(f"cycle {self.t}: iss_ready stays low")

    # REGISTERS

    def results(self, uniform=False):
        if uniform:
            return [self.rng.getrandbits(32)] * 32
        return [self.rng.getrandbits(32) for _ in range(32)]

    def write(self, warp, reg, mask=FULL_MASK, uniform=False, results=None):
        packet = op(warp, dst=reg, mask=mask,
                    results=results if results is not None else self.results(uniform))
        return self.issue(packet)

    def known(self, warp, reg):
        return all(value is not None for value in self.model.sram[warp][reg])

    def busy(self, warp, reg):
        packets = [entry.packet for entry in self.alu.pending]
        if self.offer is not None:
            packets.append(self.offer)
        return any(p.warp == warp and p.dst == reg for p in packets)

    def uniform(self, warp, reg):
        return (warp, reg) in self.model.flags

    # OUTPUT

    def save(self, path, name, seed, flags=0):
        assert len(self.records) <= MAX_CYCLES, len(self.records)
        digits = RECORD_BITS // 4
        header = MAGIC | (len(self.records) << 32) | (flags << 64)
        with open(path, "w") as out:
            out.write(f"// Generated by python3 model/gen_vectors.py (run {name}, seed {seed}),"
                      " do not edit\n")
            out.write(f"{header:0{digits}x}\n")
            for word in self.records:
                out.write(f"{word:0{digits}x}\n")


# SCENARIOS

def pick_sources(stim, warp, banks, regs):
    chosen = []
    for bank in banks:
        choices = [r for r in regs if r & 7 == bank and stim.known(warp, r)
                   and not stim.busy(warp, r)]
        if not choices:
            return None
        chosen.append(stim.rng.choice(choices))
    return chosen


def probe_flag(stim, warp, reg, results=None, write=True):
    """Writes uniform results to a register, then rewrites it while a three-way
    read looks up its flag. The read returns the old value in every thread only
    when the flag was set, so this shows the flag at the pins."""
    hold = stim.alu.hold
    stim.alu.hold = False
    if write:
        stim.write(warp, reg, uniform=results is None, results=results)
        stim.settle()
    stim.alu.hold = True
    stim.wait_ready()
    stim.issue(op(warp, dst=reg))
    stim.post(op(warp, reg, (reg + 8) % 32, (reg + 16) % 32))
    stim.idle(7)
    for _ in range(8):
        stim.tick("next")
    stim.settle()
    stim.alu.hold = hold


def run_workload(stim):
    stim.junk = False
    stim.reset(8)
    for packet in (cfg_detect(1), cfg_rotation(1, 3), cfg_rotation(2, 5), cfg_rotation(3, 6)):
        stim.issue(packet)
    regs = list(range(16))
    warps = range(4)

    # one write of every register in use
    for warp in warps:
        for reg in regs:
            stim.issue(op(warp, dst=reg, results=stim.results(stim.rng.random() < 0.25)))

    # steady three-source traffic
    rng = stim.rng
    while stim.t < 3500:
        warp = rng.choice(warps)
        banks = rng.sample(range(8), 3)
        srcs = pick_sources(stim, warp, banks, regs)
        if srcs is None:
            continue
        packet = op(warp, *srcs, dst=rng.choice(regs), results=stim.results(rng.random() < 0.25))
        stim.issue(packet)
    stim.settle()
    stim.idle(8)


def run_conflict(stim):
    rng = stim.rng
    stim.reset(8)
    stim.issue(cfg_detect(1))
    stim.issue(cfg_rotation(5, 2))
    uniform_regs = {3, 8, 21}
    for reg in range(32):
        stim.write(0, reg, uniform=reg in uniform_regs)
    for reg in (1, 9, 17, 4, 12, 6, 14):
        stim.write(5, reg, uniform=reg == 12)
    stim.settle()

    cases = [
        (0, (1, 9, 2), 10),          # two-way
        (0, (3, 11, 0), 20),         # two-way, uniform source
        (0, (5, 13, 5), 25),         # two-way, one register named twice
        (0, (4, 12, 20), 30),        # three-way
        (0, (0, 8, 16), 2),          # three-way, uniform source
        (0, (21, 29, 13), None),     # three-way, uniform source in position 0
        (0, (7, 7, 7), 31),          # one register on every bus
        (5, (1, 9, 17), 6),          # three-way, rotated warp
        (5, (4, 12, None), 14),      # two-way with a uniform stream
        (0, (6, None, 22), None),    # two-way with a disabled source
    ]
    free = [(2, 3, 4), (9, 10, 11), (16, 1, 26), (5, 14, 23)]
    for warp, srcs, dst in cases:
        stim.issue(op(warp, *srcs, dst=dst))
        stim.issue(op(0, *rng.choice(free), dst=rng.choice([None, 15, 24])))
    stim.settle()

    # back-to-back conflicts of mixed degree
    for _ in range(40):
        warp = rng.choice((0, 5))
        srcs = [rng.choice([None, rng.randrange(32)]) for _ in range(3)]
        if rng.random() < 0.6:
            bank = rng.randrange(8)
            srcs = [bank + 8 * rng.randrange(4) if rng.random() < 0.8 else s for s in srcs]
        dst = rng.choice([None, rng.randrange(32)])
        stim.issue(op(warp, *srcs, dst=dst, mask=rng.choice([FULL_MASK, rng.getrandbits(32)]),
                      results=stim.results(rng.random() < 0.3)))
    stim.settle()

    # two- and three-way conflicts in every bank at the minimum spacing
    for reg in range(32):
        stim.write(6, reg, uniform=rng.random() < 0.3)
    for bank in range(8):
        regs = [bank + 8 * i for i in range(4)]
        for _ in range(4):
            stim.issue(op(6, *rng.sample(regs, 3), dst=rng.choice([None, rng.randrange(32)]),
                          results=stim.results(rng.random() < 0.3)))
            pair = rng.sample(regs, 2) + [rng.choice([None, rng.randrange(32)])]
            rng.shuffle(pair)
            stim.issue(op(6, *pair, dst=rng.choice([None, rng.choice(regs)]),
                          results=stim.results(rng.random() < 0.3)))
    stim.settle()
    stim.idle(4)


def read_all(stim, warp, regs, dst=None):
    for i in range(0, len(regs), 3):
        group = list(regs[i:i + 3]) + [None] * (3 - len(regs[i:i + 3]))
        stim.issue(op(warp, *group, dst=dst))


def run_uniform(stim):
    rng = stim.rng
    stim.reset(8)
    stim.alu.lag = 1

    # detection disabled after reset
    for reg in (17, 25):
        stim.write(2, reg)
    stim.write(2, 1, uniform=True)
    stim.write(2, 9, uniform=True)
    stim.settle()
    stim.issue(op(2, 1, 9, 1))
    stim.settle()
    probe_flag(stim, 2, 9)

    # set, read
    stim.issue(cfg_detect(1))
    probe_flag(stim, 2, 9)
    stim.issue(cfg_rotation(2, 5))
    value = rng.getrandbits(32)
    for reg in (1, 2, 10, 3):
        stim.write(2, reg, results=[value] * 32 if reg != 3 else None)
    stim.settle()
    assert stim.uniform(2, 1) and stim.uniform(2, 2)
    stim.issue(op(2, 1, 2, 3))
    stim.issue(op(2, 2, 10, 1))
    stim.issue(op(2, 1, 1, 1))
    stim.settle()

    # broken by a partial-mask write-back, with reads during it
    for mask in (0x00FF00F0, 0x80000001, 0):
        stim.write(2, 1, uniform=True)
        stim.settle()
        assert stim.uniform(2, 1)
        stim.issue(op(2, dst=1, mask=mask))
        for _ in range(3):
            stim.issue(op(2, 1, 2, None))
        stim.settle()
        stim.issue(op(2, 1, None, 1))
        stim.settle()

    # slow partial write-back, one read before each row is written
    stim.write(2, 1, uniform=True)
    stim.settle()
    stim.alu.hold = True
    stim.issue(op(2, dst=1, mask=0x5A5A5A5A))
    for b in range(8):
        stim.tick("next")
        if b % 2:
            stim.wait_ready()
            stim.issue(op(2, None, 1, None))
        stim.idle(rng.randrange(3))
    stim.alu.hold = False
    stim.settle()
    stim.issue(op(2, 1, 1, 3))
    stim.settle()

    # full mask, results not all equal
    almost = [value] * 32
    almost[rng.randrange(1, 32)] ^= 1 << rng.randrange(32)
    stim.write(2, 4, results=almost)
    stim.write(2, 5, mask=0xFFFFFFFE, uniform=True)
    stim.write(2, 6, results=[value] * 31 + [value ^ 0x80000000])
    stim.settle()
    stim.issue(op(2, 4, 5, 6))
    stim.settle()
    for thread in (1, 6, 11, 20, 31):
        almost = [value] * 32
        almost[thread] ^= 1 << rng.randrange(32)
        probe_flag(stim, 2, 9, almost)

    # detection disabled while a uniform write-back is under way
    stim.alu.hold = True
    stim.issue(op(2, dst=7, results=[value ^ 0x55] * 32))
    stim.issue(cfg_detect(0))
    stim.issue(op(2, dst=15, results=[value ^ 0xAA] * 32))
    stim.alu.hold = False
    stim.settle()
    assert stim.uniform(2, 7) and not stim.uniform(2, 15)
    stim.issue(op(2, 7, 15, None))
    stim.settle()
    probe_flag(stim, 2, 9)

    # uniform reads on every bus of a rotated warp, detection on again
    stim.issue(cfg_detect(1))
    stim.issue(cfg_rotation(3, 7))
    for reg in (0, 8, 16, 1, 2):
        stim.write(3, reg, uniform=reg != 2)
    stim.settle()
    for srcs in ((0, 1, 2), (0, 8, 16), (16, 16, 1), (2, 0, 2)):
        stim.issue(op(3, *srcs, dst=rng.choice([None, 24])))
    stim.settle()

    # Equal results under a partial mask leave the flag clear. A full-mask
    # instruction waits behind each one in the queue, and the inactive threads
    # hold other values, so a wrong flag shows as a broadcast of thread 0.
    stim.issue(cfg_rotation(4, 6))
    for bank in range(8):
        reg = bank + 8 * rng.randrange(4)
        behind = (reg + 8 * rng.randrange(1, 4)) % 32
        stim.write(4, reg)
        stim.settle()
        mask = (rng.getrandbits(32) | 1) & ~(1 << rng.randrange(1, 32))
        if bank == 5:
            mask &= ~1
        stim.alu.hold = True
        stim.issue(op(4, dst=reg, mask=mask, results=stim.results(True)))
        stim.issue(op(4, dst=behind, results=stim.results(True)))
        stim.idle(rng.randrange(4))
        stim.alu.hold = False
        stim.settle()
        assert not stim.uniform(4, reg) and stim.uniform(4, behind)
        stim.issue(op(4, reg, behind, None))
    stim.settle()

    # random uniform traffic
    for _ in range(30):
        warp = rng.choice((2, 3))
        regs = [r for r in range(16) if stim.known(warp, r) and not stim.busy(warp, r)]
        srcs = [rng.choice(regs + [None]) for _ in range(3)]
        mask = FULL_MASK if rng.random() < 0.7 else rng.getrandbits(32)
        stim.issue(op(warp, *srcs, dst=rng.randrange(16), mask=mask,
                      results=stim.results(rng.random() < 0.6)))
    stim.settle()
    stim.idle(4)


def run_mask(stim):
    rng = stim.rng
    stim.reset(8)
    stim.alu.lag = 3
    warps = (0, 6, 11, 15)
    for warp in warps:
        stim.issue(cfg_rotation(warp, rng.randrange(8)))
    for warp in warps:
        for reg in range(0, 32, 3):
            stim.write(warp, reg)
    masks = [0, 1, 0x80000000, 0x0000FFFF, 0xFFFF0000, 0x00FF00FF, 0x0F0F0F0F,
             0x11111111, 0xFFFFFFFE, 0x7FFFFFFF]
    for i in range(90):
        warp = rng.choice(warps)
        if i % 15 == 14:
            stim.issue(cfg_rotation(warp, rng.randrange(8)))
        known = [r for r in range(0, 32, 3) if stim.known(warp, r)]
        srcs = [rng.choice(known) if rng.random() < 0.8 else None for _ in range(3)]
        mask = masks[i] if i < len(masks) else rng.getrandbits(32)
        stim.issue(op(warp, *srcs, dst=rng.choice(known), mask=mask))
        if rng.random() < 0.2:
            stim.settle()
    stim.settle()
    for warp in warps:
        read_all(stim, warp, [r for r in range(0, 32, 3)])
    stim.settle()
    stim.idle(4)


def run_config(stim):
    rng = stim.rng
    stim.reset(8)
    stim.alu.lag = 2
    for reg in range(8):
        stim.write(4, reg)
    stim.settle()

    # at the first handshake after an instruction
    for q in (1, 6, 3):
        stim.issue(op(4, 0, 1, 2, dst=8 + q))
        stim.issue(cfg_rotation(4, q))
        stim.issue(op(4, 3, 4, 5, dst=16 + q))
    stim.settle()
    read_all(stim, 4, [9, 14, 11, 17, 22, 19])

    # after a three-way conflict, and detection toggled between results
    stim.issue(op(4, 0, 8, 16, dst=24, results=stim.results(True)))
    stim.issue(cfg_detect(1))
    stim.issue(op(4, dst=25, results=stim.results(True)))
    stim.issue(cfg_detect(0))
    stim.issue(op(4, dst=26, results=stim.results(True)))
    stim.issue(cfg_detect(1))
    stim.settle()
    stim.issue(op(4, 24, 25, 26))

    # while the write-back is under way
    stim.settle()
    stim.alu.hold = True
    stim.issue(cfg_rotation(4, 2))
    stim.issue(op(4, 1, 2, 3, dst=27))
    stim.issue(op(4, dst=28, mask=0xF0F0F0F0, results=stim.results(True)))
    for b in range(8):
        stim.tick("next")
        if b == 3:
            stim.issue(cfg_rotation(4, 5))
            stim.issue(cfg_detect(0))
    stim.issue(cfg_rotation(4, 7))
    stim.issue(cfg_detect(1))
    stim.alu.hold = False
    stim.settle()
    read_all(stim, 4, [27, 28, 25, 24])

    # back to back, and items without a setting
    for _ in range(6):
        stim.issue(cfg_item(rng.randrange(16), rng.randrange(2, 32), rng.getrandbits(32)))
    for enable in (0, 1):
        stim.issue(cfg_detect(enable))
        for item in range(2, 32):
            stim.issue(cfg_item(4, item, FULL_MASK if enable == 0 else 0xFFFFFFF8))
        probe_flag(stim, 4, 0)
    stim.issue(cfg_rotation(9, 4))
    stim.issue(cfg_rotation(4, 0))
    stim.issue(cfg_item(4, 0, 0xFFFFFFF8 | 1))
    stim.issue(cfg_item(0, 1, 0xFFFFFFFE))
    for reg in range(4):
        stim.write(9, reg, uniform=reg == 0)
    stim.settle()
    read_all(stim, 9, [0, 1, 2, 3])
    read_all(stim, 4, [0, 1, 2, 3, 24, 25])
    stim.settle()

    # every rotation bit of every warp, on reads and on write-backs
    for warp in range(WARPS):
        stim.write(warp, 30)
    for even, odd in ((1, 6), (2, 5), (4, 3), (7, 0), (0, 0)):
        for warp in range(WARPS):
            stim.issue(cfg_rotation(warp, odd if warp & 1 else even))
        for warp in range(WARPS):
            stim.issue(op(warp, 30, None, 31 if stim.known(warp, 31) else None, dst=31))
    stim.settle()

    clear_beside_settings(stim, 4)
    stim.settle()
    stim.idle(4)


def clear_beside_settings(stim, warp):
    """Clears at the minimum spacing of 2 among rotation and detection packets
    of one warp, with dropped beats between them. Each clear names the warp and
    carries a value whose low bits differ from the settings in force, so that a
    clear taken as item 0 or 1 shows in the reads that follow."""
    rng = stim.rng
    error_level(stim)
    q1, q2, q3 = rng.sample(range(1, 8), 3)

    def clear(q):
        low = rng.choice([v for v in (0, 2, 4, 6) if v != q])
        return cfg_clear(warp, rng.getrandbits(32) & ~7 | low)

    stim.wait_ready()
    c = stim.t + 4
    packets = {
        0: cfg_rotation(warp, q1), 2: clear(q1), 4: cfg_detect(1), 6: clear(q1),
        8: cfg_rotation(warp, q2), 10: clear(q2), 12: cfg_detect(1),
        14: cfg_rotation((warp + 1) % WARPS, q1), 16: clear(q2), 18: cfg_detect(1),
        20: clear(q2), 22: cfg_rotation(warp, q3), 24: clear(q3),
    }
    beats = [-3, 5, 11, 16, 21]
    assert not stim.model.queue
    while stim.t < c + 30:
        if stim.t - c in packets:
            stim.post(packets[stim.t - c])
        stim.tick(rng.getrandbits(128) if stim.t - c in beats else None)
        assert stim.offer is None, f"cycle {stim.t - 1}: a packet at the minimum spacing was not taken"
    taken = [t - c for t, packet in stim.handshakes[-len(packets):]]
    assert taken == sorted(packets), taken
    clears = [c + t for t, packet in packets.items() if packet.item == CONFIG_CLEAR_ERROR and packet.cfg]
    check_error(stim, 0, [c + w for w in beats], clears, c - 4, c + 29)
    assert stim.model.rotation[warp] == q3 and stim.model.detect == 1

    # the settings that the clears stood among: rotation q3 on reads of
    # registers written before, and detection on
    read_all(stim, warp, [1, 2, 3, 4, 6, 7])
    stim.settle()
    probe_flag(stim, warp, 5)
    stim.settle()


def run_hazard(stim):
    rng = stim.rng
    stim.reset(8)
    stim.issue(cfg_detect(1))
    stim.issue(cfg_rotation(1, 3))
    for reg in list(range(16)) + [21, 29]:
        stim.write(1, reg, uniform=reg in (4, 5))
    stim.settle()
    stim.alu.hold = True

    # read accepted in the cycle after the last result beat
    for reg, uniform, mask in ((2, False, FULL_MASK), (6, True, FULL_MASK),
                               (3, False, 0x33CC33CC), (4, True, FULL_MASK)):
        stim.issue(op(1, dst=reg, mask=mask, results=stim.results(uniform)))
        for _ in range(7):
            stim.tick("next")
        while not (stim.model.n % 2 == 1 and stim.model.n + 1 >= stim.model.next_issue):
            stim.tick()
        stim.tick("next")
        w = stim.t - 1
        a = stim.issue(op(1, reg, reg + 8, None))
        assert a == w + 1, (a, w)
        stim.settle()

    # read during a write-back, at every offset of the read against the beats
    for offset in range(0, 24, 2):
        reg = rng.choice((2, 3, 6, 10))
        stim.wait_ready()
        stim.issue(op(1, dst=reg, mask=rng.choice([FULL_MASK, rng.getrandbits(32)])))
        start = stim.t + offset // 2
        stim.post(op(1, None, reg, None))
        spacing = rng.choice((1, 2))
        for b in range(8):
            while stim.t < start + spacing * b:
                stim.tick()
            stim.tick("next")
        stim.settle()

    # a uniform register rewritten while reads look up its flag
    for delay in range(0, 12):
        stim.alu.hold = False
        stim.write(1, 5, uniform=True)
        stim.settle()
        stim.alu.hold = True
        stim.wait_ready()
        stim.issue(op(1, dst=5, mask=rng.choice([FULL_MASK, 0x0000FFFF])))
        stim.post(op(1, 5, None, 5))
        stim.idle(delay)
        for _ in range(8):
            stim.tick("next")
        stim.settle()

    # the same with three-way reads, whose later rows can see the new data,
    # once with detection on and once with the flag never set
    for detect in (1, 0):
        stim.issue(cfg_detect(detect))
        for delay in range(4, 15):
            position = delay % 3
            srcs = [5 if i == position else 5 + 8 * (i + 1) for i in range(3)]
            stim.alu.hold = False
            stim.write(1, 5, uniform=True)
            stim.settle()
            stim.alu.hold = True
            stim.wait_ready()
            stim.issue(op(1, dst=5, mask=rng.choice([FULL_MASK, 0xFFFF0000])))
            stim.post(op(1, *srcs))
            stim.idle(delay)
            for _ in range(8):
                stim.tick("next")
            stim.settle()
    stim.issue(cfg_detect(1))

    # write-back to a register beside one being read in the same bank
    stim.alu.hold = False
    stim.alu.lag = 0
    for _ in range(6):
        stim.issue(op(1, 1, 4, 7, dst=9))
        stim.issue(op(1, 9, 12, 15, dst=1))

    # no enabled source, with and without a destination
    stim.issue(op(1, dst=11))
    stim.issue(op(1))
    stim.issue(op(1, dst=12, mask=0))
    stim.settle()
    read_all(stim, 1, list(range(16)))
    stim.settle()
    stim.idle(4)


def run_queue(stim):
    rng = stim.rng
    stim.reset(8)
    for reg in range(8):
        stim.write(7, reg)
    stim.settle()

    for fill in range(2):
        stim.alu.hold = True
        for i in range(8):
            stim.issue(op(7, rng.randrange(8), None, rng.randrange(8), dst=8 + i))
        # a ninth packet waits for a free entry, with a destination and no source
        stim.post(op(7, dst=16 + fill) if fill == 0 else cfg_rotation(7, 3))
        stim.idle(30)
        assert stim.offer is not None
        for _ in range(15):
            stim.tick("next")
            stim.idle(rng.randrange(3))
        stim.tick("next")
        stim.idle(3)
        assert stim.offer is None
        stim.alu.hold = False
        stim.alu.rate = 0.5
        stim.settle()
        stim.alu.rate = 1.0

    # queue kept near its limit by slow results
    stim.alu.lag = None
    stim.alu.rate = 0.3
    for i in range(40):
        stim.issue(op(7, *(rng.choice([None, rng.randrange(8)]) for _ in range(3)),
                      dst=8 + rng.randrange(16), mask=rng.getrandbits(32)))
    stim.alu.rate = 1.0
    stim.settle()
    read_all(stim, 7, list(range(8, 24)))
    stim.settle()

    # A partial-mask instruction with equal results at every queue position,
    # among full-mask ones with equal results. Its flag must stay clear
    # whatever the entries around it hold.
    stim.issue(cfg_detect(1))
    for position in range(8):
        reg = 24 + position
        stim.write(12, reg)
        stim.settle()
        stim.alu.hold = True
        for i in range(8):
            if i == position:
                mask = (rng.getrandbits(32) | 1) & ~(1 << rng.randrange(1, 32))
                stim.issue(op(12, dst=reg, mask=mask, results=stim.results(True)))
            else:
                stim.issue(op(12, dst=i + 8 * rng.randrange(3), results=stim.results(True)))
        stim.idle(rng.randrange(2, 6))
        stim.alu.hold = False
        stim.alu.rate = 0.6
        stim.settle()
        stim.alu.rate = 1.0
        assert not stim.uniform(12, reg)
        stim.issue(op(12, reg, None, None))
    stim.settle()
    stim.idle(4)


def run_error(stim):
    rng = stim.rng
    stim.reset(8)

    # beats in the first cycles after reset are ignored
    for _ in range(5):
        stim.tick(rng.getrandbits(128))
    stim.idle(2)
    stim.write(3, 1)
    stim.write(3, 2)
    stim.settle()

    # a beat in the handshake cycle belongs to the new instruction
    stim.alu.lag = None
    stim.issue(op(3, 1, 2, None, dst=3))
    stim.settle()
    stim.alu.lag = 2

    # a ninth beat has no destination
    stim.issue(op(3, 1, None, None, dst=4))
    stim.settle()
    stim.idle(3)
    stim.tick(rng.getrandbits(128))
    stim.idle(4)
    stim.issue(op(3, 3, 4, 1, dst=5))
    stim.settle()
    stim.tick(rng.getrandbits(128))
    stim.idle(6)

    # reset clears the error, beats up to cycle 4 ignored, cycle 5 counted
    stim.reset(MIN_RESET_CYCLES + 2)
    for _ in range(5):
        stim.tick(rng.getrandbits(128))
    stim.tick(rng.getrandbits(128))
    stim.idle(12)
    stim.issue(op(3, 1, 3, 5))
    stim.settle()

    # beat in cycle 6, the first handshake
    stim.reset(MIN_RESET_CYCLES + 1)
    stim.alu.lag = None
    stim.issue(op(3, 5, 3, 1, dst=6))
    stim.settle()
    stim.alu.lag = 2
    stim.issue(op(3, 6, None, None))
    for _ in range(3):
        stim.idle(rng.randrange(1, 4))
        stim.tick(rng.getrandbits(128))
    stim.settle()
    stim.idle(6)

    clear_cases(stim, 3)
    stim.idle(6)


# CLEAR OF wb_error (release 1.1)

def error_expected(level, sets, clears, first, last, low_from=None):
    """wb_error in cycles first to last as the interface note gives it: level
    before the events, high from w + 2 for a dropped beat in cycle w, low from
    a + 2 for a clear accepted in cycle a, high where a set and a clear meet,
    and low from low_from on (cycle s + 6 of a reset)."""
    set_from = {w + 2 for w in sets}
    changes = sorted(set_from | {a + 2 for a in clears})
    values = []
    for t in range(first, last + 1):
        value = level
        for cycle in changes:
            if cycle <= t:
                value = int(cycle in set_from)
        if low_from is not None and t >= low_from:
            value = 0
        values.append(value)
    return values


def check_error(stim, level, sets, clears, first, last, low_from=None):
    """The model's wb_error, which the bench compares in every cycle, equals
    the interface note's in cycles first to last."""
    want = error_expected(level, sets, clears, first, last, low_from)
    seen = [stim.outputs[t].wb_error for t in range(first, last + 1)]
    assert seen == want, f"wb_error in cycles {first} to {last}: model {seen}, interface {want}"


def stray(stim):
    """A write-back beat with no destination pending; returns its cycle."""
    assert not stim.alu.pending and not stim.model.queue, f"cycle {stim.t}: a destination is pending"
    w = stim.t
    stim.tick(stim.rng.getrandbits(128))
    return w


def any_clear(stim, warp=None):
    """A clear with a random warp and value, which it ignores."""
    rng = stim.rng
    return cfg_clear(rng.randrange(WARPS) if warp is None else warp, rng.getrandbits(32))


def error_level(stim):
    """Brings wb_error to a known level by a clear; returns 0."""
    stim.settle()
    stim.issue(any_clear(stim))
    stim.idle(2)
    assert stim.model.outputs().wb_error == 0
    return 0


def clear_cases(stim, warp):
    """Clears of wb_error (configuration item 2) and dropped beats."""
    rng = stim.rng
    stim.settle()
    stim.alu.lag = 2
    stim.alu.rate = 1.0

    # a clear while wb_error is set, a clear while it is clear, and a third at
    # the minimum spacing
    w = stray(stim)
    stim.idle(rng.randrange(3, 8))
    level = stim.model.outputs().wb_error
    assert level == 1
    a = stim.issue(any_clear(stim))
    b = stim.issue(any_clear(stim))
    c = stim.issue(any_clear(stim))
    assert b == a + 2 and c == b + 2, (a, b, c)
    stim.idle(6)
    check_error(stim, 1, [], [a, b, c], w + 2, stim.t - 1)

    # a dropped beat one cycle before, in and one cycle after the clear's
    # handshake, from wb_error low and from wb_error high
    for level in (0, 1):
        for offset in (-1, 0, 1):
            error_level(stim)
            if level:
                stray(stim)
                stim.idle(2)
            stim.wait_ready()
            a = stim.t + 2
            w = a + offset
            assert not stim.model.queue
            while stim.t < a + 8:
                if stim.t == a:
                    stim.post(any_clear(stim))
                stim.tick(rng.getrandbits(128) if stim.t == w else None)
            assert stim.handshakes[-1][0] == a
            check_error(stim, level, [w], [a], a - 2, a + 7)

    # while wb_error is set: items 3 to 31, instructions with iss_dst = 2 with
    # and without a destination, item 2 at the pins with iss_valid low, and a
    # clear offered while iss_ready is low
    error_level(stim)
    stray(stim)
    stim.idle(2)
    first = stim.t
    items = list(range(3, 32))
    rng.shuffle(items)
    for item in items:
        stim.issue(cfg_item(rng.randrange(WARPS), item, rng.getrandbits(32)))
    stim.issue(op(warp, 1, 2, None, dst=2))
    stim.issue(Packet(warp=warp, srcs=(2, None, None), pin_dst=2))
    stim.settle()
    stim.ghost = any_clear(stim)
    stim.idle(11)
    stim.ghost = None
    h = stim.issue(op(warp, 2, None, None))
    stim.ghost = any_clear(stim)
    a = stim.issue(any_clear(stim))
    stim.ghost = None
    assert a == h + 8, (h, a)
    stim.idle(4)
    check_error(stim, 1, [], [a], first, a + 3)

    # A clear, then quiet pins, then a dropped beat: the flag stays set until
    # the next clear.
    a = stim.issue(any_clear(stim))
    stim.ghost = any_clear(stim)
    stim.idle(3)
    w = stray(stim)
    stim.idle(16)
    stim.ghost = None
    b = stim.issue(any_clear(stim))
    stim.idle(3)
    check_error(stim, 0, [w], [a, b], a, b + 2)


def reset_in_span(stim, warp):
    """A minimum reset whose first low sample ends each cycle of one
    instruction, from its handshake to its last result beat. The registers
    keep their values, with the old or the new one in each thread being
    written, while the settings, the queue and the flags are lost."""
    rng = stim.rng
    srcs, dst, mask, rotation = (2, 10, 5), 9, 0x0FF0F00F, 5
    for reg in srcs:
        stim.write(warp, reg)
    stim.alu.lag = 2
    last = beat_cycle(0, conflict_degree(srcs), 7) + stim.alu.lag
    for offset in range(last + 1):
        stim.issue(cfg_detect(1))
        stim.issue(cfg_rotation(warp, rotation))
        stim.write(warp, dst, uniform=offset % 4 == 0)
        stim.settle()
        stim.wait_ready()
        packet = op(warp, *srcs, dst=dst, mask=mask)
        if offset == 0:
            stim.reset(MIN_RESET_CYCLES, packet=packet)
        else:
            a = stim.issue(packet)
            stim.idle(a + offset - stim.t)
            stim.reset(MIN_RESET_CYCLES)

        # offered from cycle 0, taken in the first ready cycle, read with rotation 0
        release = stim.t
        a = stim.issue(op(warp, srcs[0], dst, srcs[2]))
        assert a == release + FIRST_READY_CYCLE, (a, release)
        stim.settle()

        # nothing is left pending for a result beat
        stim.tick(rng.getrandbits(128))
        stim.idle(3)

    # A flag set before a reset is clear after it: the register is rewritten
    # while a three-way read looks the flag up.
    stim.issue(cfg_detect(1))
    stim.write(warp, 3, uniform=True)
    stim.settle()
    assert stim.uniform(warp, 3)
    stim.reset(MIN_RESET_CYCLES)
    probe_flag(stim, warp, 3, write=False)


def first_cycles_after_reset(stim, warp):
    """The first handshake and the first counted result beat after a reset,
    each with an attempt one cycle earlier that must be ignored."""
    rng = stim.rng
    for reg in (2, 13):
        stim.write(warp, reg)
    stim.settle()

    # beats in cycles 0 to 4 are ignored, a packet offered in cycle 5 is not
    # taken, and the packet offered in cycle 6 is taken with its first beat
    stim.reset(MIN_RESET_CYCLES)
    release = stim.t
    for _ in range(FIRST_WORKING_CYCLE):
        stim.tick(rng.getrandbits(128))
    stim.post(op(warp, dst=14))
    stim.tick()
    assert stim.offer is not None
    stim.offer = None
    stim.alu.lag = None
    stim.post(op(warp, 2, 13, None, dst=13))
    stim.tick()
    assert stim.offer is None and stim.handshakes[-1][0] == release + FIRST_READY_CYCLE
    stim.settle()
    stim.alu.lag = 2
    stim.issue(op(warp, 13, None, 2))
    stim.settle()

    # a beat in cycle 5 with nothing pending is counted
    stim.reset(MIN_RESET_CYCLES)
    stim.idle(FIRST_WORKING_CYCLE)
    stim.tick(rng.getrandbits(128))
    stim.idle(4)
    stim.issue(op(warp, 13, 2, None))
    stim.settle()

    # so is one in the first cycles of a reset, until the reset acts
    for late in range(4):
        stim.begin_reset()
        stim.idle(late)
        stim.tick(rng.getrandbits(128))
        stim.idle(MIN_RESET_CYCLES - 1 - late)
        stim.end_reset()
        stim.idle(8)


def run_reset(stim):
    rng = stim.rng
    stim.reset(MIN_RESET_CYCLES)
    stim.issue(cfg_detect(1))
    stim.issue(cfg_rotation(8, 5))
    for reg in range(12):
        stim.write(8, reg, uniform=reg in (0, 1))
    stim.settle()

    # reset in mid-traffic, results under way
    stim.alu.lag = 1
    for _ in range(3):
        stim.issue(op(8, 2, 3, 4, dst=5))
        stim.issue(op(8, 0, 6, 7, dst=9, mask=0x0FF0F00F))
    stim.idle(rng.randrange(4, 12))
    stim.reset(MIN_RESET_CYCLES + 2)
    read_all(stim, 8, list(range(12)))
    stim.settle()
    probe_flag(stim, 8, 3)

    # an access in the first cycle after reset, and in the first ready cycle
    stim.reset(MIN_RESET_CYCLES)
    stim.post(op(8, 0, 1, 2, dst=10))
    stim.tick(rng.getrandbits(128))
    while stim.offer is not None:
        stim.tick()
    stim.settle()
    stim.reset(MIN_RESET_CYCLES + 1)
    stim.idle(6)
    stim.alu.lag = None
    stim.post(op(8, 10, 11, None, dst=11))
    stim.tick()
    stim.settle()
    stim.alu.lag = 1
    read_all(stim, 8, [10, 11, 0, 1])
    stim.settle()

    # Minimum resets at random points of random traffic, with rst_n's edges
    # in every place of their cycles, so that the synchronizer first sees the
    # release at the edge just after it or one cycle later. The minimum and
    # one cycle more release in both parities of the cycles before.
    for i in range(2 * len(EDGES)):
        stop = stim.t + rng.randrange(20, 120)
        while stim.t < stop:
            if stim.offer is None and rng.random() < 0.3:
                srcs = [rng.choice([None, rng.randrange(16)]) for _ in range(3)]
                stim.post(op(8, *srcs, dst=rng.choice([None, rng.randrange(16)]),
                             mask=rng.choice([FULL_MASK, rng.getrandbits(32)])))
            stim.tick()
        stim.reset(MIN_RESET_CYCLES + i % 2, fall=EDGES[(i + 2) % len(EDGES)], rise=EDGES[i // 2])
        release = stim.t
        a = stim.issue(op(8, rng.randrange(16), None, rng.randrange(16)))
        assert a == release + FIRST_READY_CYCLE
        stim.idle(rng.randrange(0, 8))
    read_all(stim, 8, list(range(16)))
    stim.settle()

    first_cycles_after_reset(stim, 8)
    reset_in_span(stim, 8)
    read_all(stim, 8, list(range(16)))
    stim.settle()

    clear_first_after_reset(stim)
    clear_in_reset_window(stim)
    read_all(stim, 8, list(range(16)))
    stim.settle()
    stim.idle(4)


def clear_first_after_reset(stim):
    """A clear offered from cycle 0 of a reset is taken in cycle 6, the first
    ready cycle, with a dropped beat in cycle 4 (ignored), 5, 6 or 7."""
    rng = stim.rng
    for beat in (None, FIRST_WORKING_CYCLE - 1, FIRST_WORKING_CYCLE, FIRST_READY_CYCLE,
                 FIRST_READY_CYCLE + 1):
        stim.settle()
        s = stim.t
        stim.reset(MIN_RESET_CYCLES)
        release = stim.t
        stim.post(any_clear(stim))
        for n in range(16):
            stim.tick(rng.getrandbits(128) if n == beat else None)
        a = stim.handshakes[-1][0]
        assert a == release + FIRST_READY_CYCLE, (a, release)
        sets = [release + beat] if beat is not None and beat >= FIRST_WORKING_CYCLE else []
        check_error(stim, 0, sets, [a], s + 6, release + 15)


def clear_in_reset_window(stim):
    """A clear accepted in cycle s + k of a reset whose first low sample ends
    cycle s. Up to s + 3 it takes wb_error low from s + k + 2, and a dropped
    beat in its cycle still wins; wb_error is low from s + 6 in every case."""
    rng = stim.rng
    cases = [(k, 1, None) for k in range(5)]       # set before, clear alone
    cases += [(k, 0, 0) for k in range(4)]         # dropped beat in the clear's cycle
    cases += [(k, 0, -1) for k in range(4)]        # dropped beat one cycle before
    cases += [(k, 1, 1) for k in range(3)]         # set before, dropped beat one cycle after
    for k, level, offset in cases:
        error_level(stim)
        if level:
            stray(stim)
            stim.idle(2)
        stim.wait_ready()
        s = stim.t + 2 + k % 2
        a = s + k
        w = None if offset is None else a + offset
        assert not stim.model.queue
        while stim.t < s:
            stim.tick(rng.getrandbits(128) if stim.t == w else None)
        stim.begin_reset()
        for _ in range(max(MIN_RESET_CYCLES, k + 1)):
            t = stim.t
            if t == a:
                stim.offer = any_clear(stim)
                stim.packet_in_reset = True
            out = stim.tick(rng.getrandbits(128) if t == w else None)
            assert t != a or out.iss_ready == 1, f"cycle {t}: the clear is not taken"
        stim.end_reset()
        release = stim.t
        stim.idle(FIRST_READY_CYCLE)
        sets = [] if w is None or w > s + 3 else [w]
        check_error(stim, level, sets, [a], s - 2, release + FIRST_READY_CYCLE - 1, low_from=s + 6)


def run_scan(stim):
    rng = stim.rng
    stim.reset(MIN_RESET_CYCLES + 2)
    stim.issue(cfg_detect(1))
    for reg in range(0, 32, 2):
        stim.write(10, reg, uniform=reg % 6 == 0)
    stim.settle()

    # functional traffic on scan_clk, with a reset in the middle
    stim.select_clock(1)
    stim.issue(cfg_rotation(10, 5))
    for reg in range(1, 32, 2):
        stim.write(10, reg, uniform=reg % 5 == 0, mask=rng.choice([FULL_MASK, rng.getrandbits(32)]))
    stim.issue(op(10, 2, 10, 18, dst=26))
    stim.issue(op(10, 4, 12, 5, dst=7, mask=0x00FFFF00))
    stim.issue(op(10, 0, 6, 8, dst=9))
    stim.settle()
    stim.reset(MIN_RESET_CYCLES + 1)
    stim.issue(cfg_detect(1))
    stim.issue(cfg_rotation(10, 3))
    for _ in range(12):
        srcs = [rng.choice([None, rng.randrange(32)]) for _ in range(3)]
        stim.issue(op(10, *srcs, dst=rng.choice([None, rng.randrange(32)]),
                      results=stim.results(rng.random() < 0.3)))
    stim.settle()

    # a beat with nothing pending
    stim.tick(rng.getrandbits(128))

    # back on clk, everything written on scan_clk read again
    stim.select_clock(0)
    read_all(stim, 10, list(range(32)))
    stim.settle()

    # A shift, then a minimum reset that spans the return to clk: half of its
    # low samples on scan_clk and half on clk, all with scan_en low.
    stim.idle(6)
    stim.test_mode = 1
    stim.idle(4)
    stim.scan_en = 1
    stim.idle(24)
    stim.begin_reset()
    stim.idle(2)
    stim.scan_en = 0
    stim.idle(MIN_RESET_CYCLES // 2)
    stim.test_mode = 0
    stim.idle(MIN_RESET_CYCLES // 2)
    stim.end_reset()
    rewrite_after_shift(stim, 10, [3, 11, 19, 4, 12, 20, 6])

    # a reset on clk with a shift inside it
    stim.idle(6)
    stim.begin_reset()
    stim.idle(2)
    stim.test_mode = 1
    stim.idle(2)
    stim.scan_en = 1
    stim.idle(16)
    stim.scan_en = 0
    stim.idle(1)
    stim.test_mode = 0
    stim.idle(MIN_RESET_CYCLES - 1)
    stim.end_reset(EDGE_BEFORE_RISE)
    rewrite_after_shift(stim, 10, [0, 8, 16, 1, 2, 27])

    # a shift, a reset released on scan_clk with traffic in capture mode, and
    # back to clk with no reset
    stim.idle(6)
    stim.test_mode = 1
    stim.idle(4)
    stim.scan_en = 1
    stim.idle(16)
    stim.scan_en = 0
    stim.idle(2)
    stim.reset(MIN_RESET_CYCLES, rise=EDGE_AFTER_RISE)
    rewrite_after_shift(stim, 10, [5, 13, 21, 7, 30])
    stim.select_clock(0)
    read_all(stim, 10, [5, 13, 21, 7, 30])
    stim.settle()
    stim.idle(4)


def rewrite_after_shift(stim, warp, regs):
    """A shift leaves every register unknown, so the traffic after it writes
    the registers that it reads."""
    rng = stim.rng
    stim.issue(cfg_detect(1))
    stim.issue(cfg_rotation(warp, rng.randrange(8)))
    for reg in regs:
        stim.write(warp, reg, uniform=rng.random() < 0.3)
    stim.settle()
    assert all(stim.known(warp, reg) for reg in regs)
    read_all(stim, warp, regs)
    stim.issue(op(warp, regs[0], regs[1], regs[2], dst=regs[3], mask=rng.getrandbits(32)))
    stim.settle()


def run_random(stim, cycles, resets=False, stray=False):
    rng = stim.rng
    stim.reset(rng.randrange(MIN_RESET_CYCLES, MIN_RESET_CYCLES + 6))
    stim.issue(cfg_detect(1))
    warps = rng.sample(range(WARPS), 5)
    for warp in warps:
        for reg in rng.sample(range(REGISTERS), 10):
            stim.write(warp, reg, uniform=rng.random() < 0.2)
    while stim.t < cycles:
        if rng.random() < 0.02:
            stim.alu.lag = rng.choice([None, 0, 1, 2, 5])
            stim.alu.rate = rng.choice([1.0, 1.0, 0.7, 0.3])
            stim.alu.hold = rng.random() < 0.15
        if resets and rng.random() < 0.003:
            stim.reset(rng.randrange(MIN_RESET_CYCLES, MIN_RESET_CYCLES + 5))
            stim.alu.hold = False
        if stray and not stim.alu.pending and rng.random() < 0.01:
            stim.tick(rng.getrandbits(128))
            continue
        if stim.offer is None and rng.random() < 0.5:
            warp = rng.choice(warps)
            roll = rng.random()
            if roll < 0.06:
                stim.post(cfg_rotation(warp, rng.randrange(8)))
            elif roll < 0.09:
                stim.post(cfg_detect(rng.randrange(2)))
            elif roll < 0.1:
                stim.post(cfg_item(warp, rng.randrange(2, 32), rng.getrandbits(32)))
            elif stray and roll < 0.13:
                stim.post(cfg_clear(warp, rng.getrandbits(32)))
            else:
                known = [r for r in range(REGISTERS) if stim.known(warp, r)] or [0]
                if rng.random() < 0.6:
                    bank = rng.randrange(8)
                    near = [r for r in known if r & 7 == bank] or known
                    srcs = [rng.choice(near) for _ in range(3)]
                else:
                    srcs = [rng.choice(known) for _ in range(3)]
                srcs = [s if rng.random() < 0.85 else None for s in srcs]
                if rng.random() < 0.03:
                    srcs[rng.randrange(3)] = rng.randrange(REGISTERS)
                dst = rng.randrange(REGISTERS) if rng.random() < 0.8 else None
                mask = rng.choice([FULL_MASK, FULL_MASK, rng.getrandbits(32), 0])
                stim.post(op(warp, *srcs, dst=dst, mask=mask,
                             results=stim.results(rng.random() < 0.3)))
        stim.tick()
    stim.alu.hold = False
    stim.alu.rate = 1.0
    stim.settle()
    stim.idle(4)


RUNS = {
    "workload": (1, run_workload, FLAG_FIGURES),
    "conflict": (2, run_conflict, 0),
    "uniform": (3, run_uniform, 0),
    "mask": (4, run_mask, 0),
    "config": (5, run_config, 0),
    "hazard": (6, run_hazard, 0),
    "queue": (7, run_queue, 0),
    "error": (8, run_error, 0),
    "reset": (9, run_reset, 0),
    "scan": (10, run_scan, 0),
    "random1": (11, lambda s: run_random(s, 2200), 0),
    "random2": (12, lambda s: run_random(s, 4400, stray=True, resets=True), 0),
}


def generate(name):
    seed, scenario, flags = RUNS[name]
    stim = Stimulus(seed)
    # Each run releases its first reset in another place of the cycle, for
    # the runs from random starts.
    stim.power_up_edge = EDGES[(seed - 1) % len(EDGES)]
    scenario(stim)
    return stim, seed, flags


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", type=Path, default=OUT_DIR)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.runs:
        stim, seed, flags = generate(name)
        stim.save(args.out / f"{name}.hex", name, seed, flags)
        instructions = sum(1 for _, p in stim.handshakes if not p.cfg)
        print(f"{name}: {len(stim.records)} cycles, {instructions} instructions,"
              f" {len(stim.handshakes) - instructions} configuration packets")


if __name__ == "__main__":
    main()
