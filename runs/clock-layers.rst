Trial clock-layers: clock nets routed on Metal4 and Metal5 only
===============================================================

Why
---

Trial cts-balance (runs/cts-balance.rst) balanced the tree's leaves on the
placement estimate to 0.348 ns of register skew at global routing, but read
1.020 ns after detailed routing on extracted parasitics. The tree stage
estimates clock wires with Metal4's resistance and capacitance
(``set_wire_rc -clock -layer Metal4`` in ``flow/cts.tcl``), while global and
detailed routing let clock nets use Metal2 to Metal5, like signal nets. This
trial tests whether that difference is what breaks the balance: the fourth
attempt on the own clock check's register-skew target of 0.30 ns.

Run
---

Trial cts-balance's clone (commit 07fba60's flow with ``CTS_BALANCE=1``),
keeping its balanced tree-stage database ``7_cts``, with one line changed in
each of ``flow/route_global.tcl`` and ``flow/route_detail.tcl``::

  set_routing_layers -signal $route_layers -clock Metal4-Metal5

Then make's global and detailed routing stages at ``FLOW_THREADS=3`` (global
routing 1,626 s, detailed routing 8,092 s, beside run clean-base and trial
fin-eco40), and the own clock check (``scripts/check_clocks.tcl``) on the
routed database with its extracted parasitics of both corners. The change
was not committed: main's flow routes clocks on Metal2 to Metal5.

Result
------

==========================================  ================  ==================  ==================
Flow's figures, slow corner                 rel-base-6        cts-balance         clock-layers
==========================================  ================  ==================  ==================
tree                                        flow's            balanced            balanced (same)
clock routing layers                        Metal2-Metal5     Metal2-Metal5       Metal4-Metal5
global routing before repair, setup WNS     -1.543            -1.764              -1.801
global routing, setup WNS / TNS (ns)        -0.969 / -59.6    -1.067 / -63.7      -0.926 / -60.9
global routing, overflowed edges            0                 3                   0
detailed routing, setup WNS / TNS (ns)      -0.641 / -9.3     -0.804 / -10.2      -0.558 / -6.7
detailed routing, hold slow / fast (ns)     +0.089 / -0.005   -0.119 / (n/a)      +0.033 / -0.079
router markers                              0                 0                   0
clk_core skew, own check, extracted (ns)    0.801             1.020               1.118
SRAM clock pins outside 0 to 0.30 ns        2                 1                   4
==========================================  ================  ==================  ==================

The check's lines::

  clk_core   slow        7220     2.406     2.710     3.525     1.118
  FAIL register_skew: clk_core skew over 7220 registers 1.118 ns at the slow corner, target 0.30 ns (0 registers with useful skew apart)
  FAIL sram_clock_lead: 4 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers {u_bank[0].u_ram[1].u_macro/A_CLK -0.015 ns} {u_bank[0].u_ram[1].u_macro/B_CLK -0.104 ns} {u_bank[2].u_ram[0].u_macro/A_CLK 0.314 ns} {u_bank[2].u_ram[0].u_macro/B_CLK 0.314 ns}

Setup after detailed routing is the best of the three routed databases
(-0.558 ns), but the skew is worse, so the layer restriction does not close
the item. The latest registers are again ``u_ingress.tmpl_s0`` and
``tmpl_s1`` (3.525 ns, mean 2.710 ns), as in cts-balance. Their clock path
(``report_checks -format full_clock_expanded`` on the routed database, slow
corner) runs through two upper tree nets that each span a large part of the
die behind one ``sg13g2_buf_8``::

  clkbuf_5_1_0_clk_core_regs/X (sg13g2_buf_8)  fanout 5  0.387 pF  cell 0.195 ns, wire 0.303 ns to clkbuf_7_6_0
  clkbuf_7_6_0_clk_core_regs/X (sg13g2_buf_8)  fanout 6  0.402 pF  cell 0.442 ns, wire 0.224 ns to clkbuf_leaf_63

``report_net`` gives the same nets 0.340 and 0.312 pF of wire in trial
cts-balance's routing (Metal2 to Metal5) and 0.349 and 0.365 pF here: the
nets are long whichever layers they take. So the cause of the late end is
the tree builder's upper levels, which join clusters far apart with one
buffer per level, not the layer of the clock wires. The plan's trunk (its own
repeated buffers from the south pin to the regions, with a non-default rule)
addresses exactly those nets; it is not built.

Not done: an ECO stage, a sign-off run or the final revision with the
change; the same layer restriction on the flow's own tree without balancing.
