--- a/model/klt_model.h
+++ b/model/klt_model.h
@@ -86,11 +86,13 @@
     const struct klt_grid *grid;
 };
 
-/* Bit n of handoff_off masks handoffs to camera n. */
+/* Bit n of handoff_off masks handoffs to camera n. A max_iter of 1 to 8
+ * caps the iterations, and any other value leaves eight. */
 struct klt_settings {
     uint16_t threshold;
     uint16_t turn;
     uint8_t  handoff_off;
+    uint8_t  max_iter;
 };
 
 /* Pixels are indexed [y][x] and template lumas [j][i]. */
@@ -195,6 +197,7 @@
     int32_t  dy;
 };
 
+int  klt_iteration_cap(uint8_t max_iter);
 void klt_track(const struct klt_camera *camera, int camera_index,
                const struct klt_settings *settings,
                const struct klt_window *window, int32_t u, int32_t v,
--- a/model/klt_model.c
+++ b/model/klt_model.c
@@ -355,13 +355,18 @@
     return a < 0 ? -a : a;
 }
 
+int klt_iteration_cap(uint8_t max_iter)
+{
+    return max_iter >= 1 && max_iter <= KLT_ITERATIONS ? max_iter : KLT_ITERATIONS;
+}
+
 void klt_track(const struct klt_camera *camera, int camera_index,
                const struct klt_settings *settings,
                const struct klt_window *window, int32_t u, int32_t v,
                struct klt_track *out)
 {
     struct klt_hessian h;
-    int                n;
+    int                n, cap = klt_iteration_cap(settings->max_iter);
 
     memset(out, 0, sizeof(*out));
     out->u = u;
@@ -377,7 +382,7 @@
         return;
     }
 
-    for (n = 0; n < KLT_ITERATIONS; n++) {
+    for (n = 0; n < cap; n++) {
         int                  luma[KLT_SAMPLES];
         struct klt_point     points[KLT_SAMPLES];
         struct klt_spacing   spacing;
@@ -598,7 +603,7 @@
     struct grid_store   store = { NULL, 0 };
     struct klt_grid     memory[KLT_CAMERAS];
     struct klt_camera   camera[KLT_CAMERAS];
-    struct klt_settings settings = { 0, 0, 0 };
+    struct klt_settings settings = { 0, 0, 0, 0 };
     int                 configured[KLT_CAMERAS] = { 0, 0, 0, 0 };
     struct feature     *features = NULL;
     size_t              feature_count = 0, frontier = 0;
@@ -714,6 +719,7 @@
             settings.threshold = (uint16_t)klt_bits(beat, 121, 106);
             settings.turn = (uint16_t)klt_bits(beat, 105, 90);
             settings.handoff_off = (uint8_t)klt_bits(beat, 89, 86);
+            settings.max_iter = (uint8_t)klt_bits(beat, 85, 82);
             break;
 
         case KLT_PACKET_GRID:
--- a/model/gen_cases.c
+++ b/model/gen_cases.c
@@ -377,6 +377,9 @@
     int      handoff_camera;
 };
 
+/* A case with cap_ignored set was written for releases before 1.4, which
+ * ignore bits 85:82. Its records are modelled with those bits at 0 in every
+ * global configuration, where release 1.4 gives the same results. */
 struct stream {
     struct klt_beat128 *req;
     size_t              req_count;
@@ -384,6 +387,7 @@
     size_t              fill_count;
     struct intent      *intent;
     unsigned            features;
+    int                 cap_ignored;
 };
 
 static void *grow(void *array, size_t count, size_t size)
@@ -422,8 +426,8 @@
     push_req(st, 0, 0, last);
 }
 
-static void req_global_mask(struct stream *st, int threshold, int turn,
-                            int handoff_off)
+static void req_global_fields(struct stream *st, int threshold, int turn,
+                              int handoff_off, int max_iter)
 {
     uint64_t hi = 0, lo = 0;
 
@@ -431,12 +435,13 @@
     klt_put(&hi, &lo, 121, 106, field((uint64_t)threshold, 16));
     klt_put(&hi, &lo, 105, 90, field((uint64_t)turn, 16));
     klt_put(&hi, &lo, 89, 86, field((uint64_t)handoff_off, 4));
+    klt_put(&hi, &lo, 85, 82, field((uint64_t)max_iter, 4));
     push_req(st, hi, lo, 1);
 }
 
 static void req_global(struct stream *st, int threshold, int turn)
 {
-    req_global_mask(st, threshold, turn, 0);
+    req_global_fields(st, threshold, turn, 0, 0);
 }
 
 static void req_camera(struct stream *st, int c, const struct klt_camera *camera,
@@ -577,8 +582,8 @@
 {
     int c;
 
-    req_global_mask(st, scene->settings.threshold, scene->settings.turn,
-                    scene->settings.handoff_off);
+    req_global_fields(st, scene->settings.threshold, scene->settings.turn,
+                      scene->settings.handoff_off, scene->settings.max_iter);
     for (c = 0; c < KLT_CAMERAS; c++)
         if (cameras & (1u << c)) {
             req_camera(st, c, &scene->camera[c], 1);
@@ -653,19 +658,40 @@
             (unsigned long long)record->lo);
 }
 
+/* Copy of the request stream with bits 85:82 of every global configuration
+ * at 0. A beat starts a packet when the previous beat carries tlast. */
+static struct klt_beat128 *without_cap(const struct stream *st)
+{
+    struct klt_beat128 *req = malloc(st->req_count * sizeof(*req));
+    size_t              i;
+
+    if (!req)
+        fail("out of memory");
+    for (i = 0; i < st->req_count; i++) {
+        req[i] = st->req[i];
+        if ((i == 0 || st->req[i - 1].last) &&
+            klt_bits(&req[i], 127, 124) == KLT_PACKET_GLOBAL)
+            klt_put(&req[i].hi, &req[i].lo, 85, 82, 0);
+    }
+    return req;
+}
+
 static void write_case(const char *name, struct stream *st, int wait_flag,
                        int sequential)
 {
-    struct klt_run run;
-    char           path[512];
-    FILE          *out;
-    size_t         i;
-    int            status[8] = { 0 }, iterations[9] = { 0 };
-    int            handoffs = 0, masked = 0, eight = 0, saturations = 0;
-    int            row_dx = 0, row_dy = 0;
+    struct klt_run      run;
+    struct klt_beat128 *modelled = st->cap_ignored ? without_cap(st) : st->req;
+    char                path[512];
+    FILE               *out;
+    size_t              i;
+    int                 status[8] = { 0 }, iterations[9] = { 0 };
+    int                 handoffs = 0, masked = 0, eight = 0, saturations = 0;
+    int                 row_dx = 0, row_dy = 0;
 
-    if (klt_run_streams(st->req, st->req_count, st->fill, st->fill_count, &run))
+    if (klt_run_streams(modelled, st->req_count, st->fill, st->fill_count, &run))
         fail("the stream model reports a hazard");
+    if (modelled != st->req)
+        free(modelled);
     if (run.count != st->features)
         fail("feature count differs from the stream model");
     if (wait_flag && run.max_waiting > 12)
@@ -1970,7 +1996,7 @@
     struct klt_beat128 *beat;
 
     scene->settings.handoff_off = (uint8_t)mask;
-    req_global_mask(st, scene->settings.threshold, scene->settings.turn, mask);
+    req_global_fields(st, scene->settings.threshold, scene->settings.turn, mask, 0);
     beat = &st->req[st->req_count - 1];
     klt_put(&beat->hi, &beat->lo, 123, 122, rng_next());
     klt_put(&beat->hi, &beat->lo, 85, 64, rng_next());
@@ -2048,6 +2074,7 @@
     for (c = 0; c < KLT_CAMERAS; c++)
         scene.camera[c].origin_v += 0xf000;
     start(&st);
+    st.cap_ignored = 1;
     configure(&st, &scene, 0xf);
 
     /* camera 0 masked behind features in flight, then cleared */
@@ -2260,6 +2287,170 @@
 }
 
 /* --------------------------------------------------------------------------
+ * Cases: cap, cap_set, cap_reset
+ * -------------------------------------------------------------------------- */
+
+/* Global configuration that changes the cap field alone. Bits that no field
+ * uses carry random values, which the block must ignore. */
+static void req_cap(struct stream *st, struct scene *scene, int max_iter)
+{
+    struct klt_beat128 *beat;
+
+    scene->settings.max_iter = (uint8_t)max_iter;
+    req_global_fields(st, scene->settings.threshold, scene->settings.turn,
+                      scene->settings.handoff_off, max_iter);
+    beat = &st->req[st->req_count - 1];
+    klt_put(&beat->hi, &beat->lo, 123, 122, rng_next());
+    klt_put(&beat->hi, &beat->lo, 81, 64, rng_next());
+    beat->lo = rng_next();
+}
+
+/* Draws features of camera c until one retires with the wanted status
+ * after exactly the wanted iterations, with its final g within gu_low to
+ * gu_high and, when converged, with the band test picking the wanted side.
+ * Its handoff is then checked against the stream model. */
+static void capped_feature(struct stream *st, const struct scene *scene, int c,
+                           int status, int iterations, int pick, int gu_low,
+                           int gu_high)
+{
+    const struct klt_camera *camera = &scene->camera[c];
+    int                      tries;
+
+    for (tries = 0; tries < 200000; tries++) {
+        int               offset = status == KLT_CONVERGED ? rng_int(0, 40) : rng_int(16, 40);
+        int               noise = status == KLT_CONVERGED ? rng_int(0, 4) : rng_int(2, 12);
+        int32_t           true_u, true_v, u, v;
+        int64_t           g;
+        int               picked;
+        struct plan       plan;
+        struct klt_window window;
+        struct klt_track  t;
+
+        true_u = absolute_u(scene, c, rng_int(gu_low, gu_high));
+        true_v = absolute_v(scene, c, rng_int(5 * UNIT, 26 * UNIT));
+        u = (int32_t)klt_wrap(true_u + rng_int(-offset, offset), scene->settings.turn);
+        v = true_v + rng_int(-offset, offset);
+        plan_at(&plan, scene, c, true_u, true_v, u, v, noise);
+        if (!make_window(scene, c, &plan, &window))
+            continue;
+        track(scene, c, &window, u, v, &t);
+        g = klt_wrap((int64_t)t.u - camera->origin_u, scene->settings.turn);
+        if (!t.handoff && !t.handoff_masked)
+            picked = PICK_NONE;
+        else
+            picked = t.handoff_camera == (c + 3) % 4 ? PICK_LOWER : PICK_UPPER;
+        if (t.status != status || t.iterations != iterations || g < gu_low ||
+            g > gu_high || (status == KLT_CONVERGED && picked != pick))
+            continue;
+        feature(st, c, random_track(), u, v, &window, &t);
+        st->intent[st->features - 1].handoff = t.handoff;
+        st->intent[st->features - 1].handoff_camera = t.handoff_camera;
+        return;
+    }
+    fail("cap: no feature found");
+}
+
+/* Features that retire at the cap in force, in the order MAX_ITERATIONS
+ * between the bands and inside one, CONVERGED with a handoff, CONVERGED
+ * earlier, OUT_OF_GRID and OUT_OF_WINDOW. With a cap of 1 the last two fail
+ * at the first iteration, as without a cap. */
+static void cap_group(struct stream *st, const struct scene *scene, int n)
+{
+    int cap = klt_iteration_cap(scene->settings.max_iter);
+    int c = n % 4, lower = n % 2;
+
+    capped_feature(st, scene, c, KLT_MAX_ITERATIONS, cap, PICK_NONE,
+                   8 * UNIT, 23 * UNIT);
+    if (lower)
+        capped_feature(st, scene, (c + 1) % 4, KLT_MAX_ITERATIONS, cap,
+                       PICK_NONE, 3 * UNIT / 2, 5 * UNIT);
+    else
+        capped_feature(st, scene, (c + 1) % 4, KLT_MAX_ITERATIONS, cap,
+                       PICK_NONE, 26 * UNIT, 59 * UNIT / 2);
+    if (lower)
+        capped_feature(st, scene, (c + 2) % 4, KLT_CONVERGED, cap, PICK_LOWER,
+                       3 * UNIT / 2, 5 * UNIT);
+    else
+        capped_feature(st, scene, (c + 2) % 4, KLT_CONVERGED, cap, PICK_UPPER,
+                       26 * UNIT, 59 * UNIT / 2);
+    if (cap > 1)
+        capped_feature(st, scene, (c + 3) % 4, KLT_CONVERGED, rng_int(1, cap - 1),
+                       PICK_NONE, 8 * UNIT, 23 * UNIT);
+    bounds_feature(st, scene, (c + 1) % 4, n % 4, KLT_OUT_OF_GRID, cap - 1, cap - 1);
+    bounds_feature(st, scene, (c + 3) % 4, (n + 2) % 4, KLT_OUT_OF_WINDOW, cap - 1,
+                   cap - 1);
+}
+
+/* Every cap from 1 to 8, a field of 0 and fields above 8, each taking
+ * effect behind features in flight. Every change moves the cap, so each
+ * feature retires differently under the cap of its neighbours. */
+static void case_cap(void)
+{
+    static const int fields[] = { 4, 1, 0, 2, 9, 3, 15, 5, 6, 12, 7, 8 };
+    struct scene     scene;
+    struct stream    st;
+    size_t           n;
+
+    rng_seed(0xca9);
+    scene_ring(&scene, 24, 0xf800);
+    scene.settings.max_iter = (uint8_t)fields[0];
+    start(&st);
+    configure(&st, &scene, 0xf);
+    cap_group(&st, &scene, 0);
+    for (n = 1; n < sizeof(fields) / sizeof(fields[0]); n++) {
+        req_cap(&st, &scene, fields[n]);
+        cap_group(&st, &scene, (int)n);
+    }
+    write_case("cap", &st, 0, 0);
+}
+
+/* A cap of 2. A core reset cuts this case in the bench. */
+static void case_cap_set(void)
+{
+    struct scene  scene;
+    struct stream st;
+    int           n;
+
+    rng_seed(0xca5e);
+    scene_ring(&scene, 24, 0xf900);
+    scene.settings.max_iter = 2;
+    start(&st);
+    configure(&st, &scene, 0xf);
+    for (n = 0; n < 16; n++)
+        capped_feature(&st, &scene, n % 4, KLT_MAX_ITERATIONS, 2, PICK_NONE,
+                       8 * UNIT, 23 * UNIT);
+    write_case("cap_set", &st, 0, 0);
+}
+
+/* The case after that reset loads the cameras with no global
+ * configuration, so threshold, turn and max_iter keep their reset value 0
+ * and the first features run eight iterations. A cap of 5 follows. */
+static void case_cap_reset(void)
+{
+    struct scene  scene;
+    struct stream st;
+    int           c, n;
+
+    rng_seed(0xca2e);
+    scene_ring(&scene, 0, 0xfa00);
+    scene.settings.turn = 0;
+    start(&st);
+    for (c = 0; c < KLT_CAMERAS; c++) {
+        req_camera(&st, c, &scene.camera[c], 1);
+        req_grid(&st, c, &scene.grid[c], KLT_GRID_BEATS, 0);
+    }
+    for (n = 0; n < 8; n++)
+        capped_feature(&st, &scene, n % 4, KLT_MAX_ITERATIONS, 8, PICK_NONE,
+                       8 * UNIT, 23 * UNIT);
+
+    scene.settings.threshold = 24;
+    req_cap(&st, &scene, 5);
+    for (n = 0; n < 2; n++)
+        cap_group(&st, &scene, n);
+    write_case("cap_reset", &st, 0, 0);
+}
+
+/* --------------------------------------------------------------------------
  * Main
  * -------------------------------------------------------------------------- */
 
@@ -2286,5 +2477,8 @@
     case_handoff_set();
     case_handoff_reset();
     case_seam();
+    case_cap();
+    case_cap_set();
+    case_cap_reset();
     return 0;
 }
--- a/model/check_model.c
+++ b/model/check_model.c
@@ -225,7 +225,7 @@
 static void check_track(void)
 {
     struct klt_camera   camera;
-    struct klt_settings settings = { 0, 0, 0 };
+    struct klt_settings settings = { 0, 0, 0, 0 };
     struct klt_window   window;
     struct klt_hessian  h;
     struct klt_track    t;
@@ -264,7 +264,7 @@
 static void check_mask_track(void)
 {
     struct klt_camera   camera;
-    struct klt_settings settings = { 0, 0, 0 };
+    struct klt_settings settings = { 0, 0, 0, 0 };
     struct klt_window   window;
     struct klt_track    t;
 
@@ -316,8 +316,57 @@
     expect("between the bands, flagged", t.handoff_masked, 0);
 }
 
+/* --------------------------------------------------------------------------
+ * Iteration cap
+ * -------------------------------------------------------------------------- */
+
+static void check_cap_track(void)
+{
+    struct klt_camera   camera;
+    struct klt_settings settings = { 0, 0, 0, 0 };
+    struct klt_window   window;
+    struct klt_track    t, off;
+
+    expect("field 0 gives a cap of 8", klt_iteration_cap(0), 8);
+    expect("field 1 gives a cap of 1", klt_iteration_cap(1), 1);
+    expect("field 5 gives a cap of 5", klt_iteration_cap(5), 5);
+    expect("field 8 gives a cap of 8", klt_iteration_cap(8), 8);
+    expect("field 9 gives a cap of 8", klt_iteration_cap(9), 8);
+    expect("field 15 gives a cap of 8", klt_iteration_cap(15), 8);
+
+    exact_camera(&camera);
+    exact_window(&window);
+
+    settings.max_iter = 1;
+    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
+    expect("converged at a cap of 1, status", t.status, KLT_CONVERGED);
+    expect("converged at a cap of 1, iterations", t.iterations, 1);
+
+    /* The start 800 LSB off leaves the window in the fourth iteration, so
+     * a cap of 4 keeps that status and a cap of 3 ends where it was. */
+    settings.max_iter = 0;
+    klt_track(&camera, 1, &settings, &window, 2560 + 800, 2560, &off);
+    settings.max_iter = 4;
+    klt_track(&camera, 1, &settings, &window, 2560 + 800, 2560, &t);
+    expect("window left at a cap of 4, status", t.status, KLT_OUT_OF_WINDOW);
+    expect("window left at a cap of 4, iterations", t.iterations, 3);
+    expect("window left at a cap of 4, residual", t.residual, 0);
+    settings.max_iter = 3;
+    klt_track(&camera, 1, &settings, &window, 2560 + 800, 2560, &t);
+    expect("cap of 3, status", t.status, KLT_MAX_ITERATIONS);
+    expect("cap of 3, iterations", t.iterations, 3);
+    expect("cap of 3, u as where the window was left", t.u, off.u);
+    expect("cap of 3, v as where the window was left", t.v, off.v);
+    expect("cap of 3, residual above 0", t.residual > 0, 1);
+    expect("cap of 3, no handoff", t.handoff, 0);
+    settings.max_iter = 15;
+    klt_track(&camera, 1, &settings, &window, 2560 + 800, 2560, &t);
+    expect("field 15, status", t.status, KLT_OUT_OF_WINDOW);
+    expect("field 15, iterations", t.iterations, 3);
+}
+
 static struct klt_beat128 req[400];
-static struct klt_beat64  fill[300];
+static struct klt_beat64  fill[500];
 static size_t             req_count, fill_count;
 
 static void push_req(uint64_t hi, uint64_t lo)
@@ -470,6 +519,57 @@
     klt_run_free(&run);
 }
 
+/* Global configurations written by hand: bit 82 alone gives a cap of 1,
+ * bits 83 and 82 a cap of 3, bits 85 to 82 a field of 15 and bit 84 a cap
+ * of 4. Each feature of camera 1 starts 800 LSB off and leaves the window
+ * in its fourth iteration without a cap. */
+static void check_cap_stream(void)
+{
+    static const struct {
+        uint64_t    global;
+        int         status;
+        int         iterations;
+        const char *what;
+    } rows[] = {
+        { UINT64_C(0x3000000000040000), KLT_MAX_ITERATIONS, 1, "bit 82" },
+        { UINT64_C(0x30000000000c0000), KLT_MAX_ITERATIONS, 3, "bits 83 and 82" },
+        { UINT64_C(0x30000000003c0000), KLT_OUT_OF_WINDOW,  3, "bits 85 to 82" },
+        { UINT64_C(0x3000000000100000), KLT_OUT_OF_WINDOW,  3, "bit 84" },
+    };
+    struct klt_camera camera;
+    struct klt_window window;
+    struct klt_run    run;
+    char              what[64];
+    size_t            n;
+
+    exact_camera(&camera);
+    exact_window(&window);
+    req_count = 0;
+    fill_count = 0;
+
+    push_req(0, 0);
+    push_camera_one(&camera);
+    fill[fill_count].data = 0;
+    fill[fill_count++].last = 1;
+    for (n = 0; n < sizeof(rows) / sizeof(rows[0]); n++) {
+        push_req(rows[n].global, 0);
+        push_feature(1, 0x60 + (unsigned)n, 2560 + 800, 2560);
+        push_fill(&window, 0x60 + (unsigned)n);
+    }
+
+    expect("capped stream runs without hazards",
+           klt_run_streams(req, req_count, fill, fill_count, &run), 0);
+    for (n = 0; n < sizeof(rows) / sizeof(rows[0]); n++) {
+        const struct klt_record *r = &run.outcome[n].result;
+
+        snprintf(what, sizeof(what), "%s, status field", rows[n].what);
+        expect(what, (int64_t)((r->hi >> 56) & 15), rows[n].status);
+        snprintf(what, sizeof(what), "%s, iterations field", rows[n].what);
+        expect(what, (int64_t)((r->lo >> 42) & 15), rows[n].iterations);
+    }
+    klt_run_free(&run);
+}
+
 /* --------------------------------------------------------------------------
  * Main
  * -------------------------------------------------------------------------- */
@@ -484,6 +584,8 @@
     check_stream();
     check_mask_track();
     check_mask_stream();
+    check_cap_track();
+    check_cap_stream();
     printf("%s: %d failed\n", failures ? "FAIL" : "PASS", failures);
     return failures ? 1 : 0;
 }
