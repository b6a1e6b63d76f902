Pimento-PEX design specification
================================

Pimento-PEX finds the strongest propagation paths in the channel impulse
responses (CIRs) of four antennas. For every packet it sums up to 16 STS
segments of each antenna's 512-tap CIR, searches 64 half-tap delays by 64
directions for the strongest path, subtracts that path from the residual and
searches again, up to eight times. Each path leaves the block as a 64-bit record
with its delay, direction and complex amplitude. The block is one flat level in
IHP SG13G2 with nine SRAM macros and runs at 124.8 MHz. It is built with three
beamscan lanes and synthesizes to 53,173 cells, against the specification's
estimate of 30,500 cells for the base revision and 33,000 for the final
revision (see Sizing).

The ports, registers, arithmetic and record formats are defined in the
interface specification, and this document does not repeat them.

Data flow
---------

The block works on two packets at once. While the ingress fills one bank of
each antenna's ping-pong pair from the stream, the search works on the previous
packet in the other bank. When the TRAILER has left the accumulate pipeline and
the running search has ended, the banks swap and the search of the new packet
starts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``pex_ingress``
     - Skid buffer, tag decode, segment and tap counters, flags, configuration
       registers, derived templates, window start, bank ownership
   * - CIR banks
     - ``pex_cir_bank`` x 4
     - Two SRAMs per antenna, port multiplexers, accumulation with saturation,
       residual writes
   * - Correlator
     - ``pex_correlator``
     - One complex-by-real MAC per antenna, double-buffered tile of results
   * - Steering
     - ``pex_steering``
     - Steering SRAM, read schedule, copies of the word for the lanes
   * - Beamscan lanes
     - ``pex_lane`` x NUM_LANES
     - Complex MAC over four antennas, magnitude squared, z_a after the scan
   * - Winner
     - ``pex_winner``
     - Running best over lanes and steps, stop decision
   * - Subtract
     - ``pex_subtract``
     - Replica of the winner, read-modify-write of nine taps per antenna
   * - Search control
     - ``pex_search_ctrl``
     - Packet and path state machine, tile and step counters
   * - Records
     - ``pex_record``, ``pex_async_fifo``
     - Record format, four-entry FIFO into ``clk_host``
   * - Wrappers
     - ``pex_sram_2p``, ``pex_sram_1p``, ``pex_clock_gate``, ``pex_sync``,
       ``pex_reset_sync``
     - Macros and kit cells

The ingress takes beats through the two-entry skid buffer that the interface
specification describes. It turns every tap beat into one fill request for all
four banks, counts segments and taps, and collects the packet flags. It owns the
configuration registers and is the only writer of the steering SRAM. After every
write of TEMPLATE, PHASE_SCALE or GAIN it recomputes the derived templates P1, S0
and S1 from all three registers, tap by tap on one multiplier, and a search
cannot start before the recomputation has finished. On a TRAILER it computes the
window start w0, waits for the fill pipeline to drain and the search to go idle,
toggles the fill bank and starts the search. A discarded packet starts the
search control only to push its end record.

Each CIR bank holds the two 512x32 SRAMs of one antenna. A fill reads the tap on
port B, registers the word at the macro pins, adds the beat with saturation (or
takes it alone in segment 0) and writes the sum on port A. The search side uses
the other SRAM of the pair for the correlator's reads and the subtract unit's
writes. Every bank registers its own copy of the bank select, so that no single
register drives the port multiplexers of all four banks.

The correlator has one complex-by-real MAC per antenna. For each delay of a tile
it sums nine residual taps against the derived template of the delay's phase.
Its results are double-buffered, so the next tile is computed while the lanes
scan the current one.

The steering unit reads one 64-bit word per step from the steering SRAM and
copies it to every lane. Every lane scores one delay of the tile. In each step
it takes the four antennas' correlations one per cycle, weights them with the
step's direction, sums them and forms the metric. A lane registers its operands
and splits each 18x8 product into two half-width partial products, which the
next stage adds. The 16x16 square of the metric takes two stages.

The winner keeps one running best over all lanes and steps, with its delay,
direction, amplitude y and the 64-bit steering word of the winning lane. In a
full tile every lane of a step shares one word. In the flattened last tile each
lane has its own, which travels down the lane's pipeline with its metric. Keeping
the word means the winner's weights never have to be read again. After the scan the
winner compares the best metric with THRESHOLD. An accepted path is pushed as a
record and subtracted, and the subtract unit rewrites the nine residual taps of
each antenna that the winner covers.

The search control runs the packet and path state machine and the tile and step
counters. Before every path, and before the end record, it waits while the record
FIFO has fewer than two free entries. The record unit formats path and end
records and writes the four-entry asynchronous FIFO, which delivers them on
``clk_host``.

Unit interfaces
---------------

All units use ``import pex_pkg::*;`` and run on ``clk_core`` unless noted. A
signal presented in cycle c is sampled at the rising edge that ends cycle c.
Core-domain control registers reset asynchronously on the synchronized core reset
``rst_n``, and datapath registers need no reset. The registers that drive the
steering SRAM (``steer_we_q``, ``steer_addr_q`` and ``steer_data_q`` in the
ingress, ``fetch`` and ``fetch_dir`` in search control) have no reset, so that a
core reset never moves the SRAM's inputs between clock edges while the table
keeps its contents. The write address and data registers load from the skid
buffer's head whenever it holds a STEER beat, and the head has no reset, so
their next values do not move between edges either; only the write enable
follows the beat's pop, which the reset clears, so a reset near an edge decides
only whether the write in flight happens. The enables clear at the first edge
in reset. The engine is the correlator,
steering, lanes, winner, subtract unit and search control together.

The ingress sends at most one fill request per cycle to all four banks:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fill_valid``
     - 1
     - Write tap ``fill_addr`` of the fill SRAM in every antenna
   * - ``fill_first``
     - 1
     - 1: overwrite (segment 0), 0: add with saturation
   * - ``fill_addr``
     - 9
     - Tap
   * - ``bank_next``
     - 1
     - Next value of the fill SRAM select, registered in every bank
   * - ``fill_data``
     - 96
     - The beat's ``cir_data``, antenna a in bits [24a+23:24a]

Each bank fills SRAM ``fill_bank``, its registered copy of ``bank_next``, and
the search uses the other SRAM of the pair. The bank presents the write at most
three cycles after the request. The bank swap therefore waits until four cycles
after the last ``fill_valid`` of the packet.

The ingress also drives the steering write port (``steer_we``, ``steer_addr``
6 bits, ``steer_data`` 64 bits) while no search runs, and the configuration that
the engine reads. The configuration is stable while a search runs:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_paths``
     - 3
     - PATHS (path count minus 1)
   * - ``cfg_threshold``
     - 32
     - THRESHOLD
   * - ``tmpl_p0``, ``tmpl_p1``, ``tmpl_s0``, ``tmpl_s1``
     - 72 each
     - Derived templates, tap k in bits [8k+7:8k], signed, k = 0 to 8

A packet starts with a handshake between the ingress and the search control:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``start``
     - 1
     - Pulse that begins the packet
   * - ``start_discard``
     - 1
     - The packet has EMPTY, PARTIAL, TAG or COUNT and gives only its end record
   * - ``start_flags``
     - 5
     - Flags for the end record
   * - ``start_w0``
     - 9
     - Window start
   * - ``search_busy``
     - 1
     - From the search control: 1 from ``start`` until the end record has been
       pushed and the last residual write presented

The ingress raises ``start`` only when ``search_busy`` is 0, the fill pipeline
has drained and the templates are ready. For a searched packet it toggles
``bank_next`` in the cycle before ``start``, so the banks change SRAMs in the
cycle in which ``start`` is high. The engine reaches the search SRAM of each
antenna through these signals:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``rd_en``, ``rd_addr``
     - to all banks
     - 1, 9
     - Read on port B
   * - ``rd_data[a]``
     - from bank a
     - 32
     - I in [31:16], Q in [15:0], valid in cycle c+2 for a read in cycle c
   * - ``wr_en``, ``wr_addr``
     - to all banks
     - 1, 9
     - Write on port A
   * - ``wr_data[a]``
     - to bank a
     - 32
     - New residual word

The engine pushes records into the record unit:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``push``
     - 1
     - Push a record in this cycle
   * - ``push_end``
     - 1
     - 1: end record
   * - ``push_delay``, ``push_dir``
     - 10, 6
     - DELAY and DIR of a path record
   * - ``push_amp_i``, ``push_amp_q``
     - 16 each
     - AMP_I and AMP_Q of a path record
   * - ``push_count``, ``push_flags``
     - 4, 5
     - COUNT and FLAGS of an end record
   * - ``rec_room``
     - 1
     - From the record unit, 1 when the FIFO has at least two free entries and
       its core side is out of reset

The engine pushes only when ``rec_room`` was 1 at the start of the path.

Path schedule
-------------

A path has 64 delays by 64 directions, so 4,096 hypotheses. A tile is NUM_LANES
(L) consecutive delays, one per lane. Within a tile the 64 directions are
scanned in order, one step each. A step takes four cycles, one antenna per
cycle, and every lane uses the same direction, so one steering word serves all
lanes. A full tile takes 256 cycles.

When L does not divide 64, the last tile holds the remaining R = 64 mod L
delays, and it is flattened so that every lane stays busy. Its 64 x R
hypotheses are numbered h = 0 to 64R - 1, and hypothesis h is direction
h div R at delay 64 - R + h mod R. Each step deals the next L hypotheses to the
lanes in order, and lanes past the last hypothesis report nothing. One step can
then span up to three directions, and every lane that starts a new direction
gets its own steering word, read ahead. The scan therefore takes
ceil(4096 / L) steps, or 4 x ceil(4096 / L) cycles. With the three lanes built,
R is 1, so the last tile is delay 63 alone and its 64 directions take 22 steps.

The correlator computes the next tile during the scan of the current one. It
needs nine MAC cycles per delay and antenna, which is 9 x L cycles (27 at L = 3,
54 at L = 6) against the 256 cycles of a tile.

The turnaround is everything in a path outside the scan steps, and it is
budgeted at 96 cycles. Two parts are fixed. The subtraction ends 16 cycles after
the last metric (see Subtraction), and the first tile of the next path cannot be
read before that. The first tile then takes 9 x L MAC cycles. This leaves
96 - 16 - 27 = 53 cycles at L = 3, and 26 cycles at L = 6, for the SRAM read
latency, the pipeline depths of the correlator, lanes and winner, and the record
push. The bound on a path is

   4 x ceil(4096 / L) + 96 cycles of ``clk_core``.

The required bound is 16384 / L + 100 cycles. The table compares the two for
every allowed lane count:

.. list-table::
   :header-rows: 1

   * - L
     - Full tiles and remainder
     - Scan steps
     - Scan cycles
     - Path bound
     - Required bound
     - Margin
   * - 3
     - 21 + 1 delay
     - 1,366
     - 5,464
     - 5,560
     - 5,561.3
     - 1.3
   * - 4
     - 16
     - 1,024
     - 4,096
     - 4,192
     - 4,196
     - 4
   * - 5
     - 12 + 4 delays
     - 820
     - 3,280
     - 3,376
     - 3,376.8
     - 0.8
   * - 6
     - 10 + 4 delays
     - 683
     - 2,732
     - 2,828
     - 2,830.7
     - 2.7

Note that the margin at L = 5 is less than one cycle. With a 100-cycle
turnaround the path would miss the required bound by 2.7, 3.2 and 1.3 cycles
at L = 3, 5 and 6, so 96 cycles is a limit for the RTL, not a target. The final
revision is built with three lanes only, and both bounds grow by 16 cycles in it,
so its margin stays 1.3 cycles.

The figure cycles per path is measured at the ports as the interface
specification defines in section Timing. The testbench's workload run, under
the sign-off tool, measures at most 5,527 cycles at L = 3. That is 33 cycles
under the path bound and 34 under the required bound, and it puts the
turnaround seen at the ports at 63 cycles.

The cycles-per-path limit in the locked sign-off limits is 4,196, which is the
specification's bound for four lanes. With three lanes the measured 5,527
cycles exceed it, so that limit stands open in the pending list for this
reason. The sign-off configuration holds the figure to the bound at the lane
count in use, 16384 / L + 100.

Subtraction
-----------

The last residual write of a path must be presented at most 16 cycles after the
last metric of the scan is registered (in cycle T). Because the lanes are idle
once the scan ends, their multipliers form z_a = y x conj(w_a) for the four
antennas from the winner's amplitude and stored steering word. With three lanes
lane 0 forms z_3 one cycle after z_0. The gain is already folded into the scaled
templates S0 and S1, so the subtract unit needs one complex-by-real multiplier
pair per antenna. The arithmetic is in the interface specification, section
Subtraction.

The table is for the three lanes built. A value is registered at the edge that
ends the cycle named, and a read or write is presented in it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - T
     - Last valid metric of the scan registered
   * - T+1
     - Best over the lanes registered with its steering word. The lanes have
       been warned a cycle ahead.
   * - T+2
     - Decision against THRESHOLD registered. Each lane registers y and its
       antenna's weight as operands.
   * - T+3
     - Half-width partial products of z_0 to z_2 registered. Lane 0 registers
       the operands of antenna 3.
   * - T+4
     - z_0 to z_2 registered on lanes 0 to 2 (partial products added, scaled
       and saturated)
   * - T+5
     - z_0 to z_2 registered in the subtract unit and z_3 on lane 0. First of
       the nine residual reads on port B, first template tap registered.
   * - T+6
     - Half-width partial products of the first replica tap registered
   * - T+7
     - Halves added and the difference with saturation registered
   * - T+8
     - First tap written on port A
   * - T+16
     - Ninth tap written

Every antenna writes in the same cycles. The ninth write lands exactly at the
bound, so no stage can be added anywhere in this sequence, and each multiply
must close in its stage. With four or more lanes antenna 3 has a lane of its
own and the schedule stays the same.

An assertion in ``pex_subtract`` checks the bound on every path. Verilator
enables immediate assertions, so it is evaluated in every bench run. With the
bound tightened to 15 cycles every one of the ten bench runs fails on it.

Sizing: NUM_LANES
-----------------

The lane count is ``pex_pkg::NUM_LANES``, which may be set from 3 to 6. The
specification plans four lanes and a base revision of about 30,500 cells, and
the lane count is the value whose synthesized total comes nearest that
estimate. The first synthesis, with four lanes, counted 57,052 cells, of which
each lane took about 6,050. Every allowed lane count therefore lies far above
the estimate, and three lanes, the smallest, comes nearest it. NUM_LANES is 3
and stays fixed from RTL freeze on. If you change it, note that the floorplan
has to be derived again from the new area.

The counts come from ``flow/synth.tcl``. It reads the RTL with ``read_slang``,
keeps the hierarchy and synthesizes with Booth multipliers (``synth -booth``).
Flops and logic are mapped to the slow-corner library (1.08 V, 125 C). ABC maps
with Yosys's own delay script against 6.0 ns of the 8.0 ns period, with an
``sg13g2_buf_4`` driver and a 10 fF load. Clock gates, scan flops, delay cells,
tristate cells, the bus holder, ``sg13g2_dfrbp_2`` and the fill, decap and
antenna cells are kept out of the mapping. The count leaves out ABC's buffers
(2,453 in the current netlist), because the floorplan removes them and
placement buffers the nets again. The first synthesis mapped with a ``map``
script against the full 8,013 ps period and had only 88 such buffers.

The table gives the cells of each unit (every instance, with the wrappers inside
it) from the plan, from the first synthesis with four lanes, and from the
current RTL with three lanes. Since the first synthesis the lanes, the
correlator and the subtract unit have gained operand registers and stages of
half-width partial products, and the synthesis script has changed, so the two
counts differ by more than one lane.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Estimate
     - Four lanes, first synthesis
     - Three lanes, current
     - Area, current (um2)
   * - Ingress
     - ``pex_ingress``
     - 2,500
     - 3,445
     - 2,834
     - 61,968
   * - CIR banks
     - ``pex_cir_bank`` x 4
     - 3,500
     - 3,456
     - 2,376
     - 56,664
   * - Correlator
     - ``pex_correlator``
     - 4,500
     - 13,838
     - 12,618
     - 201,951
   * - Steering
     - ``pex_steering``
     - 700
     - 2,009
     - 2,272
     - 63,441
   * - Beamscan lanes
     - ``pex_lane`` x L
     - 3,300 each
     - 24,185
     - 20,797
     - 289,965
   * - Winner
     - ``pex_winner``
     - 800
     - 1,018
     - 1,380
     - 21,718
   * - Subtract
     - ``pex_subtract``
     - 3,500
     - 7,140
     - 9,283
     - 121,409
   * - Search control
     - ``pex_search_ctrl``
     - 800
     - 482
     - 513
     - 10,941
   * - Records
     - ``pex_record``
     - 1,200
     - 1,465
     - 1,086
     - 26,101
   * - Reset synchronizers and top level
     - ``pex_reset_sync`` x 3, ``pimento_pex``
     - 200 (every wrapper)
     - 14
     - 14
     - 386
   * - Total
     -
     - 31,000 (four lanes)
     - 57,052
     - 53,173
     - 854,543

A lane now takes about 6,930 cells. The flattened netlist has 7,476 flops.
The area is at the slow corner with the flops at their own size, before scan
replacement. With the scan flops it grows to about 965,000 um2 (see
Floorplan).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_bank[a].u_ram[b]``, a = 0 to 3, b = 0 to 1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - CIR of antenna a, bank b, one tap per word (I in [31:16], Q in [15:0]).
       Port A writes, port B reads.
   * - ``u_steering.u_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - Weights of direction 16 x elevation + azimuth, 8-bit I and Q per antenna

The eight CIR macros take 150,650 um2 each and the steering macro 50,489 um2,
so the nine macros take 1.256 mm2. Inside the wrappers the BIST ports are tied
off, the bit masks are all ones and ``A_DLY`` and ``B_DLY`` are tied to 1, as the
macro datasheet requires.

Both macros have a one-cycle access. A read presented in cycle c is captured at
the edge that ends cycle c, and DOUT settles 6.56 ns later for the 512x32
(5.15 ns for the 64x64) at the slow corner. With 5% OCV that is 6.89 ns of an
8.013 ns period, which leaves 1.12 ns for the 0.25 ns uncertainty, setup and
wire. DOUT therefore goes straight into a register at the macro pins, inside
``pex_sram_2p`` and ``pex_sram_1p``, with no logic in between. The read data is
valid in cycle c+2.

Two requests never meet on one macro in a way that needs an arbiter. The fill
and the search use different SRAMs of each pair. In the fill SRAM the
accumulate read of tap n and the write of tap n - 2 have different addresses,
because a tap repeats only every 512 beats. In the search SRAM the subtraction
starts after the last metric and the next path's first read follows the last
write. The steering SRAM is written only while no search runs and no TRAILER
waits. The outcomes at the ports are listed in the interface specification,
section Shared resources.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Frequency
     - Period
     - Setup uncertainty
   * - ``clk_core``
     - functional
     - 124.8 MHz
     - 8.0128 ns
     - 250 ps
   * - ``clk_host``
     - functional
     - 50 MHz
     - 20 ns
     - 500 ps
   * - ``clk_core``, ``clk_host``
     - scan shift
     - 25 MHz
     - 40 ns
     - 250 ps, 500 ps

Hold uncertainty is 50 ps on both clocks. ``clk_host`` is asynchronous to
``clk_core``. ``clk_core`` is the 499.2 MHz chip rate divided by four outside
the block. The ingress port delays are given against ``clk_core`` at the block's
pin, so the channel estimator must be clocked by the same divided clock or a
known phase of it.

The clock trees are not built yet. The ``clk_core`` root is planned in band M
next to the column gap. The SRAM clock pins are to hang on the register tree and
arrive up to about 0.3 ns before their DOUT capture registers, which helps both
the read path and the hold at the SRAM inputs. ``clk_host`` gets its own small
tree at the north edge. No leaf may drive more than eight sinks.

Clock gates (``pex_clock_gate`` on ``sg13g2_slgcp_1``) stop each lane, the
correlator and the subtract unit while they are idle. Their test enable is
``scan_en``.

Each reset is asserted asynchronously and released through a
``pex_reset_sync`` two edges after its pin rises. The core domain and the host
domain each have their own. The record FIFO is the only logic that the other
domain's reset also clears, and its two sides keep running while the other
domain is in reset, so the other pin reaches them only at a clock edge:

.. list-table::
   :header-rows: 1

   * - Reset
     - Made of
     - Clock
     - Clears
   * - Core
     - ``rst_core_n`` through ``u_core_reset``
     - ``clk_core``
     - Every core-domain control register (``rst_n``) except those that drive
       the steering SRAM
   * - Host
     - ``rst_host_n`` through ``u_host_reset``
     - ``clk_host``
     - The host side's own registers
   * - FIFO core side
     - Core reset AND the host request (``u_host_request_catch`` on
       ``clk_core``, then two ``pex_sync`` stages), released four edges
       after both are high
     - ``clk_core``
     - Write pointer, read pointer synchronizer, ``rec_room``
   * - FIFO host side
     - Host reset AND the core request (``u_core_request_catch`` on
       ``clk_host``, then two ``pex_sync`` stages)
     - ``clk_host``
     - Read pointer, write pointer synchronizer, ``rec_valid``

A request catch register is cleared by the other pin itself, so even a very
short pulse is caught, and it is released two edges after the pin rises. The
two stages after it make the clear of the receiving side fall on a clock edge,
so nothing that the receiving domain's running logic reads changes between its
edges. The Gray pointers cross in three stages, one more than a request, so a
pointer cleared by a reset reaches the other side only after that side has been
cleared. The core side waits four more edges before it leaves reset, because a
core pulse shorter than about 16 ns would otherwise release it before the host
side (cleared up to two ``clk_host`` edges after the fall) has cleared its read
pointer. While the FIFO's core side is in reset, ``rec_room`` is 0 and the
search holds before its next record. In test mode the pins drive the resets
directly, bypassing the synchronizers. What each reset does at the ports is
given in the interface specification, section Resets.

Test
----

Scan uses eight chains. Chains 0 to 6 hold the ``clk_core`` flops and chain 7
the ``clk_host`` flops, so no chain crosses between the clocks. The flops are
replaced by scan flops and stitched after placement, in placement order. Until
then ``scan_out`` is tied to 0 in the RTL and ``scan_in`` is unread, so both
revisions keep one pin list.

``scan_en`` drives the test enable of every clock gate, so every flop shifts
whatever the functional enables are. ``test_mode`` makes the reset pins act on
the registers without the synchronizers, so the tester controls every reset.
Both pins are 0 in functional mode. The SRAMs are not in the chains, but their
DOUT registers are.

The scan replacement turns all 7,305 flops into ``sg13g2_sdfrbpq_1``. Chains 0
to 5 hold 1,032 flops each, chain 6 holds 1,028, and chain 7 holds the 85 flops
of the host side, so a full load takes 1,032 shifts, 41.3 us at 25 MHz. Each
chain ends on a register with a reset, so ``scan_out`` is known after reset in
functional mode, and no chain ends on a synchronizer's first stage.

``make check-scan-shift`` shifts a random pattern through all eight chains of
the layout netlist at once and compares every ``scan_out`` with its
``scan_in``, delayed by the chain's length. ``make check-reset-x`` runs the
netlist in Icarus from unknown registers through both resets and fails on any
unknown bit of ``cir_ready``, ``rec_valid``, ``rec_data`` or ``scan_out``. Each
has a self-test on a damaged copy of the netlist.

Floorplan
---------

The outline is a 3:2 rectangle, fixed at base RTL freeze from the measured cell
area at 48% utilization. Utilization is the standard-cell area divided by the
core area less the macro footprints and the keep-out. For a die of width W and
height H = 2W / 3, with a 20 um core inset and a keep-out of W / 4 by H / 3 at
the south-east corner, the free core area is

   F = (W - 40)(H - 40) - (W / 4 - 20)(H / 3 - 20) - 1.256 mm2

and the die is the W at which the cell area equals 0.48 x F.

``make outline`` measures the cell area of the synthesized netlist, with every
flop at the area of its scan flop and without ABC's buffers. It solves for W,
rounds W up to a multiple of 0.96 um so that the height lies on the database
grid, and writes ``flow/outline.tcl``. The outline was sized from the netlist of
the frozen RTL (commit e4913c1), synthesized with the Kogge-Stone adder map of
commit 1ddf0cb, and is the one that the limits hold from RTL freeze on:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area
     - 943,238 um2 (7,305 flops at scan area)
   * - Macros
     - 1,255,690 um2
   * - Width at 48%
     - 2,342.6 um
   * - Die
     - 2,343.36 x 1,562.24 um (3.661 mm2)
   * - Core (rows snapped to the site grid)
     - 2,303.04 x 1,519.56 um, from x 20.16 and y 22.68
   * - Keep-out inside the core (by the formula)
     - 565.84 x 500.75 um (0.283 mm2)
   * - Free core area (by the formula)
     - 1,967,236 um2
   * - Utilization
     - 47.95%
   * - Utilization of the final revision (8% more logic)
     - 51.8%

The floorplan check measures the start of placement on the placed database,
with the tie cells and without the repair buffers. On the globally placed design
of the fourth run it reads 48.65% (954,507 um2 of cells over 1,962,171 um2 of
free core), within one point of 48%. One tie cell for every eight constant pins
(1,415 cells) makes most of the difference from the netlist's figure.

The channel, band, gap and strip minimums need a die at least 2,016.0 um wide
(with 1 um for snapping), and up the die they need one 1,881.3 um wide, so the
48% outline meets them with 327 um to spare. Below 0.535 mm2 of cells the
conflict would be reported with its figures before the outline is fixed.

The floorplan script shares the height above the four macro rows in proportion
to the minimums of C1, band M and C2 (100, 120 and 100 um), and snaps every
macro row to the 3.78 um cell rows. C1 is 199.8 um high, band M 241.4 um and C2
196.0 um. Across the die the keep-out begins at 3W / 4 = 1,757.52 um, and what
is left beyond the minimums of the column gap and the strip is shared equally.
The column gap is 163.1 um and the strip 203.2 um wide.

The coordinates below are those of the outline, origin at the south-west
corner, in micrometres:

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Keep-out
     - 1,757.5 to 2,343.4
     - 0 to 520.7
     - No cells, signal or clock wires, rails or straps
   * - Macro row 1 (flipped, pins up)
     - 20.2 to 705.6, 868.8 to 1,554.3
     - 22.7 to 242.5
     - Bank 0 of antennas 0 (west) and 1 (east)
   * - Channel C1
     - 20.2 to 1,554.3
     - 242.5 to 442.3
     - Bank logic, correlator MAC and subtract datapath of antennas 0 and 1
   * - Macro row 2 (pins down)
     - 20.2 to 705.6, 868.8 to 1,554.3
     - 442.3 to 662.0
     - Bank 1 of antennas 0 and 1
   * - Band M
     - 20.2 to 1,653.3
     - 662.0 to 903.4
     - Ingress and configuration at the west end, steering macro at
       x 868.8 to 1,653.3, y 835.3 to 899.6 with pins down
   * - Macro row 3 (flipped, pins up)
     - 20.2 to 705.6, 868.8 to 1,554.3
     - 903.4 to 1,123.2
     - Bank 0 of antennas 2 and 3
   * - Channel C2
     - 20.2 to 1,554.3
     - 1,123.2 to 1,319.2
     - Bank logic, correlator MAC and subtract datapath of antennas 2 and 3
   * - Macro row 4 (pins down)
     - 20.2 to 705.6, 868.8 to 1,554.3
     - 1,319.2 to 1,539.0
     - Bank 1 of antennas 2 and 3
   * - Column gap
     - 705.6 to 868.8
     - 22.7 to 1,542.2
     - Ingress buses to C1 and C2, clock trunk
   * - Strip
     - 1,554.3 to 1,757.5
     - 22.7 to 520.7
     - The only way from C1 to the east region, repeaters only
   * - East region
     - 1,554.3 to 2,323.2
     - 520.7 to 1,542.2
     - Lanes, winner, subtract control, search control, FIFO (host side at the
       north edge)

Each antenna's ping and pong macros face each other across a channel, so its
bank logic sits between both sets of pins. The steering macro sits east of the
column gap to keep the gap open.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``cir_data[47:0]``
     - west
     - Facing C1
   * - ``cir_data[95:48]``
     - west
     - Facing C2
   * - ``cir_valid``, ``cir_ready``, ``cir_tag[3:0]``
     - west
     - Facing band M
   * - ``rec_valid``, ``rec_ready``, ``rec_data[63:0]``
     - north
     - Above the east region, x 1,554.3 to 2,323.2
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - south
     - In the column gap
   * - ``clk_host``, ``rst_host_n``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - In the strip

The densest edge segment holds 48 pins in the 199.8 um of C1, a pitch of about
4.2 um. The outline and every pin position are kept in the final revision.

The power grid uses Metal1 rails along the 3.78 um cell rows, horizontal
Metal5 straps and vertical TopMetal1 straps. There is no ring, because a ring in
the core inset would cross the keep-out, and every strap stops at the keep-out's
edges. The Metal5 straps cross the macros' Metal4 supply pins (VDD, VDDARRAY
and VSS) and connect to them. The TopMetal1 straps are the block's supply pins,
which the chip reaches from TopMetal2. The Metal5 straps are 2.2 um wide at a
75.6 um pitch and the TopMetal1 straps 2.2 um wide at a 34.2 um pitch. The
static IR drop must stay within 3% on each rail. Fed where an assumed chip
TopMetal2 grid crosses the TopMetal1 straps, it reads 0.08% on VDD and 0.06% on
VSS in run signoff-r6a. That 3% is the block's own share, because the chip grid above it has its
own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction, pitch
     - Use
   * - Metal1
     - horizontal, 0.42 um
     - Signals, cell rails
   * - Metal2, Metal4
     - vertical, 0.48 um
     - Signals
   * - Metal3
     - horizontal, 0.42 um
     - Signals
   * - Metal5
     - horizontal, 0.42 um
     - Signals, power straps
   * - TopMetal1
     - vertical
     - Power straps and supply pins
   * - TopMetal2
     - 
     - The chip's, not used

The macros block Metal1 to Metal4 over their whole area, so only Metal5 is free
over them. The buses between units therefore run in the channels, band M, the
column gap and the strip. The 199.8 um of C1 give about 475 tracks on each
horizontal layer, the 203.2 um strip about 420 tracks on each of Metal2 and
Metal4, and the 163.1 um column gap about 340.

Timing budget
-------------

Every figure is at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is
checked at the fast corner too.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read (512x32)
     - 8.013 - 0.25 uncertainty - 6.89 derated DOUT - 0.3 setup and wire =
       0.57 ns, plus up to 0.3 ns from the early SRAM clock
   * - SRAM read (64x64)
     - 8.013 - 0.25 - 5.41 - 0.3 = 2.05 ns into the register at the pins, then
       one cycle to the lane copies
   * - SRAM input hold
     - About 1.0 ns on ``A_DIN`` and 0.9 ns on the address at the slow corner
       for ordinary slews (the tables reach 1.20 and 1.38 ns at 0.6 ns slew),
       less the early SRAM clock
   * - Datapath stage
     - At most one half-width partial product, one sum of partial products
       with its saturation, or one 32-bit add or compare
   * - Multiplies
     - Partial products in one stage and their sum in the next. The 16x16
       square takes two stages.

The hold figures mean that most SRAM inputs need one delay cell. The plan
counts about 470 of them (``sg13g2_dlygate4sd3_1``, 16.3 um2 each, 7,700 um2
together), placed in the channels. This is an estimate until the first whole
sign-off run reports hold at both corners.

After detailed placement of commit 51473b6, with the placement settings still
being tuned, the slow corner shows a setup WNS of -0.504 ns and a TNS of
-11.136 ns over 66 endpoints, and a hold WNS of -0.660 ns (TNS -103.179 ns)
before any hold repair. Most of the failing paths end at the lanes' z
registers, where the partial products of y x conj(w_a) are added, scaled and
saturated in one stage. At the fast corner setup has 3.267 ns of slack and the
hold WNS is -0.274 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Constraint
     - Left inside the block
   * - ``cir_valid``, ``cir_tag``, ``cir_data``
     - 3.2 ns input delay
     - 8.013 - 3.2 - 0.25 = 4.56 ns to the skid buffer registers
   * - ``cir_ready``
     - 3.6 ns output delay
     - 8.013 - 3.6 - 0.25 = 4.16 ns from its register
   * - ``rec_valid``, ``rec_data``
     - 10 ns output delay
     - 20 - 10 - 0.5 = 9.5 ns from their registers
   * - ``rec_ready``
     - 9 ns input delay
     - 20 - 9 - 0.5 = 10.5 ns into the FIFO read logic
   * - Clocks, resets, scan (functional mode)
     - 2 ns input and output delay
     -
   * - Every port (scan shift)
     - 10 ns input and output delay at 40 ns
     -

The ingress ports are driven by ``sg13g2_buf_2`` with 10 fF of load, and the
record ports by ``sg13g2_buf_2`` with 20 fF, because the host sits across the
die.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Write pointer to ``clk_host``, read pointer to ``clk_core``
     - Gray code, three-stage ``pex_sync``, set_max_delay 8.0 ns and
       set_false_path -hold
   * - FIFO data words to ``rec_data``
     - set_max_delay 8.0 ns and set_false_path -hold, qualified by the
       synchronized write pointer
   * - Reset pins
     - Asynchronous assertion, release through ``pex_reset_sync``

The 8.0 ns limit is just under the ``clk_core`` period. A pointer's bits then
reach the synchronizer within one cycle of either clock, so the synchronizer
never sees more than the one bit that a Gray step changes. A data word has settled long before the
synchronized write pointer, at least two host edges later, makes it visible.

Final revision
--------------

The define ``PEX_SUBBIN`` selects the final revision. Without it the RTL builds
the base revision, whose behaviour and records, bits [15:0] included, stay
exactly as they are. The final revision adds the sub-bin refinement of the
interface specification, section Sub-bin refinement: a parabolic fit over the
winner's delay and azimuth neighbours, reported in eighths of a bin in bits
[15:0] of the path record. The record format awaits approval, so both
revisions are delivered. The die, the keep-out and every pin stay as they
are, and the macros may move. The specification allows about 8% more logic,
and the base revision starts placement at 48.65%, so the final revision should
start at about 52% in the same outline.

The table compares both revisions as ``flow/synth.tcl`` maps them at the
RTL of this revision, counted by ``flow/unit_stat.py`` (every instance, with
its wrappers, and without ABC's buffers). The final revision was synthesized
with ``RTL_DEFINES=PEX_SUBBIN`` and its own file list, at commit 64b6e39 (run
fin-csa).

.. list-table::
   :header-rows: 1

   * - Unit
     - Base cells
     - Final cells
   * - ``pex_ingress``
     - 2,835
     - 2,854
   * - ``pex_cir_bank`` x 4
     - 2,512
     - 2,512
   * - ``pex_correlator``
     - 13,077
     - 14,215
   * - ``pex_steering``
     - 2,272
     - 2,272
   * - ``pex_lane`` x 3
     - 21,744
     - 21,623
   * - ``pex_winner``
     - 1,363
     - 2,195
   * - ``pex_refine``
     -
     - 2,613
   * - ``pex_subtract``
     - 7,072
     - 7,044
   * - ``pex_search_ctrl``
     - 516
     - 528
   * - ``pex_record``
     - 1,091
     - 1,106
   * - Reset synchronizers and top level
     - 33
     - 33
   * - Total
     - 52,515
     - 56,995

The final revision has 4,480 cells (8.5%) and 76,485 um2 (9.1%) more than the
base, and 744 more flops (8,050). The refinement's count includes the carry-select
adders of its fit (1,233 cells and 13,519 um2 in the four ``pex_split_add``
instances, section Fit schedule). The ingress and the subtract unit have the
same RTL in both revisions, so their 19 more and 28 fewer cells show how far
the mapping varies between two runs. The floorplan check measures the final
revision at 53.22% at the start of placement in the base's outline (run
fin-csa), against the base's 48.79% and the 52% aimed at, within the check's
two points.

The final revision is defined for the three lanes built, because its neighbour
sources and schedule follow from which lane reports in which cycle. With
``PEX_SUBBIN`` defined and NUM_LANES other than 3, elaboration stops with an
error in ``pex_refine``.

Neighbour sources
~~~~~~~~~~~~~~~~~

The winner keeps, with its running best, the metrics of the best's four
neighbours. Most neighbours come from the scan, because lane l of tile t
scores delay 3t + l and reports in cycle l of every step, and a lane scores the
azimuths of one elevation in consecutive steps. When the best moves, the
neighbours reported before it are taken from two history registers: the metric that any lane
reported last, and the metric of each lane's previous step. A neighbour
reported after the best, (d* + 1, dir*) or (d*, dir* + 1), is taken when a lane
reports that hypothesis, as long as the best has not moved again, and it sets a
flag. At the decision an assertion checks both flags, except where the
neighbour lies beyond an end.

.. list-table::
   :header-rows: 1

   * - Best
     - d - 1
     - d + 1
     - Azimuth - 1
     - Azimuth + 1
   * - Lane 0 of a full tile (d = 3t)
     - Recomputed after the scan; none at d = 0
     - Lane 1, next cycle
     - Same lane, previous step
     - Same lane, next step
   * - Lane 1 of a full tile
     - Lane 0, previous cycle
     - Lane 2, next cycle
     - Same lane, previous step
     - Same lane, next step
   * - Lane 2 of a full tile (d = 3t + 2)
     - Lane 1, previous cycle
     - Lane 0 of the next tile at the same direction; for d = 62, hypothesis
       dir of the flattened tile
     - Same lane, previous step
     - Same lane, next step
   * - Flattened tile (d = 63, hypothesis h = dir)
     - Not needed, because d + 1 is missing
     - None (window end)
     - Hypothesis h - 1, the report before
     - Hypothesis h + 1, the report after

An azimuth neighbour is taken only within the elevation, so none exists below
azimuth 0 or above azimuth 15. In the flattened tile the report after
hypothesis 16e + 15 is therefore not taken.

The one neighbour that the scan cannot supply is d - 1 of a best in lane 0
of a full tile (d = 3t, t >= 1). That delay was scored 64 steps earlier in the
previous tile, and the fill of the next tile overwrites its correlations from
about step 10 on. A best in the flattened tile has no d + 1, so its delay fit
is not made and its d - 1 (lane 2 of tile 20) is not needed. The correlator
therefore keeps two copies of the four antennas' correlations at one delay,
144 bits each:

.. list-table::
   :header-rows: 1

   * - Copy
     - Holds
     - Loaded
   * - Previous-tile copy
     - c_a(3t - 1) while lane 0 reports tile t
     - From slot 2 of the buffer that the fill of tile t + 1 overwrites, which
       holds tile t - 1, at the edge that ends the fill's ninth read for slot 0
   * - Neighbour copy
     - c_a(d* - 1) of the best
     - From the previous-tile copy, at the edge after the winner registers a
       best in lane 0 of a full tile (d* = 3t, t >= 1)

The load edge of the previous-tile copy is fixed against the lanes. The fill
of tile t + 1 starts in step 1 of tile t, and its ninth read for slot 0 ends at
the edge at which the winner registers lane 0's first report of tile t. That
edge comes four edges after the winner registered lane 0's last report of
tile t - 1, so a best found there, at (3t - 3, 63), still takes c_a(3t - 4) one
edge later. A best at lane 0's first report of tile t takes the new contents at
the next edge, and the fill writes slot 2 only 23 edges after the load.

After the scan, lane 1 scores the neighbour copy with the winner's steering
word as one extra step, and its metric is m(d* - 1). The copies hold the
correlations that the scan used, so the metric equals the one that the scan
gave. No residual tap is read again, and the tap w0 + (d* >> 1) - 1 that the
subtraction never reads (DR-21) is not needed. The store takes about 550
flops: four neighbour metrics (128), the last report (32), each lane's previous
step (96) and the two copies (288), with three flags. That is a third of the
1,728 flops that correlations at every lane's best would take (DR-7).

Fit schedule
~~~~~~~~~~~~

The recomputation runs beside the subtraction, whose schedule (section
Subtraction) is unchanged, so the ninth residual write still lands at T+16
and the assertion in ``pex_subtract`` still holds. Lane 1 has formed z_1 by
T+4 and takes the extra step's operands from T+3 on, behind its z operands. The
extra step's metric leaves lane 1 with a valid of its own, which only
``pex_refine`` reads. The lane does not raise its scan valid for it, so the
winner never ranks it, and the assertion in ``pex_subtract`` keeps the scan's
last metric as its reference. The fit runs in ``pex_refine`` in three stages,
which serve both axes in turn. The azimuth axis, whose neighbours all come
from the scan, passes them right after the decision, and the delay axis passes
them once m(d* - 1) is registered.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - T
     - Last valid metric of the scan registered
   * - T+1
     - Best registered with its four neighbour metrics, and the neighbour copy
   * - T+2
     - 2 x m0 - m+ of the azimuth axis registered. Neighbour copy of
       antenna 0 registered at lane 1's input.
   * - T+3
     - N = m+ - m- and D = (2 x m0 - m+) - m- of the azimuth axis
       registered, and 2 x m0 - m+ of the delay axis
   * - T+3 to T+6
     - Lane 1 registers the operands of antennas 0 to 3 with the winner's
       weights
   * - T+4
     - 8 x abs(N) + D and 6D of the azimuth axis registered
   * - T+5
     - AZ_FINE registered
   * - T+14
     - m(d* - 1) registered on lane 1
   * - T+15
     - N and D of the delay axis registered. m- comes from lane 1 for a best
       in lane 0 of a full tile, and from the kept metric otherwise.
   * - T+16
     - 8 x abs(N) + D and 6D of the delay axis registered
   * - T+17
     - DELAY_FINE, AZ_FINE, DELAY_END and AZ_END registered as bits [15:0]
       of the record
   * - T+18
     - Path record pushed (T+3 in the base revision)
   * - T+19
     - Search control leaves the subtraction, with the push presented
   * - T+20
     - Next path started or end record pushed (T+17 in the base revision)

Because m0 and m+ come from the scan on both axes, the first stage holds one
subtraction for N and one for D, each behind the select of the axis and of m-,
within the datapath stage of section Timing budget. These two subtractions,
2 x m0 - m+ and the sum of the second stage are carry-select adders
(``pex_split_add``): each half is a module of its own and the high half is
built for both carries. Written as plain subtractions, synthesis mapped them
as carry chains through all 34 bits, and the path from the axis select into D
missed the period by 0.81 ns in the routed final revision. The last stage counts the
multiples 2jD (j = 1 to 4) that 8 x abs(N) + D reaches, which are as many as
the multiples (2j - 1)D that 8 x abs(N) reaches, so it needs four compares and
no divider. The second stage forms the sum with one adder for each sign of N
and 6D with one more.

Every path runs the extra step, and its metric is used only when d - 1 is a
recomputed neighbour. The search control leaves the subtraction only after the
record push, so that the next path's check for FIFO room counts that record,
and this costs 3 cycles. A path therefore takes 3 more cycles inside the
block, and its record appears 15 cycles later than in the base revision. At
the ports the first path of a packet measures 15 cycles more and every later
path 3 more, within the 16 allowed, so the path bound becomes
4 x 1,366 + 112 = 5,576 cycles against 5,577.3 allowed.

With both neighbours of an axis present, D > 0 and abs(N) <= D always hold
(interface specification, section Sub-bin refinement), so q never exceeds 4 and
no select for D <= 0 is built. Two assertions in ``pex_refine`` check the fit on
every path: the property for each axis away from an end, and that m(d* - 1) is
registered at T+14. Verilator evaluates both in every bench run of the final
revision.

Cases
~~~~~

The model computes the fit with its option ``subbin`` (``PexModel(subbin=True)``
and ``pex_model.py --subbin``), and without it the model's records are those of
the base revision. The final revision's cases in ``tests/cases`` are named
``subbin_*``, and the base revision's cases are the same files as before. They
place winners midway between delays and azimuths, at the window and azimuth
ends, in lane 0 of a full tile at even and odd delays, in lane 2 before a tile
edge and before the flattened tile, on every lane of the flattened tile, in
the last step, and on a flat top where y saturates. One winner of
``subbin_first_lane`` lies at (30, 63), found at lane 0's last report of tile
10, where the previous-tile copy is about to be reloaded. Case ``subbin_ones``
places eight paths an eighth of a bin below a delay and an azimuth, so that
DELAY_FINE and AZ_FINE are -1 and every bit of [15:8] is 1. Its four packets
of two paths give three records each, so its path records fill each of the four
FIFO entries twice, whatever entry the case starts in. ``make model-check``
holds the fit against round(4N / D) on exact fractions and the neighbours
against the search arithmetic written out in loops, and it shows that the
model stops with an error on a triple that breaks D > 0 or abs(N) <= D.

The base revision's cases hold the base revision's records, so for the final
revision the records of every case were generated with the model's subbin
option into a folder outside the repository. The testbench, built with
``PEX_SUBBIN`` and pointed at that folder (``+cases_dir``), gives every record
of the 16 base cases and the six ``subbin_*`` cases bit for bit, in the ten
named runs and in one run of each ``subbin_*`` case, and the 16-cycle
assertion in ``pex_subtract`` holds in all of them. The workload run
measures at most 5,542 cycles per path, 15 more than the base revision's
5,527, against 5,576. These runs are not in a sign-off configuration yet.

Each check of the final revision was seen to fail on a damaged copy of the
RTL, in the runs of ``subbin_midway`` and ``subbin_first_lane``: the T+14
assertion with its cycle moved to T+13, the property assertion with
2 x m0 - m+ replaced by m0 - m+, and the winner's neighbour assertion with
the azimuth flag held at 0. Case ``subbin_first_lane`` fails on its best at
(30, 63) when the previous-tile copy loads five cycles early. With NUM_LANES
set to 4, Yosys (``read_slang``) stops elaboration on the error in
``pex_refine``. Verilator reports it as USERERROR, which stops the build
unless warnings are made non-fatal, as the sign-off tool's bench build does
with ``-Wno-fatal``.

Known weaknesses
----------------

The sign-off tool's mutation runs leave survivors that change nothing a test
at the ports can see. The table lists them for the base revision (whole run
signoff-first, RTL of commit e4913c1) and for the final revision (run
signoff-mut, bench and mutants only, RTL of commit 4ab9253 with
``PEX_SUBBIN``). The two runs number their mutants in a different order, so
one change can carry two numbers. The reasons are reasoning, not proofs.

.. list-table::
   :header-rows: 1

   * - Base
     - Final
     - Change
     - Reason
   * - 2
     - 2
     - Saturation sign of the accumulate add in ``u_bank[0]`` inverted
     - The accumulate saturation cannot be reached, because 16 segments of
       12-bit data sum to at least -32,768 and at most 32,752.
   * - 1
     - 1
     - ``in_valid`` of lane 0 never reset
     - A reset in functional mode spans clock edges, at which ``in_valid``
       takes ``next_valid``, and that is 0 in reset. A reset between two edges
       in test mode can leave it at 1, but it then carries only antenna 0 one
       stage down the lane. That never completes a step, and the next scan
       loads the accumulator afresh.
   * - 14
     - 15
     - Clock into lane 1's clock gate inverted
     - Lane 1's datapath then captures at the falling edge, half a cycle
       early, with the same data and enable that the rising edge would take.
       Its outputs are read only at the edges that the unchanged control
       gives, and both versions hold the same values by then, so a zero-delay
       simulation cannot tell them apart.
   * - 90
     - 90
     - ``sum_valid`` of lane 1 stuck at 1 in the accumulate
     - The scan never pauses within a step, and the final revision's extra
       step takes its four antennas in consecutive cycles, so the accumulator
       is loaded afresh at the start of every step either way.
   * - 31
     - 32
     - ``acc_i[20]`` of lane 2 stuck at 0 in the positive compare of the
       16-bit saturation
     - The compare with 32,767 depends only on the top four bits of the shifted
       sum, so a stuck lower bit cannot change its result.
   * - 104
     - 109
     - ``lane_live`` in the winner never reset
     - Every path start sets it before any lane reports a metric, and a core
       reset clears the lanes' valids.
   * -
     - 103
     - ``take_first`` stuck at 0 where the winner keeps the upper azimuth
       neighbour
     - When the best moves to the azimuth after the old best, the mutant stores
       the new best's own metric as its upper azimuth neighbour. That
       neighbour reports later in the scan and overwrites the value before the
       decision. At azimuth 15 none follows, but AZ_END is then set and the
       value is not used.

Two more survivors were caught by new cases. In the base revision, mutant 109
holds ``in_valid | operand_valid`` at 0 in the clock enable of lane 1, so the
lane scores its first step (delay 1, direction 0) with stale operands for
antennas 0 and 1. Case ``first_step`` has a winner at that hypothesis, and the
window run fails on it. In the final revision, mutant 10 holds bit 8 of FIFO
entry 0 (bit 0 of AZ_FINE) at 0, and no run had put a record with that bit set
into entry 0. Case ``subbin_ones`` does, and the subbin run fails on it. With
it, the final revision's benches catch 26 of 30 mutants (86.7%, at least 85%)
and 17 of 20 in control logic (85%, at least 70%) in run signoff-mut.

RTL freeze
----------

The RTL of the base revision is frozen at commit e4913c1. Its last changes came
from the worst paths of the second back-end run: the correlator registers the
bank read data before its multipliers, the subtract multiplies its tap in
full, and each channel has its own copy of the tap register. The first routed
run on that RTL missed setup by 1.4 ns in the correlator's accumulate, whose
carry rippled. The Kogge-Stone adder map in synthesis took that to -0.676 ns at
sign-off (run route-fourth), worst from the search control's antenna select
into the correlator's lane registers. Those misses are left to the flow and to
an engineering change on the routed database. Every later change to ``rtl/``
needs a reason from a report, a review or a failing test. The outline above, sized from this RTL, is fixed for
both revisions.

Status of the figures
---------------------

The cell counts come from the synthesis of commit 1ddf0cb, which also sized the
outline. The band widths, macro positions, scan chains and utilization come
from the fourth back-end run (route-fourth) at that commit. The cycles per path
and the 16-cycle subtraction bound are measured by the ten bench runs under the
sign-off tool, on the RTL of commit e4913c1. The clock tree, routing, extracted
timing, crossing, IR drop, LVS and scan figures come from the routed runs
route-third and route-fourth and their sign-off runs (runs/), and the DRC
figures only from the first whole run, on route-third. Power and IR drop rest
on the kit's SRAM Liberty views, whose figures are estimates for the macros.
The SRAM delays are read from the kit's slow-corner Liberty tables of the
macros. The final revision's cell counts and records come from the RTL of
commit 4ab9253, synthesized and simulated as section Final revision states,
and the final revision has not been placed or timed yet.
