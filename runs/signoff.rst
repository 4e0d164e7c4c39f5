Sign-off
========

First whole run
---------------

``signoff run signoff/scd_top.toml -j 4`` ran on the routed design of
``make finish`` before the ECO stage existed (5_route, filled, with its GDS),
in both modes at SS, TT and FF. It took 92 minutes, most of them in the IR
analysis and the clock audit. The verdict was::

    SIGNOFF FAIL scd_top (not signed off): 27 passed; failed: slack, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every check but two passed: lock, size, design, structure, placement,
crossings, grid, lvs, equiv, macros, rtl, bench, coverage, parasitics,
electrical, corners, power, ir, routing, exceptions, clocks, constrained,
sdc, gatesim, drc, mutants and goals. The two failures:

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001068 ns (at least 0),
            g_sc[3].u_queue.g_bank[0].write_data[48]$_DFF_P_/QN to
            g_sc[3].u_queue.g_bank[0].u_sram.u_macro/wd_in[48];
            1 of 60473 endpoints miss, by 0.001068 ns in all
            fail hold/shift/FF: the same end
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for scd_top

Lines from the passing checks that bound what they say::

    PASS  ir    note: static, with ideal supplies: VDD over its 15 pin shapes
                on M9; VSS over its 16 pin shapes on M9
    PASS  drc   note: the deck ran on 126 of the die's 630 windows
                note: 76230 markers lie in 13 rules that stock blocks break
                too, and are not judged
    PASS  lvs   note: asap7 has no LVS deck: the GDS's metal and vias were
                traced to the cells' pins, and no device was extracted
    PASS  equiv note: compared only with scan_en = 0
    PASS  mutants  survivors 5 and 29, as in the RTL freeze record

=========================  =====================
Figure                     First whole run
=========================  =====================
Setup slack                +42.7 ps
Hold slack                 -1.1 ps
Power (workload, TT)       245.9 mW (estimate)
IR drop                    2.41% VDD, 2.48% VSS
Core area                  56,844 um2
Cell area                  18,433 um2
Signal wire length         1.238 m
Synthesized cells          77,875
=========================  =====================

The hold miss
-------------

The failing end is an SRAM write-data register whose clock leaves the
macro's clock branch near the root, so the clock reconvergence credit is
small. Our own extraction had read +4.4 ps there. The ECO stage, now between
routing and finishing, pads every end below 12 ps of hold on our own
extraction (``runs/routing.rst``). On the layout it gives, the slack check
passed all 36 items with +42.7 ps of setup and +4.2 ps of hold.

The record file
---------------

``runs/signoff.csv`` holds the figures of the run that wrote it with
``--record``. The first whole run was not a recording run, so its record
check failed. The slack check on the final layout was run with ``--record``
and wrote the file.

Later runs
----------

The whole runs on the layout with the ECO stage, run 11 on the layout of run
9 and run 17 on the final layout, are in the run record "Sign-off closure".
