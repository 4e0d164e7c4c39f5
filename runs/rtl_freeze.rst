RTL freeze and the outline
==========================

The RTL is frozen at commit ``f15d166`` ("Set SUBCARRIERS to 7 after the first
synthesis"). From there on, an RTL change needs a reason from a report, a
review finding or a failing test, and gets its own record here.

At the freeze the testbench passes all 12 runs, the sign-off command's
coverage reaches 100% of lines and 98.3% of branches with no exclusion, and 28
of 30 mutants (20 of 20 in control logic) are caught (``signoff run
signoff/scd_top.toml --only design,bench,coverage,mutants``). The next
section explains the two survivors. One of them is now caught by a bench run
with a slower ``clk``, and the other cannot be seen under any input that the
interface specification allows.

Surviving mutants
-----------------

Mutants 5 and 29 of the sign-off command's draw passed every run of the
bench, at the freeze and again in a later ``signoff run signoff/scd_top.toml
--only bench,coverage,mutants`` (28 of 30 and 20 of 20 caught, 100% of lines
and 98.3% of branches). Neither changes what the ports or a register read can
show while the clocks run at their func periods. Mutant 29 shows with a slower
``clk``, and the bench's slow_clock run now catches it. Mutant 5 shows at no
clock ratio, so it stays listed here instead of getting a test.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - What would show it
   * - 5
     - The clock gate of MAP(0, 109) in ``u_input`` gets the inverted ``clk``
     - A lookup or a map read of that entry at the first rising edge after
       it is written
   * - 29
     - A MAP write refused in its first cycle (active bank, swap pending or
       subcarrier code too high) loads ``u_regs.scan_left`` with 16 instead
       of leaving it at 0
     - A second MAP write that starts within 16 ``clk`` cycles of the
       refused one

At 8 subcarriers the draw is a different one, and it holds the same clock
gate mutant as its number 4. Its mutant 91, the pending-pad flag of
``g_sc[3].u_pack``, survived the bench until the swap run was rebuilt, and
it is now caught (Padded words at every fill level, below).

In mutant 5 the entry's flops load at the falling edge of ``clk`` instead of
the next rising edge. The gate's latch is open while ``clk`` is high, so it
holds the same enable, and the data is the same ``map_wr_entry``. The entry
takes its new value half a cycle early, and only the rising edge right after
a write sees a difference. Two things sample an entry: the lookup in the bank
that ``active_bank`` names, and the map read port. A MAP write to bank 0 is
accepted only while bank 1 is active and no swap is pending (interface
specification, Slot map and swap). The row scan that writes slot 109 keeps
the port busy, so a SWAP write can start no earlier than ten cycles after
slot 109 is written, and the swap then waits for a calendar start. The first
lookup of row 5 in bank 0 therefore comes at least 19 cycles after the write.
The scan reads slot 109 two cycles before it writes it and does not read it
again, and a MAP read is a separate access that starts after the scan. A core
reset also loads the entry, but the outputs are held in reset in those cycles
and the first lookup after it is of row 0. None of this depends on the clock
ratio.

In mutant 29 the refused write starts a stray scan of 16 cycles. It steps
the map read address and raises ``entry_valid``, but ``exec_state`` stays
idle, so nothing is written or counted. It matters only if the next MAP
write starts while the stray scan runs. That write's row check would then
count one entry of the other bank and could refuse a write that the
four-slot rule accepts, or its lane update would copy that entry into its
own bank and shift the lanes of its row. A MAP read is not affected, because
it sets its own read address.

The register port carries one access at a time (interface specification,
Register port), and the ``clk`` side starts a new access only after the
request flag from the ``cfg_clk`` side has fallen and risen again. After an
answered access this takes seven ``cfg_clk`` cycles, about 75 ``clk`` cycles. A
register-port reset is quicker, but it also returns the ``clk`` side to idle,
so it must reach ``clk`` after the first access has started, or that access
never runs. The next access is taken no earlier than the third ``cfg_clk``
edge after the reset is sampled (Register-port reset, cycle by cycle), which
is more than 24 ns, or at least 33 ``clk`` cycles, after the first access
started. With a monitor on the ``clk`` side, the closest two accesses in the
bench's cfg_reset run are 46 cycles apart. The mutant can therefore show
only with a ``clk`` period above about 1.5 ns against the 8 ns ``cfg_clk``.
Such a period is within the specification. The two clocks are asynchronous
(interface specification, Clocks and modes), and nothing in the block's
function depends on the ``clk`` period or on its ratio to ``cfg_clk``. A core
clock slowed for bring-up, for example, must give the same results at the
ports and registers.

We checked both arguments in simulation, with the mutated design that the
sign-off command builds (``+signoff_mutant=5`` and ``29``) and a copy of the
bench with one extra run. That run repeats the pattern of the cfg_reset run,
a MAP write caught by a register-port reset and a second MAP write presented
in the first cycle after it, with the first write refused because it names
the active bank. It then reads both banks back.

=========  ==================  ============  ============  ============
clk        Closest accesses    No mutant     Mutant 5      Mutant 29
=========  ==================  ============  ============  ============
740.7 ps   44 cycles           pass          pass          pass
2.5 ns     13 cycles           pass          pass          fail
=========  ==================  ============  ============  ============

At 2.5 ns mutant 29 wrote an enabled entry into MAP(0, 55), which no write
had enabled, and the read-back failed (``read 1037: seen cfg_err 0 cfg_rdata
00000100`` against an expected 0). The extra run leaves MAP(0, 109)
unchanged, so for mutant 5 we put a monitor on that entry, in a copy of the
RTL with the one gate inverted. In the random runs with seeds 2 and 3, which
change the entry, it took each new value 0.37 ns before the unmutated
design's, and every check passed.

The slow_clock run
~~~~~~~~~~~~~~~~~~

The bench now has this pattern as its slow_clock run. The run sets ``clk`` to
2.5 ns itself and ignores the ``+period_ns`` that every run is given, and it
fails if it measures another period. Every other run stays at 740.7 ps. It
starts traffic through a map with 12 slots a row and loads the shadow bank with
another such map. Then, six times, it reads an entry of row 2 in the active
bank, writes that entry, which is refused because it names the active bank,
and catches the write with a one-cycle register-port reset. A write that frees
one entry of row 5 in the shadow bank is presented in the first cycle after
each reset, with the reset one ``cfg_clk`` cycle later each time. The run then
reads both banks back, swaps to the shadow bank and sends traffic through it,
and the model checks every answer and every word at the subcarrier ports. The
run simulates 60 us.

In the mutated design the stray scan copies an entry of the active bank into
the shadow bank. The read-back of MAP(0, 54) fails (``read 1036: seen cfg_err
0 cfg_rdata 00000000`` against an expected 00000100), because the copy has
disabled an entry that the shadow map enables. The traffic after the swap then
fails on subcarrier 0. The unmutated design passes the run both in the
sign-off command and in the four-state simulator.

The sign-off command allows the bench twelve runs, so the slow_clock run takes
the place of the random run with seed 3. The random runs with seeds 1 and 2
still exercise the same test.

The table compares the earlier run with ``signoff run signoff/scd_top.toml -j
4 --only bench,coverage,mutants`` after the change. Coverage misses the same
four ``else`` branches in ``scd_regs`` as before.

========================  ==============  ==============
Figure                    Before          After
========================  ==============  ==============
Bench runs passed         12 of 12        12 of 12
Simulated time, all runs  396 us          413 us
Lines covered             100%            100%
Branches covered          98.3%           98.3%
Mutants caught            28 of 30        29 of 30
Control mutants caught    20 of 20        20 of 20
========================  ==============  ==============

The mutants check now reports one survivor::

  PASS  mutants      2 of 2 items passed, 418 s
          note: survivor 5 (all): rtl/scd_clock_gate.sv:10: g_sc[0].u_queue.g_bank[0].u_sram.clk inverted at pin CLK of u_input.g_bank[0].g_slot[109].u_slot_gate.u_icg

Padded words at every fill level
--------------------------------

Mutant 91 of the draw at 8 inverts ``wr_valid`` in the line of
``g_sc[3].u_pack`` that sets ``pad_waiting``. A padded word that must wait one
cycle behind a full word is then dropped and its tokens stay in the packer,
and a pad request that finds the packer empty flushes the first tokens that
arrive after it. The old swap run emptied one subcarrier and then swapped
between odd and even subcarriers at random times, and at 8 the whole bench
passed with this fault in subcarrier 1, 2 or 3 (table below).

The swap run now ends with a calendar map that gives every subcarrier 13 or
15 slots in rows 0 to 6, and row 7 gets four slots of each subcarrier of one
parity and none of the others. Every subcarrier thus has an odd number of
slots a calendar, and eight calendars from an empty packer leave it at each
fill level once. The bench sends the framer's rows itself. It stops the
framer before row 7, writes SWAP to an empty bank while the framer stands,
and then sends row 7 and one more calendar in consecutive cycles, so the swap
lands right behind row 7. A subcarrier of row 7's parity then holds 1 to 3
tokens right behind the full word that row 7 completed, or 4 to 7 apart from
one, and a subcarrier of the other parity holds any count apart from a full
word. With row 7 on each parity in turn, every subcarrier is emptied after 0
to 7 calendars, 16 swaps in all. After each swap the run reads the drained
bit (set) and QUEUE_LEVEL (0) of every subcarrier, and it fails unless every
subcarrier saw padded words of 1 to 7 tokens apart from a full word and of 1
to 3 right behind one.

The model counts these cases. For each subcarrier it counts the padded words
by the number of tokens held and by whether a full word of that subcarrier
was written in the cycle before the swap. Only words that a swap pads are
counted, not swaps that find the packer empty.

The run at 8 reports (counts for 1 to 7 tokens held)::

  subcarrier 3 padded words holding 1 to 7 tokens: 1 2 2 2 4 2 2 apart from a full word, 1 1 1 0 0 0 0 right behind one

We applied two faults to the packer of one subcarrier at a time in a local
copy of ``rtl/scd_pack.sv`` and ``rtl/scd_top.sv``, which was not committed:
the inverted ``wr_valid`` of mutant 91, and ``pad_waiting`` stuck at 0, which
loses only the padded word behind a full word. Each was run through all
twelve bench runs in the simulator that sign-off uses.

==========================  ==========  ====================  ====================
Fault, subcarrier 1, 2, 3   Size        Bench before          Bench now
==========================  ==========  ====================  ====================
``wr_valid`` inverted       8           12 of 12 pass         swap fails
``wr_valid`` inverted       7           not run               swap fails
``wr_valid`` inverted       4           not run               swap fails
``pad_waiting`` at 0        8           12 of 12 pass         swap fails
``pad_waiting`` at 0        7           not run               swap fails
``pad_waiting`` at 0        4           not run               swap fails
==========================  ==========  ====================  ====================

At 7 the zeros run also fails with either fault in subcarrier 1. With the
stuck flag the drained check fails first (``read 0130: 00000004, expected
00000002 under mask 00000002`` at 8, subcarrier 3), and the model then finds
the lost tokens in the next word.

The mutants check on 22 December 2026 (``signoff run ... --only mutants``,
folders ``build/signoff/m7`` and ``build/signoff/m8``) catches 29 of 30
mutants and 20 of 20 in control logic at both sizes. The pad-flag mutant is
number 92 of the draw at 7 and 91 at 8, and the swap run catches it at both.
The only survivor is the clock gate mutant (5 at 7, 4 at 8). The run that
the check names for each caught mutant:

===========  ==============================================  ======================================
Run          Mutants at 7                                    Mutants at 8
===========  ==============================================  ======================================
swap         92                                              91
zeros        none                                            2, 3, 5 to 8, 10, 11, 13, 14, 17, 18,
                                                             23 to 26, 92 to 95, 97, 99, 101, 102,
                                                             104 to 106, 108, 109
slow_clock   2 to 4, 6 to 10, 12 to 15, 17 to 20, 23, 24,    15, 19, 27, 28, 90, 103
             27 to 29, 90, 91, 93 to 96, 98 to 101, 103 to
             106, 109
calendar     16                                              12, 16, 20, 29
core_reset   0, 11, 107, 108                                 0, 9, 107
frames       25, 26                                          22, 98
registers    22, 97                                          21, 96
cfg_reset    102                                             100
random 2     1, 21                                           1
===========  ==============================================  ======================================

All twelve bench runs pass at 7 and at 8 (``signoff run ... --only bench``,
folders ``build/signoff/bench7`` and ``build/signoff/bench8``). ``make
bench_size`` passes at 7 and 8 with its 13 runs, and at 4 all 13 runs pass
and only the listed input figure fails. The thirteenth run is 'densest',
which ``make bench_size`` adds to the design file's twelve. It maps 31 slots
per subcarrier at 4 with pilots off and measures 496 bits a cycle there, and
640 at 7 and 8.

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Swap run, simulated at 7 / 8      28 / 30 us          65 / 70 us
All runs, simulation at 7 / 8     13.9 / 13.8 s       16.7 / 19.9 s
Mutants caught at 7, all          29 of 30            29 of 30
Mutants caught at 7, control      20 of 20            20 of 20
Mutants caught at 8, all          29 of 30            29 of 30
Mutants caught at 8, control      19 of 20            20 of 20
Input figure at 4                 416 (workload)      496 (densest)
================================  ==================  ==================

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

The size define
---------------

The derivative at eight subcarriers needs the RTL top, the reference model and
the testbench built at one size from one setting. Before this change the size
stood twice, as the default of ``SUBCARRIERS`` in ``rtl/scd_top.sv`` and as a
constant of the model package, and synthesis took a third value of its own.

The size is now the define ``SCD_SUBCARRIERS``. ``rtl/scd_size.svh`` gives it
the default of 7 when no define is set, and both ``rtl/scd_top.sv`` (the
parameter's default) and ``model/scd_model.sv`` include it. A design file sets
the size with ``"defines"`` for the RTL and the bench
(``designs/scd_top_sc8.json`` sets 8), and synthesis, the equivalence
reference and the four-state reset simulation take the same list. No other
line of the RTL changed.

At the default the synthesized netlist is the same file as release 1.1's:
``make synth`` gave a ``build/scd_top/1_synth.v`` that ``cmp`` found equal,
byte for byte, to the netlist of run 26.
