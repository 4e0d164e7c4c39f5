Spare cells in the base layers
==============================

Release 2.1 puts a field of spare cells into both layouts, so that a later
fix can be made in metal alone. ``flow/spares.tcl`` adds them right after
the first global placement, in clusters placed by query, and holds them in
place (FIRM) while the timing-driven placement puts the logic around them.
They are then legalized with everything else. A unit is 48 LVT cells:

=========================  =====  ==============================================
Cell                       Count  Use
=========================  =====  ==============================================
``NAND2x1``, ``NOR2x1``    6, 6   any two-input function with the inverters
``INVx1``                  6      polarity, and the select of a multiplexer
``BUFx2``, ``BUFx4``       4, 4   long wires and fanout
``AOI22x1``, ``OAI22x1``   4, 4   two-term logic in one stage
``XOR2x1``                 4      compares and parity
``AO22x1``                 4      a two-input multiplexer with one inverter
``SDFHx1``                 4      a register, clocked by ``clk``
``TIELOx1``                2      the cluster's own ties
=========================  =====  ==============================================

ASAP7 has no multiplexer cell, so AO22 with a spare inverter on one select
stands in for the plan's MUX2. Every gate input is tied to one of its
cluster's ties, outputs stay open and the gates are dont_touch. The spare
flops have D, SI and SE tied, stay off the chains and hang on the ``clk``
tree as ordinary sinks, so a fix that uses one changes no clock net.

Placement
---------

================================  ============  ====================  =======================
Region                            Clusters      Cells at 8 (at 7)     Area at 8 (at 7), um2
================================  ============  ====================  =======================
North band, over each slice       8 (7)         384 (336)             47.6 (41.7)
South band, beside each builder   8 (7)         384 (336)             47.6 (41.7)
East pass-through column          3             144                   17.8
West pass-through column          3             144                   17.8
Beside the register port          1 of 2 units  96                    11.9
Total                             23 (21)       1,152 (1,056)         142.8 (130.9)
================================  ============  ====================  =======================

The north and south clusters sit at the centre of each queue group, in the
middle of the north band and a third of the way up the south band. The
column clusters join the pass-through fences at a sixth, a half and five
sixths of the field's height. The register-port cluster sits two thirds of
the way up the south band, at the mean x of the register port's answer
registers, which are now south-band stations like the prefetch entries. In
the 2.0 layout at 8 these registers lay in the inner channels about 100 um
from the nearest south cluster, too far for a fix of the read data. The
field adds 0.21% of the core area at 8 and 0.22% at 7.

``make check_floorplan`` holds the field to this table: the clusters and
their mix, each cluster's region, every input on its own cluster's ties,
every output open, and the spare flops on no chain and clocked by ``clk``.
Its test fails on a copy with one spare input untied.

Cost (runs 42, 43 and 45)
-------------------------

Run 42 rebuilt the release 2.0 layouts from commit ``0fde250``, and runs 43
(at 8) and 45 (at 7) built the same flow with the spares. All figures are
the flow's own, after the leakage stage, setup at SS and hold at FF on our
extraction.

===========================  ==============  ==============  ==============  ==============
Figure                       8, before (42)  8, spares (43)  7, before (42)  7, spares (45)
===========================  ==============  ==============  ==============  ==============
Setup WNS                    +10.9 ps        +13.6 ps        +32.2 ps        +35.6 ps
Hold WNS at FF               +6.6 ps         +6.5 ps         +5.8 ps         +6.6 ps
Cells                        108,830         109,460         94,394          95,690
Cell area                    19,335 um2      19,369 um2      17,113 um2      17,273 um2
Hold cells                   1,207           1,419           1,101           1,157
Hold cells, scan links       264             101             83              107
Hold cells, ``fr_data``      291             365             425             414
Hold cells, ``rx_in``        405             490             203             296
Hold cells, ``cfg``          12              38              43              47
Hold cells, other            217             394             334             286
Cell leakage at TT           78.3 uW         71.9 uW         73.1 uW         80.7 uW
SLVT share                   3.4%            2.9%            3.7%            3.8%
===========================  ==============  ==============  ==============  ==============

The spare flops move the mean ``clk`` arrival and add 96 sinks (88 at 7),
and the column clusters share the pass-through fences with the stage flops,
which costs hold cells on ``rx_in``. The answer registers now travel from
the middle of the block to the south band, which adds the ``cfg`` hold
cells. The other differences are those of a new placement.

Scan links
----------

The scan links at 8 had taken 264 hold cells in the 2.0 layout, twice the
132 of the layout before its second placement repair. The chains are
stitched after the first placement and put in order of clock arrival in
the clock tree stage, which already comes after the last placement change.
Run 44 tried stitching them again at the very end of placement instead,
from the legal places: it gave 147 scan-link hold cells against 101 in run
43, placed setup -394 ps before the tree (the chain heads then had no
repair), and 1,264 hold cells in all, but flow setup fell to +8.9 ps. So
the chains stay stitched after the first placement. In run 43 the link
cells fell to 101 with the new placement alone.

Sign-off
--------

The block at 8 with spares gave ``SIGNOFF PASS scd_top_sc8: 29 passed``
(run 48) with setup +17.1 ps at SS, hold +4.6 ps at FF, 274.0 mW and 2.59%
static drop, and the scan shift simulation, the four-state reset simulation
and the floorplan check passed in the same run. The block at 7 is in
``release-2.1.rst``.
