#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lms_convergence.py
# Convergence of the I/Q estimator in the model
# ----------------------------------------------------------------------------
import argparse
import pathlib
import sys
from multiprocessing import Pool

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))
sys.path.insert(0, str(HERE))

from atvd_model import carrier as cl    # noqa: E402
from atvd_model import frontend as fe   # noqa: E402
import tv_signal as tv                   # noqa: E402

ADC_SAMPLES_PER_LINE = 3456
PROCESSES            = 3
IMAGE_LIMIT          = 0.006           # weight error at the last update (-44.4 dB)
LINE_HZ              = 15625.0
BG_SECOND            = 5.7421875e6
DK_SECOND            = 6.2578125e6

# ----------------------------------------------------------------------------
# Cases: name, standard, lines, imbalance (dB, deg), start weight, sound,
# burst, carrier error (Hz).  A sound entry is (spacing, level dB, FM
# deviation, tone, phase, AM depth).
# ----------------------------------------------------------------------------
CASES = [
    ("bg_mirror",         0, 240, (0.5, 3.0),  0j,             [(5.5e6, -13.0)], True, 0.0),
    ("bg_mirror_start_a", 0, 240, (0.5, 3.0),  -0.05 + 0.04j,  [(5.5e6, -13.0)], True, 0.0),
    ("bg_mirror_start_b", 0, 240, (-0.9, -4.0), 0.06 + 0.06j,  [(5.5e6, -13.0)], True, 0.0),
    ("bg_a2_fm",          0, 240, (-1.0, -5.0), 0j,
     [(5.5e6, -13.0, 25e3, 1000.0), (BG_SECOND, -20.0, 25e3, 3000.0)], True, 3000.0),
    ("bg_mirror_offset",  0, 240, (0.5, 3.0),  0j, [(5.5e6, -13.0), (BG_SECOND, -20.0)], True, 3000.0),
    ("dk",                1, 240, (0.3, 6.0),  0j,             None, True, -2000.0),
    ("i",                 2, 240, (0.6, -2.0), 0.02j,          None, True, 0.0),
    ("l",                 3, 240, (-0.8, 2.0), 0j,             None, False, 1000.0),
    ("mn",                4, 240, (1.0, -3.0), 0j,             None, True, 0.0),

    # full FM deviation, strongest carriers, offsets over the pull-in range
    ("bg_a2_50k",         0, 240, (0.5, 3.0),  0j,
     [(5.5e6, -13.0, 50e3, 15000.0), (BG_SECOND, -20.0, 50e3, 1000.0)], True, -5000.0),
    ("bg_mono_50k",       0, 240, (-1.0, -5.0), 0j, [(5.5e6, -10.0, 50e3, 1000.0)], True, 2000.0),
    ("bg_mirror_strong",  0, 240, (0.5, 3.0),  -0.05 + 0.04j,  [(5.5e6, -10.0)], True, 0.0),
    ("bg_mirror_weak",    0, 240, (-0.9, -4.0), 0.06 + 0.06j,  [(5.5e6, -20.0)], True, 0.0),
    ("bg_half_line",      0, 240, (0.5, 3.0),  0j, [(5.5e6, -13.0), (BG_SECOND, -20.0)], True, LINE_HZ / 4),
    ("bg_line",           0, 240, (0.5, 3.0),  0j, [(5.5e6, -13.0), (BG_SECOND, -20.0)], True, LINE_HZ / 2),
    ("bg_a2_m20k",        0, 240, (-1.0, -5.0), 0j,
     [(5.5e6, -13.0, 25e3, 1000.0), (BG_SECOND, -20.0, 25e3, 3000.0)], True, -20000.0),
    ("bg_a2_50k_off",     0, 240, (0.5, 3.0),  0j,
     [(5.5e6, -13.0, 50e3, 1000.0), (BG_SECOND, -20.0, 50e3, 3000.0)], True, 50000.0),
    ("bg_a2_m100k",       0, 240, (0.5, 3.0),  0j,
     [(5.5e6, -13.0, 50e3, 15000.0), (BG_SECOND, -20.0, 50e3, 1000.0)], True, -100000.0),
    ("dk_a2_50k",         1, 240, (0.3, 6.0),  0j,
     [(6.5e6, -10.0, 50e3, 1000.0), (DK_SECOND, -17.0, 50e3, 3000.0)], True, 1000.0),
    ("i_fm_50k",          2, 240, (0.6, -2.0), 0j, [(6.0e6, -10.0, 50e3, 400.0)], True, 4000.0),
    ("l_am",              3, 240, (-0.8, 2.0), 0j, [(6.5e6, -10.0, 0.0, 1000.0, 1.3, 0.8)], False, -6000.0),
    ("mn_fm",             4, 240, (1.0, -3.0), 0j, [(4.5e6, -7.0, 25e3, 15000.0)], True, 3000.0),
    ("mn_100k",           4, 240, (1.0, -3.0), 0j, [(4.5e6, -7.0, 25e3, 1000.0)], True, 100000.0),
]


def run_case(case, seed=2):
    name, standard, lines, imbalance, start, sound, burst, carrier_error = case
    sig = tv.Signal(standard=standard, gain_error_db=imbalance[0], phase_error_deg=imbalance[1],
                    sound=sound, burst=burst, carrier_error_hz=carrier_error, first_line=300,
                    seed=seed)
    i, q, _ = tv.synthesize(sig, lines * ADC_SAMPLES_PER_LINE)
    front = fe.FrontEnd(standard, initial_weight=(start.real, start.imag))
    result = front.run(i, q)
    target = tv.true_weight(sig)
    track = [start] + [(w[0] + 1j * w[1]) / 2 ** 15 for _, w, _ in result["updates"]]
    coherent = [info.get("coherent", 0) for _, _, info in result["updates"]]
    return name, target, np.array(track), coherent


def image_db(error):
    return 20 * np.log10(max(abs(error), 1e-6))


# ----------------------------------------------------------------------------
# Capture windows with the weight held
# ----------------------------------------------------------------------------
def windows(standard, weight, sound, lines=60, burst=True, gain_db=0.5, phase_deg=3.0,
            carrier_error=0.0, noise=0.0):
    sig = tv.Signal(standard=standard, gain_error_db=gain_db, phase_error_deg=phase_deg,
                    sound=sound, burst=burst, first_line=300, noise_rms=noise,
                    carrier_error_hz=carrier_error)
    i, q, _ = tv.synthesize(sig, lines * ADC_SAMPLES_PER_LINE)
    front = fe.FrontEnd(standard, initial_weight=(weight.real, weight.imag), lms_enable=1)
    front.lms.process = lambda *args, **kwargs: []
    captured = []
    store = front.store.process

    def keep(*args, **kwargs):
        filled = store(*args, **kwargs)
        captured.extend(filled)
        return filled

    front.store.process = keep
    front.run(i, q)
    blocks = []
    slots = []
    for slot, _, words in captured:
        data = np.array([a + 1j * b for a, b in words], dtype=complex).reshape(fe.STORE_LINES, 2, -1)
        blocks.append(data)
        slots.append(slot)
    return sig, blocks, np.array(slots)


def plan_error(block, standard):
    """The plan's term: sound carrier from the window average of the first
    sound mixer, mixed back and subtracted, then sum of y^2."""
    picture = fe.PICTURE_OFFSET_HZ[standard]
    omega = 2 * np.pi * (picture + fe.SOUND_SPACING_HZ[standard]) / fe.SLOT_RATE_HZ
    total = 0j
    for line in block:
        tip = line[0]
        n = np.arange(len(tip))
        mixer = tip * np.exp(-1j * omega * n)
        sound = mixer.mean() * np.exp(1j * omega * n)
        total += np.sum((tip - sound) ** 2)
    return total


def level_difference(block):
    """Release 1.0 error, p2 Q1 - p1 Q2 on the block sums, in floating point."""
    q = np.sum(block[:, :, 1:-1] ** 2 - block[:, :, :-2] * block[:, :, 2:], axis=(0, 2))
    notch = fe.NOTCH[0]
    k1 = (notch[0] + 1j * notch[1]) / 8192
    k2 = (notch[2] + 1j * notch[3]) / 8192
    g = block[:, :, 2:] - k1 * block[:, :, 1:-1] + k2 * block[:, :, :-2]
    p1, p2 = np.sqrt(np.sum(np.abs(g) ** 2, axis=(0, 2)))
    return p2 * q[0] - p1 * q[1]


def residual_figures(name, sound, carrier_error, gain_db, phase_deg):
    """Residual of the level difference per block, against its useful term,
    in weight units: the same windows with and without the sound carriers,
    and without the imbalance for the slope."""
    _, full, slots = windows(0, 0j, sound, 240, True, gain_db, phase_deg, carrier_error)
    _, quiet, _ = windows(0, 0j, [], 240, True, gain_db, phase_deg, carrier_error)
    sig, plain, _ = windows(0, 0j, [], 240, True, 0.0, 0.0, carrier_error)
    count = min(len(full), len(quiet), len(plain))
    useful = np.array([level_difference(quiet[k]) - level_difference(plain[k]) for k in range(count)])
    target = tv.true_weight(tv.Signal(gain_error_db=gain_db, phase_error_deg=phase_deg))
    slope = np.mean(useful) / -target
    residual = np.array([level_difference(full[k]) - level_difference(quiet[k]) for k in range(count)])
    residual = residual / slope
    turns = np.diff(np.unwrap(np.angle(residual))) / (2 * np.pi)
    spacing = np.median(np.diff(slots[:count])) / fe.SLOT_RATE_HZ
    rotation = 2 * carrier_error * spacing
    predicted = (rotation - np.round(rotation)) / spacing
    measured = np.median(turns) / spacing
    print(f"{name}: useful {abs(target):.4f}, residual per block mean {np.mean(abs(residual)):.4f} "
          f"max {np.max(abs(residual)):.4f}, block mean of the residual {abs(np.mean(residual)):.4f}")
    print(f"{'':{len(name)}s}  block spacing {spacing * 1e6:.0f} us, residual turn per block median "
          f"{np.median(turns):+.3f} spread {np.std(turns):.3f}, alias {measured:+.0f} Hz "
          f"(2 x offset folded on the block rate {predicted:+.0f} Hz)")
    return residual, measured, predicted, np.std(turns)


# ----------------------------------------------------------------------------
# Estimator and carrier loop through a clock stop and a carrier step
# ----------------------------------------------------------------------------
SCALE_LINES      = 260
SCALE_STOP_LINE  = 110                 # clk_adc stop: samples missing from here
SCALE_STOP       = 10000               # ADC samples missing (185 us)
SCALE_STEP_LINE  = 170                 # carrier re-acquisition: step from here
SCALE_STEP_HZ    = LINE_HZ
SCALE_SOUND      = [(5.5e6, -13.0, 25e3, 1000.0), (BG_SECOND, -20.0, 25e3, 3000.0)]


def scale_run(lms_enable, start):
    """Front end and carrier loop over a B/G signal with a clock stop and a
    carrier step.  The estimator runs from start, or is held at start."""
    count = SCALE_LINES * ADC_SAMPLES_PER_LINE
    before = tv.Signal(standard=0, gain_error_db=0.5, phase_error_deg=3.0, sound=SCALE_SOUND,
                       carrier_error_hz=3000.0, first_line=300, seed=7)
    after = tv.Signal(standard=0, gain_error_db=0.5, phase_error_deg=3.0, sound=SCALE_SOUND,
                      carrier_error_hz=3000.0 + SCALE_STEP_HZ, first_line=300, seed=7)
    i_before, q_before, _ = tv.synthesize(before, count)
    i_after, q_after, _ = tv.synthesize(after, count)
    stop = SCALE_STOP_LINE * ADC_SAMPLES_PER_LINE
    step = SCALE_STEP_LINE * ADC_SAMPLES_PER_LINE
    adc_i = np.concatenate((i_before[:stop], i_before[stop + SCALE_STOP:step], i_after[step:]))
    adc_q = np.concatenate((q_before[:stop], q_before[stop + SCALE_STOP:step], q_after[step:]))
    front = fe.FrontEnd(0, lms_enable=lms_enable, initial_weight=(start.real, start.imag))
    result = front.run(adc_i, adc_q)
    flags = result["flags"]
    loop = cl.carrier_loop(result["slot_i"], result["slot_q"], flags[:, fe.FLAG_WINDOW],
                           flags[:, fe.FLAG_LINE_START], 0)
    return before, result, loop, (stop - SCALE_STOP) // 4, step // 4 - SCALE_STOP // 4


def time_scales(check):
    target = tv.true_weight(tv.Signal(gain_error_db=0.5, phase_error_deg=3.0))
    _, result, loop, stop_slot, step_slot = scale_run(1, 0j)
    _, _, held, _, _ = scale_run(0, target)
    line = fe.LINE_SAMPLES[0]
    updates = [(slot, abs((w[0] + 1j * w[1]) / 2 ** 15 - target)) for slot, w, _ in result["updates"]]
    spacing = np.diff([slot for slot, _ in updates]) / line
    window = int(result["flags"][:, fe.FLAG_WINDOW].sum()) / (len(result["flags"]) / line)

    def around(slot):
        before = [e for s, e in updates if s < slot][-1]
        after = [e for s, e in updates if s > slot][0]
        return before, after

    def relock(lock):
        regained = np.flatnonzero((lock[:-1] == cl.MODE_ACQUIRE) & (lock[1:] == cl.MODE_TRACK))
        later = [(r - step_slot) / line for r in regained if r > step_slot]
        return later[0] if later else float("inf")

    stop = around(stop_slot)
    step = around(step_slot)
    running = relock(loop["lock"])
    fixed = relock(held["lock"])
    tracking = (loop["lock"] == cl.MODE_TRACK) & (held["lock"] == cl.MODE_TRACK)
    tracking[:40 * line] = False
    tracking[step_slot:step_slot + 60 * line] = False
    difference = np.abs(cl.integ_to_hz(loop["integ"].astype(float))
                        - cl.integ_to_hz(held["integ"].astype(float)))[tracking]
    print(f"time scales: estimator update every {np.median(spacing):.1f} lines (at least {spacing.min():.1f}), "
          f"carrier loop {window:.1f} window samples per line, so at least "
          f"{spacing.min() * window:.0f} carrier updates per estimator update")
    print(f"             clk_adc stop at line {stop_slot / line:.1f}: image {image_db(stop[0]):.1f} dB "
          f"before, {image_db(stop[1]):.1f} dB after; carrier step at line {step_slot / line:.1f}: "
          f"{image_db(step[0]):.1f} dB before, {image_db(step[1]):.1f} dB after; last {image_db(updates[-1][1]):.1f} dB")
    print(f"             carrier loop locked again {running:.1f} lines after the step with the estimator "
          f"running, {fixed:.1f} lines with the weight held at the target; integrator difference while "
          f"both track {np.median(difference):.1f} Hz median, {difference.max():.1f} Hz largest")
    check("time_scales_stop_and_step", stop[1] < stop[0] * 1.41 and step[1] < step[0] * 1.41,
          "image no more than 3 dB worse across the clk_adc stop and the carrier step")
    check("time_scales_settles", updates[-1][1] < IMAGE_LIMIT, f"last {image_db(updates[-1][1]):.1f} dB")
    check("time_scales_carrier_relock", running < 40 and fixed < 40, f"{running:.1f} and {fixed:.1f} lines")
    check("time_scales_loops_apart", spacing.min() * line >= 8 * line - 2,
          f"update every {spacing.min() * line:.0f} slots or more")


# ----------------------------------------------------------------------------
# Pictures at standard timing: the first case's imbalance, start weight and
# tuner offset with each standard's own sound carriers (the mirror carrier
# alone for B/G), and a picture that does not start at black
# ----------------------------------------------------------------------------
PICTURE_LIMIT_LSB = 328                # weight error, -40 dB in every case
PICTURE_LINES     = 240
PICTURES          = (("grey_50", "flat", 0.5), ("grey_30", "flat", 0.3), ("bars", "bars", 0.5))
PICTURE_STANDARDS = (("bg", 0, [(5.5e6, -13.0)], True), ("dk", 1, None, True), ("i", 2, None, True),
                     ("l", 3, None, False), ("mn", 4, None, True))
PICTURE_CASES     = [(f"{prefix}_{picture}", standard, sound, burst, video, luma)
                     for prefix, standard, sound, burst in PICTURE_STANDARDS
                     for picture, video, luma in PICTURES]


def run_picture_case(case):
    name, standard, sound, burst, video, luma = case
    sig = tv.Signal(standard=standard, gain_error_db=0.5, phase_error_deg=3.0, sound=sound, burst=burst,
                    video=video, luma=luma, first_line=300, seed=2)
    i, q, _ = tv.synthesize(sig, PICTURE_LINES * ADC_SAMPLES_PER_LINE)
    result = fe.FrontEnd(standard).run(i, q)
    target = tv.true_weight(sig) * 2 ** fe.WEIGHT_FRAC_BITS
    word = result["updates"][-1][1] if result["updates"] else (0, 0)
    return name, target, complex(*word), len(result["updates"])


def pictures(results, check):
    print(f"{'picture case':20s} {'true w (LSB)':>16s} {'final':>16s} {'error':>6s} {'image dB':>9s} {'blocks':>6s}")
    for name, target, final, blocks in results:
        error = abs(final - target)
        print(f"{name:20s} {target.real:+7.0f}{target.imag:+7.0f}j {final.real:+7.0f}{final.imag:+7.0f}j "
              f"{error:6.0f} {image_db(error / 2 ** fe.WEIGHT_FRAC_BITS):9.1f} {blocks:6d}")
        check(f"picture_{name}", error <= PICTURE_LIMIT_LSB,
              f"weight error {error:.0f} LSB after {PICTURE_LINES} lines, limit {PICTURE_LIMIT_LSB}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Convergence of the I/Q estimator in the model")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--pictures", action="store_true", help="run the picture cases only")
    arguments = parser.parse_args()
    failures = 0
    passes = 0

    def check(name, good, detail=""):
        nonlocal passes, failures
        print(f"{name:40s} {'PASS' if good else 'FAIL'} {detail}")
        passes += good
        failures += not good

    if arguments.pictures:
        with Pool(arguments.processes) as pool:
            pictures(pool.map(run_picture_case, PICTURE_CASES), check)
        print(f"{passes} passed, {failures} failed")
        return 1 if failures else 0

    # release 1.0 residual in the two cases it failed
    _, measured, predicted, _ = residual_figures("bg_mirror_offset", CASES[4][5], CASES[4][7], 0.5, 3.0)
    check("level_difference_alias_predicted", abs(measured - predicted) < 0.2 * abs(predicted) + 20,
          f"measured {measured:+.0f} Hz predicted {predicted:+.0f} Hz")
    _, _, _, spread = residual_figures("bg_a2_fm", CASES[3][5], CASES[3][7], -1.0, -5.0)
    check("level_difference_fm_spread", spread > 0.1, f"turn spread per block {spread:.3f}")

    print(f"{'case':20s} {'true w':>20s} {'start':>20s} {'final':>20s} {'image dB':>9s} {'worst6':>7s} "
          f"{'blocks':>6s} {'coh':>4s}")
    with Pool(arguments.processes) as pool:
        results = pool.map(run_case, CASES)
        picture_results = pool.map(run_picture_case, PICTURE_CASES)
    for (name, target, track, coherent), case in zip(results, CASES):
        start = case[4]
        final = track[-1]
        error = abs(final - target)
        first = abs(start - target)
        worst = max(abs(w - target) for w in track[-6:])
        good = error < IMAGE_LIMIT and error < 0.25 * first
        share = np.mean(coherent) / fe.STORE_LINES if coherent else 0.0
        print(f"{name:20s} {target.real:+.5f}{target.imag:+.5f}j {start.real:+.5f}{start.imag:+.5f}j "
              f"{final.real:+.5f}{final.imag:+.5f}j {image_db(final - target):9.1f} {image_db(worst):7.1f} "
              f"{len(track) - 1:6d} {share:4.2f}  {'PASS' if good else 'FAIL'}")
        history = " ".join(f"{image_db(w - target):.0f}" for w in track[::4])
        print(f"{'':20s} image dB every 4th block: {history}")
        passes += good
        failures += not good

    pictures(picture_results, check)

    # plan's subtraction: its error hardly moves with the weight, while the
    # q sum that the estimator uses moves in proportion
    sound = [(5.5e6, -13.0)]
    weights = (0j, 0.03 - 0.03j, -0.05 + 0.02j)
    plan = []
    teager = []
    for weight in weights:
        _, blocks, _ = windows(0, weight, sound)
        plan.append(np.mean([plan_error(b, 0) for b in blocks]))
        teager.append(np.mean([np.sum(b[:, 0, 1:-1] ** 2 - b[:, 0, :-2] * b[:, 0, 2:])
                               for b in blocks]))
    plan_slope = max(abs(plan[k] - plan[0]) / abs(weights[k] - weights[0]) for k in (1, 2))
    teager_slope = min(abs(teager[k] - teager[0]) / abs(weights[k] - weights[0]) for k in (1, 2))
    check("plan_error_blind_to_weight", plan_slope < 0.05 * teager_slope,
          f"error change per unit weight {plan_slope:.3e}, q sum change {teager_slope:.3e}")

    # leakage of the picture's own 2x-carrier term: y^2 against the q operator
    _, blocks, _ = windows(0, 0j, [], burst=False, gain_db=0.0, phase_deg=0.0)
    plain = []
    teager = []
    power = []
    for block in blocks:
        tip = block[:, 0]
        plain.append(np.sum(tip[:, 1:-1] ** 2))
        teager.append(np.sum(tip[:, 1:-1] ** 2 - tip[:, :-2] * tip[:, 2:]))
        power.append(np.sum(np.abs(tip[:, 1:-1]) ** 2))
    plain_rel = abs(np.mean(plain)) / np.mean(power)
    teager_rel = abs(np.mean(teager)) / np.mean(power)
    check("teager_removes_2x_carrier_leakage", plain_rel > 20 * teager_rel,
          f"|sum y^2| / power {plain_rel:.2e}, |sum q| / power {teager_rel:.2e}")

    time_scales(check)

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
