Hand-off views
==============

The hand-off views were first written from the finished layout of run 9
(``6_final``, after the ECO stage), and then read back in a top of one
``scd_top`` instance. The committed views are those of run 16, the layout of
the final sign-off run, whose read-back is at the end of this record. The views sessions ran ``flow/views.tcl`` once per
corner with the environment of ``make views`` (4 threads), on a copy of that
layout in a build folder of its own, and ``scripts/check_views.tcl`` ran the
same way. Each session took 20 to
36 seconds and at most 2.2 GB.

What was built
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File in ``build/scd_top/views/``
     - Size
     - Content
   * - ``scd_top.lef``
     - 4.0 MB
     - LEF abstract, 341.712 x 172.800 um, 2,765 signal pins
   * - ``scd_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 7.6, 7.7, 7.5 MB
     - Timing model per corner, each from a session with that corner alone
   * - ``scd_top_pins.txt``
     - 0.14 MB
     - Pin order: edge, pin, layer and centre of every signal pin
   * - ``scd_top.spef``
     - 101 MB
     - Our own extraction, couplings grounded
   * - ``scd_top_func.sdc``, ``scd_top_shift.sdc``
     - 1.2 MB each
     - Constraints of each mode as timed on the extracted layout
   * - ``scd_top.gds``, ``scd_top.v``
     - 190, 15 MB
     - Copies of ``6_final.gds`` and the sign-off netlist ``6_final.v``

The LEF abstract, the three Liberty files and the pin order are committed
under ``views/``. Each begins with a comment saying that ``make views``
generates it, and the sign-off configuration holds them equal to the built
ones. A second run of all three sessions gave byte-identical files. The
sign-off command's rebuilt check (``--only rebuilt``), run on a copy of the
project whose build folder held these views, passed 5 of 5 items.

Each session also logs the mean clock arrival at the registers, which is
where the port budgets count from. These figures are without a port driver,
as the models are. With the driver of the constraints the SS figure for
``clk`` is 346.3 ps.

======  ==========  ==========
Corner  ``clk``     ``cfg_clk``
======  ==========  ==========
SS      321.0 ps    120.8 ps
TT      238.6 ps    92.8 ps
FF      191.6 ps    76.5 ps
======  ==========  ==========

What changed in the views script
--------------------------------

The earlier script extracted the layout but never handed the result to the
timer, so its models had no wires. It also kept the constraints' ``set_driving_cell`` (a later
``set_drive 0`` does not override a driving cell), so every arc counted the
port driver, and it wrote only the functional SDC. The script now extracts
with ``-for_timing``, times the model from a copy of the functional
constraints without ``set_driving_cell`` (``build/scd_top/views_model_func.sdc``,
made at run time), and writes each mode's SDC after extraction, with a
scene of its own, from the full constraints.

Both versions ran on the same layout. At SS, with zero input slew and the
smallest load of each table:

======================================  ==========  ==========
Model figure at SS                      Before      After
======================================  ==========  ==========
``clk`` clock tree path, min and max    172, 228    302, 355
``scan_out[11]`` clock-to-output, late  330         595
``rx_in_data[315]`` setup               -0.6        -113.0
======================================  ==========  ==========

The model writer puts the block's derates into the setup and hold checks but
not into the delays. A model written with the derates set to 1.0 had the same
clock-to-output and clock tree tables and different checks. The integrating
level must therefore derate the model's delays (``set_timing_derate
-cell_delay``) as it does its own cells, and must not derate its checks
again. The read-back does exactly that.

Read-back
---------

``make check_views`` runs ``scripts/check_views.tcl``. It reads the platform's
technology and cell LEFs with the block's abstract, writes a Verilog top
with one ``scd_top`` instance and every port brought out, and links it with
the SS model. It then checks that:

* every signal pin has its shapes on one edge and one layer, and that edge
  and layer are the pin plan's,
* each edge holds its pins in the planned order, and ``rx_out`` leaves the
  west edge at the height at which ``rx_in`` enters the east edge,
* the pin order file, the abstract and the model list the same pins with the
  same directions, edges, layers and centres, and
* every port's budget in ``constraints/func.sdc`` is met by the model's arcs.

The budgets are read by running the functional constraints in an
interpreter whose commands only record clocks, drivers, loads, delays,
bounds and derates at the ports. A command that it does not know stops the
check. Because the budgets count from the mean clock arrival, which the
model does not give, the check takes the model's own earliest and latest
clock arrival, derated, and uses the end that is worse for each check.
Its margins are therefore lower bounds.

Pins of the abstract:

=====  =====  =====
Edge   Layer  Pins
=====  =====  =====
North  M5     645
South  M5     945
East   M4     528
West   M4     647
=====  =====  =====

The west edge holds the 528 ``rx_out`` pins and the 119 register-port and
scan pins. The check found 7 subcarrier ports, and no pin was off the plan.

Margins at SS on the layout of run 9, with ``clk`` placed between 312.4 and 401.9 ps and
``cfg_clk`` between 138.7 and 162.2 ps. The flat figures come from a
session of the layout tool on the same layout at SS, with our own extraction
and the functional constraints read after it, which is how the block's own
budgets are timed.

.. list-table::
   :header-rows: 1
   :widths: 20 8 24 24 12 12

   * - Port group
     - Ports
     - Setup, check (ps)
     - Hold, check (ps)
     - Setup, flat (ps)
     - Hold, flat (ps)
   * - Framer
     - 643
     - 119.9 (``fr_data[628]``)
     - 39.2 (``fr_data[602]``)
     - 152.1
     - 51.7
   * - Subcarrier requests
     - 7
     - 147.9 (``sc_req[2]``)
     - 72.5 (``sc_req[5]``)
     - 177.8
     - 84.9
   * - Subcarrier outputs
     - 938
     - 108.5 (``sc_sof[2]``)
     - 2.6 (``sc_data[71]``)
     - 135.0
     - 44.8
   * - Bus in
     - 528
     - 24.5 (``rx_in_data[315]``)
     - 45.0 (``rx_in_data[123]``)
     - 54.5
     - 57.4
   * - Bus out
     - 528
     - 100.9 (``rx_out_data[131]``)
     - 4.9 (``rx_out_data[343]``)
     - 127.3
     - 48.6
   * - Register-port inputs
     - 50
     - 4356.5 (``cfg_req``)
     - 43.5 (``cfg_wdata[0]``)
     - 4359.8
     - 45.5
   * - Register-port outputs
     - 34
     - 4349.6 (``cfg_rdata[20]``)
     - 116.2 (``cfg_ack``)
     - 4358.7
     - 133.4
   * - Scan inputs
     - 16
     - 83.3 (``scan_in[12]``)
     - 27.2 (``scan_in[6]``)
     - 115.6
     - 36.3
   * - Scan outputs
     - 16
     - 48.8 (``scan_out[11]``)
     - 97.9 (``scan_out[1]``)
     - 68.4
     - 151.1

Every margin of the check lies at or below the flat one. The bound costs
most at output hold (about 42 ps against flat), because the neighbour is
then assumed to capture at the latest derated arrival of any register. The
framer group holds ``fr_data``, ``fr_valid``, ``fr_cal_start`` and
``frame_strobe``. ``scan_en`` is held at 0 in this mode and has no arc.

The check was seen to fail on four bad inputs:

* the committed abstract with ``fr_data[0]`` and ``rx_in_data[0]`` traded
  (``tests/cases/views_pin_swapped.sed``, run by ``make test_checks``):
  5 failures, first ``fr_data[0]: on the east edge on M4, planned on the
  north edge on M5``,
* a copy of the functional constraints with the bus input delay raised from
  407 to 480 ps: 502 failures, bus in at -48.5 ps,
* a Liberty file that does not exist, and
* constraints with one command more (``set_input_transition``).

What was not read
-----------------

This list is as of release 1.1. The reads that 1.1 added are in the last
section.

* The GDS and the netlist copies were not read by any top flow, and the SPEF
  was not used by a top timing run.
* The TT model was written but not compared with anything.
* The shift budgets were read from the shift SDC and compared with their
  source, but not timed through a model, since the models are written in
  the functional mode only.
* The reset inputs have model arcs, but their bound of one ``clk`` period
  ignores clock latency, which the model's arcs have already taken off, so
  the bound is not judged.
* The model leaves out the exceptions between registers inside the block
  (the register-port crossings), as its writer warns. They do not touch a
  port.
* Every figure on a path into or out of an SRAM macro rests on its
  typical-only view and is an estimate.

The views of run 16
-------------------

``make finish views bus_plan`` in a clean checkout (commit ``40eab64``) built
the layout of run 16, and ``make check_views`` read its views back. The
LEF abstract, the three models and the pin order are the committed ones,
and the sign-off run of that layout (run 17) found them equal to its own
build (rebuilt, 5 of 5). The check passed with ``clk`` between 303.6 and
382.6 ps and ``cfg_clk`` between 151.0 and 177.2 ps, derated:

=====================  =====  ============================  ===========================
Port group             Ports  Setup, check (ps)             Hold, check (ps)
=====================  =====  ============================  ===========================
Framer                 643    110.9 (``frame_strobe``)      41.0 (``fr_data[617]``)
Subcarrier requests    7      158.3 (``sc_req[0]``)         38.8 (``sc_req[4]``)
Subcarrier outputs     938    122.9 (``sc_data[211]``)      13.5 (``sc_data[333]``)
Bus in                 528    34.4 (``rx_in_data[376]``)    55.8 (``rx_in_data[0]``)
Bus out                528    117.7 (``rx_out_data[132]``)  14.3 (``rx_out_data[304]``)
Register-port inputs   50     4295.3 (``cfg_req``)          41.3 (``cfg_wdata[0]``)
Register-port outputs  34     4283.9 (``cfg_rdata[6]``)     114.9 (``cfg_ack``)
Scan inputs            16     91.0 (``scan_in[12]``)        35.3 (``scan_in[1]``)
Scan outputs           16     70.7 (``scan_out[13]``)       100.6 (``scan_out[1]``)
=====================  =====  ============================  ===========================

The pins were as before: 645 on the north edge and 945 on the south edge on
M5, 528 on the east edge and 647 on the west edge on M4. The flat timing of
this layout was not repeated beside the check.

Release 1.1: the FF model, the mode SDCs and the mean arrival
-------------------------------------------------------------

The early SRAM clock of release 1.1 made the macros the earliest sinks of
the models' clock tree paths: at SS the model's ``clk`` tree path now starts
at 191 ps, against 296 ps in 1.0. The read-back above bounded the mean
arrival by those ends, and on the first 1.1 layout (run 22) it failed 1,087
port margins, down to -61 ps of hold at ``fr_data[598]``, that sign-off
counts from the mean and passes. Each views session now also writes the
mean clock arrival at the registers of its corner
(``views/scd_top_SS_clocks.txt``, ``_TT_clocks.txt``, ``_FF_clocks.txt``,
committed and held by the rebuilt check), and both read-backs count the
budgets from it, with the top's port driver on the clock added and the
constraints' derates applied. The margins are no longer bounds.

``scripts/check_view_timing.tcl``, run by ``make check_views`` after the
SS read-back, adds three checks in the same one-instance top:

* The FF and SS models list the same pins, and each pin has at least as many
  arcs at FF as at SS. Every arc is timed in both models with ideal input
  slew and the 10 fF load, and every delay, pulse-width and period arc must
  be faster at FF. This catches a fast model written with the slow
  corner's delays.
* Hold at every port is timed with the FF model under the functional
  budgets (minimum delays 0, 8 ps of hold uncertainty, driver, load and
  derates).
* Each mode's SDC is read by the timer with ``read_sdc`` and any message
  fails it. A delay that names a register clock pin inside the block as its
  reference is moved onto the block instance's pin of the same clock, and
  exceptions and derates that name only cells inside the block are set
  aside after their objects are found in the netlist. The clocks,
  uncertainties, case analysis on ``scan_en``, every port's delays and the
  reset bounds are then compared with ``constraints/func.sdc`` and
  ``shift.sdc``.

On the views of run 24, the layout of release 1.1, both read-backs passed
(``clk`` mean 297.4 ps at SS and 179.3 ps at FF, without driver). The FF
model had 11,054 arcs, none equal to its SS twin and none slower. Each SDC
applied 8,301 commands in the top with no message and set 6 aside, the same
count as its source, and every figure matched.

=====================  =====  ============================  ===========================  ===========================
Port group             Ports  Setup at SS (ps)              Hold at SS (ps)              Hold at FF (ps)
=====================  =====  ============================  ===========================  ===========================
Framer                 643    123.3 (``fr_data[495]``)      22.7 (``fr_data[566]``)      7.3 (``fr_data[418]``)
Subcarrier requests    7      201.0 (``sc_req[3]``)         49.0 (``sc_req[1]``)         13.5 (``sc_req[1]``)
Subcarrier outputs     938    123.5 (``sc_data[350]``)      46.8 (``sc_data[71]``)       17.3 (``sc_data[146]``)
Bus in                 528    80.7 (``rx_in_data[142]``)    31.5 (``rx_in_data[421]``)   7.1 (``rx_in_data[286]``)
Bus out                528    64.7 (``rx_out_data[225]``)   56.5 (``rx_out_data[163]``)  22.5 (``rx_out_data[30]``)
Register-port inputs   50     4294.2 (``cfg_req``)          19.8 (``cfg_wdata[13]``)     5.8 (``cfg_wdata[13]``)
Register-port outputs  34     4255.5 (``cfg_rdata[3]``)     133.2 (``cfg_ack``)          54.1 (``cfg_ack``)
Scan inputs            16     137.4 (``scan_in[12]``)       30.9 (``scan_in[5]``)        8.8 (``scan_in[5]``)
Scan outputs           16     62.7 (``scan_out[8]``)        132.2 (``scan_out[1]``)      56.8 (``scan_out[1]``)
=====================  =====  ============================  ===========================  ===========================

The FF hold margins follow the ECO's hold margin of 6.5 ps on our own
extraction. Each new check was seen to fail once on a damaged copy, with
its own message:

==============================================  =======================================================
Damaged copy (``tests/cases/``)                 Message
==============================================  =======================================================
``views_ff_hold_failing.sed``, FF model         ``fr_valid: hold slack`` below 0 at FF
``views_ff_min_arc_missing.sed``, FF model      ``sc_data[5]: arcs from clk, 1 in the FF model and 2``
``views_ff_from_ss.sed``, SS model as FF        11,054 arcs equal at FF and SS
``views_func_min_dropped.sed``, func SDC        ``func: fr_valid: min delay is none in the read-back``
``views_func_reference_unknown.sed``            ``names pin u_missing.flop$_DFF_P_/CLK``
``views_shift_port_renamed.sed``, shift SDC     the timer's message on ``sc_request[0]``
``views_shift_case_flipped.sed``, shift SDC     ``shift: case scan_en is 0 in the read-back, 1``
==============================================  =======================================================

The first three run in ``make test_checks`` on the committed models, and the
four SDC cases in ``make test_views`` on the built SDCs, which ``make
signoff`` runs. The whole read-back takes about a minute, most of it in the
arc comparison.


Run 36: views at 8, the TT model and plain port delays
-------------------------------------------------------

Run 36 built the views of both sizes (``make views``, 4 threads) on
layouts built from commit ``4ced737``, whose ECO summaries equal those of
runs 28 (at 8: +3.3 ps, hold +6.6 ps, 108,899 cells) and 24 (at 7), and
read them back with ``make check_views``, ``make test_views`` and ``make
test_checks``. The committed views now lie in a folder per configuration,
``views/scd_top_sc8/`` and ``views/scd_top/``, and each sign-off
configuration holds its own folder equal to its build (rebuilt, 8 of 8
items at each size, ``--only rebuilt``). The views at 7 came out byte for
byte as committed for release 1.1. The three sessions of one size took about
a minute together, and a whole read-back about a minute.

The views' SDC gave each port delay with ``-reference_pin`` on the register
that the constraints' ``at_mean_arrival`` chose, a pin inside the block that
no top has, and the read-back moved those delays onto the block's clock pin
and compared only their values. ``flow/views.tcl`` now writes each mode at
each corner and turns every port delay into a plain delay on its clock,
counted from the edge at the block's clock pin. It adds the corner's mean
arrival from the clock file, derated as sign-off derates its reference
register, and drops the driving cell of the two clock pins, as the models
do. At 7 and SS:

.. code-block:: text

    before  set_input_delay 296.0000 -clock [get_clocks {clk}] -max -add_delay
                -reference_pin [get_pins {g_sc[6].u_queue.g_entry[1].data[165]$_DFF_P_/CLK}] [get_ports {frame_strobe}]
    after   set_input_delay 608.270 -clock [get_clocks {clk}] -max -add_delay [get_ports {frame_strobe}]

The SDC read-back now fails on any reference pin or other pin inside the
block, and it checks every port delay against its source's budget plus the
mean arrival that the top sees at that corner. In all twelve files, every
``clk`` and ``cfg_clk`` delay held exactly the clock file's mean (300.2 and
111.8 ps at SS at 8), and each file applied its commands in the top with no
message, six set aside as inside the block, as in its source.

The TT model is now read like the others. The three models list the same
pins, every delay arc must be faster at TT than at SS and at FF than at TT,
and the budgets are timed at TT for setup and hold with the TT mean. Setup
and hold checks may change either way between corners, and one or two of
about 5,000 met to the 0.01 ps by chance between two corners, so equal
checks fail only above 1%. A model copied from another corner has them all equal.

=====================================  ================  ================
Arcs compared (run 36)                 7                 8
=====================================  ================  ================
Delay arcs not faster, FF/SS, TT/SS,   0, 0, 0 of 6,072  0, 0, 0 of 6,608
FF/TT
Checks equal, FF/SS, TT/SS, FF/TT      0, 0, 1 of 4,982  0, 2, 1 of 4,986
=====================================  ================  ================

Worst margins of the read-back at 8, from the mean arrival, with
the derates of the constraints:

=====================  =====  ====================================  ====================================
Port group             Ports  Setup SS / TT at 8 (ps)               Hold SS / TT / FF at 8 (ps)
=====================  =====  ====================================  ====================================
Framer                 643    87.0 / 203.3 (``fr_data[128]``)       32.3 / 22.3 / 13.2
Subcarrier requests    8      159.6 / 250.7 (``sc_req[3]``)         69.9 / 41.4 / 23.1
Subcarrier outputs     1,072  66.8 / 166.4 (``sc_data[107]``)       62.2 / 38.2 / 23.5
Bus in                 528    16.8 / 124.1 (``rx_in_data[364]``)    45.6 / 23.6 / 11.9
Bus out                528    106.1 / 183.4 (``rx_out_data[493]``)  53.0 / 35.7 / 26.1
Register-port inputs   50     4330.2 / 4477.7 (``cfg_req``)         20.0 / 8.9 / 5.7 (``cfg_wdata[14]``)
Register-port outputs  34     4212.2 / 4401.4 (``cfg_rdata[9]``)    141.8 / 88.0 / 57.3
Scan inputs            16     144.7 / 215.6                         37.9 / 26.2 / 14.9
Scan outputs           16     51.8 / 156.6 (``scan_out[8]``)        173.7 / 109.5 / 73.5
=====================  =====  ====================================  ====================================

At 7 the SS and FF figures are those of release 1.1 above, and at TT the
worst were 157.5 ps of setup (``rx_out_data[225]``) and 8.7 ps of hold
(``cfg_wdata[13]``). The pins at 8 were 645 on the north edge and 1,080 on
the south edge on M5, 528 on the east edge and 647 on the west edge on M4,
with 8 subcarrier port groups and no pin off the plan. The read-back gives
``rx_in_data[364]`` 16.8 ps of setup at SS, where sign-off finds it 2.5 ps
short (run 32). The model and our own extraction stand between the two, and
this record does not resolve the difference.

Each new case was seen to fail once, at both sizes:

==============================================  =======================================================
Damaged copy (``tests/cases/``)                 Message
==============================================  =======================================================
``views_tt_from_ss.sed``, SS model as TT        ``TT and SS models alike``
``views_ff_from_ss.sed``, SS model as FF        ``FF and SS models alike``
``views_func_reference_unknown.sed``            ``frame_strobe: port delay counts from pin
                                                u_missing.flop$_DFF_P_/CLK inside the block``
``views_func_mean_left_out.sed``                ``rx_in_data[7]: max delay 407.000 in the read-back,
                                                407 in func.sdc plus 0.0 ps of mean arrival``
==============================================  =======================================================

The other damaged copies failed as before, with the corner in their
messages. ``make test_checks`` passed at 7. At 8 it stops before the views
at the stage gate's own case, whose setup slack ``signoff/pending`` lists at
that size, so its four cases on the committed views at 8 were run by hand
with the same commands, and each failed as expected.

Not checked: no chip-level flow read the GDS, the netlist, the SPEF or the
new SDCs, and the SDCs were not timed through the models, only compared with
their sources. Every figure on a path into or out of an SRAM macro rests on
its typical-only view and is an estimate.

The committed views of both sizes were then written again from the layouts
of release 2.0 (runs 37 and 38), with unchanged pin orders, and read back
the same way. The rebuilt check passed 8 of 8 items at both sizes in the
whole runs 37, 38 and 39.
