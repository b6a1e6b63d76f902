Run fin-rg: the final revision repaired at global routing despite one overflowed edge, then routed
==================================================================================================

Why
---

Run fin-band (commit d310e5a) reached global routing with the final
revision's band M thinned. It read -1.866 ns before repair and had 1
overflowed edge. The stage repaired only a route without overflow, so it
skipped the repair and stopped there.

Change (commit 4f9ea7c, ``flow/route_global.tcl``): repair at global routing
now goes ahead with up to 10 overflowed gcell edges after the first route.
The detailed routing gate still needs none, and ``ROUTE_DESPITE_GLOBAL=1``
routes anyway. The base's first route has no overflow, so the base is
unchanged.

Run
---

This run used fin-band's clone, checked out at commit 4f9ea7c, with
``make RUN=pex_final FLOW_THREADS=7 route-global``. Only the global routing
stage ran again (4,139 s), beside trial eco-f. From ``logs/8_route_global.log``::

  [INFO RSZ-0034] Found 145 slew violations.
  [INFO RSZ-0038] Inserted 133 buffers in 117 nets.
  [INFO RSZ-0094] Found 1249 endpoints with setup violations.
      final |     158 |    1267 |        0 |      0 |  1516 |    +0.2% |   -1.250 |      -96.1 |      -67.4 |    261 | u_refine.partial\[32\]_reg/D
  [INFO RSZ-0046] Found 342 endpoints with hold violations.
      final |       1 |       7 |            0 |    +0.2% |  -0.353 |  -0.732 | u_host_reset.meta_reg/RESET_B
  antenna repair left for a route without overflow (12)
  overflow 12, setup -1.250 ns against a limit of -0.300 ns

===========================  ==========  ==========
Figure (global route)        fin-band    fin-rg
===========================  ==========  ==========
setup, slow (ns)             -1.866      -1.250
setup TNS, slow (ns)         -419.7      -151.3
hold, fast (ns)              -1.220      -0.174
overflowed edges             1           12
===========================  ==========  ==========

The first two columns of figures are before repair for fin-band and after it
for fin-rg. All 12 overflowed edges are horizontal and lie in the one gcell
column at x 1,555 to 1,562 um, just east of the bank SRAMs' east edge
(1,554.29 um), between y 660 and 843 um, by the steering SRAM's west end.
Each is over by one track. The worst endpoint is in the refinement
(``u_refine.partial[32]``, DR-32), as in runs fin-first and fin-second.

Detailed routing
----------------

``make RUN=pex_final FLOW_THREADS=7 ROUTE_DESPITE_GLOBAL=1 route`` in the same
clone.
It ran from 22:00 to 23:32 (5,525 s, 7 threads, beside trial eco-f's
whole sign-off run). The router's first pass found 26,281 markers, then
7,844, and reached 0. One antenna round put diodes on 109 nets and routed
again (217, 17, 1, 1, 0 markers). Its check then still found 3 nets::

  [INFO ANT-0002] Found 3 net violations.
  detailed route markers 0

On the stage's extraction (slow and fast corners)::

  setup_wns_slow_ns -1.066
  setup_tns_slow_ns -74.662
  hold_wns_slow_ns -0.102
  hold_wns_fast_ns -0.067
  clk_core   slow       2.554     2.794     3.361     0.807     7964

==========================  ==================  =================
Figure (routed, extracted)  fin-second          fin-rg
==========================  ==================  =================
setup, slow (ns)            -1.294 (sign-off)   -1.066 (flow)
hold (ns)                   -0.282 (sign-off)   -0.102 (flow)
router markers              0                   0
antenna nets                1 (sign-off)        3 (flow)
==========================  ==================  =================

The flow's extraction and sign-off's differ by 1 ps on the base (run
rel-base-5), so the two columns compare. fin-rg has not been signed off.
The stage's slew report shows the clk_host synchronizers' clock pins
(``u_core_request_catch``, ``u_host_reset``, ``u_core_request_sync``) at
1.49 ns against the flow's 0.75 ns limit.

ECO stage
---------

``make RUN=pex_final FLOW_THREADS=8 ROUTE_DESPITE_GLOBAL=1 ECO_ROUNDS=2 gds``
ran from 23:40 to 01:26 in the same clone. The clone was still at commit
4f9ea7c, so this used the ECO script from before trial eco-f's steps: no
clock-buffer move, no legalization guard and no electrical counts.

==========================  ==========  ===========  ===========  ==============
Database (extracted)        setup (ns)  hold slow    hold fast    nets rerouted
==========================  ==========  ===========  ===========  ==============
9_route                     -1.066      -0.102       -0.067       (routing stage)
round 1                     -2.132      -0.081       -0.250       1,064, 175 new cells
round 2                     -0.810      +0.118       -0.050       536, 54 new cells
==========================  ==========  ===========  ===========  ==============

The stage kept round 2::

  eco: the stage keeps 9_eco_round_2, worst slack -0.8102647671046238 ns

In round 1, ten far register clock pins got buffers, four registers got
useful skew, and routing was clean. But a rerouted net lost 2.7 ns: in
round 1's worst path, ``wire42916`` (``sg13g2_buf_8``) drives 0.987 pF to
``wire42915``, 2.683 ns, on the way from ``u_subtract.held_z_q[0][10]`` into
``u_subtract.product_q[0][21]`` (-2.132 ns). Round 2 repaired it on the
extracted wires and gave two subtraction registers useful skew::

  useful skew: u_subtract.product_q\[0\]\[13\]_reg behind sg13g2_dlygate4sd3_1 ..., D setup -0.738 to -0.206 ns
  useful skew: u_subtract.product_i\[0\]\[22\]_reg behind sg13g2_dlygate4sd3_1 ..., D setup -0.486 to 0.045 ns

Both rounds routed to 0 markers and 0 antenna nets.

Partial sign-off run
--------------------

Round 2 was filled and streamed by the stage's make, and then ``signoff run
signoff/pex_final.toml --only slack,clocks,electrical,antenna -j 14`` was run
(signoff 1.6d, 01:28 to 01:36)::

  FAIL  antenna      1 of 2 items passed, 163 s
          fail pending/*: nothing fails under the pending row pex_final:antenna: remove the row
  FAIL  electrical   19 of 20 items passed, 251 s
          fail pending/*: nothing fails under the pending row pex_final:electrical: remove the row
  OPEN  slack        39 of 42 items passed, 252 s
          fail setup/func/slow_1p08V_125C: -0.81018 ns (at least 0), u_refine.azimuth_first_reg/Q to u_refine.denominator[33]_reg/D; 25 of 16608 endpoints miss, by 9.954 ns in all
          fail hold/func/fast_1p32V_m40C: -0.046184 ns (at least 0), scan_in[6] to u_lane[2].u_unit.square_held[2]_reg/SCD; 2 of 16597 endpoints miss, by 0.0612 ns in all
          fail hold/shift/fast_1p32V_m40C: -0.046184 ns ...
  OPEN  clocks       14 of 16 items passed, 444 s
          fail slew/func/typ_1p20V_25C: 271.63 ps (at most 150), u_subtract.held_z_i[0][8]_reg/CLK; 2 of 8049 pins over
  figures: period_ns=8.0128 setup_slack_ns=-0.81018 hold_slack_ns=-0.046184

The final revision's antenna and electrical checks now pass, and their
pending rows were removed. The slack and clocks rows carry these figures.
The worst setup path is the refinement's (DR-32). The final revision's
committed views are still fin-second's, and no whole sign-off run was made
on this database, so its ``rebuilt``, DRC, LVS, ``frozen`` and other checks
have not run on it.
