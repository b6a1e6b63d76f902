Run final-rebuild: the final revision laid out again from the mended steering write
===================================================================================

Why
---

Commit caac6df changes the steering table's write registers in both
revisions (see runs/base-rebuild.rst), so the final revision was laid out
again from synthesis in a clone of its own, beside run base-rebuild, at 7
threads. Its floorplan takes the base's pins from the clone's own base
floorplan.

Run
---

A clone of main at caac6df, pulled to e5bb736 during global placement::

  make RUN=pex_final FLOW_THREADS=7 ROUTE_DESPITE_GLOBAL=1 gds

==================  ==========  ===================================================
Stage               Time (s)    Figures (flow's)
==================  ==========  ===================================================
synthesis           62          56,987 cells without buffers
global placement    1,107
detailed placement  645         setup -0.055 after repair
clock tree          569         setup +0.019, hold slow +0.058, fast +0.050
global routing      825         overflow 0, setup -0.948
detailed routing    2,319       0 markers, setup -0.220, hold slow -0.140, fast -0.100
==================  ==========  ===================================================

After global routing the worst group was lane 1's ``low_qq`` to ``z_i``
(-0.948 ns, 18 endpoints); on placement estimates of the same database that
path kept +0.081 ns, with the ``z_i`` registers beside their adder at
(1897, 552) um, so the loss came from the routed wires. Detailed routing
ended at -0.220 ns with 33 register clock pins over the ECO stage's bound
(0.225 ns at the slow corner).

ECO stages
----------

1. Commit e5bb736: stopped in round 1 when commit 5c9d670 came (see run
   base-rebuild).
2. Commit 5c9d670. The clock tree had put clk_host's leaf buffers up to
   1,000 um from their registers; round 1 moved 13 of them, by 211 to
   1,000 um, to their registers. Rounds -0.269 and -0.108 ns, with 15 record FIFO clock
   pins at 0.230 to 0.281 ns in both and hold at -0.126 ns after round 1.
   The moved leaf buffers took 0.40 to 0.77 ns of slew at their inputs over
   800 to 1,000 um of wire from their parents. Stopped in round 3.
3. Commit 02d5b3a puts a repeater at the midpoint of such a wire. Round 1
   read -0.135 ns; the leaf inputs came to 0.09 to 0.11 ns, but the same 15
   pins read 0.227 to 0.293 ns: the tree's dummy loads (clkload608 and
   clkload613, sg13g2_inv_1) had stayed at the leaf buffers' old places, and
   the leaf nets ran back to them (0.35 pF of wire on
   clknet_4_1_0_clk_host). Stopped in round 2; its log was overwritten by
   the next start.
4. Commit bb15e3b moves the dummy loads with their buffer (a trial on the
   routed database read at most 0.152 ns at any register clock pin on
   estimates). A first start of this stage ran 20 s at 02d5b3a, since the
   clone had not been pulled, and was stopped. The stage ran with
   ``ECO_ROUNDS=2``, so that its sign-off could end within the session:
   rounds -0.136 and -0.117 ns, 0 electrical misses in both (the 15
   clock pins came under the stage's bound), hold met after round 2
   (+0.044 ns at the fast corner); the stage kept round 2 (stage 2,778 s,
   fill 133 s, GDS 12 s). Round 2 took out 20 of 26 chained
   rebuffer cells. Its worst paths on its own session were recovery paths
   from the ``rst_core_n`` port (-0.122 ns), which it times through the
   test-mode bypass.

Then::

  make RUN=pex_final ECO_ROUNDS=2 views views-update
  signoff run signoff/pex_final.toml --only slack,clocks,electrical,antenna -j 4 --out build/signoff/pex_final-only

That run failed electrical and clocks only on three pending rows under
which nothing failed any more (the steering SRAM's inputs, clock-pin slew,
clk_host port skew), and read setup -0.054149 ns on one endpoint. The three
rows were removed and the setup row rewritten in the clone's pending list;
the frozen check's base DEF was run base-rebuild's (stage 2). Then
``make signoff-command`` (``--record``) and ``make signoff-scripts`` ran
side by side, each with ``ECO_ROUNDS=2``.

Sign-off
--------

The whole run ran from 17:41 to 18:28::

  OPEN  slack        41 of 42 items passed, 225 s
          fail setup/func/slow_1p08V_125C: -0.054149 ns (at least 0), u_refine.refine_next_valid_reg/Q to u_correlator.u_clock_gate.u_cell/GATE; 1 of 16609 endpoints miss, by 0.05415 ns in all
  PASS  clocks       16 of 16 items passed, 408 s
  PASS  frozen       2 of 2 items passed, 486 s
  PASS  drc          3 of 3 items passed, 2752 s
  SIGNOFF OPEN pex_final (not signed off): 29 passed; open: slack; not applicable: lock, levels, faults, record

Its figures: setup -0.054149 ns, hold +0.047123 ns; clock-pin slew
96.674 ps at the typical corner (0 of 8,050 pins over); port-register
skew 0.23705 ns on clk_core and 0.25612 ns on clk_host; the worst SRAM
input pin 0.4378 ns (at most 0.5952; 1.214 ns in run final-ecofix); IR
drop 0.070% on VSS and 0.063% on VDD; no antenna net; DRC and LVS clean;
cell area 1,255,970 um2, 96.3 mW.

Own scripts
-----------

``make -k signoff-scripts`` ended with status 2:

- floorplan check: 53.27% at the start (target 52% within 2 points) and
  59.04% placed pass; on the final database 63.73% placed with repair
  buffers, over its bound of 62%, fails;
- clock check::

    FAIL register_skew: clk_core skew over 7947 registers 0.731 ns at the slow corner, target 0.30 ns (18 registers with useful skew apart)
    FAIL sram_clock_lead: 3 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers {u_bank[1].u_ram[0].u_macro/A_CLK -0.204 ns} {u_bank[1].u_ram[1].u_macro/A_CLK -0.196 ns} {u_bank[1].u_ram[1].u_macro/B_CLK -0.196 ns}

- scan shift (8 chains) and the reset simulation pass; every self-test
  passes.
