Hold correlation with sign-off
==============================

The ECO stage pads hold ends on our own extraction, and sign-off times the
same layout on its own. This record compares the two at the fast corner (FF,
mode func) and sets the ECO's hold margin from the difference.

The figures come from the final layout of run 9 (ECO at 12 ps) and the
sign-off slack run on it (run 10). A second sample is the routed layout of run
7 before the ECO, against the first whole sign-off run on it (run 8). The
compared ends are the 200 with the least hold slack in sign-off's report,
which on run 10 reach from +4.2 to +11.5 ps. The difference is our slack
minus sign-off's, so a positive figure means that our timing is optimistic.

What was run
------------

``scripts/hold_correlation.tcl`` loads a routed database with the flow's own
``flow/common.tcl`` (both corners, the functional constraints with their
derates, the libraries and the SRAM view exactly as the stages read them),
extracts it with the flow's own procedure and lists every hold end under
40 ps at the fast corner. When ``HOLD_SIGNOFF_SPEF`` names sign-off's FF.spef,
it lists the ends again on that file. ``scripts/hold_correlation.py`` puts
these lists beside the slack in sign-off's ``timing/func/FF/sta.tsv``. Outputs
stay under ``$(RESULTS)/reports/hold_correlation``. From the repository,
``make hold_correlation SIGNOFF_RUN=FOLDER`` runs both on the finished layout,
where FOLDER is a sign-off run of that layout (by default
``build/signoff/scd_top``).

``HOLD_LAYOUT`` names another database (we used it for the layout before the
ECO). The script run takes about 25 seconds and 2 GB. The comparison stops
with an error on a missing report, an end line that it cannot read, or a
compared end that our list lacks, and it was seen to do each of these once.

To split the difference into its causes we timed the same layout with one
setting changed at a time: sign-off's SPEF in place of ours, one corner in
place of two, the constraints read after the parasitics, sign-off's edited
sequential libraries, sign-off's SPEF with its via resistors taken out, and
clock reconvergence pessimism removal (CRPR), the global derates and the SRAM
derate each switched off.

Causes
------

Sign-off extracts the layout once, with the platform's ``rcx_patterns.rules``
and the platform's via resistances put on the cut layers, and times SS, TT and
FF on that one file (its three SPEF files are byte for byte the same). It
reads the same constraints as the flow, so the 5% OCV derates and the SRAM's
10% derate are the same. CRPR is on in both timers, and both read the SRAM's
typical view at every corner. The only edit to the libraries is that sign-off's
copies of the sequential libraries drop a ``when`` condition of the clock-gate
cells.

========================================================  ====================
Cause                                                     Effect on the 200
                                                          ends (ps)
========================================================  ====================
Extraction: our extractor against sign-off's, same rules  +0.6 to +8.1,
file, all else ours                                       mean +1.7
Of which via resistance, which our extractor leaves out   -0.7 to +0.8,
                                                          mean 0.0
Corner scaling of wire RC (neither uses any)              0
Two corners against sign-off's one                        0.00
Constraints read before or after the parasitics           0.00
Derates (the same constraints in both)                    0
SRAM typical view and its derate (the same in both)       0
CRPR (on in both)                                         0
Sequential libraries with sign-off's edit                 0.00
Timer against timer, both on sign-off's SPEF              -0.1 to +0.9,
                                                          mean 0.0
========================================================  ====================

For scale, the settings that agree would matter a great deal if they did not.
Without CRPR our slack falls by 3.9 to 25.5 ps on these ends, and without the
global derates it rises by 1.6 to 23 ps. Switching off the SRAM's derate
changes nothing here, because on these ends the SRAM only captures and a cell
delay derate does not reach its hold check.

So the whole spread is the extraction. Against sign-off's SPEF our extraction
gives the routed nets 7.9% more capacitance in total (the median net has 17%
more), and 1.6% less resistance, about what the vias add in sign-off's file.
The higher load slows the launching register and the data wire, which our timing
reads as extra hold slack. The worst end shows it (data arrival and capture
clock in ps)::

    g_sc[3].u_queue.g_bank[2].u_sram.u_macro/wd_in[37]
                            ours     sign-off
    QN net load (fF)        8.77     7.43
    data arrival           287.1    281.4
    capture clock          224.8    227.2
    slack                  +12.3     +4.2

The SRAM write-data ends are hit hardest (mean +3.2 ps against +1.3 ps at the
scan inputs of registers).

Where the flow can agree, it already does, and the change to the flow is
small. Every routed stage now extracts through one procedure in
``flow/common.tcl`` (``read_extracted_parasitics``), which reads the one file
at both corners as sign-off does, and the comparison script calls the same
procedure. The flow has no command that brings its extractor closer to
sign-off's. Setting the cut resistances in the database changed no figure, and
fitted settings (a lower context depth, a coupling factor, the extractor's
older versions) cut the worst figure at best to +5.2 ps (context depth 1),
while over all ends below 25 ps the spread stayed about as wide (-8.8 to
+5.5 ps against -7.7 to +8.9 ps). Each is a fit to one layout without a
physical reason, so none was taken. The ECO can also read sign-off's own SS
and FF files (``ECO_PARASITICS``), and on them our timer is within 0.9 ps of
sign-off's.

Spread
------

Our slack minus sign-off's on the 200 ends. The rows of our own extraction
are the same before and after the change, since no timing setting changed.

===========================================  ======  ======  ======
Timing                                       Min     Max     Mean
===========================================  ======  ======  ======
Our extraction, run 9 against run 10         +0.61   +8.10   +1.77
Sign-off's SPEF, run 9 against run 10        -0.11   +0.91   +0.03
Our extraction, run 7 against run 8          -0.67   +9.39   +0.52
Sign-off's SPEF, run 7 against run 8         -0.62   +0.10   -0.07
===========================================  ======  ======  ======

Over every end under 40 ps in our list (44,353 on run 9) the largest optimistic
difference is +9.2 ps, and on run 7 it is +9.4 ps, at
``g_sc[3].u_queue.g_bank[0].u_sram.u_macro/wd_in[48]``, the end that failed
hold in run 8 (+8.3 ps ours, -1.1 ps sign-off's). Output ports go the other
way. Our timing reads the hold of the output ports (``sc_data``,
``rx_out_data`` and the rest) up to 23 ps lower than sign-off does, and up to
20 ps lower on sign-off's own SPEF, so the difference lies in how the two
timers refer the port budgets to the clock, not in the wires. It costs no hold
buffer, since these ends keep 19 ps or more in our timing.

The worst 20 ends of run 10, in ps:

====================================================  ========  =====  ==========  ==============
End                                                   Sign-off  Ours   Difference  On sign-off's
                                                                                   SPEF
====================================================  ========  =====  ==========  ==============
g_sc[3].u_queue.g_bank[2].u_sram.u_macro/wd_in[37]    4.18      12.29  +8.10       -0.03
g_sc[3].u_queue.g_bank[0].u_sram.u_macro/wd_in[49]    6.26      12.31  +6.05       -0.04
g_sc[3].u_queue.g_bank[2].u_sram.u_macro/wd_in[42]    8.33      13.51  +5.18       +0.00
g_sc[3].u_queue.g_bank[2].u_sram.u_macro/wd_in[36]    8.59      13.64  +5.05       -0.01
g_sc[2].u_queue.g_bank[2].u_sram.u_macro/wd_in[41]    8.83      12.74  +3.90       +0.91
g_sc[2].u_queue.g_bank[3].write_data[9]$_DFF_P_/SI    9.12      12.75  +3.63       +0.05
g_sc[2].u_queue.g_bank[2].u_sram.u_macro/wd_in[49]    9.16      13.19  +4.03       +0.81
g_sc[1].u_queue.g_bank[3].u_sram.u_macro/wd_in[38]    9.19      12.37  +3.18       +0.02
g_sc[4].u_queue.g_bank[1].u_sram.u_macro/wd_in[58]    9.38      15.69  +6.31       -0.03
g_sc[1].u_queue.g_bank[1].u_sram.u_macro/wd_in[11]    9.38      12.90  +3.52       -0.03
g_sc[1].u_queue.g_bank[3].u_sram.u_macro/wd_in[18]    9.44      12.25  +2.81       -0.03
u_regs.g_shadow_word[10].word[6]$_DFF_P_/SI           9.60      12.68  +3.08       +0.02
g_sc[0].u_queue.g_bank[1].u_sram.u_macro/wd_in[28]    9.71      12.39  +2.68       +0.11
g_sc[4].u_pack.wr_data[144]$_DFF_P_/SI                9.71      12.35  +2.65       +0.07
g_sc[1].u_queue.g_bank[2].u_sram.u_macro/wd_in[59]    9.75      12.61  +2.86       -0.02
g_sc[1].u_queue.g_bank[2].write_data[54]$_DFF_P_/SI   9.92      12.21  +2.29       +0.03
g_sc[3].u_queue.g_entry[1].mask[3]$_DFF_P_/SI         10.06     12.75  +2.69       +0.04
g_sc[1].u_queue.g_entry[2].data[162]$_DFF_P_/SI       10.10     12.12  +2.02       +0.03
g_sc[4].u_pack.wr_data[133]$_DFF_P_/SI                10.14     12.61  +2.46       +0.03
g_sc[0].u_queue.g_bank[1].u_sram.u_macro/wd_in[3]     10.15     12.47  +2.33       +0.10
====================================================  ========  =====  ==========  ==============

ECO hold margin
---------------

On our own extraction the ECO must leave every end at least as much hold as
our timing can overstate it. The largest such difference that we measured is
+9.4 ps (run 7 against run 8; +8.1 ps in the table of run 10 and +9.2 ps over
all its ends). We add 1 ps for the nets that the ECO itself reroutes, which
were not measured before they existed, and round up to 10.5 ps. The margin in
``flow/eco.tcl`` falls from 12 to 10.5 ps. On the layout of run 7 our timing
lists 2,591 ends below 12 ps (the count that the ECO of run 9 repaired) and
1,176 below 10.5 ps. With sign-off's parasitics the margin stays at 1 ps,
above the 0.9 ps that the two timers differ by.

Check of the new margin
-----------------------

The ECO stage with the new ``flow/eco.tcl`` was run on the routed database of
run 7, the input of run 9's ECO, in a build folder of its own. It found 1,176 ends below 10.5 ps and
inserted 1,206 hold buffers (2,635 at 12 ps), rerouted 2,445 nets with no
router violation, and left our hold slack at +10.5 ps. Sign-off's slack check
(``--only slack``) on its DEF, without fillers, read at FF in mode func::

    worst   min     0.004174

that is +4.2 ps at ``g_sc[3].u_queue.g_bank[2].u_sram.u_macro/wd_in[37]``, the
same end and figure as on run 10, since that end was above 12 ps in our
timing either way. On the 200 worst ends of that check our timing reads
+0.42 to +8.12 ps above sign-off's (mean +1.51).

The whole slack check passed::

    PASS  slack        36 of 36 items passed, 1192 s
    figures: period_ns=0.7407 setup_slack_ns=0.042669 hold_slack_ns=0.004174

So the lower margin keeps sign-off's hold where the 12-ps margin had it, with
1,429 fewer hold buffers. The figures at paths that touch the SRAM are
estimates, because its timing view is typical only.

On the final layout
-------------------

The flow with this margin built the final layout (run 16), and its whole
sign-off run (run 17) read +7.9 ps of hold at FF. ``make hold_correlation``
on that layout and run 17's parasitics gave, flow minus sign-off:

=======================================  ========  ========  =========
Ends                                     Min (ps)  Max (ps)  Mean (ps)
=======================================  ========  ========  =========
200 worst, our extraction                +0.34     +4.46     +1.01
200 worst, sign-off's SPEF               -0.09     +0.88     +0.01
All 39,572 under 40 ps, our extraction   -28.24    +6.62     -0.10
=======================================  ========  ========  =========

With the SRAM registers beside their macros the write-data wires are short,
so the largest optimism fell from 9.4 ps to 6.6 ps, inside the margin.

Release 1.1
-----------

Release 1.1 took the hold chains off the SRAM inputs and padded far fewer
ends (run record "Hold buffer recovery"). ``make hold_correlation`` ran on
its first whole layout (run 22, ECO margin 10.5 ps) against that layout's
sign-off slack run (run 23), and again on the layout with the lower margin
(run 24) against run 25. Flow minus sign-off, at FF:

===========  =======================================  ========  ========  =========
Layout       Ends                                     Min (ps)  Max (ps)  Mean (ps)
===========  =======================================  ========  ========  =========
Run 22       200 worst, our extraction                -0.06     +3.00     +0.87
Run 22       200 worst, sign-off's SPEF               -1.89     +0.15     -0.02
Run 22       All 37,994 under 40 ps, our extraction   -21.37    +4.90     +0.23
Run 24       200 worst, our extraction                -1.19     +3.73     +0.24
Run 24       200 worst, sign-off's SPEF               -0.94     +0.14     -0.42
Run 24       All 38,274 under 40 ps, our extraction   -22.80    +6.12     +0.16
===========  =======================================  ========  ========  =========

Run 22 read at most 4.9 ps of optimism, so the ECO margin went from 10.5 to
6.5 ps. On the layout that this margin built the largest optimism was
6.1 ps, still inside it, and sign-off read +3.8 ps of hold at FF against
+8.7 ps with the old margin. The ends of the largest differences are no
longer at the SRAMs, which have no hold cells now.

Not run
-------

Our setup timing at SS was not compared with sign-off's. The cause of the
0.8 to 0.9 ps timer difference, which sits at the ends of one macro
(``g_sc[2].u_queue.g_bank[2]``), was not traced.
