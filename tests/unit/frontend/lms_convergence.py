#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lms_convergence.py
# Convergence of the I/Q estimator in the model
# ----------------------------------------------------------------------------
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))
sys.path.insert(0, str(HERE))

from atvd_model import frontend as fe   # noqa: E402
import tv_signal as tv                   # noqa: E402

ADC_SAMPLES_PER_LINE = 3456

# name, standard, lines, imbalance (dB, deg), start weight, sound, burst, carrier error
CASES = [
    ("bg_mirror",         0, 240, (0.5, 3.0),  0j,             [(5.5e6, -13.0)], True, 0.0),
    ("bg_mirror_start_a", 0, 240, (0.5, 3.0),  -0.05 + 0.04j,  [(5.5e6, -13.0)], True, 0.0),
    ("bg_mirror_start_b", 0, 240, (-0.9, -4.0), 0.06 + 0.06j,  [(5.5e6, -13.0)], True, 0.0),
    ("bg_a2_fm",          0, 240, (-1.0, -5.0), 0j,
     [(5.5e6, -13.0, 25e3, 1000.0), (5.7421875e6, -20.0, 25e3, 3000.0)], True, 3000.0),
    ("bg_mirror_offset",  0, 240, (0.5, 3.0),  0j,
     [(5.5e6, -13.0), (5.7421875e6, -20.0)], True, 3000.0),
    ("dk",                1, 240, (0.3, 6.0),  0j,             None, True, -2000.0),
    ("i",                 2, 240, (0.6, -2.0), 0.02j,          None, True, 0.0),
    ("l",                 3, 240, (-0.8, 2.0), 0j,             None, False, 1000.0),
    ("mn",                4, 240, (1.0, -3.0), 0j,             None, True, 0.0),
]


def run_case(standard, lines, imbalance, start, sound, burst, carrier_error, seed=2):
    sig = tv.Signal(standard=standard, gain_error_db=imbalance[0], phase_error_deg=imbalance[1],
                    sound=sound, burst=burst, carrier_error_hz=carrier_error, first_line=300,
                    seed=seed)
    i, q, _ = tv.synthesize(sig, lines * ADC_SAMPLES_PER_LINE)
    front = fe.FrontEnd(standard, initial_weight=(start.real, start.imag))
    result = front.run(i, q)
    target = tv.true_weight(sig)
    track = [start] + [(w[0] + 1j * w[1]) / 2 ** 15 for _, w, _ in result["updates"]]
    return target, np.array(track)


def image_db(error):
    return 20 * np.log10(max(abs(error), 1e-6))


# ----------------------------------------------------------------------------
# Plan's subtraction and the picture's 2x-carrier leakage, on capture windows
# ----------------------------------------------------------------------------
def windows(standard, weight, sound, lines=60, burst=True, gain_db=0.5, phase_deg=3.0):
    sig = tv.Signal(standard=standard, gain_error_db=gain_db, phase_error_deg=phase_deg,
                    sound=sound, burst=burst, first_line=300, noise_rms=0.0)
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
    for _, _, words in captured:
        data = np.array([a + 1j * b for a, b in words], dtype=complex).reshape(fe.STORE_LINES, 2, -1)
        blocks.append(data)
    return sig, blocks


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


def main():
    failures = 0
    passes = 0
    print(f"{'case':20s} {'true w':>20s} {'start':>20s} {'final':>20s} {'image dB':>9s} {'blocks':>6s}")
    for name, standard, lines, imbalance, start, sound, burst, carrier in CASES:
        target, track = run_case(standard, lines, imbalance, start, sound, burst, carrier)
        final = track[-1]
        error = abs(final - target)
        first = abs(start - target)
        good = error < 0.006 and error < 0.25 * first
        print(f"{name:20s} {target.real:+.5f}{target.imag:+.5f}j {start.real:+.5f}{start.imag:+.5f}j "
              f"{final.real:+.5f}{final.imag:+.5f}j {image_db(final - target):9.1f} {len(track) - 1:6d}"
              f"  {'PASS' if good else 'FAIL'}")
        history = " ".join(f"{image_db(w - target):.0f}" for w in track[::4])
        print(f"{'':20s} image dB every 4th block: {history}")
        passes += good
        failures += not good

    # plan's subtraction: its error hardly moves with the weight, while the
    # q sum that the estimator uses moves in proportion
    sound = [(5.5e6, -13.0)]
    weights = (0j, 0.03 - 0.03j, -0.05 + 0.02j)
    plan = []
    teager = []
    for weight in weights:
        _, blocks = windows(0, weight, sound)
        plan.append(np.mean([plan_error(b, 0) for b in blocks]))
        teager.append(np.mean([np.sum(b[:, 0, 1:-1] ** 2 - b[:, 0, :-2] * b[:, 0, 2:])
                               for b in blocks]))
    plan_slope = max(abs(plan[k] - plan[0]) / abs(weights[k] - weights[0]) for k in (1, 2))
    teager_slope = min(abs(teager[k] - teager[0]) / abs(weights[k] - weights[0]) for k in (1, 2))
    print(f"plan subtraction: error change per unit weight {plan_slope:.3e}, "
          f"q sum change per unit weight {teager_slope:.3e}")
    good = plan_slope < 0.05 * teager_slope
    print(f"{'plan_error_blind_to_weight':40s} {'PASS' if good else 'FAIL'}")
    passes += good
    failures += not good

    # leakage of the picture's own 2x-carrier term: y^2 against the q operator
    sig, blocks = windows(0, 0j, [], burst=False, gain_db=0.0, phase_deg=0.0)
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
    print(f"balanced input, no sound: |sum y^2| / power {plain_rel:.2e}, |sum q| / power {teager_rel:.2e}")
    good = plain_rel > 20 * teager_rel
    print(f"{'teager_removes_2x_carrier_leakage':40s} {'PASS' if good else 'FAIL'}")
    passes += good
    failures += not good

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
