/* ==========================================================================
 * gen_cases.c : Kokkola-KLT test case generator
 * ========================================================================== */

#define _POSIX_C_SOURCE 200809L

#include "klt_model.h"

#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>
#include <sys/types.h>

#define UNIT 256

/* --------------------------------------------------------------------------
 * Random numbers
 * -------------------------------------------------------------------------- */

static uint64_t rng_state;

static void rng_seed(uint64_t seed)
{
    rng_state = seed;
}

static uint64_t rng_next(void)
{
    uint64_t z = (rng_state += UINT64_C(0x9e3779b97f4a7c15));

    z = (z ^ (z >> 30)) * UINT64_C(0xbf58476d1ce4e5b9);
    z = (z ^ (z >> 27)) * UINT64_C(0x94d049bb133111eb);
    return z ^ (z >> 31);
}

static int rng_int(int low, int high)
{
    return low + (int)(rng_next() % (uint64_t)(high - low + 1));
}

static void fail(const char *text)
{
    fprintf(stderr, "gen_cases: %s\n", text);
    exit(1);
}

/* --------------------------------------------------------------------------
 * Synthetic fisheye images
 * -------------------------------------------------------------------------- */

struct image {
    uint32_t seed;
    int      period;
};

static uint32_t mix(uint32_t h)
{
    h ^= h >> 16;
    h *= UINT32_C(0x7feb352d);
    h ^= h >> 15;
    h *= UINT32_C(0x846ca68b);
    h ^= h >> 16;
    return h;
}

static int64_t lattice(const struct image *image, int octave, int64_t x,
                       int64_t y, int64_t cells)
{
    uint32_t h;

    if (cells) {
        x = klt_floor_mod(x, cells);
        y = klt_floor_mod(y, cells);
    }
    h = mix((uint32_t)y * UINT32_C(0x632be5ab) + UINT32_C(0x1b873593));
    h = mix(h ^ (uint32_t)x);
    h = mix(h ^ image->seed ^ (uint32_t)octave * UINT32_C(0x9e3779b9));
    return h & 255;
}

/* Value noise with smoothstep blending, exact in integers. */
static int64_t octave_value(const struct image *image, int octave, int shift,
                            int64_t x, int64_t y)
{
    int64_t size = INT64_C(1) << shift, cube = size * size * size;
    int64_t cells = image->period ? image->period / size : 0;
    int64_t xi = klt_floor_div(x, size), yi = klt_floor_div(y, size);
    int64_t fx = x - xi * size, fy = y - yi * size;
    int64_t sx = fx * fx * (3 * size - 2 * fx);
    int64_t sy = fy * fy * (3 * size - 2 * fy);
    int64_t top, bottom;

    top = lattice(image, octave, xi, yi, cells) * (cube - sx) +
          lattice(image, octave, xi + 1, yi, cells) * sx;
    bottom = lattice(image, octave, xi, yi + 1, cells) * (cube - sx) +
             lattice(image, octave, xi + 1, yi + 1, cells) * sx;
    return (top * (cube - sy) + bottom * sy) / (cube * cube);
}

static int image_luma(const struct image *image, int64_t x, int64_t y)
{
    int64_t sum, value;

    if (image->period)
        sum = 4 * octave_value(image, 0, 2, x, y) +
              2 * octave_value(image, 1, 2, x + 2, y + 1) +
              octave_value(image, 2, 1, x, y);
    else
        sum = 4 * octave_value(image, 0, 4, x, y) +
              2 * octave_value(image, 1, 3, x, y) +
              octave_value(image, 2, 2, x, y);
    value = 128 + (sum - 892) * 5 / 14;
    return value < 0 ? 0 : value > 255 ? 255 : (int)value;
}

/* --------------------------------------------------------------------------
 * Distortion grids
 * -------------------------------------------------------------------------- */

/* Radial model: spacing in 1/32 pixel per grid unit, k scales the radial
 * compression per square pixel at 2^30, rotation in Q14. */
struct lens {
    int center_x;
    int center_y;
    int spacing;
    int k;
    int cosine;
    int sine;
    int aspect;
};

static void set_node(struct klt_grid *grid, int r, int s, int64_t x, int64_t y)
{
    if (x < 0 || x > 65535 || y < 0 || y > 65535)
        fail("grid node outside 0 to 2048 pixels");
    grid->x[r][s] = (uint16_t)x;
    grid->y[r][s] = (uint16_t)y;
}

static void build_lens(struct klt_grid *grid, const struct lens *lens)
{
    int r, s;

    for (r = 0; r < KLT_GRID_NODES; r++)
        for (s = 0; s < KLT_GRID_NODES; s++) {
            int64_t dx = (int64_t)(2 * s - 31) * lens->spacing;
            int64_t dy = (int64_t)(2 * r - 31) * lens->spacing * lens->aspect / 1024;
            int64_t rx = klt_floor_div(dx * lens->cosine - dy * lens->sine, 16384);
            int64_t ry = klt_floor_div(dx * lens->sine + dy * lens->cosine, 16384);
            int64_t rho2 = (rx * rx + ry * ry) / 4096;
            int64_t f = (INT64_C(1) << 30) - lens->k * rho2;

            set_node(grid, r, s,
                     32 * (int64_t)lens->center_x + klt_rne_div(rx * f, INT64_C(1) << 31),
                     32 * (int64_t)lens->center_y + klt_rne_div(ry * f, INT64_C(1) << 31));
        }
}

/* Affine grid, coefficients in 1/32 pixel per node, with an optional
 * zigzag added to x on odd columns and to y on odd rows. */
static void build_affine(struct klt_grid *grid, int x0, int y0, int x_col,
                         int x_row, int y_col, int y_row, int zigzag)
{
    int r, s;

    for (r = 0; r < KLT_GRID_NODES; r++)
        for (s = 0; s < KLT_GRID_NODES; s++)
            set_node(grid, r, s,
                     x0 + (int64_t)x_col * s + (int64_t)x_row * r + (s & 1) * zigzag,
                     y0 + (int64_t)y_col * s + (int64_t)y_row * r + (r & 1) * zigzag);
}

/* --------------------------------------------------------------------------
 * Scenes
 * -------------------------------------------------------------------------- */

struct scene {
    struct klt_settings settings;
    struct klt_grid     grid[KLT_CAMERAS];
    struct klt_camera   camera[KLT_CAMERAS];
    struct image        image[KLT_CAMERAS];
};

/* Steps above 8 move the rounded grid coordinate by one or two 1/32 units,
 * so those cameras get node spacings near 31 pixels to stay within 2 pixels
 * a sample. */
static const struct lens ring_lens[KLT_CAMERAS] = {
    /* center_x  center_y  spacing    k  cosine   sine  aspect */
    {      1040,     1010,    1280, 181,  16384,     0,   1024 },
    {      1000,     1030,    1344, 170,  16362,   857,   1000 },
    {       990,     1000,     992, 190,  16362,  -857,   1010 },
    {      1020,     1050,    1000, 160,  16322,  1428,   1024 },
};

/* The ring covers u in four grids 25 units apart, each 31 units wide, so
 * neighbours overlap by 6 units on either side of every seam. */
static const int ring_origin_u[KLT_CAMERAS] = { 97 * UNIT, 22 * UNIT, 47 * UNIT, 72 * UNIT };
static const int ring_origin_v[KLT_CAMERAS] = { 10 * UNIT, 11 * UNIT,  9 * UNIT, 10 * UNIT };
static const int ring_step[KLT_CAMERAS]     = {          8,         7,        12,         9 };

#define RING_TURN      (100 * UNIT)
#define RING_BAND_LOW  (6 * UNIT)
#define RING_BAND_HIGH (25 * UNIT)

static void scene_ring(struct scene *scene, int threshold, uint32_t seed)
{
    int c;

    memset(scene, 0, sizeof(*scene));
    scene->settings.threshold = (uint16_t)threshold;
    scene->settings.turn = RING_TURN;
    for (c = 0; c < KLT_CAMERAS; c++) {
        build_lens(&scene->grid[c], &ring_lens[c]);
        scene->camera[c].origin_u = ring_origin_u[c];
        scene->camera[c].origin_v = ring_origin_v[c];
        scene->camera[c].step = (uint16_t)ring_step[c];
        scene->camera[c].band_low = RING_BAND_LOW;
        scene->camera[c].band_high = RING_BAND_HIGH;
        scene->camera[c].grid = &scene->grid[c];
        scene->image[c].seed = seed + 101 * (uint32_t)c;
    }
}

static int32_t absolute_u(const struct scene *scene, int c, int32_t gu)
{
    return (int32_t)klt_wrap((int64_t)scene->camera[c].origin_u + gu,
                             scene->settings.turn);
}

static int32_t absolute_v(const struct scene *scene, int c, int32_t gv)
{
    return scene->camera[c].origin_v + gv;
}

/* --------------------------------------------------------------------------
 * Windows and templates
 * -------------------------------------------------------------------------- */

struct plan {
    int32_t      center_u;
    int32_t      center_v;
    int32_t      true_u;
    int32_t      true_v;
    int          shift_x;
    int          shift_y;
    int          fixed_origin;
    int          fit;
    int          origin_x;
    int          origin_y;
    int          noise;
    struct image image;
};

static void plan_at(struct plan *plan, const struct scene *scene, int c,
                    int32_t true_u, int32_t true_v, int32_t u, int32_t v,
                    int noise)
{
    memset(plan, 0, sizeof(*plan));
    plan->center_u = u;
    plan->center_v = v;
    plan->true_u = true_u;
    plan->true_v = true_v;
    plan->noise = noise;
    plan->image = scene->image[c];
}

static void cut_window(struct klt_window *window, const struct image *image,
                       int origin_x, int origin_y)
{
    int x, y;

    window->origin_x = (uint16_t)origin_x;
    window->origin_y = (uint16_t)origin_y;
    for (y = 0; y < KLT_WINDOW; y++)
        for (x = 0; x < KLT_WINDOW; x++)
            window->pixel[y][x] = (uint8_t)image_luma(image, origin_x + x, origin_y + y);
}

/* Window origin that centres the patch at (u, v) in the window. */
static int patch_origin(const struct scene *scene, int c, int32_t u, int32_t v,
                        int *origin_x, int *origin_y)
{
    struct klt_window blank;
    struct klt_point  points[KLT_SAMPLES];
    int               luma[KLT_SAMPLES], k;
    int32_t           low_x = 65535, high_x = 0, low_y = 65535, high_y = 0;

    memset(&blank, 0, sizeof(blank));
    if (klt_patch(&scene->camera[c], scene->settings.turn, &blank, u, v, luma,
                  points, NULL) == KLT_OUT_OF_GRID)
        return 0;
    for (k = 0; k < KLT_SAMPLES; k++) {
        if (points[k].x < low_x)
            low_x = points[k].x;
        if (points[k].x > high_x)
            high_x = points[k].x;
        if (points[k].y < low_y)
            low_y = points[k].y;
        if (points[k].y > high_y)
            high_y = points[k].y;
    }
    *origin_x = (low_x + high_x) / 64 - 11;
    *origin_y = (low_y + high_y) / 64 - 11;
    return *origin_x >= 0 && *origin_y >= 0;
}

/* The template is the image sampled at the true position through the
 * model's own grid and pixel chain, plus noise. */
static int make_window(const struct scene *scene, int c,
                       const struct plan *plan, struct klt_window *window)
{
    const struct klt_camera *camera = &scene->camera[c];
    struct klt_window        source;
    struct klt_point         point, points[KLT_SAMPLES];
    int                      luma[KLT_SAMPLES], k, origin_x, origin_y;

    memset(window, 0, sizeof(*window));
    if (plan->fixed_origin) {
        origin_x = plan->origin_x;
        origin_y = plan->origin_y;
    } else if (plan->fit) {
        if (!patch_origin(scene, c, plan->center_u, plan->center_v, &origin_x,
                          &origin_y))
            return 0;
    } else {
        if (!klt_grid_map(camera, scene->settings.turn, plan->center_u,
                          plan->center_v, &point))
            return 0;
        origin_x = point.x / 32 - 12 + plan->shift_x;
        origin_y = point.y / 32 - 12 + plan->shift_y;
    }
    if (origin_x < 0 || origin_x > 4095 || origin_y < 0 || origin_y > 4095)
        return 0;
    cut_window(window, &plan->image, origin_x, origin_y);

    if (!patch_origin(scene, c, plan->true_u, plan->true_v, &origin_x, &origin_y))
        return 0;
    cut_window(&source, &plan->image, origin_x, origin_y);
    if (klt_patch(camera, scene->settings.turn, &source, plan->true_u,
                  plan->true_v, luma, points, NULL) >= 0)
        return 0;
    for (k = 0; k < KLT_SAMPLES; k++) {
        int value = luma[k] + (plan->noise ? rng_int(-plan->noise, plan->noise) : 0);

        window->tmpl[k / 8][k % 8] = (uint8_t)(value < 0 ? 0 : value > 255 ? 255 : value);
    }
    return 1;
}

static void track(const struct scene *scene, int c,
                  const struct klt_window *window, int32_t u, int32_t v,
                  struct klt_track *out)
{
    klt_track(&scene->camera[c], c, &scene->settings, window,
              (int32_t)klt_wrap(u, scene->settings.turn), v, out);
}

static int tracked(const struct klt_track *t)
{
    return t->status == KLT_CONVERGED || t->status == KLT_MAX_ITERATIONS;
}

/* --------------------------------------------------------------------------
 * Streams
 * -------------------------------------------------------------------------- */

struct intent {
    int      status;
    int32_t  u;
    int32_t  v;
    int      iterations;
};

struct stream {
    struct klt_beat128 *req;
    size_t              req_count;
    struct klt_beat64  *fill;
    size_t              fill_count;
    struct intent      *intent;
    unsigned            features;
};

static void *grow(void *array, size_t count, size_t size)
{
    void *grown = realloc(array, (count + 1) * size);

    if (!grown)
        fail("out of memory");
    return grown;
}

static void push_req(struct stream *st, uint64_t hi, uint64_t lo, int last)
{
    st->req = grow(st->req, st->req_count, sizeof(*st->req));
    st->req[st->req_count].hi = hi;
    st->req[st->req_count].lo = lo;
    st->req[st->req_count].last = last;
    st->req_count++;
}

static void push_fill(struct stream *st, uint64_t data, int last)
{
    st->fill = grow(st->fill, st->fill_count, sizeof(*st->fill));
    st->fill[st->fill_count].data = data;
    st->fill[st->fill_count].last = last;
    st->fill_count++;
}

static uint64_t field(uint64_t value, int width)
{
    return value & ((UINT64_C(1) << width) - 1);
}

static void req_null(struct stream *st, int last)
{
    push_req(st, 0, 0, last);
}

static void req_global(struct stream *st, int threshold, int turn)
{
    uint64_t hi = 0, lo = 0;

    klt_put(&hi, &lo, 127, 124, KLT_PACKET_GLOBAL);
    klt_put(&hi, &lo, 121, 106, field((uint64_t)threshold, 16));
    klt_put(&hi, &lo, 105, 90, field((uint64_t)turn, 16));
    push_req(st, hi, lo, 1);
}

static void req_camera(struct stream *st, int c, const struct klt_camera *camera,
                       int last)
{
    uint64_t hi = 0, lo = 0;

    klt_put(&hi, &lo, 127, 124, KLT_PACKET_CAMERA);
    klt_put(&hi, &lo, 123, 122, (uint64_t)c);
    klt_put(&hi, &lo, 121, 98, field((uint64_t)(int64_t)camera->origin_u, 24));
    klt_put(&hi, &lo, 97, 74, field((uint64_t)(int64_t)camera->origin_v, 24));
    klt_put(&hi, &lo, 73, 58, camera->step);
    klt_put(&hi, &lo, 57, 42, camera->band_low);
    klt_put(&hi, &lo, 41, 26, camera->band_high);
    push_req(st, hi, lo, last);
}

/* Sends the opener and node_beats node beats. The last node beat carries
 * tlast unless extra beats follow, the last of which then carries it. */
static void req_grid(struct stream *st, int c, const struct klt_grid *grid,
                     int node_beats, int extra)
{
    uint64_t hi = 0, lo = 0;
    int      n, q;

    klt_put(&hi, &lo, 127, 124, KLT_PACKET_GRID);
    klt_put(&hi, &lo, 123, 122, (uint64_t)c);
    push_req(st, hi, lo, node_beats == 0 && extra == 0);

    for (n = 0; n < node_beats; n++) {
        int row = n >> 3, column = 4 * (n & 7);

        hi = 0;
        lo = 0;
        for (q = 0; q < 4; q++) {
            klt_put(&hi, &lo, 32 * q + 15, 32 * q, grid->x[row][column + q]);
            klt_put(&hi, &lo, 32 * q + 31, 32 * q + 16, grid->y[row][column + q]);
        }
        push_req(st, hi, lo, n == node_beats - 1 && extra == 0);
    }
    for (n = 0; n < extra; n++)
        push_req(st, rng_next(), rng_next(), n == extra - 1);
}

static void pack_feature(struct klt_beat128 *beat, int c, unsigned track,
                         unsigned tag, int32_t u, int32_t v)
{
    beat->hi = 0;
    beat->lo = 0;
    beat->last = 1;
    klt_put(&beat->hi, &beat->lo, 127, 124, KLT_PACKET_FEATURE);
    klt_put(&beat->hi, &beat->lo, 123, 122, (uint64_t)c);
    klt_put(&beat->hi, &beat->lo, 121, 106, track & 0xffff);
    klt_put(&beat->hi, &beat->lo, 105, 98, tag & 0xff);
    klt_put(&beat->hi, &beat->lo, 97, 74, field((uint64_t)(int64_t)u, 24));
    klt_put(&beat->hi, &beat->lo, 73, 50, field((uint64_t)(int64_t)v, 24));
}

/* Returns the tag, the request index modulo 256. */
static unsigned req_feature(struct stream *st, int c, unsigned track, int32_t u,
                            int32_t v, const struct klt_track *expected)
{
    unsigned           tag = st->features & 0xff;
    struct klt_beat128 beat;

    pack_feature(&beat, c, track, tag, u, v);
    push_req(st, beat.hi, beat.lo, 1);
    st->intent = grow(st->intent, st->features, sizeof(*st->intent));
    st->intent[st->features].status = expected ? expected->status : -1;
    if (expected) {
        st->intent[st->features].u = expected->u;
        st->intent[st->features].v = expected->v;
        st->intent[st->features].iterations = expected->iterations;
    }
    st->features++;
    return tag;
}

static void intend(struct stream *st, unsigned tag, int status)
{
    unsigned i;

    for (i = st->features; i-- > 0;)
        if ((i & 0xff) == tag) {
            st->intent[i].status = status;
            st->intent[i].iterations = -1;
            return;
        }
}

static uint64_t fill_header(unsigned tag, unsigned track,
                            const struct klt_window *window)
{
    return ((uint64_t)(track & 0xffff) << 48) | ((uint64_t)(tag & 0xff) << 40) |
           ((uint64_t)(window ? window->origin_x & 0xfff : 0) << 28) |
           ((uint64_t)(window ? window->origin_y & 0xfff : 0) << 16);
}

static uint64_t fill_beat(const struct klt_window *window, int beat)
{
    uint64_t data = 0;
    int      byte;

    for (byte = 7; byte >= 0; byte--) {
        uint8_t value;

        if (beat <= 72)
            value = window->pixel[(beat - 1) / 3][8 * ((beat - 1) % 3) + byte];
        else
            value = window->tmpl[beat - 73][byte];
        data = (data << 8) | value;
    }
    return data;
}

/* Sends beats beats of the packet (81 for a whole one). With extra > 0 the
 * 81st beat carries no tlast and extra filler beats follow. */
static void fill_packet(struct stream *st, unsigned tag, unsigned track,
                        const struct klt_window *window, int beats, int extra)
{
    int beat;

    push_fill(st, fill_header(tag, track, window), beats == 1 && extra == 0);
    for (beat = 1; beat < beats; beat++)
        push_fill(st, fill_beat(window, beat), beat == beats - 1 && extra == 0);
    for (beat = 0; beat < extra; beat++)
        push_fill(st, rng_next(), beat == extra - 1);
}

static void fill_null(struct stream *st, unsigned tag)
{
    push_fill(st, fill_header(tag, 0, NULL), 1);
}

static void configure(struct stream *st, const struct scene *scene,
                      unsigned cameras)
{
    int c;

    req_global(st, scene->settings.threshold, scene->settings.turn);
    for (c = 0; c < KLT_CAMERAS; c++)
        if (cameras & (1u << c)) {
            req_camera(st, c, &scene->camera[c], 1);
            req_grid(st, c, &scene->grid[c], KLT_GRID_BEATS, 0);
        }
}

static void start(struct stream *st)
{
    memset(st, 0, sizeof(*st));
    req_null(st, 1);
    fill_null(st, 0);
}

/* One normally tracked feature: request and its whole fill. */
static unsigned feature(struct stream *st, int c, unsigned track, int32_t u,
                        int32_t v, const struct klt_window *window,
                        const struct klt_track *expected)
{
    unsigned tag = req_feature(st, c, track, u, v, expected);

    fill_packet(st, tag, track, window, KLT_FILL_BEATS, 0);
    return tag;
}

static unsigned random_track(void)
{
    return (unsigned)rng_int(0, 0xffff);
}

/* --------------------------------------------------------------------------
 * Case output
 * -------------------------------------------------------------------------- */

static const char *cases_root = "../tests/cases";

static void make_directory(const char *path)
{
    char   buffer[512];
    size_t i;

    if (strlen(path) >= sizeof(buffer))
        fail("path too long");
    strcpy(buffer, path);
    for (i = 1; buffer[i]; i++)
        if (buffer[i] == '/') {
            buffer[i] = 0;
            if (mkdir(buffer, 0755) && errno != EEXIST)
                fail("cannot create a case directory");
            buffer[i] = '/';
        }
    if (mkdir(buffer, 0755) && errno != EEXIST)
        fail("cannot create a case directory");
}

static FILE *open_output(const char *name, const char *file)
{
    char  path[512];
    FILE *out;

    snprintf(path, sizeof(path), "%s/%s/%s", cases_root, name, file);
    out = fopen(path, "w");
    if (!out)
        fail("cannot write a case file");
    fprintf(out, "// Generated by model/gen_cases.c, do not edit by hand.\n");
    return out;
}

static void print_record(FILE *out, const struct klt_record *record)
{
    fprintf(out, "%016llx%016llx\n", (unsigned long long)record->hi,
            (unsigned long long)record->lo);
}

static void write_case(const char *name, struct stream *st, int wait_flag,
                       int sequential)
{
    struct klt_run run;
    char           path[512];
    FILE          *out;
    size_t         i;
    int            status[8] = { 0 }, iterations[9] = { 0 };
    int            handoffs = 0, eight = 0, saturations = 0;
    int            row_dx = 0, row_dy = 0;

    if (klt_run_streams(st->req, st->req_count, st->fill, st->fill_count, &run))
        fail("the stream model reports a hazard");
    if (run.count != st->features)
        fail("feature count differs from the stream model");
    if (wait_flag && run.max_waiting > 12)
        fail("more than 12 requests waiting in a timed case");

    for (i = 0; i < run.count; i++) {
        const struct klt_track *t = &run.outcome[i].detail;
        const struct intent    *want = &st->intent[i];

        if (want->status >= 0 &&
            (t->status != want->status ||
             (want->iterations >= 0 &&
              (t->u != want->u || t->v != want->v ||
               t->iterations != want->iterations)))) {
            fprintf(stderr, "gen_cases: %s request %zu gives %s, expected %s\n",
                    name, i, klt_status_name[t->status],
                    klt_status_name[want->status]);
            exit(1);
        }
        status[t->status]++;
        iterations[t->iterations]++;
        handoffs += run.outcome[i].has_handoff;
        saturations += t->saturations;
        if (t->iterations == 8 &&
            (t->status == KLT_CONVERGED || t->status == KLT_MAX_ITERATIONS))
            eight++;
        if (t->row_dx > row_dx)
            row_dx = t->row_dx;
        if (t->row_dy > row_dy)
            row_dy = t->row_dy;
    }

    snprintf(path, sizeof(path), "%s/%s", cases_root, name);
    make_directory(path);

    out = open_output(name, "req.hex");
    for (i = 0; i < st->req_count; i++)
        fprintf(out, "%x%016llx%016llx\n", st->req[i].last,
                (unsigned long long)st->req[i].hi,
                (unsigned long long)st->req[i].lo);
    fclose(out);

    out = open_output(name, "fill.hex");
    for (i = 0; i < st->fill_count; i++)
        fprintf(out, "%x%016llx\n", st->fill[i].last,
                (unsigned long long)st->fill[i].data);
    fclose(out);

    out = open_output(name, "res.hex");
    for (i = 0; i < run.count; i++) {
        print_record(out, &run.outcome[i].result);
        if (run.outcome[i].has_handoff)
            print_record(out, &run.outcome[i].handoff);
    }
    fclose(out);

    out = open_output(name, "meta.hex");
    fprintf(out, "%08x\n%08x\n%08x\n%08x\n%08x\n%08x\n%08x\n",
            (unsigned)st->req_count, (unsigned)st->fill_count,
            (unsigned)run.records, (unsigned)run.count, (unsigned)eight,
            (unsigned)wait_flag, (unsigned)sequential);
    fclose(out);

    printf("%-8s features %3zu records %3zu eight %3d | status", name,
           run.count, run.records, eight);
    for (i = 0; i < 8; i++)
        printf(" %c%d", "CMGWIUEF"[i], status[i]);
    printf(" | iterations 0-8");
    for (i = 0; i < 9; i++)
        printf(" %d", iterations[i]);
    printf(" | handoffs %d saturated %d spacing %d/%d\n", handoffs,
           saturations, row_dx, row_dy);

    klt_run_free(&run);
    free(st->req);
    free(st->fill);
    free(st->intent);
}

/* --------------------------------------------------------------------------
 * Case: workload
 * -------------------------------------------------------------------------- */

#define WORKLOAD_FEATURES 160

static void case_workload(void)
{
    struct scene  scene;
    struct stream st;
    int           count = 0, tries = 0;

    rng_seed(0x5701);
    scene_ring(&scene, 0, 0x1000);
    start(&st);
    configure(&st, &scene, 0xf);

    while (count < WORKLOAD_FEATURES) {
        int               c = count % 4;
        int32_t           true_u, true_v, u, v;
        struct plan       plan;
        struct klt_window window;
        struct klt_track  t;

        if (++tries > 100000)
            fail("workload: no scene found");
        true_u = absolute_u(&scene, c, rng_int(3 * UNIT, 28 * UNIT));
        true_v = absolute_v(&scene, c, rng_int(3 * UNIT, 28 * UNIT));
        u = (int32_t)klt_wrap(true_u + rng_int(-20, 20), scene.settings.turn);
        v = true_v + rng_int(-20, 20);
        plan_at(&plan, &scene, c, true_u, true_v, u, v, 2);
        if (!make_window(&scene, c, &plan, &window))
            continue;
        track(&scene, c, &window, u, v, &t);
        if (!tracked(&t) || t.iterations != 8 || t.row_dx > 64 || t.row_dy > 64)
            continue;
        feature(&st, c, random_track(), u, v, &window, &t);
        count++;
    }
    write_case("workload", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: converge
 * -------------------------------------------------------------------------- */

/* Draws features around a grid-relative position until one meets the
 * wanted outcome; want_handoff -1 accepts any tracked result. */
static int converge_feature(struct stream *st, const struct scene *scene, int c,
                            int gu_low, int gu_high, int offset, int noise,
                            int want_handoff, int send_shift)
{
    int tries;

    for (tries = 0; tries < 20000; tries++) {
        int32_t           true_u, true_v, u, v;
        struct plan       plan;
        struct klt_window window;
        struct klt_track  t;

        true_u = absolute_u(scene, c, rng_int(gu_low, gu_high));
        true_v = absolute_v(scene, c, rng_int(5 * UNIT, 26 * UNIT));
        u = (int32_t)klt_wrap(true_u + rng_int(-offset, offset), scene->settings.turn);
        v = true_v + rng_int(-offset, offset);
        plan_at(&plan, scene, c, true_u, true_v, u, v, noise);
        if (!make_window(scene, c, &plan, &window))
            continue;
        track(scene, c, &window, u, v, &t);
        if (want_handoff >= 0) {
            if (t.status != KLT_CONVERGED || !t.handoff ||
                t.handoff_camera != want_handoff)
                continue;
        } else if (!tracked(&t)) {
            continue;
        }
        feature(st, c, random_track(), u + send_shift, v, &window, &t);
        return t.iterations;
    }
    fail("converge: no feature found");
    return 0;
}

/* A feature whose predicted and true u lie on either side of u = 0. With
 * side > 0 the true position is just above the seam, and the request is
 * sent shifted by send_shift to need the acceptance wrap. */
static void seam_feature(struct stream *st, const struct scene *scene, int c,
                         int side, int send_shift)
{
    int tries;

    for (tries = 0; tries < 20000; tries++) {
        int32_t           near = rng_int(4, 24), far = rng_int(12, 40);
        int32_t           true_u, true_v, u, v;
        struct plan       plan;
        struct klt_window window;
        struct klt_track  t;

        true_u = (int32_t)klt_wrap(side > 0 ? near : -near, scene->settings.turn);
        u = (int32_t)klt_wrap(side > 0 ? -far : far, scene->settings.turn);
        true_v = absolute_v(scene, c, rng_int(5 * UNIT, 26 * UNIT));
        v = true_v + rng_int(-12, 12);
        plan_at(&plan, scene, c, true_u, true_v, u, v, 1);
        if (!make_window(scene, c, &plan, &window))
            continue;
        track(scene, c, &window, u, v, &t);
        if (t.status != KLT_CONVERGED ||
            (side > 0 ? t.u >= RING_TURN / 2 : t.u < RING_TURN / 2))
            continue;
        feature(st, c, random_track(), u + send_shift, v, &window, &t);
        return;
    }
    fail("converge: no feature across the seam");
}

static void case_converge(void)
{
    static const int offsets[] = { 0, 3, 8, 16, 24, 32 };
    static const int noises[]  = { 0, 1, 3, 12 };
    struct scene     scene;
    struct stream    st;
    int              c, n;

    rng_seed(0xc0e);
    scene_ring(&scene, 24, 0x2000);
    start(&st);
    configure(&st, &scene, 0xf);

    /* handoffs in every overlap */
    for (c = 0; c < KLT_CAMERAS; c++) {
        converge_feature(&st, &scene, c, 3 * UNIT / 2, 5 * UNIT, 12, 1, (c + 3) % 4, 0);
        converge_feature(&st, &scene, c, 26 * UNIT, 59 * UNIT / 2, 12, 1, (c + 1) % 4, 0);
    }

    /* across the seam, and requests that need the acceptance wrap */
    seam_feature(&st, &scene, 0, 10, 0);
    seam_feature(&st, &scene, 0, -10, 0);
    seam_feature(&st, &scene, 0, 10, -RING_TURN);
    seam_feature(&st, &scene, 3, 10, 0);
    seam_feature(&st, &scene, 3, -10, 0);
    seam_feature(&st, &scene, 3, -10, RING_TURN);
    converge_feature(&st, &scene, 0, 3 * UNIT + 2, 3 * UNIT + 20, 0, 1, -1,
                     RING_TURN);
    converge_feature(&st, &scene, 0, 3 * UNIT + 2, 3 * UNIT + 20, 0, 1, -1,
                     -RING_TURN);

    /* spread of iteration counts */
    for (n = 0; n < 48; n++)
        converge_feature(&st, &scene, n % 4, 7 * UNIT, 24 * UNIT,
                         offsets[n % 6], noises[(n / 6) % 4], -1, 0);

    write_case("converge", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: weights
 * -------------------------------------------------------------------------- */

static void weights_feature(struct stream *st, const struct scene *scene, int c,
                            int32_t gu, int32_t gv, int inward_u, int inward_v,
                            int expect_grid)
{
    int32_t           u = absolute_u(scene, c, gu), v = absolute_v(scene, c, gv);
    struct plan       plan;
    struct klt_window window;
    struct klt_track  t;

    plan_at(&plan, scene, c, u + inward_u, v + inward_v, u, v, 1);
    if (!make_window(scene, c, &plan, &window))
        fail("weights: template outside the grid");
    track(scene, c, &window, u, v, &t);
    if (expect_grid && (t.status != KLT_OUT_OF_GRID || t.iterations != 0))
        fail("weights: a sample did not round out of the grid");
    if (!expect_grid && t.iterations == 0 && t.status == KLT_OUT_OF_GRID)
        fail("weights: a sample left the grid unexpectedly");
    feature(st, c, random_track(), u, v, &window, &t);
}

static void case_weights(void)
{
    struct scene  scene;
    struct stream st;
    int           c, axis, f, n;

    rng_seed(0x3e1);
    scene_ring(&scene, 24, 0x3000);
    scene.settings.turn = 0;
    scene.camera[0].origin_u = 40 * UNIT;
    scene.camera[0].origin_v = -20 * UNIT;
    scene.camera[1].origin_u = -7 * UNIT;
    scene.camera[1].origin_v = 3 * UNIT;
    start(&st);
    configure(&st, &scene, 0x3);

    /* last sample at cell 30, fraction 248 to 255 */
    for (axis = 0; axis < 3; axis++)
        for (f = 248; f < 256; f++) {
            int     cam = (axis + f) % 2;
            int     step = scene.camera[cam].step;
            int32_t edge = 30 * UNIT + f - 3 * step;
            int32_t gu = axis != 1 ? edge : rng_int(12 * UNIT, 18 * UNIT);
            int32_t gv = axis != 0 ? edge : rng_int(12 * UNIT, 18 * UNIT);

            weights_feature(&st, &scene, cam, gu, gv, axis != 1 ? -6 : 0,
                            axis != 0 ? -6 : 0, f >= 252);
        }

    /* first sample just below cell 0 */
    for (axis = 0; axis < 3; axis++)
        for (f = -6; f < 0; f++) {
            int     cam = (axis + f + 6) % 2;
            int     step = scene.camera[cam].step;
            int32_t edge = f + 4 * step;
            int32_t gu = axis != 1 ? edge : rng_int(12 * UNIT, 18 * UNIT);
            int32_t gv = axis != 0 ? edge : rng_int(12 * UNIT, 18 * UNIT);

            weights_feature(&st, &scene, cam, gu, gv, axis != 1 ? 6 : 0,
                            axis != 0 ? 6 : 0, f <= -5);
        }

    /* interior samples with fractions 252 to 255 */
    for (n = 0; n < 16; n++) {
        int32_t gu = rng_int(5, 25) * UNIT + 252 + n % 4;
        int32_t gv = rng_int(5, 25) * UNIT + 252 + n / 4;

        weights_feature(&st, &scene, n % 2, gu, gv, rng_int(-8, 8),
                        rng_int(-8, 8), 0);
    }

    /* drifting outwards from cell 30 */
    for (c = 0; c < 4; c++) {
        int     step = scene.camera[c % 2].step;
        int32_t edge = 30 * UNIT + 240 - 3 * step;

        weights_feature(&st, &scene, c % 2, c & 2 ? edge : 15 * UNIT,
                        c & 1 ? edge : 15 * UNIT + 100, c & 2 ? 10 : 0,
                        c & 1 ? 10 : 0, 0);
    }

    write_case("weights", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: bounds
 * -------------------------------------------------------------------------- */

/* Draws features near one edge (0 to 3: low u, high u, low v, high v) until
 * one retires with the wanted status at an iteration within the range. */
static void bounds_feature(struct stream *st, const struct scene *scene, int c,
                           int edge, int want, int first, int last)
{
    int tries;

    for (tries = 0; tries < 200000; tries++) {
        int               along = edge < 2 ? 0 : 1, high = edge & 1;
        int32_t           depth, g[2], gt[2], u, v;
        int               mismatch = rng_int(0, 1);
        struct plan       plan;
        struct klt_window window;
        struct klt_track  t;

        if (want == KLT_OUT_OF_GRID)
            depth = first == 0 ? rng_int(0, 30) : rng_int(45, 160);
        else
            depth = rng_int(3 * UNIT, 10 * UNIT);
        g[along] = high ? 31 * UNIT - depth : depth;
        g[!along] = rng_int(8 * UNIT, 22 * UNIT);
        gt[0] = g[0];
        gt[1] = g[1];
        if (want == KLT_OUT_OF_WINDOW && first > 0) {
            int reach = rng_int(40, 110);

            gt[along] += high ? reach : -reach;
            mismatch = 0;
        } else if (want == KLT_OUT_OF_GRID && first == 0) {
            gt[along] += high ? -rng_int(10, 60) : rng_int(10, 60);
        } else if (want == KLT_OUT_OF_GRID) {
            int reach = rng_int(0, depth - 40);

            gt[along] += high ? reach : -reach;
        }
        u = absolute_u(scene, c, g[0]);
        v = absolute_v(scene, c, g[1]);
        plan_at(&plan, scene, c, absolute_u(scene, c, gt[0]),
                absolute_v(scene, c, gt[1]), u, v, mismatch ? 0 : 1);
        if (mismatch)
            plan.image.seed ^= 0x5a5a;
        if (want == KLT_OUT_OF_GRID) {
            if (along == 0)
                plan.shift_x = high ? 5 : -5;
            else
                plan.shift_y = high ? 5 : -5;
        } else if (first == 0) {
            int shift = rng_int(9, 12);

            if (along == 0)
                plan.shift_x = high ? -shift : shift;
            else
                plan.shift_y = high ? -shift : shift;
        }
        if (!make_window(scene, c, &plan, &window))
            continue;
        if (mismatch) {
            struct plan       real = plan;
            struct klt_window keep;

            real.image = scene->image[c];
            if (!make_window(scene, c, &real, &keep))
                continue;
            memcpy(window.pixel, keep.pixel, sizeof(window.pixel));
        }
        track(scene, c, &window, u, v, &t);
        if (t.status != want || t.iterations < first || t.iterations > last)
            continue;
        feature(st, c, random_track(), u, v, &window, &t);
        return;
    }
    fail("bounds: no feature found");
}

static void case_bounds(void)
{
    struct scene  scene;
    struct stream st;
    int           edge, n;

    rng_seed(0xb0d);
    scene_ring(&scene, 24, 0x4000);
    start(&st);
    configure(&st, &scene, 0xf);

    for (edge = 0; edge < 4; edge++) {
        bounds_feature(&st, &scene, edge, edge, KLT_OUT_OF_GRID, 0, 0);
        bounds_feature(&st, &scene, (edge + 1) % 4, edge, KLT_OUT_OF_GRID, 1, 2);
        bounds_feature(&st, &scene, (edge + 2) % 4, edge, KLT_OUT_OF_GRID, 3, 7);
        bounds_feature(&st, &scene, (edge + 3) % 4, edge, KLT_OUT_OF_WINDOW, 0, 0);
        bounds_feature(&st, &scene, edge, edge, KLT_OUT_OF_WINDOW, 1, 2);
        bounds_feature(&st, &scene, (edge + 1) % 4, edge, KLT_OUT_OF_WINDOW, 3, 7);
    }
    for (n = 0; n < 4; n++)
        converge_feature(&st, &scene, n, 8 * UNIT, 22 * UNIT, 10, 1, -1, 0);

    write_case("bounds", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: hessian
 * -------------------------------------------------------------------------- */

enum pattern { FLAT, EDGE, RAMP, CORNER, CHECKER, BLEND };

/* Edge patterns split the patch along a*i + b*j = c, in quarter samples. */
static void pattern_template(uint8_t tmpl[KLT_PATCH][KLT_PATCH], int kind,
                             int a, int b, int c, int low, int high)
{
    int i, j;

    for (j = 0; j < KLT_PATCH; j++)
        for (i = 0; i < KLT_PATCH; i++) {
            int value = low;

            switch (kind) {
            case EDGE:
                value = 4 * (a * i + b * j) + a + b < c ? low : high;
                break;
            case RAMP:
                value = low + (a * i + b * j) * (high - low) / (7 * (a + b));
                break;
            case CORNER:
                value = i >= a && j >= b ? high : low;
                break;
            case CHECKER:
                value = ((i / a) + (j / b)) & 1 ? high : low;
                break;
            case BLEND: {
                int d = 4 * (a * i + b * j) + a + b - c;

                value = d < -8 ? low : d > 8 ? high : low + (d + 8) * (high - low) / 16;
                break;
            }
            default:
                break;
            }
            tmpl[j][i] = (uint8_t)value;
        }
}

static void hessian_feature(struct stream *st, const struct scene *scene, int c,
                            int kind, int a, int b, int k, int low, int high)
{
    int tries;

    for (tries = 0; tries < 1000; tries++) {
        int32_t           true_u, true_v, u, v;
        struct plan       plan;
        struct klt_window window;
        struct klt_track  t;

        true_u = absolute_u(scene, c, rng_int(8 * UNIT, 22 * UNIT));
        true_v = absolute_v(scene, c, rng_int(8 * UNIT, 22 * UNIT));
        u = true_u + rng_int(-10, 10);
        v = true_v + rng_int(-10, 10);
        plan_at(&plan, scene, c, true_u, true_v, u, v, 1);
        if (!make_window(scene, c, &plan, &window))
            continue;
        if (kind >= 0)
            pattern_template(window.tmpl, kind, a, b, k, low, high);
        track(scene, c, &window, u, v, &t);
        feature(st, c, random_track(), u, v, &window, &t);
        return;
    }
    fail("hessian: no window found");
}

/* Random near-edge templates, kept when 64 det - tr^2 lies close to zero on
 * the wanted side. */
static void hessian_margin(struct stream *st, const struct scene *scene, int c,
                           int above)
{
    int32_t           u = absolute_u(scene, c, 15 * UNIT);
    int32_t           v = absolute_v(scene, c, 15 * UNIT);
    struct plan       plan;
    struct klt_window window;
    struct klt_track  t;
    int64_t           best = -1;
    uint8_t           kept[KLT_PATCH][KLT_PATCH];
    int               tries;

    plan_at(&plan, scene, c, u, v, u, v, 0);
    if (!make_window(scene, c, &plan, &window))
        fail("hessian: no window at the grid centre");

    for (tries = 0; tries < 4000; tries++) {
        struct klt_hessian h;
        int64_t            margin;
        int                i, j, bump = rng_int(1, 40);

        pattern_template(window.tmpl, BLEND, rng_int(1, 4), rng_int(1, 3),
                         rng_int(20, 40), 40, 200);
        for (j = 0; j < KLT_PATCH; j++)
            for (i = 0; i < KLT_PATCH; i++)
                if (rng_int(0, 7) == 0)
                    window.tmpl[j][i] = (uint8_t)(window.tmpl[j][i] +
                                                  (window.tmpl[j][i] > 128 ? -bump : bump));
        klt_hessian(&window, &h);
        margin = 64 * h.det - h.trace * h.trace;
        if ((margin > 0) != above || h.trace == 0)
            continue;
        if (margin < 0)
            margin = -margin;
        if (best < 0 || margin < best) {
            memcpy(kept, window.tmpl, sizeof(kept));
            best = margin;
        }
    }
    if (best < 0)
        fail("hessian: no near-threshold template");

    memcpy(window.tmpl, kept, sizeof(kept));
    track(scene, c, &window, u, v, &t);
    feature(st, c, random_track(), u, v, &window, &t);
}

static void case_hessian(void)
{
    /* kind, a, b, c, low, high */
    static const int patterns[][6] = {
        { FLAT,    0, 0,  0, 128, 128 },
        { FLAT,    0, 0,  0,   0,   0 },
        { FLAT,    0, 0,  0, 255, 255 },
        { EDGE,    0, 1, 16,  60, 190 },
        { EDGE,    1, 0, 16,  60, 190 },
        { EDGE,    0, 1,  8,   0, 255 },
        { EDGE,    1, 0, 24, 255,   0 },
        { RAMP,    1, 0,  0,  20, 230 },
        { RAMP,    0, 1,  0, 200,  40 },
        { EDGE,    1, 1, 32,  50, 200 },
        { EDGE,    1, 2, 48,  50, 200 },
        { EDGE,    2, 1, 48,  50, 200 },
        { EDGE,    1, 3, 64,  50, 200 },
        { EDGE,    3, 1, 64,  50, 200 },
        { EDGE,    1, 4, 80,  30, 220 },
        { EDGE,    4, 1, 80,  30, 220 },
        { EDGE,    2, 3, 80,  70, 180 },
        { EDGE,    3, 2, 80,  70, 180 },
        { BLEND,   1, 1, 32,  50, 200 },
        { BLEND,   1, 2, 48,  50, 200 },
        { BLEND,   3, 1, 64,  50, 200 },
        { RAMP,    1, 1,  0,  10, 240 },
        { RAMP,    2, 1,  0,  10, 240 },
        { CORNER,  4, 4,  0,  50, 200 },
        { CORNER,  2, 5,  0, 200,  50 },
        { CORNER,  5, 3,  0,   0, 255 },
        { CHECKER, 2, 2,  0,   0, 255 },
        { CHECKER, 4, 4,  0,  40, 220 },
        { CHECKER, 1, 1,  0,   0, 255 },
    };
    struct scene  scene;
    struct stream st;
    size_t        n;

    rng_seed(0x4e5);
    scene_ring(&scene, 24, 0x5000);
    start(&st);
    configure(&st, &scene, 0xf);

    for (n = 0; n < sizeof(patterns) / sizeof(patterns[0]); n++)
        hessian_feature(&st, &scene, (int)(n % 4), patterns[n][0], patterns[n][1],
                        patterns[n][2], patterns[n][3], patterns[n][4],
                        patterns[n][5]);
    for (n = 0; n < 2; n++) {
        hessian_margin(&st, &scene, (int)n, 1);
        hessian_margin(&st, &scene, (int)n + 2, 0);
    }
    for (n = 0; n < 6; n++)
        hessian_feature(&st, &scene, (int)(n % 4), -1, 0, 0, 0, 0, 0);

    write_case("hessian", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: errors
 * -------------------------------------------------------------------------- */

/* A window for a normally tracked feature of the ring. */
static void ring_window(const struct scene *scene, int c, int32_t *u,
                        int32_t *v, struct klt_window *window,
                        struct klt_track *t)
{
    int tries;

    for (tries = 0; tries < 10000; tries++) {
        int32_t     true_u = absolute_u(scene, c, rng_int(8 * UNIT, 22 * UNIT));
        int32_t     true_v = absolute_v(scene, c, rng_int(8 * UNIT, 22 * UNIT));
        struct plan plan;

        *u = (int32_t)klt_wrap(true_u + rng_int(-12, 12), scene->settings.turn);
        *v = true_v + rng_int(-12, 12);
        plan_at(&plan, scene, c, true_u, true_v, *u, *v, 1);
        if (!make_window(scene, c, &plan, window))
            continue;
        track(scene, c, window, *u, *v, t);
        if (tracked(t))
            return;
    }
    fail("no tracked window found");
}

static unsigned plain(struct stream *st, const struct scene *scene, int c,
                      unsigned track_id)
{
    struct klt_window window;
    struct klt_track  t;
    int32_t           u, v;

    ring_window(scene, c, &u, &v, &window, &t);
    return feature(st, c, track_id, u, v, &window, &t);
}

/* Request with its window kept back; the caller sends the fill. */
static unsigned held(struct stream *st, const struct scene *scene, int c,
                     unsigned track_id, struct klt_window *window, int status)
{
    struct klt_track t;
    int32_t          u, v;
    unsigned         tag;

    ring_window(scene, c, &u, &v, window, &t);
    tag = req_feature(st, c, track_id, u, v, &t);
    if (status >= 0)
        intend(st, tag, status);
    return tag;
}

static void case_errors(void)
{
    struct scene       scene;
    struct stream      st;
    struct klt_window  window[4];
    struct klt_camera  changed;
    struct klt_beat128 decoy;
    unsigned           tag[4], track0, track1;
    int                n;

    rng_seed(0xe77);
    scene_ring(&scene, 24, 0x6000);
    start(&st);
    configure(&st, &scene, 0x7);

    /* group 1, eleven slots at most */
    track0 = random_track();
    plain(&st, &scene, 0, track0);

    tag[0] = held(&st, &scene, 3, random_track(), &window[0], KLT_UNCONFIGURED);
    fill_packet(&st, tag[0], 0, &window[0], KLT_FILL_BEATS, 0);

    plain(&st, &scene, 0, random_track());

    tag[0] = held(&st, &scene, 1, random_track(), &window[0], KLT_FILL_ERROR);
    fill_packet(&st, tag[0], 0, &window[0], 40, 0);
    plain(&st, &scene, 1, random_track());

    tag[0] = held(&st, &scene, 2, random_track(), &window[0], KLT_FILL_ERROR);
    fill_packet(&st, tag[0], 0, &window[0], KLT_FILL_BEATS, 3);
    plain(&st, &scene, 2, random_track());

    fill_packet(&st, 0xf0, 0x7777, &window[0], KLT_FILL_BEATS, 0);

    held(&st, &scene, 0, random_track(), &window[1], KLT_FILL_MISSING);
    plain(&st, &scene, 0, random_track());

    tag[2] = held(&st, &scene, 1, random_track(), &window[2], KLT_FILL_MISSING);
    tag[3] = held(&st, &scene, 1, random_track(), &window[3], -1);
    fill_packet(&st, tag[3], 0, &window[3], KLT_FILL_BEATS, 0);
    fill_packet(&st, tag[2], 0, &window[2], KLT_FILL_BEATS, 0);

    tag[0] = held(&st, &scene, 2, track0, &window[0], -1);
    fill_null(&st, tag[0]);
    fill_packet(&st, tag[0], track0, &window[0], KLT_FILL_BEATS, 0);

    /* framing: null, reserved, one-beat packets without tlast */
    req_null(&st, 1);
    push_req(&st, UINT64_C(5) << 60, 0x1234, 1);
    push_req(&st, UINT64_C(15) << 60 | 0xabc, 0, 0);
    pack_feature(&decoy, 0, 0xdead, 0xee, absolute_u(&scene, 0, 15 * UNIT),
                 absolute_v(&scene, 0, 15 * UNIT));
    push_req(&st, decoy.hi, decoy.lo, 0);
    push_req(&st, rng_next(), rng_next(), 0);
    push_req(&st, rng_next(), rng_next(), 1);
    changed = scene.camera[0];
    changed.step = 14;
    changed.origin_v += 2 * UNIT;
    req_camera(&st, 0, &changed, 0);
    req_null(&st, 1);
    pack_feature(&decoy, 1, 0xfeed, 0xec, absolute_u(&scene, 1, 15 * UNIT),
                 absolute_v(&scene, 1, 15 * UNIT));
    push_req(&st, decoy.hi, decoy.lo, 0);
    req_null(&st, 1);
    req_null(&st, 1);
    req_global(&st, scene.settings.threshold, scene.settings.turn);

    /* grid loads: short, long, and an opener with tlast */
    req_camera(&st, 3, &scene.camera[3], 1);
    req_grid(&st, 3, &scene.grid[3], 100, 0);
    tag[0] = req_feature(&st, 3, random_track(), absolute_u(&scene, 3, 15 * UNIT),
                         absolute_v(&scene, 3, 15 * UNIT), NULL);
    intend(&st, tag[0], KLT_UNCONFIGURED);
    fill_packet(&st, tag[0], 0, &window[1], KLT_FILL_BEATS, 0);

    /* the first beat dropped after the long load looks like a request */
    req_grid(&st, 3, &scene.grid[3], KLT_GRID_BEATS, 2);
    pack_feature(&decoy, 3, 0xbeef, 0xed, absolute_u(&scene, 3, 15 * UNIT),
                 absolute_v(&scene, 3, 15 * UNIT));
    st.req[st.req_count - 2].hi = decoy.hi;
    st.req[st.req_count - 2].lo = decoy.lo;
    tag[0] = req_feature(&st, 3, random_track(), absolute_u(&scene, 3, 9 * UNIT),
                         absolute_v(&scene, 3, 9 * UNIT), NULL);
    intend(&st, tag[0], KLT_UNCONFIGURED);

    req_grid(&st, 2, &scene.grid[2], 0, 0);
    tag[0] = req_feature(&st, 2, random_track(), -5, absolute_v(&scene, 2, 9 * UNIT),
                         NULL);
    intend(&st, tag[0], KLT_UNCONFIGURED);

    req_grid(&st, 3, &scene.grid[3], KLT_GRID_BEATS, 0);
    req_grid(&st, 2, &scene.grid[2], KLT_GRID_BEATS, 0);

    /* group 2 */
    track1 = random_track();
    plain(&st, &scene, 3, track1);
    plain(&st, &scene, 3, track1);
    plain(&st, &scene, 2, random_track());
    plain(&st, &scene, 0, random_track());

    tag[0] = held(&st, &scene, 1, random_track(), &window[0], KLT_FILL_ERROR);
    fill_packet(&st, tag[0], 0, &window[0], KLT_FILL_BEATS, 1);
    tag[0] = held(&st, &scene, 0, random_track(), &window[0], KLT_FILL_ERROR);
    fill_packet(&st, tag[0], 0, &window[0], 2, 0);
    plain(&st, &scene, 0, random_track());
    tag[0] = held(&st, &scene, 1, random_track(), &window[0], KLT_FILL_ERROR);
    fill_packet(&st, tag[0], 0, &window[0], KLT_FILL_BEATS - 1, 0);
    for (n = 0; n < 2; n++)
        plain(&st, &scene, n, random_track());

    write_case("errors", &st, 1, 0);
}

/* --------------------------------------------------------------------------
 * Case: missing
 * -------------------------------------------------------------------------- */

/* A global configuration ahead of each group waits for the previous group
 * to retire, so the group finds every slot free and its requests take the
 * slots from 0 up. Only the last request gets a fill, and the depth older
 * ones retire with FILL_MISSING when it is matched. */
static void missing_group(struct stream *st, const struct scene *scene,
                          int depth)
{
    struct klt_window window;
    int               n;

    req_global(st, scene->settings.threshold, scene->settings.turn);
    for (n = 0; n < depth; n++)
        held(st, scene, n % KLT_CAMERAS, random_track(), &window,
             KLT_FILL_MISSING);
    plain(st, scene, rng_int(0, KLT_CAMERAS - 1), random_track());
}

/* A lone request behind a global configuration takes slot 0, and its
 * fill is broken. */
static void slot_zero_error(struct stream *st, const struct scene *scene,
                            int beats, int extra)
{
    struct klt_window window;
    unsigned          tag;

    req_global(st, scene->settings.threshold, scene->settings.turn);
    tag = held(st, scene, rng_int(0, KLT_CAMERAS - 1), random_track(), &window,
               KLT_FILL_ERROR);
    fill_packet(st, tag, 0, &window, beats, extra);
}

static void case_missing(void)
{
    static const int first_depths[] = { 3, 5, 8, 2 };
    struct scene     scene;
    struct stream    st;
    size_t           n;

    rng_seed(0x3155);
    scene_ring(&scene, 24, 0xb000);
    start(&st);
    configure(&st, &scene, 0xf);

    for (n = 0; n < sizeof(first_depths) / sizeof(first_depths[0]); n++)
        missing_group(&st, &scene, first_depths[n]);

    /* groups of eleven, a count prime to 16, so that the requests taken
     * before a group run through every remainder modulo 16 */
    for (n = 0; n < 16; n++)
        missing_group(&st, &scene, 10);

    /* broken fills in slot 0, which last retired with another status */
    slot_zero_error(&st, &scene, 40, 0);
    missing_group(&st, &scene, 3);
    slot_zero_error(&st, &scene, KLT_FILL_BEATS, 2);
    req_global(&st, scene.settings.threshold, scene.settings.turn);
    plain(&st, &scene, 1, random_track());
    slot_zero_error(&st, &scene, 2, 0);
    missing_group(&st, &scene, 2);

    write_case("missing", &st, 1, 0);
}

/* --------------------------------------------------------------------------
 * Case: defaults
 * -------------------------------------------------------------------------- */

/* Camera 1 has a grid but no camera or global configuration, so origin,
 * step, bands, threshold and turn keep their reset value 0. With step 0
 * every sample of a patch lies at the requested position. */
static void defaults_feature(struct stream *st, const struct scene *scene,
                             int32_t u, int32_t v, int symmetric,
                             int shift, int want)
{
    const struct klt_camera *camera = &scene->camera[1];
    struct klt_point         point;
    struct klt_window        window;
    struct klt_hessian       h;
    struct klt_track         t;
    int                      tries, i, j;

    if (!klt_grid_map(camera, 0, u, v, &point))
        point.x = point.y = 32 * 1000;
    for (tries = 0; tries < 1000; tries++) {
        int column[4], row[4];

        memset(&window, 0, sizeof(window));
        cut_window(&window, &scene->image[1], point.x / 32 - 12 + shift,
                   point.y / 32 - 12);
        for (i = 0; i < 4; i++) {
            column[i] = rng_int(0, 60);
            row[i] = rng_int(0, 60);
        }

        /* A template that mirrors in both axes gives Bx = By = 0 */
        for (j = 0; j < KLT_PATCH; j++)
            for (i = 0; i < KLT_PATCH; i++)
                window.tmpl[j][i] = (uint8_t)(symmetric ?
                    60 + column[i < 4 ? i : 7 - i] + row[j < 4 ? j : 7 - j] :
                    rng_int(20, 230));
        klt_hessian(&window, &h);
        if (!h.conditioned)
            continue;
        track(scene, 1, &window, u, v, &t);
        if (t.status != want)
            continue;
        feature(st, 1, random_track(), u, v, &window, &t);
        return;
    }
    fail("defaults: no feature found");
}

static void case_defaults(void)
{
    struct scene  scene;
    struct stream st;
    unsigned      tag;
    int           n;

    rng_seed(0xdef);
    memset(&scene, 0, sizeof(scene));
    build_lens(&scene.grid[1], &ring_lens[1]);
    scene.camera[1].grid = &scene.grid[1];
    scene.image[1].seed = 0xc000;
    start(&st);
    req_grid(&st, 1, &scene.grid[1], KLT_GRID_BEATS, 0);

    for (n = 0; n < 4; n++) {
        int32_t u = rng_int(4 * UNIT, 27 * UNIT);
        int32_t v = rng_int(4 * UNIT, 27 * UNIT);

        defaults_feature(&st, &scene, u, v, 1, 0, KLT_CONVERGED);
        defaults_feature(&st, &scene, v, u, 0, 0, KLT_MAX_ITERATIONS);
    }
    defaults_feature(&st, &scene, 31 * UNIT + rng_int(8, 200),
                     rng_int(4 * UNIT, 27 * UNIT), 0, 0, KLT_OUT_OF_GRID);
    defaults_feature(&st, &scene, rng_int(4 * UNIT, 27 * UNIT),
                     -rng_int(8, 200), 1, 0, KLT_OUT_OF_GRID);
    defaults_feature(&st, &scene, rng_int(4 * UNIT, 27 * UNIT),
                     rng_int(4 * UNIT, 27 * UNIT), 0, 13, KLT_OUT_OF_WINDOW);

    tag = req_feature(&st, 0, random_track(), 15 * UNIT, 15 * UNIT, NULL);
    intend(&st, tag, KLT_UNCONFIGURED);

    write_case("defaults", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: spacing
 * -------------------------------------------------------------------------- */

static void case_spacing(void)
{
    struct scene  scene;
    struct stream st;
    int           count[2] = { 0, 0 }, tries = 0, c;

    rng_seed(0x59a);
    memset(&scene, 0, sizeof(scene));
    scene.settings.threshold = 0;
    scene.settings.turn = 0;

    /* camera 0: u along the diagonal, row steps of exactly (+2, +2) pixels */
    build_affine(&scene.grid[0], 8000, 8000, 1024, -256, 1024, 256, 0);
    scene.camera[0].step = 16;

    /* camera 1: one node a sample, with a 12 pixel zigzag on odd columns
     * and rows, so consecutive samples lie 9 pixels or more apart (also
     * from row to row) and every sample reads new window words. The image
     * repeats every 12 pixels to hide the zigzag from the tracker. */
    build_affine(&scene.grid[1], 6000, 6000, 32, 0, 0, 32, 384);
    scene.camera[1].step = 256;
    scene.image[1].period = 12;

    for (c = 0; c < 2; c++) {
        scene.camera[c].origin_u = 5 * UNIT;
        scene.camera[c].origin_v = -2 * UNIT;
        scene.camera[c].band_low = 0;
        scene.camera[c].band_high = 0xffff;
        scene.camera[c].grid = &scene.grid[c];
        scene.image[c].seed = 0x7000 + (uint32_t)c;
    }
    start(&st);
    configure(&st, &scene, 0x3);

    while (count[0] < 16 || count[1] < 24) {
        int32_t           gu, gv, u, v, true_u, true_v;
        struct plan       plan;
        struct klt_window window;
        struct klt_track  t;

        if (++tries > 200000)
            fail("spacing: no scene found");
        c = count[1] < 24 && (count[0] >= 16 || rng_int(0, 2) > 0);
        if (c == 0) {
            gu = rng_int(6 * UNIT, 25 * UNIT);
            gv = rng_int(6 * UNIT, 25 * UNIT);
        } else {
            gu = rng_int(6, 20) * UNIT;
            gv = rng_int(6, 20) * UNIT;
        }
        true_u = absolute_u(&scene, c, gu);
        true_v = absolute_v(&scene, c, gv);
        u = true_u + rng_int(-4, 4);
        v = true_v + rng_int(-4, 4);
        plan_at(&plan, &scene, c, true_u, true_v, u, v, 1);
        plan.fit = c == 1;
        if (!make_window(&scene, c, &plan, &window))
            continue;
        track(&scene, c, &window, u, v, &t);
        if (!tracked(&t) || t.iterations < 8)
            continue;
        if (c == 0 && (t.row_dx > 64 || t.row_dy > 64))
            continue;
        if (c == 1 && (t.row_min < 9 * 32 || t.wrap_min < 9 * 32))
            continue;
        feature(&st, c, random_track(), u, v, &window, &t);
        count[c]++;
    }

    write_case("spacing", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: reuse
 * -------------------------------------------------------------------------- */

/* Each feature starts where the previous one sampled last, in the same
 * window position but with other pixels, so its first reads hit the word
 * addresses that slot 0 read last. */
static void reuse_chain(struct stream *st, const struct scene *scene, int c,
                        int length, uint32_t seed)
{
    struct klt_track  previous;
    struct klt_window previous_window;
    int               n, tries;

    for (n = 0; n < length; n++) {
        for (tries = 0; tries < 20000; tries++) {
            int32_t           u, v, true_u, true_v;
            struct plan       plan;
            struct klt_window window;
            struct klt_track  t;

            if (n == 0) {
                u = absolute_u(scene, c, rng_int(8 * UNIT, 22 * UNIT));
                v = absolute_v(scene, c, rng_int(8 * UNIT, 22 * UNIT));
            } else {
                u = previous.last_u;
                v = previous.last_v;
            }
            true_u = (int32_t)klt_wrap(u + rng_int(-10, 10), scene->settings.turn);
            true_v = v + rng_int(-10, 10);
            plan_at(&plan, scene, c, true_u, true_v, u, v, 1);
            plan.image.seed = seed + 7 * (uint32_t)n;
            if (n > 0) {
                plan.fixed_origin = 1;
                plan.origin_x = previous_window.origin_x;
                plan.origin_y = previous_window.origin_y;
            }
            if (!make_window(scene, c, &plan, &window))
                continue;
            track(scene, c, &window, u, v, &t);
            if (!tracked(&t) || (n > 0 && !memcmp(window.pixel,
                                                  previous_window.pixel,
                                                  sizeof(window.pixel))))
                continue;
            feature(st, c, random_track(), u, v, &window, &t);
            previous = t;
            previous_window = window;
            break;
        }
        if (tries == 20000)
            fail("reuse: no chain found");
    }
}

static void case_reuse(void)
{
    struct scene  scene;
    struct stream st;

    rng_seed(0x2e5);
    scene_ring(&scene, 24, 0x8000);
    start(&st);
    configure(&st, &scene, 0x5);
    reuse_chain(&st, &scene, 0, 8, 0x8100);
    reuse_chain(&st, &scene, 2, 6, 0x8200);
    write_case("reuse", &st, 0, 1);
}

/* --------------------------------------------------------------------------
 * Case: order
 * -------------------------------------------------------------------------- */

static void case_order(void)
{
    static const struct lens lens1 = { 1010, 1020, 1240, 175, 16384, 0, 1010 };
    struct scene      scene;
    struct stream     st;
    struct klt_window window;
    struct klt_track  first, second;
    int32_t           u, v;
    int               n;

    rng_seed(0x0d3);
    scene_ring(&scene, 24, 0x9000);
    start(&st);
    configure(&st, &scene, 0xf);

    for (n = 0; n < 6; n++)
        plain(&st, &scene, n % 2, random_track());

    /* camera configuration behind features in flight */
    scene.camera[0].step = 12;
    scene.camera[0].origin_v += UNIT / 2;
    req_camera(&st, 0, &scene.camera[0], 1);
    for (n = 0; n < 4; n++)
        plain(&st, &scene, 0, random_track());

    /* new grid for camera 1 behind features in flight */
    for (n = 0; n < 3; n++)
        plain(&st, &scene, 1, random_track());
    build_lens(&scene.grid[1], &lens1);
    req_grid(&st, 1, &scene.grid[1], KLT_GRID_BEATS, 0);
    for (n = 0; n < 4; n++)
        plain(&st, &scene, 1, random_track());

    /* global change: features behind it run all eight iterations */
    plain(&st, &scene, 2, random_track());
    scene.settings.threshold = 0;
    req_global(&st, 0, RING_TURN);
    for (n = 0; n < 4; n++)
        plain(&st, &scene, n, random_track());
    scene.settings.threshold = 24;
    req_global(&st, 24, RING_TURN);

    /* the same fill data for two requests of camera 3, on either side of a
     * new camera configuration */
    ring_window(&scene, 3, &u, &v, &window, &first);
    feature(&st, 3, 0x4242, u, v, &window, &first);
    scene.camera[3].step = 13;
    scene.camera[3].origin_u += 3;
    req_camera(&st, 3, &scene.camera[3], 1);
    track(&scene, 3, &window, u, v, &second);
    feature(&st, 3, 0x4242, u, v, &window, &second);
    for (n = 0; n < 4; n++)
        plain(&st, &scene, n, random_track());

    write_case("order", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: short
 * -------------------------------------------------------------------------- */

static void case_short(void)
{
    struct scene  scene;
    struct stream st;
    int           n, tries;

    rng_seed(0x5407);
    scene_ring(&scene, 24, 0xa000);
    start(&st);
    configure(&st, &scene, 0x1);

    /* first sample of the first feature reads window word 0 */
    for (tries = 0; tries < 20000; tries++) {
        int32_t           u = absolute_u(&scene, 0, rng_int(8 * UNIT, 22 * UNIT));
        int32_t           v = absolute_v(&scene, 0, rng_int(8 * UNIT, 22 * UNIT));
        struct klt_point  corner;
        struct plan       plan;
        struct klt_window window;
        struct klt_track  t;

        if (!klt_grid_map(&scene.camera[0], scene.settings.turn,
                          u - 4 * scene.camera[0].step,
                          v - 4 * scene.camera[0].step, &corner))
            continue;
        plan_at(&plan, &scene, 0, u + rng_int(2, 10), v + rng_int(2, 10), u, v, 1);
        plan.fixed_origin = 1;
        plan.origin_x = corner.x / 32 - 1;
        plan.origin_y = corner.y / 32 - 1;
        if (!make_window(&scene, 0, &plan, &window))
            continue;
        track(&scene, 0, &window, u, v, &t);
        if (!tracked(&t))
            continue;
        feature(&st, 0, random_track(), u, v, &window, &t);
        break;
    }
    if (tries == 20000)
        fail("short: no first feature found");
    for (n = 1; n < 6; n++)
        plain(&st, &scene, 0, random_track());
    write_case("short", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Case: lastword
 * -------------------------------------------------------------------------- */

#define LASTWORD_FEATURES 6
#define LASTWORD_ERRORS   6

/* Consecutive samples alternate between window columns 15 and 16 inside
 * rows 20 to 22. Window banks 1 and 3 then read a new word for every
 * sample, while banks 0 and 2 keep reusing their held word, so the bank 3
 * words of a fill's last row can wait alone. */
static int lastword_pattern(const struct scene *scene, const struct klt_window *window,
                            int32_t u, int32_t v)
{
    struct klt_point points[KLT_SAMPLES];
    int              luma[KLT_SAMPLES], k, column = -1;

    if (klt_patch(&scene->camera[0], scene->settings.turn, window, u, v, luma,
                  points, NULL) >= 0)
        return 0;
    for (k = 0; k < KLT_SAMPLES; k++) {
        int x = points[k].x / 32 - window->origin_x;
        int y = points[k].y / 32 - window->origin_y;

        if ((x != 15 && x != 16) || x == column || y < 20 || y > 22)
            return 0;
        column = x;
    }
    return 1;
}

static int lastword_origin(const struct scene *scene, int32_t u, int32_t v,
                           int high, int *origin_x, int *origin_y)
{
    struct klt_point point;

    if (!klt_grid_map(&scene->camera[0], scene->settings.turn,
                      u - 4 * scene->camera[0].step, v - 4 * scene->camera[0].step,
                      &point))
        return 0;
    *origin_x = point.x / 32 - (high ? 16 : 15);
    *origin_y = point.y / 32 - 20;
    return *origin_x >= 0 && *origin_y >= 0;
}

static void case_lastword(void)
{
    struct scene      scene;
    struct stream     st;
    struct klt_window window[LASTWORD_FEATURES];
    struct klt_track  t[LASTWORD_FEATURES];
    int32_t           u[LASTWORD_FEATURES], v[LASTWORD_FEATURES];
    int               count = 0, tries = 0, n;

    rng_seed(0x1a57);
    memset(&scene, 0, sizeof(scene));
    scene.settings.threshold = 0;
    scene.settings.turn = 0;

    /* one node a sample, a 1 pixel zigzag and a drift of 1/16 pixel a node */
    build_affine(&scene.grid[0], 6000, 6000, 2, 0, 0, 2, 32);
    scene.camera[0].step = 256;
    scene.camera[0].origin_u = 5 * UNIT;
    scene.camera[0].origin_v = -2 * UNIT;
    scene.camera[0].band_low = 0;
    scene.camera[0].band_high = 0xffff;
    scene.camera[0].grid = &scene.grid[0];
    scene.image[0].seed = 0x7400;

    /* The pattern is checked at the first and the last iteration. A closest
     * spacing of neighbours of 3/4 pixel or more in every iteration keeps the
     * zigzag from flattening in between. */
    while (count < LASTWORD_FEATURES) {
        struct plan plan;

        if (++tries > 200000)
            fail("lastword: no scene found");
        u[count] = absolute_u(&scene, 0, rng_int(5, 25) * UNIT);
        v[count] = absolute_v(&scene, 0, rng_int(5, 25) * UNIT);
        plan_at(&plan, &scene, 0, u[count], v[count], u[count], v[count], 1);
        plan.fixed_origin = 1;
        if (!lastword_origin(&scene, u[count], v[count], rng_int(0, 1),
                             &plan.origin_x, &plan.origin_y))
            continue;
        if (!make_window(&scene, 0, &plan, &window[count]) ||
            !lastword_pattern(&scene, &window[count], u[count], v[count]))
            continue;
        track(&scene, 0, &window[count], u[count], v[count], &t[count]);
        if (!tracked(&t[count]) || t[count].iterations != 8 || t[count].row_min < 24 ||
            !lastword_pattern(&scene, &window[count], t[count].last_u, t[count].last_v))
            continue;
        count++;
    }

    start(&st);
    configure(&st, &scene, 0x1);

    /* Fill errors come first, and their records fill the queue while the
     * bench holds results. The first one ends in row 3, after one word of
     * window bank 3, so each later fill leaves its last bank 3 word in the
     * bank's entry 0. */
    for (n = 0; n < LASTWORD_ERRORS; n++) {
        unsigned tag = req_feature(&st, 0, random_track(), u[0], v[0], NULL);

        intend(&st, tag, KLT_FILL_ERROR);
        fill_packet(&st, tag, 0, &window[0], n == 0 ? 12 : 2, 0);
    }
    for (n = 0; n < LASTWORD_FEATURES; n++)
        feature(&st, 0, random_track(), u[n], v[n], &window[n], &t[n]);
    write_case("lastword", &st, 0, 0);
}

/* --------------------------------------------------------------------------
 * Main
 * -------------------------------------------------------------------------- */

int main(int argc, char **argv)
{
    if (argc > 1)
        cases_root = argv[1];
    make_directory(cases_root);

    case_workload();
    case_converge();
    case_weights();
    case_bounds();
    case_hessian();
    case_errors();
    case_spacing();
    case_reuse();
    case_order();
    case_short();
    case_missing();
    case_defaults();
    case_lastword();
    return 0;
}
