Run rel-base-7: the base revision's ECO stage and sign-off after the put-back fix
=================================================================================

Why
---

Run rel-base-6 made the base from a clean checkout of commit 6a0496d with an
empty build folder, through detailed routing and the ECO stage, but its fill
stage failed its supply check: cells that the rounds' legalization guard put
back kept the orientation of the row that legalization had moved them to
(runs/rel-base-6.rst). Commit b5720bf corrects the put-back. Nothing else
that the stages through detailed routing read has changed since 6a0496d.

Run
---

Run rel-base-6's clone was brought to commit 9aff9a6 (``git pull``) and the
same steps of ``make signoff-level`` were run again at ``FLOW_THREADS=7``,
beside run fin-csa-2: ``make gds views``, then ``make views-update`` with the
new views committed in the clone, then ``make -k signoff-command
signoff-scripts`` with ``SIGNOFF_FLAGS=--record``. The stamps of synthesis
through detailed routing printed before and after ``make gds`` are equal, so
make kept those stages' databases, and the ECO stage and every stage after it
ran again. This is therefore not one ``make signoff`` from a clean checkout at
one commit: the stages through detailed routing were made at 6a0496d, the ECO
stage and all after it at 9aff9a6, with no input of the earlier stages
changed in between.

ECO rounds
----------

The ECO stage started at 07:57 and ended at about 10:15 (five rounds)::

  eco: 9_route reads a worst slack of -0.6406644285310006 ns and 3 electrical misses
  round 1: useful skew on 29 failing endpoint registers
  round 1: 30 resized cells back to their old master and place
  eco: round 1 reads a worst slack of -0.16942270288465927 ns and 3 electrical misses against -0.6406644285310006 ns and 3 in 9_route
  eco: round 2 reads a worst slack of -0.026489033938297577 ns and 3 electrical misses against -0.16942270288465927 ns and 3 in 9_eco_round_1
  eco: round 3 reads a worst slack of -0.01758060413675772 ns and 3 electrical misses against -0.026489033938297577 ns and 3 in 9_eco_round_2
  round 4: useful skew on 3 failing endpoint registers
  eco: round 4 reads a worst slack of 0.019579893816046474 ns and 3 electrical misses against -0.01758060413675772 ns and 3 in 9_eco_round_3
  eco: round 5 reads a worst slack of 0.02464062357232254 ns and 3 electrical misses against 0.019579893816046474 ns and 3 in 9_eco_round_4
  eco: the stage keeps 9_eco_round_5, worst slack 0.02464062357232254 ns, 3 electrical misses
  eco: overflow 0, router markers 0, antenna nets 0

The stage's "worst slack" is the worst of setup at the slow corner and hold
at both corners; round 5's is its fast-corner hold. Figures on the flow's extraction:

=====================  ==========  ==========  ==========  ==================
Database (extracted)   setup (ns)  hold slow   hold fast   electrical misses
=====================  ==========  ==========  ==========  ==================
9_route                -0.641      (route)     -0.005      3
rel-base-6 round 3     +0.035      +0.085      +0.026      3 (clock pins)
round 1                -0.169      +0.058      +0.024      3 (clock pins)
round 2                -0.026      +0.089      +0.024      3 (clock pins)
round 3                -0.018      +0.086      +0.025      3 (clock pins)
round 4                +0.020      +0.087      +0.025      3 (clock pins)
round 5 (kept)         +0.047      +0.087      +0.025      3 (clock pins)
=====================  ==========  ==========  ==========  ==================

The rounds
differ from rel-base-6's from round 1 on (-0.169 against -0.167 ns), since
the put-back now keeps the row's orientation, and this run's rounds needed
five rounds where rel-base-6 met timing at round 3. No round crashed. The 3
electrical misses are register clock pins over the stage's own bound of 0.225
ns at the slow corner; sign-off judges clock slew at the typical corner.

The fill stage's supply check then passed::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Sign-off
--------

The views were rebuilt and committed in the clone (commit 105c35d in main
carries the same files), and the whole sign-off run, recorded with
``--record``, gave::

  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  slack        42 of 42 items passed, 349 s
  PASS  clocks       16 of 16 items passed, 768 s
  PASS  drc          3 of 3 items passed, 4358 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN pex_base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, levels, faults, record

=============================  ==================  ==================
Sign-off figure                trial eco-f         rel-base-7
=============================  ==================  ==================
setup slack (ns)               +0.0434             +0.0467
hold slack (ns)                +0.0185             +0.0203
clock-pin slew, typical (ps)   119.5               127.8
port-register skew (ns)        0.265               0.355
IR drop                        (see eco-f)         0.082%
mutants                        (see eco-f)         86.7%
cell area (um2)                1,161,400           1,160,663
wire length (um)               4,102,320           4,070,250
=============================  ==================  ==================

The open goal is the die-area range, which misstates the outline (pending).
The lock check is not applicable outside the project's home.

Own scripts (``make signoff-scripts``): the floorplan check passes on the
placed database (48.79% at the start, 54.35% placed) and on the final one
(58.89%), with its self-test; the scan shift of all eight chains and the
reset simulation pass, with their self-tests. The clock check fails its
register-skew target::

  FAIL register_skew: clk_core skew over 7186 registers 0.636 ns at the slow corner, target 0.30 ns (34 registers with useful skew apart)
  PASS sram_clock_lead: 0 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers

Its self-test catches each of its three damaged copies.
