First whole sign-off run
========================

``signoff run signoff/pex_base.toml -j 8 --record`` judged the routed
database, GDS and netlists of run route-third (RTL of commit e4913c1, flow of
commit 22c3d0c), with the configuration and constraints of that commit, in
both modes (``func`` and ``shift``) at the slow, typical and fast corners. The
supplies were fed over their 67 TopMetal1 pin shapes each, the command's
default and the place where the chip's grid lands on the block. Power came
from the bench's workload run on the final netlist.

The run ended SIGNOFF FAIL (not signed off): 21 checks passed, seven failed
(crossings, antenna, drc, slack, clocks, electrical, exceptions) and the goals
were open on the cycles-per-path row that stands in the pending list. It took
80 minutes, most of it in the kit's DRC decks. Every failure now stands in
``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - lock, design, size, bench, coverage, mutants, gatesim
     - pass
     - 14 bench runs, coverage and 7 mutant survivors as listed in the
       specification's Known weaknesses; the bench passes on both netlists
       from three random starts and all ones
   * - equiv, rtl, structure
     - pass
     - 1,213 of 24,863 compare points rest on 20,000 random cycles, not a
       full proof; scan_out is not compared (functional mode only)
   * - placement, macros, grid, routing, lvs
     - pass
     - no router marker; SRAMs are black boxes in LVS
   * - power, ir
     - pass
     - static drop 0.96 mV (0.08%) on VDD and 0.06% on VSS at 90.6 mW, against
       3%; cell area
       1,114,930 um2, 4.05 m of signal wire
   * - goals
     - open
     - path_bound_margin 34.3 cycles (5,527 against 5,561.3 at three lanes);
       the locked four-lane bound of 4,196 stands in the pending list
   * - levels, faults, frozen, rebuilt, record
     - not applicable
     - one flat block; the record check wrote runs/signoff.csv
   * - antenna
     - fail
     - one net (``push_delay[3]``, Metal3, ratio 361 against 200) after the
       flow's own antenna repair reported none
   * - crossings
     - fail
     - the Gray pointers' top bits sit in the binary pointers' registers
       (``wr_ptr[2]``, ``rd_ptr[2]``), which had no entry; listed since
   * - slack
     - fail
     - setup -1.497 ns in ``func`` at the slow corner (434 endpoints,
       TNS -120.8 ns), the correlator's rippling accumulate; hold -0.050,
       -0.038 and -0.027 ns at ``u_bank[0].u_ram[0]`` ``A_DIN`` (DR-12); in
       ``shift`` removal -1.319 ns and hold -1.058 ns from ``rst_host_n`` into
       the clk_core request catch, timed as a related path; bounded since
   * - electrical
     - fail
     - the steering SRAM's ``A_DOUT`` pins drive up to 97.7 fF (limit 64),
       its ``A_WEN`` and ``A_ADDR`` see 0.704 ns of slew (limit 0.595), and
       72 ports meet logic without a buffer
   * - clocks
     - fail
     - 59 of 7,305 register clock pins see up to 378 ps of slew at the
       typical corner (limit 150): they hang on upper tree nets such as
       ``clknet_5_29_0_u_subtract.gated_clk``, a ``sg13g2_buf_8`` net that
       spans 196 x 472 um
   * - exceptions
     - fail
     - one exception's comment only pointed at another; each has its own
       reason since
   * - drc
     - fail
     - 68 TopMetal1 drawing and 68 pin shapes off the 5 nm grid, where the
       straps stop at the keep-out's top edge (a third of the die height,
       518.187 um); the power grid snaps that edge since. Density was not
       checked

What was fixed after this run, in the configuration, constraints and flow, is
named in the rows; the database was not rebuilt for those fixes, and their
effect is judged in the next whole run. The project's own scripts on the same
database: the scan shift passes through all eight chains (1,032, 1,028 and 85
registers), the floorplan check passes once it could read routed wires and the
deeper clock tree, the clock check finds two SRAM clock pins 0.304 and
0.302 ns ahead of their registers on routed parasitics (bound 0.30 ns), and
the four-state reset check finds ``scan_out[6:0]`` unknown after reset.
