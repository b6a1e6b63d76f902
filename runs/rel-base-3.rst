Run rel-base-3: the base through the ECO stage to a whole sign-off run
======================================================================

``make RUN=pex_base FLOW_THREADS=14 signoff-level`` at commit 2659374, in a
clone whose build folder held run rel-base-2's stages up to detailed
routing (commits since then changed only the ECO scripts, so make restarted
at the ECO stage). Started 09:35, ended 12:37 (12,504 s, of which the
whole sign-off run took about 62 minutes in its DRC). Three ECO rounds
(the default), each in a process of its own.

ECO stage (``logs/9_eco.log``)::

  eco: 9_route reads a worst slack of -0.6406644285310006 ns
  eco: round 1: overflow 0, router markers 0, antenna nets 0
  eco: round 1 reads a worst slack of -1.3190817700375 ns against -0.6406644285310006 ns in 9_route
  eco: round 2: overflow 0, router markers 0, antenna nets 0
  eco: round 2 reads a worst slack of -0.37090420673507934 ns against -0.6406644285310006 ns in 9_route
  eco: round 3: overflow 0, router markers 0, antenna nets 0
  eco: round 3 reads a worst slack of -0.38478554764916373 ns against -0.37090420673507934 ns in 9_eco_round_2
  eco: the stage keeps 9_eco_round_2, worst slack -0.37090420673507934 ns

Round 1 equals trial eco-xf to the picosecond. Keeping the best round
(commit 2659374) kept round 2; the last round was 14 ps worse.

Whole sign-off run (``signoff run signoff/pex_base.toml -j 8``, not with
``--record``, so its figures are not in the command's record)::

  SIGNOFF FAIL pex_base (not signed off): 25 passed; failed: rebuilt; open: slack, clocks, electrical, goals;
  not applicable: lock, frozen, levels, faults
  OPEN  slack   fail setup/func/slow_1p08V_125C: -0.37077 ns (at least 0), u_correlator.channel_coef[3].coef_copy[1]_reg/Q
                to u_correlator.low_i[3][19]_reg/D; 10 of 15119 endpoints miss, by 1.309 ns in all
  OPEN  clocks  fail port_skew/func/slow_1p08V_125C/clk_core: 0.54044 ns (at most 0.5), u_ingress.config_value[5]_reg/CLK
                fail slew/func/typ_1p20V_25C: 215.78 ps (at most 150), u_correlator.lane_corr_i[39]_reg/CLK; 3 of 7305 pins over
  OPEN  electrical  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_correlator.buffer_i[1][96]_reg/D 2.796 ns (at most 2.507)
  FAIL  rebuilt 1 of 7 items passed: the committed Liberty views were run r6a's
  OPEN  goals   die_area_um2/min (the locked range misstates the outline; pending)
  PASS  routing, parasitics, antenna, drc, lvs, ir, power, gatesim, rtl, mutants, equiv, crossings, exceptions, ...

===================================  ===============  ===============
Figure                               signoff-r6a       rel-base-3
===================================  ===============  ===============
setup WNS, func slow (ns)            -0.466 (40)       -0.371 (10)
setup TNS, func slow (ns)            -4.10             -1.309
hold, every corner and mode          met               met
register clock-pin slew, typ (ps)    175.4 on 4        215.8 on 3
clk_core port-register skew (ns)     pass              0.540 on 2
data slew misses, slow               none              2 pins, 2.796 ns
routing, parasitics, antenna         pass              pass
DRC, LVS                             clean             clean
IR drop                              0.08% / 0.06%     pass
===================================  ===============  ===============

What it decided: the ECO stage now reaches GDS and a whole sign-off run
with every net routed (parasitics pass: no unrouted net, unlike rel-base
and signoff-xa) and no router marker, DRC or LVS miss, and it is the
base's best whole sign-off run so far. Setup, clock slew and port skew,
and two data-slew pins stay open. ``make views-update`` on this run gave
the committed Liberty views (commit 90ee29e); the LEF was unchanged.

Not done on this run: ``--record``, the project's own scripts at the end of
``signoff-level`` (the make stopped with status 2 after the sign-off
command; its own-script results were not read before hand-in), and a new
routed picture. Commit c8575b5, after this run, changes the ECO rounds'
global routing (no layer adjustment); trial eco-xg's two rounds with it
read -0.540 and then -0.327 ns worst slack on the same start, but no whole
sign-off run has been made with it, so main's ``make signoff`` no longer
repeats this run.
