ECO trials on run r6a's routed database
=======================================

Run r6a's single ECO round repaired to +0.050 ns on its own estimate and read
-0.466 ns once the changed nets were routed and extracted (see route-r6a.rst).
These trials ran the ECO stage (``flow/eco.tcl``) on copies of run r6a's
``9_route.odb`` in scratch folders (``build-r6c``, ``build-r6d``), by calling
OpenROAD on the stage script directly, because ``make`` in r6a's folder would
have rerun the flow from synthesis: the stamps hash the RTL files, which the
final revision's ``ifdef PEX_SUBBIN`` blocks changed after r6a was built,
though the base netlist is the same. All trials started from the same
extracted figures: setup -0.707 ns at the slow corner, hold -0.004 ns at the
fast corner.

Cause of the lost 0.5 ns
------------------------

The stage's repair ran without an estimate of the parasitics, and OpenROAD
printed ``EST-0027 no estimated parasitics. Using wire load models``: every
net that repair created or changed was timed with the Liberty's default wire
load (about 12 um of wire for one load), while unchanged nets kept their
extracted parasitics. The worst path after r6a's round,
``u_correlator.channel_coef[3].coef_copy[1]`` to ``u_correlator.low_i[3][19]``,
also shows the other cause: its last net, from ``wire37049`` at
(1195, 1126) um to the register at (1185, 820) um, is 1,404 um long after
detailed routing (``report_wire_length``), four times its span, because the
register sits in band M and its logic above the SRAM row between them, and
the route goes round the SRAM. The capture clock arrives 0.483 ns before the
launch clock on that path (2.433 against 2.916 ns).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Parasitics for changed nets
     - Result
   * - c1
     - ``estimate_parasitics -global_routing`` after
       ``global_route -start_incremental``, extracted SPEF read again
     - stopped in ``repair_design``: ``EST-0104 inconsistent parasitics state``
       after the clock buffers were made with odb; with the resizer's own
       ``insert_buffer`` the buffers went in, but ``insert_buffer`` first
       stopped with a floating-point exception in
       ``dpl::Opendp::pointOffMacro`` until it ran after ``repair_design``;
       then ``repair_timing`` stopped with ``GRT-0228`` (an edge's usage of
       65535), after ``GRT-0304`` warnings that guides restored from the
       routed database do not cover the changed pins
   * - c2
     - ``estimate_parasitics -placement``, incremental global routing started
       before the repair
     - stopped in ``repair_timing`` with ``GRT-0703`` (no routing segment at a
       pin), after 82 buffers
   * - c3
     - ``estimate_parasitics -placement``, incremental global routing started
       after the repair (commit 907dcda)
     - repair read -0.259 ns on its estimate with 246 new buffers; extracted
       after routing: setup -3.305 ns on 38 endpoints, hold +0.026 ns. The
       worst path runs through 41 ``sg13g2_buf_1`` rebuffer cells in a row on
       one side path of ``u_lane[2]`` (``low_qq`` to ``z_i``). The second
       round's detailed routing stopped with a segmentation fault in
       ``drt::FlexGCWorker::Impl::initDesign`` (pin access), so no database
       was saved
   * - d
     - none (wire load models), as in r6a, with the rounds
     - repair read +0.050 ns as in r6a; stopped during its detailed routing
       to free the cores for the final revision's ECO stage
   * - f
     - as c3, with the rebuffer chains taken out before hold repair
       (commit 3db9069): 227 of the 246 new buffers were in such chains
     - one round (``ECO_ROUNDS=1``): 80 new cells, 564 nets rerouted, 0
       router markers, 0 antenna nets; extracted setup -0.323 ns on 22
       endpoints (TNS -2.43 ns), hold +0.039 ns at the fast corner (run r6d)

The placement estimate does not see the detours round the SRAM rows that the
routed nets take, so a buffer on such a net looks like a large gain: the
repair then strings buffers along the net, and the routed result is worse than
before. Global routing as the estimate would see the detours, but OpenROAD's
incremental global routing from a routed database failed in both orders
tried (c1, c2).

Run r6d on sign-off
-------------------

Run r6d (trial f, then ``flow/finish.tcl`` and ``flow/gds.py`` called
directly) went through a partial sign-off run,
``signoff run signoff/pex_base.toml --only slack,clocks,electrical,antenna``
(signoff-r6d, SIGNOFF FAIL, partial):

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-r6a (run r6a)
     - signoff-r6d (run r6d)
   * - setup, func, slow corner
     - -0.466 ns, 40 endpoints
     - -0.3226 ns, 22 endpoints, worst ``u_correlator.data_i[3][6]`` to
       ``u_correlator.low_i[3][19]``
   * - hold, worst
     - met
     - met (+0.018 ns)
   * - clock-pin slew, typical corner
     - 175.4 ps on 4 pins (``u_core_request_catch``)
     - 168.3 ps on 2 pins (``u_correlator.acc_i[1][8]``); the catch
       registers now have their own buffer
   * - electrical
     - pass
     - fail: ``_58460_/Y`` to ``u_correlator.acc_i[1][7]`` 3.126 ns of slew
       at the slow corner (limit 2.507), a net that lost its rebuffer cells
       to the chain removal, which runs after ``repair_design``
   * - antenna
     - pass
     - pass

The own scripts on r6d: scan shift and reset passed with their self-tests,
the floorplan check passed (50.26% at the start, 58.87% placed), and the
clock check failed only on register skew (0.752 ns against 0.30 ns).
The ECO stage should run ``repair_design`` again after the chain removal; that
has not been done. No whole sign-off run was made on r6d, so the committed
base views and the README's whole-run figures remain those of r6a.
