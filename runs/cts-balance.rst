Trial cts-balance: leaf balancing of clk_core after the clock tree
==================================================================

Why
---

The own clock check fails its register-skew target of 0.30 ns at the slow
corner: 0.684 ns over the registers without useful skew on trial eco-f's
database. Two attempts on the tree had not closed it (runs/closure-trials.rst,
section Clock tree): repeaters on every clock wire over 200 um (skew 2.358 ns),
and leaf buffers for registers on wide upper nets (0.705 ns, the flow's since
then). This trial is the third.

Where the spread comes from
---------------------------

The own clock check on run rel-base-6's tree-stage database (placement
estimate) reads 0.515 ns; 98% of the registers lie within 0.33 ns (1% and 99%
quantiles 2.477 and 2.806 ns). The ends are whole leaf clusters, not single
registers:

- early: leaves of the register tree next to its root (``u_bank[3]``'s write
  registers at 2.374 ns, ``u_subtract`` and ``u_ingress`` leaves);
- late: leaves behind a clock gate whose registers lie far from the gate:
  ``u_lane[2]`` registers near x = 850 um (up to +0.28 ns over the mean) and
  ``u_subtract`` registers round band M (+0.25 ns).

The final revision's last setup miss (runs/fin-csa-2.rst) has the same cause:
its launch register ``u_correlator.fill_buffer`` sits on a leaf 0.45 ns later
than the gated leaf that clocks its capture registers.

Method
------

``flow/clock_balance.tcl`` moves each leaf buffer whose registers' mean
arrival lies outside the mean +- 0.08 ns, in passes: it hangs the leaf from
another net of its own domain whose driver arrives where the leaf's input
should (within 150 um, 300 um for late leaves); for a late leaf behind a
clock gate with no such net near, it puts a copy of the gate (same enable and
scan enable) next to the leaf, clocked from a net above the gate within 300
um; for an early leaf with no later net near, it puts a delay buffer in front
of it. A move that leaves a leaf further from the mean is undone.

Four trial scripts on run rel-base-6's repaired tree-stage database (``7_cts``,
2 threads) chose the settings:

======================================  ============  ===================
Variant                                 Skew (ns)     1% to 99% (ns)
======================================  ============  ===================
rel-base-6's tree                       0.515         2.477 to 2.806
hang and delay buffers, 3 passes        0.354         2.541 to 2.815
same, upsizing late leaves, 4 passes    0.382         2.541 to 2.864
hang, delay, gate copies (300 um)       0.347         2.544 to 2.779
gate copies within 700 um, 2 passes     0.476         2.545 to 2.819
======================================  ============  ===================

Upsizing a late leaf loads its parent and delays its siblings; gate copies
hung from far upper nets load the trunk and moved the mean from 2.615 to
2.652 ns; that variant was stopped after its second pass. The first two
variants lost the clock arrival of 4 and 2 registers. The likely cause, found
by reading the script and not proved by a test, is a delay buffer's new net
taken as another leaf's source in the same pass and then removed with an
undone move; the script now keeps every net that a pass creates or loads from
being chosen again in that pass, and the later runs lost none.

Run
---

The flow's clock tree stage with the balancing (clone of main with the step
always on; in main it is ``CTS_BALANCE=1``, off by default), from run
rel-base-6's detailed placement, then global routing, at 3 threads; then
detailed routing at 6 threads. The balancing runs before the SRAM clock pins
are hung::

  clock balance before: 7220 registers, mean 2.650 ns, skew 0.517 ns, quantiles 0 1 5 50 95 99 100%: 2.410 2.514 2.541 2.641 2.743 2.842 2.926
  clock balance after pass 4: 7220 registers, mean 2.674 ns, skew 0.351 ns, quantiles 0 1 5 50 95 99 100%: 2.572 2.579 2.588 2.677 2.743 2.818 2.923
  clock balance: 131 leaves hung from other nets, 43 clock gate copies, 107 delay buffers

=====================================  ================  ==================
Own clock check, placement estimate    rel-base-6        cts-balance
=====================================  ================  ==================
after the tree (``7_cts``)             0.517 ns          0.351 ns
after global routing                   0.515 ns          0.348 ns
SRAM clock pins 0 to 0.30 ns ahead     all 17            all 17
=====================================  ================  ==================

=========================================  ===============  ===============
Timing (flow's figures, slow corner)       rel-base-6       cts-balance
=========================================  ===============  ===============
tree stage before repair, setup WNS        -2.764           -5.612
tree stage after repair, setup WNS         -0.644           -0.670
tree stage, worst data path                -0.028           -0.051
global routing before repair, setup WNS    -1.543           -1.764
global routing, setup WNS / TNS            -0.969 / -59.6   -1.067 / -63.7
global routing, overflowed edges           0                3
=========================================  ===============  ===============

The tree stage's worst before repair was new: the 43 gate copies put their
enable net (``u_correlator.clock_enable`` and the lanes') across the die, and
the clock gating check from ``u_search_ctrl.lane_next_valid`` read -5.612 ns
before repair buffered the net. After repair, the reset bypass path to the
record FIFO is the worst in both runs, as before.

Result
------

On the placement estimate, the balancing takes about a third off the skew
after the tree and keeps it through global routing, but not to 0.30 ns, and it costs 0.1 ns of setup and
3 overflowed edges at global routing. The skew that the tree had was partly
in the data paths' favour, so balancing alone does not help setup; the ECO
stage's useful skew then works against a flatter tree. The step stays off in
the release flow.

Detailed routing
----------------

The trial's global-routed database was then routed at 6 threads (54 minutes
for the router's main run, 0 markers after antenna repair) and extracted, and
the own clock check ran on it with the extracted parasitics of both corners.
The same check ran on run rel-base-6's routed database for comparison::

  cts-balance: FAIL register_skew: clk_core skew over 7220 registers 1.020 ns at the slow corner, target 0.30 ns (0 registers with useful skew apart)
  rel-base-6:  FAIL register_skew: clk_core skew over 7220 registers 0.801 ns at the slow corner, target 0.30 ns (0 registers with useful skew apart)

=========================================  ===============  ===============
Detailed routing, flow's extraction        rel-base-6       cts-balance
=========================================  ===============  ===============
setup WNS / TNS (ns)                       -0.641 / -9.3    -0.804 / -10.2
hold WNS, slow corner (ns)                 +0.089           -0.119
router markers                             0                0
clk_core skew, own check (ns)              0.801            1.020
earliest register (ns)                     2.416            2.386
latest register (ns)                       3.217            3.406
SRAM clock pins outside 0 to 0.30 ns       2 (-0.009)       1 (-0.029)
=========================================  ===============  ===============

Routing adds about 0.3 ns of skew to both trees, and more to the balanced
one: its earliest registers (lane 0's, inside the band on the placement
estimate) stay where they were, and its latest (``u_ingress.tmpl_s0`` and
``tmpl_s1``) arrive 0.19 ns later than rel-base-6's latest. The balancing
judged arrivals on the placement estimate of the clock wires, and the routed
clock wires differ from that estimate by up to several tenths of a
nanosecond per leaf; a balance made on that estimate does not hold after
routing. A next attempt would balance on extracted parasitics of the routed
tree (in the ECO stage, where the rounds already read them), or route the
clock nets first on fixed layers so that the estimate holds, or build the
designed trunk. None of these was tried.

Not done: an ECO stage, a sign-off run, or the final revision with the step;
a trunk with its own buffers and non-default rule, which the plan asks for,
is not built.
