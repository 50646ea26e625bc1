/* ==========================================================================
 * klt_model.c : Kokkola-KLT bit-exact reference model
 * ========================================================================== */

#include "klt_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

const char *const klt_status_name[8] = {
    "CONVERGED", "MAX_ITERATIONS", "OUT_OF_GRID", "OUT_OF_WINDOW",
    "ILL_CONDITIONED", "UNCONFIGURED", "FILL_ERROR", "FILL_MISSING"
};

/* --------------------------------------------------------------------------
 * Width checks
 * -------------------------------------------------------------------------- */

/* Stop on a value outside its format, so that no expected result is ever
 * written from an overflowed intermediate. */
static void check_range(int64_t value, int64_t low, int64_t high,
                        const char *what)
{
    if (value < low || value > high) {
        fprintf(stderr, "klt_model: %s = %lld outside %lld to %lld\n", what,
                (long long)value, (long long)low, (long long)high);
        abort();
    }
}

#define S24_MIN (-(INT64_C(1) << 23))
#define S24_MAX ((INT64_C(1) << 23) - 1)
#define S32_MIN (-(INT64_C(1) << 31))
#define S32_MAX ((INT64_C(1) << 31) - 1)

/* --------------------------------------------------------------------------
 * Bit fields
 * -------------------------------------------------------------------------- */

uint64_t klt_bits(const struct klt_beat128 *beat, int msb, int lsb)
{
    uint64_t value = 0;
    int      bit;

    for (bit = msb; bit >= lsb; bit--) {
        uint64_t word = bit >= 64 ? beat->hi : beat->lo;
        value = (value << 1) | ((word >> (bit & 63)) & 1);
    }
    return value;
}

void klt_put(uint64_t *hi, uint64_t *lo, int msb, int lsb, uint64_t value)
{
    int bit;

    for (bit = lsb; bit <= msb; bit++) {
        uint64_t *word = bit >= 64 ? hi : lo;
        uint64_t  mask = UINT64_C(1) << (bit & 63);

        if ((value >> (bit - lsb)) & 1)
            *word |= mask;
        else
            *word &= ~mask;
    }
}

static int64_t sign_extend(uint64_t value, int width)
{
    uint64_t sign = UINT64_C(1) << (width - 1);

    value &= (sign << 1) - 1;
    return (int64_t)(value ^ sign) - (int64_t)sign;
}

/* --------------------------------------------------------------------------
 * Arithmetic
 * -------------------------------------------------------------------------- */

int64_t klt_floor_div(int64_t a, int64_t b)
{
    int64_t q = a / b;

    if (a % b != 0 && ((a < 0) != (b < 0)))
        q--;
    return q;
}

int64_t klt_floor_mod(int64_t a, int64_t b)
{
    return a - klt_floor_div(a, b) * b;
}

int64_t klt_rne_div(int64_t a, int64_t b)
{
    int64_t q, r;

    check_range(b, 1, INT64_C(1) << 61, "RNE divisor");
    q = klt_floor_div(a, b);
    r = a - q * b;
    if (2 * r > b || (2 * r == b && (q & 1)))
        q++;
    return q;
}

int64_t klt_rne_shift(int64_t n, int s)
{
    check_range(s, 1, 61, "RNE shift");
    return klt_rne_div(n, INT64_C(1) << s);
}

int64_t klt_wrap(int64_t a, uint16_t turn)
{
    if (turn == 0)
        return a;
    if (a >= turn)
        return a - turn;
    if (a < 0)
        return a + turn;
    return a;
}

int64_t klt_saturate(int64_t a)
{
    if (a > KLT_INCREMENT_MAX)
        return KLT_INCREMENT_MAX;
    if (a < -KLT_INCREMENT_MAX)
        return -KLT_INCREMENT_MAX;
    return a;
}

int klt_bit_length(uint64_t a)
{
    int length = 0;

    while (a) {
        length++;
        a >>= 1;
    }
    return length;
}

/* --------------------------------------------------------------------------
 * Grid interpolation
 * -------------------------------------------------------------------------- */

int klt_grid_map(const struct klt_camera *camera, uint16_t turn,
                 int64_t u, int64_t v, struct klt_point *point)
{
    const struct klt_grid *grid = camera->grid;
    int64_t gu, gv, cx, cy, wx, wy;
    int64_t w00, w10, w01, w11, sum_x, sum_y, x, y;

    gu = klt_rne_shift(klt_wrap(u - camera->origin_u, turn), 3);
    gv = klt_rne_shift(v - camera->origin_v, 3);
    cx = klt_floor_div(gu, 32);
    cy = klt_floor_div(gv, 32);
    wx = gu - 32 * cx;
    wy = gv - 32 * cy;
    if (cx < 0 || cx > 30 || cy < 0 || cy > 30)
        return 0;

    w00 = (32 - wx) * (32 - wy);
    w10 = wx * (32 - wy);
    w01 = (32 - wx) * wy;
    w11 = wx * wy;

    sum_x = w00 * grid->x[cy][cx] + w10 * grid->x[cy][cx + 1] +
            w01 * grid->x[cy + 1][cx] + w11 * grid->x[cy + 1][cx + 1];
    sum_y = w00 * grid->y[cy][cx] + w10 * grid->y[cy][cx + 1] +
            w01 * grid->y[cy + 1][cx] + w11 * grid->y[cy + 1][cx + 1];
    check_range(sum_x, 0, INT64_C(65535) * 1024, "grid sum x");
    check_range(sum_y, 0, INT64_C(65535) * 1024, "grid sum y");

    x = klt_rne_shift(sum_x, 10);
    y = klt_rne_shift(sum_y, 10);
    check_range(x, 0, 65535, "fisheye X");
    check_range(y, 0, 65535, "fisheye Y");
    point->x = (int32_t)x;
    point->y = (int32_t)y;
    return 1;
}

/* --------------------------------------------------------------------------
 * Pixel interpolation
 * -------------------------------------------------------------------------- */

int klt_pixel(const struct klt_window *window, const struct klt_point *point,
              int *luma)
{
    int64_t fx, fy, px, py, ax, ay, a00, a10, a01, a11, sum, value;

    fx = point->x - 32 * (int64_t)window->origin_x;
    fy = point->y - 32 * (int64_t)window->origin_y;
    px = klt_floor_div(fx, 32);
    py = klt_floor_div(fy, 32);
    ax = fx - 32 * px;
    ay = fy - 32 * py;
    if (px < 0 || px > 22 || py < 0 || py > 22)
        return 0;

    a00 = (32 - ax) * (32 - ay);
    a10 = ax * (32 - ay);
    a01 = (32 - ax) * ay;
    a11 = ax * ay;
    sum = a00 * window->pixel[py][px] + a10 * window->pixel[py][px + 1] +
          a01 * window->pixel[py + 1][px] + a11 * window->pixel[py + 1][px + 1];

    value = klt_rne_shift(sum, 10);
    check_range(value, 0, 255, "interpolated luma");
    *luma = (int)value;
    return 1;
}

/* --------------------------------------------------------------------------
 * Patch sampling
 * -------------------------------------------------------------------------- */

static int iabs(int a)
{
    return a < 0 ? -a : a;
}

int klt_patch(const struct klt_camera *camera, uint16_t turn,
              const struct klt_window *window, int32_t u, int32_t v,
              int luma[KLT_SAMPLES], struct klt_point points[KLT_SAMPLES],
              struct klt_spacing *spacing)
{
    int k;

    for (k = 0; k < KLT_SAMPLES; k++) {
        int64_t u_k = u + (int64_t)(k % 8 - 4) * camera->step;
        int64_t v_k = v + (int64_t)(k / 8 - 4) * camera->step;

        if (!klt_grid_map(camera, turn, u_k, v_k, &points[k]))
            return KLT_OUT_OF_GRID;
    }

    if (spacing) {
        spacing->row_dx = 0;
        spacing->row_dy = 0;
        spacing->row_min = 65535;
        spacing->wrap_min = 65535;
        for (k = 1; k < KLT_SAMPLES; k++) {
            int dx = iabs(points[k].x - points[k - 1].x);
            int dy = iabs(points[k].y - points[k - 1].y);

            if (k % 8 == 0) {
                if ((dx > dy ? dx : dy) < spacing->wrap_min)
                    spacing->wrap_min = dx > dy ? dx : dy;
                continue;
            }
            if (dx > spacing->row_dx)
                spacing->row_dx = dx;
            if (dy > spacing->row_dy)
                spacing->row_dy = dy;
            if ((dx > dy ? dx : dy) < spacing->row_min)
                spacing->row_min = dx > dy ? dx : dy;
        }
    }

    for (k = 0; k < KLT_SAMPLES; k++)
        if (!klt_pixel(window, &points[k], &luma[k]))
            return KLT_OUT_OF_WINDOW;
    return -1;
}

/* --------------------------------------------------------------------------
 * Template gradients, Hessian and inverse
 * -------------------------------------------------------------------------- */

int klt_conditioned(int64_t xx, int64_t xy, int64_t yy)
{
    int64_t trace = xx + yy;
    int64_t det = xx * yy - xy * xy;

    return 64 * det > trace * trace;
}

void klt_hessian(const struct klt_window *window, struct klt_hessian *h)
{
    const uint8_t(*tmpl)[KLT_PATCH] = window->tmpl;
    int k;

    memset(h, 0, sizeof(*h));
    for (k = 0; k < KLT_SAMPLES; k++) {
        int i = k % 8, j = k / 8;
        int right = i < 7 ? i + 1 : 7, left = i > 0 ? i - 1 : 0;
        int below = j < 7 ? j + 1 : 7, above = j > 0 ? j - 1 : 0;

        h->gx[k] = tmpl[j][right] - tmpl[j][left];
        h->gy[k] = tmpl[below][i] - tmpl[above][i];
        h->xx += (int64_t)h->gx[k] * h->gx[k];
        h->xy += (int64_t)h->gx[k] * h->gy[k];
        h->yy += (int64_t)h->gy[k] * h->gy[k];
    }
    klt_inverse(h);
}

void klt_inverse(struct klt_hessian *h)
{
    int     shift;
    int64_t scale, ixx, ixy, iyy;

    check_range(h->xx, 0, 64 * 255 * 255, "Hxx");
    check_range(h->yy, 0, 64 * 255 * 255, "Hyy");
    check_range(h->xy, -64 * 255 * 255, 64 * 255 * 255, "Hxy");
    h->trace = h->xx + h->yy;
    h->det = h->xx * h->yy - h->xy * h->xy;
    h->conditioned = klt_conditioned(h->xx, h->xy, h->yy);
    if (!h->conditioned)
        return;

    h->e = klt_bit_length((uint64_t)h->trace);
    shift = h->e + 14;
    check_range(shift, 15, 38, "inverse shift");
    check_range(h->det, 1, INT64_C(1) << 46, "det");
    scale = INT64_C(1) << shift;

    ixx = klt_rne_div(h->yy * scale, h->det);
    ixy = klt_rne_div(-h->xy * scale, h->det);
    iyy = klt_rne_div(h->xx * scale, h->det);
    check_range(ixx, S24_MIN, S24_MAX, "Ixx");
    check_range(ixy, S24_MIN, S24_MAX, "Ixy");
    check_range(iyy, S24_MIN, S24_MAX, "Iyy");
    h->ixx = (int32_t)ixx;
    h->ixy = (int32_t)ixy;
    h->iyy = (int32_t)iyy;
}

/* --------------------------------------------------------------------------
 * Translation increment
 * -------------------------------------------------------------------------- */

void klt_increment(const struct klt_hessian *h, int64_t bx, int64_t by,
                   struct klt_increment *inc)
{
    int64_t sum_x = (int64_t)h->ixx * bx + (int64_t)h->ixy * by;
    int64_t sum_y = (int64_t)h->ixy * bx + (int64_t)h->iyy * by;

    check_range(sum_x, -(INT64_C(1) << 45), INT64_C(1) << 45, "increment x");
    check_range(sum_y, -(INT64_C(1) << 45), INT64_C(1) << 45, "increment y");
    inc->raw_x = klt_rne_shift(sum_x, h->e + 5);
    inc->raw_y = klt_rne_shift(sum_y, h->e + 5);
    inc->dx = (int32_t)klt_saturate(inc->raw_x);
    inc->dy = (int32_t)klt_saturate(inc->raw_y);
}

/* --------------------------------------------------------------------------
 * Feature tracking
 * -------------------------------------------------------------------------- */

static int64_t abs64(int64_t a)
{
    return a < 0 ? -a : a;
}

void klt_track(const struct klt_camera *camera, int camera_index,
               const struct klt_settings *settings,
               const struct klt_window *window, int32_t u, int32_t v,
               struct klt_track *out)
{
    struct klt_hessian h;
    int                n;

    memset(out, 0, sizeof(*out));
    out->u = u;
    out->v = v;
    out->last_u = u;
    out->last_v = v;
    check_range(u, S24_MIN, S24_MAX, "position u");
    check_range(v, S24_MIN, S24_MAX, "position v");

    klt_hessian(window, &h);
    if (!h.conditioned) {
        out->status = KLT_ILL_CONDITIONED;
        return;
    }

    for (n = 0; n < KLT_ITERATIONS; n++) {
        int                  luma[KLT_SAMPLES];
        struct klt_point     points[KLT_SAMPLES];
        struct klt_spacing   spacing;
        struct klt_increment inc;
        int64_t              bx = 0, by = 0, sa = 0, move;
        int                  k, status;

        status = klt_patch(camera, settings->turn, window, u, v, luma,
                           points, &spacing);
        if (status >= 0) {
            out->status = status;
            out->residual = 0;
            return;
        }
        if (spacing.row_dx > out->row_dx)
            out->row_dx = spacing.row_dx;
        if (spacing.row_dy > out->row_dy)
            out->row_dy = spacing.row_dy;
        if (n == 0 || spacing.row_min < out->row_min)
            out->row_min = spacing.row_min;
        if (n == 0 || spacing.wrap_min < out->wrap_min)
            out->wrap_min = spacing.wrap_min;

        /* accumulate */
        for (k = 0; k < KLT_SAMPLES; k++) {
            int e = luma[k] - window->tmpl[k / 8][k % 8];

            bx += (int64_t)h.gx[k] * e;
            by += (int64_t)h.gy[k] * e;
            sa += e < 0 ? -e : e;
            check_range(bx, S32_MIN, S32_MAX, "Bx");
            check_range(by, S32_MIN, S32_MAX, "By");
            check_range(sa, 0, S32_MAX, "Sa");
        }

        /* update */
        klt_increment(&h, bx, by, &inc);
        if (inc.raw_x != inc.dx || inc.raw_y != inc.dy)
            out->saturations++;
        out->last_u = u;
        out->last_v = v;
        move = klt_rne_shift((int64_t)inc.dx * camera->step, 8);
        u = (int32_t)klt_wrap(u - move, settings->turn);
        move = klt_rne_shift((int64_t)inc.dy * camera->step, 8);
        check_range((int64_t)v - move, S24_MIN, S24_MAX, "position v");
        v = (int32_t)(v - move);
        check_range(u, S24_MIN, S24_MAX, "position u");

        out->u = u;
        out->v = v;
        out->iterations = n + 1;
        out->residual = (uint32_t)sa;
        out->dx = inc.dx;
        out->dy = inc.dy;

        if (abs64(inc.dx) <= settings->threshold &&
            abs64(inc.dy) <= settings->threshold) {
            int64_t g = klt_wrap((int64_t)u - camera->origin_u, settings->turn);

            out->status = KLT_CONVERGED;
            if (g < camera->band_low) {
                out->handoff = 1;
                out->handoff_camera = (camera_index + 3) % 4;
            } else if (g >= camera->band_high) {
                out->handoff = 1;
                out->handoff_camera = (camera_index + 1) % 4;
            }
            return;
        }
    }
    out->status = KLT_MAX_ITERATIONS;
}

/* --------------------------------------------------------------------------
 * Records
 * -------------------------------------------------------------------------- */

static void pack_result(struct klt_outcome *o)
{
    const struct klt_track *t = &o->detail;
    uint64_t hi = 0, lo = 0;

    klt_put(&hi, &lo, 127, 124, 1);
    klt_put(&hi, &lo, 123, 120, (uint64_t)t->status);
    klt_put(&hi, &lo, 119, 118, (uint64_t)o->camera);
    klt_put(&hi, &lo, 117, 102, o->track);
    klt_put(&hi, &lo, 101, 94, o->tag);
    klt_put(&hi, &lo, 93, 70, (uint64_t)(int64_t)t->u);
    klt_put(&hi, &lo, 69, 46, (uint64_t)(int64_t)t->v);
    klt_put(&hi, &lo, 45, 42, (uint64_t)t->iterations);
    klt_put(&hi, &lo, 41, 41, t->status == KLT_CONVERGED);
    klt_put(&hi, &lo, 40, 9, t->residual);
    o->result.hi = hi;
    o->result.lo = lo;

    o->has_handoff = t->status == KLT_CONVERGED && t->handoff;
    if (!o->has_handoff)
        return;
    hi = 0;
    lo = 0;
    klt_put(&hi, &lo, 127, 124, 2);
    klt_put(&hi, &lo, 119, 118, (uint64_t)t->handoff_camera);
    klt_put(&hi, &lo, 117, 102, o->track);
    klt_put(&hi, &lo, 101, 94, o->tag);
    klt_put(&hi, &lo, 93, 70, (uint64_t)(int64_t)t->u);
    klt_put(&hi, &lo, 69, 46, (uint64_t)(int64_t)t->v);
    o->handoff.hi = hi;
    o->handoff.lo = lo;
}

/* --------------------------------------------------------------------------
 * Request ingress
 * -------------------------------------------------------------------------- */

enum { WAIT_PENDING, WAIT_WAITING, WAIT_FILLING, WAIT_DONE };

struct feature {
    size_t              outcome;
    int                 camera;
    struct klt_camera   config;
    struct klt_settings settings;
    int32_t             u;
    int32_t             v;
    unsigned            tag;
    int                 epoch;
    int                 state;
};

struct grid_store {
    struct klt_grid **grids;
    size_t            count;
};

static const struct klt_grid *store_grid(struct grid_store *store,
                                         const struct klt_grid *grid)
{
    struct klt_grid **grown;

    grown = realloc(store->grids, (store->count + 1) * sizeof(*grown));
    if (!grown)
        abort();
    store->grids = grown;
    store->grids[store->count] = malloc(sizeof(struct klt_grid));
    if (!store->grids[store->count])
        abort();
    *store->grids[store->count] = *grid;
    return store->grids[store->count++];
}

static void *grow(void *array, size_t count, size_t size)
{
    void *grown = realloc(array, (count + 1) * size);

    if (!grown)
        abort();
    return grown;
}

enum { INGRESS_IDLE, INGRESS_DROP, INGRESS_GRID };

/* --------------------------------------------------------------------------
 * Fill ingress
 * -------------------------------------------------------------------------- */

static void retire(struct klt_run *run, struct feature *f, int status)
{
    struct klt_outcome *o = &run->outcome[f->outcome];

    memset(&o->detail, 0, sizeof(o->detail));
    o->detail.status = status;
    o->detail.u = f->u;
    o->detail.v = f->v;
    f->state = WAIT_DONE;
}

static void hazard(struct klt_run *run, const char *text, unsigned tag)
{
    fprintf(stderr, "klt_model: hazard: %s (tag %u)\n", text, tag);
    run->hazards++;
}

/* Every request up to index last becomes waiting. A request behind a
 * configuration packet waits only after all older features retired, so an
 * older feature still without its fill makes the outcome depend on timing. */
static void make_waiting(struct klt_run *run, struct feature *features,
                         size_t count, size_t *frontier, size_t last)
{
    size_t i, j;

    for (i = *frontier; i <= last && i < count; i++) {
        for (j = 0; j < i; j++)
            if (features[j].state == WAIT_WAITING &&
                features[j].epoch != features[i].epoch)
                hazard(run, "request behind configuration while an older "
                       "request waits for its fill", features[i].tag);
        features[i].state = WAIT_WAITING;
    }
    if (last + 1 > *frontier)
        *frontier = last + 1;
}

/* --------------------------------------------------------------------------
 * Stream model
 * -------------------------------------------------------------------------- */

int klt_run_streams(const struct klt_beat128 *req, size_t req_count,
                    const struct klt_beat64 *fill, size_t fill_count,
                    struct klt_run *run)
{
    struct grid_store   store = { NULL, 0 };
    struct klt_grid     memory[KLT_CAMERAS];
    struct klt_camera   camera[KLT_CAMERAS];
    struct klt_settings settings = { 0, 0 };
    int                 configured[KLT_CAMERAS] = { 0, 0, 0, 0 };
    struct feature     *features = NULL;
    size_t              feature_count = 0, frontier = 0;
    int                 state = INGRESS_DROP, grid_camera = 0, grid_beat = 0;
    int                 epoch = 0;
    size_t              b, i;

    memset(run, 0, sizeof(*run));
    memset(memory, 0, sizeof(memory));
    memset(camera, 0, sizeof(camera));

    /* request stream */
    for (b = 0; b < req_count; b++) {
        const struct klt_beat128 *beat = &req[b];
        int                       type;

        if (state == INGRESS_DROP) {
            if (beat->last)
                state = INGRESS_IDLE;
            continue;
        }

        if (state == INGRESS_GRID) {
            int row = grid_beat >> 3, column = 4 * (grid_beat & 7), q;

            for (q = 0; q < 4; q++) {
                memory[grid_camera].x[row][column + q] =
                    (uint16_t)klt_bits(beat, 32 * q + 15, 32 * q);
                memory[grid_camera].y[row][column + q] =
                    (uint16_t)klt_bits(beat, 32 * q + 31, 32 * q + 16);
            }
            grid_beat++;
            if (grid_beat == KLT_GRID_BEATS) {
                if (beat->last) {
                    camera[grid_camera].grid =
                        store_grid(&store, &memory[grid_camera]);
                    configured[grid_camera] = 1;
                    state = INGRESS_IDLE;
                } else {
                    state = INGRESS_DROP;
                }
            } else if (beat->last) {
                state = INGRESS_IDLE;
            }
            continue;
        }

        type = (int)klt_bits(beat, 127, 124);
        if (type >= KLT_PACKET_CAMERA && type <= KLT_PACKET_GRID) {
            epoch++;
            run->configuration_packets++;
        }
        if (type <= KLT_PACKET_GLOBAL && !beat->last) {
            state = INGRESS_DROP;
            continue;
        }

        switch (type) {
        case KLT_PACKET_NULL:
            break;

        case KLT_PACKET_FEATURE: {
            struct klt_outcome *o;
            int                 c = (int)klt_bits(beat, 123, 122);
            int32_t u = (int32_t)klt_wrap(sign_extend(klt_bits(beat, 97, 74), 24),
                                          settings.turn);
            int32_t v = (int32_t)sign_extend(klt_bits(beat, 73, 50), 24);

            run->outcome = grow(run->outcome, run->count, sizeof(*o));
            o = &run->outcome[run->count];
            memset(o, 0, sizeof(*o));
            o->camera = c;
            o->track = (unsigned)klt_bits(beat, 121, 106);
            o->tag = (unsigned)klt_bits(beat, 105, 98);
            o->request_beat = (int)b;
            o->detail.u = u;
            o->detail.v = v;

            if (!configured[c]) {
                o->detail.status = KLT_UNCONFIGURED;
            } else {
                struct feature *f;

                features = grow(features, feature_count, sizeof(*f));
                f = &features[feature_count++];
                f->outcome = run->count;
                f->camera = c;
                f->config = camera[c];
                f->settings = settings;
                f->u = u;
                f->v = v;
                f->tag = o->tag;
                f->epoch = epoch;
                f->state = WAIT_PENDING;
                o->detail.status = -1;
            }
            run->count++;
            break;
        }

        case KLT_PACKET_CAMERA: {
            int c = (int)klt_bits(beat, 123, 122);

            camera[c].origin_u = (int32_t)sign_extend(klt_bits(beat, 121, 98), 24);
            camera[c].origin_v = (int32_t)sign_extend(klt_bits(beat, 97, 74), 24);
            camera[c].step = (uint16_t)klt_bits(beat, 73, 58);
            camera[c].band_low = (uint16_t)klt_bits(beat, 57, 42);
            camera[c].band_high = (uint16_t)klt_bits(beat, 41, 26);
            break;
        }

        case KLT_PACKET_GLOBAL:
            settings.threshold = (uint16_t)klt_bits(beat, 121, 106);
            settings.turn = (uint16_t)klt_bits(beat, 105, 90);
            break;

        case KLT_PACKET_GRID:
            grid_camera = (int)klt_bits(beat, 123, 122);
            configured[grid_camera] = 0;
            grid_beat = 0;
            state = beat->last ? INGRESS_IDLE : INGRESS_GRID;
            break;

        default:
            if (!beat->last)
                state = INGRESS_DROP;
            break;
        }
    }
    if (state != INGRESS_IDLE) {
        fprintf(stderr, "klt_model: request stream ends inside a packet\n");
        run->hazards++;
    }

    /* Fill stream. A header is examined with every request up to the one
     * it serves already waiting. A header that serves no request, with no
     * request waiting, is held for the next request. */
    b = 0;
    while (b < fill_count && !fill[b].last)
        b++;
    b++;

    while (b < fill_count) {
        const struct klt_beat64 *header = &fill[b];
        unsigned                 tag = (unsigned)((header->data >> 40) & 0xff);
        struct feature          *target = NULL;
        struct klt_window        window;
        size_t                   beat;
        int                      waiting = 0;

        if (header->last) {
            b++;
            continue;
        }

        for (i = 0; i < feature_count && !target; i++)
            if (features[i].state == WAIT_WAITING && features[i].tag == tag)
                target = &features[i];
        if (!target)
            for (i = frontier; i < feature_count && !target; i++)
                if (features[i].tag == tag) {
                    make_waiting(run, features, feature_count, &frontier, i);
                    target = &features[i];
                }
        if (!target) {
            for (i = 0; i < feature_count; i++)
                if (features[i].state == WAIT_WAITING)
                    waiting = 1;
            if (!waiting) {
                if (frontier < feature_count)
                    make_waiting(run, features, feature_count, &frontier,
                                 frontier);
                else
                    hazard(run, "fill header held with no request left", tag);
            }
        }

        for (i = 0, waiting = 0; i < feature_count; i++)
            if (features[i].state == WAIT_WAITING)
                waiting++;
        if (waiting > run->max_waiting)
            run->max_waiting = waiting;

        if (!target) {
            while (b < fill_count && !fill[b].last)
                b++;
            b++;
            continue;
        }

        /* match */
        for (i = 0; &features[i] != target; i++)
            if (features[i].state == WAIT_WAITING)
                retire(run, &features[i], KLT_FILL_MISSING);
        target->state = WAIT_FILLING;

        memset(&window, 0, sizeof(window));
        window.origin_x = (uint16_t)((header->data >> 28) & 0xfff);
        window.origin_y = (uint16_t)((header->data >> 16) & 0xfff);
        for (beat = 1; beat < KLT_FILL_BEATS && b + beat < fill_count; beat++) {
            const struct klt_beat64 *d = &fill[b + beat];
            int                      byte;

            for (byte = 0; byte < 8; byte++) {
                uint8_t value = (uint8_t)(d->data >> (8 * byte));

                if (beat <= 72)
                    window.pixel[(beat - 1) / 3][8 * ((beat - 1) % 3) + byte] = value;
                else
                    window.tmpl[beat - 73][byte] = value;
            }
            if (d->last)
                break;
        }

        if (b + beat >= fill_count && beat < KLT_FILL_BEATS) {
            hazard(run, "fill stream ends inside a packet", tag);
            retire(run, target, KLT_FILL_ERROR);
            break;
        }
        if (beat < KLT_FILL_BEATS - 1) {
            retire(run, target, KLT_FILL_ERROR);
            b += beat + 1;
            continue;
        }
        b += KLT_FILL_BEATS;
        if (beat == KLT_FILL_BEATS) {
            retire(run, target, KLT_FILL_ERROR);
            while (b < fill_count && !fill[b].last)
                b++;
            b++;
            continue;
        }

        klt_track(&target->config, target->camera, &target->settings, &window,
                  target->u, target->v, &run->outcome[target->outcome].detail);
        target->state = WAIT_DONE;
    }

    for (i = 0; i < feature_count; i++)
        if (features[i].state != WAIT_DONE) {
            hazard(run, "request never receives a fill", features[i].tag);
            retire(run, &features[i], KLT_FILL_MISSING);
        }

    /* records */
    for (i = 0; i < run->count; i++) {
        pack_result(&run->outcome[i]);
        run->records += 1 + (size_t)run->outcome[i].has_handoff;
    }

    free(features);
    for (i = 0; i < store.count; i++)
        free(store.grids[i]);
    free(store.grids);
    return run->hazards ? -1 : 0;
}

void klt_run_free(struct klt_run *run)
{
    free(run->outcome);
    run->outcome = NULL;
    run->count = 0;
}
