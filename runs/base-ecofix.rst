Run base-ecofix: the base revision's ECO stage again, with the mended rounds
===========================================================================

Why
---

Run base-steer's ECO stage left one setup path at -0.377 ns, and its whole
sign-off run failed clocks (clk_host port skew 1.524 ns, 6 clock pins up to
488 ps) and electrical (u_bank[1].u_ram[1]'s clock pins at 0.6135 ns).
Reading its round logs and reports showed three causes in the stage itself:

- After each setup repair the round took out every rebuffer cell driven
  alone by another buffer (``remove_rebuffer_chains``): 79 of 89, 2 of 3,
  5 of 5, 3 of 4 and 47 of 51 in rounds 1 to 5, so little of each repair
  stayed (final-steer: 162 of 162 in round 2, 221 of 248 in round 3).
- ``buffer_far_clock_sinks`` grouped the far clock pins of a leaf net by
  count alone. clknet_4_0_0_clk_host's 6 far pins were spread so wide that
  each round found them far from the buffer before it and added another:
  u_record.u_fifo.rd_data[58]'s clock came through eco_clock_sink_1_1 to
  eco_clock_sink_5_1, five sg13g2_buf_8 in a row (arrival 3.03 ns against
  1.54 ns for its neighbour rd_data[0] at the slow corner, 0.633 ns of slew).
- Nothing in the stage looked at SRAM clock pins. u_bank[1].u_ram[1]'s A_CLK
  and B_CLK hang on clknet_7_67_0_clk_core_regs, whose sg13g2_buf_8 stands
  at (1234, 667) um, 225 um above them, with four leaf buffers 200 to 250 um
  to its east: 0.613 ns at the slow corner on the stage's extraction.

The last failing endpoint, u_correlator.acc_i[3][27] (D setup -0.377 ns),
had its launched paths at +3.914 ns and D hold at +0.328 ns, but the
useful-skew step asked for the whole miss in hold margin and never tried it.

Commit a06b5b7 mends the stage (flow/eco.tcl, flow/eco_round.tcl,
flow/electrical.tcl): only runs of four or more chained rebuffers go; far
clock pins share a buffer only within 200 um, and no net that an earlier
round's clock-sink buffer drives is buffered again; SRAM clock pins over
0.56 ns get an sg13g2_buf_16 driver; useful skew takes a partial delay;
setup repair runs without pin swaps; the electrical count includes SRAM
inputs over their own limit; rounds are ranked by kinds of miss (setup,
hold, electrical) before slack.

Before the run, the first steps of round 1 (to the end of useful skew) ran
alone on base-steer's routed database: 28 clock-sink buffers in groups of 1
to 6 pins, clknet_7_67_0_clk_core_regs to sg13g2_buf_16 (A_CLK 0.632 to
0.540 ns on the route's extraction), and acc_i[3][27] behind an
sg13g2_dlygate4sd3_1 (D setup -0.727 to -0.203 ns on the route's
parasitics).

Run
---

Run base-steer's clone, pulled to a06b5b7. Only the ECO stage's inputs had
changed, so make ran the ECO stage from base-steer's routed database, then
fill and GDS, at 7 threads, beside run final-ecofix::

  make RUN=pex_base FLOW_THREADS=7 ROUTE_DESPITE_GLOBAL=1 gds
  make RUN=pex_base views views-update
  make -k RUN=pex_base ROUTE_DESPITE_GLOBAL=1 SIGNOFF_FLAGS=--record signoff-command signoff-scripts

Before the sign-off step, the four base rows that the stage's figures no
longer support (setup, clk_host port skew, clock-pin slew, electrical) were
taken out of the clone's signoff/pending.

ECO rounds
----------

The stage took 2,891 s, fill 92 s, GDS 7 s. Its lines::

  eco: 9_route reads a worst slack of -0.7273390984256037 ns and 55 electrical misses (3 kinds of miss)
  eco: round 1 reads a worst slack of -0.05569944663152219 ns and 0 electrical misses (1 kinds of miss) against -0.7273390984256037 ns and 55 (3) in 9_route
  eco: round 2 reads a worst slack of 0.021892710486356524 ns and 0 electrical misses (0 kinds of miss) against -0.05569944663152219 ns and 0 (1) in 9_eco_round_1
  eco: timing and electrical checks met after 2 rounds (setup 0.021892710486356524 ns, hold 0.035941584059594994 ns)
  eco: the stage keeps 9_eco_round_2, worst slack 0.021892710486356524 ns, 0 electrical misses
  eco: overflow 0, router markers 0, antenna nets 0

=====================  ============  ===========  ===========  ==================
Database (extracted)   setup (ns)    hold slow    hold fast    electrical misses
=====================  ============  ===========  ===========  ==================
9_route                -0.727        -0.274       -0.147       55
round 1                -0.056        +0.127       +0.030       0
round 2 (kept)         +0.022        +0.129       +0.036       0
=====================  ============  ===========  ===========  ==================

Round 1: repair_design resized 86 cells and put in 27 buffers; 28
clock-sink buffers; clknet_7_67_0_clk_core_regs to sg13g2_buf_16; useful
skew on 10 registers; setup repair put in 5 buffers and resized 5 cells;
no rebuffer run of four or more (2 chained rebuffers kept); 22 hold
buffers; 25 resized cells went back to their old master and place because
legalization took them more than 30 um away. Round 2: 6 repair buffers,
useful skew on 5 registers, 2 setup buffers, 14 upsizes, 5 hold buffers.

Sign-off
--------

The whole sign-off run (``-j 8``, ``--record``) ran from 08:33 to 09:16,
beside run final-ecofix's routing and ECO stage::

  PASS  electrical   19 of 19 items passed, 154 s
  PASS  slack        42 of 42 items passed, 157 s
  PASS  clocks       16 of 16 items passed, 254 s
  PASS  drc          3 of 3 items passed, 1938 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS pex_base: 29 passed; not applicable: lock, frozen, levels, faults, record

Its figures: setup +0.022069 ns (u_winner.lane_live[0] to
u_winner.best_metric[18]), hold +0.035942 ns (shift mode, fast corner);
clk_host port skew 0.22466 ns (at most 0.6; 1.524 ns in base-steer), clk_core
0.24631 ns (at most 0.5); clock-pin slew 103.79 ps at the typical corner (at
most 150); the worst SRAM pin u_bank[1].u_ram[1]'s B_CLK at 0.4691 ns (at
most 0.5952; 0.6135 ns in base-steer); no antenna net; IR drop 0.088% on
VDD; mutants 27 of 30 and 18 of 20; 52,370 logic cells, cell area
1,163,239 um2, 91.5 mW. ``lock`` is not applicable in a clone without the
specification's lock folder, ``frozen`` freezes nothing at this level, and
``levels``, ``faults`` and ``record`` have nothing to judge here.

Own scripts
-----------

``make -k signoff-scripts`` ran after the sign-off command and ended with
status 2, on the clock check alone:

- floorplan check: passes at the start (48.75%, target 48% within 1
  point) and on the placed database (54.27%), and on the final database
  (58.98% placed with repair buffers, at most 62%; the start item is
  skipped there, since it is judged on the placed database); its
  self-test caught every damaged copy;
- clock check: fails both targets, and its self-test passes::

    FAIL register_skew: clk_core skew over 7207 registers 0.904 ns at the slow corner, target 0.30 ns (14 registers with useful skew apart)
    FAIL sram_clock_lead: 2 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers {u_bank[0].u_ram[0].u_macro/A_CLK -0.010 ns} {u_bank[0].u_ram[0].u_macro/B_CLK -0.073 ns}

- scan shift: ``scan shift: PASS, 8 chains``; its self-test passes;
- reset simulation: ``reset x: PASS, 4 outputs``; its self-test passes.

Afterwards
----------

The routed picture was drawn from the run's GDS with
``flow/routed_image.py`` called directly. A first try through ``make
RUN=pex_base figure`` left out ``ROUTE_DESPITE_GLOBAL=1``, so make found
the routing stage's stamp changed and started detailed routing again; the
stage stopped at once at its global-routing gate (setup -1.239 ns) without
writing a database, but it overwrote the clone's routing log, and the
clone's stamps now ask for routing again.
