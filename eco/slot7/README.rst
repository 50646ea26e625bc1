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
cases.patch             Case generator only: cases missing and cap_set at
                        seven slots, cases slots, latency and refill, and
                        a slot count check on the cases that it writes
tb.patch                Bench copy: runs slots, latency and refill, their
                        plusargs, the file list and the index checks
cases/                  The cases of cases.patch as the generator writes
                        them, never edited by hand
mutants/                Mutants of the new logic for slot7-mutant-test
index_plant.sh          Planted index values for slot7-index-plant
latency_sweep.sh        Run latency over a list of fill delays
probes/                 Planted inputs for slot7-probes (run R39)
bench.mk                Model, case, bench, plant, mutant, sweep and
                        probe targets, and the list of known misses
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
seven/cap_set   10       10      The first ten features of case cap_set, under a
                                 cap of 2
slots           27       27      14 requests with fills in order, then behind a
                                 global configuration 13 requests whose first fill
                                 serves the seventh, so six retire FILL_MISSING
latency         96       96      Features of eight iterations within the spacing
                                 bound, each fill after its request
refill          17       17      Two rounds of seven features of eight iterations
                                 and a refill of the first slot to free, with a
                                 broken fill between the rounds
bunched         96       96      Case latency's structure from another draw, for
                                 run bunched
dropped         8        8       Six features of eight iterations, request A with
                                 its fill left out and request B with its fill.
                                 The records are those of eight slots
=============== ======== ======= ==================================================

Case dropped breaks the rule of section 13.1 by one slot on purpose, and
the generator writes it only when it needs exactly eight slots by the count
above. At seven slots B's fill is dropped, A and B stay held, and the bench
expects the records of the six features only.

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

Case cap_set was also written for fourteen slots. Run max_iter, and run
converge at its end, reset the block after four of its sixteen results. At
seven slots the request of tag 15 is then still offered with req_tready low,
behind seven held slots, the output stage and the full buffer. The
block is right to ignore it (Kokkola-KLT Interface Specification, section
13.4), but the locked bench books a cap for it, which it matches to the
record of tag 15 of case cap_reset. seven/cap_set keeps the first ten
features, so that at most six are open at the reset and every request has
transferred. The locked case is played unchanged in the known misses of
section 4.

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
+test=bunched         Case short, then run latency on case bunched, whose
                      first seven requests are held until case short has
                      retired
+test=dropped         Case dropped, a core reset with A and B held, then
                      case short
+slots=N              Slot count of the design (14 if absent)
+fill_delay=N         Cycles from a request's transfer to the offer of its
                      fill header in a timed case (16 if absent)
+fill_bound=N         Fill latency bound of run latency in cycles (1,100
                      if absent)
+case_override=DIR    A case found in DIR is played in place of the case
                      of that name
+plant_value=N        Value of a planted index (the first past the end if
                      absent)
===================== ===================================================

Run refill plays the case once, then again with its fills held until the
request stream stops, so that every slot waits for a fill and requests wait
in the port buffer when a core reset comes (section 13.4). Case short must
then be exact.

Run slots expects exactly slots + 4 feature requests to transfer while
every slot waits for its fill (seven slots, the request ingress's output
stage and three buffer beats, 11 in all), and the next one to stay offered
with req_tready low.

Run dropped finds B as the feature of the case's last fill. When B is
request +slots or later, no record may come for A or B, and the whole fill
of B must transfer before the first of the six retires. The six must then
be exact, and after 6,000 cycles with no record the run resets the core and
plays case short. With more slots B holds one at its header, and the run
expects the case's own records.

Run latency takes the fill latency L at the ports, from a request's
transfer to that of its fill's last beat, leaving out start-up and drain,
as section 13.3 counts it. Its limits are listed below. The 1% within the
bound covers the throughput window, which near the bound can miss a whole
retirement period (506.3 cycles a feature at L = 1,128).

=========================== =====================================================
Fill latency                Check
=========================== =====================================================
Every L at most +fill_bound At most 512 cycles a feature and 64 an iteration,
                            each +1%
Past the bound              At least 512 cycles and (L + 1,024) / slots, each -2%
Mean L of 6,000 or more     Within 2% of (L + 1,024) / slots
=========================== =====================================================

The copy's index checks take seven entries for the slot numbers and add
window_word, the highest word that a window bank accesses in a cycle, with
126 entries. The file list takes klt_sram_128x64.sv and
sim/models/fakeram7_128x64.v.

4 Runs
======

Sign-off runs the twelve runs of design.json in Verilator. They are
release 1.5's runs, with cases missing and cap_set taken from
eco/slot7/cases/seven by runs errors and converge. make
slot7-bench-assertions repeats them in four states with the RTL's
assertions and the index checks on, together with the runs below.

================================================================================================ ================================
Plusargs                                                                                         Content
================================================================================================ ================================
+test=converge +seed=2                                                                           Locked cases, known miss
+test=max_iter +seed=13                                                                          Release 1.4's cap cases, known
                                                                                                 miss
+test=max_iter +seed=13 +case_override=eco/slot7/cases/seven                                     The cap cases with seven/cap_set
+test=short +seed=14 +cases=eco/low_power/cases/regrid                                           Release 1.5's regrid case
+test=slots +seed=16 +slots=7 +case_override=eco/slot7/cases                                     Every slot held
+test=refill +seed=15 +case_override=eco/slot7/cases                                             A slot refilled under load
+test=latency +seed=17 +slots=7 +fill_delay=800 +fill_bound=1100 +case_override=eco/slot7/cases   Fills within the bound
+test=latency +seed=18 +slots=7 +fill_delay=6000 +fill_bound=1100 +case_override=eco/slot7/cases Fills far past the bound
+test=bunched +seed=20 +slots=7 +fill_delay=800 +fill_bound=1100 +case_override=eco/slot7/cases   Bunched start within the bound
+test=dropped +seed=19 +slots=7 +case_override=eco/slot7/cases                                    Dropped fill, held pair
================================================================================================ ================================

The known misses are listed in bench.mk with their reasons. The target
passes only when exactly these runs fail and every other run passes, and
slot7-mutant-test judges its runs without a mutant the same way. They are
listed below.

===================== =========================================================
Known miss            Reason
===================== =========================================================
converge, seed 2      The bench books a cap for the request of locked case
                      cap_set still offered at the reset (section 2)
max_iter, seed 13     The same cut of locked case cap_set
===================== =========================================================

Both runs end with the error below. The record equals the case's expected
record, and the cap of 8 is the one booked for the request that the block
never took.

::

    ERROR 84939344 core cycle 101968: cap: MAX_ITERATIONS after 5 iterations
    under a cap of 8: type 1 MAX_ITERATIONS cam 2 track 63171 tag 15 ...

The results on the patched RTL are listed below. The twelve sign-off runs
pass in Verilator (signoff groups lock, design, bench and coverage, 16 of
16 bench items), with bench_cycles_per_feature 512 and
bench_cycles_per_iteration 64. make slot7-bench-assertions passes 20 of its
22 runs in about 16 s, with the two known misses failing.

=============================== ========== ======================================
Run                             Result     Figures
=============================== ========== ======================================
Sign-off runs                   pass       converge on seven/cap_set
converge, max_iter              known miss Locked case cap_set
max_iter on seven/cap_set       pass
regrid, refill                  pass
slots                           pass       11 transfers in both phases
latency within the bound        pass       L at most 1,017, 509.97 cycles
latency far past the bound      pass       L = 6,122.5, 1,023.00 against 1,020.9
bunched                         pass       L = 925.8 (at most 1,019), 509.97
                                           cycles a feature, 63.75 an iteration
dropped                         pass       B's fill taken in 102 cycles,
                                           fill_tready low in 2, six results
=============================== ========== ======================================

Run bunched meets the bound of section 13.3 with a bunched start, at
509.97 cycles a feature against the limit of 512 plus 1%. Its window leaves
out the first 16 results as run latency does, so it judges the steady state
that follows the bunched start. Both new checks were seen to fail on a bad
input. Run dropped with +slots=8 expects the case's records and ends with
the FILL_MISSING record of A and B's result missing. Run bunched with
+fill_delay=2150 +fill_bound=3000 fails its within-bound limit (L at most
2,279, 542.83 cycles a feature and 67.85 an iteration).

make slot7-latency-sweep plays run latency at eleven fill delays from 500
to 10,000 cycles, four at once, and prints a table of the delay, L (mean
and maximum), cycles per iteration and per feature, and (L + 1,024) / 7.
make slot7-latency-sweep-fourteen plays the same bench on release 1.5's
RTL at fourteen slots. Run R35 records both.

5 Specification
===============

Runs slots and latency follow the Kokkola-KLT Interface Specification,
sections 13.1 and 13.3, as corrected by the design review's rows D1 to D4.
Run R35 gives every figure of the table of section 13.3 to its printed
digits, and the loss near the bound of up to 14% above (L + 1,024) / 7
(13.9% at L = 2,523, 577.18 against 506.7). Run latency checks that loss
only from below.

6 Mutants
=========

make slot7-mutant-test applies each mutant to a copy of the patched RTL
and repeats the twenty runs of section 4 with the RTL's assertions off,
so that only the bench, its index checks and the cases can catch it. The
runs without a mutant must match the known misses, and those two cannot
catch one. The mutants and the runs that catch them are listed below,
out of the 18 runs that pass without a mutant.

===================== ======================================= ====== =====================================
Mutant                Change                                  Runs   First error in run refill
===================== ======================================= ====== =====================================
eighth_slot           Slot 7 given when all seven are held    12     INDEX FAIL allocate_slot
slot6_top_words       Slot 6 on words 110 to 127 at both      15     INDEX FAIL window_word (126)
                      ends
gate_closed_on_write  128-word wrapper's clock gate shut on   18     INDEX FAIL window_word (unknown)
                      writes
write_base_two_bits   Fill slot base from two slot bits       16     INDEX FAIL window_word (unknown)
read_base_two_bits    Sample slot base from two slot bits     16     Result mismatch
table_index_two_bits  Scheduler tables indexed by two bits    16     Unexpected result
===================== ======================================= ====== =====================================

Every mutant is caught by runs workload, bounds, weights, hessian, errors,
converge, spacing, stress, reset_core, max_iter on seven/cap_set, slots and
refill. Runs reuse and regrid catch only gate_closed_on_write. Both latency
runs catch every mutant but eighth_slot, which they cannot reach because
they keep at most seven features open. Run slots now passes without a
mutant and catches all six, eighth_slot among them. slot6_top_words changes
no record, because both ends move together, so only the index check
window_word catches it. The sign-off bench leaves the index checks out, and
there the RTL's own assertion on words 126 and 127 must catch it. Run
refill also catches release 1.5's write-age mutant (the saturation test of
one entry of window bank 3 inverted) in either entry, which run spacing
catches in its lastword phase.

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

* Runs converge and max_iter on the locked cases stay known misses while
  the locked bench books a cap for a request that has not transferred
  (section 4). The sign-off converge run passes on seven/cap_set only.
* Past the bound, run latency's lower limit (512 cycles and
  (L + 1,024) / slots, less 2%) fails only on a planted slot count, because
  +slots sets both the features held open and the limit. Run R39 (make
  slot7-probe-latency-limit) plants six slots for the limit with seven
  held open, and the run fails on that limit alone.
* The within-bound latency run has L at most 1,017. No run has L between
  that and 1,100 cycles, and every latency run uses one seed.
* Run bunched and the within-bound run latency both use a fill delay of
  800. No bunched start was played with L between 1,019 and 1,100 cycles.
* Run dropped shows one arrangement of the held pair, with A in slot 6 and
  B in the ingress's output stage.
* The choice of the lowest free slot is not visible at the ports, and no
  run checks it.
* A window bank's held read flag kept through a core reset was tried by
  hand in four states and is caught by none of runs refill, reuse and
  reset_core. The four-state reset check of the release holds those flags
  (reset_registers.txt), and run R39 (make slot7-probe-reset-flag) shows it
  failing on bank 0's flag kept through the reset, with no other register
  or output unknown.
