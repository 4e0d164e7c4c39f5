Run records
===========

Each run that decided something has a record here. Slacks are setup and hold
at the slow corner (SS) unless a record says otherwise, with the constraints of
the functional mode. "Ideal" means before the clock tree.

=====  ================================  ===========  ========  ========  ===========  ==========  =====  ==================
Run    Record                            Stage        WNS ps    TNS ps    Hold WNS ps  Overflow    DRC    Cell area um2
=====  ================================  ===========  ========  ========  ===========  ==========  =====  ==================
1      synthesis.rst, 8 subcarriers      synthesis    -162      -18,721   n/a          n/a         n/a    37,483 (macros in)
2      placement.rst, no repeaters       placement    -514      n/a       n/a          n/a         n/a    n/a
3      placement.rst, with repeaters     placement    -20.8     -30.7     n/a          330 tracks  n/a    n/a
4      placement.rst, 7 subcarriers      placement    +17.1     0         -6.5 ideal   n/a         n/a    16,523 (cells)
=====  ================================  ===========  ========  ========  ===========  ==========  =====  ==================

Run 1 times the synthesized netlist with ideal clocks and wires by fan-out,
before any buffering. Runs 2 and 3 were at 8 subcarriers, run 4 at 7.
