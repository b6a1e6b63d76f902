Run rel-base-2: the base revision rebuilt with the ECO stage in processes of its own
===================================================================================

The base revision was rebuilt from synthesis in a clone of the repository by
the target that ``make signoff`` calls for each level::

    FLOW_THREADS=14 make RUN=pex_base signoff-level ECO_ROUNDS=1

The clone was run rel-base's, moved to commit 9a5020d with its build folder
kept; make reran every stage because ``flow/settings.tcl`` had changed since
(commit 69b1bf6), so nothing was taken from run rel-base but the folder. The
clone was moved on to commits 7ab1701, 6aeeec8 and 4a1df23 while global
routing ran; those change only the ECO stage's scripts, which make hashed
when the stage started. The make was first started with ``ECO_ROUNDS=2`` and
restarted with ``ECO_ROUNDS=1`` one minute into the ECO stage, for time; no
other stage ran again. Beside it ran trials eco-xa and eco-xb (7 threads
each, until 04:34) and the final revision's detailed routing (6 threads,
at the lowest priority from 04:52).

Stages
------

Synthesis gave the same netlist as before, byte for byte (52,515 cells,
sha256 c378b9930c14...).
Every stage up to the clock tree gave run rel-base's figures. Global routing
differs from run rel-base's (-0.969 ns against -0.961 ns after repair):
commit 0fde753 has its incremental routes keep a congested result
(``-allow_congestion``), which changes the routes even where none overflows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Setup TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow, markers
     - Time (s)
   * - synthesis
     -
     -
     -
     -
     - 95
   * - global placement
     - -3.810
     - -730.6
     - -0.635 / -0.269
     -
     - 1,769
   * - detailed placement
     - -0.411
     - -5.06
     - -0.650 / -0.273
     -
     - 631
   * - clock tree, repaired
     - -0.644
     - -38.3
     - 0.062 / 0.008
     -
     - 1,543
   * - global route, repaired
     - -0.969
     - -59.6
     - 0.106 / -0.008
     - 0 edges
     - 1,991
   * - detailed route, extracted
     - -0.641
     - -9.32
     - 0.089 / -0.005
     - 0 markers
     - 3,303

ECO stage
---------

The stage ran at commit 4a1df23 with ``ECO_ROUNDS=1``. It extracted the
routed database in a child process (the routing stage's figures again), and
its one round, in a process of its own, found 3 far register clock pins,
removed 111 setup buffers as chains and rerouted 535 nets for 68 new cells.
Its router went 4,325, 411, 294, 52, then 48 to 73 up to the 27th
iteration and 16 from the 28th on: Metal5 shorts of ``net37639`` (5) and
``net38221`` (11) to the macro grid's straps over ``u_bank[3].u_ram[0]`` and
``u_bank[2].u_ram[0]`` (see the run record of trials eco-xa and eco-xb).
The router stopped after 50 iterations at those 16. The antenna pass then
began again at 1,205 markers and stayed at 32 from its 28th iteration (62
to 72 before). The run was stopped in that pass's 46th iteration, for time:
on a loaded machine each iteration took about two minutes, and the stage
would have refused the round for its markers (commit 6aeeec8) and kept the
routed database. No sign-off run was made on this run. Its round ran the
code before commits fd57bd2 and d9c57fe; that code in trial eco-xa left the repair's new nets
without a wire (see the run record of trials eco-xa and eco-xb); the round
was not saved, so this was not checked here.

Stage times, in seconds, from make's log: synthesis 95, floorplan 5, scan 2,
power grid 8, global placement 1,769, detailed placement 631, clock tree
1,543, global route 1,991, detailed route 3,303, on a machine that ran the
trials beside it (load about 21 on 15 cores at the end).
