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

Run 46: views bounded to sign-off
---------------------------------

Run 46 rebuilt the views of the layout at 8 from commit ``0fde250`` and
read them flat before and after the change below, beside a sign-off run of
the same layout (``signoff run signoff/scd_top_sc8.toml --only slack``).
Before the change the flat read and sign-off gave exactly the figures of
runs 40 and 41. We found three causes, one in the SPEF and two in the SDC
of the views.

Extraction. The views' SPEF came from the layout tool's own extractor,
which loads the routed nets more than sign-off's does with the same rules
file: the median net has 14% more capacitance here, and 17% at 7 in the
record "Hold correlation with sign-off". The
port net of ``fr_data[81]`` had 10.2 fF against 7.4 fF in sign-off's SPEF,
which made the data path 5.3 ps slower at FF. No setting of that extractor
brings it to sign-off's. Sign-off extracts with OpenROAD from the final DEF,
with the platform's via resistances on the cut layers and model 0 of
``rcx_patterns.rules``, and times SS, TT and FF on that one file. ``make
views`` now does the same in an OpenROAD session of its own
(``flow/views_parasitics.tcl``), and the corner sessions read that file
instead of extracting. The SPEF is byte for byte sign-off's apart from its
date line.

Port delays at the outputs. Sign-off counts each budget from a reference
register (``-reference_pin``), and its timer takes that register's clock
arrival on the side of the data path, late for every ``-max`` delay and
early for every ``-min`` delay, at the outputs as well as the inputs. The
views took the early arrival for output ``-max`` and the late one for output
``-min``, which cost 10% of the mean arrival (34 ps at SS) against
sign-off. With the next cause, that was the output pessimism of 35 to 43 ps
that run 40 left open.

Early and late arrival. The views wrote the midway mean arrival times 0.95
or 1.05. The timer's early and late arrivals spread wider, because the
libraries give every clock pin a capacitance range (0.32 to 0.45 fF on the
clock pin of ``SDFHx1`` at SS) and early paths take its low end. At SS the
early mean of ``clk`` is 7.5 ps below 0.95 times the midway one, and the late
mean 7.5 ps above 1.05 times it, so input hold and input setup both read
7.5 ps too well at SS and 3.9 ps at FF. ``flow/views.tcl`` now averages the
early and the late arrival over the registers separately and writes both
into the clock files (clock, early, midway, late). Every ``-min`` delay holds
the early mean and every ``-max`` delay the late one::

    views: SS clk arrival at 32320 registers, early 317.4 ps, midway 342.1 ps, late 366.7 ps
    views: FF clk arrival at 32320 registers, early 191.8 ps, midway 205.9 ps, late 220.1 ps

``check_views.tcl`` and ``check_view_timing.tcl`` time the budgets from the
same two columns, and the SDC check holds each delay to the arrival of its
side. The SDC that the views had before fails that check at every port::

    FAIL func SS: sc_data[5]: max delay 7.815 in the read-back, 333 in func.sdc plus 325.2 ps of clk late arrival, where the top gives 366.7 ps

The damaged SPEF of ``make test_views`` now renames the first entry of the name
map, whatever its number, because the new SPEF has no name ``*1``.

The item table of ``fr_data[81]`` at FF:

===============================  ===========  ===========  ===========
Item at FF (ps)                  Before       After        Sign-off
===============================  ===========  ===========  ===========
Input delay (budget + arrival)   194.8        191.8        195.0
Port, wire and two inverters     43.3         38.0         38.0
Clock at ``token_q[81]``         217.9        219.1        223.6
Uncertainty and hold time        7.8          7.7          7.7
Slack                            +12.3        +3.0         +1.7
===============================  ===========  ===========  ===========

``make views check_views test_views check_flat`` passed at every step
after the change. The worst path of each group in func mode (ps):

=======  ================  ===========  ===========  ===========
Corner   Check, group      Flat before  Flat after   Sign-off
=======  ================  ===========  ===========  ===========
SS       setup, internal   +10.9        +18.7        +18.6
SS       setup, input      +40.9        +35.4        +31.3
SS       setup, output     +45.1        +78.6        +80.3
SS       hold, internal    +17.0        +16.4        +16.4
SS       hold, input       +25.9        +7.9         +4.2
SS       hold, output      +50.4        +91.4        +93.0
TT       hold, input       +16.1        +5.2         +2.1
FF       hold, internal    +6.6         +5.1         +5.1
FF       hold, input       +9.5         +3.0         +1.7
FF       hold, output      +22.2        +46.2        +46.4
=======  ================  ===========  ===========  ===========

Port by port, the flat slack minus sign-off's worst slack of that port
(positive where the views read better), over the 1,245 input ports and
1,650 output ports that have a timed path in both:

=======  =====================  =====================  =====================
Corner   Check                  Before                 After
=======  =====================  =====================  =====================
SS       hold, inputs           -8.3 to +26.4          +2.7 to +3.9
SS       setup, inputs          -9.4 to +32.5          +2.3 to +4.3
SS       hold, outputs          -55.0 to +2.9          -1.7 to +0.1
SS       setup, outputs         -49.6 to -11.6         -2.1 to +0.6
TT       hold, inputs           -5.6 to +20.1          +1.3 to +3.3
FF       hold, inputs           -4.7 to +14.1          +1.0 to +1.4
FF       hold, outputs          -32.2 to -2.1          -0.3 to -0.1
=======  =====================  =====================  =====================

What is left
~~~~~~~~~~~~

The views still read every input port 1.0 to 4.3 ps better than sign-off,
and the outputs of the register port up to 0.6 ps better. Two things cause
it, and neither belongs in the views. The table splits the figure of the
``clk`` inputs, with arrivals from our timer on the views' SPEF, which gives
sign-off's arrival at its reference register to 0.1 ps:

=======  ======================  ====================  ======  ==============
Corner   Driver's late minus     Reference below the   Sum     Seen at the
         early delay (ps)        early mean (ps)               inputs (ps)
=======  ======================  ====================  ======  ==============
SS       2.2                     1.6                   3.8     +3.5 to +3.9
TT       1.5                     1.6                   3.1     +3.0 to +3.3
FF       1.0                     0.2                   1.3     +1.2 to +1.4
=======  ======================  ====================  ======  ==============

- Sign-off drives ``clk`` with ``BUFx4_ASAP7_75t_L``. The driver's delay
  reaches the reference register early and the capturing register late, so
  its own spread lands on every input path. At the outputs both sides are
  late or both early, and it cancels. The views leave the clock pin without
  a driver, as the models do, because in a chip the chip's own tree drives
  the pin and the chip times that tree's spread itself.
- Sign-off's reference is the one register whose midway arrival is nearest
  the mean. Which register that is cannot be reproduced. On the same SPEF
  our timer picked a different register of ``clk`` at every corner
  (``data[119]`` of ``g_sc[1]``'s entry 3 against sign-off's ``data[205]`` at
  SS), because 402 registers lie within 0.1 ps of the mean at SS, about the
  difference between the two timers. Their early arrivals spread from 2.7 ps
  below the early mean to 3.0 ps above it (1.5 ps below to 1.2 ps above at
  FF), and their late arrivals about as far.

Taken together, any of those registers as sign-off's reference would leave
the views at most this much better than sign-off on this layout:

=======  ==============  ==============  ===============  ===============
Corner   Input hold      Input setup     Output hold      Output setup
=======  ==============  ==============  ===============  ===============
SS       4.9             5.0             3.0              2.9
TT       3.3             3.4             2.0              2.1
FF       2.5             2.6             1.2              1.2
=======  ==============  ==============  ===============  ===============

A chip that times the views with ideal clocks at the block's pins, as
``make check_flat`` does, should keep that much margin at the block's
ports.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Only the layout at 8 was run. The views at 7 were not rebuilt.
- The committed views were not rebuilt. The clock files have a new format,
  and the models change with the SPEF, so the committed files at both sizes
  must be rebuilt with this change, or ``make test_checks`` and sign-off's
  check of the rebuilt views fail on them.
- Sign-off's figure of a port is the worst path at each endpoint
  (``timing/func/*/sta.tsv``), so an input path that is never the worst at
  its endpoint is not compared. The shift mode was compared by group only.
  It gives the same figures as func, apart from setup at ``cfg_rdata[3]``
  (+0.4 ps flat).
- The bounds above rest on one layout. Another layout spreads its clock
  arrivals differently.
