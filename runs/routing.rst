Clock tree, routing and ECO
===========================

These runs took the placed design through ``make cts``, ``route``, ``eco``
and ``finish``. Most of the diagnosis was done at 8 subcarriers, before the
size was set to 7; the scripts then ran unchanged at 7. Slacks are setup at SS
and hold at FF, on placement estimates after the tree, on global routes in
routing, and on our own extraction after detailed routing.

Congestion at placement
-----------------------

The first global route of the placed design at 8 subcarriers overflowed by
330 tracks on 324 gcell edges (M6 at 61%, M4 at 48%). Binning the congestion
report showed two spots:

- At the west end of the macro field, on M6, 373 of the overflowing edges
  carried ``rx_out_data``. The scan flop has only an inverted output, so
  synthesis put an inverter in front of every stage-2 pass-through flop and
  one behind it. The fence held only the flops, and the 1,056 inverters were
  placed in the first inner channel, so each bit crossed the first macro
  column three times. ``flow/fences.tcl`` now puts those inverters in the west
  fence too.
- In the north band, 423 AO332 cells of the steering slices sat in a
  25 x 15 um area on M4, because timing-driven placement pulled the slices of
  subcarriers 0 to 4 to the middle of the broadcast.

Regions that held each steering slice over its own queue group made things
worse (WNS -246.9 ps and 594 tracks over), because every broadcast bit then ran
the full width to every region. They were removed. What worked was a site of
padding on each AO332 cell, routability-driven placement aimed at 90% of the
routing capacity, and layer adjustments of 0.25 on M2 and M3, 0.15 on M4 to M7
and 0.10 on M6:

============================================  ======================  ===========
Change                                        Overflow at placement   Placed WNS
============================================  ======================  ===========
Inverters of stage 2 in the west fence        142 tracks              +27.4 ps
AO332 padding                                 152 tracks              -9.7 ps
Padding, routability target 0.9, M4-M7 0.15   10 tracks               +31.1 ps
Same, M6 0.10                                 0                       +31.1 ps
============================================  ======================  ===========

SRAM clock pins
---------------

The plan has the macros' clock pins on the register tree, early against their
channel registers. Hanging each macro on the net above its channel registers'
leaf added up to 384 ps of wire and left -789 ps of hold at ``wd_in``. On the
leaf net itself, the macro's pin lies 20 to 40 um from the leaf buffer, and
hold into the macro needed up to five buffers an input. Each macro now has its
own BUFx6f beside its clock pin, fed from the net above the leaf, which arrives
with its channel registers (hold before repair -64.3 ps, 10,848 hold buffers
against 18,391). The macros are therefore not clocked early, as the plan
wanted; hold into them is repaired with buffers instead.

Macro stacking
--------------

The first detailed route left 16 M4 spacing violations and 2 shorts, one at
every lower macro::

    Metal Spacing srcs: net:_032379_ inst:g_sc[0].u_queue.g_bank[1].u_sram.u_macro
    bbox = (33.058, 76.416) - (33.082, 76.464) on Layer M4

The two macros of a column abutted, and ``rd_out[0]`` of the upper one lies
0.06 um above its edge, so its wire passed 0.048 um from the lower macro's
obstruction where the wide-metal rule wants 0.072 um. The macros now stand
0.096 um apart (two M4 pitches), and detailed routing is clean.

Result at 7 subcarriers
-----------------------

``make finish`` from a clean build (``build/scd_top/reports/*_summary.txt``):

=========================  ========  ===========  ========  =====  ========  ============  =========
Stage                      WNS ps    Hold WNS ps  Overflow  DRC    Cells     Hold buffers  Cell area
=========================  ========  ===========  ========  =====  ========  ============  =========
3_place (ideal clocks)     +33.0     -6.5         0         n/a    89,083    0             16,622
4_cts                      +26.6     +3.3         n/a       n/a    105,900   13,381        18,217
5_route (extracted)        +30.3     +4.4         0         0      109,005   16,240        18,433
5_eco (extracted)          +30.3     +11.8        0         0      111,640   18,875        18,627
=========================  ========  ===========  ========  =====  ========  ============  =========

The clk tree has latencies of 310 to 400 ps at SS. Port registers lie within
10.9 ps and the strobe leaves within 5.7 ps of the mean arrival, against the
plan's 37 ps (``reports/5_route_clocks.txt``). SLVT cells are 5.4% and the
placed utilization is 67.0%.

Hold buffers are 15% of the cells. They come from the input ports, whose
minimum delay of 0 counts from the mean clock arrival (about 2,300 on
``rx_in`` and 2,200 on the framer tokens), from the scan links (about 2,900),
from the SRAM inputs, and from the router's hold repair, which pads every end a
few ps past its margin once any end misses.

Sign-off's hold and the ECO
---------------------------

The whole sign-off run on the routed design before the ECO stage existed
failed hold at FF on one end of 60,473 in both modes::

    fail hold/func/FF: -0.001068 ns (at least 0),
    g_sc[3].u_queue.g_bank[0].write_data[48]$_DFF_P_/QN to
    g_sc[3].u_queue.g_bank[0].u_sram.u_macro/wd_in[48]

Our own extraction read +4.4 ps at that end. The register hangs on a leaf
that leaves the macro's clock branch near the root, so little of the clock
path is common. At 8 subcarriers the same kind of end had read +4.3 ps in our
extraction and -7.5 ps in sign-off's. The ECO stage (``flow/eco.tcl``) now
pads, on our own extraction, every end below a hold margin, on the routed
database, and routes only the touched nets:

=================  ============  ===========  ============  ====================
ECO hold margin    Cells added   Nets routed  Own hold WNS  Sign-off hold WNS
=================  ============  ===========  ============  ====================
none (5_route)     0             0            +4.4 ps       -1.1 ps (1 end)
8 ps               134           268          +8.1 ps       not run
12 ps              2,635         5,366        +11.8 ps      +4.2 ps, setup +42.7
=================  ============  ===========  ============  ====================

The 12 ps margin is the one kept. Sign-off's slack check on that layout
(``signoff run --only slack``, one session per mode and corner) passed all 36
items. Neither ECO left a router violation.

Not checked here: the DRC and LVS of the GDS, IR drop and the other sign-off
checks, which are in the sign-off record.
