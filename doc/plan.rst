Spurwing-DPD plan
=================

Spurwing-DPD is the predistortion and band-stitching engine of one RF channel of a four-channel vector signal
generator. Two baseband bands are delayed, shifted in frequency by their own NCOs and summed into one composite at
1.0625 GS/s. A lookup-table memory polynomial with odd orders 1, 3 and 5 predistorts the composite, so that cross-band
intermodulation lies in its basis, and drives the DAC. A recursive least-squares (RLS) trainer compares captured DAC
samples with the loopback from the power amplifier and refills the tables, which swap in at a frame boundary. A
byte-wide register ring configures the engine.

The engine is built as two flat levels on ASAP7 from one frozen RTL. ``spurwing_dpd`` (release 1.0) has a memory
depth of two taps and 9 SRAM macros, the depth whose synthesized size came nearest the first planned 50,000 cells.
``spurwing_dpd_m3`` is the derivative at the planned depth of three taps with 11 macros (section "Levels"). Release
1.4 adds ``spurwing_dpd_1g2``, the engine of release 1.3 with its DAC mute for a DAC data clock of 1.2 GHz (section
"Speed grade at 1.2 GHz"). Being flat, each level's sign-off timing is flat timing of the whole block. The ports,
registers and cycle-level behaviour are specified in the interface document, and the trainer's arithmetic in the
trainer specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
   * - band input and alignment delay (two)
     - ``dpd_band_in``
     - clk_dp
   * - NCO (two)
     - ``dpd_nco``
     - clk_dp
   * - complex mixer (two)
     - ``dpd_mixer``
     - clk_dp
   * - saturating band sum
     - ``dpd_combine``
     - clk_dp
   * - predistorter, one ``dpd_table_bank`` a tap
     - ``dpd_predistorter``
     - clk_dp
   * - DAC output register
     - ``dpd_dac_out``
     - clk_dp
   * - frame timer
     - ``dpd_frame``
     - clk_dp
   * - reference and loopback capture
     - ``dpd_capture``
     - clk_dp, clk_lb
   * - RLS trainer, with two ``dpd_mac_lane``
     - ``dpd_trainer``
     - clk_dp
   * - ring node
     - ``dpd_ring_node``
     - clk_ring
   * - register bridge
     - ``dpd_reg_bridge``
     - clk_ring, clk_dp
   * - clk_dp register file
     - ``dpd_reg_file``
     - clk_dp

SRAMs, clock gates, clock multiplexers and synchronizers stand behind wrappers: ``dpd_sram_64x28``,
``dpd_sram_128x64``, ``dpd_rf_128x64``, ``dpd_rf_64x64``, ``dpd_clock_gate``, ``dpd_clock_mux``, ``dpd_sync`` and
``dpd_reset_sync``.

The sizing parameter is ``MEMORY_DEPTH``, the number of memory taps, 2 to 4. It sets the number of table banks (two
macros a tap), the regressor length N = 3 x ``MEMORY_DEPTH`` and the covariance size N(N+1)/2 (21, 45 or 78 entries).

Memory depth
~~~~~~~~~~~~

The depth was chosen as the one whose synthesized size came nearest 50,000 cells. Logic cells, counted as sign-off
counts them (buffers and ties left out), at the slow corner:

.. list-table::
   :header-rows: 1

   * - RTL
     - depth 2
     - depth 3
     - depth 4
   * - 373b0df (first full synthesis)
     - 69,873
     - 76,271
     - 75,933
   * - 475af81
     - 59,454
     - 65,508
     -

Depth 2 came nearest at every synthesis, so ``MEMORY_DEPTH`` defaults to 2, with 4 table macros and 9 in all, and
release 1.0 was built there. The planned size undercounted the trainer, whose wide complex products (P in I32/Q32
against an 18-bit regressor) take about 42,000 cells at three taps against 24,500 planned.

Size
~~~~

Logic cells of each unit in the netlist of each level's first synthesis at the frozen RTL (``make synth``, counted by
``scripts/cells_by_unit.py``). Flattening leaves logic cells without a hierarchical name, so each one is counted with
the unit of the first register or macro that its output reaches. Buffers, ties and physical cells are left out, as in
sign-off's size count.

.. list-table::
   :header-rows: 1

   * - unit
     - first plan
     - depth 2
     - depth 3
   * - band input and alignment delay (two)
     - 1,800
     - 1,395
     - 1,385
   * - NCO (two)
     - 5,000
     - 2,718
     - 2,606
   * - complex mixer (two)
     - 6,000
     - 5,059
     - 4,958
   * - saturating band sum
     - 300
     - 231
     - 222
   * - predistorter
     - 9,600
     - 6,219
     - 8,653
   * - DAC output register
     - 200
     - 67
     - 67
   * - frame timer
     - 300
     - 127
     - 132
   * - reference and loopback capture
     - 1,500
     - 1,672
     - 1,683
   * - RLS trainer
     - 24,500
     - 39,965
     - 42,363
   * - ring node and register file
     - 2,000
     - 3,196
     - 2,908
   * - register bridge
     - 1,000
     - 511
     - 488
   * - reset synchronizers and top
     -
     - 18
     - 18
   * - total
     - about 52,000
     - 61,178
     - 65,483

The planned size at three taps is corrected to about 65,500 cells. Each tap adds about 2,400 cells in the predistorter
and 2,400 in the trainer. The wider units (NCO, mixer) came in under the first plan, and the trainer at 1.7 times its
estimate.

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - top module
     - memory depth
     - macros
     - instance path of the engine
   * - ``spurwing_dpd``
     - ``spurwing_dpd``
     - 2 (the parameter's default)
     - 9
     - top
   * - ``spurwing_dpd_m3``
     - ``spurwing_dpd_m3``
     - 3
     - 11
     - ``u_engine``
   * - ``spurwing_dpd_eco1``
     - ``spurwing_dpd``
     - 2
     - 9
     - top
   * - ``spurwing_dpd_1g2``
     - ``spurwing_dpd_1g2``
     - 2
     - 9
     - top

The derivative's top is a wrapper that instantiates ``spurwing_dpd`` with ``MEMORY_DEPTH`` = 3 and passes every port
through unchanged. A wrapper was chosen over a second default of the parameter, because the frozen RTL then stays as it
is, the released level's netlist stays that of release 1.0, and each level has a top module of its own name, so that the
two levels' GDS cells and views cannot collide at the chip. Instance names in the derivative carry the prefix
``u_engine.``. Both levels keep every clock, mode, port, port budget and constraint. ``make`` builds the released level
by default and the derivative with ``LEVEL=spurwing_dpd_m3``. ``spurwing_dpd_eco1`` is the released level with the DAC
mute (section "DAC mute"), and is built with ``LEVEL=spurwing_dpd_eco1``. ``spurwing_dpd_1g2`` is the speed grade, a top
of its own over the same units except where its arithmetic changed (section "Speed grade at 1.2 GHz"), built with
``LEVEL=spurwing_dpd_1g2``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - setup uncertainty
     - relation
   * - clk_dp
     - 0.941 ns
     - func
     - 28.3 ps
     - main clock
   * - clk_lb
     - 1.882 ns
     - func
     - 56.5 ps
     - same source, edges aligned with every other clk_dp edge within 40 ps, timed both ways
   * - clk_ring
     - 10 ns
     - func
     - 300 ps
     - asynchronous to both
   * - scan_clk
     - 10 ns
     - shift
     - 300 ps
     - drives every domain through its clock multiplexer

Hold uncertainty is 10 ps. The 40 ps misalignment of the converter clocks at the ports is added to the uncertainty of
every path between clk_dp and clk_lb, setup and hold, in both directions. The modes are ``func`` (``test_mode`` = 0,
``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1), with one SDC each in ``constraints/``. The
periods of ``spurwing_dpd_1g2`` are given in section "Speed grade at 1.2 GHz".

Data path and latency
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - captures on edge
   * - band input register
     - 1
     - t
   * - alignment delay output register (0 to 7 samples more)
     - 1
     - t + 1
   * - complex mixer, 16 x 16: products, rounded sums, saturation to 16 bits
     - 3
     - t + 4
   * - saturating sum of the two bands
     - 1
     - t + 5
   * - envelope power: squares, then the table address register
     - 2
     - t + 7
   * - SRAM address latch
     - 1
     - t + 8
   * - gain register on the SRAM's read data
     - 1
     - t + 9
   * - complex gain multiply, 16 x 14: products, complex sum of each tap, then the tap sum with its rounding constant
     - 3
     - t + 12
   * - saturation to 16 bits: range check, then the clipped value
     - 2
     - t + 14
   * - DAC output register
     - 1
     - t + 15
   * - total
     - 16
     -

The latency is 16 register stages from the band pins to the DAC pins, the SRAM's address latch included, against the
specification's limit of 18. The NCO runs ahead of the data and is not on this path. Its accumulator holds the phase
of the sample that reaches the mixer 8 cycles later, so that an apply decided 8 cycles before the frame start loads the
accumulator directly from the held words.

The table address register holds a sample in cycle t + 7. At edge t + 8 the active bank of every tap latches its
address, tap m taking the address of x(n - m) from the address delay line, and the active set and ``PD_ENABLE`` of
cycle t + 7 are registered once for all taps. They select the read data, or the unit gain of tap 0, into the gain
registers at t + 9, through one and-or gate after the macro outputs.

Arithmetic
----------

Rounding is half up: add half of the last kept unit, then shift right arithmetically. Saturation to 16 bits clips to
-32768 and 32767.

NCO
~~~

The phase is a 32-bit word in turns. Its top ten bits form the phase index ``i``: quadrant ``q = i[9:8]`` and index
``k = i[7:0]``. The quarter-wave table holds ``T[k] = floor(32767 * sin(pi * (2k + 1) / 1024) + 0.5)`` for ``k`` from 0
to 255, so the angle of index ``i`` is ``2 pi (i + 0.5) / 1024``.

.. list-table::
   :header-rows: 1

   * - quadrant
     - sin
     - cos
   * - 0
     - T[k]
     - T[255 - k]
   * - 1
     - T[255 - k]
     - -T[k]
   * - 2
     - -T[k]
     - -T[255 - k]
   * - 3
     - -T[255 - k]
     - T[k]

The table is a constant ROM, ``dpd_sine_rom``, generated from this formula by ``model/gen_sine_rom.py``.

Mixer
~~~~~

A sample ``I + jQ`` in Q1.15 is rotated by ``cos + j sin`` of its phase:

* ``PI = I * cos - Q * sin`` and ``PQ = I * sin + Q * cos``, exact;
* the output is ``sat16((P + 2^14) >> 15)`` for each part.

The mixer saturates because a legal input can exceed the unit circle: 0.75 + j0.75 rotated by 45 degrees
gives 1.06.

Band sum
~~~~~~~~

Each band contributes its mixer output when its delayed valid bit is 1, else zero. The sum is ``sat16(A + B)`` in each
part, and its valid bit is the OR of the two.

Predistorter
~~~~~~~~~~~~

For composite sample ``x(n) = I + jQ``:

* the envelope power is ``p(n) = I^2 + Q^2``, an unsigned number in Q2.30 (unit power is 2^30);
* the table address is ``a(n) = 63`` if ``p(n) >= 2^30``, else ``p(n) >> 24``, so bin ``k`` covers powers from
  ``k / 64`` to ``(k + 1) / 64`` and its centre power is ``(k + 0.5) / 64``;
* tap ``m`` reads its gain ``G_m(a(n - m))``, I14 and Q14 in Q2.12, from the active set;
* ``z(n)`` is the exact sum over ``m`` of ``x(n - m) * G_m(a(n - m))``, a complex number in Q3.27 units;
* the output is ``sat16((z + 2^11) >> 12)`` for each part.

With predistortion disabled, ``G_0`` is 4096 (one) and every other tap's gain is zero. Samples that were not valid
enter the delay lines as zero.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - wrapper
     - macro
     - count
     - clocks
     - organisation
   * - tap gain tables, sets 0 and 1
     - ``dpd_sram_64x28``
     - fakeram7_64x28
     - 2 a tap (4 at two taps)
     - clk_dp
     - 64 gains, I14 in [27:14], Q14 in [13:0], addressed by envelope bin
   * - reference capture
     - ``dpd_sram_128x64``
     - fakeram7_128x64
     - 1
     - clk_dp
     - word ``w`` holds reference samples ``2w`` in [31:0] and ``2w + 1`` in [63:32], each I16 high, Q16 low
   * - loopback capture
     - ``dpd_rf_128x64``
     - fakeregfile_128x64
     - 2
     - write clk_lb, read clk_dp
     - word ``j`` of the first holds samples 0 and 1 of loopback word ``j`` in [47:0], of the second samples 2 and 3;
       bit 48 holds ``lb_valid``
   * - covariance
     - ``dpd_rf_64x64``
     - fakeregfile_64x64
     - 2
     - clk_dp on both ports
     - upper triangle of P, split between the two lanes (trainer specification, section "Covariance memories")

The valid bits of the 256 reference samples are kept in registers beside the reference capture.

The fakeram Liberty files are typical-only, so every SRAM timing figure is an estimate, and sign-off derates them by
10%. The kit ships no behavioural model for fakeram7_64x28 and fakeram7_128x64, and the fakeregfile models have the
wrong ports, so ``tb/models/`` holds models of all four masters, written from their Liberty files: a read returns the
addressed word after the clock edge, a write replaces the word (under the mask for the register files), and a read
and write of one register-file address in one cycle returns the old word. Every macro input needs 50 ps of hold at
every corner.

Power and spare cells
---------------------

Release 1.1 clocked every SRAM clock pin in every cycle except the loopback write clocks, and the macro models charge
each clock edge whatever the access. Release 1.2 gates each macro clock pin to the cycles in which the macro is read or
written. The function at the ports does not change, and neither the latency nor the update interval gains a cycle,
because each gate takes the same strobe that the macro samples at the same edge.

.. list-table::
   :header-rows: 1

   * - clock gate
     - clock
     - drives
     - enable
   * - ``u_predistorter.g_tap[m].u_table.g_set[b].u_clock_gate``
     - clk_dp
     - table bank ``b`` of tap ``m``
     - the bank's chip enable (``pd_enable`` while the bank is active, a table port read or write while it is the
       shadow bank)
   * - ``u_capture.u_ref_gate``
     - clk_dp
     - reference capture
     - a reference write or a trainer read
   * - ``u_capture.g_lb_read[r].u_read_gate``
     - clk_dp
     - read port of loopback capture ``r``
     - a trainer read of the loopback capture
   * - ``u_capture.u_lb_write_gate``
     - clk_lb
     - write ports of both loopback captures
     - a loopback write (since release 1.0)
   * - ``u_trainer.u_clock_gate``
     - clk_dp
     - the whole trainer
     - a training cycle, initialization or a pending start (since release 1.0)
   * - ``u_trainer.u_lane[l].u_write_gate``, ``u_read_gate``
     - trainer clock
     - write and read port of covariance file ``l``
     - the port's write or read enable

Every gate is a ``dpd_clock_gate`` (ICGx1), is held open while its domain's reset is asserted, and takes ``scan_en``
as its test enable, so shift mode clocks every macro and flop as before. The registers that decide a frame start, a
bank swap or a capture start, and the clk_lb liveness and coincidence registers of the frame timer and the capture,
stay on the free-running clocks.

No register bank outside the trainer is gated in this release. By the run record "Power at the workload, release
1.1", gating the macro clocks alone is worth about 23.8 mW at depth two and 27.1 mW at depth three, against the 12.3
and 14.4 mW that the goal needs. Gating the registers that hold in most cycles would add about 7.2 mW at depth two
(trainer 5.4, register file 1.2, capture data 0.5, NCO frequency words 0.1) and 8.1 mW at depth three. It needs about
390 gates, each at the leaves of the tree in place of a leaf buffer, or else the enable multiplexers that synthesis
removes (about 420 um2 at depth two) take starting utilization out of its window. It stays the next lever.

The tree builder never sees a macro clock pin. Each gate of one macro is taken off the tree while it is built and
then hung one level above the leaf buffer nearest the macro's pin, so that the gate's delay stands in for that
buffer's. The gate is placed beside the pin and drives a BUFx12 beside it, as the pin's own buffer did in release 1.1.
The loopback write gate, which serves two macros, stays a sink of the tree as in release 1.1.

Spare cells for metal-only fixes are placed after global placement, in clusters over the core (doc/floorplan.rst,
section "Spare cells"). Each level's configuration carries the project's own goal on power at the workload, 15%
below release 1.1: 69.9 mW for ``spurwing_dpd`` and 81.5 mW for ``spurwing_dpd_m3``.

Synthesis draws its cells anew on any change of the text, by about 2% of area either way, which is more than the half
point of starting utilization (about 100 um2) that the locked outlines allow. Each level is therefore built like its
release 1.1 netlist (the operators as they were) and with a fixed seed, the first that keeps the floorplan check's
utilization window. With the mends of the seven RTL faults (run record "Seven RTL faults") the draws of
``spurwing_dpd`` gave 52.12% to 52.46% of starting utilization at seeds 0 to 11 and 52.51% at seed 12, so it is built
at seed 12 (10,053 um2). The mute's level is built at seed 1 (53.13%, against 52.40% and 52.45% at seeds 2 and 0), and
``spurwing_dpd_m3`` and ``spurwing_dpd_1g2`` stay at seed 0 (52.91% and 52.88%).

DAC mute
--------

The instrument blanks a channel's RF output while it retunes or reconfigures, and the converter interface and the
engine keep running. ``spurwing_dpd_eco1`` is the released level with this mute, with the top module, clocks, modes,
ports, pins, outline and floorplan of ``spurwing_dpd`` and the same limits.

``COMMAND[3]`` (``MUTE``) and ``COMMAND[4]`` (``UNMUTE``) are write-one bits, and the state is ``STATUS[9]``
(``DAC_MUTED``), cleared by ``rst_dp_n``. While it is 1 the DAC output register loads as it does when both bands are
invalid, so ``dac_data`` and ``dac_valid`` are 0 and the reference capture stores invalid samples. doc/interface.rst,
section "DAC mute of spurwing_dpd_eco1", gives the cycle rule and every outcome. The mute needs no read-modify-write of
``CONTROL``, whose ``TRAIN_ENABLE`` the trainer clears in once mode.

The RTL, model and bench of the mute are a patch in ``eco/``, which ``make`` applies to a copy of the sources under
``build/``, so that ``spurwing_dpd`` keeps its own. The copy is synthesized and laid out as ``spurwing_dpd`` is, with
its own seed. The locked bench runs unchanged on the patched design as a second bench.

Release 1.3 made the mute as a change of the metal and via layers alone, on release 1.2's routed layout of
``spurwing_dpd`` and its spare cells (doc/floorplan.rst, section "Metal-only change"). That start is no longer what
``make`` builds, since the mends of seven RTL faults reach units that every level shares (run record "Seven RTL
faults"), and a metal-only change cannot add their cells. The level is therefore laid out as a whole. The rules of the
metal-only change stay in ``flow/eco1.mk``, outside the build and CI, and run at commit bd2d46a.

Speed grade at 1.2 GHz
----------------------

A faster converter bin runs the DAC data clock at 1.2 GHz. ``spurwing_dpd_1g2`` (release 1.4) is the engine for it:
the function of release 1.3's ``spurwing_dpd_eco1``, at memory depth two with nine macros and the DAC mute, with
clk_dp at 0.833 ns and clk_lb at 1.666 ns. It is a drop-in part for the same converter interface neighbour and the
same instrument firmware, so all that they see is kept: the clocks and modes, the port names, the converter edge's
pin order, the port budgets in picoseconds (they are the neighbour's own figures), the registers and their fields
with the mute, and the latency of 16 clk_dp stages with a spread of 0, because the instrument's calibration holds the
latency in cycles. The mute is ordinary logic in the level's RTL, built by synthesis like every other register, and
not a change of the metal layers. The interface document gives the level's ports and cycle rules (section "Speed
grade spurwing_dpd_1g2").

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - setup uncertainty
   * - clk_dp
     - 0.833 ns (1.2 GHz)
     - func
     - 25.0 ps
   * - clk_lb
     - 1.666 ns (600 MHz)
     - func
     - 50.0 ps
   * - clk_ring
     - 10 ns
     - func
     - 300 ps
   * - scan_clk
     - 10 ns
     - shift
     - 300 ps

Hold uncertainty is 10 ps, and the 40 ps misalignment of the converter clocks is added as in the released level.
``constraints/func_1g2.sdc`` and ``constraints/shift_1g2.sdc`` set the periods and uncertainties and then read
``constraints/func.sdc`` and ``constraints/shift.sdc``, whose own periods stay 0.941 and 1.882 ns by default, so
that every clock, port budget and exception is written once.

Limits
~~~~~~

The specification's limits of the level are locked in ``signoff/spurwing_dpd_1g2.limits.toml``. They are those of the
released level at the new periods, with setup uncertainty at 3% of each. The macro power of the IR drop and power
figures scales with the clock, to 1.7 mW a 64x28 macro and 3.4 mW each other macro. Power at the workload has a goal
of at most 72 mW, release 1.2's 57.98 mW scaled to the clock with about 10% for faster cells. The die area has a goal
of at most 23,475 um2, 10% over the released outline, which the chip's floorplan keeps for this part. At 53% starting
utilization that leaves about 12% more cell area. A netlist that needs more has its arithmetic reconsidered first, and
what still does not fit is a listed miss of the utilization target, not a larger outline.

Timing budget
~~~~~~~~~~~~~

At 0.833 ns less 25 ps of setup uncertainty, the worst register-to-register path at SS with OCV may take 808 ps.
Release 1.2's worst took about 879 ps at 0.941 ns, so the slowest paths had to lose about 71 ps, 8%. Its five worst
setup paths lay within 3 ps of one another, because the flow stops sizing at zero margin, so the real spread was
taken from a synthesis and layout of release 1.3's engine at 0.833 ns before any change (run record "Speed grade at
1.2 GHz: the released paths at 0.833 ns"). With the clock tree built and before any repair, no endpoint failed in
function mode at SS:

.. list-table::
   :header-rows: 1

   * - unit
     - worst setup slack (ps)
     - endpoints under 25 ps
     - stage of the worst path
   * - ``u_trainer.u_scalar``
     - +0.4
     - 69
     - scalar products, 33 x 19
   * - ``u_trainer.u_lane1``, ``u_lane0``
     - +7.0, +13.2
     - 12, 20
     - complex multiplier products
   * - ``u_predistorter``
     - +10.3
     - 25
     - complex gain products, 16 x 14
   * - ``u_mixer_a``, ``u_mixer_b``
     - +15.9, +23.6
     - 10, 1
     - mixer products, 16 x 16
   * - ``u_trainer.u_refill``, ``u_regressor``
     - +16.6, +19.1
     - 6, 1
     - refill polynomial, regressor powers
   * - every other unit
     - +28.5 or more
     - 0
     -

The near-critical endpoints were the product stages, each of which held a whole multiply with its carry-propagate
adder, while the complex-sum and rounding stages after them had slack. No path into or out of a macro and no port
path lay under 100 ps. The paths closed only with low-threshold cells: synthesis chose SLVT for 28.6% of the logic
cells, and the tree repair took the layout to 31.4% of its cells, against the specification's 25%.

Means
~~~~~

The means come in this order: the arithmetic within the same stages, then the floorplan, SLVT up to its limit, and
the sizing of cells. The flow uses no useful skew.

#. Arithmetic. The product stages of the scalar unit, the MAC lanes' complex multiplier, the mixers and the
   predistorter (envelope squares and gain products) form recoded products kept as carry-save pairs (section
   "Recoded products"), and each carry-propagate adder is moved into the complex-sum or rounding stage after it. No
   stage boundary had to move. In the level's synthesis at 0.833 ns every data path stage keeps at least 115 ps of
   slack with ideal clocks and no wires, so there was nothing to rebalance. The data path keeps its 16 stages, and
   the table read keeps its place (address register, SRAM address latch, gain register). The trainer's pipeline
   keeps its depth, so an update at three taps still takes 120 cycles against the limit of 128 (trainer unit test
   with ``TRAINER=dpd_trainer_1g2``, ``FIGURE rls_update_cycles_3taps``).
#. Floorplan. The outline is taken again by the released rule on this level's own scan-swapped netlist, with the
   released floorplan as the start (doc/floorplan.rst, section "Speed grade").
#. SLVT. Synthesis and the repairs choose SLVT for many cells with setup slack to spare, so the ECO stage ends by
   swapping SLVT cells back to LVT, down to 23.0%, two points under the limit (``flow/vt_recovery.tcl``). On the
   level's layout with the recoded products (run ``speed_grade_second`` in the run table) the share stood at 5.3%
   at the ECO, and the step had nothing to swap.
#. Sizing. The flow's repairs size cells as in the released levels.

.. list-table:: Synthesis at 0.833 ns (``make synth LEVEL=spurwing_dpd_1g2``)
   :header-rows: 1

   * - units
     - commit
     - cells
     - registers
     - area (um2)
     - SLVT of the logic cells
   * - released
     - 9f8a98c
     - 62,400
     - 8,820
     - 10,297.9
     - 28.6%
   * - speed grade
     - 92012f5
     - 65,286
     - 9,756
     - 10,957.2
     - about 10%

The carry-save pairs add 936 registers and 659 um2 (6.4%) in synthesis, and the outline that follows from them stays
under the die-area goal (doc/floorplan.rst, section "Speed grade").

Sign-off's bench runs at two taps, so the update interval at three taps comes from the trainer's unit test and from
the locked bench on a top of this level's RTL at memory depth three (``spurwing_dpd_1g2_m3``, run by
``make unit-test-depth3_1g2`` at 0.833 ns). At commit f91553d all eight of its runs passed with 120 cycles an update,
and the test was seen failing at a limit of 100.

Recoded products
~~~~~~~~~~~~~~~~

Every changed product stage uses ``dpd_product_1g2``, which registers a signed product ``a b`` as two words, a sum and
a carry, whose sum modulo 2^WIDTH is the product. The multiplier ``b`` is recoded into radix-4 digits from -2 to 2, so
a 19-bit factor gives ten rows of ``d a``. A negative digit inverts its row, and the +1 that completes the negation is
placed in an empty column of the next row. Each row's sign bit is stored inverted and one constant row corrects for
this, so no row is sign-extended. A tree of 3:2 compressors reduces the rows to the two words. Bits of the two words
that no input can change are found at elaboration, by propagating known bits through the rows and the compressor
tree, and are driven as constants, not registered.

A product that is subtracted enters the next stage as its inverted sum and carry words plus two. In the mixer and the
predistorter the two +1 go into the free bit 0 of the compressors' carry words, and in the trainer the two is added
as a constant.

Data path units
~~~~~~~~~~~~~~~

The mixer (``dpd_mixer_1g2``) and the predistorter (``dpd_predistorter_1g2``) keep the function, stages, latency,
saturation and table read of the released units. Only the contents of these stages change:

.. list-table::
   :header-rows: 1

   * - stage
     - released unit
     - speed grade
   * - mixer, products
     - the four 16 x 16 products
     - each product as a sum and a carry word of 32 bits
   * - mixer, rotation and rounding
     - ``I cos - Q sin`` and ``I sin + Q cos`` with the rounding constant
     - three levels of 3:2 compressors and one 32-bit adder for each output, bits 31 to 15 registered
   * - envelope, t + 6
     - I^2 and Q^2
     - I^2 and Q^2 as carry-save pairs of 32 bits
   * - envelope, t + 7
     - the sum, saturated into the address register
     - two levels of 3:2 compressors and one 32-bit adder, bits 31 to 24 saturated to 63 into the address register
   * - gain multiply, t + 10
     - the four 16 x 14 products of each tap
     - each product as a carry-save pair of 31 bits
   * - gain multiply, t + 11
     - ``ii - qq`` and ``iq + qi``
     - two levels of 3:2 compressors and one 31-bit adder for each part, into the same 31-bit register

In the mixer the I output takes ``I cos``, the inverted words of ``Q sin`` and 2^14, and the Q output ``I sin``,
``Q cos`` and 2^14. The NCO never gives -32768, so each sum is exact in 32 bits and equals ``(P + 2^14) >> 15`` as in
section "Mixer". The envelope sum is exact in 32 bits because ``I^2 + Q^2 <= 2^31``, and each part of the gain
multiply fits its 31 bits. The stages t + 8, t + 9 and t + 12 to t + 14 are those of the released unit.

The data path unit test with these units (``make unit-test-datapath_1g2``) runs them against the reference model at
depths two and three. It was seen failing on a mixer with one +1 of the subtraction dropped, on a predistorter that
takes an inverted carry word plain, and on an envelope that adds a carry word twice.

The trainer's changed units are given in the trainer specification, section "Speed grade".

Unit files and released levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A generate branch in a released unit renames that unit's cells, and the netlist writer's numbered names, among them
the clock net that the metal-only change names, can shift with any change of the elaborated design. The speed
grade's changed units therefore stand in files of their own under its own top, and the released RTL files, the
synthesis script (``tools/synth.tcl``) and the flow's shared settings (``flow/settings.tcl``) are unchanged. The
level's settings (outline, spare mix, hold floor, clock aims, SLVT share) are in ``flow/level_spurwing_dpd_1g2.tcl``.

.. list-table::
   :header-rows: 1

   * - file
     - module
     - in place of
     - change
   * - ``rtl/spurwing_dpd_1g2.sv``
     - ``spurwing_dpd_1g2``
     - ``spurwing_dpd``
     - the level's top, with the units below and the mute's connection
   * - ``rtl/dpd_reg_file_1g2.sv``
     - ``dpd_reg_file_1g2``
     - ``dpd_reg_file``
     - ``MUTE``, ``UNMUTE`` and ``DAC_MUTED`` as ordinary logic
   * - ``rtl/dpd_dac_out_1g2.sv``
     - ``dpd_dac_out_1g2``
     - ``dpd_dac_out``
     - loads as with both bands invalid while muted
   * - ``rtl/dpd_product_1g2.sv``
     - ``dpd_product_1g2``
     -
     - recoded product as a carry-save pair
   * - ``rtl/dpd_mixer_1g2.sv``
     - ``dpd_mixer_1g2``
     - ``dpd_mixer``
     - section "Data path units"
   * - ``rtl/dpd_predistorter_1g2.sv``
     - ``dpd_predistorter_1g2``
     - ``dpd_predistorter``
     - section "Data path units"
   * - ``rtl/dpd_trainer_1g2.sv``, ``rtl/dpd_mac_lane_1g2.sv``
     - ``dpd_trainer_1g2``, ``dpd_mac_lane_1g2``
     - ``dpd_trainer``, ``dpd_mac_lane``
     - instantiate the changed units below, otherwise the released text
   * - ``rtl/dpd_scalar_unit_1g2.sv``, ``rtl/dpd_complex_multiplier_1g2.sv``
     - ``dpd_scalar_unit_1g2``, ``dpd_complex_multiplier_1g2``
     - ``dpd_scalar_unit``, ``dpd_complex_multiplier``
     - trainer specification, section "Speed grade"
   * - ``rtl/spurwing_dpd_1g2_m3.sv``
     - ``spurwing_dpd_1g2_m3``
     -
     - the level's engine at memory depth three, for the unit test of the update interval alone

Every other unit is the released file. The level's main testbench is the mute's patched bench of
``spurwing_dpd_eco1``, on the copy that ``make eco-sources`` makes, and the locked bench runs unchanged beside it.

Each level is held to its last layout by digests in ``releases/``. ``make check-netlist-digest`` compares a level's
synthesized netlist with its sha256 in ``releases/netlists.sha256``, and CI runs it on all four levels. ``make
check-layout-digest`` compares a final layout with its committed digest (``releases/LEVEL_layout.digest``), made by
``scripts/layout_digest.py`` from the layout of the mended RTL that sign-off judged (run record "Sign-off of the
mended RTL"). It builds nothing, so a missing layout fails. Release 1.2's digest of ``spurwing_dpd``
(``eco/spurwing_dpd_release_1_2.digest``) stays as the start of the metal-only change of release 1.3.

RTL freeze
----------

The RTL is frozen at commit 1bb1cc4, on which the testbench, coverage and mutant checks pass. The starting utilization
of 53%, taken on the scan-swapped netlist with taps and macros, gives a die of 184.248 x 115.830 um (21,341 um2) and a
core of 182.088 x 113.670 um (20,698 um2). A later change of the RTL needs a reason from a report, a review or a failing
test. The mends of seven RTL faults, each shown by a failing test, change units that every level shares (run record
"Seven RTL faults"). Release 1.2 adds the macro clock gates of section "Power and spare cells", which the run record
"Power at the workload, release 1.1" calls for.
