/* ==========================================================================
 * klt_model.h : Kokkola-KLT reference model interface
 * ========================================================================== */

#ifndef KLT_MODEL_H
#define KLT_MODEL_H

#include <stddef.h>
#include <stdint.h>

/* --------------------------------------------------------------------------
 * Constants
 * -------------------------------------------------------------------------- */

#define KLT_CAMERAS        4
#define KLT_GRID_NODES     32
#define KLT_WINDOW         24
#define KLT_PATCH          8
#define KLT_SAMPLES        64
#define KLT_ITERATIONS     8
#define KLT_SLOTS          14
#define KLT_FILL_BEATS     81
#define KLT_GRID_BEATS     256
#define KLT_INCREMENT_MAX  1024

enum klt_status {
    KLT_CONVERGED       = 0,
    KLT_MAX_ITERATIONS  = 1,
    KLT_OUT_OF_GRID     = 2,
    KLT_OUT_OF_WINDOW   = 3,
    KLT_ILL_CONDITIONED = 4,
    KLT_UNCONFIGURED    = 5,
    KLT_FILL_ERROR      = 6,
    KLT_FILL_MISSING    = 7
};

enum klt_packet {
    KLT_PACKET_NULL    = 0,
    KLT_PACKET_FEATURE = 1,
    KLT_PACKET_CAMERA  = 2,
    KLT_PACKET_GLOBAL  = 3,
    KLT_PACKET_GRID    = 4
};

extern const char *const klt_status_name[8];

/* --------------------------------------------------------------------------
 * Stream beats and records
 * -------------------------------------------------------------------------- */

struct klt_beat128 {
    uint64_t hi;
    uint64_t lo;
    int      last;
};

struct klt_beat64 {
    uint64_t data;
    int      last;
};

struct klt_record {
    uint64_t hi;
    uint64_t lo;
};

uint64_t klt_bits(const struct klt_beat128 *beat, int msb, int lsb);
void     klt_put(uint64_t *hi, uint64_t *lo, int msb, int lsb, uint64_t value);

/* --------------------------------------------------------------------------
 * Configuration and fill data
 * -------------------------------------------------------------------------- */

/* Nodes are indexed [row][column], row along v and column along u. */
struct klt_grid {
    uint16_t x[KLT_GRID_NODES][KLT_GRID_NODES];
    uint16_t y[KLT_GRID_NODES][KLT_GRID_NODES];
};

struct klt_camera {
    int32_t                origin_u;
    int32_t                origin_v;
    uint16_t               step;
    uint16_t               band_low;
    uint16_t               band_high;
    const struct klt_grid *grid;
};

struct klt_settings {
    uint16_t threshold;
    uint16_t turn;
};

/* Pixels are indexed [y][x] and template lumas [j][i]. */
struct klt_window {
    uint16_t origin_x;
    uint16_t origin_y;
    uint8_t  pixel[KLT_WINDOW][KLT_WINDOW];
    uint8_t  tmpl[KLT_PATCH][KLT_PATCH];
};

/* --------------------------------------------------------------------------
 * Arithmetic
 * -------------------------------------------------------------------------- */

int64_t klt_floor_div(int64_t a, int64_t b);
int64_t klt_floor_mod(int64_t a, int64_t b);
int64_t klt_rne_shift(int64_t n, int s);
int64_t klt_rne_div(int64_t a, int64_t b);
int64_t klt_wrap(int64_t a, uint16_t turn);
int64_t klt_saturate(int64_t a);
int     klt_bit_length(uint64_t a);

/* --------------------------------------------------------------------------
 * Sample path
 * -------------------------------------------------------------------------- */

struct klt_point {
    int32_t x;
    int32_t y;
};

int klt_grid_map(const struct klt_camera *camera, uint16_t turn,
                 int64_t u, int64_t v, struct klt_point *point);
int klt_pixel(const struct klt_window *window, const struct klt_point *point,
              int *luma);

/* Spacing statistics of the last patch, in 1/32 pixel */
struct klt_spacing {
    int row_dx;
    int row_dy;
    int row_min;
    int wrap_min;
};

int klt_patch(const struct klt_camera *camera, uint16_t turn,
              const struct klt_window *window, int32_t u, int32_t v,
              int luma[KLT_SAMPLES], struct klt_point points[KLT_SAMPLES],
              struct klt_spacing *spacing);

/* --------------------------------------------------------------------------
 * Template and tracking
 * -------------------------------------------------------------------------- */

struct klt_hessian {
    int     gx[KLT_SAMPLES];
    int     gy[KLT_SAMPLES];
    int64_t xx;
    int64_t xy;
    int64_t yy;
    int64_t trace;
    int64_t det;
    int     e;
    int     conditioned;
    int32_t ixx;
    int32_t ixy;
    int32_t iyy;
};

int  klt_conditioned(int64_t xx, int64_t xy, int64_t yy);
void klt_hessian(const struct klt_window *window, struct klt_hessian *h);
void klt_inverse(struct klt_hessian *h);

struct klt_increment {
    int64_t raw_x;
    int64_t raw_y;
    int32_t dx;
    int32_t dy;
};

void klt_increment(const struct klt_hessian *h, int64_t bx, int64_t by,
                   struct klt_increment *inc);

struct klt_track {
    int      status;
    int32_t  u;
    int32_t  v;
    int      iterations;
    uint32_t residual;
    int      handoff;
    int      handoff_camera;

    /* diagnostics for the case generator */
    int      saturations;
    int      row_dx;
    int      row_dy;
    int      row_min;
    int      wrap_min;
    int32_t  last_u;
    int32_t  last_v;
    int32_t  dx;
    int32_t  dy;
};

void klt_track(const struct klt_camera *camera, int camera_index,
               const struct klt_settings *settings,
               const struct klt_window *window, int32_t u, int32_t v,
               struct klt_track *out);

/* --------------------------------------------------------------------------
 * Stream model
 * -------------------------------------------------------------------------- */

struct klt_outcome {
    int               camera;
    unsigned          track;
    unsigned          tag;
    int               request_beat;
    int               has_handoff;
    struct klt_record result;
    struct klt_record handoff;
    struct klt_track  detail;
};

struct klt_run {
    struct klt_outcome *outcome;
    size_t              count;
    size_t              records;
    int                 hazards;
    int                 max_waiting;
    int                 configuration_packets;
};

/* Returns 0 on success. Hazards (timing-dependent outcomes, fills that
 * never match, requests left waiting) are counted and printed to stderr. */
int  klt_run_streams(const struct klt_beat128 *req, size_t req_count,
                     const struct klt_beat64 *fill, size_t fill_count,
                     struct klt_run *run);
void klt_run_free(struct klt_run *run);

#endif
