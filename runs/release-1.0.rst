Release 1.0
===========

Release 1.0 of Carberry-SCD is commit ``eb1697e``. Its design and flow are
those of commit ``6d49d1e``, which run 17 built and signed off from a clean
checkout; the commits between them change only documents and records. The
release run checked that commit with the release bars, under which any open
item fails.

What was run
------------

Run 17 was ``make signoff`` in a fresh clone of ``6d49d1e``, beside the
locked limits, with an empty build folder (run record "Sign-off closure").
That clone was then brought to ``eb1697e`` by ``git pull``, where
``make finish views`` found nothing to redo, and the release run was made
on its build::

    signoff run signoff/scd_top.toml -j 4 --release --out build/signoff/release

It took about 75 minutes and gave::

    SIGNOFF PASS scd_top: 30 passed; not applicable: frozen, antenna, levels,
    faults

Every check passed: lock, rebuilt, size, design, structure, placement,
crossings, equiv, grid, bench, lvs, coverage, macros, rtl, parasitics,
electrical, slack, corners, exceptions, constrained, clocks, sdc, routing,
power, gatesim, ir, drc, mutants, goals and record. The record check found
all 19 of its items within their bounds of the committed
``runs/signoff.csv``. Not applicable were frozen (no ECO freezes the
design), antenna (the kit has no antenna rules), levels (the block is one
level) and faults (none is listed).

Main figures
------------

=====================================  ===================================
Figure                                 Release run
=====================================  ===================================
Setup slack, func SS                   +14.6 ps
Hold slack, FF                         +7.9 ps
Power, workload at TT                  244.6 mW (estimate)
Static IR drop                         2.37% VDD, 2.50% VSS (estimate)
Synthesized cells                      77,875
Die and core area                      59,048 um2 and 56,844 um2
Cell area                              18,314 um2
Signal wire                            1.265 m
Timed endpoints                        123,988
Mutants caught                         29 of 30, 20 of 20 in control
Line and branch coverage               100% and 98.3%
=====================================  ===================================

The project's own checks (floorplan and scan targets, scan shift through
all 16 chains, four-state reset, the views' read-back and the bus plan)
passed in run 17 on the same build and were not repeated for the release
run. CI (``.ci/run``, ``make ci``) passed on ``6d49d1e`` in a fresh clone
with an empty HOME in 11 minutes.

What was not run
----------------

The DRC deck ran on 126 of the die's 630 windows, as the sign-off command
draws them, and the 76,500 markers of the 13 rules that stock blocks break
too were not judged. ASAP7 has no LVS deck, so LVS traced the GDS's metal
and vias to the cells' pins and extracted no device. The SRAM macro has no
layout, only its LEF, and a typical timing view, so every figure through a
macro, the power and the IR drop are estimates. No chip-level flow has read
the views.
