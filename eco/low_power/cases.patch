diff -ru a/model/gen_cases.c b/model/gen_cases.c
--- a/model/gen_cases.c	2026-12-24 21:15:03.247150445 +0000
+++ b/model/gen_cases.c	2026-12-24 21:16:15.323299375 +0000
@@ -2451,6 +2451,146 @@
 }
 
 /* --------------------------------------------------------------------------
+ * Case: regrid/short
+ * -------------------------------------------------------------------------- */
+
+/* Grid bank words that the sample at (u, v) reads, in the grid stage's
+ * addressing: bank 2 * row parity + column parity, and in each bank the
+ * camera, the node row pair and the quarter of the row. */
+static void bank_words(const struct klt_camera *camera, int c, uint16_t turn,
+                       int64_t u, int64_t v, int word[4])
+{
+    int64_t gu = klt_rne_shift(klt_wrap(u - camera->origin_u, turn), 3);
+    int64_t gv = klt_rne_shift(v - camera->origin_v, 3);
+    int     cell_x = (int)(klt_floor_div(gu, 32) & 31);
+    int     cell_y = (int)(klt_floor_div(gv, 32) & 31);
+    int     row_even = ((cell_y + 1) >> 1) & 15, row_odd = cell_y >> 1;
+    int     column_even = ((cell_x + 1) >> 1) & 15, column_odd = cell_x >> 1;
+
+    word[0] = c << 6 | row_even << 2 | column_even >> 2;
+    word[1] = c << 6 | row_even << 2 | column_odd >> 2;
+    word[2] = c << 6 | row_odd << 2 | column_even >> 2;
+    word[3] = c << 6 | row_odd << 2 | column_odd >> 2;
+}
+
+/* Nodes of one bank word, from one grid into another */
+static void copy_word(struct klt_grid *to, const struct klt_grid *from,
+                      int bank, int word)
+{
+    int row = 2 * ((word >> 2) & 15) + (bank >> 1), lane;
+
+    for (lane = 0; lane < 4; lane++) {
+        int column = 8 * (word & 3) + 2 * lane + (bank & 1);
+
+        to->x[row][column] = from->x[row][column];
+        to->y[row][column] = from->y[row][column];
+    }
+}
+
+static int same_result(const struct klt_track *a, const struct klt_track *b)
+{
+    return a->status == b->status && a->u == b->u && a->v == b->v &&
+           a->iterations == b->iterations && a->residual == b->residual;
+}
+
+/* One round on camera c. A feature retires, the camera's grid is loaded
+ * from lens, and the next feature is sent 7 steps past the last position
+ * that the first one sampled, so that its first sample lies on the first
+ * one's last sample and every grid bank needs the word it read last. Its
+ * result is kept only when it differs from the result with the old grid
+ * and from the result with the new grid but those four old words. */
+static void regrid_round(struct stream *st, struct scene *scene, int c,
+                         const struct lens *lens)
+{
+    const struct klt_camera *camera = &scene->camera[c];
+    uint16_t                 turn = scene->settings.turn;
+    int                      step = camera->step;
+    struct klt_grid          old = scene->grid[c], stale;
+    struct klt_camera        old_camera = *camera, stale_camera = *camera;
+    struct klt_window        window;
+    struct klt_track         first;
+    int32_t                  u, v;
+    int                      held[4], b, tries;
+
+    ring_window(scene, c, &u, &v, &window, &first);
+    feature(st, c, random_track(), u, v, &window, &first);
+    bank_words(camera, c, turn, (int64_t)first.last_u + 3 * step,
+               (int64_t)first.last_v + 3 * step, held);
+
+    /* reload */
+    build_lens(&scene->grid[c], lens);
+    req_grid(st, c, &scene->grid[c], KLT_GRID_BEATS, 0);
+    stale = scene->grid[c];
+    for (b = 0; b < 4; b++)
+        copy_word(&stale, &old, b, held[b]);
+    old_camera.grid = &old;
+    stale_camera.grid = &stale;
+
+    /* feature on the words read last */
+    u = (int32_t)klt_wrap((int64_t)first.last_u + 7 * step, turn);
+    v = first.last_v + 7 * step;
+    for (tries = 0; tries < 20000; tries++) {
+        int32_t           true_u = (int32_t)klt_wrap(u + rng_int(-10, 10), turn);
+        int32_t           true_v = v + rng_int(-10, 10);
+        struct klt_point  fresh, kept;
+        struct plan       plan;
+        struct klt_track  t, on_old, on_stale;
+        int               word[4];
+
+        plan_at(&plan, scene, c, true_u, true_v, u, v, 1);
+        if (!make_window(scene, c, &plan, &window))
+            continue;
+        track(scene, c, &window, u, v, &t);
+        if (!tracked(&t))
+            continue;
+
+        bank_words(camera, c, turn, (int64_t)u - 4 * step,
+                   (int64_t)v - 4 * step, word);
+        if (memcmp(word, held, sizeof(word)))
+            fail("regrid: first sample misses the words read last");
+        if (!klt_grid_map(camera, turn, (int64_t)u - 4 * step,
+                          (int64_t)v - 4 * step, &fresh) ||
+            !klt_grid_map(&stale_camera, turn, (int64_t)u - 4 * step,
+                          (int64_t)v - 4 * step, &kept) ||
+            (fresh.x == kept.x && fresh.y == kept.y))
+            fail("regrid: the reload leaves the first sample in place");
+
+        klt_track(&old_camera, c, &scene->settings, &window, u, v, &on_old);
+        klt_track(&stale_camera, c, &scene->settings, &window, u, v, &on_stale);
+        if (same_result(&t, &on_old) || same_result(&t, &on_stale))
+            continue;
+        feature(st, c, random_track(), u, v, &window, &t);
+        return;
+    }
+    fail("regrid: no feature found");
+}
+
+/* Grid loads between features, each one on the camera that has just
+ * tracked. The case is sequential: the bench sends a feature request only
+ * after all earlier results, so each load finds the core drained and the
+ * feature behind it is the first to sample the new grid. The bench plays
+ * the case under the name short from its own folder. */
+static void case_regrid(void)
+{
+    /* camera 0's ring moved by (3, -2) pixels, camera 2's widened by 1/31 */
+    static const struct lens moved = { 1043, 1008, 1280, 181, 16384,    0, 1024 };
+    static const struct lens wider = {  990, 1000, 1024, 190, 16362, -857, 1010 };
+    struct scene             scene;
+    struct stream            st;
+
+    rng_seed(0x9e1d);
+    scene_ring(&scene, 24, 0x10000);
+    start(&st);
+    configure(&st, &scene, 0x5);
+
+    regrid_round(&st, &scene, 0, &moved);
+    regrid_round(&st, &scene, 2, &wider);
+    regrid_round(&st, &scene, 0, &ring_lens[0]);
+
+    write_case("regrid/short", &st, 0, 1);
+}
+
+/* --------------------------------------------------------------------------
  * Main
  * -------------------------------------------------------------------------- */
 
@@ -2480,5 +2620,6 @@
     case_cap();
     case_cap_set();
     case_cap_reset();
+    case_regrid();
     return 0;
 }
