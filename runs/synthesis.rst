First synthesis and the number of subcarriers
=============================================

The first synthesis of the full RTL was flat, at the slow corner (SS, 0.63 V,
100 C) for the 740.7 ps clock of the functional constraints, with every RTL
register kept under its own name and polarity and only flops that have a scan
twin (DFFHQNx1 to x3). The figures below come from
``build/scd_top/reports/synth_units.txt`` and ``synth_paths.txt``, made by::

    make synth                                           # default SUBCARRIERS = 8
    make synth SUBCARRIERS=7 RESULTS=build/scd_top_s7    # likewise 4, 5 and 6

The report counts a gate with the unit whose registers it feeds, because the
netlist is flat. Buffers are few at this point, since buffering of long and
wide nets is left to placement.

Cells by unit
-------------

At ``SUBCARRIERS`` = 8, against the estimate of the Carberry-SCD architecture
plan, Sizes:

============================================  ========  ==========  =========  ==========
Unit (all copies)                             Flops     Flops plan  Cells      Cells plan
============================================  ========  ==========  =========  ==========
Input stage and slot map (``u_input``)        3,539     3,300       11,920     6,000
Steering, 8 slices (``u_steer``)              1,064     1,100       12,621     11,000
Packers, 8 (``u_pack``)                       3,896     4,800       12,341     14,000
Queues without SRAM, 8 (``u_queue``)          19,144    14,800      37,593     21,000
Builders, 8 (``u_build``)                     2,296     1,400       11,902     6,500
Pass-through, strobe, registers, CDC, top     2,439     2,300       6,688      5,500
Total, without the 32 macros                  32,378    27,700      93,065     64,000
============================================  ========  ==========  =========  ==========

The netlist holds 161 buffers and one tie cell, so 92,935 cells count as logic.
SLVT cells are 4.4% of the standard cells (25% in the pass-through and 15.5% in
the builders, under 7% elsewhere).

The count is 45% over the plan for three reasons:

- The queues hold 2,393 flops each against 1,850 planned: 266 in the SRAM input
  registers, 256 read registers, 514 in the write buffer, 1,056 in the
  prefetch, 256 pad flags and 45 of control.
- Every flop of the scan set has only an inverted output, so a register whose
  value is read as it is needs an inverter behind it. The netlist holds 17,582
  inverters.
- Keeping every register by name costs about 5%. The same RTL with registers
  left free gave 88,078 cells.

The number of subcarriers
-------------------------

The project sets ``SUBCARRIERS`` from 4 to 8 so that the first synthesis comes
nearest 82,000 cells. All other settings were the same in these runs:

===============  ========  ========  =======  ====================
``SUBCARRIERS``  Cells     Flops     Macros   Input bits a cycle
===============  ========  ========  =======  ====================
8                93,097    32,378    32       640
7                81,526    29,008    28       640
6                73,017    25,638    24       640
5                64,902    22,268    20       620
4                54,839    18,898    16       496
===============  ========  ========  =======  ====================

The last column is the most that the mapping rule lets in for good. A
subcarrier with four slots in every calendar row would take 128 bits a cycle,
more than its modulator can drain once the marker takes its word, so it keeps
at most 31 of the 32 slots that its rows allow. Below 6 subcarriers that cuts
the input under 640 bits a cycle.

Each subcarrier adds about 9,600 cells and the rest of the block about 16,600.
We take ``SUBCARRIERS`` = 7, whose 81,526 cells lie 474 from 82,000. With 7
subcarriers every calendar slot can be mapped within the rule, so the input
keeps 640 bits a cycle (about 91 for each subcarrier). The block then has 28
macros in seven queue groups. The choice takes effect when the default of the
parameter in ``scd_top`` changes, because the testbench and sign-off build the
RTL with that default.

Note that 81,526 is a count before placement. The first placement at 8
subcarriers held 96,586 cells besides taps, 3.8% over its synthesis, before the
clock tree and hold repair. If the finished layout grows more than 6.1% over
synthesis, 6 subcarriers (73,017 cells here) come nearer 82,000 as placed than
7 do.

Longest paths
-------------

Synthesis met 740.7 ps by its own estimate of the layout, with no slack to
spare. A timing of the netlist with ideal clocks, wires by fan-out and no
buffering of wide nets shows these worst paths by class:

==================  =========  ================================================================
Class               Slack ps   Worst path
==================  =========  ================================================================
Queue               -162       ``sram_address`` to ``macro_pad``, a 256-to-1 read of the pad flags
Builder             -111       ``pilot_distance`` through the pilot compare to ``choice_data``
Register port       -110       ``link_state`` through the execute logic to itself
Input stage         -100       ``restart_select`` to ``bcast_lane``
Core reset          -99        ``u_reset_sync.q`` to ``u_input.slot_count``, an unbuffered fan-out
Broadcast           -19        ``u_input.bcast_data`` to ``u_steer.lane_data``
Strobe              4          ``u_strobe.leaf`` to ``u_build.choice_data``
Packer              22         ``held_count`` to ``wr_data``
Steering            105        ``lane_valid`` to ``u_pack.held``
SRAM write          223        ``sram_address`` to the macro's ``addr_in``
Pass-through        239        ``stage2_data`` to ``rx_out_data``
SRAM read           452        the macro's ``rd_out`` to ``read_data``
==================  =========  ================================================================

The first four lie inside one unit each, and placement will not shorten them
much. The pad-flag read and the pilot compare could each be moved a stage
earlier, and the input stage and the register port have deep logic in one
cycle. The reset fan-out gets a buffer tree in placement.

Synthesis after the front-half timing changes
---------------------------------------------

The input stage, steering slices and register port changed after the first
synthesis (a one-hot subcarrier in the broadcast, clock gates per slot-map
entry, a registered map read). The same script then gave:

===============  ========  ========
``SUBCARRIERS``  Cells     Flops
===============  ========  ========
8                89,325    32,378
7                77,903    29,008
===============  ========  ========

7 is still the nearer to 82,000 (4,097 below, against 7,325 above at 8), so
the decision stands. The placed design of the run records comes from this
netlist at 7.

What was not checked
--------------------

Apart from the cell count of the first placement, nothing here is placed or
routed, and the slacks above take ideal clocks. The
netlist at 8 subcarriers was proved equal to the RTL with ``scan_en`` held at 0,
by the equivalence step of ``make equiv`` run on the synthesized netlist. The
other sizes were only synthesized.
