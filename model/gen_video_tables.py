#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_video_tables.py
# Designs and writes the video-path constant tables
# ----------------------------------------------------------------------------
"""Writes rtl/video_tables_pkg.sv and model/atvd_model/video_tables.py.

Run from the repository root: python3 model/gen_video_tables.py [--report]
[--check].  With --check nothing is written, and the run fails when a
committed table differs from what the generator makes.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Rates and formats
# ----------------------------------------------------------------------------
SLOT_RATE_HZ      = 13.5e6
NCO_AMPLITUDE     = 2047
NCO_QUARTER       = 256
NYQ_FRACTION_BITS = 11
NYQ_COEFF_LIMIT   = 2047
NYQ_TAP_COUNTS    = (24, 32, 40, 48)
INTERP_HALF_TAPS  = 8
INTERP_FRACTION   = 11
INTERP_PASS       = 0.40

# ----------------------------------------------------------------------------
# Nyquist filter sets (index = set, see NYQ_SET_OF_STANDARD in video.py)
# ----------------------------------------------------------------------------
# name, passband edge, upper stopband edge (Hz), sound carriers checked
NYQ_SETS = (
    ("B/G",       4.8e6, 5.4e6, (5.5e6, 5.7421875e6)),
    ("D/K, I, L", 5.0e6, 5.8e6, (5.85e6, 6.0e6, 6.5e6, 6.552e6)),
    ("M/N",       3.9e6, 4.4e6, (4.5e6,)),
)
NYQ_SLOPE_HZ      = 0.75e6
NYQ_LOWER_STOP_HZ = -1.75e6
NYQ_STOP_WEIGHT   = 5.0
GRID_POINTS       = 4000


def nco_sine_table():
    step = np.pi / 2 / NCO_QUARTER
    angles = (np.arange(NCO_QUARTER) + 0.5) * step
    return [int(v) for v in np.round(NCO_AMPLITUDE * np.sin(angles))]


def nyquist_design(taps, passband, stopband):
    centre = (taps - 1) / 2
    half = taps // 2
    freq = np.linspace(-SLOT_RATE_HZ / 2, SLOT_RATE_HZ / 2, GRID_POINTS, endpoint=False)
    desired = np.zeros(freq.shape)
    weight = np.zeros(freq.shape)

    slope = np.abs(freq) <= NYQ_SLOPE_HZ
    desired[slope] = 1 + freq[slope] / NYQ_SLOPE_HZ
    weight[slope] = 1
    flat = (freq > NYQ_SLOPE_HZ) & (freq <= passband)
    desired[flat] = 2
    weight[flat] = 1
    stop = (freq >= stopband) | (freq <= NYQ_LOWER_STOP_HZ)
    weight[stop] = NYQ_STOP_WEIGHT

    # conjugate-symmetric taps give a real zero-phase response
    used = weight > 0
    omega = 2 * np.pi * freq[used] / SLOT_RATE_HZ
    offset = np.arange(half) - centre
    basis = np.hstack([2 * np.cos(np.outer(omega, offset)), 2 * np.sin(np.outer(omega, offset))])
    root = np.sqrt(weight[used])
    solution, *_ = np.linalg.lstsq(basis * root[:, None], desired[used] * root, rcond=None)
    first = solution[:half] + 1j * solution[half:]
    coeff = np.zeros(taps, complex)
    coeff[:half] = first
    coeff[taps - 1 - np.arange(half)] = np.conj(first)
    scale = 2 ** NYQ_FRACTION_BITS
    real = np.clip(np.round(coeff.real * scale), -NYQ_COEFF_LIMIT, NYQ_COEFF_LIMIT).astype(int)
    imag = np.clip(np.round(coeff.imag * scale), -NYQ_COEFF_LIMIT, NYQ_COEFF_LIMIT).astype(int)
    return [int(v) for v in real], [int(v) for v in imag]


def interp_design():
    omega = np.linspace(0, 2 * np.pi * INTERP_PASS, 400)
    offset = INTERP_HALF_TAPS - 0.5 - np.arange(INTERP_HALF_TAPS)
    basis = 2 * np.cos(np.outer(omega, offset))
    solution, *_ = np.linalg.lstsq(basis, np.ones(len(omega)), rcond=None)
    return [int(v) for v in np.round(solution * 2 ** INTERP_FRACTION)]


def response(real, imag, freq):
    coeff = (np.array(real) + 1j * np.array(imag)) / 2 ** NYQ_FRACTION_BITS
    index = np.arange(len(coeff))
    return np.exp(-2j * np.pi * np.outer(freq, index) / SLOT_RATE_HZ) @ coeff


def nyquist_report(tables):
    lines = ["taps  set        stopband   ripple    slope error  sound rejection (dB)"]
    freq = np.linspace(-SLOT_RATE_HZ / 2, SLOT_RATE_HZ / 2, 2000, endpoint=False)
    for taps in NYQ_TAP_COUNTS:
        for number, (name, passband, stopband, sound) in enumerate(NYQ_SETS):
            real, imag = tables[taps][number]
            gain = np.abs(response(real, imag, freq))
            stop = gain[(freq >= stopband) | (freq <= NYQ_LOWER_STOP_HZ)].max() / 2
            flat = gain[(freq >= NYQ_SLOPE_HZ) & (freq <= passband)]
            inner = freq[np.abs(freq) < NYQ_SLOPE_HZ]
            pair = response(real, imag, inner) + np.conj(response(real, imag, -inner))
            slope = np.abs(np.abs(pair) / 2 - 1).max()
            rejection = " ".join("%.0f" % (-20 * np.log10(np.abs(response(real, imag, np.array([f])))[0] / 2))
                                 for f in sound)
            lines.append("%-5d %-10s %6.1f dB  %5.2f dB  %6.3f       %s" % (
                taps, name, 20 * np.log10(stop), 20 * np.log10(flat.max() / flat.min()), slope, rejection))
    return "\n".join(lines)


def interp_rejection(interp):
    omega = np.linspace(0, 2 * np.pi * INTERP_PASS, 400)
    offset = INTERP_HALF_TAPS - 0.5 - np.arange(INTERP_HALF_TAPS)
    response = 2 * np.cos(np.outer(omega, offset)) @ (np.array(interp) / 2 ** INTERP_FRACTION)
    return -20 * np.log10(np.abs(1 - response).max() / 2)


def check_bounds(tables, interp):
    # lane accumulators are 23 bits and the lane sum 24 bits, so prove no wrap here
    sample = 32768
    for taps in NYQ_TAP_COUNTS:
        for real, imag in tables[taps]:
            terms = [(sample * (abs(r) + abs(i)) + 256) >> 9 for r, i in zip(real, imag)]
            for lane in range(taps // 8):
                assert sum(terms[8 * lane:8 * lane + 8]) < 2 ** 22, (taps, lane)
            assert sum(terms) < 2 ** 23, taps
    terms = [(65536 * abs(c) + 32) >> 6 for c in interp]
    assert sum(terms) + 512 < 2 ** 22


def package_text(sine, tables, interp):
    out = []
    out.append("// " + "-" * 76)
    out.append("// video_tables_pkg.sv")
    out.append("// Generated by model/gen_video_tables.py, do not edit")
    out.append("// " + "-" * 76)
    out.append("")
    out.append("package video_tables_pkg;")
    out.append("")
    out.append("  // NCO quarter-wave sine, sampled at (index + 0.5) steps")
    out.append("  function automatic logic [10:0] nco_sine(input logic [7:0] index);")
    out.append("    case (index)")
    for index, value in enumerate(sine):
        out.append("      8'd%-3d: nco_sine = 11'd%d;" % (index, value))
    out.append("      default: nco_sine = 11'd0;")
    out.append("    endcase")
    out.append("  endfunction")
    out.append("")
    out.append("  // Nyquist taps {real, imaginary}, s12 with %d fraction bits" % NYQ_FRACTION_BITS)
    out.append("  function automatic logic [23:0] nyquist_coeff(input int taps, input int set, input int index);")
    out.append("    nyquist_coeff = 24'd0;")
    out.append("    case (taps)")
    for taps in NYQ_TAP_COUNTS:
        out.append("      %d: case (set)" % taps)
        for number in range(len(NYQ_SETS)):
            real, imag = tables[taps][number]
            out.append("        %d: case (index)" % number)
            for index in range(taps):
                out.append("          %2d: nyquist_coeff = {12'h%03x, 12'h%03x};" % (
                    index, real[index] & 0xFFF, imag[index] & 0xFFF))
            out.append("          default: nyquist_coeff = 24'd0;")
            out.append("        endcase")
        out.append("        default: nyquist_coeff = 24'd0;")
        out.append("      endcase")
    out.append("      default: nyquist_coeff = 24'd0;")
    out.append("    endcase")
    out.append("  endfunction")
    out.append("")
    out.append("  // interpolator odd-phase taps, s12 with %d fraction bits" % INTERP_FRACTION)
    out.append("  function automatic logic [11:0] interp_coeff(input int index);")
    out.append("    case (index)")
    for index, value in enumerate(interp):
        out.append("      %d: interp_coeff = 12'h%03x;" % (index, value & 0xFFF))
    out.append("      default: interp_coeff = 12'd0;")
    out.append("    endcase")
    out.append("  endfunction")
    out.append("")
    out.append("endpackage")
    return "\n".join(out) + "\n"


def python_text(sine, tables, interp):
    out = []
    out.append("# " + "-" * 76)
    out.append("# video_tables.py")
    out.append("# Generated by model/gen_video_tables.py, do not edit")
    out.append("# " + "-" * 76)
    out.append("")
    out.append("NCO_SINE = %r" % (sine,))
    out.append("")
    out.append("# NYQUIST[taps][set] = (real, imaginary)")
    out.append("NYQUIST = {")
    for taps in NYQ_TAP_COUNTS:
        out.append("    %d: (" % taps)
        for real, imag in tables[taps]:
            out.append("        (%r," % (real,))
            out.append("         %r)," % (imag,))
        out.append("    ),")
    out.append("}")
    out.append("")
    out.append("INTERP = %r" % (interp,))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="store_true", help="print the filter figures")
    parser.add_argument("--check", action="store_true", help="compare with the committed tables")
    args = parser.parse_args()

    sine = nco_sine_table()
    tables = {taps: [nyquist_design(taps, passband, stopband) for _, passband, stopband, _ in NYQ_SETS]
              for taps in NYQ_TAP_COUNTS}
    interp = interp_design()
    check_bounds(tables, interp)

    outputs = {
        ROOT / "rtl" / "video_tables_pkg.sv": package_text(sine, tables, interp),
        ROOT / "model" / "atvd_model" / "video_tables.py": python_text(sine, tables, interp),
    }
    stale = 0
    for path, text in outputs.items():
        if args.check:
            if not path.exists() or path.read_text() != text:
                print("stale table: %s" % path.relative_to(ROOT))
                stale += 1
        else:
            path.write_text(text)
    if args.report:
        print(nyquist_report(tables))
        print("interpolator taps", interp)
        print("interpolator image rejection below %.1f MHz: %.1f dB" % (
            INTERP_PASS * SLOT_RATE_HZ / 1e6, interp_rejection(interp)))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
