.. ===========================================================================
.. runs.rst : table of Kokkola-KLT runs
.. ===========================================================================

=====================
Kokkola-KLT Run Table
=====================

Every run that decided something is listed below, with a record of its own
in this folder. Setup WNS is at SS and hold at FF, with derates and
uncertainty, from the flow's own timing up to routing and from the sign-off
command in runs R03 to R05 and R07 to R09. Area is the standard-cell area without macros.

===== ============================= ======== ====== ======== ======== ===== =========
Run   Stage reached                 WNS (ps) TNS    Hold     Overflow DRC   Area um2
===== ============================= ======== ====== ======== ======== ===== =========
R01   Global placement, F = 6       -30.3    -223   n/a      0        n/a   6,986
R01   Global placement, F = 8       -25.0    -86    n/a      0        n/a   6,987
R01   Global placement, F = 14      -26.9    -69    n/a      0        n/a   6,994
R02   Placement repair              +23.7    0      +9.0 SS  0        n/a   n/a
R02   Clock trees, repaired         +11.6    0      +5.6     0        n/a   n/a
R02   Global route, repaired        +16.9    0      +8.2     0        n/a   n/a
R02   Detailed route, ECO           +20.6    0      +7.8     0        0     9,163
R03   Whole sign-off                +31.2    0      +8.0     0        0     9,163
R04   Whole sign-off, recorded      +31.2    0      +8.0     0        0     9,163
R05   make signoff, clean clone     +31.2    0      +8.0     0        0     9,163
R06a  ECO stage, slots released     +28.5    0      +8.0     0        0     n/a
R06b  ECO stage, SRAMs 60 ps ahead  +23.8    0      +7.7     0        0     n/a
R06c  ECO stage, scan by leaf       +25.3    0      +6.8     0        0     n/a
R06d  ECO stage, hold margins       +20.9    0      +7.8     0        0     n/a
R06e  ECO stage, SRAMs 100/20 ps    +22.1    0      +7.6     0        0     n/a
R06f  ECO stage, one tap a net      +26.9    0      +6.1     0        0     n/a
R06g  ECO stage, tap reach 80 um    +17.5    0      +7.4     0        0     n/a
R07   Sign-off without bench        +40.3    0      +5.9     0        0     8,689
R08   Whole sign-off, recorded      +40.3    0      +5.9     0        0     8,689
R09   Release 1.0, clean clone      +40.3    0      +5.9     0        0     8,689
R10a  Release 1.1 ECO, sign-off     +40.3    0      +5.9     0        0     8,698
R10   Release 1.1 ECO, recorded     +40.2    0      +5.9     0        0     8,697
R11   Releases 1.0 and 1.1, clone   +40.2    0      +5.9     0        0     8,697
R13   Release 1.1 timed at 833 ps   -71.4    -14273 n/a      n/a      n/a   8,697
R14a  Grade, period alone           +2.4     0      +8.5     0        n/a   n/a
R14b  Grade, repair price, effort   -5.3     -39    +7.9     0        n/a   n/a
R14c  Grade, repair price           -4.2     -30    +6.6     0        n/a   n/a
R14d  Grade, price after the tree   -7.0     -61    +8.5     0        n/a   n/a
R14e  Grade, threshold swap         +19.5    0      +8.5     0        n/a   n/a
R14f  Grade, release 1.0's pins     -31.2    -1819  +7.7     0        n/a   n/a
R14g  Grade, routing floor -40 ps   +21.7    0      +7.8     0        n/a   n/a
R15a  Grade sign-off of R14a        +9.7     0      +8.1     0        0     8,778
R15   Grade sign-off, recorded      +21.5    0      +7.1     0        0     8,816
R16   Releases 1.0 to 1.2, clone    +21.5    0      +7.1     0        0     8,816
R17   Releases 1.0 to 1.2, SRAM     +20.8    0      +11.4    n/a      n/a   n/a
      checks derated
R18a  Spares, modes, flops free     +19.3    0      +7.6     0        n/a   n/a
R18b  Spare flops held after tree   +26.4    0      +7.9     0        n/a   n/a
R18c  R18b, seed 2                  +24.0    0      +7.5     0        n/a   n/a
R18d  Spares held from insertion    +25.3    0      +6.8     0        n/a   n/a
R18e  Clusters clear of slot rows   +25.3    0      +7.8     0        n/a   n/a
R18f  R18e, seed 2                  +26.8    0      +7.0     0        n/a   n/a
R18g  Flops held after port buffers +25.2    0      +7.8     0        n/a   n/a
R19   Release 1.3 sign-off,         +23.5    0      +7.2     0        0     8,874
      recorded
R20   Trial metal-only ECO groups   +22.7    0      +7.2     0        0     8,874
R21   Releases 1.0 to 1.3, clone    +23.5    0      +7.2     0        0     8,874
R22   Release 1.4 mapping, flow     +25.1    0      +7.8     0        0     8,874
      timing
R22d  R22, changed nets below M7    +25.2    0      +7.8     0        0     8,874
R23   Release 1.4 sign-off,         +21.9    0      +7.2     0        0     8,874
      recorded
R24a  Releases 1.0 to 1.4, clone    +21.9    0      +7.2     0        0     8,874
      no lock, five at once
R24   Releases 1.0 to 1.4, clone    +21.9    0      +7.2     0        0     8,874
R25   Release 1.4 power breakdown   n/a      n/a    n/a      n/a      n/a   n/a
R26a  Release 1.5 layout, flow      +25.2    0      +8.0     0        0     8,845
R26a  Release 1.5 sign-off          +31.3    0      +2.0     0        0     8,845
R26   Release 1.5 sign-off,         +31.3    0      +2.0     0        0     8,845
      recorded
R27   Releases 1.0 to 1.5, clone    +31.3    0      +2.0     0        0     8,845
R28a  Release 1.6 floorplan moved,  +15.0    0      +5.9     0        n/a   n/a
      global route
R28a  Release 1.6 floorplan flow,   +7.7     0      +7.3     0        n/a   n/a
      global route
R28b  R28a moved, final settings    +18.3    0      +7.4     0        n/a   n/a
R28b  R28a flow, final settings     +21.3    0      +7.9     0        n/a   n/a
R29a  Release 1.6 first layout      +26.1    0      +8.4     0        n/a   n/a
R29c  SRAM aims 55, 55 and 20 ps    +25.9    0      +6.2     0        n/a   n/a
R29e  Template aim 85 ps            +25.9    0      +6.2     0        n/a   n/a
R29f  Review fixes                  +26.6    0      +7.1     0        n/a   n/a
R29h  Reach to a net's pins         +23.3    0      +7.6     0        n/a   n/a
R29k  Spare scan enable drivers     +23.9    0      +6.9     0        0     8,826
R30a  Sign-off of R29e              +31.6    0      +6.0     0        0     n/a
R30b  Sign-off of R29i, electrical  +32.3    0      +7.3     0        0     n/a
      failed
R30   Release 1.6 sign-off,         +32.5    0      +7.7     0        0     8,826
      recorded
R31   Releases 1.0 to 1.6, clone    +32.5    0      +7.7     0        0     8,826
R33   Release 1.7 floorplan column, +26.8    0      +7.9     0        n/a   n/a
      global route
R33   Release 1.7 floorplan pairs,  +23.7    0      +7.3     0        n/a   n/a
      global route
R34a  Release 1.7 first layout      +25.3    0      +7.8     0        n/a   n/a
R34b  Scan enable tree repaired     +28.1    0      +7.7     0        n/a   n/a
R36   Release 1.7 sign-off,         +35.4    0      +7.7     0        0     7,836
      recorded, power open
R36a  Release 1.7 power stand-in    n/a      n/a    n/a      n/a      n/a   7,836
R37   Releases 1.0 to 1.7, clone    +35.4    0      +7.7     0        0     7,836
R38   Release 1.7 sign-off,         +35.4    0      +7.7     0        0     7,836
      corrected limits, recorded
R39   Release 1.7 probes of checks  n/a      n/a    n/a      n/a      n/a   n/a
R40   Releases 1.0 to 1.7, clone    +35.4    0      +7.7     0        0     7,836
R41a  Release 1.8, padding off      +32.8    0      +0.5     0        n/a   7,753
R41b  First stage early, output     +14.2    0      +3.6     0        n/a   n/a
      late, global route
R41c  First stage early             n/a      0      -18.2    519      n/a   n/a
R41e  Spares 20 a cluster, ECO      +13.0    0      +6.0     0        n/a   n/a
      hold margin 7 ps
R41f  ECO setup margin 20 ps        +20.4    0      +7.1     0        n/a   n/a
R41h  ECO power recovery            +25.4    0      +4.9     0        n/a   n/a
R41i  Every path offered, as R41h   +25.4    0      +4.9     0        n/a   7,709
R42   Release 1.8 sign-off of R41f, n/a      n/a    n/a      n/a      n/a   n/a
      stopped
R44   Release 1.8 sign-off,         +25.4    0      +4.9     0        0     7,709
      recorded, power goal missed
R45   Releases 1.0 to 1.8, clone    +25.4    0      +4.9     0        0     7,709
===== ============================= ======== ====== ======== ======== ===== =========

R03 failed only its record check, because runs/signoff.csv did not exist
yet. R04 is the same layout run with --record and ends in SIGNOFF PASS.
R05 is make signoff in a fresh clone of commit 0423744, which rebuilt the
block from the RTL and ended in SIGNOFF PASS,
its record check matching runs/signoff.csv on all 17 figures, and all five
project checks passing. The lock check was not applicable there, because the
clone had no locked limits beside it. R01 area is the movable area at global
placement, taps included.

R06a to R06g are layouts from the RTL that judged one change each (Runs
R06 and R07: Released Slots and Hold Burden), and R06f was kept. R07 is the
sign-off command on that layout with the bench groups left out, and R08 the
whole sign-off of the same layout, in this checkout with the locked limits
beside it, which ends in SIGNOFF PASS and wrote runs/signoff.csv. The flow's
setup figures after routing run 12 to 14 ps below the sign-off's, because the
flow's own extraction is more pessimistic than the sign-off's.

R09 is the release run: make signoff in a fresh clone of commit c949f6a at
a place where the locked limits lie beside it, so the lock check applied. It
rebuilt the block from the RTL to GDS and the views, ran the whole sign-off
and the project checks in 1,988 s (33 minutes), and ended in SIGNOFF PASS
(29 passed), with the record check matching runs/signoff.csv on all 17
figures and all five project checks passing.

R10a and R10 are whole sign-off runs of release 1.1, the handoff mask ECO
on the layout of R09 (Run R10: Handoff Mask ECO on the Released Layout).
R10a failed only its equiv check, on two registers whose cones were not
copied, and R10 ends in SIGNOFF PASS and wrote the kokkola_klt_handoff rows
of runs/signoff.csv.

R11 is the release run of release 1.1: make signoff in a fresh clone of
commit 7adc5e9, placed beside the locked RTL and limits so that the lock
check applied to both configurations. It rebuilt release 1.0 from the RTL
to GDS and views, signed it off (SIGNOFF PASS, 29 passed, record 17 of 17)
and passed its five project checks, then built the ECO from that layout,
signed it off (SIGNOFF PASS, 30 passed, record 17 of 17, frozen 11 of 11,
goals 6 of 6) and passed its five project checks, in 4,074 s. The row gives
release 1.1's figures, and release 1.0's equal those of R08.

R12 ran only the groups lock, design, bench, coverage and mutants of
release 1.1, once with the default draw and once with --seed 2, after the
ECO's bench gained the tests for the second draw's survivors. Its layout is
that of R11, so the row is left out of the table. Both passed, with 27 of
30 and 18 of 20 mutants caught by the default draw and 28 of 30 and 19 of
20 by the second.

R13 timed release 1.1's layout at 833 ps without repair (Run R13:
Feasibility of the 1.2 GHz Grade). R14a to R14g are the grade's layouts
(Run R14: Layouts of the 1.2 GHz Grade). Their WNS is the worst class
slack by scripts/timing_classes.tcl with the functional constraints where
the layout was routed, and the flow's own figure otherwise (R14b to R14d
after routing, R14f at global route, where test_mode paths that sign-off
does not time at 833 ps lead). R15a is the whole sign-off of R14a, which
passed every check but the record, since the grade had no row in
runs/signoff.csv yet. R15 is the whole sign-off of R14g with --record,
which ends in SIGNOFF PASS (Run R15: Sign-off of the 1.2 GHz Grade).

R16 is the release run of release 1.2: make signoff in a fresh clone of
commit f5232d6 beside the locked RTL, testbench and limits, in 6,574 s. It
rebuilt the three layouts bit for bit equal to those of this checkout and
ended in SIGNOFF PASS for release 1.0 (29 passed), release 1.1 (30 passed)
and release 1.2 (29 passed, record applying), with the five project checks
passing on each layout. Further DRC seeds on release 1.1's GDS (seeds 2 to
19) covered 215 of the 336 windows, and on the grade's GDS (seeds 2 to 10)
205, all with 0 violations. The runs stopped at the end of the session, as
each seed added fewer than three new windows.


R17 timed the final layouts of releases 1.0 to 1.2 with release 1.3's
derated SRAM setup and hold checks, by the class script alone; its row
gives the worst SRAM input over the three, +20.8 ps setup (release 1.2)
and +11.4 ps hold (releases 1.0 and 1.1) (Run R17: Released Layouts with
Derated SRAM Checks). R18a to R18g are release 1.3's layouts, with the
flow's figures after the ECO stage, and R18e and R18f the final settings on
two placement seeds (Run R18: Layouts of Release 1.3 with Spare Cells).
R19 is the whole sign-off of R18g with --record, which ends in SIGNOFF PASS
(Run R19: Sign-off of Release 1.3 with Spares), after R19a on R18e had
failed port_buffers on three scan outputs. R20 is the trial metal-only ECO
on a copy of R18g, whose groups logic, timing, layout and decks and whose
goals pass with no cell added or moved and 45 nets rerouted (Run R20:
Trial Metal-Only ECO on Release 1.3 Spares). DRC runs with further seeds on
release 1.0's GDS (seeds 2 to 5) brought its coverage to 161 of the 336
windows, and on release 1.3's GDS the run of R19 and seeds 2 to 7 covered
183, all with no violation. Those runs took about 40 minutes each on one
core and stopped at the session's time budget.

R21 is the release run of release 1.3: make signoff in a fresh clone of
commit eb3179f beside the locked RTL, testbench and limits, in 9,228 s. It
rebuilt the four layouts bit for bit equal to those of this checkout and
ended in SIGNOFF PASS for release 1.0 (29 passed), release 1.1 (30 passed),
release 1.2 (29 passed) and release 1.3 (29 passed, record applying on 17
figures), with the five project checks passing on each layout and the spare
check on release 1.3's.

R22 is release 1.4's mapping onto a copy of release 1.3's routed database
(Run R22: Release 1.4 Mapping on Release 1.3's Spares): 23 spares take the
change with no cell added, moved, resized or removed, 46 nets rerouted
against the goal of 86, and the groups logic, timing, layout, decks, frozen
and placement pass. R23 is release 1.4's whole sign-off, recorded in
runs/signoff.csv with --record, which ended in SIGNOFF PASS with 29 checks
passed: setup +21.9 ps at SS, hold +7.2 ps at FF, power 74.8 mW, IR drop
1.72%, no DRC violation on the default windows (runs/r23_maxiter_signoff.txt).

R24a was make signoff in a clean clone of commit f12d616 placed where the
locked files do not lie beside it, so the lock check did not apply. It
rebuilt the five layouts bit for bit equal to those of this checkout and
ran the five sign-offs at once with three checks each. Releases 1.0, 1.2,
1.3 and 1.4 ended in SIGNOFF PASS and the project checks passed on all five
layouts, but release 1.1's routing check lost a 6.2 GB process to the
kernel's out-of-memory killer and failed, so the run failed (3,872 s).
make signoff since runs at most three sign-offs at once
(SIGNOFF_RELEASE_RUNS), the next starting when one ends.

R24 is the release run of release 1.4: make signoff in a clean clone of
commit 5923209 beside the locked RTL, testbench and limits, with make -j 2,
in 6,744 s (1 h 52 min: synthesis, the five layouts and their views took 6
minutes, the sign-offs 104 minutes, three at once and then two, and the
project checks the rest). It rebuilt the five layouts with final DEF and GDS bit for bit
equal to those of this checkout (release 1.0 a94373b5, release 1.1
a4298da6, release 1.2 1718cc17, release 1.3 f4603072, release 1.4 573cb572,
the first digits of the DEF's SHA-256); the views differ only in the
SPEF files' date lines, the checksums that list them and the tools' logs.
All five configurations ended in SIGNOFF PASS with the lock and record
checks applying: release 1.0 29 passed, release 1.1 30 (frozen 11 of 11,
goals 6 of 6), release 1.2 29, release 1.3 29 and release 1.4 30 (frozen
11 of 11, goals 6 of 6, record 17 of 17). The five project checks passed on
every layout, the spare check on release 1.3's, and on release 1.4's the
check that the final database is the mapping's output and the spare check
after an ECO (23 used, 851 free, 25.70 um to a free flop). The excerpt is
runs/r24_release_run.txt. Release 1.4's bench runs in this sign-off carry
the iteration cap assertion (review row Q9), which the sign-offs of R23
did not. DRC runs with seeds 2 to 12 on release 1.4's GDS (the drc check
alone, one job each, in this checkout, whose layout equals R24's) passed,
and with R24's default draw covered 209 of the 336 windows
(scripts/drc_windows.py); seeds 10 to 12 added four or five windows each.

R25 breaks release 1.4's power at TT on the workload (74.78 mW, run R23)
down by macro, with each macro's enabled cycles, and by cell group and unit
(Run R25: Power Breakdown of Release 1.4). The macros take 53.42 mW, 29.1
mW of it at their clock pins on every cycle.

R26a is release 1.5's first layout (Run R26: Release 1.5 Layout and
Sign-off): release 1.4's function with a clock gate at each SRAM and grid
read reuse, laid out by release 1.3's stages in 2 min 34 s with setup
+25.2 ps and hold +8.0 ps in the flow's timing and no overflow. Its whole
sign-off passed every check but the record check, which had no row yet,
with 51.03 mW at TT. R26 is the same layout's whole sign-off with
--record, and the breakdown after the change stands beside R25's in the
plan's section 14.8.

R27 is the release run of release 1.5: make signoff in a clean clone of
commit 8d8e79d beside the locked RTL, testbench and limits, with make -j 2,
in 6,419 s (1 h 47 min: the six layouts and their views took 7 minutes,
the sign-offs 97 minutes, three at once twice, and the project checks the
rest). It rebuilt the six layouts with final DEF and GDS bit for bit equal
to those of this checkout (release 1.0 a94373b5, release 1.1 a4298da6,
release 1.2 1718cc17, release 1.3 f4603072, release 1.4 573cb572, release
1.5 73767789, the first digits of the DEF's SHA-256). All six
configurations ended in SIGNOFF PASS with the lock and record checks
applying: release 1.0 29 passed, release 1.1 30, release 1.2 29, release
1.3 29, release 1.4 30 and release 1.5 29 (goals 4 of 4, record 17 of 17).
The five project checks passed on every layout, the spare check on
releases 1.3 and 1.5, and on release 1.4's the final-database check and the
spare check after an ECO. The excerpt is runs/r27_release_run.txt. DRC
runs with seeds 2 to 7 on release 1.5's GDS (the drc check alone, one job
each, in this checkout, whose layout equals R27's) passed, and with R27's
default draw covered 184 of the 336 windows (scripts/drc_windows.py);
seeds 6 and 7 added 11 and 8 windows.

R28a and R28b took release 1.6's two floorplans on its outline through
global route (Run R28: Floorplans of Release 1.6 on Its Outline); their
timing is the flow's after the repair that follows global route. R29a to
R29k are release 1.6's layouts, each from the RTL, and R30a, R30b and R30
whole sign-offs of three of them (Runs R29 and R30: Release 1.6 Layouts and
Sign-off). Rows R29b, R29d, R29g, R29i and R29j, whose flow figures were
not kept or equal a neighbour's, are described there. R30 is the whole
sign-off of R29k's layout with --record, which ended in SIGNOFF PASS with
28 checks passed at 51.01 mW; R30b had failed only the electrical check,
on 19 spare scan enables at up to 0.359 ns at SS.

R31 is the release run of release 1.6: make signoff in a clean clone of
commit 382dc49 beside the locked RTL, testbench and limits, with make -j 2,
in 14,498 s (4 h 1 min): the seven layouts and their views took 17 minutes, with
DRC runs of this checkout beside them, and the sign-offs ran three at once
in three rounds, release 1.6's alone in the last. Each sign-off took 4,296
to 4,621 s (72 to 77 minutes) against R27's 2,722 to 3,014 s; five
single-core DRC runs of this checkout ran beside the first round for its
first 20 minutes, and release 1.6's took 4,296 s alone. The run therefore
took an hour longer than the three hours that release 1.6 aims at. It
rebuilt the seven layouts with final DEF and GDS bit for bit equal to
those of this checkout (release 1.0 a94373b5, release 1.1 a4298da6,
release 1.2 1718cc17, release 1.3 f4603072, release 1.4 573cb572, release
1.5 73767789, release 1.6 c04360be, the first digits of the DEF's SHA-256).
All seven configurations ended in SIGNOFF PASS with the lock and record
checks applying: release 1.0 29 passed, release 1.1 30, release 1.2 29,
release 1.3 29, release 1.4 30, release 1.5 29 and release 1.6 29. The five
project checks passed on every layout, the spare check on releases 1.3,
1.5 and 1.6, and on release 1.4's the final-database check and the spare
check after an ECO. The excerpt is runs/r31_release_run.txt.

R33 took release 1.7's two floorplans on its outline through global route
(Run R33: Floorplans of Release 1.7 on Its Outline), and the column
floorplan was chosen before any detailed routing. R34a and R34b are
release 1.7's layouts on it (Runs R34: Release 1.7 Layouts). R34a's
sign-off checks of slack, electrical and clocks failed electrical on one
net of the scan enable tree, 0.365 ns of slew against 0.32 ns, which the
flow's modes do not time. R34b repairs that tree after global route and
passes the three checks with +35.4 ps of setup and +7.7 ps of hold, and the
project and spare checks pass on it.

R32 is release 1.7's trial synthesis (Run R32: Trial Synthesis of Release
1.7) and R35 its fill latency sweep (Run R35: Fill Latency of Release 1.7),
neither a layout. R36 is the whole sign-off of R34b with --record (Run R36:
Release 1.7 Sign-off): 25 checks pass with the lock applying, and power, ir
and goals fail because the locked limits give a macro power for
fakeram_256x64, which release 1.7 does not have. Those three stand open in
signoff/pending on tool rows. R36a measures them with a configuration that
lacks only that entry: 50.40 mW, 1.38% IR drop, every goal met.

R37 is the release run of release 1.7: make -j 2 signoff in a clean clone
of commit d3968d8 with the lock beside it, in 5,091 s. It rebuilt every
release, found releases 1.0 to 1.6 equal to runs/release_hashes.tsv (21 of
21 files), rebuilt release 1.7's layout bit for bit (DEF a5647604), signed
release 1.7 off whole (26 checks passed, SIGNOFF OPEN on the tool rows of
power, ir and goals, so make exited 2) and passed the project checks of all
eight layouts with the spare checks and release 1.7's stand-in power run.
The excerpt is runs/r37_release_run.txt.

R38 is the whole sign-off of R34b with --record under release 1.7's locked
limits as corrected, which list only the macros that the release has (Run
R38: Release 1.7 Sign-off under the Corrected Limits). It ends in SIGNOFF
PASS with 28 checks passed: 50.40 mW and 1.38% IR drop, R36a's figures.
R39 shows the latency runs' lower limit and the reset register check each
failing on a planted input (Run R39: Probes of Release 1.7 Checks).

R40 is the release run of release 1.7 as signed off: make -j 2 signoff in a
clean clone of commit 050e2a5, 4,539 s, exit 0. Releases 1.0 to 1.6 equal
the hash table, release 1.7 rebuilt bit for bit and ended in SIGNOFF PASS
(29 checks), and every release's project checks passed
(runs/r40_release_run.txt). R41a to R41d are release 1.8's layouts (Runs
R41: Release 1.8 Layouts). R41a's, R41c's and R41e's figures are sign-off's
slack check, R41b's the flow's at global route and R41f's the flow's final
timing; R41d rebuilt R41a bit for bit. R41h and R41i gave setup slack
to power at the ECO stage, with the same layout, and R41i is release 1.8's
layout. R44 is its whole sign-off with --record (Run R44: Release 1.8
Sign-off): every check but the power goal (50.556 mW against 50.4)
passes. R42, on R41f, was stopped before its last checks.

R45 is the release run of release 1.8: make -j 2 signoff in a clean clone
of commit 97afcd9. Releases 1.0 to 1.7 equal the hash table (24 of 24
files), release 1.8 rebuilt bit for bit (DEF a155dc40), and its whole
sign-off ended in SIGNOFF OPEN with 28 checks passed and the power goal
open on its tb/pending row, so make exited 2 after 5,710 s; the project
checks passed on all nine layouts (runs/r45_release_run.txt). DRC of
release 1.8 ran on R44's default draw and seeds 2 to 12 (signoff run
signoff/kokkola_klt_slot7_hold.toml --only drc --seed N, one core each),
all with no violation: 57, 40, 24, 11, 15, 12, 8, 7, 2, 2, 2 and 3 new
windows, 183 of 285 (scripts/drc_windows.py --grid 19x15). Of the 102
never drawn, 78 lie over a macro and 24 in the logic, 16 of those in the
west and east edge columns.

