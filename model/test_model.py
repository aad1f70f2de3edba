#!/usr/bin/env python3
"""Self-test of the reference model against facts that do not come from the model itself."""
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coeffs  # noqa: E402
import dfe_model as model  # noqa: E402

# Figures of the specification, typed in here on purpose
SPEC_G = 110
SPEC_SLOTS = 256
SPEC_RELEASE_OFFSET = 1148      # presentation cycle of beat r is 10 r + 1148
SPEC_COUNT_WRAP = 2_684_354_560
SPEC_INDEX_WRAP = 1 << 29
SPEC_ENGINE_MARGIN = 190        # cycles before tick(r + G)

FAILURES = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
    if not condition:
        FAILURES.append(name)


def stream(first, data):
    data = np.asarray(data, dtype=np.int64)
    if data.ndim == 1:
        data = np.repeat(data[:, None], 4, axis=1)
    return model.Stream(first, data, first + np.arange(len(data)))


# Arithmetic and input

def test_rounding():
    halves = np.array([1 << 16, -(1 << 16), 3 << 16, -(3 << 16), 40000 << 17, -(40000 << 17)])
    got = model.round_sat(halves, 17).tolist()
    check("round half up and saturate", got == [1, 0, 2, -1, 32767, -32768], str(got))


def test_input():
    state = 0x1234567 + 0x100 + 5
    expected = []
    for _ in range(3):
        state = (state ^ (state << 13)) % (1 << 32)
        state = state ^ (state >> 17)
        state = (state ^ (state << 5)) % (1 << 32)
        expected.append(((state >> 16) ^ 0x8000) - 0x8000)
    samples = model.adc_samples(5, 0, 3)
    check("xorshift of antenna 0 Q", samples[:, 1].tolist() == expected)
    shifted = model.adc_samples(5, 3, 3)
    check("amplitude shift", (shifted[:, 1] == np.array(expected) >> 3).all())
    square = model.adc_samples(5, 3, 12, [model.Square(2, 9, (3, 1, 2, 4))])
    check("square wave, I0 with half period 3",
          square[:, 0].tolist()[2:9] == [32767] * 3 + [-32768] * 3 + [32767])
    check("square wave, Q0 with half period 1",
          square[:, 1].tolist()[2:9] == [32767, -32768] * 3 + [32767])
    check("xorshift runs on under the square wave",
          (square[9:] == model.adc_samples(5, 3, 12)[9:]).all() and
          (square[:2] == model.adc_samples(5, 3, 12)[:2]).all())
    noise = model.adc_samples(9, 0, 20000)
    check("input spans full scale", noise.min() < -32000 and noise.max() > 32000
          and abs(noise.mean()) < 500)


# Filters

def test_dc_gain():
    for level in (-32768, -12345, 1, 32767):
        samples = np.full((400, 4), level, dtype=np.int64)
        out = model.decimate(samples, np.arange(64, 400, 5))
        check(f"decimator DC gain at {level}", (out == level).all())
        for name, taps in (("HB1", coeffs.H1), ("HB2", coeffs.H2)):
            out = model.halfband(stream(0, [level] * 80), taps).data
            check(f"{name} DC gain at {level}", (out == level).all())
        out = model.farrow(stream(0, [level] * 80), 0).data
        check(f"Farrow DC gain at {level}", (out == level).all())


def test_decimator_direct():
    rng = np.random.default_rng(1)
    samples = rng.integers(-32768, 32768, size=(600, 4))
    newest = np.arange(4, 600, 5)
    got = model.decimate(samples, newest)
    taps = np.array(coeffs.HD, dtype=np.int64)
    padded = np.vstack([np.zeros((59, 4), dtype=np.int64), samples])
    want = []
    for k in newest:
        window = padded[k + 59 - np.arange(60)]
        acc = (taps[:, None] * window).sum(axis=0)
        want.append(np.clip((acc + (1 << 16)) >> 17, -32768, 32767))
    check("decimator equals the direct 60-tap sum", (got == np.array(want)).all())

    impulse = np.zeros((200, 4), dtype=np.int64)
    impulse[77] = 32767
    got = model.decimate(impulse, np.arange(4, 200, 5))[:, 0]
    want = [round(coeffs.HD[5 * n + 4 - 77] * 32767 / 2 ** 17 + 1e-9)
            if 0 <= 5 * n + 4 - 77 < 60 else 0 for n in range(40)]
    check("decimator impulse picks tap 5n+4-k", got.tolist() == want)


def test_halfband_direct():
    rng = np.random.default_rng(2)
    data = rng.integers(-20000, 20000, size=(120, 4))
    for name, taps in (("HB1", coeffs.H1), ("HB2", coeffs.H2)):
        result = model.halfband(stream(7, data), taps)
        ok = True
        for position, m in enumerate(result.index()):
            acc = [sum(taps[t] * int(data[2 * m + 1 - t - 7, lane]) for t in range(len(taps)))
                   for lane in range(4)]
            want = [max(-32768, min(32767, (a + (1 << 16)) >> 17)) for a in acc]
            ok &= result.data[position].tolist() == want
        check(f"{name} equals y[m] = sum h[t] u[2m+1-t]", ok)


def test_represented_index():
    length = 2000
    expect = {1: lambda m: 2 * m - 12, 2: lambda p: 4 * p - 24, 3: lambda q: 8 * q - 48}
    for hb in (1, 2, 3):
        entry = model.Entry(0, 0, hb, 0, 3)
        result = model.entry_stream(stream(100, np.zeros(length)), entry, (0, 0))
        check(f"{hb} HB represented index", (result.r == expect[hb](result.index())).all())

    # An impulse comes out at its own represented index, because the filters are symmetric.
    for hb in (1, 2, 3):
        for position in (1001, 1002, 1004):
            data = np.zeros(length, dtype=np.int64)
            data[position - 100] = 30000
            u = stream(100, data)
            result = u
            for stage in range(hb):
                result = model.halfband(result, coeffs.H1 if stage == 0 else coeffs.H2)
            peak = result.r[np.argmax(result.data[:, 0])]
            step = 1 << hb
            check(f"{hb} HB impulse at {position} peaks at r {peak}",
                  abs(peak - position) < step)


def test_farrow():
    for hb, slope in ((0, 8), (1, 8), (2, 8)):
        first = 40
        index = first + np.arange(300)
        data = slope * index - 3000
        u = model.Stream(first, np.repeat(data[:, None], 4, axis=1),
                         {0: index, 1: 2 * index - 12, 2: 4 * index - 24}[hb])
        result = model.farrow(u, hb)
        k = result.index()
        position = 4 * k / 3 - 1
        want = slope * position - 3000
        check(f"Farrow at {hb} HB interpolates a ramp",
              np.abs(result.data[:, 0] - want).max() <= 1.0)
        r_u = {0: position, 1: 2 * position - 12, 2: 4 * position - 24}[hb]
        check(f"Farrow at {hb} HB represented index is floor of its position",
              (result.r == np.floor(r_u + 1e-9).astype(np.int64)).all())


# NCO and mixer

def test_sine_table():
    index = np.arange(1024)
    s = model.sine(index)
    c = model.cosine(index)
    power = (s * s + c * c) / 32767.0 ** 2
    check("sine and cosine on the unit circle", np.abs(power - 1).max() < 1e-3)
    check("sine is odd about half a turn", (model.sine((index + 512) % 1024) == -s).all())
    angle = 2 * np.pi * (index + 0.5) / 1024
    check("sine table follows sin at the half step", np.abs(s - 32767 * np.sin(angle)).max() <= 1)


def tone(frequency, amplitude, count):
    # frequency in cycles per decimated sample, so f / 5 per input sample
    k = np.arange(count)
    angle = 2 * np.pi * frequency / 5 * k
    rows = np.zeros((count, 4), dtype=np.int64)
    rows[:, 0] = np.round(amplitude * np.cos(angle))
    rows[:, 1] = np.round(amplitude * np.sin(angle))
    rows[:, 2:] = rows[:, :2]
    return rows


def test_tone_to_dc():
    fcw = 1_677_722
    frequency = fcw / 2 ** 24
    samples = tone(frequency, 16000, 8000)
    time = model.TimeBase()
    decimated = time.decimated(samples)
    entry = model.Entry(0, fcw, 0, 0, 3)
    out = model.entry_stream(decimated, entry, (0, 0x400000)).data[20:]
    z0 = out[:, 0] + 1j * out[:, 1]
    z1 = out[:, 2] + 1j * out[:, 3]
    mean = z0.mean()
    spread = np.abs(z0 - mean).max() / abs(mean)
    check("tone at the NCO frequency comes out at 0 Hz", spread < 0.01, f"spread {spread:.4f}")
    check("tone keeps its amplitude through decimator and mixer",
          abs(abs(mean) / 16000 - 1) < 0.02)
    turn = np.angle(z1.mean() / mean) / (2 * np.pi) % 1
    check("phase offset of a quarter turn rotates by -90 degrees", abs(turn - 0.75) < 0.003)

    other = model.entry_stream(decimated, model.Entry(0, 0, 0, 0, 3), (0, 0)).data[20:]
    z = other[:, 0] + 1j * other[:, 1]
    check("tone off the NCO frequency does not reach 0 Hz", abs(z.mean()) < 0.05 * 16000)

    spectrum = np.abs(np.fft.fft(z0))
    check("mixed tone peaks in bin 0", int(np.argmax(spectrum)) == 0)


# Schedules, seams and the framer

def schedule_run(kinds, notice=6300, seed=3, stalls=(), end=None, strobes=()):
    run = model.Run("self-test", seed, 1)
    cursor = 200
    seams = []
    for position, kind in enumerate(kinds):
        run.write(cursor, f"ENTRY_FCW{position}", kind[0])
        run.write(cursor + 32, f"ENTRY_CFG{position}", kind[1] | kind[2] << 4 | kind[3] << 8)
        control = cursor + 96
        count = (control - 16) // 2 + notice
        run.write(cursor + 64, "SCHED_COUNT", count)
        run.write(control, "SCHED_CTRL", position)
        seam = -(-count // 5)
        seams.append(seam)
        wait = seam + (SPEC_G if position else 0)
        cursor = max(control + 200, 10 * wait + 44 + 200)
    for start, length in stalls:
        run.ready(start, 0)
        run.ready(start + length, 1)
    for sample in strobes:
        run.strobe(sample)
    run.end(end or 10 * seams[-1] + SPEC_RELEASE_OFFSET + 3000)
    run.evaluate()
    return run, seams


def test_seam():
    pairs = (((1_000_003, 0, 0, 3), (2_000_003, 3, 0, 3)),
             ((3_000_017, 3, 0, 3), (5_000_011, 0, 0, 1)),
             ((7_000_003, 2, 1, 3), (9_000_001, 1, 1, 2)),
             ((11_000_027, 0, 1, 2), (13_000_027, 2, 0, 3)))
    for old, new in pairs:
        run, (first, seam) = schedule_run((old, new))
        decimated = run.time.decimated(run.samples)
        streams = []
        for position, kind in enumerate((old, new)):
            entry = model.Entry(position, kind[0], kind[1], kind[2], kind[3])
            streams.append(model.entry_stream(decimated, entry, (0, 0)))
        got = {r: (entry, row.tolist()) for r, entry, row in run.stream_beats}
        want = {}
        for r, row in zip(streams[0].r, streams[0].data):
            if first <= r < seam:
                want[int(r)] = (0, row.tolist())
        for r, row in zip(streams[1].r, streams[1].data):
            if r >= seam:
                want[int(r)] = (1, row.tolist())
        last = max(got)
        want = {r: v for r, v in want.items() if r <= last}
        label = f"{old[1]} HB {old[2]} to {new[1]} HB {new[2]}"
        check(f"seam {label}: old stream before N, new from N", got == want)
        beats = [b for b in run.beats]
        check(f"seam {label}: beats timed at 10 r + 1148",
              all(b.cycle == 10 * b.r + SPEC_RELEASE_OFFSET for b in beats))
        check(f"seam {label}: release times increase",
              all(a.cycle < b.cycle for a, b in zip(beats, beats[1:])))
        halves = [(b.data >> 32) == 0 or (b.data & 0xFFFFFFFF) == 0 for b in beats
                  if (b.entry == 1 and new[3] != 3) or (b.entry == 0 and old[3] != 3)]
        check(f"seam {label}: disabled antenna half is 0", all(halves))


def scalar_sine(index):
    quarter = index % 256 if index // 256 % 2 == 0 else 255 - index % 256
    value = math.floor(32767 * math.sin(2 * math.pi * (quarter + 0.5) / 1024) + 0.5)
    return value if index < 512 else -value


def test_first_beat_scalar():
    fcw, offsets, seed = 4_000_037, (0x123456, 0xABCDEF), 8
    run = model.Run("self-test scalar", seed, 0)
    run.write(200, "ENTRY_FCW0", fcw)
    run.write(232, "ENTRY_CFG0", 3 << 8)
    run.write(264, "PHASE_OFFSET0", offsets[0])
    run.write(296, "PHASE_OFFSET1", offsets[1])
    run.write(328, "SCHED_COUNT", 7003)
    run.write(360, "SCHED_CTRL", 0)
    run.end(10 * 1401 + SPEC_RELEASE_OFFSET + 40)
    run.evaluate()
    beat = run.beats[0]
    n = beat.r

    def sample(antenna, component, k):
        state = (0x1234567 + 0x1000 * antenna + 0x100 * component + seed) % (1 << 32)
        for _ in range(k + 1):
            state = (state ^ (state << 13)) % (1 << 32)
            state = state ^ (state >> 17)
            state = (state ^ (state << 5)) % (1 << 32)
        return ((state >> 16) ^ 0x8000) - 0x8000

    word = 0
    for antenna in (0, 1):
        decimated = []
        for component in (0, 1):
            acc = sum(coeffs.HD[t] * sample(antenna, component, 5 * n + 4 - t) for t in range(60))
            decimated.append(max(-32768, min(32767, (acc + (1 << 16)) >> 17)))
        index = ((fcw * n + offsets[antenna]) % (1 << 24)) >> 14
        c, s = scalar_sine((index + 256) % 1024), scalar_sine(index)
        i, q = decimated
        zi = max(-32768, min(32767, (i * c + q * s + (1 << 14)) >> 15))
        zq = max(-32768, min(32767, (q * c - i * s + (1 << 14)) >> 15))
        word |= (zi % 65536) << (32 * antenna) | (zq % 65536) << (32 * antenna + 16)
    check("first beat of a bypass run by scalar arithmetic",
          n == 1401 and beat.data == word and beat.cycle == 10 * n + SPEC_RELEASE_OFFSET,
          f"r {n} data {beat.data:016x} against {word:016x}")


def test_acceptance():
    time = model.TimeBase()
    control = model.RetuneController(time)
    good = model.Entry(0, 1, 1, 0, 3)
    cycle = 1000
    now = time.count_at(cycle)
    verdicts = [control.schedule(cycle, now + 5999, good, (0, 0)).result,
                control.schedule(cycle, SPEC_COUNT_WRAP, good, (0, 0)).result,
                control.schedule(cycle, now + 7000, model.Entry(0, 1, 3, 1, 3), (0, 0)).result,
                control.schedule(cycle, now + 7000, model.Entry(0, 1, 1, 0, 0), (0, 0)).result]
    check("notice, count and entry rejections", verdicts == [2, 3, 3, 3], str(verdicts))
    accepted = control.schedule(cycle, now + 6080, good, (0, 0))
    check("notice just over the bound is accepted", accepted.result == 0)
    check("seam is ceil(S/5)", accepted.seam == -(-(now + 6080) // 5))
    pending = control.schedule(cycle + 400, now + 9000, good, (0, 0))
    check("schedule while pending is rejected", pending.result == 1)

    late = model.TimeBase()
    late.set_count(100, SPEC_COUNT_WRAP - 5 * 1000)
    wrap_control = model.RetuneController(late)
    schedule = wrap_control.schedule(400, 2003, good, (0, 0))
    check("seam past the count wrap", schedule.result == 0
          and schedule.seam % SPEC_INDEX_WRAP == 401, str(schedule.seam % SPEC_INDEX_WRAP))


def test_backpressure():
    bypass = (4_000_037, 0, 0, 3)
    run, (seam,) = schedule_run((bypass,), end=40000)
    stuck = seam + 100
    start = 10 * stuck + SPEC_RELEASE_OFFSET - 5
    kept, _ = schedule_run((bypass,), stalls=((start, 1400),), end=40000)
    check("1,400 cycles low at 122.88 Msps lose nothing", not kept.drops)
    check("every beat comes out", len(kept.beats) == len(run.beats))

    dropping, _ = schedule_run((bypass,), stalls=((start, 1700),), end=40000)
    dropped = [r for _, r in dropping.drops]
    check("1,700 cycles low drop beats", len(dropped) > 0)
    check("first drop is the index 256 after the held beat", dropped[0] == stuck + SPEC_SLOTS,
          f"{dropped[0]} against {stuck + SPEC_SLOTS}")
    check("drops are one run of indices", dropped == list(range(dropped[0], dropped[-1] + 1)))
    # Refusals last while the held index plus the beats drained at one a cycle trails the
    # tick by 256 or more.
    back = start + 1700
    estimate = [t for t in range(stuck, stuck + 400)
                if 10 * t + 44 >= 10 * (stuck + SPEC_SLOTS) + 44
                and t - (stuck + max(0, 10 * t + 44 - back)) >= SPEC_SLOTS]
    check("drop count follows the slot rule", abs(len(estimate) - len(dropped)) <= 1,
          f"{len(dropped)} against {len(estimate)}")
    got = {b.r for b in dropping.beats}
    check("dropped beats are missing from the output", not got & set(dropped))
    check("beats after the drain are timed again",
          dropping.beats[-1].cycle == 10 * dropping.beats[-1].r + SPEC_RELEASE_OFFSET)

    sparse = (4_000_037, 3, 0, 3)
    slow, (slow_seam,) = schedule_run((sparse,), stalls=((start, 1700),), end=40000)
    check("sparse entry drops only indices that carry beats",
          all(r % 8 == 0 for _, r in slow.drops) and len(slow.drops) <= len(dropped) // 8 + 1)


def test_symbol():
    bypass = (4_000_037, 1, 0, 3)
    first_sample = 5 * 1400 + 3
    run, _ = schedule_run((bypass,), strobes=(first_sample, first_sample + 1283), end=30000)
    flagged = [b.r for b in run.beats if b.symbol]
    want = []
    for sample in (first_sample, first_sample + 1283):
        mark = math.ceil(sample / 5)
        want.append(min(b.r for b in run.beats if b.r >= mark))
    check("out_symbol on the first beat at or after ceil(k/5)", flagged == want, str(flagged))


def test_wrap_indices():
    run = model.Run("self-test wrap", 4, 1)
    run.write(200, "SAMPLE_COUNT", SPEC_COUNT_WRAP - 5 * 1500)
    run.write(400, "ENTRY_FCW0", 6_000_001)
    run.write(432, "ENTRY_CFG0", 2 | 1 << 4 | 3 << 8)
    run.write(464, "SCHED_COUNT", SPEC_COUNT_WRAP - 5 * 1500 + 6400)
    run.write(496, "SCHED_CTRL", 0)
    run.end(30000)
    run.evaluate()
    steps = [(b.r - a.r) % SPEC_INDEX_WRAP for a, b in zip(run.beats, run.beats[1:])]
    check("2 HB ratio 3/4 steps of 5, 5, 6 across the index wrap",
          sorted(set(steps)) == [5, 6] and any(b.r < a.r for a, b in zip(run.beats, run.beats[1:])))
    check("release times increase across the wrap",
          all(a.cycle < b.cycle for a, b in zip(run.beats, run.beats[1:])))


def test_refused_count():
    def run_with(refusals):
        run = model.Run("self-test refusal", 5, 1)
        run.write(200, "ENTRY_FCW0", 3_000_017)
        run.write(232, "ENTRY_CFG0", 1 | 3 << 8)
        run.write(264, "SCHED_COUNT", 6400)
        run.write(296, "SCHED_CTRL", 0)
        for cycle, value in refusals:
            run.refuse(cycle, "SAMPLE_COUNT", value)
        run.end(20000)
        run.evaluate()
        return run

    plain = run_with(())
    # a bad value while idle, any value while pending, a good value while active
    try:
        refused = run_with(((40, 7), (600, 0), (16000, 5 * 1000))).beats
    except model.ScenarioError as error:
        refused = str(error)
    check("refused count writes leave every beat and its time",
          refused == plain.beats and len(plain.beats) > 100,
          refused if isinstance(refused, str) else "")
    try:
        run_with(((40, 5 * 1000),))
        accepted = False
    except model.ScenarioError:
        accepted = True
    check("a count write that would be accepted is not taken as refused", accepted)


def test_refused_engine_beat():
    def run_with(read_cycle):
        run = model.Run("self-test refused 3 HB beat", 3, 1)
        run.write(200, "ENTRY_FCW0", 4_000_037)
        run.write(232, "ENTRY_CFG0", 3 | 3 << 8)
        run.write(264, "SCHED_COUNT", 6400)
        run.write(296, "SCHED_CTRL", 0)
        start = 10 * 1380 + SPEC_RELEASE_OFFSET - 5
        run.ready(start, 0)
        run.ready(start + 1700, 1)
        run.read(read_cycle, "DROP_COUNT")
        run.end(40000)
        run.evaluate()
        return run

    late = run_with(39000)
    first_tick, first = late.drops[0]
    last = late.drops[-1][1]
    check("a long stall refuses 3 HB beats", len(late.drops) > 0 and first % 8 == 0)
    check("their count is read once the last may have arrived",
          late.accesses[-1].data == len(late.drops),
          f"{late.accesses[-1].data} against {len(late.drops)}")
    try:
        run_with(first_tick + 200)
        early = "accepted"
    except model.ScenarioError:
        early = "refused"
    check("a count read before a refused engine beat has surely arrived is refused",
          early == "refused")
    arrived = 10 * (last + SPEC_G) + 44 - SPEC_ENGINE_MARGIN
    after = run_with(arrived + 1)
    check("the count is exact once every refused beat is within the engine margin",
          after.accesses[-1].data == len(late.drops))


def count_edge(write_cycle):
    """First clk edge after the request of a count write, from the bench's clocks in ns.

    The bench starts the access at the first pclk edge past write_cycle, and the request crosses
    at the edge that ends its first access cycle, two pclk periods later. The interface gives
    the value to the first sample presented in cycle 6 or later after this edge, or in cycle 7
    or later when the synchronizer misses it.
    """
    period, pclk = 0.814, 1.37
    while math.floor((pclk + 0.1 - 0.407) / period) + 1 - 64 <= write_cycle:
        pclk += 5.0
    return math.ceil((pclk + 10.0 - 0.407) / period) - 64


def count_write_run(offset=None, before=None):
    run = model.Run("self-test count write", 6, 1)
    run.write(200, "ENTRY_FCW0", 4_000_037)
    run.write(232, "ENTRY_CFG0", 3 << 8)
    run.write(264, "SCHED_COUNT", 6400)
    run.write(296, "SCHED_CTRL", 0)
    run.write(13000, "SCHED_COUNT", 12800)
    run.write(13032, "SCHED_CTRL", 0x100)

    # Last beat r = 2559 leaves in cycle 16 + 2 (5 (2559 + G) + 4) + 24 = 26738
    write = 27400
    while count_edge(write) % 2:
        write += 1
    if before == "waiting":
        run.strobe(13500)
    first = (count_edge(write) + 6 - 16) // 2
    if before == "in flight":
        run.strobe(first - 1)
    value = 5 * 20_000
    if offset is not None:
        run.strobe(first + offset)
    count = value + (offset or 0) + 6200
    run.write(write, "SAMPLE_COUNT", value)
    run.write(write + 160, "SCHED_COUNT", count)
    run.write(write + 192, "SCHED_CTRL", 0)
    seam = -(-count // 5)
    release = 16 + 2 * (first + 5 * (seam + SPEC_G) + 4 - value) + 24
    run.end(release + 400)
    run.evaluate()
    return run, seam, release


def test_count_write_marks():
    for offset in (0, 4, 11, 12, 15):
        run, seam, release = count_write_run(offset)
        first = [b for b in run.beats if b.r >= seam]
        marked = [b.r for b in run.beats if b.symbol]
        check(f"strobe on K = V + {offset} after a count write marks the first beat of the part",
              first and first[0].r == seam and first[0].cycle == release and marked == [seam],
              f"marked {marked}, part from {first[0].r if first else None}")
    for before in ("waiting", "in flight"):
        run, seam, _ = count_write_run(before=before)
        marked = [b.r for b in run.beats if b.symbol]
        check(f"count write drops the mark of a strobe {before} before it", marked == [],
              f"marked {marked}")
    time = model.TimeBase()
    time.set_count(100, 350)
    time.set_count(300, 15)
    check("second count write below the running count keeps counts rising",
          time.count_of(41) == 41 and time.count_of(42) == 350 and time.count_of(141) == 449
          and time.count_of(142) == 15 + SPEC_COUNT_WRAP, str(time.jumps))


def waiting_run(value, offset):
    run = model.Run("self-test count write while beats wait", 7, 1)
    run.write(200, "ENTRY_FCW0", 4_000_037)
    run.write(232, "ENTRY_CFG0", 3 << 8)
    run.write(264, "ENTRY_FCW1", 5_000_011)
    run.write(296, "ENTRY_CFG1", 3 << 8)
    run.write(328, "SCHED_COUNT", 6400)
    run.write(360, "SCHED_CTRL", 0)
    run.write(13000, "SCHED_COUNT", 12800)
    run.write(13032, "SCHED_CTRL", 0x100)

    # The bypass part flips to idle just after tick(2560) in cycle
    # 16 + 2 (5 x 2560 + 4) + 20 = 25644, and its beat 2559 would leave in cycle 26738
    write = 25700
    while count_edge(write) % 2:
        write += 1
    first = (count_edge(write) + 6 - 16) // 2
    run.strobe(first + offset)
    count = value + offset + 6200
    run.write(write, "SAMPLE_COUNT", value)
    run.write(write + 160, "SCHED_COUNT", count)
    run.write(write + 192, "SCHED_CTRL", 1)
    seam = -(-count // 5)
    release = 16 + 2 * (first + 5 * (seam + SPEC_G) + 4 - value) + 24
    run.end(release + 400)
    run.evaluate()
    return run, write, first, seam, release


def test_count_write_waiting():
    for value, offset in ((0, 0), (5, 1)):
        run, write, first, seam, release = waiting_run(value, offset)
        old = [b for b in run.beats if b.entry == 0]
        new = [b for b in run.beats if b.entry == 1]

        # Old beat r leaves at the tick of sample 5 (r + G) + 4, which comes before the first
        # tick of the new count only for a sample counted before the write
        kept = [r for r in range(1280, 2560) if 5 * (r + SPEC_G) + 4 < first]
        late = [b.r for b in old if b.cycle > count_edge(write) + 6]
        check(f"count write of {value} after a switch to idle: old beats leave up to the "
              f"first tick of the new count",
              [b.r for b in old] == kept and kept[-1] < 2559 and len(late) >= 2
              and all(b.cycle == 10 * b.r + SPEC_RELEASE_OFFSET for b in old),
              f"{len(old)} old beats, last {old[-1].r if old else None}, {len(late)} after the write")
        check(f"count write of {value}: the other waiting beats are discarded without a count",
              run.final_drops == 0 and run.discarded == list(range(kept[-1] + 1, 2560)),
              f"{len(run.discarded)} discarded, drop count {run.final_drops}")
        marked = [(b.entry, b.r) for b in run.beats if b.symbol]
        check(f"strobe on K = {value} + {offset} marks beat N, and no old beat after the write",
              marked == [(1, seam)] and new and new[0].r == seam and new[0].cycle == release,
              f"marked {marked}")


# Deliberate faults, to see each check fail

def mutate(name):
    if name == "mixer_sign":
        original = model.mix

        def wrong(i, q, phase):
            return original(i, q, (-phase) % model.PHASE_WRAP)
        model.mix = wrong
    elif name == "floor_rounding":
        model.round_sat = lambda acc, shift, stage=None: model.sat16(acc >> shift)
    elif name == "centre_tap":
        original = model.halfband

        def shifted(stream_in, taps):
            result = original(stream_in, taps)
            result.r = result.r + 2
            return result
        model.halfband = shifted
    elif name == "release_latency":
        model.RELEASE_LATENCY += 1
    elif name == "slot_count":
        model.SLOTS -= 1
    elif name == "count_refusal":
        model.RetuneController.set_count_allowed = lambda self, cycle, value: value % 5 == 0
    elif name == "engine_margin":
        model.ENGINE_MARGIN = model.G + 100
    elif name == "marks_kept":
        model.mark_epochs = lambda time, strobes: [len(time.jumps)] * len(strobes)
    elif name == "marks_lost":
        original = model.mark_epochs

        def lost(time, strobes):
            epochs = original(time, strobes)
            return [epoch - 1 if epoch and strobe - time.jumps[epoch - 1][0] < 12 else epoch
                    for strobe, epoch in zip(strobes, epochs)]
        model.mark_epochs = lost
    elif name == "old_beats_marked":
        original = model.takes_mark

        # what an always-armed framer does: an old beat read after a new strobe arrives
        # compares its index with n_s modulo 2^29
        def armed(r, epoch, cycle, mark):
            n_s, mark_epoch, _, strobe_cycle = mark
            if mark_epoch == epoch + 1 and cycle > strobe_cycle:
                return (r - n_s) % model.INDEX_WRAP < model.INDEX_WRAP // 2
            return original(r, epoch, cycle, mark)
        model.takes_mark = armed
    else:
        sys.exit(f"unknown mutation {name}")


MUTATIONS = ("mixer_sign", "floor_rounding", "centre_tap", "release_latency", "slot_count",
             "count_refusal", "engine_margin", "marks_kept", "marks_lost", "old_beats_marked")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", choices=MUTATIONS,
                        help="run with a deliberate fault in the model, which must fail")
    args = parser.parse_args()
    if args.mutate:
        mutate(args.mutate)

    for test in (test_rounding, test_input, test_dc_gain, test_decimator_direct,
                 test_halfband_direct, test_represented_index, test_farrow, test_sine_table,
                 test_tone_to_dc, test_seam, test_first_beat_scalar, test_acceptance,
                 test_backpressure, test_symbol, test_wrap_indices, test_refused_count,
                 test_refused_engine_beat, test_count_write_marks, test_count_write_waiting):
        test()
    if FAILURES:
        print(f"FAILED {len(FAILURES)} checks")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
