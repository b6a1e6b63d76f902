Run base-rebuild: the base revision laid out again from the mended steering write
==================================================================================

Why
---

Commit caac6df loads the steering table's write address and data registers
from the skid buffer's head STEER decode instead of from ``pop_config``,
which the core reset clears between clock edges. The netlist of both
revisions changes, so both were laid out again from synthesis, each in a
clone of its own, side by side at 7 threads (run final-rebuild ran beside
this one).

Run
---

A clone of main at caac6df, pulled to e5bb736 during global placement (that
commit changes only ``flow/eco_round.tcl``, an input of the ECO stage alone).
Synthesis through detailed routing ran once::

  make RUN=pex_base FLOW_THREADS=7 ROUTE_DESPITE_GLOBAL=1 gds

==================  ==========  ===================================================
Stage               Time (s)    Figures (flow's)
==================  ==========  ===================================================
synthesis           60          52,432 cells without buffers
global placement    1,094
detailed placement  421         setup -0.075 after repair, hold slow -0.636 (before CTS)
clock tree          613         setup -0.348, hold slow +0.060, fast +0.050
global routing      1,258       overflow 0, setup -1.542
detailed routing    1,923       0 markers, setup -0.798, hold slow -0.112, fast -0.078
==================  ==========  ===================================================

The worst groups after detailed routing were ``u_correlator.high_i`` and
``low_i`` to ``acc_i`` (-0.798 ns) and ``u_correlator.stage4_valid`` to
``acc_i`` and ``acc_q`` (62 and 60 endpoints).

ECO stages
----------

The ECO stage ran four times from the same routed database, each time with
the stage of a later commit; make reran only the stage, since only its
inputs had changed.

1. Commit e5bb736 (SRAM input pins buffered next to the SRAM, leaf clock
   buffers moved in both revisions). Round 1 read -0.145 ns with
   ``u_bank[0].u_ram[1]``'s A_CLK and B_CLK at 0.66 ns (limit 0.5952): the
   round sized their driver clkbuf_7_5_0_clk_core_regs (an sg13g2_buf_8,
   238 um away, with four leaf buffers beyond the SRAM) up to
   sg13g2_buf_16, legalization found room for it only 117.8 um away, and
   the round put the old cell back. The stage was stopped in round 2.
2. Commit 5c9d670 gives such pins a buffer of their own outside the SRAM's
   edge when their driver stands over 100 um away. Rounds -0.220 and
   +0.020 ns (hold +0.049 ns), met after 2 rounds in 2,183 s. A run of the
   command's timing groups (``--only slack,clocks,electrical,antenna``)
   passed all four (setup +0.02068 ns, hold +0.018794 ns). The clone was
   kept unchanged as a fallback and copied for the next stages.
3. Commit 02d5b3a (a repeater in front of leaf clock buffers moved over
   400 um, for run final-rebuild's clock pins): rounds -0.147 and +0.024 ns,
   met after 2 rounds (two repeaters, for clkbuf_4_1_0_clk_host, 413 um,
   and wire49219, 632 um). Superseded before its views were built.
4. Commit bb15e3b (the tree's dummy loads move with their leaf buffer):
   rounds -0.152 and +0.026 ns, met after 2 rounds (hold +0.050 ns). A run
   of the command's timing groups failed clocks: clk_host port skew
   0.61287 ns (at most 0.6), u_core_request_sync.q_reg/CLK at 2.126 ns
   against a mean of 1.513 ns. Slack, electrical and antenna passed. The
   cause of that skew was not looked for. With no time left in the session
   for another stage, the layout of commit 5c9d670 (stage 2) went on to
   sign-off; the landed stage therefore does not rebuild it.

Then, in the clone of stage 2 (views built there at 15:44)::

  make RUN=pex_base views views-update
  make -k RUN=pex_base ROUTE_DESPITE_GLOBAL=1 SIGNOFF_FLAGS=--record signoff-command
  make -k RUN=pex_base ROUTE_DESPITE_GLOBAL=1 signoff-scripts

the last two side by side, beside run final-rebuild's sign-off. No base row
was in the clone's pending list.

Sign-off
--------

The whole run (``-j 8``, ``--record``) ran from 17:39 to 18:24::

  PASS  slack        42 of 42 items passed, 167 s
  PASS  clocks       16 of 16 items passed, 331 s
  PASS  drc          3 of 3 items passed, 2531 s
  SIGNOFF PASS pex_base: 29 passed; not applicable: lock, frozen, levels, faults, record

Its figures: setup +0.02068 ns, hold +0.018794 ns; clock-pin slew 93.68 ps
at the typical corner (0 of 7,306 pins over 150); port-register skew
0.21672 ns on clk_core (at most 0.5) and 0.57529 ns on clk_host (at most
0.6) at the slow corner; IR drop 0.068% on VSS and 0.059% on VDD; no
antenna net; DRC and LVS clean; cell area 1,164,910 um2, 92.6 mW.

Own scripts
-----------

``make -k signoff-scripts`` ended with status 2, on the clock check alone:

- floorplan check: 48.75% at the start (target 48% within 1 point),
  54.32% placed, 59.10% on the final database (at most 62%); self-test
  caught every damaged copy;
- clock check::

    FAIL register_skew: clk_core skew over 7165 registers 1.488 ns at the slow corner, target 0.30 ns (56 registers with useful skew apart)
    FAIL sram_clock_lead: 2 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers {u_bank[0].u_ram[1].u_macro/A_CLK -0.110 ns} {u_bank[0].u_ram[1].u_macro/B_CLK -0.110 ns}

  The two late pins are those that stage 2 gave a buffer of their own;
  its self-test passes;
- scan shift: ``scan shift: PASS, 8 chains``; self-test passes;
- reset simulation: ``reset x: PASS, 4 outputs``; self-test passes.

The base is therefore not signed off.
