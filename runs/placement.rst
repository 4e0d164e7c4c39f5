Placement
=========

These runs took the synthesized netlist through the floorplan and placement
stages (``make place``) with the slow corner's Liberty, ideal clocks, 5% OCV and
22 ps of setup uncertainty from ``constraints/func.sdc``. Slacks are those of
``build/scd_top/reports/3_place_summary.txt`` and ``3_place_classes.txt``.

Pass-through without fixed repeaters
------------------------------------

The first placement, at 8 subcarriers, left the buffering of the pass-through
bus to timing repair. Repair put the buffers on top of the macro field, and
legalization then moved them up to 290 um away, into the north and south bands.
The stage-1 to stage-2 paths came out at -514 ps.

We now place one BUFx4 repeater per bit in the inner channels of groups 7, 5,
3 and 1 (about 88 um apart), locked and kept from repair
(``flow/passthru_repeaters.tcl``). The same placement then gave +39.9 ps on
the pass-through, and the largest legalization move of any cell was 33 um.

=====================  ==============  ==============
Pass-through paths     Before          After
=====================  ==============  ==============
Worst setup slack      -514 ps         +39.9 ps
Largest cell move      290 um          33 um
=====================  ==============  ==============

With the repeaters, the worst path of that run was -20.8 ps (TNS -30.7 ps),
from the register port's address register through its 270-to-1 read
multiplexer to the answer register. The next placement at 8 subcarriers,
on a later revision of the register port's RTL, met timing with +27.4 ps. We
did not take that path apart further.

Placement at SUBCARRIERS = 7
----------------------------

After the size was set to 7 subcarriers (see the run record of the first
synthesis), the same scripts gave this placement. The macro field is 334.5 um
wide and the 2:1 width at 62% is 337.0 um, so the outline follows the 2:1 rule.

======================================  =====================
Figure                                  SUBCARRIERS = 7
======================================  =====================
Core                                    337.392 x 168.480 um
Die                                     341.712 x 172.800 um
Utilization at the floorplan            61.9%
Cells placed (no taps, macros)          89,083
Cell area                               16,622 um2
Utilization placed                      63.8%
SLVT share                              5.8%
Setup WNS / TNS (ideal clocks)          +33.0 ps / 0
Hold WNS (ideal clocks, no repair)      -6.5 ps
======================================  =====================

Worst setup slack by path class (ps): broadcast 59, steering 102, packer 33,
SRAM write 193, SRAM read 415, prefetch 122, queue 38, builder 40, strobe 82,
pass-through 81, register port 45, input ports 122, output ports 72. These
figures are those of the final scripts, with the stacked macros and the
congestion fixes of the routing record. Earlier placements at 7 subcarriers,
before those fixes, gave +25.7 and +17.1 ps.

.. image:: placed.png
   :width: 800

Not checked here: clock tree, routing, hold repair and parasitics. The
global-route congestion of this placement is judged in the routing records.
