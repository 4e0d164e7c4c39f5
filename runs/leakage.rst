SLVT cells back to LVT after the ECO
====================================

Synthesis and the repair steps of the flow choose SLVT cells where a path
needs them, but many of those paths end the flow with far more setup slack
than they need. ``make slvt_slack`` showed that the SLVT cells with more than
100 ps of setup slack at SS can go back to LVT at either size without a
change of WNS (``sc8.rst``, section "SLVT cells and leakage"). The swap is
now a layout stage of its own, ``flow/leakage.tcl`` (``make leakage``),
between the ECO and the finish stage.

The stage reads ``5_eco.odb``, extracts its wires and times it at SS, TT and
FF. Every SLVT standard cell whose worst setup slack at SS is above 100 ps
becomes its LVT twin, which has the same footprint and pins, so no wire is
touched and one extraction serves before and after. Cells with a pin on a
clock net are left alone, flip-flops included (see below), and untimed cells
count as having slack to spare. The design is then timed again, and a swap
goes back to SLVT when:

- the swapped cell has kept less than 10 ps of setup slack at SS above the
  WNS before the swap,
- it is on or beside a path that now misses the setup WNS at SS or the hold
  WNS at any corner of before the swap, or
- it is near a pin with a slew, capacitance or fanout violation that was
  not there before.

This repeats until a round takes nothing back. The stage then fails if setup
WNS at SS or hold WNS at any corner is more than 0.01 ps worse than before,
or if any limit has more violations. It writes ``5_leakage.odb``, ``.def``
and ``.v``, which the finish stage fills and streams out, and its reports
(``reports/5_leakage_swap.txt`` with the figures and every swapped cell,
``5_leakage_power_before.txt`` and ``5_leakage_power.txt`` from
``report_power`` at TT, and the stage summary). It takes about 20 seconds at
either size.

The threshold of 100 ps is the one at which the trial swaps of
``make slvt_slack`` cost no WNS at 7 or 8. The guard of 10 ps is there
because our SS WNS and sign-off's differ by up to 7 ps on the same layout
(+3.3 against -2.5 ps at 8, +39.2 against +46.0 ps at 7), so a path that the
swap slows can't become sign-off's worst.

Results
-------

Both sizes were built from commit ``4ced737``, then run through the
new stage and the finish stage with 4 threads. Flow figures are from
``reports/5_leakage_swap.txt``, on our own extraction. Sign-off figures are
from ``signoff run --only slack,electrical`` on ``6_final.def`` before
(``build/signoff/leak_scd_top_before``, ``leak_scd_top_sc8_before``) and
after the swap (``leak_scd_top``, ``leak_scd_top_sc8``). Sign-off's setup
and hold are the worst over its corners and modes.

==================================  ============  ============  ============  ============
Figure                              7 before      7 after       8 before      8 after
==================================  ============  ============  ============  ============
SLVT cells                          6,456         3,568         6,979         4,077
SLVT share                          6.84%         3.78%         6.41%         3.74%
Cells swapped (taken back)          n/a           2,888 (71)    n/a           2,902 (0)
Cell leakage at TT                  99.1 uW       74.8 uW       100.4 uW      79.4 uW
Block leakage at TT, with macros    3.71 mW       3.68 mW       4.23 mW       4.20 mW
Setup WNS at SS, flow               +39.20 ps     +39.20 ps     +3.27 ps      +3.27 ps
Hold WNS at FF, flow                +6.51 ps      +6.51 ps      +6.55 ps      +6.55 ps
Slew and capacitance violations     0             0             0             0
Setup WNS, sign-off                 +45.95 ps     +45.95 ps     -2.51 ps      -2.51 ps
Hold WNS, sign-off                  +3.84 ps      +3.84 ps      +2.52 ps      +2.52 ps
==================================  ============  ============  ============  ============

At 7 the swap takes 2,959 cells and gives 71 of them back: they share
paths that the swap brought from above 100 ps to below 49.2 ps. The lowest
setup slack through a swapped cell that stays is then 49.6 ps at 7 and
21.9 ps at 8. Inverters and buffers are 2,164 of the swapped cells at 7 and
2,293 at 8.

The first run at 7 also swapped flip-flops, 361 of them, for 3,246 swaps
and 66.2 uW. Our timing saw no change, but sign-off's hold at FF fell from
+3.8 to +2.5 ps, on the input port ``fr_data[566]``. The data path was the
same, but the input delay, which is counted from the register at the mean
clock arrival, was taken from another register, whose clock arrives 1.3 ps
earlier at FF. Sign-off reads the constraints afresh on the swapped design,
while our session had read them before the swap and kept the old register.
With the flip-flops left alone the hold came back to +3.8 ps, so their
clock pins, which load the clock leaves, had moved the mean. Cells with a
clock pin are therefore never swapped. Of the cells' savings this gives up
8.6 uW at 7 and almost nothing at 8, where only 7 flip-flops had been
swapped.

The cells' leakage falls by a third at 7 and a fifth at 8, but the macros
leak 3.6 mW at 7 and 4.1 mW at 8, so the block saves less than 1%. The SLVT
share was already far inside the 28% limit.

In sign-off, setup and hold at SS, TT and FF in both modes are within
0.01 ps of their values before the swap at both sizes, and the electrical
checks (slew, capacitance, fanout) pass before and after. The setup miss at
8 on ``rx_in_data[364]``, listed in ``signoff/pending``, stays as it was,
since a path at -2.5 ps has no cell above the threshold.

Bus plan
--------

The swap slows paths that the bus plan records. The worst slack of the
token broadcast falls from 61.7 to 52.7 ps at 7 and from 45.7 to 37.3 ps at
8, and that of the packers' queue buses from 120.3 to 89.9 ps at 7, so the
committed plan no longer matched the delivered database. ``make bus_plan``
and ``make check_bus_plan`` now measure ``5_leakage.def`` with
``5_leakage.spef``, and ``bus_plan.rst`` and ``bus_plan_sc8.rst`` were
written again from the layouts above. Only their slack columns changed, and
``check_bus_plan`` passes at both sizes.

A lower threshold
-----------------

With a threshold of 50 ps at 8 the undo takes back 529 of 6,330 swaps and
leaves 5,801, for 52.8 uW of cell leakage and the same WNS (trial run of the
stage, flow figures only). It was not adopted: it saves another 26 uW of a
4.2 mW block, and it spends the setup slack of twice as many cells, which
later changes to placement and the clock tree may need. The variable
``LEAKAGE_THRESHOLD`` sets the threshold for such a trial.

Checks of the stage
-------------------

The undo was seen at work on bad inputs in trial runs at 8, made with the
version of the stage that still swapped flip-flops (7 of them). With the
guard turned off and a threshold of 50 ps, where the trial swaps of
``make slvt_slack`` had cost 54 ps of WNS, the path rule alone took back
1,737 swaps and left the old WNS. With the slew limit cut to 150 ps, where
8,217 pins fail before the swap, an earlier version that looked only at the
violating net left 8,249 violations and the stage failed with
``leakage: 8249 slew_violations, 8217 before``. Searching three levels
before each new violation then took back 552 swaps and restored 8,217. No
hold end got worse in any of these runs, so the hold undo was not seen to
take anything back.

Not run
-------

No whole sign-off was run. ``make equiv EQUIV_STAGE=leakage`` proved
``5_leakage.v`` equal to the RTL at both sizes, and ``make gates`` passes the
new stage's summary. ``make ci`` was not run as a whole: the stage and
finish were run with the router's command line of the Makefile, because the
new script changes the input hash of every layout stage, so that the first
``make`` after this change redoes the flow from the floorplan. The hand-off
views, the hold correlation and the SRAM clock report were not made again
from the new layout.
