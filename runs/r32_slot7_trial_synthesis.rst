.. ===========================================================================
.. r32_slot7_trial_synthesis.rst : first synthesis of release 1.7's RTL
.. ===========================================================================

==============================================
Run R32: Trial Synthesis of Release 1.7
==============================================

1 Design
========

Release 1.7 holds seven feature slots in place of fourteen. Each window bank
is a fakeram7_128x64 (16.72 x 21.6 um) behind a new wrapper,
klt_sram_128x64, with the same SRAM clock gate as release 1.5's 256x64
wrapper. Slot s takes words 18 s to 18 s + 17, so the banks use words 0 to
125. The window addresses are 7 bits wide from the fill ingress to the bank
pins, and slot numbers keep their 4 bits. The scheduler, the template
unit's inverse table and the window origins shrink to seven entries. No
stage is added to the sample path.

Run R32 synthesizes the patched sources (eco/slot7/rtl.patch on release
1.5's patched copy) with the project's synthesis step and release 1.6's
settings, and compares the netlist with release 1.6's
(build/kokkola_klt_compact/synth).

2 Runs
======

The committed settings list fakeram_256x64 as the window memory, so the
trial used a settings file of its own in the build folder. It sources
flow/settings_compact.tcl, replaces fakeram_256x64 by fakeram7_128x64 in
the SRAM masters, rebuilds the Liberty, LEF and corner lists from them, and
runs on four threads. The commands were:

::

    make slot7-sources
    make BUILD_DIR=build/kokkola_klt_slot7_trial \
         RTL_FILES="<files of eco/slot7/design.json>" \
         FLOW_GRADE=build/kokkola_klt_slot7_trial/settings_trial.tcl synth TOOL_THREADS=4

The synthesis took 20 s of CPU and ended with its own proof from the design
as read to the netlist. Its warnings are release 1.6's, with the slot
tables now read past entry 6 in place of entry 13. Its figures beside
release 1.6's are listed below. The slack is the synthesis's estimate of
the layout, and the worst path is timed by ideal clocks before any repair.

=============================== ============== ==============
Figure                          Release 1.6    Release 1.7
=============================== ============== ==============
Cells, macros included          43,337         39,523
Registers                       12,318         10,774
Area, macros included           16,617.3 um2   14,502.8 um2
Estimated slack at 833 ps       0 ps           +1 ps
Worst path, ideal clocks        -80.3 ps       -60.6 ps
=============================== ============== ==============

3 Results
=========

The counts below include the nine macros. Registers keep their unit's
name in the flat netlist, so their counts are exact. Combinational cells
carry no unit, and each was given to the units whose registers, macro pins
or ports it drives, split evenly where it drives more than one. The cell
and area columns of a unit are therefore estimates, and a unit whose logic
did not change can move by a few percent between two syntheses. The row
of the top and resets holds the port registers, the skid buffers and the
reset synchronizers.

===================== ============== ============== ============= ============= ============== ==============
Unit                  Cells, 1.6     Cells, 1.7     Flops, 1.6    Flops, 1.7    Area 1.6 (um2) Area 1.7 (um2)
===================== ============== ============== ============= ============= ============== ==============
Scheduler             8,900          6,285          2,882         2,056         1,486.0        1,038.5
Template unit         7,897          7,372          2,586         2,047         1,328.7        1,170.3
Window gather         4,487          4,149          1,581         1,404         796.2          722.1
Fill ingress          1,854          1,806          621           619           308.9          307.2
Translation update    6,026          5,694          755           755           831.6          774.1
Grid interpolator     4,612          4,826          516           516           635.9          664.0
Request ingress       1,799          1,802          910           910           348.0          347.4
Residual accumulator  1,125          1,053          249           249           165.7          157.1
Sample generator      1,036          1,057          133           133           136.4          138.9
Pixel bus             1,546          1,547          1,026         1,026         322.6          322.6
Top and resets        4,046          3,923          1,059         1,059         625.6          604.9
Standard cells        43,328         39,514         12,318        10,774        6,985.7        6,247.1
Macros                9              9              0             0             9,631.6        8,255.6
All                   43,337         39,523         12,318        10,774        16,617.3       14,502.8
===================== ============== ============== ============= ============= ============== ==============

Seven slots save 1,544 flops, exactly the entries that go. The scheduler
loses 826 (seven entries of 118 bits: state, status, camera, track, tag,
position, count, residual and handoff), the template unit 539 (seven
inverse Hessians of 77 bits), the window gather 177 (seven window origins
of 24 bits, one bit of each of the eight pending write addresses and one of
the S4 slot base), and the fill ingress 2 (the slot base and the write
address). The clock gates fall from 121 to 93, four for each slot. In all
3,814 standard cells (8.8%) and 738.6 um2 of cell area (10.6%) go, and the
four window banks take 1,375.9 um2 less (343.985 um2 each in place of
687.971 um2), so the synthesized area falls by 2,114.5 um2 (12.7%).

4 RTL checks
============

Release 1.5's bench runs, with a file list that takes klt_sram_128x64.sv
and sim/models/fakeram7_128x64.v, were run on the patched RTL in four
states with the RTL's assertions on (scripts/run_release_bench.sh, the
twelve runs of eco/slot7/design.json and the two extra runs of make
lowpower-bench-assertions). Eleven of the fourteen pass, among them
workload, weights, bounds, hessian, spacing, reuse, order, both reset runs,
stress and the regrid case. Within the spacing bound the bench measures
64.00 cycles per iteration and 512.00 per eight-iteration feature, as with
fourteen slots. The three failures are listed below. Release 1.5's RTL
passes all fourteen runs with the same bench.

=================== =======================================================
Run                 Outcome at seven slots
=================== =======================================================
errors              Case errors passes. Case missing stops after 200,000
                    cycles with nine FILL_MISSING results open. Its groups
                    hold up to 13 requests without fills, and at seven
                    slots the fill of a request that still waits in the
                    port buffer is dropped (Kokkola-KLT Interface
                    Specification, section 13.1).
converge, max_iter  One error each, in case cap_reset. The bench expects a
                    cap of 8 for tag 15, whose record (MAX_ITERATIONS
                    after 5 iterations) equals the case's expected record.
                    At seven slots the port is still offering case
                    cap_set's request of tag 15 when the core reset comes.
                    The source completes that cut packet after the reset,
                    and the block drops it, as it drops every packet cut
                    by a reset. The bench books a cap for it all the same,
                    and that cap is then matched to case cap_reset's tag
                    15.
=================== =======================================================

The sign-off groups design and bench of signoff/kokkola_klt_slot7.toml
(``signoff run signoff/kokkola_klt_slot7.toml -j 4 --only design,bench
--out build/signoff/slot7_rtl_design_bench``) give the same picture. The
design group passes (14 of 14 items), and the bench passes 14 of its 16
items with bench_cycles_per_iteration 64 and bench_cycles_per_feature 512.
It fails the converge and errors runs for the two reasons above.

Each new range assertion was seen to fail in run short. A module bound
into the bench from the build folder forced each slot index of the locked
bench's index table to 7 and then to 15 for one cycle in which it is used,
and the fill ingress's slot base to 126 and to 127. The window origin's
slot was forced through the waiting requests' slots, and the S3 slot at
the grid interpolator. Every one of the 20 runs ended in its assertion. A
slot base of 108, the base of slot 6, passed.

5 Not checked
=============

The trial netlist was not checked for equivalence beyond the synthesis's
own proof, and not laid out. The reset register check needs a routed
netlist and was not run.
