--- a/model/gen_cases.c
+++ b/model/gen_cases.c
@@ -787,18 +787,18 @@
 
 #define WORKLOAD_FEATURES 160
 
-static void case_workload(void)
-{
-    struct scene  scene;
-    struct stream st;
-    int           count = 0, tries = 0;
-
-    rng_seed(0x5701);
-    scene_ring(&scene, 0, 0x1000);
-    start(&st);
-    configure(&st, &scene, 0xf);
+/* Features of eight iterations within the spacing bound, on all cameras */
+static void eight_iteration_features(struct stream *st, struct scene *scene,
+                                     uint64_t seed, uint32_t image, int features)
+{
+    int count = 0, tries = 0;
+
+    rng_seed(seed);
+    scene_ring(scene, 0, image);
+    start(st);
+    configure(st, scene, 0xf);
 
-    while (count < WORKLOAD_FEATURES) {
+    while (count < features) {
         int               c = count % 4;
         int32_t           true_u, true_v, u, v;
         struct plan       plan;
@@ -806,20 +806,28 @@
         struct klt_track  t;
 
         if (++tries > 100000)
-            fail("workload: no scene found");
-        true_u = absolute_u(&scene, c, rng_int(3 * UNIT, 28 * UNIT));
-        true_v = absolute_v(&scene, c, rng_int(3 * UNIT, 28 * UNIT));
-        u = (int32_t)klt_wrap(true_u + rng_int(-20, 20), scene.settings.turn);
+            fail("no feature of eight iterations found");
+        true_u = absolute_u(scene, c, rng_int(3 * UNIT, 28 * UNIT));
+        true_v = absolute_v(scene, c, rng_int(3 * UNIT, 28 * UNIT));
+        u = (int32_t)klt_wrap(true_u + rng_int(-20, 20), scene->settings.turn);
         v = true_v + rng_int(-20, 20);
-        plan_at(&plan, &scene, c, true_u, true_v, u, v, 2);
-        if (!make_window(&scene, c, &plan, &window))
+        plan_at(&plan, scene, c, true_u, true_v, u, v, 2);
+        if (!make_window(scene, c, &plan, &window))
             continue;
-        track(&scene, c, &window, u, v, &t);
+        track(scene, c, &window, u, v, &t);
         if (!tracked(&t) || t.iterations != 8 || t.row_dx > 64 || t.row_dy > 64)
             continue;
-        feature(&st, c, random_track(), u, v, &window, &t);
+        feature(st, c, random_track(), u, v, &window, &t);
         count++;
     }
+}
+
+static void case_workload(void)
+{
+    struct scene  scene;
+    struct stream st;
+
+    eight_iteration_features(&st, &scene, 0x5701, 0x1000, WORKLOAD_FEATURES);
     write_case("workload", &st, 0, 0);
 }
 
@@ -1503,25 +1511,29 @@
     fill_packet(st, tag, 0, &window, beats, extra);
 }
 
-static void case_missing(void)
+/* The depths of the first four groups and of the 16 groups after them */
+static void write_slot_case(const char *name, struct stream *st, int wait_flag,
+                            int sequential, int slots);
+
+static void write_missing(const char *name, const int first_depths[4], int depth,
+                          int slots)
 {
-    static const int first_depths[] = { 3, 5, 8, 2 };
-    struct scene     scene;
-    struct stream    st;
-    size_t           n;
+    struct scene  scene;
+    struct stream st;
+    size_t        n;
 
     rng_seed(0x3155);
     scene_ring(&scene, 24, 0xb000);
     start(&st);
     configure(&st, &scene, 0xf);
 
-    for (n = 0; n < sizeof(first_depths) / sizeof(first_depths[0]); n++)
+    for (n = 0; n < 4; n++)
         missing_group(&st, &scene, first_depths[n]);
 
-    /* groups of eleven, a count prime to 16, so that the requests taken
-     * before a group run through every remainder modulo 16 */
+    /* groups of depth + 1 requests, a count prime to 16, so that the
+     * requests taken before a group run through every remainder modulo 16 */
     for (n = 0; n < 16; n++)
-        missing_group(&st, &scene, 10);
+        missing_group(&st, &scene, depth);
 
     /* broken fills in slot 0, which last retired with another status */
     slot_zero_error(&st, &scene, 40, 0);
@@ -1532,7 +1544,15 @@
     slot_zero_error(&st, &scene, 2, 0);
     missing_group(&st, &scene, 2);
 
-    write_case("missing", &st, 1, 0);
+    write_slot_case(name, &st, 1, 0, slots);
+}
+
+static void case_missing(void)
+{
+    static const int first_depths[4] = { 3, 5, 8, 2 };
+
+    /* written for the fourteen slots of releases 1.0 to 1.6 */
+    write_missing("missing", first_depths, 10, 14);
 }
 
 /* --------------------------------------------------------------------------
@@ -1916,6 +1936,46 @@
     return *origin_x >= 0 && *origin_y >= 0;
 }
 
+/* one node a sample, a 1 pixel zigzag and a drift of 1/16 pixel a node */
+static void lastword_scene(struct scene *scene)
+{
+    memset(scene, 0, sizeof(*scene));
+    scene->settings.threshold = 0;
+    scene->settings.turn = 0;
+    build_affine(&scene->grid[0], 6000, 6000, 2, 0, 0, 2, 32);
+    scene->camera[0].step = 256;
+    scene->camera[0].origin_u = 5 * UNIT;
+    scene->camera[0].origin_v = -2 * UNIT;
+    scene->camera[0].band_low = 0;
+    scene->camera[0].band_high = 0xffff;
+    scene->camera[0].grid = &scene->grid[0];
+    scene->image[0].seed = 0x7400;
+}
+
+/* One draw of a feature of eight iterations whose samples follow the
+ * pattern. The pattern is checked at the first and the last iteration. A
+ * closest spacing of neighbours of 3/4 pixel or more in every iteration
+ * keeps the zigzag from flattening in between. */
+static int lastword_draw(const struct scene *scene, int32_t *u, int32_t *v,
+                         struct klt_window *window, struct klt_track *t)
+{
+    struct plan plan;
+
+    *u = absolute_u(scene, 0, rng_int(5, 25) * UNIT);
+    *v = absolute_v(scene, 0, rng_int(5, 25) * UNIT);
+    plan_at(&plan, scene, 0, *u, *v, *u, *v, 1);
+    plan.fixed_origin = 1;
+    if (!lastword_origin(scene, *u, *v, rng_int(0, 1), &plan.origin_x,
+                         &plan.origin_y))
+        return 0;
+    if (!make_window(scene, 0, &plan, window) ||
+        !lastword_pattern(scene, window, *u, *v))
+        return 0;
+    track(scene, 0, window, *u, *v, t);
+    return tracked(t) && t->iterations == 8 && t->row_min >= 24 &&
+           lastword_pattern(scene, window, t->last_u, t->last_v);
+}
+
 static void case_lastword(void)
 {
     struct scene      scene;
@@ -1926,43 +1986,12 @@
     int               count = 0, tries = 0, n;
 
     rng_seed(0x1a57);
-    memset(&scene, 0, sizeof(scene));
-    scene.settings.threshold = 0;
-    scene.settings.turn = 0;
-
-    /* one node a sample, a 1 pixel zigzag and a drift of 1/16 pixel a node */
-    build_affine(&scene.grid[0], 6000, 6000, 2, 0, 0, 2, 32);
-    scene.camera[0].step = 256;
-    scene.camera[0].origin_u = 5 * UNIT;
-    scene.camera[0].origin_v = -2 * UNIT;
-    scene.camera[0].band_low = 0;
-    scene.camera[0].band_high = 0xffff;
-    scene.camera[0].grid = &scene.grid[0];
-    scene.image[0].seed = 0x7400;
-
-    /* The pattern is checked at the first and the last iteration. A closest
-     * spacing of neighbours of 3/4 pixel or more in every iteration keeps the
-     * zigzag from flattening in between. */
+    lastword_scene(&scene);
     while (count < LASTWORD_FEATURES) {
-        struct plan plan;
-
         if (++tries > 200000)
             fail("lastword: no scene found");
-        u[count] = absolute_u(&scene, 0, rng_int(5, 25) * UNIT);
-        v[count] = absolute_v(&scene, 0, rng_int(5, 25) * UNIT);
-        plan_at(&plan, &scene, 0, u[count], v[count], u[count], v[count], 1);
-        plan.fixed_origin = 1;
-        if (!lastword_origin(&scene, u[count], v[count], rng_int(0, 1),
-                             &plan.origin_x, &plan.origin_y))
-            continue;
-        if (!make_window(&scene, 0, &plan, &window[count]) ||
-            !lastword_pattern(&scene, &window[count], u[count], v[count]))
-            continue;
-        track(&scene, 0, &window[count], u[count], v[count], &t[count]);
-        if (!tracked(&t[count]) || t[count].iterations != 8 || t[count].row_min < 24 ||
-            !lastword_pattern(&scene, &window[count], t[count].last_u, t[count].last_v))
-            continue;
-        count++;
+        if (lastword_draw(&scene, &u[count], &v[count], &window[count], &t[count]))
+            count++;
     }
 
     start(&st);
@@ -2405,7 +2434,7 @@
 }
 
 /* A cap of 2. A core reset cuts this case in the bench. */
-static void case_cap_set(void)
+static void write_cap_set(const char *name, int features)
 {
     struct scene  scene;
     struct stream st;
@@ -2416,10 +2445,15 @@
     scene.settings.max_iter = 2;
     start(&st);
     configure(&st, &scene, 0xf);
-    for (n = 0; n < 16; n++)
+    for (n = 0; n < features; n++)
         capped_feature(&st, &scene, n % 4, KLT_MAX_ITERATIONS, 2, PICK_NONE,
                        8 * UNIT, 23 * UNIT);
-    write_case("cap_set", &st, 0, 0);
+    write_case(name, &st, 0, 0);
+}
+
+static void case_cap_set(void)
+{
+    write_cap_set("cap_set", 16);
 }
 
 /* The case after that reset loads the cameras with no global
@@ -2591,6 +2625,312 @@
 }
 
 /* --------------------------------------------------------------------------
+ * Release 1.7: seven window slots
+ * -------------------------------------------------------------------------- */
+
+#define SEVEN_SLOTS       7
+#define LATENCY_FEATURES  96
+
+/* Slots that a case needs at its worst fill header that passes over older
+ * waiting requests. Such a header drops its fill when the request that it
+ * serves has no slot yet, so the records would depend on timing. A feature
+ * that got a whole fill is taken to hold its slot until the next
+ * configuration packet. Fills are matched to requests as the bench does. */
+static int slots_needed(const struct stream *st, const struct klt_run *run)
+{
+    int    *epoch = calloc(st->req_count + 1, sizeof(*epoch));
+    char   *retired = calloc(run->count + 1, 1);
+    long    served = -1;
+    int     count = 0, worst = 0;
+    size_t  b, k;
+
+    if (!epoch || !retired)
+        fail("out of memory");
+    for (b = 0; b < st->req_count; b++) {
+        if (b == 0 || st->req[b - 1].last) {
+            uint64_t type = klt_bits(&st->req[b], 127, 124);
+
+            if (type >= KLT_PACKET_CAMERA && type <= KLT_PACKET_GRID)
+                count++;
+        }
+        epoch[b] = count;
+    }
+
+    for (b = 0; b < st->fill_count; b++) {
+        unsigned tag = (unsigned)((st->fill[b].data >> 40) & 0xff);
+        long     target = served + 1;
+        int      passed = 0, held = 0;
+
+        if ((b > 0 && !st->fill[b - 1].last) || st->fill[b].last)
+            continue;
+        while (target < (long)run->count && run->outcome[target].tag != tag)
+            target++;
+        if (target == (long)run->count)
+            continue;
+
+        for (k = 0; k <= (size_t)target; k++) {
+            const struct klt_outcome *o = &run->outcome[k];
+
+            if (o->detail.status == KLT_UNCONFIGURED || retired[k] ||
+                epoch[o->request_beat] != epoch[run->outcome[target].request_beat])
+                continue;
+            held++;
+            if ((long)k > served && (long)k < target)
+                passed = 1;
+        }
+        if (passed && held > worst)
+            worst = held;
+
+        for (k = (size_t)(served + 1); k < (size_t)target; k++)
+            if (run->outcome[k].detail.status == KLT_FILL_MISSING)
+                retired[k] = 1;
+        if (run->outcome[target].detail.status == KLT_FILL_ERROR)
+            retired[target] = 1;
+        served = target;
+    }
+    free(epoch);
+    free(retired);
+    return worst;
+}
+
+/* The case is written only when its records hold with the given number of
+ * slots. */
+static void write_slot_case(const char *name, struct stream *st, int wait_flag,
+                            int sequential, int slots)
+{
+    struct klt_run run;
+    int            needed;
+
+    if (klt_run_streams(st->req, st->req_count, st->fill, st->fill_count, &run))
+        fail("the stream model reports a hazard");
+    needed = slots_needed(st, &run);
+    klt_run_free(&run);
+    if (needed > slots) {
+        fprintf(stderr, "gen_cases: %s needs %d slots, %d given\n", name, needed, slots);
+        exit(1);
+    }
+    write_case(name, st, wait_flag, sequential);
+}
+
+/* Case missing at seven slots: groups of at most seven requests, and the
+ * later groups of seven, also prime to 16 */
+static void case_seven_missing(void)
+{
+    static const int first_depths[4] = { 3, 5, 6, 2 };
+
+    write_missing("seven/missing", first_depths, 6, SEVEN_SLOTS);
+}
+
+/* Case cap_set at seven slots. The bench resets the block after four
+ * results, and with 16 features the request of tag 15 is then still offered
+ * behind seven held slots, the output stage and the full buffer. The bench
+ * books a cap for that request, which the block never takes (Kokkola-KLT
+ * Interface Specification, section 13.4). With ten features at most six
+ * are open at the reset, and every request has transferred. */
+static void case_seven_cap_set(void)
+{
+    write_cap_set("seven/cap_set", 10);
+}
+
+/* Two phases, which the bench plays with the fill stream held at the
+ * phase's first fill header. In the first, the fills then follow in
+ * request order. In the second, behind a global configuration, the first
+ * fill serves the seventh request, so the six before it retire with
+ * FILL_MISSING. Each phase has more requests than slots and buffer. */
+static void case_slots(void)
+{
+    struct scene      scene;
+    struct stream     st;
+    struct klt_window window;
+    unsigned          tag;
+    int               n;
+
+    rng_seed(0x5707);
+    scene_ring(&scene, 24, 0x11000);
+    start(&st);
+    configure(&st, &scene, 0xf);
+
+    for (n = 0; n < 2 * SEVEN_SLOTS; n++)
+        plain(&st, &scene, n % KLT_CAMERAS, random_track());
+
+    req_global(&st, scene.settings.threshold, scene.settings.turn);
+    for (n = 0; n < SEVEN_SLOTS - 1; n++)
+        held(&st, &scene, n % KLT_CAMERAS, random_track(), &window, KLT_FILL_MISSING);
+    tag = held(&st, &scene, SEVEN_SLOTS % KLT_CAMERAS, random_track(), &window, -1);
+    fill_packet(&st, tag, 0, &window, KLT_FILL_BEATS, 0);
+    for (n = 0; n < SEVEN_SLOTS - 1; n++)
+        plain(&st, &scene, n % KLT_CAMERAS, random_track());
+
+    write_slot_case("slots", &st, 1, 0, SEVEN_SLOTS);
+}
+
+/* Features of eight iterations within the spacing bound, each fill after
+ * its request, for the fill latency runs */
+static void case_latency(void)
+{
+    struct scene  scene;
+    struct stream st;
+
+    eight_iteration_features(&st, &scene, 0x1a7e, 0x12000, LATENCY_FEATURES);
+    write_slot_case("latency", &st, 1, 0, SEVEN_SLOTS);
+}
+
+/* Case latency's features from another draw. The bench plays it behind
+ * traffic, so its global configuration waits for every earlier feature to
+ * retire and the first seven requests take all slots at once. */
+static void case_bunched(void)
+{
+    struct scene  scene;
+    struct stream st;
+
+    eight_iteration_features(&st, &scene, 0xb7c4, 0x14000, LATENCY_FEATURES);
+    write_slot_case("bunched", &st, 1, 0, SEVEN_SLOTS);
+}
+
+/* Six features of eight iterations, then request A with its fill left out
+ * and request B with its fill. At seven slots B's header finds A waiting in
+ * the last slot and B without one, so the fill is dropped and A and B stay
+ * held. The case breaks the rule of the Kokkola-KLT Interface
+ * Specification, section 13.1, by one slot, which the generator checks. Its
+ * records are those of eight slots or more, and the bench expects only the
+ * first six at seven. */
+static void case_dropped(void)
+{
+    struct scene      scene;
+    struct stream     st;
+    struct klt_window window;
+    struct klt_run    run;
+    unsigned          tag;
+    int               needed;
+
+    eight_iteration_features(&st, &scene, 0xd5d5, 0x13000, SEVEN_SLOTS - 1);
+    held(&st, &scene, 0, random_track(), &window, KLT_FILL_MISSING);
+    tag = held(&st, &scene, 1, random_track(), &window, -1);
+    fill_packet(&st, tag, 0, &window, KLT_FILL_BEATS, 0);
+
+    if (klt_run_streams(st.req, st.req_count, st.fill, st.fill_count, &run))
+        fail("the stream model reports a hazard");
+    needed = slots_needed(&st, &run);
+    klt_run_free(&run);
+    if (needed != SEVEN_SLOTS + 1) {
+        fprintf(stderr, "gen_cases: dropped needs %d slots, not %d\n", needed,
+                SEVEN_SLOTS + 1);
+        exit(1);
+    }
+    write_case("dropped", &st, 1, 0);
+}
+
+/* Copies into a window the bank word that holds window pixel (x, y): rows
+ * 4q + p and 4q + p + 2 and every other column of the eight from 8r, as
+ * the fill ingress packs them. */
+static void copy_window_word(struct klt_window *to, const struct klt_window *from,
+                             int x, int y)
+{
+    int row = 4 * (y >> 2) + (y & 1), column = 8 * (x >> 3) + (x & 1), k, m;
+
+    for (m = 0; m < 2; m++)
+        for (k = 0; k < 4; k++)
+            to->pixel[row + 2 * m][column + 2 * k] =
+                from->pixel[row + 2 * m][column + 2 * k];
+}
+
+/* Whether each of the four words that the first sample reads holds another
+ * value in the window before, and the feature's result changes when that
+ * word alone is read from it */
+static int stale_word_shows(const struct scene *scene, const struct klt_window *window,
+                            const struct klt_window *before, int32_t u, int32_t v,
+                            const struct klt_track *t)
+{
+    struct klt_point points[KLT_SAMPLES];
+    int              luma[KLT_SAMPLES], x, y, corner;
+
+    if (klt_patch(&scene->camera[0], scene->settings.turn, window, u, v, luma,
+                  points, NULL) >= 0)
+        return 0;
+    x = points[0].x / 32 - window->origin_x;
+    y = points[0].y / 32 - window->origin_y;
+    for (corner = 0; corner < 4; corner++) {
+        struct klt_window stale = *window;
+        struct klt_track  on_stale;
+
+        copy_window_word(&stale, before, x + (corner & 1), y + (corner >> 1));
+        if (!memcmp(stale.pixel, window->pixel, sizeof(stale.pixel)))
+            return 0;
+        track(scene, 0, &stale, u, v, &on_stale);
+        if (same_result(&on_stale, t))
+            return 0;
+    }
+    return 1;
+}
+
+/* Seven features of eight iterations on the pattern of case lastword, which
+ * keep window banks 1 and 3 reading, then a feature drawn from another image
+ * that takes the slot of the first one to retire while the other six
+ * iterate. Its first sample reads words of the last tile row, which its fill
+ * writes last. Each of those words differs in every earlier window of the
+ * case, and its result changes when that word alone is read from one. */
+static void refill_round(struct stream *st, const struct scene *scene,
+                         struct klt_window *history, int *kept)
+{
+    struct scene      other = *scene;
+    struct klt_window window;
+    struct klt_track  t;
+    int32_t           u, v;
+    int               n, earlier, shows = 0, tries = 0;
+
+    for (n = 0; n < SEVEN_SLOTS; n++) {
+        while (!lastword_draw(scene, &u, &v, &window, &t))
+            if (++tries > 200000)
+                fail("refill: no feature found");
+        feature(st, 0, random_track(), u, v, &window, &t);
+        history[(*kept)++] = window;
+    }
+
+    other.camera[0].grid = &other.grid[0];
+    other.image[0].seed ^= 0x3c3c;
+    while (!shows) {
+        if (++tries > 200000)
+            fail("refill: no refill feature found");
+        if (!lastword_draw(&other, &u, &v, &window, &t))
+            continue;
+        shows = 1;
+        for (earlier = 0; earlier < *kept && shows; earlier++)
+            shows = stale_word_shows(scene, &window, &history[earlier], u, v, &t);
+    }
+    feature(st, 0, random_track(), u, v, &window, &t);
+    history[(*kept)++] = window;
+}
+
+/* Two rounds. A broken fill between them ends after one word of window
+ * bank 3, so the second round's last bank 3 word waits in the other entry
+ * of that bank's write queue. */
+static void case_refill(void)
+{
+    struct scene      scene;
+    struct stream     st;
+    struct klt_window broken, history[2 * (SEVEN_SLOTS + 1)];
+    int               kept = 0;
+    unsigned          tag;
+
+    rng_seed(0x7ef1);
+    lastword_scene(&scene);
+    start(&st);
+    configure(&st, &scene, 0x1);
+
+    refill_round(&st, &scene, history, &kept);
+
+    req_global(&st, scene.settings.threshold, scene.settings.turn);
+    tag = req_feature(&st, 0, random_track(), absolute_u(&scene, 0, 15 * UNIT),
+                      absolute_v(&scene, 0, 15 * UNIT), NULL);
+    intend(&st, tag, KLT_FILL_ERROR);
+    memset(&broken, 0x5a, sizeof(broken));
+    fill_packet(&st, tag, 0, &broken, 12, 0);
+
+    refill_round(&st, &scene, history, &kept);
+    write_slot_case("refill", &st, 0, 0, SEVEN_SLOTS);
+}
+
+/* --------------------------------------------------------------------------
  * Main
  * -------------------------------------------------------------------------- */
 
@@ -2621,5 +2961,12 @@
     case_cap_set();
     case_cap_reset();
     case_regrid();
+    case_seven_missing();
+    case_seven_cap_set();
+    case_slots();
+    case_latency();
+    case_refill();
+    case_bunched();
+    case_dropped();
     return 0;
 }
