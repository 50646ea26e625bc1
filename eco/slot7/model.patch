diff -ruN a/model/klt_model.h b/model/klt_model.h
--- a/model/klt_model.h	2026-12-25 11:04:46.377200219 +0000
+++ b/model/klt_model.h	2026-12-25 11:05:16.086253581 +0000
@@ -18,7 +18,7 @@
 #define KLT_PATCH          8
 #define KLT_SAMPLES        64
 #define KLT_ITERATIONS     8
-#define KLT_SLOTS          14
+#define KLT_SLOTS          7
 #define KLT_FILL_BEATS     81
 #define KLT_GRID_BEATS     256
 #define KLT_INCREMENT_MAX  1024
