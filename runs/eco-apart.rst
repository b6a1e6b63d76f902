ECO stage with extraction and rounds in processes of their own
==============================================================

Two trials of the ECO stage on run rel-base's routed database (``9_route.odb``
of the base revision, equal to run r6a's: -0.707 ns extracted, 0 markers),
each in a scratch folder with its own copy of the repository, called as
``openroad flow/eco.tcl`` with ``FLOW_THREADS=7`` and ``ECO_ROUNDS=2``, side
by side, at commit 9a5020d:

- eco-xa: the stage as committed; its first extraction runs in a child
  process on ``9_route.odb``, and each round's database is saved before a
  child process extracts it, so the session's database keeps the router's
  patches. Registers are not moved across SRAMs.
- eco-xb: the same, with the register moves of commit a1ebb35 switched on
  (``eco_relocate_registers 1``), as in run rel-base's round.

What changed against run rel-base
---------------------------------

Run rel-base's round extracted in the session that then routed, and its
router's first pass found about 23,400 markers, as many as a whole route. In
both trials the first pass found 3,986 (eco-xa) and 4,583 (eco-xb), which
fits sign-off's note that extraction drops the router's patches: in
rel-base the router had redone every net.

.. list-table::
   :header-rows: 1

   * - Trial
     - Round 1: repair
     - Round 1: routing (markers after each iteration)
     - End
   * - eco-xa
     - 102 failing endpoints; 227 setup buffers removed as chains; 31 slew
       and 46 hold endpoints repaired; 3 buffers for far register clock
       pins; 566 nets rerouted for 81 new cells
     - 3,986, 364, 303, 0; antenna pass (24 nets): 1,180, 81, 47, 0
     - round 1 saved with 0 markers and 0 antenna nets; extracted: setup
       -0.362 ns on 22 endpoints (TNS -2.576 ns), hold +0.114 / +0.026 ns
       (slow / fast). Round 2 stopped with a segmentation fault in the
       router's pin access (``drt::FlexPA::genPatternsGC``) before its first
       iteration, in the same session as round 1; trial eco-c3 had stopped
       the same way
   * - eco-xb
     - ``u_correlator.low_i[3][19]`` moved next to ``wire37049`` (D slack
       -0.335 ns, Q slack 3.076 ns); 121 setup buffers removed as chains;
       545 nets rerouted for 74 new cells, as in rel-base
     - 4,583, 412, 302, 17, then 15 to 23 up to the 26th iteration, and 5
       Metal5 shorts in each of the 27th to 49th
     - stopped at 5 Metal5 shorts of ``net37639`` to the VDD and VSS straps
       (y = 1,032 to 1,114 um), the same as in run rel-base's round and
       trial r6e

Findings
--------

- Extraction in a child process ends the whole-block first pass, and the
  round converges to no router marker (eco-xa); but 36 of its new nets were
  left without a wire, which the router does not count (see the sign-off
  run below).
- With the register move, the router again stopped at 5 Metal5 shorts,
  where eco-xa, which differs only in the move, reached none. The move stays
  off (commit 9a5020d). Run rel-base-2's round, without a move, later
  stopped at the same 5 shorts and 11 of another net (see below), so the
  move is not their cause.
- Round 1 of eco-xa still leaves ``u_correlator.acc_i[1][7]`` and ``[8]``
  with 2.55 to 2.60 ns of slew on their D pins (sign-off limit 2.507 ns),
  on nets that also gained antenna diodes after the round's
  ``repair_design``, which worked on Steiner estimates; a later round
  repairs such misses on extracted parasitics, but nothing repairs after
  the last round. Which of the wire or the diodes causes them was not
  examined.

Rounds in processes of their own
--------------------------------

Commit 7ab1701 runs each round in its own process (``flow/eco_round.tcl``)
from the database that the round before saved, and extracts each saved
database in another (``flow/extract.tcl``); ``flow/eco.tcl`` only drives the
rounds and reports on the last one. Checks of the new driver:

- ``ECO_ROUNDS=0`` on ``9_route.odb`` (2 threads, 206 s): the child
  process's extraction gives the routing stage's figures (-0.707 ns, TNS
  -6.909 ns, hold -0.004 ns at the fast corner).
- Round 2 of eco-xa, run alone by ``flow/eco_round.tcl`` on eco-xa's round-1
  database and extraction (7 threads): pin access, where the same round had
  stopped in one session with round 1, ran to its end (7 minutes). The round
  had found 2 far register clock pins, removed 148 setup buffers as chains
  and rerouted 191 nets for 25 new cells. Its router went 1,042, 113, 90,
  then 18 to 29 up to the 27th iteration, and 3 markers (once 5) from the
  28th to the 50th: Metal5 shorts of ``net48637`` to the VDD and VSS straps
  at x = 1,538 to 1,541 um, y = 844 to 896 um, the same kind as
  ``net37639``'s. Its antenna pass (2 nets) started again at 72 markers, and
  the trial was stopped there, so its timing was not taken.
- A stand-in for the round script, which saves the input again and reports
  no marker in round 1 and 5 in round 2, with ``ECO_ROUNDS=3``: the driver
  extracted round 1, refused round 2 (``round 2 left 5 router markers``),
  ended the rounds, and kept round 1's database, extraction and marker
  report (commit 6aeeec8).

Where the Metal5 shorts come from
---------------------------------

Read from the routed databases of runs rel-base (the same as run r6a's) and
rel-base-2, which hold these nets alike, and from the ECO rounds' marker
reports. Run rel-base-2's round (see its record) stopped at 16 such shorts:
5 of ``net37639``, at the coordinates of run rel-base's, and 11 of
``net38221``.

- ``net37639`` runs in ``9_route.odb`` from ``wire37647`` (``sg13g2_buf_2``
  at 1,255.7, 1,130.2 um) to ``wire37646`` (1,237.4, 1,130.2 um), 18 um
  apart in the channel just north of ``u_bank[3].u_ram[0]`` (868.8, 903.4 to
  1,554.3, 1,123.2 um). In run rel-base's round the net ended instead at a
  buffer that the round added east of that SRAM (1,652.6, 1,016.8 um).
- ``net38221`` runs from ``wire38229`` (428.6, 895.9 um) to ``wire38228``
  (524.6, 895.9 um), in the channel just south of ``u_bank[2].u_ram[0]``
  (20.2, 903.4 to 705.6, 1,123.2 um).
- Every short of these nets and of ``net48637`` (eco-xa's second round) is
  a 0.2 by 2.2 um Metal5 overlap with a VDD or VSS strap of the macro grid,
  whose horizontal Metal5 straps lie every 20 um over the SRAMs: the router
  crossed an SRAM from north to south with vertical Metal5 jogs. Why the
  new routes of these nets enter the SRAM's area at all (their guides were
  not read) is not found.

Sign-off run on eco-xa's first round (signoff-xa, stopped)
-----------------------------------------------------------

eco-xa's round-1 database was taken through the finishing stage and GDS in
its scratch folder (``flow/finish.tcl``, ``flow/gds.py``, with the base's
synthesized netlist, byte-identical), and ``signoff run
signoff/pex_base.toml -j 6`` was started on it with an ``--out`` of its
own. It was stopped after these checks, to free the cores:

- PASS: design, size, bench, placement, structure, antenna, coverage,
  crossings, grid, equiv, macros, corners.
- ERROR: rebuilt (no views were built in that folder).
- OPEN: slack, setup -0.36172 ns in func at the slow corner on 22 of
  15,119 endpoints (TNS -2.575 ns), the flow's -0.362 ns; electrical, 8
  slew pins, worst ``u_correlator.acc_i[1][8]_reg/D`` at 2.6 ns (at most
  2.507).
- FAIL: parasitics, 36 of 68,256 nets with no or partial parasitics
  (``net51291``, ``net51559``, ``net51201`` and others).

Those 36 nets have no wire and no guide in the round's database: every one
was made by the round's repair (``rebuffer*``, ``wire*`` and hold buffers'
nets; ``net51054`` runs from ``wire51062`` to
``u_correlator.high_i[0][18]_reg/D``, 132 um apart). Incremental global
routing routes only the nets that change after it starts, and the stage
starts it after the repair, so those nets got no guide, and the router
neither routed them nor counted them as markers. The 30 open nets of run
rel-base's whole sign-off run are taken to have the same cause. The stage
has started the incremental route after the repair since commit 907dcda, so
every ECO figure from then on (r6d's -0.323 ns, rel-base's -0.571 ns,
eco-xa's -0.362 ns) was timed with such nets unrouted; run r6a's round came
before it, and its whole sign-off run (signoff-r6a) passed the parasitics
check.

Trial eco-xc (commit fd57bd2, on run rel-base-2's ``9_route.odb``, 6
threads) took one pin off each touched net and put it back after the
incremental route had started. Its router read 598,676 guides and found
4,325 markers in its first pass, the same as run rel-base-2's round without
the change, so the change gave no net a guide; the trial was stopped. A
test script on eco-xa's round-1 database then showed that
``global_route -start_incremental``, a pin taken off and put back, and
``global_route -end_incremental`` leave ``net51054`` and ``net51291``
without a guide, while destroying each net and making it again with the
same name and pins after the start gives them 8 and 6. Commit d9c57fe makes
every touched net again that way. The nets whose pins the repair changed
before the incremental route started are taken to have kept the guides of
their old pins; whether that caused the Metal5 shorts over the SRAMs was
not checked.

Trial eco-xd (commit d9c57fe, on run rel-base-2's ``9_route.odb``, 14
threads, ``ECO_ROUNDS=1``) made the round's 535 touched nets again. Its
repair matched run rel-base-2's round (3 far register clock pins, 111 setup
buffers removed as chains, 68 new cells). The incremental global route,
which had taken about a minute in the rounds before, was still rerouting
those nets in FastRoute's maze routing (``mazeRouteMSMD`` under
``updateDirtyRoutes``) after 13 minutes, on one thread, and it stopped the
round with GRT-0232 (congestion too high) after 19 minutes; the stage
failed, as a round that fails should. Commit 44c6e49 has the rounds'
incremental routes keep a congested result (``-allow_congestion``), as the
global routing stage's do, and leaves the overflow to the router.

Trial eco-xe (commit 44c6e49, the same start, 14 threads) passed the
incremental route with congestion (GRT-0115) in about 6 minutes, and the
router read 602,675 guides, 3,999 more than without the nets made again.
From the same repair as run rel-base-2's round, whose router had stopped at
16 Metal5 shorts over two bank SRAMs, its router went 5,399, 387, 279, 1,
0 markers in five iterations, with no short: the stale guides of the nets
whose pins the repair changed are the likely cause of those shorts. The
antenna check then found 28 nets, repair inserted 48 diodes, and the
router's next call stopped with DRT-0352 (input route guides are
congested), probably because the antenna repair's own global routing marked
guides congested without the round's allowance (not examined). The round
failed, and with it the trial (1,672 s); no database was saved, and no
timing was taken. The antenna pass's incremental route needs the same
allowance; this was not done before hand-in.

The driver now treats a failed round as one that is not taken: it keeps the
last clean database and ends the rounds. A stand-in round script that only
raises an error, with ``ECO_ROUNDS=2`` on run rel-base's ``9_route.odb`` (8
threads): the driver printed ``ROUND 1 FAILED, the stage keeps 9_route``,
saved ``9_route`` as the stage's database and reported the routing stage's
figures (-0.707 ns), exiting without error.

Trial eco-xf: congested guides after the antenna repair
-------------------------------------------------------

Commit 553ee4e (the round's script as at 44c6e49, plus the guide fix below),
on run rel-base-2's ``9_route.odb`` and its extraction, round 1 alone
(``flow/eco_round.tcl`` run directly, 14 threads), 08:37 to 09:02.

The detailed router refuses a database in which any guide is flagged
congested (its guide reader stops with DRT-0352 at the first one). The
round's own incremental route keeps a congested result and had flagged none
("guides made again without the congested flag: 0 on 0 nets" before the
first route); the antenna repair's reroute flagged 735 guides on its 28
nets. Commit 553ee4e makes each flagged guide again, unflagged, with its
layer, via layer, box and pin and jumper flags, before each detailed route.

Tool lines of the round (``logs/9_eco_round_1.log``)::

  eco: round 1 starts at setup -0.641 ns, hold -0.005 ns
  535 nets rerouted for 68 new cells
  guides made again without the congested flag: 0 on 0 nets
      Completing 100% with 3989 violations.   (then 387, 279, 1, 0)
  [INFO ANT-0002] Found 28 net violations.
  [INFO GRT-0015] Inserted 48 diodes.
  guides made again without the congested flag: 735 on 28 nets
      Completing 100% with 1332 violations.   (then 76, 59, 0)
  [INFO ANT-0002] Found 0 net violations.
  eco: round 1: overflow 0, router markers 0, antenna nets 0

No net of two or more pins was left without a wire. The saved database,
extracted as sign-off extracts (``flow/extract.tcl``, 4 threads) and timed
in the flow's session with the tree propagated:

===================================  ==============  ==============
Figure                               9_route          round 1
===================================  ==============  ==============
setup WNS, slow corner (ns)          -0.641           -1.319
setup TNS, slow corner (ns)          -9.315           -10.912
hold WNS, slow corner (ns)           +0.089           +0.082
hold WNS, fast corner (ns)           -0.005           -0.042
router markers                       0                0
antenna nets                         0                0
===================================  ==============  ==============

The round is clean but worse. Its worst path starts at
``u_correlator.low_i[3][1]``, whose Q net now carries 467 fF at 1.469 ns of
slew. Before the round that net had 28 guides in a box of 806 to 922 um by
799 to 1,116 um; the repair put ``rebuffer51172`` beside the register (in
the channel between the ``u_bank[2]`` SRAMs) and ``rebuffer51173`` beside
its loads under the steering SRAM, and the incremental route then gave the
made-again net 81 guides reaching from x = 0 to 914 um, a detour of about
1.7 mm to the block's west edge and back. The repair's own estimate had
reached -0.362 ns before its 111 chained buffers were taken out.

What it gained: the round routes to the end with no marker, no antenna net
and no unrouted net, for the first time since commit 907dcda. What it
showed: a clean round can lose slack, so commit 2659374 has each extraction
time its database and the stage keep its best clean database, not its
last. Why the incremental route detours so far was not settled; the
global-routing adjustments, which take half of Metal2's and 40% of Metal3's
room on top of the wires already routed, are the first suspect.

Trial eco-xg: the rounds' global routes without layer adjustments
-----------------------------------------------------------------

The ECO scripts of commit c8575b5 (run from the working tree before that
commit was made, with the same files): the round's
incremental routes use no global-routing layer adjustment (0 on Metal2 to
Metal5, where the routing stages take 0.5, 0.4, 0.1 and 0.1). Same start as
trial eco-xf (run rel-base-2's ``9_route.odb``), round 1 alone, 8 threads,
09:58 to 11:07. Its repair was eco-xf's to the cell (111 chained buffers
removed, 535 nets made again for 68 new cells).

Tool lines::

  [WARNING GRT-0115] Global routing finished with congestion.
      Completing 100% with 3314 violations.   (then 472, 359, 3, 1, 1, 0)
  [INFO ANT-0002] Found 30 net violations.
  [INFO GRT-0015] Inserted 48 diodes.
  guides made again without the congested flag: 685 on 30 nets
      Completing 100% with 1356 violations.   (then 97, 56, 0)
  [INFO ANT-0002] Found 3 net violations.
  [INFO GRT-0015] Inserted 4 diodes.
      Completing 100% with 285 violations.    (then 24, 10, 0)
  [INFO ANT-0002] Found 0 net violations.
  eco: round 1: overflow 0, router markers 0, antenna nets 0

Extracted and timed (``flow/extract.tcl``, then the flow's session on the
SPEF files):

===================================  ========  ==============  ==============
Figure                               9_route   eco-xf round 1  eco-xg round 1
===================================  ========  ==============  ==============
setup WNS, slow corner (ns)          -0.641    -1.319          -0.540
setup TNS, slow corner (ns)          -9.315    -10.912         -2.000
hold WNS, slow corner (ns)           +0.089    +0.082          +0.088
hold WNS, fast corner (ns)           -0.005    -0.042          +0.033
router markers                       0         0               0
antenna nets                         0         0               0
===================================  ========  ==============  ==============

The worst endpoints are now ``u_correlator.acc_i[3][27]`` (-0.54) and
``low_i[3][19]`` (-0.37), then ``u_lane[2].u_unit.z_i`` and
``u_winner.best_y_q`` at -0.09 to -0.12. The round cost a third antenna
pass and about 25 minutes more routing than eco-xf's. What it gained: the
first ECO round since commit 907dcda that is clean and better than its
start, by 0.10 ns of WNS and 7.3 ns of TNS. The extraction's own timing
(the ``.slack`` file that the stage ranks its rounds by) read hold at the
fast corner as +0.025 ns, 9 ps below the session that reads the SPEF files;
the cause was not examined, and the ranking uses the extraction's figure.

Trial eco-xg's second round (same scripts, on its first round's database,
8 threads): ``eco: round 2: overflow 0, router markers 0, antenna nets 0``;
its extraction's own timing reads setup -0.327 ns, hold +0.097 ns slow and
+0.024 ns fast. No sign-off run was made on it.
