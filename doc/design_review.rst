Carberry-SCD design review
==========================

The plan of Carberry-SCD was reviewed before design work began, by working
concrete cases through it: areas and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the frame and register logic. A second pass followed once the
behaviour at the ports had been written down. Each fault found is listed
below with the fix that is now in the plan (Carberry-SCD design plan) or the
specification (Carberry-SCD interface specification), or the reason for
leaving it. The review worked at the plan's size of 8 subcarriers. The
block is built at 7, and figures added since are at 7.

Tests are runs of the top-level testbench, named by what they check:
'workload' (full-rate traffic), 'peak' (peak output and queue overflow),
'frames' (boundaries, pilots and commits), 'swap' (remaps in traffic),
'registers' (register map and refusals), 'calendar' (alignment and a sparse
map), 'zeros' (payload equal to the fill word), 'core_reset', 'cfg_reset',
'slow_clock' (map writes around register-port resets with ``clk`` at 2.5 ns)
and 'random'. 'densest' (the densest map that the mapping rule allows) is run
only by ``make bench_size``, because the sign-off command allows the bench
twelve runs. All of them also check the pass-through bit-exact at two cycles and
the request-to-data latency of each word. Gate-level bench runs are the same
runs on the synthesized and routed netlists, started from random register
states. Runs are the run records in ``runs/``.


Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With subcarrier 0 requested each cycle and subcarrier 1 every other
       cycle, ``sc_sof[0]`` rose in S+5 and ``sc_sof[1]`` in S+6, because
       the marker went to each modulator's next request.
     - Serious
     - The boundary is the fixed cycle B = S+2 and the marker answers only
       the request made in B. A subcarrier without a request in B sets the
       sticky ``marker_missed``.
     - Bench run 'frames': all ``sc_sof`` in one cycle with unequal request
       rates, and ``marker_missed`` when one modulator skips B.
   * - R2
     - Four slots per row (128 bits a cycle) with requests each cycle and
       pilots off passed the mapping rule, yet a frame of F words carries
       only F-1 payload halves. The queue filled after about 524 frames and
       then lost a word every second frame.
     - Serious
     - The mapping rule includes the marker, P <= R x (1 - 1/N - 1/F), and
       the workload's map follows it.
     - Bench run 'workload' with all 20 slots of every row mapped under the
       rule and no drop. Bench run 'peak' maps one subcarrier at four slots
       a row, above the rule, and shows OVERFLOW_COUNT rising while its
       modulator is idle.
   * - R3
     - Pilot spacing and the 128-bit pilot and marker words took several
       register writes of about 54 ``clk`` cycles each, so a strobe inside
       the update sent a frame with the new spacing and an old or half-new
       word.
     - Serious
     - The four settings form one shadow set, armed by COMMIT and copied
       into all builders at one boundary. Writes are refused while
       ``commit_pending`` is set.
     - Bench run 'frames': a strobe during a multi-word update sends the old
       set whole, and the next frame the new set whole.
   * - R4
     - The peak output figure counted answered words, and an empty queue
       answers with fill words, so the figure read 128 with no payload
       flowing.
     - Serious
     - Only payload is counted. The queue is filled with the modulator idle,
       then requested each cycle with pilots off over a window shorter than
       the drain time, and no fill word may appear.
     - Bench run 'peak'. A fault patch with a shallow prefetch must bring the
       figure below 128.
   * - R5
     - A short ``rst_n`` pulse between slot-map writes cleared both banks
       without ``cfg_err``, and a write refused on the ``cfg_clk`` side could
       still execute later in ``clk``.
     - Serious
     - The ``clk`` side of the register handshake is reset only by
       ``cfg_rst_n`` and alone decides ``cfg_ack`` and ``cfg_err``. Each core
       reset sets the sticky ``core_reset_seen``.
     - Bench runs 'core_reset' (``rst_n`` alone in mid-traffic and during
       an access) and 'cfg_reset' (``cfg_rst_n`` alone with a request in
       flight), each with an access in the first cycle after the reset.
   * - R6
     - A subcarrier holding 5 tokens lost all its slots at a swap. The tokens
       stayed in its packer and later came out ahead of the next client's
       data.
     - Serious
     - At such a swap the packer pads its partial word and writes it. The
       ``drained`` bit shows when packer and queue are empty.
     - Bench run 'swap': all slots of a subcarrier removed mid-word, then
       mapped again, and every subcarrier emptied at every fill level of
       its packer, right behind a full word too.
   * - R7
     - The broadcast of 20 x 35 bits carried no enable, so unmapped tokens
       arrived as subcarrier 0 and displaced that subcarrier's payload.
     - Serious
     - Each token carries an enable with its subcarrier and lane. The RTL
       sends the enable, the subcarrier and the valid bit as one owner bit
       per subcarrier, 828 bits in all at ``SUBCARRIERS`` = 7.
     - Bench run 'calendar': a map with 12 of 20 slots enabled, checked
       token by token.
   * - R8
     - Eight groups with 10 um channels and two 8 um columns needed 374 um
       against a 360 um core, and a channel mouth had to pass 266 nets
       through 209 to 261 free M5 and M7 tracks.
     - Serious
     - Both queue buses run over the macros on M5 and M7, and the channels
       keep only registers and hold buffers. The core width is the larger of
       the 2:1 width and the macro field's width, and the halos are stated
       (Carberry-SCD design plan, Outline).
     - Run record "Placement", at ``SUBCARRIERS`` = 7: a 334.54 um field in
       a 337.39 um core. Channel use and global-route overflow: routing run
       records.
   * - R9
     - The 340 um broadcast (about 130 ps) followed by a 20-entry prefix
       count and a 20:1 mux, about 17 levels, left 0 to -150 ps of slack.
     - Serious
     - Each slot-map entry stores its lane, derived when the row is written,
       so a steering slice only decodes and muxes in about 7 levels.
     - Run record "Placement": placed timing at SS on the east-to-west
       broadcast paths (+55 ps with ideal clocks at ``SUBCARRIERS`` = 7).
   * - R10
     - ASAP7 has no flop with a synchronous reset, so resetting all
       registers took a gate on each D input, about 12,400 cells in the queues
       alone, and a reset net of 27,500 loads.
     - Serious
     - Only control state is reset, and the specification lists what that
       state is.
     - Four-state reset simulation with all control outputs known after
       reset, and gate-level bench runs.
   * - R11
     - The scan ports were held to 4 ns in ``func``, where the ``clk`` chains
       run at 740.7 ps, which gave about -3.3 ns on ``scan_in`` and
       ``scan_out``. The scan flops' SI arcs keep those paths timed.
     - Serious
     - In ``func`` the scan ports get 40% of their chain's clock (296 ps on
       ``clk``) with ``scan_en`` held at 0, and 4 ns in ``shift``.
     - Run record of the sign-off early check on the placed design, with the
       constraints read and all endpoints constrained in both modes.


Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - Full ignored the write buffer, so refill could stall with 256 words
       in the SRAM and 2 more buffered.
     - Minor
     - Occupancy and full count the buffered words.
     - Bench run 'peak': QUEUE_LEVEL stays at or below 256 and drops start
       at 256.
   * - M2
     - Tokens before the first calendar start after a core reset, and the
       flag of that start, were undefined.
     - Minor
     - Tokens are dropped until the first ``fr_cal_start``, which sets no
       misalignment.
     - Bench run 'core_reset'.
   * - M3
     - A swap that toggled the bank, and shadow writes during a pending
       swap, left the resulting map open.
     - Minor
     - A SWAP write names the bank wanted active, and shadow writes are
       refused while a swap is pending.
     - Bench runs 'swap' and 'registers'.
   * - M4
     - A slot could be mapped to a subcarrier code at or above
       ``SUBCARRIERS``.
     - Minor
     - Such a write is refused with ``cfg_err``.
     - Bench run 'registers': at the built size of 7, a MAP write of code 7
       with the enable set gets ``cfg_err``, and one with the enable clear
       is accepted and reads back 0.
   * - M5
     - At ``SUBCARRIERS`` = 4 the throughput figure had no defined map.
     - Minor
     - It is taken on the most slots the map accepts, 16 per row.
     - ``make bench_size BENCH_SIZE=4`` runs every bench run at 4, and all
       of them pass. The run 'workload' maps 13 slots a row, the most that
       its evenly rotated map fits under the mapping rule, and gives 416
       bits a cycle with no word dropped, so the check against 512 fails
       at 4.
   * - M6
     - The reset wording included the pass-through, whose latency is fixed
       by its neighbours.
     - Minor
     - The pass-through has no reset and runs through both resets.
     - All bench runs, and bench runs 'core_reset' and 'cfg_reset' across
       the resets.
   * - M7
     - Exchanging two subcarriers' slots in a full row refuses each
       intermediate write.
     - Minor
     - None in hardware, because the four-slot limit protects the steering.
       Software frees the slots first, as the specification shows.
     - Bench run 'registers' (the refused fifth slot).
   * - M8
     - The fill word could be taken for the pilot word.
     - Minor
     - The fill word is a separate word of the settings set. It was first
       counted but not flagged, and R12 added the flag.
     - Bench runs 'frames' and 'zeros'.
   * - M9
     - The register-port bus could change while its request crossed into
       ``clk``.
     - Minor
     - The bus is registered in ``cfg_clk`` before the request crosses, and
       its skew is bounded below one ``clk`` period.
     - The sign-off clock-domain crossing check.
   * - M10
     - The early SRAM clock shrinks from about 50 ps at SS to about 31 ps at
       FF, where hold into the macros is judged.
     - Minor
     - The offset is judged at FF, and each channel keeps room for one hold
       buffer per SRAM input, 2,072 at 28 macros. Each macro's clock buffer
       is hung as high in the tree as its hold at FF needs, 14 to 77 ps
       early at FF, and no SRAM input has a hold cell.
     - ``make sram_clock`` at SS, TT and FF and the hold classes of the ECO
       (run record "Hold buffer recovery").
   * - M11
     - The 8 um pass-through columns could not hold 528 flops with their
       input, hold and output buffers.
     - Minor
     - The columns are about 12 um wide and fence only the flops, with the
       inverters of stage 2 in the west column, so buffers can spill into
       the band corners.
     - Run record "Placement", with both 12 um fences at
       ``SUBCARRIERS`` = 7.
   * - M12
     - The fix of M5 breaks the mapping rule of R2. At ``SUBCARRIERS`` = 4,
       16 slots a row give each subcarrier all 32 of its calendar slots,
       128 bits a cycle, more than a modulator requesting every cycle can
       take once the marker takes its word, so every queue fills and drops.
     - Minor
     - At 4 the figure is taken with 31 slots per subcarrier, 496 bits a
       cycle, the most that the rule lets in for good (run record "First
       synthesis and the number of subcarriers").
     - ``make bench_size BENCH_SIZE=4``: the run 'densest' maps 31 slots
       per subcarrier with pilots off and measures 496 bits a cycle, the
       figure that the check takes. The run 'workload' reads 416, because
       it sends a pilot every 7 words with strobes 613 cycles apart. The
       rule then allows 109.5 bits a cycle, 27 slots per subcarrier, and
       the evenly rotated map places 26. Both are below 512, so the figure
       check fails at 4, and the miss is listed in ``signoff/pending`` as
       ``bench_size``, a row that covers that figure only from 496 up.


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Fill words could not be told from payload at the subcarrier ports, so
       payload equal to the fill word was lost.
     - Serious
     - The ``sc_fill`` output, one bit per 32-bit token, marks fill words
       and the padding tokens of a word written at a swap.
     - Bench run 'zeros': all-zero payload with an all-zero fill word comes
       out complete.
   * - R13
     - A modulator that first requested between strobes got a private frame
       start.
     - Serious
     - A marker without a request in B is discarded. That subcarrier gets
       fill words until the next boundary at which it requests, so
       ``sc_sof`` rises only in B+3.
     - Bench run 'frames': a modulator that starts between strobes and one
       that skips B.
   * - R14
     - Pilot positions relative to the marker were not defined.
     - Serious
     - The marker is word 0 and restarts the count, and pilots are words N,
       2N and so on. Each answered word counts, fill words too, and a newly
       committed set applies from its marker.
     - Bench run 'frames': a frame length that is not a multiple of N, and a
       strobe at a pilot position.
   * - R15
     - Our own timing read +8.3 ps of hold at an SRAM write-data end where
       sign-off read -1.1 ps, and the ECO stage's hold margin of 12 ps had
       no measured basis.
     - Serious
     - The 200 worst hold ends at FF were timed on both extractions. Only
       the extractor differs, by up to 9.4 ps with the SRAM hold chains and
       6.1 ps without them, so the ECO pads every end below 6.5 ps (10.5 ps
       until release 1.1).
     - ``make hold_correlation`` (run record "Hold correlation"), and the
       slack check of the final whole run.
   * - R16
     - The SRAM write and read registers lay outside their inner channels
       (14 to 179 of 256 per group), so a read register stood up to 84 um
       from its macro pin, and 25 station rules of the bus plan failed.
     - Serious
     - Channel registers are placed beside their macro pins and locked, the
       band registers are kept in their bands, and the channel mouths are
       blocked.
     - ``make check_bus_plan`` on the final layout: every station rule and
       macro-path rule passes (run record "Sign-off closure").


Release 2.1: spare cells and a metal-only change
------------------------------------------------

The plan's part for release 2.1 (a spare-cell field in both layouts and
``status_summary`` as a metal-only ECO at 8) was reviewed the same way,
together with the rest of the plan. The first finding was tried and is not
a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's configuration has its own name, so it seemed that the lock
       check would want a locked limits file of that name.
     - None
     - Not a fault: a configuration that includes the locked limits of the
       block at 8 passes the lock check under any name.
     - The lock check of the ECO's sign-off run (run 49).
   * - E2
     - A patch found by comparing the resynthesized netlist with the base
       can copy only the fan-in cones of the changed answer bits, which is
       the whole read multiplexer: a few hundred gates, more than the
       spares near the register port hold.
     - Serious
     - The layout patch is written by hand on the base netlist's own nets,
       on named spares, and equivalence with the resynthesized patched RTL
       proves it.
     - ``make equiv`` on the ECO's netlist, sign-off's equiv and bench on
       it, and the spares and their distances in the run record
       "The status_summary ECO".
   * - E3
     - An incremental route moves neighbouring nets and clock trunks too,
       so the frozen layers would widen to most masks, and moved trunks
       shift port-register clocks with no cell allowed to repair hold.
     - Serious
     - The changed nets are routed alone in a scratch session where every
       other net is special wiring, and their wiring is spliced into the
       patched layout. A comparison fails the stage if any other net or
       section differs from the base.
     - Sign-off's frozen check (base layers, pins, pin order, outline,
       clock tree, V7 to M9) and the goal of 70 rerouted nets (run 49);
       ``make test_eco`` shows the comparison failing on a moved net.
   * - E4
     - With the specification change inside the patch, the committed
       interface specification would describe revision 0 while the
       released block at 8 reads 0x5CD1_0108.
     - Serious
     - The committed interface specification gives both metal revisions,
       keyed by ID bits 15:8, and the patch holds only the RTL, model and
       testbench changes.
     - The patched bench checks the ID and every summary bit (set, cleared
       through SC_STATUS, 0 above ``SUBCARRIERS``) at 8 and 4; the base
       bench checks revision 0.
