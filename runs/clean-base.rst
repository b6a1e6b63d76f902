Run clean-base: the base revision by one make invocation from a clean checkout
==============================================================================

Why
---

Run rel-base-7 made the base's signed-off database from a clean checkout
and one build folder, but by two make invocations at two commits (the
stages through detailed routing at 6a0496d, the ECO stage and all after it
at 9aff9a6). This run makes it by one invocation of the target that ``make
signoff`` runs for each level, at one commit, from a clean clone with no
build folder.

Run
---

A clone of main at commit af574c3 (``git clone``; no build folder, no
untracked file), then, as one command::

  make RUN=pex_base FLOW_THREADS=11 SIGNOFF_FLAGS=--record signoff-level

``signoff-level`` is what ``make signoff`` calls for each level: ``make
gds``, then ``make -k signoff-command signoff-scripts`` (the views, the
whole sign-off run and every own script with its self-test). Beside it ran
run fin-eco40 (4 threads) and trial clock-layers (3 threads). The flow files
of af574c3 are those of the commit that carries this record: the commits in
between change records, docs, views of the final and the pending list.

Stages
------

The run started at 13:52. Times are make's ``/usr/bin/time`` lines:

==================  ==========  ===================================================
Stage               Time (s)    Figures (flow's)
==================  ==========  ===================================================
synthesis           73          netlist byte-identical to run rel-base-6's
floorplan to PDN    12
global placement    1,428
detailed placement  595         setup -2.764 before the tree
clock tree          1,660       setup -0.644, hold fast +0.008
global routing      2,026       overflow 0, setup -0.969
detailed routing    2,845       0 markers, setup -0.641
ECO stage           6,143       five rounds, round 5 kept, +0.0246 (worst of setup and hold)
fill and GDS        198         supply check passed (VDD, VSS)
==================  ==========  ===================================================

The ECO stage's lines are those of run rel-base-7 to the last digit::

  eco: 9_route reads a worst slack of -0.6406644285310006 ns and 3 electrical misses
  eco: round 5 reads a worst slack of 0.02464062357232254 ns and 3 electrical misses against 0.019579893816046474 ns and 3 in 9_eco_round_4
  eco: the stage keeps 9_eco_round_5, worst slack 0.02464062357232254 ns, 3 electrical misses

``cmp`` against run rel-base-7's files: ``1_synth.v``, ``9_route.odb``,
``9_eco.odb``, ``10_final.v`` and ``10_final.def`` are byte-identical, and
so are the seven views that the run built and the committed ones (commit
105c35d). The GDS files differ in bytes; they were not compared further
(sign-off's DRC and LVS judge this run's own). So the flow repeats exactly
at 11 threads as at 7, and from one invocation as from two.

Sign-off
--------

(Filled in below when the run ends.)
