Spurwing-DPD trainer
====================

The trainer fits the predistorter's tables by indirect learning. It estimates each captured DAC sample ``d(n)`` from
the loopback around it with a memory polynomial, ``d(n) ~ w^H u(n)``, updates the weights ``w`` by recursive least
squares (RLS) with a forgetting factor, and writes the conjugate weights into the shadow table set as gains over
envelope power. It also sequences the training cycle of the interface document (section "Training"): capture,
updates, refill, swap.

Every operation below is exact integer arithmetic on the stated formats, so that the reference model and the RTL
agree bit for bit. ``rnd(x, k)`` is ``(x + 2^(k-1)) >> k`` with an arithmetic shift (half up), ``sat_W(x)`` clips to
the signed W-bit range, and a complex product is formed exactly before it is rounded. ``N = 3 x MEMORY_DEPTH``.

Parameter registers
-------------------

The host sets the trainer through addresses 0x0018 to 0x001C. The values are sampled in the frame-start cycle in
which a capture starts, together with ``LOOP_GAIN`` and ``DECIMATION_PHASE``, and held for the whole training cycle,
except ``TRAIN_P_INIT``, which is read when P is initialized. ``TRAIN_ENABLE`` is read in the same frame-start
cycle. Addresses 0x001D to 0x001F are stored and read back, 32 bits each with reset 0, but have no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - reset
     - fields
   * - 0x0018
     - ``TRAIN_LAMBDA``
     - 0x0000_FD71
     - [15:0] forgetting factor lambda in units of 2^-16 (0.99); values below 0x8000 act as 0x8000
   * - 0x0019
     - ``TRAIN_P_INIT``
     - 0x0100_0000
     - [31:0] initial diagonal of P, Q12.20 (16.0)
   * - 0x001A
     - ``TRAIN_P_CEILING``
     - 0x2000_0000
     - [31:0] ceiling on the diagonal of P, Q12.20 (512.0)
   * - 0x001B
     - ``TRAIN_ENERGY_FLOOR``
     - 0x0000_0021
     - [19:0] least regressor energy for an update, unsigned Q5.15 (about 0.001)
   * - 0x001C
     - ``TRAIN_MIN_UPDATES``
     - 0x0000_0040
     - [8:0] least number of updates in a training cycle for a refill (64)

The weights read back through ``WEIGHT_I[i]`` (0x0100 + 2i) and ``WEIGHT_Q[i]`` (0x0101 + 2i) as the real and
imaginary parts of ``w_i`` in Q4.28. Addresses with ``i >= N`` read 0. A read taken during an update can return a
weight that is partly updated.

Regressor
---------

Reference sample ``n`` (0 to 255) pairs with loopback sample ``s(n) = DECIMATION_PHASE + 2n``. A loopback sample
``l`` (I12 and Q12, Q1.11) is first multiplied by ``LOOP_GAIN`` (``G``, I16 and Q16, Q3.13):

* ``y_I = sat_18(rnd(l_I G_I - l_Q G_Q, 9))`` and ``y_Q = sat_18(rnd(l_I G_Q + l_Q G_I, 9))``, Q3.15;
* ``p = min(rnd(y_I^2 + y_Q^2, 15), 2^17 - 1)``, the power, unsigned Q2.15;
* ``y3 = sat_18(rnd(y p, 15))`` and ``y5 = sat_18(rnd(y3 p, 15))``, each part separately, Q3.15.

The regressor of sample ``n`` holds, for tap ``m`` from 0 to ``MEMORY_DEPTH - 1``, the values of loopback sample
``s(n - m)``: element ``i = 3m`` is ``y``, ``3m + 1`` is ``y3`` and ``3m + 2`` is ``y5``. Its energy is the sum of
``p`` over the ``MEMORY_DEPTH`` samples, unsigned Q5.15.

An update is taken for sample ``n`` when all of these hold, and skipped otherwise:

* the reference sample ``n`` is valid;
* every ``s(n - m)`` lies in 0 to 511, and the loopback word that holds it is valid;
* the energy is at least ``TRAIN_ENERGY_FLOOR``.

A skipped sample changes neither P nor the weights. Samples are taken in increasing order of ``n``.

Update
------

P holds the inverse covariance, Hermitian, as its upper triangle in I32 and Q32 entries, Q12.20. Its diagonal is
real, and its imaginary part is stored as 0. ``d`` is the reference sample (Q1.15). Lambda is ``max(TRAIN_LAMBDA,
0x8000)``, as an unsigned number with 16 fraction bits, or exactly 1 (65536) for an update that follows a ceiling hit
(below). One update runs three passes.

Pass 1, gain and error:

* ``g_i = sat_32(sum_j rnd(P_ij u_j, 15))``, Q12.20, for each part, where ``P_ij = conj(P_ji)`` for ``i > j``;
* ``e = sat_18(rnd(2^9 d - sum_i rnd(conj(w_i) u_i, 19), 8))``, each part, Q2.16.

Pass 2, normalization:

* ``alpha = max(0, sum_i rnd(Re(conj(u_i) g_i), 15))``, Q.20, where a negative sum, which rounding can give when P is
  nearly singular along the regressor, is taken as 0;
* ``x = 16 lambda + alpha``, Q.20, and ``x >= 2^19``;
* reciprocal of ``x``: let ``b`` be the position of its leading one and ``E = b - 20``. The mantissa ``m`` is ``x``
  shifted to have its leading one at bit 23 (``x << (23 - b)``, or ``x >> (b - 23)`` truncated). Then
  ``k = m[22:16]``, ``y0 = floor(1024 / (1 + (k + 0.5) / 128) + 0.5)``, ``t = rnd(m y0, 17)`` and
  ``rm = rnd(y0 (2^17 - t), 10)``, so that ``1 / x ~ rm 2^-16 2^-E``;
* ``sm = rnd(rm il, 16)``, where ``il`` is 1 / lambda (below), so ``r / lambda ~ sm 2^-15 2^-E``;
* ``h_i = sat_18(rnd(g_i sm, 22 + E))``, each part, Q5.13;
* ``q = sat_18(rnd(conj(e) rm, 16))``, each part, so ``r e* ~ q 2^-16 2^-E``.

Pass 3, covariance and weights, for ``i <= j``:

* ``P_ij = sat_32(rnd(P_ij il, 15) - rnd(h_i conj(g_j), 13))``, each part, with the imaginary part written as 0 for
  ``i = j``;
* ``w_i = sat_32(w_i + rnd(g_i q, 8 + E))``, each part, which is ``w + lambda h e*``.

``il`` is taken once per training cycle, before its first update, by the same reciprocal applied to ``x = 16 lambda``
(``E = -1``): ``il = rm``, an unsigned number with 15 fraction bits. An update that follows a ceiling hit uses
``il = 2^15`` and lambda = 65536.

Initial state, ceiling and overflow
-----------------------------------

After ``rst_dp_n`` and at each ``P_REINIT`` the trainer writes ``P = TRAIN_P_INIT x I`` and ``w_0 = 1`` (``2^28``,
the linear element of tap 0) with every other weight 0, so that a refill from untrained weights gives a gain of one.
``P_READY`` is 0 until all entries are written. The writes start once the update pass in flight and the writes of an
earlier ``P_REINIT`` have ended, so ``P_READY`` returns to 1 within 32 cycles of a reset or of a ``P_REINIT`` that meets
neither, and within 73 cycles (38 at two taps) of any ``P_REINIT`` (run record "P_READY after P_REINIT").

If a diagonal entry written in pass 3 is at least ``TRAIN_P_CEILING``, both compared as signed Q12.20 numbers, the whole
next update, which may belong to the next training cycle, runs with lambda = 1 in the gain, in P and in the weights
alike. Single entries are never clipped, because that makes P indefinite on a steady tone. With lambda = 1 the update
cannot raise the diagonal, so a tone that excites only part of the regressor holds P at the ceiling while alpha stays at
or above 0. ``rst_dp_n`` and ``P_REINIT`` clear the lambda = 1 state. Note that on a pure tone P stays at the ceiling,
so every later update runs with lambda = 1 and the trainer forgets nothing until the signal widens again.

``OVERFLOW`` is set when a saturation clips an element of g, h, a weight or an entry of P. Saturation of e, q, y,
y3 and y5 does not set it. The update in which it happens still completes and counts in ``UPDATE_COUNT``, but no
further sample of the cycle is updated. The training cycle then ends without refill or swap, and no capture starts
until ``P_REINIT`` clears the flag. No result of the update that a ``P_REINIT`` ends sets the flag again.

Refill
------

The tables hold ``c = conj(w)``. For tap ``m`` and bin ``k`` (0 to 63), with centre power ``p_k = (k + 0.5) / 64``,
the gain is ``G_m(k) = c_1,m + c_3,m p_k + c_5,m p_k^2``, where ``c_1,m``, ``c_3,m`` and ``c_5,m`` are the conjugates
of ``w_3m``, ``w_3m+1`` and ``w_3m+2``. It is computed exactly and rounded to Q2.12, each part:

* ``T = 2^14 c_1 + 2^7 (2k + 1) c_3 + (2k + 1)^2 c_5``, in units of 2^-42;
* ``G = sat_14(rnd(T, 30))``, written as [27:14] I and [13:0] Q.

Bins are written in order of tap and then bin, one entry a cycle.

Training cycle
--------------

.. list-table::
   :header-rows: 1

   * - step
     - trainer action
     - ends when
   * - capture
     - pulses ``cap_start`` at a frame start without ``p_reinit``, if ``TRAIN_ENABLE`` is 1, ``clk_lb`` is not seen
       in reset, ``OVERFLOW`` is 0 and ``P_READY`` is 1; clears ``UPDATE_COUNT``; takes 1 / lambda
     - ``cap_done`` (next: updates) or ``cap_failed`` (next: idle)
   * - updates
     - walks ``n`` from 0 to 255, one update for each sample that passes the skip rules
     - the last update has written P and the weights, or an update sets ``OVERFLOW``; next: refill if at least
       ``TRAIN_MIN_UPDATES`` updates were taken and ``OVERFLOW`` is 0, else idle
   * - refill
     - holds ``refill_req`` until ``refill_grant``, then writes the ``64 x MEMORY_DEPTH`` entries and pulses
       ``trainer_swap_req``
     - the last write
   * - swap
     - keeps ``refill_req`` high, so the shadow set stays the trainer's
     - ``swap_taken``; ``TRAIN_COUNT`` counts it, ``refill_req`` falls, and in once mode ``TRAIN_ENABLE`` is
       cleared

The shadow set becomes the trainer's with ``refill_grant`` and stays so until its swap is taken, so a host swap during a
refill is refused. ``P_REINIT`` at any step ends the cycle, abandons a capture in progress (``cap_abandon``), drops
``refill_req`` (the set then has no owner) and initializes P and the weights. A cycle whose capture fails ends in idle,
and the next capture can start at the next frame start.

``UPDATE_COUNT`` counts the updates of the current or last training cycle. ``UPDATE_INTERVAL_MAX`` is the largest
number of cycles between the starts of two consecutive updates of one cycle since reset or ``P_REINIT``, saturating
at 65535. ``TRAIN_COUNT`` and ``UPDATE_INTERVAL_MAX`` are cleared by ``P_REINIT``, and ``UPDATE_COUNT`` keeps its
value until the next capture starts.

Covariance memories
-------------------

The ``N (N + 1) / 2`` entries of the upper triangle are numbered in row order: entry ``e`` of row ``i`` and column
``j >= i`` is ``e = i N - i (i - 1) / 2 + j - i``. Entry ``e`` is held by lane ``e mod 2`` at address ``e div 2``, as
[63:32] I and [31:0] Q. At three taps lane 0 holds the 23 even entries, five of them diagonal, and lane 1 the 22 odd
entries, four of them diagonal. Each macro is used as one read and one write port on the trainer's clock.

Schedule and cycle budget
-------------------------

Each lane has one complex multiplier of 32 x 18 bits a cycle, built from three real products. It conjugates its 32-bit
operand by turning the pre-sum ``a_re + a_im`` into a difference and changing the sign of one product in the final sum.
The scalar unit has four real products of 33 x 19 bits. In pass 3 they multiply both lanes' entries by ``il``, two
products a lane and cycle. In every other cycle they form one complex product ``a b`` as ``a_re b_re - a_im b_im`` and
``a_re b_im + a_im b_re`` for e, alpha, ``sm``, q, h and the weight updates. Both lanes add their pass 1 products into
one sum of 40 bits for each element of g. The reciprocal has its own two small multipliers, and the regressor one pair
of 18 x 18 multipliers.

* Pass 1: a lane reads its entries in address order. A diagonal entry takes one cycle (``P_ii u_i`` into ``g_i``), an
  off-diagonal entry two (``P_ij u_j`` into ``g_i``, then ``conj(P_ij) u_i`` into ``g_j``), so lane 0 issues 41
  products and lane 1 40 at three taps. When both lanes add into one element in the same cycle, both products go in
  at once. The scalar unit computes e in the first N cycles.
* Pass 2: after the last product of pass 1 is added, each element of g is saturated in place, one element a cycle,
  and alpha is accumulated behind it. The reciprocal follows, then ``sm`` and ``q``, then ``h``, one element a cycle.
* Pass 3: each lane reads, multiplies and writes its entries in address order, one a cycle. The lanes start so that
  their first entries reach the scalar unit in the cycle after the last h is issued, when ``h_0`` is already
  written. The scalar unit updates ``w`` after the last entry, one element a cycle.

The scalar unit reads and writes w only at element 0. Each e product and each weight update turns w by one element,
so N of them bring it back in place, and the weight readback undoes a partial turn.

The next update starts when the last entry is written and the last weight operation is issued. Its e products start
two cycles into pass 1, after the last weight of the previous update has been written. A weight that clips therefore
sets ``OVERFLOW`` during pass 1 of the next update, which is then abandoned before it writes anything. An update is
counted in ``UPDATE_COUNT`` and ``UPDATE_INTERVAL_MAX`` when its pass 1 completes.

The regressor of the next sample is prepared during the update. It forms y, p, y3 and y5 of one loopback sample
every six cycles, in five steps on its pair of multipliers, and the first sample after an update start arrives 13
cycles after it. With ``k`` samples skipped between two updates, the second starts no sooner than ``16 + 6k`` cycles
after the first, so skipped samples cost no update time unless more than 17 run in a row at three taps, or more than
10 at two.

At three taps an update takes 120 cycles from one start to the next, against the limit of 128 (trainer unit test on
the frozen RTL, 1bb1cc4). The unit test counts the clock cycles between consecutive update starts of a training cycle,
prints the largest as ``FIGURE rls_update_cycles_3taps``, and fails when it exceeds the limit in the locked sign-off
limits or differs from ``UPDATE_INTERVAL_MAX``. It runs in CI with the other unit tests (``make unit-tests``). The
issue cycles of the lanes (41 in pass 1 and 23 in pass 3) and of h and the weight update on the scalar unit (9
each) make up 82 of them. The rest is pipeline depth: the lanes, the scalar unit (five stages from operand to
result) and the reciprocal (eight stages).

Ports
-----

The trainer runs on its own clock gate, which is open while ``rst`` is asserted, while it is busy or initializing P,
and in any cycle with ``p_reinit`` or a frame start with ``TRAIN_ENABLE`` set. Only the weight readback runs on the
free clock.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``frame_start``, ``train_enable``, ``train_continuous``, ``p_reinit``
     - in
     - frame start, the bits of ``CONTROL`` and a one-cycle pulse for ``COMMAND.P_REINIT``
   * - ``train_param[7:0][31:0]``, ``loop_gain``, ``decimation_phase``
     - in
     - registers 0x0018 to 0x001F, ``LOOP_GAIN`` and ``DECIMATION_PHASE``
   * - ``cap_start``
     - out
     - combinational in the frame-start cycle; a capture starts
   * - ``cap_abandon``
     - out
     - one-cycle pulse when ``p_reinit`` ends the cycle in its capture step; the capture unit drops the capture
   * - ``cap_done``, ``cap_failed``
     - in
     - one-cycle pulses of the capture unit
   * - ``lb_running``
     - in
     - ``clk_lb`` is seen running (``STATUS.LB_IN_RESET`` inverted)
   * - ``ref_rd_en``, ``ref_rd_addr[6:0]``, ``ref_rd_data[63:0]``, ``ref_valid_bits[255:0]``
     - out, out, in, in
     - reference capture read port, data one cycle after the address
   * - ``lb_rd_en``, ``lb_rd_addr[6:0]``, ``lb_rd_data_0[63:0]``, ``lb_rd_data_1[63:0]``
     - out, out, in, in
     - loopback capture read port, both files at once
   * - ``refill_req``
     - out
     - level, from the refill request until the trainer's swap is taken or ``p_reinit``
   * - ``refill_grant``
     - in
     - level, high while the shadow set is the trainer's
   * - ``refill_we``, ``refill_tap[1:0]``, ``refill_addr[5:0]``, ``refill_wdata[27:0]``
     - out
     - one table entry a cycle, only while ``refill_grant`` is high
   * - ``trainer_swap_req``
     - out
     - one-cycle pulse after the last table write
   * - ``swap_taken``
     - in
     - one-cycle pulse at the frame start that takes the trainer's swap
   * - ``once_done``
     - out
     - one-cycle pulse when the swap of a once-mode cycle is taken; the register file then clears ``TRAIN_ENABLE``
   * - ``busy``, ``overflow``, ``p_ready``, ``update_count[8:0]``, ``train_count[15:0]``, ``update_interval_max[15:0]``
     - out
     - ``TRAIN_BUSY``, ``OVERFLOW``, ``P_READY``, ``UPDATE_COUNT``, ``TRAIN_COUNT``, ``UPDATE_INTERVAL_MAX``
   * - ``wt_rd_addr[7:0]``, ``wt_rd_data[31:0]``
     - in, out
     - weight readback, address bits [7:0] of 0x0100 to 0x01FF, data two cycles after the address

Speed grade
-----------

The trainer of ``spurwing_dpd_1g2`` (``dpd_trainer_1g2``) has the function of the released trainer. Every result is
bit for bit that of the sections above, and the pipeline has the same number of stages, so an update at three taps
still takes 120 cycles (trainer unit test with ``TRAINER=dpd_trainer_1g2``, ``FIGURE rls_update_cycles_3taps``). Only
the arithmetic inside two units changes: the scalar unit (``dpd_scalar_unit_1g2``) and the complex multiplier of each
MAC lane (``dpd_complex_multiplier_1g2``, under ``dpd_mac_lane_1g2``). Every other trainer unit is the released one.

Each product is a recoded product of the plan (section "Recoded products"), registered as a sum and a carry word of 53
bits. Their sum modulo 2^53 is the product.

.. list-table::
   :header-rows: 1

   * - stage
     - released trainer
     - speed grade
   * - products
     - ``a b`` in one stage, with its carry-propagate adder
     - recoded rows and carry-save reduction, registered as sum and carry
   * - complex sum
     - two or three products and the rounding constant
     - the sum and carry words of each product and the rounding constant, in one carry-propagate adder

A product that is subtracted enters the complex sum as its inverted sum and carry words plus two. This covers ``k3``
of the lanes' multiplier for an operand that is not conjugated, and the second product of the real part in the scalar
unit. In pass 3 the scalar unit's second products drop out of both sums, as in the released unit, and each reaches
its own result with the rounding constant, so that both lanes' entries are scaled by ``il``.

.. list-table::
   :header-rows: 1

   * - unit
     - product
     - factors (bits)
   * - scalar unit
     - four real products
     - 33 x 19
   * - lane multiplier
     - ``k1``, the pre-sum of the 32-bit operand (a difference when it is conjugated) times ``b_re``
     - 33 x 18
   * - lane multiplier
     - ``k2 = a_re (b_im - b_re)`` and ``k3 = a_im (b_re + b_im)``
     - 32 x 19

The product unit test (``make unit-test-product``) checks ``dpd_product_1g2`` exhaustively at small widths and at
corner and random values at these three widths, and was seen failing on a copy with one correction bit dropped. The
trainer's unit test compares the speed grade's trainer with the bit-exact model.
