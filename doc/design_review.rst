.. ===========================================================================
.. design_review.rst : Kokkola-KLT review findings and their fixes
.. ===========================================================================

==========================================
Kokkola-KLT Design Review
==========================================

1 Findings
==========

Kokkola-KLT was reviewed twice before design work, first its architecture and
then the design plan, by working concrete cases through them. Every fault
below was shown with a failing case. Rows R1 to R12 come from the
architecture and rows S1 to S5 from the plan. Rows L1 to L6 were found in
the layout closure after the first signed-off layout, from its reports.
Rows E1 to E9 come from a review of the plan of the handoff mask ECO of
release 1.1, made before its patch was written. Rows G1 to G11 come from a
review of the plan of the 1.2 GHz grade (Kokkola-KLT Design Plan, section
11) and of its feasibility run R13, made before the grade's first layout
run. Rows P1 to P13 come from a review of the spare-cell plan of release
1.3 (Kokkola-KLT Design Plan, section 12), made on its first layouts and
the first trial mapping, runs R18a to R18b. Rows Q1 to Q10 come from a
review of the plan of release 1.4 (Kokkola-KLT Design Plan, section
13). Rows W1 to W5 come from a
review of the power recovery plan of release 1.5 (section 14), made before
its RTL patch, in which the grid read reuse was also run beside release
1.4's grid unit in four states with grid loads, resets and samples outside
the grid. Rows V1 to V11 come from a review of the compact derivative's
outline, budget and floorplan (release 1.6, Kokkola-KLT Design Plan,
section 15) against the requirements and the specification, made on the
floorplans of run R28 and the first layout R29c, before the release's
sign-off layout. Rows D1 to D10 come from a review of the seven-slot
derivative, release 1.7 (Kokkola-KLT Design Plan, section 16, and
Kokkola-KLT Interface Specification, section 13), against the requirements,
made on the trial synthesis R32 and the floorplans of run R33, before the
release's first detailed routing. Section numbers in the fix column refer to the Kokkola-KLT
Interface Specification unless the Kokkola-KLT Design Plan is named.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A grid-relative fraction of 252 to 255 (in 1/256) rounded half to even
       to five bits gives a weight of 32. The weight wraps to 0, an error of
       one node spacing, or carries the cell into row or column 32, which
       reads the next camera's grid or wraps address 256 to 0. About 3% of
       samples and 87% of iterations were affected.
     - high
     - The grid-relative coordinate is rounded to 5 fraction bits before the
       split, which keeps every weight within 0 to 31. The bounds test uses
       the rounded cell (0 to 30), and the model follows the same order
       (section 7.3).
     - weights run (fractions 252 to 255), bounds run (cells 30 and 31 in
       both axes)
   * - R2
     - The macro's own capture of the address was not counted. With an
       address register in the channel, each macro read takes two stages and
       the sample path grows from 11 to 13 cycles.
     - medium
     - The S1 and S5 logic drive the macro address pins directly. A channel
       or wire register counts against the four spare cycles, and the count
       is kept in the Kokkola-KLT Design Plan, section 4.1.
     - timing of runs R02 and R03 (S1 and S5 into addr_in at SS),
       sample-path latency assertion in every bench run
   * - R3
     - The read-skip floor was overstated. With a patch row step of (+2, +2)
       fisheye pixels, bank 3 skips only one read per row, which gives 8 free
       cycles per bank per iteration instead of 16.
     - medium
     - The floor is one skipped read per patch row at the spacing bound. That
       gives 64 free cycles per bank in 512 cycles against 18 fill writes per
       feature (Kokkola-KLT Design Plan, section 4.3, and section 8).
     - spacing run (rotated patch at the bound with no loss, and beyond the
       bound with the write-wait stall)
   * - R4
     - The residual field of a result record had no source. Bx and By are
       gradient-weighted sums and read 0 for a flat template whatever the
       error.
     - medium
     - A third 32-bit accumulator Sa sums the absolute residuals, and the
       record carries Sa of the last iteration (sections 6.1 and 7.6).
     - every bench run (residual field against the model)
   * - R5
     - After a reset was asserted the handshake outputs stayed high for up to
       three edges, and one beat was accepted at the edge at which the logic
       entered reset.
     - high
     - A two-flop synchronizer plus one register. The logic resets from the
       last register and the handshake registers from the OR of the
       synchronizer output and the last register, which drops them one cycle
       early and raises them after release (sections 9.1 and 9.2).
     - reset_core and reset_fabric runs (core, fabric, both together and
       in test mode), with a beat offered in every cycle around assertion
       and release
   * - R6
     - A core reset in the middle of a grid load or a fill packet lost the
       framing. Later node beats were decoded as requests, the camera kept a
       half-written grid, and stale fills were paired with new requests.
     - high
     - Every packet ends with tlast, and each ingress drops beats through
       the next tlast after a core reset or a framing error. A request for a
       camera whose configured flag is 0 retires with UNCONFIGURED. Fills are
       matched by tag (sections 4.2 to 4.4 and 5.2).
     - reset_core run (reset in a grid load and in a fill packet, then case
       defaults on the cleared registers), errors run
   * - R7
     - A flat or single-edge template gives a Hessian determinant of 0, a
       division by zero with no model result. An oblique edge gives an
       increment of about 17 pixels.
     - high
     - A template with 64 det <= tr^2 retires with ILL_CONDITIONED before its
       first iteration, and the increment is saturated to four sample steps
       before the position update. The model does the same (sections 7.5 and
       7.7).
     - hessian run (flat, straight-edge and oblique-edge templates)
   * - R8
     - The held window word could go stale. A refilled slot, or the first
       read after reset, could match the held address and reuse old pixels.
     - medium
     - Each bank's held word has a valid bit that reset and any write to the
       bank clear (Kokkola-KLT Design Plan, section 3.1, and section 12).
     - reuse run (refilled slot whose first sample hits the previous
       feature's last word, and word 0 read right after reset)
   * - R9
     - The throughput goal counted cycles per retired feature, and early
       convergence hid a scheduler bubble. An iteration of 89 cycles passed
       as 356 cycles per feature.
     - high
     - The locked goal bench_cycles_per_iteration is at most 64, measured as
       the spacing of iteration starts in steady state. The workload also
       reports cycles per eight-iteration feature (section 8).
     - workload run
   * - R10
     - The limit cells = 100000 was called a ceiling on synthesized cells,
       but the size check allows 1.5 times the value.
     - medium
     - The wording is fixed. The value stays at twice the 50,000 estimate,
       because synthesis settings alone move the count by half (Kokkola-KLT
       Design Plan, section 9).
     - size check of run R03
   * - R11
     - Setting FEATURES_IN_FLIGHT for the cell count moves only a few thousand
       cells. At 14 no window slot is left for a fill to run ahead, and a
       feature stays 7,168 cycles in flight.
     - medium
     - The rule stays, because the range 6 to 14 is given for choice after
       trial synthesis. The time in flight is stated (section 8), throughput
       holds at 14, and the core is sized after the value is set
       (Kokkola-KLT Design Plan, sections 4.2 and 6.1).
     - run R01 (cell count at the chosen value), workload run at that
       value
   * - R12
     - The power mesh could not reach the straps below it. M6 and M8 both run
       horizontally, and with M7 kept for signals the M9 feed reached neither
       the cells nor the macros' M4 pins.
     - medium
     - Sparse M7 straps, 0.544 um pairs at a 21.6 um pitch, leave 92.9% of
       the M7 tracks to signals (Kokkola-KLT Design Plan, sections 7.1 and
       7.2).
     - grid and IR checks of run R03
   * - S1
     - Tracks were lost at the camera seam where u wraps, because no
       configured value described a full turn. A feature that converged at
       u = 102 with a turn of 100 reseeded camera 0 at cell 102.
     - high
     - The global configuration carries the turn length, and the one-step
       wrap W is applied to accepted positions, to every updated position
       and to the grid-relative coordinate (sections 4.1 and 7.1).
     - converge run (handoffs across the seam)
   * - S2
     - A fill that arrived while its request was held behind a configuration
       packet was dropped, and the request then waited for it forever.
     - high
     - While no request is waiting, the fill header is held with fill_tready
       low (section 5.2).
     - order run
   * - S3
     - One bad or missing fill blocked the tracker until reset.
     - high
     - A matched fill of the wrong length retires its request with
       FILL_ERROR. A fill whose tag matches a younger waiting request retires
       the older waiting requests with FILL_MISSING (sections 5.2 and 6.2).
     - errors run (cases errors and missing)
   * - S4
     - The rule of dropping beats through the next tlast discarded good
       packets after a reset and after a short packet.
     - medium
     - After a core reset the source sends a one-beat null packet first on
       each input stream, and after an early tlast the next beat starts a new
       packet (sections 4.4 and 5.2).
     - errors run, reset_core and reset_fabric runs
   * - S5
     - The fill of a rejected request could be taken by a later request with
       the same track ID, which gave a wrong result with no error status.
     - high
     - Each request carries a sequence tag assigned by the source, the fill
       header carries it back, and fills are matched by tag (sections 4.1,
       5.1 and 5.2).
     - errors run
   * - L1
     - The 1,102 slot registers were placed FIXED from preplacement to the
       end, so the displacement figure of 100% showed only that nothing could
       move them, and repair could neither resize nor rebuffer them.
     - medium
     - They hold their slots through global placement only and are then
       free to move (Kokkola-KLT Design Plan, sections 6.4 and 6.6).
     - Slot displacement check, 98.0% within two rows, 184 resized (R08)
   * - L2
     - Hold repair added 11,502 cells, twice the plan. 6,999 of them sat on
       scan hops, because the chains were stitched by location before the
       clock tree existed: 57% of the hops ran between flops on different
       clock leaves and lost the reconvergence credit below the common
       buffer.
     - medium
     - After the tree is built, each chain keeps its flops and ends and its
       inner flops are taken leaf by leaf in the tree's order. Hops between
       leaves fall from 6,849 to 1,696, and scan hops hold 275 hold cells.
     - Hold classification (R06) and scan flush (R08)
   * - L3
     - The SRAM clock pins arrived about 13 ps after the flops that launch
       into them, on top of the macros' 50 ps hold time. The SRAM inputs took
       2,309 hold cells.
     - medium
     - The grid and template banks, whose read data has over 500 ps to spare
       at SS, are clocked 100 ps ahead of the registers' mean, and the
       window banks 20 ps ahead (Kokkola-KLT Design Plan, section 5.1).
     - Hold classification: 136 cells on grid and template inputs, 636 on
       window inputs (R06f)
   * - L4
     - The equivalence job treats unknown reference values as free because
       the RTL reads past the end of its three-entry skid buffers and its
       14-entry slot arrays. That is safe only if no such index leaves range
       in operation.
     - medium
     - The bench checks all 14 such indices in every run, and each check is
       seen to fail on a planted out-of-range index.
     - make index-plant (14 of 14), four-state bench runs
   * - L5
     - scan_out and fab_scan_out are unknown after reset in functional mode
       on the routed netlist, where each chain ends on a register that reset
       does not clear.
     - low
     - Specified as undefined in functional mode (section 11), and reported
       by the four-state reset check without failing it.
     - Four-state reset check on the routed netlist
   * - L6
     - The written SDC of the hand-off views sourced a script of the build
       machine to find the registers' mean clock arrival, so an integrator's
       timing session could not read it.
     - medium
     - Each mode's SDC is written from the final layout with the reference
       resolved, and read back in a fresh timing session.
     - make views-check
   * - E1
     - The frozen table of the handoff mask ECO named the added cones
       (eco_handoff_*) and the added registers without their netlist
       suffix, and gave no reason. Added gates are not start cells, so no
       kept item reports them, and an except entry that matches no change
       fails the frozen check.
     - high
     - except names the four flops by their netlist names
       (u_request_ingress.cfg_handoff_off*) and the removed gates by name,
       with a reason (Kokkola-KLT Design Plan, section 10.3).
     - frozen check of the ECO sign-off (R10)
   * - E2
     - Stitching each added flop behind its nearest scan flop joined flops
       of two different gated trees. A trial layout missed hold at FF on
       such a shift hop by 0.68 ps, and by up to 2.61 ps without the
       retirement cone's load.
     - medium
     - The four flops go in one run between two chain neighbours on their
       own leaf net, so every new hop starts and ends on one leaf.
     - hold of the ECO sign-off in shift mode at FF, scan flush of all 20
       chains (R10)
   * - E3
     - Repair after the only routing step left any new buffer unplaced and
       unrouted.
     - high
     - The ECO stage times the routed layout and stops below the release
       flow's routed margins. No repair was needed in R10, because the new
       hops stay on one leaf (E2).
     - timing summary of the ECO stage, slack of the ECO sign-off (R10)
   * - E4
     - Copied gates got no place before legalization, and a lone gate was
       legalized at the core's lower left corner.
     - medium
     - Every new cell is placed at the mean of the other pins on its nets,
       repeated until the cones settle, and the stage stops if a cell has no
       place.
     - ECO stage log (cells at most 3.0 um from their targets in R10)
   * - E5
     - The detailed router also reroutes neighbours of the changed nets, so
       nets that the change does not touch are rerouted too.
     - medium
     - Counted in the nets_rerouted estimate. The held-net method of the
       sign-off command's ECO notes was not used (Run R10).
     - nets_rerouted goal of the ECO sign-off (R10)
   * - E6
     - Copying whole cones adds about 100 cells, far over an estimate made
       from the logical change alone.
     - medium
     - A cone ends at a net whose logic the database already holds, and the
       estimate was written from the cone report before the first layout
       run.
     - cells_added goal of the ECO sign-off (R10)
   * - E7
     - The nearest-flop rule could split the four flops 3 and 1 over two
       chains, which flips both parities, and left their order open.
     - low
     - One run of four flops in one chain, and both scan maps written from
       the stitched layout.
     - scan flush on the ECO layout (R10)
   * - E8
     - The packet table still said that the global configuration sets only
       the threshold and turn, and the bit assignment was given twice.
     - low
     - The table names the mask, and the bit assignment stands once, in
       section 7.9.
     - none (document)
   * - E9
     - Integration notes said that test_mode opens the clock gates, which
       scan_en does in the RTL, and the plan gave old chain positions of
       the synchronizer first stages.
     - low
     - Both corrected, and the ECO's document changes are listed in the
       Kokkola-KLT Design Plan, section 10.4.
     - none (document)
   * - G1
     - The low end of every expected gain was below the miss it had to close
       (datapath 70 against 71.4 ps), with nothing left for the flow's 3 ps
       after routing or the 12 to 14 ps by which its extraction reads worse
       than the sign-off's. SLVT on every LVT cell of the failing paths
       leaves 195 endpoints failing, the worst by 57 ps.
     - high
     - The plan gives the gain each class needs (88, 81, 57 and 78 ps) and
       puts the new structure from synthesis at 833 ps ahead of SLVT.
     - grade layouts and their class reports (R14), sign-off slack (R15)
   * - G2
     - Hold cells stand in front of the window banks' addr_in, on the
       segment shared with the long address paths. The worst path carries
       54.5 ps of them, and 30 of the 32 failing window inputs carry hold
       cells. Removing them leaves 7 pins failing hold at FF.
     - high
     - Hold is repaired at 833 ps, so the repair sees the setup cost of each
       hold cell. The cells are still placed at the pin, where the short
       branches meet the long path; moving them onto the short branches was
       not tried.
     - SRAM input class after routing (R14), sign-off setup and hold (R15)
   * - G3
     - The 10% macro derate of the constraints reaches the macros' delays,
       not their setup and hold checks, so the plan's setup figure of 55 ps
       is timed as 50 ps. With the checks derated the worst window addr_in
       would lose 5 ps.
     - medium
     - The plan gives the check figures as timed. The constraints are not
       changed, because they are release 1.0's and 1.1's as well, whose
       sign-off stays as recorded. Listed under known limits in the README.
     - none (document)
   * - G4
     - The macro budgets left out the SRAM clock advances. The grid
       address has 655 ps, not 750, and the window inputs need up to 78 ps
       of hold from the launching edge at FF, not 58.
     - medium
     - Budgets recomputed with each bank's advance, and the hold need given
       from the clock arrivals (Kokkola-KLT Design Plan, section 11.3).
     - SRAM classes after routing (R14)
   * - G5
     - The clock gate enables are SLVT already, so SLVT gains nothing on
       them, and synthesis sees them met by 70 ps because its clocks are
       ideal. The RVT gate itself takes 52 ps of setup at SS.
     - high
     - Synthesis at 833 ps restructures the det compare chain, and the SLVT
       clock gate is held in reserve for the 14 gates.
     - clock gate class after the tree and after routing (R14)
   * - G6
     - Shallower gated subtrees cannot be had from the tree builder, which
       gives 99 of the 112 gates the same two levels, and removing a level
       leaves the enable slack unchanged.
     - medium
     - Dropped from the plan.
     - none (document)
   * - G7
     - 18 of the 28 other failures were in the request ingress (feat_u),
       not the scheduler, and the trial synthesis at 833 ps was not kept.
     - medium
     - The class is described as it is, and the grade's synthesis is kept
       in its build folder with its reports.
     - other class after routing (R14)
   * - G8
     - res_tready, req_tvalid and fill_tvalid are not registered at the
       edge. res_tready reaches 259 register enables through up to 10
       cells with +31.3 ps at 833 ps, and the two valid inputs drive the
       enables of port clock gates.
     - medium
     - The plan names the three inputs and their slack, and the grade's
       record gives their slack after routing.
     - sign-off port budgets (R15)
   * - G9
     - Leakage at TT is 1.3 mW, of which the macros take 1.16 mW, so a 20%
       SLVT share adds under 0.1 mW, not the 2 to 3 mW of the plan, and the
       SLVT cells' internal power was left out.
     - low
     - Power estimate rebuilt from the split by kind.
     - sign-off power figure (R15)
   * - G10
     - The IR estimate mixed the limits' 23 mW macro figure with the
       macros' workload power, which would give 2.8%.
     - medium
     - The plan states the basis of the sign-off's IR analysis and the
       voltage that the 3% refers to, and gives both figures.
     - sign-off IR drop (R15)
   * - G11
     - Unit totals were given as datapath counts, the worst datapath path
       was counted wrongly, and release 1.1's synthesized cell count was
       wrong.
     - low
     - Corrected in the plan and the feasibility record.
     - none (document)

   * - P1
     - A constant in a cone stops the mapping: the trial's cones with one
       TIEHIx1 added on an AO221 input ended with an unknown dictionary key
       in the mapping stage, because tie cells were given no place.
     - high
     - Tie cells settle with the other cone cells and take the nearest
       cluster's tie net of their level.
     - the same cones mapped again in run R20 (the input lands on a
       cluster's high net)
   * - P2
     - A new register behind a clock gate, as every slot register is (1,086
       of 1,102), or on fab_clk cannot be mapped, and the plan did not say
       so. The mapping stops on such a register.
     - high
     - Plan section 12.7 requires new registers on the root clock with the
       enable in front of D, and states that fab_clk has no spare flops.
       The stop stays, with a message that names the rule.
     - none (document)
   * - P3
     - The 25 um reach is a distance, but 833 ps needs time: a slot register
       moved onto its nearest spare flop 12 um away lost 59 ps of setup.
       343 slot registers are stronger or SLVT, and every spare flop is
       SDFHx1 LVT.
     - high
     - Plan section 12.3 gives the reach as a distance bound only and says
       what a change on a tight path must do. Stronger spare flops are not
       added, which stays open.
     - trial timing (R20)
   * - P4
     - The first trial mapping took setup from +26.4 ps to +7.1 ps, because
       each s11_k output gained two unbuffered branches 10 to 40 um long
       (slew 33 to 91 ps).
     - high
     - Pins on existing nets weigh four times pins on new nets in the
       placement of the cone, cells with pins on existing nets are mapped
       first, and a cell may take any spare that computes its function with
       tied inputs. The loss that remains is recorded.
     - trial mappings R20a to R20f, trial sign-off (R20)
   * - P5
     - Five clusters stood on the top slot row under the macro band and
       moved six slot registers more than two rows. Slot displacement fell
       from 97.8% to 96.1%.
     - medium
     - Cluster points keep their cells a row clear of every slot register
       (flow/spares.tcl).
     - slot displacement check on R18f and the final layout
   * - P6
     - A used spare flop clocks up to 14.1 ps after a gated neighbour at FF,
       and a short path from that neighbour into it missed hold by up to
       3.6 ps on the extracted layout. The mapping has no hold step.
     - medium
     - Plan section 12.5 states the risk, and the mapping stage stops below
       zero hold. A hold step through the cluster's HB1 is not written and
       stays open.
     - trial hold at FF (R20)
   * - P7
     - The trial joined test_mode at the raw port net (2.6 to 94.8 um),
       past the port buffer, and rebuilt the core reset bypass in 4 cone
       cells.
     - medium
     - Port inputs are taken behind their port buffer. The reset copy stays,
       since the cone script matches nets by structure, and is listed as a
       weakness.
     - trial electrical check (R20)
   * - P8
     - One AND2, OR2, XOR2 and AO22 a cluster: the trial took 5 AND2 and 4
       OR2 from six clusters, up to 40.6 um from their places.
     - medium
     - The substitutions of row P4 let a cluster compute up to seven
       two-input ANDs or ORs. XOR2 and flops stay one and two deep.
     - trial mapping R20
   * - P9
     - The plan expected no change of tree depth, but core_clk depth went
       from 7 to 8 levels to 8 to 9 and latency rose 17 ps, while skew fell
       from 28.5 to 24.5 ps.
     - low
     - The plan states the measured figures.
     - clock report of the final layout (R19)
   * - P10
     - 12,278 counts both clocks' registers, so the spare flops are 0.82%
       of core_clk's 11,249 sinks, not 0.75%.
     - low
     - Corrected in the plan.
     - none (document)
   * - P11
     - The spare check fails on a layout whose spares are in use (48 inputs
       off their tie nets in the trial), and the plan did not say how such a
       layout is checked.
     - low
     - The spare check applies to release layouts, where no spare is used.
       A check of the free spares after an ECO is not written and stays
       open.
     - none (document)
   * - P12
     - Section 12 had no results and no sign-off record.
     - low
     - Results in plan section 12.9 and runs R19 and R20.
     - R19, R20
   * - P13
     - The window banks' pin hold cells are placed in the tree stage only,
       and the repair after global routing mended wb1 addr_in[0] at
       -25.9 ps with its own cells.
     - low
     - The plan limits the claim to the tree stage.
     - SRAM input class of the final layout (R18)

   * - Q1
     - Bits 85:82 were ignored before release 1.4, and release 1.1's case
       handoff carries 2, 3 and 4 there, so played unchanged on release 1.4
       its features retire early and its records no longer match.
     - high
     - The Interface Specification (section 4.1) says that a source must
       clear bits 85:82 for release 1.4. The converge run clears them before
       it plays case handoff, and the generator models the case so.
     - converge run on release 1.4 (R22c, R23)
   * - Q2
     - The cap compare costs 161 ps, not about 100 ps: the path through the
       cap gate falls from +206.0 to +44.9 ps, because bit 0's XOR2 went to
       c11, 43 um from the count registers.
     - medium
     - The plan gives the measured figure. Mapping cells on the count nets
       first is not done, and stays open.
     - path_slack on the mapped layout (R22b), sign-off timing (R23)
   * - Q3
     - The global gate's enable gains eight loads on 77.6 um and loses 74.9
       ps (+220.8 to +145.9 ps, 237 ps slew against 320 ps), since the hold
       gates of bits 2 and 3 went to c18 and c09.
     - medium
     - The plan gives the measured figure. A BUFx4 to isolate the new loads
       is not used, and stays open.
     - path_slack on the mapped layout (R22b), sign-off electrical (R23)
   * - Q4
     - After the change 393 registers lie beyond the 25 um reach of a full
       cluster (worst 30.12 um) and the worst distance to a free spare flop
       is 25.70 um; the plan gave counts only.
     - medium
     - Plan section 13.7 gives the figures and the 50 um bound that the
       spare check after an ECO applies.
     - maxiter-spares-check (R22c)
   * - Q5
     - The project checks of release 1.4 rebuilt the whole layout in its
       folder, and four of them passed on that wrong layout.
     - high
     - The checks take the final DEF as given (-o), and make
       maxiter-final-check, the first step of release 1.4's checks, fails
       unless the final DEF and database equal the mapping's output. Given
       release 1.3's DEF in place of the final DEF, it fails.
     - release 1.4 checks on the mapped layout (R22c); maxiter-final-check
       in the release run (R24)
   * - Q6
     - A hold cell reroutes three nets, not two, and the inverter-pair
       fallback runs only when every HB1 is taken, and was never run.
     - low
     - Plan section 13.3 corrected. The fallback stays unexercised.
     - hold demonstration (R22a)
   * - Q7
     - Rows P6 and P11 say that the hold step and the spare check after an
       ECO are not written.
     - low
     - Both exist now (eco/max_iter/map.tcl, scripts/check_spares_eco.py);
       the rows are left as reviewed for release 1.3 and this row records
       the change.
     - maxiter-hold-demo, maxiter-spares-check (R22a, R22c)
   * - Q8
     - The two forms of the max_iter register are equal only with scan_en
       at 0, since the global gate opens on scan_en.
     - low
     - Plan section 13.1 says functional mode.
     - sign-off equiv (R23)
   * - Q9
     - A count above the cap is prevented only by the rule that a global
       configuration waits for every feature to retire, and no assertion
       guards it.
     - low
     - The RTL is frozen for the metal-only change, so the patched bench
       holds it: each result's iteration count must not exceed the cap in
       effect when its feature request transferred, and MAX_ITERATIONS
       must come exactly at that cap. The assertion fires on five of the
       six cap mutants (on cap_zero as a count of 9 above a cap of 8);
       cap_before_converged keeps the count and is caught by the record
       comparison only.
     - maxiter-bench-assertions and maxiter-mutant-test, all twelve bench
       runs of the release and the cap run with the assertion (R24)
   * - Q10
     - The mapping and the slack script run 8 threads whatever the tool's
       option says.
     - low
     - Kept as designed: flow/settings.tcl pins the thread count of every
       layout script at 8, so that runs repeat, and the layout command's
       option in the make include gives the same 8; the slack script and
       the mapping read that setting. Only the route below M7 sets 4 of
       its own. A change of the count is a change of flow/settings.tcl,
       which every stage's stamp holds.
     - none (document)
   * - W1
     - The grid banks' gate enable at SS: the compare of the kept address
       behind the rounding is five gate levels or more, and with the gate's
       setup and delay the plan's 10 to 20 ps estimate recomputes to -17 to
       0 ps with the banks 100 ps ahead. The macros' ce_in pins carry the
       same late signal.
     - medium
     - None in the design: the 100 ps advance is kept and the layout is
       judged. In the first layout (R26a, flow timing at SS with the SRAM
       check derates) the grid gate enables have +56.9 ps and the grid ce_in
       pins +72.0 ps. Hold at FF into the enables gains the advance.
     - sign-off slack and corners (R26)
   * - W2
     - The bench never sees the core reset clear the valid flags: after a
       core reset every camera is unconfigured, and the grid load before the
       next sample clears the flags as well. A mutant without the reset term
       survives every run.
     - low
     - The reset stays, so that the four-state check finds the flags known
       after reset. The patch adds an RTL assertion that the flags are clear
       after every cycle of core reset (a_held_clear_after_reset), and plan
       section 14.7 gives the reason.
     - lowpower-mutant-test (mutant no_reset, assertions on), reset-xprop
       with the flags in its register list (R26)
   * - W3
     - Plan section 14.6 cited section 12.6 for the SRAM clock leaves, which
       section 5.1 describes.
     - low
     - Reference corrected.
     - none (document)
   * - W4
     - The estimate's figures differ slightly from the probe's counts:
       the grid banks are clocked on 2.87 to 3.56% of the cycles, L2 saves
       12.27 mW, and 97% of the grid reads go, not 95%.
     - low
     - Plan sections 14.3 and 14.4 corrected. The total is 23.62 mW, about
       51.2 mW against 64.0 mW.
     - none (document)
   * - W5
     - A grid load after the features have drained, then a sample that
       needs the bank word read last before the load, with that word changed
       by the load. No case of the locked bench holds it, and a mutant whose
       load leaves the flags set passes all of its runs.
     - medium
     - A case generator patch writes case regrid/short, which reloads a
       camera's grid three times between features whose first sample needs
       the last word of every bank, with each of those words changed. The
       locked bench plays it as +test=short with its own case root. It passes
       on the patched RTL and on release 1.4's, and fails the mutant with 8
       errors.
     - lowpower-regrid, lowpower-cases-check and lowpower-mutant-test (R26)
   * - V1
     - The placed design of the release fails the project's floorplan check
       on utilization: 69.3% against a limit of 68% (R29c, 5_stitch).
       Placement repair and the spares add 4.6 points to the floorplan's
       64.7%, and plan sections 15.2 and 15.6 gave the range differently.
     - high
     - The placed limit is 72% (flow/settings_compact.tcl), the floorplan
       target stays 65% with 2 points either way, and plan 15.2 gives both.
     - compact-floorplan-check in CI, 69.5% (R29i)
   * - V2
     - The same check finds 96 scan flops whose scan enable it cannot trace
       to scan_en: repair built scan_en trees 24 and 26 stages deep on the
       compact die, and the trace stopped at 24.
     - medium
     - The trace follows up to 64 stages (scripts/check_floorplan.tcl).
       The deep tree is static in func and runs at 5 ns in shift, where
       sign-off times it.
     - compact-floorplan-check (0 flops, R29i), sign-off slack in shift (R30)
   * - V3
     - The requirements ask for 52% starting utilization, and at 52% release
       1.5's cells and macros need a core of about 32,600 um2, more than the
       derivative's die of at most 27,600 um2. The floorplan starts at 65%.
     - medium
     - None in the layout: the two cannot both hold. The derivative follows
       its locked die limit, and the deviation stands in plan 15.2 and the
       README's known limits.
     - none (open deviation)
   * - V4
     - 39 spare clusters, not 46: at a pitch of 23.064 um three columns of
       grid points fall on the back-to-back macro pairs, and the nine points
       in the band find no free place within half a pitch (R29c).
     - medium
     - Ten columns of six rows (18.4 x 23.49 um) give 48 full clusters with
       twelve points dropped, 1.92% of the cells, every register within
       16.5 um of a full cluster. Exactly 46 was not reached: nine columns
       gave 45 and seven rows 44 or 53.
     - compact-spares-check (R29i)
   * - V5
     - The second pixel bus stage's valid register stood below the band at
       y = 47.8 um, 97 um from its north pin: the slot script placed the
       data bits only.
     - medium
     - With pixel_valid_slots set the script places that register under its
       pin in the north strip. The south valid input fans out to the first
       stage's clock gates and has no single register.
     - preplace log (1,025 registers under their pins, R29i)
   * - V6
     - The VSS rail at the row edge above window banks WB0 and WB2 had no via
       for 21.6 um (PDN-0257 twice at the floorplan), because the band's
       halo ended 8 nm short of the rail's centre, outside the macros' own
       grid.
     - medium
     - The band rises one step of the macro grid (north strip 7.98 um), its
       halo covers the rail as in release 1.5, and the warning is gone.
       8.05 um, tried first, left the rail further out (R29f).
     - floorplan log, sign-off ir (R30)
   * - V7
     - The pixel bus crosses the band mostly on M5 (343 of 512 bits), with
       143 on M7 and 26 on M3, and 188 cells of the crossing stand in the
       channels. Plan 15.2 counted M7 only.
     - low
     - Plan 15.2 gives the crossing as routed. Release 1.5 routes it the
       same way, and timing into the second stage passes.
     - none (document)
   * - V8
     - Plan 15.3 put the request and fill logic below the band, but 75% of
       the fill ingress sits in the north strip beside the 59 fill_tdata
       pins above the band, and the compact west margin holds 453 um2.
     - low
     - Plan 15.3 and the budget table corrected. The "flow" floorplan moves
       that logic east and stays a trial.
     - none (document)
   * - V9
     - The grid banks' 55 ps lead is argued from hold, but the aim is at SS
       and the lead at FF, where hold is timed, is about two thirds of it
       (30 to 47 ps in R29c).
     - low
     - The settings file and plan 15.5 state the corner, and hold repair
       covers the rest of the 55 ps.
     - none (document)
   * - V10
     - With release 1.5's 10 um offset the ninth VDD strap on M9 falls
       beyond the smaller core: eight VDD shapes and none over the template
       macro and the east logic.
     - low
     - m9_offset 5.0: nine straps of each net (flow/settings_compact.tcl).
     - sign-off grid and ir (R30)
   * - V11
     - Slips: the pixel bus pitch was divided by 514 slots, not 513; the
       next outline is 27,634.9 um2, not 27,641; the macro groups take
       11,337 um2, not 11,310, so the budget did not sum to the core.
     - low
     - Plan 15.2, 15.4 and the settings file corrected.
     - none (document)
   * - D1
     - Sections 13.3 and 13.5 promise one feature every 512 cycles at any
       fill latency F up to 5 x 512 = 2,560 cycles. Run latency with each
       fill offered 2,150 cycles after its request (2,273 cycles on average
       to the fill's last beat, about 2,530 with the last writes and the
       Hessian) gives 544.56 cycles a feature, and the loss starts between
       1,128 and 1,326 cycles at the ports (Kokkola-KLT Release 1.7: Seven
       Window Slots, section 5). The bound takes the mean number of
       iterating features, 7 - F / 512, but 512 cycles needs two ready at
       every moment. Features that take their slots together, as after a
       configuration packet or a reset, iterate round-robin, retire close
       together and are refilled together, so the bunch persists. A cycle
       count of the schedule (64-cycle iterations, an update loop taken as
       25 cycles, six iterating) started with all seven slots taken at once loses
       throughput from F of about 800 cycles (530 cycles a feature at
       900), and started 512 cycles apart holds 512 to 2,200. The
       fourteen-slot figure of 13.5 (about 12 x 512) fails the same way,
       515.43 cycles a feature at 4,132.
     - high
     - Fixed in the specification: sections 13.3 and 13.5 give the bound
       that run R35 measured at the ports, 1,100 cycles from a request's
       transfer to its fill's last beat (512 cycles a feature at 1,128,
       518.7 at 1,326), explain the groups, and give release 1.5's about
       3,600 (R35: 512 to 3,723). No derivation of the bunched bound was
       written, and the RTL keeps its admission order. Run bunched takes
       all seven slots at once behind a global configuration and reads
       509.97 cycles a feature at L up to 1,019, but it judges the steady
       state after the first 16 results, not the start itself.
     - runs latency at fill delay 800 and bunched
       (slot7-bench-assertions), run R35 (make slot7-latency-sweep and
       slot7-latency-sweep-fourteen)
   * - D2
     - Past the bound, section 13.3 gives (F + I) / 7 with I at most 1,024
       cycles. A bunch of up to six features iterates together, so I
       reaches 8 x 6 x 64 = 3,072 cycles and the formula is no upper limit:
       at 2,523 cycles at the ports (about 2,779 with the template time)
       run latency measures 577.18 cycles a feature against at most
       (2,779 + 1,024) / 7 = 543.3.
     - medium
     - Fixed in the specification: section 13.3 tabulates run R35's
       figures and gives (L + 1,024) / 7 only as the limit far past the
       bound (within 1% from L = 6,000, up to 14% more nearer the bound).
       Run latency checks no faster than that limit less 2% past the bound
       and within 2% of it far past the bound. Open: the lower check was
       never seen to fail on its own.
     - run latency at fill delay 6000 (slot7-bench-assertions)
   * - D3
     - Section 13.5 tells the source that a fill sent within 2,560 cycles
       of its request's acceptance keeps release 1.5's throughput. F of
       13.3 ends when the Hessian is ready, which comes 80 beats and about
       256 cycles of window writes and template work after the header, so
       a header sent at 2,500 cycles gives F of about 2,840, past the bound.
       Acceptance is also not seen at the ports, since a request transfers
       and may then wait for a slot.
     - medium
     - Fixed in the specification: L is defined at the ports, from the
       request's transfer to the fill's last beat, and the bound and the
       table of section 13.3 and the row of 13.5 use it.
     - run latency (slot7-bench-assertions), which measures L at the ports
   * - D4
     - With every slot waiting for its fill, section 13.1 lets seven
       requests take slots and three more fill the port buffer (10
       transfers), and 13.5 says req_tready falls after 7. Run slots counts
       11: the request ingress holds one more request in its feature stage,
       as in every release since 1.0, so the fourteen-slot figure of 13.5
       is 18, not 14.
     - medium
     - Fixed: sections 13.1 and 13.5 give 11 transfers (seven slots, the
       ingress output stage and three buffer beats) and 18 for fourteen
       slots, and the bench copy expects slots + 4. Section 4.3 is left as
       release 1.5 has it.
     - run slots (slot7-bench-assertions), 11 transfers in both phases
   * - D5
     - The rule of section 13.1 (at most seven requests outstanding between
       two matched fills) ignores the slots that iterating features hold.
       Six features iterate in slots 0 to 5, request A takes slot 6 and
       request B waits in the ingress. The source leaves out A's fill and
       sends B's, two outstanding requests. The header finds A waiting and
       B without a slot, so B's fill is dropped. B later takes a freed slot
       and waits as well, and without further fills A and B are held for
       good, with any configuration packet stuck behind them (section 4.3).
     - high
     - Fixed in the specification: section 13.1 counts the features that
       iterate or wait to iterate, the requests whose fills are left out
       and the request whose fill retires them, at most seven together.
       Run dropped plays this case (six iterating, A's fill left out, B's
       fill sent): B's fill is taken and dropped, the six retire exactly,
       no record comes for A or B, and case short is exact after a core
       reset.
     - run dropped (slot7-bench-assertions), slot7-cases-check (the
       generator refuses a case that breaks the rule)
   * - D6
     - Resets with every slot held: in run converge a core reset cuts case
       cap_set while all seven slots are held and the request of tag 15 is
       still offered with req_tready low. The block drops it as the first
       packet after the reset (section 4.4), and the bench books a cap for
       it, which it then matches to case cap_reset's tag 15 (one error,
       Run R32: Trial Synthesis of Release 1.7, section 4). The run is in
       the sign-off bench group, so it would keep release 1.7 from SIGNOFF
       PASS.
       Section 13.4 covers only requests that transferred.
     - high
     - Fixed: section 13.4 states that a beat offered while req_tready is
       low is not touched by the reset and is offered again as a new
       packet. The bench keeps its bookkeeping, the locked runs converge
       and max_iter stay listed misses (tb/pending), and the sign-off
       converge run plays case seven/cap_set, cut where no request is
       still offered.
     - sign-off bench group (converge on seven/cap_set, R38), run max_iter
       on seven/cap_set (slot7-bench-assertions)
   * - D7
     - The requirements ask for 52% starting utilization. At 52% release
       1.7's cells, taps and macros (6,376 + 8,467 um2) need a core of
       28,544 um2 and a die of about 197.6 x 152.0 um (30,036 um2), more
       than the locked limit of 25,800 um2. The floorplan starts at 61.2%,
       and plan 16.2 says so only against release 1.6's 65.2%, while 16.4
       calls the die "nearer the 52% of the requirements".
     - medium
     - None in the layout: both cannot hold. Plan 16.2 now states the
       deviation with these figures, and 16.4 no longer calls the die
       nearer 52%. The README's known limits list it.
     - none (open deviation)
   * - D8
     - The requirements name four 256x64 window macros with 14 window slots,
       and give IR power for 256x128 and 256x64 macros only. Plan 16.1
       replaces them by fakeram7_128x64 with seven slots, and the IR budget
       takes 2 mW for each from the locked limits, but neither the plan nor
       the README says that the release departs from the requirements
       there.
     - low
     - Fixed: plan 16.1 states the departure and that the 2 mW figure of
       the new macro is the locked limits' own. The README's known limits
       list it.
     - none (document)
   * - D9
     - Plan 16.6 rests on run R34a, which has no run record and no line in
       the runs table, and gives routed leads before the release's first
       detailed routing. Its text puts every SRAM leaf within 14.3 ps of
       its aim, and its table has grid bank 2 at -17.7 ps and window bank
       0 at +15.0 ps. A 35 ps lead on window bank 0 takes 15 ps from the
       window addresses, the worst SRAM input class (+30.5 ps in R33).
     - low
     - Fixed: Runs R34: Release 1.7 Layouts records R34a and R34b, and
       plan 16.6 gives 14.3 ps at the tree stage of R34a and 17.9 ps routed
       in R34b. Window bank 0 keeps a 34.7 ps lead, and its address inputs
       still have +40.2 ps of setup at SS.
     - slot7-clock-report on R34b, sign-off slack (R36, R38)
   * - D10
     - Slips: plan 16.2 gives 6,035.8 um2 of synthesized cells against
       release 1.6's 6,785.9, where run R32 and the floorplan log give
       6,247.1 (14,714.1 - 8,467.0) and 6,985.7. Section 13.3's example at
       F = 3,584 gives 613.7 cycles at its lower end, not 612. The 1,544
       flops of 16.2 also include two of the fill ingress. The spare
       shares of 16.2 and 16.3 (45 clusters at 1.98%, the pairs' 47 at
       2.04%) are taken on the global route's 47,837 and 48,478 cells, but
       the spare check judges the routed layout's count.
     - low
     - Fixed: plan 16.2 gives 6,247.1 and 6,985.7 um2, the two flops of
       the fill ingress and the share on the routed layout (1.99% of
       47,503 cells, R34b). Section 13.3 lost its example, replaced by run
       R35's table.
     - none (document); slot7-spares-check on the routed layout
   * - H1
     - Plan 17.2 clocks the first pixel bus stage one tree stage early and
       takes the port reference to be a valid register, so that each pixel
       input gains about 20 ps. In R41c the stage is 26.9 ps at FF and 35.5
       ps at SS, and the 512 first-stage registers pull the fab_clk mean
       13.5 ps ahead of the output stage at FF, half the stage. Sign-off
       times each corner in a session of its own, and at FF and TT the
       register nearest the mean is u_pixel_bus.s1_data[76] in the early
       stage, 10.9 ps before the mean. At SS it is pxw_n_valid. The flow
       loads slow and fast together and takes pxw_n_valid, 13.5 ps after
       the mean, where the pixel inputs meet hold at FF by +6.1 ps without
       cells. The partial sign-off of R41c fails hold at FF on 519 ends,
       worst -18.2 ps at pxw_s_data[79]: the 512 pixel inputs, pxw_s_valid
       (-7.9 ps) and fab_scan_in[0] to [3] into first-stage flops (-17.3
       ps), in both modes. At TT 516 ends fail, worst -19.9 ps. Against the
       mean itself the inputs would still miss by about 7 ps (estimate).
     - high
     - Withdraw clock_gate_offsets, so that both stages stay on the mean as
       in release 1.7 and repair times the reference that sign-off takes.
       Trial R41a (padding off alone) keeps 530 cells on the pixel inputs
       and ends at 1,470 hold cells and 7,752.9 um2, with +0.45 ps of hold
       at FF in its partial sign-off (see H2). Plan 17.2 drops the early
       gate and its saving of 743 cells. Applied: release 1.8's settings
       set no clock_gate_offsets (R41e, R41f), and plan 17.3 gives the
       cause.
     - R41f, R42
   * - H2
     - Plan 17.2 keeps the hold margins of 3, 4 and 2 ps and drops the
       router's padding, which had covered the difference between the
       flow's parasitics and sign-off's. The ECO stage of R41c ends at
       +2.7 ps at FF on window bank 2's wd_in[7] and +2.8 ps on window bank
       1's addr_in[1]. Sign-off times the same paths at -2.2 and -0.7 ps,
       with the SRAM clock 2.9 ps later and the data 2.0 ps shorter. Trial
       R41a ends at +3.0 ps in the flow and +0.45 ps in sign-off. Release
       1.7, padded, showed +7.7 ps in both. The requirements ask for hold
       of at least 0 at FF with the 8 ps uncertainty.
     - high
     - Raise the ECO stage's hold margin to 7 ps, the 4.9 ps difference
       seen here and the flow's 2 ps. Repair still treats only ends under
       the margin, and sign-off of R41c has 9 ends outside the pixel bus
       under 5 ps at FF. Applied: eco_hold_margin 7 in release 1.8's
       settings. In R41e the 7 ps repair put a cell on a window bank address
       pin and left +13.0 ps of setup in sign-off, so the ECO stage also
       keeps 20 ps of setup (eco_setup_margin 20, R41f).
     - R41e, R41f, R42
   * - H3
     - Integration notes 15.4 give the SoC fab_clk means of 189.7, 144.9
       and 121.4 ps (SS, TT, FF) with every port register within 5.4 ps,
       to which the SoC balances its own registers, and 2.2 says each
       hand-off SDC references the register nearest the mean. In R41c
       (sign-off latencies) the mean is 169.7, 129.3 and 108.2 ps, the
       first stage lies 15.1 to 20.4 ps before it at SS and the output
       stage 15.9 to 19.1 ps after it, and no register lies closer to it
       than 10.9 ps. The hand-off SDC, written with three corners, takes
       pxw_n_valid and shows +6.1 ps of pixel input hold at FF where
       sign-off shows -18.2 ps. Against the fab_clk pin the first stage
       captures 27.9 ps earlier at FF and 39.0 ps earlier at SS than in
       R38, and the output stage launches 2.4 and 5.2 ps earlier. The
       output setup slack at FF falls from +540.1 to +513.0 ps, since the
       FF reference moved into the early stage.
     - medium
     - With H1 both stages return to the mean and the figures to release
       1.7's within a few ps. The integration notes get a release 1.8
       section with the means and port-register distances of its own
       sign-off and the reference register of each hand-off SDC. Applied:
       Kokkola-KLT Integration Notes, section 16.
     - R42 (clocks check, views)
   * - H4
     - Plan 17 removes hold cells without a word on the spare share, which
       plan 12.3 holds to 1 to 2% of the routed cells and which release 1.7
       left at 1.99%. R41c keeps 45 clusters of 21 cells, 945 spares of
       45,387 placed cells, 2.08%, and the spare check fails on it, though
       the reach stays 15.23 um. Trial R41a would give 2.06% of 45,911.
     - medium
     - At most 906 spares keep 2% of the other 44,442 cells. Clusters of
       20 cells (one of the two INVx1 dropped) give 900 spares at 1.98%,
       and plan 17 states the share. Applied: release 1.8's spare mix has
       one INVx1 (R41e: 1.97%).
     - slot7-hold-spares-check on R41e and R41f, R42
   * - H5
     - Plan 17.2 keeps the SRAM aims of 55, 55 and 20 ps because the window
       banks' address inputs hold the worst setup paths, +32.8 ps at SS with
       padding off. In R41a that figure is u_template_unit.mul_high[33],
       and the window bank addresses have +36.5 ps (window bank 1
       addr_in[4]), in R41c +50.0 ps. Plan 17.1 lists the window banks'
       write data at lead 1.3, where the hold report's +1.3 ps is capture
       less launch, a lag after derates, and puts the window banks about
       13 ps ahead at FF, where R34b and R41c measure 15.2 to 23.8 ps.
     - low
     - Plan 17.2 takes the reason from the addresses' own margin. A lead
       30 ps longer at SS would leave them +6.5 ps in R41a and about +20 ps
       in R41c, so the aims stay 55, 55 and 20 ps. Plan 17.1 gives the
       window banks' offset as +1.3 ps of skew and the leads at FF as
       measured. Applied in plan 17.1 and 17.2.
     - none (document)
   * - H6
     - Plan 17.1 counts 1,461 endpoints without need, served by 1,383 cells
       of 86.0 um2, and 17.2 and the release's settings expect about 1,380
       cells and 86 um2 to go. These come from the hold report before it
       read the SRAM check derates (1,042 endpoints with need, worst 26.4
       ps). The table beside them is from the derated report, in which
       1,099 endpoints have a need and 1,404 have none, served by 1,327
       cells of 82.1 um2. Plan 17.2 gives 1,225 of 10,844 scan hops as
       crossing leaves, where 1,404 cross (tree stage log of R34b), 179 of
       them with hold cells.
     - low
     - Plan 17.1 and 17.2 and the settings' comment give 1,404 endpoints,
       1,327 cells and 82.1 um2 from the derated report, and 1,404
       crossing hops. Applied.
     - none (document)

The last column names the runs that cover each row. Rows R1 to R12 and S1
to S5 pass in run R08, with the twelve bench runs, the gate-level
simulation of the synthesized and final netlists, the placement and
sign-off checks and the project checks. Rows G1 to G11 are covered by the
grade's runs R13 to R15 and R17, rows P1 to P13 by the spare layouts R18,
release 1.3's sign-off R19 and the trial ECO R20, and rows Q1 to Q10 by
release 1.4's runs R22 and R23, rows W1 to W5 by release 1.5's runs
R26, rows V1 to V11 by release 1.6's runs R29 and R30, and rows D1 to D10
by release 1.7's bench runs and layouts, where the last column names them.
Release 1.7 is signed off with these rows closed or listed: its whole
sign-off R38 ends in SIGNOFF PASS, and rows D1, D6 and D7 leave the open
points that the README lists.
A row whose last column says none is a document change or stays open. The
release 1.7 review found no fault in the window address map (words 0 to
125, slot bases 18 s, 7-bit write queue and bank addresses), the slot index
widths, the outline arithmetic, the sums of the area budget, the pins (200
west and 165 east on M4, 513 bus pins a side at 0.340 um, all spread in
their order), the scan chains (16 core chains of 614 to 615 flops with the 90 spare
flops, 4 fabric chains of 257 to 258), the room in channel 3 for the window
inputs' hold cells (66% full at global route) or the M9 straps (eight VDD,
one of them over the window column and one over the east logic). The static
IR drop over the window column was not computed before routing. The
mutation check leaves five survivors, which are listed with their reasons
in the testbench notes (Kokkola-KLT Top-Level Testbench, section 9).
Rows H1 to H6 are the review of release 1.8's plan (Kokkola-KLT Design
Plan, section 17), made on its layout R41c, the trial R41a and the partial
sign-off of R41c (slack, electrical and clocks), before the whole sign-off
R42. That review found no fault in the port window, where both pixel stages
stay within 20.4 ps of the mean at every corner against 62.5 ps, or in the
first stage's clock gate, whose enable keeps +272.8 ps of setup at SS and
+81.4 ps of hold at FF and whose clock input now hangs 6.3 um from the root
buffer with an 18.8 ps slew. It found none in the first stage to the output
stage (+13.7 ps of hold at FF), the four fabric chain hops from the first
stage to the output stage in shift mode (at least +31.4 ps at FF), the
routed SRAM leads of R41c (within 18.7 ps of their aims at SS), the spare
reach (15.23 um against 25 um), the two-cycle latency of the pixel bus or
the sums of plan 17.1's table against the hold report of R34b. Power and IR
drop of R41c were not measured, since its partial sign-off leaves them out.
