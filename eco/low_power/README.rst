.. ===========================================================================
.. README.rst : release 1.5 patches and cases
.. ===========================================================================

====================================
Release 1.5 Patches and Cases
====================================

Release 1.5 is release 1.4's function with less power (Kokkola-KLT Design
Plan, section 14). make applies the patches of this folder to a copy of
release 1.4's patched sources in build/kokkola_klt_low_power/src, and the
layout is a new implementation of that copy at 833 ps.

The files are listed below.

======================= ===================================================
File                    Content
======================= ===================================================
rtl.patch               A clock gate in both SRAM wrappers, enabled by ce,
                        and grid read reuse in the grid unit
cases.patch             Case generator only: the regrid case, with every
                        earlier case unchanged
cases/regrid/short      The regrid case as the generator writes it, played
                        by the bench as +test=short with this case root
mutants/                Mutants of the new grid logic, each of which the
                        runs of lowpower-mutant-test must catch
reset_registers.txt     Registers that the four-state check must find known
                        after each reset
design.json             The release's design file for sign-off
======================= ===================================================

The bench and the model's function are release 1.4's, and
lowpower-unchanged-check compares them with release 1.4's copy.
Sign-off's bench takes at most twelve runs, so the cap run and the regrid
case run in lowpower-bench-assertions beside the twelve.
