.. ===========================================================================
.. r22_maxiter_eco.rst : release 1.4 mapping on release 1.3's spares
.. ===========================================================================

=====================================================
Run R22: Release 1.4 Mapping on Release 1.3's Spares
=====================================================

1 Mapping
=========

Release 1.4's gates (eco/max_iter/cone.tcl, 19 gates and 4 registers,
Kokkola-KLT Design Plan, section 13.2) were mapped onto a copy of release
1.3's routed database by make maxiter-layout, after the estimate of 43
rerouted nets had been committed. The spares chosen equal those of the
plan-only run of section 13.4.

- R22a: the mapping stage took 11 s, routed 45 nets again in one round, and
  gave setup +25.1 ps and hold +7.8 ps in the flow's own timing, the same
  as release 1.3's flow. Hold at FF into the used spare flops was +55.1,
  +82.4, +101.0 and +67.0 ps, so no hold cell was added. The router's DRC
  report was empty.
- R22a, hold step: on a copy, a register taken straight from the QN of a
  gated template register 1 um from cluster c22's flops (review row P6) had
  +17.6 ps. With a margin of 30 ps the stage took c22's HB1, routed three
  nets again in a second round, and the slack rose to +32.7 ps.
- R22b: scripts/path_slack.tcl on the mapped layout gave +44.9 ps through
  the cap gate (release 1.3: +206.0 ps through the old compare) and
  +145.9 ps into the global gate's enable (release 1.3: +220.8 ps).

2 Sign-off groups and checks
============================

R22c ran the groups logic, timing, layout, decks and frozen, placement and
goals of signoff/kokkola_klt_maxiter.toml, each in its own folder. All
checks passed, apart from the goal of bench cycles, which needs the bench
group and is judged in run R23. Lines from the reports are listed below.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   goals cells_added: 0 (at most 0)
   goals cells_moved: 0 (at most 0)
   goals nets_rerouted: 46 (at most 86)
   figures: cells_removed 0, cells_resized 0, placed_cells 53466
   timing: setup_slack_ns=0.021931 hold_slack_ns=0.007184

The five project checks (make maxiter-checks) passed on the mapped layout
(scan flush 20 of 20 chains, with the used spare flops in their chains;
reset on the RTL and both netlists, with max_iter's bits on their spare
flops; utilization, SLVT share 11.0%, slot displacement), and so did the
spare check after an ECO:

.. code-block:: text

   spares_eco: PASS 23 spares used, 851 free, 40 clusters with every kind
   free, farthest register 25.70 um from a free flop and 30.12 um from such
   a cluster (reach 50 um)

make maxiter-views-check found the LEF pins and outline equal to release
1.0's (0 differences in 1,403 pins).

A first run of the project checks rebuilt the whole layout in the release
1.4 folder, since the checks' sub-makes did not take the final DEF as
given. Four checks passed on that wrong layout and the spare check failed.
The layout was restored from the mapping's database and the checks were
run again with the final DEF held (review row Q5).

3 Masks
=======

scripts/compare_masks.py compared the mapped DEF with release 1.3's, layer
by layer. The nets that differ are the 45 that the mapping routed again
and one neighbour, _007978_, which the router moved on M2 to M4.

.. code-block:: text

   M6         46540     46619      88        9     12
   V6         25379     25395      16        0      5
   M7         15471     15495      24        0      5
   V7         20580     20580       0        0      0
   M8           280       280       0        0      0
   V8         24696     24696       0        0      0
   M9           144       144       0        0      0

So M1 to M7 and V1 to V6 change, five nets reach M7, and V7, M8, V8 and M9
stay. The attempt to route the changed nets below M7 with every other net
held is run R22d in section 4.

4 Open
======

- The review found the cap path and the enable net longer than planned
  (rows Q2 and Q3). The mapping was not run again with a better choice of
  spares.
- R22d, route below M7 (make maxiter-route-low, eco/max_iter/route_low.tcl):
  in a scratch session from the mapping's edit DEF, every other net's wires
  became special shapes, and only the 45 changed nets were routed, on M2 to
  M6, then spliced into the edit DEF. Against release 1.3, M7 and V6 then
  hold as well as V7 to M9, exactly the 45 changed nets differ (the
  neighbour _007978_ no longer moves), the router's DRC is clean, a fresh
  session finds no open, and timing is +25.2 ps setup and +7.8 ps hold
  (normal route +25.1 and +7.8 ps). Release 1.4 does not carry this layout:
  its whole sign-off (R23) ran on the normal route, and sign-off was not run
  on the spliced DEF. The held clock nets lose their double spacing as
  obstructions, which the router's DRC does not judge.
