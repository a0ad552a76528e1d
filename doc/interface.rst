Spurwing-DPD interface
======================

Spurwing-DPD takes two baseband bands on the converter edge, predistorts their sum and drives one DAC channel. A
byte-wide register ring configures it. This document gives every port, register and ordering rule that can be seen from
outside the block, at the level of clock cycles. The arithmetic of each stage is in the plan (section "Arithmetic").

Conventions
-----------

Cycle ``c`` of a clock is the period that begins at its rising edge ``c``. A register that is "loaded at edge ``c``"
holds its new value during cycle ``c``. All ports are sampled and launched on the rising edge. Signed numbers are in
two's complement, and ``Qa.b`` is a signed fixed-point number with ``a`` integer bits, the sign included, and ``b``
fraction bits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - meaning
   * - ``band_a_data``
     - 32
     - in
     - clk_dp
     - south, west end
     - band A sample, I in [31:16], Q in [15:0], Q1.15
   * - ``band_a_valid``
     - 1
     - in
     - clk_dp
     - south, west end
     - band A sample is valid
   * - ``dac_data``
     - 32
     - out
     - clk_dp
     - south, centre
     - DAC sample, I in [31:16], Q in [15:0], Q1.15, and 0 whenever ``dac_valid`` is 0
   * - ``dac_valid``
     - 1
     - out
     - clk_dp
     - south, centre
     - DAC sample is valid
   * - ``lb_data``
     - 96
     - in
     - clk_lb
     - south, centre
     - four loopback samples, sample 0 (first in time) in [23:0], each with I12 in its upper half and Q12 in its
       lower half, Q1.11
   * - ``lb_valid``
     - 1
     - in
     - clk_lb
     - south, centre
     - loopback word is valid
   * - ``band_b_data``
     - 32
     - in
     - clk_dp
     - south, east end
     - band B sample, as band A
   * - ``band_b_valid``
     - 1
     - in
     - clk_dp
     - south, east end
     - band B sample is valid
   * - ``clk_dp``
     - 1
     - in
     -
     - south, centre
     - DAC data clock, 1.0625 GHz
   * - ``clk_lb``
     - 1
     - in
     -
     - south, centre
     - loopback clock, 531.25 MHz, rising edges aligned with every other ``clk_dp`` rising edge
   * - ``clk_ring``
     - 1
     - in
     -
     - west
     - ring clock, 100 MHz, asynchronous to the other two
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - west
     - ring domain reset, active low
   * - ``ring_in_data``
     - 8
     - in
     - clk_ring
     - west
     - ring byte from the previous node
   * - ``ring_in_frame``
     - 1
     - in
     - clk_ring
     - west
     - high on every byte of a packet
   * - ``ring_out_data``
     - 8
     - out
     - clk_ring
     - east
     - ring byte to the next node
   * - ``ring_out_frame``
     - 1
     - out
     - clk_ring
     - east
     - high on every byte of a packet
   * - ``rst_dp_n``
     - 1
     - in
     - async
     - north
     - clk_dp domain reset, active low
   * - ``rst_lb_n``
     - 1
     - in
     - async
     - north
     - clk_lb domain reset, active low
   * - ``scan_clk``
     - 1
     - in
     -
     - north
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - 1
     - in
     - static
     - north
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - north
     - selects ``scan_clk`` for every domain
   * - ``scan_in``
     - 8
     - in
     - scan_clk
     - north
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - scan_clk
     - north
     - scan chain outputs, tied low in the RTL and driven by the chains after stitching

The converter edge carries, from west to east, band A, then the DAC and loopback group, then band B. In the DAC and
loopback group each DAC bit is followed by three loopback bits, and ``clk_dp`` and ``clk_lb`` stand in its centre. The
exact order is given by the pin order file ``constraints/converter_edge.pins``.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the pins
   * - ``band_a_*``, ``band_b_*``
     - clk_dp
     - input delay 470 ps maximum, 60 ps minimum
   * - ``dac_*``
     - clk_dp
     - output delay 420 ps, with data held 30 ps after the clock
   * - ``lb_*``
     - clk_lb
     - input delay 850 ps maximum, 60 ps minimum
   * - ``ring_in_*``, ``ring_out_*``
     - clk_ring
     - 4.0 ns each way

Clocks and resets
-----------------

``clk_lb`` is derived from the same source as ``clk_dp``. Its rising edges coincide with every other rising edge of
``clk_dp`` within 40 ps at the ports, and paths between the two domains are timed. A ``clk_dp`` cycle whose starting
edge coincides with a ``clk_lb`` edge is called a coincident cycle.

Each reset pin is asynchronous and passes a two-stage synchronizer into its domain. If ``rst_X_n`` is low at edge
``r - 1`` and high at edge ``r`` of its clock, the first cycle out of reset is ``r + 2``. While a domain is in reset no
port of that domain accepts a transfer:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_dp_n``
     - 64 ``clk_dp`` cycles
     - Every clk_dp register with a reset returns to its reset value, the registers of the register map among them, and
       the active table set becomes set 0. The band inputs are ignored and ``dac_valid`` and ``dac_data`` are 0 from
       the third edge after the pin falls. A capture in progress is abandoned, and the trainer starts again from its
       initial state. The tables and captures in the SRAMs keep their contents. A ring access to a clk_dp register
       during this reset is refused.
   * - ``rst_lb_n``
     - 16 ``clk_lb`` cycles
     - The loopback input is ignored and a capture in progress stops. The clk_dp side sees that ``clk_lb`` is in reset
       (status bit ``LB_IN_RESET``) and ends the training cycle without refill or swap. Output samples are not
       affected.
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - The ring input is ignored and ``ring_out_frame`` is 0 from the third ``clk_ring`` edge after the pin falls. A
       register access that has been passed to the clk_dp side completes there, and its response is dropped. After the
       reset a packet is accepted only from its first byte, so a packet that was in flight when the reset ended is
       dropped and is not forwarded.

Each length covers the synchronizer, the clock gates, which are held open while their domain is in reset, and the
handshakes that the reset must clear:

* ``rst_dp_n``: two cycles of synchronizer, one of clock gate, four ``clk_ring`` cycles (37.6 ``clk_dp`` cycles) for
  the ring side to see that the clk_dp side is in reset and for the register bridge to return to idle, and two
  ``clk_lb`` cycles for the loopback side to see the capture request fall. 64 cycles (60.2 ns) covers these with
  margin.
* ``rst_lb_n``: two ``clk_lb`` cycles of synchronizer, after which the loopback toggle stands still, and six ``clk_dp``
  cycles (three ``clk_lb`` cycles) until the clk_dp side sees ``clk_lb`` in reset. 16 cycles (30.1 ns) covers these
  with margin.
* ``rst_ring_n``: two cycles of synchronizer, and one cycle to drop the bridge request. The clk_dp side then finishes
  its half of the handshake in three ``clk_dp`` cycles.

The resets may be asserted in any order and together. Of the datapath pipeline registers, only the valid bits carry
a reset.

clk_lb as seen from clk_dp
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_dp side does not see the ``clk_lb`` edges. It follows a toggle register on ``clk_lb``, which is 0 while
``clk_lb`` is in reset, 1 in the first cycle out of reset, and changes at every ``clk_lb`` edge after that. If
``rst_lb_n`` is high at ``clk_lb`` edge ``a - 1`` and low at edge ``a``, the toggle changes for the last time at edge
``a + 1`` if that edge leaves it at 0, and otherwise at edge ``a + 2``, which clears it. The toggle also stands still
while ``clk_lb`` stops.

A change of the toggle at the ``clk_lb`` edge that coincides with ``clk_dp`` edge ``E`` is seen in these ``clk_dp``
cycles:

.. list-table::
   :header-rows: 1

   * - the clk_dp side sees
     - in cycles
   * - a coincident cycle
     - ``E + 2``
   * - ``clk_lb`` running
     - ``E + 2`` to ``E + 5``

In every cycle outside these running spans ``clk_lb`` is seen in reset, and ``STATUS.LB_IN_RESET`` is 1. While the
toggle changes at every ``clk_lb`` edge, ``clk_lb`` is seen running in every cycle, and a cycle is seen coincident
exactly when it is coincident. The two views part only while the toggle stands still. After its last change at ``E``,
cycle ``E + 4`` is coincident but is not seen so, and ``clk_lb`` is seen running up to cycle ``E + 5`` and in reset from
cycle ``E + 6``. When the toggle starts again with a change at ``S``, cycles ``S`` and ``S + 1`` are still seen in
reset, and from cycle ``S + 2`` on the views agree. After a stop, ``clk_lb`` may start again on either set of
alternate ``clk_dp`` edges, and the frames realign to it.

Data path
---------

Each band has an alignment delay ``D`` of 0 to 7 samples. A sample that the band input register captures at edge
``t`` is captured by the DAC output register at edge ``t + 15 + D``, and is driven on ``dac_data`` during cycle
``t + 15 + D``. The latency, counted in register stages from the band pins to the DAC pins with the SRAM's address
latch, is 16 and does not depend on the data or the tables.

A band whose valid bit is low contributes zero to the sum. ``dac_valid`` is the OR of the two delayed valid bits, and
``dac_data`` is 0 when ``dac_valid`` is 0. With predistortion disabled (``PD_ENABLE`` = 0) the output is the
saturated band sum, with the same latency. Every output sample takes ``PD_ENABLE`` and the active table set as they
stand in cycle ``t + 7 + D``, the cycle in which its table address register holds it, and uses them for all its
taps.

Frames
~~~~~~

A frame timer in the clk_dp domain marks frame starts. It decides each frame start ``F`` in cycle ``F - 8``, the
decision cycle. An ``APPLY`` or a swap request is taken at a frame start only if it is pending in the clk_dp domain in
the decision cycle, so one that takes effect in the last 8 cycles before a frame start waits for the next one. A
capture can start at the frame start itself (see "Training").

The timer counts down to a due cycle:

* After a ``rst_dp_n`` reset, the first due cycle is the first cycle out of reset.
* Each later due cycle comes ``FRAME_LENGTH`` cycles after the decision cycle before it, with the value that
  ``FRAME_LENGTH`` had in that decision cycle.

The decision follows from the way the clk_dp side sees ``clk_lb`` in the due cycle (section "clk_lb as seen from
clk_dp"):

.. list-table::
   :header-rows: 1

   * - due cycle
     - decision cycle
   * - seen coincident, or ``clk_lb`` seen in reset
     - the due cycle
   * - ``clk_lb`` seen running, and not seen coincident
     - the next cycle

A decision that leaves its due cycle is marked late, and a late decision is taken in the next cycle whatever that cycle
is seen as. The frame length is even, and while ``clk_lb`` runs the next cycle is coincident, so decisions and frame
starts fall only in coincident cycles. A running ``clk_lb`` moves a decision only at the first due cycle after a
``rst_dp_n`` reset whose first cycle out of reset is not coincident, and at the first due cycle after ``clk_lb`` is
seen running again, if the frames left the coincident cycles while it was in reset.

When the toggle stops after changes at ``E - 2`` and ``E``, as after ``rst_lb_n``, and next changes at ``S``, the
decisions due in the cycles after ``E`` fall as follows. The last column counts coincidence by the ``clk_dp`` and
``clk_lb`` edges, which go on during ``rst_lb_n``, and takes ``clk_lb`` as running while ``LB_IN_RESET`` is 0.

.. list-table::
   :header-rows: 1

   * - due cycle
     - seen as
     - decision cycle
     - by the clock edges
   * - ``E + 1``
     - running, not coincident
     - ``E + 2``, late
     - ``E + 2``
   * - ``E + 2``
     - running, coincident
     - ``E + 2``
     - ``E + 2``
   * - ``E + 3``
     - running, not coincident
     - ``E + 4``, late
     - ``E + 4``
   * - ``E + 4``
     - running, not coincident
     - ``E + 5``, late
     - ``E + 4``
   * - ``E + 5``
     - running, not coincident
     - ``E + 6``, late
     - ``E + 6``
   * - ``E + 6`` to ``S + 1``
     - in reset
     - the due cycle
     - the due cycle

The timer and the count by the clock edges differ only for a decision due in cycle ``E + 4``. The timer takes it in
cycle ``E + 5``, so its frame start, with the ``APPLY`` and the swap that it takes, falls in cycle ``E + 13``, which is
not coincident. With ``rst_lb_n`` at least its minimum length, ``clk_lb`` is still seen in reset there, and no capture
starts. The later frames stay one cycle off the coincident cycles until the first due cycle after ``S + 1``, which is
moved back onto them.

At a frame start, in this order of priority:

1. A pending ``APPLY`` transfers the held NCO frequency words, phase clears and alignment delays (see "NCO and alignment
   settings").
2. A pending swap exchanges the active and shadow table sets.
3. A training cycle may start a capture (see "Training").

NCO and alignment settings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to ``NCO_A_FREQ``, ``NCO_B_FREQ``, ``ALIGN_DELAY`` and ``PHASE_CLEAR`` go to holding registers and change nothing
by themselves. A write of 1 to ``COMMAND.APPLY`` marks them as complete. At the first frame start after it, and at no
other frame start, all of them take effect together, and ``PHASE_CLEAR`` returns to 0, unless it was written after the
``APPLY``. Writes that arrive between ``APPLY`` and that frame start are held for the next ``APPLY``.
``STATUS.APPLY_PENDING`` shows that an ``APPLY`` is waiting.

Let ``F`` be the frame-start cycle at which an apply takes effect. The held values are those that stood when the
``APPLY`` took effect in the clk_dp domain, and ``NCO_X_START`` is taken as it stands in the decision cycle ``F - 8``.
The new alignment delay selects the output of the delay line from edge ``F + 1`` on. The mixer phase of each band
follows the sample in the alignment delay output register: the sample that this register holds during cycle ``c`` is
rotated by ``phase(c)``, where

* ``phase(F + 1)`` is the band's ``NCO_X_START`` if its phase clear bit was set, else ``phase(F) + FREQ_new``;
* ``phase(c + 1) = phase(c) + FREQ`` (modulo 2^32) in all other cycles, with the frequency word in effect.

After a ``rst_dp_n`` reset both phases start at 0 in the first cycle out of reset and both frequency words are 0.

Register ring
-------------

Packets
~~~~~~~

The ring carries packets of exactly nine bytes. ``ring_in_frame`` is high on each byte of a packet and low for at
least one cycle between packets.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count
   * - 1
     - command: 0x01 write, 0x02 read, and any other value is executed as no operation with status 0x03
   * - 2
     - register address, bits [15:8]
   * - 3
     - register address, bits [7:0]
   * - 4 to 7
     - data, bits [31:24] first, sent as 0 by the host for a read
   * - 8
     - status: the host sends 0x00

A run of frame-high bytes that is not exactly nine long is a truncated or malformed packet. It is not executed. Its
first byte is forwarded under the hop rule below, because the length of a run is known only after that byte has
left, and the other bytes are forwarded as received. Such a run never changes the status or data bytes of the packets
around it.

Forwarding
~~~~~~~~~~

The node captures ``ring_in_data`` and ``ring_in_frame`` at each ``clk_ring`` edge. A byte captured at edge ``e`` is
driven on ``ring_out_data`` and ``ring_out_frame`` during cycle ``e + 8``. Between packets ``ring_out_data`` is 0.

* A packet whose hop count is not 0 is forwarded with the hop count less one (0xFF and every other non-zero count
  decrement alike).
* A packet whose hop count is 0 is executed by this node and forwarded with the hop count replaced by 0xFF, so that no
  later node executes it. A ring therefore holds fewer than 255 nodes.
* The executing node replaces the four data bytes of a read with the register value, and the status byte with its
  result.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0x00
     - not executed (as sent by the host)
   * - 0x01
     - done
   * - 0x02
     - refused: the target domain is in reset, the register bridge is busy, or the table set belongs to the other
       writer; a refused write changes nothing and a refused read returns 0. While ``rst_dp_n`` is asserted, 0x0003
       to 0x000F return 0x03 and every address from 0x0010 up, listed or not, returns 0x02.
   * - 0x03
     - no such register or command; nothing changes and a read returns 0

A write is executed only after all nine bytes have arrived with the frame bit high and the frame bit has fallen in the
next cycle. A read is started as soon as the address has arrived. A read has no side effects. A write to a
read-only register returns status 0x01 and changes nothing.

Ordering
~~~~~~~~

* Packets are executed in the order in which they arrive. A packet never overtakes another one on the ring.
* Two packets for one node are executed one after the other, and the second sees the effect of the first.
* Registers of the ring domain (``RING_ID``, ``RING_SCRATCH``, ``RING_STATUS``) are answered locally and stay
  accessible while ``rst_dp_n`` is asserted.
* All other registers belong to the clk_dp domain. An access passes the register bridge, a four-phase request and
  acknowledge handshake whose address and data are held while the request is up. A write takes effect in the clk_dp
  domain within 8 ``clk_dp`` cycles and 3 ``clk_ring`` cycles of the cycle in which the frame bit falls. The clk_dp
  side answers every access 4 ``clk_dp`` cycles after it sees the request, so with one idle byte between packets
  the bridge is free again before the next packet's access starts.
* A write that meets the start of a ``rst_dp_n`` reset can return 0x01 or 0x02. In both cases the reset clears its
  effect. A read that meets it returns 0x01 with the register's value or 0x02 with 0.
* An access that meets the end of a ``rst_dp_n`` reset returns 0x01 with its effect or 0x02 without one. Once
  ``RING_STATUS.DP_IN_RESET`` reads 0, no access is refused for the reset.

Register map
------------

Addresses are register numbers, not byte addresses. Unlisted addresses return status 0x03. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``RING_ID``
     - RO
     - 0x5350_4450
     - block identifier
   * - 0x0001
     - ``RING_SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x0002
     - ``RING_STATUS``
     - RO
     - see field
     - [0] ``DP_IN_RESET``: the clk_dp domain is in reset, as seen by the ring domain. It is the clk_dp reset through a
       two-stage synchronizer on ``clk_ring``, which ``rst_ring_n`` does not reset.
   * - 0x0010
     - ``CONTROL``
     - RW
     - 0
     - [0] ``PD_ENABLE``, [1] ``TRAIN_ENABLE``, [2] ``TRAIN_CONTINUOUS`` (0: once)
   * - 0x0011
     - ``COMMAND``
     - WO, reads 0
     -
     - [0] ``APPLY``, [1] ``P_REINIT``, [2] ``HOST_SWAP``
   * - 0x0012
     - ``STATUS``
     - RO
     - see fields
     - [0] ``ACTIVE_SET``, [1] ``SWAP_PENDING``, [2] ``APPLY_PENDING``, [3] ``TRAIN_BUSY``, [4] ``OVERFLOW``, [5]
       ``LB_IN_RESET``, [7:6] ``SHADOW_OWNER`` (0 none, 1 trainer, 2 host), [8] ``P_READY``. ``TRAIN_BUSY`` is 1 from
       the frame start of a capture until the training cycle ends, the wait for its swap included.
       ``APPLY_PENDING`` is 1 from an ``APPLY`` until the decision cycle that takes it, and ``SWAP_PENDING`` from a
       swap request until the frame start that takes it. A swap request that takes effect from the decision cycle to
       the frame start keeps ``SWAP_PENDING`` at 1 and is taken at the next frame start.
   * - 0x0013
     - ``FRAME_LENGTH``
     - RW
     - 1024
     - [15:0] frame length in clk_dp cycles; bit 0 reads 0, and values below 64 act as 64
   * - 0x0014
     - ``CAPTURE_OFFSET``
     - RW
     - 0
     - [11:0] reference capture offset in clk_dp cycles after the frame start
   * - 0x0015
     - ``LOOP_DELAY``
     - RW
     - 0
     - [9:0] loopback capture delay in clk_lb words
   * - 0x0016
     - ``DECIMATION_PHASE``
     - RW
     - 0
     - [1:0] loopback sample that pairs with reference sample 0
   * - 0x0017
     - ``LOOP_GAIN``
     - RW
     - 0x2000_0000
     - [31:16] I, [15:0] Q, Q3.13; the inverse of the loop's gain and phase
   * - 0x0018 to 0x001F
     - trainer parameters
     - RW
     -
     - see the trainer specification, section "Parameter registers"
   * - 0x0020
     - ``NCO_A_FREQ``
     - RW, held
     - 0
     - frequency word of band A, turns per sample times 2^32
   * - 0x0021
     - ``NCO_A_START``
     - RW
     - 0
     - start phase of band A, turns times 2^32
   * - 0x0022
     - ``NCO_B_FREQ``
     - RW, held
     - 0
     - frequency word of band B
   * - 0x0023
     - ``NCO_B_START``
     - RW
     - 0
     - start phase of band B
   * - 0x0024
     - ``ALIGN_DELAY``
     - RW, held
     - 0
     - [2:0] band A delay, [6:4] band B delay, in samples
   * - 0x0025
     - ``PHASE_CLEAR``
     - RW, held
     - 0
     - [0] band A, [1] band B: load the start phase at the apply
   * - 0x0028
     - ``UPDATE_COUNT``
     - RO
     - 0
     - RLS updates taken in the last training cycle
   * - 0x0029
     - ``TRAIN_COUNT``
     - RO
     - 0
     - training cycles that ended in a swap, since reset or ``P_REINIT``
   * - 0x002A
     - ``UPDATE_INTERVAL_MAX``
     - RO
     - 0
     - most clk_dp cycles seen between the starts of two consecutive updates of one training cycle, since reset or
       ``P_REINIT``
   * - 0x0100 + 2i
     - ``WEIGHT_I[i]``
     - RO
     -
     - real part of RLS weight ``i`` (trainer specification, section "Parameter registers")
   * - 0x0101 + 2i
     - ``WEIGHT_Q[i]``
     - RO
     -
     - imaginary part of RLS weight ``i``
   * - 0x1000 + 64m + k
     - ``TABLE[m][k]``
     - RW
     -
     - shadow table of tap ``m``, bin ``k``: [27:14] I, [13:0] Q, Q2.12

"RW, held" registers read back the held value, not the one in effect.

Tables and swaps
~~~~~~~~~~~~~~~~

Each tap has two table banks. The banks of all taps with the same index form a table set. The active set feeds the
predistorter, and the shadow set can be written. After ``rst_dp_n`` set 0 is active. The table contents are not reset.

The shadow set has at most one owner at a time:

* It becomes the trainer's when the trainer starts a refill, and the host's at the first host write to ``TABLE``.
* It stays with that owner until the swap that the owner requests is taken, and then has no owner.
* While the trainer owns it, host writes to ``TABLE`` and ``HOST_SWAP`` are refused (status 0x02). While the host owns
  it, a refill waits, and the trainer's training cycle continues once the host's swap has been taken.
* ``HOST_SWAP`` with no owner swaps the sets as they are. A refill is not granted while such a swap is pending.
* If the trainer's refill request and a host ``TABLE`` write arrive in the same cycle with no owner, the trainer
  takes the set and the host write is refused.

A swap request is taken at the next frame start. A host ``TABLE`` write that takes effect in the frame-start cycle of a
swap is ordered after the swap: the value goes into the new shadow set, which becomes the host's. The bank select is
carried through the pipeline with the table address, so every output sample uses one set for all its taps. A sample
whose table address register is loaded at edge ``F + 1`` or later, where ``F`` is the frame start of the swap, uses the
new active set.

Reads of ``TABLE`` return the shadow set's entry. They are refused while the trainer owns the shadow set, so that the
table port stays free for the refill.

Training
~~~~~~~~

With ``TRAIN_ENABLE`` set, the trainer runs training cycles. One cycle:

1. At a frame start at which the trainer is idle, ``clk_lb`` is not in reset, ``OVERFLOW`` is 0 and ``P_READY`` is 1,
   a capture starts. The reference capture stores the DAC output register's value and valid bit during cycles
   ``F + CAPTURE_OFFSET + n`` as reference sample ``n``, for ``n`` from 0 to 255. The loopback capture stores the 128
   ``lb_data`` words, with their ``lb_valid``, that the loopback port register captures at the ``clk_lb`` edges that
   coincide with ``clk_dp`` edges ``F + 2 + 2 * LOOP_DELAY + 2j``, for ``j`` from 0 to 127. Loopback sample ``s`` is
   sample ``s mod 4`` of word ``s div 4``.
2. Reference sample ``n`` pairs with loopback sample ``DECIMATION_PHASE + 2n``. When both captures are complete, the
   trainer runs one RLS update for each ``n`` in order whose reference sample is valid, whose regressor samples all
   lie inside the capture in valid words, and whose regressor energy is at least ``ENERGY_FLOOR``. It skips the
   others, without any change to P or the weights.
3. If at least ``MIN_UPDATES`` updates were taken, the trainer refills the shadow set from the weights and requests a
   swap.
4. The swap is taken at the next frame start. The next capture can start at the frame start after that. In once mode
   (``TRAIN_CONTINUOUS`` 0 when the swap is taken) the trainer clears ``TRAIN_ENABLE`` when its swap is taken.

A training cycle in which ``clk_lb`` was seen in reset before its capture was complete, or in which too few updates were
taken, ends without refill or swap, and the next capture can start at the next frame start.

Capture handshake
~~~~~~~~~~~~~~~~~

The clk_dp side holds a capture number and a start request. The clk_lb side answers with the number of the capture
that it completed and a complete mark.

* The clk_dp side raises the request with a new number only while the complete mark is low, and holds both until it
  sees the mark with its own number. It then drops the request.
* The clk_lb side clears the complete mark while the request is low, and abandons a capture in progress when the
  request falls.
* Every level that passes from clk_dp to clk_lb is held for at least two ``clk_dp`` cycles.
* The clk_dp side also drops the request when ``P_REINIT`` ends the training cycle during its capture. The request
  stays low while P is initialized, well over two cycles, so the clk_lb side abandons that capture, and the next
  capture uses only its own reference samples and loopback words.
* The clk_dp side sees ``clk_lb`` in reset from the sixth ``clk_dp`` cycle after the last change of the toggle
  (section "clk_lb as seen from clk_dp"). It then drops the request and ends the training cycle without refill or
  swap.

So a complete mark left from an earlier capture, after ``rst_dp_n`` alone, is cleared before any new request, and a
capture cut by ``rst_lb_n`` is never used.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a held NCO register in the same cycle as the frame start that applies the set
     - the write is held for the next ``APPLY``
   * - ``HOST_SWAP`` while the trainer owns the shadow set
     - refused (0x02); the set is unchanged
   * - host ``TABLE`` write during a refill
     - refused (0x02)
   * - host ``TABLE`` write in the frame-start cycle of a swap
     - the write follows the swap; the new shadow set holds the value and is the host's
   * - ``HOST_SWAP`` that takes effect after the decision cycle of a swap already pending
     - the first swap is taken at its frame start, the second at the next one
   * - refill due while the host owns the shadow set
     - the refill waits until the host's swap has been taken
   * - trainer swap request and ``HOST_SWAP`` both pending
     - impossible: only the owner can request a swap
   * - ``P_REINIT`` during an update or a refill
     - The training cycle ends without swap. If the trainer owns the shadow set, its refill is abandoned and the set
       has no owner. P and the weights are set to their initial values, and ``P_READY`` returns to 1 when P is
       written. A ``P_REINIT`` that takes effect after the decision cycle of the trainer's swap may let that swap be
       taken.
   * - ``P_REINIT`` during a capture
     - the capture is abandoned; the next capture starts at a frame start once ``P_READY`` is 1 again and uses only
       its own samples and words
   * - ``P_REINIT`` in the frame-start cycle at which a capture would start
     - no capture starts there, and ``UPDATE_COUNT`` keeps its value
   * - ``CONTROL`` write clearing ``TRAIN_ENABLE`` during a training cycle
     - the cycle runs to its end, swap included; no new capture starts
   * - capture start against ``rst_lb_n``
     - the cycle ends without refill or swap (capture handshake)
   * - capture start against ``rst_dp_n``
     - the request falls; the clk_lb side abandons the capture and clears its mark
   * - two packets for one node
     - executed in order of arrival
   * - a packet arriving while the bridge is still busy with the previous one
     - refused (0x02)

DAC mute of spurwing_dpd_eco1
-----------------------------

The level ``spurwing_dpd_eco1`` is ``spurwing_dpd`` with a DAC mute. The instrument blanks the channel's output with
it while it retunes or reconfigures, and the converter interface and the engine keep running. Everything else in this
document holds for it unchanged: the ports, the latency of 16, the pipeline, ``PD_ENABLE``, the table sets, the frame
timer and every other register and field. In ``spurwing_dpd`` and
``spurwing_dpd_m3`` bits 3 and 4 of ``COMMAND`` are ignored and bit 9 of ``STATUS`` reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0011
     - ``COMMAND``
     - WO, reads 0
     -
     - [0] ``APPLY``, [1] ``P_REINIT``, [2] ``HOST_SWAP``, [3] ``MUTE``, [4] ``UNMUTE``
   * - 0x0012
     - ``STATUS``
     - RO
     - see fields
     - as in the register map, and [9] ``DAC_MUTED``, reset 0

``MUTE`` and ``UNMUTE`` are write-one bits, so muting needs no read-modify-write of ``CONTROL``. A ``COMMAND`` write
that the node executes with status 0x01 sets ``DAC_MUTED`` as follows, and the other bits of the write act as they do
alone. A refused write (status 0x02) changes nothing, its ``MUTE`` or ``UNMUTE`` included. Note that a write with
``HOST_SWAP`` is refused whole while the trainer owns the shadow set.

.. list-table::
   :header-rows: 1

   * - ``MUTE``
     - ``UNMUTE``
     - ``DAC_MUTED`` after the write
   * - 0
     - 0
     - unchanged
   * - 1
     - 0
     - 1
   * - 0
     - 1
     - 0
   * - 1
     - 1
     - 0

While ``DAC_MUTED`` is 1, the DAC output register loads as it does when both bands are invalid, so ``dac_data`` is 0
and ``dac_valid`` is 0. Samples still pass through the pipeline at the same latency, and only the loads of the DAC
output register change. A write takes effect in the clk_dp domain in a cycle ``e`` within the bridge's window (section
"Ordering"), and ``DAC_MUTED`` holds its new value from cycle ``e``. The DAC output register loaded at edge ``e + 1``
is the first one that is muted, or after an ``UNMUTE`` the first one that holds its sample again. The output thus
changes over at one edge, and every load up to it is as it would be without the write. A read of ``STATUS`` sent
after the write's answer sees the new value.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - frame start while muted
     - Frame starts, ``APPLY`` and swaps are taken as without the mute. The first load after the ``UNMUTE`` holds the
       sample of the NCO settings, alignment delays and table set in effect for it.
   * - swap while muted
     - Taken at its frame start, by the host or the trainer. The set in use after the ``UNMUTE`` is the new one.
   * - capture during a mute
     - The reference capture stores the DAC output register's value and valid bit, so a muted sample is stored as
       invalid, and no RLS update uses it. A capture that is muted in part gives updates for its unmuted samples
       alone. A wholly muted capture takes no update, so it ends without refill or swap when ``MIN_UPDATES`` is at
       least 1. With ``MIN_UPDATES`` at 0 it refills from the unchanged weights and swaps.
   * - once-mode training while muted
     - The mute leaves ``CONTROL`` as written. The training cycle runs to its swap, and the swap alone clears
       ``TRAIN_ENABLE``. A cycle that ends without a swap leaves ``TRAIN_ENABLE`` set, and the next capture starts at
       the next frame start at which the trainer is idle.
   * - continuous training while muted
     - Training cycles go on. Each capture stores its muted samples as invalid, and a cycle with fewer than
       ``MIN_UPDATES`` updates ends without refill or swap, so the tables in use keep their gain.
   * - refill while muted
     - The refill and its swap run as without the mute.
   * - ``PD_ENABLE`` 0
     - The mute acts in the same way. ``PD_ENABLE`` and ``DAC_MUTED`` are independent, and a ``CONTROL`` write during
       a mute takes effect as usual.
   * - ``rst_dp_n``
     - ``DAC_MUTED`` returns to 0, so the output comes back unmuted after the reset. A write that meets the start of
       the reset can return 0x01 or 0x02, and in both cases the reset clears its effect. One that meets the end of the
       reset mutes if it returns 0x01 and changes nothing if it returns 0x02.
   * - ``rst_lb_n`` or ``rst_ring_n``
     - ``DAC_MUTED`` keeps its value.
   * - scan shift
     - The mute register is on a scan chain, so after a shift it holds what the chain left in it until a ``rst_dp_n``
       reset or an ``UNMUTE`` write.

Speed grade spurwing_dpd_1g2
----------------------------

The level ``spurwing_dpd_1g2`` is the engine of ``spurwing_dpd_eco1`` for a DAC data clock of 1.2 GHz. Its ports,
registers and fields, the DAC mute (section "DAC mute of spurwing_dpd_eco1") and every cycle rule of this document are
those of ``spurwing_dpd_eco1``, with ``clk_dp`` at 0.833 ns (1.2 GHz) and ``clk_lb`` at 1.666 ns (600 MHz). ``clk_ring``
and ``scan_clk`` stay at 100 MHz, and the budgets at the pins stay as given in picoseconds (section "Timing at the
ports"). The latency is 16 ``clk_dp`` stages, as in every level, and an output sample leaves in every ``clk_dp``
cycle.

Every count of cycles above holds at the new periods, among them the frame length, the reset lengths and the bridge's
windows. The minimum length of ``rst_dp_n`` stays 64 ``clk_dp`` cycles (53.3 ns), which still covers what it must
clear: two cycles of synchronizer, one of clock gate, four ``clk_ring`` cycles (48.0 ``clk_dp`` cycles) and two
``clk_lb`` cycles (4 ``clk_dp`` cycles), 55 cycles in all.

The mute is ordinary logic here, and its register is a scan flop on a chain like the other registers of the
register file. After a scan shift it holds what the chain left in it until a ``rst_dp_n`` reset or a ``MUTE`` or
``UNMUTE`` write.

The level is specified by two testbenches, both at its own periods: the mute's patched testbench of
``spurwing_dpd_eco1``, which is its main testbench, and the locked testbench, unchanged, beside it.
