Trial fin-disp: the final's ECO round with a 40 um legalization guard
=====================================================================

Why
---

In run fin-csa-2, each ECO round upsized ``fanout41053``, a ``sg13g2_buf_1``
in the chain of weak fanout buffers on the final's last failing path
(``u_correlator.fill_buffer`` to ``buffer_i``), and put it back because
legalization took the larger cell 31.2 to 34.3 um away, over the round's
limit of 30 um (runs/fin-csa-2.rst). The trial asks whether that guard is
what holds the path.

Run
---

A clone of main at commit 0fd42c4 (its ECO stage's scripts as at 9aff9a6) with
``set eco_max_displacement 40.0`` in its copy of ``flow/eco_round.tcl``, run
fin-csa-2's round-2 database and parasitics copied in, and round 3 run again
on them (8 threads, ``ECO_ROUND=3 ECO_INPUT=9_eco_round_2``), then the flow's
extraction of the saved database. The round's log no longer puts
``fanout41053`` back; it still puts back 11 other resized cells moved 42.8 to
232.1 um.

=====================================  ==========  ==========  ==========  ==============
Round 3 on fin-csa-2's round 2         setup (ns)  hold slow   hold fast   router markers
=====================================  ==========  ==========  ==========  ==============
fin-csa-2 (guard at 30 um)             -0.068      +0.046      +0.038      0
fin-disp (guard at 40 um)              -0.029      +0.048      +0.039      0
=====================================  ==========  ==========  ==========  ==============

The round left no router marker, no antenna net and no overflow. The
extraction wrote only the slack figures, so the worst path after the round
was not read.

Result
------

The guard accounts for about 0.04 ns of the final's miss; the rest (-0.029
ns) was not analysed. Not done: rounds after this one, fill, and any
sign-off check on the database. The flow's limit stays at 30 um, since a
change there would redo both revisions' ECO stages; a limit of its own for
the final revision is the next step to try.
