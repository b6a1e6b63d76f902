Third back-end run: the first detailed route and GDS
====================================================

This run took the RTL of commit e4913c1 with the flow of commit 22c3d0c from
synthesis to GDS in one folder (``make route-global``, then ``make gds
ROUTE_DESPITE_GLOBAL=1``, on 8 threads and 12 for detailed routing). It is
the first run that reached a routed database, and its database is the one that
the first whole sign-off run judged (runs/signoff-first.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow, markers
     - Cell area (um2)
   * - Detailed placement
     - -0.773 / -40.4
     - not repaired yet
     - 0
     - 1,022,081
   * - Clock tree, after repair
     - -0.690 / -33.1
     - +0.051 / +0.050
     - -
     - 1,101,598
   * - Global route, before repair
     - -2.120 / -369.5
     - -0.251 / -0.368
     - 0
     - -
   * - Global route, after repair
     - -1.377 / -223.1
     - +0.068 / +0.039
     - 0
     - 1,114,033
   * - Detailed route, extracted
     - -1.393 / -79.1
     - -0.068 / -0.047
     - 0 markers
     - 1,114,033

The two flow changes of commit 22c3d0c held up. The outline derived again
from the netlist (2,331.84 x 1,554.56 um) gives 48.88% at the start of
placement, and the placement-driven tie split put 1,415 tie cells where
``repair_tie_fanout`` had put 8,689. The bank read mux into the correlator,
which was -3.5 ns at global route in the second run, no longer shows among the
worst paths, so the RTL change of commit e4913c1 did what it was made for.

Global routing ended with no overflow (Metal2 43%, Metal3 51%, Metal4 11%,
Metal5 14% used) but -1.377 ns after repair, above the flow's gate of
-0.300 ns, and detailed routing was started anyway because this pass has to
show every class of violation. The router went from 32,512 markers after its
first pass to 15,074, 150 and 0 in three more, in 52 minutes (5.9 GB).
Antenna repair found 29 violations and left none by the flow's check. Fill
and the GDS took under a minute.

The worst path after routing reads::

    u_correlator.low_i[1][4]_reg/Q -> u_correlator.acc_i[1][27]_reg/D   -1.393 ns
    ... 14 alternating sg13g2_a21oi / sg13g2_o21ai stages, one per carry bit

The accumulate's 28-bit add, which commit e4913c1 moved into that stage,
ripples its carry. That reading led to the Kogge-Stone adder map of the fourth
run (runs/route-fourth.rst), a synthesis change that leaves the RTL as it is.

The clock tree after routing spreads clk_core over 2.253 to 3.075 ns at the
slow corner (skew 0.822 ns against 0.540 ns after the tree) with 1,698 clock
buffers and no net above 8 loads. The SRAM clock pins arrive 0.106 to
0.275 ns ahead of their DOUT registers.

Not done in this run: the engineering change for the last violations, and a
second detailed route after the antenna repair's changes were checked by the
sign-off command (which still finds one net, see the sign-off record).
