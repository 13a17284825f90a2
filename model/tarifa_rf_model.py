from dataclasses import dataclass, field

WARPS = 16
REGISTERS = 32
THREADS = 32
ROWS = 4
QUEUE_DEPTH = 8
FULL_MASK = 0xFFFFFFFF
WORD = 0xFFFFFFFF

CONFIG_SPACING = 2
INSTRUCTION_SPACING = {1: 8, 2: 18, 3: 26}

CONFIG_ROTATION = 0
CONFIG_DETECT = 1
CONFIG_CLEAR_ERROR = 2   # release 1.1: clears wb_error, iss_mask ignored

# Reset, in cycles counted from cycle 0 of a reset
FIRST_WORKING_CYCLE = 5
FIRST_READY_CYCLE = 6
MIN_RESET_CYCLES = 8

# The design runs on up to the end of cycle s + 5 of a reset whose first low
# sample ends cycle s, and is held in reset from then on. Writes after cycle s
# are taken as uncertain, because the interface promises only the old or the
# new value of each thread.
RESET_WINDOW = 5


# TIMING

def beat_cycle(a, k, b):
    return a + 9 + 2 * (k - 1) + k * b


def lookup_cycle(a, p):
    return a + 3 + 2 * p


def row_read_cycle(a, p, k, r):
    return a + 4 + 2 * p + 2 * k * r


def row_write_cycle(v):
    return v + 4 if (v + 4) % 2 else v + 5


def flag_update_cycle(w):
    return w + 3


def wb_error_cycle(w):
    return w + 2


def error_clear_cycle(a):
    """First cycle in which a clear of wb_error accepted in cycle a shows."""
    return a + 2


def lane_thread(b, j, q):
    return 8 * (b // 2) + ((4 * (b % 2) + j + q) % 8)


# PACKETS

@dataclass
class Pins:
    rst_n: int = 1
    scan_en: int = 0
    iss_valid: int = 0
    iss_cfg: int = 0
    iss_warp: int = 0
    iss_src_a: int = 0
    iss_src_b: int = 0
    iss_src_c: int = 0
    iss_src_en: int = 0
    iss_dst: int = 0
    iss_dst_en: int = 0
    iss_mask: int = 0
    wb_valid: int = 0
    wb_data: int = 0


@dataclass
class Outputs:
    """Expected outputs of one cycle. None marks a value that is not defined."""
    iss_ready: object = None
    op_valid: object = None
    op_beat: object = None
    op_data: list = field(default_factory=lambda: [[None] * 4 for _ in range(3)])
    wb_error: object = None
    uniform: tuple = (False, False, False)  # bus carries a uniform stream


def sources(pins):
    """Enabled source registers in bus order A, B, C (None where disabled)."""
    regs = (pins.iss_src_a, pins.iss_src_b, pins.iss_src_c)
    return [regs[i] if (pins.iss_src_en >> i) & 1 else None for i in range(3)]


def bank_streams(regs):
    """Read streams as {register: position}, and the conflict degree."""
    position = {}
    count = [0] * 8
    for reg in regs:
        if reg is None or reg in position:
            continue
        position[reg] = count[reg & 7]
        count[reg & 7] += 1
    return position, max(max(count), 1)


def conflict_degree(regs):
    return bank_streams(regs)[1]


def beat_lanes(data):
    return [(data >> (32 * j)) & WORD for j in range(4)]


@dataclass
class Stream:
    warp: int
    reg: int
    position: int
    uniform: bool = False
    rows: list = field(default_factory=lambda: [None] * ROWS)


@dataclass
class Instruction:
    accepted: int
    warp: int
    k: int
    rotation: int
    buses: list            # Stream or None for each bus


@dataclass
class Entry:
    accepted: int
    warp: int
    dst: int
    mask: int
    rotation: int
    detect: int
    beats: list = field(default_factory=list)


# MODEL

# POWER_UP: no reset since power-up or since a scan shift; WINDOW: cycles s to
# s + 5 of a reset, which run on as before when the reset came from RUNNING;
# HELD: rst_n still low after the window
POWER_UP, RUNNING, WINDOW, HELD = range(4)


class TarifaRfModel:
    """Call outputs() for the current cycle, then step() with its pins."""

    def __init__(self):
        self.sram = self._lost_sram()
        self.t = 0
        self.state = POWER_UP
        self.release = None
        self.release_at = None
        self.low_since = None
        self.low_count = 0
        self.window_runs = False
        self.sram_accesses = None   # a list to observe SRAM accesses, else None
        self._clear()

    @staticmethod
    def _lost_sram():
        return [[[None] * THREADS for _ in range(REGISTERS)] for _ in range(WARPS)]

    def _clear(self):
        self.flags = set()
        self.rotation = [0] * WARPS
        self.detect = 0
        self.queue = []
        self.next_issue = 0
        self.error = 0
        self.error_ops = {}     # cycle from which wb_error changes: True set, False clear
        self.beats = {}
        self.lookups = {}
        self.reads = {}
        self.writes = {}
        self.flag_ops = {}

    # CYCLE NUMBERS

    @property
    def n(self):
        """Current cycle counted from cycle 0 of the last reset."""
        return None if self.release is None else self.t - self.release

    def functional(self):
        return self.state == RUNNING or (self.state == WINDOW and self.window_runs)

    def in_reset(self):
        """A packet taken now is lost in a reset."""
        return self.state != RUNNING

    def busy(self):
        return bool(self.queue or self.beats or self.writes or self.flag_ops)

    # OUTPUTS

    def ready(self):
        if not self.functional():
            return 0
        n = self.n
        if n < FIRST_READY_CYCLE or n % 2:
            return 0
        if n < self.next_issue or len(self.queue) >= QUEUE_DEPTH:
            return 0
        return 1

    def outputs(self):
        out = Outputs()
        if self.state == HELD:
            out.iss_ready = out.op_valid = out.wb_error = 0
            return out
        if not self.functional():
            return out
        n = self.n
        out.iss_ready = self.ready()
        out.wb_error = self.error
        due = self.beats.get(n)
        out.op_valid = int(due is not None)
        if due is None:
            return out
        instruction, b = due
        out.op_beat = b
        row = b // 2
        uniform = []
        for bus, stream in enumerate(instruction.buses):
            if stream is None:
                out.op_data[bus] = [0] * 4
                uniform.append(False)
                continue
            uniform.append(stream.uniform)
            if stream.uniform:
                out.op_data[bus] = [stream.rows[0][0]] * 4
            else:
                values = stream.rows[row]
                out.op_data[bus] = [values[lane_thread(b, j, instruction.rotation) % 8]
                                    for j in range(4)]
        out.uniform = tuple(uniform)
        return out

    # STEP

    def step(self, pins):
        if pins.scan_en:
            self._shift()
            self.t += 1
            return

        low = not pins.rst_n
        if low:
            if self.low_count == 0 and self.state in (POWER_UP, RUNNING):
                self.low_since = self.t
                self.window_runs = self.state == RUNNING
                self.state = WINDOW
            self.low_count += 1
        elif self.low_count:
            if self.low_count < MIN_RESET_CYCLES:
                raise ValueError(f"cycle {self.t}: rst_n low for {self.low_count} cycles only")
            self.low_count = 0
            self.release_at = self.t
            if self.state == HELD:
                self.release = self.t
                self.state = RUNNING

        if self.state == RUNNING:
            self._cycle(pins, certain=True)
        elif self.state == WINDOW and self.window_runs:
            self._cycle(pins, certain=False)

        if self.state == WINDOW and self.t >= self.low_since + RESET_WINDOW:
            self._clear()
            self.low_since = None
            if low:
                self.state = HELD
            else:
                self.state = RUNNING
                self.release = self.release_at
        self.t += 1

    def _shift(self):
        """A scan shift loses every register and SRAM word until the next reset,
        and low samples of rst_n taken during it do not count."""
        self._clear()
        self.sram = self._lost_sram()
        self.state = POWER_UP
        self.release = None
        self.low_since = None
        self.low_count = 0

    def _cycle(self, pins, certain):
        n = self.n
        if self.ready() and pins.iss_valid:
            self._accept(pins, n)
        if pins.wb_valid and n >= FIRST_WORKING_CYCLE:
            self._write_back(pins.wb_data, n, certain)
        self._end_of_cycle(n)
        if not certain:
            for cycle, pending in self.writes.items():
                for write in pending:
                    self._observe_window_write(cycle - n, write)
                    self._write(*write, certain=False)
            self.writes = {}

    # PACKETS

    def _accept(self, pins, a):
        warp = pins.iss_warp
        if pins.iss_cfg:
            if pins.iss_dst == CONFIG_ROTATION:
                self.rotation[warp] = pins.iss_mask & 7
            elif pins.iss_dst == CONFIG_DETECT:
                self.detect = pins.iss_mask & 1
            elif pins.iss_dst == CONFIG_CLEAR_ERROR:
                self._error_op(error_clear_cycle(a), False)
            self.next_issue = a + CONFIG_SPACING
            return

        regs = sources(pins)
        position, k = bank_streams(regs)
        streams = {reg: Stream(warp, reg, p) for reg, p in position.items()}
        buses = [None if reg is None else streams[reg] for reg in regs]
        instruction = Instruction(a, warp, k, self.rotation[warp], buses)
        for stream in streams.values():
            p = stream.position
            self.lookups.setdefault(lookup_cycle(a, p), []).append(stream)
            for r in range(ROWS):
                self.reads.setdefault(row_read_cycle(a, p, k, r), []).append((stream, r))
        for b in range(8):
            self.beats[beat_cycle(a, k, b)] = (instruction, b)
        if pins.iss_dst_en:
            self.queue.append(Entry(a, warp, pins.iss_dst, pins.iss_mask,
                                    self.rotation[warp], self.detect))
        self.next_issue = a + INSTRUCTION_SPACING[k]

    # WRITE-BACK

    def _write_back(self, data, w, certain):
        if not self.queue:
            self._error_op(wb_error_cycle(w), True)
            return
        entry = self.queue[0]
        b = len(entry.beats)
        entry.beats.append(beat_lanes(data))
        if b == 0 and certain:
            self.flag_ops.setdefault(flag_update_cycle(w), []).append((entry.warp, entry.dst, False))
        if b % 2:
            row = b // 2
            values = [None] * 8
            for beat in (b - 1, b):
                for j, value in enumerate(entry.beats[beat]):
                    values[lane_thread(beat, j, entry.rotation) % 8] = value
            write = (entry.warp, entry.dst, row, values, (entry.mask >> (8 * row)) & 0xFF)
            if certain:
                self.writes.setdefault(row_write_cycle(w), []).append(write)
            else:
                self._observe_window_write(row_write_cycle(w) - w, write)
                self._write(*write, certain=False)
        if b == 7:
            self.queue.pop(0)
            if certain and self._uniform_result(entry):
                self.flag_ops.setdefault(flag_update_cycle(w), []).append((entry.warp, entry.dst, True))

    def _error_op(self, cycle, value):
        """A set and a clear that take effect in the same cycle meet only when
        the dropped beat and the clear's handshake share a cycle: the set wins."""
        self.error_ops[cycle] = self.error_ops.get(cycle, False) or value

    @staticmethod
    def _uniform_result(entry):
        if entry.mask != FULL_MASK or not entry.detect:
            return False
        first = entry.beats[0][0]
        return all(value == first for beat in entry.beats for value in beat)

    # SRAM ACCESSES
    # Recorded for the check of the SRAM clock gates and never read by the
    # model. An entry holds the cycle that ends with the access, the bank,
    # the slots that it clocks and whether it writes. A row read clocks all
    # eight slots, and a write the slots of its active threads.

    def _observe(self, t, reg, slots, write):
        if self.sram_accesses is not None and slots:
            self.sram_accesses.append((t, reg & 7, slots, write))

    def _observe_window_write(self, delay, write):
        """A write due in a reset window is made if it falls due by the end of
        cycle s + 5, when the design stops."""
        due = self.t + delay
        if due <= self.low_since + RESET_WINDOW:
            self._observe(due, write[1], write[4], True)

    def _write(self, warp, reg, row, values, mask, certain=True):
        word = self.sram[warp][reg]
        for i in range(8):
            if not (mask >> i) & 1:
                continue
            thread = 8 * row + i
            if certain:
                word[thread] = values[i]
            elif word[thread] != values[i]:
                word[thread] = None

    # END OF CYCLE

    def _end_of_cycle(self, n):
        for stream in self.lookups.pop(n, []):
            stream.uniform = (stream.warp, stream.reg) in self.flags
        for stream, r in self.reads.pop(n, []):
            if stream.uniform and r > 0:
                continue
            self._observe(self.t, stream.reg, 0xFF, False)
            word = self.sram[stream.warp][stream.reg]
            stream.rows[r] = word[8 * r:8 * r + 8]
        for write in self.writes.pop(n, []):
            self._observe(self.t, write[1], write[4], True)
            self._write(*write)
        for warp, reg, uniform in self.flag_ops.pop(n, []):
            if uniform:
                self.flags.add((warp, reg))
            else:
                self.flags.discard((warp, reg))
        self.beats.pop(n, None)
        # wb_error is a register: loaded at the end of cycle n, seen from n + 1
        if n + 1 in self.error_ops:
            self.error = int(self.error_ops.pop(n + 1))
