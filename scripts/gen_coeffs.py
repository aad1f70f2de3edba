#!/usr/bin/env python3
"""Generate the fixed filter coefficients and the sine table of Cahow-DFE.

Writes rtl/gen/dfe_coeff_pkg.sv, model/coeffs.py and doc/gen/filter_responses.rst, and
checks the folded read orders of the engine's halfband blocks.
Run from the repository root: python3 scripts/gen_coeffs.py
"""
import math
import sys
from pathlib import Path

import numpy as np

COEFF_FRAC = 17
UNITY = 1 << COEFF_FRAC
COEFF_MAX = (1 << 17) - 1
COEFF_MIN = -(1 << 17)

ROOT = Path(__file__).resolve().parent.parent


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def quantize(taps):
    return [round_half_away(t * UNITY) for t in taps]


def fix_sum_symmetric(coeffs, target, pair_index):
    # Symmetric filters keep their symmetry: the residual goes onto one tap pair.
    residual = target - sum(coeffs)
    length = len(coeffs)
    mirror = length - 1 - pair_index
    if mirror == pair_index:
        coeffs[pair_index] += residual
    else:
        if residual % 2:
            raise ValueError("odd residual on a symmetric pair")
        coeffs[pair_index] += residual // 2
        coeffs[mirror] += residual // 2
    return coeffs


def decimator_taps():
    # Weighted least squares, 0 to 50 MHz pass and 72.88 MHz up stop at 614.4 Msps.
    length = 60
    rate = 614.4
    centre = (length - 1) / 2
    freqs = np.concatenate([np.linspace(0, 50.0, 400), np.linspace(72.88, rate / 2, 1200)])
    weight = np.sqrt(np.concatenate([np.ones(400), 10.0 * np.ones(1200)]))
    wanted = np.concatenate([np.ones(400), np.zeros(1200)])
    basis = np.array([[2 * np.cos(2 * np.pi * f / rate * (centre - k)) for k in range(length // 2)]
                      for f in freqs])
    half = np.linalg.lstsq(basis * weight[:, None], wanted * weight, rcond=None)[0]
    taps = quantize(list(half) + list(half[::-1]))
    return fix_sum_symmetric(taps, UNITY, length // 2 - 1)


def halfband_taps(length, beta):
    centre = (length - 1) // 2
    window = np.kaiser(length, beta)
    taps = []
    for t in range(length):
        offset = t - centre
        if offset == 0:
            taps.append(UNITY // 2)
        elif offset % 2 == 0:
            taps.append(0)
        else:
            taps.append(round_half_away(0.5 * np.sinc(offset / 2) * window[t] * UNITY))
    # Only the taps next to the centre carry the residual, so the zeros stay zero.
    return fix_sum_symmetric(taps, UNITY, centre - 1)


def lagrange_weights(mu):
    points = [-1, 0, 1, 2]
    weights = []
    for j in points:
        value = 1.0
        for m in points:
            if m != j:
                value *= (mu - m) / (j - m)
        weights.append(value)
    taps = quantize(weights)
    largest = max(range(4), key=lambda i: abs(taps[i]))
    taps[largest] += UNITY - sum(taps)
    return taps


def sine_quarter():
    return [round_half_away(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]


def response_db(taps, freqs, rate):
    values = []
    for f in freqs:
        acc = sum(c * np.exp(-2j * np.pi * f / rate * t) for t, c in enumerate(taps))
        values.append(20 * math.log10(max(abs(acc) / UNITY, 1e-12)))
    return values


def band_summary(taps, rate, passband, stopband):
    pass_freqs = np.linspace(0, passband, 64)
    stop_freqs = np.linspace(stopband, rate / 2, 256)
    pass_db = response_db(taps, pass_freqs, rate)
    stop_db = response_db(taps, stop_freqs, rate)
    return max(pass_db) - min(pass_db), -max(stop_db)


# Odd-offset read order of a halfband block for LANES = 4, 5 and 6. Read k is the sample
# 2 m0 + 1 - (N_s - 1) + 2k, and lane b pairs read k with read N_s // 2 + 2b - k. Each lane half
# holds one sample, so a pair is folded when its first read finds the hold free. An
# exhaustive search over the read orders found these, which leave the fewest pairs
# unfolded under that rule.
FOLD_ORDERS = {
    (13, 4): [0, 2, 15, 13, 4, 11, 6, 9, 8, 7, 10, 5, 12, 3, 1, 14, 16],
    (13, 5): [0, 2, 17, 15, 4, 13, 6, 11, 8, 9, 10, 7, 12, 5, 1, 14, 3, 16],
    (13, 6): [0, 2, 6, 15, 17, 13, 4, 11, 8, 9, 10, 7, 3, 12, 1, 14, 16, 5, 18],
    (7, 4): [0, 2, 1, 9, 7, 4, 5, 6, 8, 3, 10],
    (7, 5): [0, 2, 7, 1, 8, 9, 6, 3, 4, 11, 5, 10],
    (7, 6): [0, 10, 7, 2, 5, 4, 3, 12, 11, 6, 1, 8, 9],
}
FOLD_WIDTH = 19


def fold_roles(half, lanes, order):
    """Role of every lane at every odd read: '.' none, 'H' hold, 'P' pair, 'S' single."""
    roles = []
    for lane in range(lanes):
        held = None
        seen = set()
        row = []
        for k in order:
            tap = 2 * half + 2 * lane - 2 * k
            partner = half + 2 * lane - k
            if tap < 0 or tap > 2 * half:
                row.append(".")
            elif held == partner:
                row.append("P")
                held = None
            elif partner in seen or held is not None:
                row.append("S")
            else:
                row.append("H")
                held = k
            seen.add(k)
        if held is not None:
            sys.exit(f"fold order {order}: lane {lane} ends with a held sample")
        roles.append("".join(row))
    return roles


def check_fold_orders():
    for (half, lanes), order in FOLD_ORDERS.items():
        if sorted(order) != list(range(half + lanes)):
            sys.exit(f"fold order for {half}, {lanes} is not a permutation")
        if half == 7:
            # Set word j of the HB1 or HB2 block before is written three cycles before
            # the earliest read at step j - 2, so the newest reads must not come too early.
            for step, k in enumerate(order):
                word = 1 - 2 * half + 2 * k - lanes
                if word > step + 2:
                    sys.exit(f"fold order for {half}, {lanes}: read {k} at step {step} is too early")
        fold_roles(half, lanes, order)


def check_range(name, taps):
    for c in taps:
        if c < COEFF_MIN or c > COEFF_MAX:
            sys.exit(f"{name}: coefficient {c} outside 18 bits")


def sv_array(name, width, values):
    body = ",\n".join(f"    {'-' if v < 0 else ''}{width}'sd{abs(v)}" for v in values)
    return f"  localparam logic signed [{width - 1}:0] {name} [{len(values)}] = '{{\n{body}\n  }};\n"


def fold_array():
    rows = []
    for lanes in (4, 5, 6):
        kinds = []
        for half in (13, 7):
            order = FOLD_ORDERS[(half, lanes)]
            padded = order + [0] * (FOLD_WIDTH - len(order))
            kinds.append("'{" + ", ".join(f"5'd{k}" for k in padded) + "}")
        rows.append("    '{\n      " + ",\n      ".join(kinds) + "\n    }")
    body = ",\n".join(rows)
    return (f"  // Odd-offset read order of HB1 and HB2/HB3 blocks, by LANES - 4\n"
            f"  localparam logic [4:0] FOLD_ORDER [3][2][{FOLD_WIDTH}] = '{{\n{body}\n  }};\n")


def main():
    hd = decimator_taps()
    h1 = halfband_taps(27, 6.0)
    h2 = halfband_taps(15, 4.0)
    w13 = lagrange_weights(1 / 3)
    w23 = lagrange_weights(2 / 3)
    sinq = sine_quarter()
    check_fold_orders()

    for name, taps in (("HD", hd), ("H1", h1), ("H2", h2), ("W13", w13), ("W23", w23)):
        check_range(name, taps)
        if sum(taps) != UNITY:
            sys.exit(f"{name}: DC gain is not unity")
    if hd != hd[::-1] or h1 != h1[::-1] or h2 != h2[::-1]:
        sys.exit("symmetric filter lost its symmetry")

    sv = ["// Generated by scripts/gen_coeffs.py. Do not edit.\n",
          "package dfe_coeff_pkg;\n\n",
          sv_array("HD", 18, hd[:30]),
          "\n",
          sv_array("H1", 18, h1),
          "\n",
          sv_array("H2", 18, h2),
          "\n",
          sv_array("W13", 18, w13),
          "\n",
          sv_array("W23", 18, w23),
          "\n",
          sv_array("SINQ", 16, sinq),
          "\n",
          fold_array(),
          "\nendpackage\n"]
    (ROOT / "rtl/gen").mkdir(parents=True, exist_ok=True)
    (ROOT / "rtl/gen/dfe_coeff_pkg.sv").write_text("".join(sv))

    py = ["# Generated by scripts/gen_coeffs.py. Do not edit.\n",
          f"HD = {hd}\n", f"H1 = {h1}\n", f"H2 = {h2}\n",
          f"W13 = {w13}\n", f"W23 = {w23}\n", f"SINQ = {sinq}\n"]
    (ROOT / "model/coeffs.py").write_text("".join(py))

    rows = [
        ("Decimator, 60 taps at 614.4 Msps", hd, 614.4, 50.0, 72.88),
        ("HB1, 27 taps at 122.88 Msps", h1, 122.88, 20.0, 41.44),
        ("HB2 and HB3, 15 taps at 61.44 and 30.72 Msps", h2, 61.44, 10.0, 20.72),
    ]
    lines = [".. Generated by scripts/gen_coeffs.py. Do not edit.\n\n",
             ".. list-table:: Filter responses of the fixed coefficients\n",
             "   :header-rows: 1\n\n",
             "   * - Filter\n     - Passband (MHz)\n     - Ripple (dB)\n",
             "     - Stopband from (MHz)\n     - Attenuation (dB)\n"]
    for name, taps, rate, passband, stopband in rows:
        ripple, atten = band_summary(taps, rate, passband, stopband)
        lines.append(f"   * - {name}\n     - 0 to {passband:g}\n     - {ripple:.3f}\n"
                     f"     - {stopband:g}\n     - {atten:.1f}\n")
    (ROOT / "doc/gen").mkdir(parents=True, exist_ok=True)
    (ROOT / "doc/gen/filter_responses.rst").write_text("".join(lines))


if __name__ == "__main__":
    main()
