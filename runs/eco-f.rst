Trial eco-f: the base's last clock and electrical misses, traced and fixed in the ECO rounds
============================================================================================

Run rel-base-5 (commit c159838) ended SIGNOFF OPEN with clocks and electrical
open. Both were traced on its routed database in the flow's session (its
``9_eco`` database and SPEF files, ``report_checks -format
full_clock_expanded`` and odb queries), then fixed in the ECO rounds' script
(commit 0061dfc) and tried as two more rounds on rel-base-5's third round, in a
clone of commit 0061dfc with rel-base-5's databases copied in (trial eco-f,
8 threads).

Cause 1: legalization took a resized register across an SRAM
------------------------------------------------------------

Sign-off's electrical miss (``u_correlator.lane_corr_q[32]/D``, 2.638 ns of
slew, limit 2.507) and its worst clock pin (180.5 ps at the typical corner,
limit 150) were the same register. Its place and master in each of
rel-base-5's databases:

================  ====================  =================
Database          Master                Place (DBU)
================  ====================  =================
6_detail_place    sg13g2_sdfrbpq_1      1346880 672840
9_route           sg13g2_sdfrbpq_1      1346880 672840
9_eco_round_2     sg13g2_sdfrbpq_1      1346880 672840
9_eco_round_3     sg13g2_sdfrbpq_2      1348800 408240
================  ====================  =================

The third round's setup repair sized it up, and the round's legalization,
with every unchanged cell held, found room for the larger cell only across
``u_bank[1].u_ram[1]``. The round's log::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  max displacement          266.5 u

Its D driver (``_57515_``, 1348800 669060), its clock leaf buffer
(``clkbuf_leaf_248_u_correlator.gated_clk``, 1363680 687960) and its scan
neighbours all stayed above the SRAM. The far-clock-pin step did not serve it
because it runs before repair and legalization in each round.

Fix: ``legalize_changed_cells``. A resized cell that legalization takes more
than 30 um from its place goes back to its old master and place, and the
legalizer runs again with it held. New cells and moved clock buffers that are
taken that far are reported.

Cause 2: a clock buffer across an SRAM from all of its loads
------------------------------------------------------------

Sign-off's port-register skew (0.533 ns on ``u_ingress.config_value[5]``,
limit 0.5) came from the tree above its leaf buffer. The capture clock of its
worst path at the slow corner::

     4    0.345    0.249    0.212   10.259 ^ clkbuf_5_1_0_clk_core_regs/X (sg13g2_buf_8)
     4    0.331    0.196    0.266   10.525 ^ clkbuf_7_4_0_clk_core_regs/X (sg13g2_buf_8)
     8    0.048    0.079    0.535   11.060 ^ clkbuf_leaf_11_clk_core_regs/X (sg13g2_buf_8)

``clkbuf_7_4_0`` stood at (346, 665) um, just above ``u_bank[0].u_ram[1]``
(20 to 706 um by 442 to 662 um), and its four leaf buffers stood in the
channel below that SRAM at (120 to 182, 265 to 344) um. Its net went round the
SRAM (0.331 pF), and the leaves saw 0.567 to 0.571 ns of slew at the slow
corner. Its parent, ``clkbuf_5_1_0``, already reached that channel for two
other loads (``clkbuf_7_6_0`` at (204, 404) um and ``clkbuf_7_7_0`` at
(253, 378) um).

Fix: ``relocate_crossing_clock_buffers``. A clock buffer that stands across a
macro from every one of its loads moves to its loads' centre, where another
load of its input net already lies on that side of the macro. On rel-base-5's
database the step moves exactly this one buffer::

  moved clock buffer clkbuf_7_4_0_clk_core_regs from (346.1, 665.3) to its 4 loads at (147.1, 321.3) um, beside clkbuf_7_6_0_clk_core_regs

The rounds' choice
------------------

rel-base-5's third round met timing, so a further round would have stopped at
once. The rounds now also count electrical misses (``flow/electrical.tcl``):
data pins over 2.3 ns and register clock pins over 0.225 ns at the slow
corner. These bounds are the stage's own, at the slow corner, set from this
database's figures. A round is met only with none. Once timing is met, the
best round is the one with fewer misses. rel-base-5's third round counts 4
data pins and 2 clock pins. The count's parser stops on a line that it cannot
read. It was seen to fail once on a bad input: with ``report_check_types``
replaced by a procedure that reports ``u_x/D   0.750   bad-value   -1.0
(VIOLATED)``, ``electrical_misses`` stopped with ``unparsed line of the slew
report``. That test is not committed.

Rounds 4 and 5
--------------

==============================  ==========  ==========  ===================  ===================
Database                        setup (ns)  hold (ns)   data / clock misses  nets rerouted
==============================  ==========  ==========  ===================  ===================
rel-base-5 round 3 (input)      +0.023      +0.050      4 / 2                (rel-base-5)
eco-f round 4                   -0.076      +0.023      0 / 0                32, 5 new cells
eco-f round 5                   +0.043      +0.023      0 / 0                10, 3 new cells
==============================  ==========  ==========  ===================  ===================

The figures are the extraction's own (``9_eco_round_N.slack`` and
``.electrical``), with hold the worse of the two corners. Round 4 moved
``clkbuf_7_4_0`` and gave two far clock pins a buffer (``lane_corr_q[32]``'s
among them). Its slew repair put 3 buffers on the long D net, and legalization
took two of them 98.2 and 30.8 um from where they were put. It routed clean
(router 524, 16, 6, 0; one antenna net, 2 diodes; then 324, 4, 2, 0) in
1,896 s. The move clocks the registers behind the four leaves about 0.3 ns
earlier, and ``config_value[5]``'s setup fell from +0.288 to -0.076 ns. It is
a port register, so the useful-skew step leaves it alone. Round 5's setup
repair met it with one resize::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.076 | ... | u_ingress.config_value\[5\]_reg/D
    final |       0 |       1 |        0 |      0 |     1 |    +0.0% |    0.050 | ... | u_lane\[2\].u_unit.z_i\[16\]_reg/D

Round 5 added 2 hold buffers and routed clean (57, 2, 1, 0) in 1,126 s. The
eco stage's default is now five rounds (commit 051c6c0).

Partial sign-off run signoff-f
------------------------------

Round 5 filled and streamed (``flow/finish.tcl``, ``flow/gds.py``), then
``signoff run signoff/pex_base.toml --only
slack,clocks,electrical,routing,antenna,parasitics -j 8`` (signoff 1.6d)::

  PASS  antenna      1 of 1 items passed, 128 s
  FAIL  electrical   19 of 20 items passed, 350 s
          fail pending/*: nothing fails under the pending row pex_base:electrical: remove the row
  PASS  parasitics   3 of 3 items passed, 355 s
  PASS  slack        42 of 42 items passed, 355 s
  PASS  routing      6 of 6 items passed, 539 s
  FAIL  clocks       16 of 17 items passed, 577 s
          fail pending/*: nothing fails under the pending row pex_base:clocks: remove the row
  figures: wire_length_um=4.1023e+06 period_ns=8.0128 setup_slack_ns=0.043442 hold_slack_ns=0.018546

Both checks failed only on their pending rows, which were then removed
(commit 3d17842). Sign-off's items against rel-base-5's:

=============================================  ===================  ======================================
Item                                           rel-base-5           eco-f round 5
=============================================  ===================  ======================================
port_skew/func/slow/clk_core (at most 0.5)     0.533 ns             0.265 ns (config_value[19])
slew/func/typ (at most 150 ps)                 180.5 ps, 2 pins     119.5 ps (u_record.u_fifo.rd_data[18])
slew/func/slow, data pins                      2 pins, 2.638 ns     0 pins; worst steering A_DIN[33] 0.473 ns
setup / hold                                   +0.0233 / +0.0201    +0.0434 / +0.0185
=============================================  ===================  ======================================

Whole sign-off run and own scripts
----------------------------------

In the clone, the stages' stamps were set to the present flow files without
running any stage: each stamp target was made in turn and its stage's output
touched after it. ``make gds`` then did nothing. ``make views``, ``make
views-update`` (views committed as db7f128) and then ``make -k RUN=pex_base
ROUTE_DESPITE_GLOBAL=1 SIGNOFF_FLAGS=--record signoff-command
signoff-scripts`` ran from 22:34 to 00:24. The sign-off command's closing
lines::

  PASS  drc          3 of 3 items passed, 4055 s
  OPEN  goals        4 of 5 items passed, 0 s
          fail die_area_um2/min: 3.6609e+06 (at least 3.6609e+06) [open: the locked goal holds the die area to 3,660,891 to 3,660,892 um2, but the outline ...]
  figures: ... power_mw=91.737 period_ns=8.0128 setup_slack_ns=0.043442 hold_slack_ns=0.018546 ... path_turnaround_cycles=65.667
  SIGNOFF OPEN pex_base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, levels, faults, record

Every other check passed, 28 in all, among them slack, clocks, electrical,
routing, antenna, DRC, LVS, IR, rtl, gatesim, mutants, equiv and rebuilt.
The only open item is the locked die-area range. It misstates the outline
and stays in the pending list.

Own scripts (``signoff-scripts``):

- floorplan and scan check: pass, on the start of placement (48.79%) and on
  the final database (58.92% placed, at most 62%), and its self-test catches
  every damage;
- clock check: fails ``register_skew`` (0.803 ns over 7,220 registers at the
  slow corner, target 0.30 ns). ``sram_clock_lead`` now passes: every SRAM
  clock pin is 0 to 0.30 ns ahead of its capture registers. The self-test
  passes;
- scan shift: failed in this make run with ``chain report
  build/flow/pex_base/reports/scan_chains.txt not found``, because the clone
  had been given rel-base-5's databases without its reports. With the
  routed lineage's report copied in from rel-base-5 (global placement wrote
  it), ``make check-scan-shift check-scan-shift-selftest`` passed:
  ``scan shift: PASS, 8 chains`` (1,032 registers on chains 0 to 5, 1,028 on
  chain 6, 85 on chain 7), and the self-test caught its damaged netlists;
- reset simulation: ``reset x: PASS, 4 outputs``, and its self-test passes.

Not run
-------

- The committed ECO stage has not been run from a routed database with its
  new steps in every round. Rounds 1 to 3 here are rel-base-5's, made by the
  script of commit 5eb0f26. A clean build runs all five rounds with the new
  script, and their result may differ.
- No ``make signoff`` from a clean checkout.
