#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_sound_tables.py
# Designs and writes the sound-path constant tables
# ----------------------------------------------------------------------------
"""Writes model/atvd_model/sound_tables.py, rtl/channel_fir_rom.sv and
rtl/resampler_rom.sv.

Run from the repository root: python3 model/gen_sound_tables.py [--report]
"""

import argparse
import math
import pathlib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------
SLOT_RATE_HZ    = 13.5e6
CIC_RATE_HZ     = SLOT_RATE_HZ / 25
CHANNEL_RATE_HZ = CIC_RATE_HZ / 2
PHASES          = 8

# ----------------------------------------------------------------------------
# Sound carriers above the picture carrier (Hz): carrier 0, carrier 1
# ----------------------------------------------------------------------------
CARRIERS = (
    ("B/G", 5.5e6, 5.7421875e6),
    ("D/K", 6.5e6, 6.2578125e6),
    ("I",   6.0e6, 6.0e6),
    ("L",   6.5e6, 6.5e6),
    ("M/N", 4.5e6, 4.724212e6),
)
PHASE_BITS = 24

# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------
ANGLE_BITS = 20
ITERATIONS = 16

# ----------------------------------------------------------------------------
# CIC decimator
# ----------------------------------------------------------------------------
CIC_ORDER  = 3
CIC_RATIO  = 25
CIC_INPUT  = 16
CIC_OUTPUT = 16

# ----------------------------------------------------------------------------
# Channel filter and resampler prototypes
# ----------------------------------------------------------------------------
COEFF_BITS         = 16
CHANNEL_TAPS       = 32
CHANNEL_PASS_HZ    = 80e3
CHANNEL_STOP_HZ    = 155e3
CHANNEL_BETA       = 7.0
RESAMPLER_TAPS     = 40
RESAMPLER_PASS_HZ  = 15e3
RESAMPLER_STOP_HZ  = 31e3
ALIAS_EDGE_HZ      = 33e3
RESAMPLER_BETA     = 5.0

# ----------------------------------------------------------------------------
# De-emphasis and AM DC removal (Q16)
# ----------------------------------------------------------------------------
DEEMPHASIS_US = (50.0, 75.0)
DC_CORNER_HZ  = 20.0


def phase_word(frequency):
    return int(round(frequency / SLOT_RATE_HZ * (1 << PHASE_BITS)))


def arctangents():
    return [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS)))
            for i in range(ITERATIONS)]


def hogenauer_discards():
    """Bits that each of the 2N+1 CIC register stages may drop (Hogenauer)."""
    order = CIC_ORDER
    ratio = CIC_RATIO
    growth = math.ceil(order * math.log2(ratio))
    full = CIC_INPUT + growth
    output_discard = full - CIC_OUTPUT
    sigma_total = math.sqrt((2.0 ** output_discard) ** 2 / 12.0)
    discards = []
    for stage in range(1, 2 * order + 1):
        if stage <= order:
            length = (ratio - 1) * order + stage
            response = []
            for k in range(length):
                value = 0
                for index in range(k // ratio + 1):
                    value += ((-1) ** index * math.comb(order, index)
                              * math.comb(order - stage + k - ratio * index, k - ratio * index))
                response.append(value)
        else:
            response = [(-1) ** k * math.comb(2 * order + 1 - stage, k)
                        for k in range(2 * order + 2 - stage)]
        variance = sum(v * v for v in response)
        bits = math.floor(-math.log2(math.sqrt(variance)) + math.log2(sigma_total)
                          + 0.5 * math.log2(6.0 / order))
        discards.append(max(bits, 0))
    # Stages never keep more than the stage before
    for stage in range(1, len(discards)):
        discards[stage] = max(discards[stage], discards[stage - 1])
    return full, output_discard, discards


def kaiser_lowpass(length, cutoff, rate, beta, gain):
    centre = (length - 1) / 2
    n = np.arange(length) - centre
    ideal = 2 * cutoff / rate * np.sinc(2 * cutoff / rate * n)
    taps = ideal * np.kaiser(length, beta)
    return taps / taps.sum() * gain


def quantize(taps, scale_bits, total):
    """Round to integers and nudge the largest taps so the sum is exact."""
    values = np.round(taps * (1 << scale_bits)).astype(np.int64)
    error = int(total - values.sum())
    order = np.argsort(-np.abs(taps))
    step = 1 if error > 0 else -1
    index = 0
    while error != 0:
        position = order[index % len(order)]
        mirror = len(values) - 1 - position
        if mirror != position and abs(error) >= 2:
            values[position] += step
            values[mirror] += step
            error -= 2 * step
        elif mirror == position:
            values[position] += step
            error -= step
        index += 1
    return values


def channel_taps():
    taps = kaiser_lowpass(CHANNEL_TAPS, (CHANNEL_PASS_HZ + CHANNEL_STOP_HZ) / 2,
                          CIC_RATE_HZ, CHANNEL_BETA, 1.0)
    return quantize(taps, COEFF_BITS - 1, 1 << (COEFF_BITS - 1))


def resampler_taps():
    """Prototype of 8K-1 taps, padded with two zeros to 8K+1 entries."""
    length = PHASES * RESAMPLER_TAPS - 1
    taps = kaiser_lowpass(length, (RESAMPLER_PASS_HZ + RESAMPLER_STOP_HZ) / 2,
                          CHANNEL_RATE_HZ * PHASES, RESAMPLER_BETA, PHASES)
    values = quantize(taps, COEFF_BITS - 1, PHASES << (COEFF_BITS - 1))
    return np.concatenate([values, [0, 0]])


def q16(value):
    return int(round(value * 65536))


def deemphasis_coefficients():
    return [q16(1 - math.exp(-1 / (CHANNEL_RATE_HZ * tau * 1e-6))) for tau in DEEMPHASIS_US]


def dc_coefficient():
    return q16(1 - math.exp(-2 * math.pi * DC_CORNER_HZ / CHANNEL_RATE_HZ))


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def python_table(name, values):
    lines = [f"{name} = ("]
    for start in range(0, len(values), 8):
        chunk = ", ".join(f"{int(v):6d}" for v in values[start:start + 8])
        lines.append(f"    {chunk},")
    lines.append(")")
    return "\n".join(lines)


def write_python(path, tables):
    full, output_discard, discards = tables["cic"]
    text = [
        "# ----------------------------------------------------------------------------",
        "# sound_tables.py",
        "# Sound-path constants, generated by model/gen_sound_tables.py",
        "# ----------------------------------------------------------------------------",
        "# Generated file: edit the generator, not this file.",
        "",
        python_table("PHASE_WORDS", [w for pair in tables["words"] for w in pair]),
        "",
        python_table("ARCTANGENT", tables["atan"]),
        "",
        f"CIC_FULL_BITS      = {full}",
        f"CIC_OUTPUT_DISCARD = {output_discard}",
        python_table("CIC_DISCARD", discards),
        "",
        python_table("CHANNEL_TAPS", tables["channel"]),
        "",
        python_table("RESAMPLER_TAPS", tables["resampler"]),
        "",
        python_table("DEEMPHASIS_COEFFICIENT", tables["deemphasis"]),
        f"DC_COEFFICIENT = {tables['dc']}",
        "",
    ]
    path.write_text("\n".join(text))


def write_rom(path, module, description, values, symmetric, address_bits, comment):
    unique = (symmetric + 1) // 2
    lines = [
        "// ----------------------------------------------------------------------------",
        f"// {module}.sv",
        f"// {description}",
        "// ----------------------------------------------------------------------------",
        "// Generated by model/gen_sound_tables.py; edit the generator, not this file.",
        f"// {comment}",
        f"module {module} (",
        "  input  logic                    clk,",
        f"  input  logic [{address_bits - 1}:0]            address,",
        "  output logic signed [15:0]      coefficient",
        ");",
        "",
        f"  localparam logic [{address_bits - 1}:0] LAST = {address_bits}'d{symmetric - 1};",
        "",
        f"  logic [{address_bits - 1}:0] folded;",
        "",
        "  // Addresses past the last tap fold to large values and read zero",
        "  assign folded = (address > LAST / 2) ? LAST - address : address;",
        "",
        "  always_ff @(posedge clk) begin",
        "    case (folded)",
    ]
    for index in range(unique):
        value = int(values[index])
        literal = f"16'sd{value}" if value >= 0 else f"-16'sd{-value}"
        lines.append(f"      {address_bits}'d{index:<4d}: coefficient <= {literal};")
    lines += [
        "      default: coefficient <= 16'sd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def response_db(taps, frequency, rate):
    n = np.arange(len(taps))
    value = np.abs(np.sum(taps * np.exp(-2j * np.pi * frequency / rate * n)))
    return 20 * np.log10(max(value, 1e-12))


def report(tables):
    channel = np.array(tables["channel"], dtype=float) / (1 << 15)
    resampler = np.array(tables["resampler"], dtype=float) / (1 << 15) / PHASES
    print("CIC (full bits, output discard, stage discards):", tables["cic"])
    for f in (0, 15e3, 65e3, 80e3, 155e3, 177e3, 242e3):
        print(f"channel {f / 1e3:6.1f} kHz {response_db(channel, f, CIC_RATE_HZ):8.2f} dB")
    worst = max(response_db(resampler, f, CHANNEL_RATE_HZ * PHASES)
                for f in np.arange(ALIAS_EDGE_HZ, CHANNEL_RATE_HZ * 4, 250.0))
    for f in (0, 1e3, 10e3, 15e3, 24e3, 33e3, 54.6875e3):
        print(f"resampler {f / 1e3:7.3f} kHz "
              f"{response_db(resampler, f, CHANNEL_RATE_HZ * PHASES):8.2f} dB")
    print(f"resampler worst beyond {ALIAS_EDGE_HZ / 1e3:.0f} kHz {worst:.2f} dB")
    print("de-emphasis", tables["deemphasis"], "dc", tables["dc"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true")
    arguments = parser.parse_args()

    tables = {
        "words": [(phase_word(c0), phase_word(c1)) for _, c0, c1 in CARRIERS],
        "atan": arctangents(),
        "cic": hogenauer_discards(),
        "channel": channel_taps(),
        "resampler": resampler_taps(),
        "deemphasis": deemphasis_coefficients(),
        "dc": dc_coefficient(),
    }
    write_python(ROOT / "model" / "atvd_model" / "sound_tables.py", tables)
    write_rom(ROOT / "rtl" / "channel_fir_rom.sv", "channel_fir_rom",
              "Channel filter coefficients", tables["channel"], CHANNEL_TAPS, 5,
              f"{CHANNEL_TAPS} symmetric taps, Q15, 540 ksps, pass 80 kHz, stop 155 kHz")
    write_rom(ROOT / "rtl" / "resampler_rom.sv", "resampler_rom",
              "Resampler prototype coefficients", tables["resampler"],
              PHASES * RESAMPLER_TAPS - 1, 9,
              f"{PHASES} x {RESAMPLER_TAPS} prototype, Q15, phase gain 1, pass 15 kHz, stop 31 kHz")
    if arguments.report:
        report(tables)


if __name__ == "__main__":
    main()
