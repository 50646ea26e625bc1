/* ==========================================================================
 * check_model.c : hand-worked checks of the reference model
 * ========================================================================== */

#include "klt_model.h"

#include <stdio.h>
#include <string.h>

static int failures;

static void expect(const char *what, int64_t got, int64_t want)
{
    if (got != want) {
        printf("FAIL  %-44s %lld, expected %lld\n", what, (long long)got,
               (long long)want);
        failures++;
    } else {
        printf("ok    %-44s %lld\n", what, (long long)got);
    }
}

static void expect_record(const char *what, const struct klt_record *record,
                          const char *want)
{
    char got[40];

    snprintf(got, sizeof(got), "%016llx%016llx",
             (unsigned long long)record->hi, (unsigned long long)record->lo);
    if (strcmp(got, want)) {
        printf("FAIL  %-44s %s, expected %s\n", what, got, want);
        failures++;
    } else {
        printf("ok    %-44s %s\n", what, got);
    }
}

/* --------------------------------------------------------------------------
 * Rounding, wrap and saturation
 * -------------------------------------------------------------------------- */

static void check_arithmetic(void)
{
    expect("RNE(12, 3)", klt_rne_shift(12, 3), 2);
    expect("RNE(-12, 3)", klt_rne_shift(-12, 3), -2);
    expect("RNE(20, 3)", klt_rne_shift(20, 3), 2);
    expect("RNE(28, 3)", klt_rne_shift(28, 3), 4);
    expect("RNE(-20, 3)", klt_rne_shift(-20, 3), -2);
    expect("RNE(13, 3)", klt_rne_shift(13, 3), 2);
    expect("RNE(-4, 3)", klt_rne_shift(-4, 3), 0);
    expect("RNE(-5, 3)", klt_rne_shift(-5, 3), -1);
    expect("RNE(7 / 2)", klt_rne_div(7, 2), 4);
    expect("RNE(-7 / 2)", klt_rne_div(-7, 2), -4);
    expect("RNE(5 / 2)", klt_rne_div(5, 2), 2);
    expect("RNE(-131072 / 5)", klt_rne_div(-131072, 5), -26214);

    expect("W(25600), turn 25600", klt_wrap(25600, 25600), 0);
    expect("W(-1), turn 25600", klt_wrap(-1, 25600), 25599);
    expect("W(25599), turn 25600", klt_wrap(25599, 25600), 25599);
    expect("W(51200), turn 25600", klt_wrap(51200, 25600), 25600);
    expect("W(-1), turn 0", klt_wrap(-1, 0), -1);

    expect("SAT(1500)", klt_saturate(1500), 1024);
    expect("SAT(-1025)", klt_saturate(-1025), -1024);
    expect("SAT(1024)", klt_saturate(1024), 1024);
}

/* --------------------------------------------------------------------------
 * Grid and pixel interpolation
 * -------------------------------------------------------------------------- */

static struct klt_grid grid;

/* Linear grid with nodes every pitch/32 pixels. */
static void linear_grid(int pitch)
{
    int r, s;

    for (r = 0; r < KLT_GRID_NODES; r++)
        for (s = 0; s < KLT_GRID_NODES; s++) {
            grid.x[r][s] = (uint16_t)(pitch * s);
            grid.y[r][s] = (uint16_t)(pitch * r);
        }
}

static void check_grid(void)
{
    struct klt_camera camera;
    struct klt_point  point;
    int               inside;

    linear_grid(1024);
    memset(&camera, 0, sizeof(camera));
    camera.grid = &grid;

    inside = klt_grid_map(&camera, 0, 30 * 256 + 251, 10 * 256, &point);
    expect("fraction 251 at cell 30 inside", inside, 1);
    expect("fraction 251 at cell 30, X", point.x, 31712);
    expect("fraction 251 at cell 30, Y", point.y, 10240);
    expect("fraction 252 at cell 30 rounds to cell 31",
           klt_grid_map(&camera, 0, 30 * 256 + 252, 10 * 256, &point), 0);
    expect("v fraction 255 at cell 30 rounds to cell 31",
           klt_grid_map(&camera, 0, 10 * 256, 30 * 256 + 255, &point), 0);
    klt_grid_map(&camera, 0, 5 * 256 + 252, 10 * 256, &point);
    expect("fraction 252 at cell 5 gives cell 6, X", point.x, 6144);
    expect("u = -4 rounds to cell 0",
           klt_grid_map(&camera, 0, -4, 10 * 256, &point), 1);
    expect("u = -5 rounds to cell -1",
           klt_grid_map(&camera, 0, -5, 10 * 256, &point), 0);

    camera.origin_u = 25000;
    klt_grid_map(&camera, 25600, 100, 10 * 256, &point);
    expect("u across the seam, X", point.x, 2816);
}

static void check_pixel(void)
{
    struct klt_window window;
    struct klt_point  point;
    int               luma = -1;

    memset(&window, 0, sizeof(window));
    window.origin_x = 10;
    window.origin_y = 20;
    window.pixel[7][5] = 100;
    window.pixel[7][6] = 200;
    window.pixel[8][5] = 50;
    window.pixel[8][6] = 150;
    window.pixel[3][5] = 100;
    window.pixel[3][6] = 201;

    point.x = 32 * 15 + 16;
    point.y = 32 * 27 + 8;
    klt_pixel(&window, &point, &luma);
    expect("luma 137.5 rounds to 138", luma, 138);
    point.y = 32 * 23;
    klt_pixel(&window, &point, &luma);
    expect("luma 150.5 rounds to 150", luma, 150);

    point.x = 32 * 32 + 31;
    expect("pixel column 22 inside", klt_pixel(&window, &point, &luma), 1);
    point.x = 32 * 33;
    expect("pixel column 23 outside", klt_pixel(&window, &point, &luma), 0);
    point.x = 32 * 10 - 1;
    expect("pixel column -1 outside", klt_pixel(&window, &point, &luma), 0);
}

/* --------------------------------------------------------------------------
 * Hessian, inverse and increment
 * -------------------------------------------------------------------------- */

static void check_hessian(void)
{
    struct klt_window    window;
    struct klt_hessian   h;
    struct klt_increment inc;
    int                  i, j;

    memset(&window, 0, sizeof(window));
    for (j = 4; j < 8; j++)
        for (i = 0; i < 8; i++)
            window.tmpl[j][i] = 100;
    klt_hessian(&window, &h);
    expect("straight edge, Hyy", h.yy, 160000);
    expect("straight edge, Hxx", h.xx, 0);
    expect("straight edge is ill-conditioned", h.conditioned, 0);

    memset(&window, 0, sizeof(window));
    klt_hessian(&window, &h);
    expect("flat template is ill-conditioned", h.conditioned, 0);

    expect("64 x 62 <= 63^2 is ill-conditioned", klt_conditioned(1, 0, 62), 0);
    expect("64 x 61 > 62^2 is conditioned", klt_conditioned(1, 0, 61), 1);

    memset(&h, 0, sizeof(h));
    h.xx = 3;
    h.xy = 1;
    h.yy = 2;
    klt_inverse(&h);
    expect("inverse of (3, 1, 2), E", h.e, 3);
    expect("inverse of (3, 1, 2), Ixx", h.ixx, 52429);
    expect("inverse of (3, 1, 2), Ixy", h.ixy, -26214);
    expect("inverse of (3, 1, 2), Iyy", h.iyy, 78643);

    klt_increment(&h, 1, 0, &inc);
    expect("increment for B = (1, 0), dx", inc.dx, 205);
    expect("increment for B = (1, 0), dy", inc.dy, -102);
    klt_increment(&h, 100, -50, &inc);
    expect("increment for B = (100, -50), raw dx", inc.raw_x, 25600);
    expect("increment for B = (100, -50), dx", inc.dx, 1024);
    expect("increment for B = (100, -50), dy", inc.dy, -1024);
}

/* --------------------------------------------------------------------------
 * Tracking and streams
 * -------------------------------------------------------------------------- */

/* Nodes 2 pixels apart and a step of one grid unit put every sample on a
 * whole pixel, so the template can be cut from the window exactly. */
static void exact_window(struct klt_window *window)
{
    int x, y;

    memset(window, 0, sizeof(*window));
    window->origin_x = 10;
    window->origin_y = 10;
    for (y = 0; y < KLT_WINDOW; y++)
        for (x = 0; x < KLT_WINDOW; x++)
            window->pixel[y][x] = (uint8_t)((x * 37 + y * 91 + x * y * 13) & 255);
    for (y = 0; y < KLT_PATCH; y++)
        for (x = 0; x < KLT_PATCH; x++)
            window->tmpl[y][x] = window->pixel[2 + 2 * y][2 + 2 * x];
}

static void exact_camera(struct klt_camera *camera)
{
    linear_grid(64);
    memset(camera, 0, sizeof(*camera));
    camera->step = 256;
    camera->band_low = 12 * 256;
    camera->band_high = 20 * 256;
    camera->grid = &grid;
}

static void check_track(void)
{
    struct klt_camera   camera;
    struct klt_settings settings = { 0, 0 };
    struct klt_window   window;
    struct klt_hessian  h;
    struct klt_track    t;

    exact_camera(&camera);
    exact_window(&window);
    klt_hessian(&window, &h);
    expect("exact template is conditioned", h.conditioned, 1);

    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
    expect("exact template, status", t.status, KLT_CONVERGED);
    expect("exact template, iterations", t.iterations, 1);
    expect("exact template, residual", t.residual, 0);
    expect("exact template, u", t.u, 2560);
    expect("exact template, handoff camera", t.handoff_camera, 0);

    /* not worked by hand: a start 800 LSB off leaves the window in the
     * fourth iteration, and the residual must then read 0 */
    klt_track(&camera, 1, &settings, &window, 2560 + 800, 2560, &t);
    expect("leaves the window, status", t.status, KLT_OUT_OF_WINDOW);
    expect("leaves the window, iterations", t.iterations, 3);
    expect("leaves the window, residual", t.residual, 0);

    settings.threshold = 1024;
    window.tmpl[0][0]++;
    klt_track(&camera, 1, &settings, &window, 2560, 2560, &t);
    expect("one luma off, residual", t.residual, 1);
}

static struct klt_beat128 req[400];
static struct klt_beat64  fill[200];
static size_t             req_count, fill_count;

static void push_req(uint64_t hi, uint64_t lo)
{
    req[req_count].hi = hi;
    req[req_count].lo = lo;
    req[req_count].last = 1;
    req_count++;
}

static void push_feature(int camera, unsigned tag, int32_t u, int32_t v)
{
    uint64_t hi = 0, lo = 0;

    klt_put(&hi, &lo, 127, 124, KLT_PACKET_FEATURE);
    klt_put(&hi, &lo, 123, 122, (uint64_t)camera);
    klt_put(&hi, &lo, 121, 106, 0x1234);
    klt_put(&hi, &lo, 105, 98, tag);
    klt_put(&hi, &lo, 97, 74, (uint64_t)u & 0xffffff);
    klt_put(&hi, &lo, 73, 50, (uint64_t)v & 0xffffff);
    push_req(hi, lo);
}

static void push_fill(const struct klt_window *window, unsigned tag)
{
    int beat, byte;

    fill[fill_count].data = (UINT64_C(0x1234) << 48) | ((uint64_t)tag << 40) |
                            ((uint64_t)window->origin_x << 28) |
                            ((uint64_t)window->origin_y << 16);
    fill[fill_count++].last = 0;
    for (beat = 1; beat < KLT_FILL_BEATS; beat++) {
        uint64_t data = 0;

        for (byte = 7; byte >= 0; byte--)
            data = (data << 8) |
                   (beat <= 72 ? window->pixel[(beat - 1) / 3][8 * ((beat - 1) % 3) + byte]
                               : window->tmpl[beat - 73][byte]);
        fill[fill_count].data = data;
        fill[fill_count++].last = beat == KLT_FILL_BEATS - 1;
    }
}

static void check_stream(void)
{
    struct klt_camera camera;
    struct klt_window window;
    struct klt_run    run;
    uint64_t          hi = 0, lo = 0;
    int               n, q;

    exact_camera(&camera);
    exact_window(&window);

    push_req(0, 0);
    klt_put(&hi, &lo, 127, 124, KLT_PACKET_CAMERA);
    klt_put(&hi, &lo, 123, 122, 1);
    klt_put(&hi, &lo, 73, 58, camera.step);
    klt_put(&hi, &lo, 57, 42, camera.band_low);
    klt_put(&hi, &lo, 41, 26, camera.band_high);
    push_req(hi, lo);
    push_req(UINT64_C(0x45) << 56, 0);
    req[req_count - 1].last = 0;
    for (n = 0; n < KLT_GRID_BEATS; n++) {
        hi = 0;
        lo = 0;
        for (q = 0; q < 4; q++) {
            klt_put(&hi, &lo, 32 * q + 15, 32 * q, grid.x[n >> 3][4 * (n & 7) + q]);
            klt_put(&hi, &lo, 32 * q + 31, 32 * q + 16, grid.y[n >> 3][4 * (n & 7) + q]);
        }
        push_req(hi, lo);
        req[req_count - 1].last = n == KLT_GRID_BEATS - 1;
    }
    push_feature(1, 0x56, 2560, 2560);
    push_feature(1, 0x57, 2560, 2560);
    push_feature(1, 0x58, 2560, 2560);
    push_feature(2, 0x59, -3, 2560);

    fill[fill_count].data = 0;
    fill[fill_count++].last = 1;
    push_fill(&window, 0x56);
    push_fill(&window, 0x58);

    expect("stream model runs without hazards",
           klt_run_streams(req, req_count, fill, fill_count, &run), 0);
    expect("stream model, requests", (int64_t)run.count, 4);
    expect("stream model, records", (int64_t)run.records, 6);
    expect_record("result record", &run.outcome[0].result,
                  "10448d15800280000280060000000000");
    expect_record("handoff record", &run.outcome[0].handoff,
                  "20048d15800280000280000000000000");
    expect("skipped fill gives FILL_MISSING", run.outcome[1].detail.status,
           KLT_FILL_MISSING);
    expect("unconfigured camera gives UNCONFIGURED",
           run.outcome[3].detail.status, KLT_UNCONFIGURED);
    expect("unconfigured request keeps u = -3", run.outcome[3].detail.u, -3);
    klt_run_free(&run);
}

/* --------------------------------------------------------------------------
 * Main
 * -------------------------------------------------------------------------- */

int main(void)
{
    check_arithmetic();
    check_grid();
    check_pixel();
    check_hessian();
    check_track();
    check_stream();
    printf("%s: %d failed\n", failures ? "FAIL" : "PASS", failures);
    return failures ? 1 : 0;
}
