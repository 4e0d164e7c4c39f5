Carberry-SCD integration guide
==============================

Carberry-SCD (``scd_top``) is the transmit digital-subcarrier frame
distributor of the 1.6T coherent DSP, one block per wavelength. It takes the
framer's twenty 32-bit slot tokens a cycle on its north edge, sorts them to
its subcarriers through a double-buffered slot map, queues each
subcarrier's payload in four SRAM macros and answers each modulator's
request on the south edge with a framed 128-bit word three cycles later. A
528-bit receive-direction bus from the FEC decoder (east) to the deframer
(west) crosses the block in exactly two register stages. The block is one
flat level in ASAP7 at 1.35 GHz. Its ports and registers are specified in
the Carberry-SCD interface specification, and its floorplan and budgets are
derived in the Carberry-SCD design plan.

Release 2.1 has three builds from the same RTL, constraints and flow:

.. list-table::
   :header-rows: 1
   :widths: 16 26 28 8 22

   * - Subcarriers
     - Configuration
     - Build folder
     - Macros
     - Status
   * - 8, metal revision 1
     - ``scd_top_sc8_status_summary``
     - ``build/scd_top_sc8_status_summary/``
     - 32
     - The released block, signed off (runs 49 and 55)
   * - 8, revision 0
     - ``scd_top_sc8``
     - ``build/scd_top_sc8/``
     - 32
     - Its base layout, signed off (runs 48 and 54)
   * - 7, revision 0
     - ``scd_top``
     - ``build/scd_top/``
     - 28
     - Signed off (runs 51 and 56)

This guide describes the released block at 8. It is the base layout at 8
with the metal-only change ``status_summary`` (see Spare cells and metal
revisions), so everything but that change is the base's. The block at 7 is
the same design with one queue group, one subcarrier port group and four
macros fewer, and its figures are given beside those at 8 where they
differ. The ID register reads 0x5CD1_0108 at 8 and 0x5CD1_0007 at 7. Make
builds the base at 8 by default, the released block with
``CONFIG=scd_top_sc8_status_summary`` and the block at 7 with
``CONFIG=scd_top``.

Figures at 8 are from run 49, the whole sign-off of the released block, and
those at 7 from run 51, unless a figure names its own run. The release runs
55 and 56 gave the same figures from a clean checkout of the release commit
(run record "Release 2.1", ``runs/release-2.1.rst``). The views are those
that ``make views`` writes from these layouts (run record "Hand-off
views", ``runs/views.rst``). The SRAM macro has a typical-only, abstract
model, so every figure on a path into or out of a macro, the power and the
IR drop are estimates.


Hand-off views
--------------

``make finish CONFIG=scd_top_sc8_status_summary`` runs the flow of the base
at 8 to its GDS and then the change on it, and ``make views
CONFIG=scd_top_sc8_status_summary`` writes the views of the released block
into ``build/scd_top_sc8_status_summary/views/``, one session a corner. The
LEF abstract, the three timing models, the pin order and the clock files
are also committed, in ``views/scd_top_sc8_status_summary/`` for the
released block, ``views/scd_top_sc8/`` for its base and ``views/scd_top/``
for the block at 7, and each configuration's sign-off holds them equal to
the built ones (rebuilt). File names are the same in every build, because
the cell is ``scd_top`` in all of them.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File (``build/scd_top_sc8_status_summary/views/``)
     - Note
   * - GDS
     - ``scd_top.gds``
     - A copy of ``6_final.gds``. Macros are empty cells (below).
   * - LEF abstract
     - ``scd_top.lef``
     - Pins and obstructions of the routed block. Committed.
   * - Liberty
     - ``scd_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Each written in a session with its corner alone, from the extracted
       parasitics, with no driver on any pin. Committed.
   * - Netlist
     - ``scd_top.v``
     - The sign-off netlist ``6_final.v``, scan chains stitched.
   * - SPEF
     - ``scd_top.spef``
     - Extracted from the final DEF by OpenROAD with sign-off's settings,
       one file for every corner. It is sign-off's own SPEF but for its
       date line.
   * - SDC
     - ``scd_top_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``, and
       ``scd_top_shift_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
     - Each mode at each corner, with plain port delays (below).
   * - Pin order
     - ``scd_top_pins.txt``
     - Edge, pin, layer and centre of every signal pin. Committed.
   * - Clock files
     - ``scd_top_SS_clocks.txt``, ``_TT_clocks.txt``, ``_FF_clocks.txt``
     - Early, midway and late mean arrival of ``clk`` and ``cfg_clk`` at
       the block's registers, from the clock pin with no driver. Committed.
   * - Bus plan
     - ``runs/bus_plan_sc8.rst`` (``runs/bus_plan.rst`` at 7)
     - Measured on the routed database of the base by ``make bus_plan``,
       and compared with it by ``make check_bus_plan`` (see Bus plan).

The timing models carry the block's derates in their setup and hold checks
but not in their delays. The chip level must derate the models' delay arcs
with ``set_timing_derate -cell_delay`` as it derates its own cells, and must
not derate the models' checks again.

The kit has no layout for the SRAM macro (``fakeram_256x64``), only its LEF
and a typical-only Liberty view. The 32 macro cells in the GDS are therefore
empty, and their layout must come from wherever the chip takes its SRAM.


Constraints of the views
~~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints (``constraints/func.sdc`` and ``shift.sdc``)
count every port budget from the mean clock arrival at the block's
registers. Sign-off does this through a register clocked at that mean,
which a top cannot name. The SDC of the views therefore gives every port
delay as a plain delay on ``clk`` or ``cfg_clk``, counted from the clock
edge at the block's own clock pin, and adds that corner's mean arrival from
the clock file. As in sign-off, every maximum delay holds the late mean
arrival and every minimum delay the early one, at inputs and outputs
alike. The early and late means are the timer's own arrivals averaged over
the registers. They spread wider than the 5% derates, because early paths
see the low end of each clock pin's capacitance range. The clock pins have no driving
cell in these files, as in the models, so the chip's clock tree drives them.
A chip team times each corner with that corner's model and SDC.

For example, at 8 and SS the early and late mean ``clk`` arrivals are
324.7 ps and 375.0 ps, so the framer's 296 ps budget becomes:

.. code-block:: tcl

    set_input_delay 324.700 -clock [get_clocks {clk}] -min -add_delay [get_ports {frame_strobe}]
    set_input_delay 671.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {frame_strobe}]

and the 333 ps budget of ``sc_data`` becomes an output delay of -42.000 ps
(maximum) and -324.700 ps (minimum). Apart from the port delays and the
clock pins' driver, each file holds what its source sets: the clocks,
uncertainties, case analysis on ``scan_en``, port drivers and loads, the
reset bounds and the derates. Six exceptions and derates name cells inside
the block (the register-port crossings and the SRAM derate). A top that
times the models drops them, because the models' arcs already hold them.


Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make check_views`` reads the views back in a top of one ``scd_top``
instance, as a chip team would, and ``make test_views`` and ``make
test_checks`` show each of its checks failing on a damaged copy. It checks
that:

* every pin's edge, layer and order match the pin plan, and the pin order,
  the abstract and the three models list the same pins,
* the port budgets are met at SS (setup and hold), at TT (setup and hold)
  and at FF (hold), with the models and the mean arrival of each corner,
* every delay arc is faster at TT than at SS and at FF than at TT, and
* each SDC is read by the timer without a message, names no pin inside the
  block, and gives every port its source's budget plus the mean arrival of
  its corner, with the same clocks, uncertainties, case values and bounds.

The read-back passed on the views of the released block in its sign-off
runs 49 and 55. Its worst margins from the mean arrival, read from the
committed views in run 57, are:

=======  ================================  ================================
Corner   Setup (ps, port)                  Hold (ps, port)
=======  ================================  ================================
SS       34.6 (``rx_in_data[134]``)        17.1 (``fr_data[87]``)
TT       133.1 (``rx_in_data[134]``)       8.4 (``cfg_addr[10]``)
FF       not timed                         3.2 (``cfg_addr[10]``)
=======  ================================  ================================

These margins are the models'. Sign-off times the flat layout itself.


Flat read of the views
~~~~~~~~~~~~~~~~~~~~~~

``make check_flat`` reads the netlist, the SPEF and each mode's SDC of the
views under a top of one instance, one corner and mode at a time, as a chip
that times the block flat would (``runs/flat_read.rst``). It also places
the GDS in a chip top and checks its size, macros and every signal pin's
shape and label against the abstract. Two points from it concern the chip
team:

* The chip's SPEF must hold its own wires to the block's pins. Without
  them the timer takes each port net of the block as only partly annotated
  and drops the block's wire delay on it.
* Read flat, every input port reads 1.0 to 4.3 ps better than in
  sign-off, and the register port's outputs up to 0.6 ps better
  (``fr_data[81]`` at FF: +3.0 ps flat, +1.7 ps in sign-off, run 46). The
  views carry sign-off's own SPEF and count the port budgets as sign-off
  does, so two things are left. Sign-off puts a driving cell on ``clk``,
  whose delay reaches its reference register early and the capturing
  register late, and the views leave that pin to the chip's tree. Sign-off
  also counts the budgets from one register near the mean arrival, and the
  registers it could pick differ from the mean by up to 3 ps at SS and
  1.5 ps at FF. A chip that times the views with ideal clocks at the
  block's pins should keep 2.5 ps of hold margin at FF on the block's
  inputs and 1.2 ps on its outputs (5 ps and 3 ps at SS, 3.5 ps and 2 ps at
  TT, for setup as for hold), or check those ports against their budgets,
  which sign-off met.

Run 46 measured these differences on the layout of release 2.0 at 8. The
views of release 2.1 are made in the same way, and the differences were
not measured again on its layouts. On the released block every flat
session passed (runs 49 and 55).


Neighbours
----------

The block sits between the FEC decoder and the deframer of its wavelength,
with the framer above it and the subcarrier modulators below.

=====  ====================  ===========================================
Edge   Neighbour             Ports
=====  ====================  ===========================================
North  Framer                ``fr_*``, ``frame_strobe``, ``clk``, ``rst_n``
South  Modulators 0 to 7     ``sc_*``, one group under each queue group
East   FEC decoder           ``rx_in_data``, ``rx_in_side``
West   Deframer              ``rx_out_data``, ``rx_out_side``, and at the
                             north end the register port and scan
=====  ====================  ===========================================


Outline and pins
----------------

At 8 the die is 383.184 x 174.690 um (2.19:1), with the core 2.16 um inside
it on every side. The macro field sets the width at this size. At 7 the die
is 341.712 x 172.800 um. The block at 8 has 2,900 signal pins, placed by
``flow/pins.tcl`` in the order of the data flow. The figures below are from
the committed pin order of the released block, which is the base's, in die
coordinates from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 58

   * - Edge
     - Layer
     - Pins at 8
     - Pins at 7
     - Order and place at 8
   * - North
     - M5
     - 645
     - 645
     - ``fr_data[0]`` to ``fr_data[319]`` west to east, then ``fr_valid``,
       ``fr_cal_start``, ``clk`` (x = 191.6 um), ``frame_strobe`` and
       ``rst_n`` at the centre, then ``fr_data[320]`` to ``fr_data[639]``,
       from x = 3.5 to 379.7 um.
   * - South
     - M5
     - 1,080
     - 945
     - Subcarriers 0 to 7 west to east, 135 pins each under its own queue
       group (subcarrier s from x = 16.5 + 44.01 s to 58.7 + 44.01 s um).
       Within a group, west to east: ``sc_req[s]``, ``sc_valid[s]``,
       ``sc_sof[s]``, ``sc_fill[4s]`` to ``sc_fill[4s+3]``, then
       ``sc_data[128s]`` to ``sc_data[128s+127]``.
   * - East
     - M4
     - 528
     - 528
     - ``rx_in_data[0]`` to ``rx_in_data[511]``, then ``rx_in_side[0]`` to
       ``rx_in_side[15]``, south to north over y = 32.5 to 120.4 um.
   * - West
     - M4
     - 528
     - 528
     - ``rx_out_data`` and ``rx_out_side`` in the same order and at the
       same heights as ``rx_in`` on the east edge.
   * - West, north end
     - M4
     - 119
     - 119
     - North to south over y = 171.3 to 122.7 um: ``cfg_clk``,
       ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_ack``, ``cfg_err``, ``cfg_rdata``, ``scan_en``, ``scan_in``,
       ``scan_out``, each bus with bit 0 first.

Signals are routed on M2 to M7 inside the block, and M1 holds only the
cells' own pins. M8 and M9 carry the block's power grid, so chip wires can
cross the block only on M8 and M9, between its straps.


Power grid
----------

The supply pins are the block's M9 straps, 1.6 um wide, which run
north-south over the full core height. At 8 there are 18 VSS straps at
x = 12.96 + 21.6 k um and 17 VDD straps at x = 23.76 + 21.6 k um (k from 0),
and at 7 there are 16 and 15. The chip grid connects to these straps. Below
them the block has its own M8 straps and a grid down to the M1 and M2
rails, with M5 straps over every macro for the macros' M4 supply pins.

The static IR drop inside the block must stay within 3% of the supply per
rail, 18.9 mV at 0.63 V, measured from its M9 pins. That 3% is the block's
own share. The drop of the chip grid down to the M9 pins adds to it, so the
chip level budgets its share of the total separately. On the testbench's
full-rate workload at TT the sign-off runs measured:

========================  ===============  ===============
Figure                    8 (run 49)       7 (run 51)
========================  ===============  ===============
Power at TT               274.0 mW         243.3 mW
Static drop, worst rail   2.59%            2.52%
========================  ===============  ===============

Both are estimates, because the macro's model states only its own Liberty
power, which is most of the total, and its timing is typical only.


Bus plan
--------

Every bus longer than 100 um has its layers, stations, repeaters and worst
stage slack at SS measured on the routed database. At 8 the bus plan
(``runs/bus_plan_sc8.rst``) is measured on the base layout, which the
sign-off runs 48 and 54 matched to it:

===================  ========  ===========  ===================================  ==========
Bus                  Bits      Longest bit  Main layers                          Worst slack
===================  ========  ===========  ===================================  ==========
Pass-through         528       389.0 um     M6 over the macro field              27.2 ps
Token broadcast      849       274.5 um     M2 to M4 and M6 in the north band    29.7 ps
Packer to queue      8 x 258   148.7 um     M3 and M5 over the upper macros      77.1 ps
Queue to builder     8 x 258   112.4 um     M5, M3 and M7 over the lower macros  103.2 ps
Frame strobe         1         317.4 um     M3, M4 and M6                        156.0 ps
Register port        50        370.1 um     M4 and M6 along the bands            39.1 ps
Scan wiring          16        497.2 um     M2 to M7                             65.3 ps
===================  ========  ===========  ===================================  ==========

The released block keeps every one of these wires. Its change adds wires
from the eight builders' ``marker_missed`` bits to the register port's
answer registers, which no bus plan measures.

``rx_out_data`` and ``rx_out_side`` in cycle c+2 equal ``rx_in_data`` and
``rx_in_side`` in cycle c, in every cycle of ``func``, through either reset
and in any configuration. The two stages have no reset and no enable, so
the outputs are undefined until two cycles after the inputs are first
driven. In ``shift`` the stage flops are part of the scan chains.

At 8, stage 1 stands in a fenced column at the east edge (flops between
x = 369.7 and 380.2 um) and stage 2 in a like column at the west edge
(x = 2.9 to 13.5 um), both at the height of the macro field and of the bus
pins. Between them each bit crosses 364 um through four locked
``BUFx4_ASAP7_75t_R`` repeaters, one in the inner channel of groups 7, 5, 3
and 1 (6, 4, 2 and 0 at 7). The stage slacks at SS are 27.2 ps from
``rx_in`` to stage 1, 93.8 ps between the stages and 145.0 ps from stage 2
to ``rx_out``. Because both edges keep bit 0 at the south end and the same
pitch, the FEC decoder and the deframer can face the block with their bus
pins in the same order and at the same heights, and the bus then runs
straight through.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Pin
     - ``func``
     - What the chip provides
   * - ``clk``
     - 740.7 ps
     - The clock of the framer, the modulators, the FEC decoder and the
       deframer. All port budgets count from its mean arrival at the block's
       registers, so the chip must balance it against the neighbours'
       registers with the insertion delay below.
   * - ``cfg_clk``
     - 8 ns
     - The register-port master's clock, asynchronous to ``clk``. The block
       crosses every access internally, so the chip need not balance the
       two.
   * - ``rst_n``
     - async
     - Core reset, active low.
   * - ``cfg_rst_n``
     - async
     - Register-port reset, active low.

In ``shift`` both clocks run at 10 ns. The budgets assume 22 ps of setup and
8 ps of hold uncertainty on every clock. The mean clock arrival at the
registers, from the clock pin with no driver, is given in ps below as the
midway value with the early and late means in parentheses (committed clock
files of the released block and of the block at 7):

=======  ======================  ======================  ===================  ===================
Corner   ``clk`` at 8            ``clk`` at 7            ``cfg_clk`` at 8     ``cfg_clk`` at 7
=======  ======================  ======================  ===================  ===================
SS       349.8 (324.7, 375.0)    337.8 (313.2, 362.4)    83.6 (77.4, 89.9)    140.4 (130.9, 149.8)
TT       262.5 (244.2, 280.9)    253.3 (235.5, 271.1)    67.0 (62.0, 72.0)    109.9 (102.5, 117.3)
FF       212.4 (197.8, 226.9)    205.0 (190.9, 219.0)    57.2 (53.1, 61.4)    92.2 (86.0, 98.3)
=======  ======================  ======================  ===================  ===================

The registers on port paths sit within 23.7 ps of the mean at SS at 8
(18.7 ps at 7), against a limit of 37 ps (sign-off's port skew). The
macros' clock pins are clocked early on purpose and are not port
registers.

Both resets may be asserted and released at any time, because each passes
through a two-flop synchronizer inside the block (``rst_n`` into ``clk``,
``cfg_rst_n`` into ``cfg_clk`` and separately into ``clk``), so the chip
needs no reset synchronizer of its own. The reset logic behind the
synchronizers is synchronous, so the clocks must run while a reset is held.
``rst_n`` must be low for at least one ``clk`` edge. ``cfg_rst_n`` must stay
low for at least two ``cfg_clk`` cycles, with ``clk`` no slower than
``cfg_clk``, because the register port's ``clk`` half leaves reset through
its own synchronizer and must do so in step with the ``cfg_clk`` half. Both
resets are applied at power-up, and the same limits hold there. The
constraints hold the path from
each reset pin to its synchronizers within one ``clk`` period, so the reset
net should arrive at the pin without a long unbuffered run.

A core reset alone leaves the register port working (it refuses accesses
while the core is in reset), and a register-port reset alone leaves the
traffic and configuration untouched. The pass-through runs through both.
The Carberry-SCD interface specification, section Resets, gives the
cycle-exact behaviour.


Port budgets
------------

These are the specification's limits, the same at both sizes. Each maximum
delay is the part of the clock period that the neighbour uses outside the
block, counted from the mean clock arrival at the block's registers. The
minimum delays are 0 on every port. Every input is assumed driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. The SDC of the
views gives the same budgets as plain delays (see above).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Input delay
     - Output delay
   * - ``fr_data``, ``fr_valid``, ``fr_cal_start``, ``frame_strobe``
     - 296 ps
     -
   * - ``sc_req``
     - 296 ps
     -
   * - ``sc_valid``, ``sc_sof``, ``sc_fill``, ``sc_data``
     -
     - 333 ps
   * - ``rx_in_data``, ``rx_in_side``
     - 407 ps
     -
   * - ``rx_out_data``, ``rx_out_side``
     -
     - 370 ps
   * - ``cfg_*`` (on ``cfg_clk``)
     - 3.2 ns
     - 3.2 ns
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]`` (on ``clk``)
     - 296 ps
     - 296 ps
   * - ``scan_in[15]``, ``scan_out[15]`` (on ``cfg_clk``)
     - 3.2 ns
     - 3.2 ns
   * - Every port in ``shift``
     - 4 ns
     - 4 ns

The data latencies at the boundary are fixed: a request is answered exactly
three ``clk`` cycles later (the specification allows six), and the
pass-through takes exactly two.


Scan
----

Every flop is a scan flop, and the clock gates pass the clock whenever
``scan_en`` is high. There are two modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - ``clk`` 740.7 ps, ``cfg_clk`` 8 ns
     - Normal operation
   * - ``shift``
     - 1
     - both 10 ns
     - Loading and unloading the chains

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``:

=======  ===========  ========================  ========================
Chains   Clock        Flops each at 8           Flops each at 7
=======  ===========  ========================  ========================
0 to 14  ``clk``      2,152 or 2,153            1,927 or 1,928
15       ``cfg_clk``  90                        90
=======  ===========  ========================  ========================

At 100 MHz a full load takes about 21.5 us at 8 (19.3 us at 7). The chains
are stitched by location after the first global placement and put in order
of clock arrival once the clock tree is built, so their order changes with
each layout. The clock tree stage writes it to
``build/scd_top_sc8/reports/4_cts_scan_chains.txt``. Each flop takes its
scan input from the inverted output of the flop before it, so the data
inverts at every stage of a chain. The RTL ties ``scan_out`` low, so only
netlists from placement on can shift. No capture mode is constrained and no
test patterns exist.


Spare cells and metal revisions
-------------------------------

Both layouts carry a field of spare cells in their base layers, so that a
fix can be made later in metal and via masks alone. There are 23 clusters
at 8 (21 at 7): one over each subcarrier's steering slice in the north
band, one beside each builder in the south band, three in each
pass-through column and a double cluster beside the register port's answer
registers in the south band. A cluster holds, per unit of 48 cells, six
NAND2, six NOR2 and six inverters, four each of BUFx2, BUFx4, AOI22,
OAI22, XOR2 and AO22 (ASAP7 has no multiplexer cell) and four scan flops,
all LVT, with two tie cells. The instances are named
``spare_<cluster>_<n>_<cell>``, for example ``spare_regs_42_AO22x1``.

A metal fix may connect any spare gate: disconnect its inputs from the
cluster's tie net and wire them, and take its output, which is open. A
spare flop is already on the ``clk`` tree, so using one changes no clock
net, but it is on no scan chain and its D, SI and SE are tied low. The
plan derives the field and the run record "Spare cells in the base layers"
lists its cost.

The released block at 8 is metal revision 1, built by the ``status_summary``
change on 39 spares of the register-port and south clusters, which leaves
1,113 of the 1,152 for later fixes (run record "The status_summary ECO").
It sets the ID register's revision field to 1 and shows the subcarriers'
``marker_missed`` bits in STATUS bits 15:8. The pins and pin order are
those of the base, the abstract differs from the base's only in
obstruction shapes on M2 to M7 where the new wires run, and the clock files
differ from the base's by at most 0.3 ps. The block at 7 stays in revision
0.


Open items
----------

These items affect integration and are not closed:

* Hold at FF has 4.3 ps to spare at 8 (4.0 ps at 7), and the input ports
  keep their minimum delay of 0 ps from the mean clock arrival. A
  neighbour that launches the framer data earlier than the mean clock
  arrival must add its own hold margin.
* The SRAM macro has no layout in the kit and only a typical timing view, so
  every figure on a path into or out of a macro, the power and the IR drop
  are estimates.
* The views were read only in a top of one instance (``make check_views``
  and ``make check_flat``). No chip with its own clock tree, neighbours and
  wires has timed them, and no DRC or LVS has run on a chip that holds the
  block's GDS.
* The SDC's delays count from the mean arrival at the registers. A chip
  that places a neighbour's registers at another point of the clock tree
  must move the budgets by the difference itself.
