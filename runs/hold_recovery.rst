Hold buffer recovery
====================

Release 1.0 (commit ``eb1697e``) met every target with 15,941 hold buffers
among its 109,568 cells, all BUFx2 and BUFx4 in RVT. They do no work and cost
area, leakage and switching power. This record takes them class by class to
their causes, fixes each cause in the flow, and measures the result. Run
numbers are those of the run table. Function, outline, constraints and every
target of 1.0 stay as they were.

Hold ends of release 1.0
------------------------

The class report (``flow/hold_classes.tcl``, which each stage now writes
and ``make hold_classes`` runs on any routed database) gives every hold end
a class by its pin and by the start of its worst hold path, and gives every
hold buffer the class of the ends that it reaches through buffers and
inverters. Run 19 applied it to the 1.0 ECO database on our extraction
(buffers, area and leakage), and called it inside a copy of the 1.0 clock
tree stage stopped just before hold repair (worst slack before repair, on
placement estimates, against that stage's 4 ps margin). Leakage is at FF, as
the class report reads it. The fakeram macro has no inputs beyond the three
SRAM groups below.

=================================  ======  =======  ==========  ===========  ============  ==============
Class of end                       Ends    Buffers  Area um2    Leakage nW   Worst before  Ends below 4 ps
                                                                             repair, ps    before repair
=================================  ======  =======  ==========  ===========  ============  ==============
SRAM write data                    1,792   3,783    297.8       194.1        -23.7         1,734
SRAM address                       224     157      12.8        8.8          -17.7         68
SRAM enables                       56      49       4.0         2.7          -14.5         24
Scan links                         28,992  6,456    505.5       339.3        -12.7         1,361
Port inputs, ``fr_data``           640     2,131    186.2       127.2        -35.4         591
Port inputs, framer control        3       2        0.2         0.2          +1.1          2
Port inputs, ``sc_req``            7       18       1.6         1.1          -23.1         7
Port inputs, ``rx_in`` (stage 1)   528     1,859    167.2       116.3        -36.5         528
Port inputs, ``cfg_*``             49      49       3.6         2.3          +1.1          36
Port inputs, ``scan_in``           16      11       0.9         0.6          -20.6         3
Pass-through stage 2               528     0        0.0         0.0          +217.4        0
Other register to register         29,154  1,284    99.7        60.7         -4.8          9
Several classes at once            n/a     119      9.3         6.5          n/a           n/a
Before a gate, not a register      n/a     23       1.8         1.9          n/a           n/a
Total                              61,989  15,941   1,290.5     861.5        -36.5         4,363
=================================  ======  =======  ==========  ===========  ============  ==============

The repairs padded far more ends than failed. At the clock tree 4,363 ends
missed the margin and got 11,643 buffers, and after global routing 220
failing ends got 2,920 more, because the repair also pads ends just above its
margin. The scan links, which needed no buffer at all on a shared leaf, took
the most.

Causes and fixes
----------------

SRAM inputs. Each macro's clock buffer hung on the net above the leaf of its
channel registers, so the macro was clocked 23 to 28 ps after them at FF, and
hold into the macro (50 ps plus 10% plus 8 ps of uncertainty) was paid in
five or six buffer levels. The clock tree stage now hangs each macro's buffer
one level higher at a time and measures, with no hold buffer yet in place,
until the macro's inputs meet hold at FF by 14 ps, or until one more level
would leave less than 80 ps of setup at SS on the write side. Macros stop two
to four levels above the leaf. ``make sram_clock`` measures the result on the
routed design at each corner (see below), and no SRAM input is left with more
than one hold cell.

Scan links. A chain stitched by location after placement crossed about a
hundred leaves, and a link from an early leaf to a later one needed padding.
After the tree each chain keeps its flops, head and tail, and visits its
leaves in order of falling clock arrival at FF, in steps of 5 ps, walking
through the leaves of a step and the flops of a leaf by distance. A link
between leaves then runs from a later clock to an earlier one, and the
flop's own clock-to-output covers the hold time. The chain count and lengths
are unchanged, and the scan shift simulation runs on the clock tree's
netlist.

Hold cells. The stock list of barred cells took out the HB delay cells with
the other weak cells. Hold repair now may use HB1xp67 to HB4xp67 in RVT and
LVT, which give two to four times a BUFx2's delay in the same area. SLVT
stays barred, and no hold cell came out in SLVT.

Padding beyond the margin. The repairs after the tree and after global
routing now pad only the ends that miss their margin, as the ECO already
did. This is the option that the hook of every hold repair adds.

Port inputs. Every input port has a minimum delay of 0 ps from the mean clock
arrival, which the specification sets, so a register behind a port whose
clock comes late needs up to 50 ps of padding at FF. The port buffer, which
sign-off requires anyway, becomes an HB4xp67 delay cell where it would leave
more than 15 ps to hold repair and setup has 100 ps to spare. The count of
port buffers is unchanged.

ECO rounds. With fewer cells to add, one padded end came out of the first
ECO round at 7.4 ps against its 10.5 ps margin, because a buffer that setup
repair had resized changed its wire (run 21). The ECO now repeats repair,
route and extraction until hold meets its margin, at most three rounds.

Runs
----

Runs 20 and 21 started from the 1.0 placement. Run 22 is the whole flow of
run 21, whose placement moved because the placement stage may now use the
delay cells as well. Slacks and hold buffer counts are on our own extraction
after the ECO, except run 23 and later sign-off rows.

=====  ============================================  ============  =======  ========  =======  ==========  =============
Run    Change                                        Hold buffers  Cells    Setup ps  Hold ps  Overflow    Cell area um2
=====  ============================================  ============  =======  ========  =======  ==========  =============
18     Release 1.0                                   15,941        109,568  +8.8      +10.5    2 tracks    18,314
20     Early SRAM clock, scan order, delay cells     7,036         100,318  +6.4      +10.5    2 tracks    17,473
21     Only failing ends padded, delay port buffers  2,394         95,792   +24.5     +10.5    3 tracks    17,221
22     Run 21 through the whole flow                 1,812         95,299   +28.8     +10.5    1 track     17,205
23     Sign-off slack of run 22                      1,812         95,299   +33.4     +8.7     n/a         17,205
24     ECO hold margin 6.5 ps                        1,059         94,418   +39.2     +6.5     1 track     17,124
25     Sign-off slack of run 24                      1,059         94,418   +46.0     +3.8     n/a         17,124
=====  ============================================  ============  =======  ========  =======  ==========  =============

Each change was judged at the clock tree and at routing by the class
reports of the stages. Ends below the clock tree's margin of 4 ps and the
worst slack are before its hold repair, on placement estimates. Buffer
counts are the totals after each stage. The row of release 1.0 takes its
figures before repair from run 19.

=====  ====================  ==========  ===========  ===========  ===========
Run    Before repair at      Worst ps    After clock  After        After ECO
       the tree, ends below              tree         routing
       4 ps
=====  ====================  ==========  ===========  ===========  ===========
18     4,363                 -36.5       11,643       14,583       15,941
20     1,261                 -43.3       3,029        6,929        7,036
21     571                   -38.2       860          1,838        2,394
22     356                   -17.5       498          1,045        1,812
24     233                   -0.1        531          902          1,059
=====  ====================  ==========  ===========  ===========  ===========

Run 20 showed where the rest came from. At the clock tree 1,261 ends failed
and took 2,986 buffers, and after global routing 53 failing ends took 3,853,
so the padding of passing ends was the next cause. Its setup slack at the ECO
was +6.4 ps. Run 21 padded failing ends only, which also gave setup room.
Its first ECO round left the end at 7.4 ps described above, and the rounds
were added after it.

Hold margin
-----------

The ECO margin of 10.5 ps was set when our extraction read hold up to
9.4 ps above sign-off's at the SRAM write-data ends, through their long hold
chains (run 9), and the final 1.0 layout still read up to 6.6 ps. ``make hold_correlation`` on the layout of run 22
against the sign-off slack run 23 found our extraction at most 3.0 ps
optimistic on sign-off's 200 worst hold ends (mean +0.9) and at most 4.9 ps
over all 37,994 ends under 40 ps (mean +0.2). On sign-off's own SPEF our
timer read at most 0.9 ps high. The ECO margin on our extraction is now
6.5 ps, which run 24 took. On run 24 against its sign-off slack run 25 the
same comparison read at most 3.7 ps (mean +0.2) on the 200 worst ends and
6.1 ps over all 38,274 ends under 40 ps, so the margin still covers the
spread, and sign-off's hold at FF was +3.8 ps (``fr_data[566]``). A margin
below 6.5 ps would not.

SRAM clock
----------

``make sram_clock`` times each macro's clock pin against the mean arrival
of its channel registers (those that drive its inputs and those that take
its read data) on the routed design, one corner a session, with our own
extraction. It ran on the 1.0 layout and on run 24. An offset above zero
means the macro is clocked early. Slacks are the worst of the 28 macros.

======  ===================  ==================  ===========  ===========  ===========  ===========
Corner  Layout               Offset (ps)         Write setup  Write hold   Read setup   Read hold
======  ===================  ==================  ===========  ===========  ===========  ===========
SS      1.0                  -14.1 to +2.4       176.7        73.4         387.9        138.0
SS      1.1 (run 24)         +17.9 to +129.0     142.5        73.8         416.0        23.8
TT      1.0                  -8.9 to +3.0        345.9        36.1         416.1        152.6
TT      1.1 (run 24)         +15.5 to +96.0      320.0        33.0         439.8        67.0
FF      1.0                  -6.2 to +3.9        441.1        11.2         428.0        158.8
FF      1.1 (run 24)         +13.9 to +77.0      420.4        7.6          448.9        89.7
======  ===================  ==================  ===========  ===========  ===========  ===========

In 1.0 the FF write hold of 11.2 ps was bought with 3,989 buffers, and in
1.1 the 7.6 ps take none. The macros stop two to five levels above their
registers' leaf (nine at two, fifteen at three, two each at four and
five). The spread of the offsets comes from that step of one level: a
macro that misses its 14 ps by a little at one level takes a whole buffer
stage more at the next. The write side keeps 142.5 ps of setup at SS and
the read side gains 28 ps. Read hold falls to 23.8 ps at SS and 89.7 ps at
FF, far above any need.

Release 1.1 classes
-------------------

The ECO database of run 24, on our own extraction, against the ECO's margin
of 6.5 ps. Every SRAM class is free of hold cells, and no SLVT cell serves
hold (one HB1xp67 is LVT, the rest RVT).

==============================  ======  =======  =========================  ==========  ===========  ==========
Class of end                    Ends    Buffers  Of which HB1 / HB2 / HB3   Area um2    Leakage nW   Worst ps
==============================  ======  =======  =========================  ==========  ===========  ==========
SRAM write data                 1,792   0        0 / 0 / 0                  0.0         0.0          7.6
SRAM address                    224     0        0 / 0 / 0                  0.0         0.0          19.2
SRAM enables                    56      0        0 / 0 / 0                  0.0         0.0          18.2
Scan links                      28,992  88       76 / 12 / 0                5.3         1.5          6.8
Port inputs, ``fr_data``        640     394      307 / 87 / 0               24.2        6.2          6.7
Port inputs, framer control     3       2        2 / 0 / 0                  0.1         0.0          12.3
Port inputs, ``sc_req``         7       3        0 / 3 / 0                  0.2         0.0          12.9
Port inputs, ``rx_in``          528     197      192 / 5 / 0                11.6        3.2          6.5
Port inputs, ``cfg_*``          49      36       36 / 0 / 0                 2.1         0.7          6.6
Port inputs, ``scan_in``        16      6        4 / 2 / 0                  0.4         0.1          7.1
Pass-through stage 2            528     0        0 / 0 / 0                  0.0         0.0          155.0
Other register to register      29,154  332      41 / 224 / 65              24.6        4.8          6.6
Before a gate, not a register   n/a     1        1 / 0 / 0                  0.1         0.0          n/a
Total                           61,989  1,059    659 / 333 / 65             68.6        16.7         6.5
==============================  ======  =======  =========================  ==========  ===========  ==========

Two HB4xp67 serve other ends, and the total counts them. Beside these, the
port buffers of 1,080 input ports are HB4xp67 delay cells in place of
BUFx2 (about 31 um2 more in all), so the port inputs cost 638 hold cells
after the other fixes, against 4,070 in 1.0. The port classes are now the
largest, as the minimum input delay of 0 ps stays.

Before and after
----------------

Release 1.0 is its whole sign-off run 17 and release 1.1 the whole sign-off
run 26, each ``make signoff`` from a clean checkout. Hold buffers are the
flow's count on the ECO database of the same build. Power, leakage and IR
drop rest on the SRAM's typical-only view and the specification's 3.0 mW a
macro, so they are estimates.

========================================  =======================  =======================
Figure                                    Release 1.0 (run 17)     Release 1.1 (run 26)
========================================  =======================  =======================
Routed cells                              109,568                  94,418
Hold buffers                              15,941                   1,059
Of which on SRAM inputs                   3,989                    0
Of which on scan links                    6,456                    88
Of which behind input ports               4,070                    638
Cell area                                 18,314 um2               17,124 um2
Leakage at TT                             3.72 mW                  3.73 mW
Workload power at TT                      244.6 mW                 242.2 mW
Setup, func and shift, SS                 +14.6 and +338.4 ps      +46.0 and +421.3 ps
Setup, func and shift, TT                 +145.0 and +476.6 ps     +153.4 and +532.8 ps
Setup, func and shift, FF                 +189.1 and +554.3 ps     +199.7 and +592.1 ps
Hold, both modes, SS                      +27.0 ps                 +17.7 ps
Hold, both modes, TT                      +15.8 ps                 +8.3 ps
Hold, both modes, FF                      +7.9 ps                  +3.8 ps
Port registers from the mean, SS          15.1 ps                  18.5 ps
Static IR drop, VDD and VSS               2.37% and 2.50%          2.36% and 2.43%
Signal wire                               1.265 m                  1.281 m
SLVT share, flow's count after the ECO    5.4%                     6.8%
========================================  =======================  =======================

The bus plan's macro path table, worst over the 28 macros (``runs/bus_plan.rst``
of each release):

===============  ===============================  ===============================
Pin group        1.0: buffer levels, slack        1.1: buffer levels, slack
===============  ===============================  ===============================
``rd_out``       0, +387.9 ps                     0, +416.0 ps
``wd_in``        3 to 5, +333.1 ps                1, +318.7 ps
``addr_in``      3 to 6, +176.7 ps                2 to 5, +142.5 ps
``ce_in/we_in``  2 to 5, +237.3 ps                1 to 3, +197.0 ps
===============  ===============================  ===============================

The one buffer level left on ``wd_in`` is the inverter behind the scan
flop's inverted output, and the ``addr_in`` and enable levels are the fan-out
buffers to four macros.

Leakage did not fall. The 14,900 hold cells that went were small RVT
cells, 0.9 uW in all at FF by the class report (1.3 uW at TT), against a
leakage of 3.7 mW, while the repairs left 6.8% of the cells in SLVT against
5.4%. Hold
at every corner is lower, as the margin of 6.5 ps intends, and stays
positive at every corner in both modes. The port registers spread a little
more around the mean, within the 37 ps allowed.

What was not done
-----------------

* The port classes keep most of what is left, 638 hold cells and 1,080
  delay cells as port buffers, because the minimum input delay of 0 ps from
  the mean arrival stays. Clocking the port registers early against the
  mean was not tried.
* Every end is padded to the same margin. A margin by class, lower where
  the correlation is close, was not tried.
* The climb of the SRAM clock is judged on placement estimates at the
  clock tree stage. ``make sram_clock`` measures the routed result, but no
  check holds it to a limit, and the hold at the macros is held only by
  sign-off's slack check.
* Ordering the chains by clock arrival lengthens them: 42 links over
  100 um (6.3 mm in all) against 10 (1.6 mm) in 1.0, by the bus plan. Their
  setup slack stays above 200 ps.
* The class report takes leakage from the cells' Liberty at FF in our own
  timer. Sign-off's power figure covers the whole block at TT.
* One hold cell serves the input of a gate, not a register, and the class
  report cannot place it.
