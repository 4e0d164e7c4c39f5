Eight subcarriers: first layout and sign-off
============================================

``scd_top_sc8`` is the block at ``SUBCARRIERS`` = 8, the size that the
specification describes: eight queues of four macros (32 macros), eight
frame builders and eight subcarrier port groups on the south edge. It is the
same RTL as release 1.1, built with the define ``SCD_SUBCARRIERS=8``
(``designs/scd_top_sc8.json``), by the same flow and constraints, into
``build/scd_top_sc8``, and judged by ``signoff/scd_top_sc8.toml`` with the
locked limits of that name. The 7-subcarrier block is unchanged: its
synthesized netlist and its final DEF are byte for byte those of run 26.

Run 28 is the first build at 8 (``make finish CONFIG=scd_top_sc8``, 8
threads, about 8 minutes from RTL to GDS). Run 29 tried a narrower field at
placement. Run 30 is the first whole sign-off run of run 28's layout, and
run 31 the testbench at 4, 7 and 8 subcarriers.

Size at 8
---------

Synthesis with the 1.1 settings gives 89,325 cells and 32 macros at 8,
against 77,903 at 7 (run 28, ``reports/synth_units.txt``). The estimate of
the plan was 82,000, so the block is 9% over it. Nothing was added or taken
out to meet it. Area is the mapped cell area without the macros, with the
flops as synthesis maps them (before the scan swap).

===============  ========  ========  ========  ========  ==========  ==========
Unit             Cells 7   Cells 8   Flops 7   Flops 8   Area 7 um2  Area 8 um2
===============  ========  ========  ========  ========  ==========  ==========
Queues           31,155    37,637    16,751    19,144    6,128       7,117
Packers          10,776    12,295    3,409     3,896     1,727       1,972
Builders         10,629    12,157    2,009     2,296     1,494       1,707
Steering         10,507    11,946    931       1,064     1,478       1,686
Input stage      8,299     8,617     3,506     3,539     1,575       1,604
Register port    4,379     4,513     1,328     1,363     672         695
Pass-through     2,112     2,112     1,056     1,056     354         354
Strobe, resets,  46        48        18        20        7           8
top
Total            77,903    89,325    29,008    32,378    13,437      15,143
===============  ========  ========  ========  ========  ==========  ==========

The per-subcarrier units grow by 8/7 and the shared ones hardly at all. SLVT
cells are 3,473 of 89,325 at 8 (3.9%) against 3,431 of 77,903 at 7 (4.4%):
synthesis puts SLVT on the same shared paths at both sizes, most of them in
the pass-through (528) and the builders.

Outline
-------

``flow/floorplan.tcl`` applies the plan's rule to the netlist at 8 (run
28, ``logs/2_floorplan.log``): 62% starting utilization of the cells, each
flop at its scan flop's size, and the macros, 2:1 unless the macro field is
wider.

======================================  ======================  ======================
Figure                                  7 subcarriers           8 subcarriers
======================================  ======================  ======================
Standard cells, flops at scan size      15,552 um2              17,503 um2
Macros (16.72 x 42 um each)             19,663 um2 (28)         22,472 um2 (32)
Core area for 62%                       56,798 um2              64,475 um2
2:1 width at that area                  337.04 um               359.10 um
Width the macro field needs             334.54 um               378.55 um
Core                                    337.392 x 168.480 um    378.864 x 170.370 um
Core aspect ratio                       2.00:1                  2.22:1
Die (2.16 um margin)                    341.712 x 172.800 um    383.184 x 174.690 um
Die aspect ratio                        1.98:1                  2.19:1
Starting utilization                    61.9%                   61.9%
======================================  ======================  ======================

At 8 the field sets the width: eight groups of two macro columns with a
9.04 um inner channel, 1.53 um between groups, and the two 12 um
pass-through columns with their 2 um halos. The height then follows from
the area, and the bands come out at 52.0 um (north), 88.1 um (field) and
30.2 um (south). ``make check_floorplan CONFIG=scd_top_sc8`` passes all 29 of
its checks on this floorplan, among them the 2 x 2 groups in subcarrier order
above their ports, pins by edge, M7 as the top signal layer and a
starting utilization of 62.3% in its own count.

The core is 2.22:1, a little past the 2.2:1 of the plan's estimate, so one
other arrangement of the field was tried (run 29). With inner channels of
8 um, the plan's lower bound, the field needs 370.34 um, and the core
would be 370.656 x 174.150 um (2.13:1). It lost at the clock tree stage:

=================================  ==============  ==============
Figure (run)                       9 um (28)       8 um (29)
=================================  ==============  ==============
Placed setup WNS at SS             -80.6 ps        -42.4 ps
Setup WNS after the tree           +24.3 ps        -120.1 ps
Setup TNS after the tree           0               -1,435 ps
Hold cells after the tree          688             962
=================================  ==============  ==============

In the narrower channels the write-buffer select of queue 1
(``g_sc[1].u_queue.buffer_out``) could not reach its 256 channel write
registers in time: 32 ends from -3 to -120 ps after the tree's repair. Hold
repair also needed 274 more cells, most of them in the channels, which have
less room. The 9 um channel of release 1.1 stays, and the outline at 8 is
fixed at a 383.184 x 174.690 um die (66,938 um2).

Placement and global route
--------------------------

The placed design at SS (run 28, scan flops, clock gates, 5% OCV and the
22 ps uncertainty in, ideal clocks) missed setup by 80.6 ps on seven ends,
with a TNS of only -167 ps:

::

    -80.6 g_sc[0].u_pack.wr_valid -> g_sc[0].u_queue.buffer_count[1]
    -44.9 g_sc[0].u_pack.wr_valid -> g_sc[0].u_queue.buffer_count[0]
    -20.6 u_regs.command_addr[6] -> u_regs.overflow_count[5]
    -16.9 g_sc[0].u_queue.level[3] -> g_sc[0].u_queue.level[1]
     -2.6 u_regs.command_addr[6] -> u_regs.answer_rdata[0]

The first two are the write-buffer count of queue 0. Its logic joins the
packer's valid bit in the north band with the prefetch's read request in the
south band, so one path crosses the 88 um macro field twice. Timing repair
had met it (+19.6 ps at the end of ``repair_timing``), but two of its
buffers stood over a macro and legalization moved them into the inner
channel of group 0, 44 um away. The register port's counter reads are the
one path that the wider field lengthens. The tree stage's repair, with
propagated clocks, took the design to +24.3 ps with no failing end, and the
global route to +0.8 ps, with one gcell edge one track over its adjusted
capacity (``reports/5_route_congestion.rpt``) and 0.6% of the die above
100% of what detailed routing can fill. At 7 the same stages gave +13.9,
+11.8 and +39.2 ps. The placed miss stays listed in ``signoff/pending``
(``stage_setup_slack_sc8``) until the placement meets timing on its own.

Clock tree, SRAM clock and scan
-------------------------------

Every step of 1.1 ran unchanged at 8. The chains are 15 on ``clk`` with
2,152 or 2,153 flops each and one of 90 flops on ``cfg_clk``, 32,378 flops
in all (``make check_floorplan``), reordered after the tree by clock arrival
with head, tail and length kept. ``make scan_sim CONFIG=scd_top_sc8``
shifted every chain on the clock tree's netlist with no mismatch, and ``make
reset_sim CONFIG=scd_top_sc8`` found no unknown control output after reset
(331 ``clk`` and 28 ``cfg_clk`` cycles).

Each macro's clock buffer climbs the register tree until its inputs meet
hold at FF with 14 ps to spare. ``make sram_clock CONFIG=scd_top_sc8``
measured on the routed design:

=========  ==================  =============  ==============  ==============  =============
Corner     Macro clock early   Write setup    Write hold      Read setup      Read hold
=========  ==================  =============  ==============  ==============  =============
SS         32.3 to 97.9 ps     108.3 ps       83.7 ps         447.1 ps        47.8 ps
TT         25.7 to 72.6 ps     301.3 ps       39.9 ps         460.0 ps        88.3 ps
FF         21.6 to 58.3 ps     408.3 ps       14.6 ps         464.0 ps        105.1 ps
=========  ==================  =============  ==============  ==============  =============

Slacks are the worst over the 32 macros. No SRAM input has a hold cell.

Routing, ECO and GDS
--------------------

Detailed routing ended with no violation and no antenna fault, and the ECO
met its hold margin of 6.5 ps in one round. By stage (run 28, own
extraction after routing):

===========  ========  ========  ===========  ==========  =========  =============
Stage        WNS ps    TNS ps    Hold WNS ps  Hold cells  Cells      Cell area um2
===========  ========  ========  ===========  ==========  =========  =============
Placement    -80.6     -167      -6.5 ideal   33          103,101    18,600
Clock tree   +24.3     0         +4.1         688         107,704    19,169
Route        +3.3      0         +4.6         1,501       108,862    19,251
ECO          +3.3      0         +6.6         1,538       108,899    19,253
===========  ========  ========  ===========  ==========  =========  =============

Hold cells by class of end after the ECO (``make hold_classes
CONFIG=scd_top_sc8``), beside release 1.1's:

===============================  =====  =====
Class                            7      8
===============================  =====  =====
SRAM inputs                      0      0
Scan links                       88     132
Input ports, ``fr_data``         394    591
Input ports, ``rx_in``           197    550
Other input ports                47     29
Other register to register       332    200
Before a gate, not a register    1      36
Total                            1,059  1,538
===============================  =====  =====

As at 7, 1,029 of the 1,165 input port buffers are HB4xp67 delay cells in
place of BUFx2 (1,080 of 1,227 at 7). The ``rx_in`` and ``fr_data`` classes
grew most. The mean clock arrival at FF is within 2.1 ps of 7's (192.1
against 190.0 ps), and the port registers sit within 17.9 ps of it at SS
(17.3 at 7), so the tree itself did not move. The cause is in how the flow
times the port budgets. The constraints count them from the mean arrival
through one reference register, which the layout sessions take as the
clock of every port delay at every corner. At 8 that register
(``g_sc[3].u_queue.g_buffer[0].data[111]``, behind a clock gate) is clocked
21 ps after the mean at SS and 18.1 ps before it at FF. At 7 its
counterpart (``g_sc[0].u_queue.g_buffer[1].data[102]``) was 27.6 ps late at
SS and 13.3 ps early at FF. The flow's hold repair therefore pads every
input port for about 5 ps more at 8 than at 7, which sign-off, counting
from the true mean at each corner, does not ask for. A reference taken per
corner, or a margin per class, is left for closure.

The bus plan at 8 (``make bus_plan CONFIG=scd_top_sc8``, ``bus_plan_sc8.rst``)
passes every rule of the plan (``make check_bus_plan CONFIG=scd_top_sc8``).
The pass-through crosses 365 um between its stages now, against 322.5 um at
7, with its repeaters in the inner channels of groups 7, 5, 3 and 1:

=====================  ===============  ===============
Pass-through stage     Slack at 7 ps    Slack at 8 ps
=====================  ===============  ===============
rx_in to stage 1       66.1             8.7
stage 1 to stage 2     103.6            66.7
stage 2 to rx_out      71.9             107.4
=====================  ===============  ===============

The input stage's slack fell because its 550 hold cells (197 at 7) sit on
those paths. The macro paths keep their rule at 8: every ``rd_out`` reaches
its read register with no logic and no buffer, and every write pin comes
from its channel registers with no logic.

=============  =========  ============  =============  ==================  ===================
Macro pins     Bits each  Logic levels  Buffer levels  Longest wire at 8   Worst slack 7 / 8
=============  =========  ============  =============  ==================  ===================
rd_out         64         0             0              4.7 um              416.0 / 447.1 ps
wd_in          64         0             2 at most      73.0 um             318.7 / 296.6 ps
addr_in        8          0             5 at most      194.1 um            142.5 / 108.3 ps
ce_in, we_in   2          0             3 at most      92.5 um             197.0 / 217.8 ps
=============  =========  ============  =============  ==================  ===================

Sign-off
--------

Run 30 was the first whole run, ``signoff run signoff/scd_top_sc8.toml -j
4`` on run 28's layout. Run 32 repeated it on a rebuilt machine, from a
fresh ``make finish CONFIG=scd_top_sc8`` whose every report matched run 28's
(5.5 minutes to GDS, 73 minutes for sign-off). The figures of the two runs
are the same. Run 30 failed on slack and record, and once those two items
were listed in ``signoff/pending`` run 32 gave::

    SIGNOFF OPEN scd_top_sc8 (not signed off): 27 passed; open: slack, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

So the block at 8 is not signed off. The failing items, by class:

==========  ===============================================================
Class       Item
==========  ===============================================================
Timing      setup/func/SS, -2.5 ps on 1 of 67,522 ends,
            ``rx_in_data[364]`` to ``u_passthru.stage1_data[364]``
Record      no row for ``scd_top_sc8`` in ``runs/signoff.csv``, which is
            written only by a run that signs off
==========  ===============================================================

Every other check passed, among them drc, lvs, equiv, gatesim, bench,
coverage, mutants, crossings, electrical, clocks, ir and routing. The
slack items of run 32 in both modes:

=========================  ===========  ===========  ===========
Item                       SS           TT           FF
=========================  ===========  ===========  ===========
setup/func                 -2.5 ps      +113.9 ps    +174.9 ps
output_setup/func          +104.2 ps    +188.1 ps    +230.6 ps
hold/func                  +22.6 ps     +11.4 ps     +2.5 ps
output_hold/func           +86.5 ps     +62.0 ps     +43.6 ps
setup/shift                +338.6 ps    +479.4 ps    +554.6 ps
hold/shift                 +22.6 ps     +11.4 ps     +2.5 ps
=========================  ===========  ===========  ===========

Some lines of the report:

.. code-block:: text

    setup/func/SS      -0.00251 ns (at least 0), rx_in_data[364] to u_passthru.stage1_data[364]$_DFF_P_/D;
                       1 of 67522 endpoints miss, by 0.00251 ns in all
    hold/func/FF       0.002518 ns (at least 0), u_input.token_q[355]$_DFF_P_/QN to u_input.bcast_data[355]$_DFF_P_/D
    output_hold/func/FF 0.043587 ns (at least 0), g_sc[1].u_build.output_data[116]$_DFF_P_/QN to sc_data[244]
    port_skew/func/SS/clk 0.017716 ns (at most 0.037035), u_passthru.stage1_data[236]$_DFF_P_/CLK at 0.3497,
                       mean 0.332; 0 of 2791 port registers over
    drop/VSS           2.5029 % (at most 3), 17.5 mV at passthru_repeater_170_3 (167.427, 75.06)
    total              274.9 mW on the run test=workload, mode func, corner TT
    all                96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The one failing end is the pass-through's input stage. Its path has the
input port's HB4 delay cell and two more hold cells (an HB3 and an HB1) that
the flow's hold repair added at FF. Together they take 108 ps of the path at
SS. Sign-off finds 2.5 ps of hold to spare at FF on the same end, which is
the pessimism of the flow's port reference described above.

The other figures beside release 1.1's (run 26 at 7, run 32 at 8):

================================  ==============  ==============
Figure                            7 (run 26)      8 (run 32)
================================  ==============  ==============
Synthesized cells                 77,875          89,293
Placed cells after the ECO        94,418          108,899
Cell area, no macros              17,124 um2      19,253 um2
Hold cells                        1,059           1,538
SLVT cells                        6,456 (6.8%)    6,979 (6.4%)
Leakage at TT                     3.73 mW         4.24 mW
Workload power at TT              242.2 mW        274.9 mW
IR drop, VDD / VSS                2.36% / 2.43%   2.40% / 2.50%
Port registers from mean, SS      18.5 ps         17.7 ps
Wire length                       1.281 m         1.434 m
Mutants caught, all / control     96.7% / 100%    96.7% / 95%
================================  ==============  ==============

Power and IR drop are estimates, because the macro model states only its
Liberty power. The macros take 216.7 mW of the 274.9 mW. Hold cells are
counted by ``make hold_classes``, SLVT cells by ``make slvt_slack``, both on
the ECO database of run 28.

The mutant run of sign-off samples 30 mutants, and at 8 it drew one that no
test catches: the pending-pad flag of ``g_sc[3].u_pack`` with the write
valid bit inverted (``rtl/scd_pack.sv``, the line that sets
``pad_waiting``). Read from the RTL, the mutant loses a padded word that must
wait one cycle behind a full word, and flushes at a later cycle after a pad
request that finds no held token. The likely reason that it survives is
that no swap of the bench at 8 takes every slot from subcarrier 3, but that
was not checked by a run. It is listed as a weakness of the bench below. The other survivor, a macro clock
inverted at a slot clock gate, is the one of release 1.1
(``rtl_freeze.rst``).

Testbench at 4, 7 and 8
-----------------------

``make bench_size BENCH_SIZE=N`` runs the twelve runs of the bench with the
size define at N (run 31). All twelve pass at 4, 7 and 8, in 18, 24 and
27 seconds. The workload measures 640 bits a cycle at 7 and 8, and the peak
test 128 bits a cycle on every subcarrier at each size. At 4 the workload
reaches 416 bits a cycle against the specification's 512. The mapping rule
keeps each subcarrier below 128 bits a cycle once the marker and the pilots
take their words (design review finding M12), so this test stays in as a
listed miss (``bench_size`` in ``signoff/pending``), and the design review
table says so.

SLVT cells and leakage
----------------------

The standard cells leak about 0.1 mW at TT at both sizes. The macros leak
128.9 uW each at TT, so 32 of them give 4.1 mW, 97% of the block's leakage,
and that share grows with the size. ``make slvt_slack`` gives the SLVT cells
of the ECO database by the worst setup slack at SS through their pins, and
times the design again with each class swapped to LVT (run 28):

=============================  =========  ==================  ==========
SLVT cells with slack above    Cells      Cell leakage at TT  WNS at SS
=============================  =========  ==================  ==========
none swapped                   0          0.100 mW            +3.3 ps
200 ps                         183        0.099 mW            +3.3 ps
100 ps                         2,909      0.079 mW            +3.3 ps
50 ps                          6,330      0.047 mW            -50.5 ps
20 ps                          6,960      0.041 mW            -72.9 ps
=============================  =========  ==================  ==========

At 7 the same report gave 6,456 SLVT cells and 0.099 mW, and 0.066 mW with
the 3,321 cells above 100 ps swapped, at an unchanged WNS of +28.0 ps. So the
SLVT cells with more than 100 ps of setup slack can go back to LVT at either
size without a timing cost, which saves about a fifth of the cells' leakage
but only 0.5% of the block's. Below 100 ps the swap costs setup slack, at
8 by 54 ps. The swap is a change of masters on the routed database with no
new routing, and is left for the closure of the block at 8.

Left for closure
----------------

- Setup at SS on ``rx_in_data[364]`` (-2.5 ps, run 32). The cure is at the
  flow's port reference: a reference register for each corner, or one
  nearer the mean at FF, so that hold repair does not pad the input ports
  for a skew that sign-off does not see. Either changes the layout at 7
  too, which then needs a whole sign-off of its own.
- The placed setup slack of -80.6 ps at SS (run 28), on the write-buffer
  count of queue 0 and the register port's counter reads. It is met from
  the tree on, but is listed until placement meets it alone.
- The bench does not catch the pad-flag mutant of ``g_sc[3].u_pack`` at 8.
  A swap that empties each subcarrier in turn, with the swap right behind a
  full word, is the test that it needs.
- The record row, once a whole run signs off.
- The hand-off views at 8 (``make views CONFIG=scd_top_sc8``) were not
  built or checked, and the outline at 8 has no goal in the locked limits
  yet.

Each of these items was closed for release 2.0. The record of that work is
``closure_sc8.rst``, with the swap test in ``rtl_freeze.rst`` and the views
in ``views.rst``.

Runs
----

==  ==========================================================  =========================
#   What                                                        Where
==  ==========================================================  =========================
28  ``make finish CONFIG=scd_top_sc8``, 8 threads, to GDS         ``build/scd_top_sc8``
29  inner channels of 8 um, to the clock tree                   scratch build
30  ``signoff run signoff/scd_top_sc8.toml -j 4``, whole          ``build/signoff/scd_top_sc8``
31  ``make bench_size`` at 4, 7 and 8                             ``build/bench_size``
32  run 28 rebuilt, and run 30 repeated                         ``build/signoff/scd_top_sc8``
==  ==========================================================  =========================
