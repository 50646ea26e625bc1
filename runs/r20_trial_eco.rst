.. ===========================================================================
.. r20_trial_eco.rst : trial metal-only ECO on release 1.3's spares
.. ===========================================================================

===================================================
Run R20: Trial Metal-Only ECO on Release 1.3 Spares
===================================================

1 Change
========

The trial patch (eco/trial, carried by no release) adds a register,
s12_open, to the residual accumulator, which marks an iteration open from
its first sample to its last, and sets s12_window_out for a later sample
that finds it closed. It was mapped onto the spares of a copy of release
1.3's routed database by make trial-layout (Kokkola-KLT Design Plan,
section 12.7).

- Synthesis with the grade's settings gives the netlist that sign-off
  compares with (43,285 cells), and a second synthesis with only the spare
  masters gives the cones.
- The cone script found one added register, one changed register
  (s12_window_out) and 20 cone cells, with 14 cone inputs, three of them
  nets of the database.
- The mapping stage put the 20 cells and the register on 21 spares in five
  clusters (c12, c13, c14, c21, c22), 12 of the cells on a master other than
  their own with inputs tied (an OR2 as AO22, OA21 or AO21, an AND2 as
  AO221, OA332, AO32 or AO22, a NOR2 as OAI22, an inverter as NAND2, NOR2
  or the other inverter), and rerouted the
  45 nets whose pins changed. The router moved no other net.
- The stage took 9 s on 8 threads, 1 s of it in detailed routing, after
  the two syntheses (about a minute each) and the cone script.

2 Mappings
==========

The mapping was tried on each base layout as release 1.3's layout changed.
Setup is the flow's worst slack at SS after the mapping, against the base's.

====== ===================================================== ====== ======= =====
Run    Mapping and base                                      Base   Trial   Nets
====== ===================================================== ====== ======= =====
R20a   Own masters, rarest first, on R18b                    +26.4  +7.1    47
R20b   R20a on R18d                                          +25.3  0.0     47
R20c   Existing-net pins weighted 4:1, those cells first,    +25.3  -3.6    47
       on R18d
R20d   R20c with tied-input forms, on R18d                   +25.3  +9.2    43
R20e   R20d, port inputs behind their buffer, on R18d        +25.3  +8.6    43
R20f   R20e on R18e                                          +25.3  +1.3    45
R20    R20e on R18g, the final layout                        +25.2  +25.2   45
====== ===================================================== ====== ======= =====

In R20a to R20f the worst path after the change ran from an s11_k bit to
the s12_bx or s12_by accumulators. Each s11_k bit gained two loads (an OR2
and an AND2 of the k = 0 and k = 63 decodes) in clusters 12 to 40 um away,
and its slew rose from about 35 ps to as much as 91 ps. The weights alone
(R20c) kept the first-level gates on the nearest clusters, which hold one
AND2 and one OR2 each, and made it worse. The tied-input forms let the six
first-level gates share the nearest cluster, and sign-off read R20f's
layout at +8.1 ps of setup and +6.4 ps of hold (slack only). In the final
layout the s11_k paths start with more slack, and the change costs no
setup. A stage run that limited the routing to M2 to M6, to hold M7 and V6
as well, rerouted 3,503 nets and was dropped.

The mapping also ran on the cones with a tie cell added on an AO221 input,
on which it had stopped before (review row P1), and put that input on the
nearest cluster's high net.

3 Sign-off groups
=================

Each group of signoff/kokkola_klt_trial.toml ran on its own with its own
--out folder (make trial-signoff), on the final mapping R20, and every
check passed. The configuration includes the grade's locked limits.

::

    logic   PASS size, structure, crossings, frozen (11 of 11), equiv, rtl
    timing  PASS parasitics, electrical, slack, corners, exceptions, clocks,
            constrained, sdc; setup_slack_ns=0.022705 hold_slack_ns=0.007185
    layout  PASS grid, placement, routing, macros, power, ir; antenna N/A
            (the kit has no antenna rules)
    decks   PASS lvs, drc (0 violations)
    goals   PASS 6 of 6 (with frozen, placement and bench):
            cells_added 0 (at most 0), cells_moved 0 (at most 0),
            nets_rerouted 45 (at most 100)

The frozen check found 0 changes in ports, pins, pin_order, outline,
placement, clock_tree and base_layers and on V7, M8, V8 and M9, with no
exception, and cells_removed and cells_resized are 0 as well. equiv proved
the layout against the trial's own synthesis and rtl against the trial's
RTL, so the spare mapping computes the change. The trial costs 0.8 ps of
the base's +23.5 ps of setup at SS (R19) and none of its hold.

The goal of 100 rerouted nets is twice an estimate of 50 that was written
from the first mapping run's count of 47 nets whose pins change, before any
sign-off run of the trial. The estimate was not written before the first
mapping run itself.

4 Masks
=======

The frozen check holds placement, base layers (cells and fill in their
places), clock tree, ports, pins, pin order and outline to release 1.3's
final DEF, and the layers V7, M8, V8 and M9 to their shapes. Of the layers
that carry signal wires, the 45 rerouted nets changed shapes on M2 to M7,
the vias V1 to V6, and M1 only in the landing pads of VIA12 on the spare
pins, so the masks that change are M1 to M7 and V1 to V6, and every base
layer, V7, M8, V8 and M9 stays.
