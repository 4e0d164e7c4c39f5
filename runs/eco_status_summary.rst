The status_summary ECO
======================

``status_summary`` is metal revision 1 of the block at 8: ID bits 15:8 read
1 and STATUS bits 15:8 read ``marker_missed`` of subcarriers 0 to 7 (the
Carberry-SCD interface specification, section Register map). The RTL,
model and testbench changes are patches in ``eco/status_summary/``, which
``make eco_source`` applies to a copy under
``build/scd_top_sc8_status_summary/source/``. The layout change is the hand
patch ``eco/status_summary/layout.tcl`` on the base's final database, built
by ``make finish CONFIG=scd_top_sc8_status_summary``.

The logic
---------

In the RTL the change is one term per answer bit in front of the
``clk``-side answer register of ``u_regs``. In the netlist the read
multiplexer is flattened into the answer bits' last gates, so the patch
ORs a qualified term into each bit instead:

    D(8 + s) = D | load & (!forced & idle_start & is_status & !we & marker_missed[s])

and bit 8 also ORs in ``load & (!forced & idle_start & is_id & !we)``.
The bracket is exactly the case in which the register takes ``read_value``
from a read that executes, so the netlist is equal to the patched RTL in
every state and not only the reachable ones. A first version qualified the
term with ``load & !forced`` alone. It differed from the RTL in states where
the executor was in a map state with a STATUS address, which no sequence
reaches, and the equivalence proof could not conclude.

The sources are the base netlist's own nets: the answer registers' load
select and its inverse (``net20399``, ``net14554``), ``answer_forced``
(``net19567``), the executor's idle-and-start term (``net13554``), the
STATUS and ID decodes (``net11764``, ``net19908``), ``command_we``
(``net20173``) and the eight ``marker_missed`` outputs. Each was found by
simulating the candidate nets' cones against the RTL's definition of the
signal, and the proof below confirms the whole patch.

Spares and nets
---------------

===============================  =====  ===========================================  =====================
Cluster                          Cells  Cells used                                   From the answer regs
===============================  =====  ===========================================  =====================
``regs`` (register port)         27     5 NAND2, 6 NOR2, 7 INV, 1 AOI22, 4 OAI22,    6 to 11 um
                                        4 AO22
``south1``                       2      1 INV, 1 BUFx4 (``marker_missed`` 0 and 1)   36 to 40 um
``south2``                       10     4 INV, 4 BUFx4, 2 BUFx2 (2 to 7)             80 to 86 um
===============================  =====  ===========================================  =====================

The 39 spares drive 39 new nets. With 24 nets of the base that gain or lose
a load and 7 tie nets whose spares were taken, 70 nets change. No cell is
added, removed, moved or resized.

Timing and the three tries
--------------------------

Each try was laid out, extracted as sign-off extracts (the views' SPEF)
and timed in func mode at SS and FF in our own session (run 47):

====  ==================================================  ==========  ==========
Try   Structure                                           Setup SS    Hold FF
====  ==================================================  ==========  ==========
1     AO22 behind each bit's last gate, marker terms      -107.7 ps   +4.6 ps
      built in the south clusters
2     term in the last gate's (A1, A2) pair, bracket      -162.1 ps   +4.3 ps
      built early in the south clusters
3     bracket built beside the answer registers           -11.8 ps    +4.3 ps
4     as 3, with ``is_status`` at the bracket's last      +9.8 ps     +4.3 ps
      gate and the OAI terms one stage shorter
====  ==================================================  ==========  ==========

The first try put a gate on the read multiplexer's path, which had only 40
to 56 ps, and sent a decode term twice across the south band. The decode
terms are not early: ``is_status`` settles about 690 ps after the edge at
SS, and on the way south the second try loaded the weak ``answer_forced``
inverter with 13.5 fF (115 ps). The last gate of each answer bit has an
input pair (A1, A2) that holds the register, with 95 to 155 ps of setup
slack, and a read input (B) with 43 to 77 ps, so the final patch enters
through the pair: an AO22 where the last gate is AO21 (bits 8, 9, 10, 13),
and an OAI22 with an inverter where it is OAI21 or OAI22 (bits 11, 12, 14,
15). The bracket is combined in the register-port cluster with
``is_status`` at its last gate, and only the early ``marker_missed``
outputs cross from the south clusters, through buffers.

In try 4 the changed paths have +9.8 ps of setup at SS (``answer_rdata[13]``)
and at least +43.9 ps of hold at FF (``answer_rdata[10]``). The answer
registers' worst setup was +39.9 ps before the change. The block's worst
hold, +4.3 ps at FF, is on paths the change does not touch. ``answer_rdata[0]``
lost setup from +54.1 to +11.2 ps because the STATUS decode now drives one
more wire.

Layers
------

The changed nets are routed on M1 to M7 and V1 to V6 in a scratch session
where every other net is special wiring, and spliced into the patched
database. ``flow/eco_splice.py compare`` then finds every other net and
every other section of the final DEF identical to the base's, so V7, M8,
V8 and M9 are unchanged. The router found 0 violations and 0 antenna
violations, and ``drt::check_drc`` on the filled result 0.

Proofs
------

``make equiv CONFIG=scd_top_sc8_status_summary`` proves the ECO's final
netlist equal to the patched RTL (EQUIVALENT in 20 s). The patched
testbench passes on the patched RTL at 8 and at 4 and fails on the base
RTL with ``ID reads 5cd10008 ... and the bench expects 5cd10108``.
