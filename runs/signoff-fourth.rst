Sign-off run on the fourth back-end run
=======================================

``signoff run signoff/pex_base.toml -j 8 --only ...`` judged the routed
database of run route-fourth with the configuration and constraints of commit
9648706 (the crossing list and reasons that the first whole run asked for),
and its timing checks ran again with the constraints of commit cc9d8bf.
It left out DRC (80 minutes in the first run), the bench, coverage and mutants
(the RTL is unchanged since the first run, and CI runs them) and the RTL proof
(29 minutes; the final netlist is proved equal to the synthesized one by the
equivalence check). Because the bench did not run, the goals check had no
bench figures and stopped with an error. The run is therefore not a whole
sign-off run, and its verdict does not stand for one.

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run (route-third)
     - This run (route-fourth)
   * - slack, setup in func, slow corner
     - -1.497 ns, 434 endpoints
     - -0.676 ns, 181 endpoints, TNS -27.6 ns
   * - slack, hold
     - -0.050 ns at an SRAM ``A_DIN``; -1.058 ns in shift from ``rst_host_n``
     - -0.040 ns at the fast corner, two endpoints; -0.120 ns removal in shift
       from ``rst_core_n`` into ``u_core_reset.sync_reg``
   * - crossings
     - the Gray pointers' merged top bits unlisted
     - pass
   * - exceptions
     - one reason only pointed at another
     - pass (the stale pending row aside)
   * - electrical
     - steering ``A_DOUT`` 97.7 fF; 72 ports without a buffer
     - steering ``A_DOUT`` 96.2 fF; 69 ports without a buffer
   * - clocks
     - 59 clock pins up to 378 ps of slew
     - 48 clock pins up to 313 ps of slew
   * - antenna
     - 1 net
     - 2 nets (ratios 341 and 278)
   * - power, ir
     - 90.6 mW; VDD 0.08%, VSS 0.06%
     - 89.0 mW; VDD 0.08%, VSS 0.35% (the rise on VSS has not been examined)
   * - placement, macros, grid, routing, lvs, gatesim, equiv, structure
     - pass
     - pass

The first constraint fix for the reset pins in shift bounded their path into
the other clock by 8 ns. That run (``--only slack,exceptions,constrained,sdc``)
found recovery misses of -7.4 ns into the host side of the FIFO, because the
shift budget puts 10 ns of input delay on the pins and a bound above 8 ns
breaks the limit on ``set_max_delay``. The constraints now leave setup and
recovery timed against the 40 ns shift cycle and make only hold and removal
false into the other clock; with that, constrained, sdc and exceptions pass
and the shift-mode misses from ``rst_host_n`` are gone.

Not run on this database: DRC, the bench, coverage, mutants and the RTL proof.
