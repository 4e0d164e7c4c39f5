Carberry-SCD design plan
========================

Carberry-SCD is the transmit digital-subcarrier frame distributor of a 1.6T
coherent DSP, one block per wavelength. It takes the framer's 640-bit token
stream, sorts each 32-bit slot token to one of eight subcarriers, queues each
subcarrier's payload in SRAM and builds framed 128-bit words on request from
the modulators. A 528-bit receive-direction bus crosses the same area in two
register stages. The block is one flat level in ASAP7 with 32 SRAM macros,
clocked at 1.35 GHz (740.7 ps). Its behaviour at the ports and registers is
specified in the Carberry-SCD interface specification.

Figures marked as estimates come from our arithmetic, the kit's SS
Liberty and the macro's typical-only model. Measured figures are in the run
records in ``runs/``.


Function and pipeline
---------------------

Data flows north to south: tokens enter on the north edge, are looked up,
steered, packed and queued, and leave as framed words on the south edge. The
pass-through bus runs east to west across this flow and shares nothing with
it but the clock.

.. list-table::
   :header-rows: 1
   :widths: 20 12 52 16

   * - Unit (module)
     - Copies
     - Work
     - Stages
   * - Input stage (``scd_input``)
     - 1
     - Registers the tokens under their pins, counts the calendar position
       and looks up each token in the active bank of the slot map (2 x 160
       entries in flops, one lookup slice per token position). It drives the
       broadcast of 20 x (32 + 6) bits with the valid bit, 761 bits, plus a
       swap mark and one unused flag per subcarrier.
     - 2
   * - Steering slice (``scd_steer``)
     - 1 per subcarrier
     - Decodes each token's enable, subcarrier and lane into one-hot selects
       and picks up to four tokens into lanes 0 to 3 with a 20-input AND-OR.
     - 1
   * - Write packer (``scd_pack``)
     - 1 per subcarrier
     - Appends 0 to 4 lanes to a token buffer by rotation and writes a
       256-bit word when 8 tokens are held, at most one word every 2 cycles.
       Pads and writes a partial word at a swap that leaves its subcarrier
       without slots.
     - 1
   * - Queue (``scd_queue``)
     - 1 per subcarrier
     - Four ``fakeram_256x64`` behind ``scd_sram_256x64`` form a 256 x
       256-bit circular buffer with one access a cycle. A 2-word write
       buffer, a 4-word read prefetch and a 256 x 1-bit padding flag array in
       flops sit beside it. Reads win unless the write buffer is full.
     - SRAM 2
   * - Frame builder (``scd_build``)
     - 1 per subcarrier
     - Answers each request with the marker, a pilot, the next payload half
       or the fill word, and drives ``sc_fill`` from the half's padding mask.
     - 3
   * - Strobe tree (``scd_strobe``)
     - 1
     - Carries ``frame_strobe`` through a pin register and a centre register
       to one leaf register per builder.
     - 3
   * - Pass-through (``scd_passthru``)
     - 1
     - Two register stages, east and west, without reset or enable.
     - 2
   * - Register port (``scd_regs``)
     - 1
     - Registers each access in ``cfg_clk`` and carries it into ``clk`` by a
       four-phase handshake. Holds all configuration, status and counters in
       ``clk`` and derives the lanes when a map row is written.
     -

A request takes three of the six cycles that the specification allows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Request path
   * - c
     - ``sc_req`` at the pin
   * - c+1
     - Request registered at the pin
   * - c+2
     - Builder's choice registered, prefetch popped
   * - c+3
     - Output register drives ``sc_valid``, ``sc_sof``, ``sc_fill`` and
       ``sc_data``

The other three cycles are margin that no later station may take. A token
spends two cycles in the input stage, one in steering and one or more in the
packer before its word enters the write buffer, about ten cycles in all
before it can reach a builder when the queue is empty (estimate).


Sizes
-----

.. list-table::
   :header-rows: 1

   * - Unit, at ``SUBCARRIERS`` = 8
     - Flops
     - Cells (estimate)
   * - Input stage and slot map
     - 3,300
     - 6,000
   * - Steering, 8 slices
     - 1,100
     - 11,000
   * - Packers, 8
     - 4,800
     - 14,000
   * - Queues without SRAM, 8
     - 14,800
     - 21,000
   * - Padding flags, fill masks and ``sc_fill``, 8
     - 2,300
     - 10,000
   * - Builders, 8
     - 1,400
     - 6,500
   * - Pass-through, strobe, registers, crossings
     - 2,300
     - 5,500
   * - Total
     - about 30,000
     - about 74,000

The totals come before buffering and hold repair, which bring the block
towards the specification's estimate of about 82,000 cells. The padding flags
are one flop per queue entry with its write decode and a 256-to-1 read mux in
each queue, which is why they cost more cells than flops. At
``SUBCARRIERS`` = 4 the per-subcarrier rows halve.


Timing budgets
--------------

The clock is 740.7 ps with 22 ps of setup uncertainty and 5% OCV at SS
(0.63 V, 100 C). We budget each path class with these estimates from the
kit's SS Liberty for LVT cells:

* scan flop (``SDFHx1``): clock-to-output 75 ps, setup 30 ps
* one logic level with local wiring: about 35 ps
* buffered wire on M4 to M6: about 0.38 ps per um (130 ps over 340 um)
* clock OCV beyond the common tree: about 10 ps
* macro: 218 ps clock-to-output and 50 ps setup, each plus 10% because the
  macro has only a typical view, so 240 ps and 55 ps
* SRAM clock pins: about 50 ps early against their channel registers

A register-to-register path then has (740.7 - 22 - 30 - 10) / 1.05 - 75 =
571 ps for logic and wire. SLVT cells, at most 28% of the cells under the
specification's limit, are kept for repair.

.. list-table::
   :header-rows: 1
   :widths: 24 34 20 11 11

   * - Path class
     - From and to
     - Estimate
     - Budget
     - Margin
   * - Broadcast
     - Lookup register to steering lane register, about 340 um east to
       west
     - 130 ps wire + 7 levels = 375 ps
     - 571 ps
     - 196 ps
   * - Steering slice
     - Lane register to packer buffer, local
     - 6 levels = 218 ps
     - 571 ps
     - 353 ps
   * - Packer
     - Packer word to channel write register, about 65 um
     - 25 ps + 2 levels = 95 ps
     - 571 ps
     - 476 ps
   * - SRAM write
     - Channel register to macro input, about 10 um, capture 50 ps early
     - 40 ps
     - 500 ps
     - 460 ps
   * - SRAM read
     - Macro output through one mux to the read register, about 20 um,
       launch 50 ps early
     - 43 ps
     - 466 ps
     - 423 ps
   * - Prefetch fill
     - Read register to prefetch entry, about 70 um
     - 27 ps + 2 levels = 97 ps
     - 571 ps
     - 474 ps
   * - Builder choice
     - Prefetch head (8 halves) to the choice register, with the pop
     - 8 levels = 288 ps
     - 571 ps
     - 283 ps
   * - Builder output
     - Choice register to output register
     - 4 levels = 150 ps
     - 571 ps
     - 421 ps
   * - Strobe tree
     - Centre register to the farthest leaf, about 290 um
     - 110 ps
     - 571 ps
     - 461 ps
   * - Pass-through
     - Stage 1 (east column) to stage 2 (west column), about 363 um
     - 138 ps
     - 571 ps
     - 433 ps

Port paths count from the mean clock arrival at the registers. A port
register may sit up to 37 ps (5% of the period) from that mean, and the
budgets below include that skew. An input with delay I leaves
(740.7 - I - 22 - 30 - 10 - 37) / 1.05 for buffer and wire, and an output
with delay O leaves (740.7 - O - 22 - 10 - 37) / 1.05 - 75.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside
     - Inside (estimate)
   * - ``fr_*``, ``frame_strobe``, ``sc_req``
     - 296 ps in
     - 329 ps
   * - ``sc_valid``, ``sc_sof``, ``sc_fill``, ``sc_data``
     - 333 ps out
     - 248 ps
   * - ``rx_in_*``
     - 407 ps in
     - 224 ps
   * - ``rx_out_*``
     - 370 ps out
     - 212 ps
   * - ``cfg_*``
     - 3.2 ns each way (40% of 8 ns)
     - about 4.4 ns
   * - ``scan_*`` on ``clk`` chains, ``func``
     - 296 ps each way (40% of 740.7 ps)
     - 329 ps in, 283 ps out
   * - ``scan_*`` on the ``cfg_clk`` chain, ``func``
     - 3.2 ns each way
     - about 4.4 ns
   * - All ports, ``shift``
     - 4 ns each way (40% of 10 ns)
     - over 5 ns

Each port register sits under its pin, so about 40 ps of buffer and wire
leave at least 170 ps of margin on the tightest port, ``rx_out``. The
``cfg_clk`` to ``clk`` crossing carries a registered, stable request bus
qualified by a synchronized flag, and its paths are bounded to one ``clk``
period instead of being cut.


Queue and prefetch depth
------------------------

Each queue holds 256 words of 256 bits, 512 payload halves, which is 512
cycles at the peak of 128 bits a cycle. It absorbs the difference between
bursty arrival (up to four tokens in the calendar rows that a subcarrier
owns) and departure (gaps at markers and pilots, and pauses of the
modulator), and it lets the peak output figure be measured on a full queue.

The SRAM has one access a cycle. A packer writes at most one word per two
cycles and a builder consumes at most one word per two cycles, so even a
subcarrier at both limits keeps the SRAM no more than fully busy. The 2-word
write buffer holds a write that lost to a read.

The prefetch must cover the refill round trip. From the pop that frees an
entry, the read is issued to the channel registers, the macro is accessed,
the data is registered in the channel and written into the prefetch, which
takes about 5 cycles, and one more when the read loses to a full write
buffer (estimate). With E words held or in flight and a round trip of R
cycles the prefetch delivers E / R words a cycle, and the peak needs 0.5, so
E must be at least R / 2. Four words cover a round trip of up to 8 cycles,
two more than our estimate of 6.


Outline
-------

The outline is a rectangle of about 2:1, long east-west, set at RTL freeze
from the synthesized area at 62% starting utilization. The core width is the
larger of the 2:1 width and the width that the macro field needs, and the
height is then chosen for 62%.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - With ``sc_fill`` and padding flags
   * - Standard-cell area (scan flops at 0.36 um2)
     - 17,500 um2
     - 19,000 um2
   * - Macros, 32 x 16.72 x 42 um
     - 22,470 um2
     - 22,470 um2
   * - Core area at 62%
     - 64,470 um2
     - 66,890 um2
   * - Width at 2:1
     - 359 um
     - 366 um
   * - Width of the macro field (below)
     - 374 um
     - 374 um
   * - Core
     - about 375 x 173 um
     - about 375 x 179 um

In both cases the macro field sets the width. The bands stack as about 50 um
north, 88 um of macro field and 30 um south, and the remaining height goes
to the two bands. The flow computes the real figures from the netlist at RTL
freeze, and the run records give them.


Macro field
-----------

The field holds eight queue groups west to east in subcarrier order. A group
is 2 x 2 macros (16.72 x 42 um each) with the west column mirrored, so both
columns face an inner channel of 8 to 10 um, where all macro pins sit on M4.
The channel holds the SRAM input and read registers and the hold buffers.
Groups stand 1.5 um apart, and the outer sides of a group carry no pins.
Halos of 2 um separate the macro rows from the standard-cell rows north and
south, so the field is 2 x 42 + 2 x 2 = 88 um high. Our own tap script fills
the short channel rows, because the stock tap step leaves rows under 14 um
without taps.

The width follows from the group:

   8 x (2 x 16.72 + 9) + 7 x 1.5 + 2 x 12 = 374 um

with a 9 um channel and the two 12 um pass-through columns. An 8 um channel
gives 366 um and a 10 um channel 382 um. The pass-through columns, east and
west beside the field, hold the 528 stage flops with their input, hold and
output buffers. Only the flops are fenced, so buffers can spill into the band
corners.

.. code-block:: text

                       north: fr_data west to east, fr_valid, fr_cal_start,
                              frame_strobe, clk at the centre, rst_n
      +---------------------------------------------------------------+
      | north band: input registers and slot map under their pins,    |
      | broadcast on M4 and M6, steering slice and packer per queue   |
   W  +----+-------+-------+-------+-- ... --+-------+-------+----+  E
  rx_ | S2 | q0    | q1    | q2    |         | q6    | q7    | S1 | rx_
  out | col| 2 x 2 | 2 x 2 | 2 x 2 |         | 2 x 2 | 2 x 2 | col| in
      +----+-------+-------+-------+-- ... --+-------+-------+----+
      | south band: prefetch, builders, strobe leaves, output regs    |
      +---------------------------------------------------------------+
                       south: subcarriers 0 to 7 west to east

S1 and S2 are the pass-through columns and q0 to q7 the queue groups. The
register port and scan pins sit at the north end of the west edge.


Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
     - Mean pitch
   * - North
     - ``fr_data``, ``fr_valid``, ``fr_cal_start``, ``frame_strobe``,
       ``clk``, ``rst_n``
     - 645
     - 375 um
     - 0.58 um
   * - South
     - 135 per subcarrier (``sc_req``, ``sc_valid``, ``sc_sof``, 4
       ``sc_fill``, 128 ``sc_data``)
     - 1,080
     - 375 um
     - 0.35 um
   * - East
     - ``rx_in_data``, ``rx_in_side``
     - 528
     - 88 um (field height)
     - 0.17 um
   * - West
     - ``rx_out_data``, ``rx_out_side``
     - 528
     - 88 um (field height)
     - 0.17 um
   * - West, north end
     - Register port (86) and scan (33)
     - 119
     - about 50 um
     - 0.42 um

The block has 2,900 signal pins. The densest edges are east and west, where
528 pins in the field's height use about 29% of the M4 tracks at the 48 nm
pitch, or less when they are split between M4 and M6. Each subcarrier's 135
pins sit within its group's width of about 44 um, above the builder that
drives them. ``rx_in`` and ``rx_out`` keep the same bit order, so the bus runs
straight across.


Routing and bus plan
--------------------

M1 to M7 carry signals, and M8 and M9 carry power only. Long horizontal runs
use M4 and M6, and vertical runs M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 26 32

   * - Bus
     - Bits
     - Length (estimate)
     - Route
     - Stations
   * - Pass-through
     - 528
     - 363 um
     - M6 over the macro field, east to west
     - Stage 1 in the east column, stage 2 in the west column, repeaters in
       the inner channels
   * - Token broadcast
     - 770
     - 340 um
     - M4 and M6 inside the north band
     - Launch at the lookup register, capture in the steering lane register
   * - Packer to queue
     - 8 x 267
     - 65 um
     - M5 and M7 over each group's upper macros
     - Packer, channel write registers
   * - Queue to builder
     - 8 x 257
     - 70 um
     - M5 and M7 over each group's lower macros
     - Channel read registers, prefetch
   * - Frame strobe
     - 1
     - 290 um
     - M5 to M7, north centre to the south band
     - Pin register, centre register, 8 leaf registers

The queue buses carry 256 data bits and the padding flag, and the write bus
also carries the address, write enable and chip enable. For each bus longer
than 100 um the run records give the layers, station
locations, repeater count and worst stage slack at SS, measured on the routed
database. Over the field, the pass-through takes 528 of about 1,375 M6 tracks
in 88 um, and each group's vertical buses take 267 of about 1,500 M5 and M7
tracks in its 44 um, before the straps.


Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps sparse enough to
leave the buses their tracks, and M8 and M9 straps, with the block's supply
pins on M9. The macros' M4 supply pins are met by M5 straps over each macro,
placed between the queue-bus tracks.

The static drop must stay within 3% of the supply on each rail, 18.9 mV at
0.63 V. Each macro draws 3.0 mW at full access rate (an estimate), so the 32
macros draw 96 mW, about 152 mA at 0.63 V, or 4.8 mA per macro. The
standard-cell share comes from the workload's activity, and both the power
and the drop are in the run records. The design is one flat level, so the
whole 3% belongs to it and no share goes to another level.


Clocks
------

``clk`` enters at the centre of the north edge and feeds one tree. Registers
on port paths are held to the skew given under Timing budgets, and the eight
strobe leaf registers are balanced the same way so that all builders see the
boundary in the same cycle.

The SRAM clock pins hang on the register tree and arrive early against their
channel registers, which the read path gains and the write path pays (see
Timing budgets). At FF the offset shrinks to about 31 ps, and
hold into the macro needs 50 ps plus 10% plus 8 ps of uncertainty, 63 ps.
The offset and a fast flop's clock-to-output of about 33 ps only just cover
that, so hold is signed off at FF and each channel keeps room for one hold
buffer per SRAM input: 74 inputs per macro, 2,368 in all.

``cfg_clk`` has a separate small tree for the front end of the register port,
about 150 flops (estimate).

The design is one flat level, so no timing across a hierarchy applies.
Setup and hold are signed off flat, at SS and FF, in both modes.


Test
----

All flops are scan flops. There are 15 chains on ``clk``, about 2,000 flops
each (estimate), and one chain on ``cfg_clk``. They are stitched by location
after global placement, and no chain begins or ends on the first stage of a
synchronizer. At the shift clock of 100 MHz one load takes about 20 us.

Clock gates use ``ICGx1_ASAP7_75t_R`` behind ``scd_clock_gate``, with the
test enable driven by ``scan_en`` so that all gates pass the clock in shift.
They gate the slot-map banks, the configuration registers, the packer
buffers and the prefetch entries.

The two modes are ``func`` and ``shift``. ``shift`` runs both clocks at
10 ns with ``scan_en`` held at 1, and ``func`` holds ``scan_en`` at 0.
