#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coefficients.py  Fixed filter and default shaping coefficients
# ----------------------------------------------------------------------------
"""Designs the fixed prefilter and halfband of the channel back half and a
default root-raised-cosine set for the shaping FIR.

    python3 model/coefficients.py            writes rtl/channel/dfe_filter_constants.vh
    python3 model/coefficients.py --rrc 32   prints the default shaping set

The prefilter combines the correction of the fifth-order CIC droop with an FIR
approximation of the cubic B-spline prefilter 6 / (z + 4 + z^-1), scaled by
4/3 so that, with the resampler's kernel scaled by 6/8, the two stages have a
gain of r together. Its seven taps are fitted by least squares over the
passband at the CIC output rate (up to 0.1 cycles per sample), with a light
weight towards zero above 0.3, and then searched for the best set with at most
three signed digits per tap and an exact DC gain.
"""

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Prefilter
# ============================================================================

PREFILTER_FRACTION = 10         # coefficient LSB 2^-10
PREFILTER_DC = 1365             # 4/3 in units of 2^-10
PREFILTER_PASSBAND = 0.1        # cycles per CIC output sample
PREFILTER_STOP_WEIGHT = 0.02


PREFILTER_DIGITS = 3             # nonzero signed digits per tap
PREFILTER_SEARCH = 40            # search width around the least-squares taps


def prefilter_target(frequency):
    droop = np.abs(np.sinc(frequency)) ** 5
    spline = 6.0 / (4.0 + 2.0 * np.cos(2.0 * np.pi * frequency))
    return (4.0 / 3.0) * spline / droop


def signed_digits(value):
    """Canonical signed digits of an integer as [(sign, shift)], lowest first."""
    digits = []
    magnitude = abs(value)
    sign = 1 if value >= 0 else -1
    shift = 0
    while magnitude:
        if magnitude & 1:
            digit = 2 - (magnitude & 3)
            digits.append((digit * sign, shift))
            magnitude -= digit
        magnitude >>= 1
        shift += 1
    return digits


def prefilter():
    """Unique taps h0 (outer) .. h3 (centre) as integers, LSB 2^-10.

    Each tap has at most three signed digits, so the RTL multiplies by
    selecting and adding three shifted copies of the sample pair."""
    frequency = np.linspace(0.0, 0.5, 2001)
    passband = frequency <= PREFILTER_PASSBAND
    basis = np.stack([2.0 * np.cos(6.0 * np.pi * frequency),
                      2.0 * np.cos(4.0 * np.pi * frequency),
                      2.0 * np.cos(2.0 * np.pi * frequency),
                      np.ones_like(frequency)], axis=1)

    # light pull towards zero above 0.3 keeps the taps small
    weight = np.where(passband, 1.0, 0.0) + np.where(frequency > 0.3, PREFILTER_STOP_WEIGHT, 0.0)
    target = np.where(passband, prefilter_target(frequency), 0.0)
    taps, *_ = np.linalg.lstsq(basis * weight[:, None], target * weight, rcond=None)
    start = [int(round(value * (1 << PREFILTER_FRACTION))) for value in taps]

    def error(candidate):
        response = basis @ (np.array(candidate, dtype=float) / (1 << PREFILTER_FRACTION))
        return float(np.sum((weight * (response - target)) ** 2))

    # the centre tap makes the DC gain exact
    choices = [[value for value in range(centre - PREFILTER_SEARCH, centre + PREFILTER_SEARCH + 1)
                if len(signed_digits(value)) <= PREFILTER_DIGITS] for centre in start[:3]]
    best = None
    for outer in choices[0]:
        for middle in choices[1]:
            for inner in choices[2]:
                centre = PREFILTER_DC - 2 * (outer + middle + inner)
                if len(signed_digits(centre)) > PREFILTER_DIGITS:
                    continue
                candidate = [outer, middle, inner, centre]
                score = error(candidate)
                if best is None or score < best[0]:
                    best = (score, candidate)
    return best[1]


# ============================================================================
# Halfband
# ============================================================================

def halfband():
    """Maximally flat 7-tap halfband [-1 0 9 16 9 0 -1] / 32 as (outer, inner, centre)."""
    # Lagrange half-sample interpolator of order 3 gives the odd taps
    nodes = np.array([-1.5, -0.5, 0.5, 1.5])
    weights = []
    for index, node in enumerate(nodes):
        others = np.delete(nodes, index)
        weights.append(np.prod(-others) / np.prod(node - others))
    outer = int(round(weights[0] * 16))
    inner = int(round(weights[1] * 16))
    return outer, inner, 16


HALFBAND_SHIFT = 5


# ============================================================================
# Root-raised-cosine shaping set
# ============================================================================

RRC_ROLLOFF = 0.25
RRC_FRACTION = 15


def rrc(taps, rolloff=RRC_ROLLOFF):
    """Default shaping set: taps/2 coefficients, outer pair first, Q1.15, unit DC gain."""
    time = (np.arange(taps) - (taps - 1) / 2.0) / 2.0
    response = np.zeros(taps)
    for index, t in enumerate(time):
        if abs(abs(4.0 * rolloff * t) - 1.0) < 1e-9:
            response[index] = (rolloff / np.sqrt(2.0)) * (
                (1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
        else:
            numerator = (np.sin(np.pi * t * (1 - rolloff))
                         + 4 * rolloff * t * np.cos(np.pi * t * (1 + rolloff)))
            denominator = np.pi * t * (1 - (4 * rolloff * t) ** 2)
            response[index] = numerator / denominator
    response /= response.sum()
    half = response[:taps // 2]
    return [int(round(value * (1 << RRC_FRACTION))) for value in half]


def coefficient_words(coefficients):
    """COEF_SHADOW words: coefficient 2i in [15:0], 2i+1 in [31:16]."""
    padded = list(coefficients) + [0] * (len(coefficients) % 2)
    words = []
    for index in range(0, len(padded), 2):
        words.append(((padded[index + 1] & 0xFFFF) << 16) | (padded[index] & 0xFFFF))
    return words


# ============================================================================
# Verilog constants
# ============================================================================

def verilog_header():
    taps = prefilter()
    outer, inner, centre = halfband()
    lines = [
        "// ----------------------------------------------------------------------------",
        "// dfe_filter_constants.vh  Fixed prefilter and halfband coefficients",
        "// ----------------------------------------------------------------------------",
        "// Generated by model/coefficients.py; do not edit.",
        "",
        "// prefilter taps, outer (0) to centre (3), LSB 2^-10",
    ]
    for index, value in enumerate(taps):
        lines.append("`define PREFILTER_TAP_%d       %6d" % (index, value))
    lines.append("")
    lines.append("// each tap as three signed digits: sign (-1, 0, 1) and shift")
    for index, value in enumerate(taps):
        digits = signed_digits(value)
        digits += [(0, 0)] * (PREFILTER_DIGITS - len(digits))
        for term, (sign, shift) in enumerate(digits):
            lines.append("`define PREFILTER_SIGN_%d_%d    %6d" % (index, term, sign))
            lines.append("`define PREFILTER_SHIFT_%d_%d   %6d" % (index, term, shift))
    lines += [
        "",
        "`define HALFBAND_OUTER       %6d" % outer,
        "`define HALFBAND_INNER       %6d" % inner,
        "`define HALFBAND_CENTRE      %6d" % centre,
        "",
    ]
    return "\n".join(lines)


def main(arguments):
    if arguments[:1] == ["--rrc"]:
        taps = int(arguments[1])
        for value in rrc(taps):
            print(value)
        return
    path = os.path.join(ROOT, "rtl", "channel", "dfe_filter_constants.vh")
    with open(path, "w") as handle:
        handle.write(verilog_header())
    print("wrote", path)


if __name__ == "__main__":
    main(sys.argv[1:])
