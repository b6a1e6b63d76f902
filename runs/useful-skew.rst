Useful skew in the ECO rounds: analysis, harness tests and trial eco-xh
=========================================================================

What limited the ECO stage
--------------------------

Trial eco-xg's second round (commit c8575b5, run rel-base-2's routed
database) ended at -0.327 ns. Its setup repair had stopped on the same
endpoint that it started from::

     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ... | Worst
    final |       1 |       5 |       83 |      0 |    32 |    +0.0% |   -0.321 | ... | u_correlator.low_i\[3\]\[19\]_reg/D

The worst path, read in the flow's session on that round's SPEF files
(``report_checks -format full_clock_expanded``)::

  2.929 ^ u_correlator.channel_coef[3].coef_copy[1]_reg/CLK   (launch clock, 14 levels)
  9.988 ^ wire37049/X (sg13g2_buf_8)   0.322 pF to the D pin
 10.202 ^ u_correlator.low_i[3][19]_reg/D
 10.449 ^ u_correlator.low_i[3][19]_reg/CLK via clock_sink_66   (capture clock)
  -0.327   slack (VIOLATED)

  report_checks -from low_i[3][19]_reg/CLK:      u_correlator.acc_i[3][27]_reg/D  3.076 (MET)
  report_checks -to   coef_copy[1]_reg/D:        2.357 (MET)

The capture clock arrives 0.49 ns earlier than the launch clock (both
behind the correlator's clock gate, split at
``clkbuf_0_u_correlator.gated_clk``; about 0.13 ns of that is the 5% OCV
on the 1.06 to 1.41 ns of unshared tree), while every path that the
capture register launches keeps 3.08 ns. The last net is the known detour
round an SRAM row (322 fF). Setup repair cannot shorten either; delaying
the capture register's clock by about 0.4 ns would meet the path and leave
2.6 ns on the paths that it launches. ``signoff help closing`` (Clock
gates, trunks and fences) names ``insert_buffer -load_pins`` after the
tree, ahead of timing repair, for useful skew.

The step (``skew_failing_endpoints`` in ``flow/eco_round.tcl``)
-----------------------------------------------------------------

Ahead of each round's setup repair, for up to 40 failing setup endpoint
registers, worst first: where the paths that the register launches keep
at least the D pin's shortfall plus twice the setup margin (0.05 ns), and
the D pin's hold keeps the shortfall plus the hold margin, the clock pin
gets a cell of its own, the first of ``sg13g2_buf_1``,
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1`` that meets the D pin's setup with the margin
(or the last that still helps). The cell stays only where the D pin's
setup improves, the launched paths keep the setup margin, the D pin's hold
keeps the hold margin at every corner and the clock pin's slew stays under
0.150 ns at the slow corner. Port registers are left alone (below). Each
skewed register is printed with its cell and its slacks before and after,
so that every skew that the design uses on purpose is listed by path.

Harness tests (the step alone, no routing)
------------------------------------------

In the flow's session on a database and its SPEF files, the step alone,
then the timer's figures (no setup repair, no routing):

============================================================================  =========  ====================================================
Database                                                                      before     after the step
============================================================================  =========  ====================================================
eco-xg round 2 (first version)                                                -0.327 ns  +0.002 ns, TNS 0, 16 registers
rel-base-2's 9_route (first version, run rel-base-5's first start)            -0.641 ns  27 or more registers, six ``config_value``
rel-base-2's 9_route (timing queries for port registers)                      -0.641 ns  -12.823 ns, TNS -59,263 ns (timer left wrong)
rel-base-2's 9_route (port registers found on the netlist, commit 5eb0f26)    -0.641 ns  -0.657 ns, TNS -5.823 ns, 24 registers, 5 left alone
============================================================================  =========  ====================================================

On eco-xg's round 2 the 16 clock pins read 38 to 61 ps of slew on the
estimate, and every D pin kept at least 0.149 ns of hold. The cells chosen
there::

  useful skew: u_correlator.low_i\[3\]\[19\]_reg behind sg13g2_dlygate4sd3_1 ..., D setup -0.327 to 0.205 ns,
               launched paths 3.035 to 2.434 ns, D hold 1.083 to 0.827 ns
  useful skew: u_correlator.acc_i\[3\]\[27\]_reg behind sg13g2_dlygate4sd2_1 ..., D setup -0.179 to 0.072 ns,
               launched paths 4.838 to 4.561 ns, D hold 0.296 to 0.295 ns
  (then u_winner.best_y_q, u_lane[2].u_unit.z_i, u_winner.best_y_i, acc_i[1][27], best_word)

The first version of the step left out only registers with a port on
their own D or Q net. On rel-base-2's routed database it delayed six
``u_ingress.config_value`` registers, whose clock skew against the other
port registers sign-off bounds at 0.5 ns and had read as 0.540 ns in run
rel-base-3: the first start of run rel-base-5 was stopped for that, in
its first round. Port registers were then found with
``find_timing_paths -from [all_inputs -no_clocks] -to`` the D pin (and
from the clock pin to the outputs); after those queries the timer's worst
slack read -12.823 ns where its own path report read -0.657 ns, so that
version was never run in a round. The committed version finds port
registers on the netlist (``port_registers``: from the input ports through
combinational cells to D pins, and from the output ports back to Q pins;
282 registers on that database) and leaves them alone.

On rel-base-2's 9_route the step's worst slack is 16 ps worse than before
it: the worst endpoint there (``acc_i[3][27]`` from ``high_i[3][0]``) is
not skewed, because the paths that it launches lack the slack, and its
capture clock moved a little with the load of the neighbouring pins'
cells. Setup repair then starts from there.

Trial eco-xh: one round with the step on eco-xg's second round
---------------------------------------------------------------

``flow/eco_round.tcl`` of commit c57ed19 (the step without the port
register rule; no port register failed there) as round 3 on trial
eco-xg's second round, 7 threads, 15:34 to 16:27, then
``flow/extract.tcl``. Tool lines (``9_eco_round_3.log``)::

  eco: round 3 starts at setup -0.327 ns, hold 0.049 ns
  round 3: 2 buffers for far register clock pins
  round 3: useful skew on 16 failing endpoint registers
     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
    final |       0 |       0 |        0 |      0 |     3 |    +0.0% |    0.054 |        0.0 |        0.0 |      0 | u_correlator.high_i\[3\]\[19\]_reg/D
  (hold repair: 5 buffers, hold WNS 0.052 ns on the estimate)
  88 nets rerouted for 29 new cells
      Completing 100% with 661 violations.   (then 99, 67, 0)
  [INFO ANT-0002] Found 4 net violations.
  [INFO GRT-0015] Inserted 6 diodes.
      Completing 100% with 303 violations.   (then 25, 0)
  [INFO GRT-0015] Inserted 2 diodes.
      Completing 100% with 224 violations.   (then 28, 5, 0)
  [INFO ANT-0002] Found 0 net violations.
  eco: round 3: overflow 0, router markers 0, antenna nets 0

Extracted (``9_eco_round_3.slack``, the extraction's own timing, which
the stage ranks its rounds by):

===================================  ==============  ==============
Figure                               eco-xg round 2  eco-xh round 3
===================================  ==============  ==============
setup WNS, slow corner (ns)          -0.327          +0.055
hold WNS, slow corner (ns)           +0.097          +0.096
hold WNS, fast corner (ns)           +0.024          +0.025
router markers                       0               0
antenna nets                         0               0
===================================  ==============  ==============

What it gained: the first database of the base whose extracted setup and
hold are met at both corners (the flow's extraction equalled sign-off's
within 1 ps on run rel-base-3's kept round). After the step, setup repair
found nothing to repair but three pin swaps. The round is a trial on a
database made by hand from three separate processes (eco-xg's rounds 1
and 2 at commit c8575b5, this round at c57ed19), not a make run; run
rel-base-5 makes the same stage from make. The database was then filled,
streamed to GDS and given a partial sign-off run (below).

Partial sign-off run signoff-xh on trial eco-xh
-----------------------------------------------

The round's database as the stage's result (``9_eco.odb`` and its SPEF
files copied from round 3 by hand), then ``flow/finish.tcl`` and
``flow/gds.py``, then ``signoff run signoff/pex_base.toml --only
slack,clocks,electrical,routing,antenna,parasitics -j 6`` (16:34 to
16:42)::

  PASS  antenna      1 of 1 items passed
  OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_correlator.buffer_i[1][6]_reg/D 2.598 ns (at most 2.507),
             _60096_/Y 2.591 ns (at most 2.507)
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row pex_base:slack: remove the row
  PASS  routing      6 of 6 items passed
  OPEN  clocks       13 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk_core: 0.54378 ns (at most 0.5), u_ingress.config_value[5]_reg/CLK at 3.223,
             mean 2.68; 2 of 217 port registers over
        fail slew/func/typ_1p20V_25C: 227.02 ps (at most 150), u_correlator.lane_corr_q[32]_reg/CLK; 2 of 7305 pins over
  figures: wire_length_um=4.1069e+06 period_ns=8.0128 setup_slack_ns=0.054696 hold_slack_ns=0.02011
  SIGNOFF FAIL pex_base (not signed off): 3 passed; failed: slack; open: clocks, electrical

Sign-off reads setup +0.0547 ns and hold +0.0201 ns: the slack check's
only failure is the pending row that no longer has a miss under it. The
useful skew left the port registers' skew where run rel-base-3 had it
(0.540 there, 0.544 ns here), since it leaves port registers alone.

The remaining misses, read in the flow's session on the same SPEF files:

- Electrical: ``_60096_`` (``sg13g2_o21ai_1``) drives 0.173 pF to
  ``u_correlator.buffer_i[1][6]``'s D pin, slew 2.591 ns. The round's
  slew repair ran on Steiner estimates before the round routed that net;
  nothing repairs after the route.
- Port skew: ``u_ingress.config_value[5]``'s clock runs through
  ``clkbuf_5_1_0_clk_core_regs`` and ``clkbuf_7_4_0_clk_core_regs``
  (``sg13g2_buf_8``, driving 0.348 and 0.334 pF at the slow corner) and
  then ``clkbuf_leaf_11_clk_core_regs``, which takes 0.537 ns for a
  0.048 pF load at (143, 346) um: about 0.5 ns more than the same three
  levels on the launch branch of its worst path (0.17, 0.21 and 0.16 ns).
  Sign-off measures the register 0.544 ns after the port registers' mean;
  the tree's long upper nets near the block's west edge make it late, and
  no ECO step touches the tree's upper levels.
- Clock-pin slew: ``u_correlator.lane_corr_q[32]`` at (1360, 410) um
  hangs on ``clknet_leaf_248_u_correlator.gated_clk``, whose driver sits
  at (1368, 690) um across an SRAM row: 0.202 pF of wire and 0.294 ns of
  slew at the slow corner. The rounds' step for far register clock pins
  should have given it a buffer of its own (one of its buffers,
  ``eco_clock_sink_3_251804`` at (1380, 429) um, hangs on the same net);
  why it did not was not examined.
