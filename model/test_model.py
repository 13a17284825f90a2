import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tarifa_rf_model import (  # noqa: E402
    FULL_MASK, MIN_RESET_CYCLES, Pins, TarifaRfModel, beat_cycle, conflict_degree,
)


def lane_thread(b, j, q):
    return 8 * (b // 2) + ((4 * (b % 2) + j + q) % 8)


class Driver:
    """Runs the model cycle by cycle and keeps the outputs it gave."""

    def __init__(self, reset_cycles=MIN_RESET_CYCLES):
        self.model = TarifaRfModel()
        self.outputs = []
        for _ in range(reset_cycles):
            self.tick(rst_n=0)
        self.release = self.model.t

    def tick(self, **pins):
        out = self.model.outputs()
        self.model.step(Pins(**pins))
        self.outputs.append(out)
        return out

    @property
    def n(self):
        return self.model.t - self.release

    def out(self, n):
        return self.outputs[self.release + n]

    def until(self, n):
        while self.n < n:
            self.tick()

    def issue(self, limit=200, **pins):
        """Offers a packet until it is taken; returns the handshake cycle."""
        for _ in range(limit):
            n = self.n
            if self.tick(iss_valid=1, **pins).iss_ready:
                return n
        raise AssertionError("packet not taken")

    def beat(self, results, b, rotation=0, **pins):
        data = sum(results[lane_thread(b, j, rotation)] << (32 * j) for j in range(4))
        return self.tick(wb_valid=1, wb_data=data, **pins)

    def config(self, item, value, warp=0):
        return self.issue(iss_cfg=1, iss_dst=item, iss_mask=value, iss_warp=warp)

    def write(self, warp, reg, results, rotation=0, mask=FULL_MASK, lead=0, gap=0):
        """An instruction without sources and its eight result beats."""
        a = self.issue(iss_warp=warp, iss_dst=reg, iss_dst_en=1, iss_mask=mask)
        for _ in range(lead):
            self.tick()
        beats = []
        for b in range(8):
            data = sum(results[lane_thread(b, j, rotation)] << (32 * j) for j in range(4))
            beats.append(self.n)
            self.tick(wb_valid=1, wb_data=data)
            for _ in range(gap):
                self.tick()
        return a, beats

    def beats_of(self, a, count=8):
        found = []
        n = beat_cycle(a, 1, 0)
        while len(found) < count:
            while self.n <= n:
                self.tick()
            if self.out(n).op_valid:
                found.append((n, self.out(n)))
            n += 1
        return found


def thread_values(base):
    return [(base + 17 * t) & 0xFFFFFFFF for t in range(32)]


def test_lane_thread_examples():
    assert [lane_thread(3, j, 5) for j in range(4)] == [9, 10, 11, 12]
    assert [lane_thread(6, j, 7) for j in range(4)] == [31, 24, 25, 26]


def test_reset_and_ready_cycles():
    d = Driver()
    d.until(16)
    ready = [d.out(n).iss_ready for n in range(16)]
    assert ready == [0] * 6 + [1, 0] * 5
    assert all(d.outputs[t].iss_ready is None for t in range(6))


def test_conflict_degree():
    assert conflict_degree([None, None, None]) == 1
    assert conflict_degree([1, 2, 3]) == 1
    assert conflict_degree([1, 9, 2]) == 2
    assert conflict_degree([5, 5, 13]) == 2
    assert conflict_degree([7, 7, 7]) == 1
    assert conflict_degree([4, 12, 20]) == 3


@pytest.mark.parametrize("srcs,spacing", [((1, 2, 3), 8), ((1, 9, 2), 18), ((0, 8, 16), 26)])
def test_issue_spacing(srcs, spacing):
    d = Driver()
    a = d.issue(iss_src_a=srcs[0], iss_src_b=srcs[1], iss_src_c=srcs[2], iss_src_en=7)
    assert d.issue() == a + spacing
    c = d.config(2, 0)
    assert d.issue() == c + 2


def test_beat_times_lanes_and_rotation():
    d = Driver()
    d.config(0, 5, warp=3)
    values = thread_values(0x1000)
    d.write(3, 9, values, rotation=5)
    d.write(3, 1, thread_values(0x2000), rotation=5)
    d.config(0, 2, warp=3)
    d.until(80)
    a = d.issue(iss_warp=3, iss_src_a=9, iss_src_b=1, iss_src_c=4, iss_src_en=0b011)
    beats = d.beats_of(a)
    assert [n - a for n, _ in beats] == [9 + 2 + 2 * b for b in range(8)]
    for b, (_, out) in enumerate(beats):
        assert out.op_beat == b
        assert out.op_data[0] == [values[lane_thread(b, j, 2)] for j in range(4)]
        assert out.op_data[2] == [0] * 4


def test_uniform_broadcast_needs_detection():
    d = Driver()
    d.config(0, 2, warp=1)
    d.write(1, 4, [0xABC] * 32, rotation=2)
    d.until(40)
    a = d.issue(iss_warp=1, iss_src_a=4, iss_src_en=1)
    assert not any(out.uniform[0] for _, out in d.beats_of(a))
    d.config(1, 1)
    d.write(1, 4, [0xDEF] * 32, rotation=2)
    _, last = d.write(1, 5, thread_values(7), rotation=2)
    a = d.issue(iss_warp=1, iss_src_a=4, iss_src_b=5, iss_src_en=3)
    for _, out in d.beats_of(a):
        assert out.uniform == (True, False, False)
        assert out.op_data[0] == [0xDEF] * 4


def test_read_just_after_write_back():
    d = Driver()
    d.config(1, 1)
    d.write(0, 6, thread_values(1))
    d.until(40)
    a, beats = d.write(0, 6, [0x55] * 32, lead=1)
    w = beats[-1]
    assert (w + 1) % 2 == 0
    r = d.issue(iss_src_a=6, iss_src_en=1)
    assert r == w + 1
    for _, out in d.beats_of(r):
        assert out.uniform[0]
        assert out.op_data[0] == [0x55] * 4


def test_flag_still_set_when_looked_up_with_beat_zero():
    d = Driver()
    d.config(1, 1)
    d.write(0, 2, [0x77] * 32)
    d.until(40)
    d.issue(iss_dst=2, iss_dst_en=1, iss_mask=FULL_MASK)
    while not d.model.ready():
        d.tick()
    # the flag is cleared at the end of r + 3, after the lookup in r + 3
    new = thread_values(3)
    r = d.n
    d.beat(new, 0, iss_valid=1, iss_src_a=2, iss_src_en=1)
    for b in range(1, 8):
        d.beat(new, b)
    for _, out in d.beats_of(r):
        assert out.uniform[0] and out.op_data[0] == [0x77] * 4


def test_row_reads_against_row_writes():
    d = Driver()
    old, new = thread_values(11), thread_values(99)
    d.write(0, 5, old)
    d.issue(iss_dst=5, iss_dst_en=1, iss_mask=FULL_MASK)
    while not (d.n % 2 == 0 and d.n + 2 >= d.model.next_issue):
        d.tick()
    r = d.n + 2
    # rows 0 and 1 are written one cycle before their reads, rows 2 and 3 one cycle after
    for b, n in enumerate((r - 2, r - 1, r, r + 1, r + 2, r + 4, r + 5, r + 6)):
        d.until(n)
        if n == r:
            assert d.model.ready()
            d.beat(new, b, iss_valid=1, iss_src_a=5, iss_src_en=1)
        else:
            d.beat(new, b)
    rows = [new, new, old, old]
    for b, (_, out) in enumerate(d.beats_of(r)):
        values = rows[b // 2]
        assert out.op_data[0] == [values[lane_thread(b, j, 0)] for j in range(4)]


def test_partial_mask_keeps_other_threads():
    d = Driver()
    old, new = thread_values(100), thread_values(900)
    d.write(0, 3, old)
    d.write(0, 3, new, mask=0x0000FF0F)
    d.until(60)
    assert d.model.sram[0][3] == [new[t] if (0x0000FF0F >> t) & 1 else old[t] for t in range(32)]


def test_equal_results_under_partial_mask_leave_flag_clear():
    d = Driver()
    d.config(1, 1)
    old = thread_values(40)
    mask = 0xFFFF7FFF
    d.write(0, 3, old)
    d.write(0, 3, [0x99] * 32, mask=mask)
    d.until(60)
    assert (0, 3) not in d.model.flags
    a = d.issue(iss_src_a=3, iss_src_en=1)
    want = [0x99 if (mask >> t) & 1 else old[t] for t in range(32)]
    for b, (_, out) in enumerate(d.beats_of(a)):
        assert not out.uniform[0]
        assert out.op_data[0] == [want[lane_thread(b, j, 0)] for j in range(4)]


def test_write_back_error_timing():
    d = Driver()
    for _ in range(5):
        d.tick(wb_valid=1, wb_data=1)
    d.until(10)
    w = d.n
    d.tick(wb_valid=1)
    d.until(20)
    assert [d.out(n).wb_error for n in range(w + 4)] == [0] * (w + 2) + [1, 1]


def test_beat_in_handshake_cycle_is_tagged():
    d = Driver()
    d.until(6)
    out = d.tick(iss_valid=1, iss_dst=4, iss_dst_en=1, iss_mask=FULL_MASK, wb_valid=1, wb_data=3)
    assert out.iss_ready == 1
    for _ in range(7):
        d.tick(wb_valid=1, wb_data=3)
    d.until(40)
    assert d.model.sram[0][4][0] == 3 and d.out(39).wb_error == 0


def test_queue_limit_and_free_entry():
    d = Driver()
    for i in range(8):
        d.issue(iss_dst=i, iss_dst_en=1)
    d.until(d.n + 40)
    assert all(not d.out(n).iss_ready for n in range(d.n - 30, d.n))
    for _ in range(7):
        d.tick(wb_valid=1)
    d.tick()
    w = d.n
    d.tick(wb_valid=1)
    assert d.issue(iss_dst=9, iss_dst_en=1) == w + 1 + (w % 2 == 0)


def test_reset_keeps_contents_and_blurs_writes_under_way():
    d = Driver()
    old, kept = thread_values(5), thread_values(6)
    d.write(0, 1, kept)
    d.write(0, 2, old)
    d.issue(iss_dst=2, iss_dst_en=1, iss_mask=FULL_MASK)
    for _ in range(2):
        d.tick(wb_valid=1, wb_data=0)
    for _ in range(MIN_RESET_CYCLES):
        d.tick(rst_n=0)
    assert d.model.sram[0][1] == kept
    assert d.model.sram[0][2] == [None] * 8 + old[8:]
    assert all(d.outputs[t].op_valid is not None for t in range(d.model.t - 5, d.model.t))
    d.tick()
    assert d.outputs[-1].op_valid == 0 and d.outputs[-1].iss_ready == 0


def test_reset_window_delivers_beats_due_by_s_plus_5():
    d = Driver()
    values = thread_values(0x300)
    d.write(0, 4, values)
    d.until(60)
    a = d.issue(iss_src_a=4, iss_src_en=1)
    d.until(a + 9 + 1)
    s = d.model.t
    d.tick(rst_n=0)
    for _ in range(MIN_RESET_CYCLES - 1):
        d.tick(rst_n=0)
    for _ in range(12):
        d.tick()
    valid = [d.outputs[t].op_valid for t in range(s, s + 10)]
    assert valid == [1] * 6 + [0] * 4
    assert [d.outputs[t].op_beat for t in range(s, s + 7)] == [1, 2, 3, 4, 5, 6, None]
    beat = d.outputs[s + 4]
    assert beat.op_data[0] == [values[lane_thread(5, j, 0)] for j in range(4)]


def test_packet_taken_in_reset_window_is_lost():
    d = Driver()
    d.until(20)
    s = d.model.t
    d.tick(rst_n=0)
    d.tick(rst_n=0)
    out = d.tick(rst_n=0, iss_valid=1, iss_dst=3, iss_dst_en=1)
    assert out.iss_ready == 1
    for _ in range(MIN_RESET_CYCLES - 3):
        d.tick(rst_n=0)
    for _ in range(40):
        d.tick()
    assert not any(d.outputs[t].op_valid for t in range(s, s + 44))
    assert d.model.queue == []


def test_stray_beat_in_window_shows_until_reset_acts():
    d = Driver()
    d.until(20)
    s = d.model.t
    d.tick(rst_n=0, wb_valid=1)
    for _ in range(MIN_RESET_CYCLES - 1):
        d.tick(rst_n=0)
    for _ in range(6):
        d.tick()
    assert [d.outputs[t].wb_error for t in range(s, s + 8)] == [0, 0, 1, 1, 1, 1, 0, 0]


def test_scan_shift_loses_state_until_reset():
    d = Driver()
    d.write(0, 1, thread_values(9))
    d.until(60)
    for _ in range(3):
        d.tick(scan_en=1)
    assert all(value is None for value in d.model.sram[0][1])
    d.tick(rst_n=0, scan_en=1)
    out = d.tick()
    assert out.iss_ready is None and out.op_valid is None
    for _ in range(3):
        d.tick(rst_n=0)
    with pytest.raises(ValueError):
        d.tick()


def test_reset_after_scan_shift():
    d = Driver()
    for _ in range(4):
        d.tick(rst_n=0, scan_en=1)
    for _ in range(MIN_RESET_CYCLES):
        d.tick(rst_n=0)
    release = d.model.t
    for _ in range(16):
        d.tick()
    assert [d.outputs[release + n].iss_ready for n in range(2, 10)] == [0, 0, 0, 0, 1, 0, 1, 0]


# CLEAR OF wb_error (release 1.1, configuration item 2)

def errors(d, first, last):
    return [d.out(n).wb_error for n in range(first, last + 1)]


def test_clear_takes_error_low_from_a_plus_2():
    d = Driver()
    d.until(10)
    w = d.n
    d.tick(wb_valid=1)
    d.until(17)
    a = d.config(2, 0x12345678, warp=9)
    assert a == 18
    d.until(a + 6)
    assert errors(d, w, a + 5) == [0, 0] + [1] * (a - w) + [0] * 4


def test_clear_while_low_changes_nothing():
    d = Driver()
    a = d.config(2, 0xFFFFFFFF, warp=15)
    b = d.config(2, 0)
    assert (a, b) == (6, 8)
    d.until(b + 6)
    assert errors(d, 0, b + 5) == [0] * (b + 6)


# wb_error in cycles a to a + 7 for a dropped beat at a + offset, level L before
AROUND_A_CLEAR = {
    -2: lambda L: [1, 1, 0, 0, 0, 0, 0, 0],
    -1: lambda L: [L, 1, 0, 0, 0, 0, 0, 0],
    0: lambda L: [L, L, 1, 1, 1, 1, 1, 1],
    1: lambda L: [L, L, 0, 1, 1, 1, 1, 1],
    2: lambda L: [L, L, 0, 0, 1, 1, 1, 1],
}


@pytest.mark.parametrize("offset", sorted(AROUND_A_CLEAR))
@pytest.mark.parametrize("level", [0, 1])
def test_dropped_beat_around_a_clear(level, offset):
    d = Driver()
    d.until(10)
    d.tick(wb_valid=level)
    a = 20
    w = a + offset
    while d.n < a + 8:
        n = d.n
        # item 2 stays at the pins with iss_valid low around the handshake
        out = d.tick(iss_valid=int(n == a), iss_cfg=1, iss_dst=2, wb_valid=int(n == w))
        assert n != a or out.iss_ready == 1
    assert errors(d, a, a + 7) == AROUND_A_CLEAR[offset](level)


def test_other_items_and_instructions_do_not_clear():
    d = Driver()
    d.until(10)
    d.tick(wb_valid=1)
    for item in [0, 1] + list(range(3, 32)):
        d.config(item, 0xFFFFFFF8, warp=item % 16)
    d.issue(iss_dst=2, iss_dst_en=1)
    a = d.issue(iss_dst=2)
    # item 2 offered while iss_ready is low, and never taken
    for _ in range(7):
        assert d.tick(iss_valid=1, iss_cfg=1, iss_dst=2).iss_ready == 0
    d.until(a + 12)
    assert errors(d, 12, a + 11) == [1] * (a - 0)


def test_clear_keeps_settings_and_spacing():
    d = Driver()
    d.config(0, 5, warp=3)
    d.config(1, 1)
    a = d.config(2, 0b110, warp=3)
    assert d.model.rotation[3] == 5 and d.model.detect == 1
    assert d.config(1, 0) == a + 2 and d.model.detect == 0


@pytest.mark.parametrize("beat,want", [
    (4, [0] * 12),                              # ignored
    (5, [0] * 7 + [1] + [0] * 4),               # one cycle before the clear
    (6, [0] * 8 + [1] * 4),                     # in the clear's cycle: the set wins
    (7, [0] * 8 + [0] + [1] * 3),               # one cycle after
])
def test_clear_first_packet_after_reset(beat, want):
    d = Driver()
    taken = []
    while d.n < 12:
        n = d.n
        out = d.tick(iss_valid=int(not taken), iss_cfg=1, iss_dst=2, wb_valid=int(n == beat))
        if out.iss_ready and not taken:
            taken.append(n)
    assert taken == [6]
    assert errors(d, 0, 11) == want


@pytest.mark.parametrize("k", range(5))
def test_clear_in_reset_window(k):
    """wb_error set, then a clear accepted in cycle s + k of a reset."""
    d = Driver()
    d.until(10)
    d.tick(wb_valid=1)
    s = 20 + k % 2
    d.until(s)
    for _ in range(max(MIN_RESET_CYCLES, k + 1)):
        n = d.n
        out = d.tick(rst_n=0, iss_valid=int(n == s + k), iss_cfg=1, iss_dst=2)
        assert n != s + k or out.iss_ready == 1
    for _ in range(8):
        d.tick()
    low_from = s + k + 2 if k < 4 else s + 6
    assert errors(d, s, s + 9) == [1] * (low_from - s) + [0] * (s + 10 - low_from)


@pytest.mark.parametrize("k", range(4))
def test_set_wins_in_reset_window(k):
    """A dropped beat in the cycle of a clear accepted in cycle s + k."""
    d = Driver()
    s = 20 + k % 2
    d.until(s)
    for _ in range(MIN_RESET_CYCLES):
        n = d.n
        hit = int(n == s + k)
        out = d.tick(rst_n=0, iss_valid=hit, iss_cfg=1, iss_dst=2, wb_valid=hit)
        assert not hit or out.iss_ready == 1
    for _ in range(8):
        d.tick()
    assert errors(d, s, s + 9) == [0] * (k + 2) + [1] * (4 - k) + [0] * 4
