Sign-off closure
================

This record takes the block from the first whole sign-off run, which failed
hold at FF by 1.1 ps (run 8), to a whole run from a clean checkout on the
layout that the flow builds now. Run numbers are those of the run table.
Every whole run here is ``make signoff`` in a fresh clone with an empty build
folder, which runs the project's own checks and then ``signoff run
signoff/scd_top.toml -j 4 --record``.

Run 11: the layout of run 9
---------------------------

Run 11 was the first whole run on the layout with the ECO stage (commit
``679065d``, the flow of run 9). It took 98 minutes and passed::

    SIGNOFF PASS scd_top: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Slack passed all 36 items with +42.7 ps of setup (``sram_address[3]`` to
``macro_pad`` in group 4, func, SS) and +4.2 ps of hold (func, FF). Power on
the workload was 246.0 mW at TT and the static drop 2.41% on VDD and 2.48%
on VSS, both estimates because the SRAM's view is typical only. The lock
check was not applicable there, because that clone had no locked limits
beside it. The run left the bus plan's 25 station rules open, since the
project's own check of them was listed as pending, and it showed the hold
margin of the ECO stage to be a guess. The classes below close those items.

Slack and the ECO hold margin
-----------------------------

Run 8 failed hold at FF on one SRAM write-data end by 1.1 ps, where our own
extraction read +8.3 ps. The ECO stage of run 9 padded every end below
12 ps on our extraction and passed. The correlation of our timing with
sign-off's (run record "Hold correlation") found that only the extractor
differs: our timer, derates, CRPR, SRAM view and libraries agree with
sign-off's to 0.9 ps on sign-off's own SPEF, while our extraction reads hold
up to 9.4 ps high. The margin is now 10.5 ps. On the layout of run 7 that
took 1,206 hold buffers instead of 2,635, and sign-off's slack check still
passed with +4.2 ps of hold.

Bus plan stations
-----------------

In run 9 the plan's station rules failed 25 times (``make check_bus_plan``,
listed in ``signoff/pending``)::

    FAIL station channel write registers 3 of Packer to queue / write buffer 3
         to channel: 121 of 256 in place, elsewhere north 4 (68), south 3 (45) ...
    FAIL station lane registers 3 of Token broadcast / lookup to slice 3: ...
    FAIL station prefetch 1 of Queue to builder / channel 1 to prefetch: ...

The placer had put the SRAM write and read registers wherever their other
ends pulled them, between 14 and 179 of 256 per group inside their channel,
and had let lane, packer and prefetch registers spill into the channels and
the wrong band. The fix places the stations by script and keeps them there:

* ``flow/channel_registers.tcl`` puts every write and read register on the
  free site nearest its macro pin, packed from that macro's side of the
  channel, with the shared address and enables in the middle and the read
  flags at the south end, and locks them for the rest of the flow.
* ``flow/band_stations.tcl`` moves lane, packer and strobe registers that lie
  outside the north band, and prefetch entries and strobe leaves outside the
  south band, eight rows into their band and locks them through the
  timing-driven placement. It runs again after that placement and after
  legalization.
* The short rows in the channel mouths, between the full-width rows of the
  bands and the macros, are blocked between their taps.

Each step was judged at placement or global route:

======  ==========================================  ==============  ===================  =====================
Run     Change                                      Placement WNS   Route WNS, hold      Station rules failing
======  ==========================================  ==============  ===================  =====================
9       none (registers where the placer put them)  +33.0           +30.3, +4.4          25
12      channel registers at pin height, unlocked   +22.6           not routed           31 registers outside
12, 13  the same on legal sites, locked             +30.6           +35.5, +6.1          13
14      band registers moved after placement        -52.3           not routed           not measured
14      moved before it and locked                  +5.0            not routed           not measured
14      moved before it and once more after it      +36.8           +34.8, +4.8          not measured
14      a pass after legalization as well           +26.5           +38.7, +4.1          4 (mouth rows)
15      channel mouths blocked                      -15.1           +25.7, +4.9          1 (edge row)
16      mouth block to the row the macro crosses    +6.8            +21.9, +4.1          2 (channel 6)
16      channel registers locked after placement    +6.8            +9.1, +4.7           0
======  ==========================================  ==============  ===================  =====================

Moving the band registers only after the timing-driven placement left the
logic around them where it was, and one queue level counter path lost
85 ps, so the move now comes before that placement. Registers moved there
were sometimes legalized into the short rows of the channel mouths, which the
plan counts as channel, and one landed in the row that the macro's edge
crosses, so the block now covers those rows too. In the first build with all
of that, the clock tree's legalization pushed four write and five read
registers of channel 6, which also holds pass-through repeaters, out into
the bands, so the channel registers now stay locked. Placement slack moves
by tens of ps between these runs with little cause. The worst path of run 16
is a builder path whose capture clock is 50 ps early, with a hold buffer in
it, and setup at SS after the ECO is +8.8 ps on our own extraction.

With the registers beside their macros, the hold buffers fell from 18,875
(run 9) to 15,941 (run 16). The macro paths of run 16 (``runs/bus_plan.rst``,
worst over the 28 macros):

===========================  ============  =============  ===========  =============  ==========
Pins                         Logic levels  Buffer levels  Wire (um)    Distance (um)  Slack (ps)
===========================  ============  =============  ===========  =============  ==========
``rd_out`` to read register  0             0              4.9          5.0            387.9
write register to ``wd_in``  0             5              66.8         3.7            333.1
``addr_in``                  0             6              157.4        47.5           176.7
``ce_in``, ``we_in``         0             5              115.4        47.6           237.3
===========================  ============  =============  ===========  =============  ==========

The buffers on the write side are hold buffers, since each macro input needs
about 50 ps of hold. The shared address and enable registers sit in the
middle of the channel and reach all four macros of their group.

Global route
------------

The stage stopped on any gcell edge over its adjusted capacity. With the
channel registers the first route left three edges one track over at 15%
on M4 to M7 and 10% on M6, and one edge at 12% and 8%, at the west side of
channel 2, where write data enters from the north band over the macro. We
routed that layout with the stop lifted and the detailed router left no
violation (run 13), so the stage now keeps 12% and 8% and stops only on an
edge more than one track over.

Mutants
-------

Mutant 29 (a refused map write starting a stray row scan) survived every run
at the func period. A bench run with ``clk`` at 2.5 ns, which the
specification allows for bring-up, now catches it. Mutant 5 cannot be seen
at the ports under any input the specification allows, and the RTL freeze
record gives the reasoning.

The final run
-------------

Run 17 is ``make signoff`` in a fresh clone of commit ``6d49d1e`` beside the
locked limits, with an empty build folder. Its flow rebuilt the layout of
run 16 exactly (the same placement, and views equal to the committed ones).
The project's own checks passed first (floorplan and scan targets, scan
shift through all 16 chains, the four-state reset simulation, the views'
read-back and the bus plan with all 597 rules). The sign-off command then
took 66 minutes::

    SIGNOFF PASS scd_top: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

===============================  ===================  =====================
Figure                           Run 11 (layout 9)    Run 17 (layout 16)
===============================  ===================  =====================
Setup slack, func SS             +42.7 ps             +14.6 ps
Hold slack, FF                   +4.2 ps              +7.9 ps
Port register skew, SS           not kept             15.1 ps (limit 37.0)
Power, workload at TT            246.0 mW             244.6 mW
Static IR drop, VDD and VSS      2.41%, 2.48%         2.37%, 2.50%
Cell area                        18,627 um2           18,314 um2
Signal wire                      1.239 m              1.265 m
Mutants caught                   28 of 30             29 of 30
Lock and rebuilt views           not applicable       pass
===============================  ===================  =====================

The worst setup end of run 17 is the builder path of run 16
(``g_sc[2].u_build.pilot_distance[10]`` to ``choice_data[108]``), which
our own extraction read at +8.8 ps. The worst hold end is a scan link in the
write buffer of group 6. Power, IR drop and every path through a macro rest
on the SRAM's typical-only view and its 3.0 mW, so they are estimates. The
DRC deck ran on 126 of the die's 630 windows and left 76,500 markers in the
13 rules that stock blocks break too, which it does not judge.
``runs/signoff.csv`` holds the run's 17 recorded figures.
