Fourth back-end run: Kogge-Stone adders and reset-ended scan chains
====================================================================

The third run's worst path was the correlator's 28-bit accumulate, whose carry
rippled through alternating ``sg13g2_a21oi`` and ``sg13g2_o21ai`` cells. This
run maps every adder to a Kogge-Stone tree in synthesis (``synth -extra-map
+/choices/kogge-stone.v``), ends each scan chain on a register with a reset,
and uses the outline sized again from the new netlist (commit 1ddf0cb, RTL of
commit e4913c1). It ran in a work tree of its own, from synthesis to GDS, beside
the third run's sign-off.

Before placing, the unplaced netlists were timed with wires of zero
resistance and capacitance, to judge the map cheaply:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Ripple carry (ns)
     - Kogge-Stone (ns)
   * - ``u_correlator.acc_i``
     - 0.861
     - 1.641
   * - ``u_subtract.product_q``
     - 0.526
     - 1.334
   * - lanes' ``z_q``
     - 1.110
     - 1.751
   * - lanes' ``metric``
     - 1.130
     - 2.363
   * - lanes' ``acc_i``
     - 1.108
     - 2.306

That cost 1.8% of cell area (837,189 against 822,160 um2, 52,515 cells). The
outline grew to 2,343.36 x 1,562.24 um, and the globally placed design starts
at 48.65%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Third run, setup WNS / TNS (ns)
     - Fourth run, setup WNS / TNS (ns)
     - Fourth run, hold slow / fast (ns)
   * - Detailed placement
     - -0.773 / -40.4
     - -0.351 / -5.0
     - not repaired yet
   * - Clock tree, after repair
     - -0.690 / -33.1
     - -0.117 / -0.9
     - +0.055 / +0.050
   * - Global route, before repair
     - -2.120 / -369.5
     - -1.636 / -177.0
     - -0.205 / -0.257
   * - Global route, after repair
     - -1.377 / -223.1
     - -0.940 / -39.7
     - +0.139 / +0.009
   * - Detailed route, extracted
     - -1.393 / -79.1
     - -0.502 / -6.5
     - +0.026 / -0.107

Global routing ended with no overflow (Metal2 42%, Metal3 50%, Metal4 10%,
Metal5 13%). Detailed routing went from 31,220 markers to 13,986, 12,933, 6
and 0, antenna repair then changed 32 nets, and the second route ended with no
marker. The stage took 75 minutes while the third run's sign-off shared the
cores. Global routing still costs about 0.8 ns against the tree's figure, and
the router gives only part of it back.

The clock tree after routing spreads clk_core over 2.202 to 3.127 ns (skew
0.924 ns). The four SRAM clock pins of ``u_bank[0]`` now arrive 0.095 to
0.148 ns after their DOUT registers rather than ahead of them. At the end of
the tree stage they were already 0.025 ns late, and routing widened that. The
cause has not been traced yet.

On the final netlist the reset check passes (``scan_out`` is known after
reset), the scan shift passes through all eight chains, and the floorplan check
passes. The clock check fails on the late ``u_bank[0]`` SRAM clocks. The
sign-off run on this database left out DRC, the bench, coverage, mutants and
the RTL proof (runs/signoff-fourth.rst).
