diff --git a/model/gen_cases.py b/model/gen_cases.py
index 523a1ca..a3b2684 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -550,7 +550,7 @@ def tie_variance(noise, multiple):
 
 
 def extremes_long(table, knots, draw):
-    registers = FrameRegisters(64, 6, gain=GAIN_LONG, ghost_threshold=8,
+    registers = FrameRegisters(64, 6, gain=GAIN_LONG, ghost_threshold=9,
                                black_level=(8, 300, 1000, 4095), threshold=(0, 64, 4095))
     frame = FrameBuilder(registers, table, knots)
 
@@ -596,7 +596,7 @@ def extremes_long(table, knots, draw):
     # largest residual the long exposure gives
     frame.place(2, 0, model.SAMPLE_MAX, model.VARIANCE_MAX, radiance=0)
 
-    # ghost sums of 8 (blend) and 9 (ghost)
+    # ghost sums of 8 (blend) and 9 (ghost, on the threshold)
     for column, level in ((40, 3), (42, 2), (44, 3), (52, 3), (54, 3), (56, 3)):
         frame.level(3, column, level, draw)
     for column in (58, 60, 62):
@@ -607,7 +607,7 @@ def extremes_long(table, knots, draw):
 
 
 def extremes_short(table, knots, draw):
-    registers = FrameRegisters(64, 6, gain=GAIN_MAX, ghost_threshold=26,
+    registers = FrameRegisters(64, 6, gain=GAIN_MAX, ghost_threshold=27,
                                black_level=(0, 0, 0, 0), threshold=(4095, 0, 400))
     frame = FrameBuilder(registers, table, knots)
 
@@ -630,7 +630,7 @@ def extremes_short(table, knots, draw):
     frame.place(2, 8, 0, 0)
     frame.place(2, 10, 0, 1234)
 
-    # ghost sums of 27 (ghost) and 26 (blend)
+    # ghost sums of 27 (ghost, on the threshold) and 26 (blend)
     for row in (0, 2, 4):
         for column in (42, 44, 46):
             frame.level(row, column, 3, draw)
@@ -644,6 +644,7 @@ def extremes_short(table, knots, draw):
 
 SWEEP_KINDS = ("independent", "gain", "tie", "multiple", "gain", "tie", "equal", "independent")
 GHOST_OFF = 31
+GHOST_SUM_MAX = 27
 
 
 def log_uniform(draw, low, high):
@@ -730,7 +731,7 @@ def extremes_sweep(table, knots, draw):
 # LEVEL BOUNDARIES
 
 BOUNDARY_THRESHOLDS = (0x030, 0x0A0, 0x240)
-BOUNDARY_GHOST = 12
+BOUNDARY_GHOST = 13
 BOUNDARY_COLUMNS = (4, 10, 16, 22, 28, 34)
 
 
@@ -782,8 +783,9 @@ def extremes_boundaries(table, knots, draw):
     frame = FrameBuilder(registers, table, knots)
 
     # One pixel above and one at each threshold in both lanes and all four
-    # channels. Its neighbours bring the ghost sum to the ghost threshold, so
-    # any change of its level flips the ghost flag.
+    # channels. Its neighbours bring the ghost sum to the ghost threshold
+    # (above) or one below it (at), so any change of its level flips the
+    # ghost flag.
     for group, (above_row, at_row) in enumerate(((2, 5), (5, 2))):
         for index, threshold in enumerate(registers.threshold):
             for lane in (0, 1):
@@ -792,7 +794,7 @@ def extremes_boundaries(table, knots, draw):
                     corrected, variance, residual = boundary_prior(frame, row, column, threshold, above, draw)
                     frame.corrected(row, column, corrected, variance, residual)
                     level = index + 1 if above else index
-                    total = BOUNDARY_GHOST + (1 if above else 0) - level
+                    total = BOUNDARY_GHOST - (0 if above else 1) - level
                     neighbours = [(row + dr, column + dc) for dr in (-2, 0, 2) for dc in (-2, 0, 2) if dr or dc]
                     for (near_row, near_column), near_level in zip(neighbours, neighbour_levels(total)):
                         frame.level(near_row, near_column, near_level, draw)
@@ -801,12 +803,28 @@ def extremes_boundaries(table, knots, draw):
     return frame.frame()
 
 
+# GHOST LIMITS
+
+GHOST_LIMITS = (0, GHOST_SUM_MAX + 1, GHOST_OFF)
+
+
+def extremes_ghost_limits(table, knots, draw):
+    # One content at each limit. Its patches give level sums of 27 and its
+    # background sums of 0.
+    registers = FrameRegisters(64, 8, gain=GAIN_LONG, black_level=(64, 64, 64, 64))
+    content = natural_frame(draw, registers, table, knots, moving_patches(64, 8, 0))
+    return [CaseFrame(replace(registers, ghost_threshold=threshold), content.pix, content.state)
+            for threshold in GHOST_LIMITS]
+
+
 def case_extremes(knots):
     draw = Draw(SEEDS["extremes"])
     table = extremes_table(knots)
     frames = [extremes_long(table, knots, draw), extremes_short(table, knots, draw),
               extremes_sweep(table, knots, draw), extremes_boundaries(table, knots, draw)]
-    return Case("extremes", table, frames, checks=[check_extremes, check_sweep, check_boundaries])
+    frames += extremes_ghost_limits(table, knots, draw)
+    return Case("extremes", table, frames,
+                checks=[check_extremes, check_sweep, check_boundaries, check_ghost_limits])
 
 
 CASES = (case_workload, case_paced, case_back_to_back, case_stalls, case_reset, case_reset_access,
@@ -829,6 +847,10 @@ def check_natural(case, result, alternate):
         missing.append(f"levels {sorted(levels)}")
     if not 0 < ghosts < pixels // 4:
         missing.append(f"{ghosts} ghosts in {pixels} pixels")
+    on_threshold = [back for frame in result.frames for back in frame.backs.values()
+                    if back.level_sum == frame.registers.ghost_threshold]
+    if not on_threshold:
+        missing.append("no level sum on the ghost threshold")
     return missing
 
 
@@ -929,8 +951,8 @@ def check_extremes(case, result, alternate):
     for frame in result.frames:
         sums = {back.level_sum for back in frame.backs.values()}
         ghost_threshold = frame.registers.ghost_threshold
-        if ghost_threshold < GHOST_OFF and not {ghost_threshold, ghost_threshold + 1} <= sums:
-            missing.append(f"ghost sums {ghost_threshold} and {ghost_threshold + 1} in frame {frame.index}")
+        if 0 < ghost_threshold <= GHOST_SUM_MAX and not {ghost_threshold - 1, ghost_threshold} <= sums:
+            missing.append(f"ghost sums {ghost_threshold - 1} and {ghost_threshold} in frame {frame.index}")
     return missing
 
 
@@ -991,6 +1013,32 @@ def check_boundaries(case, result, alternate):
             if (lane, index, kind) not in seen]
 
 
+def check_ghost_limits(case, result, alternate):
+    # The last frames share their beats, which must give level sums of 0 and
+    # 27. Every pixel is a ghost at a threshold of 0, and none at 28 or more.
+    count = len(GHOST_LIMITS)
+    frames = result.frames[-count:]
+    if tuple(frame.registers.ghost_threshold for frame in frames) != GHOST_LIMITS:
+        return [f"the last {count} frames are not at ghost thresholds {GHOST_LIMITS}"]
+    missing = []
+    if len({(tuple(frame.pix), tuple(frame.state)) for frame in case.frames[-count:]}) != 1:
+        missing.append("the frames at the ghost limits have different beats")
+    lowest = frames[0]
+    sums = {back.level_sum for back in lowest.backs.values()}
+    if not {0, GHOST_SUM_MAX} <= sums:
+        missing.append(f"ghost sums {sorted(sums)} at the ghost limits lack 0 or {GHOST_SUM_MAX}")
+    if not all(back.ghost for back in lowest.backs.values()):
+        missing.append("a pixel is no ghost at threshold 0")
+    for frame in frames[1:]:
+        if any(back.ghost for back in frame.backs.values()):
+            missing.append(f"a pixel is a ghost at threshold {frame.registers.ghost_threshold}")
+        if [beat.data for beat in frame.output] != [beat.data for beat in frames[1].output]:
+            missing.append(f"threshold {frame.registers.ghost_threshold} gives other results than {GHOST_SUM_MAX + 1}")
+    if [beat.data for beat in lowest.output] == [beat.data for beat in frames[1].output]:
+        missing.append("threshold 0 changes no result")
+    return missing
+
+
 def is_tie(front):
     return front.innovation_variance > 0 and 2 * (4096 * front.variance % front.innovation_variance) == front.innovation_variance
 
diff --git a/model/parrotlet_model.py b/model/parrotlet_model.py
index 39df1a3..be9122d 100644
--- a/model/parrotlet_model.py
+++ b/model/parrotlet_model.py
@@ -17,7 +17,7 @@ class FrameRegisters:
     width: int
     height: int
     gain: int = 0x100
-    ghost_threshold: int = 8
+    ghost_threshold: int = 9
     black_level: tuple = (0, 0, 0, 0)
     threshold: tuple = (0x040, 0x090, 0x190)
 
@@ -90,7 +90,7 @@ def ghost_sum(level_at, row, column):
 
 
 def is_ghost(level_sum, ghost_threshold):
-    return level_sum > ghost_threshold
+    return level_sum >= ghost_threshold
 
 
 def round_half_even(numerator, denominator):
diff --git a/model/test_model.py b/model/test_model.py
index b77bf12..824f9e4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,5 @@
 import pathlib
+from dataclasses import replace
 
 import pytest
 
@@ -137,13 +138,17 @@ def test_ghost_sum_with_neighbours_outside_frame():
     assert model.ghost_sum(level_at, 3, 10) == 27
 
 
-def test_ghost_sum_in_frame_counts_outside_as_zero():
-    registers = FrameRegisters(64, 6, ghost_threshold=12, threshold=(0, 0, 0))
+def level_three_frame(ghost_threshold):
+    registers = FrameRegisters(64, 6, ghost_threshold=ghost_threshold, threshold=(0, 0, 0))
     samples = gen_cases.grid(6, 64, 1000)
     radiances = gen_cases.grid(6, 64, 0)
     variances = gen_cases.grid(6, 64, 0)
     pix, state = model.frame_beats(samples, radiances, variances)
-    frame = run([gen_cases.CaseFrame(registers, pix, state)]).frames[0]
+    return run([gen_cases.CaseFrame(registers, pix, state)]).frames[0]
+
+
+def test_ghost_sum_in_frame_counts_outside_as_zero():
+    frame = level_three_frame(13)
     assert all(front.level == 3 for front in frame.fronts.values())
     assert frame.backs[(0, 0)].level_sum == 12 and not frame.backs[(0, 0)].ghost
     assert frame.backs[(5, 63)].level_sum == 12 and not frame.backs[(5, 63)].ghost
@@ -151,12 +156,31 @@ def test_ghost_sum_in_frame_counts_outside_as_zero():
     assert frame.backs[(3, 30)].level_sum == 27 and frame.backs[(3, 30)].ghost
 
 
-def test_ghost_threshold():
-    assert not model.is_ghost(8, 8)
+def test_ghost_threshold_is_inclusive():
+    assert not model.is_ghost(7, 8)
+    assert model.is_ghost(8, 8)
     assert model.is_ghost(9, 8)
-    assert not model.is_ghost(27, 27)
+    assert model.is_ghost(27, 27)
+    assert not model.is_ghost(26, 27)
+    assert not model.is_ghost(27, 28)
     assert not model.is_ghost(27, 31)
-    assert model.is_ghost(1, 0)
+    assert model.is_ghost(0, 0)
+
+
+def test_reset_ghost_threshold_keeps_the_release_rule():
+    assert FrameRegisters(64, 4).ghost_threshold == 9
+    assert all(model.is_ghost(level_sum, 9) == (level_sum > 8) for level_sum in range(28))
+
+
+@pytest.mark.parametrize("ghost_threshold, ghosts", [(0, 384), (12, 384), (13, 368), (18, 368), (19, 120),
+                                                     (27, 120), (28, 0), (31, 0)])
+def test_ghost_threshold_in_frame(ghost_threshold, ghosts):
+    # Sums are 12 within two pixels of a corner, 18 elsewhere within two
+    # pixels of an edge and 27 inside.
+    frame = level_three_frame(ghost_threshold)
+    assert sum(back.ghost for back in frame.backs.values()) == ghosts
+    for back in frame.backs.values():
+        assert back.ghost == (back.level_sum >= ghost_threshold)
 
 
 # GAIN
@@ -209,10 +233,10 @@ def test_update_clamps():
 
 def test_ghost_restarts_from_sample():
     front = model.front_half(1000, 0, 500, 0, FrameRegisters(64, 4), TABLE, KNOTS)
-    back = model.back_half(front, 9, 8)
+    back = model.back_half(front, 9, 9)
     assert back.ghost
     assert (back.radiance, back.variance) == (front.normalized, front.noise)
-    blended = model.back_half(front, 8, 8)
+    blended = model.back_half(front, 8, 9)
     assert not blended.ghost
     assert (blended.radiance, blended.variance) == model.blend(0, 500, front.residual, blended.kalman_gain)
 
@@ -563,6 +587,30 @@ def test_neighbour_levels():
         gen_cases.neighbour_levels(25)
 
 
+# GHOST LIMITS
+
+def test_ghost_limit_frames():
+    case = gen_cases.case_extremes(KNOTS)
+    result = gen_cases.run_case(case, KNOTS)
+    assert gen_cases.check_ghost_limits(case, result, None) == []
+    lowest, middle, highest = result.frames[-3:]
+    assert [frame.registers.ghost_threshold for frame in (lowest, middle, highest)] == [0, 28, 31]
+    assert all(back.ghost for back in lowest.backs.values())
+    assert not any(back.ghost for frame in (middle, highest) for back in frame.backs.values())
+
+
+def test_ghost_limit_check_fails_on_bad_frames():
+    case = gen_cases.case_extremes(KNOTS)
+    case.frames[-3].registers = replace(case.frames[-3].registers, ghost_threshold=1)
+    result = gen_cases.run_case(case, KNOTS)
+    assert gen_cases.check_ghost_limits(case, result, None) == \
+        ["the last 3 frames are not at ghost thresholds (0, 28, 31)"]
+    case.frames[-3].registers = replace(case.frames[-3].registers, ghost_threshold=0)
+    case.frames[-1].state = case.frames[-1].state[:-1] + [Beat(0, 0, 1)]
+    result = gen_cases.run_case(case, KNOTS)
+    assert "the frames at the ghost limits have different beats" in gen_cases.check_ghost_limits(case, result, None)
+
+
 # TABLE SWITCH
 
 @pytest.mark.parametrize("knots", [8, 16])
