.. ===========================================================================
.. runs.rst : table of Kokkola-KLT runs
.. ===========================================================================

=====================
Kokkola-KLT Run Table
=====================

Every run that decided something is listed below, with a record of its own
in this folder. Setup WNS is at SS and hold at FF, with derates and
uncertainty, from the flow's own timing up to routing and from the sign-off
command in runs R03 and R04. Area is the standard-cell area without macros.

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
===== ============================= ======== ====== ======== ======== ===== =========

R03 failed only its record check, because runs/signoff.csv did not exist
yet. R04 is the same layout run with --record and ends in SIGNOFF PASS.
R05 is make signoff in a fresh clone of commit 0423744, which rebuilt the
block from the RTL and ended in SIGNOFF PASS,
its record check matching runs/signoff.csv on all 17 figures, and all five
project checks passing. The lock check was not applicable there, because the
clone had no locked limits beside it. R01 area is the movable area at global
placement, taps included.
