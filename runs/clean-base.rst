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

GDS was written at 18:02 (4 h 10 min after the start), the views by 18:11,
and the whole sign-off run (``-j 8``, ``--record``) ran from 18:11 to 19:06::

  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  slack        42 of 42 items passed, 324 s
  PASS  clocks       16 of 16 items passed, 500 s
  PASS  lvs          11 of 11 items passed, 1264 s
  PASS  ir           2 of 2 items passed, 1494 s
  PASS  mutants      2 of 2 items passed, 1501 s
  PASS  drc          3 of 3 items passed, 3273 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN pex_base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, levels, faults, record

Every other check passed as well (design, size, bench, placement,
structure, antenna, coverage, crossings, equiv, grid, parasitics,
electrical, corners, macros, exceptions, constrained, sdc, power, routing,
gatesim, rtl). The open goal is the die-area range, which misstates the
outline (pending). The recorded figures in runs/signoff.csv are equal to
run rel-base-7's, digit for digit (``diff`` of the two files' base rows):
setup +0.046739 ns, hold +0.020277 ns, clock-pin slew 127.776 ps at the
typical corner, port-register skew 0.355 ns, IR 0.082%, mutants 86.7%,
cell area 1,160,663 um2, wire length 4,070,250 um.

Own scripts (``make signoff-scripts``, 19:06 to 19:34; make then ended with status 2, after 341 min 43 s):

- floorplan check: passes at the start (48.79%, target 48% within 1 point),
  on the placed database (54.35%) and on the final one (58.89%, at most
  62%); its self-test caught every damaged copy;
- scan shift: ``scan shift: PASS, 8 chains``; its self-test passes;
- reset simulation: ``reset x: PASS, 4 outputs``; its self-test passes;
- clock check: fails its register-skew target, and its self-test passes::

    FAIL register_skew: clk_core skew over 7186 registers 0.636 ns at the slow corner, target 0.30 ns (34 registers with useful skew apart)
    PASS sram_clock_lead: 0 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers

So make signoff-level fails at its end, on the clock check alone. The
skew's four attempts and cause are in runs/cts-balance.rst,
runs/clock-layers.rst and runs/closure-trials.rst, and in the pending row
``clock_check``.

Not done: ``make signoff`` for both levels in one invocation. The base alone
took 5 h 42 min from the clone to the last own script at 11 threads.
