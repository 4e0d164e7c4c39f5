Release 2.0
===========

Release 2.0 of Carberry-SCD is the block at 8 subcarriers, ``scd_top_sc8``,
the size that the specification plans, with 32 SRAM macros on the outline
fixed at its first layout (383.184 x 174.690 um). The tag ``v2.0`` is on
the last commit of the release records. Its design, constraints and flow are
those of commit ``0be2928``, which runs 37 and 38 built and signed off from
clean checkouts. The commits after it change only documents and records,
among them the figures that run 37 wrote into ``signoff.csv``. The block at
7, ``scd_top``, stays a configuration of the project and was signed off
again on the same commit.

The release closes the misses of the first layout at 8 at their causes
(``closure_sc8.rst``). The port budgets are counted from the mean clock
arrival on each stage's wires, placement repairs setup again from legal
positions, and a new stage swaps SLVT cells with setup slack to spare back
to LVT (``leakage.rst``). The swap run of the testbench now empties every
subcarrier at every fill level and catches the pad-flag mutants that
survived at 8 (``rtl_freeze.rst``). The hand-off views are written at both
sizes, with a TT model that is read back and SDCs that give the port
delays as plain delays on the block's clocks (``views.rst``).

Run 37
------

Run 37 was ``make signoff`` in a fresh clone of ``0be2928`` with an empty
build folder. It rebuilt synthesis, layout, GDS and views, ran the
project's own checks (floorplan and scan targets, scan shift through all 16
chains on the clock tree's netlist, four-state reset, the views' read-back
at SS, TT and FF with every mode SDC and its damaged copies, and the bus
plan with all its rules), and then ``signoff run signoff/scd_top_sc8.toml
-j 4 --record``. The clone stood where the lock check could not reach the
locked limits, so that check was not applicable; run 39 ran it.
The sign-off command took 81 minutes beside run 38 and gave::

    SIGNOFF PASS scd_top_sc8: 28 passed; not applicable: lock, frozen,
    antenna, levels, faults, record

The layout was byte for byte that of the build in the working folder: the
two wrote identical final DEF files. A first attempt gave the command both
``--record`` and ``--release``, which it refuses (the release run compares
with the record), so ``make signoff RELEASE=1`` is now a run of its own.

Run 38
------

The layout at 7 moved with the flow's fixes (the port reference and the
leakage stage; its placement is release 1.1's), so it was signed off again
on the same commit. A second fresh clone of ``0be2928`` ran ``make signoff
CONFIG=scd_top RELEASE=1 SIGNOFF_JOBS=2``: the flow to GDS, the views, the
project's own checks and ``signoff run signoff/scd_top.toml -j 2
--release``, against release 1.1's record. It ran beside runs 37 and 39,
took 148 minutes and gave::

    SIGNOFF PASS scd_top: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults

The record check found all 19 figures within their bounds of release 1.1's
row, so that row stands for the block at 7. The lock check was not
applicable in that clone, as in run 37; the locked files are the same at
both sizes' commits and passed in run 39.

Run 39
------

The record of run 37 was committed (``8d4ba03``), a fresh clone of that
commit was made where the lock check reaches the locked limits, with run
37's build, where
make found nothing to redo, and the release run was made on it::

    signoff run signoff/scd_top_sc8.toml -j 4 --release --out build/signoff/release

It took 90 minutes beside run 38 and gave::

    SIGNOFF PASS scd_top_sc8: 30 passed; not applicable: frozen, antenna,
    levels, faults

Every check of run 37 passed again with the same figures. The lock check
found the limits, testbench and model equal to the locked copies, and the
record check found all 19 of its items within their bounds of the
committed ``runs/signoff.csv``. Not applicable were frozen (no ECO freezes
the design), antenna (the kit has no antenna rules), levels (the block is
one level) and faults (none is listed).

CI (``.ci/run``, ``make ci``) passed on commit ``f1a2ba4``, which differs
from ``8d4ba03`` only in records, in a fresh clone with an empty HOME, in
29 minutes beside runs 38 and 39. It ran both sizes, with the mutant check
at 8 too.

Run 41
------

After the release, ``make check_flat`` was added to ``make signoff``: the
views' netlist, SPEF, SDCs and GDS read in a chip top of one instance
(``flat_read.rst``). A fresh clone of commit ``82e7743``, which adds it,
ran ``make signoff RELEASE=1`` with an empty build folder, where the lock
check reaches the locked limits. The flow rebuilt the block from RTL to
GDS, and its final DEF was byte for byte that of the working build, the
layout of runs 37 and 39. The project's checks passed, the flat read
included, and the sign-off command took 77 minutes beside CI and gave::

    SIGNOFF PASS scd_top_sc8: 30 passed; not applicable: frozen, antenna,
    levels, faults

The record check found all 19 figures within their bounds of run 37's row.
CI passed on commit ``aad4bab`` in a fresh clone with an empty HOME, in 29
minutes beside run 41.

Main figures
------------

=====================================  =====================  =====================  =====================
Figure                                 Release 1.1 (run 26)   2.0 at 8 (run 37)      2.0 at 7 (run 38)
=====================================  =====================  =====================  =====================
Setup slack, func SS                   +46.0 ps               +18.6 ps               +36.6 ps
Hold slack, func FF                    +3.8 ps                +1.7 ps                +3.6 ps
Setup slack, shift SS                  n/a                    +323.7 ps              +401.0 ps
Port registers from the mean, SS       18.5 ps                16.9 ps                21.2 ps
Power, workload at TT                  242.2 mW               276.8 mW               242.1 mW
Leakage at TT                          3.73 mW                4.22 mW                3.69 mW
Static IR drop                         2.36% VDD, 2.43% VSS   2.59% VDD, 2.52% VSS   2.36% VDD, 2.40% VSS
Synthesized cells                      77,875                 89,293                 77,875
Routed cells                           94,418                 108,830                94,394
Hold cells (flow)                      1,059                  1,207                  1,101
SLVT share (flow)                      6.8%                   3.4%                   3.7%
Cell area                              17,124 um2             19,335 um2             17,113 um2
Die area                               59,048 um2             66,938 um2             59,048 um2
Signal wire                            1.281 m                1.436 m                1.282 m
Mutants caught                         29 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20
Line and branch coverage               100% and 98.3%         100% and 98.3%         100% and 98.3%
=====================================  =====================  =====================  =====================

Power, leakage, IR drop and every path into or out of a macro rest on the
SRAM's typical-only view and the specification's 3.0 mW a macro, so they
are estimates. The macros give 216.7 mW of the power and about 97% of the
leakage at 8.

Hold cells by class after the ECO, and the SLVT swap, are in
``closure_sc8.rst``. The worst IR drop at 8 is at a pass-through repeater
in the middle of the field (18.1 mV on VDD at 167.4, 75.3 um).

Worst paths at 8
----------------

From run 37's timing reports, on sign-off's own extraction:

==========  =========  ===============================================================
Check       Slack      Path
==========  =========  ===============================================================
Setup SS    +18.6 ps   ``g_sc[2].u_build.pilot_distance[6]`` to
                       ``g_sc[2].u_build.choice_data[51]``
Setup TT    +129.0 ps  ``rx_in_data[381]`` to ``u_passthru.stage1_data[381]``
Hold SS     +4.2 ps    ``fr_data[81]`` to ``u_input.token_q[81]``
Hold FF     +1.7 ps    ``fr_data[81]`` to ``u_input.token_q[81]``
Output      +46.4 ps   ``g_sc[3].u_build.output_data[74]`` to ``sc_data[458]``
hold FF
Port skew   16.9 ps    ``u_passthru.stage1_data[338]`` against the mean at SS
SS                     (limit 37.0 ps), 0 of 2,791 port registers over
==========  =========  ===============================================================

The setup path at SS is the pilot spacing compare of a frame builder, which
the port fix left alone. The pass-through input that missed in run 32 now
has 33.6 ps of stage slack at SS in the bus plan.

What stays open
---------------

- At 4 subcarriers the densest legal map gives 496 bits a cycle against the
  specification's 512 (finding M12). It is listed in ``signoff/pending``
  as the project's own check ``bench_size``. At 5 the densest map gives 620
  against 640, which no check holds.
- One clock-gate mutant survives at each size, since no allowed input can
  show it.
- The views were read only in a chip top of one instance, by ``make
  check_views`` and ``make check_flat``. No chip with its own clock tree
  and wires has timed them. Read flat, hold at the framer inputs is about
  10 ps better than in sign-off (``flat_read.rst``).

