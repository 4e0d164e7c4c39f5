Closure of the block at 8
=========================

The first layout at 8 subcarriers (run 28, ``sc8.rst``) reached GDS but
missed sign-off by 2.5 ps of setup at SS on ``rx_in_data[364]``, and its
placement missed setup at SS by 80.6 ps. This record follows the fixes of
both at their causes, the leakage stage that came with them, and their
effect on the block at 7, which the same flow builds.

Port budget reference
---------------------

The constraints count every port budget from the mean clock arrival at the
registers. The SDC's helper turns that into a reference register, the one
whose clock arrives nearest the mean at every loaded corner, and it picks
that register from the parasitics that are loaded when the SDC is read.
The flow read the SDC in ``flow/common.tcl``, right after the checkpoint and
before any wire was estimated or extracted. The routing and ECO stages
therefore timed every port from a register picked on bare clock nets.

On the routed database of run 28, with the flow's own extraction, that
register (``g_sc[3].u_queue.g_buffer[0].data[111]``) was 3.0 ps before the
mean at SS and 5.0 ps before it at FF. So the flow read setup on the inputs
3 ps high, which is the whole of the 2.5 ps that sign-off found on
``rx_in_data[364]``, and its hold repair at global route padded the inputs
for 5 ps that sign-off does not ask for. The register that the helper picks
on the same wires is within 0.01 ps of the mean at both corners.

Each stage now reads the constraints again once its parasitics are in
place (``read_constraints`` in ``flow/common.tcl``): after the placement
estimate in the clock tree stage, after the global-route estimate, and
after each extraction in the routing and ECO stages. The SPEF is read once
more after the SDC, whose ``set_load`` would otherwise be timed wrongly.
The report scripts do the same. Each read writes
``reports/STAGE_port_reference.txt`` with the picked register, its arrival
and the mean at each corner, for example after the ECO of run 34:

::

    clock    corner        mean reference  offset  register
    clk      slow        329.54    329.55    0.01  u_input.g_bank[1].g_slot[131].lane[1]$_DFF_P_/CLK
    clk      fast        192.66    192.75    0.09  u_input.g_bank[1].g_slot[131].lane[1]$_DFF_P_/CLK
    cfg_clk  slow        136.82    136.50   -0.32  u_regs.request_addr[4]$_DFFE_PP_/CLK
    cfg_clk  fast         79.10     78.50   -0.60  u_regs.request_addr[4]$_DFFE_PP_/CLK

``cfg_clk`` has 90 registers, so its nearest register can sit a few ps off
the mean (up to 3.6 ps at global route), which its 3.2 ns budgets do not
feel. The budgets of ``constraints/func.sdc`` are unchanged.

Run 33 is run 28's flow with this change alone at 8. The placement and the
clock tree stage came out as before, since the tree stage already read the
SDC again after its estimate. From global route on:

==============================  ==============  ==============
Figure at 8                     Run 28          Run 33
==============================  ==============  ==============
Setup WNS at global route       +0.8 ps         +20.0 ps
Setup WNS after the ECO         +3.3 ps         +20.0 ps
Hold WNS after the ECO          +6.6 ps         +6.6 ps
Hold cells after the ECO        1,538           1,100
Of them on ``fr_data``          591             360
Of them on ``rx_in``            550             336
Cells after the ECO             108,899         108,605
==============================  ==============  ==============

At 7 the old pick happened to lean the other way, so the same change adds
a few input hold cells there (run 35 below): ``fr_data`` 394 to 425 and
``rx_in`` 197 to 203.

Placement at 8
--------------

The placed design at 8 missed setup at SS by 80.6 ps on the write-buffer
count of queue 0 (``g_sc[0].u_pack.wr_valid`` to
``g_sc[0].u_queue.buffer_count[1]``). The path joins the packer's valid bit
in the north band with the prefetch's read request in the south band.
Timing repair had met it, but two of its buffers stood over a macro and
legalization moved them 44 um into the inner channel of group 0. The path
then drove a full adder's carry output into 7.4 fF at 247 ps of slew.

Repair places its buffers where the wires want them, and only the
legalizer knows the macro field. So placement now times the legal result
and, where a failing end is left, repairs setup once more from the legal
positions (``flow/place.tcl``). Its few-cell mode changed nothing on this
path (-80.6 ps before and after, tried on a copy of the floorplan), so the
second repair is the full one. At 7 legalization leaves no failing end
(+13.9 ps), the second repair does not run and the placement is that of
release 1.1.

==============================  ==============  ==============  ==============
Figure                          Run 28 (8)      Run 34 (8)      Run 35 (7)
==============================  ==============  ==============  ==============
Placed setup WNS at SS          -80.6 ps        +24.5 ps        +13.9 ps
Setup WNS after the tree        +24.3 ps        +24.8 ps        +11.8 ps
Hold cells after the tree       688             536             531
Setup WNS at global route       +0.8 ps         +3.2 ps         +19.8 ps
Setup WNS after the ECO         +3.3 ps         +10.9 ps        +32.2 ps
Hold WNS after the ECO          +6.6 ps         +6.6 ps         +6.5 ps
Hold cells after the ECO        1,538           1,207           1,101
Cells after the ECO             108,899         108,830         94,394
Cell area after the ECO         19,253 um2      19,335 um2      17,113 um2
==============================  ==============  ==============  ==============

Runs 34 and 35 carry both changes. Against run 33, the second placement
repair at 8 costs 9 ps of routed slack and 107 hold cells, most of them
scan links (132 to 264), because it resizes much of the design and the
chains' neighbours move. The placed slack at 8 is now within the period's
5% (-37 ps) with room, so ``stage_setup_slack_sc8`` left
``signoff/pending``.

SLVT cells back to LVT
----------------------

The new leakage stage (``flow/leakage.tcl``, record ``leakage.rst``) swaps
the SLVT cells that keep over 100 ps of setup slack at SS back to LVT on the
routed database, with no new wire. On the layouts of runs 34 and 35, rebuilt
with the stage as runs 37 at 8 and 38 at 7 (``reports/5_leakage_swap.txt``):

==============================  ==============  ==============
Figure                          8 (run 37)      7 (run 38)
==============================  ==============  ==============
SLVT cells before               7,631 (7.0%)    5,825 (6.2%)
SLVT cells after                3,691 (3.4%)    3,496 (3.7%)
Swapped, taken back             3,940, 0        2,329, 47
Cell leakage at TT              104.7 to 78.3   91.9 to 73.1
                                uW              uW
Setup WNS at SS                 +10.9 ps        +32.2 ps
Hold WNS at FF                  +6.6 ps         +5.8 ps
==============================  ==============  ==============

Setup and hold are unchanged by the swap at both sizes within 0.02 ps. The
macros' leakage, 97% of the block's, is the macro model's and stays.

Input hold cells and pass-through stages
----------------------------------------

Hold cells by class of end after the ECO (``reports/5_eco_hold_classes.txt``),
before the port reference was fixed (release 1.1's run 24 at 7, run 28 at 8)
and in the final layouts (runs 37 and 38, whose ECO equals runs 34 and 35):

=================================  ========  ========  ========  ========
Class                              7 before  7 after   8 before  8 after
=================================  ========  ========  ========  ========
Input ports, ``fr_data``           394       425       591       291
Input ports, ``rx_in``             197       203       550       405
Other input ports                  47        55        29        24
Scan links                         88        83        132       264
Other register to register         332       334       200       217
Before a gate, not a register      1         1         36        6
Total                              1,059     1,101     1,538     1,207
=================================  ========  ========  ========  ========

Worst stage slack of the pass-through at SS on our own extraction
(``make bus_plan``). The figures before were measured on the ECO database
with the constraints read ahead of the wires, those after on the leakage
stage's database with the constraints read on them:

=====================  ========  ========  ========  ========
Stage                  7 before  7 after   8 before  8 after
=====================  ========  ========  ========  ========
``rx_in`` to stage 1   66.1      60.7      8.7       33.6
Stage 1 to stage 2     103.6     88.4      66.7      88.6
Stage 2 to ``rx_out``  71.9      90.6      107.4     123.5
=====================  ========  ========  ========  ========
