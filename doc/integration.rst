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
flat level in ASAP7 at 1.35 GHz, built with ``SUBCARRIERS`` = 7, so it has
seven subcarrier ports and 28 SRAM macros. Its ports and registers are
specified in the Carberry-SCD interface specification, and its floorplan and
budgets are derived in the Carberry-SCD design plan.


Hand-off views
--------------

Everything is built by make from a clean checkout into ``build/scd_top/``.
``make finish`` runs the flow to the GDS and ``make views`` writes the views
of the finished block into ``build/scd_top/views/``. The LEF abstract, the
three timing models and the pin order are also committed under ``views/``,
and the sign-off run holds them equal to the built ones.

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 34

   * - View
     - File
     - Make target
     - Note
   * - GDS
     - ``views/scd_top.gds`` (a copy of ``6_final.gds``)
     - ``make views``
     - Cells merged from the kit, macros as empty cells (below).
   * - LEF abstract
     - ``views/scd_top.lef``
     - ``make views``
     - Pins and obstructions of the routed block. Committed.
   * - Liberty, SS, TT and FF
     - ``views/scd_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make views``
     - Each written in a session with its corner alone, from the extracted
       parasitics and constraints without a port driver. Committed.
   * - Sign-off netlist
     - ``views/scd_top.v`` (a copy of ``6_final.v``)
     - ``make views``
     - With the scan chains stitched.
   * - SPEF
     - ``views/scd_top.spef``
     - ``make views``
     - Our own extraction, one set of RC rules for every corner, as in
       sign-off.
   * - SDC
     - ``views/scd_top_func.sdc``, ``scd_top_shift.sdc``
     - ``make views``
     - Each mode as timed on the extracted layout. The sources are
       ``constraints/func.sdc`` and ``shift.sdc``.
   * - Pin order
     - ``views/scd_top_pins.txt``
     - ``make views``
     - Edge, pin, layer and centre of every signal pin. Committed.
   * - Mean clock arrival
     - ``views/scd_top_SS_clocks.txt``, ``_TT_clocks.txt``, ``_FF_clocks.txt``
     - ``make views``
     - Mean arrival of ``clk`` and ``cfg_clk`` at the block's registers at
       each corner, from the clock pin without a driver. Every port budget
       counts from it. Committed.
   * - Bus plan
     - ``runs/bus_plan.rst``
     - ``make bus_plan``
     - Measured on the routed database; ``make check_bus_plan`` compares it.

``make check_views`` reads the views back in a top of one ``scd_top``
instance, as a chip team would. With the platform's LEFs, the abstract and
the SS model it checks every pin's edge, layer and order against the pin
plan and every port arc against the setup and hold budgets. The FF model is
timed for hold at every port and compared arc by arc with the SS model, and
each mode's SDC is read by the timer in the top and compared with its
source. The budgets count from the mean arrival in the clock files above,
because the models' own clock tree paths give only the earliest sink (an
SRAM clock pin) and the latest. ``make test_checks`` and ``make test_views``
show each of these checks failing on a damaged copy (run record "Hand-off
views").

The timing models carry the block's derates in their setup and hold checks
but not in their delays. The chip level must derate the models' delay arcs
with ``set_timing_derate -cell_delay`` as it derates its own cells, and must
not derate the models' checks again.

Other targets: ``synth``, ``floorplan``, ``place``, ``cts``, ``route``,
``eco``, ``picture``, ``equiv``, ``early``, ``ci``, ``signoff`` and
``clean``. Each layout stage writes its own ``.odb``, ``.def`` and ``.v``, and
``make equiv`` proves the last netlist equal to the RTL.

The kit has no layout for the SRAM macro (``fakeram_256x64``), only its LEF
and a typical-only Liberty view. The 28 macro cells in the GDS are therefore
empty, and their layout must come from wherever the chip takes its SRAM.


Neighbours
----------

The block sits between the FEC decoder and the deframer of its wavelength,
with the framer above it and the subcarrier modulators below.

=====  ====================  ===========================================
Edge   Neighbour             Ports
=====  ====================  ===========================================
North  Framer                ``fr_*``, ``frame_strobe``, ``clk``, ``rst_n``
South  Modulators 0 to 6     ``sc_*``, one group under each queue group
East   FEC decoder           ``rx_in_data``, ``rx_in_side``
West   Deframer              ``rx_out_data``, ``rx_out_side``, and at the
                             north end the register port and scan
=====  ====================  ===========================================


Outline and pins
----------------

The die is 341.712 x 172.800 um, with the core 2.16 um inside it on every
side (run record "Placement", section "Placement at SUBCARRIERS = 7", in
``runs/placement.rst``). The long side runs east-west. The block has 2,765
signal pins, placed by ``flow/pins.tcl`` in the order of the data flow.
Coordinates below are on the die, from its south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 72

   * - Edge
     - Layer
     - Pins
     - Order and place
   * - North
     - M5
     - 645
     - ``fr_data[0]`` to ``fr_data[319]`` west to east, then ``fr_valid``,
       ``fr_cal_start``, ``clk``, ``frame_strobe`` and ``rst_n`` at the
       centre (x about 170 um), then ``fr_data[320]`` to ``fr_data[639]``.
       Spread evenly from x = 3.2 to 338.6 um.
   * - South
     - M5
     - 945
     - Subcarriers 0 to 6 west to east, each under its own queue group
       (subcarrier s from x = 17.6 + 44.01 s to 60.1 + 44.01 s um). Within
       a group, west to east: ``sc_req[s]``, ``sc_valid[s]``, ``sc_sof[s]``,
       ``sc_fill[4s]`` to ``sc_fill[4s+3]``, then ``sc_data[128s]`` to
       ``sc_data[128s+127]``.
   * - East
     - M4
     - 528
     - ``rx_in_data[0]`` to ``rx_in_data[511]``, then ``rx_in_side[0]`` to
       ``rx_in_side[15]``, south to north over y = 32.4 to 120.5 um.
   * - West
     - M4
     - 528
     - ``rx_out_data`` and ``rx_out_side`` in the same order and at the same
       heights as ``rx_in`` on the east edge.
   * - West, north end
     - M4
     - 119
     - North to south over y = 169.5 to 122.7 um: ``cfg_clk``,
       ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_ack``, ``cfg_err``, ``cfg_rdata``, ``scan_en``, ``scan_in``,
       ``scan_out``, each bus with bit 0 first.

Signals are routed on M2 to M7 inside the block, and M1 holds only the
cells' own pins. M8 and M9 carry the block's power grid, so chip wires can
cross the block only on M8 and M9, between its straps.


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
       crosses every access internally.
   * - ``rst_n``
     - async
     - Core reset, active low.
   * - ``cfg_rst_n``
     - async
     - Register-port reset, active low.

In ``shift`` both clocks run at 10 ns. The budgets assume 22 ps of setup and
8 ps of hold uncertainty on every clock.

The clock insertion delay from each clock pin to the block's port registers,
measured on the routed layout with our own extraction (run 24, the layout
of release 1.1), is:

=======  =========================  =========================  ====================
Corner   ``clk``, mean at the       ``clk``, port registers    ``cfg_clk``, mean
         registers                  against the mean
=======  =========================  =========================  ====================
SS       325.7 ps                   -12.7 to +17.3 ps          148.9 ps
FF       190.0 ps                   -6.6 to +14.1 ps           88.2 ps
=======  =========================  =========================  ====================

These figures count the constraints' port driver. The timing models, which
leave the driver to the chip, place the mean ``clk`` arrival at 297.4 ps at
SS, 222.2 ps at TT and 179.3 ps at FF (the clock files above). ``cfg_clk`` is asynchronous to
``clk``, and the block crosses between them internally, so the chip need not
balance the two.

Both resets may be asserted and released at any time, because each passes
through a two-flop synchronizer inside the block (``rst_n`` into ``clk``,
``cfg_rst_n`` into ``cfg_clk`` and separately into ``clk``), so the chip
needs no reset synchronizer of its own. The reset logic behind the
synchronizers is synchronous, so the clocks must run while a reset is held.
We ask for each reset to stay low for at least two cycles of its own clock
and for both to be applied at power-up. The constraints hold the path from
each reset pin to its synchronizers within one ``clk`` period, so the reset
net should arrive at the pin without a long unbuffered run.

A core reset alone leaves the register port working (it refuses accesses
while the core is in reset), and a register-port reset alone leaves the
traffic and configuration untouched. The pass-through runs through both.
The Carberry-SCD interface specification, section Resets, gives the
cycle-exact behaviour.


Port budgets
------------

These are the specification's limits. Each maximum delay is the part of the
clock period that the neighbour uses outside the block, counted from the
mean clock arrival at the block's registers. The minimum delays are 0 on
every port. Every input is assumed driven by ``BUFx4_ASAP7_75t_L`` and every
output loaded with 10 fF.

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


Pass-through bus
----------------

``rx_out_data`` and ``rx_out_side`` in cycle c+2 equal ``rx_in_data`` and
``rx_in_side`` in cycle c, in every cycle of ``func``, through either reset
and in any configuration. The two stages have no reset and no enable, so the
outputs are undefined until two cycles after the inputs are first driven. In
``shift`` the stage flops are part of the scan chains.

Stage 1 sits in a fenced column 12 um wide at the east edge (x = 327.6 to
339.6 um) and stage 2 in a like column at the west edge (x = 2.2 to
14.2 um), both at the height of the macro field and of the bus pins. Between
them each bit crosses about 325 um of macro field through four locked
``BUFx4_ASAP7_75t_R`` repeaters, one in the inner channel of every second
queue group (groups 6, 4, 2 and 0), about 88 um apart. The bus is planned on
M6 over the macros. On the routed design of run 16 the stage-to-stage path
has +83.2 ps of setup slack at SS, the input stage +50.2 ps against the
407 ps budget and the output stage +147.9 ps against the 370 ps budget (run
record "Bus plan").

Because both edges keep bit 0 at the south end and the same pitch, the FEC
decoder and the deframer can face the block with their bus pins in the same
order and at the same heights, and the bus then runs straight through.


Power
-----

The supply pins are the block's M9 straps, which run north-south over the
full core height, 1.6 um wide. There are 16 VSS straps at x = 12.96 + 21.6 k
um and 15 VDD straps at x = 23.76 + 21.6 k um (k from 0). The chip grid
connects to these straps. Below them the block has its own M8 straps and a
grid down to the M1 and M2 rails, with M5 straps over every macro for the
macros' M4 supply pins.

The static IR drop inside the block must stay within 3% of the supply per
rail, 18.9 mV at 0.63 V, measured from its M9 pins. That 3% is the block's
own share. The drop of the chip grid down to the M9 pins adds to it, so the
chip level budgets its share of the total separately. For IR analysis each
macro draws 3.0 mW at full access rate (an estimate), 84 mW for the 28
macros. On the sign-off run of the final layout (run 17) the block drew
244.6 mW on the testbench's full-rate workload at TT, and its static drop
was 2.37% (16.6 mV) on VDD and 2.50% (17.5 mV) on VSS, with every M9 pin
held at the ideal supply. Both figures are estimates, because the macro's
3.0 mW is one and its timing view is typical only. The worst drop lies over
the pass-through repeaters in channel 2, near the middle of the field.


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

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (placement at 7)
   * - 0 to 14
     - ``clk``
     - 1,927 or 1,928 each
   * - 15
     - ``cfg_clk``
     - 90

At 100 MHz a full load takes about 19.3 us. The chains are stitched by
location after the first global placement and put in order of clock arrival
once the clock tree is built, so their order changes with each layout. The
clock tree stage writes it to
``build/scd_top/reports/4_cts_scan_chains.txt``. Each flop takes its scan
input from the inverted output of the flop before it, so the data inverts at
every stage of a chain. The RTL ties ``scan_out`` low, so only netlists from
placement on can shift. No capture mode is constrained and no test patterns
exist.


Open items
----------

These items affect integration and are not closed:

* The block has seven subcarrier ports. A wavelength that needs eight
  modulators needs the block at ``SUBCARRIERS`` = 8, the configuration
  ``scd_top_sc8``: 89,325 cells in synthesis against the specification's
  estimate of 82,000, and a 383.184 x 174.690 um die with eight subcarrier
  port groups on the south edge. It is laid out to GDS but not signed off
  (setup at SS misses by 2.5 ps on one end), and its hand-off views are not
  built yet (run record "Eight subcarriers: first layout and sign-off").
* The SRAM macro has no layout in the kit and only a typical timing view, so
  every figure on a path into or out of a macro, the power and the IR drop
  are estimates.
* The timing models were read back at SS and FF, the TT model was not, and
  no chip-level flow has read the GDS, the netlist or the SPEF (run record
  "Hand-off views").
* The block's constraints count port budgets from the mean clock arrival
  through a procedure that the sign-off installation provides. The
  chip-level SDC must carry the same budgets as plain delays, as the
  written ``views/scd_top_func.sdc`` does not (its delays still name an
  internal reference pin).
