.. ===========================================================================
.. interface.rst : Kokkola-KLT ports, formats and behaviour
.. ===========================================================================

==========================================
Kokkola-KLT Interface Specification
==========================================

1 Design
========

Kokkola-KLT refines the positions of image features for the four fisheye
cameras of a parking-assist SoC. A feature request names a track, a camera
and a predicted position in the shared spherical projection. The block
samples an 8 x 8 patch around that position, maps each sample through the
camera's distortion grid into the fisheye image, and runs up to eight
inverse-compositional Gauss-Newton translation steps (Kanade-Lucas-Tomasi)
against the feature's template. It returns the refined position, the
residual, the iteration count, a converged flag and a status. A converged
position inside a camera overlap also produces a handoff record for the
neighbouring camera.

The behaviour below is complete at the ports. Every result equals the
reference model's result bit for bit. Internal organisation, memory maps and
the pipeline are given in the design plan (Kokkola-KLT Design Plan).

2 Ports
=======

The block has two clocks and two resets. The table lists every port.

============== ===== ====== =========== ==============================================
Port           Dir   Width  Clock       Function
============== ===== ====== =========== ==============================================
core_clk       in    1                  Core clock, 941 ps
core_rst_n     in    1      async       Core reset, active low
req_tvalid     in    1      core_clk    Request stream valid
req_tready     out   1      core_clk    Request stream ready
req_tdata      in    128    core_clk    Request stream data
req_tlast      in    1      core_clk    Request stream end of packet
fill_tvalid    in    1      core_clk    Fill stream valid
fill_tready    out   1      core_clk    Fill stream ready
fill_tdata     in    64     core_clk    Fill stream data
fill_tlast     in    1      core_clk    Fill stream end of packet
res_tvalid     out   1      core_clk    Result stream valid
res_tready     in    1      core_clk    Result stream ready
res_tdata      out   128    core_clk    Result stream data
res_tlast      out   1      core_clk    Result stream end of packet
fab_clk        in    1                  Fabric clock, 1250 ps
fab_rst_n      in    1      async       Fabric reset, active low
pxw_s_valid    in    1      fab_clk     Pixel write bus valid, south
pxw_s_data     in    512    fab_clk     Pixel write bus data, south
pxw_n_valid    out   1      fab_clk     Pixel write bus valid, north
pxw_n_data     out   512    fab_clk     Pixel write bus data, north
scan_en        in    1      core_clk    Scan shift enable
test_mode      in    1      static      Test mode
scan_in        in    16     core_clk    Core scan chain inputs
scan_out       out   16     core_clk    Core scan chain outputs
fab_scan_in    in    4      fab_clk     Fabric scan chain inputs
fab_scan_out   out   4      fab_clk     Fabric scan chain outputs
============== ===== ====== =========== ==============================================

The three streams follow the AXI4-Stream handshake. A beat transfers at a
rising edge of core_clk at which both tvalid and tready are 1. Every output
is driven directly by a register. In functional operation scan_en and
test_mode are 0.

3 Number formats
================

The formats below hold for every port field and every step of the
computation.

================== ================================================= ============
Quantity           Format                                            Range
================== ================================================= ============
Position u, v      signed 24-bit, 8 fraction bits of a grid unit     +-32768
Grid node x, y     unsigned 16-bit, 5 fraction bits of a pixel       0 to 2048
Luma               unsigned 8-bit                                    0 to 255
Weight             unsigned 5-bit, in 1/32                           0 to 31
Accumulator        signed 32-bit                                     
Sample step        unsigned 16-bit, 8 fraction bits of a grid unit   
Band edge          unsigned 16-bit, 8 fraction bits of a grid unit   
Turn length        unsigned 16-bit, 8 fraction bits of a grid unit   0 = no wrap
Threshold          unsigned 16-bit, 8 fraction bits of a sample step 
Window origin      unsigned 12-bit, whole fisheye pixels             0 to 4095
================== ================================================= ============

Every narrowing rounds half to even. For an integer n and a shift s of at
least 1, RNE(n, s) is the integer nearest to n / 2^s, taking the even one of
two equally near integers. For a rational a / b with b > 0, RNE(a / b) is
defined the same way. All other arithmetic is exact on integers.

4 Request stream
================

4.1 Packets
-----------

Every packet ends with req_tlast. Bits 127:124 of its first beat give the
packet type.

==== ===================== ======= ===================================================
Type Packet                Beats   Effect
==== ===================== ======= ===================================================
0    Null                  1       None
1    Feature request       1       Starts tracking one feature
2    Camera configuration  1       Sets one camera's origin, step and bands
3    Global configuration  1       Sets the threshold, turn length, handoff mask and
                                   iteration cap
4    Grid load             257     Loads one camera's 32 x 32 distortion grid
5-15 Reserved              any     Dropped through its tlast
==== ===================== ======= ===================================================

Bits not listed in the field tables are ignored.

The feature request carries these fields.

========= ========= =================================================
Bits      Field     Meaning
========= ========= =================================================
127:124   type      1
123:122   camera    Camera 0 to 3
121:106   track     Track ID, returned in the records
105:98    tag       Sequence tag, assigned by the source
97:74     u         Predicted position, first axis
73:50     v         Predicted position, second axis
========= ========= =================================================

The camera configuration carries these fields.

========= ========== =================================================
Bits      Field      Meaning
========= ========== =================================================
127:124   type       2
123:122   camera     Camera 0 to 3
121:98    origin_u   Grid origin, first axis (position format)
97:74     origin_v   Grid origin, second axis (position format)
73:58     step       Sample step
57:42     band_low   Lower overlap band edge, grid-relative
41:26     band_high  Upper overlap band edge, grid-relative
========= ========== =================================================

The global configuration carries these fields.

========= ============ =================================================
Bits      Field        Meaning
========= ============ =================================================
127:124   type         3
121:106   threshold    Convergence threshold
105:90    turn         Length of one full turn of u, 0 for no wrap
89:86     handoff_off  Handoff mask (section 7.9)
85:82     max_iter     Iteration cap (section 7.8)
========= ============ =================================================

Release 1.4 reads max_iter. Earlier releases ignore bits 85:82, as release
1.0 ignores bits 89:86. A source that leaves other values in bits 85:82
must clear them for release 1.4, or its features retire at the cap that
those values give.

A grid load starts with an opener beat (type 4, camera in bits 123:122),
followed by 256 node beats in raster order, four nodes a beat. Node beat n
(0 to 255) carries the nodes of row n >> 3 and columns 4 x (n & 7) to
4 x (n & 7) + 3. Node q (0 to 3) of the beat lies in bits 32q + 31 to 32q.
Its x is the lower 16 bits and its y the upper 16 bits. The last node beat
carries req_tlast.

4.2 Configuration registers
---------------------------

The configuration registers are listed below. Reset clears all of them.

================== ======= ====== ==============================================
Register           Count   Width  Set by
================== ======= ====== ==============================================
origin_u[c]        4       24     Camera configuration
origin_v[c]        4       24     Camera configuration
step[c]            4       16     Camera configuration
band_low[c]        4       16     Camera configuration
band_high[c]       4       16     Camera configuration
configured[c]      4       1      Cleared by a grid opener, set by a complete load
threshold          1       16     Global configuration
turn               1       16     Global configuration
handoff_off        1       4      Global configuration
max_iter           1       4      Global configuration
================== ======= ====== ==============================================

Release 1.1 has the handoff_off register. Release 1.0 has none and ignores
bits 89:86 of the global configuration. Release 1.4 has the max_iter
register. Earlier releases have none and ignore bits 85:82.

4.3 Order of effect
-------------------

Packets take effect in stream order. A configuration packet (types 2, 3 and
4) takes effect only after every feature accepted before it has retired and
its records have been accepted by the result queue. Until then the packet
waits at the head of the request port's three-beat buffer, and req_tready
falls once that buffer is full, so later requests wait behind it. A feature request is accepted when a feature slot is free (14
slots), and it takes the lowest-numbered free slot. A request for a camera
whose configured flag is 0 needs no slot. It retires at acceptance with
status UNCONFIGURED. It is accepted only while at least two of the result
queue's seven entries are free.

A grid opener clears the camera's configured flag when it takes effect. The
256 node beats are then accepted at up to one beat a cycle. The flag is set
when the 256th node beat arrives with req_tlast. A grid load whose tlast
comes early leaves the flag clear, and the beat after that tlast starts a
new packet. A grid load whose 256th node beat has no tlast leaves the flag
clear, and the ingress drops beats through the next tlast.

4.4 Framing
-----------

After a core reset, the request ingress drops beats through the next tlast,
because a packet may have been cut by the reset. The source must therefore
send a null packet as its first packet after every core reset. A one-beat
packet (types 0 to 3) whose beat has no tlast is dropped, and the ingress
drops beats through the next tlast.

5 Fill stream
=============

5.1 Packets
-----------

The fill stream carries one 81-beat fill packet for each feature request.
The first beat is a header, then 72 window beats and 8 template beats. The
header carries these fields.

========= ========= =================================================
Bits      Field     Meaning
========= ========= =================================================
63:48     track     Track ID (not used for matching)
47:40     tag       Sequence tag of the request that the fill serves
39:28     origin_x  Window origin, fisheye pixels
27:16     origin_y  Window origin, fisheye pixels
========= ========= =================================================

Window beat 3y + b (y = 0 to 23, b = 0 to 2) carries pixels x = 8b to 8b + 7
of window row y, pixel x in bits 8 (x & 7) + 7 to 8 (x & 7). Window pixel
(x, y) is the fisheye pixel (origin_x + x, origin_y + y). Template beat j
(0 to 7) carries template row j, template luma T(i, j) in bits 8i + 7 to 8i.
A one-beat packet (a header with tlast) is a null packet and is ignored.

The fill port takes one fill at a time. With the datapath idle, a source
that never pauses transfers an 81-beat fill in 119 cycles from its header
to its last beat: 3 for the header and its match, 1 for each of the 36
beats of window rows 4q and 4q + 1, 2 for each of the 36 beats of rows
4q + 2 and 4q + 3, which each write two tile words, and 1 for each of the 8
template beats. While features iterate, each tile word also waits for a
cycle in which its window bank is not read. Within the spacing bound
(section 8) every bank has such a cycle in each patch row of eight samples,
and the intake then takes longer: in run R35 (seven slots, fills offered a
fixed delay after their requests) a fill's last beat transferred on average
122 to 128 cycles, and at most 220 cycles, after its header was offered,
the wait behind the fill before it included.

5.2 Matching and errors
-----------------------

A request that has been given a slot waits for its fill. A feature request
whose beat transfers at edge t is waiting at edge t + 4 at the latest,
provided a slot is free and no configuration packet, and no request that
waits for acceptance, is ahead of it, so a fill header that transfers at
edge t + 4 or later finds it waiting. Fills are matched by tag against the
waiting requests, oldest first, at the moment the header is examined. The
fill port's buffer holds three beats.

============================================ ==================================================
Case at the header                           Outcome
============================================ ==================================================
No request is waiting                        The header is held until one is, and fill_tready
                                             falls once the port's buffer is full
Oldest waiting request has the tag           The fill goes to it
A younger waiting request has the tag        Every older waiting request retires with
                                             FILL_MISSING, then the fill goes to the match
No waiting request has the tag               The packet is dropped through its tlast
============================================ ==================================================

A matched fill whose tlast comes before beat 81 retires its request with
FILL_ERROR, and the beat after that tlast starts a new packet. A matched fill
whose 81st beat has no tlast retires its request with FILL_ERROR, and the
ingress drops beats through the next tlast. After a core reset the fill
ingress drops beats through the next tlast, so the source must send a null
fill packet as its first fill packet after every core reset.

A fill for a request that retired as UNCONFIGURED matches nothing and is
dropped, provided no waiting request carries the same tag. The source must
keep tags unique among requests that have not retired.

6 Result stream
===============

6.1 Records
-----------

Every record is one beat with res_tlast set. Bits 127:124 give the record
type. A result record carries these fields.

========= ============ =================================================
Bits      Field        Meaning
========= ============ =================================================
127:124   type         1
123:120   status       Status code, table below
119:118   camera       Camera of the request
117:102   track        Track ID of the request
101:94    tag          Tag of the request
93:70     u            Position, first axis
69:46     v            Position, second axis
45:42     iterations   Position updates applied, 0 to 8
41        converged    1 exactly when status is CONVERGED
40:9      residual     Sum of absolute residuals
8:0       zero         0
========= ============ =================================================

A handoff record carries these fields.

========= ============ =================================================
Bits      Field        Meaning
========= ============ =================================================
127:124   type         2
123:120   zero         0
119:118   camera       Neighbouring camera that takes the track
117:102   track        Track ID
101:94    tag          Tag of the request
93:70     u            Converged position, first axis
69:46     v            Converged position, second axis
45:0      zero         0
========= ============ =================================================

6.2 Status codes
----------------

The status codes and the fields they carry are listed below.

==== ================ ============================= ========== ================
Code Status           Position                      Iterations Residual
==== ================ ============================= ========== ================
0    CONVERGED        After the last update         1 to 8     Last iteration
1    MAX_ITERATIONS   After the last update         Cap        Last iteration
2    OUT_OF_GRID      Before the failing iteration  0 to 7     0
3    OUT_OF_WINDOW    Before the failing iteration  0 to 7     0
4    ILL_CONDITIONED  As accepted                   0          0
5    UNCONFIGURED     As accepted                   0          0
6    FILL_ERROR       As accepted                   0          0
7    FILL_MISSING     As accepted                   0          0
==== ================ ============================= ========== ================

"As accepted" is the request's position after the wrap of section 7.1. The
cap is that of section 7.8, 1 to 8 in release 1.4 and always 8 in earlier
releases, which ignore bits 85:82.

6.3 Order
---------

Records leave in retirement order, which is not request order. A handoff
record follows its result record with no other record between them. The
order of records of two features in flight at the same time is free, also
when they share a track ID. When res_tready is low, records queue inside the
block. The queue holds seven records. Once the queue is full, features that
are ready to retire wait in their slots, and iteration stops.

7 Tracking computation
======================

7.1 Positions and the seam
--------------------------

The four cameras form a ring. Camera c has the neighbours (c + 3) mod 4 and
(c + 1) mod 4. When turn is not 0, positions in u are kept in the range 0 to
turn - 1 LSB by the one-step wrap

::

    W(a) = a - turn   if a >= turn
           a + turn   if a < 0
           a          otherwise

When turn is 0, W(a) = a. A request's u is replaced by W(u) at acceptance.
When turn is not 0, a request's u must lie within -turn to 2 turn - 1 LSB.
The axis v never wraps.

7.2 Samples
-----------

Iteration n of a feature at position (u, v) on camera c samples 64 points.
Sample k (0 to 63) has column i = k mod 8 and row j = k div 8, and lies at

::

    u_k = u + (i - 4) * step[c]
    v_k = v + (j - 4) * step[c]

7.3 Grid interpolation
----------------------

The grid-relative coordinate is rounded to 5 fraction bits before it is split
into cell and weight. That keeps every weight within 0 to 31.

::

    gu = RNE(W(u_k - origin_u[c]), 3)        5 fraction bits
    gv = RNE(v_k - origin_v[c], 3)
    cx = floor(gu / 32)     wx = gu mod 32
    cy = floor(gv / 32)     wy = gv mod 32

The sample is inside the grid when 0 <= cx <= 30 and 0 <= cy <= 30. With
N(r, s) the node of row r and column s of camera c's grid, and the weights

::

    w00 = (32 - wx) (32 - wy)    w10 = wx (32 - wy)
    w01 = (32 - wx) wy           w11 = wx wy

the fisheye coordinate of the sample is

::

    X = RNE((w00 N(cy,cx).x + w10 N(cy,cx+1).x + w01 N(cy+1,cx).x + w11 N(cy+1,cx+1).x), 10)
    Y = the same with the y components

7.4 Pixel interpolation
-----------------------

The window of the feature has the origin (origin_x, origin_y) of its fill.

::

    fx = X - 32 origin_x        px = floor(fx / 32)     ax = fx mod 32
    fy = Y - 32 origin_y        py = floor(fy / 32)     ay = fy mod 32

The sample is inside the window when 0 <= px <= 22 and 0 <= py <= 22. With
P(x, y) the window pixel and the weights a00 to a11 formed from ax and ay as
in section 7.3, the interpolated luma is

::

    I_k = RNE(a00 P(px,py) + a10 P(px+1,py) + a01 P(px,py+1) + a11 P(px+1,py+1), 10)

7.5 Template, gradients and Hessian
-----------------------------------

The template luma of sample k is T_k = T(i, j). Its gradients are central
differences with the edge sample repeated.

::

    gx_k = T(min(i+1, 7), j) - T(max(i-1, 0), j)
    gy_k = T(i, min(j+1, 7)) - T(i, max(j-1, 0))

    Hxx = sum gx_k^2     Hxy = sum gx_k gy_k     Hyy = sum gy_k^2     (k = 0 to 63)
    tr  = Hxx + Hyy      det = Hxx Hyy - Hxy^2

The template is ill-conditioned when 64 det <= tr^2. A flat template and a
straight edge along either axis are ill-conditioned. Such a feature
retires with ILL_CONDITIONED before its first iteration. Otherwise, with E
the bit length of tr (tr >= 2^(E-1) and tr < 2^E), the inverse Hessian is

::

    Ixx = RNE( Hyy 2^(E+14) / det)
    Ixy = RNE(-Hxy 2^(E+14) / det)
    Iyy = RNE( Hxx 2^(E+14) / det)

Each entry fits a signed 24-bit value.

7.6 Residuals and accumulators
------------------------------

For each sample of an iteration

::

    e_k = I_k - T_k
    Bx  = sum gx_k e_k      By = sum gy_k e_k      Sa = sum |e_k|

Bx, By and Sa are 32-bit accumulators, cleared at the start of each
iteration. Because they add integers without rounding, the order of the
samples does not change them.

7.7 Translation update
----------------------

After the 64th sample of an iteration the increment, in sample steps with 8
fraction bits, is

::

    dx = SAT(RNE(Ixx Bx + Ixy By, E + 5))
    dy = SAT(RNE(Ixy Bx + Iyy By, E + 5))

where SAT limits a value to -1024 to 1024 (four sample steps). The position
moves against the increment

::

    u' = W(u - RNE(dx step[c], 8))
    v' = v - RNE(dy step[c], 8)

The iteration converges when ``|dx| <= threshold`` and ``|dy| <= threshold``. The
new position is kept to 24 bits in two's complement. The source must keep
positions far enough from the ends of that range that no update wraps.

7.8 Retirement
--------------

An iteration in which any sample lies outside the grid applies no update, and
the feature retires with OUT_OF_GRID. Otherwise, an iteration in which any
sample lies outside the window applies no update, and the feature retires
with OUT_OF_WINDOW. Otherwise the update is applied and the iteration count
rises by one. The feature retires with CONVERGED when the iteration converged,
also when the count has reached the cap. Otherwise it retires with
MAX_ITERATIONS when the count equals the cap. The residual field of both is
Sa of the last iteration.

The cap follows from max_iter as listed below.

============ ==========
max_iter     Cap
============ ==========
0            8
1 to 8       max_iter
9 to 15      8
============ ==========

Reset clears max_iter, so the cap is 8 until a global configuration sets
it, and a source that writes 0 there gets the results of earlier releases
bit for bit. A feature keeps the cap that was in force at its acceptance,
because a global configuration waits until every earlier feature has
retired (section 4.3). Release 1.4 has max_iter. Earlier releases ignore
bits 85:82 and use a cap of 8.

7.9 Handoff
-----------

After a CONVERGED result, the converged position u' is compared with the
bands of its camera c.

::

    g = W(u' - origin_u[c])
    g <  band_low[c]     handoff to camera (c + 3) mod 4
    g >= band_high[c]    handoff to camera (c + 1) mod 4

The lower band is tested first, so with band_low above band_high only the
lower handoff is sent. Otherwise no handoff record is sent.

In release 1.1, bit n of handoff_off (bit 86 + n of the global
configuration) marks camera n as unavailable. When the band test picks
camera n and that bit is 1, no handoff record is sent. The
other neighbour is not tried in its place, and the result record is the same
as with the bit at 0. The mask acts only on handoff records and never on
results of camera n itself.

8 Throughput
============

The datapath takes one sample a cycle, so an iteration occupies it for 64
cycles. Iterations of different features interleave, in round-robin order
over the slots, and the samples of one iteration issue back to back. With at
least two features in flight and no result backpressure, iteration starts
are spaced exactly 64 cycles apart, and one eight-iteration feature retires
every 512 cycles. FEATURES_IN_FLIGHT features (the RTL parameter, 6 to 14)
iterate at once. A feature spends about FEATURES_IN_FLIGHT x 512 cycles in
flight. These figures hold for features of eight iterations. A cap below 8
(section 7.8) only retires features sooner and frees their slots.

Fills use the window banks' free cycles. This costs no throughput when
consecutive samples within a patch row lie at most two fisheye pixels apart
in each axis (the spacing bound). A fill write that has waited 64 cycles
stalls sample issue for one cycle.

9 Resets
========

9.1 Core reset
--------------

core_rst_n is asynchronous at the pin and is synchronized to core_clk. Let
A0 be the first rising edge of core_clk at which core_rst_n is sampled low,
and R0 the first rising edge at which it is sampled high again. The latencies
are listed below.

============================== =====================================================
Event                          Edge
============================== =====================================================
req_tready, fill_tready,       Low after edge A0 + 2
res_tvalid forced low
Logic enters reset             Edge A0 + 3
Logic leaves reset             Edge R0 + 3 is the first edge of normal operation
Handshake outputs free         req_tready and fill_tready are 1 after edge R0 + 3
First transfer possible        Edge R0 + 4
============================== =====================================================

A beat accepted at edge A0 + 2 or earlier that has not left the block is
discarded at edge A0 + 3, with every feature in flight, every queued record
and the configuration registers. Grid, window and template memory contents
are kept but unused, because reset clears the configured flags and the
fill state. core_rst_n must stay low for at least four core_clk periods.

9.2 Fabric reset
----------------

fab_rst_n is synchronized to fab_clk in the same way, with edges A0 and R0 of
fab_clk. pxw_n_valid is forced low after edge A0 + 2, and both pipeline
stages enter reset at edge A0 + 3. A beat presented at edge A0 or earlier is
delivered, and beats presented from edge A0 + 1 to edge R0 + 2 are lost. The
first beat carried is the one presented at edge R0 + 3. fab_rst_n must stay
low for at least four fab_clk periods.

9.3 Resets together and alone
-----------------------------

Each reset acts only on its own domain. The pixel write bus keeps running
through a core reset, and the tracker keeps running through a fabric reset.
Both resets asserted together, each for its minimum length, act as each does
alone. Nothing crosses between the two clock domains.

10 Pixel write bus
==================

The pixel write bus crosses the block in exactly two fab_clk cycles. A beat
presented on pxw_s_valid and pxw_s_data at edge n appears on pxw_n_valid
and pxw_n_data after edge n + 1, for the downstream register to take at edge
n + 2. pxw_n_data holds the last carried beat while pxw_n_valid is 0.

11 Test
=======

In the shift mode scan_en and test_mode are 1, both clocks run at 5 ns,
every clock gate is forced open and both reset synchronizers are bypassed,
so each domain's reset follows its pin. With test_mode at 1, the logic is in
reset at edge A0 and the handshake outputs are low after it, and the first
edge of normal operation is R0 (edges as in section 9). The core clock has 16 scan chains and
the fabric clock 4. A chain shifts one bit a cycle from scan_in[i] to
scan_out[i] (fab_scan_in[i] to fab_scan_out[i]). Chains never mix clocks,
and none ends on a synchronizer's first stage. test_mode must be 0 in
functional operation. There scan_out and fab_scan_out show the last register
of each chain, which can be a data register without reset, so they have no
defined value and can stay unknown after reset.

12 Shared resources
===================

The cases in which two requests meet on one identifier or resource are
listed below with their outcome.

============================================ =======================================================
Case                                         Outcome
============================================ =======================================================
Two requests with one track ID               Both are tracked independently; order of records free
Two waiting requests with one tag            A fill goes to the older one (the source must not do it)
Request behind a configuration packet        Waits; stream order is the order of effect
Fill for a request held behind configuration Header held with fill_tready low until a request waits
Slot                                         One feature from acceptance to retirement
Window bank, read and fill write             A slot being filled is never sampled; a write clears
                                             the bank's held read word, so no stale word is reused
Template memory, read and write              Writes take cycles with no read; a slot being written
                                             is never read
Grid memory, read and write                  Written only by a grid load, after every feature drained
Result with handoff                          Handoff record follows its result record directly
============================================ =======================================================

13 Release 1.7: seven window slots
==================================

Release 1.7 holds seven feature slots in place of fourteen, because each
window bank is a 128-word memory. FEATURES_IN_FLIGHT stays 6, so six
features iterate at once and the seventh slot takes a fill. Ports, packets,
records, formats, results and throughput with prompt fills are those of
release 1.5. This section lists what differs, and every other section holds
for release 1.7 with the slot count read as seven.

13.1 Slots
----------

A feature request is accepted when one of the seven slots is free, and it
takes the lowest-numbered free slot (0 to 6). A slot is held from acceptance
to retirement, while the feature waits for its fill, while its template is
prepared, and while it iterates. Slot numbers keep their four bits, and a
value of 7 or more is never used.

When all seven slots are held, the next feature request waits in the
request ingress's output stage, and the requests behind it wait in the
port's three-beat buffer. req_tready falls once that buffer is full, so with
every slot held and no fill arriving, 11 feature requests transfer before
req_tready falls (seven in slots, one in the output stage, three in the
buffer). The stream stays in order: a configuration packet or a request for
an unconfigured camera behind a waiting request waits too. The waiting
request takes the first slot that a retirement frees, and is waiting at
most 4 cycles after that retirement's result record transfers. A
configuration packet still waits until every feature accepted before it
has retired (section 4.3), so it never holds a slot.

Fills are matched as in section 5.2, against the requests that hold a slot
and wait for a fill. A request that waits for a slot is not waiting in that
sense. The cases below differ from release 1.5 only in how often they occur.

============================================ ==================================================
Case at the fill header                      Outcome
============================================ ==================================================
Every slot held, none waiting for a fill     The header is held, and fill_tready falls once
                                             the port's buffer is full, until a slot frees and
                                             the next request takes it
Tag of a request still without a slot, other The packet is dropped through its tlast, and that
requests waiting for fills                   request later waits for a fill that does not come
============================================ ==================================================

A source that leaves out fills, so that older requests retire with
FILL_MISSING, must therefore keep the request whose fill retires them within
the slots that are free of iterating features: the features that iterate or
wait to iterate, the requests whose fills are left out, and the request whose
fill retires them must together number at most seven. With fills in request
order and none left out, no fill is dropped.

13.2 Window memory map
----------------------

Each window bank holds 128 words of 64 bits. Slot s (0 to 6) holds its
bank's 12 x 12 pixels as 18 tiles of 4 x 2 pixels, one tile a word, at

::

    address = 18 s + 3 (by >> 1) + (bx >> 2)        (0 to 125)
    byte    = 4 (by & 1) + (bx & 3)

with the bank and the bank coordinates (bx, by) as in release 1.5
(Kokkola-KLT Design Plan, section 4). Words 126 and 127 are never written
or read. A fill writes only the words of its own slot, and a write to a bank
clears that bank's held read word, so a refilled slot's first sample never
reuses a word of the slot's previous window.

13.3 Fill latency and throughput
--------------------------------

The fill latency L of a feature is counted at the ports, from the edge at
which its request transfers to the edge at which its fill's last beat
transfers, so it includes the fill's intake (section 5.1). With
eight-iteration features within the spacing bound, one feature retires
every 512 cycles, and iteration starts stay 64 cycles apart, when every
fill meets

::

    L <= 1,100 cycles

This is the fill latency bound of release 1.7. Past it, slots wait for
fills, fewer than two features are ready to iterate for part of the time,
and the datapath idles. Results stay exact at any fill latency: only
throughput is lost, and no request retires with FILL_MISSING or FILL_ERROR
for being late.

The bound is far below the 5 x 512 cycles that the average slot count
gives. With n features iterating, a feature iterates for about 512 n
cycles, and its slot is also held for L plus about 256 cycles of window
writes and template preparation, so seven slots would cover L up to about
(7 - 2) x 512 - 256 cycles on average. The features do not stay spread,
however. Features that take their slots together, as after every
configuration packet and reset, iterate in the same rounds and retire
within a few hundred cycles of each other, so the slots free in groups, and
a group's successors must have their fills while the features that remain
keep the datapath busy. Run R35 measured where throughput is lost, with
fills offered a fixed time after their requests (table below). The same
run gives the bound of fourteen slots as about 3,600 cycles, not 12 x 512.

The loss past the bound is listed below (run R35, run latency of the
derivative's bench with +fill_delay, cycles per eight-iteration feature
over the steady state, read to about 1%).

================== ======================= ===========================
Fill latency L     Cycles per feature      (L + 1,024) / 7
================== ======================= ===========================
623                512.0                   -
1,128              506.3                   -
1,326              518.7                   -
1,623              518.3                   -
2,123              551.2                   -
2,523              577.2                   -
3,123              638.3                   592.4
4,122              762.6                   735.2
6,124              1,024.1                 1,021.1
8,124              1,297.1                 1,306.9
10,122             1,582.8                 1,592.3
================== ======================= ===========================

Far past the bound each slot serves one feature every L + I cycles, where I
is the feature's own iterating time, about 1,024 cycles with two features
alternating, so a feature retires about every (L + 1,024) / 7 cycles,
within 1% from L = 6,000 cycles on. Nearer the bound the loss is up to 14%
larger than that formula, because the groups of the paragraph above leave
the datapath idle for longer.

13.4 Resets with every slot held
--------------------------------

A core reset acts as in section 9.1 whatever the slots hold. With all seven
slots held and requests waiting in the port buffer, every feature in flight,
every waiting request and every queued record is discarded at edge A0 + 3,
and all seven slots are free at edge R0 + 3. A request beat that the source
offers while req_tready is low, because every slot is held, has not
transferred and is not part of the block's state: the reset neither accepts
nor discards it, and a source that still needs it offers it again after the
null packet that section 4.4 requires. The first feature request after the
reset takes slot 0. Window contents are kept but unused, and each bank's
held read word is invalid after the reset, so no word of a slot's earlier
window is reused.

13.5 What the SoC sees
----------------------

The differences that a source or sink of the streams can see are listed
below.

=================================== ====================== ======================
Property                            Releases 1.0 to 1.6    Release 1.7
=================================== ====================== ======================
Feature slots                       14                     7
Features iterating at once          6                      6
Fill latency bound L (section 13.3) about 3,600 cycles     1,100 cycles
Requests outstanding without fills  at most 14             at most 7
Requests taken before req_tready    18                     11
falls, every slot held
Throughput within the bound         512 cycles a feature   512 cycles a feature
Time in flight of a feature         about 6 x 512 cycles   about 6 x 512 cycles
Ports, packets, records, results    each release's own     release 1.5's
=================================== ====================== ======================

Run R35 measured the fourteen-slot bound on release 1.5's RTL. Releases 1.1
to 1.5 add to release 1.0's RTL the handoff mask, the iteration cap, the
SRAM clock gates and the grid read reuse. With handoff_off and max_iter at
0, none of them moves a transfer or a sample issue by a cycle, so the
column holds for release 1.0 as well.

A source that delivers each fill's last beat within 1,100 cycles of its
request's transfer sees release 1.5's throughput, results and records. A
source that sends fills later loses throughput as in section 13.3, and one
that leaves fills out sees req_tready fall after 11 requests.
