Carberry-SCD interface specification
====================================

Carberry-SCD (top module ``scd_top``) spreads the transmit payload of one
wavelength over its subcarriers. The framer delivers twenty 32-bit slot tokens
a cycle, a slot map sends each token to a subcarrier, each subcarrier's tokens
are queued in SRAM, and each subcarrier modulator pulls framed 128-bit words
on request. A 528-bit receive-direction bus also crosses the block in two
register stages and is independent of everything else.

The number of subcarriers is the parameter ``SUBCARRIERS``, legal from 4 to
8, and this specification holds for every value in that range. This
implementation is built at ``SUBCARRIERS`` = 7, the default of the RTL, so
it has subcarriers 0 to 6, and the examples below use 7 where a number of
subcarriers appears. Below, s is a subcarrier index, t a token index within
a cycle and j a token index within a 128-bit word.


Ports
-----

All ports are packed vectors ``[N-1:0]`` and are listed in the order of the
module header.

.. list-table::
   :header-rows: 1
   :widths: 16 6 18 9 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.35 GHz (740.7 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fr_data``
     - in
     - 640
     - ``clk``
     - Twenty slot tokens, token t in bits 32t+31:32t
   * - ``fr_valid``
     - in
     - 1
     - ``clk``
     - The tokens are valid
   * - ``fr_cal_start``
     - in
     - 1
     - ``clk``
     - First cycle of a calendar, read only when ``fr_valid`` is high
   * - ``frame_strobe``
     - in
     - 1
     - ``clk``
     - Frame boundary, one per cycle in which it is high
   * - ``sc_req``
     - in
     - SUBCARRIERS
     - ``clk``
     - Bit s: subcarrier s requests one word
   * - ``sc_valid``
     - out
     - SUBCARRIERS
     - ``clk``
     - Bit s: answer to a request of subcarrier s
   * - ``sc_sof``
     - out
     - SUBCARRIERS
     - ``clk``
     - Bit s: the answer is the frame marker
   * - ``sc_fill``
     - out
     - 4 x SUBCARRIERS
     - ``clk``
     - Bit 4s+j: token j of the answer is not payload
   * - ``sc_data``
     - out
     - 128 x SUBCARRIERS
     - ``clk``
     - Bits 128s+127:128s: the answer word of subcarrier s
   * - ``rx_in_data``
     - in
     - 512
     - ``clk``
     - Pass-through data, east edge
   * - ``rx_in_side``
     - in
     - 16
     - ``clk``
     - Pass-through sideband, east edge
   * - ``rx_out_data``
     - out
     - 512
     - ``clk``
     - ``rx_in_data`` two cycles later, west edge
   * - ``rx_out_side``
     - out
     - 16
     - ``clk``
     - ``rx_in_side`` two cycles later, west edge
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register-port clock, 125 MHz (8 ns), asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Access request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - High for one cycle per answered access
   * - ``cfg_err``
     - out
     - 1
     - ``cfg_clk``
     - The access was refused, valid with ``cfg_ack``
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

The cycle-exact rules below count ``clk`` cycles by the rising edge that
starts them. A signal "in cycle c" is high between edges c and c+1 and is
sampled at edge c+1.


Clocks and modes
----------------

``clk`` clocks the whole data path, the configuration and the status.
``cfg_clk`` clocks only the front end of the register port, and the two clocks
are asynchronous. The block has two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``cfg_clk``
     - ``scan_en``
   * - ``func``
     - 740.7 ps
     - 8 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

The periods in the table are the fastest that the block is built for. No
behaviour counts time in anything but cycles of its own clock, and every
crossing is a handshake. The function in this document therefore holds at
any slower ``clk`` as well (during bring-up, for example) and at any ratio
between the two clocks, except that a register-port reset needs ``clk`` at
least as fast as ``cfg_clk`` (see Resets).

Everything in this document applies to ``func``. In ``shift`` the scan chains
shift and the function is undefined. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``cfg_clk``. The RTL does not read ``scan_in`` and ties ``scan_out`` low,
because the chains are stitched after placement.


Token input and the calendar
----------------------------

A valid cycle (``fr_valid`` high) carries 20 tokens. Eight valid cycles make a
calendar, at positions p = 0 to 7, so a calendar has 160 slots and token t at
position p is slot i = 20p + t. The 20 slots of one position form a calendar
row. Cycles with ``fr_valid`` low are ignored together with their ``fr_data``
and ``fr_cal_start``, and the framer cannot be stalled.

The position advances on each valid cycle and wraps from 7 to 0. A calendar
start is a valid cycle at position 0, whether the position got there by
wrapping or by ``fr_cal_start``. The calendar is the tributary-slot
multiframe, and a calendar start is the only point at which the slot map can
swap.

A valid cycle with ``fr_cal_start`` high always becomes position 0. If the
count expected another position there, the block realigns and sets the sticky
``cal_misaligned`` bit. For example, after positions 0, 1 and 2, a valid cycle
with ``fr_cal_start`` high becomes position 0 and sets ``cal_misaligned``,
while the tokens of positions 0 to 2 keep the slots they were looked up with.

After a core reset the block drops all tokens until the first valid cycle
with ``fr_cal_start`` high. That cycle becomes position 0 without setting
``cal_misaligned``. The framer therefore has to flag only the first calendar
start after a reset, though it may flag all of them.


Subcarrier streams
------------------

Each token is looked up at its slot in the active bank of the slot map. The
entry holds an enable, a subcarrier and a lane. A token whose entry is
disabled is discarded. Otherwise the token joins its subcarrier's stream,
which is ordered by arrival cycle and, within a cycle, by token index.

A subcarrier's stream is packed into queue words of eight tokens (256 bits),
and each queue word goes out as two payload halves of 128 bits. Half 0 carries
tokens 0 to 3 of the queue word and goes out first. Each payload half
therefore carries the next four tokens of the stream, the oldest in bits 31:0.

A token can be answered only after its queue word is complete. Tokens that do
not yet fill a word wait in the packer until more arrive, or until a swap
leaves their subcarrier without slots, which writes them as a padded word
(see Padding at a swap).


Requests and answers
--------------------

A modulator requests a word by holding ``sc_req[s]`` high for one cycle, and
it may request in any number of consecutive cycles. A request in cycle c is
answered in cycle c+3 with ``sc_valid[s]`` high and a 128-bit word on
``sc_data[128s+127:128s]``, qualified by ``sc_sof[s]`` and
``sc_fill[4s+3:4s]``. Requests are answered in order, and there is no
back-pressure. In a cycle without an answer, ``sc_valid[s]``, ``sc_sof[s]``
and ``sc_fill[4s+3:4s]`` are low and ``sc_data`` is undefined.

Each builder keeps an in-frame flag and a word index n. In frame, each
request outside a boundary cycle first advances n by one, and the word is then
chosen by the new n. The builder answers a request in cycle c with the first
row of this table that applies, where N is the pilot spacing in use and N = 0
turns pilots off.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Condition
     - Word
     - ``sc_sof``
     - ``sc_fill``
   * - c is a boundary cycle
     - Marker word, n restarts at 0 and the builder is in frame
     - 1
     - 0000
   * - The builder is not in frame
     - Fill word
     - 0
     - 1111
   * - N > 0 and n is a multiple of N
     - Pilot word
     - 0
     - 0000
   * - A payload half is ready
     - That half
     - 0
     - Its mask
   * - Otherwise
     - Fill word
     - 0
     - 1111

``sc_fill`` values are written with bit 3 first, so 1110 means that tokens 1
to 3 are not payload. Bit j of ``sc_fill[4s+3:4s]`` describes token j, which
is ``sc_data`` bits 128s+32j+31:128s+32j. Each fill word adds one to
FILL_COUNT, and each answered word in frame advances n, fill words included.


Frames
------

Each cycle S in which ``frame_strobe`` is high makes cycle B = S + 2 a frame
boundary. A request in B is answered with the marker in B + 3, so all
subcarriers that request in B raise ``sc_sof`` in the same cycle, whatever
their request rates. A running modulator must therefore request in each
boundary cycle. Strobes may come at any distance.

A builder that gets no request in a boundary cycle sets its sticky
``marker_missed`` bit, drops the marker and leaves the frame. A builder out of
frame answers all requests with the fill word until it gets a request in a
boundary cycle. So ``sc_sof`` can only rise in a cycle B + 3, and a modulator
that starts between strobes waits for the next common boundary instead of
getting a private frame start.

The marker is word 0 of the frame and restarts the count, so pilots are words
N, 2N, 3N and so on after each marker.

Here is a worked frame with N = 8, a modulator that requests continuously,
a queue that always has payload, and two strobes 100 cycles apart.

.. list-table::
   :header-rows: 1

   * - Request cycle
     - Answer cycle
     - Word index
     - Word
   * - B
     - B+3
     - 0
     - Marker, ``sc_sof`` high
   * - B+1 to B+7
     - B+4 to B+10
     - 1 to 7
     - Payload
   * - B+8
     - B+11
     - 8
     - Pilot
   * - B+9 to B+15
     - B+12 to B+18
     - 9 to 15
     - Payload
   * - B+16, B+24, ..., B+96
     - B+19, B+27, ..., B+99
     - 16, 24, ..., 96
     - Pilots, payload between them
   * - B+97 to B+99
     - B+100 to B+102
     - 97 to 99
     - Payload
   * - B+100
     - B+103
     - 0
     - Marker of the next frame
   * - B+108
     - B+111
     - 8
     - First pilot of the next frame

The frame holds one marker, 12 pilots and 87 payload words. Because 100 is
not a multiple of 8, the last pilot is word 96 and the next one is word 8 of
the next frame, not word 104 of this one. If the queue had run dry at word 20,
the fill word sent there would still be word 20, and the next pilot would stay
at word 24. A second modulator that requests only in B, B+2, B+4 and so on
gets 50 words in the same frame, with pilots at its words 8, 16 and so on up
to 48 (requests in B+16, B+32, ..., B+96). Had the second strobe come 96
cycles after the first, the request in B+96 would be a boundary request and
get the marker instead of a pilot.

Two cases show the out-of-frame rule. A modulator that first requests in
B+40 gets fill words (``sc_fill`` 1111) until its request in B+100, which is
answered with the common marker in B+103. A modulator that requests up to
B+99 but not in B+100 sets ``marker_missed`` and gets fill words from its next
request on, until it requests in a later boundary cycle.


Builder settings and commit
---------------------------

All builders share one active settings set of four values: the pilot spacing,
the pilot word, the marker word and the fill word. Software writes a shadow
set (PILOT_SPACING, PILOT_WORD, MARKER_WORD and FILL_WORD) and arms it with a
COMMIT write, which sets ``commit_pending``. At the next boundary the shadow
set is copied into the active set and ``commit_pending`` clears. The marker
of that boundary and all later words use the new set, so a frame does not
mix two sets. A set that is committed without being changed is copied
anyway. ACTIVE_SPACING reads the pilot spacing in use, and the shadow
registers read back the shadow values.


Fill words and ``sc_fill``
--------------------------

The fill word is the fourth value of the settings set and is separate from
the pilot word. It answers a request when no payload half is ready, which is
normal whenever a subcarrier is mapped below its modulator's rate. Fill words
are counted in FILL_COUNT and carry ``sc_fill`` 1111.

``sc_fill`` is what tells payload from filler. Payload that happens to equal
the fill word (all-zero tokens with an all-zero fill word, for example) is
delivered with ``sc_fill`` 0000 and is not lost. Marker and pilot words have
``sc_fill`` 0000 and are recognized by ``sc_sof`` and by their position.


Padding at a swap
-----------------

At the calendar start at which a swap takes effect, each subcarrier with no
enabled slot in the new active bank is marked unused. If its packer holds 1 to
7 tokens, it writes them as one padded queue word with the tokens at positions
0 to k-1, where k is the number held, and the remaining positions marked as
padding. The packer is then empty and the unused subcarrier gets no tokens
until a later map gives it slots again, which starts a fresh queue word. A
subcarrier that keeps at least one slot keeps its partial word and goes on
filling it with tokens looked up in the new map.

A padded word goes out as two ordinary payload halves. Each padding token
carries the fill word's token at the same position and has its ``sc_fill``
bit set. A half that is all padding is still sent, with ``sc_fill`` 1111, but
it is not a fill word and does not count in FILL_COUNT.

As an example, a packer holds five tokens a to e when its subcarrier loses its
last slot. The two halves of the padded word go out like this, possibly with
a pilot or a marker between them.

.. list-table::
   :header-rows: 1

   * - Half
     - Bits 31:0
     - Bits 63:32
     - Bits 95:64
     - Bits 127:96
     - ``sc_fill``
   * - 0
     - a
     - b
     - c
     - d
     - 0000
   * - 1
     - e
     - fill word bits 63:32
     - fill word bits 95:64
     - fill word bits 127:96
     - 1110


Queue
-----

Each subcarrier's queue holds 256 words of 256 bits, which is 512 payload
halves or 512 cycles at one half per cycle. QUEUE_LEVEL reads the words in
the SRAM and its write buffer, at most 256. The few words already fetched
towards the builder are not counted. A queue word that arrives while the
level is 256 is dropped whole, and OVERFLOW_COUNT counts it. The tokens
after it continue the stream.

The delay from a token's arrival to the earliest answer that can carry it is
not fixed at the ports. The queue keeps up with a request each cycle for as
long as it holds words that are ready, and Events without a fixed cycle
gives the cycle from which a word is ready.

The ``drained`` bit of SC_STATUS reads 1 when the subcarrier's packer and
queue are both empty. Software waits for it after a swap that took away all
of a subcarrier's slots, before giving that subcarrier to another client.


Slot map and swap
-----------------

The slot map has two banks of 160 entries, one entry per slot. Each entry
holds an enable, a 3-bit subcarrier and a 2-bit lane. Lookups use the bank
named by ``active_bank``, and software writes the other one, the shadow bank.

The lane is derived by the block whenever a row of the shadow bank is
written. It is the number of enabled slots of the same subcarrier with a
smaller slot index in the same calendar row, so lanes run from 0 in token
order. For example, if slots 21, 25 and 30 of row 1 belong to subcarrier 3,
their lanes are 0, 1 and 2, and enabling slot 22 for subcarrier 3 moves them
to 0, 2 and 3 with slot 22 in lane 1.

A MAP write is accepted only when it names the shadow bank and no swap is
pending. A write with the enable set is also refused if its subcarrier is at
or above ``SUBCARRIERS``, or if its row already holds four enabled slots of
that subcarrier other than the slot being written. A write with the enable
clear is accepted whatever its subcarrier code. An accepted write stores
the enable and subcarrier (the subcarrier as 0 when the enable is clear) and
rederives the lanes of that row. The lane bits of a MAP write are ignored.
At ``SUBCARRIERS`` = 7, for example, writing 0x107 to a shadow slot (enable,
subcarrier 7) is refused, while writing 0x007 is accepted and disables the
slot, which then reads 0.

Because of the four-slot limit, moving slots between two subcarriers in one
row can need the slots to be freed first. With slots 0 to 3 of row 0 on
subcarrier 0 and slots 4 to 7 on subcarrier 1, assigning slot 0 to
subcarrier 1 is refused, so software first disables slot 4, then writes slot
0, then writes slot 4 to subcarrier 0.

A SWAP write names the bank wanted active and sets ``swap_pending``. At the
next calendar start ``active_bank`` takes that bank, ``swap_pending`` clears,
and all tokens of that calendar are looked up in the new bank. A usual remap
therefore writes the shadow bank, writes SWAP, polls ``swap_pending`` until
it clears and then waits for ``drained`` where a subcarrier lost its slots.


Pass-through
------------

``rx_out_data`` and ``rx_out_side`` in cycle c+2 equal ``rx_in_data`` and
``rx_in_side`` in cycle c. This holds in all cycles of ``func``, through
either reset and in any configuration. The pass-through has no reset and no
enable, so its outputs are undefined until two cycles after its inputs are
first driven.


Register port
-------------

The register port carries one access at a time. The master raises
``cfg_req`` together with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and
holds all four until it samples ``cfg_ack`` high. The block raises
``cfg_ack`` for one ``cfg_clk`` cycle, with ``cfg_err`` and, for a read,
``cfg_rdata``. In the cycle after ``cfg_ack`` the master either drops
``cfg_req`` or presents its next access, and a request still high there is
taken as a new access.

.. list-table::
   :header-rows: 1

   * - ``cfg_clk`` cycle
     - ``cfg_req``
     - ``cfg_ack``
     - Note
   * - k
     - 1
     - 0
     - The access is taken at the end of this cycle
   * - k+1 to k+m-1
     - 1
     - 0
     - The access crosses into ``clk``, executes and returns
   * - k+m
     - 1
     - 1
     - ``cfg_err`` and ``cfg_rdata`` are valid
   * - k+m+1
     - 0 or next access
     - 0
     -

The latency m is several ``cfg_clk`` cycles and is not fixed, because each
access crosses into ``clk`` and back. The ``clk`` side executes the access
at some point between the edge that takes it and ``cfg_ack``. ``cfg_err``
high means that the access was refused and changed nothing. ``cfg_rdata`` is
meaningful only for a read answered without ``cfg_err``, except that a read
of an unmapped address returns 0. ``cfg_err`` and ``cfg_rdata`` are 0 from
cycle A+2 of a register-port reset (see Resets) until the next ``cfg_ack``.
Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - Access
     - Refused when
   * - Any
     - The address is unmapped
   * - Any
     - The core is in reset, or enters reset before the access completes
   * - Write
     - The register is read-only (ID, FRAME_CYCLES, ACTIVE_SPACING,
       QUEUE_LEVEL)
   * - Write to MAP
     - The rules of Slot map and swap refuse it
   * - Write to SWAP
     - ``swap_pending`` is set
   * - Write to PILOT_SPACING, PILOT_WORD, MARKER_WORD, FILL_WORD or COMMIT
     - ``commit_pending`` is set


Register map
------------

Addresses are 16-bit word addresses and registers are 32 bits wide. Unused
bits read 0 and ignore writes. The access types are RO (read-only), RW,
W1C (a 1 clears the bit, a 0 leaves it) and WC (a write of any data clears
the counter).

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Address
     - Register
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - Block code, metal revision and size
   * - 0x0001
     - STATUS
     - W1C, RO
     - Block status bits
   * - 0x0002
     - SWAP
     - W, R
     - Swap request and state
   * - 0x0003
     - COMMIT
     - W, R
     - Settings commit and state
   * - 0x0004
     - PILOT_SPACING
     - RW
     - Shadow pilot spacing
   * - 0x0005
     - FRAME_CYCLES
     - RO
     - Cycles between the last two boundaries
   * - 0x0006
     - ACTIVE_SPACING
     - RO
     - Pilot spacing in use
   * - 0x0010 to 0x0013
     - PILOT_WORD
     - RW
     - Shadow pilot word
   * - 0x0014 to 0x0017
     - MARKER_WORD
     - RW
     - Shadow marker word
   * - 0x0018 to 0x001B
     - FILL_WORD
     - RW
     - Shadow fill word
   * - 0x0100 + 0x10 s
     - SC_STATUS(s)
     - W1C, RO
     - Subcarrier status bits
   * - 0x0101 + 0x10 s
     - OVERFLOW_COUNT(s)
     - RO, WC
     - Queue words dropped
   * - 0x0102 + 0x10 s
     - FILL_COUNT(s)
     - RO, WC
     - Fill words sent
   * - 0x0103 + 0x10 s
     - QUEUE_LEVEL(s)
     - RO
     - Queue occupancy
   * - 0x1000 + 0x100 b + i
     - MAP(b, i)
     - RW
     - Slot map entry of bank b (0 or 1), slot i (0 to 159)

All other addresses are unmapped, including the per-subcarrier registers of
s at or above ``SUBCARRIERS`` and MAP addresses with i above 159. For
example, FILL_COUNT(3) is at 0x0132 and MAP(1, 45) at 0x112D, while
SC_STATUS(7) at 0x0170 is unmapped at ``SUBCARRIERS`` = 7.

The reset values below are those after a core reset. A register-port reset
alone changes no register.

ID (0x0000)

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - Bits
     - Field
     - Access
     - Value
   * - 7:0
     - ``SUBCARRIERS``
     - RO
     - Number of subcarriers, 4 to 8
   * - 15:8
     - metal revision
     - RO
     - 0 or 1, see below
   * - 31:16
     - block code
     - RO
     - 0x5CD1

The metal revision tells software which register behaviour the block has.
Revision 1 changes only the metal and via layers of revision 0, and the two
revisions differ only in the ID and in STATUS bits 15:8.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Revision
     - ID
     - STATUS bits 15:8
   * - 0
     - 0x5CD1_0000 + ``SUBCARRIERS``
     - Read 0
   * - 1
     - 0x5CD1_0100 + ``SUBCARRIERS``
     - Read ``marker_missed`` of subcarriers 0 to 7

The block at 8 subcarriers is released in revision 1 and reads 0x5CD1_0108.
The block at 7 stays in revision 0 and reads 0x5CD1_0007.

STATUS (0x0001)

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 50

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``core_reset_seen``
     - W1C
     - 1
     - A core reset has happened since software last cleared the bit
   * - 1
     - ``cal_misaligned``
     - W1C
     - 0
     - ``fr_cal_start`` came at a position other than 0
   * - 2
     - ``swap_pending``
     - RO
     - 0
     - A swap waits for the next calendar start
   * - 3
     - ``active_bank``
     - RO
     - 0
     - The bank used for lookups
   * - 4
     - ``commit_pending``
     - RO
     - 0
     - A commit waits for the next boundary
   * - 15:8
     - ``marker_missed`` summary
     - RO
     - 0
     - Revision 1: bit 8 + s is ``marker_missed`` of SC_STATUS(s), and 0
       for s at or above ``SUBCARRIERS``. Revision 0: 0.

In revision 1, STATUS bit 8 + s and SC_STATUS(s) bit 0 are the same bit.
Software clears it only through SC_STATUS(s), and writes to STATUS bits 15:8
are ignored. For example, at 8 subcarriers with ``core_reset_seen`` still set
and subcarriers 2 and 5 having missed a boundary, STATUS reads 0x0000_2401 in
revision 1 and 0x0000_0001 in revision 0.

SWAP (0x0002). A write takes bit 0 as the bank wanted active. A read returns
``active_bank`` in bit 0 and ``swap_pending`` in bit 1.

COMMIT (0x0003). A write with bit 0 set arms the commit, and a write with
bit 0 clear is accepted and does nothing. While ``commit_pending`` is set,
every COMMIT write is refused, whatever its bit 0. A read returns
``commit_pending`` in bit 0.

PILOT_SPACING (0x0004). Bits 15:0 hold the shadow pilot spacing N, where 0
means no pilots. Reset 0.

FRAME_CYCLES (0x0005). Bits 23:0 hold the number of cycles between the last
two boundaries, so strobes 100 cycles apart read 100. It reads 0 until two
boundaries have been seen after a core reset and saturates at 0xFF_FFFF.

ACTIVE_SPACING (0x0006). Bits 15:0 hold the pilot spacing in use. Reset 0.

PILOT_WORD, MARKER_WORD and FILL_WORD (0x0010 to 0x001B). Each word takes
four registers, the lowest address holding bits 31:0, which go out as token 0
in ``sc_data`` bits 128s+31:128s. The highest holds bits 127:96. Reset 0.

SC_STATUS(s) (0x0100 + 0x10 s)

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 50

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``marker_missed``
     - W1C
     - 0
     - A boundary passed without a request from this subcarrier
   * - 1
     - ``drained``
     - RO
     - 1
     - The packer and the queue are empty
   * - 2
     - ``in_frame``
     - RO
     - 0
     - The builder is in frame

OVERFLOW_COUNT(s) and FILL_COUNT(s) (0x0101 and 0x0102 + 0x10 s). Bits 15:0
count queue words dropped on a full queue and fill words answered. They
saturate at 0xFFFF and reset to 0.

QUEUE_LEVEL(s) (0x0103 + 0x10 s). Bits 8:0 hold the queue occupancy, 0 to
256.

MAP(b, i) (0x1000 + 0x100 b + i)

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 2:0
     - subcarrier
     - RW
     - 0
     - Subcarrier of slot i
   * - 5:4
     - lane
     - RO
     - 0
     - Derived lane of slot i
   * - 8
     - enable
     - RW
     - 0
     - Slot i carries payload

Either bank can be read. A disabled entry reads 0 in its subcarrier and lane
fields.


Mapping rule
------------

The block enforces the four-slot limit per calendar row, but the rate of each
subcarrier is up to software. For each subcarrier the payload rate must
satisfy

   P <= R x (1 - 1/N - 1/F)

where P is the payload in bits per cycle, R the request rate in bits per
cycle (128 for a request each cycle), N the pilot spacing (the term is
dropped for N = 0) and F the number of words per frame. A subcarrier with m
slots in the calendar and a framer that is valid in all cycles gets P = 4m.
A subcarrier mapped above the rule fills its queue and eventually drops
words.

For example, with all 20 slots of each row mapped and spread evenly over
seven subcarriers, six of them have 23 slots and one has 22, so P is 92 or
88. With a request each cycle, N = 8 and strobes 100 cycles apart, the limit
is 128 x (1 - 1/8 - 1/100), about 110.7 bits per cycle, so up to 27 slots
per subcarrier fit. At ``SUBCARRIERS`` = 4 the four-slot limit allows at most
16 slots per row.


Throughput
----------

The block takes 640 bits per cycle from the framer and gives each
subcarrier up to 128 bits per cycle. At ``SUBCARRIERS`` = 4 the map holds
at most 16 slots a row (512 bits), but a subcarrier with all 32 of its
calendar slots would bring 128 bits a cycle, more than the mapping rule
allows once the marker takes its word, so 31 slots each (496 bits a cycle)
is the most that can be mapped for good there with pilots off. Pilots lower
it further. The testbench's workload sends a pilot every 7 words, so at 4
its map takes 13 slots a row and measures 416 bits a cycle (run 31). The
testbench reports
two figures, counting payload as tokens with their ``sc_fill`` bit clear in
payload halves, and not markers, pilots or padding.

``in_bits_per_cycle`` is the payload that entered during a measured window
and came out intact, divided by the window's length in cycles, with all 20
slots mapped under the mapping rule.

``out_peak_bits_per_cycle`` is the payload per cycle on one subcarrier. Its
queue is first filled while its modulator is idle, then the subcarrier is
brought into frame at a boundary and requested each cycle with pilots
off, over a window shorter than the time the queue takes to drain. No fill
word may appear in the window.


Resets
------

Both resets are active low and asynchronous at the pins. Inside the block
``rst_n`` is synchronized to ``clk``, and ``cfg_rst_n`` to ``cfg_clk`` and,
for the ``clk`` side of the register port, to ``clk``. Only control state is
reset: valid bits, pointers, counts, the calendar position, the configuration,
the status and the output controls. Data registers keep whatever they held.
At power-up both resets are applied.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Core reset (``rst_n``) alone
     - Register-port reset (``cfg_rst_n``) alone
   * - Traffic
     - ``sc_req``, ``fr_valid`` and ``frame_strobe`` are ignored, answers in
       flight are dropped, and ``sc_valid``, ``sc_sof`` and ``sc_fill`` are
       low
     - Untouched
   * - Configuration
     - Both map banks disabled, ``active_bank`` 0, shadow and active
       settings 0
     - Untouched
   * - Packers and queues
     - Emptied
     - Untouched
   * - Status and counters
     - Cleared, and ``core_reset_seen`` set
     - Untouched
   * - Calendar and frames
     - Calendar position and frame state lost
     - Untouched
   * - Register port
     - Keeps working and refuses accesses with ``cfg_err``
     - ``cfg_ack`` low, no request taken, a request in flight not answered
   * - Pass-through
     - Runs
     - Runs

Core reset, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let A be the first ``clk`` edge that samples ``rst_n`` low and E the first
later edge that samples it high. The core is in reset in cycles A+1 to E.

* An answer due in cycle A+1 or earlier is sent. From cycle A+2 on,
  ``sc_valid``, ``sc_sof`` and ``sc_fill`` are low, and an answer due in cycle
  A+2 or later is not sent. The output registers are cleared by the
  synchronized reset, so the ports follow it one edge later than the logic.
* ``sc_req``, ``fr_valid`` and ``frame_strobe`` in cycles up to E have no
  effect after the reset.
* They are taken again from cycle E+1. A request in cycle E+1 is answered in
  cycle E+4, and a valid cycle with ``fr_cal_start`` in cycle E+1 becomes
  position 0.

A one-edge pulse (E = A+1) thus gives one cycle of reset, which has the full
effect.

Register-port reset, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let A and E be the first ``cfg_clk`` edges that sample ``cfg_rst_n`` low
and then high. ``cfg_rst_n`` must stay low for at least two ``cfg_clk``
cycles (E at least A+2), at power-up too, with ``clk`` no slower than
``cfg_clk``. The one-edge pulse of the core reset applies to ``rst_n``
only. The ``clk`` half of the port leaves reset through its own
synchronizer in ``clk``, and a shorter pulse or a slower ``clk`` can let
the two halves leave reset out of step, so that an access is lost, takes
the answer of the access cut by the reset, or never gets ``cfg_ack``.

``cfg_ack`` is low from cycle A+2, and the first request that can be taken
is one in cycle E+1. A master that still holds ``cfg_req`` high in cycle
E+1 starts a new access.

Register accesses across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` side of the register port is reset only by ``cfg_rst_n``, and it
alone decides the answer. An access gets ``cfg_err`` and changes nothing if
the core is in reset in any ``clk`` cycle from the one in which the ``clk``
side takes it up to the one in which it completes there. Otherwise it
executes normally. The ports do not show those cycles, so with A and E the
``clk`` edges of a core reset, an access that the port takes after edge A
and answers before edge E gets ``cfg_err``, and an access taken after edge E
executes normally. One that straddles A or E may end either way, and if it
gets ``cfg_err`` it changed nothing. A write that was answered without
``cfg_err`` can still be cleared by a core reset that follows, and
``core_reset_seen`` tells software to reprogram.

At a register-port reset both sides of the port return to idle, and a
request in flight gets no ``cfg_ack``. A write that the
``clk`` side had already taken completes, so after such a reset software
cannot tell whether its last write was done and should read it back.


Requests that meet
------------------

Register accesses are serialized by the port, so two accesses cannot meet.
Between an access and traffic the order is free, except where this table
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A MAP write while a swap is pending
     - Refused. A MAP write accepted before the SWAP write is part of the
       new map, and software polls ``swap_pending`` before writing the new
       shadow bank.
   * - A SWAP that names the active bank
     - Accepted. It sets ``swap_pending`` until the next calendar start and
       changes nothing else.
   * - A SWAP while a swap is pending
     - Refused
   * - A realigning ``fr_cal_start`` while a swap is pending
     - It is a calendar start, so the swap takes effect there
   * - A MAP write that would give a subcarrier a fifth slot in a row
     - Refused
   * - A COMMIT and a strobe
     - A commit executed before boundary cycle B lands at B. One executed in
       cycle B waits for the next boundary.
   * - A shadow settings write or COMMIT while a commit is pending
     - Refused
   * - A strobe at a pilot position
     - The marker is sent and the word index restarts
   * - Strobes in consecutive cycles
     - Two boundaries, and a modulator requesting in both gets two markers
   * - A boundary request with an empty queue
     - The marker is sent, because it needs no payload
   * - A queue word that arrives at a full queue
     - Dropped and counted if the level was 256 at the start of that cycle,
       even if a read frees a word in the same cycle
   * - A counter read in the cycle it increments
     - Returns the value before the increment
   * - A counter clear in the cycle it increments
     - The increment is lost, so the counter reads 0
   * - A W1C clear in the cycle the bit is set again
     - The set wins and the bit stays 1
   * - A register access and a core reset
     - See Resets
   * - A register access and a register-port reset
     - See Resets
   * - ``sc_req``, ``fr_valid`` or ``frame_strobe`` and a core reset
     - See Resets


Events without a fixed cycle
----------------------------

A few outcomes depend on the cycle in which an access executes in ``clk``,
which the ports do not show. A checker must accept any cycle in the window
given here, and check that the change happens once and whole.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Window
   * - A swap takes effect
     - At a calendar start after the SWAP is taken, and at the latest at the
       first calendar start that arrives after the ``cfg_clk`` edge that
       raises ``cfg_ack``. All tokens of a calendar use one bank.
   * - A commit lands
     - At a boundary after the COMMIT is taken, and at the latest at the
       boundary of the first strobe sampled after the ``cfg_clk`` edge that
       raises ``cfg_ack``. Each frame uses one set from its marker on.
   * - A counter or status read
     - Any value the register held between the request and ``cfg_ack``
   * - A counter clear
     - The counter counts the events after some cycle between the request
       and ``cfg_ack``
   * - Payload is ready for the builder
     - A queue word is ready for every request from cycle c+9 on, where c
       is the cycle in which its last token was at the pins, or for a
       padded word the calendar start of its swap. A fill word in frame
       therefore means that no older word was waiting.
