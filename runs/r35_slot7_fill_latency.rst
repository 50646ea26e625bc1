.. ===========================================================================
.. r35_slot7_fill_latency.rst : release 1.7 throughput against fill latency
.. ===========================================================================

==============================================
Run R35: Fill Latency of Release 1.7
==============================================

1 Runs
======

Run R35 plays run latency of the release 1.7 bench copy at eleven fill
delays. Case latency holds 96 features of eight iterations within the
spacing bound. Each fill header is offered a fixed delay (+fill_delay) after
its request transfers, and a request is offered only while fewer than
+slots features are open, so that it takes a slot as it transfers. The fill
latency L is counted at the ports, from the request's transfer to the
transfer of its fill's last beat, over the features that neither start up
nor drain. Cycles per feature are read from result arrivals over a whole
number of retirement periods, as in run workload. The commands were:

::

    make slot7-sources
    make slot7-latency-sweep
    make slot7-latency-sweep-fourteen

The simulator ran four simulations at once on one thread each. The second
target plays the same bench with release 1.5's RTL, file list and index
checks at +slots=14 and +fill_bound=3600. Every run ended in BENCH PASS
with exact records.

2 Seven slots
=============

The figures of release 1.7 are listed below. L is given as the mean and
the maximum over the measured features.

======== ========= ======= ============= =========== ================
Delay    L mean    L max   Cycles per    Cycles per  (L + 1,024) / 7
                           iteration     feature
======== ========= ======= ============= =========== ================
500      623.0     627     64.00         512.00      235.3
1,000    1,127.8   1,220   63.29         506.29      307.4
1,200    1,325.8   1,420   64.83         518.65      335.7
1,500    1,623.1   1,632   64.79         518.33      378.2
2,000    2,122.9   2,129   68.90         551.16      449.6
2,400    2,523.2   2,528   72.15         577.18      506.7
3,000    3,122.6   3,128   79.79         638.32      592.4
4,000    4,122.2   4,128   95.32         762.59      735.2
6,000    6,123.9   6,218   128.02        1,024.14    1,021.1
8,000    8,124.4   8,218   162.13        1,297.05    1,306.9
10,000   10,122.1  10,126  197.85        1,582.78    1,592.3
======== ========= ======= ============= =========== ================

The figure of 506.29 at a delay of 1,000 is a reading error of about 1%.
Its window of eight results does not span a whole period of the
retirement pattern. Throughput is first lost at L = 1,326 (518.65 cycles,
+1.3%) and falls steeply from L = 2,123 on. The bound is therefore about
1,100 cycles, and not the 2,560 cycles (5 x 512) that the average number of
iterating features gives. Features that take their slots together, as
after every configuration packet and reset, iterate in the same rounds and
retire together, so their slots free in groups. Their successors' fills
must then arrive while the remaining features keep the datapath busy.

Far past the bound the figure meets (L + 1,024) / 7 to within 0.8% from
L = 6,124 on (1,024.14 against 1,021.1). Nearer the bound it lies up to
13.9% above that limit (577.18 against 506.7 at L = 2,523, and 12.7% above
512 there).

3 Fourteen slots
================

The figures of release 1.5's RTL with the same bench are listed below.

======== ========= ======= ============= ===========
Delay    L mean    L max   Cycles per    Cycles per
                           iteration     feature
======== ========= ======= ============= ===========
2,000    2,140.1   2,223   64.00         512.00
3,000    3,139.4   3,221   64.00         512.00
3,400    3,540.5   3,623   64.00         512.00
3,500    3,640.2   3,725   64.00         512.00
3,600    3,723.0   3,729   64.00         512.00
4,000    4,132.1   4,226   64.43         515.43
5,000    5,134.6   5,223   65.08         520.60
======== ========= ======= ============= ===========

Fourteen slots hold 512 cycles a feature up to L = 3,723 and lose 0.7% at
4,132, so their bound is about 3,600 cycles, against the 12 x 512 cycles
of the same average argument.

4 Comparison and checks
=======================

Every seven-slot figure equals the table of the Kokkola-KLT Interface
Specification, section 13.3, to the digits printed there (L and the
formula to 1 cycle, cycles per feature to 0.1 cycle). The loss nearer the
bound reaches 13.9% above (L + 1,024) / 7 at L = 2,523, or 12.7% above 512
cycles, and 7.8% at L = 3,123. The section first gave it as up to 10%, and
now gives 14%.

Run latency now checks within the bound (every L at most +fill_bound) for
512 cycles a feature and 64 cycles an iteration, each with 1% for reading
error. Past the bound it checks that the figure is no faster than 512
cycles or (L + 1,024) / slots less 2%, and from L = 6,000 on that it lies
within 2% of that limit. The within-bound check failed as intended at a
delay of 2,150 with +fill_bound=3000 (544.56 cycles), and the far check at
a delay of 6,000 with +slots=8 (927.41 against 893.53).

Two things went unchecked. The lower limit past the bound was not seen to
fail, because +slots sets both the open features and the limit. Every run
used one seed, and the within-bound run at a delay of 800 (L at most
1,017) is the only sign-off point below 1,100 cycles.
