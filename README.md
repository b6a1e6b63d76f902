# Pimento-PEX

Pimento-PEX is the multi-antenna delay-angle path extractor of a UWB anchor radio. For every packet it sums up to 16
STS segments of the 512-tap channel impulse responses of four antennas, correlates each antenna's residual with a
pulse template at half-tap steps over a 32-tap window, scans 64 delays by 64 directions with three beamscan lanes,
and reports up to eight paths (delay, direction, complex amplitude) as 64-bit records on the host clock, subtracting
each path from the residual before the next search. It is one flat block in IHP SG13G2 with nine SRAM macros,
running at 124.8 MHz (`clk_core`) and 50 MHz (`clk_host`).

![Placed layout](doc/figures/placed.png)

The picture shows the placed base revision (run place-milestone, `make place` at commit bca04e4): eight 512x32 CIR SRAMs in two
columns of four rows facing each other across channels C1 and C2, the 64x64 steering SRAM in band M, the east
region with the lanes, winner and record FIFO, and the south-east keep-out (red).

## Targets and results

Figures are from the slow corner (1.08 V, 125 C) with 5% OCV unless a row says otherwise.

| Target | Requirement | Measured | Run and commit |
|---|---|---|---|
| Sign-off of the base revision | SIGNOFF PASS | not signed off: no routed database yet | |
| Cycles per path | 16384 / L + 100 = 5,561 at L = 3 (locked limit 4,196 is for four lanes, open) | 5,527 | bench run workload, f7f5856 |
| Beamscan lanes | 3 to 6 | 3 | bench run workload, f7f5856 |
| Cells (synthesis) | about 30,500 (limit 61,000 x 1.5) | 53,198 | `make synth`, bca04e4 |
| Starting utilization | 48% | 48.35% | `make check-floorplan`, bca04e4 |
| Outline | 3:2 | 2,357.76 x 1,571.84 um | `flow/outline.tcl`, f21938c |
| clk_core setup after placement | >= 0 at sign-off (milestone: -0.40 ns) | -0.161 ns WNS, -1.94 ns TNS | run place-milestone, bca04e4 |
| Hold | >= 0 at both corners | +0.054 ns slow, +0.050 ns fast after the tree (not routed) | run cts-first, d6792bb |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Status

Closed:

- The interface specification, the design specification and the design review table (`doc/`).
- The bit-accurate reference model with its self-test, and 16 generated test cases (`model/`, `tests/cases/`).
- The full-size RTL with three lanes (`rtl/`), and the self-checking testbench of ten runs, which passes under the
  sign-off tool together with coverage and mutants (`tb/`).
- The flow from synthesis through detailed placement on the designed floorplan, the constraints by mode, and the
  floorplan check with its self-test (`flow/`, `constraints/`, `scripts/`).

Open:

- Placement timing (-0.161 ns) meets the milestone of -0.40 ns but not yet sign-off; the worst paths are the lanes'
  z sums (see `runs/`).
- The clock tree and global route have run twice. The second run (runs/route-global-second.rst) ended global routing
  with no overflow and no antenna violation, at -1.52 ns of setup and +0.013 ns of hold at the fast corner. Its worst
  paths led to the RTL change of commit e4913c1 (read data registered at the correlator, full multiply in the
  subtract), which passes the bench but has not yet been through layout. Detailed routing, fill, GDS and the whole
  sign-off run have scripts but no finished run.
- The locked cycles-per-path limit of 4,196 is stated for four lanes and stands in `signoff/pending`.
- The final revision (sub-bin refinement) is not built.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator 5, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, GNU make and
`/usr/bin/time`, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command is:

    make ci

It runs the model's self-test, `signoff run signoff/pex_base.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, `signoff run --early` on the placed database, and the floorplan check with its
self-test. `.ci/run` installs the packages it needs and calls it.

Other targets: `make model-check`, `make cases` (regenerates `tests/cases/`), `make synth`, `make floorplan`,
`make place`, `make check-floorplan`, `make cts`, `make route`, `make gds`. Each stage keeps its database in
`build/flow/pex_base/` and reruns only when the content of its inputs changes.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pimento_pex` |
| `tb/` | Top-level testbench `pex_tb` |
| `model/` | Reference model, case generator and self-test |
| `tests/cases/` | Generated packets and expected records |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts by stage, settings |
| `scripts/` | Floorplan and scan target check |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `designs/` | Design description for the sign-off tool |
| `doc/` | Specifications, design review, figures |
| `runs/` | Table of runs and a record of each run that decided something |
