Pimento-PEX design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and
read only the requirements and the plan. Three passes each hunted one kind of
failure across the whole design, one for ordinary operation, one for limits,
errors and mode changes, and one for the budgets. Every finding came with a
failing case worked through the plan, and findings made by more than one pass
were merged into one row (DR-1 to DR-13). A second review worked further cases
through the design and found DR-14 to DR-17, which are fixed in the interface
specification.

Sections named in the table belong to the design specification unless the
interface specification is named. The last column names what covers each row
at commit 51473b6. The bench runs are workload, stalls (seeds 1 and 2), config,
reset_core, reset_host, pulse, errors, window and search, and the cases that
they play are in ``tests/cases``. All ten runs pass under the sign-off tool at
that commit. The reference model's self-test is ``make model-check``. Not run
yet means that the covering check needs a routed design, and open means that
the test has not been written.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At a 2,100 x 1,400 um die, 0.60 mm2 of cells fills 45.4% of the free
       core, not 48%. With fixed band heights and a 60 um column gap, a cell
       area of 0.55 mm2 leaves the core too short for the macro stack and the
       strip beside the keep-out 71 um wide.
     - serious
     - The outline comes from the measured area at 48%, and the band and gap
       widths follow with minimums. A conflict is reported with its figures
       before the outline is fixed (section Floorplan).
     - The outline derivation (section Floorplan) and ``make check-floorplan``
       on the placed design. The widths pass, but the start utilization is
       57.32% against 48%, because the netlist has grown since the outline
       was sized.
   * - DR-2
     - Three one-stage multiplies per antenna (y x w_a, gain, template) need
       32 multipliers of at least 16 x 8 bits, about 13,000 to 19,000 cells
       against 2,800 estimated.
     - serious
     - The gain is folded into the scaled templates, the idle lanes form z_a,
       and each antenna keeps one multiplier pair (section Subtraction).
     - The per-unit cell count, 9,283 cells in the subtract unit (section
       Sizing), and the 16-cycle assertion in every bench run
   * - DR-3
     - After the scan no register holds the winner's weights, and a second
       steering read puts the ninth residual write at T+17.
     - serious
     - The winner keeps the steering word of its step with the running best
       (section Data flow).
     - The assertion in ``pex_subtract``, evaluated in every bench run (all
       ten fail with the bound tightened to 15 cycles), and case
       ``last_step`` in the window run
   * - DR-4
     - A registered ``cir_ready`` accepts a CONFIG beat during a search, and its
       steering write meets a scan read. A pin register on ``rec_ready``
       delivers every record twice while ``rec_ready`` is held high.
     - serious
     - A two-entry skid buffer with ready registered from its occupancy.
       ``rec_ready`` acts directly on the read pointer and the next
       ``rec_valid`` and ``rec_data`` (interface specification, sections Ports
       and Back-pressure).
     - The config run and the stalls runs (seeds 1 and 2)
   * - DR-5
     - Packets A and B back to back, then CONFIG beats, then C. The held
       CONFIG beat executes when search A ends, so search B runs with part of
       C's configuration.
     - serious
     - CONFIG beats also wait while a TRAILER waits for its swap (interface
       specification, section Back-pressure).
     - Case ``config_behind`` in the config run
   * - DR-6
     - Tap 511 of segment 16 followed at once by the TRAILER. The swap takes
       effect before the tap's write, so tap 511 of the searched bank holds
       15 segments.
     - serious
     - Every write carries its bank select, and the swap waits until four
       cycles after the last fill request (section Unit interfaces).
     - Case ``seg16_tail`` in the window run
   * - DR-7
     - Final revision: keeping the correlations at d - 1, d and d + 1 with
       every lane's best takes 1,728 flops with four lanes, about 20% of the
       base against the 8% allowed.
     - serious
     - The winner keeps the neighbours' metrics, and the correlator one
       delay's correlations in two copies, about 550 flops (section Final
       revision).
     - The per-unit cell count of the final revision (section Final
       revision): 57,026 cells against 52,515, 8.6% more
   * - DR-8
     - Final revision: with four lanes, a best at delay 4t found after the
       first steps of tile t has lost c(4t - 1), and a best in a tile's last
       lane lacks d + 1. A quarter to a half of all delays report a wrong
       offset.
     - serious
     - Neighbours come from adjacent lanes and steps, d + 1 in the next tile
       when it reaches the same direction, and d - 1 in the previous tile from
       a kept copy of its correlations, scored on lane 1 after the scan
       (section Final revision).
     - Cases ``subbin_first_lane``, ``subbin_window_ends`` and
       ``subbin_azimuth_ends``, bit for bit on the final RTL in the
       testbench. Not yet in a sign-off configuration.
   * - DR-9
     - With 100 cycles of turnaround, 4 x ceil(4096 / L) + 100 exceeds the
       required 16384 / L + 100 by up to 3.2 cycles at 3, 5 and 6 lanes.
     - minor
     - The turnaround is budgeted at 96 cycles (section Path schedule).
     - The workload run, 5,527 cycles per path at three lanes against
       5,561.3, and the goal path_bound_margin of the whole sign-off run
       signoff-first
   * - DR-10
     - With only the Gray pointers bounded, the FIFO words into ``rec_data``
       are timed between the two clocks (closest edges 6.4 ps apart) and have
       no crossing scheme.
     - minor
     - set_max_delay 8.0 ns and set_false_path -hold on the words too,
       qualified by the synchronized write pointer (section Timing budget).
     - The whole sign-off run signoff-first: the constrained check passes
       (every path between the clocks bounded). Its crossing check found the
       Gray pointers' top bits kept in the binary pointers' registers, which
       are now listed with the pointers
   * - DR-11
     - A supply ring in the core inset crosses the keep-out.
     - minor
     - No ring. The straps stop at the keep-out, and the TopMetal1 straps are
       the supply pins (section Floorplan).
     - The floorplan check on the routed design of run route-third finds no
       cell, wire or strap in the keep-out, and the grid check of
       signoff-first passes without a ring
   * - DR-12
     - The 512x32 needs 1.02 ns of hold on ``A_DIN`` and 0.89 ns on the address
       at the slow corner, so about 470 inputs need a delay cell (7,700 um2)
       that the estimates left out.
     - minor
     - Counted in the estimates and placed in the channels (section Timing
       budget).
     - The whole sign-off run signoff-r6a meets hold at every corner in both
       modes, the SRAM inputs included. The earlier run signoff-first had
       missed hold at ``u_bank[0].u_ram[0]`` ``A_DIN`` by 0.050 ns (slow),
       0.038 ns (typical) and 0.027 ns (fast)
   * - DR-13
     - Summing k = 0 to 7 for both phases leaves out the ninth phase-1 tap that
       the replica subtracts, and a window clamped for eight-tap reads lets the
       ninth replica tap reach address 512.
     - minor
     - Phase 1 sums k = 0 to 8, and w0 is clamped to 0 to 472 (interface
       specification, sections Window and Correlation).
     - Cases ``halftap`` and ``seg16_tail`` in the window run, both at
       w0 = 472
   * - DR-14
     - A single path with antenna phases 0, 90, 180 and 270 degrees. A replica
       formed as y x w_a does not cancel it and doubles its off-broadside
       components, so the residual holds a stronger copy of the same path.
     - serious
     - The replica uses z = y x conj(w_a) (interface specification, section
       Subtraction).
     - Case ``offbroadside`` in the search run, and the conjugate test of
       ``make model-check``, which fails when the replica is y x w_a
   * - DR-15
     - A pulse midway between two taps cannot win at its odd delay when the
       phase-1 template is the mean of neighbouring taps, whose energy is lower
       (5 against 6 for p = (0, 0, 0, 1, 2, 1, 0, 0)). A single GAIN set for
       one phase then removes the wrong amount at the other.
     - serious
     - PHASE_SCALE (H) scales the phase-1 template so that both phases have
       the same energy, and one GAIN then suits both (interface specification,
       sections Configuration registers and Derived templates).
     - Case ``halftap`` in the window run
   * - DR-16
     - A core reset pulse shorter than a host cycle while records wait in the
       FIFO. Passed to the host side through a synchronizer, the pulse can be
       missed, and the host side then delivers records from before the reset.
     - serious
     - Either reset pin clears both FIFO sides at once, and each side is
       released in its own domain (section Clocks and resets, and the
       interface specification, section Resets).
     - The reset_core and reset_host runs, each reset alone in mid-traffic,
       and the pulse run, a 16 ns core pulse with the FIFO empty and its
       pointers away from 0. With the FIFO's host side reset from
       ``rst_host_n`` alone, the pulse and reset_core runs fail.
   * - DR-17
     - TEMPLATE, then GAIN, then a packet. The scaled templates were formed
       only on a TEMPLATE write, so the later GAIN had no effect.
     - serious
     - Every write of TEMPLATE, PHASE_SCALE or GAIN recomputes P1, S0 and S1
       from all three (interface specification, section Configuration
       registers).
     - Case ``gain_order`` in the config run

Review of the three-lane design
-------------------------------

The choice of three lanes, the flattened last tile, the split multiplies and the
per-bank select copies changed the architecture, so the design specification and
the interface specification were reviewed again by a reviewer who had no part in
them and read only those two documents and the requirements. The findings are
DR-18 to DR-30. A review of the final revision's specification found DR-31 to
DR-38.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Three lanes, winner at (63, 4), which is step 1, lane 1 of the
       flattened tile. The specification said that the winner keeps the
       steering word of its step, but that step carries three words, so the
       replica would be built from direction 3.
     - serious
     - The RTL already keeps each lane's own word, delayed with that lane's
       metric, and the winner stores the winning lane's word. The
       specification's text was wrong and is corrected.
     - Case ``flat_tile`` in the window run (winners at delay 63 on lanes 1
       and 2, each followed by a second path)
   * - DR-19
     - The z stage misses setup by 0.50 ns after placement, the schedule to
       T+16 has no cycle to spare, and antenna 3's z reaches the subtract unit
       with no transport register.
     - serious
     - Open. The stage is on the placement's worst-path list; the clock tree
       and repair come next, and the stage is split if it still fails there.
     - Placement and clock-tree timing reports
   * - DR-20
     - ``rst_host_n`` falls next to a ``clk_core`` edge while the search reads
       the FIFO's room signal. The FIFO's core side was cleared asynchronously
       by the other domain's pin, so the search control could capture a
       changing value. The mirror case let ``rec_valid`` fall between
       ``clk_host`` edges.
     - serious
     - Each pin's request into the other domain is caught by an
       asynchronously cleared register and passed through two stages, so the
       other side is cleared at its own clock edge; the pointers cross in
       three stages (interface specification, section Resets).
     - The reset_core, reset_host and pulse runs with the new timing checks
   * - DR-21
     - Final revision, d* = 6 (lane 0 of tile 2 with three lanes). The d - 1
       neighbour at phase 1 needs tap w0 + 2, which the subtraction's reads
       (w0 + 3 to w0 + 11) never fetch.
     - serious
     - Not built yet. The final revision reads no tap again: it keeps the
       correlations of the previous tile's last delay and scores them on
       lane 1 after the scan (section Final revision).
     - Case ``subbin_first_lane`` (d* = 6 and 9), bit for bit on the final
       RTL in the testbench
   * - DR-22
     - Final revision, best at (63, 5) in the flattened tile. Its azimuth
       neighbours sit on adjacent lanes of the same or next step, not on the
       same lane of adjacent steps, and d - 1 = 62 is never in that tile.
     - serious
     - Not built yet. The final revision takes the azimuth neighbours in the
       flattened tile by hypothesis index, the reports before and after the
       best. Delay 63 has no d + 1, so its delay fit is not made and d - 1 is
       not needed (section Final revision).
     - Case ``subbin_first_lane`` (delay 63 on lanes 0 to 2), bit for bit
       on the final RTL in the testbench
   * - DR-23
     - The bound 4 x ceil(4096 / L) + 96 is internal, while the figure is
       measured at the ports, where the first path also carries the FIFO
       crossing and each figure can move by a host cycle.
     - minor
     - The port figure is the one judged: 5,527 measured against 5,561.3, so
       the internal turnaround must stay within about 87 cycles.
     - The workload run's figure
   * - DR-24
     - A GAIN write held behind a running search executes just before the next
       TRAILER, so that packet's search waits for the template recomputation
       (about 28 cycles); the interface specification said it never delays a
       search.
     - minor
     - The interface specification's claim is corrected; 5,527 + 28 stays
       within 5,561.
     - Case ``template_ahead`` in the config run. Its TEMPLATE, PHASE_SCALE
       and GAIN writes reach the port during a three-path search and wait
       there, with the GAIN write directly ahead of the next TRAILER. The
       bench fails when the writes arrive after the search's last path, and
       the model gives that packet other records with the old templates.
   * - DR-25
     - A tap of the next packet taken in the cycle of the bank swap could be
       tagged with the old bank if the per-bank select copies lagged the
       ingress.
     - minor
     - None needed: every copy loads the ingress's next select value at the
       same edge as the ingress, so the copies never lag; the specification
       now says so.
     - The config and stalls runs, where taps wait behind a TRAILER
   * - DR-26
     - The outline was solved on the unsnapped core, which gives 48.18% on the
       snapped one.
     - minor
     - The outline is solved again on the snapped core when it is fixed at RTL
       freeze.
     - ``make check-floorplan``
   * - DR-27
     - The steering SRAM (784.48 um) is wider than the room between the column
       gap and the east region, so band M and the east region overlap by
       99 x 215 um.
     - minor
     - The east region starts east of the steering SRAM within band M's rows.
     - The placed layout picture
   * - DR-28
     - The channels have no area budget: the correlator, subtract datapath and
       banks would fill up to 73% of C1 and C2.
     - minor
     - The correlator's result tile is left free to move to the east region;
       placement density limits in the channels.
     - Placement congestion report
   * - DR-29
     - The subtraction table named lane 2 for the last metric; with three
       lanes the last step holds only hypothesis 63, on lane 0.
     - minor
     - T is defined as the cycle of the last valid metric.
     - The assertion in ``pex_subtract``
   * - DR-30
     - Two bounds exist for one figure: the locked 4,196 and the project's
       three-lane goal.
     - minor
     - None: the project goal is added beside the locked one, which stays in
       force and stands open in the pending list with its reason.
     - ``signoff run --only bench,goals``
   * - DR-31
     - Final revision, PATHS = 7, THRESHOLD = 0 and ``rec_ready`` held at 1,
       packets back to back. The last path record is pushed at T+18 and the
       end record at T+20, only 16 ns apart, so the host side sees the end
       record by the edge that takes the path record and ``rec_valid`` stays 1
       through both. The end record then has no rise of ``rec_valid``, and
       the first path of the next packet has no starting point under the
       interface specification, section Timing. In the base revision the two
       pushes are 14 cycles apart and ``rec_valid`` falls between them.
     - moderate
     - Every figure is measured from the first ``clk_host`` edge at which the
       record is offered (``rec_valid`` at 1 with that record on
       ``rec_data``), and an end record may follow its last path record with
       ``rec_valid`` held at 1 (interface specification, section Timing).
     - The workload run on the final RTL, whose four packets each end on the
       path count (eight records at THRESHOLD 0), so every end record is
       offered right after its last path record. Worst path 5,542 cycles.
   * - DR-32
     - Final revision, best in lane 0 of a full tile. At T+15 the delay axis
       forms D = 2 x m0 - m- - m+ from m(d* - 1), which lane 1 registers at
       T+14, behind the select between the recomputed and the kept metric.
       That is a select and two 34-bit adds in one stage, while section
       Timing budget allows one 32-bit add per datapath stage.
     - minor
     - 2 x m0 - m+ is registered ahead, at T+2 for the azimuth axis and at
       T+3 for the delay axis, because m0 and m+ always come from the scan
       and are held from T+1. T+15 holds one subtraction for N and one for D,
       each behind the select of m-, and the schedule keeps its cycles
       (section Final revision, Fit schedule).
     - Run fin-rg still missed setup by 0.81 ns on the axis select into D
       after its ECO stage, because synthesis mapped the subtraction as a
       carry chain through all 34 bits. The fit's subtractions and the sum
       are now carry-select adders (design specification, section Fit
       schedule), and in run fin-csa the refinement's worst path reads
       -0.008 ns at global routing (fin-rg: -1.250 ns), with no refinement
       endpoint among the failing ones after detailed placement. The cases
       ``subbin_*`` hold its arithmetic on the final RTL.
   * - DR-33
     - Final revision, best at (3t, 63) for t from 1 to 20, found at lane 0's
       last report of tile t. The best moves one edge after that report (as
       at T+1), and the neighbour copy loads from the previous-tile copy at
       that edge. Section Neighbour sources lets the previous-tile copy take
       c_a(3t + 2) at any point between lane 0's last report of tile t and
       its first report of tile t + 1. If the copy is loaded with the report,
       the neighbour copy takes c_a(3t + 2), the extra step scores delay
       3t + 2 and DELAY_FINE is wrong. Section Cases has no best at lane 0 in
       a full tile's last step.
     - minor
     - The previous-tile copy loads at the edge that ends the fill's ninth
       read for slot 0, which is the edge that registers lane 0's first report
       of the tile, four edges after its last report of the tile before and
       23 edges before the fill writes slot 2 (section Final revision,
       Neighbour sources). Case ``subbin_first_lane`` gains a best at
       (30, 63).
     - Case ``subbin_first_lane`` (best at d 30, dir 63, DELAY_FINE -2) on
       the final RTL. It fails when the copy loads five cycles early.
   * - DR-34
     - Final revision, any input at the ports. The interface specification,
       section Sub-bin refinement, shows that D > 0 and abs(N) <= D whenever
       both neighbours are present, yet defines FINE = 0 for D <= 0. Built as
       written, that select can never be driven from the ports, so a mutant
       that drops it (FINE = q, which is +4 or -4 when D <= 0) survives every
       run, and no better test can exist.
     - minor
     - D > 0 and abs(N) <= D are stated as a property of the fit, and the
       D <= 0 rule is dropped from the record definition (interface
       specification, section Sub-bin refinement). ``pex_refine`` asserts the
       property on every path and builds no select for it. The model stops
       with an error on a triple that breaks it.
     - ``make model-check`` (the model refuses flat, inverted and
       above-the-winner triples), and the assertion in every final run. It
       fails when 2 x m0 - m+ is replaced by m0 - m+.
   * - DR-35
     - Final revision, every path. Lane 1 registers m(d* - 1) at T+14, after
       the scan's last metric at T, and the specification does not say
       whether that metric is reported like a scan metric. If it is, the
       assertion in ``pex_subtract`` either starts again at T+14 and fails on
       every path, because no residual write follows, or takes T+14 as its
       reference and then accepts a last write as late as T+30. The winner
       would also compare the metric with its best.
     - minor
     - The extra step's metric leaves lane 1 with a valid of its own that
       only ``pex_refine`` reads, so the winner never ranks it. The assertion
       in ``pex_subtract`` keeps T as the scan's last metric, and a second
       assertion in ``pex_refine`` checks that m(d* - 1) is registered at
       T+14 (section Final revision, Fit schedule).
     - Both assertions in every final run. The T+14 check fails when moved
       to T+13.
   * - DR-36
     - Final revision, ``rst_host_n`` pulsed so that the FIFO's core side is
       in reset from T+10 to T+19 of an accepted path. The record is pushed
       at T+18 into the cleared FIFO and is lost. The interface
       specification, section Resets, loses the record of a path that ends
       while the FIFO's core side is in reset, but this path ends at T+20,
       after the release, so a testbench written from that section expects
       the record. In the base revision the push comes 14 cycles before the
       path ends, so the two revisions lose records in different windows.
     - minor
     - The rule is stated by the push: a record pushed while the FIFO's core
       side is in reset is lost, so in either revision the record of the
       path that runs when the core side is released may be missing
       (interface specification, section Resets).
     - The reset_host run accepts records lost at the reset and checks the
       rest in order. Open: no run releases the core side between a path's
       push and its end.
   * - DR-37
     - Final revision, a planar array of four antennas with STEER azimuths at
       22.5 degree steps around the full circle and a path at 350 degrees.
       The winner is at azimuth 0, which gives AZ_END = 1 and AZ_FINE = 0,
       while a fit over azimuths 15, 0 and 1 would place it about half a step
       below azimuth 0. The interface specification, section Sub-bin
       refinement, justifies the clamp by an array along a line, but such an
       array cannot separate the four elevations of the direction grid, and
       nothing in section Configuration registers tells you how the table
       must be ordered.
     - minor
     - The linear-array reason is dropped. The STEER registers state that the
       fit assumes azimuths 0 to 15 of every elevation at equal steps across
       an open fan, and that a table that wraps round the circle reports
       AZ_END at azimuths 0 and 15 (interface specification, sections
       Configuration registers and Sub-bin refinement).
     - Case ``subbin_azimuth_ends`` (winners at azimuths 0 and 15, both
       clamped) on the final RTL
   * - DR-38
     - Final revision built with NUM_LANES = 4. Lane 2's d + 1 is then lane 3,
       not lane 0 of the next tile, and slot 2 of the previous tile holds
       c_a(4t - 2) instead of c_a(4t - 1), so a best at d = 4t gets the wrong
       d - 1 and DELAY_FINE is wrong (DR-8). The interface specification,
       section Timing, still gives the final revision's bound for any L, and
       nothing stops such a build.
     - minor
     - The final revision is defined for three lanes only. ``pex_refine``
       stops elaboration with ``$error`` when ``PEX_SUBBIN`` is defined and
       NUM_LANES is not 3, and the interface specification gives the final
       revision's bound for three lanes alone, 5,576 cycles (section Timing).
     - Elaboration with NUM_LANES = 4: Yosys stops on the error. Verilator
       reports USERERROR, which the sign-off bench build (``-Wno-fatal``)
       does not stop on.
