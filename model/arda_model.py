#!/usr/bin/env python3
import argparse
import sys

# SIZES
LANES = 20
PORTS = 8
GROUP_BITS = 5
WORD_BITS = 100
RING_WORDS = 51
MAX_DELAY = 4800
FRAME_BITS = 130560
FAS_BYTES = (0xF6, 0xF6, 0xF6, 0x28, 0x28)
FAS_BITS = "".join(format(b, "08b") for b in FAS_BYTES)
SCATTER_BITS = 190
MASK32 = 0xFFFFFFFF

SEARCH = 0
CONFIRM = 1
IN_FRAME = 2


# STREAM PARAMETERS
def mix32(a, b, c):
    h = (a * 0x9E3779B1 + b * 0x85EBCA77 + c * 0xC2B2AE3D + 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


class LaneParams:
    def __init__(self, lfsr_seed, f0, llm0, mfas0, fas_bad=0, llm_bad=0, mfas_bad=0):
        self.lfsr_seed = lfsr_seed
        self.f0 = f0
        self.llm0 = llm0
        self.mfas0 = mfas0
        self.fas_bad = fas_bad    # bit k: FAS of frame k corrupted
        self.llm_bad = llm_bad    # bit k: LLM of frame k sent one too high
        self.mfas_bad = mfas_bad  # bit k: MFAS of frame k sent one too high


def default_lane_params(seed, port, lane):
    h1 = mix32(seed, port, lane)
    h2 = mix32(h1, 0x51, lane + 7)
    h3 = mix32(h2, port + 3, 0x99)
    return LaneParams(
        lfsr_seed=(h1 & 0x7FFFFFFF) | 1,
        f0=160 + h2 % 320,
        llm0=lane + 20 * (h3 % 12),
        mfas0=(h3 >> 8) & 0xFF,
    )


# LANE STREAM
class LaneStream:
    """PRBS31 payload with a FAS, LLM and MFAS head every FRAME_BITS bits."""

    def __init__(self, params, frame_bits=FRAME_BITS):
        self.params = params
        self.frame_bits = frame_bits

    def marker_bytes(self, k):
        p = self.params
        fas = list(FAS_BYTES)
        llm = (p.llm0 + 20 * k) % 240
        mfas = (p.mfas0 + 20 * k) % 256
        if 0 <= k < 32:
            if (p.fas_bad >> k) & 1:
                fas[2] ^= 0x01
            if (p.llm_bad >> k) & 1:
                llm = (llm + 1) % 256
            if (p.mfas_bad >> k) & 1:
                mfas = (mfas + 1) % 256
        return fas + [llm, mfas]

    def marker(self, k):
        value = 0
        for b in self.marker_bytes(k):
            value = (value << 8) | b
        return value

    def groups(self, count):
        """The first count 5-bit groups of the lane, bit 0 first in time."""
        s = self.params.lfsr_seed & 0x7FFFFFFF
        out = []
        p = self.params
        for n in range(count):
            g = 0
            for j in range(5):
                g |= (((s >> (30 - j)) ^ (s >> (27 - j))) & 1) << j
            new = 0
            for j in range(5):
                new = (new << 1) | ((g >> j) & 1)
            s = ((s << 5) & 0x7FFFFFFF) | new
            for j in range(5):
                t = 5 * n + j - p.f0
                if t < 0:
                    continue
                k, pos = divmod(t, self.frame_bits)
                if pos < 56:
                    bit = (self.marker(k) >> (55 - pos)) & 1
                    g = (g & ~(1 << j)) | (bit << j)
            out.append(g)
        return out

    def bits(self, count):
        return "".join(
            str((g >> j) & 1) for g in self.groups((count + 4) // 5) for j in range(5)
        )[:count]


# PINS AND LANES
def lanes_to_pins(lane_bus):
    """Lane bus (lane i at [5i+4:5i]) to a 100-bit pin word."""
    pins = 0
    for q in range(10):
        for j in range(5):
            pins |= ((lane_bus >> (5 * (2 * q) + j)) & 1) << (10 * q + 2 * j)
            pins |= ((lane_bus >> (5 * (2 * q + 1) + j)) & 1) << (10 * q + 2 * j + 1)
    return pins


def pins_to_lanes(pins):
    bus = 0
    for q in range(10):
        for j in range(5):
            bus |= ((pins >> (10 * q + 2 * j)) & 1) << (5 * (2 * q) + j)
            bus |= ((pins >> (10 * q + 2 * j + 1)) & 1) << (5 * (2 * q + 1) + j)
    return bus


# ALIGNER
class FrameResult:
    def __init__(self, k, state, tagged, llm, mfas, marker_error, loss, capture_certain):
        self.k = k
        self.state = state            # state after this frame's expected FAS
        self.tagged = tagged          # frame head carries a rewriter tag
        self.llm = llm                # last captured values after this frame
        self.mfas = mfas
        self.marker_error = marker_error
        self.loss = loss
        self.capture_certain = capture_certain


class Aligner:
    """Frame-level aligner: SEARCH, CONFIRM and IN_FRAME with LLM and MFAS checks."""

    def __init__(self):
        self.state = SEARCH
        self.misses = 0
        self.prev = None
        self.llm = 0
        self.mfas = 0

    def _capture(self, llm, mfas):
        error = False
        if self.prev is not None:
            plm, pmf = self.prev
            if llm != (plm + 20) % 240 or mfas != (pmf + 20) % 256 or llm > 239:
                error = True
        self.prev = (llm, mfas)
        self.llm = llm
        self.mfas = mfas
        return error

    def frame(self, k, fas_ok, llm, mfas):
        error = False
        loss = False
        certain = True
        if self.state == SEARCH:
            if fas_ok:
                self.state = CONFIRM
                self.prev = None
                error = self._capture(llm, mfas)
        elif self.state == CONFIRM:
            if fas_ok:
                self.state = IN_FRAME
                self.misses = 0
                error = self._capture(llm, mfas)
            else:
                self.state = SEARCH
                certain = False
        else:
            if fas_ok:
                self.misses = 0
            else:
                self.misses += 1
            if self.misses == 5:
                self.state = SEARCH
                loss = True
                certain = False
            else:
                error = self._capture(llm, mfas)
        tagged = self.state == IN_FRAME
        return FrameResult(k, self.state, tagged, self.llm, self.mfas, error, loss, certain)


def align_bits(bits, frame_bits):
    """Bit-level aligner on a bit string, for the self-test of the frame-level one."""
    state = SEARCH
    misses = 0
    pos = 0
    events = []
    while True:
        if state == SEARCH:
            found = bits.find(FAS_BITS, pos)
            if found < 0:
                return events
            start = found
            state = CONFIRM
            events.append((start, state))
            pos = start + frame_bits
            continue
        if pos + 40 > len(bits):
            return events
        ok = bits[pos:pos + 40] == FAS_BITS
        if state == CONFIRM:
            state = IN_FRAME if ok else SEARCH
            misses = 0
        else:
            misses = 0 if ok else misses + 1
            if misses == 5:
                state = SEARCH
        events.append((pos, state))
        if state == SEARCH:
            pos = pos + 40
        else:
            pos = pos + frame_bits


# DELAY LINE
class DelayLine:
    """Slot-level model of gather, ring, fill counts, Q and R latching and the funnel.

    Cycle 0 is the first cycle after the datapath clear. s_groups[n] is the
    lane bus at S in cycle n. delay_at(n, lane) gives DELAY[lane] as sampled by
    the read of cycle n. The result is the lane bus at O, one entry per cycle.
    """

    def __init__(self, cycles, s_groups, delay_at):
        self.cycles = cycles
        self.s_groups = s_groups
        self.delay_at = delay_at

    def run(self):
        n_cycles = self.cycles
        words = [[] for _ in range(LANES)]   # words written, in order
        buffers = [[0] * 20 for _ in range(LANES)]
        fill = [0] * LANES
        written = [0] * LANES
        latched = [None] * LANES
        tails = [0] * LANES
        out = [[0] * LANES for _ in range(n_cycles + 64)]
        empty = [[False] * LANES for _ in range(n_cycles + 64)]
        fill_seen = [0] * LANES
        written_seen = [0] * LANES
        for n in range(n_cycles):
            slot = n % 20
            bus = self.s_groups[n] if n < len(self.s_groups) else 0

            # write of the lane whose buffer is complete
            lane = slot
            word = 0
            for c in range(20):
                word |= buffers[lane][c] << (5 * c)
            words[lane].append(word)

            # read of lane (s + 10) mod 20, against the fill count of this cycle
            r = (slot + 10) % 20
            d = self.delay_at(n, r)
            q, rem = divmod(d, 100)
            k = written_seen[r] - 1
            q_changed = latched[r] is not None and latched[r][0] != q
            latched[r] = (q, rem)
            is_empty = fill_seen[r] < q + 1
            if is_empty:
                o = 0
                tails[r] = 0
            else:
                wm = words[r][k - q]
                combined = (wm << 100) | tails[r]
                o = (combined >> (100 - rem)) & ((1 << 100) - 1)
                tails[r] = wm
                if q_changed:
                    o = 0
                    is_empty = True
            for c in range(20):
                out[n + 8 + c][r] = (o >> (5 * c)) & 31
                empty[n + 8 + c][r] = is_empty

            # gather takes this cycle's S groups, fill count advances at W1
            for i in range(LANES):
                buffers[i][(slot - i) % 20] = (bus >> (5 * i)) & 31
            fill[lane] = min(fill[lane] + 1, 63)
            written[lane] += 1
            fill_seen = list(fill)
            written_seen = list(written)
        buses = [sum(g << (5 * r) for r, g in enumerate(out[n])) for n in range(n_cycles)]
        return buses, empty[:n_cycles]


def lane_bits_from_bus(buses, lane):
    return [((b >> (5 * lane)) >> j) & 1 for b in buses for j in range(5)]


def measure_change(d_old, d_new, lane=0, change_cycle=1500, cycles=2600, seed=7):
    """Run a lane through a delay change and return (empty words, shift in bits)."""
    stream = LaneStream(default_lane_params(seed, 0, lane)).groups(cycles)
    s_groups = [g << (5 * lane) for g in stream]

    def delay_at(n, r):
        if r != lane:
            return 0
        return d_old if n < change_cycle else d_new

    out, empty = DelayLine(cycles, s_groups, delay_at).run()
    src = lane_bits_from_bus(s_groups, lane)
    dst = lane_bits_from_bus(out, lane)
    empty_cycles = sum(1 for n in range(cycles) if empty[n][lane] and n > 1200)
    # mapping after the change: output bit t = source bit t - 190 - d
    tail_start = 5 * (cycles - 120)
    for t in range(tail_start, tail_start + 200):
        expect = src[t - SCATTER_BITS - d_new]
        if dst[t] != expect:
            raise AssertionError("delay line does not settle at the new delay")
    return empty_cycles // 20, d_new - d_old


# CROSSBAR AND REWRITER
class Event:
    def __init__(self, enable=0, lane=0, key_type=0, byte=0, op=0, key=0, value=0):
        self.enable = enable
        self.lane = lane
        self.key_type = key_type
        self.byte = byte
        self.op = op
        self.key = key
        self.value = value

    def word(self):
        return ((self.enable & 1) << 31 | (self.lane & 31) << 24 | (self.key_type & 1) << 23
                | (self.byte & 7) << 20 | (self.op & 1) << 19 | (self.key & 0xFF) << 8
                | (self.value & 0xFF))

    @staticmethod
    def from_word(w):
        return Event((w >> 31) & 1, (w >> 24) & 31, (w >> 23) & 1, (w >> 20) & 7,
                     (w >> 19) & 1, (w >> 8) & 0xFF, w & 0xFF)


def rewrite(head_bytes, out_lane, llm, mfas, entries):
    """Apply the matching entries to the seven head bytes, in ascending order."""
    head = list(head_bytes)
    for e in entries:
        if not e.enable or e.lane != out_lane:
            continue
        if (mfas if e.key_type else llm) != e.key:
            continue
        if e.byte > 6:
            continue
        if e.op:
            head[e.byte] ^= e.value
        else:
            head[e.byte] = e.value
    return head


def bytes_to_marker(head):
    value = 0
    for b in head:
        value = (value << 8) | b
    return value


# REGISTER MAP
ID_VALUE = 0x4D4C5345


class RegisterMap:
    """The global and port registers as software sees them over APB."""

    def __init__(self, event_entries=16):
        self.event_entries = event_entries
        self.reset()

    def reset(self):
        self.scratch = 0
        self.port_enable = 0
        self.xbar = [[j for j in range(LANES)] for _ in range(PORTS)]
        self.delay = [[0] * LANES for _ in range(PORTS)]
        self.events = [[0] * self.event_entries for _ in range(PORTS)]
        self.inject = [0] * PORTS
        self.parity_count = [0] * PORTS
        self.loss = [0] * PORTS
        self.marker_error = [0] * PORTS

    def decode(self, addr):
        """Return (port or None, offset) or None for an access that ends with PSLVERR."""
        if addr & 3:
            return None
        if addr >= 0x9000:
            return None
        if addr < 0x1000:
            if addr in (0x000, 0x004, 0x010, 0x014, 0x020):
                return (None, addr)
            return None
        port = (addr >> 12) - 1
        off = addr & 0xFFF
        if off <= 0x014:
            return (port, off)
        if 0x040 <= off < 0x040 + 4 * LANES:
            return (port, off)
        if 0x100 <= off < 0x100 + 4 * LANES:
            return (port, off)
        if 0x200 <= off < 0x200 + 4 * LANES:
            return (port, off)
        if 0x400 <= off < 0x400 + 4 * self.event_entries:
            return (port, off)
        return None

    def write(self, addr, data):
        """Apply a write; return True when it ends with PSLVERR."""
        target = self.decode(addr)
        if target is None:
            return True
        port, off = target
        data &= MASK32
        if port is None:
            if off == 0x010:
                self.port_enable = data & 0xFF
            elif off == 0x020:
                self.scratch = data
            return False
        if off == 0x004:
            self.parity_count[port] = 0
        elif off == 0x008:
            self.inject[port] = data & 0x11F
        elif off == 0x010:
            self.loss[port] &= ~data & 0xFFFFF
        elif off == 0x014:
            self.marker_error[port] &= ~data & 0xFFFFF
        elif 0x100 <= off < 0x100 + 4 * LANES:
            self.xbar[port][(off - 0x100) // 4] = data & 31
        elif 0x200 <= off < 0x200 + 4 * LANES:
            self.delay[port][(off - 0x200) // 4] = min(data & 0x1FFF, MAX_DELAY)
        elif off >= 0x400:
            self.events[port][(off - 0x400) // 4] = data & 0x9FF8FFFF
        return False

    def read(self, addr):
        """Return (value or None when it depends on traffic, error)."""
        target = self.decode(addr)
        if target is None:
            return (0, True)
        port, off = target
        if port is None:
            return ({0x000: ID_VALUE,
                     0x004: (self.event_entries << 8) | PORTS,
                     0x010: self.port_enable,
                     0x014: None,
                     0x020: self.scratch}[off], False)
        if off == 0x000:
            return (None, False)
        if off == 0x004:
            return (self.parity_count[port], False)
        if off == 0x008:
            return (self.inject[port], False)
        if off == 0x00C:
            return (None, False)
        if off == 0x010:
            return (self.loss[port], False)
        if off == 0x014:
            return (self.marker_error[port], False)
        if 0x040 <= off < 0x040 + 4 * LANES:
            return (None, False)
        if 0x100 <= off < 0x100 + 4 * LANES:
            return (self.xbar[port][(off - 0x100) // 4], False)
        if 0x200 <= off < 0x200 + 4 * LANES:
            return (self.delay[port][(off - 0x200) // 4], False)
        return (self.events[port][(off - 0x400) // 4], False)


# PORT AT FRAME LEVEL
class FramePort:
    """One port seen frame by frame: aligners, crossbar and rewriter.

    schedule maps a frame number k to the register writes made in the middle of
    frame k - 1, so they hold from frame k on.
    """

    def __init__(self, lanes, regs, port):
        self.lanes = lanes
        self.regs = regs
        self.port = port
        self.aligners = [Aligner() for _ in range(LANES)]
        self.results = [[] for _ in range(LANES)]

    def frame(self, k):
        for i, stream in enumerate(self.lanes):
            head = stream.marker_bytes(k)
            fas_ok = tuple(head[:5]) == FAS_BYTES
            self.results[i].append(self.aligners[i].frame(k, fas_ok, head[5], head[6]))
        markers = []
        entries = [Event.from_word(w) for w in self.regs.events[self.port]]
        for j in range(LANES):
            src = self.regs.xbar[self.port][j]
            if src >= LANES:
                markers.append(0)
                continue
            head = self.lanes[src].marker_bytes(k)
            res = self.results[src][k]
            if res.tagged:
                head = rewrite(head, j, res.llm, res.mfas, entries)
            markers.append(bytes_to_marker(head))
        for i in range(LANES):
            res = self.results[i][k]
            if res.marker_error:
                self.regs.marker_error[self.port] |= 1 << i
            if res.loss:
                self.regs.loss[self.port] |= 1 << i
        return markers

    def align_status(self, k):
        return sum(1 << i for i in range(LANES) if self.results[i][k].state == IN_FRAME)

    def lane_info(self, i, k):
        r = self.results[i][k]
        return r.state | (r.llm << 8) | (r.mfas << 16), r.state != SEARCH


# SELF-TEST
def self_test(files):
    failures = []

    def check(cond, what):
        if not cond:
            failures.append(what)

    # bit order round trip
    bus = 0x123456789ABCDEF0123456789 & ((1 << 100) - 1)
    check(pins_to_lanes(lanes_to_pins(bus)) == bus, "pin and lane order round trip")
    check(lanes_to_pins(1) == 1 and lanes_to_pins(1 << 5) == 2 and lanes_to_pins(1 << 1) == 4,
          "lane 0 bit 1 is pin 2 and lane 1 bit 0 is pin 1")

    # stream heads land where the frame says
    params = default_lane_params(1, 0, 3)
    params.fas_bad = 0b100
    stream = LaneStream(params, frame_bits=400)
    bits = stream.bits(params.f0 + 400 * 6)
    check(bits[params.f0:params.f0 + 40] == FAS_BITS, "first FAS at f0")
    head = stream.marker_bytes(1)
    check(head[5] == (params.llm0 + 20) % 240 and head[6] == (params.mfas0 + 20) % 256,
          "LLM and MFAS step by 20")
    check(bits[params.f0 + 800:params.f0 + 840] != FAS_BITS, "corrupted FAS")

    # bit-level and frame-level aligners agree
    params = default_lane_params(5, 1, 0)
    params.fas_bad = 0b1111100 | (1 << 9)
    stream = LaneStream(params, frame_bits=600)
    bits = stream.bits(params.f0 + 600 * 12)
    events = align_bits(bits, 600)
    aligner = Aligner()
    frame_states = [aligner.frame(k, not (params.fas_bad >> k) & 1, 0, 0).state for k in range(12)]
    bit_states = [s for (_, s) in events]
    check(bit_states[:len(frame_states)] == frame_states[:len(bit_states)],
          "aligner models agree: %s against %s" % (bit_states, frame_states))
    check(frame_states[6] == SEARCH and frame_states[5] == IN_FRAME, "loss after five misses")

    # marker error on a wrong LLM step
    aligner = Aligner()
    errs = [aligner.frame(k, True, (3 + 20 * k + (1 if k == 3 else 0)) % 240,
                          (20 * k) % 256).marker_error
            for k in range(6)]
    check(errs == [False, False, False, True, True, False], "marker error on a wrong LLM step")

    # delay line: latency 190 + d, fill zeros, Q change gives one empty word
    cycles = 1400
    lane = 6
    stream = LaneStream(default_lane_params(3, 0, lane)).groups(cycles)
    s_groups = [g << (5 * lane) for g in stream]
    for d in (0, 1, 99, 100, 2401, 4800):
        out, _ = DelayLine(cycles, s_groups, lambda n, r, d=d: d).run()
        src = lane_bits_from_bus(s_groups, lane)
        dst = lane_bits_from_bus(out, lane)
        ok = all(dst[t] == (src[t - 190 - d] if t - 190 - d >= 0 else 0)
                 for t in range(0, 5 * cycles))
        check(ok, "delay line at d = %d is 190 + d bits with zeros before" % d)
    for d_old, d_new, words in ((0, 100, 1), (4800, 0, 1), (99, 0, 0), (1234, 1299, 0),
                                (4799, 4701, 0), (250, 4799, 1)):
        z, shift = measure_change(d_old, d_new)
        check(z == words and shift == d_new - d_old,
              "change %d to %d gives %d empty words" % (d_old, d_new, z))

    # rewriter order
    entries = [Event(1, 4, 0, 5, 1, 7, 0x33), Event(1, 4, 0, 5, 0, 7, 0x44),
               Event(1, 4, 0, 5, 1, 7, 0x01), Event(1, 4, 1, 0, 0, 7, 0x00),
               Event(0, 4, 0, 1, 0, 7, 0x00), Event(1, 4, 0, 7, 0, 7, 0x00)]
    head = rewrite(list(FAS_BYTES) + [7, 9], 4, 7, 9, entries)
    check(head == [0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x45, 9], "ascending entry order")

    # register map
    regs = RegisterMap(16)
    check(regs.write(0x1000 + 0x200, 4801) is False and regs.read(0x1200)[0] == 4800,
          "DELAY clamps at 4800")
    check(regs.read(0x1000 + 0x100 + 4 * 7)[0] == 7, "XBAR_SEL resets to its index")
    check(regs.read(0x1000 + 0x400 + 4 * 16)[1] is True, "EVENT past the table is unmapped")
    check(regs.read(0x9000)[1] and regs.read(0x0002)[1], "0x9000 and unaligned fail")

    # generated vectors are the ones the generator writes now
    if files:
        import gen_cases
        for path in files:
            try:
                with open(path) as f:
                    have = f.read()
            except OSError as err:
                failures.append("cannot read %s: %s" % (path, err))
                continue
            want = gen_cases.render(path)
            if want is None:
                failures.append("no generator for %s" % path)
            elif want != have:
                lines_have = have.splitlines()
                lines_want = want.splitlines()
                bad = next((n for n in range(max(len(lines_have), len(lines_want)))
                            if n >= len(lines_have) or n >= len(lines_want)
                            or lines_have[n] != lines_want[n]), None)
                failures.append("%s differs from the model at line %s" % (path, (bad or 0) + 1))

    for f in failures:
        print("SELF-TEST FAIL", f)
    if failures:
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--case", action="append", default=[],
                        help="vector file to check against the generator")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.case))
    parser.print_help()


if __name__ == "__main__":
    main()
