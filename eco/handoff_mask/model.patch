--- a/model/klt_model.h
+++ b/model/klt_model.h
@@ -86,9 +86,11 @@
     const struct klt_grid *grid;
 };
 
+/* Bit n of handoff_off masks handoffs to camera n. */
 struct klt_settings {
     uint16_t threshold;
     uint16_t turn;
+    uint8_t  handoff_off;
 };
 
 /* Pixels are indexed [y][x] and template lumas [j][i]. */
@@ -181,6 +183,7 @@
     int      handoff_camera;
 
     /* diagnostics for the case generator */
+    int      handoff_masked;
     int      saturations;
     int      row_dx;
     int      row_dy;
--- a/model/klt_model.c
+++ b/model/klt_model.c
@@ -445,6 +445,14 @@
                 out->handoff = 1;
                 out->handoff_camera = (camera_index + 1) % 4;
             }
+
+            /* A masked pick sends nothing, and the other neighbour is
+             * not tried in its place. */
+            if (out->handoff &&
+                ((settings->handoff_off >> out->handoff_camera) & 1)) {
+                out->handoff = 0;
+                out->handoff_masked = 1;
+            }
             return;
         }
     }
@@ -590,7 +598,7 @@
     struct grid_store   store = { NULL, 0 };
     struct klt_grid     memory[KLT_CAMERAS];
     struct klt_camera   camera[KLT_CAMERAS];
-    struct klt_settings settings = { 0, 0 };
+    struct klt_settings settings = { 0, 0, 0 };
     int                 configured[KLT_CAMERAS] = { 0, 0, 0, 0 };
     struct feature     *features = NULL;
     size_t              feature_count = 0, frontier = 0;
@@ -705,6 +713,7 @@
         case KLT_PACKET_GLOBAL:
             settings.threshold = (uint16_t)klt_bits(beat, 121, 106);
             settings.turn = (uint16_t)klt_bits(beat, 105, 90);
+            settings.handoff_off = (uint8_t)klt_bits(beat, 89, 86);
             break;
 
         case KLT_PACKET_GRID:
--- a/model/gen_cases.c
+++ b/model/gen_cases.c
@@ -366,11 +366,15 @@
  * Streams
  * -------------------------------------------------------------------------- */
 
+/* handoff is -1 when not checked, else 1 when the record must be sent to
+ * handoff_camera and 0 when none may be sent. */
 struct intent {
     int      status;
     int32_t  u;
     int32_t  v;
     int      iterations;
+    int      handoff;
+    int      handoff_camera;
 };
 
 struct stream {
@@ -418,16 +422,23 @@
     push_req(st, 0, 0, last);
 }
 
-static void req_global(struct stream *st, int threshold, int turn)
+static void req_global_mask(struct stream *st, int threshold, int turn,
+                            int handoff_off)
 {
     uint64_t hi = 0, lo = 0;
 
     klt_put(&hi, &lo, 127, 124, KLT_PACKET_GLOBAL);
     klt_put(&hi, &lo, 121, 106, field((uint64_t)threshold, 16));
     klt_put(&hi, &lo, 105, 90, field((uint64_t)turn, 16));
+    klt_put(&hi, &lo, 89, 86, field((uint64_t)handoff_off, 4));
     push_req(st, hi, lo, 1);
 }
 
+static void req_global(struct stream *st, int threshold, int turn)
+{
+    req_global_mask(st, threshold, turn, 0);
+}
+
 static void req_camera(struct stream *st, int c, const struct klt_camera *camera,
                        int last)
 {
@@ -495,6 +506,7 @@
     push_req(st, beat.hi, beat.lo, 1);
     st->intent = grow(st->intent, st->features, sizeof(*st->intent));
     st->intent[st->features].status = expected ? expected->status : -1;
+    st->intent[st->features].handoff = -1;
     if (expected) {
         st->intent[st->features].u = expected->u;
         st->intent[st->features].v = expected->v;
@@ -565,7 +577,8 @@
 {
     int c;
 
-    req_global(st, scene->settings.threshold, scene->settings.turn);
+    req_global_mask(st, scene->settings.threshold, scene->settings.turn,
+                    scene->settings.handoff_off);
     for (c = 0; c < KLT_CAMERAS; c++)
         if (cameras & (1u << c)) {
             req_camera(st, c, &scene->camera[c], 1);
@@ -648,7 +661,7 @@
     FILE          *out;
     size_t         i;
     int            status[8] = { 0 }, iterations[9] = { 0 };
-    int            handoffs = 0, eight = 0, saturations = 0;
+    int            handoffs = 0, masked = 0, eight = 0, saturations = 0;
     int            row_dx = 0, row_dy = 0;
 
     if (klt_run_streams(st->req, st->req_count, st->fill, st->fill_count, &run))
@@ -672,9 +685,19 @@
                     klt_status_name[want->status]);
             exit(1);
         }
+        if (want->handoff >= 0 &&
+            (run.outcome[i].has_handoff != want->handoff ||
+             (want->handoff && t->handoff_camera != want->handoff_camera))) {
+            fprintf(stderr, "gen_cases: %s request %zu gives %s handoff, "
+                    "expected %s\n", name, i,
+                    run.outcome[i].has_handoff ? "a" : "no",
+                    want->handoff ? "one" : "none");
+            exit(1);
+        }
         status[t->status]++;
         iterations[t->iterations]++;
         handoffs += run.outcome[i].has_handoff;
+        masked += t->handoff_masked;
         saturations += t->saturations;
         if (t->iterations == 8 &&
             (t->status == KLT_CONVERGED || t->status == KLT_MAX_ITERATIONS))
@@ -723,8 +746,8 @@
     printf(" | iterations 0-8");
     for (i = 0; i < 9; i++)
         printf(" %d", iterations[i]);
-    printf(" | handoffs %d saturated %d spacing %d/%d\n", handoffs,
-           saturations, row_dx, row_dy);
+    printf(" | handoffs %d masked %d saturated %d spacing %d/%d\n", handoffs,
+           masked, saturations, row_dx, row_dy);
 
     klt_run_free(&run);
     free(st->req);
@@ -838,7 +861,8 @@
             continue;
         track(scene, c, &window, u, v, &t);
         if (t.status != KLT_CONVERGED ||
-            (side > 0 ? t.u >= RING_TURN / 2 : t.u < RING_TURN / 2))
+            (side > 0 ? t.u >= scene->settings.turn / 2
+                      : t.u < scene->settings.turn / 2))
             continue;
         feature(st, c, random_track(), u + send_shift, v, &window, &t);
         return;
@@ -1934,6 +1958,308 @@
 }
 
 /* --------------------------------------------------------------------------
+ * Cases: handoff, handoff_set, handoff_reset
+ * -------------------------------------------------------------------------- */
+
+enum { PICK_NONE, PICK_LOWER, PICK_UPPER };
+
+/* Global configuration that changes the mask alone. Bits that no field
+ * uses carry random values, which the block must ignore. */
+static void req_mask(struct stream *st, struct scene *scene, int mask)
+{
+    struct klt_beat128 *beat;
+
+    scene->settings.handoff_off = (uint8_t)mask;
+    req_global_mask(st, scene->settings.threshold, scene->settings.turn, mask);
+    beat = &st->req[st->req_count - 1];
+    klt_put(&beat->hi, &beat->lo, 123, 122, rng_next());
+    klt_put(&beat->hi, &beat->lo, 85, 64, rng_next());
+    beat->lo = rng_next();
+}
+
+/* Draws features of camera c until one retires with the wanted status, at
+ * iteration first or later, with its final g within gu_low to gu_high and,
+ * when converged, with the band test picking the wanted side. The handoff
+ * that the mask leaves is then checked against the stream model. */
+static void band_feature(struct stream *st, const struct scene *scene, int c,
+                         int status, int pick, int gu_low, int gu_high,
+                         int first)
+{
+    const struct klt_camera *camera = &scene->camera[c];
+    int                      tries;
+
+    for (tries = 0; tries < 50000; tries++) {
+        int               offset = status == KLT_CONVERGED ? rng_int(0, 24) : 32;
+        int               noise = status == KLT_CONVERGED ? rng_int(0, 2) : 12;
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
+        if (t.status != status || t.iterations < first || g < gu_low ||
+            g > gu_high || (status == KLT_CONVERGED && picked != pick))
+            continue;
+        feature(st, c, random_track(), u, v, &window, &t);
+        st->intent[st->features - 1].handoff = t.handoff;
+        st->intent[st->features - 1].handoff_camera = t.handoff_camera;
+        return;
+    }
+    fail("handoff: no feature found");
+}
+
+/* Converged feature in a band of the ring, or between the bands */
+static void ring_feature(struct stream *st, const struct scene *scene, int c,
+                         int pick, int first)
+{
+    if (pick == PICK_LOWER)
+        band_feature(st, scene, c, KLT_CONVERGED, pick, 3 * UNIT / 2, 5 * UNIT, first);
+    else if (pick == PICK_UPPER)
+        band_feature(st, scene, c, KLT_CONVERGED, pick, 26 * UNIT, 59 * UNIT / 2, first);
+    else
+        band_feature(st, scene, c, KLT_CONVERGED, pick, 8 * UNIT, 23 * UNIT, first);
+}
+
+static void case_handoff(void)
+{
+    struct scene  scene;
+    struct stream st;
+    int           c, n, round;
+
+    rng_seed(0x4a0f);
+    scene_ring(&scene, 24, 0xd000);
+
+    /* Origins in v carry ones in bits 15:12, which a camera configuration
+     * places at bits 89:86, so a mask taken from it would show. */
+    for (c = 0; c < KLT_CAMERAS; c++)
+        scene.camera[c].origin_v += 0xf000;
+    start(&st);
+    configure(&st, &scene, 0xf);
+
+    /* camera 0 masked behind features in flight, then cleared */
+    for (round = 0; round < 3; round++) {
+        if (round > 0)
+            req_mask(&st, &scene, round == 1 ? 0x1 : 0x0);
+        for (n = 0; n < 6; n++)
+            ring_feature(&st, &scene, n % 2 ? 3 : 1,
+                         n % 2 ? PICK_UPPER : PICK_LOWER, round == 0 ? 4 : 1);
+    }
+
+    /* each camera masked alone, with every overlap */
+    for (n = 0; n < KLT_CAMERAS; n++) {
+        req_mask(&st, &scene, 1 << n);
+        for (c = 0; c < KLT_CAMERAS; c++) {
+            ring_feature(&st, &scene, (n + c + 1) % 4, PICK_LOWER, 1);
+            ring_feature(&st, &scene, (n + c + 3) % 4, PICK_UPPER, 1);
+        }
+    }
+
+    /* masks on cameras that receive no handoff */
+    req_mask(&st, &scene, 0xf);
+    for (c = 0; c < KLT_CAMERAS; c++) {
+        ring_feature(&st, &scene, c, PICK_NONE, 1);
+        if (c % 2)
+            band_feature(&st, &scene, c, KLT_MAX_ITERATIONS, PICK_NONE,
+                         26 * UNIT, 59 * UNIT / 2, 8);
+        else
+            band_feature(&st, &scene, c, KLT_MAX_ITERATIONS, PICK_NONE,
+                         3 * UNIT / 2, 5 * UNIT, 8);
+    }
+    req_mask(&st, &scene, 0xa);
+    for (c = 0; c < KLT_CAMERAS; c++)
+        ring_feature(&st, &scene, c, c % 2 ? PICK_LOWER : PICK_NONE, 1);
+    for (c = 0; c < KLT_CAMERAS; c++)
+        ring_feature(&st, &scene, c, c % 2 ? PICK_UPPER : PICK_NONE, 1);
+
+    /* band_low above band_high on camera 2, with one neighbour masked and
+     * then the other */
+    scene.camera[2].band_low = 20 * UNIT;
+    scene.camera[2].band_high = 10 * UNIT;
+    req_camera(&st, 2, &scene.camera[2], 1);
+    for (round = 0; round < 2; round++) {
+        req_mask(&st, &scene, round == 0 ? 0x2 : 0x8);
+        for (n = 0; n < 2; n++) {
+            band_feature(&st, &scene, 2, KLT_CONVERGED, PICK_LOWER,
+                         11 * UNIT, 19 * UNIT, 1);
+            band_feature(&st, &scene, 2, KLT_CONVERGED, PICK_LOWER,
+                         3 * UNIT, 9 * UNIT, 1);
+            band_feature(&st, &scene, 2, KLT_CONVERGED, PICK_UPPER,
+                         21 * UNIT, 28 * UNIT, 1);
+        }
+    }
+    scene.camera[2].band_low = RING_BAND_LOW;
+    scene.camera[2].band_high = RING_BAND_HIGH;
+    req_camera(&st, 2, &scene.camera[2], 1);
+    req_mask(&st, &scene, 0x0);
+    for (c = 0; c < KLT_CAMERAS; c++)
+        ring_feature(&st, &scene, c, c == 2 ? PICK_LOWER : PICK_UPPER, 1);
+
+    write_case("handoff", &st, 0, 0);
+}
+
+/* Every camera masked. A core reset cuts this case in the bench. */
+static void case_handoff_set(void)
+{
+    struct scene  scene;
+    struct stream st;
+    int           n;
+
+    rng_seed(0x4a5e);
+    scene_ring(&scene, 24, 0xe000);
+    scene.settings.handoff_off = 0xf;
+    start(&st);
+    configure(&st, &scene, 0xf);
+    for (n = 0; n < 16; n++)
+        ring_feature(&st, &scene, n % 4, (n / 4) % 2 ? PICK_UPPER : PICK_LOWER, 1);
+    write_case("handoff_set", &st, 0, 0);
+}
+
+/* The case after that reset loads the cameras with no global
+ * configuration, so threshold, turn and mask keep their reset value 0. */
+static void case_handoff_reset(void)
+{
+    struct scene  scene;
+    struct stream st;
+    int           c, n;
+
+    rng_seed(0x4a2e);
+    scene_ring(&scene, 0, 0xe800);
+    scene.settings.turn = 0;
+    start(&st);
+    for (c = 0; c < KLT_CAMERAS; c++) {
+        req_camera(&st, c, &scene.camera[c], 1);
+        req_grid(&st, c, &scene.grid[c], KLT_GRID_BEATS, 0);
+    }
+    for (n = 0; n < 8; n++)
+        ring_feature(&st, &scene, n % 4, n < 4 ? PICK_LOWER : PICK_UPPER, 1);
+    write_case("handoff_reset", &st, 0, 0);
+}
+
+/* --------------------------------------------------------------------------
+ * Case: seam
+ * -------------------------------------------------------------------------- */
+
+/* One unit longer than the ring's turn, so bit 8 of turn is 1 */
+#define SEAM_TURN (RING_TURN + UNIT)
+
+enum { EDGE_LOW_AT, EDGE_LOW_ABOVE, EDGE_HIGH_AT, EDGE_HIGH_ABOVE };
+
+/* Draws a converged feature of camera 0 whose final g lies within gu_low
+ * to gu_high and has the given value in its four low bits. Camera 0's
+ * bands are then moved onto that g, with edge choosing which band edge
+ * lies at g or one LSB above it, before the feature is sent. */
+static void edge_feature(struct stream *st, struct scene *scene, int gu_low,
+                         int gu_high, int low_bits, int edge)
+{
+    struct klt_camera *camera = &scene->camera[0];
+    int                tries;
+
+    for (tries = 0; tries < 50000; tries++) {
+        int32_t           true_u, true_v, u, v;
+        int64_t           g;
+        struct plan       plan;
+        struct klt_window window;
+        struct klt_track  t;
+        int               handoff, handoff_camera = 0;
+
+        true_u = absolute_u(scene, 0, rng_int(gu_low, gu_high));
+        true_v = absolute_v(scene, 0, rng_int(5 * UNIT, 26 * UNIT));
+        u = (int32_t)klt_wrap(true_u + rng_int(-16, 16), scene->settings.turn);
+        v = true_v + rng_int(-16, 16);
+        plan_at(&plan, scene, 0, true_u, true_v, u, v, rng_int(0, 2));
+        if (!make_window(scene, 0, &plan, &window))
+            continue;
+        track(scene, 0, &window, u, v, &t);
+        g = klt_wrap((int64_t)t.u - camera->origin_u, scene->settings.turn);
+        if (t.status != KLT_CONVERGED || g < gu_low || g > gu_high ||
+            (g & 15) != low_bits)
+            continue;
+
+        switch (edge) {
+        case EDGE_LOW_AT:
+            camera->band_low = (uint16_t)g;
+            camera->band_high = RING_BAND_HIGH;
+            handoff = 0;
+            break;
+        case EDGE_LOW_ABOVE:
+            camera->band_low = (uint16_t)(g + 1);
+            camera->band_high = RING_BAND_HIGH;
+            handoff = 1;
+            handoff_camera = 3;
+            break;
+        case EDGE_HIGH_AT:
+            camera->band_low = 0;
+            camera->band_high = (uint16_t)g;
+            handoff = 1;
+            handoff_camera = 1;
+            break;
+        default:
+            camera->band_low = 0;
+            camera->band_high = (uint16_t)(g + 1);
+            handoff = 0;
+            break;
+        }
+        req_camera(st, 0, camera, 1);
+        feature(st, 0, random_track(), u, v, &window, &t);
+        st->intent[st->features - 1].handoff = handoff;
+        st->intent[st->features - 1].handoff_camera = handoff_camera;
+        return;
+    }
+    fail("seam: no feature found");
+}
+
+static void case_seam(void)
+{
+    struct scene  scene;
+    struct stream st;
+    int           n;
+
+    rng_seed(0x5ea3);
+    scene_ring(&scene, 24, 0xf000);
+    scene.settings.turn = SEAM_TURN;
+    start(&st);
+    configure(&st, &scene, 0xf);
+
+    /* across the seam, and requests that need the acceptance wrap */
+    seam_feature(&st, &scene, 0, 10, 0);
+    seam_feature(&st, &scene, 0, -10, 0);
+    seam_feature(&st, &scene, 0, 10, -SEAM_TURN);
+    seam_feature(&st, &scene, 3, 10, 0);
+    seam_feature(&st, &scene, 3, -10, 0);
+    seam_feature(&st, &scene, 3, -10, SEAM_TURN);
+
+    /* Band edges at g. Camera 0 wraps at g = 4 units, so g from 8 units up
+     * is found one turn above a negative u - origin_u, and g below 4 units
+     * directly. */
+    for (n = 0; n < 16; n++)
+        edge_feature(&st, &scene, 8 * UNIT, 23 * UNIT, n, n % 4);
+    for (n = 0; n < 4; n++)
+        edge_feature(&st, &scene, 3 * UNIT / 2, 7 * UNIT / 2, rng_int(0, 15), n);
+
+    scene.camera[0].band_low = RING_BAND_LOW;
+    scene.camera[0].band_high = RING_BAND_HIGH;
+    req_camera(&st, 0, &scene.camera[0], 1);
+    for (n = 0; n < 4; n++)
+        ring_feature(&st, &scene, n, n % 2 ? PICK_UPPER : PICK_LOWER, 1);
+
+    write_case("seam", &st, 0, 0);
+}
+
+/* --------------------------------------------------------------------------
  * Main
  * -------------------------------------------------------------------------- */
 
@@ -1956,5 +2282,9 @@
     case_missing();
     case_defaults();
     case_lastword();
+    case_handoff();
+    case_handoff_set();
+    case_handoff_reset();
+    case_seam();
     return 0;
 }
--- a/model/check_model.c
+++ b/model/check_model.c
@@ -225,7 +225,7 @@
 static void check_track(void)
 {
     struct klt_camera   camera;
-    struct klt_settings settings = { 0, 0 };
+    struct klt_settings settings = { 0, 0, 0 };
     struct klt_window   window;
     struct klt_hessian  h;
     struct klt_track    t;
@@ -255,8 +255,69 @@
     expect("one luma off, residual", t.residual, 1);
 }
 
+/* --------------------------------------------------------------------------
+ * Handoff mask
+ * -------------------------------------------------------------------------- */
+
+/* The exact template converges in place at u = 10 units, so each band
+ * setting below picks a known neighbour. */
+static void check_mask_track(void)
+{
+    struct klt_camera   camera;
+    struct klt_settings settings = { 0, 0, 0 };
+    struct klt_window   window;
+    struct klt_track    t;
+
+    exact_camera(&camera);
+    exact_window(&window);
+
+    settings.handoff_off = 0x1;
+    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
+    expect("lower pick masked, status", t.status, KLT_CONVERGED);
+    expect("lower pick masked, u", t.u, 2560);
+    expect("lower pick masked, handoff", t.handoff, 0);
+    expect("lower pick masked, flagged", t.handoff_masked, 1);
+
+    settings.handoff_off = 0xe;
+    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
+    expect("other cameras masked, handoff", t.handoff, 1);
+    expect("other cameras masked, handoff camera", t.handoff_camera, 0);
+
+    settings.handoff_off = 0x1;
+    klt_track(&camera, 0, &settings, &window, 2560, 2560, &t);
+    expect("own camera masked, handoff", t.handoff, 1);
+    expect("own camera masked, handoff camera", t.handoff_camera, 3);
+
+    camera.band_low = 4 * 256;
+    camera.band_high = 8 * 256;
+    settings.handoff_off = 0x4;
+    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
+    expect("upper pick masked, handoff", t.handoff, 0);
+    settings.handoff_off = 0xb;
+    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
+    expect("upper pick unmasked, handoff camera", t.handoff ? t.handoff_camera : -1, 2);
+
+    /* g = 10 units lies below band_low and above band_high */
+    camera.band_low = 12 * 256;
+    camera.band_high = 8 * 256;
+    settings.handoff_off = 0x1;
+    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
+    expect("crossed bands, lower masked, handoff", t.handoff, 0);
+    expect("crossed bands, lower masked, flagged", t.handoff_masked, 1);
+    settings.handoff_off = 0x4;
+    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
+    expect("crossed bands, upper masked, handoff camera",
+           t.handoff ? t.handoff_camera : -1, 0);
+
+    settings.handoff_off = 0x0;
+    camera.band_low = 0;
+    camera.band_high = 0xffff;
+    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
+    expect("between the bands, flagged", t.handoff_masked, 0);
+}
+
 static struct klt_beat128 req[400];
-static struct klt_beat64  fill[200];
+static struct klt_beat64  fill[300];
 static size_t             req_count, fill_count;
 
 static void push_req(uint64_t hi, uint64_t lo)
@@ -300,23 +361,17 @@
     }
 }
 
-static void check_stream(void)
+/* Camera configuration and grid load of camera 1 */
+static void push_camera_one(const struct klt_camera *camera)
 {
-    struct klt_camera camera;
-    struct klt_window window;
-    struct klt_run    run;
-    uint64_t          hi = 0, lo = 0;
-    int               n, q;
-
-    exact_camera(&camera);
-    exact_window(&window);
+    uint64_t hi = 0, lo = 0;
+    int      n, q;
 
-    push_req(0, 0);
     klt_put(&hi, &lo, 127, 124, KLT_PACKET_CAMERA);
     klt_put(&hi, &lo, 123, 122, 1);
-    klt_put(&hi, &lo, 73, 58, camera.step);
-    klt_put(&hi, &lo, 57, 42, camera.band_low);
-    klt_put(&hi, &lo, 41, 26, camera.band_high);
+    klt_put(&hi, &lo, 73, 58, camera->step);
+    klt_put(&hi, &lo, 57, 42, camera->band_low);
+    klt_put(&hi, &lo, 41, 26, camera->band_high);
     push_req(hi, lo);
     push_req(UINT64_C(0x45) << 56, 0);
     req[req_count - 1].last = 0;
@@ -330,6 +385,19 @@
         push_req(hi, lo);
         req[req_count - 1].last = n == KLT_GRID_BEATS - 1;
     }
+}
+
+static void check_stream(void)
+{
+    struct klt_camera camera;
+    struct klt_window window;
+    struct klt_run    run;
+
+    exact_camera(&camera);
+    exact_window(&window);
+
+    push_req(0, 0);
+    push_camera_one(&camera);
     push_feature(1, 0x56, 2560, 2560);
     push_feature(1, 0x57, 2560, 2560);
     push_feature(1, 0x58, 2560, 2560);
@@ -356,6 +424,52 @@
     klt_run_free(&run);
 }
 
+/* Global configurations written by hand: bit 86 alone masks camera 0,
+ * bits 87 to 89 mask cameras 1 to 3, and bit 85 masks nothing. Each
+ * feature of camera 1 converges in place and picks camera 0. */
+static void check_mask_stream(void)
+{
+    struct klt_camera camera;
+    struct klt_window window;
+    struct klt_run    run;
+
+    exact_camera(&camera);
+    exact_window(&window);
+    req_count = 0;
+    fill_count = 0;
+
+    push_req(0, 0);
+    push_req(UINT64_C(0x3000000000400000), 0);
+    push_camera_one(&camera);
+    push_feature(1, 0x56, 2560, 2560);
+    push_req(UINT64_C(0x3000000003800000), 0);
+    push_feature(1, 0x57, 2560, 2560);
+    push_req(UINT64_C(0x3000000000200000), 0);
+    push_feature(1, 0x58, 2560, 2560);
+
+    fill[fill_count].data = 0;
+    fill[fill_count++].last = 1;
+    push_fill(&window, 0x56);
+    push_fill(&window, 0x57);
+    push_fill(&window, 0x58);
+
+    expect("masked stream runs without hazards",
+           klt_run_streams(req, req_count, fill, fill_count, &run), 0);
+    expect("masked stream, records", (int64_t)run.records, 5);
+    expect_record("camera 0 masked, result", &run.outcome[0].result,
+                  "10448d15800280000280060000000000");
+    expect("camera 0 masked, no handoff", run.outcome[0].has_handoff, 0);
+    expect_record("cameras 1 to 3 masked, result", &run.outcome[1].result,
+                  "10448d15c00280000280060000000000");
+    expect_record("cameras 1 to 3 masked, handoff", &run.outcome[1].handoff,
+                  "20048d15c00280000280000000000000");
+    expect_record("bit 85 set, result", &run.outcome[2].result,
+                  "10448d16000280000280060000000000");
+    expect_record("bit 85 set, handoff", &run.outcome[2].handoff,
+                  "20048d16000280000280000000000000");
+    klt_run_free(&run);
+}
+
 /* --------------------------------------------------------------------------
  * Main
  * -------------------------------------------------------------------------- */
@@ -368,6 +482,8 @@
     check_hessian();
     check_track();
     check_stream();
+    check_mask_track();
+    check_mask_stream();
     printf("%s: %d failed\n", failures ? "FAIL" : "PASS", failures);
     return failures ? 1 : 0;
 }
