Run records
===========

Each run that decided something has a record here. Slacks are setup and hold
at the slow corner (SS) unless a record says otherwise, with the constraints of
the functional mode. "Ideal" means before the clock tree.

=====  ===============================  ===========  ========  ========  ===========  ==========  =====  ===============
Run    Record                           Stage        WNS ps    TNS ps    Hold WNS ps  Overflow    DRC    Cell area um2
=====  ===============================  ===========  ========  ========  ===========  ==========  =====  ===============
1      synthesis.rst, 8 subcarriers     synthesis    -162      -18,721   n/a          n/a         n/a    37,483 (macros)
2      placement.rst, no repeaters      placement    -514      n/a       n/a          n/a         n/a    n/a
3      placement.rst, with repeaters    placement    -20.8     -30.7     n/a          330 tracks  n/a    n/a
4      routing.rst, congestion fixes    placement    +31.1     0         -6.5 ideal   0           n/a    18,919
5      routing.rst, abutted macros      route        n/a       n/a       n/a          69 tracks   18     n/a
6      placement.rst, 7 subcarriers     placement    +33.0     0         -6.5 ideal   0           n/a    16,622
7      routing.rst, 7 subcarriers       route        +30.3     0         +4.4         0           0      18,433
8      signoff.rst, first whole run     sign-off     +42.7     0         -1.1         n/a         0      18,433
9      routing.rst, ECO at 12 ps        eco          +30.3     0         +11.8        0           0      18,627
10     signoff.rst, slack of run 9      sign-off     +42.7     0         +4.2         n/a         n/a    18,627
11     closure.rst, whole run, run 9    sign-off     +42.7     0         +4.2         n/a         0      18,627
12     closure.rst, channel registers   placement    +30.6     0         -6.5 ideal   n/a         n/a    16,584
13     closure.rst, channel registers   route        +35.5     0         +6.1         1 track     0      18,377
14     closure.rst, band stations       route        +38.7     0         +4.1         3 tracks    0      18,070
15     closure.rst, mouths blocked      route        +25.7     0         +4.9         2 tracks    0      18,291
16     closure.rst, final flow          eco          +8.8      0         +10.5        2 tracks    0      18,314
17     closure.rst, whole run, run 16   sign-off     +14.6     0         +7.9         n/a         0      18,314
18     release-1.0.rst, release run     sign-off     +14.6     0         +7.9         n/a         0      18,314
19     hold_recovery.rst, 1.0 classes   eco          +8.8      0         +10.5        2 tracks    0      18,314
20     hold_recovery.rst, SRAM clock    eco          +6.4      0         +10.5        2 tracks    0      17,473
21     hold_recovery.rst, failing only  eco          +24.5     0         +10.5        3 tracks    0      17,221
22     hold_recovery.rst, whole flow    eco          +28.8     0         +10.5        1 track     0      17,205
23     hold_recovery.rst, slack of 22   sign-off     +33.4     0         +8.7         n/a         n/a    17,205
24     hold_recovery.rst, margin 6.5    eco          +39.2     0         +6.5         1 track     0      17,124
25     hold_recovery.rst, slack of 24   sign-off     +46.0     0         +3.8         n/a         n/a    17,124
26     release-1.1.rst, whole run       sign-off     +46.0     0         +3.8         n/a         0      17,124
27     release-1.1.rst, release run     sign-off     +46.0     0         +3.8         n/a         0      17,124
28     sc8.rst, first build at 8        eco          +3.3      0         +6.6         1 track     0      19,253
29     sc8.rst, 8 um channels           clock tree   -120.1    -1,435    n/a          n/a         n/a    n/a
30     sc8.rst, whole run at 8          sign-off     -2.5      -2.5      +2.5         n/a         0      19,253
31     sc8.rst, bench at 4, 7 and 8     bench        n/a       n/a       n/a          n/a         n/a    n/a
32     sc8.rst, run 30 repeated         sign-off     -2.5      -2.5      +2.5         n/a         0      19,253
33     closure_sc8.rst, port reference  eco          +20.0     0         +6.6         not kept    0      19,248
34     closure_sc8.rst, placement at 8  eco          +10.9     0         +6.6         1 track     0      19,335
35     closure_sc8.rst, flow at 7       eco          +32.2     0         +6.5         2 tracks    0      17,113
36     views.rst, views at 7 and 8      views        n/a       n/a       n/a          n/a         n/a    n/a
37     release-2.0.rst, whole run at 8  sign-off     +18.6     0         +1.7         n/a         0      19,335
38     release-2.0.rst, release at 7    sign-off     +36.6     0         +3.6          n/a         0      17,113
39     release-2.0.rst, release at 8    sign-off     +18.6     0         +1.7          n/a         0      19,335
40     flat_read.rst, views read flat   views        +10.9     n/a       +6.6 FF       n/a         n/a    n/a
41     release-2.0.rst, clean, at 8     sign-off     +18.6     0         +1.7          n/a         0      19,335
42     spares.rst, 2.0 flow rebuilt     eco          +10.9     0         +6.6          n/a         0      19,335
43     spares.rst, spares at 8          eco          +13.6     0         +6.5          n/a         0      19,369
44     spares.rst, chains after place   eco          +8.9      0         +6.6          n/a         0      n/a
45     spares.rst, spares at 7          eco          +35.6     0         +6.6          n/a         0      17,273
46     flat_read.rst, views bounded     views        +18.7     n/a       +5.1 FF       n/a         n/a    n/a
47     eco_status_summary.rst, 4 tries  ECO          +9.8      0         +4.3          n/a         0      n/a
48     release-2.1.rst, whole run at 8  sign-off     +17.1     0         +4.6          n/a         0      19,369
49     release-2.1.rst, ECO at 8        sign-off     +9.8      0         +4.3          n/a         0      19,369
50     release-2.1.rst, whole run at 7  sign-off     n/a       n/a       n/a           n/a         0      17,273
51     release-2.1.rst, whole run at 7  sign-off     +35.6     0         +4.0          n/a         0      17,273
52     release-2.1.rst, release at 8    sign-off     +17.1     0         +4.6          n/a         0      19,369
53     release-2.1.rst, release of ECO  sign-off     n/a       n/a       n/a           n/a         n/a    n/a
54     release-2.1.rst, release at 8    sign-off     +17.1     0         +4.6          n/a         0      19,369
55     release-2.1.rst, release of ECO  sign-off     +9.8      0         +4.3          n/a         0      19,369
56     release-2.1.rst, release at 7    sign-off     +35.6     0         +4.0          n/a         0      17,273
57     release-2.1.rst, views at 8      views        +34.6     n/a       +3.2 FF       n/a         n/a    n/a
58     ready_bound.rst, bench 4 to 8    bench        n/a       n/a       n/a           n/a         n/a    n/a
59     ready_bound.rst, gate level      bench        n/a       n/a       n/a           n/a         n/a    n/a
=====  ===============================  ===========  ========  ========  ===========  ==========  =====  ===============

Run 1 times the synthesized netlist with ideal clocks and wires by fan-out,
before any buffering. Runs 1 to 5, 28 to 34, 37, 39 and 41 were at 8
subcarriers, runs 36 and 40 at both sizes and the rest at 7, and runs 28 to
34, 37, 39 and 41 are of the configuration ``scd_top_sc8``. Runs 7, 9, 12 to
16, 19 to 22, 24, 28, 33 to 35 and 40 are on our own extraction, runs 8, 10,
11, 17, 18, 23, 25 to 27, 30, 32, 37 to 39 and 41 on sign-off's. Runs 37 and
38 built the layouts of runs 34 and 35 again, with the leakage stage, from
clean checkouts. Runs 19 to 21 start from the placement of release 1.0.
Overflow in runs 13 to 16 is the global route's total over the adjusted
capacity, one track on each edge, which the detailed router cleared. Runs 14
to 16 each stand for several builds that the closure record lists; the row
gives the last. Cell area leaves out the macros unless marked. The bus plan
of the routed design is in ``bus_plan.rst``, the freeze of the RTL and its
surviving mutant in ``rtl_freeze.rst``, the hand-off views in ``views.rst``,
the hold correlation in ``hold_correlation.rst``, release 1.0 in
``release-1.0.rst``, the hold buffers by class in ``hold_recovery.rst``,
release 1.1 in ``release-1.1.rst``, the block at 8 subcarriers in
``sc8.rst``, its closure in ``closure_sc8.rst``, the swap of SLVT cells to
LVT after the ECO in ``leakage.rst``, release 2.0 in ``release-2.0.rst`` and
the flat read of the views in a chip top in ``flat_read.rst``, the spare
cells of release 2.1 in ``spares.rst``, the metal-only change
``status_summary`` in ``eco_status_summary.rst`` and release 2.1 in
``release-2.1.rst``. Runs 42 to 45 give the flow's figures after the
leakage stage, runs 46 and 47 are on sign-off's extraction timed in our
own session, runs 48 to 51 are whole sign-off runs in the working
folder, and runs 52 to 56 release runs in a clean checkout. Run 53 stopped
at its inputs (no patched source in a clean checkout) and gives no
figures. Run 47 stands for the four layouts of the patch, and its row gives
the last. Run 40 is at
both sizes and gives the figures at 8, in func mode on the views' netlist
and SPEF, with hold at FF inside the block.
