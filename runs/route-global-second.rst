Second clock tree and global route
==================================

The placement flow ran with the flow changes of commit e4913c1 on the RTL of
commit 241a12f (``make route-global``), and its placed database was taken
through the back end in a folder of its own (``make route OUT=build/backend/pass1
PLACED=...``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
   * - Detailed placement
     - -0.456 / -
     - ideal clocks
     - 0
   * - Clock tree, after repair
     - -0.675 / -32.6
     - +0.051 / +0.049
     - -
   * - Global route, before repair
     - -3.504 / -
     - -
     - 0
   * - Global route, after repair
     - -1.522 / -310.9
     - +0.082 / +0.013
     - 0

Changes that this run tested: global placement without cell padding and
without the timing-driven buffering kept inside the placer (the target
density had risen to 0.98); a tie cell beside constant pins instead of one tie
on 1,716 reset pins; rebuffer strings removed after the tree's repair (417
cells, which had put 4.5 ns of buffers on one path). Global routing ended with
no overflow, and antenna repair then left no violation.

The first global-route repair removed 496 rebuffer cells with
``remove_buffers`` on the routed database, and OpenROAD stopped with signal 11
in ``grt::GlobalRouter::removeNet``. Repair at global route now sizes and swaps
pins only.

The worst paths before the global-route repair were the bank read mux into the
correlator's multipliers (-3.504 ns, ``u_bank.fill_bank_reg -> u_correlator.high_q_reg``)
and the subtract's write stage (-2.076 ns). Commit e4913c1 registers the read
data at the correlator, adds the multiplier halves inside the accumulate stage
(latency unchanged), multiplies the subtract's tap in full, and copies the tap
register for each channel. The bench passes on that RTL with 5,527 cycles per
path. Its placement, tree and routes had not finished when the session ended,
and detailed routing of this run had only started, so no detailed-route, GDS
or sign-off figure exists yet.
