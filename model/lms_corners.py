# ----------------------------------------------------------------------------
# lms_corners.py
# Estimator corner case for the synctip store and iq_lms
# ----------------------------------------------------------------------------
import numpy as np

from atvd_model import frontend as fe

STANDARD    = fe.STANDARD_BG
LINE_SLOTS  = 280
TAIL_LINES  = 8
FIRST_GAP   = 4
CAPTURE     = np.concatenate((np.arange(42, 57), np.arange(123, 138)))
LAST_SLOT   = 137
OMEGA       = 2 * np.pi * fe.PICTURE_OFFSET_HZ[STANDARD] / fe.SLOT_RATE_HZ
SEARCH_MAX  = 500

# Stimulus word fields
GAP_SHIFT     = 36
RESTART_SHIFT = 44


# ----------------------------------------------------------------------------
# Line data
# ----------------------------------------------------------------------------
def tone(level, phase, image):
    position = CAPTURE.astype(float)
    wave = level * np.exp(1j * (OMEGA * position + phase))
    return wave + image * np.conj(wave)


def to_words(values):
    real = np.clip(np.round(values.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


def image_line(rng, image):
    levels = np.where(CAPTURE < 100, 20000.0, 5000.0)
    values = tone(1.0, rng.uniform(0, 2 * np.pi), image) * levels
    values += rng.normal(0, 30, (len(CAPTURE), 2)) @ np.array([1, 1j])
    return to_words(values)


def zero_line(rng):
    return [(0, 0)] * len(CAPTURE)


def constant_line(rng):
    # A constant leaves every q = f^2 - f f' at zero while the notch passes it
    return [(-12345, 23456)] * len(CAPTURE)


def tip_only_line(rng):
    values = tone(12000.0, rng.uniform(0, 2 * np.pi), 0.2 + 0.1j)
    values[CAPTURE >= 100] = 0
    return to_words(values)


def flat_tip_line(rng):
    values = tone(12000.0, rng.uniform(0, 2 * np.pi), 0.2 + 0.1j)
    values[CAPTURE < 100] = 9000 - 4000j
    return to_words(values)


def noise_line(rng):
    sigma = np.where(CAPTURE < 100, 2000.0, 8000.0)
    values = (rng.normal(0, 1, len(CAPTURE)) + 1j * rng.normal(0, 1, len(CAPTURE))) * sigma
    return to_words(values)


def faint_line(rng):
    values = tone(1.0, rng.uniform(0, 2 * np.pi), 0.0001) * np.where(CAPTURE < 100, 20000.0, 5000.0)
    values += rng.normal(0, 3, (len(CAPTURE), 2)) @ np.array([1, 1j])
    return to_words(values)


def line_info(words):
    notch = fe.NOTCH[STANDARD]
    prefilter = fe.PREFILTER[STANDARD]
    return fe.line_error(words[:fe.CAPTURE_LENGTH], words[fe.CAPTURE_LENGTH:], notch, prefilter)


def chosen_line(rng, make, accept, what):
    for _ in range(SEARCH_MAX):
        words = make(rng)
        if accept(line_info(words)):
            return words
    raise SystemExit(f"lms_corners: no line found for {what}")


def porch_wider(info):
    return info.get("coherent") == 0 and "sizes" in info and info["sizes"][1] > info["sizes"][0]


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
# Each block fills one buffer of eight lines. The checks below hold the
# model to the estimator path that the block is there for.
def plain_block(rng, make):
    return [make(rng) for _ in range(fe.STORE_LINES)]


def corner_blocks(rng):
    blocks = [("zero", plain_block(rng, zero_line)),
              ("constant", plain_block(rng, constant_line)),
              ("tip_only", plain_block(rng, tip_only_line)),
              ("flat_tip", plain_block(rng, flat_tip_line)),
              ("porch_wider", [chosen_line(rng, noise_line, porch_wider, "a wider porch sum")
                               for _ in range(fe.STORE_LINES)])]

    # a faint image on every line, until the block's step shift goes negative
    for _ in range(SEARCH_MAX):
        lines = plain_block(rng, faint_line)
        info = fe.lms_block(sum(lines, []), STANDARD, (0, 0), 0)[1]
        if info.get("total", 0) < 0:
            blocks.append(("faint", lines))
            break
    else:
        raise SystemExit("lms_corners: no faint block with a negative step shift")
    return blocks


def limit_blocks(rng, image, sign):
    """Image blocks until the new weight passes the limit once."""
    blocks = []
    acc = (0, 0)
    for count in range(40):
        lines = plain_block(rng, lambda r: image_line(r, image))
        new, info = fe.lms_block(sum(lines, []), STANDARD, acc, min(count, fe.LMS_STEP_UPDATES))
        blocks.append(("image", lines))
        raw = [acc[k] - info["delta"][k] for k in range(2)]
        acc = new
        if any(sign * value > fe.LMS_WEIGHT_LIMIT for value in raw):
            return blocks
    raise SystemExit(f"lms_corners: image {image} does not reach the weight limit")


# ----------------------------------------------------------------------------
# Slot stream and model
# ----------------------------------------------------------------------------
def segment_stream(blocks):
    """Flags (line_start, capture, last, level_ok) and samples of every slot."""
    lines = [line for _, block in blocks for line in block] + [None] * TAIL_LINES
    count = len(lines) * LINE_SLOTS
    flags = np.zeros((count, 4), dtype=np.int64)
    samples = np.zeros((count, 2), dtype=np.int64)
    for number, words in enumerate(lines):
        start = number * LINE_SLOTS
        flags[start, 0] = 1
        if words is None:
            continue
        flags[start + CAPTURE, 1] = 1
        flags[start + CAPTURE, 3] = 1
        flags[start + LAST_SLOT, 2] = 1
        samples[start + CAPTURE] = words
    return flags, samples


def segment_model(flags, samples):
    """Weight loads of one segment from reset: (slot, weight_index, re, im)."""
    full = np.zeros((len(flags), 6), dtype=np.int64)
    full[:, fe.FLAG_LINE_START] = flags[:, 0]
    full[:, fe.FLAG_CAPTURE] = flags[:, 1]
    full[:, fe.FLAG_CAPTURE_LAST] = flags[:, 2]
    full[:, fe.FLAG_LEVEL_OK] = flags[:, 3]
    store = fe.SynctipStore()
    lms = fe.IqLms(STANDARD)
    filled = store.process(samples[:, 0], samples[:, 1], full)
    loads = lms.process(full, filled)
    if len(loads) != len(filled):
        raise SystemExit(f"lms_corners: {len(filled)} fills but {len(loads)} loads")
    return [(index // 4 - fe.LMS_APPLY_DELAY, index % 1024, re, im) for index, re, im in loads], lms


def stimulus_words(flags, samples, rng, restart):
    gaps = np.full(len(flags), fe.SLOT_CYCLES, dtype=np.int64)
    longer = rng.random(len(flags)) < 0.2
    gaps[longer] += rng.integers(1, 4, int(longer.sum()))
    gaps[0] = FIRST_GAP
    words = []
    for n, (gap, flag, (i, q)) in enumerate(zip(gaps, flags, samples)):
        code = (int(flag[0]) << 3) | (int(flag[1]) << 2) | (int(flag[2]) << 1) | int(flag[3])
        word = (int(restart and n == 0) << RESTART_SHIFT) | (int(gap) << GAP_SHIFT) | (code << 32)
        words.append(word | ((q & 0xFFFF) << 16) | (i & 0xFFFF))
    return words


def build(seed=21):
    """Two segments from reset: the corner blocks and the positive limit,
    then the negative limit."""
    rng = np.random.default_rng(seed)
    segments = [corner_blocks(rng) + limit_blocks(rng, -0.9 - 0.3j, 1),
                limit_blocks(rng, 0.9 + 0.3j, -1)]
    words = []
    loads = []
    summary = []
    for number, blocks in enumerate(segments):
        flags, samples = segment_stream(blocks)
        segment_loads, lms = segment_model(flags, samples)
        words += stimulus_words(flags, samples, rng, number > 0)
        loads += segment_loads
        summary.append((blocks, lms))
    return words, loads, summary


# ----------------------------------------------------------------------------
# Paths reached, from the model's intermediate values
# ----------------------------------------------------------------------------
def reached(summary):
    lines = []
    blocks = []
    raw = []
    for _, lms in summary:
        acc = (0, 0)
        for _, _, info in lms.updates:
            lines += info["lines"]
            blocks.append(info)
            if "delta" in info:
                raw += [acc[k] - info["delta"][k] for k in range(2)]
            acc = (acc[0] - info.get("delta", (0, 0))[0], acc[1] - info.get("delta", (0, 0))[1])
            acc = tuple(max(-fe.LMS_WEIGHT_LIMIT, min(fe.LMS_WEIGHT_LIMIT, v)) for v in acc)
    return {
        "zero_power":      sum(1 for line in lines if max(line["pictures"][:2]) == 0),
        "zero_turn":       sum(1 for line in lines if max(line["pictures"][:2]) > 0
                               and max(map(abs, line["pictures"][2:])) == 0),
        "zero_range_sums": sum(1 for line in lines if "sums" in line and "shift_q" not in line),
        "zero_tip_size":   sum(1 for line in lines if "shift_q" in line and not line.get("coherent")
                               and not line.get("quiet") and "sizes" not in line),
        "porch_wider":     sum(1 for line in lines if porch_wider(line)),
        "zero_block":      sum(1 for info in blocks if info.get("skipped")),
        "negative_total":  sum(1 for info in blocks if info.get("total", 0) < 0),
        "delta_limited":   sum(1 for info in blocks if "delta" in info
                               and fe.LMS_DELTA_LIMIT in map(abs, info["delta"])),
        "above_limit":     sum(1 for value in raw if value > fe.LMS_WEIGHT_LIMIT),
        "below_limit":     sum(1 for value in raw if value < -fe.LMS_WEIGHT_LIMIT),
    }
