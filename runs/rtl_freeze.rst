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

At 8 subcarriers the draw is a different one, and its mutant 91 survives
too (whole sign-off runs 30 and 32 of ``scd_top_sc8``, 29 of 30 and 19 of 20
caught). It inverts ``wr_valid`` in the line of ``g_sc[3].u_pack`` that sets
``pad_waiting``, so a padded word that must wait behind a full word is
dropped. It changes what the subcarrier port shows, so it needs a better test,
a swap that empties each subcarrier in turn right behind a full word. That
test is not written yet, and the mutant stays listed here until it is.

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
