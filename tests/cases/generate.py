#!/usr/bin/env python3
"""Writes the bench scenarios NAME.scn and their expected beats NAME.exp."""
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))
import dfe_model as model  # noqa: E402

# Scenario constants

# Frequency words at 122.88 Msps (fcw = f / 122.88 MHz * 2^24, above 2^23 is negative)
FCW_WIDE = 1_234_567            # +9.04 MHz
FCW_NARROW = 14_058_934         # -19.90 MHz
FCW_UP = 3_141_593              # +23.01 MHz
FCW_DOWN = 15_000_001           # -13.02 MHz
FCW_SLOW = 524_309              # +3.84 MHz
FCW_FAST = 2_000_003            # +14.65 MHz
FCW_FAR = 12_345_679            # -32.46 MHz

OFFSETS_A = (0x2A5C31, 0xD10F4E)
OFFSETS_B = (0x7F0001, 0x000ABC)
OFFSETS_C = (0x135791, 0xFDB975)

# Input seeds. Full-scale noise clips about once in 6,000 output samples, and these seeds
# put a clipped sample into the beats of workload, seam_up and backpressure.
SEEDS = {
    "workload": 15, "idle": 12, "narrow": 13, "seam_up": 37, "seam_down": 22,
    "seam_farrow": 23, "kinds": 31, "backpressure": 41, "apb": 51, "wrap": 61,
}

# Amplitude shifts: 0 is full scale, where the decimator and mixer clip now and then
AMP_FULL = 0
AMP_HALF = 1
AMP_QUARTER = 2

# Notice in input samples, measured from the SCHED_CTRL write
NOTICE_WORKLOAD = 10_000        # 20,000 cycles
NOTICE_RETUNE = 6_300
NOTICE_CHAIN = 6_100
NOTICE_EXACT = 10_000           # exactly 20,000 cycles
NOTICE_SHORT = model.NOTICE_MIN - 1
NOTICE_OVER = model.NOTICE_MIN + model.CROSS_WINDOW // model.SAMPLE_PERIOD

# Stalls of out_ready, in cycles
STALL_KEPT = 1_400
STALL_DROPPING = 1_700
STALL_SEAM = 1_000

# Count written before the wrap run, 1,400 decimated samples short of the index wrap, and the
# schedule count that puts the start's seam three indices past the wrap
WRAP_COUNT = model.COUNT_WRAP - 5 * 1_400
WRAP_SEAM_COUNT = 11

# Count written before seam_down and seam_farrow, so that index bits 16 to 28 are set
# throughout those runs
HIGH_COUNT = 5 * 0x1FFF_0000

# seam_down's last retune into 3 HB under a long stall. HB3 output q represents 8q - 48, so
# lane 0 of a block sits at 16 mod 32, and the stall holds the 230 bypass beats before the
# seam. The first start's notice leaves context X with a block residue that differs from
# context Y's at that retune, so a sequencer that took X's residue for Y would place Y's
# blocks off the grid and deliver the first 3 HB beat inside the margin.
NOTICE_DOWN_START = 6_200
HB3_LANE0 = 16
DRAIN_HELD = 230

APB_START = 200

# Count writes with strobes. The schedule after a write can arrive about 165 samples into the
# new count, so S = K + 6,200 keeps its notice above 6,000 wherever it arrives.
NOTICE_MARKED = 6_200
MARK_OFFSETS = 16

# Write values step through the index range, so some go below the running count, and stay
# far enough below the wrap that S < M
COUNT_SPREAD = 160_000_007
COUNT_INDICES = model.INDEX_WRAP - 2_000

# Before an old strobe's part the count goes this many indices up, so a mark kept across the
# write would fall on the part's first beat
OLD_COUNT_STEP = 2_000
OLD_STROBE_LEAD = 400

# The last part is switched to idle and the count written down to 0 at once, while its last G
# beats wait for release. The old indices lie below 2^28, so an old beat read after the strobe
# on K = 0 would be at or after n_s modulo 2^29.
WAITING_COUNT = 0
WAITING_TAIL = 20

# The standby feeder starts at tick(N - 1024) and a halfband or Farrow entry takes at least
# 85 periods to catch up, so WARMUP is read 10 periods after the start
WARMUP_SEEN = 1014
SETTLE = 50
OUTPUT_TAIL = 3_000
UNMAPPED = (0x030, 0x03C, 0x060, 0xFFC)
IDLE_TARGET = "idle"


def cfg(hb, ratio34, mask):
    return hb | ratio34 << 4 | mask << 8


class Case(model.Run):
    """A run written as a sequence of APB accesses at a moving cursor."""

    def __init__(self, name, seed, amp_shift, title):
        super().__init__(name, seed, amp_shift)
        self.title = title
        self.cursor = APB_START
        self.plan = model.TimeBase()
        self.labels = []
        self.warmup = []

    def at(self, cycle):
        if cycle < self.cursor:
            raise model.ScenarioError(f"{self.name}: cursor moves back to {cycle}")
        self.cursor = cycle
        return self

    def label(self, text):
        self.labels.append((self.cursor, text))

    def advance(self, name):
        crossing = name in model.CROSSING_REGISTERS
        self.cursor += model.CROSS_WINDOW if crossing else model.LOCAL_WINDOW

    def put(self, name, data):
        self.write(self.cursor, name, data)
        if name == "SAMPLE_COUNT":
            self.plan.set_count(model.count_load_cycle(self.cursor), data)
        self.advance(name)

    def get(self, name):
        self.read(self.cursor, name)
        self.advance(name)

    def bad(self, address):
        self.error(self.cursor, address)
        self.cursor += model.LOCAL_WINDOW

    def refused(self, name, data):
        self.refuse(self.cursor, name, data)
        self.advance(name)

    def entry(self, index, fcw, hb, ratio34, mask):
        self.put(f"ENTRY_FCW{index}", fcw)
        self.put(f"ENTRY_CFG{index}", cfg(hb, ratio34, mask))

    def offsets(self, pair):
        self.put("PHASE_OFFSET0", pair[0])
        self.put("PHASE_OFFSET1", pair[1])

    def count_at(self, cycle):
        return self.plan.count_at(cycle)

    def schedule(self, target, notice=None, count=None):
        """Writes SCHED_COUNT and SCHED_CTRL and returns the seam if the schedule is accepted."""
        control = self.cursor + model.LOCAL_WINDOW
        now = self.count_at(control)
        if count is None:
            count = (now + notice) % model.COUNT_WRAP
        self.put("SCHED_COUNT", count)
        self.put("SCHED_CTRL", 0x100 if target == IDLE_TARGET else target)
        absolute = now + (count - now) % model.COUNT_WRAP
        return -(-absolute // 5)

    def warmup_checks(self, seam, kind):
        """CLK_STATUS.WARMUP soon after the standby feeder starts, and clear by tick(N - 64)."""
        checks = [(seam - 64, 0)]
        if kind[1] or kind[2]:
            checks.insert(0, (seam - WARMUP_SEEN, 1))
        for n, level in checks:
            cycle = self.plan.tick_cycle(n)
            if self.cursor > cycle:
                raise model.ScenarioError(f"{self.name}: warm-up read at {cycle} comes too late")
            self.at(cycle)
            self.get("CLK_STATUS")
            self.warmup.append((self.accesses[-1], level))

    def evaluate(self):
        super().evaluate()
        for access, level in self.warmup:
            access.data = access.data & ~0x80 | level << 7
            access.mask |= 0x80

    def after_start(self, seam):
        """Cursor past the completion of a start from idle."""
        return self.at(max(self.cursor, self.plan.tick_cycle(seam) + model.COMPLETE_MARGIN
                           + model.EVENT_WINDOW + SETTLE))

    def after_switch(self, seam):
        """Cursor past the completion of a switch, whatever the old entry."""
        return self.at(max(self.cursor, self.plan.tick_cycle(seam + model.G)
                           + model.COMPLETE_MARGIN + model.EVENT_WINDOW + SETTLE))

    def after_flip(self, seam):
        """Cursor past the completion of a switch from a bypass entry, with its last beats
        still waiting for release."""
        return self.at(max(self.cursor, self.plan.tick_cycle(seam) + model.COMPLETE_MARGIN + 1))

    def release(self, r):
        return self.plan.release_cycle(r)

    def settle_count_write(self):
        """Cursor on the next cycle from which a count write has one first sample."""
        while True:
            try:
                model.count_load_cycle(self.cursor)
                return self
            except model.ScenarioError:
                self.cursor += 1

    def sample_of_index(self, n):
        """Presented sample that carries count 5n, after any count write."""
        return self.plan.sample_of(5 * n)


# Cases

def workload():
    case = Case("workload", SEEDS["workload"], AMP_FULL,
                "Full load: both antennas on a 100 MHz part, bypass, from idle with 20,000 "
                "cycles of notice, then sustained output.")
    case.label("entry 0, 0 HB ratio 1, both antennas")
    case.entry(0, FCW_WIDE, 0, 0, 3)
    case.offsets(OFFSETS_A)
    seam = case.schedule(0, notice=NOTICE_WORKLOAD)
    case.label("status after the start")
    case.after_start(seam)
    case.get("CLK_STATUS")
    case.get("IRQ_STATUS")
    case.strobe(case.sample_of_index(seam + 200))
    case.strobe(case.sample_of_index(seam + 500) + 3)
    case.strobe(case.sample_of_index(seam + 900) + 1)
    case.end(case.release(seam + 1500))
    return case


def idle():
    case = Case("idle", SEEDS["idle"], AMP_FULL,
                "Clock running with no part active: no beat expected.")
    case.label("status reads")
    for name in ("ID", "STATUS", "CLK_STATUS", "DROP_COUNT", "IRQ_STATUS", "SAMPLE_COUNT"):
        case.get(name)
    case.at(8_000)
    case.get("SAMPLE_COUNT")
    case.get("CLK_STATUS")
    case.end(10_000)
    return case


def narrow():
    case = Case("narrow", SEEDS["narrow"], AMP_HALF,
                "One antenna on a 20 MHz part: 2 HB ratio 1, antenna 0 only.")
    case.label("entry 1, 2 HB ratio 1, antenna 0")
    case.entry(1, FCW_NARROW, 2, 0, 1)
    case.offsets(OFFSETS_B)
    seam = case.schedule(1, notice=NOTICE_RETUNE)
    case.after_start(seam)
    case.get("CLK_STATUS")
    case.strobe(case.sample_of_index(seam + 400) + 2)
    case.end(case.release(seam + 1500))
    return case


def seam_case(name, seed, title, old, new, amp_shift=AMP_FULL, notice=NOTICE_RETUNE, count=None,
              start_notice=NOTICE_RETUNE):
    case = Case(name, seed, amp_shift, title)
    if count is not None:
        case.label("count with the high index bits set")
        case.put("SAMPLE_COUNT", count)
        case.get("SAMPLE_COUNT")
    case.label("old and new entries")
    case.entry(0, *old)
    case.entry(1, *new)
    case.offsets(OFFSETS_C)
    first = case.schedule(0, notice=start_notice)
    case.after_start(first)
    case.label("retune to entry 1")
    seam = case.schedule(1, notice=notice)
    case.strobe(case.sample_of_index(seam) + 1)
    case.warmup_checks(seam, new)
    case.after_switch(seam)
    case.get("CLK_STATUS")
    case.get("IRQ_STATUS")
    case.end(max(case.cursor, case.release(seam) + OUTPUT_TAIL))
    return case


# Retunes between the heaviest kinds after seam_up's first one. The contexts alternate, so
# every kind here is started on both X and Y while the other one runs a heavy kind, and the
# notices step the seams over many residues of the block grid.
HEAVY = (
    (FCW_FAST, 3, 0, 3),
    (FCW_SLOW, 2, 1, 3),
    (FCW_FAR, 2, 1, 3),
    (FCW_NARROW, 3, 0, 3),
    (FCW_UP, 3, 0, 3),
    (FCW_WIDE, 2, 1, 3),
    (FCW_DOWN, 2, 1, 3),
    (FCW_FAST, 3, 0, 3),
)
NOTICE_STEP = 173


def switch_checks(case, seam):
    case.after_switch(seam)
    case.get("CLK_STATUS")
    case.get("IRQ_STATUS")
    case.put("IRQ_STATUS", 0xF)


def heavy_chain(case, kinds, first_index, step=NOTICE_STEP):
    """Retunes through kinds, each completion checked, and the run's end after the last."""
    case.put("IRQ_STATUS", 0xF)
    seam = None
    for position, kind in enumerate(kinds):
        index = (position + first_index) % 4
        case.label(f"entry {index}: {kind[1]} HB ratio {'3/4' if kind[2] else '1'}")
        case.entry(index, *kind)
        seam = case.schedule(index, notice=NOTICE_CHAIN + step * position)
        case.get("STATUS")
        case.strobe(case.sample_of_index(seam + 20) + position % 5)
        case.warmup_checks(seam, kind)
        switch_checks(case, seam)
    case.end(max(case.cursor, case.release(seam) + OUTPUT_TAIL))
    return case


def seam_up():
    case = seam_case("seam_up", SEEDS["seam_up"],
                     "Retune from bypass to 3 HB, then a chain of retunes between 3 HB and "
                     "2 HB ratio 3/4 entries.",
                     (FCW_UP, 0, 0, 3), (FCW_DOWN, 3, 0, 3))
    return heavy_chain(case, HEAVY, 2)


def seam_down():
    case = seam_case("seam_down", SEEDS["seam_down"],
                     "Retune from 3 HB to bypass, then from another bypass entry back to 3 HB "
                     "under a stall that runs past the reserve and drains into the seam.",
                     (FCW_DOWN, 3, 0, 3), (FCW_UP, 0, 0, 3), count=HIGH_COUNT,
                     start_notice=NOTICE_DOWN_START)
    case.label("bypass entry on the other context")
    case.entry(2, FCW_WIDE, 0, 0, 3)
    back = case.schedule(2, notice=NOTICE_CHAIN)
    case.after_switch(back)

    # The seam is the index that lane 0 of an HB3 block represents, the beat with the longest
    # wait, and it follows the held bypass beats with no empty slot between. The drain holds
    # the port until the seam has fallen due, so the first 3 HB beat is kept only if it
    # reached the buffer before out_ready returned, five cycles inside ENGINE_MARGIN.
    # Indices from 256 past the oldest held one are refused meanwhile.
    case.label("3 HB under a stall that drains into the seam")
    control = case.cursor + model.LOCAL_WINDOW
    seam = -(-(case.count_at(control) + NOTICE_CHAIN) // 5)
    seam += (HB3_LANE0 - seam) % 32
    deep = case.schedule(0, count=(5 * seam - 4) % model.COUNT_WRAP)
    case.ready(case.release(deep - DRAIN_HELD) - 5, 0)
    margin = model.PERIOD_CYCLES * model.ENGINE_MARGIN
    case.ready(case.plan.tick_cycle(deep + model.G) - margin + 5, 1)
    case.after_switch(deep)
    case.at(max(case.cursor, case.release(deep + DRAIN_HELD)))
    case.get("DROP_COUNT")
    case.get("CLK_STATUS")
    case.end(max(case.cursor, case.release(deep) + OUTPUT_TAIL))
    return case


def seam_farrow():
    case = seam_case("seam_farrow", SEEDS["seam_farrow"],
                     "Retune from 2 HB ratio 3/4 to 1 HB ratio 3/4 with exactly 20,000 cycles "
                     "of notice, then a chain between 2 HB ratio 3/4 and 3 HB entries.",
                     (FCW_SLOW, 2, 1, 3), (FCW_FAR, 1, 1, 3), AMP_HALF, NOTICE_EXACT, HIGH_COUNT)
    return heavy_chain(case, HEAVY[1:] + HEAVY[:1], 2, NOTICE_STEP + 38)


# Every kind of entry once, rotating through the four table entries
CHAIN = (
    (FCW_FAST, 1, 0, 3),
    (FCW_FAR, 0, 1, 2),
    (FCW_UP, 3, 0, 3),
    (FCW_SLOW, 2, 1, 1),
    (FCW_DOWN, 0, 0, 3),
    (FCW_NARROW, 1, 1, 3),
    (FCW_WIDE, 2, 0, 2),
)


# Kinds run at 0 Hz on full-scale square waves, so that every stage saturates both ways
SATURATING = (
    (0, 3, 0, 3),
    (0, 2, 1, 3),
    (0, 0, 1, 3),
)
SQUARE_HALVES = (403, 517, 611, 709)


def kinds():
    case = Case("kinds", SEEDS["kinds"], AMP_FULL,
                "Every entry kind once in a chain of retunes, then kinds at 0 Hz on full-scale "
                "square waves.")
    seam = None
    for position, kind in enumerate(CHAIN + SATURATING):
        if position == len(CHAIN):
            case.label("square waves from here on, phase offsets 0")
            case.offsets((0, 0))
            square_start = case.plan.sample_at(case.cursor)
        index = position % 4
        case.label(f"entry {index}: {kind[1]} HB ratio {'3/4' if kind[2] else '1'} "
                   f"mask {kind[3]}")
        case.entry(index, *kind)
        if position == 0:
            case.offsets(OFFSETS_A)
        seam = case.schedule(index, notice=NOTICE_RETUNE if position == 0 else NOTICE_CHAIN)
        case.strobe(case.sample_of_index(seam + 40) + position)
        case.warmup_checks(seam, kind)
        if position == 0:
            case.after_start(seam)
        else:
            case.after_switch(seam)
    case.get("CLK_STATUS")
    case.end(max(case.cursor, case.release(seam) + OUTPUT_TAIL))
    case.square(square_start, case.plan.sample_at(case.end_cycle) + 64, SQUARE_HALVES)
    return case


def backpressure():
    case = Case("backpressure", SEEDS["backpressure"], AMP_FULL,
                "out_ready low at 122.88 Msps: once without loss, once with drops, then "
                "across seams into 1 HB, into 3 HB and from 3 HB back to the bypass.")
    case.label("bypass entry and a 1 HB entry for the seam")
    case.entry(0, FCW_UP, 0, 0, 3)
    case.entry(1, FCW_WIDE, 1, 0, 3)
    case.offsets(OFFSETS_B)
    first = case.schedule(0, notice=NOTICE_RETUNE)
    case.after_start(first)
    case.label("retune under backpressure later")
    seam = case.schedule(1, notice=NOTICE_RETUNE)

    # Stalls start five cycles before a beat and end five cycles before a tick, so the
    # drop count does not move with a cycle more or less of framer latency.
    kept = case.release(first + 100) - 5
    case.ready(kept, 0)
    case.ready(kept + STALL_KEPT, 1)
    dropping = case.release(first + 400) - 5
    case.ready(dropping, 0)
    case.ready(dropping + STALL_DROPPING, 1)
    # Two strobes 1,280 samples apart, so that both marks wait in the framer during the stall
    case.strobe(case.sample_of_index(first + 400 + 9))
    case.strobe(case.sample_of_index(first + 400 + 265))

    case.at(dropping + STALL_DROPPING + 400)
    case.label("drop count and overflow flag, then clear")
    case.get("DROP_COUNT")
    case.get("CLK_STATUS")
    case.get("IRQ_STATUS")
    case.put("IRQ_STATUS", 0xF)
    case.put("DROP_COUNT", 0)
    case.get("DROP_COUNT")
    case.get("CLK_STATUS")
    case.get("IRQ_STATUS")

    across = case.release(seam) - 505
    case.ready(across, 0)
    case.ready(across + STALL_SEAM, 1)
    case.after_switch(seam)
    case.get("DROP_COUNT")

    # Under a stall, the switch from 122.88 to 15.36 Msps leaves the least margin in G. The
    # stall ends about 16 periods after the seam's release, so about 140 held bypass beats
    # drain while the first 3 HB blocks are delivered, and the engine waits on the buffer.
    case.label("back to the bypass entry, then a stall across a seam into 3 HB")
    case.entry(2, FCW_DOWN, 3, 0, 3)
    back = case.schedule(0, notice=NOTICE_CHAIN)
    case.after_switch(back)
    deep = case.schedule(2, notice=NOTICE_RETUNE)
    held = case.release(deep - 124) - 5
    case.ready(held, 0)
    case.ready(held + STALL_KEPT, 1)
    case.after_switch(deep)
    case.get("DROP_COUNT")
    case.get("CLK_STATUS")

    # Back to 122.88 Msps under a stall that runs into refusals. The 3 HB entry leaves seven
    # of every eight slots empty, and the bypass beats after the seam must not fill them
    # ahead of older beats, so every index 256 or more past the oldest held one is refused.
    # The stall starts on a 3 HB beat (r = 8q - 48) and ends five ticks into the refusals, so
    # the drain has moved the oldest index well on by the next tick, whatever the read-ahead.
    case.label("stall across a seam from 3 HB back to the bypass entry, with refusals")
    case.put("DROP_COUNT", 0)
    rise = case.schedule(0, notice=NOTICE_CHAIN)
    oldest = (rise - 100) // 8 * 8
    case.ready(case.release(oldest) - 5, 0)
    resume = case.plan.tick_cycle(oldest + model.SLOTS + 5) - 5
    case.ready(resume, 1)
    case.after_switch(rise)
    case.at(max(case.cursor, resume + 400))
    case.get("DROP_COUNT")
    case.get("CLK_STATUS")
    case.end(max(case.cursor, case.release(rise) + OUTPUT_TAIL))
    return case


def apb():
    case = Case("apb", SEEDS["apb"], AMP_QUARTER,
                "Register reset values, rejections, the acceptance bound, table writes "
                "while pending, interrupts and a switch to idle, then count writes with strobes "
                "just after them and before them, the last while beats wait for release.")
    case.label("reset values")
    for name in ("ID", "STATUS", "IRQ_STATUS", "IRQ_ENABLE", "SCHED_COUNT", "SCHED_CTRL",
                 "CLK_STATUS", "DROP_COUNT", "PHASE_OFFSET0", "PHASE_OFFSET1"):
        case.get(name)
    for index in range(4):
        case.get(f"ENTRY_FCW{index}")
        case.get(f"ENTRY_CFG{index}")
    case.get("SAMPLE_COUNT")
    case.label("unmapped addresses")
    for address in UNMAPPED:
        case.bad(address)

    case.label("table, offsets and interrupt enables")
    case.entry(0, FCW_SLOW, 0, 0, 3)
    case.entry(1, FCW_FAR, 2, 1, 2)
    case.entry(2, FCW_UP, 3, 1, 3)
    case.entry(3, FCW_DOWN, 1, 0, 0)
    case.offsets(OFFSETS_A)
    case.put("IRQ_ENABLE", 0x5)
    case.get("IRQ_ENABLE")
    for index in range(4):
        case.get(f"ENTRY_FCW{index}")
        case.get(f"ENTRY_CFG{index}")

    case.label("refused entries and counts")
    case.schedule(2, notice=NOTICE_RETUNE)
    case.get("STATUS")
    case.get("IRQ_STATUS")
    case.put("IRQ_STATUS", 0x2)
    case.get("IRQ_STATUS")
    case.schedule(3, notice=NOTICE_RETUNE)
    case.get("STATUS")
    case.schedule(0, count=model.COUNT_WRAP)
    case.get("STATUS")
    case.schedule(0, count=0xFFFFFFFF)
    case.get("STATUS")
    case.get("SCHED_COUNT")

    case.label("notice one sample short of the bound")
    case.schedule(0, notice=NOTICE_SHORT)
    case.get("STATUS")
    case.put("IRQ_STATUS", 0x2)

    case.label("notice just over the bound")
    first = case.schedule(0, notice=NOTICE_OVER)
    case.get("STATUS")
    case.get("IRQ_STATUS")
    case.get("CLK_STATUS")

    case.label("second schedule while pending")
    case.schedule(1, notice=NOTICE_RETUNE)
    case.get("STATUS")

    case.label("table writes while pending")
    case.entry(0, FCW_NARROW, 1, 0, 3)
    case.offsets(OFFSETS_C)
    case.get("ENTRY_CFG0")
    case.get("CLK_STATUS")

    case.after_start(first)
    case.label("after the start")
    case.get("IRQ_STATUS")
    case.get("CLK_STATUS")
    case.put("IRQ_STATUS", 0x7)
    case.get("IRQ_STATUS")

    case.label("entry 0 again with the values written while pending")
    second = case.schedule(0, notice=NOTICE_CHAIN)
    case.after_switch(second)
    case.get("CLK_STATUS")
    case.get("IRQ_STATUS")
    case.put("IRQ_STATUS", 0xF)

    case.label("switch to idle")
    third = case.schedule(IDLE_TARGET, notice=NOTICE_CHAIN)
    case.get("CLK_STATUS")
    case.after_switch(third)
    case.get("CLK_STATUS")
    case.get("IRQ_STATUS")
    case.get("STATUS")
    case.put("DROP_COUNT", 0)
    case.get("DROP_COUNT")
    count_marks(case)
    case.end(case.cursor + 200)
    return case


def count_part(case, value, offset=None, before=None, drain=True):
    """Count write of value while idle with every beat gone, a strobe on K = value + offset,
    then a start of entry 1 with S = K + NOTICE_MARKED and a switch to idle once it runs.

    before puts the strobe on a sample of the old count instead: "waiting" well before the
    write, so that its mark waits in the framer, and "in flight" on the last sample. Without
    drain the cursor stops at the flip to idle, before the part's last beats have left.
    """
    if before == "waiting":
        case.strobe(case.plan.sample_at(case.cursor))
        case.at(case.cursor + OLD_STROBE_LEAD)
    case.settle_count_write()
    case.put("SAMPLE_COUNT", value)
    first = case.plan.jumps[-1][0]
    if before == "in flight":
        case.strobe(first - 1)
    if offset is not None:
        case.strobe(first + offset)
    seam = case.schedule(1, count=(value + (offset or 0) + NOTICE_MARKED) % model.COUNT_WRAP)
    case.after_start(seam)
    idle = case.schedule(IDLE_TARGET, notice=NOTICE_CHAIN)
    if drain:
        case.after_switch(idle)
    else:
        case.after_flip(idle)
    return seam


def count_marks(case):
    case.label("count writes with strobes, entry 1 bypass")
    case.entry(1, FCW_WIDE, 0, 0, 3)
    for before in ("waiting", "in flight"):
        case.label(f"strobe {before} before a count write, no beat of the next part marked")
        value = 5 * (-(-case.count_at(case.cursor) // 5) + OLD_COUNT_STEP)
        count_part(case, value, before=before)
    for offset in range(MARK_OFFSETS):
        value = 5 * (COUNT_SPREAD * offset % COUNT_INDICES)
        case.label(f"count write of {value}, strobe on K = V + {offset}")
        count_part(case, value, offset, drain=offset < MARK_OFFSETS - 1)

    case.label(f"count write of {WAITING_COUNT} while the last beats wait for release, strobe "
               f"on K = V")
    case.settle_count_write()
    case.put("SAMPLE_COUNT", WAITING_COUNT)
    case.strobe(case.plan.jumps[-1][0])
    seam = case.schedule(1, count=WAITING_COUNT + NOTICE_MARKED)
    case.at(max(case.cursor, case.release(seam + WAITING_TAIL)))


def wrap():
    case = Case("wrap", SEEDS["wrap"], AMP_HALF,
                "Count writes refused by value, a count written near the wrap, a start whose "
                "seam lies just past it, count writes refused while pending and active, a "
                "switch to idle and a start on the other context, then retunes.")
    case.label("count writes refused for their value")
    case.refused("SAMPLE_COUNT", WRAP_COUNT + 3)
    case.refused("SAMPLE_COUNT", model.COUNT_WRAP)
    case.label("count near the wrap")
    case.put("SAMPLE_COUNT", WRAP_COUNT)
    case.get("SAMPLE_COUNT")
    case.entry(0, FCW_FAR, 2, 1, 3)
    case.entry(1, FCW_FAST, 2, 1, 3)
    case.offsets(OFFSETS_B)

    # Context X replays across the wrap and keeps its first beat at r = 3
    case.label("start with its seam just past the wrap")
    first = case.schedule(0, count=WRAP_SEAM_COUNT)
    case.label("count write refused while the start is pending")
    case.refused("SAMPLE_COUNT", 0)
    case.get("SAMPLE_COUNT")
    case.after_start(first)
    case.get("CLK_STATUS")
    case.label("count write refused while a part is active")
    case.refused("SAMPLE_COUNT", WRAP_COUNT)
    case.get("SAMPLE_COUNT")

    # A switch to idle leaves X as the last active context, so the next start runs on Y
    case.label("switch to idle after the wrap")
    idle = case.schedule(IDLE_TARGET, notice=NOTICE_CHAIN)
    case.get("SAMPLE_COUNT")
    case.after_switch(idle)
    case.get("CLK_STATUS")
    case.label("start from idle on context Y")
    seam = case.schedule(1, notice=NOTICE_RETUNE)
    case.after_start(seam)
    case.get("CLK_STATUS")
    case.get("SAMPLE_COUNT")
    return heavy_chain(case, HEAVY[4:], 2, NOTICE_STEP + 76)


CASES = (workload, idle, narrow, seam_up, seam_down, seam_farrow, kinds, backpressure, apb, wrap)


# Files

HEADER = "# generated by tests/cases/generate.py\n"


def scenario_lines(case):
    lines = [HEADER, f"# {case.title}\n", f"SEED {case.seed} {case.amp_shift}\n"]
    timed = []
    for access in case.accesses:
        if access.kind == "W":
            text = f"W {access.cycle} 0x{access.address:03X} 0x{access.data:08X}"
        elif access.kind == "R":
            text = (f"R {access.cycle} 0x{access.address:03X} 0x{access.data:08X} "
                    f"0x{access.mask:08X}")
        elif access.kind == "X":
            text = f"X {access.cycle} 0x{access.address:03X} 0x{access.data:08X}"
        else:
            text = f"E {access.cycle} 0x{access.address:03X}"
        timed.append((access.cycle, 1, text))
        if access.note:
            timed.append((access.cycle, 2, f"# {access.note}"))
    for cycle, level in case.ready_changes:
        timed.append((cycle, 1, f"READY {cycle} {level}"))
    for sample in case.strobes:
        timed.append((case.time.sample_cycle(sample), 1, f"STROBE {sample}"))
    for square in case.squares:
        for column, half in enumerate(square.halves):
            timed.append((case.time.sample_cycle(square.first), 1,
                          f"SQUARE {square.first} {square.last} {column} {half}"))
    for cycle, text in case.labels:
        timed.append((cycle, 0, f"# {text}"))
    for _, _, text in sorted(timed):
        lines.append(text + "\n")
    lines.append(f"END {case.end_cycle}\n")
    return lines


def expectation_lines(case):
    lines = [HEADER]
    for cycle, r in case.drops:
        lines.append(f"# dropped r {r % model.INDEX_WRAP} at tick cycle {cycle}\n")
    for beat in case.beats:
        lines.append(f"B {beat.r} {beat.entry} {beat.symbol} {beat.data:016x} {beat.cycle}\n")
    lines.append(f"D {case.final_drops}\n")
    return lines


def main():
    print(f"{'case':<14}{'cycles':>8}{'beats':>7}{'timed':>7}{'drops':>7}{'symbols':>9}"
          f"  clipped (decimator, mixer, halfband, farrow)")
    for build in CASES:
        for stage in model.CLIPPED:
            model.CLIPPED[stage] = 0
        case = build()
        case.evaluate()
        (HERE / f"{case.name}.scn").write_text("".join(scenario_lines(case)))
        (HERE / f"{case.name}.exp").write_text("".join(expectation_lines(case)))
        timed = sum(1 for beat in case.beats if beat.cycle >= 0)
        symbols = sum(beat.symbol for beat in case.beats)
        clipped = ", ".join(str(value) for value in model.CLIPPED.values())
        print(f"{case.name:<14}{case.end_cycle:>8}{len(case.beats):>7}{timed:>7}"
              f"{len(case.drops):>7}{symbols:>9}  {clipped}")


if __name__ == "__main__":
    main()
