Symmetric requantization: reference model and its self-tests

requant() never gives -128 from this patch on, and flags the clip that
replaces it; symmetric=False keeps the release 1.1 rule for comparison.
test_model.py gains requant_symmetric_range and requant_symmetric_mean
(ER-1), and the bad input "symmetric", which puts the release 1.1 rule back
and must fail both.

diff --git a/model/chan_model.py b/model/chan_model.py
--- a/model/chan_model.py
+++ b/model/chan_model.py
@@ -223,8 +223,14 @@ def subbands(u_re, u_im, coef, frac=COEF_FRAC, levels=4):
 # Requantizer
 # -----------------------------------------------------------------------------
 
-def requant(x, gain):
+# From the ECO on, the code -128 is never given, so that heavy clipping of a
+# symmetric signal leaves no negative mean. symmetric=False is release 1.1.
+def requant(x, gain, symmetric=True):
     out, flag = saturate((x * gain + 128) >> 8, REQUANT_BITS)
+    if symmetric:
+        low = out == -(1 << (REQUANT_BITS - 1))
+        out = np.where(low, out + 1, out)
+        flag |= bool(np.any(low))
     return out, flag
 
 
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -18,7 +18,8 @@ import numpy as np  # noqa: E402
 
 HERE = os.path.dirname(os.path.abspath(__file__))
 PACKAGE = os.path.join(HERE, "..", "rtl", "chan_sched_pkg.sv")
-BAD_INPUTS = ("coef", "split", "saturation", "map", "order", "fft", "requant", "rotation", "table", "period")
+BAD_INPUTS = ("coef", "split", "saturation", "map", "order", "fft", "requant", "symmetric", "rotation", "table",
+              "period")
 
 TESTS = []
 
@@ -58,7 +59,11 @@ def apply_bad_input(name):
         original_fft = chan_model.fft64
         chan_model.fft64 = lambda x_re, x_im, shift=0, rotate_upper=True: original_fft(x_re, x_im, shift, False)
     elif name == "requant":
-        chan_model.requant = lambda x, gain: chan_model.saturate((x * gain) >> 8, chan_model.REQUANT_BITS)
+        chan_model.requant = lambda x, gain, symmetric=True: chan_model.saturate((x * gain) >> 8,
+                                                                                 chan_model.REQUANT_BITS)
+    elif name == "symmetric":
+        original_requant = chan_model.requant
+        chan_model.requant = lambda x, gain, symmetric=True: original_requant(x, gain, symmetric=False)
     elif name == "rotation":
         original_rotate = chan_model.rotate_port
 
@@ -192,13 +197,46 @@ def real_split_merges_tone_pair():
 
 @test
 def requant_rounding_and_saturation():
-    cases = [(100, 64, 25), (102, 64, 26), (-3, 64, -1), (-2, 64, 0), (511, 255, 127), (-512, 255, -128), (5, 0, 0)]
+    cases = [(100, 64, 25), (102, 64, 26), (-3, 64, -1), (-2, 64, 0), (511, 255, 127), (-512, 255, -127), (5, 0, 0)]
     for x, gain, expected in cases:
         value, flag = chan_model.requant(np.array([x]), gain)
         expect(int(value[0]) == expected, "requant(%d, %d) = %d, expected %d" % (x, gain, int(value[0]), expected))
     expect(chan_model.requant(np.array([511]), 255)[1], "saturation not flagged")
 
 
+@test
+def requant_symmetric_range():
+    # At gain 255, x = -130 .. -128 and 127, 128 round to -129 .. -127, 127, 128.
+    cases = [(-130, -127, True), (-129, -127, True), (-128, -127, False), (127, 127, False), (128, 127, True)]
+    for x, expected, clipped in cases:
+        value, flag = chan_model.requant(np.array([x]), 255)
+        expect(int(value[0]) == expected and flag == clipped,
+               "requant(%d, 255) = %d flag %s, expected %d flag %s" % (x, int(value[0]), flag, expected, clipped))
+    value, flag = chan_model.requant(np.array([-129]), 255, symmetric=False)
+    expect(int(value[0]) == -128 and not flag, "release 1.1 rule gives %d flag %s for -129" % (int(value[0]), flag))
+
+
+# ER-1: the bias that one-sided clipping gives a symmetric signal. Every
+# value comes with its negation, so only the clamp can move the mean.
+MEAN_TOLERANCE = 0.02
+
+
+@test
+def requant_symmetric_mean():
+    rng = np.random.default_rng(11)
+    half = np.clip(np.round(rng.normal(0, 600, 50000)), -511, 511).astype(np.int64)
+    x = np.concatenate([half, -half])
+    before, _ = chan_model.requant(x, 255, symmetric=False)
+    after, _ = chan_model.requant(x, 255)
+    level = (x * 255 + 128) >> 8
+    clipped = float(np.mean((level > 127) | (level < -127)))
+    expect(clipped > 0.8, "only %.2f of the samples clip" % clipped)
+    expect(abs(before.mean() + clipped / 2) <= MEAN_TOLERANCE and before.mean() < -0.4,
+           "release 1.1 mean %.3f, expected %.3f" % (before.mean(), -clipped / 2))
+    expect(abs(after.mean()) <= MEAN_TOLERANCE,
+           "mean %.3f codes with %.2f of the samples clipped, tolerance %.2f" % (after.mean(), clipped, MEAN_TOLERANCE))
+
+
 @test
 def fft_equals_dft():
     amplitude = 28
