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

The routed picture shows the base revision from run base-steer (RTL of commit d701cb6, flow of commit ce94e9b,
drawn from its GDS by `flow/routed_image.py`): eight 512x32 CIR SRAMs (blue) in two columns of four rows facing each other across channels C1 and C2, the 64x64 steering
SRAM in band M, the east region with the lanes, winner and record FIFO, the vertical TopMetal1 supply straps, and the
empty keep-out at the south-east corner.

![Placement by unit](doc/figures/units.png)

The second picture shows run r6a's detailed placement with every cell coloured by the unit whose registers it
drives (`make unit-figure`): correlator blue, lanes red, winner orange, subtraction green, search control purple,
ingress brown, bank write registers cyan, bank read registers pink, steering olive, record FIFO black. The
correlator fills the column gap, band M and the channels between the banks that it reads, and the subtraction is
split between the banks and the lanes whose results it takes. No unit is guided by a region yet.

## State of the revisions

Neither revision is signed off, and no release is made from this commit. Both revisions were laid out again from
synthesis on the RTL of commit d701cb6, which takes the asynchronous core reset off the registers that drive the
steering SRAM, so that a core reset during a table load can no longer move the SRAM's inputs between clock edges.
Both new layouts miss timing. The ECO stage, which had met setup on both revisions before that change (runs
clean-base and fin-eco40, on RTL that is no longer in the tree), did not converge on the new placements.

- Base revision, run base-steer (runs/base-steer.rst): five ECO rounds left one functional path at -0.377 ns
  (`u_correlator.low_i[3][5]` to `acc_i[3][27]`), and the stage kept round 5. The whole sign-off run (recorded) read
  SIGNOFF FAIL: the setup miss (on its pending row), clk_host's port registers spread over 1.524 ns behind the ECO
  stage's buffers for far clock pins, 6 register clock pins over 150 ps at the typical corner, and the clock pins of
  one CIR SRAM 18 ps over their slew limit. Hold (+0.036 ns), antennas, DRC, LVS, IR, equivalence, gate-level
  simulation, the rtl check, mutants and goals pass.
- Final revision, run final-steer (runs/final-steer.rst): the stage's three rounds each read worse setup than the
  routed database (-0.664, -0.628, -0.725 ns against -0.559 ns) and round 4 crashed in OpenROAD, so the stage kept
  the routed database without any ECO change. The whole sign-off run (recorded) read SIGNOFF FAIL: setup -0.559 ns
  on 56 endpoints, hold -0.0607 ns at the fast corner on port paths from `cir_data`, 5 pins over their slew limit,
  the worst the steering SRAM's `A_ADDR[5]` at 1.236 ns, one antenna net, and 48 clock pins over 150 ps at the
  typical corner. `frozen` failed only because the clone had no base DEF, and passed on its own once given run
  base-steer's. DRC, LVS, IR, equivalence, gate-level simulation, the rtl check, mutants and goals pass.
- Each miss stands in `signoff/pending` with its figure. A second whole run of each level on the same databases,
  with those rows and recorded, read: base `SIGNOFF OPEN pex_base (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, levels, faults, record`; final `SIGNOFF OPEN pex_final (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: lock, levels, faults, record`.
  The steps of `make signoff-level` were run by hand in each clone (flow, views, sign-off command, own scripts), not
  as one `make signoff`.

## Targets and results

Figures are from the slow corner (1.08 V, 125 C) with 5% OCV unless a row says otherwise.

| Target | Requirement | Base revision (pex_base) | Final revision (pex_final) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN with 26 checks passed, slack, clocks and electrical open on pending rows (run base-steer's second whole run, recorded); its first read SIGNOFF FAIL before the clocks and electrical rows were listed | not signed off: SIGNOFF OPEN with 26 checks passed, antenna, slack, clocks and electrical open on pending rows (run final-steer's second whole run, recorded); its first read SIGNOFF FAIL, with frozen failing for want of the base DEF in the clone |
| Setup, clk_core | >= 0 | -0.377 ns on 1 endpoint, `u_correlator.low_i[3][5]` to `acc_i[3][27]` (base-steer; 22 registers given useful skew by its ECO rounds) | -0.559 ns on 56 endpoints (final-steer, ECO stage kept the routed database) |
| Hold, both corners, both modes | >= 0 | met, +0.036 ns (base-steer) | -0.0607 ns at the fast corner, on port paths from `cir_data` (final-steer) |
| Clock-pin slew, typical corner | 150 ps | 488.31 ps on 6 of 7,306 pins; clk_host port-register skew 1.524 ns (limit 0.6), clk_core 0.245 ns (base-steer) | 561.79 ps on 48 of 8,050 pins; port-register skew 0.282 ns clk_core, 0.392 ns clk_host (final-steer) |
| Static IR drop | 3% per rail | pass, 0.088%, fed at the crossings of an assumed chip TopMetal2 grid (base-steer) | pass, 0.066%, same feed (final-steer) |
| DRC, LVS | clean | DRC clean (density not checked by the command), LVS clean (base-steer) | DRC clean (density not checked by the command), LVS clean (final-steer) |
| Antennas | none | none (base-steer) | 1 net, ratio 374.81 (final-steer) |
| Path turnaround (cycles per path - 16384 / lanes) | at most 100 base, 116 final | 65.7 (5,527 cycles, 3 lanes; bench) | 80.7 (5,542 cycles, 3 lanes; bench) |
| Beamscan lanes | 3 to 6 | 3 | 3 |
| Cells (synthesis, without ABC buffers) | about 30,500 base, 33,000 final | 52,412 | 56,886 (+8.5%) |
| Starting utilization | 48% base, about 52% final | 48.75% (`make check-floorplan`, base-steer); 59.03% placed with repair buffers on the final database (at most 62%) | 53.26% (final-steer); 63.55% placed with repair buffers on the final database, over the check's 62%, which fails |
| Outline | 3:2, fixed at RTL freeze | 2,343.36 x 1,562.24 um; die area within the locked range (goals) | the same; pins and outline proved equal to run base-steer's by `frozen` run alone |
| Scan shift, all eight chains | passes | passes (`make check-scan-shift`, base-steer) | passes (final-steer) |
| No unknown control output after reset | passes | passes (`make check-reset-x`, base-steer) | passes (final-steer) |
| Steering SRAM inputs change only at clk_core edges | passes | passes on the RTL (`make check-steer-pins`) | passes on the RTL |
| Clock skew over the registers (own check) | 0.30 ns aimed at | 0.941 ns over 7,199 registers, and 4 SRAM clock pins outside 0 to 0.30 ns ahead of their capture registers, which fails the check (`make check-clocks`, base-steer); 0.636 ns in clean-base on the RTL before d701cb6 | 0.717 ns over 7,965 registers, and `u_bank[0].u_ram[0]` B_CLK 0.101 ns late (final-steer) |

Runs are recorded in `runs/` (base-steer.rst, final-steer.rst, clean-base.rst, fin-eco40.rst, clock-layers.rst, rel-base-7.rst, fin-csa-2.rst, cts-balance.rst, fin-disp.rst, fin-csa.rst, rel-base-6.rst, eco-f.rst, fin-rg.rst, rel-base-5.rst, useful-skew.rst, fin-band.rst, rel-base-3.rst, eco-apart.rst, rel-base-2.rst, route-r6a.rst, eco-trials.rst, eco-rounds.rst, rel-base.rst, rel-final.rst,
fin-first.rst, fin-second.rst, closure-trials.rst and the table runs.csv).

## Status

The RTL of the base revision was frozen at commit e4913c1 (see the design specification, section RTL freeze).
Commit d701cb6 changed the RTL of both revisions after the freeze: the registers that drive the steering SRAM have
no reset, so that the table keeps every word through a core reset (interface specification, Resets), and the sub-bin
fit's assertion compares N and D in their full width. The final revision's logic lies under `PEX_SUBBIN`. The outline
was sized from the base RTL and stays for the final revision.

Closed:

- The interface specification, the design specification and the design review table (`doc/`), with the final
  revision's sub-bin refinement, the review of its specification (DR-31 to DR-38) and the fixes of those rows.
- The bit-accurate reference model with its self-test (21 tests), 19 generated base cases, eight final-revision cases
  and the final-revision records of every base case (`model/`, `tests/cases/`).
- The RTL of both revisions (`rtl/`) and the self-checking testbench, with ten runs for the base and twelve for the
  final, which pass under the sign-off tool. Run reset_core ends with a table load that three core resets interrupt
  between clock edges (case steer_reset), and run subbin includes a winner with D = 2^32 on both axes (case
  subbin_full_scale); both failed on the RTL before d701cb6. Coverage and mutants pass for both revisions.
- The steering SRAM's inputs change only at rising `clk_core` edges through a table load with resets
  (`make check-steer-pins` on both revisions' RTL, with a self-test that puts the reset back).
- The flow from synthesis to GDS with an ECO stage on the routed database (`flow/`). Its extraction and Liberty are
  those of sign-off, so its slack equals sign-off's (-0.3766 ns from sign-off against -0.377 ns from the stage on run
  base-steer).
- The project's own scripts, each with a self-test on damaged inputs: the floorplan and scan check, the clock check,
  the scan shift simulation, the four-state reset simulation and the steering SRAM input check.
- CI runs both revisions' function checks, the base's flow through global placement with its early run and floorplan
  check, the final's early run on its synthesized netlist and the steering SRAM input check. A rehearsal of `.ci/run`
  on a clean clone with an empty HOME passed in 1,263 s at commit 31c13b4, beside two sign-off runs; the last landed
  CI, of the base alone, took 1,091 s.
- Hand-off views of both revisions from runs base-steer and final-steer (`make views`), integration notes
  (`doc/integration.rst`), and IR-drop sources where an assumed chip TopMetal2 grid crosses the block's TopMetal1
  straps (`make power-sources`). The views carry the misses listed below.
- On the RTL before d701cb6, run clean-base took the base to SIGNOFF OPEN with only the die-area misstatement open, by
  one `make signoff-level` from a clean clone, and run fin-eco40 met setup and hold on the final revision at sign-off.
  Those layouts carry the steering defect and are not rebuilt by the present tree.

Open:

- Setup of both revisions on the present RTL. The base misses by 0.377 ns on one correlator path whose adder logic
  lies far from its registers (a 0.263 pF net behind `wire37841`), after five ECO rounds (runs/base-steer.rst). The
  final's ECO rounds each read worse setup than its routed database (-0.664, -0.628 and -0.725 ns against -0.559 ns)
  and its fourth crashed, so its database has no ECO change: setup -0.559 ns on 56 endpoints, hold -0.0607 ns on port
  paths, 5 pins over their slew limit (worst the steering SRAM's `A_ADDR[5]`) and one antenna net (runs/final-steer.rst). Before d701cb6 the same
  flow met setup on both revisions, and the cause of the difference was not found.
- Clocks of both revisions on the present layouts: clk_host's port registers in the base spread over 1.524 ns (limit
  0.6) behind the ECO stage's buffers for far clock pins, 6 base and 48 final register clock pins exceed 150 ps at the
  typical corner, and two SRAM clock pins of the base (`u_bank[1].u_ram[1]`) exceed the SRAM's slew limit by 18 ps.
- Clock skew over the registers (own check): 0.941 ns in the base and 0.717 ns in the final against the 0.30 ns aimed
  at, with SRAM clock pins up to 0.101 ns late. Four attempts on the tree, on the RTL before d701cb6, are recorded in
  runs/closure-trials.rst, runs/cts-balance.rst and runs/clock-layers.rst (best 0.636 ns). Their cause is the tree
  builder's long upper levels; the designed trunk of the plan is not built. The check keeps a register out of the
  item by the name of its clock driver (`eco_skew_*`), so a register put behind a buffer of that name by other means
  would also be left out.
- The final revision's floorplan check fails on its final database: 63.55% placed with repair buffers against its own
  bound of 62% (53.26% at the start and 59.13% after placement, both passing).
- Global routing: after antenna repair, OpenROAD's estimate found no global route (EST-0005) on run base-steer's first
  try, although `check_antennas` had just passed. The stage now routes again when that happens (commit ce94e9b),
  which left 61 antenna nets for detailed routing's repair. The cause inside OpenROAD was not looked for.
- OpenROAD crashed in five ECO rounds, each inside `repair_timing` in a global router callback, the last in run
  final-steer's round 4 (`SwapPinsMove` to `GlobalRouter::addDirtyNet`). The stage keeps the round before each. No
  crash is worked round.
- The ECO stage copied a kept routed database with its old date, so a second make invocation ran the whole stage
  again (run final-steer's sign-off step, stopped by hand). Commit 5cfb8fd dates the copy; no run has used it yet.
- The ECO stage's round repairs slew on Steiner estimates before it routes and adds antenna diodes, and nothing
  repairs after that. The stage counts misses against its own slow-corner bounds (data pins over 2.3 ns, register
  clock pins over 0.225 ns), which were set from one database, since the flow does not load the typical corner.
- The ECO stage's chain removal takes out nearly every buffer that setup repair inserts, because it removes any
  rebuffer cell that a buffer drives through a net of one load; setup repair is then in effect sizing only.
- The ECO stage chooses its round by the figures of its extraction session (`flow/extract.tcl`). On run fin-eco40's
  round 2 that session read -0.0005 ns, while the next round's session on the same SPEF files read +0.029 ns and
  sign-off +0.0287 ns. The cause was not looked for.
- A core reset that falls within a register's setup or hold window at a `clk_core` edge can still leave the steering
  write registers with a mix of old and new values, because their next values come from logic that the reset clears
  between edges; a write could then land at a wrong address. Nothing times this, and no simulation can show it.
- The flow's own session times the reset pins through the test-mode bypass against the functional 8 ns bound (see
  runs/route-r6a.rst).
- Not done: `make signoff` for both levels in one invocation. Run base-steer took about 4 h 10 min to GDS beside run
  final-steer, and each sign-off run about 45 minutes.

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
