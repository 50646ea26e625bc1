.. ===========================================================================
.. README.rst : release 1.7 patches, cases and bench runs
.. ===========================================================================

==============================================
Kokkola-KLT Release 1.7: Seven Window Slots
==============================================

1 Design
========

Release 1.7 is release 1.6's function with seven feature slots in place of
fourteen, on window banks of 128 words (fakeram7_128x64), as the
Kokkola-KLT Interface Specification, section 13, gives it. make
slot7-sources copies release 1.5's patched sources into
build/kokkola_klt_slot7/src and applies rtl.patch, model.patch, cases.patch
and tb.patch in that order. The bench, the model and the case generator
stay release 1.5's apart from these patches, so the locked runs play the
same cases and check the same records.

The folder's files are listed below.

======================= ===================================================
File                    Content
======================= ===================================================
rtl.patch               Seven slots, the 128 x 64 window bank wrapper
                        klt_sram_128x64, 7-bit window addresses, range
                        assertions on the slot numbers and window words
model.patch             The model's slot count, 7
cases.patch             Case generator only: case missing at seven slots,
                        cases slots, latency and refill, and a slot count
                        check on the cases that it writes
tb.patch                Bench copy: runs slots, latency and refill, their
                        plusargs, the file list and the index checks
cases/                  The cases of cases.patch as the generator writes
                        them, never edited by hand
mutants/                Mutants of the new logic for slot7-mutant-test
index_plant.sh          Planted index values for slot7-index-plant
bench.mk                Model, case, bench, plant and mutant targets
reset_registers.txt     Registers that must be known after each reset
design.json             The release's design file for sign-off
======================= ===================================================

2 Cases
=======

The generator writes every earlier case unchanged, and make
slot7-cases-check finds each generated case in exactly one of
eco/slot7/cases, eco/low_power/cases, eco/max_iter/cases and tests/cases,
equal to it. The new cases are listed below.

=============== ======== ======= ==================================================
Case            Features Records Content
=============== ======== ======= ==================================================
seven/missing   143      143     Case missing with groups of at most seven
                                 requests: 3, 5, 6 and 2 missing fills, then 16
                                 groups of six and the lone broken fills
slots           27       27      14 requests with fills in order, then behind a
                                 global configuration 13 requests whose first fill
                                 serves the seventh, so six retire FILL_MISSING
latency         96       96      Features of eight iterations within the spacing
                                 bound, each fill after its request
refill          17       17      Two rounds of seven features of eight iterations
                                 and a refill of the first slot to free, with a
                                 broken fill between the rounds
=============== ======== ======= ==================================================

Case missing was written for fourteen slots. Each of its groups waits
behind a global configuration, and the one fill of a group comes behind up
to ten requests that never get one. At seven slots the eighth request of a
group waits in the port buffer without a slot, and the fill that it waits
for is dropped (section 13.1). The run then stops with nine FILL_MISSING
results open. seven/missing keeps the case's structure with groups of
seven, which is also prime to 16. The generator refuses a case whose fill
passes over waiting requests while more slots than given are held,
counting a feature that got a whole fill as held until the next
configuration packet. Case missing needs 11 slots by that count, and case
errors needs 7, so it is played unchanged.

In case refill the first seven features fill the slots and iterate on the
pattern of case lastword, which keeps window banks 1 and 3 reading in every
cycle. The refill is drawn from another image and takes the slot of the
first feature to retire while the other six iterate. Its first sample reads
words of the last tile row, which its fill writes last, and each of those
words differs in every earlier window of the case, and changes its result
when read from there. Bank 3's last word of the refill falls in entry 1 of
that bank's write queue in the first round and in entry 0 in the second,
because the broken fill between them writes one bank 3 word.

3 Bench changes
===============

tb.patch changes the copy of the bench only. Every new behaviour needs a
plusarg, so the runs of release 1.5 give the same logs on release 1.5's
RTL with the patched bench (runs workload, converge, errors, spacing,
reuse, order, reset_core, stress and max_iter compared). The plusargs are
listed below.

===================== ===================================================
Plusarg               Meaning
===================== ===================================================
+test=slots           Case slots with the fill stream held at each phase's
                      first fill header until the request stream stops
+test=latency         Case latency with at most +slots features open, and
                      the throughput measured as in run workload
+test=refill          Case refill, then case refill cut by a core reset with
                      every slot held, then case short
+slots=N              Slot count of the design (14 if absent)
+fill_delay=N         Cycles from a request's transfer to the offer of its
                      fill header in a timed case (16 if absent)
+case_override=DIR    A case found in DIR is played in place of the case
                      of that name
+plant_value=N        Value of a planted index (the first past the end if
                      absent)
===================== ===================================================

Run refill plays the case once, then again with its fills held until the
request stream stops, so that every slot waits for a fill and requests wait
in the port buffer when a core reset comes (section 13.4). Case short must
then be exact.

Run slots expects exactly slots + 3 feature requests to transfer while
every slot waits for its fill, and the next one to stay offered with
req_tready low. Run latency takes the fill latency from a request's
transfer to that of its fill's last beat, leaving out start-up and drain.
The specification's fill latency also covers the last window writes and the
template's Hessian, which the ports do not show, so a run counts as within
the bound only when its longest fill latency plus 256 cycles is at most
(slots - 2) x 512. Within the bound, iteration starts must stay 64 cycles
apart. Past it, a feature must take more than 512 cycles, and at least 98%
of (F + 712) / slots, the slot count with one feature iterating alone. The
256 cycles come from run latency with +slots=1: a lone feature takes 1,096
cycles, of which the fill takes 139 and eight rounds of 89 cycles 712, so
245 remain for the template, the retirement and the source's reply.

The copy's index checks take seven entries for the slot numbers and add
window_word, the highest word that a window bank accesses in a cycle, with
126 entries. The file list takes klt_sram_128x64.sv and
sim/models/fakeram7_128x64.v.

4 Runs
======

Sign-off runs the twelve runs of design.json in Verilator. They are
release 1.5's runs, and run errors takes case missing from
eco/slot7/cases/seven. make slot7-bench-assertions repeats them in four
states with the RTL's assertions and the index checks on, together with
the runs below.

=============================================================================== ==========================
Plusargs                                                                        Content
=============================================================================== ==========================
+test=max_iter +seed=13                                                         Release 1.4's cap cases
+test=short +seed=14 +cases=eco/low_power/cases/regrid                          Release 1.5's regrid case
+test=slots +seed=16 +slots=7 +case_override=eco/slot7/cases                    Every slot held
+test=refill +seed=15 +case_override=eco/slot7/cases                            A slot refilled under load
+test=latency +seed=17 +slots=7 +fill_delay=2150 +case_override=eco/slot7/cases Fills within the bound
+test=latency +seed=18 +slots=7 +fill_delay=3460 +case_override=eco/slot7/cases Fills past the bound
=============================================================================== ==========================

The results on the patched RTL are listed below. In Verilator the twelve
sign-off runs take 9 to 11 s together (make slot7-bench), with
bench_cycles_per_feature 512 and bench_cycles_per_iteration 64. The bench
group passes 15 of its 16 items, and the coverage group cannot run while
run converge fails.

=============================== ========== ====================================
Run                             Result     Reason
=============================== ========== ====================================
Sign-off runs but converge      pass
converge                        fail       Cap bookkeeping of the bench, below
max_iter                        fail       The same
regrid, refill                  pass
slots                           fail       11 requests transfer, 10 expected
latency within the bound        fail       544.56 cycles a feature, not 512
latency past the bound          pass       703.41 cycles a feature, section 5
=============================== ========== ====================================

Run converge is the locked run that fails on the derivative, and it stays
in the sign-off runs. At the end of the run, test max_iter cuts case cap_set
by a core reset. At seven slots the request port is still offering the
feature request of tag 15 when the reset comes. The bench completes that
cut packet after the reset, and the block drops it, as it drops every
packet that a reset cuts (section 4.4). The bench books a cap of 8 for it
all the same, and that cap is then matched to the record of tag 15 of case
cap_reset, which stops at its cap of 5:

::

    ERROR 84939344 core cycle 101968: cap: MAX_ITERATIONS after 5 iterations
    under a cap of 8: type 1 MAX_ITERATIONS cam 2 track 63171 tag 15 ...

The record equals the case's expected record. With fourteen slots the
request had transferred before the reset, so the weakness did not show.
Run errors with the locked case missing also fails at seven slots, as
section 2 gives, and is therefore played with seven/missing.

5 Disagreements with the specification
======================================

Run slots finds 11 feature requests transferred when all seven slots wait
for fills, where section 13.1 gives seven slots and the three-beat port
buffer, 10 in all, and section 13.5 says that req_tready falls after seven
requests. The request ingress holds one feature request in its output stage
while it waits for a slot (klt_request_ingress.sv), and the buffer behind it
takes three more. Releases 1.0 to 1.6 have the same stage. The run keeps
expecting 10 until the specification or the RTL changes.

Run latency finds that throughput starts to fall well inside the bound of
section 13.3. The latency case was run with fill delays from 16 to 10,000
cycles, with F the mean cycles from a request's transfer to its fill's last
beat. The slot count columns are section 13.3's (F + 712) / 7 and
(F + 1024) / 7, at least 512, with F as measured.

========== ============ ==================== ====================
F (cycles) Measured     Slot count           Measured over upper
========== ============ ==================== ====================
155        512.00       512                  0
1,128      506.29       512                  -1.1% (window not whole)
1,326      518.65       512                  +1.3%
1,923      522.67       512                  +2.1%
2,273      544.56       512                  +6.4%
2,523      577.18       512                  +12.7%
2,723      590.70       512 to 535.3         +10.4%
3,583      703.41       613.5 to 658.1       +6.9%
4,122      762.59       690.6 to 735.2       +3.7%
6,124      1,024.14     976.6 to 1,021.1     +0.3%
10,122     1,582.78     1,547.7 to 1,592.3   within
========== ============ ==================== ====================

The first loss shows between 1,128 and 1,326 cycles, where the bound is
2,560 less the template time. Far past the bound the measured figure
approaches the slot count within 1%, but near it the loss exceeds the slot
count by up to 13%. The source of run latency offers a request as soon as
a result frees a slot, so the features admitted together retire together,
and the next ones become ready together one fill latency later. The
argument of section 13.3 takes the average number of iterating features,
while throughput needs at least two at every moment. With fourteen slots
(release 1.5's RTL, +slots=14) the same run holds 512 cycles up to F =
3,640 and gives 515.43 at 4,132, against a bound of 6,144.

6 Mutants
=========

make slot7-mutant-test applies each mutant to a copy of the patched RTL
and repeats the eighteen runs of section 4 with the RTL's assertions off,
so that only the bench, its index checks and the cases can catch it. A run
that fails without a mutant (converge, max_iter, slots and latency within
the bound) cannot catch one. The mutants and the runs that catch them are
listed below.

===================== ======================================= ====== =====================================
Mutant                Change                                  Runs   First error in runs workload and refill
===================== ======================================= ====== =====================================
eighth_slot           Slot 7 given when all seven are held    9      INDEX FAIL allocate_slot, then no
                                                                     completion
slot6_top_words       Slot 6 on words 110 to 127 at both      11     INDEX FAIL window_word (126) only
                      ends
gate_closed_on_write  128-word wrapper's clock gate shut on   14     INDEX FAIL window_word (unknown),
                      writes                                         result mismatch
write_base_two_bits   Fill slot base from two slot bits       12     INDEX FAIL window_word (unknown),
                                                                     result mismatch
read_base_two_bits    Sample slot base from two slot bits     12     Result mismatch
table_index_two_bits  Scheduler tables indexed by two bits    12     Result mismatch, unexpected result
===================== ======================================= ====== =====================================

Every mutant is caught by runs workload, bounds, weights, hessian, errors,
stress, spacing, reset_core and refill, and all but eighth_slot by run
latency past the bound. slot6_top_words changes no record, because both
ends move together, so only the index check window_word catches it. The
sign-off bench leaves the index checks out, and there the RTL's own
assertion on words 126 and 127 must catch it. eighth_slot would also show
in run slots, which counts 16 transfers with it. Run latency cannot catch
it, since that run keeps at most seven features open. Run refill also catches release 1.5's
write-age mutant (the saturation test of one entry of window bank 3
inverted) in either entry, which run spacing catches in its lastword phase.

7 Index plants
==============

make slot7-index-plant runs +test=short once without a plant and once for
each planted value: 3 for the skid buffers and the tile block, 7 to 15 for
each of the nine slot numbers, and 126 and 127 for window_word. All 88
plants are caught, each reported first by its own check. With
SLOT7_PLANT_WEAKEN=1 the copy's range test passes the first value past the
end, and the 15 plants of 3, 7 and 126 go uncaught, so the target fails.

8 Open items
============

The open items are listed below.

* Runs slots and latency within the bound fail until section 13.1 or 13.3
  of the specification, or the RTL, changes (section 5).
* Runs converge and max_iter fail on the cap bookkeeping of the locked
  bench (section 4). The bench would have to book no cap for a request
  that completes a packet cut by a reset.
* The choice of the lowest free slot is not visible at the ports, and no
  run checks it.
* A window bank's held read flag kept through a core reset was tried by
  hand in four states and is caught by none of runs refill, reuse and
  reset_core. The four-state reset check of the release holds those flags
  (reset_registers.txt).
