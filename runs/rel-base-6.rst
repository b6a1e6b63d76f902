Run rel-base-6: the base revision from a clean checkout
========================================================

Why
---

No ``make signoff`` of the base revision had run from a clean checkout with an
empty build folder since the ECO stage gained its clock-buffer move, its
legalization guard and its electrical counts (trial eco-f). The base's
signed-off database was made in clones from run rel-base-5's three ECO rounds
and two more rounds of trial eco-f, with two versions of the ECO script.

Run
---

A clone of main at commit 6a0496d with no build folder ran the steps of
``make signoff-level`` for ``pex_base``, with ``FLOW_THREADS=7`` beside run
fin-csa: ``make gds views``, then ``make views-update`` with the new views
committed in the clone, then ``make -k signoff-command signoff-scripts`` with
``SIGNOFF_FLAGS=--record``. The views are taken in between because sign-off's
``rebuilt`` check compares the committed views with the ones that the run
builds.

Stages to detailed routing
--------------------------

Synthesis started at 02:08 and detailed routing ended at 05:05 (about 2 hours
57 minutes at 7 threads: global placement 2,080 s, detailed placement 750 s,
clock tree 1,514 s, global routing 1,857 s, detailed routing 3,817 s). Every
stage repeats run rel-base's figures, and the netlist is byte for byte the
same (``cmp`` of the two ``1_synth.v``)::

  6_detail_place  setup_wns_slow -0.411   hold_wns_fast -0.273
  7_cts           setup_wns_slow -0.644   hold_wns_fast 0.008
  8_route_global  overflow 0, setup -0.969 ns against a limit of -0.300 ns
  9_route         detailed route markers 0, setup_wns_slow_ns -0.641, hold_wns_fast_ns -0.005

The ECO stage then started with five rounds, the default::

  eco: 9_route reads a worst slack of -0.6406644285310006 ns and 3 electrical misses
  eco: round 1 from 9_route

ECO rounds
----------

Each round reads the extracted parasitics of the database before it. With the
present script, rounds 1 and 2 gave::

  round 1: 1 clock buffers moved to loads across an SRAM
  round 1: 3 buffers for far register clock pins
  round 1: useful skew on 29 failing endpoint registers
  round 1: 30 resized cells back to their old master and place
  eco: round 1: overflow 0, router markers 0, antenna nets 0
  eco: round 1 reads a worst slack of -0.16662938167570185 ns and 3 electrical misses against -0.6406644285310006 ns and 3 in 9_route
  round 2: useful skew on 1 failing endpoint registers
  round 2: 23 resized cells back to their old master and place
  eco: round 2 reads a worst slack of -0.07479350683825238 ns and 3 electrical misses against -0.16662938167570185 ns and 3 in 9_eco_round_1

=====================  ==========  ==========  ==========  ==================
Database (extracted)   setup (ns)  hold slow   hold fast   electrical misses
=====================  ==========  ==========  ==========  ==================
9_route                -0.641      (route)     -0.005      3
round 1                -0.167      +0.058      +0.024      3 (clock pins)
round 2                -0.075      +0.084      +0.024      3 (clock pins)
round 3                +0.035      +0.085      +0.026      3 (clock pins)
round 4                (crashed)
=====================  ==========  ==========  ==========  ==================

Run rel-base-5's first round, with the ECO script of commit 5eb0f26 on the same
routed database, read -0.130 ns. The worst path after round 2 is the
correlator's accumulate (``u_correlator.low_i`` to ``acc_i``, one endpoint).

Round 3 met setup and hold. Its 3 misses are register clock pins over the
stage's own bound of 0.225 ns at the slow corner; sign-off judges clock slew
at the typical corner. Round 4 stopped in OpenROAD's setup repair, in a pin
swap during the incremental global route, and the stage kept round 3::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
   4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin
  eco: ROUND 4 FAILED, the stage keeps 9_eco_round_3: flow/eco_round.tcl failed (see build/flow/pex_base/logs/9_eco_round_4.log): child killed: segmentation violation
  eco: the stage keeps 9_eco_round_3, worst slack 0.026121328062142294 ns, 3 electrical misses

OpenROAD issue 10031 reports another pin-swap crash in ``repair_timing``,
avoided there with ``-skip_pin_swap``. The stage has not been changed for it.

Fill stage failed
-----------------

The fill stage then stopped on its supply check::

  [WARNING PSM-0039] Unconnected instance wire38984/VDD at location (1024.871um, 816.202um).
  [ERROR PSM-0069] Check connectivity failed on VDD.
  make: *** [flow/backend.mk:43: build/flow/pex_base/10_final.odb] Error 1

Eleven cells were off the VDD grid: steering registers and repair buffers in
band M below the steering SRAM (``u_steering.u_ram.rd_data[9]``,
``wire38984`` and nine more). The same check, run with the fill stage's
commands on each saved database, passes on ``9_route`` and fails on every
round (13, 12 and 11 cells after rounds 1, 2 and 3). Each of these cells was
one that legalization had taken more than 30 um away after a resize, and that
the round had put back at its old place with its old master::

  legalization took resized wire38984 38.5 um away: back to sg13g2_buf_2 at its place

The put-back restored the cell's position but not its orientation. A cell
moved by an odd number of rows keeps the flipped orientation of the row that
it was moved to, so back at its old place its VDD pin lies on the VSS rail.
``check_placement`` does not check orientation against the row, so the rounds
passed it. Trial eco-f's two rounds put back one cell each, and
its fill stage passed, so the orientation was right there by chance.

The put-back now also sets the orientation of the row at the old place
(``flow/eco_round.tcl``). Because the script changed, the ECO stage of this
run must be made again. Its stages through detailed routing stay valid for the
present commit, because their inputs are unchanged. No views and no sign-off
run were made in this run.

Trial ecofix ran round 1 again on this run's routed database with the
corrected script (8 threads, 1,826 s), and the fill stage's commands then
found every cell on the VDD grid::

  RESULT build/flow/pex_base/9_eco_round_1.odb VDD PASS

Only VDD was checked there, and only round 1 was run. The remaining rounds,
the fill stage, the views and the sign-off run were not.
