Readiness bound of queue words
==============================

The interface specification now says when a queue word is ready: for every
request from cycle c+9 on, where c is the cycle in which its last token was
at the pins, or for a padded word the calendar start of its swap (section
Events without a fixed cycle). Before, the reference model let a complete
word wait 48 cycles before it had to be sent, a bound of the bench's own.
``PAYLOAD_DELAY`` in ``model/scd_model.sv`` is now 9, so the bench checks
the specification's bound. No RTL changed.

Run 58: the bench at each size
------------------------------

``scripts/bench_size.py`` ran the twelve bench runs and the densest map at
4, 7 and 8 subcarriers with the bound at 9, and at 8 on the patched bench
of the ``status_summary`` ECO. All passed. The same runs with the bound at
8 failed at 7 subcarriers in 11 of 13 runs, only 'peak' and 'registers'
passing, so 9 is the design's own bound and not a loose one::

    ERROR model: cycle 16720: subcarrier 0: request of cycle 16717 expects
    the payload half 00000000000000000000000000000000 with sc_fill 0000
    (must be sent, word ready in cycle 16709), seen sc_sof 0 sc_fill 1111

Run 59: gate-level runs and CI
------------------------------

``make ci`` passed from a fresh clone of ``72e6bae`` with an empty build
folder in 73 minutes at 8 threads (the sign-off command's bench, coverage
and mutant checks at 7 and 8, 29 of 30 and 20 of 20 mutants caught as
before, and the ECO's patched bench). CI does not run the gate-level
bench, so the sign-off command's gatesim check then ran alone on the
netlists of that build:

================================  ===============================  ===============
Configuration                     Netlists, 12 runs each           Result
================================  ===============================  ===============
``scd_top_sc8``                   synthesized and final            24 of 24 passed
``scd_top_sc8_status_summary``    patched, synthesized and final   24 of 24 passed
``scd_top``                       synthesized                      12 of 12 passed
================================  ===============================  ===============

Each gate-level run starts from four register states (three random seeds
and all ones). At 7 the final netlist was not built, because CI stops the
flow there at the leakage stage, so that item failed for a missing
``6_final.def`` and was not run.
