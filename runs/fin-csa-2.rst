Run fin-csa-2: the final revision's ECO stage, views and sign-off
=================================================================

Why
---

Run fin-csa built the final revision on its carry-select RTL (commit 64b6e39)
through detailed routing and the ECO stage, but its fill stage failed its
supply check for the put-back orientation that commit b5720bf corrects
(runs/fin-csa.rst, runs/rel-base-6.rst). Nothing that the stages through
detailed routing read has changed since 64b6e39.

Run
---

Run fin-csa's clone was brought to commit 9aff9a6 (``git pull``) and the steps
of ``make signoff-level`` for ``pex_final`` were run again at
``FLOW_THREADS=7``, beside run rel-base-7: ``make gds views``, ``make
views-update`` with the new views committed in the clone, and, once run
rel-base-7 had written the base's final DEF (which the ``frozen`` check
compares with) and it had been copied into the clone's base folder, ``make -k
signoff-command signoff-scripts`` with ``SIGNOFF_FLAGS=--record``. The
stamps of synthesis through detailed routing were equal before and after, so
the ECO stage and every stage after it ran again. The clone's base folder held
only the base's synthesis and floorplan (for the pins), as in run fin-csa.

ECO rounds
----------

::

  eco: 9_route reads a worst slack of -0.6177210029444226 ns and 43 electrical misses
  round 1: 14 buffers for far register clock pins
  round 1: useful skew on 31 failing endpoint registers
  eco: round 1 reads a worst slack of -0.253210792833599 ns and 1 electrical misses against -0.6177210029444226 ns and 43 in 9_route
  round 2: useful skew on 15 failing endpoint registers
  eco: round 2 reads a worst slack of -0.06914025103697609 ns and 1 electrical misses against -0.253210792833599 ns and 1 in 9_eco_round_1
  round 3: useful skew on 3 failing endpoint registers
  eco: round 3 reads a worst slack of -0.0681765774243469 ns and 1 electrical misses against -0.06914025103697609 ns and 1 in 9_eco_round_2
  eco: ROUND 4 FAILED, the stage keeps 9_eco_round_3: flow/eco_round.tcl failed (see build/flow/pex_final/logs/9_eco_round_4.log): child killed: segmentation violation
  eco: the stage keeps 9_eco_round_3, worst slack -0.0681765774243469 ns, 1 electrical misses

=====================  ==========  ==========  ==========  ==================
Database (extracted)   setup (ns)  hold slow   hold fast   electrical misses
=====================  ==========  ==========  ==========  ==================
9_route                -0.618                  -0.129      43 (clock pins)
fin-csa round 4        -0.069                  +0.038      1
round 1                -0.253      +0.014      -0.070      1 (clock pin)
round 2                -0.069      +0.006      +0.013      1 (clock pin)
round 3 (kept)         -0.068      +0.046      +0.038      1 (clock pin)
round 4                (crashed)
=====================  ==========  ==========  ==========  ==================

Round 4 stopped in OpenROAD's setup repair, this time in a sizing move::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
   6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

A failed round ends the stage's rounds, so no round 5 ran. The fill stage's
supply check then passed (``All shapes on net VDD are connected``, and VSS).

The remaining setup miss
------------------------

All five failing endpoints start at ``u_correlator.fill_buffer`` and end at
``u_correlator.buffer_i[1][*]``; the correlator's RTL is the frozen base's,
and the base meets this path. From round 3's report (flow's extraction)::

  3.123 ^ clkbuf_leaf_75_clk_core_regs/X (sg13g2_buf_8)
  3.469 v u_correlator.fill_buffer_reg/Q (sg13g2_sdfrbpq_1)
  5.774 ^ _058981_/X (sg13g2_or4_2)
  6.528 ^ fanout41054/X (sg13g2_buf_1)
  7.321 ^ fanout41053/X (sg13g2_buf_1)
  ...
  9.832 ^ fanout41037/X (sg13g2_buf_1)
  10.172 ^ u_correlator.buffer_i[1][55]_reg/D (sg13g2_sdfrbpq_1)
  10.672 ^ u_correlator.buffer_i[1][55]_reg/CLK, through clkbuf_leaf_231_u_correlator.gated_clk

Two causes add up:

- Clock: the launch register's leaf arrives at 3.123 ns, and the capture
  registers' gated leaf at 2.659 ns (10.672 - 8.013), so 0.46 ns of skew
  works against the path. The useful-skew step delays capture clocks only,
  and round 3 gave it to three winner registers, not to these: the step
  passes over, without a line in the log, a register whose launched paths or
  D-pin hold lack the room, and which of the two held here was not read. Trial cts-balance (runs/cts-balance.rst) narrows the tree's spread,
  but was not run on the final revision.
- Data: seven ``sg13g2_buf_1`` fanout buffers in a chain with 0.43 to 0.68 ns
  of slew. Setup repair upsized ``fanout41053`` in round 1, and the round put
  it back, because legalization took the larger cell 31.2 um away (limit 30
  um) in the full correlator area::

    legalization took resized fanout41053 31.2 um away: back to sg13g2_buf_1 at its place

  Rounds 2 and 3 upsized and put it back again (34.3 um each time).

Sign-off
--------

The views were rebuilt and committed in the clone (commit 105c35d in main
carries the same files). The first whole sign-off run, recorded with
``--record``, gave::

  PASS  rebuilt      7 of 7 items passed, 2 s
  OPEN  slack        41 of 42 items passed, 472 s
          fail setup/func/slow_1p08V_125C: -0.068157 ns (at least 0), u_correlator.fill_buffer_reg/Q to u_correlator.buffer_i[1][55]_reg/D; 5 of 16607 endpoints miss, by 0.1567 ns in all
  PASS  frozen       2 of 2 items passed, 576 s
  OPEN  clocks       14 of 16 items passed, 660 s
          fail slew/func/typ_1p20V_25C: 230.65 ps (at most 150), u_subtract.channel_coef[1].coef_copy[7]_reg/CLK; 1 of 8049 pins over
  PASS  drc          3 of 3 items passed, 4678 s
  FAIL  rtl          7 of 8 items passed, 2374 s
          fail pending/*: nothing fails under the pending row pex_final:rtl: remove the row
  SIGNOFF FAIL pex_final (not signed off): 26 passed; failed: rtl; open: slack, clocks, goals; not applicable: lock, levels, faults, record

The rtl check now passes on the final's layout: its failure is the pending
row that fin-second's miss had left, which sign-off counts against a check
that passes. The row is removed, and a second whole run on the same database
and views, with main's pending list and ``--record``, gave::

  PASS  rtl          7 of 7 items passed, 2386 s
  PASS  drc          3 of 3 items passed, 4010 s
  SIGNOFF OPEN pex_final (not signed off): 27 passed; open: slack, clocks, goals; not applicable: lock, levels, faults, record

Its figures equal the first run's (runs/signoff.csv).

=============================  ==================  ==================
Sign-off figure                fin-second          fin-csa-2
=============================  ==================  ==================
setup slack (ns)               -1.294              -0.068
hold slack (ns)                -0.282              +0.038
clock-pin slew, typical (ps)   573.8 (54 pins)     230.65 (1 pin)
port-register skew (ns)                            0.456
IR drop                                            0.067%
mutants                        83.3%               90.0%
synthesized cells              59,666              59,593
cell area (um2)                1,251,520           1,254,952
wire length (um)               4,461,290           4,307,466
=============================  ==================  ==================

Own scripts (``make signoff-scripts``): the floorplan check passes on the
placed database (53.22% at the start, 58.98% placed) and fails on the final
one (63.67% placed, at most 62%); the scan shift of all eight chains and the
reset simulation pass, with their self-tests. The clock check fails twice::

  FAIL register_skew: clk_core skew over 7915 registers 1.055 ns at the slow corner, target 0.30 ns (49 registers with useful skew apart)
  FAIL sram_clock_lead: 1 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers {u_steering.u_ram.u_macro/A_CLK -0.058 ns}
