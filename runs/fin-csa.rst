Run fin-csa: carry-select adders in the final revision's refinement
====================================================================

Why
---

Every run of the final revision so far was limited by the refinement's first
fit stage (DR-32). After run fin-rg's ECO stage, sign-off read -0.810 ns on
``u_refine.azimuth_first`` to ``u_refine.denominator[33]``. The path is the
axis select followed by a carry chain through all 34 bits of D
(``nand2b``, ``o21ai`` and ``a221oi`` cells, about 30 levels, 7 ns of the
8.0 ns period). The flow maps adders to Kogge-Stone trees, but ABC's mapping
of the whole module turned this one back into a chain.

Change (commit 64b6e39)
-----------------------

The subtractions for N, D and 2 x m0 - m+, and the sum 8 x abs(N) + D, are
now instances of ``pex_split_add``: a carry-select adder whose halves are
modules of their own (``pex_carry_add``), with the high half built for both
carries. Within one module synthesis would share the two high halves and
ripple the carry again. The schedule is unchanged, because the path bound
leaves no cycle to spare (5,576 cycles against 5,577.3 allowed).

Checks made before the run:

- ``pex_refine`` alone, synthesized with the flow's commands and timed
  without wires at the slow corner: worst register slack 1.84 ns before and
  3.01 ns after, 30,414 um2 before and 35,079 um2 after.
- A Yosys equivalence proof (``equiv_make``, ``equiv_simple``,
  ``equiv_induct``) of the old against the new ``pex_refine``: 339 of 339
  cells proven. On a copy with the high half's carries swapped it found 3
  unproven cells and failed.
- ``signoff run signoff/pex_final.toml --only design,bench``: 16 of 16 bench
  items pass at 5,542 cycles per path, as before.

The base revision reads none of these files, and its netlist is unchanged.

Coverage and mutants on the new RTL
-----------------------------------

``signoff run signoff/pex_final.toml --only coverage,mutants -j 1`` at commit
a97826b (RTL of 64b6e39)::

  PASS  coverage     3 of 3 items passed, 163 s
  PASS  mutants      2 of 2 items passed, 1506 s

Lines 99.41% and branches 98.43%. The mutants check caught 27 of 30 (90%, at
least 85%) and 17 of 20 in control logic (85%, at least 70%). Its draw put
mutants into ``pex_carry_add``, ``pex_split_add`` and the refinement's new
wiring, and the benches caught every one of them. The six survivors are those
that the design specification, section Known weaknesses, already explains
(lane 0's ``in_valid`` reset, the bank's saturation sign, lane 1's clock-gate
clock, lane 1's ``sum_valid``, the winner's ``take_first`` and ``lane_live``),
under this run's own numbers (1, 2, 17, 90, 103 and 109).

Run
---

A clone of main at commit 64b6e39, with the base's synthesis and floorplan
copied in for the pins, ran ``make RUN=pex_final FLOW_THREADS=7
route-global`` from synthesis (96 minutes, beside run rel-base-6), then
``make RUN=pex_final FLOW_THREADS=7 ROUTE_DESPITE_GLOBAL=1 gds``.

Synthesis gives 56,995 cells and 913,675 um2 (run fin-rg's netlist: 56,648 and
907,994), 1,233 of those cells in the four carry-select adders. The floorplan
check on the detailed placement passes every item::

  PASS utilization: 53.22% at the start (cells 1044341 um2, free 1962171 um2), target 52% within 2 points
  PASS utilization_placed: 58.98% placed with repair buffers, at most 62%

The refinement left the list of failing paths at every stage::

  6_before_repair   -0.815  17  u_refine.azimuth_first_reg/Q -> u_refine.partial_reg/D
  8_route_global    -0.008   1  u_refine.numerator_reg/Q -> u_refine.sum_reg/D

Global routing had no overflow, and its worst paths are now those of the base
at the same stage (multiplies in the subtraction and the lanes, the
correlator's accumulate)::

  overflow 0, setup -0.880 ns against a limit of -0.300 ns
  -0.880         6  u_subtract.held_z_q_reg/Q -> u_subtract.product_q_reg/D
  -0.677        35  u_lane.u_unit.high_iq_reg/Q -> u_lane.u_unit.z_q_reg/D
  -0.643         3  u_correlator.high_i_reg/Q -> u_correlator.acc_i_reg/D

=========================================  ===============  ========
Figure (slow corner unless stated)         fin-band/fin-rg  fin-csa
=========================================  ===============  ========
detailed placement before repair           -2.276           -0.815
detailed placement after repair            -0.518           -0.087
clock tree after repair                    -0.515           -0.129
clock tree after repair, datapath only                      -0.027
global routing after repair                -1.250           -0.880
worst refinement path at global routing    -1.250           -0.008
overflowed edges at global routing         12               0
hold at global routing, fast corner        -0.174           +0.032
=========================================  ===============  ========

The worst path before repair at detailed placement is the refinement's in
both runs. fin-csa's worst after the tree is a reset bypass path
(``rst_core_n`` to ``u_record.u_fifo.wr_room``), which the flow's session times
and sign-off's func mode does not have (run record "Run r6a: the closure flow to GDS, with the ECO
stage").

Runs fin-band and fin-rg share their placement and tree, so those rows give
fin-band's figures, and the global routing rows fin-rg's. The base read
-0.969 ns at global routing on the same flow (runs rel-base and rel-base-6).

Detailed routing
----------------

``make ... ROUTE_DESPITE_GLOBAL=1 gds`` took 4,389 s for detailed routing
(7 threads). The router reached 0 markers, and its antenna check found no net::

  [INFO ANT-0002] Found 0 net violations.
  detailed route markers 0
  setup_wns_slow_ns -0.618
  hold_wns_fast_ns -0.085
  clk_core   slow       2.448     2.816     3.518     1.070     7964

The worst paths on the flow's extraction, which equals sign-off's on the base
(run rel-base-5)::

  -0.618         2  u_subtract.held_z_q_reg/Q -> u_subtract.product_q_reg/D
  -0.508         1  u_winner.lane_live_reg/Q -> u_winner.best_y_q_reg/D
  -0.432         5  u_correlator.fill_buffer_reg/Q -> u_correlator.buffer_i_reg/D

=============================  ==========  ==========  =================
Figure (routed, extracted)     fin-rg      fin-csa     base (rel-base-6)
=============================  ==========  ==========  =================
setup, slow (ns)               -1.066      -0.618      -0.641
setup TNS, slow (ns)           -74.662     -7.733      -9.315
hold, fast (ns)                -0.067      -0.085      -0.005
router markers                 0           0           0
antenna nets (flow's check)    3           0           1
=============================  ==========  ==========  =================

No refinement endpoint is among the 47 that miss. The final revision now stands
where the base stood before its ECO stage, which closed the base.

ECO stage
---------

The stage runs the present ECO script (that of trial eco-f), five rounds at
most. Its first rounds::

  eco: 9_route reads a worst slack of -0.6177210029444226 ns and 43 electrical misses
  round 1: 3 clock buffers moved to loads across an SRAM
  round 1: 14 buffers for far register clock pins
  round 1: useful skew on 31 failing endpoint registers
  round 1: 18 resized cells back to their old master and place
  eco: round 1: overflow 0, router markers 0, antenna nets 0
  eco: round 1 reads a worst slack of -0.25323210911627464 ns and 1 electrical misses against -0.6177210029444226 ns and 43 in 9_route
  round 2: 2 clock buffers moved to loads across an SRAM
  round 2: useful skew on 15 failing endpoint registers
  round 2: 17 resized cells back to their old master and place
  eco: round 2: overflow 0, router markers 0, antenna nets 0
  eco: round 2 reads a worst slack of -0.06983036568860086 ns and 1 electrical misses against -0.25323210911627464 ns and 1 in 9_eco_round_1

=====================  ==========  ==========  ==========  ==================
Database (extracted)   setup (ns)  hold slow   hold fast   electrical misses
=====================  ==========  ==========  ==========  ==================
9_route                -0.618      -0.129      -0.085      43
round 1                -0.253      +0.014      -0.070      1 (clock pin)
round 2                -0.070      +0.006      +0.013      1 (clock pin)
round 3                -0.073      +0.047      +0.039      1 (clock pin)
round 4                -0.069      +0.047      +0.038      1 (clock pin)
round 5                (crashed)
=====================  ==========  ==========  ==========  ==================

After round 2, 7 endpoints miss, 5 of them ``u_correlator.fill_buffer`` to
``buffer_i`` (a control register with a wide fanout), and hold is met at both
corners. Rounds 3 and 4 did not move that path, and after round 4 only it
misses (5 endpoints, -0.069 ns). Round 5 stopped in OpenROAD's repair, in the
global router's pin positions for a buffered net, and the stage kept round 4::

  Signal 11 received
   2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin
  eco: the stage keeps 9_eco_round_4, worst slack -0.06921574620478575 ns, 1 electrical misses

The fill stage then failed its supply check, as in run rel-base-6 and for the
same cause (cells put back after legalization with the wrong orientation; see
run record "Run rel-base-6: the base revision from a clean checkout")::

  [ERROR PSM-0069] Check connectivity failed on VDD.

So this run has no filled database, no GDS and no views, and its ECO stage
must be made again with the corrected put-back. Its ECO figures come from
databases with those flipped cells, and a stage with the corrected put-back
will not repeat them exactly. The remaining miss is ``fill_buffer`` to ``buffer_i`` in the
correlator, whose RTL is the frozen base's.
