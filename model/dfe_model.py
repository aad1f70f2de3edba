"""Bit-exact reference model of the Cahow-DFE receive path and its registers."""
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coeffs  # noqa: E402

# Sizes and wraps
LANES = 4
G = 78 + 8 * LANES
SLOTS = 256
COUNT_WRAP = 5 << 29
INDEX_WRAP = 1 << 29
PHASE_WRAP = 1 << 24
NOTICE_MIN = 6000
DROP_MAX = 0xFFFF
STROBE_SPACING = 1280

# Bench and pipeline timing in clk cycles
ADC_START = 16
SAMPLE_PERIOD = 2
DEC_LATENCY = 20
RELEASE_LATENCY = 4
PERIOD_CYCLES = 10

# A context whose partner is idle or on the bypass delivers every beat to the alignment
# buffer at least this many periods before tick(r + G).
ENGINE_MARGIN = 19

# Bench clocks in ps. The clk half period of 406.9 ps rounds to 407 at the bench's 1 ps
# precision, and over a long run that rounding moves the pclk phase by whole cycles.
CLK_FIRST_PS = 407
CLK_PERIOD_PS = 814
PCLK_FIRST_PS = 1370
PCLK_PERIOD_PS = 5000
DRIVE_SKEW_PS = 100
RST_N_CYCLES = 64

# Crossing timing that the specification leaves open. Every expectation must hold for any
# arrival inside these windows, otherwise the scenario is refused.
LOCAL_WINDOW = 32
CROSS_WINDOW = 160
EVENT_WINDOW = 100
COMPLETE_MARGIN = 20
MARK_WINDOW = 32

# Register map
ID_VALUE = 0xCA4DF001
REGISTERS = {
    "ID": 0x000,
    "STATUS": 0x004,
    "IRQ_STATUS": 0x008,
    "IRQ_ENABLE": 0x00C,
    "SCHED_COUNT": 0x010,
    "SCHED_CTRL": 0x014,
    "SAMPLE_COUNT": 0x018,
    "CLK_STATUS": 0x01C,
    "DROP_COUNT": 0x020,
    "PHASE_OFFSET0": 0x024,
    "PHASE_OFFSET1": 0x028,
}
for _entry in range(4):
    REGISTERS[f"ENTRY_FCW{_entry}"] = 0x040 + 8 * _entry
    REGISTERS[f"ENTRY_CFG{_entry}"] = 0x044 + 8 * _entry
ADDRESS_NAMES = {address: name for name, address in REGISTERS.items()}
WRITE_MASKS = {
    "IRQ_ENABLE": 0xF,
    "SCHED_COUNT": 0xFFFFFFFF,
    "PHASE_OFFSET0": 0xFFFFFF,
    "PHASE_OFFSET1": 0xFFFFFF,
}
for _entry in range(4):
    WRITE_MASKS[f"ENTRY_FCW{_entry}"] = 0xFFFFFF
    WRITE_MASKS[f"ENTRY_CFG{_entry}"] = 0x313
CROSSING_REGISTERS = {"SCHED_CTRL", "SAMPLE_COUNT", "CLK_STATUS", "DROP_COUNT"}

RESULT_ACCEPTED = 0
RESULT_PENDING = 1
RESULT_NOTICE = 2
RESULT_INVALID = 3

IRQ_ACCEPTED = 0
IRQ_REJECTED = 1
IRQ_SWITCH = 2
IRQ_OVERFLOW = 3


class ScenarioError(Exception):
    """A scenario whose outcome would depend on timing that the specification leaves open."""


# Arithmetic

# Clipped samples per stage, for the case summaries
CLIPPED = {"decimator": 0, "mixer": 0, "halfband": 0, "farrow": 0}


def sat16(value):
    return np.clip(value, -32768, 32767)


def round_sat(acc, shift, stage=None):
    rounded = (acc + (1 << (shift - 1))) >> shift
    if stage is not None:
        CLIPPED[stage] += int(np.count_nonzero((rounded > 32767) | (rounded < -32768)))
    return sat16(rounded)


# Bench input generator

@dataclass(frozen=True)
class Square:
    """Full-scale square wave on presented samples first .. last-1, one half period per column."""
    first: int
    last: int
    halves: tuple


def adc_samples(seed, amp_shift, count, squares=()):
    """Rows (I0, Q0, I1, Q1) of input samples 0 .. count-1 in presentation order."""
    columns = []
    for antenna in (0, 1):
        for component in (0, 1):
            state = (0x1234567 + 0x1000 * antenna + 0x100 * component + seed) & 0xFFFFFFFF
            values = []
            for _ in range(count):
                state ^= (state << 13) & 0xFFFFFFFF
                state ^= state >> 17
                state ^= (state << 5) & 0xFFFFFFFF
                high = state >> 16
                if high & 0x8000:
                    high -= 0x10000
                values.append(high >> amp_shift)
            columns.append(values)
    samples = np.array(columns, dtype=np.int64).T.reshape(count, 4)

    # The xorshift state runs on under a square wave, so the noise after it is unchanged
    for square in squares:
        last = min(square.last, count)
        if last <= square.first:
            continue
        position = np.arange(last - square.first)
        for column, half in enumerate(square.halves):
            high = (position // half) % 2 == 0
            samples[square.first:last, column] = np.where(high, 32767, -32768)
    return samples


# Decimator

def decimate(samples, newest):
    """Decimator output for each entry of newest, the position of its newest input sample.

    Samples before position 0 are zero, as if the decimator had run since reset.
    """
    hd = coeffs.HD
    padded = np.vstack([np.zeros((59, 4), dtype=np.int64), samples])
    base = np.asarray(newest, dtype=np.int64) + 59
    acc = np.zeros((len(base), 4), dtype=np.int64)
    for tap in range(30):
        pair = padded[base - tap] + padded[base - (59 - tap)]
        acc += hd[tap] * pair
    return round_sat(acc, 17, "decimator")


# NCO, sine table and mixer

SINQ = np.array(coeffs.SINQ, dtype=np.int64)


def sine(index):
    quadrant = index >> 8
    address = np.where(quadrant & 1, 255 - (index & 255), index & 255)
    value = SINQ[address]
    return np.where(quadrant >= 2, -value, value)


def cosine(index):
    return sine((index + 256) & 1023)


def nco_phase(fcw, offset, n):
    return (fcw * np.asarray(n, dtype=np.int64) + offset) % PHASE_WRAP


def mix(i, q, phase):
    index = phase >> 14
    c = cosine(index)
    s = sine(index)
    zi = round_sat(i * c + q * s, 15, "mixer")
    zq = round_sat(q * c - i * s, 15, "mixer")
    return zi, zq


# Streams and entries

@dataclass
class Stream:
    """Samples of one stage with global indices first, first+1, ... and represented indices r."""
    first: int
    data: np.ndarray
    r: np.ndarray

    def index(self):
        return self.first + np.arange(len(self.data))


@dataclass(frozen=True)
class Entry:
    index: int
    fcw: int
    hb: int
    ratio34: int
    mask: int

    @staticmethod
    def from_registers(index, fcw, cfg):
        return Entry(index, fcw & 0xFFFFFF, cfg & 3, (cfg >> 4) & 1, (cfg >> 8) & 3)

    def refused(self):
        return (self.hb == 3 and self.ratio34 == 1) or self.mask == 0

    def bypass(self):
        return self.hb == 0 and self.ratio34 == 0


def mixer_stream(decimated, entry, offsets):
    n = decimated.index()
    out = np.zeros_like(decimated.data)
    for antenna in (0, 1):
        if entry.mask >> antenna & 1:
            phase = nco_phase(entry.fcw, offsets[antenna], n)
            i = decimated.data[:, 2 * antenna]
            q = decimated.data[:, 2 * antenna + 1]
            out[:, 2 * antenna], out[:, 2 * antenna + 1] = mix(i, q, phase)
    return Stream(decimated.first, out, n.copy())


def halfband(stream, taps):
    """y[m] = sum h[t] u[2m+1-t] for every m whose inputs lie in the stream."""
    length = len(taps)
    centre = (length - 1) // 2
    last = stream.first + len(stream.data) - 1
    m_first = -(-(stream.first + length - 2) // 2)
    m_last = (last - 1) // 2
    m = np.arange(m_first, m_last + 1, dtype=np.int64)
    newest = 2 * m + 1 - stream.first
    acc = np.zeros((len(m), 4), dtype=np.int64)
    for tap, h in enumerate(taps):
        if h:
            acc += h * stream.data[newest - tap]
    return Stream(m_first, round_sat(acc, 17, "halfband"), stream.r[newest - centre])


def farrow(stream, hb):
    """Ratio 3/4 resampler, output k = 3j + phase at mu = phase / 3."""
    last = stream.first + len(stream.data) - 1
    j_first = -(-(stream.first + 1) // 4)
    j_last = (last - 3) // 4
    j = np.arange(j_first, j_last + 1, dtype=np.int64)
    base = 4 * j - stream.first
    u = stream.data
    w13, w23 = coeffs.W13, coeffs.W23

    out = np.zeros((3 * len(j), 4), dtype=np.int64)
    r = np.zeros(3 * len(j), dtype=np.int64)

    out[0::3] = u[base - 1]
    r[0::3] = stream.r[base - 1]

    acc = sum(w13[d + 1] * u[base + d] for d in range(-1, 3))
    out[1::3] = round_sat(acc, 17, "farrow")
    r[1::3] = stream.r[base] + (1 << hb) // 3

    acc = sum(w23[d + 1] * u[base + 1 + d] for d in range(-1, 3))
    out[2::3] = round_sat(acc, 17, "farrow")
    r[2::3] = stream.r[base + 1] + (2 << hb) // 3
    return Stream(3 * j_first, out, r)


def entry_stream(decimated, entry, offsets):
    """Run-throughout output stream of an entry over a decimated stream."""
    stream = mixer_stream(decimated, entry, offsets)
    for stage in range(entry.hb):
        stream = halfband(stream, coeffs.H1 if stage == 0 else coeffs.H2)
    if entry.ratio34:
        stream = farrow(stream, entry.hb)
    return stream


def pack(row):
    word = 0
    for lane, value in enumerate(row):
        word |= (int(value) & 0xFFFF) << (16 * lane)
    return word


# Time base

class TimeBase:
    """Input sample count of every presented sample, across any number of count writes.

    Counts are kept unwrapped: a write whose value is not above the running count adds
    whole wraps, so counts and indices rise through the run and each epoch has its own range.
    """

    def __init__(self):
        self.jumps = []

    def sample_at(self, cycle):
        return max(0, -(-(cycle - ADC_START) // SAMPLE_PERIOD))

    def sample_cycle(self, sample):
        return ADC_START + SAMPLE_PERIOD * sample

    def epoch_of(self, sample):
        """0 before the first count write, e after the e-th."""
        return sum(1 for first, _ in self.jumps if first <= sample)

    def epoch_of_count(self, count):
        return sum(1 for _, start in self.jumps if start <= count)

    def count_of(self, sample):
        epoch = self.epoch_of(sample)
        if epoch == 0:
            return sample
        first, count = self.jumps[epoch - 1]
        return count + sample - first

    def count_at(self, cycle):
        return self.count_of(self.sample_at(cycle))

    def sample_of(self, count):
        epoch = self.epoch_of_count(count)
        if epoch == 0:
            return count
        first, start = self.jumps[epoch - 1]
        return first + count - start

    def set_count(self, cycle, value):
        sample = self.sample_at(cycle)
        if self.jumps and sample <= self.jumps[-1][0]:
            raise ScenarioError(f"count write at cycle {cycle} before the previous one took effect")
        old = self.count_of(sample)
        wraps = 0 if value > old else (old - value) // COUNT_WRAP + 1
        self.jumps.append((sample, value + wraps * COUNT_WRAP))

    def tick_cycle(self, n):
        return self.sample_cycle(self.sample_of(5 * n + 4)) + DEC_LATENCY

    def release_cycle(self, r):
        return self.tick_cycle(r + G) + RELEASE_LATENCY

    def epochs(self, samples_total):
        """(first sample, first count, end sample) of every epoch, the last up to samples_total."""
        starts = [(0, 0)] + self.jumps
        ends = [first for first, _ in self.jumps] + [samples_total]
        return [(first, count, end) for (first, count), end in zip(starts, ends)]

    def ticks(self, end_cycle):
        """(cycle, n) of every tick before end_cycle."""
        result = []
        last_sample = self.sample_at(end_cycle - DEC_LATENCY)
        for first, count, end in self.epochs(last_sample):
            for sample in range(first + 4, min(end, last_sample), 5):
                cycle = self.sample_cycle(sample) + DEC_LATENCY
                if cycle < end_cycle:
                    result.append((cycle, (count + sample - first) // 5))
        return result

    def decimated_epochs(self, samples):
        """Decimator stream of each epoch over the presented samples."""
        streams = []
        for first, count, end in self.epochs(len(samples)):
            newest = np.arange(first + 4, end, 5)
            streams.append(Stream(count // 5, decimate(samples, newest),
                                  count // 5 + np.arange(len(newest))))
        return streams

    def decimated(self, samples):
        """Decimator stream of the last epoch over the presented samples."""
        return self.decimated_epochs(samples)[-1]


def count_load_cycle(write_cycle):
    """First cycle whose sample takes the value of a SAMPLE_COUNT write that the bench starts
    after write_cycle.

    The bench starts an access at the first pclk edge past write_cycle, and the request crosses
    at the edge that ends its first access cycle, two pclk periods later. With the clk edges
    after it numbered from 1, the first sample in cycle 6 or later takes the value, or in cycle
    7 or later when the synchronizer misses edge 1. A write whose two outcomes fall on different
    samples is refused.
    """
    def edges(ps):
        return 0 if ps < CLK_FIRST_PS else (ps - CLK_FIRST_PS) // CLK_PERIOD_PS + 1

    pclk = PCLK_FIRST_PS
    while edges(pclk + DRIVE_SKEW_PS) - RST_N_CYCLES <= write_cycle:
        pclk += PCLK_PERIOD_PS
    first_edge = edges(pclk + 2 * PCLK_PERIOD_PS) - RST_N_CYCLES
    if (first_edge + 5 - ADC_START) % SAMPLE_PERIOD == 0:
        raise ScenarioError(f"count write at cycle {write_cycle}: its first sample depends on "
                            f"the synchronizer")
    return first_edge + 5


# Retune controller

@dataclass
class Schedule:
    cycle: int
    arrive_lo: int
    arrive_hi: int
    count: int
    target: object
    offsets: tuple
    result: int = RESULT_ACCEPTED
    seam: int = 0
    source: object = None
    done_lo: int = 0
    done_hi: int = 0


class RetuneController:
    """Acceptance, seams and completion of schedules, in the order they arrive."""

    def __init__(self, time):
        self.time = time
        self.accepted = []

    def pending_over(self, lo, hi):
        state = set()
        for schedule in self.accepted:
            if schedule.arrive_lo > hi:
                continue
            if lo < schedule.arrive_hi:
                raise ScenarioError(f"command at {lo} overlaps an earlier command")
            for cycle in (lo, hi):
                if cycle < schedule.done_lo:
                    state.add("pending")
                elif cycle > schedule.done_hi:
                    state.add("done")
                else:
                    raise ScenarioError(f"command at {lo} meets the completion window "
                                        f"{schedule.done_lo}..{schedule.done_hi}")
        return "pending" in state

    def active_over(self, lo, hi):
        done = [s for s in self.accepted if s.done_hi < lo]
        return done[-1].target if done else None

    def schedule(self, cycle, count, target, offsets):
        lo, hi = cycle, cycle + CROSS_WINDOW
        schedule = Schedule(cycle, lo, hi, count, target, offsets)
        if self.pending_over(lo, hi):
            schedule.result = RESULT_PENDING
            return schedule
        if count >= COUNT_WRAP or (target is not None and target.refused()):
            schedule.result = RESULT_INVALID
            return schedule
        verdicts = set()
        for edge in (lo, hi):
            notice = (count - self.time.count_at(edge)) % COUNT_WRAP
            verdicts.add(NOTICE_MIN <= notice < COUNT_WRAP // 2)
        if len(verdicts) != 1:
            raise ScenarioError(f"schedule at {cycle}: the notice check depends on the arrival")
        if not verdicts.pop():
            schedule.result = RESULT_NOTICE
            return schedule

        now = self.time.count_at(lo)
        absolute = now + (count - now) % COUNT_WRAP
        schedule.seam = -(-absolute // 5)
        schedule.source = self.active_over(lo, hi)
        seam_tick = self.time.tick_cycle(schedule.seam)
        schedule.done_lo = seam_tick
        # A bypass part gives its beat N right after tick(N), and the roles flip two cycles
        # after that beat, so the switch from it is as quick as a start from idle.
        if schedule.source is None or schedule.source.bypass():
            schedule.done_hi = seam_tick + COMPLETE_MARGIN
        else:
            schedule.done_hi = self.time.tick_cycle(schedule.seam + G) + COMPLETE_MARGIN
        self.accepted.append(schedule)
        return schedule

    def set_count_allowed(self, cycle, value):
        lo, hi = cycle, cycle + CROSS_WINDOW
        if self.pending_over(lo, hi) or self.active_over(lo, hi) is not None:
            return False
        return value % 5 == 0 and value < COUNT_WRAP

    def status(self, lo, hi):
        """CLK_STATUS bits [7:0] and the mask of the bits that are certain over lo..hi."""
        pending = self.pending_over(lo, hi)
        value = 0
        active = self.active_over(lo, hi)
        if active is not None:
            value |= 1 | (active.index << 1)
        mask = 0xFF
        if pending:
            upcoming = [s for s in self.accepted if s.arrive_hi <= lo and s.done_lo > hi][-1]
            value |= 1 << 3
            if upcoming.target is None:
                value |= 1 << 6
            else:
                value |= upcoming.target.index << 4
            mask &= ~0x80
        return value, mask

    def segments(self):
        """(seam, entry or None, offsets) in seam order."""
        return [(s.seam, s.target, s.offsets) for s in self.accepted]


def mark_epochs(time, strobes):
    """Count epoch whose beats can take each strobe's mark.

    A SAMPLE_COUNT write drops the marks of strobes on samples counted before it, also those
    still waiting for their beat, so a mark belongs to the epoch of its own sample.
    """
    return [time.epoch_of(sample) for sample in strobes]


def takes_mark(r, epoch, cycle, mark):
    """A waiting mark goes to the first beat of its strobe's own count epoch with r >= n_s.

    cycle is the beat's presentation cycle and mark holds n_s, the epoch, the strobe's position
    and its presentation cycle. Every index here is unwrapped, so an epoch's indices lie above
    those of the epoch before it.
    """
    n_s, mark_epoch, _, _ = mark
    return mark_epoch == epoch and n_s <= r


def merge_segments(segments, epochs):
    """Beats (r, entry index, data row) of the seamed output stream.

    epochs holds the decimated stream of each count epoch, and every part runs on the one
    that holds its seam.
    """
    beats = []
    for position, (seam, target, offsets) in enumerate(segments):
        if target is None:
            continue
        stop = segments[position + 1][0] if position + 1 < len(segments) else None
        decimated = [e for e in epochs if e.first <= seam < e.first + len(e.data)]
        if not decimated:
            raise ScenarioError(f"seam at r {seam % INDEX_WRAP} lies in no count epoch")
        stream = entry_stream(decimated[0], target, offsets)
        keep = stream.r >= seam
        if stop is not None:
            keep &= stream.r < stop
        for r, row in zip(stream.r[keep], stream.data[keep]):
            beats.append((int(r), target.index, row))
    for before, after in zip(beats, beats[1:]):
        if after[0] <= before[0]:
            raise AssertionError("represented indices out of order")
    return beats


# Alignment buffer and framer

@dataclass(frozen=True)
class FramerVariant:
    """Pipeline details of the framer that the specification leaves open.

    walk_delay: cycles from the tick that makes an index due to its examination.
    depth: beats read from the buffer and not yet transferred.
    transfer_first: a transfer in a tick cycle counts before that tick's slot test.
    """
    walk_delay: int = 1
    depth: int = 4
    transfer_first: bool = False


FRAMER_NOMINAL = FramerVariant()
FRAMER_VARIANTS = (
    FRAMER_NOMINAL,
    FramerVariant(walk_delay=1, depth=8),
    FramerVariant(walk_delay=2, depth=3),
    FramerVariant(walk_delay=1, depth=4, transfer_first=True),
    FramerVariant(walk_delay=3, depth=2, transfer_first=True),
)


@dataclass
class FramerResult:
    presented: dict = field(default_factory=dict)
    sent: dict = field(default_factory=dict)
    drops: list = field(default_factory=list)
    discarded: list = field(default_factory=list)


def run_framer(beat_indices, ticks, ready_changes, end_cycle, variant):
    """Cycle model of slot opening, the walk over due indices and the output handshake."""
    result = FramerResult()
    ready_steps = sorted(ready_changes)
    beats = set(beat_indices)
    refused = set()
    examinable = {}
    queue = []
    walk = None
    restart = None
    last_tick = None
    tick_position = 0
    level = 1
    step = 0
    cycle = ticks[0][0] if ticks else end_cycle

    while cycle < end_cycle:
        while step < len(ready_steps) and ready_steps[step][0] <= cycle:
            level = ready_steps[step][1]
            step += 1

        def transfer():
            if queue and queue[0][1] <= cycle:
                index = queue[0][0]
                result.presented.setdefault(index, cycle)
                if level:
                    result.sent[index] = cycle
                    queue.pop(0)

        # slot test at the tick
        if variant.transfer_first:
            transfer()
        oldest = queue[0][0] if queue else walk
        due = None
        if tick_position < len(ticks) and ticks[tick_position][0] == cycle:
            t = ticks[tick_position][1]
            tick_position += 1
            if last_tick is None or t != last_tick + 1:
                # A count jump restarts the window at t. Beats already read into the framer
                # still leave in order, and the other beats of the old numbering are discarded
                # without a count.
                if walk is not None:
                    waiting = sorted(b for b in beats if walk <= b < t)
                    result.discarded.extend(waiting)
                    beats.difference_update(waiting)
                walk = t - G
                restart = walk
                oldest = walk
                examinable.clear()
            elif queue and queue[0][0] < restart and t in beats:
                raise ScenarioError(f"beat {t} of a new count meets held beats of the old one")
            if t - oldest >= SLOTS:
                refused.add(t)
                if t in beats:
                    result.drops.append((cycle, t))
            due = t - G
            last_tick = t
        if not variant.transfer_first:
            transfer()

        # walk
        if walk is not None and walk in examinable and cycle >= examinable[walk]:
            if walk in beats and walk not in refused:
                if len(queue) < variant.depth:
                    queue.append((walk, cycle + RELEASE_LATENCY - variant.walk_delay))
                    del examinable[walk]
                    walk += 1
            else:
                del examinable[walk]
                walk += 1
        if due is not None:
            examinable[due] = cycle + variant.walk_delay

        # Jump to the next cycle in which anything can change, to keep long runs fast.
        candidates = []
        if tick_position < len(ticks):
            candidates.append(ticks[tick_position][0])
        if step < len(ready_steps):
            candidates.append(ready_steps[step][0])
        if queue and (level or queue[0][0] not in result.presented):
            candidates.append(queue[0][1])
        if walk in examinable and (len(queue) < variant.depth or walk not in beats
                                   or walk in refused):
            candidates.append(examinable[walk])
        cycle = max(cycle + 1, min(candidates)) if candidates else end_cycle
    return result


# Registers and the whole run

@dataclass
class Access:
    cycle: int
    kind: str
    address: int
    data: int = 0
    mask: int = 0xFFFFFFFF
    note: str = ""


@dataclass
class Beat:
    r: int
    entry: int
    symbol: int
    data: int
    cycle: int


class Run:
    """One bench run: APB traffic, out_ready and strobes in, expected beats and reads out."""

    def __init__(self, name, seed, amp_shift):
        self.name = name
        self.seed = seed
        self.amp_shift = amp_shift
        self.accesses = []
        self.ready_changes = []
        self.strobes = []
        self.squares = []
        self.end_cycle = None
        self.time = TimeBase()
        self.control = RetuneController(self.time)
        self.schedules = []

    # scenario input

    def write(self, cycle, name, data):
        self.accesses.append(Access(cycle, "W", REGISTERS[name], data))

    def read(self, cycle, name, note=""):
        self.accesses.append(Access(cycle, "R", REGISTERS[name], note=note))

    def error(self, cycle, address):
        self.accesses.append(Access(cycle, "E", address))

    def refuse(self, cycle, name, data):
        """A write that must end with pslverr and leave everything as it was."""
        self.accesses.append(Access(cycle, "X", REGISTERS[name], data))

    def ready(self, cycle, level):
        self.ready_changes.append((cycle, level))

    def strobe(self, sample):
        self.strobes.append(sample)

    def square(self, first, last, halves):
        self.squares.append(Square(first, last, tuple(halves)))

    def end(self, cycle):
        self.end_cycle = cycle

    # evaluation

    def check_spacing(self):
        self.accesses.sort(key=lambda access: access.cycle)
        free = 0
        for access in self.accesses:
            if access.cycle < free:
                raise ScenarioError(f"{self.name}: APB access at {access.cycle} starts before "
                                    f"the previous one is surely done ({free})")
            name = ADDRESS_NAMES.get(access.address)
            free = access.cycle + (CROSS_WINDOW if name in CROSSING_REGISTERS else LOCAL_WINDOW)
        strobes = sorted(self.strobes)
        for before, after in zip(strobes, strobes[1:]):
            if after - before < STROBE_SPACING:
                raise ScenarioError(f"{self.name}: strobes {before} and {after} too close")

    def evaluate(self):
        self.check_spacing()
        self.time = TimeBase()
        self.control = RetuneController(self.time)
        self.schedules = []
        registers = {name: 0 for name in WRITE_MASKS}
        clears = []
        events = []
        count_writes = []

        # commands in APB order
        for access in self.accesses:
            name = ADDRESS_NAMES.get(access.address)
            if access.kind == "X":
                if name != "SAMPLE_COUNT":
                    raise ScenarioError(f"{self.name}: no refused write is modelled for {name}")
                if self.control.set_count_allowed(access.cycle, access.data):
                    raise ScenarioError(f"{self.name}: count write at {access.cycle} is accepted")
                access.note = "refused"
                continue
            if access.kind != "W":
                continue
            if name in WRITE_MASKS:
                registers[name] = access.data & WRITE_MASKS[name]
            elif name == "SCHED_CTRL":
                idle = access.data >> 8 & 1
                index = access.data & 3
                target = None if idle else Entry.from_registers(
                    index, registers[f"ENTRY_FCW{index}"], registers[f"ENTRY_CFG{index}"])
                offsets = (registers["PHASE_OFFSET0"], registers["PHASE_OFFSET1"])
                schedule = self.control.schedule(access.cycle, registers["SCHED_COUNT"],
                                                 target, offsets)
                self.schedules.append(schedule)
                access.note = ["accepted", "rejected, pending", "rejected, notice",
                               "rejected, invalid"][schedule.result]
                if schedule.result == RESULT_ACCEPTED:
                    access.note += f", seam at r {schedule.seam % INDEX_WRAP}"
                bit = IRQ_ACCEPTED if schedule.result == RESULT_ACCEPTED else IRQ_REJECTED
                events.append((access.cycle, access.cycle + CROSS_WINDOW, bit))
                if schedule.result == RESULT_ACCEPTED:
                    events.append((schedule.done_lo, schedule.done_hi + EVENT_WINDOW, IRQ_SWITCH))
            elif name == "SAMPLE_COUNT":
                if not self.control.set_count_allowed(access.cycle, access.data):
                    raise ScenarioError(f"{self.name}: count write at {access.cycle} is refused")
                load = count_load_cycle(access.cycle)
                self.time.set_count(load, access.data)
                count_writes.append((access.cycle, load))
            elif name == "DROP_COUNT":
                clears.append(access.cycle)

        # data path
        samples_needed = self.time.sample_at(self.end_cycle + 64) + 1
        self.samples = adc_samples(self.seed, self.amp_shift, samples_needed, self.squares)
        epoch_streams = self.time.decimated_epochs(self.samples)
        for write_cycle, load in count_writes:
            if any(s.arrive_lo <= load and s.done_hi >= write_cycle for s in self.control.accepted):
                raise ScenarioError(f"{self.name}: a schedule meets the count write at "
                                    f"{write_cycle}")
        self.stream_beats = merge_segments(self.control.segments(), epoch_streams)
        horizon = self.end_cycle + 64
        ticks = self.time.ticks(horizon)
        if self.stream_beats and self.control.accepted[-1].target is not None:
            last_due = ticks[-1][1] - G
            if self.stream_beats[-1][0] < last_due:
                raise AssertionError(f"{self.name}: output stream ends before the run")
        indices = [b[0] for b in self.stream_beats]
        runs = [run_framer(indices, ticks, self.ready_changes, horizon, variant)
                for variant in FRAMER_VARIANTS]
        nominal = runs[0]
        for other in runs[1:]:
            if [d[1] for d in other.drops] != [d[1] for d in nominal.drops]:
                raise ScenarioError(f"{self.name}: dropped beats depend on framer pipeline details")
        dropped = {d[1] for d in nominal.drops}
        self.drops = nominal.drops

        # end of the run, clear of any beat
        presented = sorted({c for run in runs for c in run.presented.values()})
        end = self.end_cycle
        while any(end - 5 <= c < end + 5 for c in presented):
            end += 1
        self.end_cycle = end

        # beats up to the end, each mark taken by the first beat of its epoch at or past n_s
        strobes = sorted(self.strobes)
        owners = mark_epochs(self.time, strobes)
        marks = [(-(-self.time.count_of(sample) // 5), owners[position], position,
                  self.time.sample_cycle(sample)) for position, sample in enumerate(strobes)]
        freed = {}
        self.beats = []
        self.discarded = nominal.discarded
        for r, entry, row in self.stream_beats:
            if r in dropped:
                continue
            cycles = {run.presented.get(r) for run in runs}
            if None in cycles or max(cycles) >= end:
                if any(c is not None and c < end for c in cycles):
                    raise ScenarioError(f"{self.name}: beat {r} is kept by some framer variants "
                                        f"only")
                continue
            epoch = self.time.epoch_of_count(5 * r)
            while marks and marks[0][1] < epoch:
                _, dropped_in, position, _ = marks.pop(0)
                freed[position] = count_writes[dropped_in][1]

            # A beat of an old count that leaves after the write finds the marks of its own
            # count dropped, and one that leaves close to the write is refused.
            if epoch < len(count_writes):
                load = count_writes[epoch][1]
                if min(cycles) >= load + MARK_WINDOW:
                    while marks and marks[0][1] == epoch:
                        freed[marks.pop(0)[2]] = load
                elif (max(cycles) >= load - MARK_WINDOW and marks and marks[0][1] == epoch
                      and takes_mark(r, epoch, max(cycles), marks[0])):
                    raise ScenarioError(f"{self.name}: beat {r} leaves close to the count write "
                                        f"that drops its mark")
            symbol = 0
            while marks and takes_mark(r, epoch, max(cycles), marks[0]):
                freed[marks.pop(0)[2]] = max(cycles)
                symbol = 1
            nominal_cycle = self.time.release_cycle(r)
            timed = nominal_cycle if cycles == {nominal_cycle} else -1
            self.beats.append(Beat(r % INDEX_WRAP, entry, symbol, pack(row), timed))
        timed_cycles = [b.cycle for b in self.beats if b.cycle >= 0]
        if timed_cycles != sorted(timed_cycles):
            raise AssertionError("release times out of order")

        # The framer holds two waiting marks, and a third strobe would replace the newer one
        for _, epoch, position, _ in marks:
            if epoch < len(count_writes):
                freed[position] = count_writes[epoch][1]
        for position, sample in enumerate(strobes):
            arrival = self.time.sample_cycle(sample)
            waiting = [p for p in range(position) if freed.get(p, end) >= arrival - MARK_WINDOW]
            if len(waiting) >= 2:
                raise ScenarioError(f"{self.name}: strobe on sample {sample} meets two waiting "
                                    f"marks")

        # overflow events and drop counts
        # A refused beat is counted when it reaches the buffer. A bypass beat comes right after
        # its tick, and an engine beat at some time up to ENGINE_MARGIN before it would fall due.
        segments = self.control.segments()
        drop_windows = []
        for cycle, r in self.drops:
            target = [t for seam, t, _ in segments if seam <= r][-1]
            latest = cycle
            if target.hb or target.ratio34:
                latest = max(cycle, self.time.tick_cycle(r + G) - PERIOD_CYCLES * ENGINE_MARGIN)
            drop_windows.append((cycle, latest))
        for clear in clears:
            if any(lo <= clear + CROSS_WINDOW and hi >= clear for lo, hi in drop_windows):
                raise ScenarioError(f"{self.name}: drop count cleared while beats drop")
        epochs = [0] + clears
        for position, start in enumerate(epochs):
            stop = epochs[position + 1] if position + 1 < len(epochs) else None
            inside = [(lo, hi) for lo, hi in drop_windows if lo >= start and (stop is None or lo < stop)]
            if inside:
                events.append((min(lo for lo, _ in inside), min(hi for _, hi in inside) + EVENT_WINDOW,
                               IRQ_OVERFLOW))
        self.final_drops = min(DROP_MAX, len([lo for lo, _ in drop_windows
                                              if not clears or lo > clears[-1]]))

        # reads in APB order
        self.last_result = 0
        irq_clears = []
        for access in self.accesses:
            name = ADDRESS_NAMES.get(access.address)
            if access.kind == "W":
                if name == "IRQ_STATUS":
                    irq_clears.append((access.cycle, access.data & 0xF))
                elif name == "SCHED_CTRL":
                    self.last_result = next(s.result for s in self.schedules
                                            if s.cycle == access.cycle)
                continue
            if access.kind in ("E", "X"):
                continue
            lo = access.cycle
            hi = lo + (CROSS_WINDOW if name in CROSSING_REGISTERS else LOCAL_WINDOW)
            irq_status = self.irq_bits(events, irq_clears, lo, hi) if name == "IRQ_STATUS" else 0
            access.data, access.mask = self.read_value(name, registers_at(self.accesses, access),
                                                       irq_status, clears, drop_windows, lo, hi)

    def irq_bits(self, events, irq_clears, lo, hi):
        value = 0
        for bit in range(4):
            actions = [(set_lo, set_hi, "set") for set_lo, set_hi, b in events if b == bit]
            actions += [(cycle, cycle, "clear") for cycle, bits in irq_clears if bits >> bit & 1]
            for set_lo, set_hi, kind in actions:
                if kind == "set" and set_lo <= hi and set_hi >= lo:
                    raise ScenarioError(f"{self.name}: IRQ_STATUS[{bit}] changes during the "
                                        f"read at {lo}")
                if kind == "clear":
                    for other_lo, other_hi, other in actions:
                        if other == "set" and other_lo <= set_lo <= other_hi:
                            raise ScenarioError(f"{self.name}: IRQ_STATUS[{bit}] cleared at "
                                                f"{set_lo} while it may be set")
            state = 0
            for when, _, kind in sorted((a[1], a[0], a[2]) for a in actions):
                if when < lo:
                    state = 1 if kind == "set" else 0
            value |= state << bit
        return value

    def read_value(self, name, registers, irq_status, clears, drop_windows, lo, hi):
        if name == "ID":
            return ID_VALUE, 0xFFFFFFFF
        if name == "STATUS":
            return 1 | (self.last_result << 1), 0xF
        if name == "IRQ_STATUS":
            return irq_status, 0xF
        if name in WRITE_MASKS:
            return registers[name], WRITE_MASKS[name]
        if name == "SCHED_CTRL":
            return 0, 0xFFFFFFFF
        if name == "SAMPLE_COUNT":
            first = self.time.count_at(lo) % COUNT_WRAP
            last = self.time.count_at(hi) % COUNT_WRAP
            if last < first:
                raise ScenarioError(f"{self.name}: count read at {lo} meets the wrap")
            shift = 0
            while first >> shift != last >> shift:
                shift += 1
            return first >> shift << shift, (0xFFFFFFFF >> shift) << shift
        since = max([c for c in clears if c < lo], default=0)
        if any(first <= hi and last >= lo for first, last in drop_windows):
            raise ScenarioError(f"{self.name}: drop count read at {lo} while beats drop")
        count = min(DROP_MAX, len([first for first, _ in drop_windows if since <= first < lo]))
        if name == "DROP_COUNT":
            return count, 0xFFFF
        if name == "CLK_STATUS":
            value, mask = self.control.status(lo, hi)
            return value | (int(count > 0) << 8), mask | 0x100
        raise ScenarioError(f"{self.name}: no model for a read of {name}")


def registers_at(accesses, read):
    """pclk register contents seen by a read, from the writes before it."""
    registers = {name: 0 for name in WRITE_MASKS}
    for access in accesses:
        if access is read:
            break
        name = ADDRESS_NAMES.get(access.address)
        if access.kind == "W" and name in WRITE_MASKS:
            registers[name] = access.data & WRITE_MASKS[name]
    return registers
