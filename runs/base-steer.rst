Run base-steer: the base revision from the RTL with the steering SRAM's unreset registers
=========================================================================================

Why
---

Commit d701cb6 takes the asynchronous core reset off the registers that
drive the steering SRAM (``steer_we_q``, ``steer_addr_q``, ``fetch``,
``fetch_dir``), so the base revision's netlist changes (52,412 cells without
buffers, 52,515 before). Its layout was made again from synthesis. The
routed databases of runs clean-base and rel-base-7 no longer existed on this
machine, so an ECO on them was not possible.

Run
---

A clone of main at commit d701cb6 (no build folder), with 7 threads
(``FLOW_THREADS=7``) beside run final-steer::

  make RUN=pex_base FLOW_THREADS=7 ROUTE_DESPITE_GLOBAL=1 gds

Global routing stopped twice, in ``make gds`` and in the views step that
called it again, at the estimate after antenna repair::

  [INFO GRT-0302] Inserted 55 jumpers for 47 nets.
  [INFO GRT-0015] Inserted 105 diodes.
  [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
  [INFO GRT-0015] Inserted 2 diodes.
  [INFO GRT-0302] Inserted 0 jumpers for 0 nets.
  [INFO GRT-0015] Inserted 3 diodes.
  [INFO ANT-0002] Found 0 net violations.
  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
  Error: route_global.tcl, 74 EST-0005

``check_antennas`` had just passed on the same routes. Commit ce94e9b
catches the error, routes again with the diodes in place, reports the
antennas of the new route and estimates again. The clone was pulled to
ce94e9b and ``make gds`` restarted; the stamps kept synthesis to the clock
tree, and global routing and every stage after it ran again. The new route
read overflow 0 and setup -1.239 ns, and left 61 antenna nets for detailed
routing's own repair, which cleared them. A third attempt of the old script,
started by the sign-off step before the run was stopped, kept running beside
the new one for 18 minutes and wrote the same log and congestion report
files; it stopped at the same error before saving, so the database is the
new script's alone, but the stage's log mixes the two.

After GDS the views were built and copied into the clone's ``views/``
(``make views views-update``), and the whole sign-off run with ``--record``
and the own scripts (``make signoff-command``, ``make -k signoff-scripts``)
ran side by side.

Stages
------

==================  ==========  ===================================================
Stage               Time (s)    Figures (flow's)
==================  ==========  ===================================================
synthesis           64          52,412 cells without buffers
global placement    970
detailed placement  597         setup -0.094 after repair
clock tree          743         setup -0.438, hold fast +0.050
global routing      1,444       routed twice (see above); overflow 0, setup -1.239
detailed routing    2,136       0 markers, setup -0.727, hold fast -0.147
ECO stage           5,924       five rounds, round 5 kept
fill and GDS        120
==================  ==========  ===================================================

ECO rounds
----------

The stage's lines::

  eco: 9_route reads a worst slack of -0.7273390984256037 ns and 53 electrical misses
  eco: round 1 reads a worst slack of -0.8859482287445853 ns and 6 electrical misses against -0.7273390984256037 ns and 53 in 9_route
  eco: round 2 reads a worst slack of -0.46766325469216347 ns and 6 electrical misses against -0.7273390984256037 ns and 53 in 9_route
  eco: round 3 reads a worst slack of -0.5481313336143678 ns and 6 electrical misses against -0.46766325469216347 ns and 6 in 9_eco_round_2
  eco: round 4 reads a worst slack of -0.5364544516003255 ns and 6 electrical misses against -0.46766325469216347 ns and 6 in 9_eco_round_2
  eco: round 5 reads a worst slack of -0.37660187145859664 ns and 6 electrical misses against -0.46766325469216347 ns and 6 in 9_eco_round_2
  eco: the stage keeps 9_eco_round_5, worst slack -0.37660187145859664 ns, 6 electrical misses
  eco: overflow 0, router markers 0, antenna nets 0

=====================  ============  ===========  ===========  ==================
Database (extracted)   setup (ns)    hold slow    hold fast    electrical misses
=====================  ============  ===========  ===========  ==================
9_route                -0.727        -0.274       -0.147       53
round 1                -0.886        (n/a)        +0.016       6
round 2                -0.468        -0.309       -0.087       6
round 3                -0.548        +0.003       +0.037       6
round 4                -0.536        (n/a)        +0.003       6
round 5 (kept)         -0.377        +0.095       +0.036       6
=====================  ============  ===========  ===========  ==================

From round 3 on, one functional endpoint misses by more than 0.02 ns:
``u_correlator.low_i[3][5]`` to ``u_correlator.acc_i[3][27]``, the same
adder that three of run rel-base-7's useful-skew registers sat on. Its
path (round 3's report) crosses a long net::

  0.263  0.172  0.271  5.363 ^ wire37841/X (sg13g2_buf_8)
  0.020  0.092  0.507  5.870 ^ wire37840/X (sg13g2_buf_2)

so part of the adder's logic was placed far from its registers. The other
failing endpoints of round 5 are reset recovery paths from ``rst_core_n``
near -0.01 ns. No change was made for it in this run.

Sign-off
--------

The whole sign-off run (``-j 8``, ``--record``) ran from 05:20 to 06:05,
beside run final-steer's sign-off and a CI rehearsal. The setup row had
been added to signoff/pending before it, from the ECO stage's figure::

  FAIL  electrical   13 of 19 items passed, 221 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank[1].u_ram[1].u_macro/B_CLK 0.6135 ns (at most 0.5952), u_bank[1].u_ram[1].u_macro/A_CLK 0.6132 ns (at most 0.5952)
  OPEN  slack        41 of 42 items passed, 224 s
          fail setup/func/slow_1p08V_125C: -0.3766 ns (at least 0), u_correlator.low_i[3][5]_reg/Q to u_correlator.acc_i[3][27]_reg/D; 1 of 15121 endpoints miss
  FAIL  clocks       11 of 16 items passed, 598 s
          fail port_skew/func/slow_1p08V_125C/clk_host: 1.524 ns (at most 0.6), u_record.u_fifo.rd_data[58]_reg/CLK at 3.19, mean 1.667; 3 of 71 port registers over
          fail slew/func/typ_1p20V_25C: 488.31 ps (at most 150), u_record.u_fifo.rd_data[58]_reg/CLK; 6 of 7306 pins over
  PASS  drc          3 of 3 items passed, 2581 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL pex_base (not signed off): 26 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, levels, faults, record

clk_host's port skew also fails at the typical corner (0.874 ns) and in
shift mode (1.524 ns against 1.2), and the electrical misses are the same
two SRAM clock pins at every corner in both modes. The late clk_host
registers sit behind the buffers that the ECO rounds put in front of
register clock pins more than 400 um from their leaf drivers
(``eco_clock_sink_*``). Hold is met at every corner (+0.036 ns), and every
other check passed: rebuilt, design, size, bench, placement, structure,
antenna, crossings, coverage, grid, equiv, parasitics, corners, macros,
exceptions, constrained, sdc, routing, power, lvs, gatesim, ir (0.088%),
mutants (86.7%), rtl, drc and goals (the die area now within the locked
range). The clocks and electrical misses were then listed in
signoff/pending. A second whole run on the same database and views, with the pending rows
of this run and ``--record`` (``signoff run`` called directly, with its own
``--out``), read::

  SIGNOFF OPEN pex_base (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, levels, faults, record


Own scripts
-----------

``make -k signoff-scripts`` ran beside the sign-off command and ended
with status 2, on the clock check alone:

- floorplan check: passes at the start (48.75%, target 48% within 1
  point), on the placed database (54.27%) and on the final one (59.03%, at
  most 62%); its self-test caught every damaged copy;
- clock check: fails both targets, and its self-test passes::

    FAIL register_skew: clk_core skew over 7199 registers 0.941 ns at the slow corner, target 0.30 ns (22 registers with useful skew apart)
    FAIL sram_clock_lead: 4 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers {u_bank[0].u_ram[0].u_macro/A_CLK -0.010 ns} {u_bank[0].u_ram[0].u_macro/B_CLK -0.067 ns} {u_bank[1].u_ram[1].u_macro/A_CLK -0.010 ns} {u_bank[1].u_ram[1].u_macro/B_CLK -0.010 ns}

- scan shift: ``scan shift: PASS, 8 chains``; its self-test passes;
- reset simulation: ``reset x: PASS, 4 outputs``; its self-test passes.

Not done
--------

- No repair of the adder path by hand, and no further ECO round.
- ``make signoff`` for both levels in one invocation, and one make
  invocation for this level: the flow ran in three invocations at two
  commits (d701cb6, ce94e9b), with the sign-off steps after them.
