.. ===========================================================================
.. integration.rst : Kokkola-KLT integration notes
.. ===========================================================================

=============================
Kokkola-KLT Integration Notes
=============================

1 Block
=======

Kokkola-KLT is delivered as one hard block, kokkola_klt, on the ASAP7 kit.
Its behaviour at the ports is given in the Kokkola-KLT Interface
Specification and its implementation in the Kokkola-KLT Design Plan. The die
is 207.792 x 159.84 um with the core 2.16 um inside it. Signals use M1 to M7,
and M8 and M9 carry only the power mesh.

2 Views
=======

Every view is rebuilt by make from the repository. The targets and files are
listed below.

=================== ==================================== ===========================
View                File (under build/kokkola_klt/)      Make target
=================== ==================================== ===========================
Layout              final/kokkola_klt.gds                gds
Abstract            views/kokkola_klt.lef                views
Timing, SS          views/kokkola_klt_slow.lib           views
Timing, TT          views/kokkola_klt_typical.lib        views
Timing, FF          views/kokkola_klt_fast.lib           views
Netlist             views/kokkola_klt.v                  views
Parasitics          views/kokkola_klt_CORNER.spef        views
Constraints         views/kokkola_klt.sdc                views
Scan chain map      scan_chains.tsv                      stitch
Slot map            slot_map.tsv                         preplace
=================== ==================================== ===========================

Each timing view is written in a session with only its own corner loaded,
from constraints without the port driving cells, so the SoC's own drivers
apply. CORNER is slow, typical or fast. Timing that involves the SRAM macros rests on their typical-only
views with a 10% derate and is an estimate.

3 Pins
======

Pins sit on the die edges as listed below.

========== ================================================= ======
Edge       Pins                                              Layer
========== ================================================= ======
West       core_clk, core_rst_n, req_*, fill_*               M4
East       res_*, scan_en, test_mode, scan_in, scan_out      M4
South      pxw_s_valid, pxw_s_data, fab_clk, fab_rst_n,      M7, M5
           fab_scan_in
North      pxw_n_valid, pxw_n_data, fab_scan_out             M7, M5
========== ================================================= ======

Bit i of pxw_s_data and bit i of pxw_n_data lie at the same x, so the SoC
routes the pixel write bus straight through the block's column. The two
pipeline stages of the bus are placed under their pins, in the south and
north strips.

4 Clocks and resets
===================

core_clk (941 ps) and fab_clk (1,250 ps) are asynchronous and must be timed
as unrelated clocks at the SoC level. No signal crosses between them inside
the block. Each reset pin is asynchronous and is synchronized inside the
block, so the SoC may drive it from any domain. It must stay low for at
least four periods of its own clock.

The port budgets that the block was closed against are the SoC's share of
each path: 470 ps of outside delay on the request, fill and scan ports, 425
ps on the result stream, 690 ps on pxw_s_* and 560 ps on pxw_n_*, counted
from the mean clock arrival at the block's registers. The SoC must keep its
own delays within those numbers.

5 Power
=======

The block takes VDD and VSS on its M9 straps, which run vertically across
the whole block. The SoC's mesh must land on them. The static IR drop
limit of 3% of the 0.63 V supply per rail is the block's own share. Drops of
the block and the SoC levels add, so the SoC budget must leave the block its
3%. The SRAM macros are counted at 3 mW for each 256x128 macro and 2 mW for
each 256x64 macro.

6 Test
======

Every register is a scan flop. The core clock has 16 chains (scan_in[i] to
scan_out[i]) and the fabric clock 4 (fab_scan_in[i] to fab_scan_out[i]). In
the shift mode scan_en and test_mode are 1 and both clocks run at 5 ns. The
chain map gives each chain's length and its inversion parity, because the
kit's scan flop has only an inverted output.
