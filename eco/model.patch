Release 1.1 model: I/Q estimator and carrier training window, against release 1.0

diff --git a/model/atvd_model/frontend.py b/model/atvd_model/frontend.py
index 7f94753..735d284 100644
--- a/model/atvd_model/frontend.py
+++ b/model/atvd_model/frontend.py
@@ -274,9 +274,9 @@ VSYNC_LINES_MAX     = 511
 VSYNC_SKIP_FROM     = {625: 306, 525: 255}     # lines after the last broad pulse
 # Positions count from the detected leading edge, which lies 13 samples
 # (0.96 us) after the 50 % point of the sync edge at the ADC.
-TRAIN_START         = 22       # training window, negative modulation (tip)
-TRAIN_START_L       = 90       # training window, L (back porch)
-TRAIN_LENGTH        = 48
+TRAIN_START         = 18       # training window, negative modulation (tip)
+TRAIN_START_L       = 80       # training window, L (back porch)
+TRAIN_LENGTH        = 32       # AGC and clamp average exactly these samples
 CAPTURE_TIP_START   = 42       # estimator capture, sync level
 CAPTURE_PORCH_START = 123      # estimator capture, back porch after the burst
 CAPTURE_LENGTH      = 15       # porch start - tip start = 81 = 3 x 27
@@ -510,10 +510,17 @@ class SynctipStore:
 # iq_lms
 # ----------------------------------------------------------------------------
 LMS_PRODUCT_SHIFT   = 8        # products floor-shifted before accumulation
-LMS_ACC_BITS        = 40
-LMS_NOTCH_FRAC      = 13       # notch coefficients Q13
+LMS_NOTCH_FRAC      = 13       # notch, prefilter and turn constants Q13
 LMS_NOTCH_SHIFT     = 2        # notch output scaled down to s16
-LMS_STEP_SHIFT      = 3        # step size mu = 2**-3
+LMS_PREFILTER_SHIFT = 1        # prefilter output scaled down to s16
+LMS_ROTATION_BITS   = 12       # picture rotation mantissa, bits below the sign
+LMS_COHERENT_SHIFT  = 2        # coherent line: |Im rho| <= Re rho / 4
+LMS_MANTISSA_BITS   = 14       # line sums to 14 bits and sign
+LMS_LINE_OFFSET     = 17       # line error to the block sum, at least 4 down
+LMS_LINE_MIN_DOWN   = 4        # keeps the block sum within 31 bits
+LMS_STEP_OFFSET     = 0        # step size and the scales of the error path
+LMS_STEP_UPDATES    = 12       # updates at the first step size
+LMS_STEP_LATE       = 2        # later steps smaller by 2**-2
 LMS_CUBE_LEVELS     = (20642, 26008)   # 2**14 * 2**(1/3), 2**14 * 2**(2/3)
 LMS_DELTA_LIMIT     = 1 << 26  # per update, in weight accumulator units
 LMS_WEIGHT_LIMIT    = 1 << 30  # |w| <= 1/2
@@ -521,6 +528,10 @@ LMS_WEIGHT_SHIFT    = 16       # Q31 accumulator to Q15 weight
 LMS_APPLY_WAIT      = 1700     # slots from buffer fill to the earliest load
 LMS_APPLY_DELAY     = 120      # slots from that line start to the load point
 
+# second sound carrier of the standard, None where there is one carrier
+SECOND_SPACING_HZ = {STANDARD_BG: 5.7421875e6, STANDARD_DK: 6.2578125e6, STANDARD_I: None,
+                     STANDARD_L: None, STANDARD_MN: 4.724212e6}
+
 
 def notch_constants(standard):
     """k1 = cs + cc, k2 = cs * cc (Q13) for zeros on the main sound carrier
@@ -536,7 +547,30 @@ def notch_constants(standard):
             int(round(k2.real * scale)), int(round(k2.imag * scale)))
 
 
+def prefilter_constants(standard):
+    """Zero z (Q13) of f = (y[n] - z y[n-1]) / 2 on the second sound carrier,
+    the turn t (Q13) with its shift that undo the prefilter's gain on the
+    error (t 2**shift = conj(F) / |F|**2, F = H(wp) H(-wp)), and the main
+    sound spacing as a turn per sample (Q13)."""
+    code = standard_code(standard)
+    picture = PICTURE_OFFSET_HZ[code]
+    scale = 1 << LMS_NOTCH_FRAC
+    zero = 0j
+    if SECOND_SPACING_HZ[code] is not None:
+        exact = np.exp(2j * np.pi * (picture + SECOND_SPACING_HZ[code]) / SLOT_RATE_HZ)
+        zero = complex(round(exact.real * scale), round(exact.imag * scale)) / scale
+    omega = 2 * np.pi * picture / SLOT_RATE_HZ
+    gain = (1 - zero * np.exp(-1j * omega)) * (1 - zero * np.exp(1j * omega)) / 4
+    shift = int(np.ceil(np.log2(1 / abs(gain))))
+    turn = np.conj(gain) / abs(gain) ** 2 / 2 ** shift
+    spacing = np.exp(2j * np.pi * SOUND_SPACING_HZ[code] / SLOT_RATE_HZ)
+    return (int(round(zero.real * scale)), int(round(zero.imag * scale)),
+            int(round(turn.real * scale)), int(round(turn.imag * scale)), shift,
+            int(round(spacing.real * scale)), int(round(spacing.imag * scale)))
+
+
 NOTCH = {code: notch_constants(code) for code in LINE_SAMPLES}
+PREFILTER = {code: prefilter_constants(code) for code in LINE_SAMPLES}
 
 
 def isqrt(value):
@@ -554,79 +588,210 @@ def isqrt(value):
     return root
 
 
-def window_sums(samples, notch):
-    """Sums of q = y[n]^2 - y[n-1] y[n+1] and of |g|^2 over one window."""
-    s = LMS_PRODUCT_SHIFT
+def divide(numerator, denominator):
+    """numerator * 2**13 / denominator, truncated toward zero, one quotient
+    bit per step as the RTL does it."""
+    size = (abs(numerator) << LMS_NOTCH_FRAC) // denominator
+    return -size if numerator < 0 else size
+
+
+def notch_output(samples, j, notch):
+    """g[j] = (1 - cs z^-1)(1 - cc z^-1) y, scaled down by 4."""
     k1r, k1i, k2r, k2i = notch
     f = LMS_NOTCH_FRAC
-    q_re = q_im = power = 0
+    a0, b0 = samples[j - 2]
+    a1, b1 = samples[j - 1]
+    a2, b2 = samples[j]
+    g_re = (((a2 << f) >> f) - ((k1r * a1) >> f) + ((k1i * b1) >> f)
+            + ((k2r * a0) >> f) - ((k2i * b0) >> f))
+    g_im = (((b2 << f) >> f) - ((k1r * b1) >> f) - ((k1i * a1) >> f)
+            + ((k2r * b0) >> f) + ((k2i * a0) >> f))
+    return g_re >> LMS_NOTCH_SHIFT, g_im >> LMS_NOTCH_SHIFT
+
+
+def picture_sums(tip, porch, notch):
+    """Powers of g in the tip and porch ranges of one line, and the sum of
+    g_porch[j] conj(g_tip[j]), the picture's turn from the tip range to the
+    porch range."""
+    s = LMS_PRODUCT_SHIFT
+    tip_power = porch_power = rotation_re = rotation_im = 0
     for j in range(2, CAPTURE_LENGTH):
-        a0, b0 = samples[j - 2]
-        a1, b1 = samples[j - 1]
-        a2, b2 = samples[j]
+        tip_re, tip_im = notch_output(tip, j, notch)
+        porch_re, porch_im = notch_output(porch, j, notch)
+        tip_power += ((tip_re * tip_re) >> s) + ((tip_im * tip_im) >> s)
+        porch_power += ((porch_re * porch_re) >> s) + ((porch_im * porch_im) >> s)
+        rotation_re += ((porch_re * tip_re) >> s) + ((porch_im * tip_im) >> s)
+        rotation_im += ((porch_im * tip_re) >> s) - ((porch_re * tip_im) >> s)
+    return tip_power, porch_power, rotation_re, rotation_im
+
+
+def range_sum(samples, prefilter):
+    """Sum of q = f[n]^2 - f[n-1] f[n+1] over one range, f the prefiltered
+    samples (12 values of q from 15 samples)."""
+    s = LMS_PRODUCT_SHIFT
+    f = LMS_NOTCH_FRAC
+    zr, zi = prefilter[0], prefilter[1]
+    filtered = []
+    for n in range(1, CAPTURE_LENGTH):
+        a, b = samples[n]
+        c, d = samples[n - 1]
+        f_re = a - ((zr * c) >> f) + ((zi * d) >> f)
+        f_im = b - ((zr * d) >> f) - ((zi * c) >> f)
+        filtered.append((f_re >> LMS_PREFILTER_SHIFT, f_im >> LMS_PREFILTER_SHIFT))
+    q_re = q_im = 0
+    for j in range(2, len(filtered)):
+        a0, b0 = filtered[j - 2]
+        a1, b1 = filtered[j - 1]
+        a2, b2 = filtered[j]
         q_re += ((a1 * a1) >> s) - ((b1 * b1) >> s) - ((a0 * a2) >> s) + ((b0 * b2) >> s)
         q_im += 2 * ((a1 * b1) >> s) - ((a0 * b2) >> s) - ((b0 * a2) >> s)
-        g_re = (a2 - ((k1r * a1) >> f) + ((k1i * b1) >> f)
-                + ((k2r * a0) >> f) - ((k2i * b0) >> f))
-        g_im = (b2 - ((k1r * b1) >> f) - ((k1i * a1) >> f)
-                + ((k2r * b0) >> f) + ((k2i * a0) >> f))
-        g_re >>= LMS_NOTCH_SHIFT
-        g_im >>= LMS_NOTCH_SHIFT
-        power += ((g_re * g_re) >> s) + ((g_im * g_im) >> s)
-    return q_re, q_im, power
-
-
-def lms_block(words, standard, weight_acc):
-    """One block update from a filled buffer.  Returns the new Q31 weight
-    accumulator and a dict of intermediate values."""
-    notch = NOTCH[standard_code(standard)]
-    sums = [0] * 6            # tip re, tip im, porch re, porch im, tip power, porch power
-    for line in range(STORE_LINES):
-        base = line * STORE_LINE_WORDS
-        tip = window_sums(words[base:base + CAPTURE_LENGTH], notch)
-        porch = window_sums(words[base + CAPTURE_LENGTH:base + STORE_LINE_WORDS], notch)
-        sums[0] += tip[0]
-        sums[1] += tip[1]
-        sums[2] += porch[0]
-        sums[3] += porch[1]
-        sums[4] += tip[2]
-        sums[5] += porch[2]
-    info = {"sums": tuple(sums)}
-    tip_re, tip_im, porch_re, porch_im, tip_power, porch_power = sums
-
-    # picture amplitudes, common exponent
+    return q_re, q_im
+
+
+def line_error(tip, porch, notch, prefilter):
+    """Error of one line on the scale of the block sum.  The porch sum q2 is
+    turned back by the square of the picture's own turn between the ranges.
+    If it then agrees in phase with the tip sum q1 to within 1/4 rad, the
+    sound carrier kept its phase between the ranges and the level difference
+    a2 q1 - a1 q2 applies.  Otherwise only the magnitudes are compared,
+    which a constant-envelope carrier leaves equal.  Returns a dict, without
+    "error" for a line that gives none."""
+    f = LMS_NOTCH_FRAC
+    s = LMS_PRODUCT_SHIFT
+    tip_power, porch_power, rotation_re, rotation_im = picture_sums(tip, porch, notch)
+    out = {"pictures": (tip_power, porch_power, rotation_re, rotation_im)}
     largest = max(tip_power, porch_power)
-    largest_q = max(abs(tip_re), abs(tip_im), abs(porch_re), abs(porch_im))
-    if largest == 0 or largest_q == 0:
-        info["skipped"] = True
-        return weight_acc, info
+    largest_rotation = max(abs(rotation_re), abs(rotation_im))
+    if largest == 0 or largest_rotation == 0:
+        return out
+
+    # picture amplitudes, common even exponent
     bits = largest.bit_length()
     shift = 30 - bits if (30 - bits) % 2 == 0 else 29 - bits
     amp_tip = isqrt(shift_term(tip_power, shift))
     amp_porch = isqrt(shift_term(porch_power, shift))
+    amp_max = max(amp_tip, amp_porch)
+    cube = sum(amp_max >= level for level in LMS_CUBE_LEVELS)
 
-    # moments to 16-bit mantissas, common exponent
-    shift_q = 15 - largest_q.bit_length()
-    m_tip_re, m_tip_im, m_porch_re, m_porch_im = (
-        shift_term(v, shift_q) for v in (tip_re, tip_im, porch_re, porch_im))
+    # picture turn, squared, conjugated and divided by its magnitude
+    shift_rotation = LMS_ROTATION_BITS - largest_rotation.bit_length()
+    xr = shift_term(rotation_re, shift_rotation)
+    xi = shift_term(rotation_im, shift_rotation)
+    square_re = (xr * xr) >> f
+    square_im = (xi * xi) >> f
+    gain = square_re + square_im
+    turn_re = divide(square_re - square_im, gain)
+    turn_im = divide(-2 * ((xr * xi) >> f), gain)
+
+    # range sums to a common mantissa
+    sums = range_sum(tip, prefilter) + range_sum(porch, prefilter)
+    out.update(amp=(amp_tip, amp_porch), shift=shift, turn=(turn_re, turn_im), gain=gain, sums=sums)
+    largest_q = max(abs(v) for v in sums)
+    if largest_q == 0:
+        return out
+    shift_q = LMS_MANTISSA_BITS - largest_q.bit_length()
+    u1r, u1i, m2r, m2i = (shift_term(v, shift_q) for v in sums)
+    u2r = ((m2r * turn_re) >> f) - ((m2i * turn_im) >> f)
+    u2i = ((m2r * turn_im) >> f) + ((m2i * turn_re) >> f)
+
+    # A flywheel step between the ranges moves the porch range by one
+    # sample, which turns the sound carrier's product by the sound spacing
+    # against the picture's squared turn.  Both one-sample shifts are tried
+    # after the nominal spacing.
+    spacing_re, spacing_im = prefilter[5], prefilter[6]
+    tried = []
+    for step in (0, 1, -1):
+        if step:
+            sign = step
+            v2r = ((u2r * spacing_re) >> f) + sign * ((u2i * spacing_im) >> f)
+            v2i = ((u2i * spacing_re) >> f) - sign * ((u2r * spacing_im) >> f)
+        else:
+            v2r, v2i = u2r, u2i
+        rho_re = ((v2r * u1r) >> s) + ((v2i * u1i) >> s)
+        rho_im = ((v2i * u1r) >> s) - ((v2r * u1i) >> s)
+        tried.append((rho_re, rho_im))
+        coherent = rho_re > 0 and abs(rho_im) <= rho_re >> LMS_COHERENT_SHIFT
+        if coherent:
+            break
+    if coherent:
+        u2r, u2i = v2r, v2i
+    out.update(shift_q=shift_q, rho=tried, coherent=int(coherent), step=step)
+
+    # level difference, or magnitudes only
+    out.update(tip=(u1r, u1i), porch=(u2r, u2i))
+    if coherent:
+        error_re = amp_porch * u1r - amp_tip * u2r
+        error_im = amp_porch * u1i - amp_tip * u2i
+    else:
+        size_tip = isqrt(u1r * u1r + u1i * u1i)
+        size_porch = isqrt(u2r * u2r + u2i * u2i)
+        if size_tip == 0:
+            return out
+        if size_porch <= size_tip:
+            radial = amp_porch - ((amp_tip * divide(size_porch, size_tip)) >> f)
+        else:
+            radial = ((amp_porch * divide(size_tip, size_porch)) >> f) - amp_tip
+        out.update(sizes=(size_tip, size_porch), radial=radial)
 
-    # error, free of the sound carrier to first order
-    error_re = amp_porch * m_tip_re - amp_tip * m_porch_re
-    error_im = amp_porch * m_tip_im - amp_tip * m_porch_im
+        # only the projection on q1 acts, so the term counts twice
+        error_re = 2 * (u1r * radial)
+        error_im = 2 * (u1i * radial)
 
-    # normalise by the cube of the larger amplitude
-    amp_max = max(amp_tip, amp_porch)
-    cube = sum(amp_max >= level for level in LMS_CUBE_LEVELS)
-    total = shift - shift_q - 11 - cube - LMS_STEP_SHIFT
-    delta_re = shift_term(error_re, total)
-    delta_im = shift_term(error_im, total)
+    # to the block scale: divide by amp^3 and by the mantissa's scale
+    down = shift - shift_q - cube - LMS_LINE_OFFSET
+    down = min(-LMS_LINE_MIN_DOWN, down)
+    out.update(cube=cube, down=down, error=(shift_term(error_re, down), shift_term(error_im, down)))
+    return out
+
+
+def lms_block(words, standard, weight_acc, updates=LMS_STEP_UPDATES):
+    """One block update from a filled buffer, line by line, after the given
+    number of earlier updates.  Returns the new Q31 weight accumulator and a
+    dict of intermediate values."""
+    code = standard_code(standard)
+    notch = NOTCH[code]
+    prefilter = PREFILTER[code]
+    error = [0, 0]
+    lines = []
+    for line in range(STORE_LINES):
+        base = line * STORE_LINE_WORDS
+        part = line_error(words[base:base + CAPTURE_LENGTH],
+                          words[base + CAPTURE_LENGTH:base + STORE_LINE_WORDS], notch, prefilter)
+        lines.append(part)
+        if "error" in part:
+            error[0] += part["error"][0]
+            error[1] += part["error"][1]
+    info = {"lines": lines, "error": tuple(error), "updates": updates,
+            "coherent": sum(part.get("coherent", 0) for part in lines)}
+    weight_acc, step = block_step(error, code, weight_acc, updates)
+    info.update(step)
+    return weight_acc, info
+
+
+def block_step(error, standard, weight_acc, updates):
+    """Weight update from the block's error sum: the prefilter's phase
+    turned back, the step size, and the limits."""
+    prefilter = PREFILTER[standard_code(standard)]
+    f = LMS_NOTCH_FRAC
+    largest_error = max(abs(error[0]), abs(error[1]))
+    if largest_error == 0:
+        return weight_acc, {"skipped": True}
+    shift_error = 15 - largest_error.bit_length()
+    er, ei = (shift_term(v, shift_error) for v in error)
+    turn_re, turn_im, turn_shift = prefilter[2], prefilter[3], prefilter[4]
+    step_re = ((er * turn_re) >> f) - ((ei * turn_im) >> f)
+    step_im = ((er * turn_im) >> f) + ((ei * turn_re) >> f)
+    total = turn_shift - shift_error + LMS_STEP_OFFSET
+    if updates >= LMS_STEP_UPDATES:
+        total -= LMS_STEP_LATE
+    delta_re = shift_term(step_re, total)
+    delta_im = shift_term(step_im, total)
     delta_re = max(-LMS_DELTA_LIMIT, min(LMS_DELTA_LIMIT, delta_re))
     delta_im = max(-LMS_DELTA_LIMIT, min(LMS_DELTA_LIMIT, delta_im))
     new_re = max(-LMS_WEIGHT_LIMIT, min(LMS_WEIGHT_LIMIT, weight_acc[0] - delta_re))
     new_im = max(-LMS_WEIGHT_LIMIT, min(LMS_WEIGHT_LIMIT, weight_acc[1] - delta_im))
-    info.update(amp=(amp_tip, amp_porch), shift=shift, shift_q=shift_q,
-                error=(error_re, error_im), delta=(delta_re, delta_im), cube=cube)
-    return (new_re, new_im), info
+    return (new_re, new_im), {"shift_error": shift_error, "step": (step_re, step_im),
+                              "total": total, "delta": (delta_re, delta_im)}
 
 
 def weight_word(weight_acc):
@@ -641,6 +806,7 @@ class IqLms:
     def __init__(self, standard):
         self.standard = standard_code(standard)
         self.weight_acc = (0, 0)
+        self.count = 0                # updates, up to LMS_STEP_UPDATES
         self.pending = None           # (earliest slot, weight word)
         self.slot = 0
         self.updates = []
@@ -658,7 +824,9 @@ class IqLms:
                 loads.append((4 * (slot + LMS_APPLY_DELAY), re, im))
                 self.pending = None
             if slot in fills and enable:
-                self.weight_acc, info = lms_block(fills[slot], self.standard, self.weight_acc)
+                self.weight_acc, info = lms_block(fills[slot], self.standard, self.weight_acc,
+                                                  self.count)
+                self.count = min(LMS_STEP_UPDATES, self.count + 1)
                 self.updates.append((slot, weight_word(self.weight_acc), info))
                 self.pending = (slot + LMS_APPLY_WAIT, weight_word(self.weight_acc))
         self.slot += len(flags)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index e283fbb..fc4c65d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,17 +6,17 @@
 import argparse
 import pathlib
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 import numpy as np
 
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
+import lms_corners                                     # noqa: E402
 import stimulus                                        # noqa: E402
-from atvd_model import chain                           # noqa: E402
-from atvd_model.frontend import FLAG_LINE_START, LMS_APPLY_WAIT  # noqa: E402
-from atvd_model.frontend import (LMS_DELTA_LIMIT, LMS_STEP_SHIFT,   # noqa: E402
-                                 LMS_WEIGHT_LIMIT, LMS_WEIGHT_SHIFT, shift_term)
+from atvd_model import carrier, chain                  # noqa: E402
+from atvd_model.frontend import FLAG_LINE_START, FLAG_WINDOW, LMS_APPLY_WAIT  # noqa: E402
+from atvd_model.frontend import LMS_WEIGHT_SHIFT, block_step, shift_term  # noqa: E402
 
 ROOT              = pathlib.Path(__file__).resolve().parent.parent
 HEADER            = "// Generated by model/gen_cases.py ({case}), do not edit"
@@ -32,8 +32,17 @@ RUN_SAMPLES = 23478
 # Sync locks after about 10 lines and the carrier loop after about 18
 LOCKED_LINES = 32
 
-# 7.9 ms of samples for the output FIFO limits run
-FIFO_RATES_LINES = 124
+# Standard cases end in carrier acquisition.  The L case locks sync at line
+# 17 and the carrier loop at 21, and ends five lines later.
+STANDARD_LINES = 14
+L_LINES        = 26
+
+# 7.1 ms of samples for the output FIFO limits run, whose checks end 7.0 ms in
+FIFO_RATES_LINES = 111
+
+# Level step during carrier acquisition, from -30 to -6 dBFS
+STEP_DB            = 24.0
+STEP_PHASE_MAX_DEG = 60.0
 
 
 # ----------------------------------------------------------------------------
@@ -45,6 +54,7 @@ class Case:
     control: int = CONTROL_RESET
     registers: list = field(default_factory=list)
     product_error: bool = False
+    level_step: bool = False
 
 
 def control_word(standard, lms=1, carrier=1, agc=1, sound=1):
@@ -58,9 +68,11 @@ def line_samples(standard, lines):
 
 
 def standard_case(standard):
-    settings = stimulus.Settings(standard=standard, samples=line_samples(standard, LOCKED_LINES),
+    positive = stimulus.STANDARDS[standard].positive
+    lines = L_LINES if positive else STANDARD_LINES
+    settings = stimulus.Settings(standard=standard, samples=line_samples(standard, lines),
                                  video="mixed", seed=10 + stimulus.STANDARDS[standard].code)
-    if stimulus.STANDARDS[standard].positive:
+    if positive:
         settings.sound = [stimulus.Sound(tone_hz=1000.0, depth=0.5)]
     return Case(settings, control_word(standard))
 
@@ -70,22 +82,29 @@ def build_cases():
     Settings = stimulus.Settings
     cases = {
         # Sustained B/G traffic, locked, for throughput and activity.  Seed
-        # 1119 leaves the first estimate's imaginary weight 20 accumulator
-        # LSBs from a word boundary, so that an error in the low bits of the
-        # estimator's error products changes the weight that is loaded.
+        # 1104 leaves a weight accumulator close enough to a word boundary
+        # that an error in the low bits of the estimator's line error
+        # products changes the weight that is loaded.
         "workload": Case(
             Settings(standard="bg", samples=line_samples("bg", LOCKED_LINES), video="mixed",
-                     seed=1119),
+                     seed=1104),
             control_word("bg"), product_error=True),
         # Short B/G run for the clock stop and restart run
         "restart": Case(
             Settings(standard="bg", samples=RUN_SAMPLES, video="ramp", seed=2),
             control_word("bg")),
-        # Field sync with equalizing and broad pulses after lock
+        # Field sync with equalizing and broad pulses after lock.  The
+        # carrier starts one line frequency off, where the phase error summed
+        # over the training windows alone is zero, and the level steps up
+        # 24 dB between two acquisition windows, so that the window after the
+        # step drives the normalized in-phase samples past the phase
+        # detector's positive limit.  The loop locks at line 18, and the
+        # field sync starts at line 22.
         "vertical": Case(
             Settings(standard="bg", samples=line_samples("bg", LOCKED_LINES + 8),
-                     start_line=600, video="bars", seed=3),
-            control_word("bg")),
+                     start_line=600, video="bars", carrier_error_hz=15625.0,
+                     level_dbfs=-6.0 - STEP_DB, step_db=STEP_DB, seed=3),
+            control_word("bg"), level_step=True),
         # Unmodulated sound on the picture mirror with a known imbalance
         "mirror_bg": Case(
             Settings(standard="bg", samples=line_samples("bg", 2 * LOCKED_LINES), video="flat",
@@ -93,13 +112,6 @@ def build_cases():
                      gain_error_db=0.5, phase_error_deg=3.0, dc_i=40.0, dc_q=-25.0,
                      seed=4),
             control_word("bg")),
-        # Both FM carriers at 50 kHz deviation with a 15 kHz tone
-        "fm_full_dev": Case(
-            Settings(standard="bg", samples=line_samples("bg", LOCKED_LINES), video="ramp",
-                     sound=[Sound(tone_hz=15000.0, deviation_hz=50.0e3),
-                            Sound(tone_hz=15000.0, deviation_hz=50.0e3)],
-                     seed=5),
-            control_word("bg")),
         # A 400-sample burst driven past full scale
         "overrange": Case(
             Settings(standard="bg", samples=RUN_SAMPLES, video="ramp",
@@ -110,21 +122,19 @@ def build_cases():
         "standard_reserved": Case(
             Settings(standard="bg", samples=RUN_SAMPLES, video="mixed", seed=8),
             control_word("bg") | (RESERVED_STANDARD << STANDARD_SHIFT)),
-        # Carrier one line frequency off, where the phase error summed over
-        # the training windows alone is zero.  The loop locks at line 21.
-        "carrier_line_offset": Case(
-            Settings(standard="bg", samples=line_samples("bg", 26), video="mixed",
-                     carrier_error_hz=15625.0, seed=9),
-            control_word("bg")),
         # LMS, carrier loop, AGC and sound disabled
         "loops_off": Case(
             Settings(standard="bg", samples=RUN_SAMPLES, video="bars", seed=7),
             control_word("bg", lms=0, carrier=0, agc=0, sound=0)),
         # Strong B/G signal, whose back porch lies far enough from the L
-        # porch target that one AGC step on it moves agc_gain
-        "strong_bg": Case(
+        # porch target that one AGC step on it moves agc_gain, with both FM
+        # carriers at 50 kHz deviation with a 15 kHz tone
+        "standard_bg": Case(
             Settings(standard="bg", samples=line_samples("bg", 26), video="mixed",
-                     level_dbfs=-3.0, seed=13),
+                     level_dbfs=-3.0,
+                     sound=[Sound(tone_hz=15000.0, deviation_hz=50.0e3),
+                            Sound(tone_hz=15000.0, deviation_hz=50.0e3)],
+                     seed=13),
             control_word("bg")),
         # Long B/G run for the output FIFO limits.  An audio FIFO overflow
         # needs 256 frames (5.3 ms) written while clk_aud reads none.
@@ -133,7 +143,7 @@ def build_cases():
                      seed=12),
             control_word("bg")),
     }
-    for standard in ("bg", "dk", "i", "l", "mn"):
+    for standard in ("dk", "i", "l", "mn"):
         cases[f"standard_{standard}"] = standard_case(standard)
     return cases
 
@@ -171,43 +181,137 @@ def loaded_weight(updates, flags):
     return loaded
 
 
-# A one-bit error in the estimator's error products (bit 5 of each full
+# A one-bit error in the estimator's line error products (bit 9 of each full
 # product) changes a loaded weight only when the weight accumulator lies
 # within a few LSBs of a word boundary, so few stimuli show it.  Each update
 # is replayed from the model's own values with the bit inverted.
-PRODUCT_ERROR_BIT = 5
+PRODUCT_ERROR_BIT = 9
 
 
-def limit(value, bound):
-    return max(-bound, min(bound, value))
+def flipped_line_error(line, flip):
+    amp_tip, amp_porch = line["amp"]
+    (tip_re, tip_im), (porch_re, porch_im) = line["tip"], line["porch"]
+    if line["coherent"]:
+        error = (((amp_porch * tip_re) ^ flip) - ((amp_tip * porch_re) ^ flip),
+                 ((amp_porch * tip_im) ^ flip) - ((amp_tip * porch_im) ^ flip))
+    else:
+        error = (2 * ((tip_re * line["radial"]) ^ flip), 2 * ((tip_im * line["radial"]) ^ flip))
+    return [shift_term(value, line["down"]) for value in error]
 
 
-def product_error_shows(updates):
-    accumulator = [0, 0]
+def product_error_shows(updates, standard):
+    accumulator = (0, 0)
     flip = 1 << PRODUCT_ERROR_BIT
     for _, word, info in updates:
         if info.get("skipped"):
             continue
-        amp_tip, amp_porch = info["amp"]
-        mantissa = [shift_term(value, info["shift_q"]) for value in info["sums"][:4]]
-        total = info["shift"] - info["shift_q"] - 11 - info["cube"] - LMS_STEP_SHIFT
-        for part in (0, 1):
-            error = ((amp_porch * mantissa[part]) ^ flip) - ((amp_tip * mantissa[2 + part]) ^ flip)
-            delta = limit(shift_term(error, total), LMS_DELTA_LIMIT)
-            if limit(accumulator[part] - delta, LMS_WEIGHT_LIMIT) >> LMS_WEIGHT_SHIFT != word[part]:
-                return True
-            accumulator[part] = limit(accumulator[part] - info["delta"][part], LMS_WEIGHT_LIMIT)
+        error = [0, 0]
+        for line in info["lines"]:
+            if "error" in line:
+                part = flipped_line_error(line, flip)
+                error = [error[0] + part[0], error[1] + part[1]]
+        flipped, _ = block_step(error, standard, accumulator, info["updates"])
+        if tuple(v >> LMS_WEIGHT_SHIFT for v in flipped) != tuple(word):
+            return True
+        accumulator, _ = block_step(list(info["error"]), standard, accumulator, info["updates"])
     return False
 
 
+# ----------------------------------------------------------------------------
+# Level step before carrier lock
+# ----------------------------------------------------------------------------
+# The normalizer's positive limit acts only on a window whose level is at
+# least four times that of the window before, which only a level step during
+# acquisition gives, and only while the picture carrier lies near the
+# in-phase axis.  The samples before the step are the same with and without
+# it, so the window is picked on a run without the step: the first full
+# acquisition window after the level-measuring one whose carrier lies within
+# STEP_PHASE_MAX_DEG of that axis, at least half a line after the window
+# before.  The step lands halfway between the two, four ADC samples to a
+# slot.  The level gate can leave single-sample windows, which also set the
+# level.
+STEP_WINDOW_MIN = 32
+STEP_GAP_MIN    = 432
+
+
+def training_windows(result):
+    window = result.streams["flags"][:, FLAG_WINDOW]
+    edges = np.diff(np.concatenate(([0], window, [0])))
+    return list(zip(np.flatnonzero(edges == 1).tolist(), np.flatnonzero(edges == -1).tolist()))
+
+
+def acquiring(result, first, last):
+    return bool(np.all(result.streams["carrier_lock"][first:last] == carrier.MODE_ACQUIRE))
+
+
+def step_sample(result):
+    streams = result.streams
+    windows = training_windows(result)
+    for index in range(1, len(windows)):
+        first, last = windows[index]
+        gap = first - windows[index - 1][1]
+        if last - first < STEP_WINDOW_MIN or gap < STEP_GAP_MIN or not acquiring(result, first, last):
+            continue
+        carrier_sum = np.sum(streams["bb_i"][first:last] + 1j * streams["bb_q"][first:last])
+        if abs(np.degrees(np.angle(carrier_sum))) <= STEP_PHASE_MAX_DEG:
+            return 2 * (windows[index - 1][1] + first)
+    return None
+
+
+# The window after the step and the one before it, which sets its level
+def step_windows(result, sample):
+    windows = training_windows(result)
+    after = [index for index, (first, _) in enumerate(windows) if 4 * first > sample]
+    if not after or after[0] == 0:
+        return None, None
+    return windows[after[0] - 1], windows[after[0]]
+
+
+# Normalized in-phase samples above the positive limit, as the carrier loop
+# forms them from the level of the window before
+def in_phase_overloads(result, before, window):
+    streams = result.streams
+    level = 0
+    for value in np.concatenate((streams["bb_i"][slice(*before)], streams["bb_q"][slice(*before)])):
+        level |= carrier.magnitude(int(value))
+    shift = max(level.bit_length() - 1, carrier.NORM_MIN_BIT)
+    count = 0
+    for value in streams["bb_i"][slice(*window)]:
+        value = int(value)
+        if shift >= carrier.NORM_TARGET_BIT:
+            scaled = value >> (shift - carrier.NORM_TARGET_BIT)
+        else:
+            scaled = value << (carrier.NORM_TARGET_BIT - shift)
+        if scaled > (1 << 15) - 1:
+            count += 1
+    return count
+
+
 def write_case(name, case, directory, taps):
     directory.mkdir(parents=True, exist_ok=True)
-    stim = stimulus.synthesize(case.settings)
     registers = [(ADDR_CONTROL, case.control)] + list(case.registers)
+    settings = case.settings
+    if case.level_step:
+        stim = stimulus.synthesize(replace(settings, step_db=0.0))
+        sample = step_sample(chain.run(stim.i, stim.q, stim.ovr, registers, taps=taps))
+        if sample is None:
+            raise SystemExit(f"{name}: no acquisition window has its carrier within "
+                             f"{STEP_PHASE_MAX_DEG:.0f} degrees of the in-phase axis")
+        settings = replace(settings, step_sample=sample)
+
+    stim = stimulus.synthesize(settings)
     result = chain.run(stim.i, stim.q, stim.ovr, registers, taps=taps)
-    if case.product_error and not product_error_shows(result.streams["lms_updates"]):
+    if case.product_error and not product_error_shows(result.streams["lms_updates"],
+                                                       result.control.standard):
         raise SystemExit(f"{name}: no loaded weight shows an error in bit {PRODUCT_ERROR_BIT} "
                          "of the estimator's error products")
+    if case.level_step:
+        before, window = step_windows(result, settings.step_sample)
+        if window is None or not acquiring(result, *window):
+            raise SystemExit(f"{name}: no acquisition window follows the level step")
+        if in_phase_overloads(result, before, window) == 0:
+            raise SystemExit(f"{name}: the window after the level step leaves every "
+                             "normalized in-phase sample inside the limit")
 
     adc_words = ((stim.ovr & 1) << 24) | ((stim.q & 0xFFF) << 12) | (stim.i & 0xFFF)
     write_lines(directory / "adc.hex", name, [f"{int(w):07x}" for w in adc_words])
@@ -216,7 +320,6 @@ def write_case(name, case, directory, taps):
     write_lines(directory / "audio.hex", name, [f"{int(w):08x}" for w in result.audio])
     write_lines(directory / "agc.hex", name, [f"{int(w):03x}" for w in result.agc])
 
-    settings = case.settings
     updates = result.streams["lms_updates"]
     final_weight = updates[-1][1] if updates else (0, 0)
     ideal_weight = -stim.image * (1 << 15)
@@ -242,11 +345,32 @@ def write_case(name, case, directory, taps):
         ("loaded_weight_im", loaded[1]),
         ("last_carrier_freq", carrier_freq_word(result.streams["carrier_integ"])),
     ]
+    if case.level_step:
+        info += [("step_sample", settings.step_sample), ("step_db", settings.step_db)]
     width = max(len(key) for key, _ in info)
     write_lines(directory / "info.txt", name, [f"{key:<{width}} {value}" for key, value in info])
     return result
 
 
+def write_lms_corners(name, directory):
+    directory.mkdir(parents=True, exist_ok=True)
+    words, loads, summary = lms_corners.build()
+    write_lines(directory / "stim.hex", name, [f"{w:012x}" for w in words])
+    write_lines(directory / "loads.hex", name, [f"{slot:06x}{index:03x}{re & 0xFFFF:04x}{im & 0xFFFF:04x}"
+                                                for slot, index, re, im in loads])
+    write_lines(directory / "counts.hex", name, [f"{len(words):08x}", f"{len(loads):08x}"])
+    paths = lms_corners.reached(summary)
+    missing = [path for path, count in paths.items() if count == 0]
+    if missing:
+        raise SystemExit(f"{name}: no block reaches {', '.join(missing)}")
+    info = [("standard", "BG"), ("slots", len(words)), ("loads", len(loads)),
+            ("blocks", " ".join(str(len(blocks)) for blocks, _ in summary))]
+    info += list(paths.items())
+    width = max(len(key) for key, _ in info)
+    write_lines(directory / "info.txt", name, [f"{key:<{width}} {value}" for key, value in info])
+    return f"{len(words)} slots, {len(loads)} weight loads"
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
@@ -255,11 +379,15 @@ def main():
     args = parser.parse_args()
 
     cases = build_cases()
-    names = args.cases or sorted(cases)
-    unknown = [name for name in names if name not in cases]
+    unit_cases = {"lms_corners": write_lms_corners}
+    names = args.cases or sorted(list(cases) + list(unit_cases))
+    unknown = [name for name in names if name not in cases and name not in unit_cases]
     if unknown:
         parser.error(f"unknown case {', '.join(unknown)}")
     for name in names:
+        if name in unit_cases:
+            print(f"{name}: {unit_cases[name](name, pathlib.Path(args.out) / name)}")
+            continue
         result = write_case(name, cases[name], pathlib.Path(args.out) / name, args.taps)
         print(f"{name}: {len(result.cvbs)} cvbs words, {len(result.audio)} audio frames, "
               f"{len(result.agc)} agc updates")
diff --git a/model/lms_corners.py b/model/lms_corners.py
new file mode 100644
index 0000000..b287a7e
--- /dev/null
+++ b/model/lms_corners.py
@@ -0,0 +1,238 @@
+# ----------------------------------------------------------------------------
+# lms_corners.py
+# Estimator corner case for the synctip store and iq_lms
+# ----------------------------------------------------------------------------
+import numpy as np
+
+from atvd_model import frontend as fe
+
+STANDARD    = fe.STANDARD_BG
+LINE_SLOTS  = 280
+TAIL_LINES  = 8
+FIRST_GAP   = 4
+CAPTURE     = np.concatenate((np.arange(42, 57), np.arange(123, 138)))
+LAST_SLOT   = 137
+OMEGA       = 2 * np.pi * fe.PICTURE_OFFSET_HZ[STANDARD] / fe.SLOT_RATE_HZ
+SEARCH_MAX  = 500
+
+# Stimulus word fields
+GAP_SHIFT     = 36
+RESTART_SHIFT = 44
+
+
+# ----------------------------------------------------------------------------
+# Line data
+# ----------------------------------------------------------------------------
+def tone(level, phase, image):
+    position = CAPTURE.astype(float)
+    wave = level * np.exp(1j * (OMEGA * position + phase))
+    return wave + image * np.conj(wave)
+
+
+def to_words(values):
+    real = np.clip(np.round(values.real), -32768, 32767).astype(int)
+    imag = np.clip(np.round(values.imag), -32768, 32767).astype(int)
+    return list(zip(real.tolist(), imag.tolist()))
+
+
+def image_line(rng, image):
+    levels = np.where(CAPTURE < 100, 20000.0, 5000.0)
+    values = tone(1.0, rng.uniform(0, 2 * np.pi), image) * levels
+    values += rng.normal(0, 30, (len(CAPTURE), 2)) @ np.array([1, 1j])
+    return to_words(values)
+
+
+def zero_line(rng):
+    return [(0, 0)] * len(CAPTURE)
+
+
+def constant_line(rng):
+    # A constant leaves every q = f^2 - f f' at zero while the notch passes it
+    return [(-12345, 23456)] * len(CAPTURE)
+
+
+def tip_only_line(rng):
+    values = tone(12000.0, rng.uniform(0, 2 * np.pi), 0.2 + 0.1j)
+    values[CAPTURE >= 100] = 0
+    return to_words(values)
+
+
+def flat_tip_line(rng):
+    values = tone(12000.0, rng.uniform(0, 2 * np.pi), 0.2 + 0.1j)
+    values[CAPTURE < 100] = 9000 - 4000j
+    return to_words(values)
+
+
+def noise_line(rng):
+    sigma = np.where(CAPTURE < 100, 2000.0, 8000.0)
+    values = (rng.normal(0, 1, len(CAPTURE)) + 1j * rng.normal(0, 1, len(CAPTURE))) * sigma
+    return to_words(values)
+
+
+def faint_line(rng):
+    values = tone(1.0, rng.uniform(0, 2 * np.pi), 0.0001) * np.where(CAPTURE < 100, 20000.0, 5000.0)
+    values += rng.normal(0, 3, (len(CAPTURE), 2)) @ np.array([1, 1j])
+    return to_words(values)
+
+
+def line_info(words):
+    notch = fe.NOTCH[STANDARD]
+    prefilter = fe.PREFILTER[STANDARD]
+    return fe.line_error(words[:fe.CAPTURE_LENGTH], words[fe.CAPTURE_LENGTH:], notch, prefilter)
+
+
+def chosen_line(rng, make, accept, what):
+    for _ in range(SEARCH_MAX):
+        words = make(rng)
+        if accept(line_info(words)):
+            return words
+    raise SystemExit(f"lms_corners: no line found for {what}")
+
+
+def porch_wider(info):
+    return info.get("coherent") == 0 and "sizes" in info and info["sizes"][1] > info["sizes"][0]
+
+
+# ----------------------------------------------------------------------------
+# Blocks
+# ----------------------------------------------------------------------------
+# Each block fills one buffer of eight lines. The checks below hold the
+# model to the estimator path that the block is there for.
+def plain_block(rng, make):
+    return [make(rng) for _ in range(fe.STORE_LINES)]
+
+
+def corner_blocks(rng):
+    blocks = [("zero", plain_block(rng, zero_line)),
+              ("constant", plain_block(rng, constant_line)),
+              ("tip_only", plain_block(rng, tip_only_line)),
+              ("flat_tip", plain_block(rng, flat_tip_line)),
+              ("porch_wider", [chosen_line(rng, noise_line, porch_wider, "a wider porch sum")
+                               for _ in range(fe.STORE_LINES)])]
+
+    # a faint image on every line, until the block's step shift goes negative
+    for _ in range(SEARCH_MAX):
+        lines = plain_block(rng, faint_line)
+        info = fe.lms_block(sum(lines, []), STANDARD, (0, 0), 0)[1]
+        if info.get("total", 0) < 0:
+            blocks.append(("faint", lines))
+            break
+    else:
+        raise SystemExit("lms_corners: no faint block with a negative step shift")
+    return blocks
+
+
+def limit_blocks(rng, image, sign):
+    """Image blocks until the new weight passes the limit once."""
+    blocks = []
+    acc = (0, 0)
+    for count in range(40):
+        lines = plain_block(rng, lambda r: image_line(r, image))
+        new, info = fe.lms_block(sum(lines, []), STANDARD, acc, min(count, fe.LMS_STEP_UPDATES))
+        blocks.append(("image", lines))
+        raw = [acc[k] - info["delta"][k] for k in range(2)]
+        acc = new
+        if any(sign * value > fe.LMS_WEIGHT_LIMIT for value in raw):
+            return blocks
+    raise SystemExit(f"lms_corners: image {image} does not reach the weight limit")
+
+
+# ----------------------------------------------------------------------------
+# Slot stream and model
+# ----------------------------------------------------------------------------
+def segment_stream(blocks):
+    """Flags (line_start, capture, last, level_ok) and samples of every slot."""
+    lines = [line for _, block in blocks for line in block] + [None] * TAIL_LINES
+    count = len(lines) * LINE_SLOTS
+    flags = np.zeros((count, 4), dtype=np.int64)
+    samples = np.zeros((count, 2), dtype=np.int64)
+    for number, words in enumerate(lines):
+        start = number * LINE_SLOTS
+        flags[start, 0] = 1
+        if words is None:
+            continue
+        flags[start + CAPTURE, 1] = 1
+        flags[start + CAPTURE, 3] = 1
+        flags[start + LAST_SLOT, 2] = 1
+        samples[start + CAPTURE] = words
+    return flags, samples
+
+
+def segment_model(flags, samples):
+    """Weight loads of one segment from reset: (slot, weight_index, re, im)."""
+    full = np.zeros((len(flags), 6), dtype=np.int64)
+    full[:, fe.FLAG_LINE_START] = flags[:, 0]
+    full[:, fe.FLAG_CAPTURE] = flags[:, 1]
+    full[:, fe.FLAG_CAPTURE_LAST] = flags[:, 2]
+    full[:, fe.FLAG_LEVEL_OK] = flags[:, 3]
+    store = fe.SynctipStore()
+    lms = fe.IqLms(STANDARD)
+    filled = store.process(samples[:, 0], samples[:, 1], full)
+    loads = lms.process(full, filled)
+    if len(loads) != len(filled):
+        raise SystemExit(f"lms_corners: {len(filled)} fills but {len(loads)} loads")
+    return [(index // 4 - fe.LMS_APPLY_DELAY, index % 1024, re, im) for index, re, im in loads], lms
+
+
+def stimulus_words(flags, samples, rng, restart):
+    gaps = np.full(len(flags), fe.SLOT_CYCLES, dtype=np.int64)
+    longer = rng.random(len(flags)) < 0.2
+    gaps[longer] += rng.integers(1, 4, int(longer.sum()))
+    gaps[0] = FIRST_GAP
+    words = []
+    for n, (gap, flag, (i, q)) in enumerate(zip(gaps, flags, samples)):
+        code = (int(flag[0]) << 3) | (int(flag[1]) << 2) | (int(flag[2]) << 1) | int(flag[3])
+        word = (int(restart and n == 0) << RESTART_SHIFT) | (int(gap) << GAP_SHIFT) | (code << 32)
+        words.append(word | ((q & 0xFFFF) << 16) | (i & 0xFFFF))
+    return words
+
+
+def build(seed=21):
+    """Two segments from reset: the corner blocks and the positive limit,
+    then the negative limit."""
+    rng = np.random.default_rng(seed)
+    segments = [corner_blocks(rng) + limit_blocks(rng, -0.9 - 0.3j, 1),
+                limit_blocks(rng, 0.9 + 0.3j, -1)]
+    words = []
+    loads = []
+    summary = []
+    for number, blocks in enumerate(segments):
+        flags, samples = segment_stream(blocks)
+        segment_loads, lms = segment_model(flags, samples)
+        words += stimulus_words(flags, samples, rng, number > 0)
+        loads += segment_loads
+        summary.append((blocks, lms))
+    return words, loads, summary
+
+
+# ----------------------------------------------------------------------------
+# Paths reached, from the model's intermediate values
+# ----------------------------------------------------------------------------
+def reached(summary):
+    lines = []
+    blocks = []
+    raw = []
+    for _, lms in summary:
+        acc = (0, 0)
+        for _, _, info in lms.updates:
+            lines += info["lines"]
+            blocks.append(info)
+            if "delta" in info:
+                raw += [acc[k] - info["delta"][k] for k in range(2)]
+            acc = (acc[0] - info.get("delta", (0, 0))[0], acc[1] - info.get("delta", (0, 0))[1])
+            acc = tuple(max(-fe.LMS_WEIGHT_LIMIT, min(fe.LMS_WEIGHT_LIMIT, v)) for v in acc)
+    return {
+        "zero_power":      sum(1 for line in lines if max(line["pictures"][:2]) == 0),
+        "zero_turn":       sum(1 for line in lines if max(line["pictures"][:2]) > 0
+                               and max(map(abs, line["pictures"][2:])) == 0),
+        "zero_range_sums": sum(1 for line in lines if "sums" in line and "shift_q" not in line),
+        "zero_tip_size":   sum(1 for line in lines if "shift_q" in line and not line.get("coherent")
+                               and "sizes" not in line),
+        "porch_wider":     sum(1 for line in lines if porch_wider(line)),
+        "zero_block":      sum(1 for info in blocks if info.get("skipped")),
+        "negative_total":  sum(1 for info in blocks if info.get("total", 0) < 0),
+        "delta_limited":   sum(1 for info in blocks if "delta" in info
+                               and fe.LMS_DELTA_LIMIT in map(abs, info["delta"])),
+        "above_limit":     sum(1 for value in raw if value > fe.LMS_WEIGHT_LIMIT),
+        "below_limit":     sum(1 for value in raw if value < -fe.LMS_WEIGHT_LIMIT),
+    }
diff --git a/model/stimulus.py b/model/stimulus.py
index 8ac54d3..b7c4f4f 100644
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -94,6 +94,8 @@ class Settings:
     overrange_start:   int   = -1
     overrange_samples: int   = 0
     overrange_gain:    float = 1.0
+    step_sample:       int   = -1
+    step_db:           float = 0.0
     seed:              int   = 1
 
 
@@ -263,6 +265,8 @@ def synthesize(settings):
     if settings.overrange_samples > 0:
         first = guard + settings.overrange_start
         channel[first:first + settings.overrange_samples] *= settings.overrange_gain
+    if settings.step_sample >= 0:
+        channel[guard + settings.step_sample:] *= 10.0 ** (settings.step_db / 20.0)
 
     # Q path carries the gain and phase error
     gain = 10.0 ** (settings.gain_error_db / 20.0)
