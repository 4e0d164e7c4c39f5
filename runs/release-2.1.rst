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

The tag ``v2.1`` is on commit ``68c4717``, the release commit: its design,
constraints and flow are those that runs 54 to 56 signed off from one clean
checkout with the release bars. The commits after it change only documents
and records.

Release runs
------------

The release runs were made in a fresh clone beside the working folder,
where the lock check reaches the locked limits, with an empty build folder.
The clone was made of commit ``c503e4a``, and ``make`` built all three
layouts in it from the committed files, synthesis to GDS and views, in 22
minutes beside run 51. Their final DEF files, and every committed view
file of the three configurations, were byte for byte those of the working
folder. The clone was then brought to ``1986bad`` and to ``68c4717`` by
fast-forward; neither changes a file that a layout stage reads, and make
found no layout to redo. Each run below is ``make signoff RELEASE=1``
(``--release``, the release bars and the record check against the
committed ``signoff.csv``), one whole run at a time.

Run 52, the base at 8 on ``1986bad`` with ``-j 6``, gave::

    SIGNOFF PASS scd_top_sc8: 30 passed; not applicable: frozen, antenna,
    levels, faults

Run 53 then went on to the ECO and failed at once on its inputs: the
design, size, bench, coverage, mutants, gatesim, equiv and rtl checks found
no patched source under ``build/scd_top_sc8_status_summary/source/`` and no
synthesis netlist, and the reset simulation missed the same files. The
ECO's layout needs neither, and ``make signoff`` did not build them; the
working folder had them from earlier targets, so runs 48 to 51 did not
show it. The run was stopped. Commit ``68c4717`` makes the sign-off target
build the synthesis netlist, and with it the patched source, and adds the
scan shift through all 16 chains on the ECO's own final netlist to its
checks and to CI. A release run at 7 that had started on ``1986bad`` was
stopped with it, so that all three runs are on one commit.

Run 54: the base at 8
~~~~~~~~~~~~~~~~~~~~~

``make signoff RELEASE=1 SIGNOFF_JOBS=8`` on ``68c4717``. The project's
checks passed (floorplan and scan targets with the spare field, scan shift
through all 16 chains, four-state reset, the views' read-back and flat read
with their damaged copies, the bus plan with all its rules), and the
sign-off command took 69 minutes and gave::

    SIGNOFF PASS scd_top_sc8: 30 passed; not applicable: frozen, antenna,
    levels, faults

The lock check found the 15 locked files equal and the locked limits
included, and the record check found every figure within its bound of run
48's row. Setup +17.1 ps at SS, hold +4.6 ps at FF, shift setup +395.4 ps,
port registers within 24.0 ps of the mean, 274.0 mW and 2.59% static drop
(estimates), 29 of 30 and 20 of 20 mutants: the figures of run 48.

Run 55: the ECO at 8, the released block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make signoff RELEASE=1`` went on to the ECO. It built the
patched source and its synthesis netlist, and the project's checks passed:
the comparison with the base and its failure test, the scan shift through
all 16 chains on the ECO's final netlist, four-state reset on the patched
RTL, and the views' read-back and flat read with their damaged copies. The
sign-off command took 67 minutes and gave::

    SIGNOFF PASS scd_top_sc8_status_summary: 31 passed; not applicable:
    antenna, levels, faults

The whole ``make signoff`` (both runs, with the ECO's synthesis and checks)
took 151 minutes. The lock check found the 15 locked files equal, and the
record check found all of its figures within their bounds of run 49's row.

The frozen check against the base's final DEF:

=====================  ============
Item                   Result
=====================  ============
Base layers            0 changes
Pins                   0 changes
Pin order              0 changes
Outline                0 changes
Clock tree             0 changes
V7, M8, V8, M9         0 changes
Cells added, removed   0, 0
Cells moved, resized   0, 0
Nets rerouted          70 (goal 70)
=====================  ============

Worst paths of the ECO in func mode, from run 55's timing reports on
sign-off's own extraction:

=========  =========  ======================================================================
Check      Slack      Path
=========  =========  ======================================================================
Setup SS   +9.8 ps    ``u_regs.exec_state[0]`` to ``u_regs.answer_rdata[13]`` (the change)
Setup SS   +11.2 ps   ``u_regs.command_addr[1]`` to ``u_regs.answer_rdata[0]`` (the change)
Hold SS    +20.7 ps   ``fr_data[87]`` to ``u_input.token_q[87]``
Setup FF   +180.7 ps  ``rx_in_data[134]`` to ``u_passthru.stage1_data[134]``
Hold FF    +4.3 ps    ``g_sc[3].u_queue.pad_flags[186]`` to ``g_sc[3].u_queue.pad_flags[35]``
                      (scan link, SI)
Hold FF    +4.6 ps    ``u_passthru.stage2_data[389]`` to ``u_passthru.stage2_data[367]``
                      (scan link, SI)
=========  =========  ======================================================================

Shift setup +395.4 ps, port registers within 23.7 ps of the mean, 274.0 mW
and 2.59% static drop (estimates), 29 of 30 and 20 of 20 mutants, 109,460
placed cells. Spares: 1,152 in the base at 8, 39 used by the ECO, 1,113
left for later fixes (``eco_status_summary.rst``).

Run 56: the base at 7
~~~~~~~~~~~~~~~~~~~~~

``make signoff CONFIG=scd_top RELEASE=1 SIGNOFF_JOBS=8`` on ``68c4717``
followed run 55 in the same clone, against run 51's row. The project's
checks passed (floorplan and scan targets with the spare field, scan shift
through all 16 chains, four-state reset, the views' read-back and flat read
with their damaged copies, the bus plan with all its rules). The sign-off
command took 52 minutes and gave::

    SIGNOFF PASS scd_top: 30 passed; not applicable: frozen, antenna,
    levels, faults

The lock check found the locked files equal, and the record check found
every figure within its bound of run 51's row. Setup +35.6 ps at SS, hold
+4.0 ps at FF, shift setup +395.9 ps, port registers within 18.7 ps of the
mean, 243.3 mW and 2.52% static drop (estimates), 29 of 30 and 20 of 20
mutants, 95,690 placed cells: the figures of run 51.

Runs in the working folder
--------------------------

Runs 48 to 51 were ``make signoff`` in the working folder, one at a time,
each with ``-j 4 --record`` on the layout that ``make`` rebuilds from the
committed files; they wrote the rows of ``signoff.csv`` that the release
runs compare with. The project's own checks ran first in each (floorplan
and scan targets, scan shift through all 16 chains and the four-state reset
simulation for the bases; the views' read-back and flat read with their
damaged copies; the bus plan for the bases; the ECO's comparison with the
base and its failure test for the ECO).

Run 48: the base at 8
~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS scd_top_sc8: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Setup +17.1 ps at SS and hold +4.6 ps at FF in func mode, shift setup
+395.4 ps, port registers within 24.0 ps of the mean arrival, 274.0 mW at
TT on the workload with 2.59% static drop (estimates), 29 of 30 and 20 of
20 mutants caught. The project's checks all passed, among them 16 chains
shifted and the spare field's checks.

Run 49: the ECO at 8
~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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

Run 57: read-back of the released views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs 49 and 55 passed the views' read-back but kept no
margins. Run 57 was ``make check_views CONFIG=scd_top_sc8_status_summary``
in a fresh clone of commit ``367ec31``, after ``make ci`` had built the
released block there from an empty build folder. The views that ``make
views`` wrote were byte for byte the committed ones, and the read-back
passed, the reading of all six mode SDCs included, with these worst
margins from the mean arrival:

=====================  =====  =========================================  ======================================================
Port group             Ports  Setup SS / TT (ps)                         Hold SS / TT / FF (ps)
=====================  =====  =========================================  ======================================================
Framer                 643    97.9 / 207.1 (``fr_data[166]``)            17.1 / 10.4 (``fr_data[87]``) / 3.8 (``fr_data[345]``)
Subcarrier requests    8      142.8 / 240.0 (``sc_req[6]``)              54.4 / 27.5 / 12.3 (``sc_req[5]``)
Subcarrier outputs     1,072  121.6 / 202.4 (``sc_data[107]``)           95.1 / 65.7 / 47.9 (``sc_data[206]``)
Bus in                 528    34.6 / 133.1 (``rx_in_data[134]``)         37.7 / 16.8 / 5.0
Bus out                528    157.7 / 217.1 (``rx_out_data[10]``)        94.8 / 66.1 / 48.8
Register-port inputs   50     4335.6 / 4480.4 (``cfg_req``)              21.0 / 8.4 / 3.2 (``cfg_addr[10]``)
Register-port outputs  34     4252.5 / 4433.6 (``cfg_rdata[6]``)         135.2 / 86.1 / 58.0 (``cfg_ack``)
Scan inputs            16     72.2 / 172.6 (``scan_in[13]``)             31.3 / 16.5 / 4.1
Scan outputs           16     98.2 / 189.5 (``scan_out[14]``)            183.2 / 121.5 / 83.5
=====================  =====  =========================================  ======================================================

What was not run
----------------

- The spare flops are on no chain, so no test reaches them.
- No chip-level timing, DRC or LVS of the views.
- ``make ci`` with the ECO passed on commit ``f0e97f1`` in 2,261 s (38
  minutes) on the CI service, over its 30-minute aim; it was not run
  locally on ``68c4717``, which adds 15 seconds of scan shift to it.
