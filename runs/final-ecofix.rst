Run final-ecofix: the final revision's routing and ECO stage again, with the mended rounds
=========================================================================================

Why
---

Run final-steer's ECO stage kept its routed database with no ECO change
(rounds read -0.664, -0.628 and -0.725 ns against the route's -0.559 ns;
round 4 crashed in a pin swap), so sign-off failed setup, hold, electrical
and antenna on it. Its rounds had the causes found on run base-steer (see
runs/base-ecofix.rst): the chain removal took out 162 of 162 setup-repair
buffers in round 2 and 221 of 248 in round 3. Commit a06b5b7 mends the
stage for both revisions.

Run
---

Run final-steer's clone, pulled to a06b5b7, at 7 threads beside run
base-ecofix::

  make RUN=pex_final FLOW_THREADS=7 ROUTE_DESPITE_GLOBAL=1 gds

final-steer had been routed with the flow of d701cb6, and commit ce94e9b
(after it) changed flow/route_global.tcl, so make ran global routing
(1,557 s) and detailed routing again before the ECO stage. Both repeated
final-steer's figures (global route overflow 0, setup -1.028 ns; routed
database -0.559 ns, hold fast -0.022 ns, 52 electrical misses on the
stage's count with SRAM pins).

First ECO stage, commit a06b5b7 (stopped)
-----------------------------------------

Round 1 read setup -0.441 ns (u_lane[0].u_unit.high_iq to z_q), hold
-0.453 ns at the fast corner and 5 electrical misses. The hold miss was
u_record.u_fifo.rd_data[62] to rd_data[60]'s scan input on clk_host:
rd_data[60]'s clock came 1.25 ns after rd_data[62]'s at the slow corner.
The clock tree's leaf buffer clkbuf_4_5_0_clk_host stood at (1192, 822) um,
and its five register clock pins lay 480 to 1,000 um away along
y = 1,300 um from x = 814 to 1,732 um; the span grouping gave each far
pin a buffer of its own at the end of a long branch (0.625 pF on the leaf
net, 1.30 ns through eco_clock_sink_1_6 at the slow corner). That clock
spread would also have failed clk_host's port skew. The stage was stopped
in round 2.

Commit ee4823e moves a leaf clock buffer that stands more than 200 um from
the centre of its register clock pins to that centre before its far pins
are buffered, in the final revision only (the base had just read SIGNOFF
PASS with the stage of a06b5b7). A trial of round 1's first steps on the
routed database found the move for clkbuf_4_5_0 blocked by an antenna
diode on the net; antenna cells are now passed over. The same trial on
the base's routed database moved 11 leaf clock buffers.

ECO stage, commit ee4823e
-------------------------

make ran the ECO stage again from the routed database, then fill and GDS.
Round 1 moved 16 leaf clock buffers of clk_host (one of them a repair
buffer, wire50036) and put 1 buffer before far clock pins.
The stage took 6,061 s, fill 123 s, GDS 9 s. Its lines::

  eco: 9_route reads a worst slack of -0.5593357046957661 ns and 52 electrical misses (3 kinds of miss)
  eco: round 1 reads a worst slack of -0.4551408267986529 ns and 9 electrical misses (3 kinds of miss) against -0.5593357046957661 ns and 52 (3) in 9_route
  eco: round 2 reads a worst slack of -0.29430769765384335 ns and 9 electrical misses (3 kinds of miss) against -0.4551408267986529 ns and 9 (3) in 9_eco_round_1
  eco: round 3 reads a worst slack of -0.30751313477142006 ns and 9 electrical misses (3 kinds of miss) against -0.29430769765384335 ns and 9 (3) in 9_eco_round_2
  eco: round 4 reads a worst slack of -0.11960477391473198 ns and 9 electrical misses (2 kinds of miss) against -0.29430769765384335 ns and 9 (3) in 9_eco_round_2
  eco: round 5 reads a worst slack of -0.13537793491628197 ns and 9 electrical misses (2 kinds of miss) against -0.11960477391473198 ns and 9 (2) in 9_eco_round_4
  eco: the stage keeps 9_eco_round_4, worst slack -0.11960477391473198 ns, 9 electrical misses
  eco: overflow 0, router markers 0, antenna nets 0

=====================  ============  ===========  ===========  ==================
Database (extracted)   setup (ns)    hold slow    hold fast    electrical misses
=====================  ============  ===========  ===========  ==================
9_route                -0.559        +0.044       -0.022       52
round 1                -0.455        -0.114       -0.286       9
round 2                -0.294        -0.032       -0.060       9
round 3                -0.308        -0.030       -0.057       9
round 4 (kept)         -0.120        +0.066       +0.019       9
round 5                -0.135        +0.066       +0.019       9
=====================  ============  ===========  ===========  ==================

The 9 electrical misses are the steering SRAM's A_ADDR[5], A_ADDR[2],
A_ADDR[4], A_ADDR[1] and A_WEN (1.21 to 0.75 ns against 0.5952 ns) and 4
clk_host register clock pins over the stage's 0.225 ns bound, in every
round. The SRAM pins' drivers stand above the SRAM (wire44183, an
sg13g2_buf_4 at y = 1,132 um, for A_ADDR[5]) and the pins on its bottom
edge (y = 835 um); repair_design found 37 to 146 slew violations in the
rounds' passes and buffered few nets (round 2: 1 buffer in 44 nets, 11
cells resized). Round 1's worst hold miss was a clk_host path behind a
moved leaf buffer (u_record.u_fifo.u_wr_ptr_sync meta[2] to stage[2],
-0.286 ns at the fast corner, through clkbuf_4_4_0_clk_host); round 3's
hold report listed cir_data input paths to u_ingress.config_value (-0.018
ns and less) among its misses; round 4 met hold.

Setup repair's rebuffer cells still came in long runs on this revision:
the rounds took out 121 of 137, 0 of 6, 63 of 64, 21 of 25 and 22 of 25 as
runs of four or more. Whether those runs were repeaters on long nets or
strings on side paths was not looked at.

The last failing group, u_lane[0].u_unit.high_iq[0] to z_q (5 endpoints
after round 4): the lane's adder ends near x = 2,000 um and the z_q
registers stand near x = 850 um, next to the subtraction that their
outputs feed; the adder's result crosses about 1,100 um through a chain
of sg13g2_buf_16 and then a weak gate (an sg13g2_a21oi_2 driving 0.098 pF,
0.53 ns in round 1). The z_q registers' launched paths keep only 0.1 to
0.9 ns, so useful skew took part of the miss (z_q[6]: -0.455 to -0.234 ns
on the round's estimate). Setup repair stopped at -0.240 ns on its own
estimate in round 2.

Sign-off
--------

After ``make RUN=pex_final views views-update``, a run of the timing
groups alone (``signoff run signoff/pex_final.toml --only
slack,clocks,electrical,antenna``, its own ``--out``) showed which pending
rows still had a miss under them: the hold and antenna rows had none and
were removed, the setup, clock-pin slew and electrical rows were rewritten
with the new figures, and a row for clk_host's port skew at the slow corner
in functional mode was added. The whole sign-off run (``-j 8``,
``--record``), with run base-ecofix's ``10_final.def`` in the clone for
``frozen``, then ran from 11:13 to 11:56::

  PASS  antenna      1 of 1 items passed, 90 s
  OPEN  electrical   13 of 19 items passed, 187 s
  OPEN  slack        41 of 42 items passed, 190 s
  OPEN  clocks       13 of 16 items passed, 330 s
  PASS  frozen       2 of 2 items passed, 365 s
  PASS  drc          3 of 3 items passed, 2399 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN pex_final (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: lock, levels, faults, record

Its misses, each on a pending row:

- setup/func/slow_1p08V_125C: -0.11961 ns, u_lane[0].u_unit.high_iq[0] to
  u_lane[0].u_unit.z_q[8]; 5 of 16,609 endpoints miss, 0.4133 ns in all;
- port_skew/func/slow_1p08V_125C/clk_host: 0.68093 ns (at most 0.6),
  u_record.u_fifo.rd_data[18] at 2.593 ns against a mean of 1.912 ns, 1 of
  70 port registers over (rd_data[18] takes its clock through the stage's
  one buffer for a far clock pin, about 610 um from the moved
  clkbuf_4_5_0_clk_host);
- slew/*/typ_1p20V_25C (clocks): 267.92 ps (at most 150) at
  u_record.u_fifo.rd_ptr[1]; 4 of 8,050 pins over, in both modes;
- slew/* (electrical): the steering SRAM's A_ADDR[5] (1.214 ns against
  0.5952 at the slow corner), A_ADDR[2], A_ADDR[4], A_ADDR[1] and A_WEN, at
  every corner in both modes.

Every other check passed: hold +0.012323 ns (shift mode, fast corner), no
antenna net, IR drop 0.067% on VSS, mutants 27 of 30 and 17 of 20, 56,797
logic cells, cell area 1,258,560 um2, 97.3 mW, and rebuilt, design, size,
bench, structure, placement, crossings, grid, equiv, coverage, parasitics,
corners, macros, constrained, exceptions, sdc, frozen, power, routing,
gatesim, lvs, rtl, drc and goals.

Own scripts
-----------

``make -k signoff-scripts`` ran once beside the sign-off command (started
by hand to save time), and ended with status 2; it ran again after the
sign-off command, as part of the recorded step, and printed the same
verdicts:

- floorplan check: passes at the start (53.26%, target 52% within 2
  points) and on the placed database (59.13%), and fails on the final
  database (63.86% placed with repair buffers, at most 62%); its self-test
  caught every damaged copy;
- clock check: fails both targets, and its self-test passes::

    FAIL register_skew: clk_core skew over 7925 registers 0.707 ns at the slow corner, target 0.30 ns (40 registers with useful skew apart)
    FAIL sram_clock_lead: 1 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers {u_bank[0].u_ram[0].u_macro/B_CLK -0.080 ns}

- scan shift: ``scan shift: PASS, 8 chains``; its self-test passes;
- reset simulation: ``reset x: PASS, 4 outputs``; its self-test passes.

Not done
--------

- No repair of the z_q group, the steering SRAM's input nets or the
  record FIFO's clock by hand, and no further ECO round: a new run of the
  stage takes about 100 minutes and sign-off 45 more.
- The base was not run again with the leaf-buffer move, so the two
  revisions' ECO stages differ by it.
