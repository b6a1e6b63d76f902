Run fin-eco40: the final revision's ECO stage with a 40 um legalization guard
=============================================================================

Why
---

Run fin-csa-2 left the final revision's setup at -0.068 ns on five endpoints
(``u_correlator.fill_buffer`` to ``u_correlator.buffer_i[1][*]``). Its ECO
rounds put back each upsize of that path's chain of seven ``sg13g2_buf_1``
fanout buffers, because legalization moved the larger cell 31.2 to 34.3 um in
the full correlator area, past the round's guard of 30 um. Trial fin-disp
(runs/fin-disp.rst) ran its round 3 again with the guard at 40 um and read
-0.029 ns with no router marker. Commit af574c3 gives the final revision a
guard of 40 um and keeps 30 um for the base (``flow/eco_round.tcl``).

Run
---

Run fin-csa-2's clone (commit 424ad62, its routed stages made from commit
64b6e39's RTL) with commit af574c3 picked on top (0223a5f in the clone; it
changes only ``flow/eco_round.tcl``). The stamps printed before ``make gds``
changed only for the ECO stage and those after it, so make redid the ECO
stage from run fin-csa's routed database, then fill, GDS and views, at
``FLOW_THREADS=4`` beside run clean-base and trial clock-layers. The views
were committed in the clone, and the whole sign-off run with ``--record``
and the own scripts followed (the steps of ``make signoff-level``). The ECO
stage took 9,451 s.

ECO rounds
----------

The stage's lines::

  eco: 9_route reads a worst slack of -0.6177210029444226 ns and 43 electrical misses
  round 1: useful skew on 31 failing endpoint registers
  round 1: 15 resized cells back to their old master and place
  eco: round 1 reads a worst slack of -0.1321724989089283 ns and 1 electrical misses against -0.6177210029444226 ns and 43 in 9_route
  round 2: 10 resized cells back to their old master and place
  eco: round 2 reads a worst slack of -0.000490274501540379 ns and 1 electrical misses against -0.1321724989089283 ns and 1 in 9_eco_round_1
  round 3: 10 resized cells back to their old master and place
  eco: round 3 reads a worst slack of -0.0013233858827810955 ns and 1 electrical misses against -0.000490274501540379 ns and 1 in 9_eco_round_2
  eco: ROUND 4 FAILED, the stage keeps 9_eco_round_3: flow/eco_round.tcl failed (see build/flow/pex_final/logs/9_eco_round_4.log): child killed: segmentation violation
  eco: the stage keeps 9_eco_round_2, worst slack -0.000490274501540379 ns, 1 electrical misses
  eco: overflow 0, router markers 0, antenna nets 0

=====================  ============  ===========  ===========  ==================
Database (extracted)   setup (ns)    hold slow    hold fast    electrical misses
=====================  ============  ===========  ===========  ==================
9_route                -0.618        (route)      -0.129       43
fin-csa-2 round 3      -0.068        (n/a)        +0.038       1 (clock pin)
round 1                -0.128        +0.015       -0.132       1 (clock pin)
round 2 (kept)         -0.0005       +0.049       +0.045       1 (clock pin)
round 3                -0.0013       +0.071       +0.051       1 (clock pin)
=====================  ============  ===========  ===========  ==================

Round 4 crashed inside OpenROAD's setup repair, in a pin swap that called the
global router's callback (``rsz::SwapPinsMove::swapPins`` to
``odb::dbITerm::disconnect`` to ``grt::GlobalRouter::addDirtyNet``), the
same stack as run rel-base-6's round 4. The stage kept round 2.

Sign-off
--------

The first whole sign-off run (``--record``) read::

  FAIL  slack        42 of 43 items passed, 238 s
  OPEN  clocks       14 of 16 items passed, 417 s
  PASS  frozen       2 of 2 items passed, 375 s
  PASS  drc          3 of 3 items passed, 3799 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF FAIL pex_final (not signed off): 27 passed; failed: slack; open: clocks, goals; not applicable: lock, levels, faults, record

The only failed item is the pending list's own row::

  nothing fails under the pending row pex_final:slack: remove the row

so setup is met at sign-off: +0.0287 ns at the slow corner (the ECO
stage's extraction session read -0.0005 ns on the same database; see
below), hold +0.0446 ns at the fast corner, in both modes. The row was
removed, and a second whole run on the same database and views, with
``--record``, gave the verdict under `Second run`_.

=============================  ==================  ==================
Sign-off figure                fin-csa-2           fin-eco40
=============================  ==================  ==================
setup slack (ns)               -0.0682             +0.0287
hold slack (ns)                +0.0384             +0.0446
clock-pin slew, typical (ps)   230.65 (1 pin)      218.21 (1 pin)
port-register skew (ns)        0.456               0.450
IR drop                        0.067%              0.066%
mutants                        90.0%               90.0%
cell area (um2)                1,254,952           1,254,786
wire length (um)               (see fin-csa-2)     4,305,342
=============================  ==================  ==================

The pin over the clock slew limit is the same as in fin-csa-2,
``u_subtract.channel_coef[1].coef_copy[7]_reg/CLK``, in both modes.

Own scripts: the floorplan check passes at the start (53.22%) and on the
placed database (58.98%), and fails on the final database (63.66% against
its own bound of 62%); the scan shift of all eight chains and the reset
simulation pass; the clock check fails its register-skew target (1.056 ns
over 7,925 registers, 39 with useful skew apart) and its SRAM lead
(``u_steering.u_ram.u_macro/A_CLK`` 0.044 ns after its capture registers).
Each script's self-test caught its damaged copies.

Second run
----------

The pending list's slack row was removed (in main and in the clone), and
the whole sign-off run was made again on the same database and views with
``--record`` (``signoff run signoff/pex_final.toml -j 6 --record``, 62
minutes)::

  PASS  slack        42 of 42 items passed, 358 s
  PASS  frozen       2 of 2 items passed, 436 s
  OPEN  clocks       14 of 16 items passed, 568 s
  PASS  drc          3 of 3 items passed, 3700 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN pex_final (not signed off): 28 passed; open: clocks, goals; not applicable: lock, levels, faults, record

Its figures are those of the first run (runs/signoff.csv). The final
revision's open items are now the one clock pin's slew and the die-area
range that misstates the outline, each on a pending row.

Weakness found
--------------

The ECO stage's extraction session (``flow/extract.tcl``), whose figures
choose the round that the stage keeps, read -0.0005 ns of setup on round
2's database. The next round's own session, which reads the same SPEF
files, started at +0.029 ns, and sign-off read +0.0287 ns. In run
fin-csa-2 the stage's figure and sign-off's agreed (-0.068 ns). The cause
of the 29 ps difference was not looked for.
