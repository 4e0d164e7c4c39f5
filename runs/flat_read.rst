Flat read of the hand-off views
===============================

Until release 2.0 the hand-off views had been read only as timing models
(``make check_views``). The netlist, SPEF and GDS had gone to no reader
that a chip team would use. ``make check_flat`` now reads them as a chip
does, in a top of one ``scd_top`` instance (``u_block``) whose ports pass
straight through to the block's.

- ``scripts/check_flat.tcl`` links the views' netlist under the top, reads
  each mode's SDC of the views at its corner, with every cell and pin that
  the SDC names given the instance's path, and the SPEF with ``read_spef
  -path u_block``. It runs once for each mode (func, shift) and corner (SS,
  TT, FF), with only that corner's libraries loaded, and fails on a driver
  without parasitics, an unconstrained endpoint or negative slack. It gives
  the worst setup path (SS, TT) and hold path (all three) of three groups:
  register to register inside the block, from an input port and to an
  output port. Removal at the resets and the clock gates' enables are timed
  too.
- ``scripts/check_flat_gds.py`` reads the views' GDS, holds its die area to
  the abstract's size, its macro instances to the netlist and every signal
  pin of the abstract to a drawn shape, a pin shape and a label of the
  pin's name on the pin's layer, then places the block in a chip top,
  writes that and reads it back, and checks the pins again at their new
  place.

Both run in ``make signoff`` beside the views' read-back. ``make test_views``
shows each failing on a damaged copy:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Damaged copy (``tests/cases/``)
     - Message
   * - ``flat_spef_net_renamed.sed``: the SPEF's first net renamed
     - ``FAIL flat func SS: 1 drivers lack parasitics``, after the driver of
       that net
   * - ``views_pin_swapped.sed``: ``fr_data[0]`` and ``rx_in_data[0]``
       traded in the abstract
     - ``FAIL gds: fr_data[0]: no label fr_data[0] on the pin``, and the
       same for ``rx_in_data[0]``

Port wires of the top
---------------------

The first version read only the block's SPEF. The timer then counted all
2,900 port nets as only partly annotated, because their short piece in the
top had no parasitics, and it dropped the block's wire delay on them. On
``fr_data[81]`` at FF that took 12.1 ps of wire out of the path to the
first inverter, and the flat read found hold 1.0 ps short where the block
alone, with the same SPEF, has 12.3 ps to spare. The script now writes a
SPEF of zero-length wires for the top's nets, and the flat read then gives
exactly the block's figures. A chip reads its own SPEF for those nets.

Run 40
------

Run 40 was ``make test_views check_flat`` at both sizes on the working
build of commit ``82e7743``, whose final DEF at 8 is byte for byte that of
run 41. Each session took 3 to 5 seconds. Every session passed. The
netlist had no driver without parasitics, apart from 22 adder outputs at 8
(14 at 7) that drive no pin. The worst paths in func mode at 8, beside
sign-off's on the same layout in run 41, the release run of a clean checkout
of ``82e7743`` (``release-2.0.rst``):

=======  ================  =========  ===========  ===============================================
Corner   Check, group      Flat (ps)  Sign-off     Flat worst path
=======  ================  =========  ===========  ===============================================
SS       setup, internal   +10.9      +18.6        ``g_sc[2].u_build.pilot_distance[1]`` to
                                                   ``choice_data[51]``
SS       setup, input      +40.9      +31.3        ``rx_in_data[381]`` to ``stage1_data[381]``
SS       setup, output     +45.1      +80.3        ``u_input.token_q[311]`` to ``scan_out[7]``
SS       hold, internal    +17.0      +16.4        ``u_passthru.stage2_data[367]`` to ``[353]/SI``
SS       hold, input       +25.9      +4.2         ``fr_data[81]`` to ``u_input.token_q[81]``
SS       hold, output      +50.4      +93.0        ``g_sc[1].u_build.output_data[6]`` to
                                                   ``sc_data[134]``
TT       setup, internal   +212.0     +217.4       as at SS
TT       hold, input       +16.1      +2.1         ``cfg_wdata[15]`` (sign-off: ``fr_data[81]``)
FF       hold, internal    +6.6       +5.1         ``g_sc[5].u_queue.g_buffer[1].data[48]`` to
                                                   ``g_sc[5].u_pack.wr_data[54]/SI``
FF       hold, input       +9.5       +1.7         ``cfg_wdata[14]`` (sign-off: ``fr_data[81]``)
FF       hold, output      +22.2      +46.4        ``g_sc[3].u_build.output_data[74]`` to
                                                   ``sc_data[458]``
=======  ================  =========  ===========  ===============================================

The shift mode gives the same hold figures, and setup of +310.6 ps at SS on
the register port's request fields. At 7 every session passed too. There
the sign-off figures come from ``signoff run signoff/scd_top.toml --only
slack`` on the same build, whose setup and hold equal run 38's:

=======  ================  =========  ========================================
Corner   Check, group      Flat (ps)  Sign-off (ps)
=======  ================  =========  ========================================
SS       setup, internal   +32.2      +36.6
SS       setup, input      +69.4      +58.4
SS       setup, output     +63.4      +92.9
FF       hold, internal    +6.7       +4.7
FF       hold, input       +11.0      +3.6 (``fr_data[581]``)
FF       hold, output      +16.3      +36.8
=======  ================  =========  ========================================

Where the flat read and sign-off differ
---------------------------------------

Inside the block the two agree to within 8 ps, with the flat read the lower
on setup at SS and 1.5 to 2 ps the higher on hold at FF. On the ports they
differ more, and in both directions.

Hold at the framer inputs is the case that matters, because there the flat
read is the more optimistic. On ``fr_data[81]`` at FF it finds 12.3 ps where
sign-off finds 1.7 ps. The two paths, item by item:

===============================  ===========  ===========
Item at FF (ps)                  Flat read    Sign-off
===============================  ===========  ===========
Input delay (budget + arrival)   194.8        195.0
Port, wire and two inverters     43.3         38.0
Clock at ``token_q[81]``         217.9        223.6
Uncertainty and hold time        7.8          7.7
Slack                            +12.3        +1.7
===============================  ===========  ===========

Of the 5.7 ps on the clock, 4.5 ps are the driving cell on the clock pin,
which sign-off's constraints have and the views leave out so that the
chip's tree drives the pin. The other 1.2 ps on the clock and the 5.3 ps
on the data path come from the two extractions. Ours puts 12.1 ps of wire
between the pin and the first inverter.

The outputs go the other way. On the same path to ``scan_out[7]`` the
flat read finds 35 ps less setup slack at SS than sign-off, and on
``sc_data[134]`` 43 ps less hold slack at SS. The model read-back of the
views gives about the same figures as the flat read (38.6 ps on
``scan_out[7]``, ``views.rst``), so the difference lies between the views'
SDC and sign-off's reading of the block's own constraints at the outputs,
not in the netlist or SPEF. The views are the more pessimistic there, and
this record does not resolve the difference.

What was not done
-----------------

- The top is one instance with ideal clocks at its ports. No chip clock
  tree, neighbour or top-level wire was timed, so the clock pin's slew and
  the chip's own parasitics are left out.
- The SPEF is our own extraction, one for every corner. Sign-off extracts
  its own, and the two differ as above.
- The chip top's GDS was read and checked for size, macros and pins. No
  DRC or LVS was run on it. Sign-off ran both on the block's GDS.
