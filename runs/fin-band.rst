Run fin-band: the final revision with band M thinned, judged at global routing
===============================================================================

Why
---

Run rel-final took the final revision's netlist of commit 059aa40 to
global routing at -2.250 ns with 86 overflowed edges. Read on its
databases:

- the overflowed edges lie in and beside band M east of the column gap
  (x 900 to 1,400 um, y 600 to 900 um; 73 of 75 reported edges
  horizontal);
- after detailed placement, band M's cells fill 78.2% (west of the gap)
  and 80.5% (east) of its free area, against 69.4% and 73.6% in the base's
  run rel-base-2 (the channels C1 and C2, thinned by a 45% density limit,
  hold 33% to 38%);
- the worst path (``u_correlator.data_q[2][0]`` into ``high_q[2][19]``)
  crosses a two-pin net, ``net54279``, from ``wire54287`` at (714, 1165) um
  to ``fanout44061`` at (417, 886) um, whose 184 guides span x 410 to
  1,872 um and about 3.9 mm, for a span of 0.59 mm (0.647 pF, 1.975 ns to
  the far pin);
- every pin of every net lies within 1 um of one of its net's guides (the
  guides are not stale: the net is detoured).

Change (commit d310e5a, ``flow/global_place.tcl``): band M, from the core's
west edge to the strip, gets a global-placement density limit of 80% for
the final revision only, as the channels have theirs; the base's placement
is unchanged.

Run
---

A clone at commit d310e5a, ``make RUN=pex_final FLOW_THREADS=7
route-global`` from synthesis (the flow's settings changed since run
rel-final's stages), started 15:39, beside run rel-base-5 and the ECO
trials. Global placement finished at iteration 1,739.

Detailed placement, cells by share of the free area (the same query on
both runs' ``6_detail_place.odb``):

==============  ==========  =========
Region          rel-final   fin-band
==============  ==========  =========
band M, west    78.2%       66.2%
band M, east    80.5%       67.5%
column gap      61.1%       60.3%
C1 west / east  36.2/32.6%  37.5/32.9%
C2 west / east  36.0/38.1%  37.3/38.0%
strip           49.9%       52.4%
east region     74.9%       79.5%
==============  ==========  =========

The cells that left band M went mostly to the east region.

Global routing (``logs/8_route_global.log``, 101 minutes for the whole
make run)::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  global route overflow 1
  antenna repair left for a route without overflow (1)
  route_ready 0
  overflow 1, setup -1.866 ns against a limit of -0.300 ns

With one overflowed edge left, the stage does not repair on the routed
estimate (it repairs only without overflow), so its figures are those
before repair:

=====================================  ===============  ==============
Figure (slow corner)                   rel-final        fin-band
=====================================  ===============  ==============
clock tree, repaired: setup WNS        -0.504 ns        -0.515 ns
global route, before repair: setup     -2.380 ns        -1.866 ns
global route, before repair: TNS       -253.8 ns        -419.7 ns
overflow after the extra iterations    0                1
global route, after repair: setup      -2.250 ns (86    not run (1
                                       edges over)      edge over)
=====================================  ===============  ==============

The one overflowed edge lies at (1,555, 785) um, at the east end of the
steering SRAM in band M, among the nets of its output buffers
(``macro_out_*``). The worst path is now ``u_correlator.data_i`` into
``low_i`` (-1.866 ns), through ``_055016_`` (``sg13g2_and2_1``), which
drives 0.226 pF with 1.429 ns of slew that the skipped repair would have
buffered; then the subtraction's products and the correlator's
``coef_copy`` into ``high_q`` (-1.39 and -1.35 ns).

What it showed: thinning band M took 0.51 ns off the worst slack before
repair but raised the total (more endpoints a little worse, as the cells
moved into the denser east region), and global routing still could not
clear the band's last edge. The final revision was not routed further in
this run; its routed figures remain those of run fin-second. Not tried:
letting the stage repair with one overflowed edge, and moving the steering
SRAM out of band M (the final revision may move its macros).
