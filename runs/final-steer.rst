Run final-steer: the final revision from the RTL with the steering SRAM's unreset registers
===========================================================================================

Why
---

Commit d701cb6 takes the asynchronous core reset off the registers that
drive the steering SRAM (``steer_we_q``, ``steer_addr_q``, ``fetch``,
``fetch_dir``) and corrects the sub-bin fit's assertion. The netlist of both
revisions changes, so the final revision's layout was made again from
synthesis. The routed databases of run fin-eco40 no longer existed on this
machine, so an ECO on them was not possible.

Run
---

A clone of main at commit d701cb6 (no build folder), pulled to c60dd90
during global routing (the later commits change tests, documents and CI;
the flow files are those of d701cb6). Commands::

  make RUN=pex_final FLOW_THREADS=7 ROUTE_DESPITE_GLOBAL=1 gds
  make RUN=pex_final views views-update

The views were copied into the clone's ``views/``, so that ``rebuilt``
compares them with themselves. The next step, ``make signoff-command``,
started the whole ECO stage again: the stage had kept 9_route, and its copy
9_eco.odb carried 9_route.odb's date cut to the second, so make took it for
out of date. That step was stopped after 25 minutes, before its first round
ended and before it wrote any file that later steps read. 9_eco.odb was
dated one second after 9_route.odb by hand (``touch``), ``make gds`` then
ran no stage, and ``make signoff-command`` (``--record``) and ``make -k
signoff-scripts`` ran side by side. Commit 5cfb8fd makes the stage date its
copy. Run base-steer ran beside this run throughout.

Stages
------

==================  ==========  ===================================================
Stage               Time (s)    Figures (flow's)
==================  ==========  ===================================================
synthesis           66          56,886 cells without buffers (56,995 before)
global placement    961
detailed placement  538         setup -0.295 after repair
clock tree          872         setup -0.220, hold fast +0.050
global routing      1,336       overflow 0, setup -1.028
detailed routing    2,291       0 markers, setup -0.559, hold fast -0.022
ECO stage           5,064       rounds 1 to 3 worse than 9_route; round 4 crashed
fill and GDS        153
==================  ==========  ===================================================

ECO rounds
----------

The stage's lines::

  eco: 9_route reads a worst slack of -0.5593357046957661 ns and 47 electrical misses
  eco: round 1 reads a worst slack of -0.6642224736013937 ns and 3 electrical misses against -0.5593357046957661 ns and 47 in 9_route
  eco: round 2 reads a worst slack of -0.6279350550598471 ns and 5 electrical misses against -0.5593357046957661 ns and 47 in 9_route
  eco: round 3 reads a worst slack of -0.7246505822731351 ns and 5 electrical misses against -0.5593357046957661 ns and 47 in 9_route
  eco: ROUND 4 FAILED, the stage keeps 9_eco_round_3: flow/eco_round.tcl failed (see build/flow/pex_final/logs/9_eco_round_4.log): child killed: segmentation violation
  eco: the stage keeps 9_route, worst slack -0.5593357046957661 ns, 47 electrical misses
  eco: overflow , router markers 0, antenna nets 1

=====================  ============  ===========  ===========  ==================
Database (extracted)   setup (ns)    hold slow    hold fast    electrical misses
=====================  ============  ===========  ===========  ==================
9_route (kept)         -0.559        +0.044       -0.022       47
round 1                -0.664        -0.433       -0.443       3
round 2                -0.628        +0.087       +0.042       5
round 3                -0.725        +0.082       +0.024       5
=====================  ============  ===========  ===========  ==================

Round 4 crashed in setup repair, in a pin swap that called the global
router's callback (``rsz::SwapPinsMove::swapPins`` to
``grt::GlobalRouter::addDirtyNet``), the stack of runs rel-base-6 and
fin-eco40. The stage chooses by slack while every round misses timing, so
it kept the routed database with no ECO change.

The misses sit in one group. After routing, the two worst groups were
``u_correlator.fill_buffer`` to ``u_correlator.buffer_i`` (14 endpoints,
-0.559 ns) and ``u_lane[0].u_unit.high_iq[0]`` to ``u_lane[0].u_unit.z_q``
(17 endpoints, -0.553 ns). Round 1's setup repair ended at -0.366 ns on its
own estimate with 200 buffers inserted, and read -0.664 ns once extracted.
After round 2 only the lane group missed by more than 0.06 ns (10
endpoints, -0.628 ns; the rest were reset recovery paths of -0.06 ns). In
run fin-eco40 the same stage took a route of -0.618 ns to -0.128 ns in its
first round. The cause of the difference was not found in this run.

Sign-off
--------

The whole sign-off run (``-j 8``, ``--record``) ran from 04:53 to 05:36
beside run base-steer's ECO stage and sign-off::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/flow/pex_base/10_final.def
  FAIL  antenna      0 of 1 items passed, 87 s
          fail nets: 1 nets break an antenna rule: net48590 on Metal4 at fanout48428/A (ratio 374.81, at most 200.00)
  FAIL  electrical   13 of 19 items passed, 278 s
          fail slew/func/slow_1p08V_125C: 5 pins over; worst u_steering.u_ram.u_macro/A_ADDR[5] 1.236 ns (at most 0.5952)
  FAIL  slack        35 of 42 items passed, 311 s
          fail setup/func/slow_1p08V_125C: -0.55918 ns (at least 0), u_correlator.fill_buffer_reg/Q to u_correlator.buffer_i[1][144]_reg/D; 56 of 16609 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.056554 ns (at least 0), cir_data[52] to u_ingress.config_value[52]_reg/D; 85 of 16599 endpoints miss
  OPEN  clocks       14 of 16 items passed, 438 s
          fail slew/func/typ_1p20V_25C: 561.79 ps (at most 150), u_record.u_fifo.rd_data[18]_reg/CLK; 48 of 8050 pins over
  PASS  drc          3 of 3 items passed, 2591 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL pex_final (not signed off): 25 passed; failed: frozen, antenna, slack, electrical; open: clocks; not applicable: lock, levels, faults, record

Hold misses at every corner in both modes (worst -0.0607 ns in shift at
the fast corner), and the electrical misses are the same 5 pins at every
corner. Every other check passed: rebuilt, design, size, bench, placement,
structure, crossings, grid, coverage, equiv, macros, parasitics, corners,
exceptions, constrained, sdc, power, routing, lvs, ir, gatesim, rtl,
mutants, drc and goals (the die area now within the locked range).

``frozen`` compares the final's pins and outline with the base's routed DEF,
which this clone did not build. With run base-steer's
``10_final.def`` copied into the clone, ``signoff run --only frozen`` (own
``--out``) passed, 2 of 2 items. After the run, the misses were listed in
signoff/pending under narrowed keys. A second whole run on the same database and views, with the pending rows
of this run and ``--record`` (``signoff run`` called directly, with its own
``--out``), read::

  SIGNOFF OPEN pex_final (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: lock, levels, faults, record

Its ``frozen`` check passed (2 of 2) with run base-steer's DEF in the clone.


Own scripts
-----------

``make -k signoff-scripts`` ran beside the sign-off command and ended
with status 2:

- floorplan check: passes at the start (53.26%, target 52% within 2
  points) and on the placed database (59.13%), and fails on the final
  database (63.55%, at most 62%); its self-test caught every damaged copy;
- clock check: fails both targets, and its self-test passes::

    FAIL register_skew: clk_core skew over 7965 registers 0.717 ns at the slow corner, target 0.30 ns (0 registers with useful skew apart)
    FAIL sram_clock_lead: 1 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers {u_bank[0].u_ram[0].u_macro/B_CLK -0.101 ns}

- scan shift: ``scan shift: PASS, 8 chains``; its self-test passes;
- reset simulation: ``reset x: PASS, 4 outputs``; its self-test passes.

Not done
--------

- No attempt to repair the lane group by hand, and no second run of the
  ECO stage: the session's time was spent on the base revision's rebuild
  and on this run's sign-off.
- ``make signoff`` for both levels in one invocation.
