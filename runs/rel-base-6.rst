Run rel-base-6: the base revision from a clean checkout
========================================================

Why
---

No ``make signoff`` of the base revision had run from a clean checkout with an
empty build folder since the ECO stage gained its clock-buffer move, its
legalization guard and its electrical counts (trial eco-f). The base's
signed-off database was made in clones from run rel-base-5's three ECO rounds
and two more rounds of trial eco-f, with two versions of the ECO script.

Run
---

A clone of main at commit 6a0496d with no build folder ran the steps of
``make signoff-level`` for ``pex_base``, with ``FLOW_THREADS=7`` beside run
fin-csa: ``make gds views``, then ``make views-update`` with the new views
committed in the clone, then ``make -k signoff-command signoff-scripts`` with
``SIGNOFF_FLAGS=--record``. The views are taken in between because sign-off's
``rebuilt`` check compares the committed views with the ones that the run
builds.

Stages to detailed routing
--------------------------

Synthesis started at 02:08 and detailed routing ended at 05:05 (about 2 hours
57 minutes at 7 threads: global placement 2,080 s, detailed placement 750 s,
clock tree 1,514 s, global routing 1,857 s, detailed routing 3,817 s). Every
stage repeats run rel-base's figures, and the netlist is byte for byte the
same (``cmp`` of the two ``1_synth.v``)::

  6_detail_place  setup_wns_slow -0.411   hold_wns_fast -0.273
  7_cts           setup_wns_slow -0.644   hold_wns_fast 0.008
  8_route_global  overflow 0, setup -0.969 ns against a limit of -0.300 ns
  9_route         detailed route markers 0, setup_wns_slow_ns -0.641, hold_wns_fast_ns -0.005

The ECO stage then started with five rounds, the default::

  eco: 9_route reads a worst slack of -0.6406644285310006 ns and 3 electrical misses
  eco: round 1 from 9_route
