Release 1.1
===========

Release 1.1 of Carberry-SCD is commit ``b7c4369`` (tag ``v1.1``). It has the
function, outline, constraints and targets of release 1.0 (commit
``eb1697e``), and recovers the hold buffers at their causes (run record
"Hold buffer recovery"): 1,059 hold cells against 15,941. Its design and
flow are those of commit ``08569ef``, which run 26 built and signed off
from a clean checkout. The commits between them change only documents and
records. The release run checked ``b7c4369`` with the release bars, under
which any open item fails.

Run 26
------

Run 26 was ``make signoff`` in a fresh clone of ``08569ef``, beside the
locked limits, testbench and model, with an empty build folder. It rebuilt
synthesis, layout, GDS and views, ran the project's own checks (floorplan
and scan targets, scan shift through all 16 chains on the clock tree's
netlist, four-state reset, the views' read-back at SS and FF with both mode
SDCs and their four damaged copies, and the bus plan with all its rules),
and then ``signoff run signoff/scd_top.toml -j 4 --record``. It took 80
minutes and gave::

    SIGNOFF PASS scd_top: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Every check passed: lock (limits, testbench and model), rebuilt (8 of 8,
the mean arrival files included), size, design, structure, placement,
bench, crossings, lvs, coverage, equiv, grid, electrical, parasitics,
slack, corners, rtl, macros, power, ir, routing, exceptions, clocks,
constrained, sdc, gatesim, drc, mutants and goals. The record check wrote
17 figures into ``runs/signoff.csv``, which is committed as it was written.
The layout is the same as that of run 24: the two builds wrote
byte-identical ECO DEF files.

Run 27
------

The clone of run 26 was then brought to ``b7c4369`` by ``git pull``, where
``make finish views`` found nothing to redo, and the release run was made
on its build::

    signoff run signoff/scd_top.toml -j 4 --release --out build/signoff/release

It took 78 minutes and gave::

    SIGNOFF PASS scd_top: 30 passed; not applicable: frozen, antenna,
    levels, faults

Every check of run 26 passed again, and the record check found all 19 of
its items within their bounds of the committed ``runs/signoff.csv``. Not
applicable were frozen (no ECO freezes the design), antenna (the kit has
no antenna rules), levels (the block is one level) and faults (none is
listed). The figures were those of run 26.

CI (``.ci/run``, ``make ci``) passed on ``08569ef`` in a fresh clone with an
empty HOME in 13 minutes.

Lines of the release run's report (run 27):

.. code-block:: text

    setup/func/SS      0.045951 ns (at least 0), g_sc[4].u_build.pilot_distance[0]$_DFFE_PP_/QN
                       to g_sc[4].u_build.choice_data[70]$_DFF_P_/D
    hold/func/FF       0.003839 ns (at least 0), fr_data[566] to u_input.token_q[566]$_DFF_P_/D
    output_hold/func/FF 0.03505 ns (at least 0), g_sc[1].u_build.output_data[18]$_DFF_P_/QN to sc_data[146]
    port_skew/func/SS/clk 0.018522 ns (at most 0.037035), u_input.token_q[260]$_DFF_P_/CLK at 0.3449,
                       mean 0.3264; 0 of 2649 port registers over
    drop/VDD           2.3627 % (at most 3), 16.5 mV at passthru_repeater_172_2 (124.659, 75.33)
    drop/VSS           2.4304 % (at most 3), 17 mV at passthru_repeater_174_2 (124.659, 75.6)
    total              242.2 mW on the run test=workload, mode func, corner TT

The worst setup path is the builder's pilot distance into its word choice,
as in 1.0, and the worst hold end is a framer input register, padded on our
extraction to the ECO's margin of 6.5 ps.

Main figures
------------

=====================================  =======================  =======================
Figure                                 Release 1.0 (run 17)     Release 1.1 (run 26)
=====================================  =======================  =======================
Setup slack, func SS                   +14.6 ps                 +46.0 ps
Hold slack, FF                         +7.9 ps                  +3.8 ps
Power, workload at TT                  244.6 mW (estimate)      242.2 mW (estimate)
Static IR drop                         2.37% VDD, 2.50% VSS     2.36% VDD, 2.43% VSS
Port registers from the mean           15.1 ps                  18.5 ps
Synthesized cells                      77,875                   77,875
Routed cells                           109,568                  94,418
Hold buffers (flow)                    15,941                   1,059
Die and core area                      59,048 and 56,844 um2    59,048 and 56,844 um2
Cell area                              18,314 um2               17,124 um2
Signal wire                            1.265 m                  1.281 m
Mutants caught                         29 of 30, 20 of 20       29 of 30, 20 of 20
Line and branch coverage               100% and 98.3%           100% and 98.3%
=====================================  =======================  =======================

What was not run
----------------

The project's own checks passed in run 26 on the same build and were not
repeated for the release run. The DRC deck ran on the windows that the
sign-off command draws, and the
markers of the rules that stock blocks break too were not judged. ASAP7 has
no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and
extracted no device. The SRAM macro has no layout, only its LEF, and a
typical timing view, so every figure through a macro, the power and the IR
drop are estimates. The TT timing model was not read back, and no chip-level
flow has read the views.
