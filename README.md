# Pimento-PEX

Pimento-PEX is the multi-antenna delay-angle path extractor of a UWB anchor radio. For every packet it sums up to 16
STS segments of the 512-tap channel impulse responses of four antennas, correlates each antenna's residual with a
pulse template at half-tap steps over a 32-tap window, scans 64 delays by 64 directions with three beamscan lanes,
and reports up to eight paths (delay, direction, complex amplitude) as 64-bit records on the host clock, subtracting
each path from the residual before the next search. It is one flat block in IHP SG13G2 with nine SRAM macros,
running at 124.8 MHz (`clk_core`) and 50 MHz (`clk_host`).

Two revisions are built from one RTL tree. The base revision (level `pex_base`) leaves the record's bits [15:0]
reserved. The final revision (level `pex_final`, define `PEX_SUBBIN`) adds sub-bin refinement, a parabolic fit over
the winner's delay and azimuth neighbours reported in eighths of a bin in those bits. Both share one outline, keep-out
and pin list.

![Routed layout](doc/figures/routed.png)

The routed picture shows the base revision from run rel-base-7 (ECO stage at commit 9aff9a6, drawn from its GDS by
`flow/routed_image.py`); run clean-base's database is byte-identical to it: eight
512x32 CIR SRAMs (blue) in two columns of four rows facing each other across channels C1 and C2, the 64x64 steering
SRAM in band M, the east region with the lanes, winner and record FIFO, the vertical TopMetal1 supply straps, and the
empty keep-out at the south-east corner.

![Placement by unit](doc/figures/units.png)

The second picture shows run r6a's detailed placement with every cell coloured by the unit whose registers it
drives (`make unit-figure`): correlator blue, lanes red, winner orange, subtraction green, search control purple,
ingress brown, bank write registers cyan, bank read registers pink, steering olive, record FIFO black. The
correlator fills the column gap, band M and the channels between the banks that it reads, and the subtraction is
split between the banks and the lanes whose results it takes. No unit is guided by a region yet.

## Release 1.0

Release 1.0 is this commit's state. Neither revision has SIGNOFF PASS, so `signoff run --release` was not run. The
base's only open item is the goals check's die-area range, which misstates the frozen outline (pending).

- Base revision: run clean-base (runs/clean-base.rst) made it by `make RUN=pex_base signoff-level`, the target that
  `make signoff` runs for each level, in one make invocation from a clean clone of commit af574c3 with no build
  folder. The flow files of af574c3 are this commit's. SIGNOFF OPEN with 28 checks passed, recorded with `--record`
  (runs/signoff.csv); only goals is open. Setup +0.0467 ns and hold +0.0203 ns, in both modes at every corner; the
  worst clock pin sees 127.8 ps at the typical corner (limit 150), and port-register skew is 0.355 ns (limit 0.5).
  DRC, LVS, IR (0.082%), antennas, equivalence, gate-level simulation, the rtl check and mutants (86.7%) pass.
  - The run took 4 h 10 min from synthesis to GDS at 11 threads (ECO stage 1 h 42 min), then about 1 h 30 min for
    views, the sign-off command and the own scripts. Every database, netlist and view that it made is byte-identical
    to run rel-base-7's (made by two invocations at two commits), so the committed views (commit 105c35d) stand.
  - Own scripts: see the table below. The clock check fails its register-skew target (0.636 ns against 0.30 ns)
    after four attempts, listed under Open.
- Final revision: run fin-eco40 (runs/fin-eco40.rst) took run fin-csa's routing of the carry-select RTL (commit
  64b6e39) through this commit's ECO stage, whose legalization guard is 40 um for the final, then fill, GDS, views
  and whole sign-off runs, in a clone, by two make invocations at two commits. Setup +0.0287 ns and hold +0.0446 ns
  at sign-off, both met. Its first whole run read SIGNOFF FAIL only because the pending list still held the slack
  row, under which nothing failed. A second whole run on the same database and views with the row removed, recorded
  with `--record`, read SIGNOFF OPEN with 28 checks passed. Open: one clock pin at 218.21 ps (typical corner) and
  goals (die area), each on a pending row.
  Pins and outline are proved equal to the base's (`frozen`); DRC, LVS, IR (0.066%), antennas, equivalence,
  gate-level simulation, the rtl check and mutants (90.0%) pass.
- Not done: one `make signoff` for both levels in one invocation. It runs the levels one after the other, at about
  5.5 to 6 hours each.

## Targets and results

Figures are from the slow corner (1.08 V, 125 C) with 5% OCV unless a row says otherwise.

| Target | Requirement | Base revision (pex_base) | Final revision (pex_final) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN with 28 checks passed; only the goals check is open, on the die-area range that misstates the outline (pending) (run clean-base, one `make signoff-level` from a clean clone of commit af574c3, recorded; views commit 105c35d); the same verdict as runs rel-base-7 and eco-f | not signed off: SIGNOFF OPEN with 28 checks passed; clocks (1 pin at 218.21 ps) and goals open, each on a pending row (run fin-eco40's second whole run, recorded); its first run read SIGNOFF FAIL only on the pending slack row, under which nothing failed |
| Setup, clk_core | >= 0 | +0.0467 ns, met (clean-base, af574c3; 34 registers given useful skew by its ECO rounds); the same in rel-base-7 | +0.0287 ns, met at sign-off (fin-eco40, the ECO stage's legalization guard at 40 um for the final); -0.068 ns on 5 endpoints in fin-csa-2; -0.810 ns after fin-rg's ECO stage on the RTL before the carry-select adders |
| Hold, both corners, both modes | >= 0 | met, +0.0203 ns (clean-base) | met, +0.0446 ns (fin-eco40) |
| Clock-pin slew, typical corner | 150 ps | 127.8 ps, met; clk_core port-register skew 0.355 ns, met (limit 0.5) (clean-base); 119.5 ps and 0.265 ns in eco-f | 218.21 ps on 1 of 8,049 pins, port-register skew 0.450 ns (fin-eco40); 230.65 ps on the same pin in fin-csa-2 |
| Static IR drop | 3% per rail | pass, 0.082%, fed at the crossings of an assumed chip TopMetal2 grid (clean-base) | pass, 0.066%, same feed (fin-eco40) |
| DRC, LVS | clean | DRC clean (density not checked by the command), LVS clean (clean-base) | the same (fin-eco40) |
| Antennas | none | none (clean-base) | none (fin-eco40) |
| Path turnaround (cycles per path - 16384 / lanes) | at most 100 base, 116 final | 65.7 (5,527 cycles, 3 lanes; bench, clean-base) | 80.7 (5,542 cycles, 3 lanes; bench, fin-eco40) |
| Beamscan lanes | 3 to 6 | 3 | 3 |
| Cells (synthesis, without ABC buffers) | about 30,500 base, 33,000 final | 52,515 | 56,995 (+8.5%; commit 64b6e39) |
| Starting utilization | 48% base, about 52% final | 48.79% (`make check-floorplan`, clean-base); 58.89% placed with repair buffers on the final database (at most 62%) | 53.22% (`make check-floorplan`, fin-eco40); 63.66% placed with repair buffers on the final database, over the check's 62%, which fails (fin-csa-2: 63.67%) |
| Outline | 3:2, fixed at RTL freeze | 2,343.36 x 1,562.24 um | the same; pins and outline proved equal to the base's by `[frozen]` (fin-eco40) |
| Scan shift, all eight chains | passes | passes, all eight chains (`make check-scan-shift`, clean-base) | passes, all eight chains (fin-eco40) |
| No unknown control output after reset | passes | passes (`make check-reset-x`, clean-base) | passes (fin-eco40) |
| Clock skew over the registers (own check) | 0.30 ns aimed at | 0.636 ns at the slow corner over the 7,186 registers without useful skew, which fails the check; every SRAM clock pin 0 to 0.30 ns ahead of its capture registers (`make check-clocks`, clean-base); 0.684 ns in eco-f; trial cts-balance reached 0.348 ns at global routing on the placement estimate and 1.020 ns after detailed routing, trial clock-layers 1.118 ns | 1.056 ns over 7,925 registers, and the steering SRAM's A_CLK 0.044 ns late (fin-eco40); 1.055 ns in fin-csa-2 |

Runs are recorded in `runs/` (clean-base.rst, fin-eco40.rst, clock-layers.rst, rel-base-7.rst, fin-csa-2.rst, cts-balance.rst, fin-disp.rst, fin-csa.rst, rel-base-6.rst, eco-f.rst, fin-rg.rst, rel-base-5.rst, useful-skew.rst, fin-band.rst, rel-base-3.rst, eco-apart.rst, rel-base-2.rst, route-r6a.rst, eco-trials.rst, eco-rounds.rst, rel-base.rst, rel-final.rst,
fin-first.rst, fin-second.rst, closure-trials.rst and the table runs.csv).

## Status

The RTL of the base revision is frozen at commit e4913c1 (see the design specification, section RTL freeze). The
final revision's logic lies under `PEX_SUBBIN`, and without the define the base's netlist is unchanged (the same
cells, byte for byte, after synthesis). The outline was sized from the base RTL and stays for the final revision.

Closed:

- The interface specification, the design specification and the design review table (`doc/`), with the final
  revision's sub-bin refinement, the review of its specification (DR-31 to DR-38) and the fixes of those rows.
- The bit-accurate reference model with its self-test (21 tests), 18 generated base cases, seven final-revision cases
  and the final-revision records of every base case (`model/`, `tests/cases/`).
- The RTL of both revisions (`rtl/`) and the self-checking testbench, with ten runs for the base and twelve for the
  final, which pass under the sign-off tool. Coverage and mutants pass for the base (mutant 109, the lane clock enable,
  is now killed by case first_step) and for the final (mutant 10, bit 8 of a FIFO entry, by case subbin_ones).
- The flow from synthesis to GDS with an ECO stage on the routed database (`flow/`). Its extraction and Liberty are
  those of sign-off, so its slack equals sign-off's (+0.0232 ns from the flow and +0.0233 ns from sign-off on run
  rel-base-5).
- Clocks and electrical of the base revision at sign-off (trial eco-f). Each ECO round now moves a clock buffer
  that stands across an SRAM from all of its loads to them, where its parent net already reaches their side
  (`clkbuf_7_4_0_clk_core_regs` had taken the port-register skew to 0.533 ns). It also puts back a resized cell
  that legalization takes more than 30 um away (`lane_corr_q[32]` had been moved 266 um across an SRAM, which
  caused both slew misses). The rounds count electrical misses and choose between rounds by them
  (runs/eco-f.rst).
- Setup and hold of the base revision at sign-off (run rel-base-5, and trial eco-f). Each ECO round delays the clock of failing
  endpoint registers whose launched paths and D-pin hold can give up the delay (useful skew, port registers left
  alone), ahead of setup repair; every register so treated is listed with its cell and slacks in runs/rel-base-5.rst.
- On run r6a, sign-off passes hold in both modes at every corner, the electrical checks (steering SRAM outputs
  buffered at their pins, every port buffered), antennas, crossings and exceptions.
- The project's own scripts, each with a self-test on damaged inputs: the floorplan and scan check, the clock check
  (now with insertion and skew by region and unit), the scan shift simulation and the four-state reset simulation.
- The base revision at sign-off by one `make RUN=pex_base signoff-level` from a clean clone of commit af574c3 with
  no build folder (run clean-base): SIGNOFF OPEN with only the die-area misstatement open, every database and view
  byte-identical to run rel-base-7's (two invocations at two commits). The ECO rounds' put-back of a displaced resized cell now restores the cell's
  orientation too (commit b5720bf); without it, run rel-base-6's fill stage found 11 cells off the VDD grid.
- The final revision through the whole flow, the ECO stage, fill, GDS, views and whole sign-off runs, with pins and
  outline proved equal to the base's and its `rtl` check passing on its layout (run fin-csa-2), and its setup and
  hold met at sign-off (+0.0287 ns and +0.0446 ns, run fin-eco40).
- CI time: `.ci/run` (which calls `make ci`) passed in 1,108 s (18.5 minutes) in CI at the landing of commit afbd109,
  within the 20-minute aim; the landing of 9aff9a6 took 851 s.
- Hand-off views of both revisions from runs rel-base-7 (equal to run clean-base's) and fin-eco40 (`make views`), integration notes (`doc/integration.rst`), and IR-drop sources where an
  assumed chip TopMetal2 grid crosses the block's TopMetal1 straps (`make power-sources`).

Open:

- Routing after the ECO round (closed in run rel-base-3, whose three rounds left no marker and whose sign-off
  routing check passes; kept here for its history): run rel-base's round left 15 Metal5 shorts of `net37639` to the bank macro grid's
  straps over `u_bank[3].u_ram[0]`, and trial r6e 5. Trials eco-xa and eco-xb on rel-base's routed database
  (runs/eco-apart.rst) differ only in the move of one register across an SRAM: without it the round converged to
  no marker, with it the router stopped at the same 5 shorts, and registers are no longer moved (commit 9a5020d).
  But run rel-base-2's round, with no move, stopped at the same 5 shorts of `net37639` and 11 of `net38221`, so the
  move is not their cause. Both nets join two buffers in the channel at an SRAM's edge, and the round's new routes
  cross the SRAM as vertical Metal5 jogs over the macro grid's horizontal straps. Trial eco-xe, which gives every
  touched net new guides, routed the same repair without them, so nets that kept the guides of their old pins are
  the likely cause.
- The ECO stage extracted in the session that then routed and saved: extraction drops the router's patches, so the
  router redid every net in its first pass (about 23,400 markers) and the whole sign-off run of rel-base counted
  19,258 Min_Area markers. Each round now runs in a process of its own, and each saved database is extracted in
  another (commits 9a5020d and 7ab1701); trial eco-xa's first pass then found 3,986 markers. A second round in
  the same session as the first had stopped with a segmentation fault in the router's pin access (eco-xa, and
  trial eco-c3 before it); in a process of its own it ran past that point.
- The ECO stage's second round: in trial eco-xa it reached 3 markers but not none after 48 iterations, so the stage
  now keeps the last round that left no marker and no antenna net (commit 6aeeec8).
- The final revision's ECO rounds took up every net after about 30,000 first-pass markers; they now take up only
  the changed nets, as the base's do (commit 4a1df23). Runs fin-csa and fin-csa-2 ran the final's rounds so, and
  every round that finished left no router marker and no antenna net (closed; kept here for its history).
- The ECO round's legalization guard puts back a resized cell that legalization moves more than 30 um (40 um in
  the final revision). In the full correlator area of the final revision, 30 um put back the upsized fanout buffer
  `fanout41053` of the final's last failing path in each of rounds 1 to 3 of run fin-csa-2 (31.2, 34.3 and 34.3 um),
  so setup repair there was in effect limited to cells that fit where they stand. Trial fin-disp tried 40 um on one
  round (-0.029 ns against -0.068 ns), and run fin-eco40 made the final's whole ECO stage with it: setup +0.0287 ns at
  sign-off (runs/fin-disp.rst, runs/fin-eco40.rst). The base keeps 30 um, with which its ECO stage met timing.
- The ECO stage's round repairs slew on Steiner estimates before it routes and adds antenna diodes, and nothing
  repairs after that: in eco-xa, `u_correlator.acc_i[1][7]` and `[8]` saw 2.55 to 2.60 ns on their D pins (at most
  2.507), on nets that also gained diodes. The stage now counts such misses against its own bounds at the slow
  corner: data pins over 2.3 ns, and register clock pins over 0.225 ns. A round with misses is not met, so another
  round repairs them on extracted parasitics. The last round's misses are left. The bounds were set from one
  database (rel-base-5's), since the flow does not load the typical corner at which sign-off judges clock slew.
- The ECO stage's chain removal takes out nearly every buffer that setup repair inserts (121 of 131 in rel-base,
  117 of 117 in r6f), because it removes any rebuffer cell that a buffer drives through a net of one load, not only
  chains of them; setup repair is then in effect sizing only.
- Clock skew over the registers: 0.636 ns against the 0.30 ns aimed at over the registers without useful skew
  (runs clean-base and rel-base-7; 0.684 ns in eco-f), and 1.056 ns on the final revision (fin-eco40), whose steering SRAM clock
  pin also arrives 0.044 ns after its DOUT registers. The own clock check fails on both. Three attempts on the
  tree are recorded: repeaters on long clock wires and leaf buffers for registers on wide nets
  (runs/closure-trials.rst), and trial cts-balance's leaf balancing after the tree (runs/cts-balance.rst), which
  took the base's tree from 0.515 to 0.348 ns at global routing on the placement estimate, but read 1.020 ns
  after detailed routing on extracted parasitics (rel-base-6's tree: 0.801 ns) and cost 0.16 ns of setup; it is off
  in the release flow (`CTS_BALANCE=1` turns it on). A fourth attempt, trial clock-layers (runs/clock-layers.rst),
  routed the balanced tree's clock nets on Metal4 and Metal5 only, the layer that the tree stage estimates them with:
  1.118 ns after routing. Its latest registers (`u_ingress.tmpl_s0` and `tmpl_s1`) sit behind two upper tree nets of
  0.39 and 0.40 pF, each on one `sg13g2_buf_8`, whatever layers they take; so the cause is the tree builder's long
  upper levels, which the plan's trunk would replace. The trunk that the plan asks for is not
  built. The check keeps a register out of the
  item by the name of its clock driver (`eco_skew_*`) and prints each such register, so a register put behind a
  buffer of that name by other means would also be left out.
- The final revision's one clock pin over the slew limit (218.21 ps at the typical corner,
  `u_subtract.channel_coef[1].coef_copy[7]_reg/CLK`; 230.65 ps in fin-csa-2, and 2 pins in fin-rg): the ECO stage
  counts it against its own slow-corner bound in every round and clears it in none (runs/fin-eco40.rst).
- The final revision's floorplan check fails on its final database: 63.66% placed with repair buffers against its
  own bound of 62% (53.22% at the start and 58.98% after placement, both passing; fin-eco40; 63.67% in fin-csa-2).
- OpenROAD crashed in four ECO rounds, each time inside `repair_timing` and each time in a global router
  callback: in a pin swap (`SwapPinsMove` to `GlobalRouter::addDirtyNet`, run rel-base-6's round 4 and run
  fin-eco40's round 4), in the router's pin positions for a buffered net (run fin-csa's round 5) and in a sizing
  move (`SizeUpMove` to `GRouteDbCbk::instItermsDirty`, run fin-csa-2's round 4). The stage kept the round before
  each, as it is written to, and runs no round after a crash. No crash is worked round.
- The ECO stage chooses its round by the figures of its extraction session (`flow/extract.tcl`). On run
  fin-eco40's round 2 that session read -0.0005 ns of setup, while the next round's session on the same SPEF files
  read +0.029 ns and sign-off +0.0287 ns (in fin-csa-2 they agreed). The cause was not looked for.
- The flow's own session times the reset pins through the test-mode bypass against the functional 8 ns bound (see
  runs/route-r6a.rst).

Every miss of both revisions stands in `signoff/pending` with its figure and cause. Under the project's own keys
`clock_check` and `floorplan_check` stand the clock check's skew target and the final's placed utilization.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog (`iverilog`, `vvp`), KLayout with its Python module (`$PYTHON_EXE`), Python 3
with NumPy, GNU make and `/usr/bin/time`, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command is:

    make ci

It runs the model's self-test and, for both revisions, `signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants` and the steering SRAM input check on the RTL (`make check-steer-pins`, with its
self-test on the base). For the base it runs the flow through global placement (not timing-driven there:
`PLACE_TIMING_DRIVEN=0`), `signoff run --early` on the placed database, and the floorplan check with its self-test on
the legalized placement. CI does not place the final revision: its early run reads the final's synthesized netlist,
so no taps are judged for it. The function checks run beside the flow, with about 15 threads at once. `.ci/run`
installs the packages it needs and calls it.

`make signoff` rebuilds both revisions from the checkout to GDS, the ECO stage included (about three hours from
synthesis to detailed routing for the base with `FLOW_THREADS=7` in run rel-base-6; the ECO stage's default is
five rounds of 25 to 55 minutes each, and it stops early once timing and its electrical counts are met; each round runs in an OpenROAD process of its own and each routed database is extracted in another,
and a round that fails or leaves router markers or antenna nets is not taken, the stage keeping the last clean
database), builds their views, runs `signoff run signoff/LEVEL.toml` on each (about 80 minutes, most of it
DRC) and then every own script with its self-test. Only SIGNOFF PASS from that command, with every own script
passing, signs a revision off. `make RUN=pex_final ...` selects the final revision for any flow target; its
floorplan takes the base's pins from `build/flow/pex_base/2_floorplan.odb`, which it builds first.

Other targets: `make model-check`, `make cases` (regenerates `tests/cases/`), `make synth`, `make outline`,
`make floorplan`, `make place`, `make cts`, `make route-global`, `make route`, `make eco`, `make gds`, `make figure`,
`make unit-figure`, `make views` (hand-off views into `build/views/RUN/`, see the integration notes),
`make views-update`, `make power-sources`, and the own checks `make check-floorplan`, `make check-clocks`,
`make check-scan-shift`, `make check-reset-x` and `make check-steer-pins`, each with a `-selftest` target. `make route` stops when global
routing misses the -0.3 ns setup gate unless given `ROUTE_DESPITE_GLOBAL=1`. Each stage keeps its database in
`build/flow/RUN/` and reruns only when the content of its inputs changes.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pimento_pex`; `PEX_SUBBIN` selects the final revision |
| `tb/` | Top-level testbench `pex_tb`, netlist benches for scan shift and reset, and an RTL bench of the steering SRAM's inputs |
| `model/` | Reference model, case generator and self-test |
| `tests/cases/` | Generated packets and expected records of both revisions |
| `constraints/` | SDC for the modes `func` and `shift`, and the SDC that the views are written from |
| `flow/` | Yosys and OpenROAD scripts by stage, settings, the ECO stage and the views |
| `scripts/` | Floorplan, scan and clock target checks, netlist simulations, damaged inputs for their self-tests |
| `signoff/` | Sign-off configuration of both levels, locked limits, power sources, pending list |
| `designs/` | Design descriptions of both revisions for the sign-off tool |
| `doc/` | Specifications, design review, integration notes, figures |
| `views/` | Committed LEF and Liberty abstracts of each revision, generated by `make views-update` |
| `runs/` | Table of runs and a record of each run that decided something |
