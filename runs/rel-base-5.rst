Run rel-base-5: the base through the ECO stage with useful skew, views and a recorded sign-off run
===================================================================================================

Setup
-----

A clone whose build folder held run rel-base-2's stages up to detailed
routing (``2_floorplan`` to ``9_route``), checked out at commit 5eb0f26,
then a shell script (not committed) that ran, in order:

1. ``make RUN=pex_base FLOW_THREADS=8 ROUTE_DESPITE_GLOBAL=1 gds views``;
2. ``make RUN=pex_base views-update`` and a commit of the rebuilt views in
   the clone, so that sign-off's ``rebuilt`` check compares the views with
   the layout that they were written from;
3. ``make -k RUN=pex_base FLOW_THREADS=8 ROUTE_DESPITE_GLOBAL=1
   SIGNOFF_FLAGS=--record signoff-command signoff-scripts``: the whole
   sign-off run with ``--record``, then every own script.

Three starts. The first (commit c57ed19, 15:26) was stopped in its first
ECO round, when its useful skew step delayed six port registers
(``u_ingress.config_value``; see runs/useful-skew.rst); commit 5eb0f26
leaves port registers alone. The second (15:52) was stopped at once,
because commit d310e5a had changed ``flow/global_place.tcl`` (a density
limit for the final revision only) and make began to place the base
again. The change leaves the base's placement as it was, so the clone's
placed and routed databases were kept: their dates were set after their
stamps (``touch`` in stage order), and make then restarted at the ECO
stage, whose scripts had changed. The third start (15:53) is the run.
While the ECO stage ran, the base's pending row on setup was removed in
the clone (commit bbb7bdb there, the same change as main's bf40d72),
since the kept round's extraction read setup met and sign-off fails a
pending row with nothing under it.

ECO stage (``logs/9_eco.log``)
------------------------------

::

  eco: 9_route reads a worst slack of -0.6406644285310006 ns
  eco: round 1 starts at setup -0.641 ns, hold -0.005 ns
  round 1: useful skew on 29 failing endpoint registers
  510 nets rerouted for 95 new cells
  eco: round 1: overflow 0, router markers 0, antenna nets 0
  eco: round 1 reads a worst slack of -0.1297761934648052 ns against -0.6406644285310006 ns in 9_route
  eco: round 2 starts at setup -0.130 ns, hold 0.032 ns
  round 2: useful skew on 1 failing endpoint registers
  eco: round 2 reads a worst slack of -0.09067857832384962 ns against -0.1297761934648052 ns in 9_eco_round_1
  eco: round 3 starts at setup -0.091 ns, hold 0.050 ns
  round 3: useful skew on 1 failing endpoint registers
  eco: round 3 reads a worst slack of 0.023248070793151124 ns against -0.09067857832384962 ns in 9_eco_round_2
  eco: the stage keeps 9_eco_round_3, worst slack 0.023248070793151124 ns
  eco: overflow 0, router markers 0, antenna nets 0

Round 3's extraction: setup +0.0232 ns, hold +0.0930 ns slow and +0.0293
ns fast. Each round routed to no marker (round 1: 3,361 first-pass
markers, then 28 antenna nets and 48 diodes; rounds 2 and 3: 922 and 638,
then 6 and 4 diodes) and left no antenna net.

Useful skew, by round (each line as the round printed it; port registers
left alone: ``u_ingress.config_value[1]``, ``[2]``, ``[3]``, ``[5]``,
``[7]``, ``[22]`` and ``[23]``, all in round 1)::

  round 1: u_correlator.low_i[3][19]    sg13g2_dlygate4sd3_1  D setup -0.359 to 0.174, launched 3.089 to 2.489, D hold 1.092 to 0.836
           u_lane[2].u_unit.z_i[16]      sg13g2_dlygate4sd2_1  D setup -0.199 to 0.058, launched 6.378 to 6.100, D hold 0.255 to 0.253
           u_winner.best_word[34]        sg13g2_dlygate4sd2_1  D setup -0.194 to 0.052, launched 6.238 to 5.968, D hold 0.263 to 0.193
           u_lane[2].u_unit.z_i[13]      sg13g2_dlygate4sd2_1  D setup -0.191 to 0.074, launched 6.357 to 6.067, D hold 0.266 to 0.265
           u_winner.best_word[51]        sg13g2_dlygate4sd2_1  D setup -0.180 to 0.071, launched 5.883 to 5.608, D hold 0.251 to 0.171
           u_winner.best_word[3]         sg13g2_dlygate4sd2_1  D setup -0.196 to 0.071, launched 5.700 to 5.404, D hold 0.263 to 0.198
           u_lane[2].u_unit.z_i[2], [6], [7], [1], [12]  sg13g2_dlygate4sd2_1  D setup -0.149 to -0.161, to 0.094 to 0.119
           u_lane[2].u_unit.z_i[10]      sg13g2_dlygate4sd1_1  D setup -0.142 to 0.052
           u_winner.best_y_q[2], [3], [7], [10], [12], best_y_i[3], [5], [7], [9],
           best_word[33], [37], [39], [55]  sg13g2_dlygate4sd1_1  D setup -0.089 to -0.049, to 0.089 to 0.131,
                                                                  D hold at least 0.128
           u_subtract.channel_coef[1].coef_copy[0]  sg13g2_buf_1  D setup -0.036 to 0.050, launched 0.281 to 0.192
           u_subtract.product_q[3][22]   sg13g2_buf_1  D setup -0.024 to 0.055
           u_lane[2].u_unit.z_i[14]      sg13g2_buf_1  D setup -0.030 to 0.063
           u_winner.best_word[7]         sg13g2_buf_1  D setup -0.005 to 0.076
  round 2: u_correlator.acc_i[3][27]    sg13g2_dlygate4sd2_1  D setup -0.130 to 0.122, launched 4.833 to 4.557, D hold 0.296 to 0.295
  round 3: u_correlator.acc_i[1][27]    sg13g2_dlygate4sd1_1  D setup -0.031 to 0.142, launched 4.569 to 4.382, D hold 0.281 to 0.279

(All figures in ns, slow corner, on the round's repair estimate: extracted
parasitics for the nets that the round had not changed.)

Views
-----

``make views`` then ``make views-update`` (17:44 to 17:53); the LEF is
unchanged, the six Liberty views were rebuilt, and the clone committed
them as commit c159838, on top of its pending-list commit bbb7bdb. Both
commits are merged into main.

Whole sign-off run (``signoff run signoff/pex_base.toml -j 8 --record``, 17:54 to 19:12)
----------------------------------------------------------------------------------------

::

  PASS  rebuilt      7 of 7 items passed
  PASS  slack        42 of 42 items passed
  OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_correlator.lane_corr_q[32]_reg/D 2.638 ns (at most 2.507),
             _57515_/Y 2.623 ns (at most 2.507)
  OPEN  clocks       13 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk_core: 0.53308 ns (at most 0.5), u_ingress.config_value[5]_reg/CLK at 3.21,
             mean 2.677; 2 of 217 port registers over
        fail slew/func/typ_1p20V_25C: 180.49 ps (at most 150), u_correlator.lane_corr_q[32]_reg/CLK; 2 of 7305 pins over
  PASS  routing      6 of 6 items passed
  PASS  gatesim, lvs, ir, mutants, rtl, equiv, crossings, exceptions, constrained, sdc, power, macros, grid, ...
  PASS  drc          3 of 3 items passed, 4129 s
  OPEN  goals        4 of 5 items passed   (die_area_um2/min: the locked range misstates the outline; pending)
  figures: ... setup_slack_ns=0.023296 hold_slack_ns=0.020076 power_mw=91.777 wire_length_um=4.1047e+06 ...
  SIGNOFF OPEN pex_base (not signed off): 26 passed; open: clocks, electrical, goals;
  not applicable: lock, frozen, levels, faults, record

The command wrote its figures to ``runs/signoff.csv`` (committed with
this record). ``lock`` had nothing to compare in the clone.

==================================  ================  ================
Figure (sign-off)                   rel-base-3        rel-base-5
==================================  ================  ================
verdict                             FAIL, 25 passed   OPEN, 26 passed
setup WNS, slow corner (ns)         -0.37077          +0.023296
failing setup endpoints             10                0
hold WNS (ns)                       met               +0.020076
clock-pin slew, typical (ps)        215.78 (3 pins)   180.49 (2 pins)
clk_core port-register skew (ns)    0.54044           0.53308
data-pin slew, slow (ns)            2.796 (2 pins)    2.638 (2 pins)
rebuilt                             FAIL (old views)  PASS
power (mW)                          not recorded      91.777
==================================  ================  ================

The remaining electrical miss and one of the two clock-slew pins are the
same register, ``u_correlator.lane_corr_q[32]`` at (1351, 410) um, across
an SRAM row from its D driver ``_57515_`` (1350, 671) and its leaf clock
buffer (1368, 690): both nets go round the SRAM (0.20 and 0.18 pF of
wire). The round's step for far clock pins gave its neighbour on the same
leaf net, ``buffer_i[1][60]``, a buffer (``eco_clock_sink_3_251197``) and
not it; why was not examined. The port-register skew is the tree's (see
runs/useful-skew.rst, signoff-xh).

Own scripts (``make signoff-scripts``)
--------------------------------------

The floorplan and scan check (on the placed and on the final database),
the scan shift simulation and the four-state reset simulation pass, each
with its self-test. The clock check fails, and its self-test passes::

  FAIL register_skew: clk_core skew over 7220 registers 0.803 ns at the slow corner, target 0.30 ns
  FAIL sram_clock_lead: 2 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers
       {u_bank[0].u_ram[1].u_macro/A_CLK -0.001 ns} {u_bank[0].u_ram[1].u_macro/B_CLK -0.001 ns}

The skew includes the 31 registers delayed on purpose (up to about 0.5 ns,
``sg13g2_dlygate4sd3_1`` on ``low_i[3][19]``); the SRAM pins are 1 ps late.
Both stand in ``signoff/pending`` under ``clock_check``.
