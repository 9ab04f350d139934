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
index e283fbb..5f47f7b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,8 +15,7 @@ sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 import stimulus                                        # noqa: E402
 from atvd_model import chain                           # noqa: E402
 from atvd_model.frontend import FLAG_LINE_START, LMS_APPLY_WAIT  # noqa: E402
-from atvd_model.frontend import (LMS_DELTA_LIMIT, LMS_STEP_SHIFT,   # noqa: E402
-                                 LMS_WEIGHT_LIMIT, LMS_WEIGHT_SHIFT, shift_term)
+from atvd_model.frontend import LMS_WEIGHT_SHIFT, block_step, shift_term  # noqa: E402
 
 ROOT              = pathlib.Path(__file__).resolve().parent.parent
 HEADER            = "// Generated by model/gen_cases.py ({case}), do not edit"
@@ -70,12 +69,12 @@ def build_cases():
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
@@ -171,32 +170,39 @@ def loaded_weight(updates, flags):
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
 
 
@@ -205,7 +211,8 @@ def write_case(name, case, directory, taps):
     stim = stimulus.synthesize(case.settings)
     registers = [(ADDR_CONTROL, case.control)] + list(case.registers)
     result = chain.run(stim.i, stim.q, stim.ovr, registers, taps=taps)
-    if case.product_error and not product_error_shows(result.streams["lms_updates"]):
+    if case.product_error and not product_error_shows(result.streams["lms_updates"],
+                                                       result.control.standard):
         raise SystemExit(f"{name}: no loaded weight shows an error in bit {PRODUCT_ERROR_BIT} "
                          "of the estimator's error products")
 
