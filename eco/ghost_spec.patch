diff --git a/doc/interface.rst b/doc/interface.rst
index dcb7889..07a4d29 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -281,8 +281,9 @@ read as zero and are ignored on write.
      - GHOST_THRESHOLD
      - RW
      - [4:0]
-     - 8
-     - ghost when the 3x3 level sum is greater
+     - 9
+     - ghost when the 3x3 level sum is at least this value, so 0 makes every
+       pixel a ghost and 28 or more turns ghost detection off
    * - 0x020 + 4*ch
      - BLACK_LEVEL0..3
      - RW
diff --git a/doc/plan.rst b/doc/plan.rst
index a601993..c5e2b1d 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -92,8 +92,10 @@ Innovation test
 Ghost flag
   The sum of the nine levels at rows ``r-2, r, r+2`` and columns
   ``c-2, c, c+2`` (the same colour), where a level outside the frame counts as
-  zero. The pixel is a ghost when the sum is greater than ``GT``. ``GT`` of 27
-  or more turns ghost detection off.
+  zero. The pixel is a ghost when the sum is at least ``GT``. Nine levels of
+  0 to 3 give a sum of 0 to 27, so ``GT = 0`` makes every pixel a ghost and
+  ``GT`` of 28 or more turns ghost detection off. The reset value of 9 flags
+  exactly the pixels whose sum is greater than 8, the test of release 1.2.
 
 Gain
   ``K = 0`` when ``S = 0``, otherwise
