Pimento-PEX interface
=====================

Pimento-PEX takes the channel impulse responses (CIRs) of four antennas from
the channel estimator, one packet at a time, and returns up to eight
propagation paths per packet as 64-bit records on the host clock.
This document gives everything that can be seen at the ports, the
configuration registers and the record contents, so that you can verify the
block from it. The processing section defines every record bit exactly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 124.8 MHz (8.0128 ns)
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``clk_host``
     - in
     - 1
     -
     - Host clock, 50 MHz (20 ns), asynchronous to ``clk_core``
   * - ``rst_host_n``
     - in
     - 1
     -
     - Host reset, active low, asserted asynchronously
   * - ``cir_valid``
     - in
     - 1
     - clk_core
     - The estimator offers a beat
   * - ``cir_ready``
     - out
     - 1
     - clk_core
     - The block takes the beat offered in this cycle
   * - ``cir_tag``
     - in
     - 4
     - clk_core
     - Beat type (see tag codes)
   * - ``cir_data``
     - in
     - 96
     - clk_core
     - Beat payload
   * - ``rec_valid``
     - out
     - 1
     - clk_host
     - A record is offered
   * - ``rec_ready``
     - in
     - 1
     - clk_host
     - The host takes the record offered in this cycle
   * - ``rec_data``
     - out
     - 64
     - clk_host
     - Record (see record format)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs; chains 0 to 6 on ``clk_core``, chain 7 on ``clk_host``
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Both streams use a valid/ready handshake. A beat or a record is transferred
at a rising clock edge where valid and ready are both 1. The sender must hold
valid and the payload until the transfer. ``cir_ready`` is driven from a
register and never depends on ``cir_valid`` in the same cycle. ``rec_valid``
and ``rec_data`` are driven from registers.

CIR ingress
-----------

Tag codes
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cir_tag``
     - Name
     - Payload
   * - 1
     - TAP_FIRST
     - One tap of the first STS segment, all four antennas
   * - 2
     - TAP_ACC
     - One tap of a later STS segment, all four antennas
   * - 3
     - TRAILER
     - ``cir_data[8:0]`` is the first-path tap f; the beat ends the packet
   * - 4
     - CONFIG
     - ``cir_data[95:88]`` is a register address, ``cir_data[63:0]`` its value
   * - 0, 5 to 15
     - reserved
     - The beat is taken and dropped, and the RESERVED flag is set

In a tap beat, antenna a (0 to 3) uses ``cir_data[24a+23:24a]``: the signed
12-bit in-phase part I in ``cir_data[24a+23:24a+12]`` and the signed 12-bit
quadrature part Q in ``cir_data[24a+11:24a]``. Bits of ``cir_data`` that a
beat type does not use are ignored.

Packets
~~~~~~~

A packet is the sequence of tap beats since the previous TRAILER (or since
reset), closed by a TRAILER. The taps of a segment arrive in order, tap 0 to
tap 511, so tap beat number n of a packet (counting from 0) carries tap
n mod 512 of segment n div 512. The block keeps, for each antenna, a 512-tap
sum of 16-bit signed I and Q words (the CIR bank):

* Segment 0 writes the tap: ``R[t] = x``.
* Every later segment adds to it with saturation: ``R[t] = sat16(R[t] + x)``,
  for I and Q separately.

Here x is the beat's 12-bit value sign-extended to 16 bits, and
``satN(v)`` limits v to the range of an N-bit signed number. Sixteen segments
of 12-bit data cannot saturate.

The ingress checks the packet and sets these flags, which are reported in the
packet's end record:

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
     - Packet searched
   * - 0
     - EMPTY
     - The TRAILER follows no tap beat
     - no
   * - 1
     - PARTIAL
     - The number of tap beats is not a multiple of 512 (a short or long
       last segment)
     - no
   * - 2
     - TAG
     - A tap beat of segment 0 has tag TAP_ACC, or a tap beat of a later
       segment has tag TAP_FIRST (a segment that is too short or too long)
     - no
   * - 3
     - COUNT
     - The packet has more than 8,192 tap beats (more than 16 segments).
       Beats beyond 8,192 are not written.
     - no
   * - 4
     - RESERVED
     - A beat with a reserved tag arrived since the previous TRAILER
     - yes

A tap beat is written by its position n, whatever its tag. A packet with any
of the flags EMPTY, PARTIAL, TAG or COUNT is discarded: it is not searched and
gives only its end record. All flags clear when the TRAILER is taken.

Back-pressure
~~~~~~~~~~~~~

The input stage is a two-entry skid buffer. ``cir_ready`` falls in the cycle
after the buffer fills, so up to two beats can be taken after the block stops
consuming. Beats are consumed strictly in stream order. The head beat waits
in the buffer in these cases:

* A tap beat while the previous packet's TRAILER waits for the bank swap
  (both banks are then in use).
* A CONFIG beat while a search runs or a TRAILER waits for its bank swap.
* A TRAILER while an earlier TRAILER still waits.

Because of these rules, configuration and packets take effect strictly in
stream order: every search uses the configuration given by the CONFIG beats
ahead of its TRAILER in the stream, and none given after it.

Configuration registers
-----------------------

A CONFIG beat writes the register at address ``cir_data[95:88]`` with bits of
``cir_data[63:0]``. Writes to other addresses are dropped. The registers
cannot be read back. A core reset returns the registers to their reset
values. The steering table is a memory and keeps its contents through a
reset; after power-up it is undefined until written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - PATHS
     - [2:0]
     - 7
     - Path count minus 1 (1 to 8 paths per packet)
   * - 0x01
     - THRESHOLD
     - [31:0]
     - 0
     - Stop threshold on the metric, unsigned
   * - 0x02
     - TEMPLATE
     - [63:0]
     - 0
     - Pulse template: tap k (0 to 7) in bits [8k+7:8k], signed
   * - 0x03
     - PHASE_SCALE
     - [7:0]
     - 64
     - Half-tap template scale H, unsigned, in units of 1/128
   * - 0x04
     - GAIN
     - [7:0]
     - 0
     - Subtract gain G, unsigned, in units of 1/128
   * - 0x40 to 0x7F
     - STEER[dir]
     - [63:0]
     - none
     - Steering weights of direction dir = address - 0x40: antenna a has
       the signed 8-bit I part in bits [16a+15:16a+8] and Q in [16a+7:16a]

The direction index is dir = 16 x elevation + azimuth, with elevation 0 to 3
and azimuth 0 to 15. The sub-bin fit of the final revision assumes that
azimuths 0 to 15 of every elevation lie at equal steps across an open fan. A
table that wraps round the full circle still reports AZ_END at azimuths 0 and
15, because the fit takes no neighbour across those ends. A write to TEMPLATE, PHASE_SCALE or GAIN recomputes the
derived templates from the current values of all three (see below), so their
order does not matter. The recomputation takes about 28 cycles of
``clk_core``, and a search does not start before it ends. It therefore delays
every search that could otherwise start less than about 28 cycles after the
write, for example when the TRAILER follows the write at once, or when the
write waited behind a running search.

Processing
----------

All arithmetic is on two's-complement integers. ``a >>> s`` is an
arithmetic shift right (rounding towards minus infinity), and ``satN``
limits to an N-bit signed range. Complex products are formed in full
precision before any shift.

Derived templates
~~~~~~~~~~~~~~~~~

From TEMPLATE p[0..7], PHASE_SCALE H and GAIN G, with p[-1] = p[8] = 0:

* Phase 0: ``P0[k] = p[k]`` for k = 0..7, and ``P0[8] = 0``.
* Phase 1 (half a tap later): ``P1[k] = sat8(((p[k] + p[k-1]) * H) >>> 7)``
  for k = 0..8.
* Scaled copies: ``S0[k] = sat8((P0[k] * G) >>> 7)`` and
  ``S1[k] = sat8((P1[k] * G) >>> 7)``.

H lets you give both phases the same energy. With H = 64 the half-tap
template is the mean of its neighbours, whose energy is lower, so that odd
delays would never win and a phase-1 replica would be too small.
For p = (0, 0, 0, 1, 2, 1, 0, 0) the phase-1 sums have energy 20 against 6,
so H = 128 x sqrt(6 / 20), rounded to 70, balances them.

Window
~~~~~~

The TRAILER's first-path tap f gives the window start
``w0 = min(max(f - 8, 0), 472)``. Hypothesis delays d = 0..63 are in half
taps: d covers residual taps ``w0 + (d >> 1) + k`` for k = 0..8, with phase
d mod 2. Every tap read or written therefore lies in 0..511.

Correlation
~~~~~~~~~~~

For each antenna a and delay d, with phase ph = d mod 2 and the residual R
(16-bit I and Q), separately for I and Q:

``c_a(d) = sat18((sum over k = 0..8 of Pph[k] * R_a[w0 + (d >> 1) + k]) >>> 6)``

Beamscan
~~~~~~~~

For direction dir with weights w_a = wI_a + j wQ_a (STEER[dir]) and delay d:

* ``Y = sum over a of w_a * c_a(d)``, complex, so
  ``YI = sum(wI*cI - wQ*cQ)`` and ``YQ = sum(wI*cQ + wQ*cI)``.
* ``yI = sat16(YI >>> 10)`` and ``yQ = sat16(YQ >>> 10)``.
* The metric is ``m = yI*yI + yQ*yQ``, 32 bits unsigned.

The winner of a path is the hypothesis (d, dir) with the largest m over all
64 x 64 hypotheses. Ties go to the smaller d, then to the smaller dir.

Stop rule
~~~~~~~~~

If the winner's m is below THRESHOLD (unsigned compare), the packet's search
ends: the path gives no record and nothing is subtracted. Otherwise the path
gives a record and its replica is subtracted, and the search goes on until
PATHS + 1 paths have given records.

Sub-bin refinement (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision refines the winner (d*, dir*), with dir* = 16 x e + a*
(elevation e, azimuth a*), along two axes by a parabolic fit over the metric m
of the beamscan, taken on the residual that the path's scan used:

.. list-table::
   :header-rows: 1

   * - Axis
     - m-
     - m0
     - m+
     - Missing when
   * - Delay
     - m(d* - 1, dir*)
     - m(d*, dir*)
     - m(d* + 1, dir*)
     - d* = 0 or d* = 63
   * - Azimuth
     - m(d*, dir* - 1)
     - m(d*, dir*)
     - m(d*, dir* + 1)
     - a* = 0 or a* = 15

The azimuth axis is clamped, not wrapped. The fit takes no neighbour across
azimuth 0 or 15, so it never crosses into another elevation (see
Configuration registers for the order of the steering table).

For each axis with both neighbours, in exact integer arithmetic (m is 32 bits
unsigned and at most 2^31):

* ``N = m+ - m-`` (33 bits signed) and ``D = 2*m0 - m- - m+`` (34 bits signed).
* q is the number of j in 1, 2, 3, 4 for which ``8*abs(N) >= (2*j - 1)*D``.
  Both sides fit in 36 bits unsigned.
* FINE = q if N >= 0, and -q if N < 0.

The fit relies on a property of the winner: D > 0 and abs(N) <= D. The
winner's metric is the largest, and a tie goes to the smaller delay and
direction, so m- < m0 and m+ <= m0. Then D = (m0 - m-) + (m0 - m+) > 0, and
abs(N) is the difference of those two terms, so abs(N) <= D. FINE is
therefore round(4N / D) with ties rounded away from zero, and it lies in
-4..+4. The refined position is d* + DELAY_FINE / 8 half taps and
a* + AZ_FINE / 8 azimuth steps. The flattest parabola that can occur is a flat
top with m+ = m0 (for example where y saturates), which gives +4.

When a neighbour is missing, the axis gives FINE = 0 and its END bit is set.

Subtraction
~~~~~~~~~~~

With the winner (d*, dir*, yI, yQ), phase ph = d* mod 2, the winner's
weights w_a and y = yI + j yQ, for each antenna a:

* ``Z = y * conj(w_a)``, so ``ZI = yI*wI + yQ*wQ`` and
  ``ZQ = yQ*wI - yI*wQ``; ``zI = sat18(ZI >>> 6)`` and ``zQ = sat18(ZQ >>> 6)``.
* For k = 0..8 and t = w0 + (d* >> 1) + k, separately for I and Q:
  ``R_a[t] = sat16(R_a[t] - ((z * Sph[k]) >>> 8))``.

The conjugate is needed because the beamscan applies w_a without one: a
single path whose antenna correlations are proportional to conj(w_a) then
cancels, where z = y * w_a would double its off-broadside components. A
single path of template shape is removed when
G = 2^37 / (E x sum over a of abs(w_a)^2), rounded, where E is the energy of
the template phase (sum of Pph[k] squared). Every accepted path is
subtracted, the last one too.

Records
-------

Records leave through a four-entry asynchronous FIFO into the ``clk_host``
domain. The register that drives ``rec_data`` holds a fifth record outside
the four entries, so up to five records can wait for a stalled host. For
example, with PATHS = 3 and ``rec_ready`` held at 0 from the start, four path
records and the end record wait. Every packet, searched or discarded, gives
its path records (0 to 8) followed by exactly one end record, so you find the
last record of a packet by its end record.

.. list-table:: Path record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:54]
     - DELAY
     - 2 x w0 + d*, in half taps from tap 0 (0 to 1007)
   * - [53:48]
     - DIR
     - dir*: elevation in [53:52], azimuth in [51:48]
   * - [47:32]
     - AMP_I
     - yI of the winner, signed
   * - [31:16]
     - AMP_Q
     - yQ of the winner, signed
   * - [15:0]
     - reserved
     - 0 in the base revision, the sub-bin fields below in the final revision

.. list-table:: Path record bits [15:0], final revision
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [15:12]
     - DELAY_FINE
     - Delay offset in eighths of a half tap, signed, -4 to +4
   * - [11:8]
     - AZ_FINE
     - Azimuth offset in eighths of an azimuth step, signed, -4 to +4
   * - [7]
     - DELAY_END
     - 1 when d* is 0 or 63, so a delay neighbour is missing and DELAY_FINE is 0
   * - [6]
     - AZ_END
     - 1 when the azimuth is 0 or 15, so an azimuth neighbour is missing and
       AZ_FINE is 0
   * - [5:0]
     - zero
     -

.. list-table:: End record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:54]
     - DELAY
     - 0x3FF, which no path record has
   * - [53:48]
     - COUNT
     - Number of path records of the packet (0 to 8)
   * - [47:37]
     - zero
     -
   * - [36:32]
     - FLAGS
     - The ingress flags of the packet (see packets)
   * - [31:0]
     - zero
     -

Records of one packet, and the packets, leave in order. A search holds
before each path while the FIFO has fewer than two free entries, so the
end record always has room.

Timing
------

A search starts when its TRAILER has been taken and the previous search has
ended. A path takes at most ``4 x ceil(4096 / L) + 96`` cycles of
``clk_core``, where L is the number of beamscan lanes (5,560 with the
three lanes built), as long as the FIFO has room.

The figure cycles per path is measured at the ports with ``rec_ready`` held
at 1. A record is offered at the first ``clk_host`` edge after which
``rec_valid`` is 1 with that record on ``rec_data``. After a transfer the next
record can be offered at once, with ``rec_valid`` staying 1. For the first
path of a packet the figure counts ``clk_core`` cycles from the later of the
TRAILER's transfer and the offer of the previous packet's end record, to the
offer of the path record. For each later path it counts from the offer of the
previous path record. The FIFO crossing adds three to four ``clk_host`` cycles
to the first path only, and the host clock's phase moves each figure by up to
one ``clk_host`` cycle.

The final revision is built with three lanes only, and a path takes at most
``4 x 1366 + 112`` = 5,576 cycles. Against the base revision, every path takes
3 more cycles, and its record is pushed 15 cycles later within the path, so
the first path of a packet measures 15 cycles more at the ports and every
later path 3 more. The end record follows the last path record by two
``clk_core`` cycles, so it can be offered at the edge that takes the path
record, with no cycle in which ``rec_valid`` is 0.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - CIR bank (one SRAM of a pair)
     - Ingress accumulation and the search
     - Never on the same SRAM: the ingress fills one bank of each antenna while
       the search uses the other
   * - Fill bank, port B read and port A write
     - The accumulate read of tap n and the write of tap n - 2
     - Different addresses; a tap repeats only every 512 beats
   * - Search bank
     - Correlator reads and subtract read-modify-writes
     - Never at once: the subtraction runs after the last metric of a path,
       and the next path's first correlator read follows its last write
   * - Bank swap
     - A TRAILER and the running search, or the accumulate pipeline
     - The swap waits until the search has ended and the TRAILER has left the
       accumulate pipeline, so the last tap's write lands in the bank that is
       searched. Tap beats of the next packet wait for the swap.
   * - Steering SRAM
     - A CONFIG write and a scan read
     - Never at once: CONFIG beats wait while a search runs or a TRAILER waits
   * - Record FIFO
     - A push and a pop of the same entry
     - A push needs a free entry and a pop a full one, as seen through the
       synchronised Gray pointers, so they never meet on one entry
   * - Derived templates
     - Two writes among TEMPLATE, PHASE_SCALE and GAIN
     - The order is free: each write recomputes from all three

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain, two edges of that domain's clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Host side
   * - ``rst_core_n`` low
     - ``cir_ready`` is 0. Configuration registers, bank ownership, the packet
       being filled, the running search and the FIFO's core side are
       cleared. Beats waiting in the skid buffer are dropped, STEER writes
       among them. The FIFO's core side is released at the eighth
       ``clk_core`` edge after the pin rises. The CIR banks and the steering
       table keep their contents: a STEER write in flight when the pin falls
       lands whole or not at all, and every other direction keeps the word
       last written to it.
     - The FIFO's host side is emptied at the second ``clk_host`` edge after
       the pin falls; a record offered before that edge can still be taken.
       ``rec_valid`` then stays 0 until the fourth ``clk_host`` edge after
       the pin rises.
   * - ``rst_host_n`` low
     - The FIFO's core side is emptied at the second ``clk_core`` edge after
       the pin falls, and stays empty until the eighth ``clk_core`` edge
       after the pin rises. A record pushed in that time is lost. The search
       goes on and holds before its next path (or its end record) until
       then, so in either revision the record of the path that runs when the
       core side is released may be missing. The packet being filled is
       kept.
     - ``rec_valid`` is 0 at once.
   * - Either reset rises
     - ``cir_ready`` rises at the third ``clk_core`` edge after
       ``rst_core_n`` rises, and a beat offered in the cycle after that edge
       is taken.
     - ``rec_valid`` can rise from the first cycle after the host side is
       released.

Each pin's request into the other domain is caught by an asynchronously
cleared register, held for two edges of the receiving clock after the pin
rises, and then passed through two more registers, so the receiving side
of the FIFO is cleared at a clock edge, even by a very short pulse. The
core side is released four ``clk_core`` edges after its reset ends, so that
a core pulse of any width has cleared the host side (at most two
``clk_host`` edges after the fall) before the core side reads the host's
read pointer again. The
pointers cross in three stages, one more than the reset request, so a
pointer cleared by a reset is never seen before the reset, and a record is
never delivered twice or from before a reset. A record that is being
transferred when a reset falls may be lost. In scan test mode
(``test_mode`` = 1) the reset pins act on the registers without the
synchronisers.
