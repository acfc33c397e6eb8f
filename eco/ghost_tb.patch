diff --git a/tb/README.rst b/tb/README.rst
index 14bb0a4..e246d53 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -155,11 +155,13 @@ Runs
      - extremes
      - as ``sizes``
      - saturation, ties and clamps through the outputs, a sweep of the
-       gain in both lanes, and levels on the threshold boundaries
+       gain in both lanes, levels on the threshold boundaries, and ghost
+       thresholds of 0, 28 and 31
    * - ``+test=test_mode``
      - registers
      - as ``sizes``
-     - frame 0 with ``test_mode`` high and ``scan_en`` low throughout
+     - frame 0 with ``test_mode`` high and ``scan_en`` low throughout, on
+       the reset value of GHOST_THRESHOLD
 
 ``reset_core`` clears ENABLE in the middle of the second frame 0 and stalls
 the sink, so that ``state_out`` beats wait, and then asserts the core reset
@@ -319,8 +321,9 @@ The rule names only port events, so it holds for any pipeline depth. The run
 prints the number of pixels in each class and fails unless every entry was
 rewritten and every class holds pixels.
 
-``extremes`` has four frames. The first two place saturation, ties and clamp
-attempts at chosen pixels. The third has ghost detection off (a threshold of
+``extremes`` has seven frames. The first two place saturation, ties and clamp
+attempts at chosen pixels, with level sums on the ghost threshold and one
+below it. The third has ghost detection off (a threshold of
 31) and sweeps the prior variance ``P`` and the noise variance ``R`` through
 both columns of every pair, so that each lane's divider sees ``K`` over its
 whole range, ``S`` of every length from 2 to 19 bits, ``P = R``, ``P`` next
@@ -332,15 +335,33 @@ change of one code in ``K`` reach the output. The fourth frame puts pixels on
 every threshold in both lanes and all four channels. A pixel above a
 threshold has d² = T·S + 1 and a rounding of R that is one code short of its
 next step. A pixel at a threshold has d² = T·S and R exactly on a step. Its
-eight neighbours bring the ghost sum to the ghost threshold (at) or one above
-it (above), so an error of one code in ``S`` moves the level and flips the
-ghost flag.
+eight neighbours bring the ghost sum to one below the ghost threshold (at) or
+to the threshold itself (above), so an error of one code in ``S`` moves the
+level and flips the ghost flag. The last three frames send one content at
+ghost thresholds of 0, 28 and 31. Its patches give level sums of 27 and its
+background sums of 0, so every pixel is a ghost in the first of them and none
+in the other two.
+
+Ghost rule
+~~~~~~~~~~
+
+On loading a case, the bench works out the level of every pixel of each whole
+frame from the samples, priors, registers and table, as the interface gives
+the arithmetic, and sums the nine same-colour levels. Every pixel whose sum
+is at least GHOST_THRESHOLD must restart from its sample in ``out.hex``
+(radiance ``z``, variance ``R``), so a case whose model has the wrong rule
+fails the run even where the block agrees with the case. Frames cut short by
+a marker error are not judged. The run prints how many ghosts it checked and
+how many sums lie on a threshold of 1 to 27 and one below it, in each lane.
+``extremes`` fails unless its case has whole frames at thresholds 0 and 31
+and both kinds of sum in both lanes.
 
 The ``test_mode`` run holds ``test_mode`` high from time zero with
 ``scan_en`` low, so both resets reach the flops straight from their pins and
 the synchronizers are bypassed. The resets are driven on falling edges of
 ``clk_core``, the register bus is programmed, and frame 0 of ``registers``
-must match ``out.hex``.
+must match ``out.hex``. GHOST_THRESHOLD is not written, so the frame runs on
+the reset value, and the run fails unless the case gives that value.
 
 ``markers`` works out from the beat lists which input's markers go wrong
 first in each cut frame. When that happens inside the frame's own beats, the
diff --git a/tb/parrotlet_hdr_tb.sv b/tb/parrotlet_hdr_tb.sv
index 911c349..a2fae26 100644
--- a/tb/parrotlet_hdr_tb.sv
+++ b/tb/parrotlet_hdr_tb.sv
@@ -22,6 +22,7 @@ module parrotlet_hdr_tb;
   localparam int BUS_EDGES      = 2;                // clk_axil edges of either reset on which the bus can still take
   localparam int RELEASE_EDGES  = 8;                // bus edges after a core reset by which an access is taken
   localparam int NEVER          = 1 << 30;
+  localparam int GHOST_SUM_MAX  = 27;               // nine levels of at most 3
 
   // BUS CODES
   localparam logic [1:0] OKAY   = 2'b00;
@@ -177,6 +178,13 @@ module parrotlet_hdr_tb;
   int    out_first [MAX_FRAMES];
   int    lead_count [2][MAX_FRAMES + 1];            // beats an idle input drops before the start beat
 
+  // GHOST RULE
+  logic [1:0] level_memory [0:2*MAX_BEATS-1];       // levels of one frame, row by row
+  int         ghost_checked;                        // pixels of the case found to be ghosts
+  int         ghost_on_threshold [2];               // by lane, level sum equal to a threshold of 1 to 27
+  int         ghost_below_threshold [2];            // by lane, level sum one below it
+  bit         ghost_threshold_seen [32];            // thresholds of the case's whole frames
+
   // TIME BASE
   int cycle;                                        // index of the next clk_core rising edge
   int last_stream_progress;
@@ -339,7 +347,7 @@ module parrotlet_hdr_tb;
       0: return 32'd1920;
       1: return 32'd1080;
       2: return 32'h100;
-      3: return 32'd8;
+      3: return 32'd9;
       8: return 32'h040;
       9: return 32'h090;
       10: return 32'h190;
@@ -932,8 +940,128 @@ module parrotlet_hdr_tb;
       end_run();
     $display("case %s: %0d frames, KNOTS %0d, %0d input beats, %0d output beats", name, frame_total, knots,
              pix_total, out_total);
+    check_ghost_rule();
   endtask
 
+  // GHOST RULE
+  // The front half of one pixel of a whole frame, from the interface's
+  // arithmetic: normalized sample, noise variance and level.
+  function automatic void pixel_front(input int frame, input int pair, input int lane, output int normalized,
+                                      output int noise, output int level);
+    int     channel;
+    int     sample;
+    int     corrected;
+    int     entry;
+    longint residual;
+    longint variance;
+    channel = 2 * ((pair / (frame_width(frame) / 2)) % 2) + lane;
+    sample = int'(pix_memory[pix_first[frame] + pair][12 * lane +: 12]);
+    corrected = maximum(sample - frame_word(frame, 4 + channel), 0);
+    normalized = minimum(262143, (corrected * frame_word(frame, 2) + 32) >> 6);
+    entry = int'(table_memory[1 + channel * knots + ((corrected * knots) >> 12)]);
+    noise = (4096 * (entry & 32'h3ff) + ((entry >> 10) & 32'h3ff) * corrected + 16) >> 5;
+    residual = longint'(normalized) - longint'(state_memory[state_first[frame] + pair][36 * lane +: 18]);
+    variance = longint'(state_memory[state_first[frame] + pair][36 * lane + 18 +: 18]) + longint'(noise);
+    level = 0;
+    for (int k = 0; k < 3; k++) begin
+      if (residual * residual > longint'(frame_word(frame, 8 + k)) * variance)
+        level++;
+    end
+  endfunction
+
+  // Every pixel of a whole frame whose level sum reaches GHOST_THRESHOLD must
+  // restart from its sample in out.hex. This holds the case to the rule as
+  // well as the block to the case.
+  function automatic void check_ghost_rule();
+    int reported;
+    ghost_checked = 0;
+    ghost_on_threshold = '{0, 0};
+    ghost_below_threshold = '{0, 0};
+    foreach (ghost_threshold_seen[i]) ghost_threshold_seen[i] = 1'b0;
+    reported = 0;
+    for (int frame = 0; frame < frame_total; frame++) begin
+      int width;
+      int height;
+      int threshold;
+      if (frame_cut_short(frame))
+        continue;
+      width = frame_width(frame);
+      height = frame_word(frame, 1);
+      threshold = frame_word(frame, 3);
+      ghost_threshold_seen[threshold % 32] = 1'b1;
+
+      // levels
+      for (int pair = 0; pair < width * height / 2; pair++) begin
+        for (int lane = 0; lane < 2; lane++) begin
+          int normalized;
+          int noise;
+          int level;
+          pixel_front(frame, pair, lane, normalized, noise, level);
+          level_memory[2 * pair + lane] = 2'(level);
+        end
+      end
+
+      // sums and ghosts
+      for (int pair = 0; pair < width * height / 2; pair++) begin
+        for (int lane = 0; lane < 2; lane++) begin
+          int          row;
+          int          column;
+          int          level_sum;
+          int          normalized;
+          int          noise;
+          int          level;
+          logic [35:0] expected;
+          logic [35:0] found;
+          row = pair / (width / 2);
+          column = 2 * (pair % (width / 2)) + lane;
+          level_sum = 0;
+          for (int near_row = row - 2; near_row <= row + 2; near_row += 2) begin
+            for (int near_column = column - 2; near_column <= column + 2; near_column += 2) begin
+              if (near_row >= 0 && near_row < height && near_column >= 0 && near_column < width)
+                level_sum += int'(level_memory[near_row * width + near_column]);
+            end
+          end
+          if (threshold > 0 && threshold <= GHOST_SUM_MAX && level_sum == threshold)
+            ghost_on_threshold[lane]++;
+          if (threshold > 0 && threshold <= GHOST_SUM_MAX && level_sum == threshold - 1)
+            ghost_below_threshold[lane]++;
+          if (level_sum < threshold)
+            continue;
+          ghost_checked++;
+          pixel_front(frame, pair, lane, normalized, noise, level);
+          expected = {18'(noise), 18'(normalized)};
+          found = out_memory[out_first[frame] + pair][36 * lane +: 36];
+          if (found !== expected) begin
+            reported++;
+            if (reported <= REPORT_LIMIT)
+              fail($sformatf("case %s frame %0d pixel (%0d, %0d): level sum %0d at GHOST_THRESHOLD %0d is a ghost, but out.hex holds radiance %0d variance %0d, not the restart %0d/%0d",
+                             case_name, frame, row, column, level_sum, threshold, found[17:0], found[35:18],
+                             normalized, noise));
+          end
+        end
+      end
+    end
+    if (reported > REPORT_LIMIT)
+      fail($sformatf("case %s: %0d further ghosts of out.hex break the rule", case_name, reported - REPORT_LIMIT));
+    $display("case %s: %0d ghosts restart from the sample; level sums on a threshold %0d/%0d, one below %0d/%0d (lane 0/1)",
+             case_name, ghost_checked, ghost_on_threshold[0], ghost_on_threshold[1], ghost_below_threshold[0],
+             ghost_below_threshold[1]);
+  endfunction
+
+  // The extremes case must reach both ends of the threshold's range and put
+  // level sums on and just below a threshold in both lanes.
+  function automatic void expect_ghost_limits();
+    if (!ghost_threshold_seen[0])
+      fail($sformatf("case %s has no whole frame at GHOST_THRESHOLD 0", case_name));
+    if (!ghost_threshold_seen[31])
+      fail($sformatf("case %s has no whole frame at GHOST_THRESHOLD 31", case_name));
+    for (int lane = 0; lane < 2; lane++) begin
+      if (ghost_on_threshold[lane] == 0 || ghost_below_threshold[lane] == 0)
+        fail($sformatf("case %s: lane %0d has %0d level sums on GHOST_THRESHOLD and %0d one below it, the run needs both",
+                       case_name, lane, ghost_on_threshold[lane], ghost_below_threshold[lane]));
+    end
+  endfunction
+
   // MARKER ERRORS
   // The first joined beat whose markers differ from the frame's geometry
   // names the input or inputs that raise a flag. When one list ends first,
@@ -2716,7 +2844,18 @@ module parrotlet_hdr_tb;
   // straight from their pins.
   task automatic run_test_mode();
     int slot;
-    start_case("registers");
+    load_case("registers");
+    check_knots();
+    program_table();
+
+    // GHOST_THRESHOLD is left at its reset value, which frame 0 must name
+    if (frame_word(0, 3) != int'(staging_reset(3)))
+      fail($sformatf("case registers frame 0 has GHOST_THRESHOLD %0d, the run needs the reset value %0d",
+                     frame_word(0, 3), staging_reset(3)));
+    for (int i = 0; i < 11; i++) begin
+      if (staging_address(i) != ADDR_GHOST)
+        write_register(staging_address(i), 32'(frame_word(0, i)));
+    end
     write_register(ADDR_CTRL, 1);
     slot = schedule_frame(0);
     void'(expect_frame(0, MODE_EXACT));
@@ -3124,7 +3263,11 @@ module parrotlet_hdr_tb;
 
     apply_initial_reset();
     case (test_name)
-      "workload", "paced", "stalls", "sizes", "extremes": run_plain(test_name);
+      "workload", "paced", "stalls", "sizes": run_plain(test_name);
+      "extremes": begin
+        run_plain("extremes");
+        expect_ghost_limits();
+      end
       "back_to_back": begin
         run_plain("back_to_back");
         check_hold_off();
