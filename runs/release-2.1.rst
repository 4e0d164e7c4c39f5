Release 2.1
===========

Release 2.1 puts a field of spare cells into the base layers of the blocks
at 8 and 7 (``spares.rst``) and makes the first functional change,
``status_summary``, as a metal-only ECO of the block at 8
(``eco_status_summary.rst``). The released block at 8 is the ECO's, metal
revision 1. The RTL of release 2.0 is unchanged: the change lives in
``eco/status_summary/`` as patches that make applies to a copy. The views
of every configuration are rebuilt with sign-off's own parasitics and port
delays counted as sign-off counts them (``flat_read.rst``, run 46).

The whole runs below were ``make signoff`` in the working folder,
one at a time, each with ``-j 4 --record`` on the layout that ``make``
rebuilds from the committed files. The project's own checks ran first in
each (floorplan and scan targets, scan shift through all 16 chains and the
four-state reset simulation for the bases; the views' read-back and flat
read with their damaged copies; the bus plan for the bases; the ECO's
comparison with the base and its failure test for the ECO).

Release 2.1 is **not** signed off as a release. No run was made from a
clean checkout, no release run (``RELEASE=1``, the release bars and the
record check) was made, and no tag was set. Those are the next work:
``make signoff``, ``make signoff CONFIG=scd_top_sc8_status_summary`` and
``make signoff CONFIG=scd_top``, each then with ``RELEASE=1``, in a clean
checkout of the commit that holds these records.

Run 48: the base at 8
---------------------

::

    SIGNOFF PASS scd_top_sc8: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Setup +17.1 ps at SS and hold +4.6 ps at FF in func mode, shift setup
+395.4 ps, port registers within 24.0 ps of the mean arrival, 274.0 mW at
TT on the workload with 2.59% static drop (estimates), 29 of 30 and 20 of
20 mutants caught. The project's checks all passed, among them 16 chains
shifted and the spare field's checks.

Run 49: the ECO at 8
--------------------

::

    SIGNOFF PASS scd_top_sc8_status_summary: 30 passed; not applicable:
    antenna, levels, faults, record

The ECO's configuration includes the locked limits at 8 and passed the lock
check. Its frozen check against the base's final DEF found the base layers
(every cell, place and filler), the pins, the pin order, the outline, the
clock tree and V7 to M9 unchanged, and its goals held 0 cells added,
removed, moved or resized and 70 nets rerouted. Equivalence and the RTL
check compared the final netlist with the resynthesized patched RTL, and
the patched testbench passed on the patched RTL and on the ECO's netlists.
Setup +9.8 ps at SS (``answer_rdata[13]``, a path of the change) and hold
+4.3 ps at FF (a path of the base), shift setup +395.4 ps, port registers
within 23.7 ps of the mean, 274.0 mW and 2.59% static drop (estimates),
29 of 30 and 20 of 20 mutants. The comparison with the base and its
failure test, the reset simulation and the views' read-back and flat read
passed too. The ECO's views are committed in
``views/scd_top_sc8_status_summary/``. Their pins and pin order equal the
base's.

Run 50: the base at 7
---------------------

Run 50 ran ``make signoff CONFIG=scd_top SIGNOFF_JOBS=2`` beside the end
of run 49. The project's checks passed (floorplan and scan targets with the
spare field, scan shift through all 16 chains, four-state reset, the views'
read-back and flat read with their damaged copies, the bus plan with all
its rules), and the sign-off command passed lock, rebuilt, size, design,
structure, equiv, rtl, grid, lvs, crossings, routing and coverage. The run
had not ended when this record was committed, so the block at 7 with
spares has no verdict yet. Its flow figures are in ``spares.rst`` (run
45).

Run 51: the base at 7
---------------------

Run 51 ran ``make signoff CONFIG=scd_top`` in the working folder on commit
``f0e97f1``, alone, with ``-j 4 --record``. The project's checks passed
(floorplan and scan targets with the spare field, scan shift through all 16
chains, four-state reset, the views' read-back and flat read with their
damaged copies, the bus plan with all its rules). The sign-off command took
72 minutes and gave::

    SIGNOFF PASS scd_top: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Setup +35.6 ps at SS and hold +4.0 ps at FF in func mode, shift setup
+395.9 ps, port registers within 18.7 ps of the mean arrival, 243.3 mW at
TT on the workload with 2.52% static drop (estimates), 29 of 30 and 20 of
20 mutants caught. Its figures replace release 2.0's row of ``scd_top`` in
``signoff.csv``. Run 50 stays without a verdict. A whole run at 8 that was
started by mistake beside run 51 was stopped after 30 minutes and gave no
verdict.

What was not run
----------------

- Clean-checkout and release runs of all three configurations (above).
- The ECO's scan chains were not simulated on its own netlist. They are
  those of the base, which the frozen check holds cell for cell, and the
  base's run shifted them.
- The spare flops are on no chain, so no test reaches them.
- No chip-level timing, DRC or LVS of the views.
