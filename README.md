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

The routed picture shows the base revision of trial eco-f's fifth ECO round (flow commit 0061dfc, views commit
db7f128, drawn by `flow/routed_image.py`): eight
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

Release 1.0 is this commit's state. Neither revision has SIGNOFF PASS, so `signoff run --release` was not run.

- Base revision: SIGNOFF OPEN with 28 checks passed. The database comes from three steps:
  - run rel-base-2's routed stages;
  - run rel-base-5's three ECO rounds (commit 5eb0f26);
  - two more rounds in trial eco-f (commit 0061dfc), which cleared the last clock and electrical misses at their
    causes (runs/eco-f.rst).

  Trial eco-f then filled and streamed the database, built and committed its views (commit db7f128), and made a
  whole sign-off run with `--record` (runs/signoff.csv). Setup is +0.0434 ns and hold +0.0185 ns in both modes at
  every corner. Port-register skew is 0.265 ns (limit 0.5), and the worst clock pin sees 119.5 ps at the typical
  corner (limit 150). No data pin misses its slew limit.

  Only the die-area goal is left, and it fails on a locked range that misstates the outline (pending). Of the own
  scripts, the floorplan and scan check, the scan shift of all eight chains and the reset simulation pass, each with its self-test. The clock check fails its register-skew target of 0.30 ns: 0.684 ns over the registers without useful
  skew, 0.803 ns over all (its script at commit cf14562 on trial eco-f's database).
- Final revision: not signed off. Its last whole sign-off run is fin-second's (commit 98a50a8): SIGNOFF FAIL with
  23 checks passed, setup -1.294 ns, and pins and outline proved equal to the base's. Runs fin-rg and fin-second
  were limited by the refinement's first fit stage (DR-32), a carry chain through all 34 bits of D that missed
  setup by 0.810 ns after fin-rg's ECO stage. The fit's subtractions and sum are now carry-select adders (commit
  64b6e39), with the schedule unchanged. In run fin-csa, built from synthesis on that RTL, the refinement's worst
  path reads -0.008 ns at global routing, which has no overflow and reads -0.880 ns overall (fin-rg: -1.250 ns
  with 12 overflowed edges), worst in the subtraction's multiply as in the base (runs/fin-csa.rst). It routed to 0 markers and 0 antenna nets
  at -0.618 ns of setup and -0.085 ns of hold on the flow's extraction, against the base's -0.641 ns at the same
  stage (fin-rg: -1.066 ns). Its ECO stage took it to -0.069 ns in four rounds, with hold met (+0.038 ns) and only
  `u_correlator.fill_buffer` to `buffer_i` missing (5 endpoints). Round 5 crashed in OpenROAD's repair, and the
  fill stage failed its supply check for the same cause as the base's (below), so the run has no GDS. No sign-off
  run has been made on it, and the final's committed views are still fin-second's.
- One `make signoff` from a clean checkout for both levels has not been completed. Run rel-base-6 ran the base's
  steps of it from a clean checkout of commit 6a0496d with an empty build folder (runs/rel-base-6.rst). Every stage
  through detailed routing repeated run rel-base's figures to the last digit (-0.641 ns, 0 markers). Its ECO stage
  met timing in round 3 (setup +0.035 ns, hold +0.026 ns on the flow's extraction), and round 4 crashed in
  OpenROAD's pin swap, so the stage kept round 3. The fill stage then failed its supply check (PSM-0069): 11 cells
  that the rounds had put back after legalization moved them kept the orientation of the row that they had been
  moved to, so their VDD pins lay on VSS rails. The put-back now restores the orientation too (flow/eco_round.tcl),
  and the ECO stage must be made again on rel-base-6's routed database. A first round with the correction
  (trial ecofix) left every cell on the VDD grid.

## Targets and results

Figures are from the slow corner (1.08 V, 125 C) with 5% OCV unless a row says otherwise.

| Target | Requirement | Base revision (pex_base) | Final revision (pex_final) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN with 28 checks passed; only the goals check is open, on the die-area range that misstates the outline (pending) (trial eco-f, views commit db7f128, recorded) | SIGNOFF FAIL: 23 checks passed; slack open; clocks, antenna, electrical, mutants, rtl and goals fail (run fin-second, commit 98a50a8); run fin-rg routed a newer netlist, not signed off |
| Setup, clk_core | >= 0 | +0.0434 ns, met (eco-f; 31 registers given useful skew in rel-base-5's rounds); +0.0233 ns in rel-base-5 | -0.069 ns on 5 endpoints after four ECO rounds on the RTL with carry-select adders, flow's extraction; -0.618 ns routed, refinement -0.008 ns at global routing (fin-csa, commit 64b6e39; fill stage failed, not signed off); -0.810 ns on 25 endpoints after two ECO rounds on the earlier RTL (fin-rg, partial sign-off run); -1.294 ns in fin-second |
| Hold, both corners, both modes | >= 0 | met, +0.0185 ns (eco-f) | +0.038 ns fast after fin-csa's ECO rounds (flow's extraction, not signed off); -0.046 ns fast, 2 scan paths (fin-rg, partial sign-off run); -0.282 ns in fin-second |
| Clock-pin slew, typical corner | 150 ps | 119.5 ps, met; clk_core port-register skew 0.265 ns, met (limit 0.5) (eco-f); rel-base-5 had 180.5 ps and 0.533 ns | 271.6 ps on 2 of 8,049 pins (fin-rg, partial sign-off run); 573.8 ps on 54 in fin-second |
| Static IR drop | 3% per rail | pass, fed at the crossings of an assumed chip TopMetal2 grid (eco-f) | pass, same feed (fin-second) |
| DRC, LVS | clean | DRC clean (density not checked by the command), LVS clean (eco-f) | clean (fin-second) |
| Antennas | none | none (eco-f) | none (fin-rg, partial sign-off run); 1 net in fin-second |
| Path turnaround (cycles per path - 16384 / lanes) | at most 100 base, 116 final | 65.7 (5,527 cycles, 3 lanes; bench, eco-f) | 80.7 (5,542 cycles, 3 lanes; bench of level pex_final at commit 64b6e39) |
| Beamscan lanes | 3 to 6 | 3 | 3 |
| Cells (synthesis, without ABC buffers) | about 30,500 base, 33,000 final | 52,515 | 56,995 (+8.5%; fin-csa, commit 64b6e39) |
| Starting utilization | 48% base, about 52% final | 48.79% (`make check-floorplan`, r6a) | 53.22% (`make check-floorplan`, fin-csa) |
| Outline | 3:2, fixed at RTL freeze | 2,343.36 x 1,562.24 um | the same; pins and outline proved equal to the base's by `[frozen]` (fin-second) |
| Scan shift, all eight chains | passes | passes, all eight chains (`make check-scan-shift`, eco-f) | passes (fin-second) |
| No unknown control output after reset | passes | passes (`make check-reset-x`, eco-f) | passes (fin-second) |
| Clock skew over the registers (own check) | 0.30 ns aimed at | 0.684 ns at the slow corner over the 7,189 registers without useful skew (0.803 ns over all 7,220), which fails the check; every SRAM clock pin 0 to 0.30 ns ahead of its capture registers (`make check-clocks`, eco-f; the skew split by the check of commit cf14562) | 0.796 ns; three u_bank[0] SRAM clock pins up to 0.143 ns late (fin-second) |

Runs are recorded in `runs/` (eco-f.rst, fin-rg.rst, rel-base-5.rst, useful-skew.rst, fin-band.rst, rel-base-3.rst, eco-apart.rst, rel-base-2.rst, route-r6a.rst, eco-trials.rst, eco-rounds.rst, rel-base.rst, rel-final.rst,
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
- Hand-off views of the base (`make views`), integration notes (`doc/integration.rst`), and IR-drop sources where an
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
  the changed nets, as the base's do (commit 4a1df23), on the reasoning that those markers had the base's cause.
  This has not been tried on the final revision.
- The ECO stage's round repairs slew on Steiner estimates before it routes and adds antenna diodes, and nothing
  repairs after that: in eco-xa, `u_correlator.acc_i[1][7]` and `[8]` saw 2.55 to 2.60 ns on their D pins (at most
  2.507), on nets that also gained diodes. The stage now counts such misses against its own bounds at the slow
  corner: data pins over 2.3 ns, and register clock pins over 0.225 ns. A round with misses is not met, so another
  round repairs them on extracted parasitics. The last round's misses are left. The bounds were set from one
  database (rel-base-5's), since the flow does not load the typical corner at which sign-off judges clock slew.
- The ECO stage's chain removal takes out nearly every buffer that setup repair inserts (121 of 131 in rel-base,
  117 of 117 in r6f), because it removes any rebuffer cell that a buffer drives through a net of one load, not only
  chains of them; setup repair is then in effect sizing only.
- Clock skew over the registers: 0.684 ns against the 0.30 ns aimed at over the registers without useful skew,
  0.803 ns with the 31 that the ECO stage delays on purpose (trial eco-f). The own clock check fails. Its ends are
  lane 0's gated clock branch (2.415 ns) and leaves by `u_bank[0]` and the ECO stage's own buffers for far
  registers (3.05 to 3.10 ns). The trunk that the plan asks for is not built. The check keeps a register out of the
  item by the name of its clock driver (`eco_skew_*`) and prints each such register, so a register put behind a
  buffer of that name by other means would also be left out.
- The final revision: runs rel-final, fin-band and fin-rg on the netlist of commit 059aa40 reached -1.250 ns at
  global routing at best, and -0.810 ns after fin-rg's two ECO rounds, worst from `u_refine.azimuth_first` to
  `u_refine.denominator[33]` (runs/fin-rg.rst). Run fin-csa on the carry-select RTL is described above. Also open:
  its `rtl` check, which passes on the synthesized netlist but has not run on a layout of it; its clock-pin slew
  (2 pins at 271.6 ps after fin-rg's ECO stage); and every check that needs its ECO stage and a whole sign-off run.
- OpenROAD crashed in two ECO rounds of this landing's runs, each time inside `repair_timing`: in a pin swap
  (`SwapPinsMove`, run rel-base-6's round 4) and in the global router's pin positions for a buffered net (run
  fin-csa's round 5). The stage kept the round before each, as it is written to. Neither crash is worked round.
- The flow's own session times the reset pins through the test-mode bypass against the functional 8 ns bound (see
  runs/route-r6a.rst).
- CI time: `.ci/run` (which calls `make ci`) passed in 851 s (14.2 minutes) in CI at the landing of commit 9aff9a6,
  within the 20-minute aim; the landing before took 1,347 s. No later CI time is on record here.

Every miss of the base revision stands in `signoff/pending` with its figure and cause. Under the project's own key
`clock_check` stands the clock check's skew target.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog (`iverilog`, `vvp`), KLayout with its Python module (`$PYTHON_EXE`), Python 3
with NumPy, GNU make and `/usr/bin/time`, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command is:

    make ci

It runs the model's self-test, `signoff run signoff/pex_base.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement (not timing-driven there: `PLACE_TIMING_DRIVEN=0`), `signoff run --early` on the
placed database, and the floorplan check with its self-test on the legalized placement. The function checks run beside the flow, and the early run beside the
floorplan check, with about 15 threads at once. `.ci/run` installs the packages it needs and calls it.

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
`make check-scan-shift` and `make check-reset-x`, each with a `-selftest` target. `make route` stops when global
routing misses the -0.3 ns setup gate unless given `ROUTE_DESPITE_GLOBAL=1`. Each stage keeps its database in
`build/flow/RUN/` and reruns only when the content of its inputs changes.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pimento_pex`; `PEX_SUBBIN` selects the final revision |
| `tb/` | Top-level testbench `pex_tb`, netlist benches for scan shift and reset |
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
