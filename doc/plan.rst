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
``spurwing_dpd_m3`` is the derivative at the planned depth of three taps with 11 macros (section "Levels"). Being
flat, each level's sign-off timing is flat timing of the whole block. The ports, registers and cycle-level behaviour
are specified in the interface document, and the trainer's arithmetic in the trainer specification.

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

The derivative's top is a wrapper that instantiates ``spurwing_dpd`` with ``MEMORY_DEPTH`` = 3 and passes every port
through unchanged. A wrapper was chosen over a second default of the parameter, because the frozen RTL then stays as it
is, the released level's netlist stays that of release 1.0, and each level has a top module of its own name, so that
the two levels' GDS cells and views cannot collide at the chip. Instance names in the derivative carry the prefix
``u_engine.``. Both levels keep every clock, mode, port, port budget and constraint. ``make`` builds the released level
by default and the derivative with ``LEVEL=spurwing_dpd_m3``. ``spurwing_dpd_eco1`` is the released level with the
DAC mute, made as a change of its metal layers alone (section "DAC mute, a metal-only change"), and is built with
``LEVEL=spurwing_dpd_eco1``.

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
``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1), with one SDC each in ``constraints/``.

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
utilization window. The draws of the gated RTL at depth two were 9,993, 10,005, 10,110 and 9,971 um2 at seeds 0 to 3,
against 10,128 um2 at release 1.1, so ``spurwing_dpd`` is built at seed 2. At depth three seed 0 gave 11,044 um2
against 11,060 um2.

DAC mute, a metal-only change
-----------------------------

The instrument blanks a channel's RF output while it retunes or reconfigures, and the converter interface and the
engine keep running. Release 1.3 adds this mute to the released level as a change of the metal and via layers alone,
on release 1.2's routed layout of ``spurwing_dpd`` and its spare cells, as it would be made after the base layers had
gone to the mask shop. The changed design is the level ``spurwing_dpd_eco1``, with the top module, clocks, modes,
ports, pins, outline and floorplan of ``spurwing_dpd`` and the same limits.

``COMMAND[3]`` (``MUTE``) and ``COMMAND[4]`` (``UNMUTE``) are write-one bits, and the state is ``STATUS[9]``
(``DAC_MUTED``), cleared by ``rst_dp_n``. While it is 1 the DAC output register loads as it does when both bands are
invalid, so ``dac_data`` and ``dac_valid`` are 0 and the reference capture stores invalid samples. doc/interface.rst,
section "DAC mute", gives the cycle rule and every outcome. The mute needs no read-modify-write of ``CONTROL``, whose
``TRAIN_ENABLE`` the trainer clears in once mode.

The frozen design stays buildable as it is. Its RTL, model, bench, vectors, constraints and scripts do not change, and
the change takes its start from release 1.2's final layout as ``make`` rebuilds it. A digest of that layout (each cell
with its master, place and orientation, the fill, the pins and the supply and signal wiring), made from a rebuild of
the release commit, is committed as ``eco/spurwing_dpd_release_1_2.digest``, and the change stops when the rebuilt
start differs from it. The thread count of the layout tools is fixed in the flow's settings, because a route repeats
exactly only at one count.

The RTL, model and bench of the mute are a patch in ``eco/``, which ``make`` applies to a copy of the sources under
``build/``. The copy is synthesized like the released level and is the reference of sign-off's equivalence check. The
locked bench runs unchanged on the patched design as a second bench.

The layout change adds, removes, moves and resizes no cell. ``DAC_MUTED`` is a spare flop, off the scan chains, on the
free-running clk_dp leaf that clocks the DAC output registers. Its write decode, the read of ``STATUS[9]`` and a gate
on the predistorter's valid ahead of its branch into the 33 DAC output registers are spare gates. Only the nets of the
change are routed, on M2 to M4, while every other net keeps its wiring, so the masks from V4 up are those of release
1.2. doc/floorplan.rst, section "Metal-only change", gives the cells and nets.

RTL freeze
----------

The RTL is frozen at commit 1bb1cc4, on which the testbench, coverage and mutant checks pass. The starting utilization
of 53%, taken on the scan-swapped netlist with taps and macros, gives a die of 184.248 x 115.830 um (21,341 um2) and a
core of 182.088 x 113.670 um (20,698 um2). A later change of the RTL needs a reason from a report, a review or a failing
test. Release 1.2 adds the macro clock gates of section "Power and spare cells", which the run record
"Power at the workload, release 1.1" calls for.
