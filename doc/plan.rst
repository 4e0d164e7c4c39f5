Carberry-SCD design plan
========================

Carberry-SCD is the transmit digital-subcarrier frame distributor of a 1.6T
coherent DSP, one block per wavelength. It takes the framer's 640-bit token
stream, sorts each 32-bit slot token to one of its subcarriers, queues each
subcarrier's payload in SRAM and builds framed 128-bit words on request from
the modulators. A 528-bit receive-direction bus crosses the same area in two
register stages. The block is one flat level in ASAP7, clocked at 1.35 GHz
(740.7 ps). Its behaviour at the ports and registers is specified in the
Carberry-SCD interface specification.

The number of subcarriers is the parameter ``SUBCARRIERS``, from 4 to 8. We
build the block at 7, which is the RTL's default: seven queue groups with 28
SRAM macros, and an ID register that reads 0x5CD1_0007. The first synthesis
gave 93,097 cells at 8 subcarriers, 14% over the specification's estimate of
82,000, and 81,526 at 7. At 7 every calendar slot can still be mapped within
the mapping rule, so the block keeps its 640 bits a cycle of input (about 91
bits a cycle per subcarrier). The run record "First synthesis and the number
of subcarriers" (``runs/synthesis.rst``) has the counts at 4 to 8.

A second configuration, ``scd_top_sc8``, builds the same RTL at 8, the size
that the specification describes, with 32 macros and an ID of 0x5CD1_0008.
The define ``SCD_SUBCARRIERS`` sets the size of the RTL top, the reference
model and the testbench together. With the frozen RTL, synthesis at 8 gives
89,325 cells, 9% over the estimate (run record "Eight subcarriers: first
layout and sign-off", ``runs/sc8.rst``).

Figures below are at ``SUBCARRIERS`` = 7 unless a table says otherwise.
Figures marked as estimates come from our arithmetic, the kit's SS Liberty
and the macro's typical-only model. Measured figures name the run record in
``runs/`` that they come from.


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
       and looks up each token in the active bank of the slot map. The map
       holds 2 x 160 entries in flops, and each entry has its own clock gate
       (320 in all), opened by a write to that slot or by the core reset.
       The lookup selects are registered a cycle ahead from the next position
       and bank. A map read for the register port is registered, one cycle
       after its address. A 6-bit count of enabled slots per bank and
       subcarrier, kept up to date on every map write, gives the unused flags
       at a swap. Drives the broadcast.
     - 2
   * - Steering slice (``scd_steer``)
     - 1 per subcarrier
     - Reads its own owner bit and the lane of each token and picks up to
       four tokens into lanes 0 to 3 with a 20-input AND-OR. Raises a pad
       request at a swap that leaves its subcarrier unused.
     - 1
   * - Write packer (``scd_pack``)
     - 1 per subcarrier
     - Appends 0 to 4 lanes to a buffer of up to seven tokens by rotation
       and writes a 256-bit word when 8 or more are held, so at most one full
       word every 2 cycles. At a swap that leaves its subcarrier without
       slots it writes its partial word as a padded word.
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
       ``clk``. A map write scans its calendar row through the map read
       port to rewrite every lane, after a first scan for the four-slot
       limit when it enables the slot.
     -

The broadcast carries, for each of the 20 tokens, its 32 data bits, one
owner bit per subcarrier and its 2-bit lane, then a swap mark and one unused
flag per subcarrier. An owner bit is set only for a valid token whose entry
is enabled and names that subcarrier, so a slice reads its own bit instead
of comparing a subcarrier code at the far end of the broadcast wires. That
makes 640 + 20 x 7 + 40 + 1 + 7 = 828 bits at 7 (849 at 8), of which each
slice reads 702.

A padded word that would directly follow a full word waits one cycle, so a
queue never takes words in two consecutive cycles. No lanes arrive for that
subcarrier meanwhile, because its slots are gone.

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
spends two cycles in the input stage, one in steering and one in the packer
before its word enters the write buffer. With the queue empty, the word of a
token that was at the pins in cycle c is written to the SRAM, read back and
reaches the head of the prefetch in cycle c+10, so the earliest answer that
carries it leaves in cycle c+12.


Sizes
-----

The first synthesis counted cells and flops by unit at 8 subcarriers, next
to the plan's first estimate (run record "First synthesis and the number of
subcarriers"):

.. list-table::
   :header-rows: 1

   * - Unit, at ``SUBCARRIERS`` = 8
     - Flops
     - Cells
     - Cells (first estimate)
   * - Input stage and slot map
     - 3,539
     - 11,920
     - 6,000
   * - Steering, 8 slices
     - 1,064
     - 12,621
     - 11,000
   * - Packers, 8
     - 3,896
     - 12,341
     - 14,000
   * - Queues without SRAM, 8
     - 19,144
     - 37,593
     - 21,000
   * - Builders, 8
     - 2,296
     - 11,902
     - 6,500
   * - Pass-through, strobe, registers, crossings
     - 2,439
     - 6,688
     - 5,500
   * - Total without macros
     - 32,378
     - 93,065
     - 64,000

Most of the growth is in the queues, whose prefetch, write buffer, channel
registers and padding flags hold 2,393 flops each. The kit's scan flops have
an inverted output only, which adds an inverter behind many registers. Each
subcarrier costs about 9,600 cells and the rest of the block about 16,600,
and the synthesis at 7 gave 29,008 flops and 81,526 cells with the 28
macros.

The placement at 7 (run record "Placement", section "Placement at
SUBCARRIERS = 7", in ``runs/placement.rst``) held 89,196 standard cells
besides the taps and macros. That count includes the 2,112 pass-through
repeaters and the buffers of timing repair. Of these cells 4.7% are SLVT, far inside the specification's
28%. The clock tree and hold repair are still to come.


Timing budgets
--------------

The clock is 740.7 ps with 22 ps of setup uncertainty and 5% OCV at SS
(0.63 V, 100 C). We budget each path class with these estimates from the
kit's SS Liberty for LVT cells:

* scan flop (``SDFHx1``): clock-to-output 75 ps, setup 30 ps
* one logic level with local wiring: about 35 ps
* buffered wire on M4 to M6: about 0.38 ps per um (127 ps over 335 um)
* clock OCV beyond the common tree: about 10 ps
* macro: 218 ps clock-to-output and 50 ps setup, each plus 10% because the
  macro has only a typical view, so 240 ps and 55 ps
* SRAM clock pins: about 50 ps early against their channel registers

A register-to-register path then has (740.7 - 22 - 30 - 10) / 1.05 - 75 =
571 ps for logic and wire. SLVT cells are kept for repair.

The last column gives the worst setup slack of each class in the placement
at 7, with ideal clocks. That report groups paths by the unit where they
start or end, so a class can hold more than its row names, and a row that
shares a class with another gets the class figure as a lower bound. The
class figures were taken before the two macros of a column were set
0.096 um apart. With that gap the worst path of the block, into a queue's
level counter, went from +25.7 to +17.1 ps. No class failed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 10 10 12

   * - Path class
     - From and to
     - Estimate
     - Budget
     - Margin
     - Placed slack
   * - Broadcast
     - Lookup register to steering lane register, about 335 um east to
       west
     - 127 ps wire + 7 levels = 372 ps
     - 571 ps
     - 199 ps
     - 55 ps
   * - Steering slice
     - Lane register to packer buffer, local
     - 6 levels = 218 ps
     - 571 ps
     - 353 ps
     - 120 ps
   * - Packer
     - Packer word to write buffer and queue level, about 65 um
     - 25 ps + 2 levels = 95 ps
     - 571 ps
     - 476 ps
     - 26 ps
   * - Queue control
     - Level, pointers and access choice, local
     - not estimated
     - 571 ps
     -
     - 36 ps
   * - SRAM write
     - Channel register to macro input, about 10 um, capture 50 ps early
     - 40 ps
     - 500 ps
     - 460 ps
     - 190 ps
   * - SRAM read
     - Macro output through one mux to the read register, about 20 um,
       launch 50 ps early
     - 43 ps
     - 466 ps
     - 423 ps
     - 416 ps
   * - Prefetch fill
     - Read register to prefetch entry, about 70 um
     - 27 ps + 2 levels = 97 ps
     - 571 ps
     - 474 ps
     - 143 ps
   * - Builder choice
     - Prefetch head (8 halves) to the choice register, with the pop
     - 8 levels = 288 ps
     - 571 ps
     - 283 ps
     - 43 ps
   * - Builder output
     - Choice register to output register
     - 4 levels = 150 ps
     - 571 ps
     - 421 ps
     - at least 43 ps
   * - Strobe tree
     - Centre register to the farthest leaf, about 280 um
     - 106 ps
     - 571 ps
     - 465 ps
     - at least 52 ps
   * - Pass-through
     - Stage 1 (east column) to stage 2 (west column), about 325 um
     - 124 ps
     - 571 ps
     - 447 ps
     - 92 ps
   * - Register port
     - Into the counters and the execute logic, local
     - not estimated
     - 571 ps
     -
     - 28 ps

The packer's figure comes from its valid bit into the queue's level
counter, a path the estimate did not cover, and the builder's from the pilot
compare in front of the choice register.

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
leave at least 170 ps of margin on the tightest port, ``rx_out``. In the
placement at 7 the worst port paths, both on scan ports, had +124 ps in and
+73 ps out with ideal clocks. The ``cfg_clk`` to ``clk`` crossing carries a
registered, stable request bus qualified by a synchronized flag, and its
paths are bounded to one ``clk`` period instead of being cut.


Queue and prefetch depth
------------------------

Each queue holds 256 words of 256 bits in its SRAM and write buffer, which
is what QUEUE_LEVEL counts, and up to 4 more words in the prefetch. So 260
words (520 payload halves) are held before the first word is dropped, which
is 520 cycles at the peak of 128 bits a cycle. The queue absorbs the
difference between bursty arrival (up to four tokens in the calendar rows
that a subcarrier owns) and departure (gaps at markers and pilots, and
pauses of the modulator), and it lets the peak output figure be measured on
a full queue.

The SRAM has one access a cycle. A packer writes at most one word per two
cycles and a builder consumes at most one word per two cycles, so even a
subcarrier at both limits keeps the SRAM no more than fully busy. The 2-word
write buffer holds a write that lost to a read.

The prefetch must cover the refill round trip. A read chosen in cycle t
reaches the head of the prefetch in t+4, and its entry stays reserved until
the cycle after its second half is popped, so an entry turns round in six
cycles. Four entries therefore deliver 4/6 of a word a cycle, against the
1/2 that one pop a cycle takes, and the difference covers the cycles in which
a full write buffer forces a write.


Outline
-------

The outline is a rectangle of about 2:1, long east-west, set at RTL freeze
from the synthesized area at 62% starting utilization. The core width is the
larger of the 2:1 width and the width that the macro field needs, and the
height is then chosen for 62%, but never less than the field and the two
bands need. The floorplan script applies this rule to the netlist it reads,
counting each flop at the size of its scan flop, and rounds the width to
0.432 um (a common multiple of the site and the M5 pitch) and the height to
whole rows.

Applied to the frozen netlist, the rule gave these outlines (run records
"Placement", section "Placement at SUBCARRIERS = 7", and "Eight subcarriers:
first layout and sign-off"):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``SUBCARRIERS`` = 7
     - ``SUBCARRIERS`` = 8
   * - Standard-cell area, flops as scan flops
     - 15,552 um2
     - 17,503 um2
   * - Macros, 16.72 x 42 um each
     - 19,663 um2 (28)
     - 22,472 um2 (32)
   * - Core area at 62%
     - 56,798 um2
     - 64,475 um2
   * - Width at 2:1
     - 337.04 um
     - 359.10 um
   * - Width of the macro field (below)
     - 334.54 um
     - 378.55 um
   * - Core
     - 337.392 x 168.480 um (2.00:1)
     - 378.864 x 170.370 um (2.22:1)
   * - Die, with a 2.16 um margin
     - 341.712 x 172.800 um
     - 383.184 x 174.690 um
   * - Utilization at the floorplan
     - 61.9%
     - 61.9%
   * - Utilization placed
     - 63.7%
     - 63.6%

At 7 the 2:1 width just exceeds the field's width, so the ratio sets the
outline. The height stacks as 30.24 um of south band, 88.10 um of macro
field and 50.14 um of north band. At 8 the field is wider than the 2:1
width, so it sets the width, and the north band grows to 52.03 um. Inner
channels of 8 um, the least that the field rules allow, would give a 2.13:1
core, but at the clock tree stage they missed setup by 120 ps on a queue's
write-buffer select into its channel and needed 274 more hold cells, so the
9 um channel stays at both sizes.


Macro field
-----------

The field holds seven queue groups west to east in subcarrier order. A group
is 2 x 2 macros (16.72 x 42 um each) with the west column mirrored, so both
columns face an inner channel where all macro pins sit on M4. Each column
holds one 128-bit half of the queue word, banks 0 and 1 in the west column
and banks 2 and 3 in the east, the lower bank number to the north. The
channel holds the SRAM input and read registers, the hold buffers and, in
every second group, one pass-through repeater per bit. The outer sides of a
group carry no pins.

Each data register stands beside the pin it drives or reads, on the macro's
side of the channel, so the read path is the pin's own short wire into its
register. The shared address and enable registers sit in the middle of the
channel, since they reach all four macros. The placement script puts these
registers on their sites and keeps them there. The short rows in the channel
mouths, between the macros and the bands, take no cells, so that the
prefetch and lane registers of the bands cannot be legalized into a channel.

The two macros of a column stand 0.096 um (two M4 pitches) apart. Abutted,
the lowest pin of the upper macro would be reachable only 0.048 um from the
lower macro's obstruction, where the wide-metal rule asks for 0.072 um.
Halos of 2 um separate the macro rows from the standard-cell rows north and
south, so the field is 2 x 42 + 0.096 + 2 x 2 = 88.10 um high. Our own tap
script fills the short channel rows, because the stock tap step can leave
rows under 14 um without taps.

Macro steps are whole sites (0.054 um), so a 9 um channel becomes 9.038 um
and the east column of a group starts 25.758 um after the west one. A gap
of at least 1.5 um between groups gives a group pitch of 44.010 um. With the two 12 um
pass-through columns and their 2 um halos the width is

   2 x (12 + 2) + 6 x 44.010 + 25.758 + 16.72 = 334.54 um

The pass-through columns, east and west beside the field, hold the 528
stage flops of each stage. Only the flops are fenced, and the inverters that
synthesis put before and after the stage 2 flops join the west fence, so
the bus does not cross the first macro column three times. The other
buffers can spill into the band corners.

.. code-block:: text

                       north: fr_data west to east, fr_valid, fr_cal_start,
                              clk and frame_strobe at the centre, rst_n
      +---------------------------------------------------------------+
      | north band: input registers and slot map under their pins,    |
      | broadcast on M4 and M6, steering slice and packer per queue   |
   W  +----+-------+-------+-------+-- ... --+-------+-------+----+  E
  rx_ | S2 | q0    | q1    | q2    |         | q5    | q6    | S1 | rx_
  out | col| 2 x 2 | 2 x 2 | 2 x 2 |         | 2 x 2 | 2 x 2 | col| in
      +----+-------+-------+-------+-- ... --+-------+-------+----+
      | south band: prefetch, builders, strobe leaves, output regs    |
      +---------------------------------------------------------------+
                       south: subcarriers 0 to 6 west to east

S1 and S2 are the pass-through columns and q0 to q6 the queue groups. The
register port and scan pins sit at the north end of the west edge.


Pins
----

The pin counts follow from the port list at ``SUBCARRIERS`` = 7. North and
south pins are on M5, east and west pins on M4.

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
     - 335.4 um
     - 0.52 um
   * - South
     - 135 per subcarrier (``sc_req``, ``sc_valid``, ``sc_sof``, 4
       ``sc_fill``, 128 ``sc_data``)
     - 945
     - 42.5 um per subcarrier
     - 0.31 um
   * - East
     - ``rx_in_data``, ``rx_in_side``
     - 528
     - 88.1 um (field height)
     - 0.17 um
   * - West
     - ``rx_out_data``, ``rx_out_side``
     - 528
     - 88.1 um (field height)
     - 0.17 um
   * - West, north end
     - Register port (86) and scan (33)
     - 119
     - 47.1 um
     - 0.40 um

The block has 2,765 signal pins. The densest edges are east and west, where
528 pins in the field's height use about 29% of the M4 tracks at the 48 nm
pitch. Each subcarrier's 135 pins sit within its group's width, above the
builder that drives them. ``rx_in`` and ``rx_out`` keep the same bit order,
bit 0 at the south end, so the bus runs straight across.


Routing and bus plan
--------------------

M1 to M7 carry signals, and M8 and M9 carry power only. Long horizontal runs
use M4 and M6, and vertical runs M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 26 34

   * - Bus
     - Bits
     - Length (estimate)
     - Route
     - Stations
   * - Pass-through
     - 528
     - 325 um
     - M6 over the macro field, east to west
     - Stage 1 in the east column, stage 2 in the west column, one BUFx4
       repeater per bit in every second inner channel from the east, those
       of groups 6, 4, 2 and 0 (groups 7, 5, 3 and 1 at 8), 2,112 in all,
       locked
   * - Token broadcast
     - 828 (849 at 8)
     - 335 um
     - M4 and M6 inside the north band
     - Launch at the lookup register, capture in the steering lane register
   * - Packer to queue
     - 7 x 258 (8 x 258 at 8)
     - 65 um
     - M5 and M7 over each group's upper macros
     - Packer output register, write buffer
   * - Queue to builder
     - 7 x 258 (8 x 258 at 8)
     - 70 um
     - M5 and M7 over each group's lower macros
     - Channel read registers, prefetch
   * - Frame strobe
     - 1
     - 280 um
     - M5 to M7, north centre to the south band
     - Pin register, centre register, a leaf register per subcarrier
   * - Subcarrier output
     - 7 x 134 (8 x 134 at 8)
     - 30 um
     - M2 to M5 inside the south band, down to the pins
     - Builder output register above its pins
   * - Register port
     - 50
     - 340 um
     - M4 and M6 along the bands from the west edge
     - Port registers at the west pins, register file, slot map and
       builders
   * - Scan wiring
     - 16
     - 470 um
     - M2 to M7
     - Chain flops in 15 stripes west to east, a scan_en buffer per chain
       and per 32 flops

The write bus carries the packer's 256-bit word with its padding flag and
valid bit. The read bus carries the four 64-bit read registers with the
padding flag and valid bit of the word. The repeaters cut the pass-through
into runs of about 88 um, because nothing can stand over a macro and timing
repair would otherwise throw its buffers far from the bus. For each bus
longer than 100 um the run records give the layers, station locations,
repeater count and worst stage slack at SS, measured on the routed
database. Over the field, the pass-through takes 528 of about 1,375 M6 tracks
in 88 um, and each of a group's two vertical buses takes 258 of about 1,500
M5 and M7 tracks in its 44 um, before the straps.

The register port's row counts its input pins (``cfg_req``, ``cfg_we``,
``cfg_addr`` and ``cfg_wdata``). Its answer pins, the slot-map writes into
the input stage and the 400 setting bits that each builder reads are further
stages of the same bus, and the farthest of these sets its length. The scan
row counts the chains. Its stages run from ``scan_in`` to the first flop of
each chain and from the last flop to ``scan_out``, and they include every
chain link over 100 um and the ``scan_en`` tree, which has no timing in the
functional mode. The run records also follow every pin of each macro to its
first register, so that the SRAM read and write rows under Timing budgets
are checked on the routed design.


Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps sparse enough to
leave the buses their tracks, and M8 and M9 straps. The block's supply pins
are its M9 straps, 1.6 um wide on a 21.6 um pitch per net, over the full core
height. The M5 pitch of 4.32 um puts a pair of straps over every inner
channel wherever it falls. The macros' M4 supply pins are met by M5 straps
over each macro, on a 2.88 um pitch between the queue-bus tracks, which rise
to the core's M6 straps.

The static drop must stay within 3% of the supply on each rail, 18.9 mV at
0.63 V. Each macro draws 3.0 mW at full access rate (an estimate), so the 28
macros draw 84 mW, about 133 mA at 0.63 V, or 4.8 mA per macro. The
standard-cell share comes from the workload's activity. The first whole
sign-off run measured 245.9 mW on the workload and a static drop of 2.41% on
VDD and 2.48% on VSS, both estimates because the macro's view is typical only
(run record "Sign-off"). The block is one flat level, so the
whole 3% is its own, measured from its M9 pins. The DSP's grid down to those
pins adds its own drop, which the chip level budgets.


Clocks
------

``clk`` enters at the centre of the north edge and feeds one tree. Registers
on port paths are held to the skew given under Timing budgets, and the seven
strobe leaf registers are balanced the same way so that all builders see the
boundary in the same cycle.

The SRAM clock pins hang on the register tree and arrive early against their
channel registers, which the read path gains and the write path pays (see
Timing budgets). Hold into the macro needs 50 ps plus 10% plus 8 ps of
uncertainty, 63 ps at FF, and a fast flop's clock-to-output gives about
35 ps of it. Each macro has a clock buffer of its own beside its clock pin.
After the tree is built, the clock tree stage hangs that buffer one level
higher in the register tree at a time, measuring each step, until the
macro's inputs meet hold at FF by 14 ps with no hold cell, or until one more
level would leave less than 80 ps of setup at SS on the write side. In the
1.1 layout the macros hang two to five levels above the leaf of their
channel registers and arrive 14 to 77 ps early at FF, 16 to 96 ps at TT
and 18 to 129 ps at SS (``make sram_clock``, run record "Hold buffer
recovery"). Each channel still has room for one hold cell per SRAM input,
74 per macro.

Every input port has a minimum delay of 0 from the mean clock arrival, so a
register behind a port whose clock comes later than the mean needs its data
held back by up to 50 ps at FF. The buffer that each input port has anyway
becomes an HB4xp67 delay cell (about 25 ps more than a BUFx2 at FF) where
hold needs it and setup has room, on 1,080 of the 1,227 buffered ports.
Hold repair uses the HB delay cells in RVT and LVT, never SLVT, and pads
only the ends that miss its margin. The ECO after routing pads every end
below 6.5 ps on our own extraction, which reads hold at most 4.9 ps above
sign-off's (run record "Hold correlation").

``cfg_clk`` enters at the north end of the west edge and has a separate
small tree for the 90 flops of the register port's front end.

The design is one flat level, so no timing across a hierarchy applies.
Setup and hold are signed off flat, at SS and FF, in both modes.


Spare cells
-----------

Release 2.1 adds a field of spare cells to the base layers, so that a
later fix costs metal and via masks only. The field is about 1% of the
standard cells: 24 units of 48 cells at 8, 1,152 cells against 109,460,
and 22 units at 7. A unit holds what small fixes use most: six NAND2, six
NOR2 and six inverters for any two-input function, four BUFx2 and four
BUFx4 for wires and fanout, four AOI22, four OAI22 and four XOR2, four AO22
as multiplexers (ASAP7 has none), four scan flops and two tie cells, all
LVT. A unit's cells cover 22 um of row and 5.95 um2, so the field adds
0.21% of the core at 8 and 0.22% at 7, and the outline stays.

A fix must be built near the logic it changes, because a spare 100 um away
costs a long wire on a path that was closed without it. The clusters
therefore follow the data flow: one over each subcarrier's steering slice
and packer in the north band, one beside each builder in the south band,
three in each pass-through column (inside the fence, at a sixth, a half and
five sixths of the field's height) and a double unit beside the register
port's answer registers. Those registers are south-band stations for that
reason. The placement script finds each place by query (the macros of a
group, the fence regions, the answer registers) after the first global
placement, and the spares are held in place while the logic is placed
around them. Inputs go to the cluster's own ties, outputs stay open, gates
are dont_touch, and the flops hang on the ``clk`` tree and stay off the
scan chains. Run record "Spare cells in the base layers" gives the cost.


Test
----

All flops are scan flops. There are 15 chains on ``clk`` of 1,927 or 1,928
flops and one chain of 90 flops on ``cfg_clk`` (placement at 7). They are
stitched by location after global placement, and no chain begins or ends on
the first stage of a synchronizer. Once the clock tree is built, each chain
keeps its flops, head and tail and is put in order of falling clock arrival
at FF, leaf by leaf in steps of 5 ps. A link between two leaves then always
runs from a later clock to an earlier one, and its hold is met by the
flop's own clock-to-output. At the shift clock of 100 MHz one load takes
about 19.3 us.

Clock gates use ``ICGx1_ASAP7_75t_R`` behind ``scd_clock_gate``, with the
test enable driven by ``scan_en`` so that all gates pass the clock in shift.
The 390 gates serve the slot-map entries (320), the packers' token buffers
and output words (14), the queues' write buffer and prefetch entries (42)
and the register port's shadow and active settings (14).

The two modes are ``func`` and ``shift``. ``shift`` runs both clocks at
10 ns with ``scan_en`` held at 1, and ``func`` holds ``scan_en`` at 0.
