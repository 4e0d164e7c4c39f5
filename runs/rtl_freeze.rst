RTL freeze and the outline
==========================

The RTL is frozen at commit ``f15d166`` ("Set SUBCARRIERS to 7 after the first
synthesis"). From there on, an RTL change needs a reason from a report, a
review finding or a failing test, and gets its own record here.

At the freeze the testbench passes all 12 runs, the sign-off command's
coverage reaches 100% of lines and 98.3% of branches with no exclusion, and 28
of 30 mutants (20 of 20 in control logic) are caught (``signoff run
signoff/scd_top.toml --only design,bench,coverage,mutants``). The two
survivors change only an internal count for 16 cycles after a refused map
write and a map entry half a cycle early in the bank that is not looked up;
neither shows at the ports within a register access.

Outline from the frozen netlist
-------------------------------

``flow/floorplan.tcl`` applies the plan's rule to the synthesized netlist
(``make floorplan``, log ``build/scd_top/logs/2_floorplan.log``):

======================================  ======================
Figure                                  Value
======================================  ======================
Standard cells, flops at scan size      15,552 um2
Macros (28 x 16.72 x 42 um)             19,663 um2
Core area for 62%                       56,798 um2
2:1 width at that area                  337.04 um
Width the macro field needs             334.54 um
Core (the 2:1 width, rows and sites)    337.392 x 168.480 um
Die (2.16 um margin)                    341.712 x 172.800 um
Starting utilization                    61.9%
======================================  ======================

The 2:1 width is the larger, so it sets the core, and the height follows from
the area. These are the figures for the limits' outline.
